scan_en timed in shift
======================

Until this run ``scan_en`` was held by case analysis in both modes, at 0 in
``func`` and at 1 in ``shift``. Its own edges into the scan multiplexers, the
SRAM chip enables and the clock-gate test enables were therefore timed in no
mode, and neither was its buffer tree, about 550 buffers in five levels in
front of 9,626 ``SE`` pins.

The ``shift`` constraints no longer set the case. ``scan_en`` is then an
ordinary input on ``clk`` with the 40% port budget of the shift clock
(4.0 ns of the 10 ns period, counted from the mean arrival of the tree), and
the timer reaches every pin of its tree. In ``func`` the case stays at 0,
because the port is tied low in mission mode and the SRAM enables and the
clock gates must be timed on their functional logic. The tree itself is
unchanged. It is still built from placement at the scan stage (halves split
along the wider spread of the sinks, at most 24 sinks a buffer), and the
design-rule repair sees it with the case lifted.

The layout is that of the sign-off run of 19a8084, rebuilt from a fresh
checkout of 45d9752 with only the constraints and the report changed. Timing
after routing in ``shift`` (flow report, extracted wires):

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_axi.s_axi_rdata[15]$_SDFFE_PP0P_ (... clocked by axi_clk)
        4000.0 4304.8 ^ input external delay
          72.5 4394.1 ^ scan_en_tree_3_546/Y (BUFx4_ASAP7_75t_L)
          59.4 4453.5 ^ scan_en_tree_2_545/Y (BUFx5_ASAP7_75t_SL)
         126.3 4579.8 ^ load_slew9556/Y (BUFx2_ASAP7_75t_R)
          80.2 4660.0 ^ scan_en_tree_1_541/Y (BUFx4_ASAP7_75t_L)
          78.7 4738.7 ^ scan_en_tree_0_495/Y (BUFx4_ASAP7_75t_L)
               4741.9   data arrival time
              10159.9   data required time
               5418.0   slack (MET)

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
``scan_en`` setup, SS (flow report)    not timed           5,418.0 ps
``scan_en`` hold, FF (flow report)     not timed           155.3 ps
``shift`` setup, SS (sign-off)         5,502.3 ps          5,042.7 ps
``shift`` hold, FF (sign-off)          8.9 ps              8.9 ps
``func`` setup, SS / hold, FF          36.9 / 8.9 ps       36.9 / 8.9 ps
=====================================  ==================  ==================

The sign-off figures are those of the whole run of 19a8084 (before) and of
``signoff run --only timing`` on the same layout with the new constraints
(after, out folder ``build/scan_en/so-timing``). The worst ``shift`` setup
path is now the ``scan_en`` path above, 0.46 ns of tree and 4.7 ns of arrival
against the 10 ns clock. The hold figure in ``shift`` stays that of the scan
chains. Paths that touch the SRAM macros are estimates, because their timing
views are typical only.

Not done: the tree was not rebuilt or resized for ``shift`` timing, since it
meets the budget with more than 5 ns to spare.
