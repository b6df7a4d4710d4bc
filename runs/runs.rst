Runs
====

Each row is one run of the layout flow on the netlist named. Up to
placement, timing is at SS in ``func`` on estimated wires with ideal clocks,
hold included, and overflow is that of global placement. Behind the clock
tree, WNS and TNS are setup at SS and hold is the worse of SS and FF, in
``func`` with propagated clocks: on estimated wires after the clock stage,
and on extracted wires after routing unless the row names global routes.
There, overflow is that of global routing and the DRC count is that of the
router's check of the finished layout. Area is the placed cell and macro
area.

========  ========  =====================================  ========  ========  =========  ========  =========  ==========  =======================
NUM_TAPS  netlist   stage                                  WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC count  area (um²)  record
          flops
========  ========  =====================================  ========  ========  =========  ========  =========  ==========  =======================
4         7,455     placement                              -68.4     -1,038.6  -6.1       0.100     not run    25,650      ``place_start.rst``
4         7,455     placement                              -1.1      -1.1      -5.9       0.099     not run    25,677      ``place_start.rst``
4         7,653     placement                              -54.5     -270.6    -11.9      0.099     not run    25,743      ``place_start.rst``
3         6,794     placement                              -66.1     -243.2    -8.6       0.100     not run    22,108      none
5         8,584     placement                              -58.2     -195.0    -7.6       0.099     not run    29,336      ``place_start.rst``
5         8,584     clock, macro pins off, before repair   -66.4     -1,356.8  -209.0     not run   not run    not kept    ``clock_tree.rst``
5         8,584     clock, macro pins on, before repair    -49.5     -1,048.0  -213.3     not run   not run    not kept    ``clock_tree.rst``
5         8,584     route, stacks abutted (global routes)  21.1      0.0       10.0       0         22         not kept    ``route_stack_gap.rst``
5         8,584     route, stacks 0.096 um apart           20.6      0.0       4.5        0         0          29,681      ``route_stack_gap.rst``
5         9,594     placement                              -51.2     -739.6    -3.8       0.099     not run    29,641      none
5         9,594     route, per-layer wire estimates        19.8      0.0       8.0        0         0          29,946      ``clock_tree.rst``
5         9,594     route, extraction rules                19.5      0.0       8.6        0         0          not kept    ``clock_tree.rst``
5         9,594     clock, scan_en held                    7.0       0.0       5.2        not run   not run    29,809      ``clock_tree.rst``
5         9,594     route, scan_en held                    12.1      0.0       9.0        0         0          29,857      ``clock_tree.rst``
5         9,286     placement                              -8.6      -8.6      -12.0      0.099     not run    29,596      ``place_timing.rst``
5         9,286     clock                                  11.9      0.0       3.0        not run   not run    29,747      none
5         9,286     route                                  74.5      0.0       8.7        0         0          29,811      ``clock_tree.rst``
5         9,286     placement, merge by constant selects   -17.9     -313.7    -11.8      0.099     not run    29,601      none
5         9,286     route, merge by constant selects       32.1      0.0       9.3        0         0          29,904      ``signoff_first.rst``
5         9,286     ECO of the transient unit (dpd_eco)    32.1      0.0       9.3        0         0          29,908      ``eco_layout.rst``
5         9,286     placement, 646 spare cells             -19.3     -323.8    -11.8      0.099     not run    29,663      ``spares.rst``
5         9,286     route, 646 spare cells                 21.2      0.0       8.6        0         0          29,877      ``spares.rst``
5         9,286     ECO on the base with spares (dpd_eco)  21.3      0.0       8.6        0         0          29,881      ``spares.rst``
5         9,286     metal change on spares (dpd_metal)     21.3      0.0       8.6        0         0          29,881      ``metal_eco.rst``
5         8,376     placement, one macro read a slot       -56.8     -1,006.8  -0.5       0.100     not run    29,281      ``power_recovery.rst``
5         8,376     route, no read reserve                 22.4      0.0       8.8        0         0          29,486      ``power_recovery.rst``
5         8,376     metal change, no read reserve          -13.3     -13.3     8.8        0         0          not kept    ``power_recovery.rst``
5         8,376     metal change, patch gate first         -6.0      -6.0      8.8        0         0          not kept    ``power_recovery.rst``
5         8,376     route, 100 ps read reserve             27.4      0.0       8.3        0         0          not kept    ``power_recovery.rst``
5         8,376     metal change, 100 ps read reserve      -7.9      -7.9      8.3        0         0          not kept    ``power_recovery.rst``
5         8,376     route, 150 ps read reserve (dpd)       22.7      0.0       8.5        0         0          29,480      ``power_recovery.rst``
5         8,376     ECO, leaf on the register itself       -15.4     -104.2    8.5        0         0          not kept    ``power_recovery.rst``
5         8,376     metal change on that ECO               -30.4     -299.8    8.5        0         0          not kept    ``power_recovery.rst``
5         8,376     ECO, nearest buffered leaf (dpd_eco)   22.7      0.0       8.5        0         0          29,484      ``power_recovery.rst``
5         8,376     metal change on spares (dpd_metal)     22.6      0.0       8.5        0         0          29,484      ``power_recovery.rst``
5         8,383     route, three gated register groups     13.1      0.0       9.0        0         0          29,589      ``power_recovery.rst``
5         8,383     ECO on that base                       13.1      0.0       9.0        0         0          not kept    ``power_recovery.rst``
5         8,383     metal change on that ECO               12.0      0.0       9.0        0         0          not kept    ``power_recovery.rst``
5         8,410     placement, ring words as an array      -138.0    -913.1    -8.2       0.100     not run    29,328      ``power_recovery.rst``
5         8,410     route, ring words as an array          40.1      0.0       8.5        0         0          29,641      ``power_recovery.rst``
5         8,410     ECO on that base                       40.1      0.0       8.5        0         0          not kept    ``power_recovery.rst``
5         8,410     metal change on that ECO               40.1      0.0       8.5        0         0          not kept    ``power_recovery.rst``
5         8,410     placement, ring words as registers     -132.9    -697.4    -10.4      0.100     not run    29,352      ``power_recovery.rst``
5         8,410     route, ring words as registers (dpd)   15.1      0.0       6.9        0         0          29,700      ``power_recovery.rst``
5         8,410     ECO on the ring base (dpd_eco)         15.1      0.0       6.9        0         0          29,704      ``power_recovery.rst``
5         8,410     metal change on spares (dpd_metal)     15.1      0.0       6.9        0         0          29,704      ``power_recovery.rst``
5         8,410     grade 800 ps, placement                -47.1     -243.2    -10.5      0.100     not run    29,365      ``speed_grade.rst``
5         8,410     grade 800 ps, route                    -2.8      -4.8      8.7        0         0          29,731      ``speed_grade.rst``
5         8,125     grade, gated multiply-add, placement   -119.2    -1,270.9  2.3        0.099     not run    29,277      ``power_recovery.rst``
5         8,125     grade, gated multiply-add, route       26.6      0.0       8.8        0         0          29,632      ``power_recovery.rst``
5         8,175     grade, tap read skip, placement        -25.6     -83.6     -10.1      0.099     not run    29,299      ``speed_grade.rst``
5         8,175     grade, tap read skip, route            15.0      0.0       8.6        0         0          29,665      ``speed_grade.rst``
3         6,770     derivative, placement, first pins      -32.1     -183.4    -4.2       not kept  not run    22,160      ``derivative_3tap.rst``
3         6,770     derivative, route, first pins          20.6      0.0       8.9        0         0          not kept    ``derivative_3tap.rst``
3         6,770     derivative, placement                  -25.0     -90.8     -11.0      0.099     not run    22,150      ``derivative_3tap.rst``
3         6,770     derivative, route                      16.7      0.0       9.1        0         0          22,395      ``derivative_3tap.rst``
4         7,590     four-tap derivative, placement         -76.6     -584.8    -6.5       0.099     not run    25,719      ``derivative_4tap.rst``
4         7,590     four-tap derivative, route             36.5      0.0       5.2        0         0          26,001      ``derivative_4tap.rst``
4         7,591     metal, first cones (stopped)           -251.7    -1,072.9  5.7        not kept  not run    not kept    ``metal_4tap.rst``
4         7,591     metal, stand-in spares (stopped)       -81.8     -81.8     5.2        not kept  not run    not kept    ``metal_4tap.rst``
4         7,591     metal, cones for speed (stopped)       -445.2    -445.2    5.5        not kept  not run    not kept    ``metal_4tap.rst``
4         7,591     metal, no NAND2 (dpd_4tap_metal)       36.6      0.0       5.2        not kept  0          26,001      ``metal_4tap.rst``
5         8,410     route, capture compare mended (dpd)    19.9      0.0       8.9        0         0          29,734      ``capture_delay.rst``
5         8,410     ECO on that base (dpd_eco)             19.9      0.0       8.9        not kept  0          29,738      ``capture_delay.rst``
5         8,410     metal change on that ECO (dpd_metal)   19.9      0.0       8.9        not kept  0          29,738      ``capture_delay.rst``
5         8,175     grade placement, compare mended        -75.2     -545.3    -11.0      0.099     not run    29,309      ``capture_delay.rst``
5         8,175     grade route (dpd_1g25)                 12.3      0.0       9.1        0         0          29,664      ``capture_delay.rst``
3         6,770     placement, compare mended              -11.5     -20.2     -8.2       0.099     not run    22,155      ``capture_delay.rst``
3         6,770     route (dpd_3tap)                       17.3      0.0       3.0        0         0          22,435      ``capture_delay.rst``
4         7,590     placement, compare mended              -60.5     -496.6    -10.6      0.099     not run    25,725      ``capture_delay.rst``
4         7,590     route (dpd_4tap)                       15.0      0.0       8.4        0         0          26,015      ``capture_delay.rst``
4         7,591     metal change on it (dpd_4tap_metal)    15.0      0.0       8.4        not kept  0          26,015      ``capture_delay.rst``
========  ========  =====================================  ========  ========  =========  ========  =========  ==========  =======================

The first ECO row is the ECO stage on the routed layout of the row above
it, rebuilt from commit a61fb06. The three rows after it are the base with
its spare cells, of release 1.1, and the ECO stage on it, and the row after
them is the metal stage on that ECO layout. The next eleven rows are release
1.2, with one tap macro read a slot: its placement, three bases that differ in
the setup reserve of the register unit's read data registers, and the ECO
and metal stages on them. The eleven rows after them are release 1.2.1: the base
with the three gated register groups and the ECO and metal stages on it,
then the base with the look-ahead's sample ring, first with the ring's words
as an array and then, in the release, as registers of their own, each in its
placement, route, ECO and metal stages. The last six rows are the speed grade
``dpd_1g25`` of release 1.3 at 800 ps, laid out afresh: the function of
``dpd_metal`` as it stands, then with the gated transient multiply-add and the
later tap sample line, then with the skip of repeated tap reads as well, each
in its placement and route. The last four rows are the derivative
``dpd_3tap`` of release 1.4 with three taps on its own outline, first with
the pass-through pins as the pin stage placed them (a third of the bits off
the pitch) and then with the first bit on its track. The last two rows are
the four-tap derivative ``dpd_4tap`` of release 1.5 on its own outline, and
the four rows after them are the metal stage of ``dpd_4tap_metal`` (release
1.6) on that layout: three builds of the cones that the stage stopped on
setup or slew, and the one released. Their timing is that of the stage's
extraction after the spares were connected. The last ten rows are the seven
levels laid out again with the feedback capture's delay compare mended
(release 1.7), each by its own make targets from an empty build folder:
the route of ``dpd`` (its placement was not timed), the ECO and metal
stages on it, the grade's placement and route at 800 ps, the placement and
route of each derivative, and the metal stage of ``dpd_4tap_metal`` on the
new ``dpd_4tap``. Runs that changed no layout are recorded apart:
``scan_en_timing.rst`` (``scan_en`` timed in ``shift``), ``ir_drop.rst``
(supply fed at the M8 crossings) and the sign-off records, the last of
which are ``signoff_release.rst`` (release 1.0) and
``signoff_release_1_1.rst`` (release 1.1, the three levels) and
``signoff_release_1_2.rst`` (release 1.2, the three levels with one tap macro
read a slot), ``signoff_release_1_2_1.rst`` (release 1.2.1, power over the
workload's steady window), ``signoff_release_1_3.rst`` (release 1.3, the
speed grade beside the three levels), ``signoff_release_1_4.rst``
(release 1.4, the derivative beside the four levels) and
``signoff_release_1_5.rst`` (release 1.5, the four-tap derivative beside the
five levels, and ``dpd_3tap`` at its bus-row crossings) and
``signoff_release_1_6.rst`` (release 1.6, the metal change of the four-tap
derivative beside the six levels) and ``signoff_release_1_7.rst`` (release
1.7, the seven levels laid out again with the capture compare mended).

The three-tap row and the first five-tap row come from the netlists of the
synthesis sweep, run with the settings of the last four-tap row. The later
five-tap rows use the default synthesis, first of 8,584 flops, then of
9,594 and of 9,286 after changes of the RTL for timing, then 8,376, 8,383
and 8,410 after the power changes of releases 1.2 and 1.2.1. The grade's
rows are synthesized at 800 ps from its own patched copy, with 8,410, 8,125
and 8,175 flops. The derivative's rows are synthesized at three taps from
its own patched copy, with 6,770 flops.
