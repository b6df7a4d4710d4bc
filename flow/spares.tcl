source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] dft.tcl]
flow_start spares
flow_load 5_place_global.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macro columns west to east, with their halos
set columns [dict create]
set stack_low Inf
set stack_high -Inf
set halos {}
foreach macro [flow_macros] {
  set inst [dict get $macro inst]
  set box [$inst getBBox]
  lassign [flow_halo_box $inst] left bottom right top
  lappend halos [list $left $bottom $right $top]
  set key [$box xMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] left_before right_before
    set left [expr {min($left, $left_before)}]
    set right [expr {max($right, $right_before)}]
  }
  dict set columns $key [list $left $right]
  if {[dict get $macro kind] eq "tap"} {
    set stack_low [expr {min($stack_low, [um [$box yMin]])}]
    set stack_high [expr {max($stack_high, [um [$box yMax]])}]
  }
}
set columns [lmap key [lsort -integer [dict keys $columns]] { dict get $columns $key }]

# regions: {name x0 y0 x1 y1}, groups spread along the longer side
set regions {}
lappend regions [list west $core_x0 $stack_low [lindex $columns 0 0] $stack_high]
set channel 0
foreach column [lrange $columns 0 end-1] next [lrange $columns 1 end] {
  set left [lindex $column 1]
  set right [lindex $next 0]
  if {$right - $left < $row_width_min - 1e-6} continue
  lappend regions [list channel_$channel $left $stack_low $right $stack_high]
  incr channel
}
lappend regions [list east [lindex $columns end 1] $stack_low $core_x1 $stack_high]
lappend regions [list south $core_x0 $core_y0 $core_x1 [expr {$stack_low - $halo_end}]]
lappend regions [list north $core_x0 [expr {$stack_high + $halo_end}] $core_x1 $core_y1]

set groups {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 > $y1 - $y0}]
  set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
  set count [expr {max(1, int(ceil($length / $spare_pitch - 1e-9)))}]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($index + 0.5) * $length / $count}]
    if {$along_x} {
      lappend groups [list ${name}_$index $name [expr {$x0 + $offset}] [expr {($y0 + $y1) / 2}]]
    } else {
      lappend groups [list ${name}_$index $name [expr {($x0 + $x1) / 2}] [expr {$y0 + $offset}]]
    }
  }
}

# focus groups on the logic that late changes reach
proc spare_points {patterns} {
  set block [ord::get_db_block]
  set points {}
  foreach pattern $patterns {
    set found 0
    if {[regexp {^(.*)/([^/]+)$} $pattern -> owner pin]} {
      foreach inst [$block getInsts] {
        if {[flow_plain_name [$inst getName]] ne $owner} continue
        foreach iterm [$inst getITerms] {
          if {![string match $pin [[$iterm getMTerm] getName]]} continue
          set box [$iterm getBBox]
          lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
          incr found
        }
      }
    } else {
      foreach inst [$block getInsts] {
        if {![string match $pattern [flow_plain_name [$inst getName]]]} continue
        lassign [flow_centre $inst] x y
        lappend points [list [um $x] [um $y]]
        incr found
      }
    }
    if {!$found} { flow_fail "spare focus $pattern matches nothing" }
  }
  return $points
}

foreach focus $spare_focus {
  set setting spare_focus_$focus
  set count [lindex [set $setting] 0]
  set points [spare_points [lrange [set $setting] 1 end]]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $points]
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $points [expr {$index * [llength $points] / $count}] [expr {($index + 1) * [llength $points] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
    lappend groups [list ${focus}_$index $focus $x $y]
  }
}

# A point inside a macro halo goes to the nearer end of the halos that it
# meets at that height, so the legalizer does not carry the group far along
# a column or into a gap between two backs.
proc spare_clear {x y} {
  global halos
  set spans {}
  foreach halo $halos {
    lassign $halo left bottom right top
    if {$y > $bottom && $y < $top} { lappend spans [list $left $right] }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {[llength $merged] && $left < [lindex $merged end 1] + $::row_width_min} {
      lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span left right
    if {$x > $left && $x < $right} { set x [expr {$x - $left < $right - $x ? $left - 1.0 : $right + 1.0}] }
  }
  return [list $x $y]
}

# cells of each group
set db [ord::get_db]
set clock_net [flow_port_net clk]
set enable [flow_port_net scan_en]
$enable setDoNotTouch 0
set tie_master [$db findMaster $spare_tie]
set site_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set record [open [file join $results_dir spares.txt] w]
set totals [dict create]
set placed [dict create]
set area 0.0
foreach group $groups {
  lassign $group name region x y
  lassign [spare_clear $x $y] x y
  set x [expr {min(max($x, $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max($y, $core_y0 + 1.0), $core_y1 - 1.0)}]
  set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${name}_tie]
  set low [odb::dbNet_create $block ${spare_prefix}${name}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "spare master $master_name is not in the libraries" }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_${kind}_$index]
      set flop [flow_is_scan_flop $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        switch -- [expr {$flop ? [[$iterm getMTerm] getName] : "gate"}] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable }
          SI {}
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }

  # a short block of rows at the group's point, left for the legalizer to settle
  set cursor 0.0
  set row 0
  foreach inst $cells {
    set width [um [[$inst getMaster] getWidth]]
    if {$cursor > 0 && $cursor + $width > $row_width_min} {
      set cursor 0.0
      incr row
    }
    $inst setLocation [dbu [expr {$x - $row_width_min / 2 + $cursor}]] [dbu [expr {$y + $row * $site_height}]]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
    set master_name [[$inst getMaster] getName]
    if {![flow_is_scan_flop $inst]} { $inst setDoNotTouch 1 }
    puts $record [format "%s %s %s" [$inst getName] $master_name $name]
    dict incr totals $master_name
    set area [expr {$area + [flow_area $inst]}]
  }
  $low setDoNotTouch 1
  dict lappend placed $region [list $name $x $y]
}
close $record
$enable setDoNotTouch 1
global_connect

set report [open [file join $reports_dir spares.txt] w]
puts $report [format "%d spare groups, %d cells, %.2f um2" [llength $groups] [tcl::mathop::+ {*}[dict values $totals]] $area]
puts $report "cells by master:"
dict for {master count} $totals { puts $report [format "  %-24s %4d" $master $count] }
puts $report "groups by region (x, y in um):"
dict for {region entries} $placed {
  puts $report [format "  %-10s %2d  %s" $region [llength $entries] [join [lmap entry $entries { format "%s (%.1f, %.1f)" {*}$entry }] ", "]]
}
close $report
puts [exec cat [file join $reports_dir spares.txt]]

flow_check_spares [file join $results_dir spares.txt]
flow_hook spares
flow_finish 5_spares.odb
