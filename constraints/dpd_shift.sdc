# clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

source constraints/dpd_common.sdc

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set port_delay [expr {0.4 * $shift_period}]

# ports by clock, chain 15 and the axi4-lite port on axi_clk
# scan_en is left free, so its own edges into the scan multiplexers, the SRAM
# enables and the clock gates are timed against the shift clock with the same
# port budget as the chains.
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {axi_rst_n scan_in[15]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[15]}]]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $axi_inputs} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $axi_outputs} { lappend core_outputs $port }
}

set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$axi_edge -max $port_delay $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max $port_delay $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
