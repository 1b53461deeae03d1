# Hasselt-MLSE

An eight-lane maximum-likelihood sequence equalizer for a 8 x 10.3125 Gb/s
direct-detect optical receiver, in ASAP7. Each lane takes a forwarded-clock
DDR bus of 4-bit ADC samples, cuts it into 72-symbol blocks, equalizes them
in 13 four-state Viterbi engines whose branch metrics come from per-pattern
level histograms, and delivers 64-bit decision words to the framer at a
1.0625 GHz core clock. The lane `mlse_lane` is hardened once and placed eight
times in the top level `mlse_top`, which holds the eight histogram SRAMs, the
metric generator and an AXI4-Lite register block.

![The routed top level (top_route_3)](doc/pictures/mlse_top_routed.png)

![The routed lane (lane_rebuild)](doc/pictures/mlse_lane_routed.png)

The lane is signed off; the top is not, on one DRC rule at the SRAM pins.
See "Status" below.

## Targets and results

Figures name the run that made them (`runs/runs.csv`, `runs/*.rst`,
`runs/signoff.csv`). Timing at SS 0.63 V 100 C with 5% OCV, hold also at FF.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 27 checks | `lane_signoff_2` |
| Sign-off, top | SIGNOFF PASS | FAIL on one DRC rule (418 M4.S.2 markers at the SRAM pins, listed open); 28 checks pass, `levels` among them | `top_signoff_3` |
| core_clk setup, lane | slack >= 0 at 0.941176 ns | +9.4 ps | `lane_signoff_2` |
| Hold, lane | slack >= 0, SS and FF | +9.7 ps | `lane_signoff_2` |
| core_clk setup / hold, top | slack >= 0 | +22.8 / +15.1 ps | `top_signoff_3` |
| Flat timing across the hierarchy | slack >= 0, both modes, SS and FF | func +9.6 / +34.0 ps at SS, +397.5 / +10.2 ps at FF; shift +517.2 / +34.8 ps at SS, +645.6 / +10.4 ps at FF | `checks_routed` |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | `lane_signoff_2` |
| Latency | <= 104 core cycles | 91 | `lane_signoff_2` |
| Capture spread | <= 120 ps, setup and hold > 0 | 54.2 ps at SS and 14.2 ps at FF in each of the eight lanes, from the lane pins | `checks_routed` |
| adc_fclk insertion | <= 350 ps | 251.0 to 297.8 ps from the top's port at SS | `checks_routed` |
| core_clk skew in a lane | <= 80 ps | 22.1 ps | `checks_routed` |
| core_clk skew across the hierarchy, among lane pins | <= 100 ps, <= 20 ps | 47.6 ps at SS over 95,482 registers; lane pins 2.8 ps | `checks_routed` |
| core_clk insertion at any register | <= 595 ps | 503.6 ps at SS (flat) | `checks_routed` |
| Framer outputs | 400 ps from the mean clock at the output registers | met in sign-off's slack check at both corners | `top_signoff_3` |
| AXI4-Lite | 940 ps in and out, against `cfg_clk_out` | met in sign-off's slack check | `top_signoff_3` |
| SLVT share | <= 35% of cells at each level | lane 1.48%, top 5.74% (routed) | `checks_routed` |
| Utilization, lane | 58% at start | 58.11% at start, 62.3% routed | `lane_signoff_2` |
| Utilization, top | 54% at start | 17.56% at start, 19.45% routed (cannot be reached in the required floorplan, review R6) | `checks_routed` |
| Channels between lanes | <= 10 um | 5.184 um | `top_route_2` |
| Static IR drop | <= 3% (1% lane, 2% top) | lane 0.74%, top 1.56% | `lane_signoff_2`, `top_signoff_3` |
| Coverage | >= 90% of lines and branches | lane 100% / 99.3%, top 99.5% / 98.5% | `lane_signoff_2`, `top_signoff_2` |
| Cells | about 252,000 | 331,563 at all levels (40,315 per lane and 9,052 in the top, synthesized) | `top_signoff_2` |

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model cases and tests, the testbench and its mutants at both levels through the sign-off command, the lane through global placement with its floorplan check, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make synth` | Synthesis of both levels |
| `make place-lane`, `make place-top` | Floorplan and placement |
| `make layout-lane`, `make layout-top` | Layout to GDS |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make scan-shift-lane`, `make scan-shift-top` | Scan shift simulation through every chain of the routed netlists |
| `make checks-lane`, `make checks-top` | The project's own checks of targets that the sign-off command does not measure (`CHECK_STAGE=routed` on the routed design) |
| `make framer-arrival-top` | The core_clk arrival at the framer output registers of the routed top |
| `make signoff` | Every level from the checkout to GDS, the sign-off command on the lane and then the top, the project's own checks, the four-state run and the scan shift runs |

The flow needs the machine's EDA installation: the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD,
KLayout, Verilator, Python 3.11 with pytest, and the team's synthesis,
layout, simulation and equivalence tools, whose versions and roles are in
`tools/README.rst`. The sign-off command `signoff` is the project's sign-off
and is needed too. `build/` holds every result and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking and budgets), `interface.rst` (ports and registers), `verification.rst`, `design_review.rst` |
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

- The lane is signed off: SIGNOFF PASS on all 27 checks that apply
  (`lane_signoff_2`), with its figures in `runs/signoff.csv`.
- The top passes 28 checks, `levels` among them, and fails one DRC rule
  (`top_signoff_3`): 418 M4.S.2 markers where top wires land on SRAM pins
  that the kit's SRAM LEF puts 24 nm from the end of its own supply rails.
  The item stands in `signoff/pending` with that cause. The top is
  therefore not signed off.
- The project's own checks ran on the routed design (`runs/checks_routed.rst`):
  every one passes at both levels, but for the top's utilization.
- The top's utilization cannot reach 54% in the required floorplan (review
  R6, `doc/plan.rst`); it stands as an open item.
- The scan shift simulation passes every chain of both routed levels, with
  no timing; the four-state run finds no control output unknown after
  reset.
- RTL freeze is declared at commit 4e7f389 (`runs/rtl_freeze.rst`). From
  here on an RTL change needs a reason from a report, a review or a failing
  test, named in its commit.
- Coverage and mutants run in CI at both levels. The three surviving
  mutants are ones that no input reaches; `doc/verification.rst` gives the
  reason for each.
- CI (`.ci/run`, `make ci`) took 14 minutes on a clean clone.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
