# Hasselt-MLSE

An eight-lane maximum-likelihood sequence equalizer for a 8 x 10.3125 Gb/s
direct-detect optical receiver, in ASAP7. Each lane takes a forwarded-clock
DDR bus of 4-bit ADC samples, cuts it into 72-symbol blocks, equalizes them
in 13 four-state Viterbi engines whose branch metrics come from per-pattern
level histograms, and delivers 64-bit decision words to the framer at a
1.0625 GHz core clock. The lane `mlse_lane` is hardened once and placed eight
times in the top level `mlse_top`, which holds the eight histogram SRAMs, the
metric generator and an AXI4-Lite register block.

![The routed top level (top_route_6, make signoff at 15ca814)](doc/pictures/mlse_top_routed.png)

![The routed lane (lane_route_9)](doc/pictures/mlse_lane_routed.png)
![The lane's placed cells coloured by unit (lane_route_9)](doc/pictures/mlse_lane_units.png)

**The design is not signed off.** Sign-off needs SIGNOFF PASS at every
level and a pass of every project check in the same `make signoff` run. Both
levels pass the sign-off command, but the top's utilization check does not:
the required floorplan (eight lanes in a row on the south edge, the strip of
SRAMs and shared logic on the north edge) leaves the top's own cells at
17.56% of its core at the start against the specification's 54% (review R6),
and the item stays open in `signoff/pending`.

Release 1.0 is commit 15ca814; releases are named by their commit, and the
repository carries no tags. In one `make signoff` from a clean checkout of
that commit both levels give SIGNOFF PASS, again with the release bars, and
every project check passes but the top's utilization. The hand-off views
(`make handoff`) pass their checks on the release layouts; see "Status"
below.

## Targets and results

Every figure below is from one `make signoff SIGNOFF_FLAGS=--record` run on
a clean checkout of commit 15ca814, with an empty `build/`, unless the Run
column says otherwise: layouts `lane_route_9` and `top_route_6`, sign-off
runs `lane_signoff_4` and `top_signoff_5`, project checks `checks_release_2`
(`runs/release_run_2.rst`, `runs/signoff.csv`). Timing at SS 0.63 V 100 C with
5% OCV, hold also at FF.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 27 checks | `lane_signoff_4` |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks, `levels` and `drc` among them (0 markers beyond the stock rules; the SRAMs are black boxes) | `top_signoff_5` |
| core_clk setup, lane | slack >= 0 at 0.941176 ns | +15.3 ps | `lane_signoff_4` |
| Hold, lane | slack >= 0, SS and FF | +8.2 ps (FF) | `lane_signoff_4` |
| core_clk setup / hold, top | slack >= 0 | +27.9 / +11.9 ps | `top_signoff_5` |
| Flat timing across the hierarchy | slack >= 0, both modes, SS and FF | func +26.9 / +28.7 ps at SS, +379.4 / +10.3 ps at FF; shift +498.0 / +28.7 ps at SS, +650.5 / +10.3 ps at FF, with the registers behind the clock gates timed | `checks_gates_1` on the same layouts |
| Throughput | >= 9,650 decisions per 1,000 cycles | 9,705 | `lane_signoff_4` |
| Latency | <= 104 core cycles | 91 | `lane_signoff_4` |
| Capture, from the top's ports | spread <= 120 ps, setup and hold > 0 | 55.7 ps at SS and 16.0 ps at FF in each of the eight lanes; setup +658.4 / +615.9 ps, hold +318.0 / +440.8 ps | `checks_release_2` |
| adc_fclk insertion from the port | <= 350 ps | 249.9 to 297.7 ps at SS in every lane | `checks_release_2` |
| core_clk skew in a lane | <= 80 ps | 46.6 ps | `lane_signoff_4` |
| core_clk skew across the hierarchy, among lane pins | <= 100 ps, <= 20 ps | 58.9 ps at SS over 96,074 registers; lane pins 2.9 ps | `checks_release_2` |
| core_clk insertion at any register | <= 595 ps | 532.0 ps at SS (flat) | `checks_release_2` |
| SLVT share | <= 35% of cells at each level | lane 1.49%, top 9.61% | `checks_release_2` |
| Utilization, lane | 58% at start | 58.11% at start, 62.9% routed | `lane_signoff_4` |
| Utilization, top | 54% at start | 17.56% at start, 19.70% routed (cannot be reached in the required floorplan, review R6) | `checks_release_2` |
| Outline | lane <= 14,433 um2, top <= 141,031 um2 | 14,432.3 and 141,030.8 um2 | `lane_signoff_4`, `top_signoff_5` |
| Static IR drop | <= 3% (1% lane, 2% top) | lane 0.836% fed at the top's 224 via sites a net, top 1.557%; 2.39% together | `lane_signoff_4`, `top_signoff_5` |
| Power on the workload | | lane 22.74 mW, top 222.7 mW with the eight lanes and SRAMs | `lane_signoff_4`, `top_signoff_5` |
| Coverage | >= 90% of lines and branches | lane 100% / 99.3%, top 99.5% / 98.5% | `lane_signoff_4`, `top_signoff_5` |
| DRC windows | the sign-off's sample and two more draws | every draw passes; lane: 84 of 153 windows (54.9%) in 3 draws; top: 595 of 1,460 windows (40.8%) in 3 draws | `drc_draws` |
| Spare cells | about 0.5% of the cell area | lane 36 groups (45.1 um2), top 8 groups (10.0 um2) | `lane_route_9`, `top_route_6` |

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
| `make signoff` | Every level from the checkout to GDS, the sign-off command on each level (the lane's beside the top's layout), the project's own checks, the four-state run and the scan shift runs; `SIGNOFF_FLAGS=--record` records the figures |
| `make capture-report` | ADC capture of every placed lane, timed from the top's ports at SS and FF (`capture-report-fault` is its failing case) |
| `make lane-feeds` | The lane's IR feed sites from the routed top, held to `signoff/mlse_lane.feeds.toml` |
| `make drc-draws` | Two more DRC samples of each level (`--seed 1` and `2`) |
| `make handoff` | The hand-off views in `build/handoff`, the check of the standing-alone SDC against sign-off, and the manifest, which carries the summary of `make model-check-lane` (run that first) |
| `make model-check-lane` | The lane's Liberty view against flat timing at every lane pin |
| `make release` | The sign-off command with the release bars on both levels |
| `make picture-units-lane` | The lane's placed cells coloured by unit |

The flow needs the machine's EDA installation: the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD,
KLayout, Verilator, Python 3.11 with pytest, and the team's synthesis,
layout, simulation and equivalence tools, whose versions and roles are in
`tools/README.rst`. The sign-off command `signoff` is the project's sign-off
and is needed too. `build/` holds every result and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking and budgets), `interface.rst` (ports and registers), `integration.rst` (notes for chip integration), `verification.rst`, `design_review.rst`, `release_1.0.rst` |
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

- Both levels pass the sign-off command in the clean run
  (`runs/release_run_2.rst`): the lane on 27 checks (`lane_signoff_4`), the
  top on 29 (`top_signoff_5`), with `--record` into `runs/signoff.csv`. The
  top's DRC passes since the SRAMs are written into the GDS as empty cells,
  which sign-off takes as black boxes drawn from their LEF pins.
- Every project check of that run passes but the top's utilization: the
  floorplan checks of both levels (the top's channels hold the 14 H-tree
  buffers and no other cell), capture from the top's ports, clocks, flat
  timing in both modes, the Vt mix, the four-state run and the scan shift
  runs of every chain. The open utilization item makes `make signoff` end
  with exit status 2.
- The top's setup slack fell from +58.2 ps (`top_signoff_4`) to +27.9 ps,
  because the table-port broadcast buffers that stood in the channels now
  stand in the strip above them (`runs/release_run_2.rst`).
- The lane's IR drop is now fed only at the 224 sites a net where the top's
  M7 straps drop onto it (`signoff/mlse_lane.feeds.toml`, generated from the
  routed top by `scripts/lane_feeds.py`), and `make signoff` fails if the
  file no longer matches the top.
- Both levels carry spare cell groups for metal-only fixes (`doc/plan.rst`,
  `runs/spare_cells.rst`). The lane's table port registers take a later
  clock, which the spares' placement had made necessary.
- The top's setup loss between `top_route_2` and `top_route_3` is explained
  in `runs/top_margin.rst` and fixed by a 40 ps repair margin on global
  routes.
- Open item, in `signoff/pending` with its figure: the top's utilization
  (17.56% at start against 54%, review R6).
- The sign-off DRC and two more draws (`--seed 1` and `2`) pass at both
  levels; together they cover 54.9% of the lane's windows and 40.8% of the
  top's (`runs/drc_draws.rst`).
- `make handoff` builds the hand-off views of the release layouts into
  `build/handoff`, with a manifest. The standing-alone SDC of both levels
  and both modes gives sign-off's worst setup and hold at SS, TT and FF
  within 1 ps, with no open endpoint (`runs/handoff.rst`). The lane's views
  of both modes agree with flat timing at every lane pin within 5 ps or are
  pessimistic, at SS and FF (`make model-check-lane`,
  `runs/lane_model_check.rst`). Both checks, and the project's flat timing,
  read copies of the kit's sequential Liberty in which the clock gates'
  arcs have no `when` condition: with the kit's files OpenSTA 3.1.0 leaves
  every register behind a gate untimed in shift (`runs/checks_gates_1.rst`).
  These scripts changed after release 1.0; its layouts and sign-off inputs
  did not (`doc/release_1.0.rst`, "After the release").
- Release 1.0 is commit 15ca814 (no tag is kept): after the run, `make
  release` (the sign-off command with `--release`) passes at both levels, the
  lane on 28 checks and the top on 30, the recorded figures included
  (`runs/release_run_2.rst`, `doc/release_1.0.rst`).
- RTL freeze is declared at commit 4e7f389 (`runs/rtl_freeze.rst`).
- CI (`.ci/run`, `make ci`) took 11 minutes on a clean clone at commit 08f0bc5.
- Sign-off is the machine's `signoff` command; only SIGNOFF PASS at every
  level counts as signed off.
