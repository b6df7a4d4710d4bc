source [file join [file dirname [info script]] lib.tcl]
set step [flow_env VIEWS_STEP]
set views_dir [flow_env VIEWS_DIR]
set sdc [flow_env VIEWS_SDC constraints/dpd_func.sdc]
flow_start views_$step
set_thread_count [flow_env VIEWS_THREADS 4]
file mkdir $views_dir

# Each timing model is written in a session with its corner alone, because
# with several corners loaded every model takes the slow clock-to-output.
if {$step in {SS TT FF}} {
  set corner $step
  set ::timing_corners [dict create [string tolower $corner] $corner]
} else {
  set corner SS
  set ::timing_corners [dict create ss SS]
}
flow_read_corner_libraries
read_db [flow_env VIEWS_ODB]
set block [ord::get_db_block]

# The models are timed without set_driving_cell, which would add the input
# driver to every arc of the model and again at the top. The copies keep
# every other line and source each other from the copy folder.
if {$step in {SS TT FF}} {
  set copy_dir [file join $views_dir sdc]
  file mkdir $copy_dir
  set source_dir [file dirname $sdc]
  foreach file [glob [file join $source_dir *.sdc]] {
    set in [open $file]
    set lines {}
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} continue
      lappend lines [string map [list "$source_dir/" "$copy_dir/"] $line]
    }
    close $in
    set out [open [file join $copy_dir [file tail $file]] w]
    puts -nonewline $out [join $lines \n]
    close $out
  }
  set sdc [file join $copy_dir [file tail $sdc]]
}

set ::clock_tree_built 1
read_sdc $sdc
source [flow_env PLATFORM_DIR]/setRC.tcl
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}

switch $step {
  func - shift {
    write_sdc -digits 3 [file join $views_dir dpd_$step.sdc]
  }
  netlist {
    write_verilog -remove_cells [concat $filler_masters DECAP* [list $tap_master TAPCELL*]] [file join $views_dir dpd.v]
    write_abstract_lef [file join $views_dir dpd.lef]
  }
  SS - TT - FF {
    set spef [file join $views_dir dpd_$corner.spef]
    if {$routed} {
      extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    } else {
      puts "views: [flow_env VIEWS_ODB] has no routed wires, so the parasitics are estimated from placement"
      estimate_parasitics -placement -spef_file $spef
    }
    write_timing_model -library_name dpd_$corner [file join $views_dir dpd_$corner.lib]
  }
  default {
    flow_fail "no view step $step"
  }
}
flow_finish
