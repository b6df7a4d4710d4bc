# usage: gatesyn tools/synth.tcl key value ..
set option [dict create top dpd num_taps 4 threads 4 sdc constraints/dpd_func.sdc slvt_max_pct 28 out build/synth]
foreach {key value} $argv {
  if {![dict exists $option $key] && $key ni {sources liberty}} { error "synth.tcl: unknown key $key" }
  dict set option $key $value
}
foreach key {sources liberty} {
  if {![dict exists $option $key]} { error "synth.tcl: $key is missing" }
}
set out [dict get $option out]
file mkdir $out/reports

set_thread_count [dict get $option threads]

# the first library sets the units, the macros come last
foreach lib [dict get $option liberty] {
  read_liberty $lib
}

# flops with a scan twin only: the scan swap after the floorplan needs one for
# every register, and ASAP7 has none for DFFHQx4, negative-edge, set/reset or
# latch cells. Clock gating stays off, so the only ICGs are the ones
# instantiated in dpd_clock_gate. The weak x1p and xp cells are barred in the
# layout flow too.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, so that equivalence and the rtl check pair them by name
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}
set_register_policy keep
set_keep_registers

set sources {}
set source_list [open [dict get $option sources]]
foreach line [split [read $source_list] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $source_list
read_rtl -top [dict get $option top] -parameter NUM_TAPS=[dict get $option num_taps] {*}$sources

read_sdc -read_dir /opt/signoff [dict get $option sdc]

synthesize -stages $out/stages

write_netlist $out/[dict get $option top].v

# reports
report_results > $out/reports/results.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 4 > $out/reports/checks.txt
report_cell_usage -flat > $out/reports/cell_usage.txt

# cell count by kind and threshold voltage
set total 0
set macros 0
set flops 0
set buffers 0
set inverters 0
set vt_count [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[get_property $cell is_inverter]} { incr inverters }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr vt_count $vt }
}
set report [open $out/reports/cell_count.txt w]
puts $report [format "%-22s %s" num_taps [dict get $option num_taps]]
puts $report [format "%-22s %d" cells $total]
puts $report [format "%-22s %d" macros $macros]
puts $report [format "%-22s %d" flops $flops]
puts $report [format "%-22s %d" buffers $buffers]
puts $report [format "%-22s %d" inverters $inverters]
foreach {vt label} {L lvt R rvt SL slvt} {
  set count [dict get $vt_count $vt]
  puts $report [format "%-22s %d (%.1f%%)" $label $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %.1f" macro_area_um2 $macro_area]
close $report

set slvt_pct [expr {100.0 * [dict get $vt_count SL] / max($total, 1)}]
if {$slvt_pct > [dict get $option slvt_max_pct]} {
  error [format "synth.tcl: SLVT is %.1f%% of the cells, over the limit of %s%%" $slvt_pct [dict get $option slvt_max_pct]]
}
