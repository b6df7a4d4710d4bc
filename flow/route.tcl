source [file join [file dirname [info script]] lib.tcl]
flow_start route
set ::clock_tree_built 1
flow_load_corners 8_clock.odb
set_propagated_clock [all_clocks]

# global route, signals on M2 to M7 only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
flow_hook route
global_route -verbose -congestion_report_file [file join $reports_dir congestion_route.rpt]
estimate_parasitics -global_routing
flow_slack_line "global routes"

# repair on the global routes, then the routes of what changed
global_route -start_incremental
flow_repair_design
flow_metal_reserve 1
repair_timing -setup -setup_margin $setup_margin
flow_metal_reserve 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports_dir congestion_repair.rpt]
estimate_parasitics -global_routing
flow_slack_line "repaired on global routes"
if {[worst_slack -max -scene ss] < $route_setup_floor} {
  flow_fail [format "setup misses by %.1f ps on global routes, beyond the %.1f ps that detailed routing starts from" \
    [expr {-[worst_slack -max -scene ss]}] [expr {-$route_setup_floor}]]
}

# detailed route
detailed_route -output_drc [file join $reports_dir route_drc.rpt]
set router_violations [detailed_route_num_drvs]
puts "flow: $router_violations violations left by the router"

# ASAP7's technology LEF has no antenna rules, so this counts nothing there.
set antenna_violations [check_antennas -report_file [file join $reports_dir antenna.rpt]]

# every row filled, supplies joined
filler_placement $filler_masters
global_connect
check_placement -verbose
flow_check_supply
flow_check_spares [file join $results_dir spares.txt]

# rule check of the finished layout, cells and fill included
set check [file join $reports_dir route_check_drc.rpt]
drt::check_drc -output_file $check
set channel [open $check]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $violations rule violations in the routed layout"

write_db [file join $results_dir 9_route.odb]
write_def [file join $results_dir 9_route.def]
write_verilog -remove_cells [concat $filler_masters [list $tap_master TAPCELL*]] [file join $results_dir 9_route.v]

# global routing stops the stage on any overflow, so a routed layout has none
set channel [open [file join $reports_dir summary_route.txt] w]
puts $channel "overflow 0"
puts $channel "router_violations $router_violations"
puts $channel "rule_violations $violations"
puts $channel "antenna_violations $antenna_violations"
close $channel
flow_finish
