source [file join [file dirname [info script]] .. flow lib.tcl]

# Port registers must lie within 5% of the period or 30 ps of their
# clock's mean arrival, whichever is wider. The two trees' means are held
# to the bound of the faster clock.
set port_share 0.05
set port_least_ps 30.0

proc say {line} {
  puts $line
  if {[info exists ::report]} { puts $::report $line }
}

proc fail {message} {
  lappend ::faults $message
  say "FAIL clock_tree: $message"
}

proc summary {values} {
  set count [llength $values]
  if {!$count} { return [list 0 0.0 0.0 0.0] }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# all_fanout and all_fanin go by get_fanout and get_fanin in some timers
proc port_endpoints {} {
  if {[info commands all_fanout] ne ""} {
    return [all_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  }
  return [get_fanout -from [all_inputs -no_clocks] -endpoints_only]
}

proc port_startpoints {} {
  if {[info commands all_fanin] ne ""} {
    return [all_fanin -to [all_outputs] -startpoints_only -flat]
  }
  return [get_fanin -to [all_outputs] -startpoints_only]
}

proc check {} {
  set corner [flow_env CLOCK_CORNER SS]
  set odb [flow_env CLOCK_ODB]
  set out [flow_env CLOCK_OUT]
  file mkdir $out
  set ::report [open [file join $out $corner.txt] w]
  set_thread_count [flow_env CLOCK_THREADS 4]

  set ::timing_corners [dict create [string tolower $corner] $corner]
  flow_read_corner_libraries
  read_db $odb
  set ::clock_tree_built 1
  read_sdc [flow_env CLOCK_SDC constraints/dpd_func.sdc]
  source [flow_env PLATFORM_DIR]/setRC.tcl
  set_propagated_clock [all_clocks]

  # parasitics: given, extracted from the wires, or estimated from placement
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {[flow_env CLOCK_SPEF none] ne "none"} {
    read_spef [flow_env CLOCK_SPEF]
    set wires "parasitics from [flow_env CLOCK_SPEF]"
  } elseif {$routed} {
    set spef [file join $out [string tolower $corner].spef]
    extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set wires "extracted parasitics"
  } else {
    estimate_parasitics -placement
    set wires "parasitics estimated from placement"
  }

  # The first and last flop of each scan chain count as port registers,
  # because scan_in and scan_out have budgets in both modes. Case analysis
  # holds scan_en at 0, so the search reaches no SE pin. Ports that feed
  # each other directly have no instance here.
  set ports {}
  foreach pin [port_endpoints] {
    if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
    dict set ports [get_full_name $inst] 1
  }
  foreach pin [port_startpoints] {
    if {[catch {get_property $pin is_register_clock} clocked] || !$clocked} continue
    dict set ports [get_full_name [get_property $pin instance]] 1
  }

  say "clock tree of $odb at $corner, $wires"
  say [format "%-9s %-7s %6s %9s %9s %9s %9s" clock sinks count "mean ps" "min ps" "max ps" "spread"]
  set means {}
  set bars {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set period [get_property $clock period]
    set bar [expr {max($::port_share * $period, $::port_least_ps)}]
    dict set bars $name $bar

    set direct 0
    foreach source [get_property $clock sources] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source]] {
        if {[get_property $pin is_register_clock]} { incr direct }
      }
    }
    if {$direct > 1} { fail "$name drives $direct clock pins with no tree between" }

    # arrivals at the rising clock pins, midway between early and late
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_property $pin instance]
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      if {[get_property $inst ref_name] in $::macro_masters} {
        lappend macros $arrival
      } else {
        dict set flops [get_full_name $inst] $arrival
      }
    }
    if {![dict size $flops]} {
      fail "$name reaches no register"
      continue
    }
    lassign [summary [dict values $flops]] count mean low high
    say [format "%-9s %-7s %6d %9.1f %9.1f %9.1f %9.1f" $name flops $count $mean $low $high [expr {$high - $low}]]
    lassign [summary $macros] count macro_mean low high
    if {$count} {
      say [format "%-9s %-7s %6d %9.1f %9.1f %9.1f %9.1f" $name macros $count $macro_mean $low $high [expr {$high - $low}]]
    }
    dict set means $name $mean

    set worst 0.0
    set worst_name ""
    set over 0
    set count 0
    dict for {inst arrival} $flops {
      if {![dict exists $ports $inst]} continue
      incr count
      set off [expr {abs($arrival - $mean)}]
      if {$off > $bar} { incr over }
      if {$off > $worst} { set worst $off; set worst_name $inst }
    }
    dict set ::port_lines $name [format "%-9s %6d port registers, the farthest %.1f ps from the mean (%s), bound %.1f ps" \
      $name $count $worst $worst_name $bar]
    if {$over} { fail [format "%d of %d port registers of %s lie over %.1f ps from the mean, the farthest %.1f ps (%s)" \
      $over $count $name $bar $worst $worst_name] }
  }
  dict for {name line} $::port_lines { say $line }

  if {[dict size $means] > 1} {
    set values [dict values $means]
    set gap [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set bar [tcl::mathfunc::min {*}[dict values $bars]]
    say [format "tree means %s, %.1f ps apart, bound %.1f ps" \
      [join [lmap {name mean} $means { format "%s %.1f" $name $mean }] ", "] $gap $bar]
    if {$gap > $bar} { fail [format "the tree means lie %.1f ps apart, over %.1f ps" $gap $bar] }
  }
}

set faults {}
set port_lines {}
if {[catch check message]} {
  say "FAIL clock_tree: cannot run: $message"
  exit 2
}
if {[llength $faults]} {
  close $report
  exit 1
}
say "PASS clock_tree: trees built, port registers near their means, the means together"
close $report
exit 0
