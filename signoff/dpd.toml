include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dpd.v"
def = "build/flow/9_route.def"
gds = "build/flow/dpd.gds"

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

# No sources are named, because the block pins of VDD and VSS are the M7
# straps on which the SoC's grid lands.
[power]
workload = "+test=workload +seed=1"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word, so address bits 1:0 are ignored as the interface states"
