source constraints/dpd_func.sdc

# a port that the design does not have
set_false_path -from [get_ports cfr_strobe]
