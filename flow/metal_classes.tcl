source [file join [file dirname [info script]] lib.tcl]
set metal_new_registers {}
source [flow_env METAL_SETTINGS]
flow_start metal_classes
set ::clock_tree_built 1
flow_read_corner_libraries
set database [flow_env METAL_CLASSES_DB]
read_db $database
flow_read_constraints
flow_use_extraction_rules
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules

# paths of the flag: the spare flop that the settings name
set flag [lindex $metal_new_registers 1]
set dac_registers [get_cells {u_transient.dac_*}]
set request_registers [get_cells {u_regs.request_*}]
set classes [list \
  "set: DAC port registers to the flag" [list -from $dac_registers -to [get_pins $flag/D]] \
  "DAC port paths" [list -from $dac_registers -to [get_ports {dac_*}]] \
  "clear: request registers to the flag" [list -from $request_registers -to [get_pins $flag/D]] \
  "read: the flag to read data bit 2" [list -from [get_pins $flag/CLK] -to [get_pins {u_regs.rsp_rdata[2]*/D}]] \
  "read data bit 2" [list -to [get_pins {u_regs.rsp_rdata[2]*/D}]] \
  "read data bit 8" [list -to [get_pins {u_regs.rsp_rdata[8]*/D}]] \
  "read data, all 32 bits" [list -to [get_pins {u_regs.rsp_rdata*/D}]]]

set report [file join $reports_dir metal_classes_[file rootname [file tail $database]].txt]
set channel [open $report w]
puts $channel "paths of the metal change in $database, extracted wires, propagated clocks (ps)\n"
puts $channel [format "%-40s %12s %12s" class "setup ss" "hold ff"]
foreach {name arguments} $classes {
  set values {}
  foreach {kind corner} {max ss min ff} {
    set path [lindex [find_timing_paths {*}$arguments -path_delay $kind -scenes $corner] 0]
    lappend values [expr {$path eq "" ? "no path" : [format %.1f [get_property $path slack]]}]
  }
  puts $channel [format "%-40s %12s %12s" $name {*}$values]
}
close $channel
puts [exec cat $report]
flow_finish
