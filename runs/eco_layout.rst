ECO of the transient correction on the routed layout
=====================================================

The ECO level ``dpd_eco`` was made by the ECO stage (``make eco-flow``) on
the routed database of ``dpd``. That database was rebuilt by make from
commit 1dd7de0 and came out byte for byte as before (sha256 of
``9_route.odb`` c485c5e5...). The new logic came from the synthesis of the
patched copy with ``eco/transient.patch``, 37,887 cells against the 37,964
of the frozen synthesis. The stage took 14.4 s on 8 threads, and the whole
target with both timing reports, the GDS and the picture about one minute.
The stage files are those of the commit that adds this record.

Changed logic
-------------

The comparison of the new netlist with the database over 256 random
patterns found 7 of 11,382 endpoints changed, all in ``u_transient``:

====================================  =================================================
register                              change
====================================  =================================================
``address[0]`` to ``address[3]``      the early word takes index 0 and the to rail
``address[6]``, ``address[7]``        the early word takes the sample rail as from rail
``correct_38``                        a correction is also asserted for an early sample
====================================  =================================================

``address[5:4]`` holds the sample rail in both cases and did not change. No
register was added or removed, so the table address is still registered at
cycle 38 and the pipeline keeps its 44 cycles from edge to edge.

Changes against the frozen layout
---------------------------------

The cones of the 7 endpoints hold 52 cells of the new netlist, which were
copied as ``eco_*``. Sweeping the old cones removed 6 gates, and the timing
repair added nothing.

==================================  ======  =============================
cells                               count   sign-off's ``[frozen]`` figure
==================================  ======  =============================
added                               52      ``cells_added`` 52
removed                             6       ``cells_removed`` 6
resized                             0       ``cells_resized`` 0
moved                               0       ``cells_moved`` 0
changed in all                      58      0.12% of 46,949
bound (3% of 46,949)                1,408
==================================  ======  =============================

The 46,949 placed cells of the frozen layout are counted by the stage in its
start database (cells and tie cells, without taps, fill and macros). Sign-off
gives the same number as ``placed_cells`` for ``dpd`` in the run of
``signoff_pass.rst``, and ``signoff/dpd_eco.toml`` states it as a constant,
since the ``[frozen]`` check gives no count of the start. Fill is not
counted: 747 fill cells were taken out around the new cells, 581 were put
back under their own names and 166 stayed out, and 23 fill cells
(``eco_fill_*``) filled the gaps left after placement.

The new cells stand between x = 153.4 and 155.3 um, y = 166.6 and 171.7 um,
between the ``rail_line`` registers (x = 143 to 151 um) and the ``address``
registers (near x = 199 um). ``eco_region.png`` shows them highlighted.

.. image:: eco_region.png

Routing
-------

The wires of 44 nets that gained or lost pins were removed, and 96 nets were
routed, the 52 new ones included. The router left 14 violations after its
first pass and none at the end, and its rule check of the finished layout
found none. Sign-off counted 104 nets rerouted. The wire length grew from
537,097 to 539,029 um, because the cones run from the ``rail_line``
registers to the ``address`` registers about 50 um away.

Timing
------

From ``build/eco/flow/reports/eco_paths.txt`` and the timing reports of the
frozen and ECO layouts (``func``, extracted wires):

===============================================  ========  ========
slack (ps)                                       frozen    ECO
===============================================  ========  ========
setup at SS into the changed endpoints           286.0     97.3
hold at FF into the changed endpoints            25.6      82.7
setup at SS into ``u_transient``                 37.2      37.2
hold at FF into ``u_transient``                  16.2      16.2
setup WNS at SS, whole design                    32.1      32.1
hold WNS at FF, whole design                     9.3       9.3
setup at SS into ``u_lookahead.rail*``           149.9     123.4
setup at SS into ``rail_line[31]``               494.9     403.4
===============================================  ========  ========

The rail register of the decision loop now also drives the copied priority
logic (review row E5), so the loop and the registers that it feeds
(``u_lookahead.rail*``: ``rail``, ``rail_cmd`` and ``rail_history``) lose
26.5 ps of setup slack at SS and keep 123.4 ps. These two rows were read
with a short timer session on each layout and its extracted SPEF, not by the
stage's own reports.

The worst path into ``u_transient`` is the same before and after
(``total_sum_q[20]`` to ``rounded_q[24]``). The new worst path into the
changed registers runs through the copied priority logic::

    108.8  413.0 ^ u_transient.rail_line[32][2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     51.3  464.4 v eco_46381/Y (INVx1_ASAP7_75t_R)
     74.6  539.0 v eco_46395/Y (OA331x1_ASAP7_75t_R)
     60.0  599.0 v eco_46397/Y (OA331x1_ASAP7_75t_R)
     69.0  668.0 v eco_46399/Y (OA331x1_ASAP7_75t_R)
     59.3  727.3 v eco_46402/Y (AO32x1_ASAP7_75t_R)
     74.7  802.0 v eco_46403/Y (AO221x1_ASAP7_75t_R)
     47.5  849.6 ^ eco_46408/Y (INVx1_ASAP7_75t_R)
    131.6  981.2 ^ eco_71679/Y (OA331x1_ASAP7_75t_R)
            97.3   slack (MET)

No changed endpoint missed setup or the 10-ps hold margin, so no cell was
sized or added by the repair.

Repair of the whole design
--------------------------

The first version of the stage repaired hold with ``repair_timing -hold``
over the whole design, with every frozen cell under ``set_dont_touch`` and
``-skip_cell_moves``. It padded 12 endpoints that the change does not reach
(such as ``u_regs.request_wdata[6]``, which met hold by 9.3 ps against the
10-ps margin) with 7 buffers, found no room for more in the filled rows,
and 336 frozen cells moved. The stage stopped::

    flow: 59 added, 6 removed, 0 resized, 336 moved: 401 of 46949 placed cells (0.85%)
    FLOW-FAIL: 336 frozen cells moved

The repair now reaches the changed endpoints only: delay buffers in front of
an endpoint that misses hold, and setup repair with every frozen cell held
and locked, only when a changed endpoint misses setup. With margins raised to
110 ps for setup and 90 ps for hold in a copy of the settings, it added one
hold buffer, ran setup repair without changing a cell, and moved nothing.

Checks seen to fail
-------------------

Each check of the stage was run once on a bad input, from copies of the
netlist, the settings or the hook folder under ``build/eco/bad``:

==============================================  =======================================================================
bad input                                       stage output
==============================================  =======================================================================
frozen synthesis as the new netlist             ``no changed register matches u_transient.address*``
a ``rail_line`` register given only a Q pin     ``cone leaf _02350_: u_transient.rail_line[35][0]$_SDFF_PP0_ has no pin Q in the layout``
a ``rail_line`` register renamed                ``u_transient.rail_line[35][0]$_SDFF_PP0_/D is gone from the new netlist, ...``
the inverter at ``dac_valid`` made a buffer     ``output port dac_valid changed, and the stage changes no port``
scope set to ``u_capture.*``                    ``u_transient.address[0]$_DFF_P_/D changed outside the ECO scope u_capture.*``
router stopped after its first pass             ``21 router violations after the change``
a VDD stripe drawn on M3 before the rule check  ``13 rule violations in the changed layout, see ...``
``rail_cmd[0]`` pin shifted by one track        ``pin rail_cmd[0] moved``
bound set to 0.1%                               ``58 changed cells are 0.12% of the frozen layout's 46949, not under 0.1%``
whole-design hold repair (above)                ``336 frozen cells moved``
==============================================  =======================================================================

A new register added to the netlist was created, clocked from the clock leaf
of the nearest register on ``clk``, placed and routed, and the stage passed
(59 changed cells).

Equivalence and sign-off
------------------------

``make eco-equiv`` proved ``10_eco.v`` equal to the patched RTL at its 332
output bits and the 1,756 input pins of its 24 macros, with ``scan_en`` at 0
and no open point (equivalence tool exit 0). It does not compare the
registers one by one.

``signoff run signoff/dpd_eco.toml --only frozen,equiv,timing`` passed all
10 checks: ``frozen`` (ports, pins, pin order, outline, clock tree and
placement with the 6 removed gates excepted), ``equiv``, ``parasitics``,
``electrical``, ``slack``, ``corners``, ``exceptions``, ``clocks``,
``constrained`` and ``sdc``. Setup slack is 36.9 ps at SS and hold slack
8.9 ps at FF, as for ``dpd``. The 6 excepted names are the gates that the
stage lists as removed in ``eco_cells.txt``; a patch that sweeps other gates
needs the list renewed.

A second run with ``--only frozen,bench,goals,placement,routing,grid,drc``
passed all 7 checks. The bench ran on the RTL of the patched copy with the
testbench and model patches of ``eco/`` as they stood, which were not yet
final, and its early runs (``test=early``, ``test=early_swap``) passed.

==========================  ==========  ===================================
figure                      value       bound or note
==========================  ==========  ===================================
``eco_changed_pct``         0.124       goal: at most 3
``bench_latency_cycles``    45          goal: exactly 45, every sample
``placed_cells``            46,995      46,949 + 52 - 6
``drc_violations``          0           49,525 stock markers not judged
==========================  ==========  ===================================

Whole sign-off of the ECO level
-------------------------------

The whole run ``signoff run signoff/dpd_eco.toml --record`` on the layout
rebuilt from commit a61fb06 (out folder ``build/signoff/dpd_eco-rec``), with
the final patches and the supply fed at the 242 M8 crossings of each net,
gave SIGNOFF PASS with 29 checks passed. The ``dpd`` column is the whole
run of the same frozen layout in ``build/signoff/dpd-mid``, which failed only
its record check before the figures were recorded again::

    PASS  frozen       7 of 7 items passed, 368 s
            note: placement: frozen.except allows 6 changes
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ==============================  ==============================
figure                                  ``dpd``                         ``dpd_eco``
======================================  ==============================  ==============================
changed cells                           none                            58, 0.124% of 46,949
latency, every sample                   45                              45
setup at SS / hold at FF, ``func``      +36.9 / +8.9 ps                 +36.9 / +8.9 ps
static drop, VDD                        1.00%, 7.01 mV                  1.00%, 7.01 mV
static drop, VSS                        0.92%, 6.42 mV                  0.92%, 6.42 mV
worst drop location                     ``clkbuf_leaf_1_clk``           ``clkbuf_leaf_1_clk``
power (estimate)                        129.40 mW                       129.37 mW
router violations, DRC violations       0, 0                            0, 0
coverage, lines / branches              99.8% / 99.6%                   99.8% / 99.6%
mutants, all / control                  30 of 30 / 19 of 20             30 of 30 / 19 of 20
======================================  ==============================  ==============================

The drop and power figures are estimates, because the SRAMs' power is the
configured macro power. The surviving control mutant is the same at both
levels: the load condition of ``fw_bank`` in ``dpd_transient`` inverted,
which no port can see because the bit is read only after it has been
loaded again.

Not checked
-----------

The ECO stage places the copied logic between the ``rail_line`` and
``address`` registers, about 45 um from the latter, and the setup repair of
the changed endpoints has not been seen to change a cell, since no endpoint
has needed it.
