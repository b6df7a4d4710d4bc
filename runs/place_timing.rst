Placed timing and the RTL changes for it
========================================

The first placement of the five-tap netlist (8,584 flops) missed the
888.889-ps clock at SS by 58.2 ps, with a TNS of -195.0 ps. Timing was read
in ``func`` with the scan flops, the clock gates, 5% derates and 25 ps of
setup uncertainty (45 ps between ``clk`` and ``axi_clk``), on estimated
wires with ideal clocks. The router's breakdown of each failing register
(``build/flow/reports/failing_paths_place.tsv``) gave four kinds of path:

=====================================  ==========  =====  =======  ====  ========
endpoint                               slack (ps)  logic  buffers  wire  distance
                                                   (ps)   (ps)     (ps)  (um)
=====================================  ==========  =====  =======  ====  ========
``u_regs.tbl_tap_sel``                 -58.2       291    265      226   244
``u_transient.iq_part[0]``             -24.0       515    182      83    32
``g_tap[4].u_tap.qi_low``              -23.2       541    224      34    24
``u_predistorter.ps_i``                -7.4        673    0        100   71
=====================================  ==========  =====  =======  ====  ========

The first path started at the request payload held on the AXI side, in the
north band, and was decoded in one ``clk`` cycle into the table-port
registers, which the placer had pulled towards the taps across the die. The
AXI slave now decodes the address on ``axi_clk`` and holds the result with
the payload, and the register unit copies the payload when it takes a
request and acts a cycle later. Only the AXI response latency changes.

The other three were stages whose logic was built as carry chains that
nearly filled the period, with large fan-outs of one operand register. The
products and the tap sum now stop at carry-save form, so each stage holds at
most one carry chain, and each product has its own copy of its operand
registers. The transient stage selects the table word per product copy.
The cycle table is unchanged.

==============================  ========  ========  ===============
run                             WNS (ps)  TNS (ps)  failing endpoints
==============================  ========  ========  ===============
before, 8,584 flops             -58.2     -195.0    10
after, 9,286 flops              -8.6      -8.6      1
==============================  ========  ========  ===============

The one endpoint left after the change is the 33-bit carry chain of a tap
product at cycle 35 (``g_tap[3].u_tap.product_q[15]``, 718 ps of logic,
59 ps of wire). It is within the placement target of -44 ps (5% of the
period) and is closed by the timing repair behind the clock tree: setup is
+11.9 ps after the clock stage and +74.5 ps after routing (see
``clock_tree.rst``). Placement moves WNS by 20 to 30 ps between netlists of
the same RTL, so a single run of the old RTL also read -22.7 ps.

Not checked here: hold, which is not meaningful with ideal clocks, and the
``shift`` mode, which is timed after the clock tree.
