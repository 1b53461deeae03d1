# Hasselt-MLSE

An eight-lane maximum-likelihood sequence equalizer for a 8 x 10.3125 Gb/s
direct-detect optical receiver, in ASAP7. Each lane takes a forwarded-clock
DDR bus of 4-bit ADC samples, cuts it into 72-symbol blocks, equalizes them
in 13 four-state Viterbi engines whose branch metrics come from per-pattern
level histograms, and delivers 64-bit decision words to the framer at a
1.0625 GHz core clock. The lane `mlse_lane` is hardened once and placed eight
times in the top level `mlse_top`, which holds the eight histogram SRAMs, the
metric generator and an AXI4-Lite register block.

![The routed top level (top_route_8, make signoff at 8cbb730)](doc/pictures/mlse_top_routed.png)

![The routed lane (lane_route_11)](doc/pictures/mlse_lane_routed.png)
![The lane's placed cells coloured by unit (lane_route_11)](doc/pictures/mlse_lane_units.png)

![The lane of release 1.2 with the ECO's nets, spare cells and tapped registers (lane_eco_2)](doc/pictures/mlse_lane_eco.png)

Release 1.2 stops a lane that has overrun from presenting words and taps
until its datapath reset (`doc/interface.rst`, engine overrun and output
hold). It is a metal-only ECO of release 1.1's routed lane on eight of its
spare cells: no cell is added, moved or resized, only V1 to M4 change, and
the top's database is 1.1's. It gives SIGNOFF PASS at both levels on the
ECO configurations in one clean `make signoff` run at commit 72d859f
(`runs/release_run_5.rst`), with every 1.1 target kept. Every project
check of that run passes but one: the top's utilization, which the required
floorplan cannot reach (eight lanes in a row on the south edge, the strip
of SRAMs and shared logic on the north edge, the top's own cells at 17.51%
of its core against the specification's 54%, review R6). The integrated
block, the lanes' cells included, fills 53.6% of the die. That item stands
in `signoff/pending`.

## Targets and results

Every figure below is from one `make signoff SIGNOFF_FLAGS=--record` run on
a clean checkout of commit 72d859f, with an empty `build/`
(`runs/release_run_5.rst`, `runs/signoff.csv`): 1.1's layouts
`lane_route_11` and `top_route_8` rebuilt, the ECO `lane_eco_2`, sign-off
runs `lane_signoff_8` and `top_signoff_9` on the ECO configurations, and
project checks `checks_release_5` on the ECO'd hierarchy. Timing at SS 0.63
V 100 C with 5% OCV, hold also at FF. `doc/release_1.2.rst` sets each figure
beside release 1.1's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 27 checks passed, `frozen` among them | `lane_signoff_8` |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks passed, `drc` among them (0 markers beyond the stock rules; the SRAMs are black boxes) | `top_signoff_9` |
| Metal-only ECO, lane | no cell added, removed, resized or moved; M5 and above held; rerouted nets <= 17 | 0, 0, 0, 0; V4, M5, V5 and M6 unchanged; 17 nets | `lane_signoff_8` |
| Metal-only ECO, top | the database unchanged | no cell added, removed or resized, ports, netlist, clock tree and logic unchanged; the DEF equal to 1.1's byte for byte | `top_signoff_9`, `checks_release_5` |
| Output hold | `frm_valid`, `tap_valid` low from t+2 after an overrun until the datapath reset | met to the cycle in every lane of the run; the run fails on 1.1; 9 of 9 hold mutants killed | `checks_release_5`, `lane_signoff_8` |
| Power on the workload, lane | <= 20.9 mW (1.1 goal) | 17.08 mW (17.07 in 1.1) | `lane_signoff_8` |
| Power on the workload, block | <= 208.0 mW (1.1 goal) | 177.4 mW, as in 1.1 | `top_signoff_9` |
| core_clk setup / hold, lane | slack >= 0 at 0.941176 ns, SS and FF | +20.2 / +9.2 ps | `lane_signoff_8` |
| core_clk setup / hold, top | slack >= 0 | +80.7 / +14.2 ps | `top_signoff_9` |
| Flat timing across the hierarchy | slack >= 0, both modes, SS and FF | func +56.6 / +38.6 ps at SS, +387.8 / +10.3 ps at FF; shift +547.3 / +38.6 ps at SS, +684.7 / +10.3 ps at FF | `checks_release_5` |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | `lane_signoff_8` |
| Latency | <= 104 core cycles | 91 | `lane_signoff_8` |
| Capture, from the top's ports | spread <= 120 ps, setup and hold > 0 | 53.3 ps at SS and 15.0 ps at FF in each of the eight lanes; setup +662.8 / +619.6 ps, hold +314.6 / +437.7 ps | `checks_release_5` |
| adc_fclk insertion from the port | <= 350 ps | 256.2 to 301.5 ps at SS in every lane | `checks_release_5` |
| core_clk skew in a lane | <= 80 ps | 61.2 ps | `lane_signoff_8` |
| core_clk skew across the hierarchy, among lane pins | <= 100 ps, <= 20 ps | 52.8 ps at SS over 96,698 registers; lane pins 1.7 ps | `checks_release_5` |
| core_clk insertion at any register | <= 595 ps | 561.3 ps at SS (flat) | `checks_release_5` |
| SLVT share | <= 35% of cells at each level | lane 1.79%, top 6.78% | `checks_release_5` |
| Utilization, lane | 58% at start | 58.66% at start, 63.3% routed | `lane_signoff_8` |
| Utilization, top | 54% at start | 17.51% at start, 19.61% routed (cannot be reached in the required floorplan, review R6); the integrated block 53.6% of the die | `checks_release_5` |
| Outline | lane <= 14,433 um2, top <= 141,031 um2 | 14,432.3 and 141,030.8 um2 | `lane_signoff_8`, `top_signoff_9` |
| Static IR drop | <= 3% (1% lane, 2% top) | lane 0.548% fed at the top's 224 via sites a net, top 1.554%; 2.10% together | `lane_signoff_8`, `top_signoff_9` |
| Coverage | >= 90% of lines and branches | lane 100% / 99.4%, top 99.5% / 98.5% (patched RTL) | `lane_signoff_8`, `top_signoff_9` |
| Scan shift, four-state run | every chain, no unknown control output | SCAN PASS on the 8 lane chains, the 4 top chains and all 68 chains through the lanes of the ECO'd netlist; the four-state run BENCH PASS on the patched RTL and on the ECO'd netlist | `checks_release_5` |

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model cases and tests, the testbench with coverage and mutants at both levels through the sign-off command, on 1.1's configurations and on the patched testbench and RTL of 1.2's ECO configurations, the output hold's run on 1.1, its monitor and mutants, the survivor gate check with its mutants, the lane through global placement with its floorplan check, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make synth` | Synthesis of both levels |
| `make place-lane`, `make place-top` | Floorplan and placement |
| `make layout-lane`, `make layout-top` | Layout to GDS |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make scan-shift-lane`, `make scan-shift-top` | Scan shift simulation through every chain of the routed netlists |
| `make checks-lane`, `make checks-top` | The project's own checks of targets that the sign-off command does not measure (`CHECK_STAGE=routed` on the routed design) |
| `make framer-arrival-top` | The core_clk arrival at the framer output registers of the routed top |
| `make signoff` | Release 1.2: every level from the checkout to GDS as in 1.1, the ECO of the lane, the sign-off command on the ECO configurations (the lane's beside the top's layout), and on the ECO'd hierarchy the project's own checks, the four-state runs, the scan shift runs, the hold monitor and the top's DEF against 1.1's; `SIGNOFF_FLAGS=--record` records the figures |
| `make signoff-1.1` | The same for the 1.1 base, with its own configurations |
| `make eco-sources` | The patched RTL, testbench and design files of 1.2 in `build/eco/src` |
| `make eco-1.2-lane`, `make eco-1.2-views-lane`, `make eco-1.2-gds-top`, `make eco-1.2-synth` | The ECO on the routed lane, its views, the top's GDS and DEF with the new lane, and the synthesis of the patched RTL |
| `make eco-masks`, `make eco-top-unchanged`, `make picture-eco-lane` | The GDS layers that the ECO changed, the top's DEF held to 1.1's, and the picture of the change |
| `make hold-bench`, `make hold-on-1.1`, `make hold-monitor`, `make hold-mutants` | The output hold's run on the patched RTL and on 1.1 (where it must fail), its monitor of the exact cycle, and its mutants |
| `make xcheck-eco`, `make xcheck-eco-selftest` | The four-state run with the ECO'd lane netlist in every lane, and its failing cases |
| `make compare-builds COMPARE_REFERENCE=DIR` | This build's layouts against another build folder's, file by file |
| `make capture-report` | ADC capture of every placed lane, timed from the top's ports at SS and FF (`capture-report-fault` is its failing case) |
| `make lane-feeds` | The lane's IR feed sites from the routed top, held to `signoff/mlse_lane.feeds.toml` |
| `make drc-draws` | Two more DRC samples of each level's ECO configuration (`--seed 1` and `2`) |
| `make handoff` | The hand-off views of 1.2 in `build/eco/handoff`, the check of the standing-alone SDC against sign-off, and the manifest, which carries the summary of `make model-check-lane` (run that first); `make handoff-1.1` hands off 1.1 into `build/handoff` |
| `make model-check-lane` | The lane's Liberty view against flat timing at every lane pin (1.2; `model-check-lane-1.1` for 1.1) |
| `make release` | The sign-off command with the release bars on both ECO configurations (`make release-1.1` for 1.1's) |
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
| `doc/` | `plan.rst` (specification, floorplan, clocking and budgets), `interface.rst` (ports and registers), `integration.rst` (notes for chip integration), `verification.rst`, `design_review.rst`, `release_1.0.rst`, `release_1.1.rst`, `release_1.2.rst` |
| `rtl/` | SystemVerilog of release 1.1: `lane/`, `top/`, `common/` (clock, reset and synchronizer wrappers), `models/` (simulation models of the SRAM and the clock-gate cell) |
| `eco/` | Release 1.2's RTL and testbench changes as patches, and the make include that applies them to a copy |
| `tb/` | Self-checking testbench of `mlse_top`, as locked |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | Floorplan, grid, placement, scan, clock tree, routing and ECO scripts of each level |
| `syn/`, `scripts/` | Constraint and floorplan checks, the project's own target checks |
| `tools/` | Everything that names the team's tools: make includes, the synthesis script, hooks |
| `signoff/` | Sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | The run table and a record of each run that decided something |

## Status

- Release 1.2 (output hold after an engine overrun) is commit 8fe4148,
  which adds the records of one clean `make signoff
  SIGNOFF_FLAGS=--record` at commit 72d859f (`runs/release_run_5.rst`,
  `doc/release_1.2.rst`). `make release` passed on a clone held at 8fe4148
  for the whole run (lane 28 checks, top 30, `record` and `frozen`
  included). `make handoff` on its layouts passes all 12 SDC checks, and
  the lane's new Liberty agrees with flat timing at every pin (4 of 4).
  The change is specified in `doc/interface.rst` and recorded in
  `runs/rtl_freeze.rst`. Its RTL and testbench changes are `eco/rtl.patch`
  and `eco/bench.patch`, which make applies to a copy in `build/eco/src`;
  `tb/` is the locked testbench and `signoff lock` passes. The layout is
  a scripted metal-only ECO on the routed lane of 1.1
  (`flow/lane/eco_hold.tcl`, `eco_route.tcl`, `eco_final.tcl`,
  `runs/eco_lane.rst`): a spare flop, an AOI22, two buffers and two NAND2
  and inverter pairs, 17 nets routed on M2 to M4 with every other wire
  held, and the masks V1 to M4 changed.
- Both levels give SIGNOFF PASS on the ECO configurations
  (`lane_signoff_8`: 27 checks passed; `top_signoff_9`: 29), with no cell
  added, removed, resized or moved. The top's frozen check starts from 1.1's
  routed netlist, because the sign-off command refuses a frozen start that
  equals the final layout and the top's DEF equals 1.1's byte for byte;
  `make eco-top-unchanged` holds that DEF to 1.1's instead.
- Release 1.1 is still built by make from the committed sources, byte for
  byte as in its release run (`runs/rebuild_1_1.rst`); `make signoff-1.1`,
  `make release-1.1` and `make handoff-1.1` sign it off, check its bars and
  hand it off as before. Release 1.1 was commit 8cbb730
  (`doc/release_1.1.rst`, `runs/release_run_4.rst`).
- The sign-off DRC and six more draws of the ECO'd lane pass and hold every
  shape that the ECO changed (129 of 153 lane windows); the top's deck ran
  on the sign-off draw (`runs/drc_draws.rst`).
- Every project check of the run passes but the top's utilization. The
  open utilization item makes `make signoff` end with exit status 2.
- The one open item in `signoff/pending` is the top's utilization (review
  R6). A clock gate on each histogram SRAM's clock would lower the SRAMs'
  Liberty power, which the specification's 1.5 mW an SRAM replaces, so it
  is left as a possible later change (`runs/power_1_0.rst`).
- The output hold is checked by the patched testbench's `overrun_hold` run,
  which fails on the 1.1 RTL, by a monitor of the exact cycle against a
  trace of 1.1, and by nine mutants of the hold logic, all killed
  (`doc/verification.rst`, `runs/output_hold_tests.rst`). The hold flag is
  a spare flop outside the scan chains, so scan does not cover it.
- Every decision of a lane stays right up to an ADC period 2.11% short of
  nominal (9.915 decisions per cycle, 2.2% over the line rate, against the
  plan's 10.11), set by the FIFO's whole-entry delivery (`doc/plan.rst`,
  `make capacity`). Beyond that the output hold of 1.2 stops the lane's
  words and taps from the second cycle after the overrun.
- The survivor gates of 1.1 are checked by `make gating` and 13 mutants of
  their enables, all killed. The sign-off command's mutant draw leaves the
  survivors of 1.1 in both levels (`doc/verification.rst`).
- Release 1.0 is commit 15ca814 (`doc/release_1.0.rst`): both levels gave
  SIGNOFF PASS, also with the release bars, and the top's utilization was
  its one open item. The layout-only attempt at 1.1 (commit 162642e,
  `runs/release_run_3.rst`) ended at 21.64 mW a lane and 213.8 mW, open on
  both power goals. No tag is kept.
- CI (`.ci/run`, `make ci`) took 13 min 10 s on a clean clone of commit
  3e5c527, with the patched testbench, coverage and mutants of both levels
  through the ECO configurations, the locked testbench on 1.1's, and the
  hold and survivor gate checks (19 min 46 s at 221ce4e and 23 min 29 s at
  65f862b beside sign-off runs, with the draws on 1.1's configurations
  too). From 5ea3e26 to 1.2, CI's testbench targets did nothing (a pattern
  rule on phony targets), so the shorter CI times recorded then (3 min 57 s
  to 7 min 55 s) include no testbench run; every `make signoff` ran it.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
