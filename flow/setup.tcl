source [file join [file dirname [info script]] lib.tcl]
flow_start setup

flow_read_lefs
flow_read_libraries
read_verilog [flow_env SYNTH_NETLIST_FILES]
link_design dpd
flow_read_constraints
flow_check_constrained

flow_hook setup
flow_finish 1_setup.odb
