Feedback capture delay lowered while the feedback side waits
============================================================

A write of ``FB_DELAY`` to a value below the edges already counted, made
while the feedback capture waited for its delay, took effect only after the
capture unit's 12-bit count of edges wrapped. The compare is mended in the
RTL that every level carries, and the seven levels were made again by their
own make targets and signed off. Every figure below comes from the working
build of commit 6effb6e and the sign-off run of each level on it
(``signoff run signoff/NAME.toml --record``), unless a line names another
run.

The case and the cause
----------------------

The locked bench's ``test=capture`` holds the case
(``capture_delay_lowered``): ``FB_DELAY`` 3000, a capture started, and
``FB_DELAY`` written 21 1,500 cycles later. Entry 0 of the feedback capture
must be presented within 32 cycles of the write's response, and the later
entries must follow it.

``rtl/dpd_capture.sv`` opened the feedback side when the count of edges
since the first stored transmit sample (``fb_wait``) equalled
``cap_fb_delay``. The count runs on until the side opens, so a value below
it is met only after the count wraps at 4,096. The compare is now at least
(``>=``): the side opens in the cycle after the write is performed, and the
count then stops at the new value at the latest, so it never wraps. The
simulator (Verilator, the bench built as the sign-off command builds it,
``test=capture +seed=4``) gave:

====================  =====================================  ==========
RTL                   feedback entry 0 presented             run
====================  =====================================  ==========
compare for equality  cycle 179085 (write issued 176441,     BENCH FAIL
                      answered 176452; allowed to 176484)
compare at least      cycle 176446                           BENCH PASS
====================  =====================================  ==========

The other compares of a running count against a register that firmware can
change while it runs were read in the RTL: the rail loop compares its dwell
count with ``MIN_DWELL`` as at least, and the count saturates at 255; the
frame counter loads ``FRAME_LEN`` into a down-count at a frame's first
sample and compares the count with the constant 1; ``LEAD`` selects a tap of
the rail history and the thresholds compare samples, neither a count; the
capture's sample counts compare with the constant 2,048. None of them needs
a change, and the patch sets of the other levels add no compare of a count
with a firmware register.

How each level was made
-----------------------

The compare lies in the base RTL, which every patch set carries, and every
patch set still applies to it. Each level was therefore made by the make
targets that build it from a clean build folder, with no setting changed:

==================  ===============================================================
level               made by
==================  ===============================================================
``dpd``             the layout flow afresh (``make flow-final``)
``dpd_eco``         the ECO stage on the new routed ``dpd`` (``make eco-flow``)
``dpd_metal``       the metal stage on the new ``dpd_eco`` (``make metal-flow``)
``dpd_1g25``        the layout flow afresh at 800 ps (``make grade-flow``)
``dpd_3tap``        the layout flow afresh on its outline (``make tap3-flow``)
``dpd_4tap``        the layout flow afresh on its outline (``make tap4-flow``)
``dpd_4tap_metal``  the metal stage on the new ``dpd_4tap`` (``make tap4m-flow``)
==================  ===============================================================

Each ECO and metal level keeps its definition, a stage on the routed
database of the level before it, and its frozen items hold against that new
start. A change in metal on the databases of release 1.6 was not made: it
would have needed a compare of twelve bits on spare cells at ``dpd_metal``
and ``dpd_4tap_metal``, and still new layouts or ECOs at the five other
levels. No routed database of this change shares its base layers with
release 1.6, so a chip that holds the masks of 1.6 takes every layer anew.

The only setting that follows a layout is in ``signoff/dpd_eco.toml``: the
cells that the ECO removes are now ``_45455_``, ``_45457_``, ``_45458_``,
``_45459_``, ``_70322_``, ``_70323_`` and ``hold9911`` (the dead gates and a
hold buffer of the old cones of the transient table address and
``correct_38``), and the 3% bound counts the 46,597 placed cells of the new
``dpd``.

The layout stages took a few minutes each on 8 threads, four levels side by
side. The routed databases (sha256, first twelve digits):

================================  =============  ==============
database                          release 1.6    this change
================================  =============  ==============
``9_route.odb``                   c125974a3a13   fac5d9c2c601
``10_eco.def``                    a9852279387d   6fc927f1b122
``11_metal.def``                  8e0029f0e76d   caf6f17c76da
grade ``9_route.def``             34e2edafa80a   20cb7261ae01
grade ``9_route.odb``             6d469c47851a   5554bfd6bc7f
3-tap ``9_route.def``             bdb80beb4d60   2c394773cc4e
3-tap ``9_route.odb``             5287ae5fa564   0e8a08d72507
4-tap ``9_route.def``             2a3aeed5ee04   3e4a2b41c108
4-tap ``9_route.odb``             4058adbf1f37   2810f91a6eb0
4-tap metal ``11_metal.def``      98dd7ea10841   61ce793f89bb
4-tap metal ``11_metal.odb``      389082d63a68   d49285d835f7
================================  =============  ==============

``make signoff`` in a fresh clone of commit 840290f rebuilt every database
above bit for bit and gave the same sign-off figures
(``runs/signoff_release_1_7.rst``).

Layout stages
-------------

The flow's own timing (setup at SS and hold at FF in ``func``, propagated
clocks, extracted wires; placement on estimated wires with ideal clocks):

==================  ============================  ==========  =========  ==========
level               stage                         setup (ps)  hold (ps)  area (um²)
==================  ============================  ==========  =========  ==========
``dpd``             route                         +19.9       +8.9       29,734
``dpd_eco``         ECO                           +19.9       +8.9       29,738
``dpd_metal``       metal                         +19.9       +8.9       29,738
``dpd_1g25``        placement                     -75.2       -11.0      29,309
``dpd_1g25``        route, 800 ps                 +12.3       +9.1       29,664
``dpd_3tap``        placement                     -11.5       -8.2       22,155
``dpd_3tap``        route                         +17.3       +3.0       22,435
``dpd_4tap``        placement                     -60.5       -10.6      25,725
``dpd_4tap``        route                         +15.0       +8.4       26,015
``dpd_4tap_metal``  metal                         +15.0       +8.4       26,015
==================  ============================  ==========  =========  ==========

Each route closed with no overflow and no router violation. The placement
of ``dpd`` was not timed, because ``make flow-final`` goes from placement to
the route without the placement report.

The ECO stage found the same seven changed endpoints as before (transient
table address bits 0 to 3, 6 and 7, and ``correct_38``), copied 52 cells
from the new netlist and removed seven: 59 of 46,597 placed cells (0.13%),
with setup +159.8 ps at the changed endpoints and no hold buffer.

The metal stage of ``dpd_metal`` changed the same three endpoints as before
(transmit capture bit 35, read data bits 8 and 9) on 22 spares in seven
groups (24 in release 1.2.1), the farthest 27.2 um from its logic, with
setup +185.4 ps and hold +20.7 ps at FF at the changed endpoints, no spare
hold buffer and 60 nets rerouted.

The metal stage of ``dpd_4tap_metal`` put ``CLIP`` on the spare flop
``spare_regs_0_sdfhx1_0`` again (it stays on scan chain 8) and built the
flag's cones on 60 spare gates in eleven groups (57 in release 1.6), with no
cell added, removed, resized or moved and no spare hold buffer:

==========================================  ==========  =========
changed endpoint                            setup (ps)  hold (ps)
==========================================  ==========  =========
``spare_regs_0_sdfhx1_0`` D (set path)      +37.5       +62.0
``u_regs.rsp_rdata[2]`` D (``CLIP`` read)   +155.9      +39.9
``u_regs.rsp_rdata[8]`` D (``ID`` level)    +184.3      +52.4
==========================================  ==========  =========

The set path now runs from a DAC port register through eight spare gates in
six groups (``east_1``, ``east_2``, ``transient_3``, ``channel_2_1``,
``transient_1``, ``north_2``) to the flop in ``regs_0``; it keeps +37.5 ps
at SS against +91.9 ps in release 1.6. The farthest spare lies 71.7 um from
its logic. ``regs_0`` gave eight gates and its flop, and keeps ten cells.

Sign-off
--------

Each level ran ``signoff run signoff/NAME.toml --record`` on the working
build, one at a time, in 8 to 14 minutes each, and each gave SIGNOFF PASS.
Power and drop are estimates, because the macros count with the limits'
fixed figure on top of their typical-only views.

==================  =========  =========  ==========  =========  ==========  =============  =================
level               power      setup SS   hold FF     setup FF   hold SS     static drop    release 1.6 power
                    (mW)       (ps)       (ps)        (ps)       (ps)        VDD / VSS      and setup SS
==================  =========  =========  ==========  =========  ==========  =============  =================
``dpd``             113.63     +28.8      +8.6        +243.6     +27.6       0.66% / 0.61%  113.52, +21.7
``dpd_eco``         113.65     +28.8      +8.6        +243.2     +27.6       0.66% / 0.61%  113.54, +21.7
``dpd_metal``       113.65     +28.8      +8.6        +243.0     +27.6       0.66% / 0.61%  113.55, +21.7
``dpd_1g25``        108.84     +21.7      +8.7        +200.0     +25.8       0.77% / 0.74%  109.30, +23.0
``dpd_3tap``        78.68      +28.0      +8.6        +259.8     +27.3       1.32% / 1.27%  78.10, +25.7
``dpd_4tap``        95.36      +32.2      +7.7        +234.9     +27.6       1.00% / 1.11%  95.36, +47.1
``dpd_4tap_metal``  95.44      +32.2      +7.7        +234.5     +27.6       1.00% / 1.11%  95.41, +47.1
==================  =========  =========  ==========  =========  ==========  =============  =================

``dpd_1g25`` is timed at 800 ps. The bench's latency is 45 for every sample
and its throughput one sample a cycle at every level. At ``dpd_eco`` the
frozen check passed with the seven excepted cells and the goal read 0.13%
changed; at ``dpd_metal`` and ``dpd_4tap_metal`` every frozen item, base
layers included, read 0 changes, with 0 changed cells and 60 and 150
nets rerouted. The static drop moved with the new placements: down at the
five-tap levels (0.66% on VDD against 0.79% in release 1.6, worst at a
macro of tap 3), up at the derivatives (1.32% against 0.91% at
``dpd_3tap``, worst at a leaf clock buffer, and 1.00% against 0.89% at
``dpd_4tap``), at about the same power. Every figure stays under 3%; why
the drop moved was not traced.

The project's equivalence runs proved each routed netlist equal to its RTL
with the same compare points as in release 1.6 (2,289 at the three five-tap
levels, 2,298 at ``dpd_1g25``, 1,659 at ``dpd_3tap`` and 1,974 at
``dpd_4tap`` and ``dpd_4tap_metal``), none open, and the own checks passed
on the seven routed layouts (``make signoff`` with no configuration, which
runs them alone).

Mutants that no bench run caught, and the verdict on mutant 1:

==================  ========  ========  ==============================================
level               all       control   survivors, and the verdict on mutant 1
==================  ========  ========  ==============================================
``dpd``             30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_eco``         30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_metal``       30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_1g25``        29 of 30  18 of 20  6, 90 and 110; mutant 1 proved equivalent
``dpd_3tap``        30 of 30  19 of 20  109; mutant 1 proved equivalent
``dpd_4tap``        30 of 30  18 of 20  108 and 112; mutant 1 proved equivalent
``dpd_4tap_metal``  30 of 30  18 of 20  108 and 112; mutant 1 proved equivalent
==================  ========  ========  ==============================================

The survivors lie on the lines of those of release 1.6. Mutant 112 (the
last element of the look-ahead's ``live_line`` loading during core reset)
now survives at ``dpd_4tap`` as well, where release 1.6 set it aside, and
the command proved it equivalent at the three five-tap levels. Mutant 1 was
proved equivalent at every level this time. The bench was not changed for
the survivors: it is locked, and no sequence at the ports that the
specification allows shows them (``runs/bench_1_4.rst``,
``runs/metal_4tap.rst``).

Not run or not checked
----------------------

* The layouts were not compared cell by cell with those of release 1.6
  beyond the figures above.
* The placement of ``dpd`` was not timed (see above).
