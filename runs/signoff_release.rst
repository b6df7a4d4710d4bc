Release sign-off of both levels
===============================

``make signoff`` ran in a fresh clone of commit a60be43 with an empty home
folder and an empty ``build/``. It synthesized the RTL, built the layout of
``dpd`` to GDS and its views, applied the patches of ``eco/`` to a copy,
synthesized that copy, ran the ECO stage on the routed database and wrote
the views of ``dpd_eco``. It then ran ``signoff run --release`` on
``signoff/dpd.toml`` and ``signoff/dpd_eco.toml`` in turn, and the project's
own checks on both routed layouts. Everything passed, in 43.6 minutes. The routed databases came out bit for bit as in
the working build (sha256 of ``9_route.odb`` c485c5e51e6d and of
``10_eco.def`` 9262ee6a1b6f), and the record check found every main figure
within 2% of ``runs/signoff.csv``.

``dpd``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  crossings    4 of 4 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  placement    4 of 4 items passed, 259 s
    PASS  grid         7 of 7 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  electrical   13 of 13 items passed, 413 s
    PASS  parasitics   3 of 3 items passed, 416 s
    PASS  macros       11 of 11 items passed, 417 s
    PASS  corners      11 of 11 items passed, 419 s
    PASS  slack        36 of 36 items passed, 420 s
    PASS  gatesim      20 of 20 items passed, 440 s
    PASS  rtl          7 of 7 items passed, 500 s
            note: not a full proof: 39 of 29970 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 36 more)
    PASS  power        4 of 4 items passed, 614 s
    PASS  routing      6 of 6 items passed, 620 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 847 s
    PASS  exceptions   3 of 3 items passed, 923 s
    PASS  clocks       16 of 16 items passed, 924 s
    PASS  constrained  19 of 19 items passed, 924 s
    PASS  sdc          21 of 21 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1105 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dpd_eco``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 91 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 120 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  placement    4 of 4 items passed, 244 s
    PASS  grid         7 of 7 items passed, 292 s
    PASS  crossings    4 of 4 items passed, 300 s
    PASS  macros       11 of 11 items passed, 308 s
    PASS  frozen       7 of 7 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  corners      11 of 11 items passed, 347 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  routing      6 of 6 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 628 s
            note: not a full proof: 39 of 29970 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 36 more)
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  clocks       16 of 16 items passed, 884 s
    PASS  constrained  19 of 19 items passed, 884 s
    PASS  sdc          21 of 21 items passed, 886 s
    PASS  drc          3 of 3 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1131 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, last line of each (``dpd``, then ``dpd_eco``)::

    PASS scan_shift: 16 chains, 9286 flops, each pattern seen on its scan_out after exactly the chain length
    PASS reset_x: 11 outputs checked in 400 cycles after the resets, 0 unknown
    PASS slvt_share: SLVT is 4.2% of the cells, at most 28%
    PASS utilization: 55.0% of the core is used, at most 65%
    PASS clock_tree: trees built, port registers near their means, the means together
    PASS routing_layers: signals and supplies on M7 and below
    signoff: 0 failed

=========================================  ======================  ======================
figure                                     ``dpd``                 ``dpd_eco``
=========================================  ======================  ======================
setup / hold, ``func``, SS (ps)            +36.9 / +28.7           +36.9 / +28.7
setup / hold, ``func``, FF (ps)            +236.1 / +8.9           +235.9 / +8.9
setup / hold, ``shift``, SS (ps)           +5,042.7 / +28.7        +5,042.7 / +28.7
setup / hold, ``shift``, FF (ps)           +5,447.3 / +8.9         +5,447.4 / +8.9
static drop VDD / VSS (estimate)           1.00% / 0.92%           1.00% / 0.92%
power, workload (estimate)                 129.4 mW                129.4 mW
placed cells                               46,949                  46,995
changed cells against ``dpd``              none                    58 (0.12%)
latency, every sample                      45 cycles               45 cycles
SLVT share, routed                         4.2%                    4.2%
=========================================  ======================  ======================

The drop and power rest on the configured macro power, and every path that
touches an SRAM on its typical-only view, so those figures are estimates.

The ``rtl`` notes above are quoted from runs of the same tree kept on disk
(``dpd-rec`` and ``dpd_eco-rec``), since the release run's own log was not
kept. The ``rtl`` check proves 9,271 of 9,310 register next states, and the
other 39, of the envelope unit's squaring registers, rest on random cycles.
The project's equivalence run proves the routed netlists at their outputs
and macro pins, without pairing registers.
