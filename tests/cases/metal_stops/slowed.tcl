# a port path misses, far from the change
set_output_delay -clock clk -max 880 [get_ports {dac_i[0]}]
