source [file join [file dirname [info script]] lib.tcl]
flow_start floorplan
flow_load 1_setup.odb
set block [ord::get_db_block]

# macros by role
set macros [flow_macros]
set taps {}
foreach macro $macros {
  switch [dict get $macro kind] {
    tap { dict set stack tap[dict get $macro tap] [dict get $macro role] [dict get $macro inst] }
    default { dict set stack [dict get $macro kind] [dict get $macro role] [dict get $macro inst] }
  }
  if {[dict get $macro kind] eq "tap"} { lappend taps [dict get $macro tap] }
}
set taps [lsort -integer -unique $taps]
set num_taps [llength $taps]
if {$num_taps < 3 || $num_taps > 5 || [lindex $taps end] != $num_taps - 1} {
  flow_fail "tap macros name taps {$taps}; 3 to 5 taps numbered from 0 are expected"
}
foreach tap $taps {
  if {[lsort [dict keys [dict get $stack tap$tap]]] ne {a0 a1 b0 b1}} { flow_fail "tap $tap lacks one of its four macros" }
}
if {[lsort [dict keys [dict get $stack capture]]] ne {fb tx}} { flow_fail "capture macros tx and fb not found" }
if {[lsort [dict keys [dict get $stack transient]]] ne {ping pong}} { flow_fail "transient macros ping and pong not found" }
puts "flow: NUM_TAPS $num_taps from [llength $macros] macros"

# area at synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[flow_is_macro $inst]} {
    set macro_area [expr {$macro_area + [flow_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [flow_area $inst]}]
  }
}
set units [flow_unit_areas]

# A speed grade keeps the base's outline and columns, so it is sized from the
# areas that the base's floorplan recorded and not from its own netlist.
set own_cell_area $cell_area
set sizes_file [flow_env FLOORPLAN_SIZES none]
if {$sizes_file ne "none"} {
  source $sizes_file
  puts [format "flow: sized from %s, %.1f um2 of cells against %.1f um2 here" $sizes_file $cell_area $own_cell_area]
}
set sizes [open [file join $results_dir floorplan_sizes.tcl] w]
puts $sizes [list set cell_area $cell_area]
puts $sizes [list set macro_area $macro_area]
puts $sizes [list set units $units]
close $sizes
proc unit_area {name} {
  upvar units units
  expr {[dict exists $units $name] ? [dict get $units $name] : 0.0}
}

# outline
set core_side [snap_up [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}] $stack_grid]
set die_side [expr {$core_side + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_side}]
set core_y1 $core_x1
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# column widths
set tap_width [um [[[dict get $stack tap0 a0] getMaster] getWidth]]
set tap_height [um [[[dict get $stack tap0 a0] getMaster] getHeight]]
set capture_width [um [[[dict get $stack capture tx] getMaster] getWidth]]
set stack_height [expr {4 * $tap_height + 3 * $stack_gap}]
set back_gap [expr {2 * $halo_back}]

proc logic_width {area height} {
  global channel_density logic_width_min
  expr {max($logic_width_min, $area / ($channel_density * $height))}
}

set columns {}
proc column {kind width args} {
  upvar columns columns
  lappend columns [dict create kind $kind width $width {*}$args]
}
proc channel {logic area halos} {
  global layout_grid stack_height
  upvar columns columns
  set width [snap_up [expr {$halos + [logic_width $area $stack_height]}] $layout_grid]
  column channel $width logic $logic area $area free [expr {$width - $halos}]
}
proc pair {left right} {
  global tap_width halo_pin back_gap
  upvar columns columns units units
  column macro $tap_width stack tap$left orient MY
  channel "tap$left tap$right" [expr {[unit_area tap$left] + [unit_area tap$right]}] [expr {2 * $halo_pin}]
  column macro $tap_width stack tap$right orient R0
  column gap $back_gap
}
pair 0 1
column macro $capture_width stack capture member tx orient MY
channel capture [unit_area capture] [expr {2 * $halo_pin}]
column macro $capture_width stack capture member fb orient R0
column gap $back_gap
if {$num_taps >= 4} { pair 2 3 }
if {$num_taps != 4} {
  set last [expr {$num_taps - 1}]
  column macro $tap_width stack tap$last orient MY
  channel tap$last [unit_area tap$last] [expr {$halo_pin + $halo_back}]
}
column macro $tap_width stack transient orient MY

set fixed 0.0
foreach item $columns { set fixed [expr {$fixed + [dict get $item width]}] }
set strips [expr {$core_side - $fixed}]
set west_area [expr {[unit_area envelope] + [unit_area lookahead] + ([unit_area passthru] + [unit_area top]) / 2}]
set east_area [expr {[unit_area predistorter] + [unit_area transient] + ([unit_area passthru] + [unit_area top]) / 2}]
set west_width [snap_down [expr {$strips * $west_area / ($west_area + $east_area)}] $layout_grid]
set west_width [expr {min(max($west_width, $strip_width_min), $strips - $strip_width_min)}]
set east_width [expr {$strips - $west_width}]
if {$west_width < $strip_width_min || $east_width < $strip_width_min} {
  flow_fail [format "strips of %.1f and %.1f um are under %.1f um" $west_width $east_width $strip_width_min]
}

# bands
set stack_y [snap_down [expr {$core_y0 + ($core_side - $stack_height) / 2}] $stack_grid]
set south_band [expr {$stack_y - $core_y0}]
set north_band [expr {$core_y1 - $stack_y - $stack_height}]
if {$south_band < $band_height_min || $north_band < $band_height_min} {
  flow_fail [format "bands of %.1f and %.1f um under the %.1f-um stacks are too low" $south_band $north_band $stack_height]
}
set transient_y [expr {$stack_y + [snap_down [expr {($stack_height - 2 * $tap_height - $stack_gap) / 2}] $stack_grid]}]

# macros west to east
set x [expr {$core_x0 + $west_width}]
set placed {}
foreach item $columns {
  if {[dict get $item kind] eq "macro"} {
    set x [expr {$core_x0 + [snap_up [expr {$x - $core_x0}] $layout_grid]}]
    set name [dict get $item stack]
    switch $name {
      transient { set members {ping pong}; set y $transient_y }
      capture { set members [list [dict get $item member]]; set y $stack_y }
      default { set members {a0 a1 b0 b1}; set y $stack_y }
    }
    foreach member $members {
      set inst [dict get $stack $name $member]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $item orient] -exact
      $inst setPlacementStatus FIRM
      lappend placed [list [flow_plain_name [$inst getName]] $x $y [dict get $item orient]]
      set y [expr {$y + [um [[$inst getMaster] getHeight]] + $stack_gap}]
    }
  }
  dict set item x $x
  lappend layout $item
  set x [expr {$x + [dict get $item width]}]
}
set east_edge [expr {$x + $halo_pin}]
flow_check_macros

# rows and keep-outs
flow_cut_rows

# arithmetic
set report [open [file join $reports_dir floorplan.txt] w]
puts $report [format "cell area at synthesis      %10.1f um2" $cell_area]
if {$sizes_file ne "none"} {
  puts $report [format "  taken from %s, this netlist %.1f um2" $sizes_file $own_cell_area]
}
puts $report [format "macro area (%2d macros)      %10.1f um2" [llength $macros] $macro_area]
puts $report [format "core side sqrt(%.1f / %.2f) = %.2f, on a %.2f-um grid %.2f um" \
  [expr {$cell_area + $macro_area}] $core_utilization [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}] $stack_grid $core_side]
puts $report [format "die side %.2f um (core margin %.2f um)" $die_side $core_margin]
puts $report [format "utilization at synthesis %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
puts $report [format "NUM_TAPS %d, stack height %.2f um, south band %.2f um, north band %.2f um" $num_taps $stack_height $south_band $north_band]
puts $report "unit areas (um2):"
foreach unit [lsort [dict keys $units]] { puts $report [format "  %-14s %9.1f" $unit [dict get $units $unit]] }
puts $report [format "strips %.2f um: west %.2f (%.0f um2), east %.2f (%.0f um2)" $strips $west_width $west_area $east_width $east_area]
puts $report "columns west to east (x from the die origin):"
foreach item $layout {
  set text [format "  %-8s x %8.3f width %7.3f" [dict get $item kind] [dict get $item x] [dict get $item width]]
  if {[dict get $item kind] eq "macro"} { append text "  [dict get $item stack] [dict get $item orient]" }
  if {[dict get $item kind] eq "channel"} {
    set logic_area [dict get $item area]
    set density [expr {$logic_area / ([dict get $item free] * $stack_height)}]
    append text [format "  %s %.0f um2, density %.1f %%" [dict get $item logic] $logic_area [expr {100 * $density}]]
    lappend channels [format "{\"logic\": \"%s\", \"width\": %.3f, \"density\": %.4f}" [dict get $item logic] [dict get $item width] $density]
  }
  puts $report $text
}
puts $report "macros:"
foreach entry $placed { puts $report [format "  %-48s %8.3f %8.3f %s" {*}$entry] }
close $report
puts [exec cat [file join $reports_dir floorplan.txt]]

set record [open [file join $results_dir floorplan.json] w]
puts $record "{"
puts $record [format "  \"num_taps\": %d," $num_taps]
puts $record [format "  \"cell_area_um2\": %.3f," $cell_area]
puts $record [format "  \"macro_area_um2\": %.3f," $macro_area]
puts $record [format "  \"core\": \[%.3f, %.3f, %.3f, %.3f\]," $core_x0 $core_y0 $core_x1 $core_y1]
puts $record [format "  \"stack_y\": %.3f," $stack_y]
set entries {}
foreach entry $placed { lappend entries [format "\"%s\": \"%s\"" [lindex $entry 0] [lindex $entry 3]] }
puts $record "  \"orient\": {[join $entries {, }]},"
puts $record "  \"channels\": \[[join $channels {, }]\]"
puts $record "}"
close $record

flow_hook floorplan
flow_finish 2_floorplan.odb
