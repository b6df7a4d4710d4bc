source [file join [file dirname [info script]] lib.tcl]
flow_start place_detail
flow_load 6_scan.odb

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

flow_pad_transient
flow_hook place_detail
detailed_placement
check_placement -verbose
global_connect

flow_check_macros
flow_check_spares [file join $results_dir spares.txt]
flow_check_supply
flow_check_constrained
write_def [file join $results_dir 7_place_detail.def]
write_verilog -remove_cells [list $tap_master TAPCELL*] [file join $results_dir 7_place_detail.v]
flow_finish 7_place_detail.odb
