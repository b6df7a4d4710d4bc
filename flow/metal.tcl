source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# a level's own metal settings
set metal_changed {}
set metal_new_registers {}
set metal_equivalents {}
set metal_cone_exclude {}
set level_settings [flow_env METAL_SETTINGS none]
if {$level_settings ne "none"} { source $level_settings }
flow_start metal
set ::clock_tree_built 1
flow_read_corner_libraries
read_db [flow_env METAL_START]
flow_read_constraints
flow_use_extraction_rules
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set eco_patterns $metal_patterns
set mask [expr {(1 << $eco_patterns) - 1}]

# Weighted random patterns. Each weight takes an equal share of the words:
# n ands n random words (ones at 2^-n) and -n ors them (zeros at 2^-n), so a
# decode of a few register bits, such as a read select, is met too.
proc eco_hash {name} {
  expr {srand([zlib crc32 $name])}
  set value 0
  set words [expr {$::eco_patterns / 32 / [llength $::metal_weights]}]
  foreach weight $::metal_weights {
    for {set word 0} {$word < $words} {incr word} {
      set bits [expr {$weight > 0 ? 0xffffffff : 0}]
      for {set draw 0} {$draw < abs($weight)} {incr draw} {
        set random [expr {int(rand() * 4294967296.0)}]
        set bits [expr {$weight > 0 ? $bits & $random : $bits | $random}]
      }
      set value [expr {($value << 32) | $bits}]
    }
  }
  return $value
}

# frozen state, fill and taps included
proc metal_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

set frozen [metal_snapshot]
set frozen_pins [dict create]
foreach bterm [$block getBTerms] {
  dict set frozen_pins [$bterm getName] [lmap pin [$bterm getBPins] { [$pin getBBox] ll }]
}

# changed endpoints
interp recursionlimit {} 20000
set new_netlist [eco_read_netlist [flow_env METAL_NETLIST]]
set old_netlist [eco_db_netlist]

# A register that the change adds goes onto the spare flop that the level's
# settings name for it. The new netlist's register takes the spare's name,
# and the spare joins the layout's netlist with its D still tied, so that D
# reads as a changed endpoint and QN carries the register's word on both sides.
set new_registers [dict create]
foreach {pattern spare} $metal_new_registers {
  set found [lsearch -all -inline -glob [lmap name [dict keys [dict get $new_netlist cells]] { flow_plain_name $name }] $pattern]
  if {[llength $found] != 1} { flow_fail "new register $pattern matches [llength $found] cells of the new netlist, not one" }
  set register [lindex [dict keys [dict get $new_netlist cells]] [lsearch -exact [lmap name [dict keys [dict get $new_netlist cells]] { flow_plain_name $name }] [lindex $found 0]]]
  if {[dict exists $old_netlist cells $register]} { flow_fail "[flow_plain_name $register] is in the layout already" }
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![eco_free_spare $inst] || ![dict get [eco_master [[$inst getMaster] getName]] sequential]} { flow_fail "$spare is not a free spare flop" }
  set cell [dict get $new_netlist cells $register]
  if {[lsort [dict keys [dict get $cell pins]]] ne {CLK D QN}} { flow_fail "new register [flow_plain_name $register] has pins other than D, CLK and QN" }
  if {[dict get $cell pins CLK] ne "clk" || [[$inst findITerm CLK] getNet] eq "NULL"} { flow_fail "new register [flow_plain_name $register] is not on clk, which clocks the spare flops" }
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set pins [[$iterm getMTerm] getName] [$net getName]
  }
  if {![dict exists $pins QN]} { flow_fail "spare $spare drives no net from QN" }
  dict set old_netlist cells $spare [dict create master [[$inst getMaster] getName] pins $pins]
  dict unset new_netlist cells $register
  dict set new_netlist cells $spare $cell
  dict set new_registers $spare $register
  puts "flow: new register [flow_plain_name $register] goes onto spare flop $spare"
}
eco_index new $new_netlist
eco_index old $old_netlist
set new_values [eco_endpoints new $new_netlist]
set old_values [eco_endpoints old $old_netlist]
puts "flow: [dict size $new_values] endpoints compared over $eco_patterns random patterns"

# The level's settings name endpoints that the change reaches through input
# values that the patterns hit too rarely. They are taken as changed, and the
# synthesis of the corrections below shows whether they are.
proc metal_point_names {point} {
  lassign [eco_split $point] name pin
  set names [list [flow_plain_name $point]]
  if {[dict exists $::new_registers $name]} { lappend names [flow_plain_name [dict get $::new_registers $name]]/$pin }
  return $names
}

set changed {}
set named [dict create]
dict for {point value} $new_values {
  if {![dict exists $old_values $point]} { flow_fail "[flow_plain_name $point] is new, and a metal-only change adds no register but on a spare flop" }
  set listed 0
  foreach pattern $metal_changed {
    foreach name [metal_point_names $point] {
      if {[string match $pattern $name]} {
        set listed 1
        dict incr named $pattern
      }
    }
  }
  if {[dict get $old_values $point] != $value} {
    lappend changed $point
  } elseif {$listed} {
    lappend changed $point
    puts "flow: [flow_plain_name $point] taken as changed by the settings, though the patterns show no difference"
  }
}
foreach pattern $metal_changed {
  if {![dict exists $named $pattern]} { flow_fail "changed endpoint $pattern of the settings matches no endpoint" }
}
dict for {point value} $old_values {
  if {![dict exists $new_values $point]} { flow_fail "[flow_plain_name $point] is gone from the new netlist, and a metal-only change removes no register" }
}
foreach point $changed {
  puts "flow: changed [flow_plain_name $point]"
  if {[lindex [eco_split $point] 0] eq ""} { flow_fail "output port $point changed, and the stage changes no port" }
  set inside 0
  foreach pattern $metal_scope {
    if {[string match $pattern $point]} { set inside 1 }
  }
  if {[dict exists $new_registers [lindex [eco_split $point] 0]]} { set inside 1 }
  if {!$inside} { flow_fail "[flow_plain_name $point] changed outside the metal ECO scope $metal_scope" }
}
if {![llength $changed]} { flow_fail "the new netlist changes no endpoint" }

# paths before the change
set channel [open [file join $reports_dir metal_endpoints.txt] w]
puts $channel [join [lmap point $changed { flow_plain_name $point }] \n]
close $channel
set changed_pins [get_pins [lmap point $changed { flow_plain_name $point }]]
file delete [file join $reports_dir metal_paths.txt]
extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
flow_slack_line "start layout, extracted"
eco_path_report metal_paths.txt "start layout, changed endpoints" $changed_pins 3

proc metal_electrical_violations {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all -line {VIOLATED} $text
}
set electrical_start [metal_electrical_violations]

# Functional cut points. Every net of the layout is keyed by its word, so a
# net of the new netlist with the same word can be taken from the layout. A
# word with few ones or few zeros (a wide decode, say) can match by chance,
# so it is never a key, and a cut inside the logic is proved before use.
proc metal_biased {word} {
  set ones [string length [string map {0 ""} [format %llb $word]]]
  expr {$ones < $::metal_ones_min || $ones > $::eco_patterns - $::metal_ones_min}
}

set known [dict create]
foreach key [array names eco_driver old,*] {
  set net [string range $key 4 end]
  set word [expr {[eco_value old $net] & $mask}]
  if {![metal_biased $word]} { dict lappend known $word $net }
}
puts "flow: [dict size $known] distinct unbiased words among [llength [array names eco_driver old,*]] nets of the layout"

proc metal_inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# place of a net of the layout: its driver, or its port
proc metal_net_point {net} {
  global block
  set db_net [$block findNet $net]
  if {$db_net ne "NULL"} {
    foreach iterm [$db_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { return [metal_inst_point [$iterm getInst]] }
    }
    foreach bterm [$db_net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  flow_fail "net $net of the layout has no driver"
}

proc metal_point_of_endpoint {point} {
  global block
  lassign [eco_split $point] name pin
  set iterm [[$block findInst $name] findITerm $pin]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc metal_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Logic function of a master as its pins and the truth table of each
# output, so that a spare of any size or threshold voltage matches.
proc metal_signature {master} {
  global metal_signatures
  if {[info exists metal_signatures($master)]} { return $metal_signatures($master) }
  set info [eco_master $master]
  set inputs [lsort [dict get $info inputs]]
  set rows [expr {1 << [llength $inputs]}]
  set words {}
  for {set bit 0} {$bit < [llength $inputs]} {incr bit} {
    set word 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $bit) & 1} { set word [expr {$word | (1 << $row)}] }
    }
    lappend words $word
  }
  set signature [list $inputs]
  foreach output [lsort [dict get $info outputs]] {
    set arguments [lmap input [dict get $info inputs] { lindex $words [lsearch -exact $inputs $input] }]
    lappend signature $output [expr {[[dict get $info functions $output] {*}$arguments] & ((1 << $rows) - 1)}]
  }
  return [set metal_signatures($master) $signature]
}

# free spares by function
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![eco_free_spare $inst] || [dict get [eco_master [[$inst getMaster] getName]] sequential]} continue
  dict lappend free [metal_signature [[$inst getMaster] getName]] $inst
  incr spare_count
}
puts "flow: $spare_count free spare gates of [dict size $free] functions"
if {!$spare_count} { flow_fail "the layout has no free spare gate" }

# A spare of another function can stand in for a cone cell where the
# settings map the cell's pins onto some of its inputs, the rest staying on
# the group's tie. Each such use is checked against the cell's function.
proc metal_ways {master} {
  set ways [list [list $master {}]]
  foreach {reference alternative map} $::metal_equivalents {
    if {[metal_signature $reference] eq [metal_signature $master]} { lappend ways [list $alternative $map] }
  }
  return $ways
}

foreach {reference alternative map} $metal_equivalents {
  set info [eco_master $reference]
  set other [eco_master $alternative]
  if {[llength [dict get $info outputs]] != 1 || [llength [dict get $other outputs]] != 1} { flow_fail "equivalent $alternative for $reference: one output each is needed" }
  set inputs [dict get $info inputs]
  set rows [expr {1 << [llength $inputs]}]
  set words [dict create]
  for {set bit 0} {$bit < [llength $inputs]} {incr bit} {
    set word 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $bit) & 1} { set word [expr {$word | (1 << $row)}] }
    }
    dict set words [lindex $inputs $bit] $word
  }
  dict for {pin used} $map {
    if {$pin ni [dict get $other inputs]} { flow_fail "equivalent $alternative for $reference names $pin, which is no input of it" }
  }
  set arguments {}
  foreach pin [dict get $other inputs] {
    if {[dict exists $map $pin]} {
      if {![dict exists $words [dict get $map $pin]]} { flow_fail "equivalent $alternative for $reference maps $pin to no input of $reference" }
      lappend arguments [dict get $words [dict get $map $pin]]
    } else {
      lappend arguments 0
    }
  }
  set expected [[dict get $info functions [lindex [dict get $info outputs] 0]] {*}[dict values $words]]
  set found [[dict get $other functions [lindex [dict get $other outputs] 0]] {*}$arguments]
  if {($expected ^ $found) & ((1 << $rows) - 1)} { flow_fail "$alternative with pins $map does not have the function of $reference" }
}

proc metal_missing {cells} {
  global free
  set missing {}
  dict for {name cell} $cells {
    set master [dict get $cell master]
    set found 0
    foreach way [metal_ways $master] {
      if {[dict exists $free [metal_signature [lindex $way 0]]]} { set found 1 }
    }
    if {!$found} { lappend missing $master }
  }
  lsort -unique $missing
}

# Verilog of a Liberty function, its pins given as identifiers
proc metal_expression {master pin pins} {
  set function [get_property [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "name == $pin"] function]
  set text ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {![dict exists $pins $token]} { flow_fail "input $token of $master is open in the cone" }
      append text [dict get $pins $token]
    } else {
      append text [string map {! ~ * & + |} $token]
    }
  }
  return $text
}

# Cones in the new netlist, down to the cut points. A cut at the output of
# a register, macro or port of the same name holds by construction. A cut
# inside the logic holds only once synthesis proves the two nets equal.
proc metal_walk {refused} {
  global changed new_netlist known mask eco_driver
  set new_cells [dict get $new_netlist cells]
  set cone [dict create cells [dict create] leaves [dict create] roots [dict create]]
  set internal [dict create]
  foreach point $changed {
    lassign [eco_split $point] register pin
    set root [dict get $new_cells $register pins $pin]
    dict set cone roots $point $root
    set place [metal_point_of_endpoint $point]
    set stack [list $root]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $cone leaves $net] || [dict exists $internal $net]} continue
      set word [expr {[eco_value new $net] & $mask}]
      if {![dict exists $refused $net] && ![metal_biased $word] && [dict exists $known $word]} {
        set nearest ""
        set best Inf
        foreach candidate [dict get $known $word] {
          set distance [metal_distance $place [metal_net_point $candidate]]
          if {$distance < $best} {
            set best $distance
            set nearest $candidate
          }
        }
        dict set cone leaves $net $nearest
        continue
      }
      dict set internal $net 1
      if {![info exists eco_driver(new,$net)]} { flow_fail "net $net in the cone of [flow_plain_name $point] has no driver" }
      lassign $eco_driver(new,$net) name driver_pin
      if {$name eq "" || [dict get [eco_master [dict get $new_cells $name master]] sequential]} {
        flow_fail "no net of the layout carries $net ([flow_plain_name $name/$driver_pin]) in the cone of [flow_plain_name $point]"
      }
      dict set cone cells $name [dict get $new_cells $name]
      dict for {input input_net} [dict get $new_cells $name pins] {
        if {$input ne $driver_pin} { lappend stack $input_net }
      }
    }
  }
  return $cone
}

proc metal_sequential_output {side net} {
  global eco_driver eco_cells
  if {![info exists eco_driver($side,$net)]} { return 1 }
  lassign $eco_driver($side,$net) name pin
  expr {$name eq "" || [dict get [eco_master [dict get $eco_cells($side) $name master]] sequential]}
}

# Verilog of cones. A net is written on one side of the comparison (the new
# netlist or the layout) down to registers, macros and ports, which become
# inputs keyed by their word, or down to the nets given as stops.
proc metal_verilog_start {} {
  global verilog
  set verilog [dict create names [dict create] lines {} inputs [dict create] words [dict create] stops [dict create] ports {} index 0]
}

proc metal_verilog_net {space side net} {
  global verilog eco_driver eco_cells mask block cone_leaves
  if {[dict exists $verilog names $space,$net]} { return [dict get $verilog names $space,$net] }
  if {$side eq "cone" && [dict exists $cone_leaves $net]} {
    set id [metal_verilog_net old old [dict get $cone_leaves $net]]
    dict set verilog names $space,$net $id
    return $id
  }
  if {[dict exists $verilog stops $space,$net]} {
    set db_net [dict get $verilog stops $space,$net]
    set word [expr {[eco_value old $db_net] & $mask}]
    if {![dict exists $verilog words $word]} {
      set name in_[dict size [dict get $verilog inputs]]
      dict set verilog inputs $name $db_net
      dict set verilog words $word $name
    }
    set id [dict get $verilog words $word]
    dict set verilog names $space,$net $id
    return $id
  }
  if {[metal_sequential_output $side $net]} {
    set word [expr {[eco_value $side $net] & $mask}]
    if {[dict exists $verilog words $word]} {
      set id [dict get $verilog words $word]
    } elseif {[dict exists $verilog words [expr {$word ^ $mask}]]} {
      set id "(~[dict get $verilog words [expr {$word ^ $mask}]])"
    } else {
      set db_net $net
      if {$side eq "new"} {
        lassign $eco_driver(new,$net) name pin
        set db_net ""
        if {$name eq ""} {
          set bterm [$block findBTerm $pin]
          if {$bterm ne "NULL"} { set db_net [[$bterm getNet] getName] }
        } elseif {[set inst [$block findInst $name]] ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          set db_net [[[$inst findITerm $pin] getNet] getName]
        }
        if {$db_net eq "" || ([eco_value old $db_net] & $mask) != $word} { flow_fail "no net of the layout carries $net ([flow_plain_name $name/$pin])" }
      }
      set id in_[dict size [dict get $verilog inputs]]
      dict set verilog inputs $id $db_net
      dict set verilog words $word $id
    }
    dict set verilog names $space,$net $id
    return $id
  }
  lassign $eco_driver($side,$net) name driver_pin
  set cell [dict get $eco_cells($side) $name]
  set info [eco_master [dict get $cell master]]
  set pins [dict create]
  dict for {pin pin_net} [dict get $cell pins] {
    if {$pin ni [dict get $info outputs]} { dict set pins $pin [metal_verilog_net $space $side $pin_net] }
  }
  dict for {pin pin_net} [dict get $cell pins] {
    if {$pin ni [dict get $info outputs]} continue
    dict incr verilog index
    set id wire_[dict get $verilog index]
    dict set verilog names $space,$pin_net $id
    dict lappend verilog lines "  assign $id = [metal_expression [dict get $cell master] $pin $pins];"
  }
  return [dict get $verilog names $space,$net]
}

proc metal_verilog_output {port expression} {
  global verilog
  dict lappend verilog ports $port
  dict lappend verilog lines "  assign $port = $expression;"
}

proc metal_verilog_write {path} {
  global verilog
  set inputs [dict keys [dict get $verilog inputs]]
  set channel [open $path w]
  puts $channel "module metal_cone ([join [concat $inputs [dict get $verilog ports]] {, }]);"
  foreach name $inputs { puts $channel "  input $name;" }
  foreach port [dict get $verilog ports] { puts $channel "  output $port;" }
  for {set index 1} {$index <= [dict get $verilog index]} {incr index} { puts $channel "  wire wire_$index;" }
  puts $channel [join [dict get $verilog lines] \n]
  puts $channel "endmodule"
  close $channel
}

proc metal_synthesize {name cells} {
  global results_dir
  set folder [file join $results_dir cone]
  file mkdir $folder
  metal_verilog_write [file join $folder $name.v]
  if {[catch {exec {*}[flow_env METAL_CONE_SYNTH] cone [file join $folder $name.v] cells $cells out [file join $folder ${name}_netlist.v] \
      > [file join $folder $name.log] 2>@1}]} {
    flow_fail "synthesis of the cones failed, see [file join $folder $name.log]"
  }
  set channel [open [file join $folder ${name}_netlist.v]]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*assign\s} $text]} { flow_fail "the synthesized cone joins nets by assign, which no spare can carry" }
  eco_read_netlist [file join $folder ${name}_netlist.v]
}

# value of an output of a synthesized cone that is tied, maybe behind
# buffers, or "" where it is not constant
proc metal_constant {netlist port} {
  set net $port
  while {1} {
    set driver ""
    dict for {name cell} [dict get $netlist cells] {
      set info [eco_master [dict get $cell master]]
      dict for {pin pin_net} [dict get $cell pins] {
        if {$pin_net eq $net && $pin in [dict get $info outputs]} { set driver $cell }
      }
    }
    if {$driver eq ""} { return "" }
    set info [eco_master [dict get $driver master]]
    set function [dict get $info functions [lindex [dict get $info outputs] 0]]
    if {![llength [dict get $info inputs]]} { return [expr {[$function] & 1}] }
    if {[llength [dict get $info inputs]] != 1 || [$function 5] != 5} { return "" }
    set net [dict get $driver pins [lindex [dict get $info inputs] 0]]
  }
}

set command [flow_env METAL_CONE_SYNTH none]
set refused [dict create]
for {set round 0} {1} {incr round} {
  set cone [metal_walk $refused]
  set missing [metal_missing [dict get $cone cells]]
  if {$command eq "none" && [llength $missing]} { flow_fail "no free spare has the function of [join $missing {, }], and no cone synthesis is set" }
  set open {}
  dict for {net db_net} [dict get $cone leaves] {
    if {![metal_sequential_output new $net] || ![metal_sequential_output old $db_net]} { lappend open $net }
  }
  if {![llength $open] || $command eq "none"} break
  if {$round >= $metal_proof_rounds} { flow_fail "cut points still unproved after $round rounds" }
  metal_verilog_start
  foreach net $open {
    set new [metal_verilog_net new new $net]
    set old [metal_verilog_net old old [dict get $cone leaves $net]]
    metal_verilog_output check_[llength [dict get $verilog ports]] "$new ^ $old"
  }
  set netlist [metal_synthesize cuts_$round all]
  set proved 0
  foreach net $open port [dict get $verilog ports] {
    if {[metal_constant $netlist $port] eq "0"} {
      incr proved
    } else {
      dict set refused $net 1
    }
  }
  puts "flow: $proved of [llength $open] cut points inside the logic proved equal, [expr {[llength $open] - $proved}] refused"
  if {$proved == [llength $open]} break
}
if {[llength $open] && $command eq "none"} { flow_fail "[llength $open] cut points inside the logic cannot be proved, since no cone synthesis is set" }
puts "flow: [dict size [dict get $cone cells]] cells in the cones of [llength $changed] changed endpoints, cut at [dict size [dict get $cone leaves]] nets of the layout"

# Each endpoint whose old net is tied off takes the new cone. Any other
# keeps its old net and takes a correction through one spare gate: OR where
# the new logic only adds ones, AND where it only removes them, XOR
# otherwise. Synthesis of both cones down to the registers tells which, and
# builds the correction, where what the two cones share cancels.
set old_cells [dict get $old_netlist cells]
set tied [dict create]
foreach point $changed {
  lassign [eco_split $point] register pin
  set old_root [dict get $old_cells $register pins $pin]
  lassign $eco_driver(old,$old_root) name driver_pin
  set info [eco_master [dict get $old_cells $name master]]
  dict set tied $point [expr {$name ne "" && ![dict get $info sequential] && ![llength [dict get $info inputs]]}]
}
set resynthesized 0
if {$command eq "none"} {
  dict for {point flag} $tied {
    if {!$flag} { flow_fail "[flow_plain_name $point] needs a correction of its old logic, and no cone synthesis is set" }
  }
}

proc metal_free_master {reference} {
  global free
  set signature [metal_signature $reference]
  if {![dict exists $free $signature]} { return "" }
  [[lindex [dict get $free $signature] 0] getMaster] getName
}

proc metal_endpoint_nets {point} {
  global new_netlist old_netlist
  lassign [eco_split $point] register pin
  list [dict get $new_netlist cells $register pins $pin] [dict get $old_netlist cells $register pins $pin]
}

set modes [dict create]
if {$command ne "none"} {
  metal_verilog_start
  foreach point $changed {
    if {[dict get $tied $point]} continue
    lassign [metal_endpoint_nets $point] new_root old_root
    set new [metal_verilog_net new new $new_root]
    set old [metal_verilog_net old old $old_root]
    metal_verilog_output rise_[lsearch -exact $changed $point] "$new & ~$old"
    metal_verilog_output fall_[lsearch -exact $changed $point] "$old & ~$new"
  }
  if {[llength [dict get $verilog ports]]} { set netlist [metal_synthesize corrections all] }

  foreach point $changed {
    set index [lsearch -exact $changed $point]
    if {[dict get $tied $point]} {
      dict set modes $point new
      continue
    }
    set rise [expr {[metal_constant $netlist rise_$index] eq "0"}]
    set fall [expr {[metal_constant $netlist fall_$index] eq "0"}]
    if {$rise && $fall} { flow_fail "[flow_plain_name $point] reads as changed, but synthesis finds the old and new logic equal" }
    set mode [expr {$fall ? "or" : $rise ? "and" : "xor"}]
    if {[metal_free_master [dict get $metal_patch_gates $mode]] eq ""} { set mode new }
    dict set modes $point $mode
  }

  # cones on the spare functions alone, new cones cut as proved
  metal_verilog_start
  dict for {net db_net} [dict get $cone leaves] { dict set verilog stops cut,$net $db_net }
  foreach point $changed {
    set index [lsearch -exact $changed $point]
    set mode [dict get $modes $point]
    lassign [metal_endpoint_nets $point] new_root old_root
    if {$mode eq "new"} {
      metal_verilog_output out_$index [metal_verilog_net cut new $new_root]
      continue
    }
    set new [metal_verilog_net new new $new_root]
    set old [metal_verilog_net old old $old_root]
    metal_verilog_output out_$index [dict get [list or "$new & ~$old" and "$new | ~$old" xor "$new ^ $old"] $mode]
  }
  set masters [lsort -unique [lmap inst [concat {*}[dict values $free]] { [$inst getMaster] getName }]]
  foreach pattern $metal_cone_exclude { set masters [lsearch -all -inline -not -glob $masters $pattern] }
  set netlist [metal_synthesize spares $masters]

  # Nets of the synthesized cones that the layout already carries are taken
  # from the layout once synthesis proves them equal, and the cells that
  # then feed nothing are left out.
  set cone_leaves [dict get $verilog inputs]
  dict for {name db_net} $cone_leaves { set eco_memo(cone,$name) [expr {[eco_value old $db_net] & $mask}] }
  eco_index cone $netlist
  set candidates [dict create]
  dict for {name cell} [dict get $netlist cells] {
    set info [eco_master [dict get $cell master]]
    dict for {pin net} [dict get $cell pins] {
      if {$pin ni [dict get $info outputs]} continue
      set word [expr {[eco_value cone $net] & $mask}]
      if {![metal_biased $word] && [dict exists $known $word]} { dict set candidates $net [lindex [dict get $known $word] 0] }
    }
  }
  set reused [dict create]
  if {[dict size $candidates]} {
    metal_verilog_start
    dict for {net db_net} $candidates {
      metal_verilog_output check_[llength [dict get $verilog ports]] "[metal_verilog_net cone cone $net] ^ [metal_verilog_net old old $db_net]"
    }
    set proof [metal_synthesize reuse all]
    foreach {net db_net} $candidates port [dict get $verilog ports] {
      if {[metal_constant $proof $port] eq "0"} { dict set reused $net $db_net }
    }
  }
  set kept [dict create]
  set stack [dict get $netlist outputs]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $cone_leaves $net] || [dict exists $reused $net]} continue
    lassign $eco_driver(cone,$net) name driver_pin
    if {$name eq "" || [dict exists $kept $name]} continue
    dict set kept $name 1
    dict for {pin pin_net} [dict get $netlist cells $name pins] {
      if {$pin ne $driver_pin} { lappend stack $pin_net }
    }
  }
  puts "flow: [dict size $reused] of [dict size $candidates] nets of the synthesized cones taken from the layout, [expr {[dict size [dict get $netlist cells]] - [dict size $kept]}] cells left out"

  set cells [dict create]
  dict for {name cell} [dict get $netlist cells] {
    if {[dict exists $kept $name]} { dict set cells cone_[string trim $name _] $cell }
  }
  set leaves [dict merge $cone_leaves $reused]
  set roots [dict create]
  foreach point $changed {
    set index [lsearch -exact $changed $point]
    set mode [dict get $modes $point]
    if {$mode eq "new"} {
      dict set roots $point out_$index
      continue
    }
    dict set leaves old_$index [lindex [metal_endpoint_nets $point] 1]
    set master [metal_free_master [dict get $metal_patch_gates $mode]]
    set inputs [lsort [dict get [eco_master $master] inputs]]
    set output [lindex [dict get [eco_master $master] outputs] 0]
    dict set cells patch_$index [dict create master $master pins [dict create [lindex $inputs 0] old_$index [lindex $inputs 1] out_$index $output patched_$index]]
    dict set roots $point patched_$index
  }
  set cone [dict create cells $cells leaves $leaves roots $roots]
  set resynthesized 1
  dict for {point mode} $modes { puts "flow: [flow_plain_name $point] takes [expr {$mode eq "new" ? "the new cone" : "its old net through $mode"}]" }
  puts "flow: cones synthesized on the spare functions: [dict size $cells] cells"
  set missing [metal_missing $cells]
  if {[llength $missing]} { flow_fail "no free spare has the function of [join $missing {, }], even after synthesis on the spare functions" }
}

# nets of the cone: driver and loads by name
set drivers [dict create]
set loads [dict create]
dict for {name cell} [dict get $cone cells] {
  set info [eco_master [dict get $cell master]]
  dict for {pin net} [dict get $cell pins] {
    if {$pin in [dict get $info outputs]} {
      dict set drivers $net [list $name $pin]
    } else {
      dict lappend loads $net $name
    }
  }
}
dict for {point net} [dict get $cone roots] { dict lappend loads $net $point }
dict for {net db_net} [dict get $cone leaves] {
  if {[dict exists $drivers $net]} { flow_fail "cone net $net is both a cut point and driven in the cone" }
}
dict for {net names} $loads {
  if {![dict exists $drivers $net] && ![dict exists $cone leaves $net]} { flow_fail "cone net $net has no driver" }
}

# Each cone cell goes to the nearest free spare of its function from the
# mean place of the pins that it joins: drivers and loads of the layout, and
# the spares already chosen for its neighbours. Later passes take every cell
# in turn and choose again with all its neighbours known.
set chosen [dict create]
set chosen_map [dict create]
set taken [dict create]

proc metal_target {name} {
  global cone chosen drivers loads
  set points {}
  if {[string match patch_* $name]} {
    dict for {point net} [dict get $cone roots] {
      if {$net eq [dict get $cone cells $name pins [lindex [dict get [eco_master [dict get $cone cells $name master]] outputs] 0]]} {
        lappend points [metal_point_of_endpoint $point]
      }
    }
    if {![llength $points]} { flow_fail "patch cell $name drives no changed endpoint" }
    return [lindex $points 0]
  }
  set cell [dict get $cone cells $name]
  set info [eco_master [dict get $cell master]]
  dict for {pin net} [dict get $cell pins] {
    if {$pin in [dict get $info outputs]} {
      foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
        if {[dict exists $cone roots $load]} {
          lappend points [metal_point_of_endpoint $load]
        } elseif {[dict exists $chosen $load]} {
          lappend points [metal_inst_point [dict get $chosen $load]]
        }
      }
    } elseif {[dict exists $cone leaves $net]} {
      lappend points [metal_net_point [dict get $cone leaves $net]]
    } else {
      set driver [lindex [dict get $drivers $net] 0]
      if {[dict exists $chosen $driver]} { lappend points [metal_inst_point [dict get $chosen $driver]] }
    }
  }
  if {![llength $points]} {
    dict for {point net} [dict get $cone roots] { lappend points [metal_point_of_endpoint $point] }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  list $x $y
}

proc metal_choose {name} {
  global cone chosen chosen_map taken free
  set target [metal_target $name]
  set best Inf
  set nearest ""
  foreach way [metal_ways [dict get $cone cells $name master]] {
    lassign $way master map
    if {![dict exists $free [metal_signature $master]]} continue
    foreach inst [dict get $free [metal_signature $master]] {
      if {[dict exists $taken [$inst getName]]} continue
      set distance [metal_distance $target [metal_inst_point $inst]]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
        set nearest_map $map
      }
    }
  }
  if {$nearest eq ""} { flow_fail "no free spare is left for [dict get $cone cells $name master] ($name)" }
  dict set chosen $name $nearest
  dict set chosen_map $name $nearest_map
  dict set taken [$nearest getName] $name
}

# cells from the cut points towards the endpoints
set order {}
set level [dict create]
set pending [dict keys [dict get $cone cells]]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set ready 1
    set info [eco_master [dict get $cone cells $name master]]
    dict for {pin net} [dict get $cone cells $name pins] {
      if {$pin in [dict get $info outputs] || [dict exists $cone leaves $net]} continue
      if {![dict exists $level [lindex [dict get $drivers $net] 0]]} { set ready 0 }
    }
    if {$ready} {
      lappend order $name
      dict set level $name 1
    } else {
      lappend next $name
    }
  }
  if {[llength $next] == [llength $pending]} { flow_fail "the cone holds a loop" }
  set pending $next
}

# A patch gate stands in the old path of its endpoint, which has the least
# slack, so it takes the free spare nearest the endpoint before the rest of
# the cone is placed, and keeps it.
set patches [lsearch -all -inline -glob $order patch_*]
set order [lsearch -all -inline -not -glob $order patch_*]
foreach name $patches { metal_choose $name }
foreach name $order { metal_choose $name }
for {set pass 0} {$pass < $metal_passes} {incr pass} {
  foreach name [concat [lreverse $order] $order] {
    dict unset taken [[dict get $chosen $name] getName]
    dict unset chosen $name
    metal_choose $name
  }
}

# the change, on spares and wires only
global_route -start_incremental
set touched [dict create]
set held_nets {}

proc metal_connect {iterm net} {
  global touched held_nets
  foreach other [list [$iterm getNet] $net] {
    if {$other eq "NULL"} continue
    if {[$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held_nets $other
    }
    dict set touched [$other getName] 1
  }
  $iterm disconnect
  if {$net ne "NULL"} { $iterm connect $net }
}

set net_map [dict create]
dict for {net db_net} [dict get $cone leaves] { dict set net_map $net [$block findNet $db_net] }
dict for {net driver} $drivers {
  set db_net [odb::dbNet_create $block ${metal_prefix}net_[string trim [flow_plain_name $net] _]]
  if {$db_net eq "NULL"} { flow_fail "net for $net could not be created" }
  dict set net_map $net $db_net
}

set used {}
dict for {name inst} $chosen {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set pins [dict get $cone cells $name pins]
  set map [dict get $chosen_map $name]
  if {[llength $map]} {
    set info [eco_master [dict get $cone cells $name master]]
    set other [eco_master [[$inst getMaster] getName]]
    set spare_pins [dict create [lindex [dict get $other outputs] 0] [dict get $pins [lindex [dict get $info outputs] 0]]]
    dict for {spare_pin pin} $map { dict set spare_pins $spare_pin [dict get $pins $pin] }
    set pins $spare_pins
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "spare [$inst getName] has no pin $pin" }
    metal_connect $iterm [dict get $net_map $net]
  }
  $inst setDoNotTouch $held
  lappend used $inst
}

dict for {point net} [dict get $cone roots] {
  lassign [eco_split $point] register pin
  metal_connect [[$block findInst $register] findITerm $pin] [dict get $net_map $net]
}
foreach net $held_nets { $net setDoNotTouch 1 }
puts "flow: [llength $used] spares reconnected, [dict size $touched] nets touched"

flow_hook metal
set rerouted [dict keys $touched]
set router_violations [eco_route [dict keys $touched]]
if {$router_violations} { flow_fail "$router_violations router violations after the change" }

# timing after the change
extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
flow_slack_line "after the change, extracted"
eco_path_report metal_paths.txt "spares reconnected, before hold repair" $changed_pins 3

# Hold is mended with spare buffers in front of an endpoint, and setup,
# which no metal change can buy back from a fixed spare, stops the stage.
proc metal_spare_buffer {pin} {
  global block free taken touched held_nets
  set signature [metal_signature $::metal_hold_buffer]
  if {![dict exists $free $signature]} { flow_fail "no spare buffer for hold at [get_full_name $pin]" }
  set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best Inf
  set nearest ""
  foreach inst [dict get $free $signature] {
    if {[dict exists $taken [$inst getName]]} continue
    set distance [metal_distance $place [metal_inst_point $inst]]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} { flow_fail "no free spare buffer is left for hold at [get_full_name $pin]" }
  dict set taken [$nearest getName] hold
  set net [$iterm getNet]
  set out [odb::dbNet_create $block ${::metal_prefix}hold_[$nearest getName]]
  set held [$nearest isDoNotTouch]
  $nearest setDoNotTouch 0
  set info [eco_master [[$nearest getMaster] getName]]
  metal_connect [$nearest findITerm [lindex [dict get $info inputs] 0]] $net
  metal_connect [$nearest findITerm [lindex [dict get $info outputs] 0]] $out
  $nearest setDoNotTouch $held
  metal_connect $iterm $out
  foreach net $held_nets { $net setDoNotTouch 1 }
  puts [format "flow: spare %s buffers %s for hold, %.1f um away" [$nearest getName] [get_full_name $pin] [um $best]]
  return $nearest
}

set hold_buffers {}
for {set round 0} {1} {incr round} {
  set short {}
  foreach pin $changed_pins {
    if {min([eco_slack $pin min ff], [eco_slack $pin min ss]) < $hold_margin} { lappend short $pin }
  }
  if {![llength $short]} break
  if {$round >= $metal_hold_rounds} { flow_fail "hold at [get_full_name [lindex $short 0]] misses after $round rounds of spare buffers" }
  set touched [dict create]
  global_route -start_incremental
  foreach pin $short { lappend hold_buffers [metal_spare_buffer $pin] }
  lappend rerouted {*}[dict keys $touched]
  set router_violations [eco_route [dict keys $touched]]
  if {$router_violations} { flow_fail "$router_violations router violations after the hold buffers" }
  extract_parasitics -for_timing -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
}

set electrical [metal_electrical_violations]
if {$electrical > $electrical_start} { flow_fail "slew, capacitance or fanout limits broken at [expr {$electrical - $electrical_start}] more pins than at the start" }

set setup_slack [eco_slack $changed_pins max ss]
if {$setup_slack < $setup_margin} {
  eco_path_report metal_paths.txt "metal layout, changed endpoints" $changed_pins 3
  flow_fail [format "setup misses by %.1f ps at the changed endpoints" [expr {$setup_margin - $setup_slack}]]
}
puts [format "flow: setup %.1f ps and hold %.1f ps (ff) at the changed endpoints, %d spare hold buffers" \
  $setup_slack [eco_slack $changed_pins min ff] [llength $hold_buffers]]

# the base layers against the start
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [metal_snapshot]
dict for {name record} $now {
  if {![dict exists $frozen $name]} {
    dict incr counts added
    puts "flow: [flow_plain_name $name] added"
    continue
  }
  lassign [dict get $frozen $name] master x y orient status
  lassign $record now_master now_x now_y now_orient now_status
  if {[list $now_x $now_y $now_orient $now_status] ne [list $x $y $orient $status]} {
    dict incr counts moved
    puts "flow: [flow_plain_name $name] moved from $x $y $orient to $now_x $now_y $now_orient"
  }
  if {$now_master ne $master} {
    dict incr counts resized
    puts "flow: [flow_plain_name $name] changed from $master to $now_master"
  }
}
dict for {name record} $frozen {
  if {![dict exists $now $name]} {
    dict incr counts removed
    puts "flow: [flow_plain_name $name] removed"
  }
}
foreach bterm [$block getBTerms] {
  if {[lmap pin [$bterm getBPins] { [$pin getBBox] ll }] ne [dict get $frozen_pins [$bterm getName]]} { flow_fail "pin [$bterm getName] moved" }
}

puts [format "flow: %d added, %d removed, %d resized, %d moved against the start" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
foreach kind {added removed resized moved} {
  if {[dict get $counts $kind]} { flow_fail "[dict get $counts $kind] cells $kind, and the change is metal-only" }
}

# supplies and rule check
flow_check_supply
set check [file join $reports_dir metal_check_drc.rpt]
drt::check_drc -output_file $check
set channel [open $check]
set rule_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $rule_violations rule violations in the changed layout"
if {$rule_violations} { flow_fail "$rule_violations rule violations in the changed layout, see $check" }

flow_slack_line "metal layout, extracted"
if {[worst_slack -max -scene ss] < $setup_margin} {
  flow_fail [format "setup misses by %.1f ps in the metal layout" [expr {$setup_margin - [worst_slack -max -scene ss]}]]
}
eco_path_report metal_paths.txt "metal layout, changed endpoints" $changed_pins 3

# records of the change
set spares_used [concat $used $hold_buffers]
set channel [open [file join $reports_dir metal_spares.txt] w]
puts $channel [format "%-34s %-22s %-28s %8s %8s %8s  %s" spare master "cell of the cone" x y "to logic" "as"]
dict for {name inst} $chosen {
  lassign [metal_inst_point $inst] x y
  set as [expr {[llength [dict get $chosen_map $name]] ? [dict get $cone cells $name master] : "-"}]
  puts $channel [format "%-34s %-22s %-28s %8.2f %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] $name \
    [um $x] [um $y] [um [metal_distance [list $x $y] [metal_target $name]]] $as]
}
foreach inst $hold_buffers {
  lassign [metal_inst_point $inst] x y
  puts $channel [format "%-34s %-22s %-28s %8.2f %8.2f %8s" [$inst getName] [[$inst getMaster] getName] "hold buffer" [um $x] [um $y] -]
}
close $channel
set channel [open [file join $reports_dir metal_nets.txt] w]
puts $channel [join [lsort -unique $rerouted] \n]
close $channel
set channel [open [file join $reports_dir metal_registers.txt] w]
dict for {spare register} $new_registers { puts $channel "$spare [flow_plain_name $register]" }
close $channel
set channel [open [file join $reports_dir metal_cells.txt] w]
foreach inst $spares_used { puts $channel "spare [$inst getName]" }
dict for {net db_net} $net_map {
  if {[string match ${metal_prefix}* [$db_net getName]]} { puts $channel "net [$db_net getName]" }
}
close $channel

set channel [open [file join $reports_dir summary_metal.txt] w]
puts $channel "changed_endpoints [llength $changed]"
puts $channel "cone_cells [dict size [dict get $cone cells]]"
puts $channel "cut_points [dict size [dict get $cone leaves]]"
puts $channel "cone_resynthesized $resynthesized"
puts $channel "spares_used [llength $spares_used]"
puts $channel "hold_buffers [llength $hold_buffers]"
dict for {key value} $counts { puts $channel "cells_$key $value" }
puts $channel "router_violations $router_violations"
puts $channel "rule_violations $rule_violations"
close $channel
puts "flow: [llength $spares_used] spares used"

write_db [file join $results_dir 11_metal.odb]
write_def [file join $results_dir 11_metal.def]
write_verilog -remove_cells [concat $filler_masters [list $tap_master TAPCELL*]] [file join $results_dir 11_metal.v]
flow_finish
