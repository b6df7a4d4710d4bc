source [file join [file dirname [info script]] settings.tcl]

# The viewer's window stays open after an error in a script, so every error
# is caught and ends the run.
if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach master $macro_masters { read_lef $platform/lef/$master.lef }
  read_def $::env(PICTURE_DIR)/9_route.def
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_x0 [expr {[$die xMin] / $units}]
  set die_y0 [expr {[$die yMin] / $units}]
  set die_x1 [expr {[$die xMax] / $units}]
  set die_y1 [expr {[$die yMax] / $units}]

  # cells as outlines only, no wiring, no fill
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Instances/Pins} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible false
  gui::set_display_controls {Misc/Scale bar} visible true

  # Macro names are written across the macro in two lines, the unit and the
  # memory wrapper. The viewer's own names run along the macro and are cut to
  # fit, which drops the tap index, so u_predistorter, u_tap and u_macro are
  # left out here.
  # Text is kept below 252 in every channel, because picture.py turns
  # 252 to 255 into near black when it reduces the palette.
  set label_size 12
  set text_colour #dcdcdc
  set line_offset 2.0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    incr macros
    set name [string map {\\ {}} [$inst getName]]
    regsub {\.u_macro$} $name {} name
    regsub {^u_predistorter\.} $name {} name
    regsub {\.u_tap\.} $name {.} name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set unit [join [lrange [split $name .] 0 end-1] .]
    set memory [lindex [split $name .] end]
    add_label -position [list $x [expr {$y + $line_offset}]] -anchor center -color $text_colour -size $label_size $unit
    add_label -position [list $x [expr {$y - $line_offset}]] -anchor center -color $text_colour -size $label_size $memory
  }
  if {!$macros} { error "the layout holds no macro" }

  # The viewer draws no pin marker while the pin's net is hidden, so each
  # signal pin gets a tick just outside its edge.
  set margin 9.0
  set pin_colour #00dcdc
  set tick 1.2
  foreach side {west east north south} { set ports($side) {} }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
      south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    switch $side {
      west { add_label -position [list [expr {$die_x0 - $tick}] $y] -anchor {right center} -color $pin_colour -size 8 "-" }
      east { add_label -position [list [expr {$die_x1 + $tick}] $y] -anchor {left center} -color $pin_colour -size 8 "-" }
      north { add_label -position [list $x [expr {$die_y1 + $tick}]] -anchor {bottom center} -color $pin_colour -size 4 "|" }
      south { add_label -position [list $x [expr {$die_y0 - $tick}]] -anchor {top center} -color $pin_colour -size 4 "|" }
    }
    lappend ports($side) [regsub {\[.*$} [string map {\\ {}} [$bterm getName]] {}]
  }

  # edge captions: port names, a shared prefix shortened to a star
  foreach side {west east north south} {
    set groups [dict create]
    foreach port [lsort -unique $ports($side)] {
      dict lappend groups [lindex [split $port _] 0] $port
    }
    set words {}
    dict for {first names} $groups {
      if {[llength $names] == 1} {
        lappend words [lindex $names 0]
        continue
      }
      set prefix [lindex $names 0]
      foreach port $names {
        while {![string match $prefix* $port]} { set prefix [string range $prefix 0 end-1] }
      }
      lappend words "${prefix}*"
    }
    set caption($side) "$side: [join $words {, }]"
  }
  set top [expr {$die_y1 + $margin / 2.0}]
  set bottom [expr {$die_y0 - $margin / 2.0}]
  add_label -position [list $die_x0 $top] -anchor {left center} -color $pin_colour -size $label_size $caption(west)
  add_label -position [list [expr {($die_x0 + $die_x1) / 2.0}] $top] -anchor center -color $pin_colour -size $label_size $caption(north)
  add_label -position [list $die_x1 $top] -anchor {right center} -color $pin_colour -size $label_size $caption(east)
  add_label -position [list [expr {($die_x0 + $die_x1) / 2.0}] $bottom] -anchor center -color $pin_colour -size $label_size $caption(south)

  set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
  save_image -area $area -width 1400 $::env(PICTURE_DIR)/floorplan_routed.png
} message]} {
  puts "floorplan_image: $message"
  exit 1
}
exit
