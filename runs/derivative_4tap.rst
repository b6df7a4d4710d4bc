Four-tap derivative dpd_4tap
============================

The derivative ``dpd_4tap`` is the configuration that the requirements plan:
the function of ``dpd_metal`` with ``NUM_TAPS`` at 4 and 20 macros,
synthesized and laid out afresh at the base clocks by the same flow, on its
own outline (``doc/specification.rst``, section Derivatives). Its tree is the
metal tree with ``derivative/tap4/num_taps.patch`` and
``derivative/tap4/model.patch`` applied, built by the same make rules as
``dpd_3tap`` with the tap count as a setting, and its layout lies in
``build/tap4``. This record covers the first synthesis, the floorplan, the
layout and its sign-off. The figures come from the working build of commit
2c58946 and its sign-off run (``signoff run signoff/dpd_4tap.toml
--record``, SIGNOFF PASS, 28 checks passed), unless a line names another
run.

First synthesis and floorplan
-----------------------------

``make tap4-synth`` gave the netlist below, beside those of ``dpd`` and
``dpd_3tap``:

=====================  ============  ============  ============
item                   ``dpd``       ``dpd_4tap``  ``dpd_3tap``
=====================  ============  ============  ============
``NUM_TAPS``           5             4             3
cells                  36,525        32,460        28,395
registers              8,410         7,590         6,770
SLVT at synthesis      2.5%          2.5%          4.5%
cell area              5,775.3 um²   5,124.6 um²   4,483.2 um²
macros                 24            20            16
=====================  ============  ============  ============

The plan gives 49,000 cells as the planned size at four taps and the
synthesis sweep measured 34,194; the ceiling is 98,000. The cell area lies
inside the band of 4,847 to 5,334 um² that gives the die of the outline
goal, so review row C1 needs no pending item and the lock's
``die_area_um2`` of at most 48,541 um² states the rule. The synthesis report
gives 19,091.2 um² of macros from Liberty. The floorplan stage takes the
macros' LEF outlines, 19,414.3 um², as the plan does, and prints its own
arithmetic (``build/tap4/flow/reports/floorplan.txt``)::

    cell area at synthesis          5124.6 um2
    macro area (20 macros)         19414.3 um2
    core side sqrt(24538.9 / 0.52) = 217.23, on a 2.16-um grid 218.16 um
    die side 220.32 um (core margin 1.08 um)
    utilization at synthesis 51.6 %
    NUM_TAPS 4, stack height 168.29 um, south band 24.84 um, north band 25.03 um
    strips 37.74 um: west 14.36 (865 um2), east 23.38 (1406 um2)

The die is 220.32 um square, 48,540.9 um² against the goal of at most
48,541 um². The columns follow the floorplan rules without the fifth tap
column: pair A, the capture pair and pair B, then the transient tables and
the east strip, with three channels:

========  =========  ========  ========================================
column    x (um)     width     contents
========  =========  ========  ========================================
macro     15.444     16.720    tap 0, ``MY``
channel   32.164     20.790    taps 0 and 1, 1,237 um², density 49.8%
macro     52.974     16.720    tap 1, ``R0``
gap       69.694     2.160
macro     71.874     20.330    transmit capture, ``MY``
channel   92.204     8.208     capture, 97 um², density 26.6%
macro     100.440    20.330    feedback capture, ``R0``
gap       120.770    2.160
macro     122.958    16.720    tap 2, ``MY``
channel   139.678    20.682    taps 2 and 3, 1,231 um², density 50.0%
macro     160.380    16.720    tap 3, ``R0``
gap       177.100    2.160
macro     179.280    16.720    transient tables, ``MY``
========  =========  ========  ========================================

The south and north bands (24.84 and 25.03 um) are about 1 um above the
plan's 23.9 um, since the stage sizes them from its own unit areas.

Pins and the bus row
--------------------

The pins keep their edges and order, and the pin stage runs as it is. On the
placed layout::

    PASS pin_sides: 768 ports on their edges, 256 pass-through pairs level
    PASS bus_offsets: 512 bus pins at the offsets of the reference, shifted -6.528 um

The derivative's ``thru_in[0]`` lies 6.528 um (102 M6 tracks) lower above
its origin than that of ``dpd_metal``, so a ``dpd_4tap`` placed 6.528 um
higher than a ``dpd_metal`` in the same bus row lines up every bit with it.
``make tap4-bus-bad`` plants one pin a track off and another on M5, and the
check fails on both.

In the SoC the chains stand in one bus row, so the SoC's M8 stripes cross a
derivative where that placement puts them. Of the two ways that the plan
allows, the sign-off configuration takes the second: its supply sources are
written for the shifted placement. Standing the bus at the heights of
``dpd_metal`` would have needed a pin rule of the derivative's own, placing
the bus 6.528 um above the centre of its stacks, while the shift keeps one
pin rule for every level and the power-source make derives the crossings
from the two routed layouts. ``flow/power_sources.py --bus-reference``
reads the shift from the ``thru_in[0]`` pins of the derivative's routed DEF
and of the routed ``dpd_metal``, and takes the SoC's stripes (``flow/settings.tcl``,
VDD at 9.2 + 21.6k um in the frame of ``dpd_metal``) in the derivative's
frame: VDD at 2.672 + 21.6k um and VSS at 5.872 + 21.6k um.
``make tap4-power-sources`` wrote the points into
``signoff/dpd_4tap.toml``; ``make tap4-power-check``, one of the own checks
of ``make signoff``, fails when the configuration holds other points, and
``make tap4-power-bad`` shows it failing on a copy with the points of a
shift of zero::

    power_sources: build/tap4/bad/power_row/dpd_4tap.toml does not hold the sources of this placement; ...
    tap4-power-bad: the check failed on the sources of a shift of zero

``dpd_3tap`` takes its sources the same way (``make tap3-power-sources``,
15.168 um, VDD at 15.632 + 21.6k um, 171 crossings of each net), with its
layout unchanged. Its sign-off run on those crossings for release 1.5 reads
0.91% on VDD (6.40 mV) and 0.96% on VSS (6.71 mV), the figures that
``make tap3-busrow-ir`` gave in release 1.4 for the same placement, against
0.94% and 1.00% at the crossings of release 1.4.

Grid, spares and scan
---------------------

The grid follows its rules on the new outline: 20 M7 straps of VDD and 21
of VSS, from y = 1.071 um to 219.249 um, fed at 220 VDD and 210 VSS
crossings in the bus-row placement (11 VDD and 10 VSS stripes over the
block). The spare rule gives one group of 19 cells for every 60 um along
each region around the stacks and one for each focus on the logic that late
changes reach. With three channels, as at ``dpd_3tap``, the derivative
carries 31 groups (589 cells): three in the west strip, three in each
channel, three in the east strip, four in each band and eight focus groups.
The scan plan gives 16 chains of 7,621 scan flops: 15 ``clk`` chains of 500
or 501 flops and one ``axi_clk`` chain of 107. The floorplan and scan check
passed on the placed layout::

    PASS utilization: 51.6% at synthesis, 54.0% placed
    PASS keepouts: no cell or row in the halos of 20 macros
    PASS macro_orientation: 7 columns in order, each facing its channel
    PASS chains: 16 chains, 7621 scan flops, lengths 500 to 501 and 107
    PASS routing_layers: signals and supplies on M7 and below

Layout and closure
------------------

The flow ran as it stands (``make tap4-flow``). Placement left -76.6 ps
(TNS -584.8 ps, 10 failing endpoints) on estimated wires with ideal clocks,
over the placement target of -44 ps. The failing paths are logic, not wire:
the worst, ``g_tap[1].u_tap.carry_i`` into ``product_i`` (the tap product
add), has 744 ps of logic in 29 gates and 99 ps of wire over 5 um, and the
second, the envelope's square into ``power`` (-66.0 ps), 742 ps of logic.
The same placement read -25.0 ps at ``dpd_3tap``, and -8.6 ps at ``dpd``,
whose worst product add had 718 ps of logic (``runs/place_timing.rst``).
The timing repair behind the clock tree, which sizes and swaps threshold
voltage on these chains, left +31.9 ps at SS, with -8.1 ps of hold at FF
that the hold repair on global routes mended (+10.0 ps). Global routing
ended with no overflow (the tightest gcell at 112% of what detailed
routing can fill, 0.2% of the die above 100%) and +36.9 ps, so the route
stage went on to detailed routing, which left 0 router violations and
+36.5 ps at SS with +5.2 ps of hold at FF on the flow's extraction. No RTL
change and no placement constraint was needed. Sign-off reads +47.1 ps of
setup at SS (``u_transient.use_pong`` into ``product_sum``, the transient
multiply-add) and +8.3 ps of hold at FF.

The path classes (``make tap4-classes CLASSES_DB=...``), worst and
100th-worst setup slack at SS, on estimated wires for the placed layout and
on the flow's extraction for the routed one:

==========================================  =========  ================  ================
class                                       endpoints  placed            routed
==========================================  =========  ================  ================
tap product add                             264        -76.6 / +154.8    +50.4 / +168.6
envelope                                    203        -66.0 / +220.5    +46.4 / +239.0
look-ahead, other                           1,298      -11.7 / +307.4    +36.5 / +481.7
transient multiply-add                      903        -1.9 / +100.8     +39.1 / +80.7
tap sum                                     214        +57.1 / +381.4    +55.2 / +361.1
complex multiply                            976        +97.0 / +145.7    +42.6 / +91.9
taps, other                                 1,552      +107.8 / +225.4   +119.3 / +246.9
tap clock-gate enables                      16         +218.6            +221.2
loop rail into the tap clock-gate enables   16         +314.8            +221.2
hysteresis loop                             10         +85.7             +221.2
rail select into the operand registers      256        +75.5 / +214.4    +167.5 / +234.6
tap macros into the operand registers       256        +358.3 / +400.5   +307.8 / +376.3
register unit                               403        +89.7 / +211.0    +149.1 / +205.8
capture                                     269        +176.9 / +528.5   +193.2 / +503.9
pass-through hop                            256        +119.6 / +265.4   +244.6 / +432.8
scan hops                                   7,605      +519.3 / +686.9   +301.0 / +669.7
==========================================  =========  ================  ================

The port groups against their net time (``doc/specification.rst``, the
table of port times at 888.9 ps):

===============================  ============  ==========  ==========
port group                       net time      placed      routed
===============================  ============  ==========  ==========
CFR samples in                   513.9 ps      +157.3 ps   +299.0 ps
feedback in                      463.9 ps      +297.2 ps   +227.2 ps
pass-through in                  463.9 ps      +418.9 ps   +243.1 ps
pass-through out                 463.9 ps      +311.9 ps   +272.9 ps
DAC samples out                  413.9 ps      +210.3 ps   +174.9 ps
rail command out (10 fF)         373.9 ps      +142.3 ps   +140.9 ps
AXI in                           952.8 ps      +542.0 ps   +518.4 ps
AXI out                          952.8 ps      +706.4 ps   +661.1 ps
``rst_n``                        419.4 ps      +278.9 ps   +62.0 ps
``axi_rst_n``                    863.9 ps      +679.9 ps   +563.1 ps
scan in                          508.3 ps      +450.0 ps   +294.0 ps
scan out                         508.3 ps      +323.3 ps   +272.2 ps
===============================  ============  ==========  ==========

The routed ``rst_n`` figure is its path into the ``axi_clk`` register
``u_axi.write_ready``, which carries the 45 ps of uncertainty between the
two clocks. The class table is taken from the flow's own extraction at SS,
and a path that starts at a macro is an estimate.

Beside dpd_metal and dpd_3tap
-----------------------------

``dpd_metal`` is taken from the release run of 1.2.1 and its working build,
``dpd_3tap`` from its record of release 1.4 except the static drop, which is
that of its sign-off run at its bus-row crossings for release 1.5
(``signoff run signoff/dpd_3tap.toml --record`` on its unchanged layout,
SIGNOFF PASS), and ``dpd_4tap`` from its sign-off run and the own checks on
its routed layout. Power and drop are estimates.

=================================  =====================  =====================  =====================
figure                             ``dpd_metal`` (1.2.1)  ``dpd_4tap``           ``dpd_3tap``
=================================  =====================  =====================  =====================
placed cells                       46,182                 40,355                 35,432
utilization, routed                54.6%                  54.6%                  54.3%
SLVT share                         4.5% (2,069)           3.7% (1,477)           2.3% (810)
setup at SS / hold at FF, func     +21.7 / +6.5 ps        +47.1 / +8.3 ps        +25.7 / +7.9 ps
port registers off the mean, SS    9.2 ps of 44.4 ps      10.8 ps of 44.4 ps     9.7 ps of 44.4 ps
clock insertion at SS, ``clk``     274.3 ps, spread 22.7  255.8 ps, spread 27.7  245.9 ps, spread 26.6
clock insertion at FF, ``clk``     162.1 ps, spread 18.2  151.8 ps, spread 23.4  144.1 ps, spread 23.3
``axi_clk`` mean from ``clk``, SS  within 1.0 ps          9.4 ps                 2.1 ps
crossings VDD / VSS                242 / 242              220 / 210              171 / 171
static drop VDD / VSS              0.79% / 0.76%          0.89% / 0.97%          0.91% / 0.96%
power over the steady window       113.55 mW              95.36 mW               78.10 mW
=================================  =====================  =====================  =====================

The port register and clock figures are those of ``make check-clock-tree``
on the routed layout with the parasitics of its views (sign-off's
``port_skew`` reads 10.6 ps at SS in ``func``). The drop is 6.26 mV on VDD
and 6.77 mV on VSS, both at a clock buffer near the middle of the west
channel (``clkbuf_4_8__f_clk``). The power is 2 mW under the plan's
estimate of about 97 mW and 19.6 mW under the goal of 115 mW.

The power by unit and kind (``make power-breakdown``, compared with
``flow/power_compare.py``) shows where the 18.19 mW went against
``dpd_metal``. The four macros that the derivative lacks carry 10.00 mW of
the specification's fixed figure. Tap 4 took 6.44 mW besides, in the plan's
estimate of about 6.3 mW. The tap sum draws 0.29 mW less with one term
fewer, the pass-through bus 0.77 mW and the clock tree 0.49 mW less on the
smaller die:

==================================  ==============  ==============  ==============
unit                                ``dpd_metal``   ``dpd_4tap``    ``dpd_3tap``
==================================  ==============  ==============  ==============
taps 0 to 3                         25.56 mW        25.59 mW        19.41 mW (0-2)
tap 4                               6.44 mW         none            none
predistorter sum                    1.73 mW         1.44 mW         1.22 mW
envelope                            1.22 mW         1.19 mW         1.18 mW
look-ahead                          1.56 mW         1.52 mW         1.50 mW
transient                           4.54 mW         4.44 mW         4.38 mW
capture                             0.62 mW         0.60 mW         0.60 mW
register and AXI units              0.33 mW         0.32 mW         0.31 mW
pass-through                        4.07 mW         3.30 mW         3.18 mW
clock tree                          4.42 mW         3.93 mW         3.27 mW
spares                              0.05 mW         0.04 mW         0.04 mW
macro fixed figure                  63.00 mW        53.00 mW        43.00 mW
all                                 113.55 mW       95.36 mW        78.10 mW
==================================  ==============  ==============  ==============

By kind of cell the derivative's macros draw 12.95 mW of clock pin and
internal power and 2.58 mW of leakage (15.97 and 3.09 mW at
``dpd_metal``), its registers 13.08 mW, its clock buffers 3.93 mW, its hold
buffers 0.68 mW, its repeaters 1.59 mW and its other logic 7.01 mW.

Bench, equivalence and mutants
------------------------------

The locked bench runs unchanged at four taps: every run of
``make tap4-bench`` passed in the simulator, and sign-off's bench check
passed all 16 items in Verilator. The register run (``+test=regs +seed=8``)
checks the tap 4 region (0x14000 to 0x14FFF) as unmapped and reads taps 0
to 3 back unchanged. ``make tap4-alias-bad`` copies the tree with the AXI
decode taking only bits 13:12 of the tap index and mapping every index up to
4, so that the tap 4 region aliases onto tap 0; the register run fails on it
with 14 errors (8 at three taps, ``make tap3-alias-bad``), among them::

    ERROR cycle 16549 slot 16523: write to absent tap 4 at 14000: response 00, expected 11
    ERROR cycle 16619 slot 16593: table word 10000 reads a5ff0040, expected 5a000000 (shadow bank 1, byte mask ffffffff)
    BENCH FAIL 14 errors

``make tap4-equiv`` proved the routed netlist against the derivative's RTL:
1,974 points (332 outputs, 1,456 macro inputs of its 20 macros and 186
sequential inputs), 0 open. Sign-off's own comparison left 37 of 24,605
points on 20,000 random cycles rather than a proof. The mutant check caught
29 of 30 mutants of the whole draw and 19 of 20 of the control draw (one
proved equivalent, three set aside); the survivors are mutants 1 (no reset
of ``tables_31`` in tap 2) and 108 (``fw_bank`` loading without an access),
the two that survive at the other levels, for which ``runs/bench_1_4.rst``
gives the argument that no sequence at the ports shows them.

What went unchecked
-------------------

The layout was routed in one make from placement to GDS, as at
``dpd_3tap``, rather than stopped for a reading at global route: the flow's
route stage reports global routing before it goes on, and the reading above
(no overflow, +36.9 ps) is taken from its log. The placement result over
the target was judged from the failing-path breakdown and the repair after
the clock tree, not by a second placement.
