source flow/lib.tcl
flow_start broken_layout
flow_load [expr {$::env(FLOW_FAULT) eq "spare" ? "5_spares.odb" : "4_pdn.odb"}]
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
  spare {
    set inst [$block findInst ${spare_prefix}north_0_nand2x1_0]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm A]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [[[$block findInst ${spare_prefix}north_0_sdfhx1_0] findITerm CLK] getNet]
    $inst setDoNotTouch 1
    flow_check_spares [file join $results_dir spares.txt]
  }
}
