source [file join [file dirname [info script]] settings.tcl]

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { flow_fail "environment variable $name is not set" }
  return $default
}

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow_hook {stage} {
  set folder [flow_env FLOW_HOOK_DIR none]
  set hook [file join $folder $stage.tcl]
  if {$folder ne "none" && [file exists $hook]} {
    puts "flow: hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc flow_start {stage} {
  set ::flow_stage $stage
  set ::flow_started [clock milliseconds]
  set ::results_dir [flow_env RESULTS_DIR]
  set ::reports_dir [flow_env REPORTS_DIR]
  file mkdir $::results_dir $::reports_dir
  set_thread_count $::thread_count
}

proc flow_finish {{odb ""}} {
  if {$odb ne ""} { write_db [file join $::results_dir $odb] }
  set seconds [expr {([clock milliseconds] - $::flow_started) / 1000.0}]
  set log [open [file join $::reports_dir runtime_$::flow_stage.txt] w]
  puts $log [format "%-14s %8.1f s" $::flow_stage $seconds]
  close $log
  puts [format "flow: %s done in %.1f s" $::flow_stage $seconds]
}

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# libraries and constraints

proc flow_read_libraries {} {
  set platform [flow_env PLATFORM_DIR]
  foreach flavour $::vt_flavours {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  foreach master $::macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# Slow and fast corners in one session, for the stages behind the clock tree.
# The macros have a typical view only, which serves both corners under the
# constraints' own derate. The 2025 reissue of one fast library is left out,
# so that each corner reads the same cells as sign-off.
proc flow_read_corner_libraries {} {
  set platform [flow_env PLATFORM_DIR]
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner suffix} $::timing_corners {
    foreach flavour $::vt_flavours {
      foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${suffix}_nldm_2*.lib*]] {
        if {[string match *_250407.* $file]} continue
        read_liberty -corner $corner $file
      }
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

# Behind the clock tree, wire estimates should foretell extraction. By the
# layer values alone the clk tree read 30 ps later than once routed, and a
# balance against it left axi_clk that much late. The hook loads the
# extraction rules where the tool takes them for estimates.
proc flow_use_extraction_rules {} {
  flow_hook estimates
}

proc flow_load_corners {odb} {
  flow_read_corner_libraries
  read_db [file join $::results_dir $odb]
  flow_read_constraints
  flow_use_extraction_rules
}

proc flow_read_lefs {} {
  set platform [flow_env PLATFORM_DIR]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# A query that matches nothing is only a warning in the timer, so every
# object query is wrapped to collect such names, and the stage stops on them.
proc flow_strict_queries {} {
  set ::flow_unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_loose_$command] ne ""} continue
    rename ::$command ::flow_loose_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [uplevel 1 [list ::flow_loose_@ {*}$args]]
      if {$found eq "" && "-quiet" ni $args} {
        lappend ::flow_unmatched "@ $args"
      }
      return $found
    }]
  }
}

proc flow_read_constraints {} {
  flow_strict_queries
  read_sdc [flow_env SDC_FILE]
  if {[llength $::flow_unmatched]} {
    foreach query $::flow_unmatched { puts "flow: matches nothing: $query" }
    flow_fail "[llength $::flow_unmatched] constraint queries match nothing"
  }
  set_dont_use $::dont_use
  source [flow_env PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  }
  flow_hook constraints
}

proc flow_load {odb} {
  flow_read_libraries
  read_db [file join $::results_dir $odb]
  flow_read_constraints
}

# repairs

# The buffers and inverters fed from the scan_en port.
proc flow_scan_enable_cells {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend cells $inst
        foreach pin [$inst getITerms] {
          if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Case analysis holds scan_en in both modes, so the repairs neither see the
# slew on its tree nor keep its buffers: setup repair once shrank one to a
# BUFx2 driving 58 fF. Design rules are therefore repaired with the case
# lifted, and the tree is then kept from later repairs.
proc flow_repair_design {} {
  foreach inst [flow_scan_enable_cells] { $inst setDoNotTouch 0 }
  unset_case_analysis [get_ports scan_en]
  repair_design
  flow_read_constraints
  flow_use_extraction_rules
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
  set cells [flow_scan_enable_cells]
  foreach inst $cells { $inst setDoNotTouch 1 }
  puts "flow: [llength $cells] buffers of scan_en held"
}

# setup reserve on the registers that the planned metal change reaches, set
# as clock uncertainty on their clock pins for the setup repair only
proc flow_metal_reserve {on} {
  set pins {}
  foreach pattern $::metal_reserve_cells {
    set found [get_pins -quiet $pattern/CLK]
    if {![llength $found]} { flow_fail "metal reserve $pattern matches no register" }
    lappend pins {*}$found
  }
  if {$on} {
    set_clock_uncertainty -setup [expr {$::metal_reserve_base + $::metal_reserve}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

proc flow_slack_line {when} {
  puts [format "flow: %s: setup wns %.1f tns %.1f (ss), hold wns %.1f (ff) %.1f (ss)" $when \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ff] [worst_slack -min -scene ss]]
}

# names

proc flow_plain_name {name} { string map {\\ ""} $name }

proc flow_unit_of {name} {
  set name [flow_plain_name $name]
  if {[regexp {g_tap[^0-9A-Za-z]{0,3}([0-9]+)} $name -> tap]} { return tap$tap }
  foreach unit {capture transient axi regs envelope lookahead passthru predistorter} {
    if {[regexp "^u_${unit}\[^0-9A-Za-z\]" $name]} { return $unit }
  }
  return top
}

proc flow_is_anonymous {name} { regexp {^_[0-9]+_$} $name }

proc flow_is_macro {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }

proc flow_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Each macro with its role: tap index and bank, capture or transient.
proc flow_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![flow_is_macro $inst]} continue
    set name [flow_plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {g_tap[^0-9A-Za-z]{0,3}([0-9]+).*u_ram_([ab][01])} $name -> tap bank]} {
      lappend found [dict create inst $inst kind tap tap $tap role $bank]
    } elseif {$master eq "fakeram_256x64" && [regexp {u_transient.*u_ram_(ping|pong)} $name -> role]} {
      lappend found [dict create inst $inst kind transient role $role]
    } elseif {$master eq "fakeram7_2048x39" && [regexp {u_capture.*u_ram_(tx|fb)} $name -> role]} {
      lappend found [dict create inst $inst kind capture role $role]
    } else {
      flow_fail "macro $name ($master) has no place in the floorplan"
    }
  }
  return $found
}

# The unit of each cell. Combinational cells have no names after flat
# synthesis, so each one joins the unit of the nearest named register or
# macro that it feeds.
proc flow_unit_owners {} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[flow_is_anonymous $name]} continue
    set unit [flow_unit_of $name]
    if {$unit eq "top"} continue
    set owner($name) $unit
    lappend queue $inst
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit $owner([$inst getName])
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach source [$net getITerms] {
          if {[$source getIoType] ne "OUTPUT"} continue
          set driver [$source getInst]
          set name [$driver getName]
          if {[info exists owner($name)]} continue
          set owner($name) $unit
          lappend next $driver
        }
      }
    }
    set queue $next
  }
  return [array get owner]
}

proc flow_unit_areas {} {
  array set owner [flow_unit_owners]
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flow_is_macro $inst]} continue
    set name [$inst getName]
    set unit [expr {[info exists owner($name)] ? $owner($name) : "top"}]
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + [flow_area $inst]}]
  }
  return $areas
}

# keep-outs

# Halo of a placed macro as {left bottom right top} in microns. Pins sit on
# the west edge in R0 and on the east edge when mirrored.
proc flow_halo {inst} {
  if {[$inst getOrient] eq "MY"} {
    return [list $::halo_back $::halo_end $::halo_pin $::halo_end]
  }
  return [list $::halo_pin $::halo_end $::halo_back $::halo_end]
}

proc flow_halo_box {inst} {
  set box [$inst getBBox]
  lassign [flow_halo $inst] left bottom right top
  list [expr {[um [$box xMin]] - $left}] [expr {[um [$box yMin]] - $bottom}] \
       [expr {[um [$box xMax]] + $right}] [expr {[um [$box yMax]] + $top}]
}

# Rows are cut around each macro's own halo, which differs by side, so the
# placer and the tap inserter see exactly the free area.
proc flow_cut_rows {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[flow_is_macro $inst]} { lappend boxes [flow_halo_box $inst] }
  }
  set count 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [um [$site getWidth]]
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set blocked {}
    foreach halo $boxes {
      lassign $halo left bottom right top
      if {$bottom < $y1 && $top > $y0 && $left < $x1 && $right > $x0} { lappend blocked [list $left $right] }
    }
    if {![llength $blocked]} continue
    set free {}
    set start $x0
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span left right
      if {$left > $start} { lappend free [list $start $left] }
      if {$right > $start} { set start $right }
    }
    if {$start < $x1} { lappend free [list $start $x1] }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $free {
      lassign $span left right
      set left [expr {$x0 + [snap_up [expr {$left - $x0}] $site_width]}]
      set sites [expr {int(floor(($right - $left) / $site_width + 1e-9))}]
      if {$sites * $site_width < $::row_width_min} continue
      odb::dbRow_create $block ${name}_$piece $site [dbu $left] [dbu $y0] $orient HORIZONTAL $sites [$site getWidth]
      incr piece
    }
    incr count
  }
  puts "flow: cut $count rows around [llength $boxes] macro halos"
}

# Short rows beside macros can come out of the tap inserter without taps, so
# every row piece is checked and given taps where a cell could lie too far away.
proc flow_mend_taps {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_master]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps $y [um $x]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set inside {}
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] { if {$x >= $x0 - 1e-6 && $x <= $x1} { lappend inside $x } }
    }
    set inside [lsort -real $inside]
    set gaps {}
    set last $x0
    foreach x $inside { lappend gaps [list $last $x]; set last $x }
    lappend gaps [list $last $x1]
    if {![llength $inside]} { set gaps [list [list $x0 $x1]] }
    foreach gap $gaps {
      lassign $gap left right
      if {$right - $left <= 2.0 * $::tap_distance && [llength $inside]} continue
      set site_width [um [[$row getSite] getWidth]]
      set x [expr {$x0 + [snap_down [expr {($left + $right) / 2.0 - $x0}] $site_width]}]
      set inst [odb::dbInst_create $block $master TAP_MEND_$added]
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $x] $y
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
  puts "flow: $added taps added to short rows"
}

# Padding on the transient unit's cells keeps its area sparse, so that the
# later change to the unit finds room beside its tables.
proc flow_pad_transient {} {
  set block [ord::get_db_block]
  set cells {}
  foreach {name unit} [flow_unit_owners] {
    if {$unit ne "transient"} continue
    set inst [$block findInst $name]
    if {![flow_is_macro $inst]} { lappend cells $inst }
  }
  set_placement_padding -instances $cells -left $::transient_padding -right $::transient_padding
  puts "flow: [llength $cells] transient cells padded by $::transient_padding sites a side"
}

# Where each unit starts in global placement. A tap starts in its pair's
# channel, the capture logic in its own channel, the transient and tap-sum
# logic in the east strip, the envelope and look-ahead in the west strip, the
# AXI and register units in the north band. Without this the placer's first, wire-only pass put the
# multipliers of tap 2 in the west strip, 130 um from their tables.
proc flow_unit_homes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set x1 [um [$core xMax]]
  set y0 [um [$core yMin]]
  set y1 [um [$core yMax]]
  set columns {}
  foreach macro [flow_macros] {
    set inst [dict get $macro inst]
    set box [$inst getBBox]
    set key [expr {[dict get $macro kind] eq "tap" ? "tap[dict get $macro tap]" : [dict get $macro kind]}]
    set pins [expr {[$inst getOrient] eq "MY" ? [um [$box xMax]] : [um [$box xMin]]}]
    dict set columns $key [list [um [$box xMin]] [um [$box xMax]] $pins [um [$box yMin]] [um [$box yMax]]]
  }
  set stack_low [lindex [dict get $columns tap0] 3]
  set stack_high [expr {$stack_low + 4 * ([lindex [dict get $columns tap0] 4] - $stack_low)}]
  set middle [expr {($stack_low + $stack_high) / 2}]
  set homes {}
  set taps [lsort -dictionary [lsearch -all -inline [dict keys $columns] tap*]]
  foreach key $taps {
    regexp {tap([0-9]+)} $key -> tap
    set partner tap[expr {$tap ^ 1}]
    if {[dict exists $columns $partner]} {
      set x [expr {([lindex [dict get $columns $key] 2] + [lindex [dict get $columns $partner] 2]) / 2}]
    } else {
      set x [expr {([lindex [dict get $columns $key] 2] + [lindex [dict get $columns transient] 0]) / 2}]
    }
    dict set homes $key [list $x $middle]
  }
  set capture [dict get $columns capture]
  dict set homes capture [list [lindex $capture 2] $middle]
  set transient [dict get $columns transient]
  set east [expr {([lindex $transient 1] + $x1) / 2}]
  set west [expr {($x0 + [lindex [dict get $columns tap0] 0]) / 2}]
  dict set homes transient [list $east [expr {([lindex $transient 3] + [lindex $transient 4]) / 2}]]
  dict set homes predistorter [list $east $middle]
  dict set homes envelope [list $west $middle]
  dict set homes lookahead [list $west $middle]
  set north [expr {($stack_high + $y1) / 2}]
  dict set homes axi [list [expr {($x0 + $x1) / 2}] $north]
  dict set homes regs [list [expr {($x0 + $x1) / 2}] $north]
  dict set homes top [list [expr {($x0 + $x1) / 2}] $middle]
  return $homes
}

# The pass-through bus crosses the block straight: each bit's first stage
# stands in the west strip in the row of its input pin and its second stage
# in the east strip in the same row, so the wire between them runs over the
# macros. They stay put through global placement.
proc flow_place_passthru {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [dbu $::passthru_margin]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y] || [$box xMin] < [[[dict get $rows $y] getBBox] xMin]} { dict set rows $y $row }
    if {![dict exists $rows east,$y] || [$box xMax] > [[[dict get $rows east,$y] getBBox] xMax]} { dict set rows east,$y $row }
  }
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp {u_passthru.(thru_stage|thru_out)\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} continue
    set west [expr {$stage eq "thru_stage"}]
    set pin [$block findBTerm [expr {$west ? "thru_in\[$bit\]" : "thru_out\[$bit\]"}]]
    set box [[lindex [$pin getBPins] 0] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row [expr {[$core yMin] + ($centre - [$core yMin]) / $height * $height}]
    if {!$west} { set row east,$row }
    if {![dict exists $rows $row]} { flow_fail "no row at the height of [$pin getName]" }
    set site [[dict get $rows $row] getSite]
    set width [[$inst getMaster] getWidth]
    set row_box [[dict get $rows $row] getBBox]
    if {$west} {
      set x [expr {[$row_box xMin] + $margin}]
    } else {
      set x [expr {[$row_box xMax] - $margin - $width}]
    }
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / [$site getWidth] * [$site getWidth]}]
    $inst setOrient [[dict get $rows $row] getOrient]
    $inst setLocation $x [[[dict get $rows $row] getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "flow: $placed pass-through flops placed beside their pins"
}

proc flow_release_passthru {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_passthru.(thru_stage|thru_out)} [$inst getName]]} { $inst setPlacementStatus PLACED }
  }
}

proc flow_seed_placement {} {
  set block [ord::get_db_block]
  set homes [flow_unit_homes]
  array set owner [flow_unit_owners]
  set seeded 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [flow_is_macro $inst]} continue
    set name [$inst getName]
    set unit [expr {[info exists owner($name)] && [dict exists $homes $owner($name)] ? $owner($name) : "top"}]
    lassign [dict get $homes $unit] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "flow: $seeded cells start at their unit's home"
}

# checks that stop the flow

proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![flow_is_macro $inst]} continue
    set name [flow_plain_name [$inst getName]]
    set box [$inst getBBox]
    if {![$inst isFixed]} { flow_fail "macro $name is not fixed" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        flow_fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "flow: [llength $macros] macros fixed, on grid, inside the core and apart"
}

proc flow_check_supply {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "flow: supply pin open: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { flow_fail "$open supply pins are not on a supply net" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $::reports_dir $::flow_stage.$net.grid.rpt]} message]} {
      flow_fail "supply $net is not connected: $message"
    }
  }
  puts "flow: every supply pin is on the grid"
}

proc flow_check_constrained {} {
  sta::with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops }
  if {[string trim $text] ne ""} {
    puts $text
    flow_fail "the constraints leave endpoints or registers untimed"
  }
  puts "flow: every endpoint is constrained"
}

# The spares of the record must stand as the spares stage left them: each on
# its own master, gates held with their inputs on their group's tie cell and
# their outputs open, flops with D on that tie and a clock, and each tie net
# reaching its own group alone. Repairs that buffered or split a tie net
# would leave a later metal change without its spares.
proc flow_check_spares {record} {
  if {![file exists $record]} { flow_fail "spare record $record is missing" }
  set block [ord::get_db_block]
  set channel [open $record]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set inputs [dict create]
  set ties [dict create]
  foreach line $lines {
    lassign $line name master group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "spare $name is gone" }
    if {[[$inst getMaster] getName] ne $master} { flow_fail "spare $name is now [[$inst getMaster] getName], not $master" }
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
      dict set ties $group [[$inst findITerm L] getNet]
      continue
    }
    if {![$inst isPlaced]} { flow_fail "spare $name is not placed" }
    set flop [regexp {^SDF} $master]
    if {!$flop && ![$inst isDoNotTouch]} { flow_fail "spare $name is not held by dont_touch" }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$flop} {
        if {$pin eq "CLK" && $net eq "NULL"} { flow_fail "spare flop $name has no clock" }
        if {$pin eq "D"} { dict lappend inputs $group [list $name $pin $net] }
      } elseif {[$iterm getIoType] eq "INPUT"} {
        dict lappend inputs $group [list $name $pin $net]
      } elseif {$net ne "NULL"} {
        flow_fail "spare $name drives [$net getName]"
      }
    }
  }
  dict for {group pins} $inputs {
    if {![dict exists $ties $group]} { flow_fail "spare group $group has no tie cell" }
    set low [dict get $ties $group]
    if {$low eq "NULL"} { flow_fail "tie cell of spare group $group drives nothing" }
    foreach entry $pins {
      lassign $entry name pin net
      if {$net eq "NULL" || [$net getName] ne [$low getName]} { flow_fail "input $pin of spare $name is not on [$low getName]" }
    }
    set loads [expr {[llength [$low getITerms]] - 1}]
    if {$loads != [llength $pins] || [llength [$low getBTerms]]} {
      flow_fail "[$low getName] reaches $loads pins, not the [llength $pins] inputs of spare group $group"
    }
  }
  puts "flow: [llength $lines] spare cells in [dict size $ties] groups as placed, held and tied"
}
