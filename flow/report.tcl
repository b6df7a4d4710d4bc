source [file join [file dirname [info script]] lib.tcl]
set report_stage [flow_env FLOW_REPORT]
set mode [flow_env FLOW_MODE]
flow_start report_${report_stage}_$mode

set databases {clock 8_clock.odb route 9_route.odb eco 10_eco.odb metal 11_metal.odb}
if {![dict exists $databases $report_stage]} { flow_fail "no database for stage $report_stage" }
set database [dict get $databases $report_stage]
set ::clock_tree_built 1
flow_load_corners $database
set_propagated_clock [all_clocks]

if {$report_stage in {route eco metal}} {
  set wires "extracted wires"
  set spef [file join $results_dir [file rootname $database].spef]
  extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set wires "estimated wires"
  estimate_parasitics -placement
}

set report [file join $reports_dir timing_${report_stage}_$mode.txt]
set channel [open $report w]
puts $channel "timing after $report_stage, $mode constraints, $wires, propagated clocks\n"
puts $channel [format "%-8s %12s %12s %12s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
set summary [open [file join $reports_dir summary_${report_stage}_$mode.txt] w]
foreach corner [dict keys $timing_corners] {
  set values [list [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts $channel [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}$values]
  foreach key {setup_wns setup_tns hold_wns hold_tns} value $values { puts $summary [format "%s_%s %.1f" $key $corner $value] }
}

# Insertion delay of each tree at the registers, midway between early and
# late arrival, and the spread about it. Macros are listed apart.
proc tree_figures {clock corner} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
    set time [expr {($early + $late) / 2}]
    if {$cell in $::macro_masters} { lappend macros $time } else { lappend registers $time }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set line [format "%-8s %-4s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $registers] $mean $low $high [expr {$high - $low}]]
  if {[llength $macros]} {
    append line [format "   %2d macros %.1f to %.1f" [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  list $line $mean [expr {$high - $low}]
}

set trees {}
foreach clock {clk axi_clk} {
  foreach corner [dict keys $timing_corners] {
    lassign [tree_figures $clock $corner] line mean spread
    lappend trees $line
    puts $summary [format "latency_%s_%s %.1f" $clock $corner $mean]
    puts $summary [format "skew_%s_%s %.1f" $clock $corner $spread]
  }
}

set area [lindex [regexp -inline {[0-9.]+} [sta::with_output_to_variable text { report_design_area }; set text]] 0]
puts $summary "area_um2 $area"
close $summary
close $channel

proc section {title command} {
  global report
  set channel [open $report a]
  puts $channel "\n== $title"
  close $channel
  uplevel #0 "$command >> $report"
}
section "design area" {report_design_area}
set channel [open $report a]
puts $channel "\n== clock trees at the registers (ps)"
puts $channel [format "%-8s %-4s %6s %8s %8s %8s %8s" clock corner sinks mean first last spread]
foreach line $trees { puts $channel $line }
close $channel
foreach corner [dict keys $timing_corners] {
  section "clock latency, $corner" "report_clock_latency -scenes $corner -digits 1"
  section "clock skew, $corner" "report_clock_skew -scenes $corner -digits 1"
}
section "worst setup paths, ss" {report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
section "worst hold paths, ff" {report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1}
section "setup endpoints by slack, ss" {report_checks -path_delay max -scenes ss -group_path_count 30 -endpoint_path_count 1 -format end -digits 1}
section "hold endpoints by slack, ff" {report_checks -path_delay min -scenes ff -group_path_count 30 -endpoint_path_count 1 -format end -digits 1}

# paths into the endpoints that a change reached
set endpoints [flow_env FLOW_REPORT_PINS none]
if {$endpoints ne "none"} {
  set channel [open $endpoints]
  set pins [get_pins [split [string trim [read $channel]] \n]]
  close $channel
  section "changed endpoints, worst setup, ss" {report_checks -to $pins -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -digits 1}
  section "changed endpoints, worst hold, ff" {report_checks -to $pins -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1}
  set summary [open [file join $reports_dir summary_${report_stage}_$mode.txt] a]
  foreach {key kind corner} {changed_setup_ss max ss changed_hold_ff min ff} {
    set path [lindex [find_timing_paths -to $pins -path_delay $kind -scenes $corner] 0]
    puts $summary [format "%s %s" $key [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]]
  }
  close $summary
}

flow_hook report

# scan_en paths, timed in shift and held at 0 by case analysis in func
set scan_en_paths [find_timing_paths -from [get_ports scan_en] -path_delay min_max -sort_by_slack]
set channel [open $report a]
puts $channel "\n== scan_en paths"
if {[llength $scan_en_paths] == 0} { puts $channel "none timed" }
close $channel
if {[llength $scan_en_paths]} {
  section "scan_en worst setup, ss" {report_checks -from [get_ports scan_en] -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  section "scan_en worst hold, ff" {report_checks -from [get_ports scan_en] -path_delay min -scenes ff -format full_clock_expanded -digits 1}
  set summary [open [file join $reports_dir summary_${report_stage}_$mode.txt] a]
  foreach {key kind corner} {scan_en_setup_ss max ss scan_en_hold_ff min ff scan_en_setup_ff max ff scan_en_hold_ss min ss} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $kind -scenes $corner] 0]
    puts $summary [format "%s %.1f" $key [get_property $path slack]]
  }
  close $summary
}

# the case on scan_en in func hides the slew of its tree
unset_case_analysis [get_ports scan_en]
section "electrical violations, scan_en not held" {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
puts [exec head -n 6 $report]
flow_finish
