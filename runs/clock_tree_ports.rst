Port registers of the clock tree check
======================================

On the routed layout of ``dpd_metal`` the clock tree check counts 642 port
registers of ``clk`` and names ``u_lookahead.g_ring[15].value[13]`` as the one
farthest from the mean at SS. That flop is a word of the look-ahead's sample
ring, and its ``D`` input comes from the CFR input register, not from a port.
This run finds out why the check's search takes it in, and whether it should.

Cause
-----

The flop is the first of scan chain 1. The scan stage stitches the chains by
location, and chain 1 starts in the ring, so ``scan_in[1]`` reaches the
flop's ``SI`` pin through the input buffer and three hold buffers. Its pins in
``build/metal/flow/11_metal.odb``:

=======  ========================  ==============================================
pin      net                       driver and loads
=======  ========================  ==============================================
``CLK``  ``clknet_0__09952_``      ``clkbuf_0__09952_`` behind the ring word's
                                   gate ``u_lookahead.g_ring[15].u_gate.u_icg``
``D``    ``net277``                ``rebuffer277``, from the CFR input register
``SI``   ``net9030``               ``hold9172`` < ``hold7528`` < ``hold7527``
                                   < ``input5029`` < ``scan_in[1]``
``SE``   ``scan_en_tree_net_0_9``  ``scan_en_tree_0_9``
``QN``   ``_02894_``               ``_51352_`` (ring read) and ``hold8781``
                                   (toward the next ``SI`` of the chain)
=======  ========================  ==============================================

The router's timer has no ``all_fanout`` or ``all_fanin``, so the check takes
its ``get_fanout`` and ``get_fanin`` branch. The same search, repeated port by
port on this database, reaches the flop from ``scan_in[1]`` alone, at
``SI``, and no output port is reached from it. ``scan_en`` reaches no
endpoint, because case analysis holds it at 0 and the search follows only the
arcs that the timer uses. With ``-trace_arcs all`` it would reach 8,511 ``SE``
pins and the chip and write enables of the 24 SRAM macros, and every flop
would then be a port register. The search therefore does not
ignore case analysis.

The path is timed in the functional mode, because the Liberty of
``SDFHx1_ASAP7_75t_L`` has a setup check on ``SI`` without a condition
(SS, the check's extracted parasitics)::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_lookahead.g_ring[15].value[13]$_DFF_P_
        355.6  648.9 v input external delay
         45.2  695.0 v input5029/Y (BUFx2_ASAP7_75t_R)
         41.1  821.5 v hold9172/Y (BUFx4_ASAP7_75t_R)
               821.5   data arrival time
         23.7 1114.3 ^ u_lookahead.g_ring[15].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         33.3 1147.7 ^ clkbuf_0__09952_/Y (BUFx12_ASAP7_75t_L)
              1114.7   data required time
               293.2   slack (MET)

Conclusion
----------

The search is right, and the check is unchanged apart from a comment that
gives the reason. The interface gives ``scan_in`` and ``scan_out`` a budget of
40% of the period, counted from the mean clock arrival at the port
registers, and the constraints of both modes set it. In ``func``,
``dpd_func.sdc`` sets it on ``scan_in[1]`` against ``clk``. The flop that
captures ``scan_in[1]`` is therefore the port register of that port, whatever
its ``D`` input is. A capture clock earlier than the mean would take the
difference out of the 60% of the period left inside the block, as it would
for any other port.

The flop is named because it is the farthest. Its clock passes the ring
word's clock gate and a ``BUFx12_ASAP7_75t_L`` of its own, and arrives at
283.5 ps against the ``clk`` mean of 274.3 ps, 9.2 ps late against a bound of
44.4 ps.

Port registers by port group, SS:

==========================  ========  ===========
group                       ``clk``   ``axi_clk``
==========================  ========  ===========
``cfr_*``                   33        0
``fb_*``                    33        0
``thru_in``                 256       0
``thru_out``                256       0
``dac_*``                   33        0
``rail_cmd``                2         0
``s_axi_*`` inputs          0         68
``s_axi_*`` outputs         0         40
``rst_n``                   1         3
``axi_rst_n``               0         44
``scan_en``                 0         0
``scan_in``                 15        1
``scan_out``                15        1
all groups                  642       107
through scan ports alone    28        0
==========================  ========  ===========

The 28 registers of ``clk`` that are port registers through scan ports alone
are the first flops of chains 0 to 14 (one of them the spare flop
``spare_south_3_sdfhx1_0``, at the head of chain 13) and 13 of their last
flops. The last flops of chains 0 and 14 (``u_passthru.thru_stage[0]`` and
``u_passthru.thru_out[1]``) are pass-through port registers in any case, and
both ends of chain 15 are AXI port registers.

==================================  ==============================  ==============================
SS, ``clk``                         all ports, as the check counts  functional ports alone
==================================  ==============================  ==============================
port registers                      642                             614
farthest from the mean              9.2 ps (``g_ring[15]``)         8.3 ps (``thru_stage[45]``)
bound                               44.4 ps                         44.4 ps
==================================  ==============================  ==============================

Runs
----

The check was run on the routed database with the parasitics extracted by
the check itself and passed at both corners::

    make check-clock-tree CHECK_TREE_ODB=build/metal/flow/11_metal.odb \
      CHECKS_DIR=build/checks/metal RESULTS_DIR=build/metal/flow

    clk          642 port registers, the farthest 9.2 ps from the mean (u_lookahead.g_ring[15].value[13]$_DFF_P_), bound 44.4 ps
    axi_clk      107 port registers, the farthest 0.7 ps from the mean (u_axi.s_axi_rdata[26]$_SDFFE_PP0P_), bound 88.9 ps
    PASS clock_tree: trees built, port registers near their means, the means together

At FF the farthest ``clk`` port register is ``u_transient.dac_i[3]``, also
9.2 ps from the mean. The bad case (``make check-clock-tree-bad``) still fails on the planted fault, with
``u_transient.dac_valid`` 134.2 ps from the mean. The pin, net and per-group
figures above come from a separate script in the router's timer on the same
database and parasitics, which is not kept in the repository.

Not checked
-----------

The check reads the functional constraints only. In ``shift`` mode
``scan_en`` is free and reaches every ``SE`` pin, so every scan flop is a
port register of ``scan_en`` there. By the same rule the bound in ``shift``
is 500 ps, and the whole ``clk`` tree spreads over 22.7 ps at SS. There
``scan_en`` also reaches the enables of the macros, whose clock pins the check
leaves out of the port registers. They lie between 265.6 and 284.2 ps at SS,
and their timing is an estimate, because their views are typical only.
