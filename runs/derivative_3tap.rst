Three-tap derivative dpd_3tap
=============================

The derivative ``dpd_3tap`` is the function of ``dpd_metal`` with
``NUM_TAPS`` at 3, synthesized and laid out afresh at the base clocks by the
same flow, on its own outline (``doc/specification.rst``, section Three-tap
derivative). Its tree is the metal tree with ``derivative/num_taps.patch``
and ``derivative/model.patch`` applied, and its layout lies in
``build/tap3``. This record covers the first synthesis, the floorplan, the
layout and its sign-off. The figures come from the working build of the
commits named below, unless a line names another run.

First synthesis and floorplan
-----------------------------

``make tap3-synth`` gave the netlist below, beside that of ``dpd`` from the
same build:

=====================  ============  ============
item                   ``dpd``       ``dpd_3tap``
=====================  ============  ============
``NUM_TAPS``           5             3
cells                  36,525        28,395
registers              8,410         6,770
SLVT at synthesis      2.5%          4.5%
cell area              5,775.3 um²   4,483.2 um²
macros                 24            16
=====================  ============  ============

The plan's estimate was 42,400 cells (the planned 49,000 at four taps,
scaled by the synthesis sweep), and the ceiling is 85,000. The cell area lies
inside the band of 4,379 to 4,831 um² that gives the die of the outline
goal, so row D1 of ``doc/design_review.rst`` needs no pending item. The
synthesis report gives 16,339.3 um² of macros from Liberty. The floorplan
stage takes the macros' LEF outlines, 16,605.3 um², as the plan does, and
prints its own arithmetic (``build/tap3/flow/reports/floorplan.txt``)::

    cell area at synthesis          4483.2 um2
    macro area (16 macros)         16605.3 um2
    core side sqrt(21088.5 / 0.52) = 201.38, on a 2.16-um grid 203.04 um
    die side 205.20 um (core margin 1.08 um)
    utilization at synthesis 51.2 %
    NUM_TAPS 3, stack height 168.29 um, south band 16.20 um, north band 18.55 um
    strips 50.73 um: west 19.55 (866 um2), east 31.19 (1382 um2)

The die is 205.20 um square, 42,107.04 um² against the goal of at most
42,108 um². The columns follow the floorplan rules with tap 2 in the place
of tap 4, a single column facing its channel to the east:

========  =========  ========  ========================================
column    x (um)     width     contents
========  =========  ========  ========================================
macro     20.628     16.720    tap 0, ``MY``
channel   37.348     20.790    taps 0 and 1, 1,238 um², density 49.9%
macro     58.158     16.720    tap 1, ``R0``
gap       74.878     2.160
macro     77.058     20.330    transmit capture, ``MY``
channel   97.388     8.208     capture, 96 um², density 26.5%
macro     105.624    20.330    feedback capture, ``R0``
gap       125.954    2.160
macro     128.142    16.720    tap 2, ``MY``
channel   144.862    11.448    tap 2, 617 um², density 49.9%
macro     156.330    16.720    transient tables, ``MY``
========  =========  ========  ========================================

The north and south bands (18.55 and 16.20 um) are the lowest of any tap
count and stay above the 10.8-um minimum.

Pins, grid, spares and scan
---------------------------

The pins keep their edges and order. The pass-through bus is centred on the
macro stacks, as at every level. On this die the centre fell halfway between
two M6 tracks (0.064 um apart), so the pin stage rounded a third of the bits
up and others down, and 66 steps of the bus came out 0.576 or 0.704 um in
place of 0.64 um. The floorplan check's new rule ``bus_offsets``, which
compares every bus pin's offset from ``thru_in[0]`` and its layer with the
routed ``dpd_metal``, found it (150 faults on the first placement). The pin
stage now puts the first bit on its nearest track and steps from there
(commit a2bc27d). The pin stage of ``dpd`` writes the same database as before
(``3_pins.odb`` af284b374199 with either script). On the placed layout::

    PASS pin_sides: 768 ports on their edges, 256 pass-through pairs level
    PASS bus_offsets: 512 bus pins at the offsets of the reference, shifted -15.168 um

The derivative's ``thru_in[0]`` lies 15.168 um lower than that of
``dpd_metal``, so the derivative placed 15.168 um higher lines up every bit
with a ``dpd_metal`` in the same bus row. ``make tap3-bus-bad`` plants one
pin a track off and another on M5, and the check fails on both.

The grid follows its rules on the new outline: 19 M7 straps of each net, fed
at 190 VDD and 171 VSS crossings of the SoC's M8 stripes with the block's
origin 9.2 um below a VDD stripe centre. ``make power-sources`` wrote the
points into ``signoff/dpd_3tap.toml`` from the routed DEF.

The spare rule gives one group of 19 cells for every 60 um along each
region around the stacks and one for each focus on the logic that late
changes reach. The derivative has three channels in place of four, so it
carries 31 groups (589 cells) against 34 (646) at ``dpd``: three in the west
strip, three in each channel, three in the east strip, four in each band and
eight focus groups. The scan plan gives 16 chains of 6,801 scan flops: 15
``clk`` chains of 446 or 447 flops and one ``axi_clk`` chain of 106 (555 or
556 and 108 at ``dpd``). The floorplan and scan check passed on the placed
layout::

    PASS utilization: 51.2% at synthesis, 53.7% placed
    PASS keepouts: no cell or row in the halos of 16 macros
    PASS macro_orientation: 6 columns in order, each facing its channel
    PASS chains: 16 chains, 6801 scan flops, lengths 446 to 447 and 106
    PASS routing_layers: signals and supplies on M7 and below

Layout and closure
------------------

The flow ran as it stands. Placement left -25.0 ps (TNS -90.8 ps) on
estimated wires with ideal clocks, in the tap product add. Global routing
ended with no overflow (the tightest gcell at 118% of what detailed routing
can fill, 0.2% of the die above 100%), and the route stage closed every class
with 0 router violations. No RTL change and no placement constraint was
needed. The path classes (``make tap3-classes CLASSES_DB=...``), worst and
100th-worst setup slack at SS:

==========================================  =========  ================  ================
class                                       endpoints  placed            routed
==========================================  =========  ================  ================
transient multiply-add                      903        +48.6 / +138.0    +16.7 / +55.5
envelope                                    203        +20.3 / +261.6    +23.0 / +233.5
look-ahead, other                           1,298      +114.4 / +440.4   +24.8 / +463.1
tap product add                             198        -25.0 / +210.4    +30.0 / +227.4
tap sum                                     214        -14.3 / +485.2    +41.6 / +453.4
complex multiply                            732        +93.8 / +140.3    +46.3 / +76.9
taps, other                                 1,164      +148.6 / +274.0   +91.2 / +251.5
tap clock-gate enables                      12         +285.1            +102.3
loop rail into the tap clock-gate enables   12         +313.7            +184.9
hysteresis loop                             10         +333.6            +223.4
rail select into the operand registers      192        +133.8 / +237.1   +166.1 / +238.1
tap macros into the operand registers       192        +378.4 / +403.1   +352.2 / +390.8
register unit                               401        +184.1 / +277.3   +141.2 / +243.0
capture                                     268        +220.6 / +537.5   +165.3 / +419.8
pass-through hop                            256        +251.5 / +376.2   +301.6 / +451.2
scan hops                                   6,785      +442.7 / +690.8   +459.0 / +666.6
==========================================  =========  ================  ================

The port groups against their net time (``doc/specification.rst``, the
table of port times at 888.9 ps):

===============================  ============  ==========  ==========
port group                       net time      placed      routed
===============================  ============  ==========  ==========
CFR samples in                   513.9 ps      +258.0 ps   +238.9 ps
feedback in                      463.9 ps      +182.0 ps   +214.3 ps
pass-through in                  463.9 ps      +418.4 ps   +259.2 ps
pass-through out                 463.9 ps      +290.9 ps   +265.3 ps
DAC samples out                  413.9 ps      +135.6 ps   +166.1 ps
rail command out (10 fF)         373.9 ps      +142.4 ps   +134.1 ps
AXI in                           952.8 ps      +556.6 ps   +494.7 ps
AXI out                          952.8 ps      +704.8 ps   +647.7 ps
``rst_n``                        419.4 ps      +274.4 ps   +127.9 ps
``axi_rst_n``                    863.9 ps      +634.6 ps   +548.6 ps
scan in                          508.3 ps      +401.9 ps   +255.1 ps
scan out                         508.3 ps      +357.8 ps   +276.1 ps
===============================  ============  ==========  ==========

The class table is taken from the flow's own extraction at SS, and a path
that starts at a macro is an estimate.

Beside dpd_metal
----------------

``dpd_metal`` is taken from the release run of 1.2.1 and its working build,
the derivative from ``signoff run signoff/dpd_3tap.toml`` on the layout of
commit a2bc27d and the own checks on it. Power and drop are estimates.

=================================  ==========================  ==========================
figure                             ``dpd_metal`` (1.2.1)       ``dpd_3tap``
=================================  ==========================  ==========================
placed cells                       46,182                      35,432
utilization, routed                54.6%                       54.3%
SLVT share                         4.5% (2,069)                2.3% (810)
setup at SS / hold at FF, func     +21.7 / +6.5 ps             +25.7 / +7.9 ps
port registers off the mean, SS    9.2 ps of 44.4 ps           9.7 ps of 44.4 ps
clock insertion at SS, ``clk``     274.3 ps, spread 22.7 ps    245.9 ps, spread 26.6 ps
clock insertion at FF, ``clk``     162.1 ps, spread 18.2 ps    144.1 ps, spread 23.3 ps
static drop VDD / VSS              0.79% / 0.76%               0.94% / 1.00% (6.97 mV)
power over the steady window       113.55 mW                   78.10 mW
=================================  ==========================  ==========================

The port registers and clock figures are those of ``make check-clock-tree``
(sign-off's ``port_skew`` reads 14.9 ps at the derivative). The drop is
higher than at ``dpd_metal`` because the smaller die has 190 and 171
crossings in place of 242 of each net, at two thirds of the power. Placed
15.168 um above a ``dpd_metal`` in one bus row, the derivative meets the
SoC's VDD stripes at 15.632 + 21.6k um in place of 9.2 + 21.6k um.
``make tap3-busrow-ir`` ran the power and drop checks with the crossings of
that placement (171 of each net), and read 0.91% on VDD (6.40 mV) and 0.96%
on VSS (6.71 mV). From release 1.5 the sign-off configuration takes those
crossings itself (``runs/derivative_4tap.rst``, section Pins and the bus
row), and that make target is gone::

    PASS  ir           2 of 2 items passed, 859 s
            note: static, with ideal supplies: VDD at the 171 points of power.sources; VSS at the 171 points of power.sources

The power by unit and kind (``make power-breakdown``, compared with
``flow/power_compare.py``) shows where the 35.45 mW went. The eight macros
that the derivative lacks carry 20.00 mW of the specification's fixed figure.
Taps 3 and 4 took 12.69 mW besides, 7.19 mW of it their macros' own clock
pin, internal and leakage power. The pass-through bus draws 0.89 mW less and
the clock tree 1.15 mW less on the smaller die:

==================================  ==============  ==============
unit                                ``dpd_metal``   ``dpd_3tap``
==================================  ==============  ==============
taps 0, 1 and 2                     19.31 mW        19.41 mW
taps 3 and 4                        12.69 mW        none
predistorter sum                    1.73 mW         1.22 mW
envelope                            1.22 mW         1.18 mW
look-ahead                          1.56 mW         1.50 mW
transient                           4.54 mW         4.38 mW
capture                             0.62 mW         0.60 mW
register and AXI units              0.33 mW         0.31 mW
pass-through                        4.07 mW         3.18 mW
clock tree                          4.42 mW         3.27 mW
spares                              0.05 mW         0.04 mW
macro fixed figure                  63.00 mW        43.00 mW
all                                 113.55 mW       78.10 mW
==================================  ==============  ==============

What failed or went unchecked
-----------------------------

The floorplan check's reference layout was first a prerequisite of the
check inside the derivative's own make. That make rebuilt the reference with
the derivative's settings: it synthesized ``dpd_eco`` and ``dpd_metal`` at
three taps, routed the derivative as the start of the ECO stage and ran the
ECO stage on it, which stopped on a change outside its scope. The reference
is now made by the caller. The working builds of ``dpd_eco`` and
``dpd_metal`` were rebuilt and came out bit for bit as released
(``10_eco.def`` a9852279387d, ``11_metal.def`` 8e0029f0e76d). The
derivative's first routed layout thus came from that make, not from a
judgement at placement; it was replaced by the layout after the pin fix.
