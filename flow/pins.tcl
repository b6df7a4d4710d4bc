source [file join [file dirname [info script]] lib.tcl]
flow_start pins
flow_load 2_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]

# Coordinates of a layer's tracks across an edge, in microns.
proc tracks {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set found {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] { lappend found [um $position] }
  lsort -real -unique $found
}

# The free track nearest to a wanted position, at least two tracks from any
# pin already on that edge and layer.
proc slot {edge layer wanted} {
  global used
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set lines [tracks $layer $axis]
  set best -1
  set best_distance 1e9
  set index 0
  foreach line $lines {
    set distance [expr {abs($line - $wanted)}]
    if {$distance < $best_distance && $index > 2 && $index < [llength $lines] - 3} {
      set taken 0
      foreach other {-2 -1 0 1 2} {
        if {[info exists used($edge,$layer,[expr {$index + $other}])]} { set taken 1 }
      }
      if {!$taken} { set best $index; set best_distance $distance }
    }
    incr index
  }
  if {$best < 0} { flow_fail "no free $layer track on the $edge edge near $wanted" }
  set used($edge,$layer,$best) 1
  lindex $lines $best
}

proc pin {name edge layer wanted} {
  global die_x1 die_y1 pin_length
  set position [slot $edge $layer $wanted]
  set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  switch $edge {
    west  { set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $width] }
    east  { set location [list [expr {$die_x1 - $pin_length / 2}] $position]; set size [list $pin_length $width] }
    south { set location [list $position [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
    north { set location [list $position [expr {$die_y1 - $pin_length / 2}]]; set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  return $position
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# A group of pins centred on a position, one pitch apart.
proc group {names edge layer centre} {
  global pin_pitch_tracks
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set lines [tracks $layer $axis]
  set pitch [expr {$pin_pitch_tracks * ([lindex $lines 1] - [lindex $lines 0])}]
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    pin $name $edge $layer [expr {$start + $index * $pitch}]
    incr index
  }
}

# pass-through bus, straight across over the stacks
set stack_y $die_y1
set stack_top 0
foreach macro [flow_macros] {
  if {[dict get $macro kind] ne "tap"} continue
  set box [[dict get $macro inst] getBBox]
  set stack_y [expr {min($stack_y, [um [$box yMin]])}]
  set stack_top [expr {max($stack_top, [um [$box yMax]])}]
}
set stack_height [expr {$stack_top - $stack_y}]
set lines [tracks $pin_layer_thru y]
set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
set thru_width 0
foreach bterm [$block getBTerms] { if {[string match {thru_in\[*} [$bterm getName]]} { incr thru_width } }
set pitch [expr {$step * floor($stack_height / $thru_width / $step)}]
set first [expr {$stack_y + ($stack_height - $pitch * ($thru_width - 1)) / 2}]

# The first bit goes on its nearest track, so that every bit lands exactly on
# the pitch. A centre halfway between two tracks would otherwise round some
# bits up and others down, and the bus would no longer line up with that of
# another block in the same row.
set nearest [lindex $lines 0]
foreach line $lines { if {abs($line - $first) < abs($nearest - $first)} { set nearest $line } }
set first $nearest
for {set bit 0} {$bit < $thru_width} {incr bit} {
  set y [pin "thru_in\[$bit\]" west $pin_layer_thru [expr {$first + $bit * $pitch}]]
  set y_out [pin "thru_out\[$bit\]" east $pin_layer_thru $y]
  if {abs($y - $y_out) > 1e-6} { flow_fail "thru_in\[$bit\] and thru_out\[$bit\] are at different heights" }
}

# samples and rail command
set middle [expr {$die_y1 / 2}]
group [concat cfr_valid [bus cfr_i 15] [bus cfr_q 15]] west $pin_layer_west_east $middle
group [concat rail_cmd\[1\] rail_cmd\[0\] dac_valid [bus dac_i 15] [bus dac_q 15]] east $pin_layer_west_east $middle

# AXI4-Lite with the clocks and resets at the centre
set write_channel [concat [bus s_axi_awaddr 17] s_axi_awvalid s_axi_awready [bus s_axi_wdata 31] [bus s_axi_wstrb 3] \
  s_axi_wvalid s_axi_wready [bus s_axi_bresp 1] s_axi_bvalid s_axi_bready]
set read_channel [concat [bus s_axi_araddr 17] s_axi_arvalid s_axi_arready [bus s_axi_rdata 31] [bus s_axi_rresp 1] \
  s_axi_rvalid s_axi_rready]
set centre [expr {$die_x1 / 2}]
set names [concat $write_channel rst_n clk axi_clk axi_rst_n $read_channel]
set shift [expr {([llength $read_channel] - [llength $write_channel]) / 2.0}]
set lines [tracks $pin_layer_north_south x]
set pitch [expr {$pin_pitch_tracks * ([lindex $lines 1] - [lindex $lines 0])}]
group $names north $pin_layer_north_south [expr {$centre - $shift * $pitch}]

# feedback under the capture channel
set capture {}
foreach macro [flow_macros] {
  if {[dict get $macro kind] eq "capture"} { lappend capture [[dict get $macro inst] getBBox] }
}
set capture_centre [expr {([um [[lindex $capture 0] xMin]] + [um [[lindex $capture 0] xMax]] + [um [[lindex $capture 1] xMin]] + [um [[lindex $capture 1] xMax]]) / 4}]
group [concat fb_valid [bus fb_i 15] [bus fb_q 15]] south $pin_layer_north_south $capture_centre

# scan ports, one stripe of the core for each core-clock chain
set stripes [expr {$scan_chains - 1}]
set stripe [expr {($core_x1 - $core_x0) / $stripes}]
for {set chain 0} {$chain < $stripes} {incr chain} {
  pin "scan_in\[$chain\]" south $pin_layer_scan [expr {$core_x0 + ($chain + 0.25) * $stripe}]
  pin "scan_out\[$chain\]" south $pin_layer_scan [expr {$core_x0 + ($chain + 0.75) * $stripe}]
}
pin "scan_in\[$stripes\]" south $pin_layer_scan [expr {$centre - 1.0}]
pin "scan_out\[$stripes\]" south $pin_layer_scan [expr {$centre + 1.0}]
pin scan_en south $pin_layer_scan $centre

set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend open [$bterm getName] }
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
if {[llength $open]} { flow_fail "ports without a pin: [lrange $open 0 9]" }
puts "flow: [llength [$block getBTerms]] ports placed"

flow_hook pins
flow_finish 3_pins.odb
