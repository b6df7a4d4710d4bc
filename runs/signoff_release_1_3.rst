Release sign-off of release 1.3
===============================

``make signoff`` ran in a fresh clone of commit 3f030e5, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on fixed thread counts (8 for the layout stages, 4 for synthesis,
equivalence and views). It synthesized the RTL, built the layout of ``dpd``
with its spare cells to GDS and its views, proved the routed netlist against
the RTL, made ``dpd_eco`` by the ECO stage and ``dpd_metal`` by the metal
stage on the routed database before each, then synthesized, laid out and
routed the speed grade ``dpd_1g25`` afresh at 800 ps from its own patched
copy, wrote the views of each level and proved each routed netlist against
its RTL. It then ran ``signoff run --release`` on ``signoff/dpd.toml``,
``signoff/dpd_1g25.toml``, ``signoff/dpd_eco.toml`` and
``signoff/dpd_metal.toml`` in turn, and the project's own checks on the four
routed layouts.

Everything passed, in 126 minutes::

    signoff: 0 failed

The three released levels came out bit for bit as in release 1.2.1, and the
grade bit for bit as in the working build from which ``runs/signoff.csv``
was recorded, so the record check passed at each level:

=======================  =============  =============
database                 release 1.2.1  release 1.3
=======================  =============  =============
``9_route.odb``          c125974a3a13   c125974a3a13
``10_eco.def``           a9852279387d   a9852279387d
``11_metal.def``         8e0029f0e76d   8e0029f0e76d
grade ``9_route.def``                   34e2edafa80a
grade ``9_route.odb``                   6d469c47851a
=======================  =============  =============

Verdicts
--------

=============  ============  ==============================================
level          verdict       checks
=============  ============  ==============================================
``dpd``        SIGNOFF PASS  29 passed; frozen, antenna, rebuilt, levels and
                             faults not applicable
``dpd_1g25``   SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
``dpd_eco``    SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
``dpd_metal``  SIGNOFF PASS  30 passed; antenna, rebuilt, levels and faults
                             not applicable
=============  ============  ==============================================

The mutant check passed at every level. Its survivors were 108 (control)
at ``dpd``; 1 (all) and 108 (control) at ``dpd_eco`` and ``dpd_metal``; and
6 (all), 90 and 110 (control) at ``dpd_1g25``, where mutant 1 was set aside.
Mutant 1 holds core reset off the reset of a tap's ``tables_31`` register.
Release 1.2.1 had no survivor in the all draw at ``dpd_eco`` and
``dpd_metal``, and the grade's recorded run proved mutant 1 equivalent, with
the same draw, bench and RTL, so the difference lies in the sign-off
command's verdict on that mutant; its cause was not traced.

The project's equivalence runs proved each routed netlist equal to its RTL
(``route-equiv``, ``eco-equiv``, ``metal-equiv`` with 2,289 points each,
``grade-equiv`` with 2,298, none open), and the own checks passed on the four
routed layouts: scan shift, four-state reset, SLVT share, utilization, clock
trees and the floorplan check at each, and the tap read test with its cases at
the grade.

Power over the steady window
----------------------------

=============  ==========  ==========  ======  ======  =========  ==============
level          from (ns)   to (ns)     cycles  clk     power      static drop
=============  ==========  ==========  ======  ======  =========  ==============
``dpd``        14,215.104  18,578.736  4,914   0.888   113.52 mW  0.79% / 0.76%
``dpd_eco``    14,514.360  18,887.760  4,925   0.888   113.54 mW  0.79% / 0.76%
``dpd_metal``  14,514.360  18,887.760  4,925   0.888   113.55 mW  0.79% / 0.76%
``dpd_1g25``   13,076.000  17,016.000  4,925   0.8     109.30 mW  0.79% / 0.88%
=============  ==========  ==========  ======  ======  =========  ==============

The static drop is given for VDD and VSS, against 3% each. The goal is at most
115.0 mW at each level, and the figures are estimates, since the macros count
with the limits' fixed figure on top of their typical-only views. The
released levels run ``clk`` at 0.888 ns, the simulator's picosecond grid
under the signed-off 0.88889 ns, as their reports state, and the grade at
exactly 0.8 ns. The grade's figure rests on the workload's signal, in which
38% of the tap reads repeat the tap's last read (``runs/power_recovery.rst``).

The grade
---------

===================================  ============================================
item                                 ``dpd_1g25``
===================================  ============================================
setup at SS, ``func`` (800 ps)       +23.0 ps, ``rst_n`` into ``u_axi.write_ready``
hold at FF, ``func``                 +7.9 ps, a scan hop
setup at FF / hold at SS             +190.6 ps / +27.5 ps
scan shift, setup at SS              +4,975.5 ps
port registers off the mean, SS      ``clk`` 19.4 ps (at most 40), ``axi_clk`` 0.5 ps
                                     (at most 80); 642 and 107 port registers
clock mean at the port registers     284.4 ps at SS, 210.0 ps at TT, 168.0 ps at FF
SLVT                                 3,365 of 45,872 cells (7.3%), 0.031 mW of leakage
frozen against ``dpd_metal``         ports, pins, pin order, outline: 0 changes
coverage, lines and branches         99.8%, 99.7%
mutants, all and control             29 of 30, 18 of 20 (survivors 6, 90, 110)
``rtl``                              40 of 26,667 points on random cycles
===================================  ============================================

The port groups against their net times, and the path classes of the grade's
first and final layouts, are in ``runs/speed_grade.rst``.

CI
--

``.ci/run`` (``make ci``) passed on commit 3f030e5 in a fresh clone with an
empty home folder, alone on the machine, in 14.5 minutes: 12 steps passed, 0
failed. The four syntheses and patched trees run first, then five lanes side
by side (the layout of ``dpd`` with its equivalence and early sign-off, and
the function checks with the early sign-off of each level, the grade's tap
read test among them). One after another, the first five steps had taken 10
minutes in an earlier run on commit 259ccf8, so the twelve would have taken
about half an hour.

Not run or not checked
----------------------

The rebuild-by-content cases of release 1.2.1 were not run again. The
grade's power was not measured on a second stimulus; the figure of its layout
without the read skip (115.39 mW) stands for a signal whose bin changes at
every sample. Earlier unchecked items stand as the README lists them.
