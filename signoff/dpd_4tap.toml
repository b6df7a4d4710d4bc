include = "signoff/dpd_4tap.limits.toml"
design = "build/tap4/design.json"

[files]
synth = "build/tap4/synth/dpd.v"
def = "build/tap4/flow/9_route.def"
gds = "build/tap4/flow/dpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# The derivative has its own outline and pin positions, so nothing is frozen.
# flow/power_sources.py writes the sources below from its routed DEF, at the
# crossings of the SoC's M8 stripes where its place in the bus row beside a
# dpd_metal puts them (make tap4-power-sources; make tap4-power-check holds them)
[power]
workload = "+test=workload +seed=1"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word, so address bits 1:0 are ignored as the interface states"

[[goal]]
figure = "bench_latency_cycles"
min = 45
max = 45
