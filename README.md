# Hasselt-MLSE

An eight-lane maximum-likelihood sequence equalizer for a 8 x 10.3125 Gb/s
direct-detect optical receiver, in ASAP7. Each lane takes a forwarded-clock
DDR bus of 4-bit ADC samples, cuts it into 72-symbol blocks, equalizes them
in 13 four-state Viterbi engines whose branch metrics come from per-pattern
level histograms, and delivers 64-bit decision words to the framer at a
1.0625 GHz core clock. The lane `mlse_lane` is hardened once and placed eight
times in the top level `mlse_top`, which holds the eight histogram SRAMs, the
metric generator and an AXI4-Lite register block.

![The routed top level](doc/pictures/mlse_top_routed.png)

The design is **not signed off**. See "Status" below.

## Targets and results

Figures name the run that made them (`runs/runs.csv`, `runs/*.rst`). Timing
at SS 0.63 V 100 C with 5% OCV, hold also at FF. "Estimate" marks a figure
from a placed layout, a pre-tree lane view or the SRAM's typical-only view.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | not met: lane FAIL on 14 checks, top not yet complete | `lane_signoff_1` |
| core_clk setup, lane | slack >= 0 at 0.941176 ns | +24.6 ps (sign-off, routed) | `lane_signoff_1` |
| Hold, lane | slack >= 0, SS and FF | +9.7 ps (sign-off, routed) | `lane_signoff_1` |
| core_clk setup / hold, top | slack >= 0 | +63.3 / +15.1 ps (router's timer, lane view before its tree: estimate) | `top-final` |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | testbench `workload` |
| Latency | <= 104 core cycles | 91 | testbench `workload` |
| Capture spread, lane | <= 120 ps, setup and hold > 0 | 41.2 ps SS, 15.4 ps FF (lane alone; eight placed lanes not yet measured) | `lane_route` |
| adc_fclk insertion | <= 350 ps | 227.2 to 265.2 ps inside the lane at SS; the top's share not yet measured | `lane_route` |
| core_clk skew in a lane | <= 80 ps | 22.1 ps | `lane_route` |
| core_clk skew across the hierarchy | <= 100 ps | 42.1 ps among the top's registers, 3.9 ps among lane pins; flat figure not measured | `top-final` |
| core_clk insertion at any register | <= 595 ps | about 617 ps (lane pin 337 ps plus 280.4 ps inside the lane: estimate, over the limit) | `top-final`, `lane_route` |
| Framer outputs | 400 ps from the mean clock at the output registers | constrained; not yet signed off | |
| AXI4-Lite | 940 ps in and out, against `cfg_clk_out` | constrained; not yet signed off | |
| SLVT share | <= 35% of cells at each level | lane 0.01%, top 5.42% (placed) | `make checks` on placed data |
| Utilization, lane | 58% at start | 58.02% at start, 62.5% routed | `lane_signoff_1` |
| Utilization, top | 54% at start | 18.62% at start (cannot be reached in the required floorplan, review R6) | `make checks` on placed data |
| Channels between lanes | <= 10 um | 5.184 um | `top-place-4` |
| Static IR drop | <= 3% (1% lane, 2% top) | not measured (the lane run stopped before power); top estimate 0.64% | `top-place-4` |
| Cells | about 252,000 | 40,325 per lane and 9,068 in the top: about 332,000 synthesized | `runs/num_engines.rst` |

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model cases and tests, the testbench and its mutants at both levels through the sign-off command, the lane through global placement with its floorplan check, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make synth` | Synthesis of both levels |
| `make place-lane`, `make place-top` | Floorplan and placement |
| `make layout-lane`, `make layout-top` | Layout to GDS |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make scan-shift-lane`, `make scan-shift-top` | Scan shift simulation through every chain of the routed netlists |
| `make checks-lane`, `make checks-top` | The project's own checks of targets that the sign-off command does not measure |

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

- Closed: specification (`doc/`), reference model, RTL of both levels,
  self-checking testbench (nine runs pass at both levels), constraints by
  level and mode, synthesis, floorplans, placement, clock trees, routing and
  GDS of both levels, and CI through the lane's global placement with
  equivalence and early sign-off. A trial of CI on a clean clone took
  21 minutes on a loaded machine.
- Open, with figures in `signoff/pending`: the first whole sign-off run of
  the lane failed on a netlist name clash in the ADC clock fishbone (fixed in
  the script, layout not yet redone) and on the scan-port budgets (fixed in
  the constraints, not yet re-run); the top has not had a clean whole run;
  core_clk insertion is estimated over 595 ps; the top's utilization cannot
  reach 54% (R6); IR drop, flat timing on routed data and the eight-lane capture report are
  not yet run on the routed design. The scan shift simulation passes every
  chain of both routed levels (8 lane chains, 68 top chains through the
  eight lanes), with no timing.
- Mutants pass their bars at both levels (top 29 of 30 and 19 of 20, lane
  30 of 30 and 19 of 20). The three survivors are ones that no input
  reaches; `doc/verification.rst` gives the reason for each.
- RTL freeze is not yet declared.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
