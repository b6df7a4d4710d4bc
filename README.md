# Miramichi-DPD

Miramichi-DPD is the Class-G supply-switching digital predistorter of one
transmit chain. It takes one complex sample per 1.125 GHz cycle from
crest-factor reduction, picks one of four supply rails per sample from a
24-slot look-ahead, predistorts each sample with a memory polynomial held in
SRAM tables, corrects the samples around a rail switch, and drives the DAC and
the supply modulator. Firmware captures transmitted and feedback samples and
loads new tables over AXI4-Lite. The block is built flat in ASAP7 with five
memory taps and 24 SRAM macros. It exists at two levels: `dpd`, the signed-off
design, and `dpd_eco`, the block handed over, in which an ECO on the routed
database of `dpd` starts the transient correction one sample before a rail
switch.

![routed layout](runs/route_layout.png)

## Targets and results

The figures come from `make signoff` in a fresh clone of commit a60be43,
which rebuilt both levels and ran `signoff run --release` on each
(`runs/signoff_release.rst`), unless the row names another run. Figures that
rest on the SRAM macros' abstract, typical-only views are estimates.

| target | limit | `dpd` | `dpd_eco` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | sign-off |
| setup at SS, `func` (888.889 ps, 5% OCV) | 0 ps | +36.9 ps | +36.9 ps | sign-off (estimate at macro paths) |
| hold at FF, `func` | 0 ps | +8.9 ps | +8.9 ps | sign-off |
| setup at FF / hold at SS, `func` | 0 ps | +236.1 / +28.7 ps | +235.9 / +28.7 ps | sign-off |
| scan shift at 100 MHz, setup at SS / FF | 0 ps | +5,042.7 / +5,447.3 ps | +5,042.7 / +5,447.4 ps | sign-off; the worst path is `scan_en` (`runs/scan_en_timing.rst`) |
| scan shift, hold at SS / FF | 0 ps | +28.7 / +8.9 ps | +28.7 / +8.9 ps | sign-off |
| placed WNS at SS, `func` | at least -44 ps | -17.9 ps (TNS -313.7 ps) | not placed again | `runs/runs.rst` |
| throughput | at least 1.0 sample per cycle | 1.000 | 1.000 | bench `test=workload` |
| latency, port to port | at most 46 cycles, same for every sample; exactly 45 at `dpd_eco` | 45 for every sample | 45 for every sample | bench `test=workload` |
| changed instances of the ECO | under 3% of 46,949 placed cells | | 58 (52 added, 6 removed, 0 resized, 0 moved), 0.12% | sign-off `frozen`, `runs/eco_layout.rst` |
| macros and pins of the ECO | no move | | none moved | sign-off `frozen` (pins, pin order, outline, placement, clock tree) |
| outline | at most 55,433 um² | 235.44 um side, 55,432 um² | the same | sign-off goal `die_area_um2` |
| utilization | 52% at synthesis, at most 65% placed | 51.9% at synthesis, 55.0% routed | 55.0% routed | `make check-utilization` |
| SLVT share | at most 28% of cells | 4.2% (1,982 of 46,949) | 4.2% (1,984 of 46,995) | `make check-slvt-share` |
| registers at ports | within 5% of the period of the mean | 13.1 ps | 13.4 ps | sign-off `port_skew_ns` |
| clock insertion at SS / skew | one mean for both trees | 286 ps / 22.3 ps | 286 ps / 22.8 ps | sign-off |
| static IR drop, fed at the SoC's 242 M8 crossings a net | at most 3% per rail | VDD 1.00%, VSS 0.92% (estimate) | VDD 1.00%, VSS 0.92% (estimate) | sign-off, `runs/ir_drop.rst` |
| power, workload | none | 129.4 mW, 99.6 of it macros (estimate) | 129.4 mW (estimate) | sign-off |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off `routing` |
| router violations, DRC, LVS | none beyond a stock block's classes | 0, pass, pass | 0, pass, pass | sign-off |
| coverage, lines and branches | 90% | 99.8%, 99.6% | 99.8%, 99.6% | sign-off |
| mutants, all and control | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off |
| own checks | pass | scan shift, four-state reset, SLVT, utilization, clock trees, floorplan: pass | the same: pass | `make signoff` |

## Status

Closed:

- Both levels give SIGNOFF PASS in whole release runs (`runs/signoff_release.rst`),
  with the outline goal of the locked limits, the supply fed only at the
  crossings of the SoC's M8 stripes with the block's M7 straps, and
  `scan_en` timed in `shift`. The project's own checks pass on both routed
  layouts.
- The ECO is a patch in `eco/` on a copy of the tree and a scripted stage on
  the routed database of `dpd` (`flow/eco.tcl`). Its equivalence with the
  patched RTL is proved. `runs/eco_layout.rst` has the record.
- The RTL of `dpd` is frozen at commit 27281d6. `dpd_eco` changes only the
  transient unit, by `eco/transient.patch`.

Open, and noticed but left alone:

- One mutant survives in control logic at both levels (19 of 20): it inverts
  the load condition of a copy of the firmware bank bit, which no port can
  see.
- The bench does not run scan shift mode (the own scan shift check does).
  The slot of a configuration write is known only to within three cycles at
  the ports, so a threshold taken one slot late would pass (review row T3).
  The AXI accepts always fall on the same `clk` phase, and a decision on a
  half-written `RAIL_DOWN` set can hardly be seen at the ports, since each
  decision reads only the current rail's down threshold.
- The transmit capture cannot show whether the sample before a switch flag
  took the early word (review row E4), so firmware must leave such samples
  out of its fit when long gaps may occur.
- The static drop is the block's share from the M7 side of the crossings.
  The V7 cuts, the SoC's M8 and M9 grid and the bumps come on top.
- The bench's route queue in `test=rails` sends each earlier route again, so
  that run is longer than it needs to be.

## Release 1.0

Release 1.0 takes its figures from commit a60be43. The commits after it add
only this README and the records in `runs/`. `make signoff` from a clean
checkout of a60be43 gives SIGNOFF PASS with the release bars at both levels, `dpd`
and `dpd_eco`, and every own check passes on both routed layouts
(`runs/signoff_release.rst`). The hand-off views of the changed block are
written by `make eco-views` into `build/eco/views`: GDS, netlist, LEF,
Liberty at SS, TT and FF, SPEF, and SDC for `func` and `shift`
([doc/integration.rst](doc/integration.rst)). The figures above come from
that run. Nothing stands in `signoff/pending`.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants,
coverage) at both levels, the synthesis, the layout flow through detailed
placement with the floorplan and scan check (and its check on a bad input),
the equivalence of the placed netlist with the RTL, and the early sign-off of
the placed layout of `dpd` and of the synthesized netlist of `dpd_eco`.

`make signoff` rebuilds both levels from a clean checkout to GDS and views,
runs the sign-off command on both with the release bars, and runs the
project's own checks on both routed layouts.

| target | result |
|---|---|
| `make synth` | `build/synth/dpd.v`, cell counts in `build/synth/reports` |
| `make bench` | every testbench run in the simulator |
| `make flow` | the layout through placement, its timing, pictures and check |
| `make flow-final` | clock trees, repair, routing, fill and GDS |
| `make equiv` | proof that a netlist equals the RTL |
| `make checks` | scan shift, four-state reset, SLVT share, utilization, clock trees |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of `dpd` |
| `make eco-tree` | the patched copy of the tree for `dpd_eco` in `build/eco/src` |
| `make eco-flow` | the ECO on the routed database, its timing, GDS and picture |
| `make eco-equiv` | proof that the ECO netlist equals the patched RTL |
| `make eco-views` | the views of `dpd_eco` in `build/eco/views` |
| `make power-sources` | the feed points at the M8 crossings, written into a sign-off configuration |
| `make signoff` | all of the above and the whole sign-off of both levels |

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures and KLayout merges the GDS. The PDK is ASAP7 as
installed under `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, memories, clocks and resets, and the ECO's transient rule
- [doc/interface.rst](doc/interface.rst): ports, registers, address map and the outcome of every access
- [doc/integration.rst](doc/integration.rst): what the SoC must provide, the views, the supply grid it must give, Vt mix and estimates
- [doc/layout.rst](doc/layout.rst): floorplan, grid, placement, scan and the ECO stage
- [doc/checks.rst](doc/checks.rst): the project's own checks and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings, of the plan and of the ECO, and what covers them
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
