# Hasselt-MLSE

An eight-lane maximum-likelihood sequence equalizer for a 8 x 10.3125 Gb/s
direct-detect optical receiver, in ASAP7. Each lane takes a forwarded-clock
DDR bus of 4-bit ADC samples, cuts it into 72-symbol blocks, equalizes them
in 13 four-state Viterbi engines whose branch metrics come from per-pattern
level histograms, and delivers 64-bit decision words to the framer at a
1.0625 GHz core clock. The lane `mlse_lane` is hardened once and placed eight
times in the top level `mlse_top`, which holds the eight histogram SRAMs, the
metric generator and an AXI4-Lite register block.

![The routed top level of release 1.3.1 (top_route_10, make signoff at ed5e21f)](doc/pictures/mlse_top_routed.png)

![The routed lane (lane_route_11)](doc/pictures/mlse_lane_routed.png)
![The lane's placed cells coloured by unit (lane_route_11)](doc/pictures/mlse_lane_units.png)

![The lane of release 1.2 with the ECO's nets, spare cells and tapped registers (lane_eco_2)](doc/pictures/mlse_lane_eco.png)

Release 1.3.1 is release 1.3 with the top laid out again from its clock
tree on, so that its hold repairs and its sign-off time the lanes' shift
paths with the lane's shift view (`doc/release_1.3.1.rst`). Release 1.3
repaired the top's register block and epoch timer: each AXI channel holds
off a new address while its own access is at the core, the epoch count runs
from the epoch's start, and `cfg_rst_n` reaches the AXI port only through
its synchronizer (`doc/release_1.3.rst`). The lane is release 1.2's, the
routed lane of 1.1 with the output hold added by a metal-only ECO on its
spare cells. The top is synthesized from the release sources and laid out
around that lane. Both levels give SIGNOFF PASS in one clean `make signoff`
run at commit ed5e21f (`runs/release_run_7.rst`), with every target of 1.3
kept. Every project
check of that run passes but one: the top's utilization, which the required
floorplan cannot reach (eight lanes in a row on the south edge, the strip
of SRAMs and shared logic on the north edge, the top's own cells at 17.57%
of its core against the specification's 54%, review R6). The integrated
block, the lanes' cells included, fills 53.7% of the die. That item stands
in `signoff/pending`.

## Targets and results

Every figure below is from one `make signoff SIGNOFF_FLAGS=--record` run on
a clean checkout of commit ed5e21f, with an empty `build/`
(`runs/release_run_7.rst`, `runs/signoff.csv`): 1.1's lane `lane_route_11`
rebuilt and its ECO `lane_eco_2` applied, both byte for byte as before, the
top `top_route_10` laid out from the release sources on the placement of
1.3, sign-off runs `lane_signoff_10` (`signoff/mlse_lane_eco.toml`) and
`top_signoff_11` (`signoff/mlse_top.toml`), and project checks
`checks_release_7` on that hierarchy. Timing at SS 0.63 V 100 C with 5%
OCV, hold also at FF. `doc/release_1.3.1.rst` sets the figures that changed
beside release 1.3's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 27 checks passed, `frozen` among them | `lane_signoff_10` |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks passed, `drc` among them (0 markers beyond the stock rules; the SRAMs are black boxes), the lanes timed with their shift arcs in shift | `top_signoff_11` |
| Register block accept, epoch timer, cfg reset at the port | as `doc/interface.rst` gives | the four runs of 1.3 pass, and each fails on the 1.2 RTL with its own error | `checks_release_7`, `runs/bench_1_3_tests.rst` |
| Metal-only ECO, lane (1.2) | no cell added, removed, resized or moved; M5 and above held; rerouted nets <= 17 | 0, 0, 0, 0; V4, M5, V5 and M6 unchanged; 17 nets | `lane_signoff_10` |
| Output hold (1.2) | `frm_valid`, `tap_valid` low from t+2 after an overrun until the datapath reset | met to the cycle in every lane; the run fails on 1.1; 9 of 9 hold mutants killed | `checks_release_7`, `lane_signoff_10` |
| Power on the workload, lane | <= 20.9 mW (1.1 goal) | 17.08 mW | `lane_signoff_10` |
| Power on the workload, block | <= 208.0 mW (1.1 goal) | 177.44 mW | `top_signoff_11` |
| core_clk setup / hold, lane | slack >= 0 at 0.941176 ns, SS and FF | +20.2 / +9.2 ps | `lane_signoff_10` |
| core_clk setup / hold, top | slack >= 0 | +79.8 / +15.1 ps (1.3: +95.3 / +14.2) | `top_signoff_11` |
| Shift timing, top, with the lanes' shift arcs | slack >= 0, SS and FF | setup +442.8 ps at SS, hold +15.1 ps at FF | `top_signoff_11` |
| Hand-off SDC, each level, mode and corner | meets timing with the hand-off views, within 1 ps of sign-off | 12 of 12; the top's shift hold at FF +15.1 ps with the lane's shift view (1.3: -3.9 ps) | `runs/handoff.rst` |
| Flat timing across the hierarchy | slack >= 0, both modes, SS and FF | func +56.6 / +38.6 ps at SS, +381.5 / +10.3 ps at FF; shift +524.2 / +38.6 ps at SS, +666.5 / +10.3 ps at FF | `checks_release_7` |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | `lane_signoff_10` |
| Latency | <= 104 core cycles | 91 | `lane_signoff_10` |
| Capture, from the top's ports | spread <= 120 ps, setup and hold > 0 | 53.3 ps at SS and 15.0 ps at FF in each of the eight lanes; setup +662.8 / +619.6 ps, hold +314.6 / +437.7 ps | `checks_release_7` |
| adc_fclk insertion from the port | <= 350 ps | 256.2 to 301.5 ps at SS in every lane | `checks_release_7` |
| core_clk skew in a lane | <= 80 ps | 61.2 ps | `lane_signoff_10` |
| core_clk skew across the hierarchy, among lane pins | <= 100 ps, <= 20 ps | 58.7 ps at SS over 96,696 registers; lane pins 5.9 ps | `checks_release_7` |
| core_clk insertion at any register | <= 595 ps | 567.9 ps at SS (flat) | `checks_release_7` |
| SLVT share | <= 35% of cells at each level | lane 1.79%, top 11.10% | `checks_release_7` |
| Utilization, lane | 58% at start | 58.66% at start, 63.3% routed | `lane_signoff_10` |
| Utilization, top | 54% at start | 17.57% at start, 19.77% routed (cannot be reached in the required floorplan, review R6); the integrated block 53.66% of the die | `checks_release_7` |
| Outline | lane <= 14,433 um2, top <= 141,031 um2 | 14,432.3 and 141,030.8 um2 | `lane_signoff_10`, `top_signoff_11` |
| Static IR drop | <= 3% (1% lane, 2% top) | lane 0.548% fed at the top's 224 via sites a net, top 1.551%; 2.10% together | `lane_signoff_10`, `top_signoff_11` |
| Coverage | >= 90% of lines and branches | lane 100% / 99.4%, top 99.5% / 98.5% (release sources) | `lane_signoff_10`, `top_signoff_11` |
| Scan shift, four-state run | every chain, no unknown control output | SCAN PASS on the 8 lane chains, the 4 top chains and all 68 chains through the lanes; the four-state run BENCH PASS on the release sources and with the ECO'd lane netlist in every lane | `checks_release_7` |

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model cases and tests, the locked testbench on the 1.1 lane, the patched testbench with coverage and mutants at both levels through the release configurations, the 1.3 runs on the release sources and on 1.2's RTL, the output hold's run on 1.1, its monitor and mutants, the survivor gate check with its mutants, the lane through global placement with its floorplan check, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make synth` | Synthesis of both levels |
| `make place-lane`, `make place-top` | Floorplan and placement |
| `make layout-lane`, `make layout-top` | Layout to GDS |
| `make lane-views-top` | The lane's views of both modes in one library a corner, with which the top is laid out from the clock tree on and signed off |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make scan-shift-lane`, `make scan-shift-top` | Scan shift simulation through every chain of the routed netlists |
| `make checks-lane`, `make checks-top` | The project's own checks of targets that the sign-off command does not measure (`CHECK_STAGE=routed` on the routed design) |
| `make framer-arrival-top` | The core_clk arrival at the framer output registers of the routed top |
| `make signoff` | Release 1.3.1: the lane of 1.1 from the checkout to GDS and its ECO of 1.2, the top from the release sources to GDS around it, the sign-off command on `mlse_lane_eco` and `mlse_top` (the lane's beside the top's layout), and on that hierarchy the project's own checks, the four-state runs, the scan shift runs, the hold monitor and the 1.3 runs; `SIGNOFF_FLAGS=--record` records the figures |
| `make eco-sources` | The release sources: the RTL, testbench and design files with the patches of 1.2 and 1.3, in `build/eco/src` |
| `make eco-1.2-lane`, `make eco-1.2-views-lane`, `make eco-1.2-synth` | The ECO on the routed lane, its views, and the synthesis of the patched lane |
| `make bench-1.3`, `make bench-1.3-on-1.2` | The four runs of 1.3 on the register block and epoch timer, on the release sources and on the RTL of 1.2, where each must fail on its fault |
| `make eco-masks`, `make picture-eco-lane` | The GDS layers that the lane's ECO changed, and the picture of the change |
| `make hold-bench`, `make hold-on-1.1`, `make hold-monitor`, `make hold-mutants` | The output hold's run on the patched RTL and on 1.1 (where it must fail), its monitor of the exact cycle, and its mutants |
| `make xcheck-eco`, `make xcheck-eco-selftest` | The four-state run with the ECO'd lane netlist in every lane, and its failing cases |
| `make compare-builds COMPARE_REFERENCE=DIR` | This build's layouts against another build folder's, file by file |
| `make capture-report` | ADC capture of every placed lane, timed from the top's ports at SS and FF (`capture-report-fault` is its failing case) |
| `make lane-feeds` | The lane's IR feed sites from the routed top, held to `signoff/mlse_lane.feeds.toml` |
| `make drc-draws` | Two more DRC samples of each level's release configuration (`--seed 1` and `2`) |
| `make handoff` | The hand-off views of 1.3.1 in `build/eco/handoff`, the check of the standing-alone SDC against sign-off, and the manifest, which carries the summary of `make model-check-lane` (run that first) |
| `make model-check-lane` | The lane's Liberty view against flat timing at every lane pin |
| `make release` | The sign-off command with the release bars on both release configurations |
| `make picture-units-lane` | The lane's placed cells coloured by unit |
| `make power-estimate-lane`, `make clock-tree-lane` | The routed lane's power on the activity of a sign-off power run, by cell class and unit and for the clock network alone, and its core_clk tree as built (`runs/power_1_0.rst`) |
| `make gating`, `make gating-selftest`, `make gating-mutants` | The survivor clock gate check: every group gate's pulses in each block against the step schedule, its failing cases, and 13 mutants of the group enables (`doc/verification.rst`) |
| `make capacity CAPACITY_FAST=N` | One testbench run with lane 6's ADC period N% short, and whether every decision stayed right |

The flow needs the machine's EDA installation: the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD,
KLayout, Verilator, Python 3.11 with pytest, and the team's synthesis,
layout, simulation and equivalence tools, whose versions and roles are in
`tools/README.rst`. The sign-off command `signoff` is the project's sign-off
and is needed too. `build/` holds every result and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking and budgets), `interface.rst` (ports and registers), `integration.rst` (notes for chip integration), `verification.rst`, `design_review.rst`, `release_1.0.rst` to `release_1.3.1.rst` |
| `rtl/` | SystemVerilog of release 1.1, from which the lane is laid out before its ECO: `lane/`, `top/`, `common/` (clock, reset and synchronizer wrappers), `models/` (simulation models of the SRAM and the clock-gate cell) |
| `eco/` | The RTL and testbench changes of releases 1.2 (the lane) and 1.3 (the top) as patches, and the make include that applies them to a copy, the release sources |
| `tb/` | Self-checking testbench of `mlse_top`, as locked |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | Floorplan, grid, placement, scan, clock tree, routing and ECO scripts of each level |
| `syn/`, `scripts/` | Constraint and floorplan checks, the project's own target checks |
| `tools/` | Everything that names the team's tools: make includes, the synthesis script, hooks |
| `signoff/` | Sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | The run table and a record of each run that decided something |

## Status

- Release 1.3.1 is commit 4ce0b4d, which adds the figures of one clean
  `make signoff SIGNOFF_FLAGS=--record` at commit ed5e21f
  (`runs/release_run_7.rst`, `doc/release_1.3.1.rst`). Both levels give
  SIGNOFF PASS (`lane_signoff_10`: 27 checks; `top_signoff_11`: 28), and
  `make release` passed on a clone held at 4ce0b4d for the whole run (lane
  28 checks, top 29, `record` included).
- The top is timed with one view of the lane a corner that holds the func
  view and the shift view's `scan_clk` arcs (`flow/top/lane_view.py`,
  `make lane-views-top`): by its sign-off, and by its layout from the clock
  tree on, so that every hold repair sees the lanes' shift paths. Its
  placement is that of 1.3, byte for byte, and its setup slack is 15.5 ps
  below 1.3's (+79.8 against +95.3 ps, the same worst path). Release 1.3
  was commit 80eb707 (`doc/release_1.3.rst`).
- The RTL and testbench changes of 1.3 are `eco/rtl_1_3.patch` and
  `eco/bench_1_3.patch`, which make applies after 1.2's to the copy in
  `build/eco/src`; `tb/` is the locked testbench. The top is synthesized
  from that copy and laid out with the scripts of 1.1, one more repair of
  the scan control nets on the global routes (`flow/top/route.tcl`) and the
  lane views of both modes.
- The lane is release 1.2's, rebuilt byte for byte: the routed lane of 1.1
  from the committed RTL, and the scripted metal-only ECO of the output
  hold (`flow/lane/eco_hold.tcl`, `eco_route.tcl`, `eco_final.tcl`,
  `runs/eco_lane.rst`) with no cell added, removed, resized or moved and
  the masks V1 to M4 changed. Its frozen check passes 11 of 11.
- The top has no frozen check, since its clock tree and routing are new in
  1.3.1. Its floorplan, grid and lane feed sites come from the same scripts
  as 1.1's, and `make lane-feeds` holds the feed sites to the committed
  file.
- The pieces of 1.2 that kept 1.1's top database (`flow/top/eco_views.tcl`
  with `make eco-1.2-gds-top`, `make eco-top-unchanged`,
  `signoff/mlse_top_eco.toml`), and `make signoff-1.1`, `release-1.1`,
  `handoff-1.1` and `model-check-lane-1.1`, are no longer in the build or
  CI. They stay in the tree and run at commit 8fe4148, the release commit
  of 1.2 (`doc/release_1.2.rst`), which also rebuilds 1.1 byte for byte
  (`runs/rebuild_1_1.rst`). Release 1.1 was commit 8cbb730.
- Every project check of the run passes but the top's utilization, which
  makes `make signoff` end with exit status 2. It stands in
  `signoff/pending` (review R6). A clock gate on each histogram SRAM's
  clock would lower the SRAMs' Liberty power, which the specification's
  1.5 mW an SRAM replaces, so it is left as a possible later change
  (`runs/power_1_0.rst`).
- `make model-check-lane` passes on the 1.3.1 layouts (4 of 4 views, the
  lane's model at most 2.65 ps optimistic). Its tolerance judges only
  optimism: at the scan pins in shift the shift view is up to 5.4 ps
  pessimistic against flat timing. `make handoff` writes release 1.3.1 to
  `build/eco/handoff` and passes all 12 SDC checks at 3fd3de5, which
  corrects the view that the check takes as sign-off's. The top's shift SDC at
  FF meets hold by 15.1 ps with the lane's shift view, where 1.3 missed it
  by 3.9 ps at two lane `scan_in` pins, and every endpoint is timed with the
  view that sign-off read (`runs/handoff.rst`).
- The four runs of 1.3 each fail on the RTL of 1.2 with the error of their
  fault and pass on 1.3 (`make bench-1.3-on-1.2`, `make bench-1.3`,
  `runs/bench_1_3_tests.rst`). What they cannot show, among it the race
  of a reset near a cfg_clk edge in a zero-delay simulation, is listed in
  `doc/verification.rst`.
- The output hold of 1.2 is checked by the patched testbench's
  `overrun_hold` run, which fails on the 1.1 RTL, by a monitor of the exact
  cycle against a trace of 1.1, and by nine mutants of the hold logic, all
  killed (`runs/output_hold_tests.rst`). The hold flag is a spare flop
  outside the scan chains, so scan does not cover it.
- Every decision of a lane stays right up to an ADC period 2.11% short of
  nominal (9.915 decisions per cycle, 2.2% over the line rate, against the
  plan's 10.11), set by the FIFO's whole-entry delivery (`doc/plan.rst`,
  `make capacity`). Beyond that the output hold stops the lane's words and
  taps from the second cycle after the overrun.
- The survivor gates of 1.1 are checked by `make gating` and 13 mutants of
  their enables, all killed. The sign-off command's mutant draw leaves the
  survivors of 1.1 in both levels (`doc/verification.rst`).
- The DRC draws of the ECO'd lane (`runs/drc_draws.rst`) were made in 1.2
  on the same lane. The top's deck ran on the sign-off draw alone (292 of
  1,460 windows); `make drc-draws` was not run for 1.3 or 1.3.1.
- Release 1.0 is commit 15ca814 (`doc/release_1.0.rst`), release 1.1 commit
  8cbb730 (`doc/release_1.1.rst`), release 1.2 commit 8fe4148
  (`doc/release_1.2.rst`) and release 1.3 commit 80eb707
  (`doc/release_1.3.rst`). No tag is kept.
- CI (`.ci/run`, `make ci`) runs the patched testbench with coverage and
  mutants through both release configurations, the locked testbench on
  the 1.1 lane, the runs of 1.3 and the hold and survivor gate checks. It
  passed on a clean clone of bfe2ad7 in 12 min 59 s with an empty HOME.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
