include = "signoff/dpd_3tap.limits.toml"
design = "build/tap3/design.json"

[files]
synth = "build/tap3/synth/dpd.v"
def = "build/tap3/flow/9_route.def"
gds = "build/tap3/flow/dpd.gds"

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
# dpd_metal puts them (make tap3-power-sources; make tap3-power-check holds them)
[power]
workload = "+test=workload +seed=1"
# power sources written by flow/power_sources.py from the routed DEF, not to be edited by hand
# M8 stripes 1.6 um wide every 21.6 um, VDD at 15.632 um, VSS at 18.832 um, 7 x 21 V7 cuts a crossing
# in the bus row its origin stands 15.168 um above that of the block routed as 11_metal.def, so that the thru_in[0] pins are level
sources.VDD = [
  ["M7", 4.168, 15.632], ["M7", 4.168, 37.232], ["M7", 4.168, 58.832], ["M7", 4.168, 80.432], ["M7", 4.168, 102.032], ["M7", 4.168, 123.632], ["M7", 4.168, 145.232], ["M7", 4.168, 166.832], ["M7", 4.168, 188.432],
  ["M7", 14.968, 15.632], ["M7", 14.968, 37.232], ["M7", 14.968, 58.832], ["M7", 14.968, 80.432], ["M7", 14.968, 102.032], ["M7", 14.968, 123.632], ["M7", 14.968, 145.232], ["M7", 14.968, 166.832], ["M7", 14.968, 188.432],
  ["M7", 25.768, 15.632], ["M7", 25.768, 37.232], ["M7", 25.768, 58.832], ["M7", 25.768, 80.432], ["M7", 25.768, 102.032], ["M7", 25.768, 123.632], ["M7", 25.768, 145.232], ["M7", 25.768, 166.832], ["M7", 25.768, 188.432],
  ["M7", 36.568, 15.632], ["M7", 36.568, 37.232], ["M7", 36.568, 58.832], ["M7", 36.568, 80.432], ["M7", 36.568, 102.032], ["M7", 36.568, 123.632], ["M7", 36.568, 145.232], ["M7", 36.568, 166.832], ["M7", 36.568, 188.432],
  ["M7", 47.368, 15.632], ["M7", 47.368, 37.232], ["M7", 47.368, 58.832], ["M7", 47.368, 80.432], ["M7", 47.368, 102.032], ["M7", 47.368, 123.632], ["M7", 47.368, 145.232], ["M7", 47.368, 166.832], ["M7", 47.368, 188.432],
  ["M7", 58.168, 15.632], ["M7", 58.168, 37.232], ["M7", 58.168, 58.832], ["M7", 58.168, 80.432], ["M7", 58.168, 102.032], ["M7", 58.168, 123.632], ["M7", 58.168, 145.232], ["M7", 58.168, 166.832], ["M7", 58.168, 188.432],
  ["M7", 68.968, 15.632], ["M7", 68.968, 37.232], ["M7", 68.968, 58.832], ["M7", 68.968, 80.432], ["M7", 68.968, 102.032], ["M7", 68.968, 123.632], ["M7", 68.968, 145.232], ["M7", 68.968, 166.832], ["M7", 68.968, 188.432],
  ["M7", 79.768, 15.632], ["M7", 79.768, 37.232], ["M7", 79.768, 58.832], ["M7", 79.768, 80.432], ["M7", 79.768, 102.032], ["M7", 79.768, 123.632], ["M7", 79.768, 145.232], ["M7", 79.768, 166.832], ["M7", 79.768, 188.432],
  ["M7", 90.568, 15.632], ["M7", 90.568, 37.232], ["M7", 90.568, 58.832], ["M7", 90.568, 80.432], ["M7", 90.568, 102.032], ["M7", 90.568, 123.632], ["M7", 90.568, 145.232], ["M7", 90.568, 166.832], ["M7", 90.568, 188.432],
  ["M7", 101.368, 15.632], ["M7", 101.368, 37.232], ["M7", 101.368, 58.832], ["M7", 101.368, 80.432], ["M7", 101.368, 102.032], ["M7", 101.368, 123.632], ["M7", 101.368, 145.232], ["M7", 101.368, 166.832], ["M7", 101.368, 188.432],
  ["M7", 112.168, 15.632], ["M7", 112.168, 37.232], ["M7", 112.168, 58.832], ["M7", 112.168, 80.432], ["M7", 112.168, 102.032], ["M7", 112.168, 123.632], ["M7", 112.168, 145.232], ["M7", 112.168, 166.832], ["M7", 112.168, 188.432],
  ["M7", 122.968, 15.632], ["M7", 122.968, 37.232], ["M7", 122.968, 58.832], ["M7", 122.968, 80.432], ["M7", 122.968, 102.032], ["M7", 122.968, 123.632], ["M7", 122.968, 145.232], ["M7", 122.968, 166.832], ["M7", 122.968, 188.432],
  ["M7", 133.768, 15.632], ["M7", 133.768, 37.232], ["M7", 133.768, 58.832], ["M7", 133.768, 80.432], ["M7", 133.768, 102.032], ["M7", 133.768, 123.632], ["M7", 133.768, 145.232], ["M7", 133.768, 166.832], ["M7", 133.768, 188.432],
  ["M7", 144.568, 15.632], ["M7", 144.568, 37.232], ["M7", 144.568, 58.832], ["M7", 144.568, 80.432], ["M7", 144.568, 102.032], ["M7", 144.568, 123.632], ["M7", 144.568, 145.232], ["M7", 144.568, 166.832], ["M7", 144.568, 188.432],
  ["M7", 155.368, 15.632], ["M7", 155.368, 37.232], ["M7", 155.368, 58.832], ["M7", 155.368, 80.432], ["M7", 155.368, 102.032], ["M7", 155.368, 123.632], ["M7", 155.368, 145.232], ["M7", 155.368, 166.832], ["M7", 155.368, 188.432],
  ["M7", 166.168, 15.632], ["M7", 166.168, 37.232], ["M7", 166.168, 58.832], ["M7", 166.168, 80.432], ["M7", 166.168, 102.032], ["M7", 166.168, 123.632], ["M7", 166.168, 145.232], ["M7", 166.168, 166.832], ["M7", 166.168, 188.432],
  ["M7", 176.968, 15.632], ["M7", 176.968, 37.232], ["M7", 176.968, 58.832], ["M7", 176.968, 80.432], ["M7", 176.968, 102.032], ["M7", 176.968, 123.632], ["M7", 176.968, 145.232], ["M7", 176.968, 166.832], ["M7", 176.968, 188.432],
  ["M7", 187.768, 15.632], ["M7", 187.768, 37.232], ["M7", 187.768, 58.832], ["M7", 187.768, 80.432], ["M7", 187.768, 102.032], ["M7", 187.768, 123.632], ["M7", 187.768, 145.232], ["M7", 187.768, 166.832], ["M7", 187.768, 188.432],
  ["M7", 198.568, 15.632], ["M7", 198.568, 37.232], ["M7", 198.568, 58.832], ["M7", 198.568, 80.432], ["M7", 198.568, 102.032], ["M7", 198.568, 123.632], ["M7", 198.568, 145.232], ["M7", 198.568, 166.832], ["M7", 198.568, 188.432],
]
sources.VSS = [
  ["M7", 3.08, 18.832], ["M7", 3.08, 40.432], ["M7", 3.08, 62.032], ["M7", 3.08, 83.632], ["M7", 3.08, 105.232], ["M7", 3.08, 126.832], ["M7", 3.08, 148.432], ["M7", 3.08, 170.032], ["M7", 3.08, 191.632],
  ["M7", 13.88, 18.832], ["M7", 13.88, 40.432], ["M7", 13.88, 62.032], ["M7", 13.88, 83.632], ["M7", 13.88, 105.232], ["M7", 13.88, 126.832], ["M7", 13.88, 148.432], ["M7", 13.88, 170.032], ["M7", 13.88, 191.632],
  ["M7", 24.68, 18.832], ["M7", 24.68, 40.432], ["M7", 24.68, 62.032], ["M7", 24.68, 83.632], ["M7", 24.68, 105.232], ["M7", 24.68, 126.832], ["M7", 24.68, 148.432], ["M7", 24.68, 170.032], ["M7", 24.68, 191.632],
  ["M7", 35.48, 18.832], ["M7", 35.48, 40.432], ["M7", 35.48, 62.032], ["M7", 35.48, 83.632], ["M7", 35.48, 105.232], ["M7", 35.48, 126.832], ["M7", 35.48, 148.432], ["M7", 35.48, 170.032], ["M7", 35.48, 191.632],
  ["M7", 46.28, 18.832], ["M7", 46.28, 40.432], ["M7", 46.28, 62.032], ["M7", 46.28, 83.632], ["M7", 46.28, 105.232], ["M7", 46.28, 126.832], ["M7", 46.28, 148.432], ["M7", 46.28, 170.032], ["M7", 46.28, 191.632],
  ["M7", 57.08, 18.832], ["M7", 57.08, 40.432], ["M7", 57.08, 62.032], ["M7", 57.08, 83.632], ["M7", 57.08, 105.232], ["M7", 57.08, 126.832], ["M7", 57.08, 148.432], ["M7", 57.08, 170.032], ["M7", 57.08, 191.632],
  ["M7", 67.88, 18.832], ["M7", 67.88, 40.432], ["M7", 67.88, 62.032], ["M7", 67.88, 83.632], ["M7", 67.88, 105.232], ["M7", 67.88, 126.832], ["M7", 67.88, 148.432], ["M7", 67.88, 170.032], ["M7", 67.88, 191.632],
  ["M7", 78.68, 18.832], ["M7", 78.68, 40.432], ["M7", 78.68, 62.032], ["M7", 78.68, 83.632], ["M7", 78.68, 105.232], ["M7", 78.68, 126.832], ["M7", 78.68, 148.432], ["M7", 78.68, 170.032], ["M7", 78.68, 191.632],
  ["M7", 89.48, 18.832], ["M7", 89.48, 40.432], ["M7", 89.48, 62.032], ["M7", 89.48, 83.632], ["M7", 89.48, 105.232], ["M7", 89.48, 126.832], ["M7", 89.48, 148.432], ["M7", 89.48, 170.032], ["M7", 89.48, 191.632],
  ["M7", 100.28, 18.832], ["M7", 100.28, 40.432], ["M7", 100.28, 62.032], ["M7", 100.28, 83.632], ["M7", 100.28, 105.232], ["M7", 100.28, 126.832], ["M7", 100.28, 148.432], ["M7", 100.28, 170.032], ["M7", 100.28, 191.632],
  ["M7", 111.08, 18.832], ["M7", 111.08, 40.432], ["M7", 111.08, 62.032], ["M7", 111.08, 83.632], ["M7", 111.08, 105.232], ["M7", 111.08, 126.832], ["M7", 111.08, 148.432], ["M7", 111.08, 170.032], ["M7", 111.08, 191.632],
  ["M7", 121.88, 18.832], ["M7", 121.88, 40.432], ["M7", 121.88, 62.032], ["M7", 121.88, 83.632], ["M7", 121.88, 105.232], ["M7", 121.88, 126.832], ["M7", 121.88, 148.432], ["M7", 121.88, 170.032], ["M7", 121.88, 191.632],
  ["M7", 132.68, 18.832], ["M7", 132.68, 40.432], ["M7", 132.68, 62.032], ["M7", 132.68, 83.632], ["M7", 132.68, 105.232], ["M7", 132.68, 126.832], ["M7", 132.68, 148.432], ["M7", 132.68, 170.032], ["M7", 132.68, 191.632],
  ["M7", 143.48, 18.832], ["M7", 143.48, 40.432], ["M7", 143.48, 62.032], ["M7", 143.48, 83.632], ["M7", 143.48, 105.232], ["M7", 143.48, 126.832], ["M7", 143.48, 148.432], ["M7", 143.48, 170.032], ["M7", 143.48, 191.632],
  ["M7", 154.28, 18.832], ["M7", 154.28, 40.432], ["M7", 154.28, 62.032], ["M7", 154.28, 83.632], ["M7", 154.28, 105.232], ["M7", 154.28, 126.832], ["M7", 154.28, 148.432], ["M7", 154.28, 170.032], ["M7", 154.28, 191.632],
  ["M7", 165.08, 18.832], ["M7", 165.08, 40.432], ["M7", 165.08, 62.032], ["M7", 165.08, 83.632], ["M7", 165.08, 105.232], ["M7", 165.08, 126.832], ["M7", 165.08, 148.432], ["M7", 165.08, 170.032], ["M7", 165.08, 191.632],
  ["M7", 175.88, 18.832], ["M7", 175.88, 40.432], ["M7", 175.88, 62.032], ["M7", 175.88, 83.632], ["M7", 175.88, 105.232], ["M7", 175.88, 126.832], ["M7", 175.88, 148.432], ["M7", 175.88, 170.032], ["M7", 175.88, 191.632],
  ["M7", 186.68, 18.832], ["M7", 186.68, 40.432], ["M7", 186.68, 62.032], ["M7", 186.68, 83.632], ["M7", 186.68, 105.232], ["M7", 186.68, 126.832], ["M7", 186.68, 148.432], ["M7", 186.68, 170.032], ["M7", 186.68, 191.632],
  ["M7", 197.48, 18.832], ["M7", 197.48, 40.432], ["M7", 197.48, 62.032], ["M7", 197.48, 83.632], ["M7", 197.48, 105.232], ["M7", 197.48, 126.832], ["M7", 197.48, 148.432], ["M7", 197.48, 170.032], ["M7", 197.48, 191.632],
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
