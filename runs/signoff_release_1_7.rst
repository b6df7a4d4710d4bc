Release sign-off of release 1.7
===============================

``make signoff`` ran in a fresh clone of commit 840290f, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on fixed thread counts (8 for the layout stages, 4 for synthesis,
equivalence and views). It laid out the seven levels again with the feedback
capture's delay compare mended (``runs/capture_delay.rst``): ``dpd``,
``dpd_1g25``, ``dpd_3tap`` and ``dpd_4tap`` by the layout flow, ``dpd_eco``
by the ECO stage on the new ``dpd``, ``dpd_metal`` by the metal stage on the
new ``dpd_eco`` and ``dpd_4tap_metal`` by the metal stage on the new
``dpd_4tap``. It wrote the views of each level, proved each routed netlist
against its RTL, ran ``signoff run --release`` on the seven configurations
in turn, each comparing its figures with ``runs/signoff.csv``, and ran the
project's own checks on the seven routed layouts.

Everything passed, in 99 minutes::

    signoff: 0 failed

Every routed database came out bit for bit as in the working build from
which ``runs/signoff.csv`` was recorded, and none as in release 1.6:

================================  =============  =============
database                          release 1.6    release 1.7
================================  =============  =============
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
================================  =============  =============

Verdicts
--------

==================  ============  =========================================
level               verdict       checks
==================  ============  =========================================
``dpd``             SIGNOFF PASS  29 passed
``dpd_1g25``        SIGNOFF PASS  30 passed
``dpd_3tap``        SIGNOFF PASS  29 passed
``dpd_4tap``        SIGNOFF PASS  29 passed
``dpd_4tap_metal``  SIGNOFF PASS  30 passed
``dpd_eco``         SIGNOFF PASS  30 passed
``dpd_metal``       SIGNOFF PASS  30 passed
==================  ============  =========================================

Antenna, rebuilt, levels and faults were not applicable at each level, and
frozen at the three levels laid out afresh without a ``[frozen]`` table
(``dpd``, ``dpd_3tap``, ``dpd_4tap``). The ``record`` check found every
main figure of each level within 2% of ``runs/signoff.csv``; every figure
of the seven reports equals that of the run that recorded it.

The mutant check passed at every level, with the same verdict on every
mutant as in the runs that recorded the levels. Mutants that no bench run
caught:

==================  ========  ========  ==============================================
level               all       control   survivors, and the verdict on mutant 1
==================  ========  ========  ==============================================
``dpd``             30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_1g25``        29 of 30  18 of 20  6, 90 and 110; mutant 1 proved equivalent
``dpd_3tap``        30 of 30  19 of 20  109; mutant 1 proved equivalent
``dpd_4tap``        30 of 30  18 of 20  108 and 112; mutant 1 proved equivalent
``dpd_4tap_metal``  30 of 30  18 of 20  108 and 112; mutant 1 proved equivalent
``dpd_eco``         30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_metal``       30 of 30  19 of 20  108; mutant 1 proved equivalent
==================  ========  ========  ==============================================

Mutant 112 (the last element of the look-ahead's ``live_line`` loading
during core reset) survives at both four-tap levels and was proved
equivalent at the three five-tap levels.

The project's equivalence runs proved each routed netlist equal to its RTL
(seven runs, none open; ``tap4m-equiv`` on the copy with the flag's spare
flop renamed). The own checks passed on the seven routed layouts, at
``dpd_4tap_metal`` the scan shift check with the flag's flop in use, the
floorplan check against ``dpd_4tap``, its supply sources and the stage's
planted faults in its settings. The ``rtl`` check left 37 to 40
points of the envelope unit's squaring registers on random cycles at every
level (38 of 27,375 at the five-tap levels, 39 of 26,670 at ``dpd_1g25``,
38 of 21,845 at ``dpd_3tap``, 40 of 24,606 at ``dpd_4tap`` and 37 of 24,608
at ``dpd_4tap_metal``).

Power over the steady window
----------------------------

==================  ==========  ==========  =========  ==============
level               from (ns)   to (ns)     power      static drop
==================  ==========  ==========  =========  ==============
``dpd``             14,215.104  18,578.736  113.63 mW  0.66% / 0.61%
``dpd_1g25``        13,076.000  17,016.000  108.84 mW  0.77% / 0.74%
``dpd_3tap``        13,141.512  17,513.136  78.68 mW   1.32% / 1.27%
``dpd_4tap``        13,804.848  18,177.360  95.36 mW   1.00% / 1.11%
``dpd_4tap_metal``  13,804.848  18,177.360  95.44 mW   1.00% / 1.11%
``dpd_eco``         14,514.360  18,887.760  113.65 mW  0.66% / 0.61%
``dpd_metal``       14,514.360  18,887.760  113.65 mW  0.66% / 0.61%
==================  ==========  ==========  =========  ==============

The drop is for VDD and VSS against 3% each, fed at the crossings given in
``doc/integration.rst``. Power and drop are estimates, because the macros
count with the limits' fixed figure on top of their typical-only views.

CI
--

``.ci/run`` (``make ci``) passed on commit e996231, which differs from
840290f in documents and records only, in a fresh clone with an empty home
folder, alone on the machine, in 9.3 minutes: 19 steps passed, 0 failed.

Not run or not checked
----------------------

Earlier unchecked items stand as the README lists them.
