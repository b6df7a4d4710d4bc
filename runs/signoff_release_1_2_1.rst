Release sign-off of release 1.2.1
=================================

``make signoff`` ran in a fresh clone of commit 1ffba41, beside the project
so that the lock was compared, with an empty home folder and an empty
``build/``, on fixed thread counts (8 for the layout stages, 4 for synthesis,
equivalence and views).
It synthesized the RTL, built the layout of ``dpd`` with its spare cells to
GDS and its views, proved the routed netlist against the RTL, made
``dpd_eco`` by the ECO stage and ``dpd_metal`` by the metal stage on the
routed database before each, wrote their views and proved both against
their patched RTL. It then ran ``signoff run --release`` on
``signoff/dpd.toml``, ``signoff/dpd_eco.toml`` and
``signoff/dpd_metal.toml`` in turn, and the project's own checks on the
three routed layouts. Everything passed, in 55 minutes::

    signoff: 0 failed

The routed databases came out bit for bit as in the working build from
which ``runs/signoff.csv`` was recorded, and the record check passed at each
level. They differ from those of release 1.2, because the RTL of the steady
power change differs:

=================  ============  =============
database           release 1.2   release 1.2.1
=================  ============  =============
``9_route.odb``    2d0ec058779c  c125974a3a13
``10_eco.def``     f2ce71380135  a9852279387d
``11_metal.def``   90183f742e4d  8e0029f0e76d
=================  ============  =============

Before the RTL changed, the layout stages with their new content stamps
rebuilt release 1.2 from its netlists bit for bit (the three sums of the
first column), which is where the power of release 1.2 over the steady
window was measured (``runs/power_recovery.rst``).

Power over the steady window
----------------------------

The bench prints the window of the workload run, and sign-off reads it from
``steady_from_ns`` and ``steady_to_ns`` (``[power]`` of the locked limits).
Each power report states the window that it used:

=============  ==========  ==========  ==========  ======  ============  =========
level          from (ns)   to (ns)     length      cycles  share of run  power
=============  ==========  ==========  ==========  ======  ============  =========
``dpd``        14,215.104  18,578.736  4,363.6 ns  4,914   23.3%         113.52 mW
``dpd_eco``    14,514.360  18,887.760  4,373.4 ns  4,925   23.0%         113.54 mW
``dpd_metal``  14,514.360  18,887.760  4,373.4 ns  4,925   23.0%         113.55 mW
=============  ==========  ==========  ==========  ======  ============  =========

A sample enters in every cycle of the window, so it holds as many samples as
cycles. The runs last 18,725.3 ns at ``dpd`` and 19,034.3 ns at the other
levels, with ``clk`` at 0.888 ns, the simulator's picosecond grid under the
signed-off 0.88889 ns, as each report states (``period/clk``). The goal is
at most 115.0 mW at each level. The power is an estimate, since the macros
count with the limits' fixed figure on top of their typical-only views. The
static drop at that power is 0.79% on VDD (5.56 mV) and 0.76% on VSS (5.34
mV) at each level, against 3%.

Rebuild by content
------------------

The layout stages, reports, views, GDS and pictures rebuild when the
content of their inputs changes (``doc/layout.rst``). Three cases were run
on commit 1ffba41, with ``make synth flow-final views route-equiv eco-flow
eco-views eco-equiv metal-flow metal-views metal-equiv``:

* A fresh clone beside a copy of the kept build folder ran no stage, in 20.7
  s, and the three routed databases kept their sums (c125974a3a13,
  a9852279387d, 8e0029f0e76d).
* With ``port_delay`` of ``constraints/dpd_shift.sdc`` changed from 0.4 to
  0.41 of the shift period, the same make redid only what reads that file:
  the ``shift`` timing reports after the clock and routing stages of
  ``dpd`` and after the ECO and metal stages, and at each level the ``shift``
  view and the three corner views, whose copies hold every constraint file
  (1 minute 57 s). No synthesis or layout stage ran. With the value put
  back, the same set ran again (1 minute 52 s), and the ``shift`` view, the
  SS Liberty view and the routed ``shift`` report came out with their sums
  from before.
* The release run above began with an empty build folder and rebuilt every
  stage.

CI
--

CI (``.ci/run``, which runs ``make ci``) passed on commit 1ffba41 in a fresh
clone in 19.9 minutes (9 steps passed, 0 failed). It ran beside this release
run, which slowed it; it took 13.6 minutes alone in release 1.2.

``dpd``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  bench        14 of 14 items passed, 98 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  crossings    4 of 4 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  placement    4 of 4 items passed, 183 s
    PASS  grid         7 of 7 items passed, 283 s
    PASS  gatesim      20 of 20 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 404 s
    PASS  electrical   13 of 13 items passed, 436 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  corners      11 of 11 items passed, 440 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  macros       11 of 11 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 483 s
            note: not a full proof: 37 of 27374 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)
    PASS  power        4 of 4 items passed, 665 s
            note: activity is counted from 14215.1 to 18578.7 ns of the run's 18725.3
    PASS  routing      6 of 6 items passed, 744 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  exceptions   3 of 3 items passed, 995 s
    PASS  clocks       16 of 16 items passed, 996 s
    PASS  constrained  19 of 19 items passed, 996 s
    PASS  sdc          21 of 21 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1191 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dpd_eco``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  placement    4 of 4 items passed, 245 s
    PASS  grid         7 of 7 items passed, 291 s
    PASS  crossings    4 of 4 items passed, 302 s
    PASS  frozen       7 of 7 items passed, 318 s
    PASS  macros       11 of 11 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 368 s
    PASS  slack        36 of 36 items passed, 374 s
    PASS  corners      11 of 11 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  rtl          7 of 7 items passed, 537 s
            note: not a full proof: 37 of 27374 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)
    PASS  power        4 of 4 items passed, 557 s
            note: activity is counted from 14514.4 to 18887.8 ns of the run's 19034.3
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  exceptions   3 of 3 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 777 s
    PASS  constrained  19 of 19 items passed, 777 s
    PASS  sdc          21 of 21 items passed, 778 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  ir           2 of 2 items passed, 932 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``dpd_metal``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  crossings    4 of 4 items passed, 165 s
    PASS  frozen       7 of 7 items passed, 179 s
    PASS  macros       11 of 11 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 301 s
            note: not a full proof: 37 of 27374 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  exceptions   3 of 3 items passed, 396 s
    PASS  constrained  19 of 19 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 396 s
    PASS  sdc          21 of 21 items passed, 397 s
    PASS  power        4 of 4 items passed, 429 s
            note: activity is counted from 14514.4 to 18887.8 ns of the run's 19034.3
    PASS  drc          3 of 3 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  ir           2 of 2 items passed, 684 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

Own checks at ``dpd`` (the routed layout, the SS and FF parasitics of its
views for the clock trees)::

    PASS scan_shift: 16 chains, 8444 flops, each pattern seen on its scan_out after exactly the chain length
    PASS reset_x: 11 outputs checked in 400 cycles after the resets, 0 unknown
    PASS slvt_share: SLVT is 4.5% of the cells, at most 28%
    PASS utilization: 54.6% of the core is used, at most 65%
    PASS clock_tree: trees built, port registers near their means, the means together
    PASS clock_tree: trees built, port registers near their means, the means together
    PASS utilization: 51.4% at synthesis, 53.9% placed
    PASS keepouts: no cell or row in the halos of 24 macros
    PASS pin_sides: 768 ports on their edges, 256 pass-through pairs level
    PASS macro_orientation: 8 columns in order, each facing its channel
    PASS chains: 16 chains, 8444 scan flops, lengths 555 to 556 and 108
    PASS routing_layers: signals and supplies on M7 and below
    floorplan check passed

The same checks passed on ``dpd_eco`` and ``dpd_metal``, with their patched
RTL for the reset check (SLVT 4.5% of 46,182 cells, 54.6% of the core, and
the floorplan record of ``dpd``). The clock tree's mean at the flops is
274.2 ps at SS and 162.1 ps at FF, and the port registers lie within 9.2 ps
of it (bound 44.4 ps).

The equivalence runs of the three routed netlists each proved 2,289 compare
points (332 outputs, 1,756 macro inputs and 201 sequential inputs) with none
open, with ``scan_en`` at 0 and without pairing registers. The ``rtl`` notes
above are the only points of the sign-off that rest on simulation rather
than on a proof.

Not run here: the bench in scan shift mode (the own scan shift check
covers the chains), and any change of the spare flops, none of which the
metal change uses. The power over the whole workload run was not taken on
the release layouts.
