proc flow_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { flow_fail "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { flow_fail "port $name has no net" }
  return $net
}

proc flow_scan_master {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc flow_is_scan_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }

# ASAP7's scan flops have QN only, as DFFHQN has, so each flop is rebuilt
# under its own name on the scan master of the same drive; SI stays open.
proc flow_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [flow_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $master]} continue
    set scan [flow_scan_master $master]
    if {$scan eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} { flow_fail "[$inst getName] ($master) has no scan replacement" }
      continue
    }
    set new_master [$db findMaster $scan]
    if {$new_master eq "NULL"} { flow_fail "scan master $scan is not in the libraries" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # repairs during placement leave the net alone, so that its tree is built from the placed sinks
  $enable setDoNotTouch 1
  puts "flow: $swapped flops swapped for scan flops"
}

# The clock port that reaches a pin through buffers, inverters and clock gates.
proc flow_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc flow_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up one half of a stripe and down the other, so that a chain starts and
# ends at the south edge.
proc flow_chain_order {flops} {
  set placed {}
  foreach inst $flops { lappend placed [list $inst {*}[flow_centre $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

proc flow_scan_stitch {} {
  set block [ord::get_db_block]
  set core_chains [expr {$::scan_chains - 1}]
  set core {}
  set axi {}
  foreach inst [$block getInsts] {
    if {![flow_is_scan_flop $inst]} continue
    switch [flow_clock_source [$inst findITerm CLK]] {
      clk { lappend core $inst }
      axi_clk { lappend axi $inst }
      default { flow_fail "[$inst getName] is clocked by neither clk nor axi_clk" }
    }
  }
  if {[llength $core] < $core_chains || ![llength $axi]} { flow_fail "too few flops for $::scan_chains chains" }

  set core [lsort -integer -index 1 [lmap inst $core { list $inst {*}[flow_centre $inst] }]]
  set chains {}
  set count [llength $core]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [flow_chain_order [lmap entry [lrange $core $first $last] { lindex $entry 0 }]]
  }
  lappend chains [flow_chain_order $axi]

  set report [open [file join $::reports_dir scan_chains.txt] w]
  set buffer [[ord::get_db] findMaster $::scan_en_buffer]
  set chain 0
  foreach flops $chains {
    set net [flow_port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
        $output connect $net
      }
    }

    # scan_out is tied low until stitched: the tie gives way to a port buffer
    set port [flow_port_net "scan_out\[$chain\]"]
    foreach iterm [$port getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        set still 0
        foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set still 1 } }
        if {!$still} { odb::dbInst_destroy $tie }
      }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port
    lassign [flow_centre [lindex $flops end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    set clock [flow_clock_source [[lindex $flops 0] findITerm CLK]]
    puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
  close $report
  puts [exec cat [file join $::reports_dir scan_chains.txt]]
}

# A placed buffer tree: the loads are split in halves along their wider
# spread until each group fits one buffer, level by level up to a single
# buffer at the port.
proc flow_split {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [flow_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] [flow_split [lrange $sorted $half end] $fanout]
}

proc flow_fanout_tree {net master fanout prefix} {
  set block [ord::get_db_block]
  $net setDoNotTouch 0
  set buffer [[ord::get_db] findMaster $master]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [list $iterm {*}[flow_centre [$iterm getInst]]] }
  }
  set level 0
  set made 0
  while {[llength $loads] > 1} {
    set next {}
    foreach group [flow_split $loads $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      set inst [odb::dbInst_create $block $buffer ${prefix}_${level}_$made]
      set branch [odb::dbNet_create $block ${prefix}_net_${level}_$made]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm Y] connect $branch
      [$inst findITerm A] connect $net
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
      incr made
    }
    set loads $next
    incr level
  }
  puts "flow: [$net getName] buffered by $made buffers in $level levels"
}
