Integration notes
=================

These notes give what the SoC must provide around ``dpd`` and what it can
rely on. Ports and registers are in ``doc/interface.rst``, and the plan in
``doc/specification.rst``.

Levels and views
----------------

The block is delivered as ``dpd_metal``. It is the signed-off block ``dpd``
changed twice on its routed database. ``dpd_eco`` starts the transient
correction one sample before a rail switch (17 samples in place of 16) by new
cells in the transient unit. ``dpd_metal`` then marks those early samples in
the transmit capture by reconnecting spare cells and rerouting nets only, so
its base layers are those of ``dpd_eco``. Neither change adds a port, macro or
pipeline stage or moves a macro or pin, so the outline, pins, latency and port
budgets of the three levels are the same.

From release 1.3 the block also comes as the speed grade ``dpd_1g25``, for
SoCs that run the chain's clock at 1.25 GHz. It has the function of
``dpd_metal`` and is laid out afresh with ``clk`` at 800 ps and ``axi_clk``
at 1600 ps, on the same outline, with the same pins, pin order, supply straps
and port budgets in picoseconds, so it drops into the place of
``dpd_metal``. What differs for the SoC is the timing: its views are written
at 800 ps, and the reset and scan budgets, being shares of the period, are
400 ps and 320 ps on ``clk``. Its steady power is lower on the workload,
because a tap of the grade leaves out a read that repeats its last one
(Power below).

From release 1.4 the block also comes as the derivative ``dpd_3tap``, for
transmit chains whose power amplifier needs a shorter memory. It has the
function of ``dpd_metal`` with three memory taps in place of five, at the
base clocks, and is laid out afresh on its own outline of 205.20 um square
with 16 macros. Its ports, pin edges, pin order, latency, port budgets and
clocks are those of ``dpd_metal``. What differs for the SoC is the outline
and the pin positions, which its own LEF gives, the shift of its bus against
``dpd_metal`` (Pass-through bus below), its ``ID`` and address map, its
supply crossings and its power.

From release 1.5 the block also comes as the derivative ``dpd_4tap``, the
configuration that the requirements plan: the function of ``dpd_metal`` with
four memory taps and 20 macros, at the base clocks, laid out afresh on its
own outline of 220.32 um square. As for ``dpd_3tap``, its ports, pin edges,
pin order, latency, port budgets and clocks are those of ``dpd_metal``, and
its outline, pin positions, bus shift, ``ID``, address map, supply crossings
and power are its own.

From release 1.6 the four-tap derivative also comes as ``dpd_4tap_metal``,
``dpd_4tap`` changed in metal only on its spare cells. It adds the sticky
full-scale flag ``CLIP`` in ``CAPTURE`` bit 2 and reads level 3 in ``ID``.
Every cell keeps its master and place, so the outline, pins, clock trees,
supply straps and crossings, port budgets and latency are those of
``dpd_4tap``, and it drops into the place of ``dpd_4tap`` in the bus row.

In release 1.7 a write that lowers ``FB_DELAY`` while the feedback capture
waits takes effect at once at every level, and every level is laid out
again, each ECO and metal level by its stage on the new routed database of
the level before it. Ports, pins, outlines, supply straps and crossings,
port budgets and latency are unchanged, but no layer of a release 1.7
database is that of release 1.6, so a chip that holds the masks of 1.6
takes every layer anew.

The levels differ as firmware sees them:

===================  ===================  =======================================
level                ``ID``               transmit capture word
===================  ===================  =======================================
``dpd``              0x445001NN           bit 35 reads 0
``dpd_eco``          0x445001NN           bit 35 reads 0; twelve early words of
                                          the transient table must be written
                                          before every swap
``dpd_metal``        0x445002NN           bit 35 is the early mark; the early
                                          words as at ``dpd_eco``
``dpd_1g25``         0x445002NN           as ``dpd_metal``
``dpd_3tap``         0x44500203           as ``dpd_metal``
``dpd_4tap``         0x44500204           as ``dpd_metal``
``dpd_4tap_metal``   0x44500304           as ``dpd_metal``; ``CAPTURE`` bit 2 is
                                          ``CLIP``
===================  ===================  =======================================

NN is the tap count, 05 at the first four levels. At ``dpd_3tap`` the
regions of taps 3 and 4 (0x13000 to 0x14FFF) are unmapped, and at
``dpd_4tap`` and ``dpd_4tap_metal`` the region of tap 4 (0x14000 to
0x14FFF). An access to an
unmapped region is answered with DECERR (read data 0), as for every unmapped
address. The regions of the live taps, the capture memories, the transient
tables and the registers stay where they are.

``CLIP`` is set by every sample that leaves the DAC port at full scale on I
or Q (-32768 or 32767) and stays set until firmware writes ``CAPTURE`` with
bit 2 at 1 (byte 0 strobed) or core reset. It covers the time since the last
clear, not a capture, so firmware uses it for the gain check between
captures: read ``CAPTURE``, lower the gain if bit 2 is 1, and clear it with a
write of 0x4 (0x5 also starts a capture). A capture is screened by its
stored samples, which are the DAC values. A full-scale sample shows in a read
performed two ``clk`` edges after the port register loads it
(``doc/specification.rst``, Full-scale flag of ``dpd_4tap_metal``).
Firmware that reads level 3 or above in ``ID`` may use ``CLIP``, and the
early mark's rule applies from level 2.

The early mark is bit 35 of a transmit capture entry, read as bit 3 of the
entry's upper word. It is set on a sample that took, or with the tables not
in use would have taken, the early word of the switch at the next sample
(``doc/specification.rst``, section Early mark).

``make views`` writes the views of ``dpd`` into ``build/views``,
``make eco-views`` those of ``dpd_eco`` into ``build/eco/views``,
``make metal-views`` those of ``dpd_metal`` into ``build/metal/views`` and
``make grade-views`` those of ``dpd_1g25``, timed at 800 ps, into
``build/grade/views``, ``make tap3-views`` those of ``dpd_3tap`` into
``build/tap3/views``, ``make tap4-views`` those of ``dpd_4tap`` into
``build/tap4/views`` and ``make tap4m-views`` those of ``dpd_4tap_metal`` into
``build/tap4m/views``:

==================  ==========================================================
file                contents
==================  ==========================================================
``dpd.gds``         layout, cells and fill included, macros as their LEF
``dpd.v``           netlist of the routed block, without fill and tap cells
``dpd.lef``         abstract: outline, pins, supply straps and obstructions
``dpd_SS.lib``      timing model at SS, and likewise ``dpd_TT.lib``,
                    ``dpd_FF.lib``
``dpd_SS.spef``     extracted parasitics, and likewise for TT and FF
``dpd_func.sdc``    constraints of mission mode, and ``dpd_shift.sdc`` of
                    scan shift
==================  ==========================================================

Each timing model was written in a session with its corner alone, because
with several corners loaded every model takes the slow clock-to-output. The
models are timed from the constraints without ``set_driving_cell``, so the
SoC's own driver of each input is counted once, at the top.

Pins and layers
---------------

Signal pins lie on M3 to M6 on the edges that ``doc/interface.rst`` gives, on
tracks at least two tracks apart. The block's signals use M1 to M7, its supply
straps are on M7, and nothing of the block lies on M8 or M9. Rows, pin
positions and the power grid are given in the layout description of the
repository (``doc/layout.rst``).

Port budgets
------------

The budgets of ``doc/interface.rst`` are the delay allowed outside the block. They
count from the mean clock arrival at the block's port registers, which the
timing models include, so the SoC balances its clock to the block's clock
pins and times its own side to those budgets. The ``clk`` tree of the block
has a mean insertion delay at its flops of about 299 ps at SS and 179 ps at
FF, and the ``axi_clk`` tree is built to the same mean, within 14.7 ps at
SS and 10.2 ps at FF (``make check-clock-tree`` on the layout of
``dpd_metal`` in release 1.7). At ``dpd_1g25`` the ``clk`` mean is 277.2 ps
at SS and 164.5 ps at FF, and ``axi_clk`` lies within 9.3 ps and 3.3 ps of
it. At ``dpd_3tap`` the ``clk`` mean is 245.7 ps at SS and 144.6 ps at FF,
and ``axi_clk`` lies within 3.0 ps and 1.0 ps of it. At ``dpd_4tap`` the
``clk`` mean is 259.8 ps at SS and 153.4 ps at FF, and ``axi_clk`` lies
within 3.5 ps and 4.9 ps of it (``runs/capture_delay.rst``, the same
release). ``dpd_4tap_metal``
keeps the trees of ``dpd_4tap``, the spare flop of its flag being one of their
sinks already.

Threshold voltages
------------------

The block uses the LVT, RVT and SLVT cells of ASAP7. The flops and clock
buffers are LVT. SLVT is used only where a path needs it.

=============  ================  ================  ================  ================  ================  ================
flavour        ``dpd``           ``dpd_eco``       ``dpd_metal``     ``dpd_1g25``      ``dpd_3tap``      ``dpd_4tap``
=============  ================  ================  ================  ================  ================  ================
LVT            13,991 (30.0%)    13,991 (30.0%)    13,991 (30.0%)    15,982 (34.7%)    10,522 (29.3%)    11,646 (28.7%)
RVT            30,519 (65.5%)    30,562 (65.5%)    30,562 (65.5%)    28,000 (60.7%)    24,358 (67.8%)    27,666 (68.2%)
SLVT           2,087 (4.5%)      2,089 (4.5%)      2,089 (4.5%)      2,131 (4.6%)      1,023 (2.8%)      1,232 (3.0%)
=============  ================  ================  ================  ================  ================  ================

The counts are those of the routed netlists of release 1.7
(``make check-slvt-share``, without fill and tap cells, spare cells
included). ``dpd_4tap_metal`` has the cells of ``dpd_4tap``.

Spare cells
-----------

From release 1.1 the block carries 646 spare cells in 34 groups, placed with
the base layout so that later fixes can be made in metal only. Each group
holds 19 cells: one scan flop (``SDFHx1_ASAP7_75t_L``), six inverters
(four ``INVx1``, one ``INVx4``), ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
``OR2x2``, ``AND3x1``, two ``AO21x1``, ``AO32x1``, ``OA331x1``, ``XOR2x2``,
two ``BUFx2`` and the ``TIELOx1`` that ties every input of the group. The
logic cells are RVT. The spares take 62.96 um², about 1% of the cell area.

Groups stand in every channel between the macro stacks, in the west and
east strips (three each) and in the north and south bands (four each). Eight
more sit at the logic that late changes reach: four at the transient unit,
one at the capture write word registers, one at the TX capture macro's data
pins, one at the look-ahead decision loop and one at the read path of
``ID``.

Spare gates keep their outputs open and carry ``dont_touch``, as do the tie
cells and tie nets. Every spare flop is a sink of the ``clk`` tree and is
stitched by location into one of the scan chains 0 to 14, like every other
``clk`` flop. A spare flop used by a metal change keeps its clock, its
``SE`` and its place on the chain, and its ``QN`` drives the next ``SI`` as
before, so the chain lengths and the scan outputs seen by the SoC do not
change. Unused spares add no function: their inputs are tied low and, in
shift mode, the spare flops shift like any other chain flop. ``dpd_metal``
uses spare gates only (``runs/metal_eco.rst``). ``dpd_4tap_metal`` uses 60
spare gates and the spare flop of the group at the register unit, which
holds ``CLIP`` and stays on its chain (``runs/metal_4tap.rst``). The places
and kinds of every spare are in ``doc/layout.rst``.

Estimates
---------

The SRAM macros have abstract views with a typical corner only. Every figure
that rests on them is an estimate: the slack of paths into and out of the
macros (derated by 10% at every corner), the power (82.1 mW of the 113.65 mW
of ``dpd_metal`` over the workload's steady window is the macros', 63.0 mW of
it the fixed figure per macro of the limits, and 77.5 mW of the 108.84 mW of
``dpd_1g25``, 54.9 mW of the 78.68 mW of ``dpd_3tap`` and 68.5 mW of the
95.36 mW of ``dpd_4tap``) and the static
drop, which follows from that power.

Clocks
------

``clk`` (1.125 GHz, 1.25 GHz at ``dpd_1g25``) and ``axi_clk`` (562.5 MHz,
625 MHz at ``dpd_1g25``) must come from one source,
with ``axi_clk`` divided 2:1 and its rising edges aligned with every other
rising edge of ``clk``. The rising edges at the two clock ports must lie
within 20 ps of each other at every corner. The block's constraints add these
20 ps to the setup and hold uncertainty of every path between the two clocks,
in both directions, so the block is closed for any port skew up to that
value. The block's two trees are built to the same mean insertion delay.

In scan shift both clock ports carry the same 100 MHz shift clock.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is timed against
``clk`` and ``axi_rst_n`` against ``axi_clk``, each with half of its clock
period outside the block. ``rst_n`` must be low for at least 8 ``clk``
cycles. ``axi_rst_n`` must be low for at least one ``axi_clk`` edge. Either
may be asserted alone. The outcome of each reset alone is given in
``doc/interface.rst``.

Samples
-------

The CFR port has no ready signal. The block accepts a sample in every
``clk`` cycle from the first ``clk`` edge at which ``rst_n`` is high, and that
sample is sample 0 of the first frame. Each sample appears on the DAC port 45
cycles after it was presented.

Pass-through bus
----------------

``thru_in[k]`` on the west edge and ``thru_out[k]`` on the east edge lie at
the same height, so the bus of the neighbouring chains abuts straight through
the block. Its latency is 2 ``clk`` cycles. The 256 bits lie on M6, 0.64 um
apart, in order from ``thru_in[0]`` upwards, at every level.

``dpd_3tap`` keeps the layer, order and pitch of ``dpd_metal``, on a shorter
die. Its ``thru_in[0]`` lies 15.168 um (237 M6 tracks) lower above its
origin than that of ``dpd_metal``, so a ``dpd_3tap`` placed 15.168 um higher
than a ``dpd_metal`` in the same bus row lines up every bit with it. The
floorplan check holds the derivative's bus to those offsets. ``dpd_4tap``
does the same on its own die: its ``thru_in[0]`` lies 6.528 um (102 M6
tracks) lower above its origin than that of ``dpd_metal``, so it is placed
6.528 um higher. Either placement moves the SoC's M8 stripes against the
derivative's straps, and each derivative is signed off with the crossings of
that placement (Supply from the SoC's grid below).

Power
-----

In steady operation, with the tables in use and a sample in every slot, the
block draws 113.65 mW at ``dpd_metal``, 108.84 mW at ``dpd_1g25``,
78.68 mW at ``dpd_3tap`` and 95.36 mW at ``dpd_4tap`` (estimates, over the
steady window of the specification's workload, in release 1.7,
``runs/capture_delay.rst``). ``dpd_4tap_metal`` draws 95.44 mW, within
0.08 mW of ``dpd_4tap``, and reads the same static drop at the same
crossings. The
derivatives' eight and four fewer macros take 20 mW and 10 mW of the limits'
fixed macro figure with them. The SoC's power budget should start from
these figures. The grade's figure rests on the workload's signal, in which
38% of the tap reads repeat the tap's last read and are left out. With a
signal whose envelope bin changes at every sample the grade draws about
115.4 mW, the figure of its layout without the skip. A tap clocks one
macro of its active bank, the one of the slot's rail MSB, in each slot that
carries a sample while the tables are in use, and the transient unit clocks
its active table only for a sample that takes a correction. Shadow macros
are clocked only for firmware accesses. The power therefore follows the
traffic. With the tables not in use the tap and transient macros are not
clocked at all, and with a sample in every slot and the tables in use each
tap clocks one macro in every cycle, which is the steady case above.

The block's supply pins are its M7 straps. The SoC's M8 grid lands on them.
The block has no shapes on M8 or M9, and its signals use M1 to M7.

Supply from the SoC's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is analysed for static drop with its supplies fed only where the
SoC's M8 stripes cross its M7 straps, on the grid below. The SoC's grid must
give at least these crossings. Heights count from the block's origin with the
block placed ``R0`` or ``MY``.

========================  ============================================================
item                      value
========================  ============================================================
M7 straps of the block    vertical, 0.544 um wide, 22 of each net, VDD at
                          x = 4.168 + 10.8k um and VSS at x = 3.080 + 10.8k um,
                          from y = 1.071 um to 234.369 um
M8 stripes of the SoC     horizontal, 1.6 um wide, a VDD and a VSS stripe
                          1.6 um apart in every 21.6 um
VDD stripe centres        y = 9.2 + 21.6k um, 11 over the block
VSS stripe centres        y = 12.4 + 21.6k um, 11 over the block
crossings                 242 of each net, 0.544 x 1.6 um each
V7 cuts at a crossing     0.032 um square at a pitch of 0.078 um, 7 across the
                          strap by 21 along it (147 cuts)
========================  ============================================================

The SoC must therefore place the block with its origin 9.2 um below the
centre of a VDD stripe. Its x position is free, because the stripes run
across every strap.

This is an ordinary ASAP7 grid rather than one drawn for the block. The
block's own grid doubles its pitch from M6 (5.4 um) to M7 (10.8 um), and the
M8 stripes continue that step. Their width of 1.6 um is 20 M8 tracks, under
the layer's maximum of 2.0 um, and the pair spacing of 1.6 um keeps the
1.0 um that M8 needs beside wide metal. The cut pitch is that of the kit's
V7 via rule (0.032 um cuts, 0.046 um apart). Each stripe pair sits in the
middle of its 21.6 um, so the strap ends at the block's top and bottom lie
no further from a stripe than the middle of the block does.

The crossing points are written into the sign-off configuration by
``flow/power_sources.py`` (``make power-sources``), which reads the strap
positions from the routed DEF and the grid from ``soc_m8_stripe`` and
``soc_v7_cut`` in ``flow/settings.tcl``. Sign-off holds each point at the
supply on M7, so the block's figure counts from the M7 side of the cuts.
The drop in the cuts, the M8 and M9 grid and the bumps belongs to the SoC's
share of the budget and adds to the block's. On this grid ``dpd_metal`` reads
0.66% of the supply (4.64 mV on VDD) and 0.61% on VSS (4.25 mV) in release
1.7, at 113.65 mW over the steady window. Release 1.2.1 read 0.79% and 0.76%
at 113.5 mW, release 1.2 read 0.67% and 0.59%
at 96.6 mW over the whole workload run, release 1.1 read 0.83% (5.8 mV on VDD) at 128.4 mW, and
release 1.0, without spare cells, 1.00% (7.0 mV on VDD), and 1.53% with
every second stripe pair left out. These figures are estimates, because the SRAMs' power is a
configured figure. ``runs/ir_drop.rst`` has the runs. Another placement of
the grid changes the points, and the drop must then be analysed again.

The derivatives have the same grid on their smaller dies, with the straps
at the same x positions, and are signed off with their supplies fed where
the SoC's stripes cross them in their place in the bus row beside a
``dpd_metal`` (Pass-through bus above). There the origin no longer lies
9.2 um below a VDD stripe centre:

===============================  ==========================  ==========================
item                             ``dpd_3tap``                ``dpd_4tap``
===============================  ==========================  ==========================
M7 straps VDD / VSS              19 / 19, y = 1.071 um to    20 / 21, y = 1.071 um to
                                 204.129 um                  219.249 um
origin above that of             15.168 um                   6.528 um
``dpd_metal`` in the bus row
VDD stripe centres               y = 15.632 + 21.6k um, 9    y = 2.672 + 21.6k um, 11
VSS stripe centres               y = 18.832 + 21.6k um, 9    y = 5.872 + 21.6k um, 10
crossings VDD / VSS              171 / 171                   220 / 210
static drop VDD / VSS            1.32% (9.23 mV) /           1.00% (7.02 mV) /
                                 1.27% (8.91 mV)             1.11% (7.80 mV)
power over the steady window     78.68 mW                    95.36 mW
===============================  ==========================  ==========================

``make tap3-power-sources`` and ``make tap4-power-sources`` write the points
from the routed DEFs of the derivative and of ``dpd_metal``, and
``make tap3-power-check`` and ``make tap4-power-check`` fail when the
configuration holds other points. The drops come from the sign-off runs
of release 1.7 (estimates; ``runs/capture_delay.rst``); release 1.5 read
0.91% and 0.96% at ``dpd_3tap`` and 0.89% and 0.97% at ``dpd_4tap``. Release 1.4 signed ``dpd_3tap`` off with
its origin 9.2 um below a VDD stripe (190 and 171 crossings, 0.94% and
1.00%), and analysed the bus-row placement only apart (0.91% and 0.96%).
Placed elsewhere in the SoC's grid, a derivative must be analysed again.
