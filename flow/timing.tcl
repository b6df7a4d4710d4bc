source [file join [file dirname [info script]] lib.tcl]
flow_start timing
flow_load 7_place_detail.odb
estimate_parasitics -placement
flow_check_constrained

set report [file join $reports_dir timing_place.txt]
set channel [open $report w]
puts $channel "placed timing, SS corner, func constraints, estimated wires\n"
close $channel
proc section {title command} {
  global report
  set channel [open $report a]
  puts $channel "== $title"
  close $channel
  uplevel #0 "$command >> $report"
}
section "setup tns" {report_tns -digits 1}
section "setup wns" {report_wns -digits 1}
section "hold" {report_worst_slack -min -digits 1}
section "design area" {report_design_area}
section "electrical violations" {report_check_types -max_slew -max_capacitance -max_fanout -violators}
section "worst setup paths" {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
section "worst hold paths" {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1}
section "setup endpoints by slack" {report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1}

flow_hook timing
puts [exec head -n 12 $report]
flow_finish
