# Miramichi-DPD

Miramichi-DPD is the Class-G supply-switching digital predistorter of one
transmit chain. It takes one complex sample per 1.125 GHz cycle from
crest-factor reduction, picks one of four supply rails per sample from a
24-slot look-ahead, predistorts each sample with a memory polynomial held in
SRAM tables, corrects the samples around a rail switch, and drives the DAC and
the supply modulator. Firmware captures transmitted and feedback samples and
loads new tables over AXI4-Lite. The block is built flat in ASAP7 with five
memory taps and 24 SRAM macros, and carries 646 spare cells for fixes in
metal. Each tap clocks only the macro that a sample's rail selects, the
transient tables are clocked only for a correction, and registers that no
function reads in a cycle are behind clock gates, so the block draws 113.65 mW
in steady operation, over the steady window of the specification's workload
(estimate; release 1.2 gave 96.6 mW as the mean over the whole workload run,
three quarters of which has the tables not in use). From release 1.3 a speed
grade, `dpd_1g25`, lays the same function out afresh for SoCs that run the
chain's clock at 1.25 GHz, with the same pins and outline, and draws 108.84 mW
over the same window (estimate), because its taps also leave out a read that
repeats the last one. From release 1.4 a derivative, `dpd_3tap`, has the same
function with three memory taps for power amplifiers that need a shorter
memory, on its own outline of 205.20 um square with 16 macros, and draws
78.68 mW over the same window (estimate). From release 1.5 the derivative
`dpd_4tap` has the same function in the configuration that the requirements
plan, four memory taps and 20 macros, on its own outline of 220.32 um square,
and draws 95.36 mW over the same window (estimate). From release 1.6 the
four-tap derivative also comes as `dpd_4tap_metal`, changed in metal only on
its spare cells, which adds a sticky flag (`CLIP`, `CAPTURE` bit 2) that
tells firmware whether the output reached full scale since it last looked.
From release 1.7 the feedback capture at every level takes a lowered
`FB_DELAY` from the cycle after its write, and every level is laid out
again.

It exists at three levels, each made on the routed database of the one
before, as a speed grade laid out afresh, and as two derivatives with fewer
taps, the four-tap one also with a metal change of its own:

| level | what it is |
|---|---|
| `dpd` | the frozen design, with spare cells in its base from release 1.1 |
| `dpd_eco` | an ECO that starts the transient correction one sample before a rail switch, by new cells in the transient unit |
| `dpd_metal` | a metal-only change on spare cells that marks those early samples in bit 35 of the transmit capture and sets the level field of `ID` to 2; the level handed over |
| `dpd_1g25` | the function of `dpd_metal` synthesized, placed and routed afresh with `clk` at 800 ps, on the same outline, floorplan and pins, with its own patch set (`grade/`) that gates the transient multiply-add, shares the tap sample line and skips repeated tap reads |
| `dpd_3tap` | the function of `dpd_metal` with `NUM_TAPS` at 3 (its own patch set, `derivative/`), synthesized, placed and routed afresh at the base clocks on its own outline by the floorplan rules of `dpd`; `ID` reads 0x44500203 and the regions of taps 3 and 4 are unmapped |
| `dpd_4tap` | the planned configuration: the function of `dpd_metal` with `NUM_TAPS` at 4 and 20 macros (its own patch set, `derivative/tap4/`), laid out afresh as `dpd_3tap` is on its own outline; `ID` reads 0x44500204 and the region of tap 4 is unmapped |
| `dpd_4tap_metal` | a metal-only change on spare cells of the routed `dpd_4tap` (its own patch set, `derivative/tap4_metal/`): the sticky full-scale flag `CLIP` in `CAPTURE` bit 2 on a spare flop, and `ID` 0x44500304 (level 3) |

| `dpd` | `dpd_1g25` | `dpd_4tap` | `dpd_3tap` |
|---|---|---|---|
| ![routed floorplan of dpd](runs/floorplan_routed.png) | ![routed floorplan of dpd_1g25](runs/floorplan_routed_1g25.png) | ![routed floorplan of dpd_4tap](runs/floorplan_routed_4tap.png) | ![routed floorplan of dpd_3tap](runs/floorplan_routed_3tap.png) |

The pictures show the routed block without its wiring: the tap, transient
and capture macros with their names, the standard cells in the channels
between the stacks, in the west and east strips and in the north and south
bands, and the pin edges (CFR input and pass-through west, DAC, rail command
and pass-through east, AXI, clocks and reset north, feedback and scan south).
`make flow-floorplan-image` draws the first from the routed DEF of `dpd`,
whose floorplan the ECO and metal levels keep, `make grade-picture` the
second from that of `dpd_1g25`, whose macros and pins are the same and whose
cells were placed afresh, and `make tap4-picture` and `make tap3-picture`
the third and fourth from those of `dpd_4tap` and `dpd_3tap`. Each picture
fills the same frame, so the derivatives' dies, 220.32 and 205.20 um against
235.44 um, are drawn at a larger scale. Their columns are those of `dpd`
without the fifth tap column at four taps, and with tap 2 in the place of
tap 4 at three.

## Releases

| release | commit | levels | record |
|---|---|---|---|
| 1.7 | 840290f | the seven levels laid out again with the feedback capture's delay compare mended | `runs/signoff_release_1_7.rst` |
| 1.6 | a157e1c | the six levels of 1.5 unchanged, and the metal change `dpd_4tap_metal` of the four-tap derivative | `runs/signoff_release_1_6.rst` |
| 1.5 | 825b016 | the five levels of 1.4 unchanged, `dpd_3tap` signed off at its bus-row supply crossings, and the four-tap derivative `dpd_4tap` on its own outline | `runs/signoff_release_1_5.rst` |
| 1.4 | bbd0a27 | the four levels of 1.3 unchanged, and the three-tap derivative `dpd_3tap` on its own outline | `runs/signoff_release_1_4.rst` |
| 1.3 | 3f030e5 | `dpd`, `dpd_eco` and `dpd_metal` as in 1.2.1, and the speed grade `dpd_1g25` at 1.25 GHz | `runs/signoff_release_1_3.rst` |
| 1.2.1 | 1ffba41 | `dpd`, `dpd_eco` and `dpd_metal`, power over the steady window | `runs/signoff_release_1_2_1.rst` |
| 1.2 | 7f13c10 | `dpd`, `dpd_eco` and `dpd_metal` with one tap macro read a slot | `runs/signoff_release_1_2.rst` |
| 1.1 | 03c26be | `dpd`, `dpd_eco` and `dpd_metal` on the base with spare cells | `runs/signoff_release_1_1.rst` |
| 1.0 | a60be43 | `dpd` and `dpd_eco` | `runs/signoff_release.rst` |

Each release is built by `make signoff` from a clean checkout of its commit.
The commits after a release's commit change only documents and records
(this README, `doc/` and `runs/`), so they build the same layouts. An older
release rebuilt today is judged against the specification's lock as it now
stands, which has since gained the power goal of at most 115 mW, the
locked bench and, from release 1.2.1, the steady window over which power is
taken. Its `lock` check therefore fails there (seen on a clean rebuild of
03c26be: `LOCK FAIL`, the three limits files changed), and nothing else
changes, because its own configuration still holds its own limits.

## Targets and results

The figures come from `make signoff` in a fresh clone of commit 840290f
(release 1.7), which laid out the seven levels again with the feedback
capture's delay compare mended and ran `signoff run --release` and the own
checks on each (`runs/signoff_release_1_7.rst`), unless the row names
another run. Every routed database came out bit for bit, and every sign-off
figure the same, as in the working build of commit 6effb6e, from which
`runs/signoff.csv` was recorded (`runs/capture_delay.rst` has the figures of
each level beside release 1.6). Figures that rest on the SRAM macros'
abstract, typical-only views are estimates.

| target | limit | `dpd` | `dpd_eco` | `dpd_metal` | `dpd_1g25` | `dpd_3tap` | `dpd_4tap` | `dpd_4tap_metal` | run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | sign-off, `--release` |
| power, workload's steady window | at most 115.0 mW | 113.63 mW, 82.1 of it macros (estimate) | 113.65 mW, 82.1 of it macros (estimate) | 113.65 mW, 82.1 of it macros (estimate) | 108.84 mW, 77.5 of it macros (estimate) | 78.68 mW, 54.9 of it macros (estimate) | 95.36 mW, 68.5 of it macros (estimate) | 95.44 mW (estimate), 0.08 mW over `dpd_4tap` | sign-off goal `power_mw` over `steady_from_ns` to `steady_to_ns` |
| setup at SS, `func` (888.889 ps; 800 ps at `dpd_1g25`) | 0 ps | +28.8 ps | +28.8 ps | +28.8 ps | +21.7 ps at 800 ps | +28.0 ps | +32.2 ps | +32.2 ps | sign-off (estimate at macro paths) |
| hold at FF, `func` | 0 ps | +8.6 ps | +8.6 ps | +8.6 ps | +8.7 ps | +8.6 ps | +7.7 ps | +7.7 ps | sign-off |
| setup at FF / hold at SS, `func` | 0 ps | +243.6 ps / +27.6 ps | +243.2 ps / +27.6 ps | +243.0 ps / +27.6 ps | +200.0 ps / +25.8 ps | +259.8 ps / +27.3 ps | +234.9 ps / +27.6 ps | +234.5 ps / +27.6 ps | sign-off |
| scan shift at 100 MHz, setup at SS / FF | 0 ps | +4,955.8 ps / +5,423.0 ps | +4,955.2 ps / +5,422.6 ps | +4,955.1 ps / +5,422.4 ps | +5,089.0 ps / +5,472.9 ps | +5,003.4 ps / +5,448.8 ps | +5,053.3 ps / +5,477.8 ps | +5,050.7 ps / +5,476.5 ps | sign-off |
| scan shift, hold at SS / FF | 0 ps | +27.6 ps / +8.6 ps | +27.6 ps / +8.6 ps | +27.6 ps / +8.6 ps | +25.8 ps / +8.7 ps | +27.3 ps / +8.6 ps | +27.6 ps / +7.7 ps | +27.6 ps / +7.7 ps | sign-off |
| throughput | at least 1.0 sample per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | bench `test=workload` |
| latency, port to port | at most 46 cycles; exactly 45 at `dpd_eco`, `dpd_metal`, `dpd_1g25` and `dpd_4tap_metal` | 45 for every sample | 45 for every sample | 45 for every sample | 45 for every sample | 45 for every sample | 45 for every sample | 45 for every sample | bench `test=workload` |
| changed cells against the start | `dpd_eco`: under 3% of 46,597; `dpd_metal`, `dpd_4tap_metal`: none |  | 59 (52 added, 7 removed, 0 resized, 0 moved), 0.13% | 0 added, removed, resized or moved; 60 nets rerouted; 22 spare gates used | laid out afresh, not an ECO | laid out afresh, not an ECO | laid out afresh, not an ECO | 0 added, removed, resized or moved; 150 nets rerouted; 60 spare gates and 1 spare flop used | sign-off `frozen` and goals, `runs/capture_delay.rst` |
| frozen against the start | ports, pins, pin order, outline, placement, clock tree; base layers at `dpd_metal` and `dpd_4tap_metal`; ports, pins, pin order and outline of `dpd_metal` at `dpd_1g25` |  | kept (7 removed cells excepted) | kept, base layers too | kept | nothing frozen, own outline and pins | nothing frozen, own outline and pins | kept against `dpd_4tap`, base layers too | sign-off `frozen` |
| outline | at most 55,433 um² | 235.44 um side, 55,432 um² | the same | the same | the same | 205.20 um side, 42,107 um² (goal at most 42,108 um²) | 220.32 um side, 48,541 um² (goal at most 48,541 um²) | that of `dpd_4tap` | sign-off goal `die_area_um2` |
| utilization | 52% at synthesis, at most 65% placed | 51.5% at synthesis, 54.6% routed | 54.6% routed | 54.6% routed | sized as `dpd`, 54.5% routed | 51.1% at synthesis, 54.4% routed | 51.6% at synthesis, 54.7% routed | 54.7% routed | sign-off `utilisation_pct`, `make check-utilization` |
| SLVT share | at most 28% of cells | 4.5% (2,087 of 46,597) | 4.5% (2,089 of 46,642) | 4.5% (2,089 of 46,642) | 4.6% (2,131 of 46,113) | 2.8% (1,023 of 35,903) | 3.0% (1,232 of 40,544) | 3.0% (1,232 of 40,544) | `make check-slvt-share` |
| spare cells | derived from the fixes they serve (`doc/layout.rst`) | 646 in 34 groups, 62.96 um² | the same | 624 left unused | 646 in 34 groups, unused | 589 in 31 groups, unused | 589 in 31 groups, unused | 589 in 31 groups, 61 used | `runs/spares.rst`, `runs/capture_delay.rst` |
| registers at ports | within 5% of the period of the mean | 15.8 ps of 44.4 ps in `func` | 15.9 ps | 15.8 ps | 12.2 ps of 40 ps | 12.0 ps of 44.4 ps | 11.7 ps of 44.4 ps | 12.9 ps of 44.4 ps | sign-off `port_skew_ns` |
| clock insertion at SS / skew | one mean for both trees | 313 ps / 26.7 ps | 313 ps / 26.7 ps | 313 ps / 26.7 ps | 287 ps / 24.3 ps | 251 ps / 23.0 ps | 266 ps / 22.8 ps | 266 ps / 24.2 ps | sign-off `clock_latency_ns`, `clock_skew_ns`; the trees' means from `make check-clock-tree` |
| static IR drop, fed at the SoC's M8 crossings (242 a net; at a derivative, those of its place in the bus row) | at most 3% per rail | VDD 0.66% (4.65 mV), VSS 0.61% (estimate) | VDD 0.66% (4.64 mV), VSS 0.61% (estimate) | VDD 0.66% (4.64 mV), VSS 0.61% (estimate) | VDD 0.77% (5.39 mV), VSS 0.74% (estimate) | VDD 1.32% (9.23 mV), VSS 1.27% at 171 and 171 bus-row crossings (estimate) | VDD 1.00% (7.02 mV), VSS 1.11% at 220 and 210 bus-row crossings (estimate) | VDD 1.00% (7.02 mV), VSS 1.11% at the 220 and 210 crossings of `dpd_4tap` (estimate) | sign-off, at the steady power |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off `routing` |
| router violations, DRC, LVS | none beyond a stock block's classes | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| equivalence with the RTL | proved | see Equivalence | see Equivalence | see Equivalence | see Equivalence | see Equivalence | see Equivalence | see Equivalence | `make route-equiv`, `eco-equiv`, `metal-equiv`, `grade-equiv`, `tap3-equiv`, `tap4-equiv`, `tap4m-equiv`; sign-off `equiv`, `rtl` |
| coverage, lines and branches | 90% | 99.8%, 99.6% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off |
| mutants, all and control | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (survivor 108; mutant 1 proved equivalent) | 30 of 30, 19 of 20 (survivor 108; mutant 1 proved equivalent) | 30 of 30, 19 of 20 (survivor 108; mutant 1 proved equivalent) | 29 of 30, 18 of 20 (survivors 6, 90 and 110; mutant 1 proved equivalent) | 30 of 30, 19 of 20 (survivor 109; mutant 1 proved equivalent) | 30 of 30, 18 of 20 (survivors 108 and 112; mutant 1 proved equivalent) | 30 of 30, 18 of 20 (survivors 108 and 112; mutant 1 proved equivalent) | sign-off; `runs/bench_1_4.rst`, `runs/metal_4tap.rst`, `runs/capture_delay.rst` |
| own checks | pass | scan shift, four-state reset, SLVT, utilization, clock trees, floorplan: pass | the same: pass | the same: pass | the same, and the tap read test: pass | the same, with the bus offsets against `dpd_metal`: pass | the same, with the bus offsets against `dpd_metal` and the supply sources of its bus-row place: pass | scan shift with the flag's flop in use, four-state reset, SLVT, utilization, clock trees, floorplan against `dpd_4tap`, supply sources, faulty metal settings: pass | `make signoff` without a configuration, which runs the own checks alone |

`runs/power_recovery.rst` gives the power of each level by unit and kind of
cell before and after the change (`make power-breakdown`).

## Equivalence

The project's equivalence run proves each routed netlist equal to its RTL at
every output port and every input pin of the 24 macros, with `scan_en` at 0
and the scan outputs left out. It does not pair registers one to one, and it
does not look for glitches on clocks and resets. Within those terms each run
is a full proof, with no open or undecided point:

| level | netlist | run | result |
|---|---|---|---|
| `dpd` | `build/flow/9_route.v` | `make route-equiv` | proved: 2,289 points (332 outputs, 1,756 macro inputs, 201 sequential inputs), 0 open |
| `dpd_eco` | `build/eco/flow/10_eco.v` | `make eco-equiv` | proved: 2,289 points, 0 open |
| `dpd_metal` | `build/metal/flow/11_metal.v` | `make metal-equiv` | proved: 2,289 points, 0 open |
| `dpd_1g25` | `build/grade/flow/9_route.v` | `make grade-equiv` | proved: 2,298 points (332 outputs, 1,756 macro inputs, 210 sequential inputs), 0 open |
| `dpd_3tap` | `build/tap3/flow/9_route.v` | `make tap3-equiv` | proved: 1,659 points (332 outputs, 1,156 macro inputs of its 16 macros, 171 sequential inputs), 0 open |
| `dpd_4tap` | `build/tap4/flow/9_route.v` | `make tap4-equiv` | proved: 1,974 points (332 outputs, 1,456 macro inputs of its 20 macros, 186 sequential inputs), 0 open |
| `dpd_4tap_metal` | `build/tap4m/flow/11_metal.v`, its flag's spare flop renamed to the register it holds | `make tap4m-equiv` | proved: 1,974 points, 0 open |

These runs are part of `make signoff` and ran in the release run of 1.7
with the points above.

The sign-off command's `equiv` check proves the routed netlist equal to the
synthesized one, register by register, at every level. Its `rtl` check,
which compares the routed netlist with the RTL register by register, is not
a full proof at any level. In the release run it notes at each of the three
levels of release 1.5:

    not a full proof: 37 of 27374 compare points rest on 20000 random cycles (u_envelope.i_high_product[10], u_envelope.i_high_product[11], u_envelope.i_high_product[12] and 34 more)

At `dpd_1g25` the same check leaves 40 of 26,667 points on random cycles,
of the same registers, at `dpd_3tap` 39 of 21,841 (77 in the run that
recorded it), and at `dpd_4tap` 37 of 24,605, in the release run of 1.5. Release 1.2 had 37 of 27,271 such points at each level, release 1.1 had 40 of 30,004 such points at `dpd` and `dpd_eco` and 38 at
`dpd_metal`, and release 1.0 39 of 29,970 at both of its levels. In the
release run of 1.6 the check left 37 to 40 such points at each level, 38 of
24,607 at `dpd_4tap_metal`. In the release run of 1.7 it left 38 of
27,375 at the three five-tap levels, 39 of 26,670 at `dpd_1g25`, 38 of
21,845 at `dpd_3tap`, 40 of 24,606 at `dpd_4tap` and 37 of 24,608 at
`dpd_4tap_metal`.

These points are next states of the envelope unit's squaring registers
(`i_high_product`, `i_low_product`, `q_high_product`, `q_low_product`). They
pass on 64 random runs of 20,000 cycles, which is not a proof. The
project's own proof covers what those registers feed, the envelope bin and
through it the macro addresses and outputs, but it does not compare the
registers themselves.

## Status

Closed:

- The seven levels give SIGNOFF PASS in one release run from a clean
  checkout (`runs/signoff_release_1_7.rst`), with the power goal of at most
  115 mW over the workload's steady window, the outline goal of each, the
  supply fed only at the SoC's M8 crossings, `scan_en` timed in `shift`,
  `base_layers` kept at `dpd_metal` and ports, pins, pin order and outline
  of `dpd_1g25` kept to `dpd_metal`, and all of the base kept at
  `dpd_4tap_metal`. The own checks pass on the seven routed layouts.
- Power: each tap reads at edge 31 only the macro of the slot's rail MSB,
  with the clock gate's enable from the decision loop's rail register, and
  the transient table is read only for a correction. The plan was reviewed
  before the RTL (rows P1 to P5 of `doc/design_review.rst`), every run of the
  locked bench passes at every level, and the whole-run mean fell from 128.4
  to 96.6 mW in release 1.2 (`runs/power_recovery.rst`).
- Spare cells: a stage after global placement (`flow/spares.tcl`) places 34
  groups of 19 by query along the data flow, ties their inputs, holds the
  gates against optimization and puts the spare flops on the `clk` tree and
  the scan chains (`doc/layout.rst`, `runs/spares.rst`).
- `dpd_metal`: the change was reviewed before design (rows M1 to M12 of
  `doc/design_review.rst`), is a second patch set in `eco/metal/`, is checked
  by the bench against the model in every capture, and is made by the metal
  stage (`flow/metal.tcl`), in release 1.2.1 on 24 spares with 63 nets
  rerouted and in release 1.7 on 22 spares with 60 nets rerouted, with no
  cell added, removed, resized or moved.
- Power in steady operation (release 1.2.1): the limits take power over the
  workload's steady window, which the bench prints (`steady_from_ns`,
  `steady_to_ns`). Release 1.2's layouts read 115.62 to 115.64 mW there, so
  the tap firmware read registers, the register unit's table word and the
  transient output registers went behind clock gates, and the look-ahead's
  28-stage sample line became a ring of 27 gated words. Both parts were
  reviewed before the RTL (rows Q1 to Q5 and R1 to R3 of
  `doc/design_review.rst`, and row G1 for the window), every bench run
  passes at every level, and the three levels read 113.52 to 113.55 mW over
  the window (`runs/power_recovery.rst`).
- The layout stages, reports, views, GDS and pictures rebuild by the content
  of their inputs (scripts, settings, constraints and the files they source,
  netlist or previous database, the kit's files and the tool versions), not
  by file dates (`doc/layout.rst`). A fresh clone beside a kept build folder
  rebuilt nothing, a changed constraint rebuilt from its own stage on, and a
  clean build folder rebuilt everything (`runs/signoff_release_1_2_1.rst`).
- The RTL of `dpd` is frozen at commit f010975. The freeze of 3ad3e4c was
  lifted for the steady power change of release 1.2.1 (commits 832c104,
  5684d4c and f9f42df), on the steady power table of
  `runs/power_recovery.rst`, and for the feedback capture's delay compare
  of release 1.7 (commit f010975), on the locked bench's case that found it.

- The speed grade `dpd_1g25` (release 1.3) gives SIGNOFF PASS at 800 ps with
  109.3 mW over the steady window (`runs/speed_grade.rst`,
  `runs/power_recovery.rst`). Its first layout, with the flow as it stands
  and the function of `dpd_metal` unchanged, closed timing on physical means
  alone but drew 118.76 mW. The grade's patch set, reviewed before the RTL
  (rows S1 to S6 and T1 to T5 of `doc/design_review.rst`, with row G2 for
  the port times), gates the transient multiply-add to the corrected
  samples, carries the tap samples in one shared line and leaves out a tap
  read that repeats the tap's last read. The functional constraints take the
  period as a setting, and the three released levels rebuild bit for bit.
- The own clock-tree check counts a word of the look-ahead's ring among the
  port registers because it heads scan chain 1, and `scan_in` has a port
  budget in both modes, so the search is right (`runs/clock_tree_ports.rst`).
- The derivative `dpd_3tap` (release 1.4) gives SIGNOFF PASS at the base
  clocks on its own outline of 205.20 um square (42,107 um², goal at most
  42,108 um²), with 78.1 mW over the steady window (estimate) and setup at
  SS of +25.7 ps, on the flow as it stands with no RTL change but the tap
  count (`runs/derivative_3tap.rst`). Its first synthesis (4,483.2 um² of
  cells) lies inside the band that gives that die (review row D1). Its bus
  pins keep the layer, order and pitch of `dpd_metal`, held by the floorplan
  check against the routed `dpd_metal` (row D2), after the pin stage was
  made to put the first bit on its track, which leaves `dpd` as it was. The
  register run checks the regions of absent taps (row D3,
  `runs/bench_1_4.rst`).
- The four-tap derivative `dpd_4tap` (release 1.5), the planned four taps
  and 20 macros, gives SIGNOFF PASS at the base clocks on its own outline of
  220.32 um square (48,541 um², goal at most 48,541 um²), with 95.4 mW over
  the steady window (estimate), setup at SS of +47.1 ps and hold at FF of
  +8.3 ps, on the flow as it stands with no RTL change but the tap count
  (`runs/derivative_4tap.rst`). Its first synthesis (5,124.6 um² of cells)
  lies inside the band that gives that die (review row C1); rows C2 to C5,
  found against a withdrawn five-tap compact plan, are not taken up. One set
  of make rules builds both derivatives with the tap count as a setting, and
  `dpd_3tap` builds as released. The planted aliasing decode of row D3
  fails the register run at four taps too (`make tap4-alias-bad`).
- Each derivative is signed off with its supplies fed where the SoC's M8
  stripes cross it in its place in the bus row beside a `dpd_metal`, whose
  bus it lines up with (15.168 um up for `dpd_3tap`, 6.528 um for
  `dpd_4tap`): `make tap3-power-sources` and `make tap4-power-sources`
  write the points from the two routed layouts, and `make tap3-power-check`
  and `make tap4-power-check`, part of `make signoff`, fail on other points
  (seen on the points of a shift of zero). `dpd_3tap` reads 0.91% and 0.96%
  there, with its layout unchanged.
- The metal change `dpd_4tap_metal` (release 1.6) gives SIGNOFF PASS on
  the routed `dpd_4tap` with no cell added, removed, resized or moved and
  139 nets rerouted, 95.4 mW over the steady window (estimate), setup at SS
  of +47.1 ps and hold at FF of +8.3 ps (`runs/metal_4tap.rst`). It was
  specified and reviewed before the RTL (rows F1 to F4 of
  `doc/design_review.rst`). The flag `CLIP` sits on the spare flop of the
  group at the register unit, which stays on scan chain 8, and the scan
  shift check passes with it in use, so a reconnected spare flop is now
  exercised. The metal stage takes the level's own settings: the changed
  endpoints named (read data bit 2 is missed by the random patterns, as row
  F1 said), the flop for the new register, and AO32, OA331 and AO21 standing
  in for AND3, AND2 and OR2, without which the compare took AND3 cells from
  across the die and missed setup by 251.7 ps. The set path keeps +91.9 ps
  at SS and the read data registers +96.9 ps of the base's reserve, with no
  hold buffer. `dpd_metal` rebuilds bit for bit with the changed stage.
- Release 1.7: a write that lowers `FB_DELAY` below the edges already
  counted while the feedback capture waits takes effect in the cycle after
  it is performed, as the specification's rule gives, and no longer after
  the capture unit's 12-bit count wraps: the compare is at least, not
  equal (`rtl/dpd_capture.sv`). The locked bench's `capture_delay_lowered`
  case fails on the old compare and passes on the new one, and every run of
  the bench passes at every level. The other compares of a count with a
  firmware register were read and need no change. The seven levels were
  laid out again by their own make targets, the ECO and metal levels by
  their stages on the new starts, and each gives SIGNOFF PASS with its
  limits as they stand, the latency of 45 and the frozen items of the ECO
  and metal levels included (`runs/capture_delay.rst`).
- Every document builds with docutils without a warning (`make docs`, in CI).

Open, and noticed but left alone:

- The grade meets the power goal on the specification's workload, in which
  38% of the tap reads repeat the tap's last read (13 bins in use). With a
  signal whose bin changes at every sample the grade would draw about the
  115.39 mW of its layout without the skip, over the goal.
- The grade's worst setup path at SS is now the envelope's bin register
  (+21.7 ps in release 1.7). Up to release 1.6 it was `rst_n` into the AXI
  unit (+23.0 ps), whose budget is half the period with the 45 ps between
  the clocks. A faster grade will have to look at both.
- Mutants 1 (core reset held off the reset of a tap's `tables_31`
  register) and 108 (the load condition of the transient unit's copy of the
  firmware bank bit inverted; 110 at `dpd_1g25`, 109 at `dpd_3tap`) survive.
  No sequence at the ports that the specification allows shows either, by
  the argument of `runs/bench_1_4.rst`, so the bench has no new test for
  them. Nine equivalence runs on them (`tools/mutant_equiv.sh`) ended
  without an answer, so the two pieces of logic, the reset of `tables_31`
  and the load condition of `u_transient.fw_bank`, are listed as serving no
  function on that argument alone, not on a proof. The RTL stays frozen.
  The sign-off command's verdict on mutant 1 varies between levels and runs
  of the same lines: in the release run of 1.7 and the runs that recorded
  it, it was proved equivalent at all seven levels; in the release run of 1.6 it was proved equivalent at
  `dpd` and `dpd_eco`, which agrees with the argument, set aside at
  `dpd_1g25`, `dpd_4tap` and `dpd_4tap_metal`, and a survivor at `dpd_3tap`
  and `dpd_metal` (in the release run of 1.5, proved equivalent at
  `dpd_3tap`, set aside at `dpd_1g25` and `dpd_4tap`, and a survivor at
  `dpd`, `dpd_eco` and `dpd_metal`); why was not traced.
- The grade's mutants 6 and 90 do not start a reset loop at index 0, as the
  record of 1.3 said. Each lets one element of a tap delay line shift during
  core reset instead of clearing it, which no core reset of two edges or
  more can show; 90 would show after a one-edge reset, which the
  specification's 8 cycles of `rst_n` rule out. No proof was run on them.
- The bank compare of the grade's skip is redundant with the bank decode of
  each macro's enable, so a fault in it alone cannot be seen.

- The sign-off `rtl` check leaves 37 to 40 points of the envelope unit on
  random cycles at every level (see Equivalence): in the release run of
  1.7 38 at the five-tap levels and at `dpd_3tap`, 39 at `dpd_1g25`, 40
  at `dpd_4tap` and 37 at `dpd_4tap_metal`.
- A derivative placed elsewhere in the SoC's grid than beside a `dpd_metal`
  in the bus row meets other crossings and must be analysed again.
- In the run that recorded release 1.5 at `dpd_3tap`, the sign-off
  command's mutant 10 (the transient ping table's clock gate held open by
  its test enable stuck at 1) survived: the command's own proof, which
  proves it equivalent at the other levels and did so at `dpd_3tap` in
  release 1.4 and in the release run of 1.5, found a difference at the
  first frame that time, and the one bench run it chose (`test=capture`)
  passed. Holding a clock gate open
  changes power, not function, so no bench run can show it; the bench is
  locked and has no test of clock activity. Why the proof's answer varies
  was not traced.
- `dpd_4tap` placed at -76.6 ps, over the placement target of -44 ps, in
  the tap product add and the envelope's square (about 740 ps of logic);
  the repair behind the clock tree closed them (+31.9 ps), and the layout
  went from placement to GDS in one make, read at global route from the
  route stage's log rather than stopped there.
- The rail select now lies between the tap macros and the operand
  registers, so about 640 select cells cannot be set from a scan flop in the
  capture cycle (review row P5). No scan coverage target is set.
- The second copy of each tap operand (about 0.7 mW) draws power that no
  function needs at every level, and the transient multiply-add runs on
  samples that take no correction at the three released levels (1.6 mW of
  registers and their multipliers); the grade gates the latter and keeps
  the former for the fan-out of its multipliers (`runs/power_recovery.rst`).
- The sign-off workload runs `clk` at 0.888 ns, the simulator's picosecond
  grid under the signed-off 0.88889 ns, which the power report states.
- The rebuffers of the pass-through bus and the hold buffers on `thru_in`
  (1.3 mW in release 1.2) were traced but left as they are. The bus's
  repeaters alone read 3.56 and 4.07 mW on two placements of the same ring
  design (`runs/power_recovery.rst`), so the steady power varies by about
  0.8 mW with placement. Why the clock tree of release 1.1 came out
  with 311 buffers against 394 in release 1.0 was traced to larger leaf
  clusters, but not to a cause in the tree builder.
- The bench does not run scan shift mode (the own scan shift check does).
  The interface gives the edge that performs a configuration write, but the
  bench accepts a window of cycles for it (review row T3). The AXI accepts
  fall on one `clk` phase.
- The base reserves 150 ps of setup on the read data registers of the
  register unit for metal changes. In release 1.7 `dpd_metal` leaves
  185.4 ps at its changed read data endpoints (bit 8) and `dpd_4tap_metal`
  155.9 ps (bit 2); release 1.6 left 96.9 ps at `dpd_4tap_metal`.
- The metal stage finds a changed endpoint by random patterns, and the
  level's settings name those that the patterns miss. An endpoint that no
  pattern reaches and no setting names would keep its old logic, and only
  the equivalence proof would show it.
- At `dpd_4tap_metal` the flag's set path now runs through eight spare
  gates in six groups, the farthest spare 71.7 um from its logic, and keeps
  +37.5 ps at SS against +91.9 ps in release 1.6 (`runs/capture_delay.rst`).
  In release 1.6 the stage read +95.4 ps on the DAC port paths and sign-off
  +128.8 ps; that difference was not traced, nor measured again.
- No routed database of release 1.7 shares its base layers with release
  1.6, because the fix was made by laying every level out again; a chip that
  holds the masks of 1.6 takes every layer anew (`runs/capture_delay.rst`).
- The static drop moved with the new placements of release 1.7: down at the
  five-tap levels (0.66% on VDD against 0.79%), up at the derivatives
  (1.32% against 0.91% at `dpd_3tap`, 1.00% against 0.89% at `dpd_4tap`),
  all under 3%; why was not traced.
- The project's equivalence run of `dpd_4tap_metal` proves a copy of the
  routed netlist in which the flag's spare flop carries the register's
  name; under its own name the proof paired no register with the flag and
  gave no answer (`tools/README.rst`).
- Mutant 112 of `dpd_4tap_metal` (the last element of the look-ahead's
  `live_line` loading during core reset) survives on an argument, not a
  proof: it shows only while core reset holds the rail loop
  (`runs/metal_4tap.rst`). In release 1.7 it survives at `dpd_4tap` too,
  and the sign-off command proved it equivalent at the five-tap levels. The bench has twelve runs, the most that
  sign-off takes, so the flag's cases run inside `test=regs`.
- The static drop is the block's share from the M7 side of the crossings.
  The V7 cuts, the SoC's M8 and M9 grid and the bumps come on top.
- The bench's route queue in `test=rails` sends each earlier route again, so
  that run is longer than it needs to be.

## Release 1.7

Release 1.7 takes its figures from commit 840290f. A write that lowers
`FB_DELAY` below the edges already counted while the feedback capture
waits now takes effect in the cycle after it is performed, at every level:
the capture unit compares its count of edges with `FB_DELAY` as at least,
not equal, so the count no longer has to wrap (commit f010975, found by
the locked bench's `capture_delay_lowered` case). The seven levels were
laid out again by their own make targets, `dpd_eco`, `dpd_metal` and
`dpd_4tap_metal` by their stages on the new routed databases of the levels
before them (`runs/capture_delay.rst`), so no layer is that of release 1.6.
Each keeps its limits as they stand: latency 45, the frozen items of the
ECO and metal levels (59 changed cells at `dpd_eco`; none at `dpd_metal`,
on 22 spare gates, and at `dpd_4tap_metal`, on 60 spare gates and the
flag's flop), the outlines, timing (setup at SS +28.8 ps at the five-tap
levels, +21.7 ps at 800 ps at `dpd_1g25`, +28.0 ps at `dpd_3tap` and
+32.2 ps at the four-tap levels), power over the steady window (113.63 to
113.65 mW at the five-tap levels, 108.84 mW at `dpd_1g25`, 78.68 mW at
`dpd_3tap`, 95.36 and 95.44 mW at the four-tap levels; estimates) and
static drop. `make signoff` from a clean checkout
of 840290f (99 minutes) builds the seven levels, runs `signoff run
--release` on each, the project's equivalence runs and the own checks, and
everything passes, with every database bit for bit as recorded
(`runs/signoff_release_1_7.rst`). CI (`make ci`) passed in 9.3 minutes on
e996231, which differs from 840290f in documents and records only, in a
fresh clone with an empty home folder: 19 steps passed.
Nothing stands in `signoff/pending`.

## Release 1.6

Release 1.6 takes its figures from commit a157e1c. It adds the metal change
`dpd_4tap_metal`, made by the metal stage on the routed database of
`dpd_4tap` with no cell added, removed, resized or moved: the sticky
full-scale flag `CLIP` (`CAPTURE` bit 2), set by a sample at -32768 or 32767
on the DAC port and cleared by firmware, on a spare flop that keeps its place
on scan chain 8, and `ID` 0x44500304 (level 3), on 57 spare gates with 139
nets rerouted. It draws 95.4 mW over the workload's steady window
(estimate), 0.06 mW over `dpd_4tap`, with setup at SS of +47.1 ps and hold
at FF of +8.3 ps (`runs/metal_4tap.rst`). Nothing else changes in the six
released levels, whose routed databases rebuild bit for bit (`9_route.odb`
c125974a3a13, `10_eco.def` a9852279387d, `11_metal.def` 8e0029f0e76d, the
grade's `9_route.def` 34e2edafa80a and `9_route.odb` 6d469c47851a,
`dpd_3tap`'s `9_route.def` bdb80beb4d60 and `9_route.odb` 5287ae5fa564, and
`dpd_4tap`'s `9_route.def` 2a3aeed5ee04 and `9_route.odb` 4058adbf1f37).
`make signoff` from a clean checkout of a157e1c (193 minutes) builds the
seven levels, runs `signoff run --release` on each, the project's
equivalence runs and the own checks, and everything passes
(`runs/signoff_release_1_6.rst`). `make tap4m-views` writes its views into
`build/tap4m/views` ([doc/integration.rst](doc/integration.rst) gives its
`ID`, the flag and its firmware use). CI (`make ci`) adds its function
checks and early sign-off: 16.4 minutes on a157e1c in a fresh clone, 19
steps passed. Nothing stands in `signoff/pending`.

## Release 1.5

Release 1.5 takes its figures from commit 825b016. It adds the four-tap
derivative `dpd_4tap`, the configuration that the requirements plan (four
memory taps, 20 macros), with the function of `dpd_metal`, synthesized,
placed and routed afresh at the base clocks on its own outline of 220.32 um
square by the floorplan rules of `dpd`, from the same make rules as
`dpd_3tap` with the tap count as a setting. `dpd_3tap` is now signed off
with its supplies fed where the SoC's M8 stripes cross it in its place in
the bus row beside a `dpd_metal` (0.91% and 0.96% of static drop), as
`dpd_4tap` is (0.89% and 0.97%). Nothing else changes in the five released
levels, whose routed databases rebuild bit for bit (`9_route.odb`
c125974a3a13, `10_eco.def` a9852279387d, `11_metal.def` 8e0029f0e76d, the
grade's `9_route.def` 34e2edafa80a and `9_route.odb` 6d469c47851a, and
`dpd_3tap`'s `9_route.def` bdb80beb4d60 and `9_route.odb` 5287ae5fa564).
`make signoff` from a clean checkout of 825b016 (166 minutes) builds the six
levels, runs `signoff run --release` on each, the project's equivalence runs
and the own checks, and everything passes (`runs/signoff_release_1_5.rst`).
The four-tap derivative draws 95.4 mW over the workload's steady window
(estimate), with setup at SS of +47.1 ps, hold at FF of +8.3 ps and 3.7%
SLVT (`runs/derivative_4tap.rst`). `make tap4-views` writes its views into
`build/tap4/views` ([doc/integration.rst](doc/integration.rst) gives its
outline, bus shift, `ID`, address map, power and supply crossings). CI
(`make ci`) adds its function checks and early sign-off: 17.0 minutes on
825b016 in a fresh clone, 17 steps passed. Nothing stands in
`signoff/pending`.

## Release 1.4

Release 1.4 takes its figures from commit bbd0a27. It adds the derivative
`dpd_3tap`, the function of `dpd_metal` with three memory taps, synthesized,
placed and routed afresh at the base clocks on its own outline of 205.20 um
square by the floorplan rules of `dpd`, and changes nothing in the four
released levels, whose routed databases rebuild bit for bit (`9_route.odb`
c125974a3a13, `10_eco.def` a9852279387d, `11_metal.def` 8e0029f0e76d, and
the grade's `9_route.def` 34e2edafa80a and `9_route.odb` 6d469c47851a).
`make signoff` from a clean checkout of bbd0a27 (141 minutes) builds the
five levels, runs `signoff run --release` on each, the project's equivalence
runs and the own checks, and everything passes (`runs/signoff_release_1_4.rst`).
The derivative draws 78.1 mW over the workload's steady window (estimate),
with setup at SS of +25.7 ps, hold at FF of +7.9 ps and 2.3% SLVT
(`runs/derivative_3tap.rst`). `make tap3-views` writes its views into
`build/tap3/views` ([doc/integration.rst](doc/integration.rst), which gives
the shift of its bus against `dpd_metal`, its `ID` and address map and its
supply crossings). CI (`make ci`) adds its function checks and early
sign-off, and the build of every document: 14.1 minutes on bbd0a27 in a
fresh clone, 15 steps passed. Nothing stands in `signoff/pending`.

## Release 1.3

Release 1.3 takes its figures from commit 3f030e5. It adds the speed grade
`dpd_1g25`, the function of `dpd_metal` synthesized, placed and routed afresh
with `clk` at 800 ps and `axi_clk` at 1600 ps on the same outline, floorplan
and pins, and changes nothing in the three released levels, whose routed
databases rebuild bit for bit (`9_route.odb` c125974a3a13, `10_eco.def`
a9852279387d, `11_metal.def` 8e0029f0e76d). `make signoff` from a clean
checkout of 3f030e5 (126 minutes) builds the four levels, runs `signoff run
--release` on each, the project's equivalence runs and the own checks, and
everything passes (`runs/signoff_release_1_3.rst`). The grade draws 109.3 mW
over the workload's steady window (estimate; 118.76 mW on its first layout
and 115.39 mW with the gated multiply-add and shared sample line alone), with
setup at SS of +23.0 ps and hold at FF of +7.9 ps at 800 ps and 7.3% SLVT
(`runs/speed_grade.rst`, `runs/power_recovery.rst`). `make grade-views` writes
its views, timed at 800 ps, into `build/grade/views`
([doc/integration.rst](doc/integration.rst)). CI (`make ci`) adds the grade's
function checks, its tap read test and its early sign-off, and runs its
steps in lanes side by side: 14.5 minutes on 3f030e5 in a fresh clone.
Nothing stands in `signoff/pending`.

## Release 1.2.1

Release 1.2.1 takes its figures from commit 1ffba41. It takes the
power goal over the workload's steady window, which the bench now prints,
and meets it at the three levels after the steady power change of the RTL
(freeze commit f9f42df). `make signoff` from a clean checkout of 1ffba41
(55 minutes) builds the three levels, runs `signoff run --release` on each, the
project's equivalence runs and the own checks, and everything passes
(`runs/signoff_release_1_2_1.rst`). Power over the steady window is
113.52 mW at `dpd`, 113.54 mW at `dpd_eco` and 113.55 mW at `dpd_metal`
(estimates), against the goal of at most 115.0 mW; release 1.2 gave 96.7
and 96.6 mW as means over the whole run, and its layouts read 115.62 to
115.64 mW over the window. The latency is 45 at each level. The block
handed over is `dpd_metal`; `make metal-views` writes its views into
`build/metal/views` ([doc/integration.rst](doc/integration.rst)). The
routed databases differ from those of release 1.2, because the RTL changed.
CI passed on 1ffba41 in 19.9 minutes, run beside the release run. Releases up to 1.2 rebuilt today fail
only their `lock` check, because the limits now hold the window (`signoff
lock` in a clone of 7f13c10 beside the project: `LOCK FAIL`, the three limits
files changed; the rest of that release was not rebuilt). Nothing stands in
`signoff/pending`.

## Release 1.2

Release 1.2 takes its figures from commit 7f13c10. `make signoff` from a
clean checkout of that commit builds the three levels to GDS and views, runs
`signoff run --release` on `dpd`, `dpd_eco` and `dpd_metal`, the project's
equivalence run on each routed netlist, and the own checks on each routed
layout, and everything passes (`runs/signoff_release_1_2.rst`). The power on
the workload is 96.7 mW at `dpd` and 96.6 mW at `dpd_eco` and `dpd_metal`,
against the goal of at most 115.0 mW, and the latency is 45 at each. The
block handed over is `dpd_metal`. `make metal-views` writes its views into
`build/metal/views`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, and
SDC for `func` and `shift` ([doc/integration.rst](doc/integration.rst)).
Over the steady window of release 1.2.1 its layouts read 115.62 mW at `dpd`
and 115.64 mW at the other levels.

## Release 1.1

Release 1.1 takes its figures from commit 03c26be. `make signoff` from a
clean checkout of that commit builds the three levels to GDS and views, runs
`signoff run --release` on `dpd`, `dpd_eco` and `dpd_metal`, and the own
checks on each routed layout, and everything passes
(`runs/signoff_release_1_1.rst`): setup at SS in `func` +26.2 ps and hold
at FF +8.5 ps at the three levels, 46,519 placed cells at `dpd`, 128.4 mW on
the workload, and a static drop of 0.83% on VDD (estimate).

## Release 1.0

Release 1.0 is built by `make signoff` from a clean checkout of commit
a60be43. It has the levels `dpd` and `dpd_eco` on a base without spare
cells, both with SIGNOFF PASS under the release bars: setup at SS in `func`
+36.9 ps and hold at FF +8.9 ps at both levels, 46,949 placed cells at `dpd`,
58 changed cells (0.12%) at `dpd_eco`, SLVT 4.2% and a static drop of 1.00%
on VDD (estimate). `runs/signoff_release.rst` has its record.
## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) at the seven levels, the synthesis, the layout flow
through detailed placement with the floorplan and scan check (and its check
on a bad input), the equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout of `dpd` and of the synthesized netlists
of `dpd_eco`, `dpd_metal`, `dpd_1g25`, `dpd_3tap`, `dpd_4tap` and
`dpd_4tap_metal`, the grade's tap read
test with its planted faults, and the build of every document with warnings
as errors (and its failure on a planted bad document).

`make signoff` rebuilds the seven levels from a clean checkout to GDS and
views, proves each routed netlist against its RTL, runs the sign-off command
on each with the release bars, and runs the project's own checks on each
routed layout.

| target | result |
|---|---|
| `make synth` | `build/synth/dpd.v`, cell counts in `build/synth/reports` |
| `make bench` | every testbench run in the simulator |
| `make flow` | the layout through placement, its timing, pictures and check |
| `make flow-final` | clock trees, repair, routing, fill and GDS |
| `make flow-read-paths` | placed timing of the tap reads: macro outputs into the operands, the loop rail into the clock gates |
| `make flow-floorplan-image` | the routed floorplan picture of this README |
| `make equiv` | the equivalence run on the synthesized netlist (or `EQUIV_NETLIST`) against the RTL |
| `make route-equiv` | the equivalence run on the routed netlist of `dpd` |
| `make checks` | scan shift, four-state reset, SLVT share, utilization, clock trees |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of `dpd` |
| `make eco-tree`, `eco-flow`, `eco-equiv`, `eco-views` | the patched copy, the ECO on the routed database, its equivalence run and views of `dpd_eco` |
| `make metal-tree`, `metal-flow`, `metal-equiv`, `metal-views` | the same for `dpd_metal`, made on spares on the database of `dpd_eco` |
| `make grade-tree`, `grade-synth`, `grade-bench`, `grade-flow`, `grade-equiv`, `grade-views` | the grade's patched copy at 800 ps, its synthesis, bench, layout, equivalence run and views (`build/grade`) |
| `make grade-classes`, `grade-tap-reads`, `grade-picture` | the grade's setup path classes (`CLASSES_DB`), its tap read test and its floorplan picture |
| `make tap3-tree`, `tap3-synth`, `tap3-bench`, `tap3-flow`, `tap3-equiv`, `tap3-views`, and the same with `tap4-` | a derivative's patched copy at three (four) taps, its synthesis, bench, layout, equivalence run and views (`build/tap3`, `build/tap4`) |
| `make tap3-place`, `tap3-check`, `tap3-bus-bad`, `tap3-classes`, `tap3-picture`, and the same with `tap4-` | a derivative's placement with its floorplan check against the bus of `dpd_metal`, that check's planted faults, its path classes and its floorplan picture |
| `make tap4m-tree`, `tap4m-synth`, `tap4m-bench`, `tap4m-flow`, `tap4m-equiv`, `tap4m-views` | the copy of `dpd_4tap_metal`, its synthesis, bench, the metal stage on the routed `dpd_4tap`, its equivalence run and views (`build/tap4m`) |
| `make tap4m-check`, `tap4m-classes`, `tap4m-power-sources`, `tap4m-power-check`, `tap4m-settings-bad`, `tap4m-picture` | its floorplan check against `dpd_4tap`, the flag's path classes before and after, its feed points and their check, the stage stopped on faulty settings, and the picture of the change |
| `make tap3-power-sources`, `tap3-power-check`, `tap3-power-bad`, `tap3-alias-bad`, and the same with `tap4-` | a derivative's feed points for its place in the bus row beside `dpd_metal`, written into its configuration, checked there and seen to fail on the points of a shift of zero; its register run on a copy with the tap decode aliased, seen to fail |
| `make docs`, `docs-bad` | every document built with warnings as errors, and the same build seen to fail on a bad document |
| `make power-sources` | the feed points at the M8 crossings, written into a sign-off configuration |
| `make power-breakdown` | the power of a sign-off run (`IR_RUN`) by unit and kind of cell |
| `make signoff` | all of the above and the whole sign-off of the seven levels |

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures and
KLayout merges the GDS. The PDK is ASAP7 as installed under
`$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, memories, clocks and resets, the ECO's transient rule and the early mark
- [doc/interface.rst](doc/interface.rst): ports, registers, address map and the outcome of every access
- [doc/integration.rst](doc/integration.rst): levels and views, what the SoC must provide, the supply grid, Vt mix, spare cells and estimates
- [doc/layout.rst](doc/layout.rst): floorplan, grid, placement, spare cells, scan, the ECO stage and the metal-only stage
- [doc/checks.rst](doc/checks.rst): the project's own checks, sign-off and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings, of the plan, the ECO, the metal change, the power change, the speed grade, the three-tap derivative and the compact outline plan, and what covers them
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
