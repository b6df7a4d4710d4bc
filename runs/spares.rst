Spare cells in the base of dpd
==============================

From release 1.1 the base of ``dpd`` carries spare cells for the metal-only
change ``dpd_metal``. They are added by the spares stage (``flow/spares.tcl``)
after global placement, and ``doc/layout.rst`` derives their mix and count.
Both levels were rebuilt with ``make flow-final eco-flow THREADS=8`` from the
files of this change, the RTL and synthesis being those of release 1.0
(``build/synth/dpd.v`` unchanged, 37,964 cells). The layout is in
``build/flow`` and ``build/eco/flow``. The reports of release 1.0 were kept
in ``build/flow_release10_reports`` and ``build/eco_release10_reports``
before the rebuild, and its netlists in ``build/release10``. The flow took
2.3 minutes to the routed picture.

Spares
------

The stage placed 34 groups of 19 cells, 646 cells in all, each group tied by
its own ``TIELOx1``. From ``build/flow/reports/spares.txt``::

    34 spare groups, 646 cells, 62.96 um2

=========================  =====  ===========================
master                     cells  area (um²)
=========================  =====  ===========================
``SDFHx1_ASAP7_75t_L``     34     12.39
``INVx1_ASAP7_75t_R``      136    5.95
``INVx4_ASAP7_75t_R``      34     2.97
``NAND2x1_ASAP7_75t_R``    34     2.97
``NOR2x1_ASAP7_75t_R``     34     2.97
``AND2x2_ASAP7_75t_R``     34     2.97
``OR2x2_ASAP7_75t_R``      34     2.97
``AND3x1_ASAP7_75t_R``     34     2.97
``AO21x1_ASAP7_75t_R``     68     5.95
``AO32x1_ASAP7_75t_R``     34     3.97
``OA331x1_ASAP7_75t_R``    34     4.96
``XOR2x2_ASAP7_75t_R``     34     5.45
``BUFx2_ASAP7_75t_R``      68     4.96
``TIELOx1_ASAP7_75t_L``    34     1.49
all                        646    62.96
=========================  =====  ===========================

Places of the groups in the routed layout (lower left corners of their
cells, in um):

===================  ======  ==================================================
region               groups  place
===================  ======  ==================================================
west strip           3       x 4.9 to 6.9, y 60, 117 and 173
pair A channel       3       x 38 to 41, y 60, 117 and 173
capture channel      3       x 92.7 to 94.5, y 60, 116 and 172
pair B channel       3       x 146 to 149, y 60, 116 and 173
tap 4 channel        3       x 200 to 202, y 60, 116 and 173
east strip           3       x 228 to 232, y 60, 116 and 173
south band           4       y 15.7 to 17.3, x 29, 87, 145 and 204
north band           4       y 218.2 to 219.0, x 29, 87, 146 and 204
transient unit       4       (197, 138), (197, 157), (144, 167), (152, 189)
capture word         1       (198, 106), beside the ``tx_ram_word`` registers
TX data pins         1       (93, 136), in the capture channel
look-ahead loop      1       (128, 203), north of pair B where the loop stands
``ID`` read path     1       (116, 208)
===================  ======  ==================================================

The ``tx_ram_word`` registers stand at x = 199 um beside the transient
unit's outputs, about 105 um east of the TX macro's data pins, and the
decision loop of ``u_lookahead`` stands in the north band over pair B,
not in the west strip. The focus groups are placed by query and follow the
logic where the placer put it. Detailed placement kept every group within
3 um.

The spare check of the flow passed after every stage::

    flow: 646 spare cells in 34 groups as placed, held and tied

So neither ``repair_design`` nor the timing repairs rewired, buffered or
duplicated a tie cell, and all 646 spares are in ``9_route.v`` and
``10_eco.v``. The 34 spare flops are on chains 0 to 14, which grew from
611 or 612 flops to 614 or 615 (``make flow-check``: 9,320 scan flops).

Timing
------

From the flow reports (``timing_*_MODE.txt``), in ps, release 1.0 against the
base with spares:

==================================  ==========  ==========  ==========  ==========
stage, mode                         setup SS    hold SS     setup FF    hold FF
==================================  ==========  ==========  ==========  ==========
clock, ``func``, release 1.0        13.1        13.2        255.0       5.1
clock, ``func``, spares             2.1         22.6        260.3       6.5
clock, ``shift``, release 1.0       4,097.7     13.2        5,005.5     5.1
clock, ``shift``, spares            4,108.8     22.6        5,015.2     6.5
route, ``func``, release 1.0        32.1        28.9        233.0       9.3
route, ``func``, spares             21.2        28.4        236.7       8.6
route, ``shift``, release 1.0       5,033.5     28.9        5,441.7     9.3
route, ``shift``, spares            4,973.2     28.4        5,420.0     8.6
ECO, ``func``, release 1.0          32.1        28.9        232.9       9.3
ECO, ``func``, spares               21.3        28.4        236.6       8.6
ECO, ``shift``, release 1.0         5,033.4     28.9        5,441.7     9.3
ECO, ``shift``, spares              4,972.7     28.4        5,419.7     8.6
==================================  ==========  ==========  ==========  ==========

Every figure stays positive and no TNS appears. Placed timing at SS in
``func`` (``timing_place.txt``) reads -19.3 ps (TNS -323.8 ps) against
-17.9 ps (TNS -313.7 ps), within the 44-ps floor of the flow. The routed
layout has no overflow, no router violation and no rule violation.

The rebuilt base differs from release 1.0 beyond the spares, which shift
their neighbours in legalization and join the ``clk`` tree as 34 more sinks.
The tree came out with 311 ``clkbuf`` buffers against 394 and a mean ``clk``
insertion of 256.0 ps at SS against 277.6 ps, and the repairs added fewer
cells (2,191 hold buffers against 2,535, 3,818 rebuffers against 4,381) and
fewer SLVT cells. The routed layout holds 45,873 cells besides the spares,
against 46,949. The flow is deterministic (two rebuilds gave the same
routed DEF), but why the tree changed this much was not traced further.

=====================================  ================  ================
figure                                 release 1.0       spares
=====================================  ================  ================
spare cells (area)                     none              646 (62.96 um²)
placed cells, spares included          46,949            46,519
design area, routed (macros included)  29,904 um²        29,877 um²
utilization, routed                    55.0%             54.9%
SLVT share                             4.2%              3.0%
``clk`` sinks                          9,178             9,212
scan flops                             9,286             9,320
=====================================  ================  ================

ECO level
---------

The ECO stage now leaves a spare out of the comparison by name while every
input but its clock and scan pins is tied, holds and locks all spares
through the stage, and checks them again at its end. Its first run on the
new base stopped, because the free-spare test then looked at outputs and a
spare flop drives a hold buffer on its scan chain::

    FLOW-FAIL: spare_south_1_sdfhx1_0/D is gone from the new netlist, and removing a register would break its scan chain

With the test on tied inputs the stage found the same 7 changed endpoints,
copied the same 52 cells and swept the same 6 gates, whose names are
unchanged, so the ``[frozen]`` except list of ``signoff/dpd_eco.toml`` stands::

    flow: 52 added, 6 removed, 0 resized, 0 moved: 58 of 46519 placed cells (0.12%)

The 3% bound of ``signoff/dpd_eco.toml`` now counts against 46,519, the
placed cells of the rebuilt ``dpd`` with its spares, which sign-off's
``placement`` check gives for ``dpd``.

Checks
------

The own checks passed on both routed layouts (``make checks flow-check``,
and the same with the ECO layout's files and ``eco-flow-check``)::

    PASS scan_shift: 16 chains, 9320 flops, each pattern seen on its scan_out after exactly the chain length
    PASS reset_x: 11 outputs checked in 400 cycles after the resets, 0 unknown
    PASS slvt_share: SLVT is 3.0% of the cells, at most 28%
    PASS utilization: 54.9% of the core is used, at most 65%
    PASS clock_tree: trees built, port registers near their means, the means together
    PASS chains: 16 chains, 9320 scan flops, lengths 614 to 615 and 108

The floorplan check and the scan shift check needed no change, since spare
flops are ordinary scan flops on the ``clk`` chains. ``make flow-stops-bad``
now also moves one input of a spare gate off its tie, and the flow stops::

    flow-stops-bad: spare stopped the flow: FLOW-FAIL: input A of spare spare_north_0_nand2x1_0 is not on spare_north_0_low

Equivalence
-----------

The placed, routed and ECO netlists, each copied to a folder of its own
under ``build/eq_spares_*``, were proved equal to the RTL (``make equiv``
with ``EQUIV_NETLIST`` set, and for the ECO with the patched copy's design
and synthesis), with exit status 0 each. The spare flops are registers that
the RTL lacks, and the proof does not pair registers one to one, so they
pass as state that reaches no output.

Sign-off
--------

``signoff run signoff/dpd.toml --only slack,electrical,frozen,placement,routing,design,structure
--out build/signoff_spares_dpd`` and the same on ``signoff/dpd_eco.toml``
with ``--out build/signoff_spares_dpd_eco`` passed every check that they ran
(SIGNOFF PARTIAL, since the others were left out). ``dpd``::

    N/A   frozen       the configuration freezes nothing
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  placement    4 of 4 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  routing      6 of 6 items passed, 512 s

``dpd_eco``::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  frozen       7 of 7 items passed, 177 s
            note: placement: frozen.except allows 6 changes
    PASS  placement    4 of 4 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  routing      6 of 6 items passed, 467 s

The ``structure`` check accepts the spares' open outputs and tied inputs
with no entry of the configuration. The release 1.0 column is from
``runs/signoff_release.rst``.

=====================================  ================  ================  ================
figure (sign-off)                      ``dpd`` 1.0       ``dpd``           ``dpd_eco``
=====================================  ================  ================  ================
setup at SS, ``func``                  +36.9 ps          +26.2 ps          +26.2 ps
hold at FF, ``func``                   +8.9 ps           +8.5 ps           +8.5 ps
setup at FF, ``func``                  +236.1 ps         +235.2 ps         +235.5 ps
hold at SS, ``func``                   +28.7 ps          +27.9 ps          +27.9 ps
setup at SS, ``shift``                 +5,042.7 ps       +4,973.8 ps       +4,973.9 ps
setup at FF, ``shift``                 +5,447.3 ps       +5,419.5 ps       +5,419.7 ps
placed cells                           46,949            46,519            46,565
utilization                            55.0%             54.9%             54.9%
cells added, removed, resized, moved                                       52, 6, 0, 0
router violations                      0                 0                 0
=====================================  ================  ================  ================

The 58 changed cells are 0.125% of 46,519.

Not run or not checked
----------------------

* The clock tree check ran on the routed databases without the views' SPEF,
  since the views were not written again (``make views``, ``make eco-views``).
* No whole sign-off, and of the sign-off checks only those above: no bench,
  gate-level simulation, DRC, LVS, IR drop, power, crossings or goals on the
  new base. The ECO's change count was judged by the ECO stage and the
  ``frozen`` figures, not by the ``eco_changed_pct`` goal.
* No spare has been used yet. That a flop can be rewired without a clock
  change, and that a used one stays on its chain, follows from the
  connections above and is to be shown by ``dpd_metal``.
* ``runs/route_layout.png`` and ``runs/eco_region.png`` were drawn again by
  the flow from the new layouts.
