Speed grade dpd_1g25
====================

The grade ``dpd_1g25`` runs ``clk`` at 800 ps and ``axi_clk`` at 1600 ps
with the function of ``dpd_metal``. It is synthesized, placed, clock-tree
built and routed afresh by the same flow (``make grade-flow``), on the outline
and columns of ``dpd`` (235.44 um square), which the floorplan takes from the
areas that the base recorded (``floorplan_sizes.tcl``). The path classes below
come from ``make grade-classes`` (``flow/path_classes.tcl`` and
``flow/path_classes.py``): the worst setup path into every endpoint at SS,
each endpoint in one class, with the worst and the 100th-worst slack. The two
classes of the tap reads (the loop rail into the twenty clock-gate enables,
and the tap macros into the operand registers) are taken from their own
startpoints, since firmware access and the rail copy reach the same
endpoints by worse paths. Port paths count from the mean clock arrival at
the port registers as the constraints state, after the tree; at placement
the clocks are ideal. Scan hops are the ``SI`` pins of the chains.

First layout, before any change
-------------------------------

The grade was first laid out from the RTL of ``dpd_metal`` unchanged, with
the flow exactly as it stands for the released levels (commit a3095ff).
Synthesis at 800 ps gave 37,178 cells with 5.2% SLVT and estimated the clock
missed by 8 ps. The placed layout (54.0% of the core) read -47.1 ps and a
total of -243.2 ps on estimated wires, before any timing repair. The clock
stage then repaired it to +11.6 ps, global routing read +8.4 ps, and the
routed layout, on extracted wires, -2.8 ps at SS (total -4.8 ps) and +8.7 ps
of hold at FF, with no overflow and no rule violation. SLVT was 5.0% of
46,466 cells.

.. list-table:: Path classes of the first layout, setup at SS (ps)
   :header-rows: 1

   * - class
     - endpoints
     - placed, worst
     - placed, 100th
     - routed, worst
     - routed, 100th
     - cause of the worst path

   * - transient multiply-add
     - 903
     - 15.8
     - 81.3
     - -2.8
     - 33.1
     - 36 x 16 multiply of a table gain into the carry-save products at 41 (placed: the 53-bit add into the rounding register at 43)
   * - complex multiply
     - 1220
     - 55.6
     - 106.8
     - 12.4
     - 46.9
     - 16 x 16 multiply of the operands into the carry-save products at 33
   * - envelope
     - 203
     - -47.1
     - 177.0
     - 16.0
     - 183.0
     - first squaring stage of the envelope
   * - look-ahead, other
     - 1298
     - 67.1
     - 348.6
     - 19.6
     - 346.5
     - maximum of a group of four bins at 28
   * - tap sum
     - 214
     - 71.2
     - 213.4
     - 26.5
     - 196.4
     - 36-bit add of the tap sum at 37
   * - tap product add
     - 330
     - -4.2
     - 131.5
     - 27.6
     - 119.3
     - 33-bit add of the tap product at 35
   * - port: rst_n
     - 4
     - 140.8
     - -
     - 39.1
     - -
     - 50% of the period into the AXI unit's reset logic, with the 45 ps between the clocks
   * - register unit
     - 405
     - 9.6
     - 208.5
     - 74.9
     - 173.1
     - firmware read word into the register unit's table word
   * - rail select into the operand registers
     - 320
     - 115.1
     - 170.3
     - 82.6
     - 167.5
     - rail copy at 31 through the macro and half select
   * - port: rail command out
     - 2
     - 90.7
     - -
     - 90.4
     - -
     - register to pin, 285 ps net
   * - port: DAC samples out
     - 33
     - 122.1
     - -
     - 96.5
     - -
     - register to pin, 325 ps net
   * - taps, other
     - 1940
     - 2.6
     - 177.0
     - 98.3
     - 182.8
     - firmware table access into the macro inputs
   * - tap clock-gate enables
     - 20
     - 94.3
     - -
     - 99.4
     - -
     - the worst path into the twenty gate enables, from the loop rail or from firmware
   * - loop rail into the tap clock-gate enables
     - 20
     - 287.2
     - -
     - 99.4
     - -
     - loop rail register to the gate of the farthest tap
   * - capture
     - 268
     - 146.5
     - 429.1
     - 101.6
     - 357.8
     - firmware read of a capture memory
   * - transient, other
     - 572
     - 173.9
     - 409.4
     - 103.3
     - 364.2
     - rail history into the correction bit at 38
   * - port: pass-through in
     - 256
     - 330.0
     - 330.2
     - 125.8
     - 160.8
     - pin to the first stage, 375 ps net
   * - port: feedback in
     - 33
     - 176.6
     - -
     - 133.7
     - -
     - pins to the feedback port registers, 375 ps net
   * - predistorter, other
     - 189
     - 131.9
     - 291.6
     - 145.7
     - 265.0
     - core reset into the tap delay line
   * - hysteresis loop
     - 10
     - 103.7
     - -
     - 149.8
     - -
     - one-cycle rail and dwell loop
   * - pass-through hop
     - 256
     - 56.2
     - 185.3
     - 158.4
     - 306.5
     - first stage to second stage across the die
   * - look-ahead ring read
     - 32
     - 193.0
     - -
     - 170.5
     - -
     - one-hot select through the 27-word AND-OR
   * - AXI unit
     - 41
     - 292.6
     - -
     - 174.6
     - -
     - response toggle into the AXI read data
   * - port: CFR samples in
     - 33
     - 113.0
     - -
     - 188.9
     - -
     - pins to the CFR input registers, 425 ps net
   * - tap macros into the operand registers
     - 320
     - 215.4
     - 272.5
     - 203.2
     - 270.6
     - macro clock-to-output (derated typical view) through the selects
   * - port: pass-through out
     - 256
     - 258.9
     - 271.2
     - 209.6
     - 222.2
     - second stage to the pin, 375 ps net
   * - port: scan in
     - 16
     - 401.8
     - -
     - 234.2
     - -
     - 40% of the period, 455 ps net
   * - port: scan out
     - 16
     - 279.4
     - -
     - 240.5
     - -
     - 40% of the period, 455 ps net
   * - tap combine
     - 650
     - 346.9
     - 448.6
     - 333.2
     - 435.4
     - carry-save combine of the four products
   * - port: AXI in
     - 63
     - 420.2
     - -
     - 364.1
     - -
     - 800 ps of 1600, 775 ps net
   * - scan hops
     - 8428
     - 369.2
     - 595.6
     - 443.3
     - 566.1
     - flop to the next SI of its chain
   * - port: AXI out
     - 41
     - 524.9
     - -
     - 480.3
     - -
     - 800 ps of 1600, 775 ps net
   * - port: axi_rst_n
     - 1
     - 572.5
     - -
     - 492.9
     - -
     - 50% of 1600
   * - tap sample operands
     - 800
     - 538.3
     - 604.0
     - 532.2
     - 580.9
     - tap delay line into the sample delay registers

The first layout closed every class but the transient multiply-add (-2.8 ps
into the products at 41), with the worst paths all in the multiply and add
stages, which synthesis had sized for the period. No class needed an RTL
change: placement missed only before timing repair, and the classes behind
the transient stage were within a few picoseconds after routing. Its power
over the steady window was 118.76 mW (``runs/power_recovery.rst``), 3.76 mW
over the goal, so the grade's changes are power changes.

Port groups
-----------

Row G2 of ``doc/design_review.rst`` is covered by the routed port paths. The
slack below is what is left of the net time of each group (the
specification's table of net port times) after the path inside the block,
counted from the mean clock arrival at the port registers.

===============================  ============  ================  ================
port group                       net time      first layout      final layout
===============================  ============  ================  ================
CFR samples in                   425 ps        +188.9 ps         +185.9 ps
feedback in                      375 ps        +133.7 ps         +102.6 ps
pass-through in                  375 ps        +125.8 ps         +154.3 ps
pass-through out                 375 ps        +209.6 ps         +197.0 ps
DAC samples out                  325 ps        +96.5 ps          +93.1 ps
rail command out (10 fF)         285 ps        +90.4 ps          +82.2 ps
AXI in                           775 ps        +364.1 ps         +396.0 ps
AXI out                          775 ps        +480.3 ps         +484.9 ps
``rst_n``                        375, 355 ps   +39.1 ps          +30.7 ps
``axi_rst_n``                    775 ps        +492.9 ps         +402.5 ps
scan in                          455 ps        +234.2 ps         +210.3 ps
scan out                         455 ps        +240.5 ps         +247.3 ps
===============================  ============  ================  ================

``rst_n`` is the thinnest. Its worst path enters the AXI unit on ``axi_clk``
with the 45 ps between the clocks, through the unit's reset logic.

Closure by physical means
-------------------------

The flow closed the grade with the means it has for the released levels, at
the grade's period and with the same settings:

* SLVT where a path needs it. Synthesis maps a cell to SLVT only on a path
  that misses without it, and timing repair at the clock stage and on the
  global routes swaps threshold voltages before it sizes. The final layout
  has 3,365 SLVT cells, 7.3% of 45,872 (``make check-slvt-share``), against
  at most 28%. By unit they lie in the transient unit (1,263), the five
  taps (236 to 316 each), the envelope (291), the look-ahead (162) and the rest
  (113 or fewer each). They leak 0.031 mW at TT and draw 1.62 mW in all
  (``make power-breakdown`` with ``--slvt``).
* Sizing and buffering by the repair of the clock and route stages.
* The decision loop and its fan-out stay where the flow places them. The
  loop itself closed at +71.7 ps and the loop rail into the twenty tap
  clock-gate enables at +136.9 ps routed, so no placement constraint was
  added.
* The clock trees are built as for the released levels. On the final layout
  the ``clk`` port registers lie at most 19.7 ps from the mean at SS and 14.9
  ps at FF, against 40 ps, and the two tree means 7.7 ps apart at SS
  (``make check-clock-tree`` with the grade's constraints). The farthest is a
  ring word at the head of scan chain 1 (``runs/clock_tree_ports.rst``).

Final layout
------------

The final layout carries the grade's patch set (``grade/power.patch`` and
``grade/tap_reads.patch``), which changes no stage of the pipeline and was
reviewed before the RTL (rows S1 to S6 and T1 to T5). Synthesis gave 36,838
cells (6.5% SLVT, 8,175 flops against 8,410), placement -25.6 ps and a total
of -83.6 ps before repair, the clock stage -1.2 ps, global routing -0.3 ps
and +15.9 ps once repaired, and the routed layout +15.0 ps at SS and +8.6 ps
of hold at FF on the flow's extraction, with no overflow, no router or rule
violation, 54.5% of the core used and 45,872 cells.

.. list-table:: Path classes of the final layout, setup at SS (ps)
   :header-rows: 1

   * - class
     - endpoints
     - placed, worst
     - placed, 100th
     - routed, worst
     - routed, 100th
     - cause of the worst path
   * - transient multiply-add
     - 999
     - -1.1
     - 85.0
     - 15.0
     - 53.9
     - 36 x 16 multiply of a table gain into the carry-save products at 41 (placed: the 53-bit add into the rounding register at 43)
   * - envelope
     - 203
     - -25.6
     - 186.7
     - 18.7
     - 181.4
     - first squaring stage of the envelope
   * - complex multiply
     - 1220
     - 60.4
     - 111.9
     - 24.8
     - 61.9
     - 16 x 16 multiply of the operands into the carry-save products at 33
   * - port: rst_n
     - 4
     - 152.0
     - -
     - 30.7
     - -
     - 50% of the period into the AXI unit's reset logic, with the 45 ps between the clocks
   * - tap product add
     - 330
     - -6.4
     - 144.2
     - 45.2
     - 143.5
     - 33-bit add of the tap product at 35
   * - transient, other
     - 578
     - 188.4
     - 398.9
     - 56.8
     - 348.0
     - rail history into the correction bit at 38
   * - hysteresis loop
     - 10
     - 119.3
     - -
     - 71.7
     - -
     - one-cycle rail and dwell loop
   * - look-ahead, other
     - 1298
     - 40.6
     - 383.1
     - 73.9
     - 348.5
     - maximum of a group of four bins at 28
   * - rail select into the operand registers
     - 320
     - -1.0
     - 75.7
     - 76.8
     - 164.5
     - rail copy at 31 through the macro and half select
   * - tap sum
     - 214
     - 87.6
     - 214.3
     - 77.6
     - 185.0
     - 36-bit add of the tap sum at 37
   * - register unit
     - 405
     - 27.9
     - 229.9
     - 79.7
     - 171.0
     - firmware read word into the register unit's table word
   * - port: rail command out
     - 2
     - 116.1
     - -
     - 82.2
     - -
     - register to pin, 285 ps net
   * - taps, other
     - 1990
     - 69.8
     - 171.1
     - 82.7
     - 169.2
     - firmware table access into the macro inputs
   * - port: DAC samples out
     - 33
     - 137.0
     - -
     - 93.1
     - -
     - register to pin, 325 ps net
   * - tap clock-gate enables
     - 20
     - 134.9
     - -
     - 93.9
     - -
     - the worst path into the twenty gate enables, from the loop rail or from firmware
   * - capture
     - 268
     - 17.7
     - 446.6
     - 98.9
     - 336.5
     - firmware read of a capture memory
   * - port: feedback in
     - 33
     - 187.0
     - -
     - 102.6
     - -
     - pins to the feedback port registers, 375 ps net
   * - loop rail into the tap clock-gate enables
     - 20
     - 314.2
     - -
     - 136.9
     - -
     - loop rail register to the gate of the farthest tap
   * - look-ahead ring read
     - 32
     - 181.1
     - -
     - 138.5
     - -
     - one-hot select through the 27-word AND-OR
   * - port: pass-through in
     - 256
     - 329.7
     - 330.2
     - 154.3
     - 170.6
     - pin to the first stage, 375 ps net
   * - pass-through hop
     - 256
     - 56.6
     - 193.3
     - 156.7
     - 347.6
     - first stage to second stage across the die
   * - predistorter, other
     - 285
     - 243.0
     - 356.2
     - 185.4
     - 294.1
     - core reset into the tap delay line
   * - port: CFR samples in
     - 33
     - 172.2
     - -
     - 185.9
     - -
     - pins to the CFR input registers, 425 ps net
   * - port: pass-through out
     - 256
     - 260.6
     - 270.5
     - 197.0
     - 222.7
     - second stage to the pin, 375 ps net
   * - port: scan in
     - 16
     - 392.0
     - -
     - 210.3
     - -
     - 40% of the period, 455 ps net
   * - port: scan out
     - 16
     - 293.0
     - -
     - 247.3
     - -
     - 40% of the period, 455 ps net
   * - AXI unit
     - 41
     - 396.0
     - -
     - 257.7
     - -
     - response toggle into the AXI read data
   * - tap macros into the operand registers
     - 320
     - 248.8
     - 296.9
     - 258.3
     - 292.1
     - macro clock-to-output (derated typical view) through the selects
   * - tap combine
     - 650
     - 383.9
     - 450.6
     - 391.4
     - 439.6
     - carry-save combine of the four products
   * - port: AXI in
     - 62
     - 427.7
     - -
     - 396.0
     - -
     - 800 ps of 1600, 775 ps net
   * - port: axi_rst_n
     - 2
     - 548.1
     - -
     - 402.5
     - -
     - 50% of 1600
   * - scan hops
     - 8193
     - 425.1
     - 598.9
     - 446.6
     - 573.7
     - flop to the next SI of its chain
   * - tap sample operands
     - 320
     - 523.1
     - 598.1
     - 474.5
     - 582.5
     - tap delay line into the sample delay registers
   * - port: AXI out
     - 41
     - 524.2
     - -
     - 484.9
     - -
     - 800 ps of 1600, 775 ps net

Between the two layouts the transient multiply-add went from -2.8 to +15.0
ps and the loop rail into the gate enables, which the tap read skip gives one
more AND input, from +99.4 to +136.9 ps. The two layouts differ in placement
throughout, so neither figure is the effect of one change.

Sign-off of the final layout
----------------------------

``signoff run signoff/dpd_1g25.toml --record`` on the final layout gave
SIGNOFF PASS (29 checks, 25 minutes), with the figures that
``runs/signoff.csv`` holds:

==================================  ==============================================
item                                result
==================================  ==============================================
setup, ``func``, SS / TT / FF       +23.0 / +132.9 / +190.6 ps, each ``rst_n`` into
                                    ``u_axi.write_ready``
outputs, setup at SS                +107.6 ps, ``rail_cmd[1]``
hold, ``func``, SS / TT / FF        +27.5 / +16.2 / +7.9 ps, each a scan hop
scan shift, setup at SS             +4,975.5 ps, ``scan_en`` into a macro enable
port registers off the mean, SS     ``clk`` 19.4 ps of 40, ``axi_clk`` 0.5 ps of 80
power over the steady window        109.30 mW (estimate)
static drop                         VDD 0.79% (5.54 mV), VSS 0.88% (estimate)
frozen against ``dpd_metal``        ports, pins, pin order, outline: 0 changes
mutants, all and control            29 of 30 and 18 of 20 caught; 2 and 1 more
                                    proved equivalent, 1 control set aside by rule
rtl                                 40 of 26,667 points on random cycles
==================================  ==============================================

The sign-off's worst setup path is a port path: ``rst_n`` enters with an
input delay of half the period (400 ps) and reaches the AXI unit's
``write_ready`` register on ``axi_clk``, with the 45 ps between the two
clocks. The flow's own class table read it at +30.7 ps.

Three mutants survive. Mutants 6 (all) and 90 (control) start the reset loop
of the predistorter's bin line and of its sample line at index 0 in place
of 1. Both lines are declared from index 1, so the extra write names no
register, and no test can see it; the sign-off command did not prove them
equivalent either, so they stay listed as survivors. Mutant 110 (control)
inverts the load condition of the transient unit's firmware bank copy, the
survivor of the other levels (108 there), which no port can see. The bench is
locked for this release, so none of them has a new test. A later read
of the mutated netlist showed that mutants 6 and 90 do not start a reset
loop at index 0. Each lets one element of a tap delay line shift during core
reset in place of clearing it (``runs/bench_1_4.rst``).

What failed or went unchecked
-----------------------------

The first build of the grade's views and equivalence run fell back on the
netlist and constraints of ``dpd``: their makes named the grade's layout
folder but not its netlist, constraints and synthesis folder, so the views
make rebuilt the grade's layout from the netlist of ``dpd`` (bit for bit the
database of ``dpd``) and the equivalence run synthesized the grade's RTL at
888.9 ps. The equivalence run failed on it (``NOT-EQUIVALENT``, first at
``s_axi_rdata[8]``), which showed the fault. Commit 6bca7e1 names every
folder, file and constraint of the grade in each of its makes, and the
rebuilt layout is bit for bit the one measured before (``9_route.def``
34e2edafa80a).

The path classes are taken from the flow's own extraction at SS and are
estimates where a path starts at a macro. Hold is judged by the sign-off run,
not by class.
