Release sign-off of release 1.6
===============================

``make signoff`` ran in a fresh clone of commit a157e1c, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on fixed thread counts (8 for the layout stages, 4 for synthesis,
equivalence and views). It built the six levels of release 1.5 as before,
made ``dpd_4tap_metal`` by the metal stage on the routed database of
``dpd_4tap``, wrote the views of each level and proved each routed netlist
against its RTL. It then ran ``signoff run --release`` on the seven
configurations in turn and the project's own checks on the seven routed
layouts.

Everything passed, in 193 minutes::

    signoff: 0 failed

The six released levels came out bit for bit as in release 1.5, and
``dpd_4tap_metal`` bit for bit as in the working build from which
``runs/signoff.csv`` was recorded:

================================  =============  =============
database                          release 1.5    release 1.6
================================  =============  =============
``9_route.odb``                   c125974a3a13   c125974a3a13
``10_eco.def``                    a9852279387d   a9852279387d
``11_metal.def``                  8e0029f0e76d   8e0029f0e76d
grade ``9_route.def``             34e2edafa80a   34e2edafa80a
grade ``9_route.odb``             6d469c47851a   6d469c47851a
3-tap ``9_route.def``             bdb80beb4d60   bdb80beb4d60
3-tap ``9_route.odb``             5287ae5fa564   5287ae5fa564
4-tap ``9_route.def``             2a3aeed5ee04   2a3aeed5ee04
4-tap ``9_route.odb``             4058adbf1f37   4058adbf1f37
4-tap metal ``11_metal.def``      new level      98dd7ea10841
4-tap metal ``11_metal.odb``      new level      389082d63a68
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
(``dpd``, ``dpd_3tap``, ``dpd_4tap``).

The mutant check passed at every level. Mutants that no bench run caught:

==================  ========  ========  ==============================================
level               all       control   survivors, and the verdict on mutant 1
==================  ========  ========  ==============================================
``dpd``             30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_1g25``        29 of 30  18 of 20  6, 90 and 110; mutant 1 set aside
``dpd_3tap``        29 of 30  19 of 20  1 and 109
``dpd_4tap``        30 of 30  19 of 20  108; mutant 1 set aside, 112 set aside
``dpd_4tap_metal``  30 of 30  18 of 20  108 and 112; mutant 1 set aside
``dpd_eco``         30 of 30  19 of 20  108; mutant 1 proved equivalent
``dpd_metal``       29 of 30  19 of 20  1 and 108
==================  ========  ========  ==============================================

Mutant 112 (the last element of the look-ahead's ``live_line`` loading
during core reset) is set aside by rule at ``dpd_4tap`` and a survivor at
``dpd_4tap_metal``, on the same line; no sequence at the ports shows it
(``runs/metal_4tap.rst``). The verdict on mutant 1 again differs between
levels and from release 1.5. Why was not traced.

The project's equivalence runs proved each routed netlist equal to its RTL
(seven runs, none open; ``tap4m-equiv`` with 1,974 points on the copy with
the flag's spare flop renamed). The own checks passed on the seven routed
layouts, at ``dpd_4tap_metal`` the scan shift check with the flag's flop in
use, the floorplan check against ``dpd_4tap``, its supply sources and the
stage's planted faults in its settings. The ``rtl`` check left 37 to 40
points of the envelope unit's squaring registers on random cycles at every
level (38 of 24,607 at ``dpd_4tap_metal``).

Power over the steady window
----------------------------

==================  ==========  ==========  =========  ==============
level               from (ns)   to (ns)     power      static drop
==================  ==========  ==========  =========  ==============
``dpd``             14,215.104  18,578.736  113.52 mW  0.79% / 0.76%
``dpd_1g25``        13,076.000  17,016.000  109.30 mW  0.79% / 0.88%
``dpd_3tap``        13,141.512  17,513.136  78.10 mW   0.91% / 0.96%
``dpd_4tap``        13,804.848  18,177.360  95.36 mW   0.89% / 0.97%
``dpd_4tap_metal``  13,804.848  18,177.360  95.41 mW   0.89% / 0.97%
``dpd_eco``         14,514.360  18,887.760  113.54 mW  0.79% / 0.76%
``dpd_metal``       14,514.360  18,887.760  113.55 mW  0.79% / 0.76%
==================  ==========  ==========  =========  ==============

The drop is for VDD and VSS against 3% each, fed at the crossings given in
``doc/integration.rst``. Power and drop are estimates, because the macros
count with the limits' fixed figure on top of their typical-only views.
``dpd_4tap_metal`` reads setup +47.1 ps at SS and hold +8.3 ps at FF, with 0
changed cells and 139 nets rerouted.

CI
--

``.ci/run`` (``make ci``) passed on commit a157e1c in a fresh clone with an
empty home folder, alone on the machine, in 16.4 minutes: 19 steps passed, 0
failed.

Not run or not checked
----------------------

Earlier unchecked items stand as the README lists them.
