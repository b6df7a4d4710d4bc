Static drop fed at the M8 crossings
===================================

The whole sign-off (``signoff_pass.rst``) read 0.80% of static drop with
each supply fed over its 22 M7 strap pins along their whole length. In the
SoC the supply reaches the straps only where the M8 stripes cross them. The
grid of M8 stripes that the block assumes is given in the integration notes
(supply from the SoC's grid): 1.6 um wide, a VDD and a VSS stripe in every
21.6 um, 242 crossings of each net. ``flow/power_sources.py`` wrote these
crossings as ``[power] sources`` into ``signoff/dpd.toml``, and power and
drop were run again with ``--only power,ir``.

Every run read the same routed layout, ``build/flow/9_route.def`` of the
last ``make flow-final``, whose hash equals that of the DEF read by the last
whole sign-off run in ``build/signoff/dpd``. Each ran on the working tree on
top of the commit named.

==========================  ======================================================  ========
run (``--out``)             feed                                                    commit
==========================  ======================================================  ========
``build/ir/strap_feed``     22 M7 strap pins of each net, whole length              2bbc294
``build/ir/crossing``       242 crossings of each net, grid of the integration      1dd7de0
                            notes
``build/ir/crossing_43um``  132 crossings of each net, every second stripe pair     1dd7de0
                            left out (43.2 um), from a scratch copy of the
                            configuration and settings under ``build/ir/coarse``
==========================  ======================================================  ========

Lines of ``build/ir/crossing``, with the items of its ``report.json``::

    PASS  power        4 of 4 items passed, 307 s
    PASS  ir           2 of 2 items passed, 864 s
          note: static, with ideal supplies: VDD at the 242 points of power.sources; VSS at the 242 points of power.sources
    drop/VDD   1.0021 % (at most 3), 7.01 mV at clkbuf_leaf_1_clk (197.802, 123.93)
    drop/VSS   0.91714 % (at most 3), 6.42 mV at clkbuf_leaf_1_clk (197.802, 123.66)

Results
-------

At the workload's 129.4 mW (TT, 0.7 V), the limit of 3% is 21.0 mV.

=====  ==========================  ===================  ===================  ====================
net    figure                      strap feed           M8 crossings         crossings, 43.2 um
=====  ==========================  ===================  ===================  ====================
VDD    worst drop                  0.77%, 5.40 mV       1.00%, 7.01 mV       1.53%, 10.73 mV
VDD    worst location (um)         (197.802, 123.93)    (197.802, 123.93)    (197.802, 123.93)
VDD    average drop                0.46 mV              1.14 mV              2.92 mV
VSS    worst drop                  0.80%, 5.62 mV       0.92%, 6.42 mV       1.47%, 10.30 mV
VSS    worst location (um)         (197.802, 123.66)    (197.802, 123.66)    (197.802, 123.66)
VSS    average drop                0.45 mV              0.95 mV              2.44 mV
=====  ==========================  ===================  ===================  ====================

Both nets pass with the supply fed at the crossings, and VDD leaves
14.0 mV (2.0 points) to the limit. The grid is therefore kept as it is, and
no layout was rebuilt, so routing (0 router violations) and timing at route
(setup +32.1 ps at SS, hold +9.3 ps at FF) are those of the routed layout.
With only every second stripe pair the block still reads 1.53%.

The worst cell is the same in every run: ``clkbuf_leaf_1_clk``, a
``BUFx12`` leaf of the ``clk`` tree drawing 20 uW, in the channel west of
the transient macros. 5.4 of its 7.0 mV are there already when the straps
are fed whole, so most of the drop lies in the M1 and M2 rails and the M5
and M6 straps around that buffer rather than along M7. Feeding at the
crossings adds 1.6 mV on VDD and 0.8 mV on VSS.

.. image:: ir_drop_crossing.png

The map (``flow/ir_map.py``, ``make power-map IR_RUN=build/ir/crossing``)
shows VDD on the left and VSS on the right, on one colour scale from 0 mV
(dark blue) to 8 mV (red) with a tick every 1 mV. White dots are the
crossings, thin light lines outline the macros, and the magenta square marks
the worst cell. The drop forms bands midway between the stripe pairs, and is
highest in the tap channels between the macro columns, where most of the
logic sits.

The most current through one crossing is 1.93 mA on VDD and 2.11 mA on VSS,
taken from ``ir/NET.current.csv``. The 147 V7 cuts of a crossing (8.2 ohm
each) then drop at most 0.12 mV. Sign-off holds the M7 side of the cuts at
the supply, so this drop is left to the SoC's share.

The power and the drop are estimates. 99.6 mW of the 129.4 mW is the SRAM
macros, and their power is the configured ``macro_mw`` (2.5 mW for each
256x64 and 4 mW for each 2048x39), not a measured view. The activity comes
from a run without cell delays, so glitch power is left out. Dynamic drop,
current density (the ASAP7 LEF gives no limit), the SoC's own drop and
placements of the block other than ``R0`` and ``MY`` were not analysed.
