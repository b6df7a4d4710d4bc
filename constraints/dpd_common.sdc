# clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and axi_clk arrive on separate ports, and the SoC keeps their rising edges
# within 20 ps of each other. That skew lies outside both trees, so paths between
# the two clocks carry it on top of the common margin, in both directions.
set_clock_uncertainty -from clk -to axi_clk -setup 45
set_clock_uncertainty -from axi_clk -to clk -setup 45
set_clock_uncertainty -from clk -to axi_clk -hold 28
set_clock_uncertainty -from axi_clk -to clk -hold 28

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {rail_cmd[*]}]
