include = "signoff/dpd_eco.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dpd.v"
def = "build/eco/flow/10_eco.def"
gds = "build/eco/flow/dpd.gds"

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

[frozen]
start = "build/flow/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_45455_", "_45457_", "_45458_", "_45459_", "_70322_", "_70323_", "hold9911"]
reason = "the excepted cells are the dead gates and a hold buffer of the old cones of the transient table address and correct_38, which the ECO removes; every other cell keeps its place"

# flow/power_sources.py writes the sources below, from the ECO's DEF
[power]
workload = "+test=workload +seed=1"
# power sources written by flow/power_sources.py from the routed DEF, not to be edited by hand
# M8 stripes 1.6 um wide every 21.6 um, VDD at 9.2 um, VSS at 12.4 um, 7 x 21 V7 cuts a crossing
sources.VDD = [
  ["M7", 4.168, 9.2], ["M7", 4.168, 30.8], ["M7", 4.168, 52.4], ["M7", 4.168, 74], ["M7", 4.168, 95.6], ["M7", 4.168, 117.2], ["M7", 4.168, 138.8], ["M7", 4.168, 160.4], ["M7", 4.168, 182], ["M7", 4.168, 203.6], ["M7", 4.168, 225.2],
  ["M7", 14.968, 9.2], ["M7", 14.968, 30.8], ["M7", 14.968, 52.4], ["M7", 14.968, 74], ["M7", 14.968, 95.6], ["M7", 14.968, 117.2], ["M7", 14.968, 138.8], ["M7", 14.968, 160.4], ["M7", 14.968, 182], ["M7", 14.968, 203.6], ["M7", 14.968, 225.2],
  ["M7", 25.768, 9.2], ["M7", 25.768, 30.8], ["M7", 25.768, 52.4], ["M7", 25.768, 74], ["M7", 25.768, 95.6], ["M7", 25.768, 117.2], ["M7", 25.768, 138.8], ["M7", 25.768, 160.4], ["M7", 25.768, 182], ["M7", 25.768, 203.6], ["M7", 25.768, 225.2],
  ["M7", 36.568, 9.2], ["M7", 36.568, 30.8], ["M7", 36.568, 52.4], ["M7", 36.568, 74], ["M7", 36.568, 95.6], ["M7", 36.568, 117.2], ["M7", 36.568, 138.8], ["M7", 36.568, 160.4], ["M7", 36.568, 182], ["M7", 36.568, 203.6], ["M7", 36.568, 225.2],
  ["M7", 47.368, 9.2], ["M7", 47.368, 30.8], ["M7", 47.368, 52.4], ["M7", 47.368, 74], ["M7", 47.368, 95.6], ["M7", 47.368, 117.2], ["M7", 47.368, 138.8], ["M7", 47.368, 160.4], ["M7", 47.368, 182], ["M7", 47.368, 203.6], ["M7", 47.368, 225.2],
  ["M7", 58.168, 9.2], ["M7", 58.168, 30.8], ["M7", 58.168, 52.4], ["M7", 58.168, 74], ["M7", 58.168, 95.6], ["M7", 58.168, 117.2], ["M7", 58.168, 138.8], ["M7", 58.168, 160.4], ["M7", 58.168, 182], ["M7", 58.168, 203.6], ["M7", 58.168, 225.2],
  ["M7", 68.968, 9.2], ["M7", 68.968, 30.8], ["M7", 68.968, 52.4], ["M7", 68.968, 74], ["M7", 68.968, 95.6], ["M7", 68.968, 117.2], ["M7", 68.968, 138.8], ["M7", 68.968, 160.4], ["M7", 68.968, 182], ["M7", 68.968, 203.6], ["M7", 68.968, 225.2],
  ["M7", 79.768, 9.2], ["M7", 79.768, 30.8], ["M7", 79.768, 52.4], ["M7", 79.768, 74], ["M7", 79.768, 95.6], ["M7", 79.768, 117.2], ["M7", 79.768, 138.8], ["M7", 79.768, 160.4], ["M7", 79.768, 182], ["M7", 79.768, 203.6], ["M7", 79.768, 225.2],
  ["M7", 90.568, 9.2], ["M7", 90.568, 30.8], ["M7", 90.568, 52.4], ["M7", 90.568, 74], ["M7", 90.568, 95.6], ["M7", 90.568, 117.2], ["M7", 90.568, 138.8], ["M7", 90.568, 160.4], ["M7", 90.568, 182], ["M7", 90.568, 203.6], ["M7", 90.568, 225.2],
  ["M7", 101.368, 9.2], ["M7", 101.368, 30.8], ["M7", 101.368, 52.4], ["M7", 101.368, 74], ["M7", 101.368, 95.6], ["M7", 101.368, 117.2], ["M7", 101.368, 138.8], ["M7", 101.368, 160.4], ["M7", 101.368, 182], ["M7", 101.368, 203.6], ["M7", 101.368, 225.2],
  ["M7", 112.168, 9.2], ["M7", 112.168, 30.8], ["M7", 112.168, 52.4], ["M7", 112.168, 74], ["M7", 112.168, 95.6], ["M7", 112.168, 117.2], ["M7", 112.168, 138.8], ["M7", 112.168, 160.4], ["M7", 112.168, 182], ["M7", 112.168, 203.6], ["M7", 112.168, 225.2],
  ["M7", 122.968, 9.2], ["M7", 122.968, 30.8], ["M7", 122.968, 52.4], ["M7", 122.968, 74], ["M7", 122.968, 95.6], ["M7", 122.968, 117.2], ["M7", 122.968, 138.8], ["M7", 122.968, 160.4], ["M7", 122.968, 182], ["M7", 122.968, 203.6], ["M7", 122.968, 225.2],
  ["M7", 133.768, 9.2], ["M7", 133.768, 30.8], ["M7", 133.768, 52.4], ["M7", 133.768, 74], ["M7", 133.768, 95.6], ["M7", 133.768, 117.2], ["M7", 133.768, 138.8], ["M7", 133.768, 160.4], ["M7", 133.768, 182], ["M7", 133.768, 203.6], ["M7", 133.768, 225.2],
  ["M7", 144.568, 9.2], ["M7", 144.568, 30.8], ["M7", 144.568, 52.4], ["M7", 144.568, 74], ["M7", 144.568, 95.6], ["M7", 144.568, 117.2], ["M7", 144.568, 138.8], ["M7", 144.568, 160.4], ["M7", 144.568, 182], ["M7", 144.568, 203.6], ["M7", 144.568, 225.2],
  ["M7", 155.368, 9.2], ["M7", 155.368, 30.8], ["M7", 155.368, 52.4], ["M7", 155.368, 74], ["M7", 155.368, 95.6], ["M7", 155.368, 117.2], ["M7", 155.368, 138.8], ["M7", 155.368, 160.4], ["M7", 155.368, 182], ["M7", 155.368, 203.6], ["M7", 155.368, 225.2],
  ["M7", 166.168, 9.2], ["M7", 166.168, 30.8], ["M7", 166.168, 52.4], ["M7", 166.168, 74], ["M7", 166.168, 95.6], ["M7", 166.168, 117.2], ["M7", 166.168, 138.8], ["M7", 166.168, 160.4], ["M7", 166.168, 182], ["M7", 166.168, 203.6], ["M7", 166.168, 225.2],
  ["M7", 176.968, 9.2], ["M7", 176.968, 30.8], ["M7", 176.968, 52.4], ["M7", 176.968, 74], ["M7", 176.968, 95.6], ["M7", 176.968, 117.2], ["M7", 176.968, 138.8], ["M7", 176.968, 160.4], ["M7", 176.968, 182], ["M7", 176.968, 203.6], ["M7", 176.968, 225.2],
  ["M7", 187.768, 9.2], ["M7", 187.768, 30.8], ["M7", 187.768, 52.4], ["M7", 187.768, 74], ["M7", 187.768, 95.6], ["M7", 187.768, 117.2], ["M7", 187.768, 138.8], ["M7", 187.768, 160.4], ["M7", 187.768, 182], ["M7", 187.768, 203.6], ["M7", 187.768, 225.2],
  ["M7", 198.568, 9.2], ["M7", 198.568, 30.8], ["M7", 198.568, 52.4], ["M7", 198.568, 74], ["M7", 198.568, 95.6], ["M7", 198.568, 117.2], ["M7", 198.568, 138.8], ["M7", 198.568, 160.4], ["M7", 198.568, 182], ["M7", 198.568, 203.6], ["M7", 198.568, 225.2],
  ["M7", 209.368, 9.2], ["M7", 209.368, 30.8], ["M7", 209.368, 52.4], ["M7", 209.368, 74], ["M7", 209.368, 95.6], ["M7", 209.368, 117.2], ["M7", 209.368, 138.8], ["M7", 209.368, 160.4], ["M7", 209.368, 182], ["M7", 209.368, 203.6], ["M7", 209.368, 225.2],
  ["M7", 220.168, 9.2], ["M7", 220.168, 30.8], ["M7", 220.168, 52.4], ["M7", 220.168, 74], ["M7", 220.168, 95.6], ["M7", 220.168, 117.2], ["M7", 220.168, 138.8], ["M7", 220.168, 160.4], ["M7", 220.168, 182], ["M7", 220.168, 203.6], ["M7", 220.168, 225.2],
  ["M7", 230.968, 9.2], ["M7", 230.968, 30.8], ["M7", 230.968, 52.4], ["M7", 230.968, 74], ["M7", 230.968, 95.6], ["M7", 230.968, 117.2], ["M7", 230.968, 138.8], ["M7", 230.968, 160.4], ["M7", 230.968, 182], ["M7", 230.968, 203.6], ["M7", 230.968, 225.2],
]
sources.VSS = [
  ["M7", 3.08, 12.4], ["M7", 3.08, 34], ["M7", 3.08, 55.6], ["M7", 3.08, 77.2], ["M7", 3.08, 98.8], ["M7", 3.08, 120.4], ["M7", 3.08, 142], ["M7", 3.08, 163.6], ["M7", 3.08, 185.2], ["M7", 3.08, 206.8], ["M7", 3.08, 228.4],
  ["M7", 13.88, 12.4], ["M7", 13.88, 34], ["M7", 13.88, 55.6], ["M7", 13.88, 77.2], ["M7", 13.88, 98.8], ["M7", 13.88, 120.4], ["M7", 13.88, 142], ["M7", 13.88, 163.6], ["M7", 13.88, 185.2], ["M7", 13.88, 206.8], ["M7", 13.88, 228.4],
  ["M7", 24.68, 12.4], ["M7", 24.68, 34], ["M7", 24.68, 55.6], ["M7", 24.68, 77.2], ["M7", 24.68, 98.8], ["M7", 24.68, 120.4], ["M7", 24.68, 142], ["M7", 24.68, 163.6], ["M7", 24.68, 185.2], ["M7", 24.68, 206.8], ["M7", 24.68, 228.4],
  ["M7", 35.48, 12.4], ["M7", 35.48, 34], ["M7", 35.48, 55.6], ["M7", 35.48, 77.2], ["M7", 35.48, 98.8], ["M7", 35.48, 120.4], ["M7", 35.48, 142], ["M7", 35.48, 163.6], ["M7", 35.48, 185.2], ["M7", 35.48, 206.8], ["M7", 35.48, 228.4],
  ["M7", 46.28, 12.4], ["M7", 46.28, 34], ["M7", 46.28, 55.6], ["M7", 46.28, 77.2], ["M7", 46.28, 98.8], ["M7", 46.28, 120.4], ["M7", 46.28, 142], ["M7", 46.28, 163.6], ["M7", 46.28, 185.2], ["M7", 46.28, 206.8], ["M7", 46.28, 228.4],
  ["M7", 57.08, 12.4], ["M7", 57.08, 34], ["M7", 57.08, 55.6], ["M7", 57.08, 77.2], ["M7", 57.08, 98.8], ["M7", 57.08, 120.4], ["M7", 57.08, 142], ["M7", 57.08, 163.6], ["M7", 57.08, 185.2], ["M7", 57.08, 206.8], ["M7", 57.08, 228.4],
  ["M7", 67.88, 12.4], ["M7", 67.88, 34], ["M7", 67.88, 55.6], ["M7", 67.88, 77.2], ["M7", 67.88, 98.8], ["M7", 67.88, 120.4], ["M7", 67.88, 142], ["M7", 67.88, 163.6], ["M7", 67.88, 185.2], ["M7", 67.88, 206.8], ["M7", 67.88, 228.4],
  ["M7", 78.68, 12.4], ["M7", 78.68, 34], ["M7", 78.68, 55.6], ["M7", 78.68, 77.2], ["M7", 78.68, 98.8], ["M7", 78.68, 120.4], ["M7", 78.68, 142], ["M7", 78.68, 163.6], ["M7", 78.68, 185.2], ["M7", 78.68, 206.8], ["M7", 78.68, 228.4],
  ["M7", 89.48, 12.4], ["M7", 89.48, 34], ["M7", 89.48, 55.6], ["M7", 89.48, 77.2], ["M7", 89.48, 98.8], ["M7", 89.48, 120.4], ["M7", 89.48, 142], ["M7", 89.48, 163.6], ["M7", 89.48, 185.2], ["M7", 89.48, 206.8], ["M7", 89.48, 228.4],
  ["M7", 100.28, 12.4], ["M7", 100.28, 34], ["M7", 100.28, 55.6], ["M7", 100.28, 77.2], ["M7", 100.28, 98.8], ["M7", 100.28, 120.4], ["M7", 100.28, 142], ["M7", 100.28, 163.6], ["M7", 100.28, 185.2], ["M7", 100.28, 206.8], ["M7", 100.28, 228.4],
  ["M7", 111.08, 12.4], ["M7", 111.08, 34], ["M7", 111.08, 55.6], ["M7", 111.08, 77.2], ["M7", 111.08, 98.8], ["M7", 111.08, 120.4], ["M7", 111.08, 142], ["M7", 111.08, 163.6], ["M7", 111.08, 185.2], ["M7", 111.08, 206.8], ["M7", 111.08, 228.4],
  ["M7", 121.88, 12.4], ["M7", 121.88, 34], ["M7", 121.88, 55.6], ["M7", 121.88, 77.2], ["M7", 121.88, 98.8], ["M7", 121.88, 120.4], ["M7", 121.88, 142], ["M7", 121.88, 163.6], ["M7", 121.88, 185.2], ["M7", 121.88, 206.8], ["M7", 121.88, 228.4],
  ["M7", 132.68, 12.4], ["M7", 132.68, 34], ["M7", 132.68, 55.6], ["M7", 132.68, 77.2], ["M7", 132.68, 98.8], ["M7", 132.68, 120.4], ["M7", 132.68, 142], ["M7", 132.68, 163.6], ["M7", 132.68, 185.2], ["M7", 132.68, 206.8], ["M7", 132.68, 228.4],
  ["M7", 143.48, 12.4], ["M7", 143.48, 34], ["M7", 143.48, 55.6], ["M7", 143.48, 77.2], ["M7", 143.48, 98.8], ["M7", 143.48, 120.4], ["M7", 143.48, 142], ["M7", 143.48, 163.6], ["M7", 143.48, 185.2], ["M7", 143.48, 206.8], ["M7", 143.48, 228.4],
  ["M7", 154.28, 12.4], ["M7", 154.28, 34], ["M7", 154.28, 55.6], ["M7", 154.28, 77.2], ["M7", 154.28, 98.8], ["M7", 154.28, 120.4], ["M7", 154.28, 142], ["M7", 154.28, 163.6], ["M7", 154.28, 185.2], ["M7", 154.28, 206.8], ["M7", 154.28, 228.4],
  ["M7", 165.08, 12.4], ["M7", 165.08, 34], ["M7", 165.08, 55.6], ["M7", 165.08, 77.2], ["M7", 165.08, 98.8], ["M7", 165.08, 120.4], ["M7", 165.08, 142], ["M7", 165.08, 163.6], ["M7", 165.08, 185.2], ["M7", 165.08, 206.8], ["M7", 165.08, 228.4],
  ["M7", 175.88, 12.4], ["M7", 175.88, 34], ["M7", 175.88, 55.6], ["M7", 175.88, 77.2], ["M7", 175.88, 98.8], ["M7", 175.88, 120.4], ["M7", 175.88, 142], ["M7", 175.88, 163.6], ["M7", 175.88, 185.2], ["M7", 175.88, 206.8], ["M7", 175.88, 228.4],
  ["M7", 186.68, 12.4], ["M7", 186.68, 34], ["M7", 186.68, 55.6], ["M7", 186.68, 77.2], ["M7", 186.68, 98.8], ["M7", 186.68, 120.4], ["M7", 186.68, 142], ["M7", 186.68, 163.6], ["M7", 186.68, 185.2], ["M7", 186.68, 206.8], ["M7", 186.68, 228.4],
  ["M7", 197.48, 12.4], ["M7", 197.48, 34], ["M7", 197.48, 55.6], ["M7", 197.48, 77.2], ["M7", 197.48, 98.8], ["M7", 197.48, 120.4], ["M7", 197.48, 142], ["M7", 197.48, 163.6], ["M7", 197.48, 185.2], ["M7", 197.48, 206.8], ["M7", 197.48, 228.4],
  ["M7", 208.28, 12.4], ["M7", 208.28, 34], ["M7", 208.28, 55.6], ["M7", 208.28, 77.2], ["M7", 208.28, 98.8], ["M7", 208.28, 120.4], ["M7", 208.28, 142], ["M7", 208.28, 163.6], ["M7", 208.28, 185.2], ["M7", 208.28, 206.8], ["M7", 208.28, 228.4],
  ["M7", 219.08, 12.4], ["M7", 219.08, 34], ["M7", 219.08, 55.6], ["M7", 219.08, 77.2], ["M7", 219.08, 98.8], ["M7", 219.08, 120.4], ["M7", 219.08, 142], ["M7", 219.08, 163.6], ["M7", 219.08, 185.2], ["M7", 219.08, 206.8], ["M7", 219.08, 228.4],
  ["M7", 229.88, 12.4], ["M7", 229.88, 34], ["M7", 229.88, 55.6], ["M7", 229.88, 77.2], ["M7", 229.88, 98.8], ["M7", 229.88, 120.4], ["M7", 229.88, 142], ["M7", 229.88, 163.6], ["M7", 229.88, 185.2], ["M7", 229.88, 206.8], ["M7", 229.88, 228.4],
]
# end of the power sources written by flow/power_sources.py

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word, so address bits 1:0 are ignored as the interface states"

# The bound is 3% of the 46,597 placed cells (placed_cells), spares included,
# that sign-off counted in the routed layout of dpd, the run recorded in
# runs/capture_delay.rst.
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 46597"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
min = 45
max = 45
