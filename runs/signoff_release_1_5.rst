Release sign-off of release 1.5
===============================

``make signoff`` ran in a fresh clone of commit 825b016, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on fixed thread counts (8 for the layout stages, 4 for synthesis,
equivalence and views). It built ``dpd`` with its spare cells to GDS and
views, made ``dpd_eco`` by the ECO stage and ``dpd_metal`` by the metal stage
on the routed database before each, synthesized, laid out and routed the
speed grade ``dpd_1g25`` at 800 ps and the derivatives ``dpd_3tap`` and
``dpd_4tap`` at the base clocks afresh from their own patched copies, wrote
the views of each level and proved each routed netlist against its RTL. It
then ran ``signoff run --release`` on ``signoff/dpd.toml``,
``signoff/dpd_1g25.toml``, ``signoff/dpd_3tap.toml``,
``signoff/dpd_4tap.toml``, ``signoff/dpd_eco.toml`` and
``signoff/dpd_metal.toml`` in turn, and the project's own checks on the six
routed layouts.

Everything passed, in 166 minutes::

    signoff: 0 failed

The five released levels came out bit for bit as in release 1.4, and the
four-tap derivative bit for bit as in the working build from which
``runs/signoff.csv`` was recorded, so the record check passed at each level:

==========================  =============  =============
database                    release 1.4    release 1.5
==========================  =============  =============
``9_route.odb``             c125974a3a13   c125974a3a13
``10_eco.def``              a9852279387d   a9852279387d
``11_metal.def``            8e0029f0e76d   8e0029f0e76d
grade ``9_route.def``       34e2edafa80a   34e2edafa80a
grade ``9_route.odb``       6d469c47851a   6d469c47851a
3-tap ``9_route.def``       bdb80beb4d60   bdb80beb4d60
3-tap ``9_route.odb``       5287ae5fa564   5287ae5fa564
4-tap ``9_route.def``                      2a3aeed5ee04
4-tap ``9_route.odb``                      4058adbf1f37
==========================  =============  =============

Verdicts
--------

=============  ============  ==============================================
level          verdict       checks
=============  ============  ==============================================
``dpd``        SIGNOFF PASS  29 passed; frozen, antenna, rebuilt, levels and
                             faults not applicable
``dpd_1g25``   SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
``dpd_3tap``   SIGNOFF PASS  29 passed; frozen, antenna, rebuilt, levels and
                             faults not applicable
``dpd_4tap``   SIGNOFF PASS  29 passed; frozen, antenna, rebuilt, levels and
                             faults not applicable
``dpd_eco``    SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
``dpd_metal``  SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
=============  ============  ==============================================

The mutant check passed at every level. Mutants that no bench run caught:

=============  ========  ========  =================================================
level          all       control   survivors, and the verdict on mutant 1
=============  ========  ========  =================================================
``dpd``        29 of 30  19 of 20  1 and 108
``dpd_1g25``   29 of 30  18 of 20  6, 90 and 110; mutant 1 set aside
``dpd_3tap``   30 of 30  19 of 20  109; mutant 1 proved equivalent
``dpd_4tap``   30 of 30  19 of 20  108; mutant 1 set aside
``dpd_eco``    29 of 30  19 of 20  1 and 108
``dpd_metal``  29 of 30  19 of 20  1 and 108
=============  ========  ========  =================================================

Mutant 1 holds core reset off the reset of a tap's ``tables_31`` register,
and 108 (110 at the grade, 109 at ``dpd_3tap``) inverts the load condition
of the transient unit's copy of the firmware bank bit. No sequence at the
ports shows either (``runs/bench_1_4.rst``). The sign-off command's verdict
on mutant 1 again differs between levels of the same lines and from the
runs before: in this run it proved the mutant equivalent at ``dpd_3tap``,
set it aside at ``dpd_1g25`` and ``dpd_4tap`` and left it a survivor at
``dpd``, ``dpd_eco`` and ``dpd_metal`` (proved equivalent at ``dpd_eco`` in
release 1.4). Mutant 10 of ``dpd_3tap`` (the transient ping table's clock gate
held open by its test enable), a survivor in the run that recorded release
1.5, was proved equivalent in this one, as at the other levels.

The project's equivalence runs proved each routed netlist equal to its RTL
(``route-equiv``, ``eco-equiv``, ``metal-equiv`` with 2,289 points each,
``grade-equiv`` with 2,298, ``tap3-equiv`` with 1,659 and ``tap4-equiv``
with 1,974, none open), and the own checks passed on the six routed
layouts: scan shift, four-state reset, SLVT share, utilization, clock trees
and the floorplan check at each, the tap read test with its cases at the
grade, and at each derivative the bus offsets against the routed
``dpd_metal`` with their planted faults, the supply sources of its bus-row
place with their planted fault and the register run on the aliased tap
decode. The sign-off ``rtl`` check left 37 of 27,374 points on random
cycles at the released levels, 40 of 26,667 at the grade, 39 of 21,841 at
``dpd_3tap`` and 37 of 24,605 at ``dpd_4tap``, all of the envelope unit's
squaring registers.

Power over the steady window
----------------------------

=============  ==========  ==========  ======  ======  =========  ==============
level          from (ns)   to (ns)     cycles  clk     power      static drop
=============  ==========  ==========  ======  ======  =========  ==============
``dpd``        14,215.104  18,578.736  4,914   0.888   113.52 mW  0.79% / 0.76%
``dpd_1g25``   13,076.000  17,016.000  4,925   0.8     109.30 mW  0.79% / 0.88%
``dpd_3tap``   13,141.512  17,513.136  4,923   0.888   78.10 mW   0.91% / 0.96%
``dpd_4tap``   13,804.848  18,177.360  4,924   0.888   95.36 mW   0.89% / 0.97%
``dpd_eco``    14,514.360  18,887.760  4,925   0.888   113.54 mW  0.79% / 0.76%
``dpd_metal``  14,514.360  18,887.760  4,925   0.888   113.55 mW  0.79% / 0.76%
=============  ==========  ==========  ======  ======  =========  ==============

The static drop is given for VDD and VSS, against 3% each, with the supply
fed at 242 crossings a net on the outline of ``dpd``, and at each derivative
where the SoC's stripes cross it in its place in the bus row beside a
``dpd_metal``: 171 of each net at ``dpd_3tap`` (15.168 um up) and 220 (VDD)
and 210 (VSS) at ``dpd_4tap`` (6.528 um up). ``dpd_3tap`` read 0.94% and
1.00% in release 1.4 at the crossings of an origin 9.2 um below a VDD
stripe; its layout is the same. The goal is at most 115.0 mW at each level,
and the figures are estimates, since the macros count with the limits' fixed
figure on top of their typical-only views.

The four-tap derivative
-----------------------

===================================  ============================================
item                                 ``dpd_4tap``
===================================  ============================================
outline                              220.32 um square, 48,540.9 um² (goal at most
                                     48,541 um²); core 218.16 um
cells                                32,460 at synthesis (ceiling 98,000), 40,355
                                     placed and routed, 20 macros
utilization                          51.6% at synthesis, 54.6% routed
setup at SS, ``func``                +47.1 ps, ``u_transient.use_pong`` into
                                     ``product_sum``
hold at FF, ``func``                 +8.3 ps
scan shift, setup at SS / FF         +5,020.6 ps / +5,457.2 ps
port registers off the mean, SS      10.6 ps of 44.4 ps (sign-off); 10.8 ps by the
                                     own check, 642 ``clk`` port registers
clock mean at the flops              255.8 ps at SS, 151.8 ps at FF, spread 27.7
                                     and 23.4 ps; ``axi_clk`` within 9.4 and 3.5 ps
SLVT                                 1,477 of 40,355 cells (3.7%)
bus against ``dpd_metal``            512 pins at its offsets, 6.528 um lower
latency                              45 cycles for every sample
coverage, lines and branches         99.8%, 99.7%
===================================  ============================================

Its path classes, port groups and power breakdown are in
``runs/derivative_4tap.rst``.

CI
--

``.ci/run`` (``make ci``) passed on commit 825b016 in a fresh clone with an
empty home folder, alone on the machine, in 17.0 minutes: 17 steps passed, 0
failed. The six syntheses and patched trees run first, then seven lanes side
by side, each derivative's function checks and early sign-off in a lane of
their own.

Not run or not checked
----------------------

The rebuild-by-content cases of release 1.2.1 were not run again. Earlier
unchecked items stand as the README lists them.
