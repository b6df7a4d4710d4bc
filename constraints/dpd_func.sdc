# clocks
# A speed grade sets grade_clk_period and then sources this file, so that
# every port budget below follows its period as it follows this one.
if {[info exists grade_clk_period]} {
  set clk_period $grade_clk_period
} else {
  set clk_period 888.889
}
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set axi_period [expr {2 * $clk_period}]

# scan_en stays low outside scan shift, which keeps the SRAM enables and the
# clock gates on their functional logic
set_case_analysis 0 [get_ports scan_en]

source constraints/dpd_common.sdc

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# samples and pass-through bus
set_input_delay {*}$core_edge -max 350 [get_ports {cfr_valid cfr_i[*] cfr_q[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {cfr_valid cfr_i[*] cfr_q[*]}]
set_input_delay {*}$core_edge -max 400 [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay {*}$core_edge -max 400 [get_ports {thru_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {thru_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {thru_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {thru_out[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_output_delay {*}$core_edge -max 490 [get_ports {rail_cmd[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {rail_cmd[*]}]

# axi4-lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 800 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 800 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# resets
set_input_delay {*}$core_edge -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max [expr {0.5 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_rst_n]

# scan, chain 15 on axi_clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$axi_edge -max [expr {0.4 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge -max [expr {0.4 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[15]}]
