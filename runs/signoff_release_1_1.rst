Release sign-off of the three levels
====================================

``make signoff`` ran in a fresh clone of commit 03c26be, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on 8 threads. It synthesized the RTL, built the layout of ``dpd``
with its spare cells to GDS and its views, proved the routed netlist against
the RTL, made ``dpd_eco`` by the ECO stage and ``dpd_metal`` by the metal
stage on the routed database before each, wrote their views and proved both
against their patched RTL. It then ran ``signoff run --release`` on
``signoff/dpd.toml``, ``signoff/dpd_eco.toml`` and
``signoff/dpd_metal.toml`` in turn, and the project's own checks on the
three routed layouts. Everything passed, in 64.7 minutes::

    signoff: 0 failed

The routed databases came out bit for bit as in the working build from
which ``runs/signoff.csv`` was recorded (sha256 of ``9_route.odb``
15a2b566c42f, of ``10_eco.def`` 1bde1d7389df and of ``11_metal.def``
74b439e554a2), and the record check found every main figure within 2% of
that file at each level. CI (``.ci/run``) passed on the same commit in 17.9
minutes, run beside the first part of this run.

``dpd``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 67 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  crossings    4 of 4 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  placement    4 of 4 items passed, 240 s
    PASS  grid         7 of 7 items passed, 401 s
    PASS  macros       11 of 11 items passed, 445 s
    PASS  gatesim      20 of 20 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 468 s
    PASS  electrical   13 of 13 items passed, 468 s
    PASS  corners      11 of 11 items passed, 472 s
    PASS  lvs          7 of 7 items passed, 472 s
    PASS  slack        36 of 36 items passed, 473 s
    PASS  rtl          7 of 7 items passed, 597 s
            note: not a full proof: 40 of 30004 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 37 more)
    PASS  power        4 of 4 items passed, 616 s
    PASS  routing      6 of 6 items passed, 646 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 933 s
    PASS  exceptions   3 of 3 items passed, 1019 s
    PASS  clocks       16 of 16 items passed, 1020 s
    PASS  constrained  19 of 19 items passed, 1020 s
    PASS  sdc          21 of 21 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1161 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dpd_eco``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 146 s
    PASS  design       14 of 14 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  corners      11 of 11 items passed, 258 s
    PASS  placement    4 of 4 items passed, 259 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  crossings    4 of 4 items passed, 328 s
    PASS  frozen       7 of 7 items passed, 345 s
    PASS  macros       11 of 11 items passed, 461 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  rtl          7 of 7 items passed, 646 s
            note: not a full proof: 40 of 30004 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 37 more)
    PASS  power        4 of 4 items passed, 659 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  constrained  19 of 19 items passed, 805 s
    PASS  sdc          21 of 21 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  ir           2 of 2 items passed, 1102 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``dpd_metal``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 136 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  placement    4 of 4 items passed, 224 s
    PASS  grid         7 of 7 items passed, 269 s
    PASS  crossings    4 of 4 items passed, 286 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 304 s
    PASS  corners      11 of 11 items passed, 307 s
    PASS  slack        36 of 36 items passed, 309 s
    PASS  frozen       7 of 7 items passed, 313 s
    PASS  macros       11 of 11 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  lvs          7 of 7 items passed, 428 s
    PASS  routing      6 of 6 items passed, 515 s
    PASS  power        4 of 4 items passed, 525 s
    PASS  rtl          7 of 7 items passed, 527 s
            note: not a full proof: 38 of 30004 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 35 more)
    PASS  exceptions   3 of 3 items passed, 790 s
    PASS  clocks       16 of 16 items passed, 790 s
    PASS  constrained  19 of 19 items passed, 791 s
    PASS  sdc          21 of 21 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  ir           2 of 2 items passed, 973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, the same at each level (the routed layout of the level, its
patched RTL for the reset check)::

    PASS scan_shift: 16 chains, 9320 flops, each pattern seen on its scan_out after exactly the chain length
    PASS reset_x: 11 outputs checked in 400 cycles after the resets, 0 unknown
    PASS slvt_share: SLVT is 3.0% of the cells, at most 28%
    PASS utilization: 54.9% of the core is used, at most 65%
    PASS clock_tree: trees built, port registers near their means, the means together
    PASS chains: 16 chains, 9320 scan flops, lengths 614 to 615 and 108
    floorplan check passed

The equivalence runs of the three routed netlists each proved 2,184 compare
points (332 outputs, 1,756 macro inputs and 96 sequential inputs) with none
open, with ``scan_en`` at 0 and without pairing registers. The ``rtl`` notes
above are the only points of the sign-off that rest on simulation rather
than on a proof.

Not run here: the bench in scan shift mode (the own scan shift check
covers the chains), and any change of the spare flops, none of which the
metal change uses.
