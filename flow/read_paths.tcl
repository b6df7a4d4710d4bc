source [file join [file dirname [info script]] lib.tcl]
flow_start read_paths
set database [flow_env READ_PATHS_DB 7_place_detail.odb]
flow_load $database
if {[string match 7_* $database]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# tap reads: macro outputs through the rail select into the operands at 32,
# and the loop rail register into the clock gates of the read at 31
set report [file join $reports_dir read_paths_[file rootname $database].txt]
set channel [open $report w]
puts $channel "tap read paths, SS corner, func constraints, $database\n"
close $channel

set loop_rail [get_cells {u_lookahead.rail[1]$*}]
if {[llength $loop_rail] != 1} {
  flow_fail "the loop rail register u_lookahead.rail\[1\] is not found once"
}
for {set tap 0} {$tap < 5} {incr tap} {
  set prefix "u_predistorter.g_tap\[$tap\].u_tap"
  set macros [get_cells "$prefix.u_ram_*.u_macro"]
  set operands [get_cells "$prefix.gain*"]
  set gates [get_pins "$prefix.u_ram_*.u_clock_gate.u_icg/ENA"]
  if {[llength $macros] != 4 || [llength $operands] != 64 || [llength $gates] != 4} {
    flow_fail "tap $tap: [llength $macros] macros, [llength $operands] operand registers, [llength $gates] gate enables"
  }
  set channel [open $report a]
  puts $channel "== tap $tap macro to operands"
  close $channel
  report_checks -from $macros -to $operands -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  set channel [open $report a]
  puts $channel "== tap $tap loop rail to gate enables"
  close $channel
  report_checks -from $loop_rail -to $gates -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# summary
set summary [exec grep -E {^== tap|slack \(} $report]
set channel [open $report a]
puts $channel "== summary\n$summary"
close $channel
puts $summary
if {[regexp -all {slack \(} $summary] != 10} {
  flow_fail "a tap read path is missing from $report"
}
flow_finish
