Metal-only change of the early mark on spare cells
==================================================

The metal level ``dpd_metal`` was made by the metal stage (``make
metal-flow``, ``flow/metal.tcl``) on the routed database of ``dpd_eco``
(``build/eco/flow/10_eco.odb``), which carries the 646 spare cells of the
base. The new logic came from the synthesis of the copy patched with
``eco/metal/``, 37,795 cells (``build/metal/synth/dpd.v``, sha256
15b12a79...). The stage took 18.4 s on 8 threads, and the whole target with
both timing reports, the GDS and the picture about one minute. No cell was
added, removed, moved or resized, and every figure below comes from that
run in ``build/metal/flow`` unless another run is named.

Changed logic
-------------

The comparison of the new netlist with the database found 3 of 11,382
endpoints changed:

===========================================  ===========================================  ===================
endpoint                                     change                                       made as
===========================================  ===========================================  ===================
``u_capture.u_ram_tx.u_macro/wd_in[35]``     early mark, tied low before                  new cone
``u_regs.rsp_rdata[9]`` D                    ``ID`` bit 9 set for the ``ID`` read          old net OR correction
``u_regs.rsp_rdata[8]`` D                    ``ID`` bit 8 cleared for the ``ID`` read      old net AND correction
===========================================  ===========================================  ===================

Uniform random patterns do not reach the two ``ID`` bits. A run with 2,048
uniform patterns, on a netlist from a scratch patch with the same ``ID``
change, found only ``wd_in[35]``, because the register read of
offset 0x00 needs a dozen register bits at once and its difference from
the old logic showed in none of the patterns. With the weights of the
stage (a quarter of the words each with ones at 1/2, 1/8, 7/8 and 1/32) the
difference showed in 2 of 2,048 patterns and all three endpoints were
found.

The new cones were walked down to 48 nets of the layout with the same
word. The 25 cuts inside the logic were proved equal by synthesis before
use, and the other cuts are register outputs of the same name. The mark's
cone is new logic and went onto spares whole. For the two ``ID`` bits
synthesis of the new and old cone together, down to the registers, proved
that bit 9 only gains ones and bit 8 only loses them, so each keeps its old
net behind one spare gate and the correction (the read select of offset
0x00) is shared by both. The cones were synthesized on the 11 spare
functions. 4 of their nets were proved equal to nets of the layout and
taken from it, which left out 5 cells.

Spares used
-----------

From ``build/metal/flow/reports/metal_spares.txt``. The place is the centre
of the spare, and the distance (Manhattan, um) is to the mean place of the
pins that the cell joins.

==================================  =========  ============================  ======  ======  ========
spare                               master     role                          x       y       distance
==================================  =========  ============================  ======  ======  ========
``spare_transient_0_invx1_0``       INVx1      mark                          198.85  138.38  0.9
``spare_transient_0_ao21x1_0``      AO21x1     mark                          197.53  139.19  26.4
``spare_transient_0_ao21x1_1``      AO21x1     mark                          197.86  139.19  40.2
``spare_transient_1_invx1_0``       INVx1      mark                          199.07  156.74  9.2
``spare_transient_1_invx1_1``       INVx1      mark                          199.18  157.00  9.0
``spare_transient_1_invx1_2``       INVx1      mark                          199.72  157.28  8.6
``spare_transient_1_or2x2_0``       OR2x2      mark                          198.94  157.28  21.8
``spare_transient_1_ao21x1_0``      AO21x1     mark                          197.53  158.09  15.4
``spare_transient_1_ao21x1_1``      AO21x1     mark                          197.86  158.09  15.1
``spare_transient_2_nand2x1_0``     NAND2x1    mark                          145.15  167.53  8.3
``spare_channel_1_2_ao21x1_0``      AO21x1     mark, last gate               92.99   173.47  20.7
``spare_channel_1_2_bufx2_0``       BUFx2      mark, hold                    93.39   173.75  12.8
``spare_channel_1_2_bufx2_1``       BUFx2      mark, hold                    93.66   173.75  13.0
``spare_regs_0_and2x2_0``           AND2x2     ``ID`` read select            117.40  208.31  6.4
``spare_regs_0_and3x1_0``           AND3x1     ``ID`` read select            118.37  208.03  3.2
``spare_lookahead_0_and3x1_0``      AND3x1     ``ID`` read select            130.30  203.44  8.7
``spare_lookahead_0_and2x2_0``      AND2x2     ``ID`` read select            129.49  203.72  34.6
``spare_north_1_and3x1_0``          AND3x1     ``ID`` read select            89.26   218.56  43.3
``spare_north_1_and2x2_0``          AND2x2     ``ID`` read select            88.61   218.56  39.7
``spare_north_2_and3x1_0``          AND3x1     ``ID`` read select            147.58  218.56  45.6
``spare_transient_3_and3x1_0``      AND3x1     ``ID`` read select            153.47  189.13  35.0
``spare_transient_3_invx4_0``       INVx4      ``ID`` bit 8, select inverse  151.79  189.13  16.3
``spare_north_2_and2x2_0``          AND2x2     ``ID`` bit 8, patch           146.93  218.56  31.8
``spare_lookahead_0_or2x2_0``       OR2x2      ``ID`` bit 9, patch           129.65  203.44  7.3
==================================  =========  ============================  ======  ======  ========

All masters are the ``_ASAP7_75t_R`` cells of the spare groups. The read
select takes 8 AND cells, and each group holds one AND2 and one AND3, so
it spreads over five groups up to 45 um from the logic. The mark's chain
of AO21 cells stays in the transient groups, and its last gate is the AO21
of the capture channel group beside the TX macro's data pins.

.. image:: metal_region.png

Routing
-------

The wires of 39 nets were removed, and 61 nets were routed: the 22 new
ones, the nets that gained or lost a pin and the tie nets of the groups
that gave spares. Each hold buffer then rerouted 3 nets. The router left no
violation after any round, and its rule check of the finished layout found
none. Sign-off counted 64 nets rerouted (``nets_rerouted``).

Timing
------

Slack of the changed endpoints (ps) with extracted wires, from
``metal_paths.txt`` and ``timing_metal_MODE.txt``. The start figures come
from the report of ``10_eco.odb`` written with the same endpoint list into a
scratch folder. Before the change ``wd_in[35]`` was tied and had no path.

==========================  =====  ========  =========  ==============  ========
endpoint                    mode   check     start      reconnected     metal
==========================  =====  ========  =========  ==============  ========
``wd_in[35]``               func   setup SS  no path    195.9           152.1
``wd_in[35]``               func   hold FF   no path    -1.1            14.4
``rsp_rdata[8]``            func   setup SS  182.6      85.4            85.4
``rsp_rdata[8]``            func   hold FF   30.7       67.6            67.6
``rsp_rdata[9]``            func   setup SS  184.1      92.4            92.4
``rsp_rdata[9]``            func   hold FF   45.7       78.0            78.0
``wd_in[35]``               shift  setup SS  no path    not kept        9,263.2
``wd_in[35]``               shift  hold FF   no path    not kept        14.4
``rsp_rdata[8]``            shift  setup SS  9,293.8    not kept        9,196.5
``rsp_rdata[8]``            shift  hold FF   30.7       not kept        67.6
==========================  =====  ========  =========  ==============  ========

The macro takes 50 ps of hold at its data pins, and its clock comes
through the capture gate 20 ps after the flops' leaves. The fast path from
``out_flag`` passes an inverter of the layout and the last AO21 only, so
it missed hold by 1.1 ps at FF. The stage put the two nearest spare
buffers of the capture channel group in front of the pin::

    31.0  175.9 v u_transient.out_flag$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    11.2  187.1 ^ _46073_/Y (INVx1_ASAP7_75t_R)
    11.6  198.7 ^ spare_channel_1_2_ao21x1_0/Y (AO21x1_ASAP7_75t_R)
    10.9  209.6 ^ spare_channel_1_2_bufx2_0/Y (BUFx2_ASAP7_75t_R)
    18.4  228.0 ^ spare_channel_1_2_bufx2_1/Y (BUFx2_ASAP7_75t_R)
     2.1  230.1 ^ u_capture.u_ram_tx.u_macro/wd_in[35] (fakeram7_2048x39)
          14.4   slack (MET)

The ``rsp_rdata`` endpoints lose about 95 ps of setup to the read select on
spares far from the register unit. The design's figures are unchanged:
setup 21.3 ps at SS and hold 8.6 ps at FF in ``func``, as at ``dpd_eco``, and
no slew, capacitance or fanout limit is newly broken.

Changes against dpd_eco
-----------------------

The stage compares every instance, fill and taps included, with the start
and found 0 added, 0 removed, 0 resized and 0 moved. Sign-off's ``frozen``
check on the DEF against ``build/eco/flow/10_eco.def`` passed all 7 kinds
with 0 changes: ports, pins, pin order, outline, placement, base layers and
clock tree. No ``except`` entry is needed.

Checks seen to fail
-------------------

``make metal-stops-bad`` runs the stage once on each case of
``tests/cases/metal_stops``, planted by a hook beside the flow's own, and
passes only when each stops with its message:

==================================================  =================================================================
bad input                                           stage output
==================================================  =================================================================
cone synthesis switched off                         ``no free spare has the function of OA21x2_ASAP7_75t_R, OA332x1_ASAP7_75t_R, ...``
scope cut to the TX data pins                       ``u_regs.rsp_rdata[8]$_DFFE_PP_/D changed outside the metal ECO scope ...``
a tie cell moved by one site                        ``1 cells moved, and the change is metal-only``
a tie cell given its RVT master                     ``1 cells resized, and the change is metal-only``
an extra tie cell created                           ``1 cells added, and the change is metal-only``
==================================================  =================================================================

Two earlier versions of the stage failed on the same change, in runs on a
copy of the database and a scratch patch of the change in
``build/metal_dev``. Rebuilding the whole cone of
each endpoint on spares gave 49 cells, and keeping the old nets with the
correction synthesized from cones cut at the layout's nets gave 76, because
synthesis could not prove that bit 9 only rises and chose XOR corrections.
Both missed setup at the ``rsp_rdata`` endpoints (-247.5 and -245.1 ps),
since the cells spread over far groups. Writing both cones down to the
registers for the correction settled it.

Equivalence and sign-off
------------------------

``make metal-equiv`` proved ``11_metal.v`` equal to the patched RTL at its
outputs and the input pins of its 24 macros, with ``scan_en`` at 0 and no
open point, without pairing the registers
(equivalence tool exit 0, 24 macros compared at their pins).

``signoff run signoff/dpd_metal.toml --only
frozen,slack,electrical,equiv,rtl,goals`` (out folder
``build/signoff_metal_layout``):

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  frozen       7 of 7 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 222 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  rtl          7 of 7 items passed, 319 s
    ERROR goals        1 of 5 items passed, 0 s
    figures: period_ns=0.88889 setup_slack_ns=0.026233 hold_slack_ns=0.008504 metal_changed_cells=0 metal_nets_rerouted=64

The goal on changed cells passed at 0. The other four goals failed only
because their figures (``bench_samples_per_cycle``, ``bench_latency_cycles``
twice and ``die_area_um2``) come from checks that this run left out, the
bench and the placement check. The rtl check rests 38 of 30,004 compare
points, all in ``u_envelope``, on random cycles, as at the other levels.

Not checked
-----------

The whole sign-off of ``dpd_metal`` was not run, so the bench on the
patched RTL, gate simulation, placement, routing, antenna, DRC, LVS, IR
drop and power checks of this layout are still open. The stage's own rule
check (the router's) found no violation, and the power sources in the
configuration were written from the metal DEF and equal those of
``dpd_eco``. The spare flops stay on their scan chains and were not used.
Random patterns find a changed endpoint only when a pattern reaches the
difference, so an endpoint that none reaches would stay on its old logic,
and only the equivalence proof would show it.
