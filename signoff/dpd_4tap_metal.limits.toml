kind = "block"
kit = "asap7"
cells = 98000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["cfr_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["thru_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["thru_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rail_cmd*"]
modes = ["func"]
output_ns = [0.0, 0.490]
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
workload = "+test=workload +seed=1"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
macro_mw = { fakeram_256x64 = 2.5, fakeram7_2048x39 = 4.0 }

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 46

[[goal]]
figure = "die_area_um2"
max = 48541

[[goal]]
figure = "power_mw"
max = 115.0
