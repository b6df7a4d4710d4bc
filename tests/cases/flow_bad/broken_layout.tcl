source flow/lib.tcl
flow_start broken_layout
flow_load 4_pdn.odb
set block [ord::get_db_block]

switch $::env(FLOW_FAULT) {
  macro {
    set inst [dict get [lindex [flow_macros] 0] inst]
    lassign [[dict get [lindex [flow_macros] 1] inst] getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [dbu 5]}] [expr {$y + [dbu 5]}]
    $inst setPlacementStatus FIRM
    flow_check_macros
  }
  supply {
    foreach inst [$block getInsts] {
      if {![flow_is_macro $inst]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    flow_check_supply
  }
}
