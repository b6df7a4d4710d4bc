source [file join [file dirname [info script]] settings.tcl]

# The viewer's window stays open after an error in a script, so every error
# is caught and ends the run.
if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach master $macro_masters { read_lef $platform/lef/$master.lef }

  # the ECO stages name their layout and list of changes
  set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "eco"}]
  set layout [dict get {eco 10_eco.def metal 11_metal.def} $stage]
  read_def $::env(RESULTS_DIR)/$layout
  set block [ord::get_db_block]

  # the added, resized or reconnected cells, highlighted over the region that
  # holds them, with the new nets of a metal change
  set channel [open $::env(REPORTS_DIR)/${stage}_cells.txt]
  set lines [split [read $channel] \n]
  close $channel
  foreach line [lsearch -all -inline -regexp $lines {^net }] {
    if {[$block findNet [lindex $line 1]] eq "NULL"} { error "net [lindex $line 1] is not in the layout" }
    gui::highlight_net [lindex $line 1] 1
  }
  set lines [lsearch -all -inline -regexp $lines {^(added|resized|spare) }]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach line $lines {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} { error "changed cell [lindex $line 1] is not in the layout" }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {![llength $lines]} { error "no changed cell is listed" }
  set units [$block getDbUnitsPerMicron]
  set area [list [expr {$x0 / $units - $eco_image_margin}] [expr {$y0 / $units - $eco_image_margin}] \
    [expr {$x1 / $units + $eco_image_margin}] [expr {$y1 / $units + $eco_image_margin}]]
  set folder $::env(RESULTS_DIR)/images
  file mkdir $folder
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -area $area -resolution [set ${stage}_image_resolution] $folder/${stage}_region.png
} message]} {
  puts "eco_image: $message"
  exit 1
}
exit
