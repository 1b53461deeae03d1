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

Release 1.1 gives SIGNOFF PASS at both levels in one clean `make signoff`
run at commit 8cbb730 (`runs/release_run_4.rst`), with the power goals of
1.1 met: a lane takes 17.07 mW against 20.9 mW and the block 177.4 mW
against 208.0 mW. Every project check of that run passes but one: the
top's utilization, which the required floorplan cannot reach (eight lanes
in a row on the south edge, the strip of SRAMs and shared logic on the
north edge, the top's own cells at 17.51% of its core against the
specification's 54%, review R6). The integrated block, the lanes' cells
included, fills 53.6% of the die. That item stands in `signoff/pending`.

## Targets and results

Every figure below is from one `make signoff SIGNOFF_FLAGS=--record` run on
a clean checkout of commit 8cbb730, with an empty `build/`
(`runs/release_run_4.rst`, `runs/signoff.csv`): layouts `lane_route_11` and
`top_route_8`, sign-off runs `lane_signoff_6` and `top_signoff_7`, project
checks `checks_release_4`. Timing at SS 0.63 V 100 C with 5% OCV, hold also
at FF. `doc/release_1.1.rst` sets each figure beside release 1.0's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 26 checks passed | `lane_signoff_6` |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks passed, `drc` among them (0 markers beyond the stock rules; the SRAMs are black boxes) | `top_signoff_7` |
| Power on the workload, lane | <= 20.9 mW (1.1 goal) | 17.07 mW (22.74 in 1.0) | `lane_signoff_6` |
| Power on the workload, block | <= 208.0 mW (1.1 goal) | 177.4 mW (222.7 in 1.0); the top's own cells 4.84 mW | `top_signoff_7` |
| core_clk setup / hold, lane | slack >= 0 at 0.941176 ns, SS and FF | +21.4 / +9.2 ps | `lane_signoff_6` |
| core_clk setup / hold, top | slack >= 0 | +80.7 / +14.2 ps | `top_signoff_7` |
| Flat timing across the hierarchy | slack >= 0, both modes, SS and FF | func +56.6 / +38.6 ps at SS, +388.9 / +10.3 ps at FF; shift +547.6 / +38.6 ps at SS, +684.8 / +10.3 ps at FF, with the registers behind the clock gates timed | `checks_release_4` |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | `lane_signoff_6` |
| Latency | <= 104 core cycles | 91 | `lane_signoff_6` |
| Capture, from the top's ports | spread <= 120 ps, setup and hold > 0 | 53.3 ps at SS and 15.0 ps at FF in each of the eight lanes; setup +662.8 / +619.6 ps, hold +314.6 / +437.7 ps | `checks_release_4` |
| adc_fclk insertion from the port | <= 350 ps | 256.2 to 301.5 ps at SS in every lane | `checks_release_4` |
| core_clk skew in a lane | <= 80 ps | 61.2 ps | `lane_signoff_6` |
| core_clk skew across the hierarchy, among lane pins | <= 100 ps, <= 20 ps | 52.8 ps at SS over 96,698 registers; lane pins 1.7 ps | `checks_release_4` |
| core_clk insertion at any register | <= 595 ps | 561.3 ps at SS (flat), the gated survivors included | `checks_release_4` |
| SLVT share | <= 35% of cells at each level | lane 1.79%, top 6.78% | `checks_release_4` |
| Utilization, lane | 58% at start | 58.66% at start, 63.3% routed | `lane_signoff_6` |
| Utilization, top | 54% at start | 17.51% at start, 19.61% routed (cannot be reached in the required floorplan, review R6); the integrated block 53.6% of the die | `checks_release_4` |
| Outline | lane <= 14,433 um2, top <= 141,031 um2 | 14,432.3 and 141,030.8 um2 | `lane_signoff_6`, `top_signoff_7` |
| Static IR drop | <= 3% (1% lane, 2% top) | lane 0.548% fed at the top's 224 via sites a net, top 1.554%; 2.10% together | `lane_signoff_6`, `top_signoff_7` |
| Coverage | >= 90% of lines and branches | lane 100% / 99.3%, top 99.5% / 98.5% | `lane_signoff_6`, `top_signoff_7` |
| Scan shift, four-state run | every chain, no unknown control output | SCAN PASS on the 8 lane chains, the 4 top chains and all 68 chains through the lanes; the four-state run BENCH PASS | `checks_release_4` |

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

- Release 1.1 (power recovery) is commit 8cbb730 (`doc/release_1.1.rst`),
  built from one clean `make signoff SIGNOFF_FLAGS=--record` there
  (`runs/release_run_4.rst`).
  Its one RTL change gives each engine's survivor registers eight clock
  gates, one for each group of eight bits, opened only in the steps where
  that group can hold a kept decision (`runs/rtl_freeze.rst`). The
  lane's clock cells are sized by their loads, and its repairs price the
  power of a trace of lane 0's ports in the workload. The top's scripts
  are those of 1.0. Where the power goes and what each change gave are in
  `runs/power_1_0.rst`.
- Both levels give SIGNOFF PASS (`lane_signoff_6`: 26 checks passed;
  `top_signoff_7`: 28 checks passed). Every 1.0 target holds.
- `make release` passes at both levels on these layouts (lane 27 checks,
  top 29, `record` included).
- Every project check of the run passes but the top's utilization: the
  floorplan checks of both levels, capture from the top's ports, clocks,
  flat timing in both modes, the Vt mix, the four-state run and the scan
  shift runs of every chain. The open utilization item makes `make signoff`
  end with exit status 2.
- The one open item in `signoff/pending` is the top's utilization (review
  R6). A clock gate on each histogram SRAM's clock would lower the SRAMs'
  Liberty power, which the specification's 1.5 mW an SRAM replaces, so it
  is left as a possible later change (`runs/power_1_0.rst`).
- The survivor gates are checked by `make gating`, which counts every
  gate's pulses in each block against the step schedule, and by 13 mutants
  of their enables, all killed (`doc/verification.rst`). The sign-off
  command's mutant draw leaves two new survivors in the lane, each a group
  gate opened at every step, which changes no output.
- Every decision of a lane stays right up to an ADC period 2.11% short of
  nominal (9.915 decisions per cycle, 2.2% over the line rate, against the
  plan's 10.11), set by the FIFO's whole-entry delivery. `sts_overrun`
  rises before any wrong block (`doc/plan.rst`, `make capacity`, rerun on
  the 1.1 RTL with the same result).
- `make handoff` on the 1.1 layouts (at commit 6beda62): both GDS equal
  sign-off's, the lane's views agree with flat timing at every pin (4 of
  4), and all 12 hand-off SDC checks pass. The top's shift SDC is checked
  with both lane views: with the shift view every endpoint is timed and met
  (worst hold 0.95 ps at a lane scan pin at FF, where the view is 5.4 ps
  pessimistic and flat timing gives +10.3 ps), and with the func view,
  which the top's sign-off uses in every mode and which leaves the lanes'
  scan and ADC pins untimed in shift, it gives sign-off's slack. For those
  pins the project's flat timing check and this check stand in for the
  sign-off command, which takes one view of a block for every mode
  (`runs/handoff.rst`).
- The sign-off DRC and two more draws (`--seed 1` and `2`) pass on the 1.1
  layouts; together they cover 53.6% of the lane's windows and 40.9% of the
  top's (`runs/drc_draws.rst`).
- Release 1.0 is commit 15ca814 (`doc/release_1.0.rst`): both levels gave
  SIGNOFF PASS, also with the release bars, and the top's utilization was
  its one open item. The layout-only attempt at 1.1 (commit 162642e,
  `runs/release_run_3.rst`) ended at 21.64 mW a lane and 213.8 mW, open on
  both power goals. No tag is kept.
- CI (`.ci/run`, `make ci`) took 7 min 55 s on a clean clone at commit
  d70859b, 7 min 12 s at a26a229 beside a sign-off run, 4 min 58 s at
  aaaaa0d and 3 min 57 s at 8651cc9, the survivor gate check and its
  mutants included.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
