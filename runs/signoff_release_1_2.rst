Release sign-off of release 1.2
===============================

``make signoff`` ran in a fresh clone of commit 7f13c10, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on 8 threads. It synthesized the RTL, built the layout of ``dpd``
with its spare cells to GDS and its views, proved the routed netlist against
the RTL, made ``dpd_eco`` by the ECO stage and ``dpd_metal`` by the metal
stage on the routed database before each, wrote their views and proved both
against their patched RTL. It then ran ``signoff run --release`` on
``signoff/dpd.toml``, ``signoff/dpd_eco.toml`` and
``signoff/dpd_metal.toml`` in turn, and the project's own checks on the
three routed layouts. Everything passed, in 59.2 minutes::

    signoff: 0 failed

The routed databases came out bit for bit as in the working build from
which ``runs/signoff.csv`` was recorded (sha256 of ``9_route.odb``
2d0ec058779c, of ``10_eco.def`` f2ce71380135 and of ``11_metal.def``
90183f742e4d), and the record check passed at each level. The power goal of
the lock (at most 115.0 mW on ``+test=workload +seed=1``) is met with
96.71 mW at ``dpd`` and 96.63 mW at ``dpd_eco`` and ``dpd_metal``
(estimates). CI (``.ci/run``) passed on the same commit in 13.6 minutes, run
after this run in another fresh clone (9 steps passed, 0 failed).

``dpd``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 86 s
    PASS  bench        14 of 14 items passed, 93 s
    PASS  crossings    4 of 4 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  placement    4 of 4 items passed, 206 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  macros       11 of 11 items passed, 338 s
    PASS  gatesim      20 of 20 items passed, 342 s
    PASS  electrical   13 of 13 items passed, 362 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  corners      11 of 11 items passed, 364 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  rtl          7 of 7 items passed, 481 s
            note: not a full proof: 37 of 27271 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)
    PASS  power        4 of 4 items passed, 484 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  drc          3 of 3 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  exceptions   3 of 3 items passed, 870 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  clocks       16 of 16 items passed, 870 s
    PASS  sdc          21 of 21 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dpd_eco``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  design       14 of 14 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  placement    4 of 4 items passed, 205 s
    PASS  crossings    4 of 4 items passed, 246 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 267 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  corners      11 of 11 items passed, 274 s
    PASS  frozen       7 of 7 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  lvs          7 of 7 items passed, 425 s
    PASS  rtl          7 of 7 items passed, 516 s
            note: not a full proof: 37 of 27271 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)
    PASS  power        4 of 4 items passed, 528 s
    PASS  routing      6 of 6 items passed, 537 s
    PASS  macros       11 of 11 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 704 s
    PASS  clocks       16 of 16 items passed, 704 s
    PASS  constrained  19 of 19 items passed, 705 s
    PASS  sdc          21 of 21 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  drc          3 of 3 items passed, 783 s
    PASS  ir           2 of 2 items passed, 961 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``dpd_metal``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  design       14 of 14 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  placement    4 of 4 items passed, 198 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  crossings    4 of 4 items passed, 259 s
    PASS  frozen       7 of 7 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  electrical   13 of 13 items passed, 301 s
    PASS  corners      11 of 11 items passed, 303 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  macros       11 of 11 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 414 s
    PASS  power        4 of 4 items passed, 489 s
    PASS  rtl          7 of 7 items passed, 518 s
            note: not a full proof: 37 of 27271 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)
    PASS  routing      6 of 6 items passed, 530 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  clocks       16 of 16 items passed, 704 s
    PASS  constrained  19 of 19 items passed, 704 s
    PASS  sdc          21 of 21 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 756 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  ir           2 of 2 items passed, 969 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, the same at each level (the routed layout of the level, its
patched RTL for the reset check)::

    PASS scan_shift: 16 chains, 8410 flops, each pattern seen on its scan_out after exactly the chain length
    PASS reset_x: 11 outputs checked in 400 cycles after the resets, 0 unknown
    PASS slvt_share: SLVT is 3.4% of the cells, at most 28%
    PASS utilization: 54.2% of the core is used, at most 65%
    PASS clock_tree: trees built, port registers near their means, the means together
    PASS chains: 16 chains, 8410 scan flops, lengths 553 to 554 and 108
    floorplan check passed

The equivalence runs of the three routed netlists each proved 2,184 compare
points (332 outputs, 1,756 macro inputs and 96 sequential inputs) with none
open, with ``scan_en`` at 0 and without pairing registers. The ``rtl`` notes
above are the only points of the sign-off that rest on simulation rather
than on a proof.

Not run here: the bench in scan shift mode (the own scan shift check
covers the chains), and any change of the spare flops, none of which the
metal change uses.
