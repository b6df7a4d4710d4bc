First whole sign-off
====================

The first whole run of the sign-off command on the routed layout covered
both modes at SS, TT and FF. The layout came from the RTL of commit 904ec10
and the flow of commit f8996a5 (9,286 flops, 24 macros). It took 19.6
minutes on 8 cores.

Verdict lines::

    PASS  size         2 of 2 items passed, 50 s
            note: the design has 37626 of the 98000 cells planned
    FAIL  structure    5 of 6 items passed, 55 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    PASS  bench        13 of 13 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 187 s
    ERROR mutants      0 of 1 items passed, 192 s
            error run: with no mutant on, run test=workload,seed=1 of dpd_tb does not pass on the RTL as Yosys reads it
    PASS  lvs          7 of 7 items passed, 339 s
    PASS  slack        36 of 36 items passed, 443 s
            note: paths that touch fakeram7_2048x39, fakeram_256x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 660 s
    FAIL  gatesim      16 of 18 items passed, 728 s
            fail synth/test=regs,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL 3 errors, after: ERROR cycle 14967 slot 14941: table word 10c20 reads 9456676e, expected 00560000 (shadow bank 1)
    PASS  clocks       16 of 16 items passed, 941 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1162 s
            note: 50543 markers lie in 13 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 25 passed; failed: mutants, gatesim, structure, record

Figures of the run:

==============================  ==========  ==============================
figure                          value       note
==============================  ==========  ==============================
setup slack, func, SS           +76.8 ps
hold slack, func, FF            +8.1 ps
setup slack, shift, SS          +5,461 ps
clock latency                   271 ps      mean at the registers, SS
clock skew                      26.4 ps
port skew                       9.8 ps      bound 30 ps
utilization                     54.8%
power                           128.5 mW    estimate; 99.7 mW of it macros
static IR drop                  0.67%       estimate; limit 3%
==============================  ==========  ==============================

Power and drop rest on the locked macro figures (2.5 mW for every 256x64
macro and 4 mW for every 2048x39 macro) and on the macros' typical-only
views, so they are estimates. The drop was fed over the 22 M7 strap pins of
each net along their whole length, which reads lower than feeding at the
SoC's M8 crossings would.

Causes and what followed:

* ``structure``: the AXI address bits 1:0 are not read, because every access
  is a 32-bit word. They are now listed under ``[[allow]]`` with that reason.
* ``mutants``: the flattened form of the register unit that the mutant
  simulation builds did not pass the workload run with no mutant on, so no
  mutant was judged.
* ``gatesim``: the register run read a table word whose other bytes had never
  been written. The RTL simulation starts the macro models at zero, while
  the gate-level run fills them at random, so the bench must compare only
  the bytes that it wrote.
* ``record``: ``runs/signoff.csv`` did not exist yet.
