Layout
======

The layout of ``dpd`` is built from the synthesized netlist in nine stages,
each a short Tcl script in ``flow/`` that reads the database of the stage
before it and writes its own under ``build/flow/``. The scripts use OpenROAD's
commands and find every macro, port and unit by query, so the same scripts
serve 3, 4 and 5 taps. Settings are grouped by stage in ``flow/settings.tcl``.
Which tool runs each stage is given in ``tools/README.rst``. A stage also
sources the file of its own name from the folder that ``FLOW_HOOK_DIR``
names (``tools/hooks`` by default), where additions that belong to one tool
are kept.

======================  ================================================  =======================
stage                   what it does                                      database
======================  ================================================  =======================
``setup``               reads LEF, SS Liberty, netlist and constraints    ``1_setup.odb``
``floorplan``           outline, rows, tracks, macros, keep-outs          ``2_floorplan.odb``
``pins``                every port on its edge                            ``3_pins.odb``
``pdn``                 power grid from M1 to M7                          ``4_pdn.odb``
``place_global``        taps, scan flops, global placement                ``5_place_global.odb``
``spares``              spare cells along the data flow                   ``5_spares.odb``
``scan``                16 chains by location, ``scan_en`` buffer tree    ``6_scan.odb``
``place_detail``        port buffers, repair, detailed placement          ``7_place_detail.odb``
``timing``              placed timing at SS in ``func``                   ``reports/timing_place.txt``
``clock``               clock trees, repair at SS and FF                  ``8_clock.odb``
``route``               global and detailed routing, repair, fill         ``9_route.odb``
``report``              timing of a stage in one mode at SS and FF        ``reports/timing_*.txt``
======================  ================================================  =======================

The detailed placement also writes ``7_place_detail.def`` (for the early
sign-off check and the pictures) and ``7_place_detail.v``, the placed netlist
with the scan chains, for the equivalence check. The routing stage writes
``9_route.def`` for sign-off and ``9_route.v``, the final netlist without
taps and fill. The GDS (``build/flow/dpd.gds``) is streamed from the routed
DEF.

Outline
-------

The outline is square. Its core side is set so that the standard cells and
macros of the synthesized netlist fill 52% of the core, and is rounded up to
a 2.16-um grid, on which rows (0.27 um) and M4 tracks (0.048 um) both fall.
The die adds a 1.08-um margin on each side::

    core side = ceil( sqrt((cell area + macro area) / 0.52) / 2.16 ) * 2.16
    die side  = core side + 2 * 1.08

===========  ==========  ===========  =========  ========  ===========
NUM_TAPS     cell area   macro area   core side  die side  utilization
             (um²)       (um²)        (um)       (um)      at synthesis
===========  ==========  ===========  =========  ========  ===========
3            4,479       16,605       203.04     205.20    51.1%
4            5,171       19,414       218.16     220.32    51.7%
5            5,775       22,223       233.28     235.44    51.4%
===========  ==========  ===========  =========  ========  ===========

The macro area is 16.72 x 42.0 um for each 256x64 macro and
20.33 x 166.6 um for each 2048x39 macro. At five taps,
sqrt(27,998.5 / 0.52) = 232.04 um, which rounds up to 233.28 um (the
synthesis of release 1.2.1; the three- and four-tap rows are of the synthesis sweep). Every run
prints this arithmetic with its own figures in
``build/flow/reports/floorplan.txt``.

The speed grade ``dpd_1g25`` keeps the outline and columns of ``dpd``, so
that it drops into the same place. Its floorplan stage reads the areas that
the floorplan of ``dpd`` recorded (``build/flow/floorplan_sizes.tcl``, named
by ``FLOORPLAN_SIZES``) in place of its own netlist's, which are larger at
800 ps (5,831 um² of cells in the first synthesis of the grade against
5,775 um²), and its report gives both. Every later stage finds its objects
by query as for ``dpd``, so the macros, pins, grid, bands, spare groups and
chains come out the same, while placement, clock trees, repair and routing
are the grade's own.

Macro columns
-------------

Every macro has its pins on its west edge in M4. A macro placed ``R0`` faces
west and one mirrored about the vertical axis (``MY``) faces east. The columns
run west to east in the order of the data flow:

=================  ==========================  ===========================================
column             orientation                 logic it faces
=================  ==========================  ===========================================
west strip                                     envelope, look-ahead, first pass-through stage
tap 0              MY                          pair A channel (taps 0 and 1)
tap 1              R0                          pair A channel
capture TX         MY                          capture channel
capture feedback   R0                          capture channel
tap 2              MY                          pair B channel (taps 2 and 3)
tap 3              R0                          pair B channel
tap 4 (five taps)  MY                          its own channel, east of it
transient          MY                          east strip
east strip                                     tap sum, transient logic, DAC and rail ports, second stage
=================  ==========================  ===========================================

With three taps, tap 2 takes the place of tap 4: a single column with its own
channel east of it. Each tap column stacks ``u_ram_a0``, ``u_ram_a1``,
``u_ram_b0`` and ``u_ram_b1`` from the bottom. The
capture macros stand on the same bottom line, and the two transient macros
are stacked at the middle height of the tap stacks.

Stacked macros stand 0.096 um (two M4 tracks) apart rather than edge to edge.
The lowest pin of each macro (``rd_out[0]``) lies 0.048 um above its edge,
and M4 keeps 0.072 um from wide metal, which the obstruction of the macro
below counts as. Abutted stacks left 22 router violations at those pins.
A stack of four is 168.29 um high.

Keep-outs are set by side. The pin side of a macro keeps 3.024 um free, its
back 1.08 um and its top and bottom 1.08 um. Two backs that face each other
therefore stand 2.16 um apart with no row between them. Rows are cut along
these halos, so the placer and the tap inserter see only the free area.

A channel is sized from the measured cell area of the units it holds, so that
it stays at or below 50% density at synthesis::

    channel width = pin halos + max(2.16, unit area / (0.50 * stack height))

Cells are assigned to units by name. Combinational cells have no names after
flat synthesis, so each joins the unit of the nearest named register or macro
that it feeds. At five taps a pair of taps measures about 1,235 um², which
gives a channel of 20.736 um at 49.9%, and tap 4 alone measures 616 um² in
an 11.448-um channel. The capture logic measures 96 um², so its channel
takes the least width, 8.208 um. What remains of the core width after the
columns is split between the west and east strips in proportion to the
measured area of their units, with at least 10.8 um for each. At five taps
24.69 um remain, and the west strip is held at its least width of 10.8 um,
which leaves 13.89 um to the east strip. These are the figures of release
1.2, whose tap logic now holds the rail select in front of the operands.

The height left above and below the stacks is split evenly between a
south band (feedback input path, scan ports) and a north band (AXI slave,
registers). Each must be at least 10.8 um high, and the stage stops
otherwise. At five taps the bands are 31.32 um and 33.67 um high, and at
three taps, the tightest case, 16.20 um and 18.55 um.

Pins
----

All signal pins lie on tracks at least two tracks apart, on M3 to M6. M7
carries the supply straps and M8 and M9 are left to the SoC.

===================================  =======  =====  ============================================
ports                                edge     layer  placement
===================================  =======  =====  ============================================
``thru_in[k]``                       west     M6     spread over the stack height, 0.64 um apart
``thru_out[k]``                      east     M6     the same height as ``thru_in[k]``
``cfr_valid``, ``cfr_i``, ``cfr_q``  west     M4     centred on the die height, 0.48 um apart
``dac_*``, ``rail_cmd``              east     M4     centred on the die height
``s_axi_*``                          north    M5     write channel west and read channel east of the clocks
``clk``, ``axi_clk``, resets         north    M5     at the centre
``fb_valid``, ``fb_i``, ``fb_q``     south    M5     centred under the capture channel
``scan_in[k]``, ``scan_out[k]``      south    M3     one pair under each of 15 equal stripes of the core,
                                                     chain 15 and ``scan_en`` at the centre
===================================  =======  =====  ============================================

The first pass-through bit goes on the M6 track nearest to the position that
centres the bus on the stacks, and every further bit is 0.64 um (ten tracks)
above the one before. A centre that falls halfway between two tracks would
otherwise round some bits up and others down. The three-tap derivative's die
is such a case, and a derivative's bus must keep the offsets of
``dpd_metal`` to line up with it in one bus row. The bus of ``dpd_3tap``
then stands 15.168 um and that of ``dpd_4tap`` 6.528 um lower above the
origin than that of ``dpd_metal``, and each derivative's supply sources are
written for its origin raised by that much in the SoC's grid
(``flow/power_sources.py --bus-reference``).

Power grid
----------

==========  ====================  ==========  ========  ============================================
layer       direction             width (um)  pitch     role
==========  ====================  ==========  ========  ============================================
M1, M2      horizontal            0.018       0.54      rails along the rows
M5          vertical              0.12        5.4       over cells and macros, joined to the macros' M4 pins
M6          horizontal            0.288       5.4       between M5 and M7
M7          vertical              0.544       10.8      the block's supply pins
==========  ====================  ==========  ========  ============================================

The M6-M7 vias are given a cut pitch of 0.078 um, because the default via
arrays there break the V6 spacing rule. Nothing of the block lies on M8 or M9.

Placement
---------

Tap cells are inserted every 25 um in a checkerboard, against the sign-off
rule of 30 um, and every row piece is then checked so that none is left
without a tap. The flops are then replaced by scan flops of the same drive
(``DFFHQNx*`` by ``SDFHx*``, both with an inverted output only), each under
its own name, with ``SE`` on ``scan_en`` and ``SI`` left open. ``scan_en`` is
held out of the repairs of global placement, so that its tree is built later
from the placed sinks.

Global placement is timing driven with a target density of 0.60. It starts
from a placement that follows the floorplan rather than from a wire-only
estimate:

* each unit's cells start at its home: a tap in its pair's channel, the
  capture logic in its channel, the transient and tap-sum logic in the east
  strip, the envelope and look-ahead in the west strip, and the AXI slave and
  registers in the north band;
* the first pass-through stage of each bit stands in the west strip in the
  row of its ``thru_in`` pin, and the second stage in the east strip in the
  same row, so the bus crosses the block straight over the macros. These 512
  flops are held in place through global placement;
* the transient unit's cells carry two sites of padding on each side, so that
  its area stays sparse for the later change to that unit.

The run record ``runs/place_start.rst`` gives the figures behind these
choices.

After global placement the spare cells are added (see below), and the scan
flops, spare flops among them, are stitched by location into 16 chains. Each flop's clock is traced through buffers and clock gates to its
port. Chains 0 to 14 hold the ``clk`` flops, cut into 15 stripes of equal
count from west to east, and chain 15 holds the ``axi_clk`` flops. Within a
stripe the chain runs north through the western half and back south through
the eastern half, so that it starts and ends near its scan pins.
``scan_in[k]`` drives the first ``SI``, and the last ``QN`` drives
``scan_out[k]`` through a buffer that replaces the tie cell of the
unstitched netlist. ``scan_en`` then gets a buffer tree: the sinks are split
in halves along their wider spread until each group has at most 24, a
buffer is placed at the centre of each group, and the same is done level by
level up to one buffer at the port.

Ports are then buffered, the design is repaired for slew, capacitance and
fanout, and detailed placement legalizes every cell.

Spare cells
-----------

From release 1.1 the layout carries spare cells, so that a later fix can be
made in metal only, by reconnecting spares and routing the changed nets.
The spares stage (``flow/spares.tcl``) adds them to the globally placed
database, before the scan chains are stitched, and writes ``5_spares.odb``
and a record of every spare, ``build/flow/spares.txt``. Its settings are the
spare group of ``flow/settings.tcl``.

The mix of a group follows from the fixes that the spares must serve:

* the early mark of ``dpd_metal``: a priority chain of about seven gates
  over the capture copy and slot registers of ``u_transient``, driving bit 35
  of the TX capture macro's write data, and a few gates in the read path of
  ``ID``, whose bits 15:8 go from 0x01 to 0x02. The plan first held the mark
  in a register on ``clk`` beside the capture write word, so a group keeps
  one flop for a fix of that kind;
* a change of the transient unit as large as that of ``dpd_eco``, whose
  52 added cells are listed below;
* hold and slew repair on the rewired nets, which takes buffers. The ECO
  stage allows up to four hold buffers a pin, and the mark runs about 100 um
  from the transient unit to the TX capture macro.

======================  =====  ==============================================
kind                    cells  added by the ``dpd_eco`` change
======================  =====  ==============================================
``INVx1``               20
``INVx8`` (SLVT)        2      drivers of wide fanout
``OR2x2``               7
``AND2x2``              1
``AND3x1``              3
``AND4x1``              1
``OA331x1``             7
``AO32x1``              6
``AO331x1``             1
``AO221x1``             1
``OAI21x1``             1
``OAI22x1``             1
``XOR2x2``              1
all                     52     22 inverters, 12 two- to four-input AND or OR,
                               17 AND-OR or OR-AND, 1 XOR
======================  =====  ==============================================

The mark and the ``ID`` change, synthesized from the patched RTL, take
these cells:

=============================  =====================================================
fix                            cells
=============================  =====================================================
early mark                     10: one ``AO21``, one ``OAI21``, two ``OA331`` and
                               six inverters (the flops have ``QN`` only)
``ID`` bits 15:8               a read select of offset 0x00 over a dozen register
                               bits, one AND term for bit 8 and one OR term for
                               bit 9
=============================  =====================================================

Mapped onto spares by the metal stage, the mark took four ``INVx1``, five
``AO21``, one ``OR2`` and one ``NAND2``, and two ``BUFx2`` for hold, and the
``ID`` change eight ``AND2`` or ``AND3``, one ``INVx4``, one ``AND2`` and one
``OR2`` (``runs/metal_eco.rst``).

A group holds the kinds that these fixes use most, and more of those used
most often. Rarer kinds (``OAI21``, ``OAI22``, ``AO221``, ``AO331``,
``AND4``) are left out, because the metal stage resynthesizes a cone onto the
functions of the group. Logic cells are RVT, as synthesis chose for the change, and the
flop is the design's own scan flop. The 19 cells of a group take 1.85 um².

=============================  =====  ===========================================
cell                           count  serves
=============================  =====  ===========================================
``SDFHx1_ASAP7_75t_L``         1      a register on ``clk``, such as the mark
``INVx1_ASAP7_75t_R``          4      inverters, the most common kind
``INVx4_ASAP7_75t_R``          1      a driver of wide fanout
``NAND2x1_ASAP7_75t_R``        1      any function of two inputs
``NOR2x1_ASAP7_75t_R``         1      any function of two inputs
``AND2x2_ASAP7_75t_R``         1      AND and OR terms
``OR2x2_ASAP7_75t_R``          1      AND and OR terms
``AND3x1_ASAP7_75t_R``         1      wider AND terms
``AO21x1_ASAP7_75t_R``         2      a stage of a priority chain
``AO32x1_ASAP7_75t_R``         1      AND-OR terms
``OA331x1_ASAP7_75t_R``        1      OR-AND terms
``XOR2x2_ASAP7_75t_R``         1      XOR, constant bits
``BUFx2_ASAP7_75t_R``          2      hold and slew
``TIELOx1_ASAP7_75t_L``        1      ties every input of the group
=============================  =====  ===========================================

The groups are found and spread by query. The macro columns come from the
macros and their halos, a channel is a gap between two columns that is wider
than a row piece (2.16 um), the strips lie between the core edges and the
outer columns, and the bands between the core edges and the stacks. Each of
these regions gets one group for every 60 um (``spare_pitch``) of its long
side, centred along its middle, so that a cell anywhere lies within about
30 um of a group along its region. The ``dpd_eco`` cells stand up to 50 um
from the registers that they feed and keep over 90 ps of setup slack, so
such a distance costs a fix no timing that matters. At five taps a stack of
168.29 um gives three groups to each channel and strip, and a core width of
233.28 um four to each band: 4 x 3 + 2 x 3 + 2 x 4 = 26 groups.

Groups are added where late changes land, each at the mean place of the
objects that the settings name, with the objects split along their wider
spread when a place takes more than one group:

==================  ======  ====================================================  ===========================
place               groups  found from                                            reason
==================  ======  ====================================================  ===========================
transient unit      4       ``u_transient.slot*``, ``rail_line*``, ``address*``   52 cells at 15 gates a
                                                                                  group, and 16 AND-OR or
                                                                                  OR-AND gates against 17
capture word        1       ``u_capture.tx_ram_word*``                            a register beside the word
TX data pins        1       the ``wd_in`` pins of ``u_capture.u_ram_tx``          bit 35, tied low at ``dpd``
look-ahead loop     1       ``u_lookahead.rail``, ``dwell*``, ``target*``,        the one-cycle rail loop
                            ``below_down*``
``ID`` read path    1       ``u_regs.rsp_rdata*``                                 bits 15:8 of ``ID``
==================  ======  ====================================================  ===========================

A point that falls in a macro halo moves to the nearer side of the halos at
that height, so that the legalizer does not carry the group along a column.
The layout thus holds 34 groups, 646 cells and 62.96 um², 1.05% of the
synthesized cell area (``runs/spares.rst``). Detailed placement keeps each
group within about 3 um.

Every input of a spare gate is tied to its group's tie cell, and the outputs
are left open. Gates, tie cells and tie nets carry ``dont_touch``, so that
no repair removes, resizes or rebuffers them. A later metal change must lift
``dont_touch`` from the cells and nets that it reconnects, because the
database refuses to take a pin off a held net (ODB-0372). The spare flop has
``D`` on the tie, ``SE`` on ``scan_en`` and its clock pin on the ``clk`` net
from the start, so that the tree builder takes it as one more sink and using
it changes no clock wire. The flop is not held, because the tree builder
stops on a held instance whose clock pin it must reconnect (ODB-0370).

Spare flops are scan flops of the design's own kind, so the scan stage
stitches them by location with the other ``clk`` flops into chains 0 to 14.
A spare flop that a fix uses stays where it is on its chain: its ``SI`` and
``SE`` keep their nets, and its ``QN`` drives the new logic as well as the
next ``SI``. The chain lengths and the shift check are the same whether
spares are used or not.

The flow stops when a spare of the record is gone or resized, a gate has
lost ``dont_touch``, an input has left its group's tie net, an output of a
gate drives a net, or a tie net reaches any pin besides the inputs of its
own group. This is checked after the spares stage, detailed placement, the
clock stage and routing, and at the start and end of the ECO stage.

Clock trees
-----------

The stages behind placement load two corners in one session: SS (0.63 V,
100 C) for setup and FF for hold, each with the cell libraries of all three
threshold voltages. The SRAM macros have a typical view only, which both
corners read, and the constraints derate it by 10% at each. Wire estimates
follow the platform's extraction rules from here on. With the per-layer
values alone, the ``clk`` tree read 303 ps at placement and 271 ps once
routed and extracted.

Both trees are built of ``BUFx12_ASAP7_75t_L`` with a skew bound of 30 ps,
so that the tree builder spends no skew on timing and every register at a
port stays well within the 44 ps (5% of the ``clk`` period) of the mean
arrival that sign-off allows. The constraints price clock wires as M5
(19 ohm/um, against the platform's 51), and from the tree on the extraction
rules take their place. The router keeps clock trunks on M5 to M7.

The macros stay on the register tree. Each macro's clock pin sits behind its
wrapper's clock gate (``ICGx1_ASAP7_75t_L``), and the tree builder hangs that
gate a level early and drives the macro pin through a ``BUFx12`` of its own,
so the macros are clocked within the spread of the registers. Taking the
macro pins off before the tree and joining them to their gates afterwards
made it worse: the gate alone drove the 25-fF pin and up to 40 um of wire,
and the macro was clocked 250 ps after its registers with a slew of 418 ps.
``runs/clock_tree.rst`` has the figures.

``axi_clk`` has about a hundred sinks and its tree ends far earlier than
that of ``clk``. Buffers of the same kind are chained at its root, one at a
time, until the two mean insertion delays at SS lie within 12 ps. The chain
is kept from later repairs by ``set_dont_touch``. The means at FF then agree
as well, because the chain and the tree are built of the same cell.

``scan_en`` keeps the buffer tree that the scan stage built, about 550
buffers in up to five levels in front of 9,626 ``SE`` pins (every scan flop
and clock gate). The repairs run with the ``func`` constraints, where case
analysis holds it at 0, which hides the slew of its tree: setup repair once
shrank a buffer of the tree to a ``BUFx2`` driving 58 fF, 0.56 ns of slew at
SS. Design rules are therefore repaired with the case lifted, the tree is
then kept from later repairs, and the timing reports list electrical
violations with ``scan_en`` free. In ``shift`` it is timed as an input with
the 40% port budget, and the reports list its worst paths
(``runs/scan_en_timing.rst``).

Repair
------

Once the trees are built, ``::clock_tree_built`` is set and the constraints
are read again, so that every port budget counts from the mean arrival of
its clock at the registers. Design rules are repaired first, then setup at
SS with no margin of its own, then hold with a margin of 10 ps at both
corners, and the cells are legalized again. The same three repairs run on
the global routes, with the routes of every changed net brought up to date
before detailed routing.

The read data registers of the register unit (``u_regs.rsp_rdata``) are
repaired for setup with 150 ps more clock uncertainty than the constraints
give (``metal_reserve``), and the uncertainty is taken off again before the
hold repair. These registers end the ``ID`` read path, which the metal-only
change of ``dpd_metal`` passes through one more spare gate up to a few tens of
microns away. Without the reserve that change missed setup there by 13.3 ps
on a base that had left 78.7 ps (``runs/power_recovery.rst``).

Routing
-------

Signals are routed on M2 to M7. M8 and M9 belong to the SoC's grid, and M1
carries only the cells' own pins. Global routing stops the stage if any
overflow remains, and the stage also stops if setup on the global routes
misses by more than 44 ps (5% of the period), since detailed routing would
not close that. Detailed routing then runs to its end, the antenna check is
run (the ASAP7 technology LEF has no antenna rules, so it finds nothing),
and every row gap is filled with ``FILLER`` and ``FILLERxp5`` cells of each
threshold voltage. Decap cells are not used, because cells added after
routing can break spacing to wires. The supplies are joined again, the
router's rule check runs on the finished layout, and the stage writes the
routed database, its DEF and the final netlist.

GDS
---

``flow/gds.py`` reads the routed DEF with KLayout, under the platform's
technology file and layer map, and takes the standard cells from their GDS
libraries, so that every cell stays an instance. The technology file names
its LEF relative to the folder of the DEF, and a DEF read from elsewhere then
loses its vias with only a warning, so the script gives every LEF by its full
path. Pins are written on datatype 251 of their layer, as the layer map has
it for ASAP7. The two SRAM macros have no layout in the platform and are
written as their LEF abstract. The threshold voltages and the macro masters
are taken from the settings. The script stops when any other placed master
has no layout, as it was seen to do on the routed DEF with RVT left out of
the settings.

Timing reports
--------------

``flow/report.tcl`` times one stage in one mode, with both corners loaded and
the constraints read after the tree. Wires are estimated after the clock
stage, and after routing they are extracted with the platform's rules into
``build/flow/9_route.spef``. Each report gives setup and hold at SS and FF,
the insertion delay and spread of each tree at its registers with the macros
listed apart, the electrical violations and the worst paths, and
``summary_STAGE_MODE.txt`` beside it holds the same figures one per line.
The routing stage adds ``summary_route.txt`` (overflow, router and rule
violations, antenna violations).

Checks
------

The flow stops, with a ``FLOW-FAIL`` line and a non-zero status, when:

* a query in the constraints matches nothing;
* an endpoint is unconstrained, a register is unclocked or a generated clock
  is broken (after setup, after stitching and after detailed placement);
* a macro is not fixed, lies outside the core or overlaps another;
* a supply pin is on no supply net, or the grid of either supply is not
  connected;
* a cell is left illegal by detailed placement;
* a port has no pin, a macro has no place in the floorplan, or the tap count
  lies outside 3 to 5;
* a buffer at the root of ``axi_clk`` does not delay it;
* global routing leaves overflow, or setup misses by more than 44 ps on the
  global routes;
* a spare cell is gone, resized, rewired or no longer held.

``make flow-stops-bad`` shows each of the first four and the last stopping
the flow on a broken input from ``tests/cases/flow_bad``.

``checks/floorplan_check.py`` then holds the placed DEF and the settings to
the floorplan and scan targets. It exits 0 when every rule passes, 1 when one
fails and 2 when it cannot run.

====================  ==========================================================================
rule                  passes when
====================  ==========================================================================
utilization           the core fits 52% (within one point below) of the synthesized area, the die
                      is square, every channel is at or below 50% at synthesis, and the placed
                      design fills at most 65% of the core
keepouts              no cell or row lies in a macro's halo
pin_sides             every port is on its edge, the clocks and resets lie within 15% of the die
                      width from the centre of the north edge, and ``thru_in[k]`` and
                      ``thru_out[k]`` are at the same height
bus_offsets           with ``--bus-reference``, every pass-through pin lies on the layer and at the
                      offset from ``thru_in[0]`` of that pin in the reference layout (the routed
                      ``dpd_metal`` for the derivatives)
macro_orientation     each column faces its channel, stands in one line and is stacked with the
                      gap of the settings, and the columns lie in the order above
chains                16 chains from ``scan_in[k]`` to ``scan_out[k]``, each on one clock (chain 15
                      on ``axi_clk``), every flop a scan flop on exactly one chain, and the
                      ``clk`` chains within one flop of each other in length
routing_layers        no layer above M7 in the settings, the ports or the wires
====================  ==========================================================================

``make flow-check-bad`` runs the check on ``tests/cases/floorplan_bad``, a
small layout in which each of five rules is broken once, and passes only if
the check fails on every rule listed in its ``expected.txt``. ``make
tap3-bus-bad`` and ``make tap4-bus-bad`` move one bus pin of a derivative's
placed layout a track up and another onto M5, and pass only if
``bus_offsets`` fails on both.

Make targets
------------

======================  ===========================================================
target                  result
======================  ===========================================================
``flow-setup``          ``build/flow/1_setup.odb``, and so on for ``flow-floorplan``,
                        ``flow-pins``, ``flow-pdn`` and ``flow-spares``
``flow-place``          the placed database, DEF and netlist
``flow-timing``         ``build/flow/reports/timing_place.txt``
``flow-images``         ``runs/place_layout.png`` and ``runs/place_density.png``
``flow-check``          the floorplan and scan check on the placed DEF
``flow-check-bad``      the floorplan check seen to fail on its bad case
``flow-stops-bad``      the flow seen to stop on each of its five faults
``flow``                timing, pictures and the check
``flow-cts``            ``build/flow/8_clock.odb``
``flow-route``          the routed database, DEF and final netlist
``flow-reports``        timing after the clock and routing stages, in ``func`` and
                        ``shift``
``flow-gds``            ``build/flow/dpd.gds``
``flow-route-image``    ``runs/route_layout.png``
``flow-final``          reports, GDS and the routed picture
======================  ===========================================================

The netlist and constraints are taken from ``SYNTH_NETLIST_FILES`` (default
``build/synth/dpd.v``) and ``SDC_FILE`` (default
``constraints/dpd_func.sdc``). Logs are in ``build/flow/logs`` and each
stage's run time in ``build/flow/reports/runtime_STAGE.txt``.

A stage is redone when the content of its inputs changes, not their dates,
because ``build/`` outlives checkouts. Beside each database, report, view,
GDS and picture stands a stamp (``NAME.sha256``) with the hashes of the
stage's script, the common scripts and settings (``flow/run.tcl``,
``flow/lib.tcl``, ``flow/settings.tcl`` and the hooks), the constraints it
reads with the files they source, its netlist or the database before it, the
kit's files (``build/flow/kit.sha256``) and the version of the tool that it
runs. The stamp is rewritten only when one of these changes, and the stage
depends on its stamp alone, so a stage that comes out the same leaves the
stages after it as they are. Synthesis, the equivalence runs and the ECO and
metal stages are stamped the same way.

ECO stage
---------

The ECO level ``dpd_eco`` is made on the routed database of ``dpd`` by one
more stage, ``flow/eco.tcl``, and never by running the flow again. It reads
``build/flow/9_route.odb`` as make rebuilds it from the frozen files, and the
synthesized netlist of the patched copy of the tree
(``build/eco/synth/dpd.v``). It writes ``build/eco/flow/10_eco.odb`` with its
DEF and its netlist without taps and fill. Its settings are in the ECO
section of ``flow/settings.tcl``.

The changed logic is found by comparing the new netlist with the database at
every register ``D`` pin, clock-gate enable, macro input and output port.
Every net carries 256 random patterns. A register output, macro output or
input port takes a hash of its name, which is the same in both netlists (a
``QN`` pin its inverse), and every gate computes its Liberty function. An
endpoint whose patterns differ has changed. For the transient change these
are ``address[0..3]``, ``address[6..7]`` and ``correct_38`` of
``u_transient``, since ``address[5:4]`` holds the sample rail in both cases.

The spares are in no synthesized netlist. The comparison leaves out every
cell named ``spare_`` whose inputs, clock and scan pins aside, are all tied,
and a spare flop is recognized by its tied ``D`` rather than by its output,
which stays on its scan chain and may drive a hold buffer there. The stage
holds every spare by ``dont_touch`` and locks it until its end, then
returns the flops to their former state and checks the spares as the flow
does.

The fan-in cone of each changed endpoint is copied from the new netlist down
to registers, macros and ports. A copied cell is named ``eco_`` and its
synthesized number, and each leaf of the cone joins the net that the same
register pin, macro pin or port drives in the database. Where a register's
output is buffered, the leaf joins the copy behind buffers alone whose driver
lies nearest the changed registers that read it. An inverter joined to the
output of ``u_regs.core_reset`` itself, 60 um away, had put 9.5 fF on that
x1 scan flop and cost every path from it 62 ps. The endpoint is then
moved to its new cone, and the old cone is swept back towards the registers,
so that every gate that drives nothing more is removed. A register that only
the new netlist has is created under its own name and clocked from the leaf
net of the nearest register on the same clock. It is left off the scan
chains.

The copied cells start at the mean place of the registers and ports of their
cones and are legalized with every other cell locked. Fill is taken out only
in a window around them, grown until it frees three times their area, and
every fill cell whose sites stay free is put back under its own name. The
wires of every net that gained or lost a pin are removed, the routes are
brought up to date by an incremental global route, and the router completes
them. The remaining gaps are filled with cells named ``eco_fill_``.

Timing is repaired on extracted wires, at the changed endpoints only. Setup
repair runs only if one of them misses, and then with every frozen cell held
by ``set_dont_touch`` and locked. Hold is met by delay buffers
(``BUFx2_ASAP7_75t_R``) in front of an endpoint that misses 10 ps at SS or
FF, at most four a pin. Hold repair of the whole design is not used, because
it padded endpoints that the change does not reach and moved 336 frozen
cells, despite ``set_dont_touch`` and ``-skip_cell_moves``. New or resized cells are
then placed and routed as before.

The stage stops with ``FLOW-FAIL`` when:

* a changed endpoint lies outside ``u_transient`` (``eco_scope``), an output
  port changes, or a register of the database is gone from the new netlist;
* a register named in ``eco_registers`` is not among the changed ones;
* a cone leaf has no counterpart in the database;
* the router leaves a violation, or its rule check of the finished layout
  finds one;
* setup misses anywhere in the finished layout on extracted wires;
* a frozen cell or a pin moved;
* the added, removed, resized and moved cells reach 3% of the placed cells of
  the frozen layout (44,418 with the spares, taps, fill and macros not
  counted).

Each of these was seen to stop the stage on a bad input (``runs/eco_layout.rst``, and for the setup miss ``runs/power_recovery.rst``).

=====================================  ==============================================================
file in ``build/eco/flow``             contents
=====================================  ==============================================================
``10_eco.odb``, ``.def``, ``.v``       the changed layout and its netlist
``dpd.gds``                            the GDS, streamed by ``flow/gds.py``
``reports/summary_eco.txt``            changed endpoints, cells added, removed, resized and moved, fill
                                       changes, router and rule violations
``reports/eco_cells.txt``              each added, resized and removed cell
``reports/eco_paths.txt``              paths to the changed endpoints and into ``u_transient``, before
                                       and after, on extracted wires
``reports/timing_eco_MODE.txt``        ``flow/report.tcl`` on ``10_eco.odb``, as after routing
=====================================  ==============================================================

``runs/eco_region.png`` shows the changed region with the added cells
highlighted. It is drawn by ``flow/eco_image.tcl`` in the viewer's own window,
offscreen, because highlighting is not available without it.

======================  ===========================================================
target                  result
======================  ===========================================================
``eco-tree``            the patched copy in ``build/eco/src`` and its design JSON
``eco-synth``           ``build/eco/synth/dpd.v``, by the ``synth`` rule
``eco-flow``            the ECO database, DEF, netlist, GDS, timing reports and picture
``eco-equiv``           the equivalence run on the ECO netlist against the patched RTL
======================  ===========================================================

Metal-only stage
----------------

The metal level ``dpd_metal`` is made on the routed database of ``dpd_eco``
(``build/eco/flow/10_eco.odb``) by ``flow/metal.tcl``, which shares the
netlist and comparison procedures of the ECO stage (``flow/eco_lib.tcl``). It
reads the synthesized netlist of the copy patched with ``eco/`` and then
``eco/metal/`` (``build/metal/synth/dpd.v``) and writes
``build/metal/flow/11_metal.odb`` with its DEF and netlist. Its settings are
in the metal section of ``flow/settings.tcl``. Every instance keeps its
master and place, fill and taps included, so only wiring changes.

The changed endpoints are found as in the ECO stage, with 2,048 patterns of
which each quarter has ones at 1/2, 1/8, 7/8 or 1/32, because a read select
that decodes a dozen register bits is met by no uniform pattern. Each new
cone is walked down to nets of the layout with the same word. A word with
few ones or few zeros can match by chance, so it never serves as a key, and
a cut inside the logic is used only once synthesis proves the two nets
equal. An endpoint that was tied off takes its new cone. Any other keeps its
old net behind one spare gate: OR where the new logic only adds ones, AND
where it only removes them, XOR otherwise. Synthesis of both cones down to
the registers tells which.

The cones are synthesized on the functions of the spare group
(``tools/README.rst`` names the step), because the synthesized netlist uses
cells that no spare has. Each cell then goes to the nearest free spare of
the same logic function, of any drive or threshold voltage, from the mean
place of the pins it joins. A second pass chooses again with all neighbours
known. The spare gate that stands in an endpoint's old net is chosen first,
nearest the endpoint, and keeps its spare, because the old net is the path
with the least slack. ``dont_touch`` is lifted only from the spares and tie nets that are
reconnected, an unused input stays on its tie net, and a spare that the
change leaves unused stays as placed.

The wires of every net that gained or lost a pin are removed, and the
routes are brought up to date by an incremental global route and completed
by the router. Hold is met with spare buffers in front of an endpoint that
misses at SS or FF, chosen like the other cells, and setup is reported at
the changed endpoints on extracted wires. Fill is never touched, because no
cell moves.

The stage stops with ``FLOW-FAIL`` when a changed endpoint lies outside
``metal_scope``, when no free spare has a function that the cones need,
when any instance is added, removed, resized or moved against the start,
when the router or its rule check leaves a violation, or when setup misses
anywhere in the finished layout. Each of these was seen to stop the stage on
a bad input (``make metal-stops-bad``, ``runs/metal_eco.rst`` and
``runs/power_recovery.rst``). The last was also seen to stop the ECO stage
(``runs/power_recovery.rst``).

=====================================  ==============================================================
file in ``build/metal/flow``           contents
=====================================  ==============================================================
``11_metal.odb``, ``.def``, ``.v``     the changed layout and its netlist
``dpd.gds``                            the GDS, streamed by ``flow/gds.py``
``reports/metal_spares.txt``           each spare used, its role, place and distance to its pins
``reports/metal_paths.txt``            paths to the changed endpoints before and after
``reports/metal_nets.txt``             every net whose wires were removed and routed again
``reports/metal_registers.txt``        each spare flop used and the register it holds
``reports/timing_metal_MODE.txt``      ``flow/report.tcl`` on ``11_metal.odb``
=====================================  ==============================================================

======================  ===========================================================
target                  result
======================  ===========================================================
``metal-tree``          the copy patched twice in ``build/metal/src`` and its design JSON
``metal-synth``         ``build/metal/synth/dpd.v``
``metal-flow``          the metal database, DEF, netlist, GDS, timing reports and picture
``metal-equiv``         the project's equivalence run on ``11_metal.v`` against the patched RTL
``metal-views``         the views of ``dpd_metal`` in ``build/metal/views``
``metal-stops-bad``     the stage run on each planted fault, which must stop it
======================  ===========================================================

Metal change of the four-tap derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dpd_4tap_metal`` is made by the same stage on the routed database of
``dpd_4tap`` (``build/tap4/flow/9_route.odb``), from the synthesized netlist
of the copy patched with ``derivative/tap4_metal/``
(``build/tap4m/synth/dpd.v``), into ``build/tap4m/flow``. The level's own
settings (``derivative/tap4_metal/metal_settings.tcl``, passed in
``METAL_SETTINGS``) are read after those of ``flow/settings.tcl``. With none
given, as for ``dpd_metal``, the stage runs as described above.

==========================  ==================================================================
setting                     effect
==========================  ==================================================================
``metal_new_registers``     pairs of a register that the change adds and the spare flop
                            that holds it
``metal_changed``           endpoints taken as changed whatever the patterns show
``metal_equivalents``       spare masters that stand in for a cone master, with the pins
                            they take (the other inputs stay on the group's tie)
``metal_cone_exclude``      spare masters left out of the synthesis of the cones
==========================  ==================================================================

A new register takes the spare flop named for it. In the comparison the
register of the new netlist takes the spare's name, and the spare joins the
layout's netlist with its ``D`` still on the tie, so its ``D`` reads as a
changed endpoint that takes the new cone, and its ``QN`` net carries the
register's word on both sides. The flop keeps its clock, ``SE``, ``SI`` and
the scan net on its ``QN``. The stage fails when the spare is not a free
flop or the register is clocked by anything but ``clk``, and writes each
pair to ``reports/metal_registers.txt``, from which ``flow/name_spares.py``
gives the spare the register's name in the copy that the equivalence run
reads. A named endpoint that matches nothing, and a stand-in whose pins do
not give the cone master's function, also stop the stage
(``make tap4m-settings-bad``).

=========================  ==============================================================
target                     result
=========================  ==============================================================
``tap4m-tree``             the copy in ``build/tap4m/src`` and its design JSON
``tap4m-synth``            ``build/tap4m/synth/dpd.v``
``tap4m-bench``            every testbench run of the copy
``tap4m-flow``             the metal database, DEF, netlist, GDS, timing reports and picture
``tap4m-equiv``            the project's equivalence run on ``11_metal.v`` against the patched RTL
``tap4m-views``            the views of ``dpd_4tap_metal`` in ``build/tap4m/views``
``tap4m-check``            the floorplan check against the record of ``dpd_4tap``
``tap4m-classes``          the set, DAC port, clear and read paths before and after
``tap4m-power-sources``    the feed points of the bus-row place, written into the configuration
``tap4m-power-check``      the configuration held to those points
``tap4m-settings-bad``     the stage run on each planted fault of the settings
``tap4m-picture``          ``runs/metal_region_4tap.png``
=========================  ==============================================================
