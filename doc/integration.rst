Integration notes
=================

These notes give what the SoC must provide around ``dpd`` and what it can
rely on. Ports and registers are in :doc:`interface`, and the plan in
:doc:`specification`.

Clocks
------

``clk`` (1.125 GHz) and ``axi_clk`` (562.5 MHz) must come from one source,
with ``axi_clk`` divided 2:1 and its rising edges aligned with every other
rising edge of ``clk``. The rising edges at the two clock ports must lie
within 20 ps of each other at every corner. The block's constraints add these
20 ps to the setup and hold uncertainty of every path between the two clocks,
in both directions, so the block is closed for any port skew up to that
value. The block's two trees are built to the same mean insertion delay.

In scan shift both clock ports carry the same 100 MHz shift clock.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is timed against
``clk`` and ``axi_rst_n`` against ``axi_clk``, each with half of its clock
period outside the block. ``rst_n`` must be low for at least 8 ``clk``
cycles. ``axi_rst_n`` must be low for at least one ``axi_clk`` edge. Either
may be asserted alone. The outcome of each reset alone is given in
:doc:`interface`.

Samples
-------

The CFR port has no ready signal. The block accepts a sample in every
``clk`` cycle from the first ``clk`` edge at which ``rst_n`` is high, and that
sample is sample 0 of the first frame. Each sample appears on the DAC port 45
cycles after it was presented.

Pass-through bus
----------------

``thru_in[k]`` on the west edge and ``thru_out[k]`` on the east edge lie at
the same height, so the bus of the neighbouring chains abuts straight through
the block. Its latency is 2 ``clk`` cycles.

Power
-----

The block's supply pins are its M7 straps. The SoC's M8 grid lands on them.
The block has no shapes on M8 or M9, and its signals use M1 to M7.
