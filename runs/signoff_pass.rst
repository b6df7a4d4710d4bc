Whole sign-off, passed
======================

The second whole run of the sign-off command passed every check in both
modes at SS, TT and FF. The layout was rebuilt from commit 19a8084 (the RTL
of commit 27281d6, which merges table write bytes by constant selects; the
bench of commit 5eb4ebd) and recorded with ``--record`` into
``runs/signoff.csv``. It took 20.9 minutes on 8 cores.

Compared with the first run (``signoff_first.rst``), the unread AXI address
bits are listed under ``[[allow]]``, the mutant simulation now passes with no
mutant on and judges the register unit too, and the bench compares only the
table bytes that it wrote, which gate-level runs from random memory need.

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 38 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 96 s
    PASS  crossings    2 of 2 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  electrical   13 of 13 items passed, 392 s
    PASS  parasitics   3 of 3 items passed, 392 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  corners      11 of 11 items passed, 393 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  macros       11 of 11 items passed, 626 s
    PASS  rtl          7 of 7 items passed, 641 s
    PASS  power        4 of 4 items passed, 750 s
    PASS  gatesim      18 of 18 items passed, 811 s
    PASS  exceptions   3 of 3 items passed, 873 s
    PASS  clocks       16 of 16 items passed, 874 s
    PASS  constrained  19 of 19 items passed, 874 s
    PASS  sdc          21 of 21 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1240 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run:

==============================  ==================  =========================================
figure                          value               note
==============================  ==================  =========================================
setup slack, func, SS           +36.9 ps            estimate where a path touches a macro
hold slack, func, FF            +8.9 ps
setup slack, shift, SS          +5,502 ps
clock latency                   286 ps              mean at the registers, SS
clock skew                      22.3 ps
port skew                       12.2 ps             bound 30 ps
clock slew, TT                  28.7 ps             bound 60 ps
synthesized cells               37,964              of 98,000 allowed; 46,949 placed
utilization                     55.0%
lines and branches covered      99.8%, 99.6%
mutants caught                  30 of 30, 19 of 20  of all drawn, and of those in control logic
power                           129.4 mW            estimate; 99.6 mW of it macros
static IR drop                  0.80%               estimate (5.6 mV); limit 3%
router violations               0
DRC markers beyond stock        0                   49,496 in rules that stock blocks break
==============================  ==================  =========================================

The drop was fed over the 22 M7 strap pins of each net along their whole
length. Feeding at the SoC's M8 crossings would read higher, and was not run.
Power and drop rest on the locked macro figures and on the macros'
typical-only views, so both are estimates.

The survivor among the mutants (``dpd_transient.sv``, the condition on the
copy of the firmware bank bit inverted) makes the copy follow ``tbl_bank`` one
cycle later. ``tbl_bank`` changes only when an access starts and the word is
taken two edges later, so no port can see it.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit a6931d1, with an
empty ``build/``. It synthesized, laid out the block to GDS, wrote the
hand-off views, and gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 0 failed

with every own check passing, in 18.0 minutes. The rebuilt layout's figures
lie within 2% of ``runs/signoff.csv``, so the flow repeats.

The notes of this run's ``rtl`` check were not kept. Later runs of the same
design note that 39 of 29,970 compare points, of the envelope unit's squaring
registers, rest on 20,000 random cycles rather than on a proof
(``runs/signoff_release.rst``).
