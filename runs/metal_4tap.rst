Full-scale flag of dpd_4tap_metal on spare cells
=================================================

The level ``dpd_4tap_metal`` was made by the metal stage (``make tap4m-flow``,
``flow/metal.tcl`` with ``derivative/tap4_metal/metal_settings.tcl``) on the
routed database of ``dpd_4tap`` (``build/tap4/flow/9_route.odb``, which holds
589 spare cells in 31 groups). The new logic came from the synthesis of the
copy patched with ``derivative/tap4_metal/`` (``make tap4m-synth``,
``build/tap4m/synth/dpd.v``). The stage took 30 to 50 s on 8 threads. Every
figure below comes from the run of commit 521fbe0 in ``build/tap4m`` unless
another run is named. The routed ``11_metal.def`` has sha256 98dd7ea10841,
the same in the two runs whose sum was taken.

Synthesized difference
----------------------

Synthesis of the patched tree gave 32,534 cells and 7,591 flops against
32,460 and 7,590 at ``dpd_4tap``, 5,129.2 um² of cells against 5,124.6 um².
By kind (``flow/cell_kinds.py``, every instance of the two netlists) the net
difference is 74 cells, but single kinds move by up to 50 either way (OR2
+50, AO332 +43, AO222 -35, XNOR2 -32), because synthesis maps the register
unit's read multiplexer afresh. The stage's own comparison is the measure
of the change. Of 9,421 endpoints it found three changed, and the new
netlist's cones of those three hold 37 cells, cut at 75 nets of the layout.
The cuts inside the logic were proved equal by synthesis before use, and two
that synthesis could not prove were refused and walked further.

===================================  ==================================  =========================
endpoint                             change                              made as
===================================  ==================================  =========================
``spare_regs_0_sdfhx1_0`` D          next state of ``CLIP``              new cone, D tied before
``u_regs.rsp_rdata[2]`` D            ``CLIP`` in the ``CAPTURE`` read    old net OR correction
``u_regs.rsp_rdata[8]`` D            ``ID`` level 3 (bit 8 set)          old net OR correction
===================================  ==================================  =========================

The random patterns showed ``rsp_rdata[8]`` and the flag's D, but not
``rsp_rdata[2]`` (review row F1). The settings name all three, and the log
reads::

    flow: new register u_regs.clip$_SDFFE_PP0P_ goes onto spare flop spare_regs_0_sdfhx1_0
    flow: 9421 endpoints compared over 2048 random patterns
    flow: u_regs.rsp_rdata[2]$_DFFE_PP_/D taken as changed by the settings, though the patterns show no difference

A run with the list emptied (scratch folder, same database and netlist)
changed only two endpoints and left read data bit 2 on its old logic, which
is the fault that F1 predicts. Synthesis of the old and new cones down to
the registers then proved that both read data bits only gain ones, so each
keeps its old net behind one OR.

Spare budget
------------

Every group holds the same 18 cells and a tie: one ``SDFHx1`` flop, one each
of AND3, AND2, OR2, NAND2, NOR2, AO32, OA331 and XOR2, two AO21, four
``INVx1``, one ``INVx4`` and two ``BUFx2``. ``flow/spare_budget.py`` gives
each group's distance (Manhattan, from the group's centre) to the centre of
the 33 DAC port registers at (210.4, 100.3) um and of the 32 read data
registers at (142.9, 158.4) um. The two centres lie 125 um apart. Fifteen
groups lie within 80 um of one of them:

====================  ======  ======  ==================================
group                 DAC     read    use
====================  ======  ======  ==================================
``regs_0``            125.5   1.2     flag flop, read and clear logic
``channel_2_2``       126.8   15.1    next state of the flag
``lookahead_0``       119.8   17.5    one NOR2 of the compare
``transient_3``       88.7    36.8    end of the compare
``transient_2``       86.7    38.9    end of the compare
``transient_1``       80.4    45.1    end of the compare
``channel_2_1``       70.8    54.8    one NOR2 of the compare
``channel_1_2``       180.4   54.8    not used
``north_2``           180.6   55.0    ``ID`` bit 8
``transient_0``       59.3    66.3    compare
``east_2``            67.5    74.0    compare
``capture_pins_0``    144.3   74.9    not used
``east_0``            47.4    170.0   compare
``east_1``            11.5    114.0   compare
``capture_word_0``    12.7    117.4   compare
====================  ======  ======  ==================================

The compare reduces the 33 register outputs of the DAC port to one bit,
four 16-bit equalities ORed and gated by ``dac_valid``. Synthesized on the
spare functions it takes about thirty three-input AND cells, and with the
next state, the clear decode, the read select and the ``ID`` bit the first
build of the cones came to 58 cells, 29 of them AND3 (of 31 in the whole
die) and 12 NOR2. The seven groups of the east strip and the transient unit
hold seven AND3 and seven NOR2. That build put AND3 cells in the west
strip and the south band, and the ``ID`` bit's path through them missed
setup by 251.7 ps at SS, with 53 more pins over their slew or capacitance
limit. That decided the form of the compare and the settings:

* AO32 (B inputs on the tie) and OA331 (A2, A3, B2, B3 on the tie) stand in
  for AND3, and AO21 for AND2 (B on the tie) or OR2 (A1 and A2 joined), so a
  group carries three AND3, three AND2 and three OR2 forms. The stage checks
  each stand-in's function from Liberty before use. With this alone the set
  path missed by 81.8 ps, through cells that wandered between groups of the
  east strip.
* A build of the cones for speed drew 23 NOR2 and 16 NAND2, one of each
  in a group, missed by 445.2 ps and broke two more slew limits. NAND2 is therefore left out of the
  cones, which are built for area. The compare then takes AND3 and AND2
  forms (29 and 8 in the synthesized cones) with 11 NOR2, 3 OR2, 1 AO21,
  2 AO32 and 9 inverters, 63 cells and the two OR patches. Eight cells whose
  nets the layout already carries were left out, so 57 spares were used.
* The flag takes the spare flop of ``regs_0``, which lies 1.2 um from the
  centre of the read data registers and among the request registers. The
  clear decode and the read select stay local, and only the compare's
  result crosses the 125 um from the east strip. A flop beside the DAC
  registers (``east_1``) would have taken two long legs, the clear and the
  read, and put the long one into the read path, which keeps the base's
  reserve.

Spares used, by group and kind (``metal_spares.txt``; the flag's flop
besides):

====================  ==========================================================================================
group                 cells
====================  ==========================================================================================
``east_1``            AND3, AO21 as AND2, AO21 as OR2, AO32 as AND3, NOR2, OA331 as AND3, OR2
``capture_word_0``    AND3, AO32 as AND3, NOR2, OA331 as AND3
``east_0``            AND3, AO32 as AND3, NOR2, OA331 as AND3
``transient_0``       AND2, AND3, AO21 as AND2, AO32, NOR2, OA331 as AND3
``east_2``            AND3, AO21 as AND2, AO32 as AND3, NOR2, OA331 as AND3
``transient_1``       AND3, AO32 as AND3, NOR2, OA331 as AND3, OR2
``transient_2``       AND2, AND3, AO21, AO32, NOR2
``transient_3``       AO32 as AND3
``channel_2_1``       NOR2
``channel_2_2``       AND3, 2 AO21 as AND2, AO32 as AND3, ``INVx1``, ``INVx4`` as inverter, NOR2, OA331 as AND3
``lookahead_0``       NOR2
``regs_0``            flop, AND3, AO21 as OR2 (bit 2 patch), AO32 as AND3, OA331 as AND3
``north_2``           AND2, AND3, AO32 as AND3, OA331 as AND3, OR2 (bit 8 patch)
``south_3``           NOR2
====================  ==========================================================================================

That is 58 cells in 14 groups, against the 60 to 80 cells over eight to ten
groups that the review expected: more groups, because a group gives only one
NOR2 and three AND3 forms. One NOR2 of the compare came from ``south_3``,
87 um from its place, when the nearer NOR2 were taken. It lies on the worst
set path below. No spare was used as a hold buffer or repeater.

.. image:: metal_region_4tap.png

Routing
-------

The wires of 79 nets were removed and 136 nets were routed
(``metal_nets.txt``): the 57 new ones, the 14 tie nets of the groups that
gave spares, the flag's ``QN`` net (``scan_chain_8_43415``, which goes on to
the next flop of chain 8), 5 DAC port nets and 59 other nets of the layout
that gained a pin as a cut point of the cones. The router left no violation, and its rule check of the
finished layout found none. The longest new net is 117 um. The cells of
the compare's last levels lie along the leg from the east strip to the
register unit (``transient_0`` to ``transient_3`` and ``channel_2_2``), so
they act as its repeaters, and the stage's electrical check found no pin
newly over its slew, capacitance or fanout limit. Sign-off counted 139 nets
rerouted (``nets_rerouted``), which takes in nets whose wires the router
moved beside the new ones.

Timing
------

Slack (ps) of the paths of the change with extracted wires and propagated
clocks, at SS for setup and FF for hold, ``make tap4m-classes``
(``flow/metal_classes.tcl`` on both databases):

=======================================  ==============  ==============  ==============  ==============
class                                    setup SS        setup SS        hold FF         hold FF
                                         ``dpd_4tap``    change          ``dpd_4tap``    change
=======================================  ==============  ==============  ==============  ==============
set: DAC port registers to the flag      no path         +91.9           no path         +110.2
DAC port registers to ``dac_*``          +174.9          +95.4           +40.7           +52.5
clear: request registers to the flag     no path         +213.4          no path         +133.3
read: the flag to read data bit 2        no path         +592.1          no path         +85.9
every path to read data bit 2            +179.4          +114.4          +46.8           +58.9
every path to read data bit 8            +185.4          +96.9           +39.0           +66.0
every path to the 32 read data bits      +165.4          +96.9           +28.3           +28.3
=======================================  ==============  ==============  ==============  ==============

The worst set path runs through seven spare cells, the first of them the
far NOR2::

    133.2  407.0 ^ u_transient.dac_i[12]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    150.9  557.9 v spare_south_3_nor2x1_0/Y (NOR2x1_ASAP7_75t_R)
    154.2  712.1 v spare_east_1_oa331x1_0/Y (OA331x1_ASAP7_75t_R)
     48.0  760.2 v spare_transient_0_oa331x1_0/Y (OA331x1_ASAP7_75t_R)
     66.7  826.9 v spare_transient_0_ao32x1_0/Y (AO32x1_ASAP7_75t_R)
     49.2  876.1 v spare_transient_1_or2x2_0/Y (OR2x2_ASAP7_75t_R)
     57.3  933.4 v spare_transient_2_ao21x1_0/Y (AO21x1_ASAP7_75t_R)
     58.3  991.7 v spare_channel_2_2_ao21x1_1/Y (AO21x1_ASAP7_75t_R)
      0.7  992.4 v spare_regs_0_sdfhx1_0/D (SDFHx1_ASAP7_75t_L)
          91.9   slack (MET)

The DAC port paths lose 79.5 ps to the branches of the compare on the port
registers' outputs and keep 95.4 ps against the DAC budget of 450 ps. The
read data registers kept 165.4 ps at SS in the base, where placement and
repair held them to 150 ps more than the other registers for a change like
this one. The change uses 68.5 ps of that, mostly at bit 8 through its
patch in ``north_2``. Hold at the changed endpoints is at least 58.9 ps at
FF, so the stage put no spare buffer in for hold. The design's worst paths
do not change: setup +36.5 ps at SS before and +36.6 ps after, and hold
+5.2 ps at FF, in the stage's extraction.

Changes against dpd_4tap
------------------------

The stage compares every instance, fill and taps included, with the start
and found 0 added, 0 removed, 0 resized and 0 moved, and no pin moved. The
spare flop keeps its clock net, its ``SE`` and its place on scan chain 8:
``make check-scan-shift`` on the changed layout shifted every pattern out of
each of the 16 chains (7,621 flops) after exactly the chain's length.
``make tap4m-check`` (floorplan, chains, layers), ``check-clock-tree``
(port registers within 10.7 ps of their tree's mean),
``check-reset-x``, ``check-slvt-share`` (3.7%) and ``check-utilization``
(54.6%) pass on it.

Equivalence
-----------

``make tap4m-equiv`` proved ``11_metal.v`` equal to the patched RTL with
``scan_en`` at 0 and the 20 macros compared at their pins (exit 0). The
proof first ended without an answer (exit 2): it paired no register of the
layout with the RTL's flag, whose spare flop keeps its own name, and
reported 30 spare flops and the RTL's flag without partners. The target
therefore copies the netlist with the spare renamed to the register it
holds (``flow/name_spares.py``, from the stage's ``metal_registers.txt``),
and the proof then passed in about a minute. The rename changes no cell or
net, so the proof holds for the layout.

Bench
-----

``derivative/tap4_metal/model.patch`` adds the flag and ``ID`` 0x44500304 to
the model. ``bench.patch`` adds ``tb/dpd_tb_clip.sv``: a monitor of
``dac_valid``, ``dac_i`` and ``dac_q`` that keeps the expected flag, with the
clears taken from the ``CAPTURE`` writes accepted at the AXI port, and that
compares it with the model in every cycle of every run. Bit 2 of every
``CAPTURE`` read is checked against both at the edge at which the read is
performed. The bench already has twelve runs, the most that sign-off takes,
so the flag's cases run at the end of ``test=regs``: 0 after reset and
``ID``; each full-scale value on I alone, Q alone and both, and -32767 and
32766, first straight and then through saturating and exact table gains;
no clear without byte 0 strobed, with bit 2 at 0, or by a write of 4 to
another register; a clear 0 to 3 cycles after a full-scale sample's accept,
one of them on the set's edge; a read sweep for the visible edge; 0x5 starting
a capture and clearing, and a clear, 0x1 and 0x5 while a capture runs;
``axi_rst_n`` alone with the flag set, with a read and a clear in the first
cycle after it; core reset alone with full-scale samples up to the reset
edge and a read in the first cycle after it. The run prints::

    CLIP in this run: 87 reads checked, 65 of them set, 305 sets, 40 clears, 1 of them on a set

Every run of the locked bench passes at the level. On a scratch copy with the
clear winning over a set, the register run failed (``CAPTURE read accepted at
cycle 21704 gives CLIP 0, the DAC port 1``), and with the flag blind to
``dac_q`` it failed with 24 errors.

``signoff run signoff/dpd_4tap_metal.toml --only
lock,design,bench,mutants,coverage``: lines 99.8%, branches 99.7%; mutants
30 of 30 (2 proved equivalent, 1 set aside) and 18 of 20 in control logic
(1 proved equivalent, 2 set aside). The survivors are 108, ``fw_bank``
loading without an access, as at every released level
(``runs/bench_1_4.rst``), and 112, new at this level: the load of the last
element of the look-ahead's ``live_line`` stuck on. It shows only while core
reset holds, where the element takes ``live_line[28]`` instead of 0 for one
edge. Its only reader is the rail loop's reset term ``core_reset |
~live_line[29]``, which ``core_reset`` already holds, and from the second
reset edge ``live_line[28]`` is 0 as well. ``rst_n`` is low for at least 8
cycles, so no sequence at the ports shows it. This is an argument, not a
proof. Two faults that the ports cannot show either would survive if drawn:
a set winning over core reset (the DAC port is 0 while reset lasts) and a
compare without ``dac_valid`` (empty slots carry zero).

Checks seen to fail
-------------------

``make tap4m-settings-bad`` runs the stage on four faulty copies of the
level's settings (``tests/cases/metal_settings``) and passes only when each
stops with its message: a stand-in mapped onto a pin the cell lacks
(``names C, which is no input of it``), a stand-in with the wrong function
(``AO21x1_ASAP7_75t_R with pins A1 A B B does not have the function of
AND2x2_ASAP7_75t_R``), a changed endpoint written without escaped brackets
(``matches no endpoint``) and the flag sent to a spare gate (``is not a free
spare flop``). ``flow/name_spares.py`` stops on a spare that the netlist
does not declare once, ``flow/spare_budget.py`` on a group that matches no
register, and ``flow/cell_kinds.py`` on a netlist with no cell.

Sign-off
--------

``signoff run signoff/dpd_4tap_metal.toml --record`` on the working build of
commit 521fbe0 (``build/signoff/dpd_4tap_metal``, 21 minutes) ended with
``SIGNOFF PASS dpd_4tap_metal: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` and wrote the level's row of ``runs/signoff.csv``.
Beside ``dpd_4tap`` (the run that recorded release 1.5):

=====================================  ==========================  ==========================
figure                                 ``dpd_4tap``                ``dpd_4tap_metal``
=====================================  ==========================  ==========================
power over the steady window           95.36 mW                    95.41 mW (estimate)
setup at SS, ``func``                  +47.1 ps                    +47.1 ps
output setup at SS, ``func``           +174.1 ps (``rail_cmd``)    +128.8 ps (``dac_q[9]``)
hold at FF, ``func``                   +8.3 ps                     +8.3 ps
static drop VDD / VSS                  0.89% / 0.97%               0.89% / 0.97% (estimate)
SLVT share                             3.7% (1,477)                3.7% (1,477)
registers at ports, ``clk`` at SS      10.6 ps of 44.4 ps          11.0 ps of 44.4 ps
cells added, removed, resized, moved   laid out afresh             0
nets rerouted                          laid out afresh             139
synthesized cells                      32,460                      32,534
wire length                            435,813 um                  439,633 um
=====================================  ==========================  ==========================

The frozen check held ports, pins, pin order, outline, placement, base
layers and clock tree to ``build/tap4/flow/9_route.def`` with 0 changes.
The ``rtl`` check proved 7,599 of 7,637 next states and left 38 of 24,607
compare points of the envelope unit on random cycles, as at the other
levels. ``gatesim`` ran the bench on the routed netlist (24 of 24 items), so
the flag's cases pass there too. The static drop is that of ``dpd_4tap``
to the figure printed, at the same 220 and 210 crossings. The output setup
figure at the DAC port falls from above 174 ps to 128.8 ps in sign-off's
timing, which reads 33 ps more slack there than the stage's own extraction
(+95.4 ps). The difference was not traced.

Not checked
-----------

The flag's paths were timed in the stage's extraction and by sign-off, and
the DAC port paths were not timed against the SoC's own side. The spare
budget was derived from the first build of the cones on this layout rather
than ahead of any run, and the three builds before the final one were judged
on their worst path only. No spare was left for a later change in
``regs_0`` beyond its NAND2, NOR2, OR2, XOR2, inverters and buffers.
