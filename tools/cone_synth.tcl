# usage: gatesyn tools/cone_synth.tcl liberty FILES cone FILE cells MASTERS|all out FILE
set option [dict create]
foreach {key value} $argv {
  if {$key ni {liberty cone cells out}} { error "cone_synth.tcl: unknown key $key" }
  dict set option $key $value
}
foreach key {liberty cone cells out} {
  if {![dict exists $option $key]} { error "cone_synth.tcl: $key is missing" }
}

foreach lib [dict get $option liberty] {
  read_liberty $lib
}

# the spare masters alone, unless every cell may serve
if {[dict get $option cells] ne "all"} {
  set_dont_use {*_ASAP7_75t_*}
  unset_dont_use [dict get $option cells]
}

read_rtl -top metal_cone [dict get $option cone]
synthesize -goal area
write_netlist [dict get $option out]
report_cell_usage -flat
