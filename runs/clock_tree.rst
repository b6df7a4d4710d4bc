Clock trees: macro clocks, the AXI tree and wire estimates
==========================================================

The first trees were built on the five-tap netlist of 8,584 flops, from
``7_place_detail.odb``, with both corners loaded and the trees of ``clk`` and
``axi_clk`` made of ``BUFx12_ASAP7_75t_L`` under a skew bound of 30 ps. The
figures in the first two sections are from placement estimates, before any
timing repair. The last two sections come from the netlist of 9,594 flops
that followed a change of the RTL.

Macro clock pins
----------------

Each SRAM macro is clocked through the clock gate of its wrapper
(``ICGx1_ASAP7_75t_L``). In a first run the macro clock pins were taken off
before the tree and joined to their gates again afterwards, so that the
gates would stand as sinks of the register tree. The gates had been placed
for their enables, up to 40 um from the macro pin, and the ``ICGx1`` alone
then drove the 25-fF pin and its wire::

    Cap   Slew  Delay   Time   Description
    25.7   37.6   59.0  335.3 ^ clkbuf_leaf_122_clk/Y (BUFx12_ASAP7_75t_L)
    32.6  418.5  169.1  504.4 ^ u_predistorter.g_tap[2].u_tap.u_ram_a0.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
          323.5   42.4  546.8 ^ u_predistorter.g_tap[2].u_tap.u_ram_a0.u_macro/clk (fakeram_256x64)

That macro was clocked 250 ps after the registers around it, and the hold
check into it missed by 250 ps of skew alone. With the macros left on their
gates, the tree builder hung each gate one level early and put a ``BUFx12``
of its own between the gate and the macro pin. The macros then fell inside
the spread of the registers at both corners:

=======================================  ===================  ===================
SS, ps                                   pins taken off       pins left on
=======================================  ===================  ===================
registers, by the tree builder's report  311 to 341           300 to 334
macro clock pins                         547 (tap 2, a0)      297 to 321 (all 24)
macro clock slew                         419 (tap 2, a0)      27 to 30
setup WNS / TNS before repair            -66.4 / -1,356.8     -49.5 / -1,048.0
=======================================  ===================  ===================

The flow keeps the macro pins on their gates. The macro tree that a separate
clock tree for macros would give does not arise here, since every macro is
reached through a gate that the register tree drives.

The AXI tree
------------

``axi_clk`` reaches 99 registers, and its tree ended at 88 to 93 ps, against
300 to 334 ps for ``clk``. A chain of ten ``BUFx12`` at the root of
``axi_clk``, added one at a time until the two means at SS lay within 12 ps,
brought the difference from 223.2 ps to 6.5 ps. A stage of the chain takes
about 22 ps at SS and 14.3 ps at FF, near the ratio of the tree itself (1.6),
since both are built of the same cell.

Wire estimates
--------------

On the 9,594-flop netlist the chain was balanced against placement
estimates, which price wires by the platform's per-layer values, and the
AXI tree was then found 25 ps late once routed:

==========================  ===========  ===========  ===========  ===========
mean insertion delay (ps)   clk, SS      axi_clk, SS  clk, FF      axi_clk, FF
==========================  ===========  ===========  ===========  ===========
per-layer values, placed    303.0        301.1
per-layer values, routed    271.1        296.1        160.8        178.7
extraction rules, placed    257.8        250.5        153.4        150.9
extraction rules, routed    257.7        251.5        153.2        151.8
==========================  ===========  ===========  ===========  ===========

On global routes the per-layer values still gave 300.8 ps for ``clk``, so the
error lies in the estimate of the clock wires, not in the placement. With the
extraction rules loaded behind the tree, the estimate of ``clk`` came within
0.4 ps of the extracted figure, the chain needed eight buffers instead of ten,
and the two routed means lie 6.2 ps apart at SS and 1.4 ps at FF. Sign-off's
own extraction gave 260.5 and 251.5 ps at SS, 155.2 and 151.8 ps at FF, with
8.8 ps between the registers at the ports and their mean.

The scan enable tree
--------------------

The first sign-off timing of the routed layout passed setup and hold at every
corner and failed on slew::

    FAIL  electrical   9 of 13 items passed, 201 s
            fail slew/func/SS: 11 pins over; worst load_slew8809/A 0.5609 ns (at most 0.32), load_slew8810/A 0.5598 ns (at most 0.32)

All eleven pins lay on one net of the ``scan_en`` tree. Its driver had been a
``BUFx4_ASAP7_75t_L`` after placement and was a ``BUFx2_ASAP7_75t_R`` after
routing, with 58 fF of wire. Case analysis holds ``scan_en`` in both modes,
so neither the design repair nor the timer of the flow saw a slew on the
tree, and setup repair shrank the buffer for area. The flow now repairs
design rules with the case lifted and keeps the buffers of the tree from
later repairs, and its reports list electrical violations with ``scan_en``
free. Both sign-off runs took the routed DEF of the 9,594-flop netlist
(``--only slack,electrical,clocks``):

=================================  ===================  ===================
sign-off timing                    tree left to repair  tree repaired, held
=================================  ===================  ===================
slack, all modes and corners       pass                 pass
setup at SS, ``func`` (ps)         +24.5                +18.7
hold at FF, ``func`` (ps)          +8.7                 +8.9
slew over the limit                11 pins, 0.561 ns    none, worst 0.223 ns
clocks                             pass                 pass
port registers off the mean (ps)   8.8 of 44.4          9.4 of 44.4
clock slew at TT (ps)              33.2 of 60           33.1 of 60
=================================  ===================  ===================

The flow's own figures on the held tree came within 7 ps of sign-off's:
+12.1 ps of setup at SS and +9.0 ps of hold at FF on its extraction.

On the 9,286-flop netlist of the next change of the RTL the same three
checks passed again: setup +76.8 ps at SS, hold +8.1 ps at FF, port
registers within 9.8 ps of their mean, clock slew 35.9 ps at TT, and mean
arrivals of 271.1 and 269.7 ps at SS for ``clk`` and ``axi_clk``.

Not checked
-----------

The figures of the first two sections rest on placement estimates of one
netlist and were not repeated after routing. All timing that touches the
macros is an estimate, because their views are typical only.
