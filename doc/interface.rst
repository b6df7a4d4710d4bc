Miramichi-DPD interface
=======================

This document gives what is seen at the ports and registers of ``dpd``. The
function behind them is described in ``doc/specification.rst``.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF
unless the table says otherwise. Budgets count from the mean clock arrival at
the port registers, and are the delay outside the block.

===================  =====  ====  =========  ==========  =======================
port                 width  dir   edge       clock       budget
===================  =====  ====  =========  ==========  =======================
``cfr_valid``        1      in    west       clk         350 ps
``cfr_i``            16     in    west       clk         350 ps
``cfr_q``            16     in    west       clk         350 ps
``thru_in``          256    in    west       clk         400 ps
``thru_out``         256    out   east       clk         400 ps
``dac_valid``        1      out   east       clk         450 ps
``dac_i``            16     out   east       clk         450 ps
``dac_q``            16     out   east       clk         450 ps
``rail_cmd``         2      out   east       clk         490 ps, 10 fF
``fb_valid``         1      in    south      clk         400 ps
``fb_i``             16     in    south      clk         400 ps
``fb_q``             16     in    south      clk         400 ps
``s_axi_*``          (1)    both  north      axi_clk     800 ps
``clk``              1      in    north      
``axi_clk``          1      in    north
``rst_n``            1      in    north      clk         50% of the period
``axi_rst_n``        1      in    north      axi_clk     50% of the period
``scan_en``          1      in    south      clk         40% of the period
``scan_in``          16     in    south      (2)         40% of the period
``scan_out``         16     out   south      (2)         40% of the period
===================  =====  ====  =========  ==========  =======================

(1) ``s_axi_awaddr[17:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[17:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
``s_axi_rready``. The protection signals are not ports, because every access
is treated alike.

(2) Chains 0 to 14 are on ``clk`` and chain 15 on ``axi_clk``. ``scan_out`` is
low in the RTL, and the chains are stitched in the layout.

``thru_in[k]`` and ``thru_out[k]`` lie at the same height on opposite edges.

Samples
-------

A sample is presented on ``cfr_i`` and ``cfr_q`` with ``cfr_valid`` high, in
any slot, with no backpressure. The predistorted sample appears on ``dac_i``
and ``dac_q`` with ``dac_valid`` high exactly 45 ``clk`` cycles after the cycle
in which it was presented. Empty slots appear as empty slots, with ``dac_i``
and ``dac_q`` zero. ``rail_cmd`` gives the rail of the sample that appears on
the DAC port ``LEAD`` cycles later, and is 3 during core reset and until the
first decision arrives. ``fb_valid``, ``fb_i`` and ``fb_q`` are read only by
the feedback capture.

Address map
-----------

Addresses are byte addresses of 32-bit words. Address bits 1:0 are ignored.

=====================  ======================  ==============================
range                  contents                word address
=====================  ======================  ==============================
0x00000 to 0x0001F     registers               below
0x08000 to 0x087FF     transient shadow table  0x08000 + 8·a + 4·h
0x10000 to 0x14FFF     tap k shadow bank       0x10000 + 0x1000·k + 0x400·r
                                               + 4·bin
0x20000 to 0x23FFF     TX capture memory       0x20000 + 8·e + 4·h
0x30000 to 0x33FFF     feedback capture        0x30000 + 8·e + 4·h
=====================  ======================  ==============================

In the transient table, a is the 8-bit address {from rail, to rail, index}
and h selects the gain (0) or the offset (1). In ``dpd_eco`` the early word of
the switch from rail f to rail t lies at a = {f, f, 2'b00, t}, which is byte
address 0x08000 + 0x280·f + 8·t + 4·h. In a tap bank, r is the rail.
Taps k of ``NUM_TAPS`` and above are unmapped. In a capture memory, e is the
entry (0 to 2,047) and h selects bits 31:0 (0) or bits 38:32 in bits 6:0 of
the word (1). For the transmit capture the upper word holds the rail in bits
1:0, the switch flag in bit 2 and the early mark in bit 3 (level 2 and
above). Every other address is unmapped.

Registers
---------

Unused bits read as 0 and ignore writes. Every register is reset by
``rst_n``. The level field of ``ID`` tells firmware which function it faces.

====================  ============  ==========================================
level                 ``ID``        function
====================  ============  ==========================================
``dpd``, ``dpd_eco``  0x44500105    level 1, no early mark
``dpd_metal``         0x44500205    level 2, early mark in the transmit
                                    capture
``dpd_1g25``          0x44500205    as ``dpd_metal``
``dpd_3tap``          0x44500203    as ``dpd_metal``, three taps
``dpd_4tap``          0x44500204    as ``dpd_metal``, four taps
``dpd_4tap_metal``    0x44500304    level 3, as ``dpd_4tap`` with ``CLIP``
====================  ============  ==========================================

Firmware cannot tell the speed grade from ``dpd_metal`` by ``ID``, only by
the clock they run at.

=========  =============  ======  ===========  ===================================
offset     register       access  reset        fields
=========  =============  ======  ===========  ===================================
0x00       ``ID``         R       0x4450LLNN   0x4450 31:16, level LL 15:8,
                                               ``NUM_TAPS`` NN 7:0
0x04       ``RAIL_CFG``   RW      0x00002008   ``LEAD`` 3:0, ``MIN_DWELL`` 15:8
0x08       ``RAIL_UP``    RW      0x00C09060   UP[0] 7:0, UP[1] 15:8, UP[2] 23:16
0x0C       ``RAIL_DOWN``  RW      0x00B08050   DN[1] 7:0, DN[2] 15:8, DN[3] 23:16
0x10       ``FRAME_LEN``  RW      0x00002000   frame length in samples, 23:0
0x14       ``SWAP``       RW      0x00000000   write 1 to bit 0 arms a swap; read:
                                               armed 0, active bank 1 (0 = A),
                                               tables in use 2
0x18       ``CAPTURE``    RW      0x00000000   write 1 to bit 0 starts a capture;
                                               write 1 to bit 2 clears ``CLIP``
                                               (level 3); read: busy 0, done 1
                                               (cleared by a start), ``CLIP`` 2
                                               (0 below level 3)
0x1C       ``FB_DELAY``   RW      0x00000000   feedback start delay in slots, 11:0
=========  =============  ======  ===========  ===================================

Writes honour ``s_axi_wstrb``: a byte whose strobe is low keeps its value. A
command bit (``SWAP`` bit 0, ``CAPTURE`` bits 0 and 2) acts only when byte 0
is strobed and the bit is 1. A configuration write takes effect from the
``clk`` cycle after the core performs it. With no other access under way,
the core performs a register access at the second ``clk`` edge after the
``axi_clk`` edge that accepts it (``s_axi_arvalid`` with ``s_axi_arready``,
or ``s_axi_awvalid`` and ``s_axi_wvalid`` with ``s_axi_awready``). A read
returns the value that the register holds just before that edge.

Values:

* ``LEAD`` below 4 acts as 4 and above 12 as 12, and reads back as written.
* ``FRAME_LEN`` of 0 acts as 2^24. A new value takes effect when the current
  frame ends.
* Thresholds may take any value and need not be ordered.

Transfers
---------

The slave handles one transfer at a time. A write is accepted when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high: ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle. A read is accepted when
``s_axi_arvalid`` is high. When a read and a write are presented in the same
cycle to an idle slave, the read is accepted first. The response is held until
``s_axi_bready`` or ``s_axi_rready``, and no new transfer is accepted before
that handshake. An idle, open slave raises the readies at the ``axi_clk``
edge that samples the valids, so a transfer is accepted at the next edge. A
table access, or a capture read while no capture runs, is answered four
``axi_clk`` cycles after its accept, and every other access two. Only a wait
for a swap, or for a table access that an ``axi_rst_n`` reset left running,
delays an answer further.

==========================================  ======  ===========================
access                                      resp    effect
==========================================  ======  ===========================
register read or write                      OKAY
write to ``ID``                             OKAY    none
table read or write                         OKAY    shadow bank; a write is a
                                                    read-modify-write of the
                                                    64-bit macro word
capture read while no capture runs          OKAY
capture read while a capture runs           SLVERR  read data 0
capture write                               SLVERR  none
unmapped address                            DECERR  none, read data 0
transfer answered during core reset         SLVERR  read data 0; see resets
==========================================  ======  ===========================

Where requests meet
-------------------

================================  =============================================
case                              outcome
================================  =============================================
firmware and datapath on a        cannot happen: firmware reaches only shadow
table macro                       macros, the datapath only active ones
swap and a table                  a table access that has started by cycle 1
read-modify-write                 of the frame's first sample completes before
                                  the first flip; one that has not waits until
                                  the last flip and then goes to the new
                                  shadow bank
write to ``SWAP`` while armed     no further effect; one swap takes place
table write while armed, before   goes to the current shadow bank, which
the wait                          becomes active at the boundary
capture start while busy          ignored
capture and a capture read        SLVERR while the capture runs
two writes to one table word      performed in order; each read-modify-write
                                  completes before the next starts
partial strobes on a table word   only the strobed bytes of the 32-bit half
                                  change
read and write in one cycle       the read is accepted first
configuration change in traffic   each stage that reads the register uses the
                                  new value from the ``clk`` cycle after the
                                  write is performed, whatever slot it then
                                  holds: the threshold compares at cycle 29,
                                  ``MIN_DWELL`` in the rail loop, ``LEAD`` at
                                  the rail command register and ``FB_DELAY``
                                  at the capture, and ``FRAME_LEN`` by its own
                                  rule on top; a rail decision uses one
                                  consistent set of thresholds
full-scale sample and a clear of  ``CLIP`` is 1 after the clear; a full-scale
``CLIP`` in one cycle             sample on the DAC port in the cycle before
                                  the clear takes effect wins over it
write of 0x5 to ``CAPTURE``       starts a capture as a write of 0x1 does,
while no capture runs             and clears ``CLIP``
clear of ``CLIP`` while a         ``CLIP`` is cleared and the capture goes
capture runs                      on; a start bit in the same write is
                                  ignored, and full-scale entries stored
                                  before the clear no longer show in
                                  ``CLIP``
================================  =============================================

Resets
------

================================  =============================================
event                             outcome
================================  =============================================
``rst_n`` low (core reset)        ``dpd_axi`` closes the port (``awready``,
                                  ``wready``, ``arready`` low) at the first
                                  ``axi_clk`` edge A that samples it low; the
                                  core's registers take their reset values
                                  at the fourth ``clk`` edge after A
transfer accepted before          a response given at A is the core's own;
core reset, not yet answered      every transfer still pending then is
                                  answered with SLVERR at the next
                                  ``axi_clk`` edge; a table write among them
                                  may or may not have been written
core reset                        pipelines, rail state (3), configuration,
                                  bank select (bank A, tables not in use),
                                  frame count, capture state; ``dac_valid``
                                  low, ``dac_i`` and ``dac_q`` zero,
                                  ``rail_cmd`` 3; memories and the
                                  pass-through bus are not affected (a
                                  capture entry whose write is under way may
                                  keep its earlier content)
end of core reset                 the sample presented at the first ``clk``
                                  edge with ``rst_n`` high is sample 0; the
                                  port opens at the first ``axi_clk`` edge
                                  with ``rst_n`` high, and a transfer
                                  accepted then is performed
core reset with ``CLIP`` set      ``CLIP`` is 0 from the edge at which the
                                  core's registers take their reset values,
                                  whatever the DAC port held before
``axi_rst_n`` low                 ``dpd_axi`` is reset, ``bvalid``, ``rvalid``
                                  and the readies low; the core keeps running
``axi_rst_n`` alone with          ``CLIP`` stays set, and full-scale samples
``CLIP`` set                      go on setting it
transfer in flight at an          no response is given; a table access still
``axi_rst_n`` reset               waiting for a swap is cancelled, one that has
                                  started completes, and a register write
                                  already performed stays
either reset, between the         pending requests and responses are
domains                           cancelled and each receiver loads its copy
                                  of the incoming toggle, so no access is
                                  performed and no response is given that was
                                  not requested, whatever number of
                                  transfers came before
================================  =============================================

``rst_n`` must be low for at least 8 ``clk`` cycles, and ``axi_rst_n`` for at
least one ``axi_clk`` edge.
