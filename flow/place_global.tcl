source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] dft.tcl]
flow_start place_global
flow_load 4_pdn.odb

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0
flow_mend_taps

flow_scan_swap
global_connect

flow_pad_transient
flow_place_passthru
flow_seed_placement
flow_hook place_global
global_placement -timing_driven -skip_initial_place -density $place_density
flow_finish 5_place_global.odb
