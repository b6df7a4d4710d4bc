Release sign-off of release 1.4
===============================

``make signoff`` ran in a fresh clone of commit bbd0a27, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on fixed thread counts (8 for the layout stages, 4 for synthesis,
equivalence and views). It built ``dpd`` with its spare cells to GDS and
views, made ``dpd_eco`` by the ECO stage and ``dpd_metal`` by the metal stage
on the routed database before each, synthesized, laid out and routed the
speed grade ``dpd_1g25`` at 800 ps and the three-tap derivative ``dpd_3tap``
at the base clocks afresh from their own patched copies, wrote the views of
each level and proved each routed netlist against its RTL. It then ran
``signoff run --release`` on ``signoff/dpd.toml``, ``signoff/dpd_1g25.toml``,
``signoff/dpd_3tap.toml``, ``signoff/dpd_eco.toml`` and
``signoff/dpd_metal.toml`` in turn, and the project's own checks on the five
routed layouts.

Everything passed, in 141 minutes::

    signoff: 0 failed

The four released levels came out bit for bit as in release 1.3, and the
derivative bit for bit as in the working build from which
``runs/signoff.csv`` was recorded, so the record check passed at each level:

==========================  =============  =============
database                    release 1.3    release 1.4
==========================  =============  =============
``9_route.odb``             c125974a3a13   c125974a3a13
``10_eco.def``              a9852279387d   a9852279387d
``11_metal.def``            8e0029f0e76d   8e0029f0e76d
grade ``9_route.def``       34e2edafa80a   34e2edafa80a
grade ``9_route.odb``       6d469c47851a   6d469c47851a
derivative ``9_route.def``                 bdb80beb4d60
derivative ``9_route.odb``                 5287ae5fa564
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
``dpd_eco``    SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
``dpd_metal``  SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
=============  ============  ==============================================

The mutant check passed at every level:

=============  ========  ========  =================================================
level          all       control   survivors and mutant 1
=============  ========  ========  =================================================
``dpd``        30 of 30  19 of 20  108; mutant 1 set aside
``dpd_1g25``   29 of 30  18 of 20  6, 90 and 110; mutant 1 set aside
``dpd_3tap``   29 of 30  19 of 20  1 and 109
``dpd_eco``    30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_metal``  30 of 30  19 of 20  108; mutant 1 set aside
=============  ========  ========  =================================================

Mutant 1 holds core reset off the reset of a tap's ``tables_31`` register,
and 108 (110 at the grade, 109 at the derivative) inverts the load condition
of the transient unit's copy of the firmware bank bit. No sequence at the
ports shows either (``runs/bench_1_4.rst``). The sign-off command's verdict
on mutant 1 differs between levels of the same lines and between runs: in
this run it proved the mutant equivalent at ``dpd_eco``, set it aside at
``dpd``, ``dpd_metal`` and ``dpd_1g25`` and left it a survivor at
``dpd_3tap``. The proof
at ``dpd_eco`` agrees with the argument that the reset of ``tables_31``
serves no function.

The project's equivalence runs proved each routed netlist equal to its RTL
(``route-equiv``, ``eco-equiv``, ``metal-equiv`` with 2,289 points each,
``grade-equiv`` with 2,298 and ``tap3-equiv`` with 1,659, none open), and
the own checks passed on the five routed layouts: scan shift, four-state
reset, SLVT share, utilization, clock trees and the floorplan check at each,
the tap read test with its cases at the grade, and the bus offsets against
the routed ``dpd_metal`` with their planted faults at the derivative. The
sign-off ``rtl`` check left 37 of 27,374 points on random cycles at the
released levels, 40 of 26,667 at the grade and 39 of 21,841 at the
derivative (77 in the run that recorded it), all of the envelope unit's
squaring registers.

Power over the steady window
----------------------------

=============  ==========  ==========  ======  ======  =========  ==============
level          from (ns)   to (ns)     cycles  clk     power      static drop
=============  ==========  ==========  ======  ======  =========  ==============
``dpd``        14,215.104  18,578.736  4,914   0.888   113.52 mW  0.79% / 0.76%
``dpd_1g25``   13,076.000  17,016.000  4,925   0.8     109.30 mW  0.79% / 0.88%
``dpd_3tap``   13,141.512  17,513.136  4,923   0.888   78.10 mW   0.94% / 1.00%
``dpd_eco``    14,514.360  18,887.760  4,925   0.888   113.54 mW  0.79% / 0.76%
``dpd_metal``  14,514.360  18,887.760  4,925   0.888   113.55 mW  0.79% / 0.76%
=============  ==========  ==========  ======  ======  =========  ==============

The static drop is given for VDD and VSS, against 3% each, with the supply
fed at 242 crossings a net on the outline of ``dpd`` and at 190 (VDD) and
171 (VSS) on the derivative's. The goal is at most 115.0 mW at each level,
and the figures are estimates, since the macros count with the limits' fixed
figure on top of their typical-only views.

The derivative
--------------

===================================  ============================================
item                                 ``dpd_3tap``
===================================  ============================================
outline                              205.20 um square, 42,107 um² (goal at most
                                     42,108 um²); core 203.04 um
cells                                28,395 at synthesis (ceiling 85,000), 35,432
                                     placed and routed, 16 macros
utilization                          51.2% at synthesis, 54.3% routed
setup at SS, ``func``                +25.7 ps, ``rst_n`` into ``u_axi.core_run``
hold at FF, ``func``                 +7.9 ps
scan shift, setup at SS / FF         +5,083.9 ps / +5,495.2 ps
port registers off the mean, SS      14.9 ps of 44.4 ps (sign-off); 9.7 ps by the
                                     own check, 640 ``clk`` port registers
clock mean at the flops              245.9 ps at SS, 144.1 ps at FF, spread 26.6
                                     and 23.3 ps; ``axi_clk`` within 2.1 and 2.7 ps
SLVT                                 810 of 35,432 cells (2.3%)
bus against ``dpd_metal``            512 pins at its offsets, 15.168 um lower
latency                              45 cycles for every sample
coverage, lines and branches         99.8%, 99.7%
===================================  ============================================

Its path classes, port groups and power breakdown are in
``runs/derivative_3tap.rst``.

CI
--

``.ci/run`` (``make ci``) passed on commit bbd0a27 in a fresh clone with an
empty home folder, alone on the machine, in 14.1 minutes: 15 steps passed, 0
failed. The five syntheses and patched trees run first, then six lanes side
by side, the derivative's function checks and early sign-off in a lane of
their own and the document build beside the function checks of ``dpd``.

Not run or not checked
----------------------

The rebuild-by-content cases of release 1.2.1 were not run again. The
derivative's drop in a bus row beside ``dpd_metal`` was analysed on the
working build alone (``make tap3-busrow-ir``), not in this run. Earlier
unchecked items stand as the README lists them.
