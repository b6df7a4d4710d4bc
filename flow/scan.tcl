source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] dft.tcl]
flow_start scan
flow_load 5_spares.odb
flow_release_passthru

flow_scan_stitch
flow_fanout_tree [flow_port_net scan_en] $scan_en_buffer $scan_en_fanout scan_en_tree
global_connect
flow_check_constrained

flow_hook scan
flow_finish 6_scan.odb
