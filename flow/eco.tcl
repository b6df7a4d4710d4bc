source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
flow_start eco
set ::clock_tree_built 1
flow_read_corner_libraries
read_db [flow_env ECO_START]
flow_read_constraints
flow_use_extraction_rules
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# The comparison leaves the spares out by name, since no synthesized netlist
# has them. They are held and locked through the stage and freed again at
# its end, so that their flops stay open to a later clock tree.
set spare_record [file join [file dirname [flow_env ECO_START]] spares.txt]
flow_check_spares $spare_record
set spares {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  lappend spares [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
puts "flow: [llength $spares] spare cells held"

# changed endpoints
interp recursionlimit {} 20000
set new_netlist [eco_read_netlist [flow_env ECO_NETLIST]]
set old_netlist [eco_db_netlist]
eco_index new $new_netlist
eco_index old $old_netlist
set new_values [eco_endpoints new $new_netlist]
set old_values [eco_endpoints old $old_netlist]
puts "flow: [dict size $new_values] endpoints compared over $eco_patterns random patterns"

set changed {}
set added_registers {}
dict for {point value} $new_values {
  if {![dict exists $old_values $point]} {
    lappend added_registers [lindex [eco_split $point] 0]
    lappend changed $point
  } elseif {[dict get $old_values $point] != $value} {
    lappend changed $point
  }
}
dict for {point value} $old_values {
  if {![dict exists $new_values $point]} { flow_fail "[flow_plain_name $point] is gone from the new netlist, and removing a register would break its scan chain" }
}
foreach point $changed {
  puts "flow: changed [flow_plain_name $point]"
  if {[lindex [eco_split $point] 0] eq ""} { flow_fail "output port $point changed, and the stage changes no port" }
  if {![string match $eco_scope $point]} { flow_fail "[flow_plain_name $point] changed outside the ECO scope $eco_scope" }
}
foreach pattern $eco_registers {
  if {![llength [lsearch -all -glob $changed $pattern]]} { flow_fail "no changed register matches $pattern" }
}
if {![llength $changed]} { flow_fail "the new netlist changes no register" }

# cones in the new netlist
set new_cells [dict get $new_netlist cells]
set cone_cells [dict create]
set cone_roots [dict create]
foreach point $changed {
  lassign [eco_split $point] register pin
  set root [dict get $new_cells $register pins $pin]
  set stack [list $root]
  set seen [dict create]
  set leaves {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists eco_driver(new,$net)]} { flow_fail "net $net in the cone of [flow_plain_name $point] has no driver" }
    lassign $eco_driver(new,$net) name driver_pin
    if {$name eq "" || [dict get [eco_master [dict get $new_cells $name master]] sequential]} {
      lappend leaves $net
      continue
    }
    dict lappend cone_cells $name $point
    dict for {input input_net} [dict get $new_cells $name pins] {
      if {$input ne $driver_pin} { lappend stack $input_net }
    }
  }
  dict set cone_roots $point [dict create net $root leaves $leaves]
}
puts "flow: [dict size $cone_cells] cells in the cones of [llength $changed] changed endpoints"

# frozen state
set frozen [dict create]
set frozen_placed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr frozen_placed }
}
set frozen_pins [dict create]
foreach bterm [$block getBTerms] {
  dict set frozen_pins [$bterm getName] [lmap pin [$bterm getBPins] { [$pin getBBox] ll }]
}
puts "flow: $frozen_placed placed cells in the frozen layout"

# paths before and after
set changed_pins [get_pins -quiet [lmap point $changed { flow_plain_name $point }]]
set unit_pins [get_pins $eco_scope/D]
file delete [file join $reports_dir eco_paths.txt]
extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
flow_slack_line "frozen layout, extracted"
eco_path_report eco_paths.txt "frozen layout, changed endpoints" $changed_pins 3
eco_path_report eco_paths.txt "frozen layout, $eco_scope" $unit_pins 1

# new cells
global_route -start_incremental
set touched [dict create]
foreach register $added_registers {
  set master [[ord::get_db] findMaster [dict get $new_cells $register master]]
  odb::dbInst_create $block $master $register
}

set net_map [dict create]
set created {}
dict for {name points} $cone_cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $new_cells $name master]] $eco_prefix[string trim $name _]]
  if {$inst eq "NULL"} { flow_fail "cell $eco_prefix[string trim $name _] could not be created" }
  lappend created $inst
  set info [eco_master [dict get $new_cells $name master]]
  dict for {pin net} [dict get $new_cells $name pins] {
    if {$pin in [dict get $info outputs]} {
      set db_net [odb::dbNet_create $block ${eco_prefix}net_[string trim [flow_plain_name $net] _]]
      if {$db_net eq "NULL"} { flow_fail "net for $net could not be created" }
      dict set net_map $net $db_net
    }
  }
}

# changed registers that each leaf reaches
set leaf_points [dict create]
dict for {point root} $cone_roots {
  foreach leaf [dict get $root leaves] { dict lappend leaf_points $leaf $point }
}

# A register's output can drive a long buffered net, and one more load far
# away on the register itself slowed every path from it (u_regs.core_reset by
# 62 ps). A leaf is therefore taken from the copy behind buffers alone whose
# driver lies nearest the changed registers that read it.
proc eco_nearest_copy {db_net points} {
  global block
  set x 0.0
  set y 0.0
  foreach point $points {
    lassign [[$block findInst [lindex [eco_split $point] 0]] getLocation] px py
    set x [expr {$x + $px / double([llength $points])}]
    set y [expr {$y + $py / double([llength $points])}]
  }
  set best Inf
  set nearest $db_net
  set stack [list $db_net]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $net
        }
      } elseif {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
        }
      }
    }
  }
  return $nearest
}

# leaves by their driver
proc eco_leaf_net {net} {
  global eco_driver block net_map touched leaf_points
  if {[dict exists $net_map $net]} { return [dict get $net_map $net] }
  lassign $eco_driver(new,$net) name pin
  if {$name eq ""} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { flow_fail "cone leaf $net: port $pin is not in the layout" }
    set db_net [$bterm getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "cone leaf $net: [flow_plain_name $name] is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "cone leaf $net: [flow_plain_name $name] has no pin $pin in the layout" }
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
      set db_net [odb::dbNet_create $block ${::eco_prefix}net_[string trim [flow_plain_name $net] _]]
      $iterm connect $db_net
    } elseif {[dict exists $leaf_points $net]} {
      set db_net [eco_nearest_copy $db_net [dict get $leaf_points $net]]
    }
  }
  dict set net_map $net $db_net
  dict set touched [$db_net getName] 1
  return $db_net
}

dict for {name points} $cone_cells {
  set inst [$block findInst $eco_prefix[string trim $name _]]
  dict for {pin net} [dict get $new_cells $name pins] {
    [$inst findITerm $pin] connect [eco_leaf_net $net]
  }
}

# endpoints to the new cones
set dead {}
foreach point $changed {
  lassign [eco_split $point] register pin
  set iterm [[$block findInst $register] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend dead [$old getName]
  }
  $iterm connect [eco_leaf_net [dict get $cone_roots $point net]]
}

# sweep of the old cones
set removed 0
while {[llength $dead]} {
  set net [$block findNet [lindex $dead end]]
  set dead [lrange $dead 0 end-1]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm } else { incr loads }
  }
  if {$loads} {
    dict set touched [$net getName] 1
    continue
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    if {[dict get [eco_master [[$inst getMaster] getName]] sequential] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} { lappend dead [$input getName] }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "flow: [llength $created] cells copied from the new netlist, $removed dead cells removed"

# Each copied cell starts at the mean place of the registers and ports of
# its cones.
proc eco_point_place {net} {
  global eco_driver block
  lassign $eco_driver(new,$net) name pin
  if {$name eq ""} {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$block findInst $name] getLocation]
}

set root_places [dict create]
dict for {point root} $cone_roots {
  set places {}
  set root_inst [$block findInst [lindex [eco_split $point] 0]]
  if {[$root_inst isPlaced]} { lappend places [$root_inst getLocation] }
  foreach leaf [dict get $root leaves] { lappend places [eco_point_place $leaf] }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  dict set root_places $point [list $x $y]
}

# A new register takes the clock leaf of the nearest register on the same
# clock in the new netlist. It stays off the scan chains.
foreach register $added_registers {
  lassign [dict get $root_places $register/D] x y
  set inst [$block findInst $register]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend created $inst
  set clock [dict get $new_cells $register pins CLK]
  set twin ""
  set nearest Inf
  dict for {name cell} $new_cells {
    if {$name eq $register || ![dict exists $cell pins CLK] || [dict get $cell pins CLK] ne $clock} continue
    set other [$block findInst $name]
    if {$other eq "NULL" || [$other findITerm CLK] eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set twin $other
    }
  }
  if {$twin eq ""} { flow_fail "no register of the layout shares the clock of new register [flow_plain_name $register]" }
  set clock_net [[$twin findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set touched [$clock_net getName] 1
  puts "flow: new register [flow_plain_name $register] clocked beside [flow_plain_name [$twin getName]], off the scan chains"
}
dict for {name points} $cone_cells {
  set xs {}
  set ys {}
  foreach point [lsort -unique $points] {
    lassign [dict get $root_places $point] x y
    lappend xs $x
    lappend ys $y
  }
  set inst [$block findInst $eco_prefix[string trim $name _]]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
global_connect

# Placement with every other cell locked. Fill is taken out of a window
# around the cells, grown until it frees a few times their area, and put
# back afterwards wherever no cell took its place.
proc eco_place {insts} {
  global block eco_fill_share
  set moving [dict create]
  set area 0.0
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $insts {
    dict set moving [$inst getName] 1
    set area [expr {$area + [flow_area $inst]}]
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set locked {}
  set fillers {}
  set reach [dbu 50]
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && $x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
      lappend fillers $inst
    } else {
      lappend locked $inst
    }
  }

  set margin 0
  set freed 0.0
  while {$freed < $eco_fill_share * $area} {
    set margin [expr {$margin + [dbu 1]}]
    if {$margin > $reach} { flow_fail "no room for [format %.1f $area] um2 of cells within 50 um" }
    set window {}
    set freed 0.0
    foreach inst $fillers {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
        lappend window $inst
        set freed [expr {$freed + [flow_area $inst]}]
      }
    }
  }
  set removed {}
  set taken [dict create]
  foreach inst $window {
    lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set taken [$inst getName] 1
  }
  foreach inst $fillers {
    if {![dict exists $taken [$inst getName]]} { lappend locked $inst }
  }
  foreach inst $window { odb::dbInst_destroy $inst }
  puts [format "flow: %d fill cells (%.1f um2) taken out %.1f um around %d cells (%.1f um2)" \
    [llength $removed] $freed [um $margin] [llength $insts] $area]

  detailed_placement

  set rows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $removed {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set free 1
    if {[dict exists $rows [$box yMin]]} {
      foreach span [dict get $rows [$box yMin]] {
        if {[lindex $span 0] < [$box xMax] && [$box xMin] < [lindex $span 1]} { set free 0; break }
      }
    }
    if {$free} {
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  incr ::fill_displaced [expr {[llength $removed] - $restored}]
  puts "flow: $restored fill cells put back, [expr {[llength $removed] - $restored}] displaced"
}

flow_hook eco
set fill_displaced 0
eco_place $created
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
set router_violations [eco_route [dict keys $touched]]
if {$router_violations} { flow_fail "$router_violations router violations after the change" }

# Timing is repaired on the extracted change by steps that reach only the
# changed endpoints. Hold repair of the whole design padded endpoints that
# the change does not reach and moved 336 frozen cells, despite
# set_dont_touch and -skip_cell_moves. repair_timing therefore runs only for
# setup, only when a changed endpoint misses, and with every frozen cell held
# and locked.
extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
flow_slack_line "after the change, extracted"
set changed_pins [get_pins [lmap point $changed { flow_plain_name $point }]]
set unit_pins [get_pins $eco_scope/D]

set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental

set setup_slack [eco_slack $changed_pins max ss]
if {$setup_slack < $setup_margin} {
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# hold buffers at the changed endpoints
set hold_buffers 0
foreach pin $changed_pins {
  set added 0
  while {min([eco_slack $pin min ff], [eco_slack $pin min ss]) < $hold_margin} {
    if {[incr added] > $eco_hold_buffers_max} { flow_fail "hold at [get_full_name $pin] misses after $eco_hold_buffers_max buffers" }
    set box [[[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]] getBBox]
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name ${eco_prefix}hold -net_name ${eco_prefix}hold_net
    incr hold_buffers
  }
}
puts [format "flow: setup %.1f ps at the changed endpoints, %d hold buffers added" $setup_slack $hold_buffers]

set repaired {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { lappend repaired $inst }
}
puts "flow: [llength $repaired] cells added or resized by the repair"
if {[llength $repaired]} {
  eco_place $repaired
  set touched [dict create]
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
  }
  set router_violations [eco_route [dict keys $touched]]
  if {$router_violations} { flow_fail "$router_violations router violations after the repair" }
} else {
  global_route -end_incremental
}

# fill, supplies and rule check
filler_placement -prefix ${eco_prefix}fill_ $filler_masters
global_connect
check_placement -verbose
flow_check_supply
set check [file join $reports_dir eco_check_drc.rpt]
drt::check_drc -output_file $check
set channel [open $check]
set rule_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $rule_violations rule violations in the changed layout"
if {$rule_violations} { flow_fail "$rule_violations rule violations in the changed layout, see $check" }

extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
flow_slack_line "ECO layout, extracted"
if {[worst_slack -max -scene ss] < $setup_margin} {
  flow_fail [format "setup misses by %.1f ps in the ECO layout" [expr {$setup_margin - [worst_slack -max -scene ss]}]]
}
eco_path_report eco_paths.txt "ECO layout, changed endpoints" $changed_pins 3
eco_path_report eco_paths.txt "ECO layout, $eco_scope" $unit_pins 1

# changes against the frozen layout
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_removed 0 fill_added 0]
set listed {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    if {[string match ${eco_prefix}fill_* $name]} { dict incr counts fill_added }
    continue
  }
  dict set present $name 1
  if {![dict exists $frozen $name]} {
    dict incr counts added
    lappend listed "added $name"
    continue
  }
  lassign [dict get $frozen $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "flow: [flow_plain_name $name] moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    dict incr counts moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
    lappend listed "resized $name"
  }
}
dict for {name record} $frozen {
  if {![dict exists $present $name]} {
    dict incr counts removed
    lappend listed "removed $name"
  }
}
dict set counts fill_removed $fill_displaced
foreach bterm [$block getBTerms] {
  if {[lmap pin [$bterm getBPins] { [$pin getBBox] ll }] ne [dict get $frozen_pins [$bterm getName]]} {
    flow_fail "pin [$bterm getName] moved"
  }
}

set changed_cells [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set changed_pct [expr {100.0 * $changed_cells / $frozen_placed}]
set channel [open [file join $reports_dir summary_eco.txt] w]
puts $channel "changed_endpoints [llength $changed]"
puts $channel "cone_cells [dict size $cone_cells]"
dict for {key value} $counts { puts $channel "cells_$key $value" }
puts $channel "frozen_placed_cells $frozen_placed"
puts $channel [format "changed_pct %.3f" $changed_pct]
puts $channel "router_violations $router_violations"
puts $channel "rule_violations $rule_violations"
close $channel
set channel [open [file join $reports_dir eco_cells.txt] w]
puts $channel [join $listed \n]
close $channel
puts [format "flow: %d added, %d removed, %d resized, %d moved: %d of %d placed cells (%.2f%%)" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  $changed_cells $frozen_placed $changed_pct]

if {[dict get $counts moved]} { flow_fail "[dict get $counts moved] frozen cells moved" }
if {$changed_pct >= $eco_changed_max_pct} {
  flow_fail [format "%d changed cells are %.2f%% of the frozen layout's %d, not under %.1f%%" $changed_cells $changed_pct $frozen_placed $eco_changed_max_pct]
}

foreach entry $spares {
  lassign $entry inst held status
  $inst setDoNotTouch $held
  $inst setPlacementStatus $status
}
flow_check_spares $spare_record

write_db [file join $results_dir 10_eco.odb]
write_def [file join $results_dir 10_eco.def]
write_verilog -remove_cells [concat $filler_masters [list $tap_master TAPCELL*]] [file join $results_dir 10_eco.v]
flow_finish
