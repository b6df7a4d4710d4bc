include = "signoff/dpd_4tap_metal.limits.toml"
design = "build/tap4m/design.json"

[files]
synth = "build/tap4m/synth/dpd.v"
def = "build/tap4m/flow/11_metal.def"
gds = "build/tap4m/flow/dpd.gds"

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

# A metal-only change on the routed dpd_4tap: every cell, spares and fill
# included, keeps its master and place, and only the wiring of the
# reconnected spares and their nets differs.
[frozen]
start = "build/tap4/flow/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# flow/power_sources.py writes the sources below from the metal DEF, at the
# crossings of the SoC's M8 stripes where the bus-row place of dpd_4tap puts
# them (make tap4m-power-sources; make tap4m-power-check holds them)
[power]
workload = "+test=workload +seed=1"
# power sources written by flow/power_sources.py from the routed DEF, not to be edited by hand
# M8 stripes 1.6 um wide every 21.6 um, VDD at 2.672 um, VSS at 5.872 um, 7 x 21 V7 cuts a crossing
# in the bus row its origin stands 6.528 um above that of the block routed as 11_metal.def, so that the thru_in[0] pins are level
sources.VDD = [
  ["M7", 4.168, 2.672], ["M7", 4.168, 24.272], ["M7", 4.168, 45.872], ["M7", 4.168, 67.472], ["M7", 4.168, 89.072], ["M7", 4.168, 110.672], ["M7", 4.168, 132.272], ["M7", 4.168, 153.872], ["M7", 4.168, 175.472], ["M7", 4.168, 197.072], ["M7", 4.168, 218.672],
  ["M7", 14.968, 2.672], ["M7", 14.968, 24.272], ["M7", 14.968, 45.872], ["M7", 14.968, 67.472], ["M7", 14.968, 89.072], ["M7", 14.968, 110.672], ["M7", 14.968, 132.272], ["M7", 14.968, 153.872], ["M7", 14.968, 175.472], ["M7", 14.968, 197.072], ["M7", 14.968, 218.672],
  ["M7", 25.768, 2.672], ["M7", 25.768, 24.272], ["M7", 25.768, 45.872], ["M7", 25.768, 67.472], ["M7", 25.768, 89.072], ["M7", 25.768, 110.672], ["M7", 25.768, 132.272], ["M7", 25.768, 153.872], ["M7", 25.768, 175.472], ["M7", 25.768, 197.072], ["M7", 25.768, 218.672],
  ["M7", 36.568, 2.672], ["M7", 36.568, 24.272], ["M7", 36.568, 45.872], ["M7", 36.568, 67.472], ["M7", 36.568, 89.072], ["M7", 36.568, 110.672], ["M7", 36.568, 132.272], ["M7", 36.568, 153.872], ["M7", 36.568, 175.472], ["M7", 36.568, 197.072], ["M7", 36.568, 218.672],
  ["M7", 47.368, 2.672], ["M7", 47.368, 24.272], ["M7", 47.368, 45.872], ["M7", 47.368, 67.472], ["M7", 47.368, 89.072], ["M7", 47.368, 110.672], ["M7", 47.368, 132.272], ["M7", 47.368, 153.872], ["M7", 47.368, 175.472], ["M7", 47.368, 197.072], ["M7", 47.368, 218.672],
  ["M7", 58.168, 2.672], ["M7", 58.168, 24.272], ["M7", 58.168, 45.872], ["M7", 58.168, 67.472], ["M7", 58.168, 89.072], ["M7", 58.168, 110.672], ["M7", 58.168, 132.272], ["M7", 58.168, 153.872], ["M7", 58.168, 175.472], ["M7", 58.168, 197.072], ["M7", 58.168, 218.672],
  ["M7", 68.968, 2.672], ["M7", 68.968, 24.272], ["M7", 68.968, 45.872], ["M7", 68.968, 67.472], ["M7", 68.968, 89.072], ["M7", 68.968, 110.672], ["M7", 68.968, 132.272], ["M7", 68.968, 153.872], ["M7", 68.968, 175.472], ["M7", 68.968, 197.072], ["M7", 68.968, 218.672],
  ["M7", 79.768, 2.672], ["M7", 79.768, 24.272], ["M7", 79.768, 45.872], ["M7", 79.768, 67.472], ["M7", 79.768, 89.072], ["M7", 79.768, 110.672], ["M7", 79.768, 132.272], ["M7", 79.768, 153.872], ["M7", 79.768, 175.472], ["M7", 79.768, 197.072], ["M7", 79.768, 218.672],
  ["M7", 90.568, 2.672], ["M7", 90.568, 24.272], ["M7", 90.568, 45.872], ["M7", 90.568, 67.472], ["M7", 90.568, 89.072], ["M7", 90.568, 110.672], ["M7", 90.568, 132.272], ["M7", 90.568, 153.872], ["M7", 90.568, 175.472], ["M7", 90.568, 197.072], ["M7", 90.568, 218.672],
  ["M7", 101.368, 2.672], ["M7", 101.368, 24.272], ["M7", 101.368, 45.872], ["M7", 101.368, 67.472], ["M7", 101.368, 89.072], ["M7", 101.368, 110.672], ["M7", 101.368, 132.272], ["M7", 101.368, 153.872], ["M7", 101.368, 175.472], ["M7", 101.368, 197.072], ["M7", 101.368, 218.672],
  ["M7", 112.168, 2.672], ["M7", 112.168, 24.272], ["M7", 112.168, 45.872], ["M7", 112.168, 67.472], ["M7", 112.168, 89.072], ["M7", 112.168, 110.672], ["M7", 112.168, 132.272], ["M7", 112.168, 153.872], ["M7", 112.168, 175.472], ["M7", 112.168, 197.072], ["M7", 112.168, 218.672],
  ["M7", 122.968, 2.672], ["M7", 122.968, 24.272], ["M7", 122.968, 45.872], ["M7", 122.968, 67.472], ["M7", 122.968, 89.072], ["M7", 122.968, 110.672], ["M7", 122.968, 132.272], ["M7", 122.968, 153.872], ["M7", 122.968, 175.472], ["M7", 122.968, 197.072], ["M7", 122.968, 218.672],
  ["M7", 133.768, 2.672], ["M7", 133.768, 24.272], ["M7", 133.768, 45.872], ["M7", 133.768, 67.472], ["M7", 133.768, 89.072], ["M7", 133.768, 110.672], ["M7", 133.768, 132.272], ["M7", 133.768, 153.872], ["M7", 133.768, 175.472], ["M7", 133.768, 197.072], ["M7", 133.768, 218.672],
  ["M7", 144.568, 2.672], ["M7", 144.568, 24.272], ["M7", 144.568, 45.872], ["M7", 144.568, 67.472], ["M7", 144.568, 89.072], ["M7", 144.568, 110.672], ["M7", 144.568, 132.272], ["M7", 144.568, 153.872], ["M7", 144.568, 175.472], ["M7", 144.568, 197.072], ["M7", 144.568, 218.672],
  ["M7", 155.368, 2.672], ["M7", 155.368, 24.272], ["M7", 155.368, 45.872], ["M7", 155.368, 67.472], ["M7", 155.368, 89.072], ["M7", 155.368, 110.672], ["M7", 155.368, 132.272], ["M7", 155.368, 153.872], ["M7", 155.368, 175.472], ["M7", 155.368, 197.072], ["M7", 155.368, 218.672],
  ["M7", 166.168, 2.672], ["M7", 166.168, 24.272], ["M7", 166.168, 45.872], ["M7", 166.168, 67.472], ["M7", 166.168, 89.072], ["M7", 166.168, 110.672], ["M7", 166.168, 132.272], ["M7", 166.168, 153.872], ["M7", 166.168, 175.472], ["M7", 166.168, 197.072], ["M7", 166.168, 218.672],
  ["M7", 176.968, 2.672], ["M7", 176.968, 24.272], ["M7", 176.968, 45.872], ["M7", 176.968, 67.472], ["M7", 176.968, 89.072], ["M7", 176.968, 110.672], ["M7", 176.968, 132.272], ["M7", 176.968, 153.872], ["M7", 176.968, 175.472], ["M7", 176.968, 197.072], ["M7", 176.968, 218.672],
  ["M7", 187.768, 2.672], ["M7", 187.768, 24.272], ["M7", 187.768, 45.872], ["M7", 187.768, 67.472], ["M7", 187.768, 89.072], ["M7", 187.768, 110.672], ["M7", 187.768, 132.272], ["M7", 187.768, 153.872], ["M7", 187.768, 175.472], ["M7", 187.768, 197.072], ["M7", 187.768, 218.672],
  ["M7", 198.568, 2.672], ["M7", 198.568, 24.272], ["M7", 198.568, 45.872], ["M7", 198.568, 67.472], ["M7", 198.568, 89.072], ["M7", 198.568, 110.672], ["M7", 198.568, 132.272], ["M7", 198.568, 153.872], ["M7", 198.568, 175.472], ["M7", 198.568, 197.072], ["M7", 198.568, 218.672],
  ["M7", 209.368, 2.672], ["M7", 209.368, 24.272], ["M7", 209.368, 45.872], ["M7", 209.368, 67.472], ["M7", 209.368, 89.072], ["M7", 209.368, 110.672], ["M7", 209.368, 132.272], ["M7", 209.368, 153.872], ["M7", 209.368, 175.472], ["M7", 209.368, 197.072], ["M7", 209.368, 218.672],
]
sources.VSS = [
  ["M7", 3.08, 5.872], ["M7", 3.08, 27.472], ["M7", 3.08, 49.072], ["M7", 3.08, 70.672], ["M7", 3.08, 92.272], ["M7", 3.08, 113.872], ["M7", 3.08, 135.472], ["M7", 3.08, 157.072], ["M7", 3.08, 178.672], ["M7", 3.08, 200.272],
  ["M7", 13.88, 5.872], ["M7", 13.88, 27.472], ["M7", 13.88, 49.072], ["M7", 13.88, 70.672], ["M7", 13.88, 92.272], ["M7", 13.88, 113.872], ["M7", 13.88, 135.472], ["M7", 13.88, 157.072], ["M7", 13.88, 178.672], ["M7", 13.88, 200.272],
  ["M7", 24.68, 5.872], ["M7", 24.68, 27.472], ["M7", 24.68, 49.072], ["M7", 24.68, 70.672], ["M7", 24.68, 92.272], ["M7", 24.68, 113.872], ["M7", 24.68, 135.472], ["M7", 24.68, 157.072], ["M7", 24.68, 178.672], ["M7", 24.68, 200.272],
  ["M7", 35.48, 5.872], ["M7", 35.48, 27.472], ["M7", 35.48, 49.072], ["M7", 35.48, 70.672], ["M7", 35.48, 92.272], ["M7", 35.48, 113.872], ["M7", 35.48, 135.472], ["M7", 35.48, 157.072], ["M7", 35.48, 178.672], ["M7", 35.48, 200.272],
  ["M7", 46.28, 5.872], ["M7", 46.28, 27.472], ["M7", 46.28, 49.072], ["M7", 46.28, 70.672], ["M7", 46.28, 92.272], ["M7", 46.28, 113.872], ["M7", 46.28, 135.472], ["M7", 46.28, 157.072], ["M7", 46.28, 178.672], ["M7", 46.28, 200.272],
  ["M7", 57.08, 5.872], ["M7", 57.08, 27.472], ["M7", 57.08, 49.072], ["M7", 57.08, 70.672], ["M7", 57.08, 92.272], ["M7", 57.08, 113.872], ["M7", 57.08, 135.472], ["M7", 57.08, 157.072], ["M7", 57.08, 178.672], ["M7", 57.08, 200.272],
  ["M7", 67.88, 5.872], ["M7", 67.88, 27.472], ["M7", 67.88, 49.072], ["M7", 67.88, 70.672], ["M7", 67.88, 92.272], ["M7", 67.88, 113.872], ["M7", 67.88, 135.472], ["M7", 67.88, 157.072], ["M7", 67.88, 178.672], ["M7", 67.88, 200.272],
  ["M7", 78.68, 5.872], ["M7", 78.68, 27.472], ["M7", 78.68, 49.072], ["M7", 78.68, 70.672], ["M7", 78.68, 92.272], ["M7", 78.68, 113.872], ["M7", 78.68, 135.472], ["M7", 78.68, 157.072], ["M7", 78.68, 178.672], ["M7", 78.68, 200.272],
  ["M7", 89.48, 5.872], ["M7", 89.48, 27.472], ["M7", 89.48, 49.072], ["M7", 89.48, 70.672], ["M7", 89.48, 92.272], ["M7", 89.48, 113.872], ["M7", 89.48, 135.472], ["M7", 89.48, 157.072], ["M7", 89.48, 178.672], ["M7", 89.48, 200.272],
  ["M7", 100.28, 5.872], ["M7", 100.28, 27.472], ["M7", 100.28, 49.072], ["M7", 100.28, 70.672], ["M7", 100.28, 92.272], ["M7", 100.28, 113.872], ["M7", 100.28, 135.472], ["M7", 100.28, 157.072], ["M7", 100.28, 178.672], ["M7", 100.28, 200.272],
  ["M7", 111.08, 5.872], ["M7", 111.08, 27.472], ["M7", 111.08, 49.072], ["M7", 111.08, 70.672], ["M7", 111.08, 92.272], ["M7", 111.08, 113.872], ["M7", 111.08, 135.472], ["M7", 111.08, 157.072], ["M7", 111.08, 178.672], ["M7", 111.08, 200.272],
  ["M7", 121.88, 5.872], ["M7", 121.88, 27.472], ["M7", 121.88, 49.072], ["M7", 121.88, 70.672], ["M7", 121.88, 92.272], ["M7", 121.88, 113.872], ["M7", 121.88, 135.472], ["M7", 121.88, 157.072], ["M7", 121.88, 178.672], ["M7", 121.88, 200.272],
  ["M7", 132.68, 5.872], ["M7", 132.68, 27.472], ["M7", 132.68, 49.072], ["M7", 132.68, 70.672], ["M7", 132.68, 92.272], ["M7", 132.68, 113.872], ["M7", 132.68, 135.472], ["M7", 132.68, 157.072], ["M7", 132.68, 178.672], ["M7", 132.68, 200.272],
  ["M7", 143.48, 5.872], ["M7", 143.48, 27.472], ["M7", 143.48, 49.072], ["M7", 143.48, 70.672], ["M7", 143.48, 92.272], ["M7", 143.48, 113.872], ["M7", 143.48, 135.472], ["M7", 143.48, 157.072], ["M7", 143.48, 178.672], ["M7", 143.48, 200.272],
  ["M7", 154.28, 5.872], ["M7", 154.28, 27.472], ["M7", 154.28, 49.072], ["M7", 154.28, 70.672], ["M7", 154.28, 92.272], ["M7", 154.28, 113.872], ["M7", 154.28, 135.472], ["M7", 154.28, 157.072], ["M7", 154.28, 178.672], ["M7", 154.28, 200.272],
  ["M7", 165.08, 5.872], ["M7", 165.08, 27.472], ["M7", 165.08, 49.072], ["M7", 165.08, 70.672], ["M7", 165.08, 92.272], ["M7", 165.08, 113.872], ["M7", 165.08, 135.472], ["M7", 165.08, 157.072], ["M7", 165.08, 178.672], ["M7", 165.08, 200.272],
  ["M7", 175.88, 5.872], ["M7", 175.88, 27.472], ["M7", 175.88, 49.072], ["M7", 175.88, 70.672], ["M7", 175.88, 92.272], ["M7", 175.88, 113.872], ["M7", 175.88, 135.472], ["M7", 175.88, 157.072], ["M7", 175.88, 178.672], ["M7", 175.88, 200.272],
  ["M7", 186.68, 5.872], ["M7", 186.68, 27.472], ["M7", 186.68, 49.072], ["M7", 186.68, 70.672], ["M7", 186.68, 92.272], ["M7", 186.68, 113.872], ["M7", 186.68, 135.472], ["M7", 186.68, 157.072], ["M7", 186.68, 178.672], ["M7", 186.68, 200.272],
  ["M7", 197.48, 5.872], ["M7", 197.48, 27.472], ["M7", 197.48, 49.072], ["M7", 197.48, 70.672], ["M7", 197.48, 92.272], ["M7", 197.48, 113.872], ["M7", 197.48, 135.472], ["M7", 197.48, 157.072], ["M7", 197.48, 178.672], ["M7", 197.48, 200.272],
  ["M7", 208.28, 5.872], ["M7", 208.28, 27.472], ["M7", 208.28, 49.072], ["M7", 208.28, 70.672], ["M7", 208.28, 92.272], ["M7", 208.28, 113.872], ["M7", 208.28, 135.472], ["M7", 208.28, 157.072], ["M7", 208.28, 178.672], ["M7", 208.28, 200.272],
  ["M7", 219.08, 5.872], ["M7", 219.08, 27.472], ["M7", 219.08, 49.072], ["M7", 219.08, 70.672], ["M7", 219.08, 92.272], ["M7", 219.08, 113.872], ["M7", 219.08, 135.472], ["M7", 219.08, 157.072], ["M7", 219.08, 178.672], ["M7", 219.08, 200.272],
]
# end of the power sources written by flow/power_sources.py

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word, so address bits 1:0 are ignored as the interface states"

[[goal]]
figure = "bench_latency_cycles"
min = 45
max = 45

[[goal]]
figure = "metal_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "metal_nets_rerouted"
value = "nets_rerouted"
