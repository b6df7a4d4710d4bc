source [file join [file dirname [info script]] lib.tcl]
flow_start clock
flow_load_corners 7_place_detail.odb
set block [ord::get_db_block]

# trees
set clock_tree_options [list -buf_list $clock_buffer -root_buf $clock_buffer]
flow_hook clock
clock_tree_synthesis {*}$clock_tree_options
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The AXI tree has about a hundred sinks and ends far earlier than the core
# tree, so buffers are chained at its root until both means agree at SS.
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set chain_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set chain_y [expr {[um [$port_box yMin]] - 2.0}]
set chain {}
set gap [expr {[mean_clock_arrival clk $clock_balance_corner] - [mean_clock_arrival axi_clk $clock_balance_corner]}]
set before $gap
while {$gap > $clock_balance_tolerance} {
  set root [[$block findBTerm axi_clk] getNet]
  set stage [insert_buffer -buffer_cell $clock_buffer -net [$root getName] -location [list $chain_x $chain_y] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  lappend chain $stage
  estimate_parasitics -placement
  set last $gap
  set gap [expr {[mean_clock_arrival clk $clock_balance_corner] - [mean_clock_arrival axi_clk $clock_balance_corner]}]
  if {$gap >= $last} { flow_fail "a buffer at the root of axi_clk did not delay it" }
}
if {[llength $chain]} { set_dont_touch $chain }
puts [format "flow: axi_clk ended %.1f ps before clk, %.1f ps after %d root buffers" $before $gap [llength $chain]]

# port budgets against the built trees
flow_read_constraints
flow_use_extraction_rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_slack_line "after the trees"

# repair, setup at SS and hold at both corners
flow_repair_design
flow_metal_reserve 1
repair_timing -setup -setup_margin $setup_margin
flow_metal_reserve 0
flow_slack_line "after setup repair"
repair_timing -hold -hold_margin $hold_margin
flow_slack_line "after hold repair"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
flow_slack_line "placed again"

flow_check_macros
flow_check_spares [file join $results_dir spares.txt]
flow_check_supply
flow_finish 8_clock.odb
