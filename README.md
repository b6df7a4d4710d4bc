# Miramichi-DPD

Miramichi-DPD is the Class-G supply-switching digital predistorter of one
transmit chain. It takes one complex sample per 1.125 GHz cycle from
crest-factor reduction, picks one of four supply rails per sample from a
24-slot look-ahead, predistorts each sample with a memory polynomial held in
SRAM tables, corrects the samples after a rail switch, and drives the DAC and
the supply modulator. Firmware captures transmitted and feedback samples and
loads new tables over AXI4-Lite. The block `dpd` is built flat in ASAP7 with
five memory taps and 24 SRAM macros.

![placed layout](runs/place_layout.png)

## Targets and results

Figures come from the layout built from commit 19a8084 and signed off in
the whole run recorded in `runs/signoff_pass.rst` and `runs/signoff.csv`,
unless the row names another run. Figures that rest on the SRAM macros'
abstract, typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 888.889 ps | setup slack +36.9 ps (estimate at macro paths) | sign-off |
| hold at FF | 0 ps | +8.9 ps | sign-off |
| scan shift at 100 MHz | 10 ns | setup +5,502 ps, hold +8.9 ps | sign-off |
| placed WNS at SS, `func` | at least -44 ps | -17.9 ps (TNS -313.7 ps) | `runs/runs.rst`, placement row of 19a8084 |
| throughput | at least 1.0 sample per cycle | 1.000 | bench `test=workload` |
| latency, port to port | at most 46 cycles | 45, the same for every sample | bench `test=workload` |
| cells at the first synthesis | about 49,000 planned | 38,440 at `NUM_TAPS` = 5 (37,964 now) | `runs/synthesis_cell_count.rst`, sign-off |
| SRAM macros | 16 to 24 | 24 | synthesis |
| outline | square, 52% at synthesis | 235.44 um side, 51.9% at synthesis, 55.0% routed | `runs/floorplan_review.rst`, sign-off |
| SLVT share | at most 28% of cells | 4.2% routed | `make check-slvt-share` on 19a8084 |
| clock insertion delay at SS | one mean for both trees | clk 277.6 ps, axi_clk 265.6 ps (own check); 286 ps mean and 22.3 ps skew (sign-off) | `make check-clock-tree` on 19a8084, sign-off |
| registers at ports | within 30 ps of the mean | 12.2 ps | sign-off |
| static IR drop | at most 3% per rail | 0.80% (estimate) | sign-off |
| power, workload | none | 129.4 mW, 99.6 mW of it macros (estimate) | sign-off |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass, pass | sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off |

## Status

The frozen level `dpd` gives SIGNOFF PASS (run of commit 19a8084,
`runs/signoff_pass.rst`; `make signoff` from a clean checkout of commit
a6931d1 passed again with the recorded figures), and the project's own
checks pass on that layout:
scan shift through all 16 chains, no unknown control output after reset in
a four-state run, SLVT share, utilization, and the clock trees. The RTL is
frozen at commit 27281d6. From here on an RTL change needs a reason from a
report, a review or a failing test.

The block is flat, so there is no hierarchy to time across and no flat-timing
script. Open:

- The ECO level `dpd_eco` (the transient correction starting one sample
  early) is not built. Its limits are locked in `signoff/dpd_eco.limits.toml`.
- The static drop was fed over the whole M7 straps, not at the SoC's M8
  crossings.
- One mutant survives in control logic (19 of 20 caught): it changes a copy
  of the firmware bank bit that no port can see.
- The bench does not run scan shift mode, and it changes thresholds, `LEAD`
  and `MIN_DWELL` only with no sample in flight.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench), the
synthesis, the layout flow through detailed placement with the floorplan and
scan check (and its check on a bad input), the equivalence of the placed
netlist with the RTL, and the early sign-off of the placed layout.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the
hand-off views, and runs the whole sign-off and the project's own checks.

| target | result |
|---|---|
| `make synth` | `build/synth/dpd.v`, cell counts in `build/synth/reports` |
| `make bench` | every testbench run in the simulator |
| `make flow` | the layout through placement, its timing, pictures and check |
| `make flow-final` | clock trees, repair, routing, fill and GDS |
| `make equiv` | proof that a netlist equals the RTL |
| `make checks` | scan shift, four-state reset, SLVT share, utilization, clock trees |
| `make views` | LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | all of the above and the whole sign-off |

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures and KLayout merges the GDS. The PDK is ASAP7 as
installed under `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, memories, clocks and resets
- [doc/interface.rst](doc/interface.rst): ports, registers, address map and the outcome of every access
- [doc/integration.rst](doc/integration.rst): what the SoC must provide
- [doc/layout.rst](doc/layout.rst): floorplan, grid, placement and scan
- [doc/checks.rst](doc/checks.rst): the project's own checks and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
