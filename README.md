# Hasselt-MLSE

An eight-lane maximum-likelihood sequence equalizer for a 8 x 10.3125 Gb/s
direct-detect optical receiver, in ASAP7. Each lane takes a forwarded-clock
DDR bus of 4-bit ADC samples, cuts it into 72-symbol blocks, equalizes them
in 13 four-state Viterbi engines whose branch metrics come from per-pattern
level histograms, and delivers 64-bit decision words to the framer at a
1.0625 GHz core clock. The lane `mlse_lane` is hardened once and placed eight
times in the top level `mlse_top`, which holds the eight histogram SRAMs, the
metric generator and an AXI4-Lite register block.

![The routed top level (top_route_7, make signoff at 162642e)](doc/pictures/mlse_top_routed.png)

![The routed lane (lane_route_10)](doc/pictures/mlse_lane_routed.png)
![The lane's placed cells coloured by unit (lane_route_10)](doc/pictures/mlse_lane_units.png)

**The design is not signed off.** Sign-off needs SIGNOFF PASS at every
level and a pass of every project check in the same `make signoff` run. In
the latest run (commit 162642e) both levels end in SIGNOFF OPEN on the
power goals of release 1.1: a lane takes 21.64 mW against 20.9 mW, and the
block 213.8 mW against 208.0 mW. The top's `levels` check is open too, only
because the lane's verdict is OPEN. Every other check of the sign-off
command passes. Of the project's checks, the top's utilization
fails as in every run so far: the required floorplan (eight lanes in a row
on the south edge, the strip of SRAMs and shared logic on the north edge)
leaves the top's own cells at 17.56% of its core at the start against the
specification's 54% (review R6). The integrated block, the lanes' cells
included, fills 53.1% of the die. These items stand in `signoff/pending`.

Release 1.0 is commit 15ca814 (`doc/release_1.0.rst`). Release 1.1, the
power recovery, is not made, since its power goals are open
(`doc/release_1.1.rst`); its layouts are the project's best, and take
4.8% less power than 1.0 with every 1.0 target kept. Releases are named by
their commit; the repository carries no tags.

## Targets and results

Every figure below is from one `make signoff SIGNOFF_FLAGS=--record` run on
a clean checkout of commit 162642e, with an empty `build/`
(`runs/release_run_3.rst`, `runs/signoff.csv`): layouts `lane_route_10` and
`top_route_7`, sign-off runs `lane_signoff_5` and `top_signoff_6`, project
checks `checks_release_3`. Timing at SS 0.63 V 100 C with 5% OCV, hold also
at FF. `doc/release_1.1.rst` sets each figure beside release 1.0's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | OPEN on the power goal alone; 25 checks passed | `lane_signoff_5` |
| Sign-off, top | SIGNOFF PASS | OPEN on the power goal, and on `levels`, which follows the lane; 26 checks passed, `drc` among them (0 markers beyond the stock rules; the SRAMs are black boxes) | `top_signoff_6` |
| Power on the workload, lane | <= 20.9 mW (1.1 goal) | 21.64 mW (22.74 in 1.0) | `lane_signoff_5` |
| Power on the workload, block | <= 208.0 mW (1.1 goal) | 213.8 mW (222.7 in 1.0); the top's own cells 4.72 mW | `top_signoff_6` |
| core_clk setup / hold, lane | slack >= 0 at 0.941176 ns, SS and FF | +23.2 / +9.1 ps | `lane_signoff_5` |
| core_clk setup / hold, top | slack >= 0 | +60.9 / +13.4 ps | `top_signoff_6` |
| Flat timing across the hierarchy | slack >= 0, both modes, SS and FF | func +41.6 / +26.6 ps at SS, +379.3 / +10.2 ps at FF; shift +555.0 / +26.6 ps at SS, +679.3 / +10.2 ps at FF, with the registers behind the clock gates timed | `checks_release_3` |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | `lane_signoff_5` |
| Latency | <= 104 core cycles | 91 | `lane_signoff_5` |
| Capture, from the top's ports | spread <= 120 ps, setup and hold > 0 | 55.2 ps at SS and 15.8 ps at FF in each of the eight lanes; setup +658.6 / +616.1 ps, hold +318.3 / +440.9 ps | `checks_release_3` |
| adc_fclk insertion from the port | <= 350 ps | 250.3 to 297.5 ps at SS in every lane | `checks_release_3` |
| core_clk skew in a lane | <= 80 ps | 55.3 ps | `lane_signoff_5` |
| core_clk skew across the hierarchy, among lane pins | <= 100 ps, <= 20 ps | 57.2 ps at SS over 96,074 registers; lane pins 6.6 ps | `checks_release_3` |
| core_clk insertion at any register | <= 595 ps | 529.9 ps at SS (flat) | `checks_release_3` |
| SLVT share | <= 35% of cells at each level | lane 2.16%, top 7.26% | `checks_release_3` |
| Utilization, lane | 58% at start | 58.11% at start, 62.7% routed | `lane_signoff_5` |
| Utilization, top | 54% at start | 17.56% at start, 19.61% routed (cannot be reached in the required floorplan, review R6); the integrated block 52.8% / 53.1% of the die | `checks_release_3` |
| Outline | lane <= 14,433 um2, top <= 141,031 um2 | 14,432.3 and 141,030.8 um2 | `lane_signoff_5`, `top_signoff_6` |
| Static IR drop | <= 3% (1% lane, 2% top) | lane 0.797% fed at the top's 224 via sites a net, top 1.559%; 2.36% together | `lane_signoff_5`, `top_signoff_6` |
| Coverage | >= 90% of lines and branches | lane 100% / 99.3%, top 99.5% / 98.5% | `lane_signoff_5`, `top_signoff_6` |
| Scan shift, four-state run | every chain, no unknown control output | SCAN PASS on the 8 lane chains, the 4 top chains and all 68 chains through the lanes; the four-state run BENCH PASS | `checks_release_3` |

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model cases and tests, the testbench and its mutants at both levels through the sign-off command, the survivor gate check with its mutants, the lane through global placement with its floorplan check, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make synth` | Synthesis of both levels |
| `make place-lane`, `make place-top` | Floorplan and placement |
| `make layout-lane`, `make layout-top` | Layout to GDS |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make scan-shift-lane`, `make scan-shift-top` | Scan shift simulation through every chain of the routed netlists |
| `make checks-lane`, `make checks-top` | The project's own checks of targets that the sign-off command does not measure (`CHECK_STAGE=routed` on the routed design) |
| `make framer-arrival-top` | The core_clk arrival at the framer output registers of the routed top |
| `make signoff` | Every level from the checkout to GDS, the sign-off command on each level (the lane's beside the top's layout), the project's own checks, the four-state run and the scan shift runs; `SIGNOFF_FLAGS=--record` records the figures |
| `make capture-report` | ADC capture of every placed lane, timed from the top's ports at SS and FF (`capture-report-fault` is its failing case) |
| `make lane-feeds` | The lane's IR feed sites from the routed top, held to `signoff/mlse_lane.feeds.toml` |
| `make drc-draws` | Two more DRC samples of each level (`--seed 1` and `2`) |
| `make handoff` | The hand-off views in `build/handoff`, the check of the standing-alone SDC against sign-off, and the manifest, which carries the summary of `make model-check-lane` (run that first) |
| `make model-check-lane` | The lane's Liberty view against flat timing at every lane pin |
| `make release` | The sign-off command with the release bars on both levels |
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
| `doc/` | `plan.rst` (specification, floorplan, clocking and budgets), `interface.rst` (ports and registers), `integration.rst` (notes for chip integration), `verification.rst`, `design_review.rst`, `release_1.0.rst`, `release_1.1.rst` |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` (clock, reset and synchronizer wrappers), `models/` (simulation models of the SRAM and the clock-gate cell) |
| `tb/` | Self-checking testbench of `mlse_top` |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | Floorplan, grid, placement, scan, clock tree, routing and ECO scripts of each level |
| `syn/`, `scripts/` | Constraint and floorplan checks, the project's own target checks |
| `tools/` | Everything that names the team's tools: make includes, the synthesis script, hooks |
| `signoff/` | Sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | The run table and a record of each run that decided something |

## Status

- Release 1.1 (power recovery) is built from one clean `make signoff
  SIGNOFF_FLAGS=--record` at commit 162642e (`runs/release_run_3.rst`).
  The lane's clock cells are sized by their loads, and its repairs price
  the power of a trace of lane 0's ports in the workload; the RTL and the
  top's scripts are those of 1.0. Where the power goes and what each
  change gave are in `runs/power_1_0.rst`.
- Both levels end in SIGNOFF OPEN on their power goal (`lane_signoff_5`:
  25 checks passed; `top_signoff_6`: 26 checks passed, with `levels` open
  since it follows the lane). Every other 1.0 target holds. The release bars were not run,
  since they fail on any open item.
- Every project check of the run passes but the top's utilization: the
  floorplan checks of both levels, capture from the top's ports, clocks,
  flat timing in both modes, the Vt mix, the four-state run and the scan
  shift runs of every chain. The open utilization item makes `make signoff`
  end with exit status 2.
- Open items, in `signoff/pending` with their figures: the power goals of
  both levels and the top's utilization (review R6). Synthesis can infer
  no clock gate behind the lane's scan clock multiplexers, so the lane's
  remaining 0.74 mW needs RTL; a clock gate on each histogram SRAM's clock,
  also RTL, would take the block about 17 mW lower (`runs/power_1_0.rst`).
- Every decision of a lane stays right up to an ADC period 2.11% short of
  nominal (9.915 decisions per cycle, 2.2% over the line rate, against the
  plan's 10.11), set by the FIFO's whole-entry delivery. `sts_overrun`
  rises before any wrong block (`doc/plan.rst`, `make capacity`).
- `make handoff` on the 1.1 layouts (at commit 2bf868f): both GDS equal
  sign-off's, the lane's views agree with flat timing at every pin (4 of
  4), and all 12 hand-off SDC checks pass. The top's shift SDC is checked
  with both lane views: with the shift view every endpoint is timed and met
  (worst hold 2.4 ps at a lane scan pin), and with the func view, which
  the top's sign-off uses in every mode and which leaves the lanes' scan
  and ADC pins untimed in shift, it gives sign-off's slack. For those pins
  the project's flat timing check and this check stand in for the sign-off
  command, which takes one view of a block for every mode
  (`runs/handoff.rst`).
- The sign-off DRC and two more draws (`--seed 1` and `2`) pass on the 1.1
  layouts; together they cover 54.9% of the lane's windows and 41.5% of the
  top's (`runs/drc_draws.rst`).
- Release 1.0 is commit 15ca814 (`doc/release_1.0.rst`): both levels gave
  SIGNOFF PASS, also with the release bars, and the top's utilization was
  its one open item. No tag is kept.
- RTL freeze is declared at commit 4e7f389 (`runs/rtl_freeze.rst`); `git
  diff 15ca814 -- rtl/` is empty.
- CI (`.ci/run`, `make ci`) took 7 min 55 s on a clean clone at commit
  d70859b, 5 min 50 s at 162642e, the commit of the sign-off run, and
  5 min 48 s at c0ec217.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
