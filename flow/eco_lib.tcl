# netlists as dictionaries

# A name of the synthesized netlist in the database's form, in which an
# escaped identifier loses its backslash and keeps its brackets escaped.
proc eco_db_name {name} {
  if {[string index $name 0] eq "\\"} { return [string map {\[ \\\[ \] \\\]} [string range $name 1 end]] }
  return $name
}

proc eco_read_netlist {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set cells [dict create]
  set inputs {}
  set outputs {}
  set cell ""
  foreach line $lines {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
        set net [string trim $net]
        if {[string index $net 0] eq "\{"} {
          set bits [lreverse [split [string trim $net "{} "] ,]]
          for {set bit 0} {$bit < [llength $bits]} {incr bit} {
            dict set cells $cell pins "$pin\[$bit\]" [eco_db_name [string trim [lindex $bits $bit]]]
          }
        } elseif {$net ne ""} {
          dict set cells $cell pins $pin [eco_db_name $net]
        }
      } elseif {[regexp {^\s*\);} $line]} {
        set cell ""
      } else {
        flow_fail "line of $path not read: $line"
      }
    } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
      if {$high eq ""} {
        lappend ${direction}s $port
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ${direction}s "$port\[$bit\]" }
      }
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
      set cell [eco_db_name $name]
      dict set cells $cell [dict create master $master pins [dict create]]
    }
  }
  return [dict create cells $cells inputs $inputs outputs $outputs]
}

# A spare is free while every input but its clock and scan pins is tied. A
# free spare is no part of the logic, and a free spare flop would read as a
# register that the new netlist lacks. Its output is no guide, because a
# spare flop stays on its scan chain, behind hold buffers too.
proc eco_free_spare {inst} {
  if {![info exists ::spare_prefix] || ![string match $::spare_prefix* [$inst getName]]} { return 0 }
  if {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} { return 0 }
    }
  }
  return 1
}

proc eco_db_netlist {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [eco_free_spare $inst]} continue
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set cells [$inst getName] [dict create master [$master getName] pins $pins]
  }
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend [expr {[$bterm getIoType] eq "OUTPUT" ? "outputs" : "inputs"}] [$bterm getName]
  }
  return [dict create cells $cells inputs $inputs outputs $outputs]
}

# Pins, sequential flag and output functions of a master. Each function of
# Liberty becomes a procedure on whole words, one bit for each pattern.
namespace eval eco_function {}
proc eco_master {name} {
  global eco_masters
  if {[info exists eco_masters($name)]} { return $eco_masters($name) }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { flow_fail "no LEF master $name" }
  set info [dict create inputs {} outputs {} sequential 0 functions {}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict lappend info [expr {[$mterm getIoType] eq "OUTPUT" ? "outputs" : "inputs"}] [$mterm getName]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master getType] eq "BLOCK" || $cell eq "" || [get_property $cell is_sequential]} {
    dict set info sequential 1
  } else {
    foreach pin [dict get $info outputs] {
      set function [get_property [get_lib_pins -of_objects $cell -filter "name == $pin"] function]
      set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
      if {$body eq "1"} { set body -1 }
      if {$body ni {0 -1} && (![regexp {^[~&|^()$ A-Za-z0-9_]+$} $body] || [regexp {(^|[^A-Za-z0-9_$])[0-9]} $body])} {
        flow_fail "function of $name/$pin not read: '$function'"
      }
      proc ::eco_function::$name.$pin [dict get $info inputs] "expr {$body}"
      dict set info functions $pin ::eco_function::$name.$pin
    }
  }
  set eco_masters($name) $info
  return $info
}

proc eco_index {side netlist} {
  global eco_driver eco_cells
  set eco_cells($side) [dict get $netlist cells]
  dict for {name cell} $eco_cells($side) {
    set outputs [dict get [eco_master [dict get $cell master]] outputs]
    dict for {pin net} [dict get $cell pins] {
      if {$pin in $outputs} { set eco_driver($side,$net) [list $name $pin] }
    }
  }
  foreach port [dict get $netlist inputs] { set eco_driver($side,$port) [list "" $port] }
}

# Each net gets a word of eco_patterns random patterns. A register, macro
# output or input port takes a hash of its name, the same in both netlists,
# and QN the inverse of its register's word. A gate computes its function.
proc eco_hash {name} {
  expr {srand([zlib crc32 $name])}
  set value 0
  for {set word 0} {$word < $::eco_patterns / 32} {incr word} { set value [expr {($value << 32) | int(rand() * 4294967296.0)}] }
  return $value
}

proc eco_value {side net} {
  global eco_memo eco_driver eco_cells
  if {[info exists eco_memo($side,$net)]} { return $eco_memo($side,$net) }
  if {![info exists eco_driver($side,$net)]} { return [set eco_memo($side,$net) 0] }
  lassign $eco_driver($side,$net) name pin
  if {$name eq ""} { return [set eco_memo($side,$net) [eco_hash $pin]] }
  set cell [dict get $eco_cells($side) $name]
  set info [eco_master [dict get $cell master]]
  if {[dict get $info sequential]} {
    switch -- $pin {
      QN { set value [expr {~[eco_hash $name]}] }
      Q { set value [eco_hash $name] }
      default { set value [eco_hash $name/$pin] }
    }
    return [set eco_memo($side,$net) $value]
  }
  set pins [dict get $cell pins]
  set arguments {}
  foreach input [dict get $info inputs] {
    lappend arguments [expr {[dict exists $pins $input] ? [eco_value $side [dict get $pins $input]] : 0}]
  }
  return [set eco_memo($side,$net) [[dict get $info functions $pin] {*}$arguments]]
}

# Words at the points that logic feeds: register D, clock-gate enable, macro
# inputs but the clock, and output ports but the scan outputs.
proc eco_endpoints {side netlist} {
  set values [dict create]
  set mask [expr {(1 << $::eco_patterns) - 1}]
  dict for {name cell} [dict get $netlist cells] {
    set master [dict get $cell master]
    set info [eco_master $master]
    if {![dict get $info sequential]} continue
    if {[string match ICG* $master]} {
      set pins {ENA}
    } elseif {"D" in [dict get $info inputs]} {
      set pins {D}
    } else {
      set pins [lsearch -all -inline -not -exact [dict get $info inputs] clk]
    }
    foreach pin $pins {
      set value [expr {[dict exists $cell pins $pin] ? [eco_value $side [dict get $cell pins $pin]] : 0}]
      dict set values $name/$pin [expr {$value & $mask}]
    }
  }
  foreach port [dict get $netlist outputs] {
    if {![string match scan_out* $port]} { dict set values $port [expr {[eco_value $side $port] & $mask}] }
  }
  return $values
}

# endpoint as cell and pin
proc eco_split {point} {
  if {[regexp {^(.*)/([^/]+)$} $point -> cell pin]} { return [list $cell $pin] }
  return [list "" $point]
}

# paths to the changed endpoints, slowest at SS and fastest at FF
proc eco_path_report {file title pins count} {
  set report [file join $::reports_dir $file]
  sta::with_output_to_variable text {
    report_checks -to $pins -path_delay max -scenes ss -group_path_count $count -format full_clock_expanded -digits 1
    report_checks -to $pins -path_delay min -scenes ff -group_path_count $count -format full_clock_expanded -digits 1
  }
  set channel [open $report a]
  puts $channel "== $title\n$text"
  close $channel
}

# incremental routing
proc eco_route {nets} {
  global block reports_dir
  set destroyed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "flow: wires of $destroyed nets removed, [llength $nets] nets to route"
  global_route -end_incremental -congestion_report_file [file join $reports_dir congestion_$::flow_stage.rpt]
  detailed_route -output_drc [file join $reports_dir ${::flow_stage}_drc.rpt]
  set violations [detailed_route_num_drvs]
  puts "flow: $violations violations left by the router"
  return $violations
}

proc eco_slack {pins kind corner} {
  set path [lindex [find_timing_paths -to $pins -path_delay $kind -scenes $corner] 0]
  if {$path eq ""} { return Inf }
  get_property $path slack
}
