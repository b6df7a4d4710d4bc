source [file join [file dirname [info script]] lib.tcl]
set database [flow_env CLASSES_DB 7_place_detail.odb]
flow_start classes_[file rootname $database]

# placed layouts on estimated wires and ideal clocks, later ones on their
# extracted wires and built trees, as the stage reports read them
if {[string match 7_* $database]} {
  flow_load $database
  estimate_parasitics -placement
  set scene {}
} else {
  set ::clock_tree_built 1
  flow_load_corners $database
  set_propagated_clock [all_clocks]
  set spef [file join $results_dir [file rootname $database].spef]
  if {![file exists $spef]} { flow_fail "$spef is missing, the stage's timing report writes it" }
  read_spef $spef
  set scene [list -scene ss]
}

# worst path to every endpoint, setup at SS
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6 {*}$scene]
if {![llength $paths]} { flow_fail "no setup path found" }
set table [file join $reports_dir classes_[file rootname $database].tsv]
set channel [open $table w]
puts $channel "startpoint\tendpoint\tslack_ps"
foreach path $paths {
  puts $channel [format "%s\t%s\t%.1f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
puts "flow: [llength $paths] endpoints written to $table"

# two classes by startpoint, whose endpoints have worse paths from elsewhere:
# the loop rail into the tap clock-gate enables, and the tap macros into the
# operand registers
proc write_paths {name from to count} {
  global reports_dir database scene
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10000 -endpoint_path_count 1 {*}$scene]
  if {[llength $paths] != $count} { flow_fail "$name: [llength $paths] paths, $count expected" }
  set channel [open [file join $reports_dir classes_[file rootname $database]_$name.tsv] w]
  puts $channel "startpoint\tendpoint\tslack_ps"
  foreach path $paths {
    puts $channel [format "%s\t%s\t%.1f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
}

# four macros a tap, one clock gate each, and sixteen operand bits a macro
set macros [get_cells {u_predistorter.g_tap[*].u_tap.u_ram_*.u_macro}]
set tap_macros [llength $macros]
if {$tap_macros < 12 || $tap_macros > 20 || $tap_macros % 4} {
  flow_fail "$tap_macros tap macros, 4 for each of 3 to 5 taps expected"
}

set loop_rail [get_cells {u_lookahead.rail[1]$*}]
set gates [get_pins {u_predistorter.g_tap[*].u_tap.u_ram_*.u_clock_gate.u_icg/ENA}]
if {[llength $loop_rail] != 1 || [llength $gates] != $tap_macros} {
  flow_fail "[llength $loop_rail] loop rail registers and [llength $gates] tap gate enables, 1 and $tap_macros expected"
}
write_paths rail $loop_rail $gates $tap_macros

set operands [get_pins {u_predistorter.g_tap[*].u_tap.gain[*]*/D}]
if {[llength $operands] != 16 * $tap_macros} {
  flow_fail "[llength $operands] operand inputs for $tap_macros tap macros, [expr {16 * $tap_macros}] expected"
}
write_paths macros $macros $operands [expr {16 * $tap_macros}]
flow_finish
