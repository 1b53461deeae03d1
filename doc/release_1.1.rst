Release 1.1 of the MLSE equalizer
=================================

Release 1.1 is the power recovery of release 1.0. It takes 17.07 mW a
lane and 177.4 mW for the block on the workload, against goals of 20.9 and
208.0 mW (8% below 1.0's 22.74 and 222.7 mW), and keeps every 1.0 target.
It is built from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 8cbb730 with an empty ``build/`` (``release_run_4``):
the lane as ``lane_route_11``, the top as ``top_route_8``, the sign-off
runs ``lane_signoff_6`` and ``top_signoff_7`` and the project checks
``checks_release_4``. Both levels give SIGNOFF PASS. The top's utilization
stays open as in 1.0 (review R6).

What changed
------------

One change to the RTL and three to the lane's layout scripts. The RTL
change is in ``rtl/lane/lane_engine.sv`` alone, for power alone
(``runs/rtl_freeze.rst``):

- Each engine's survivor registers take their clock through eight gates,
  one for each group of eight bits, and group g runs only in steps 8g+10
  to 71 of a block. Before that step a bit's content is overwritten
  unread, so ports, function and the testbench's results are unchanged.
  The arithmetic and the measured saving are in ``runs/power_1_0.rst``
  ("The survivors' clocks", "Survivor gates, measured").

The layout changes come from the layout-only attempt (``release_run_3``)
and were each judged on the workload before they were taken:

- The lane's clock tree builder sizes each cell by its load, from BUFx4 to
  BUFx12, with roots from BUFx4 to BUFx16f. Release 1.0 gave it BUFx12
  alone and a BUFx16f at every root.
- From the tree on, the repairs price the power of a trace of lane 0's
  ports in the workload, taken on the RTL by the simulator, at 1% of area
  for 1% of power.
- At global route, cells on paths with more than 10 ps of setup slack are
  made smaller.

The top's scripts did not change. Its layout follows the new lane views.

Before and after
----------------

Release 1.0 is ``release_run_2`` (commit 15ca814, ``lane_signoff_4``,
``top_signoff_5``, ``checks_release_2``), release 1.1 is
``release_run_4``. Timing at SS 0.63 V 100 C with 5% OCV, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Requirement
     - 1.0
     - 1.1
   * - Sign-off verdict, lane
     - SIGNOFF PASS
     - PASS, 27 checks
     - PASS, 26 checks (lock not applicable in the clone)
   * - Sign-off verdict, top
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 28 checks (lock not applicable in the clone)
   * - Power, lane
     - <= 20.9 mW in 1.1
     - 22.74 mW
     - 17.07 mW (-24.9%)
   * - Power, block
     - <= 208.0 mW in 1.1
     - 222.7 mW
     - 177.4 mW (-20.3%)
   * - Layout-only attempt at 1.1 (``release_run_3``, commit 162642e:
       ``lane_signoff_5``, ``top_signoff_6``)
     - both power goals
     - 
     - 21.64 / 213.8 mW, OPEN on both goals, every other 1.0 target kept
   * - Power of the top's own cells
     - no rise
     - 4.85 mW
     - 4.84 mW
   * - core_clk setup / hold, lane
     - >= 0
     - +15.3 / +8.2 ps
     - +21.4 / +9.2 ps
   * - core_clk setup / hold, top
     - >= 0
     - +27.9 / +11.9 ps
     - +80.7 / +14.2 ps
   * - Flat timing, func, setup / hold at SS, hold at FF
     - >= 0
     - +26.9 / +28.7 / +10.3 ps
     - +56.6 / +38.6 / +10.3 ps
   * - Flat timing, shift, setup / hold at SS, hold at FF
     - >= 0
     - +498.0 / +28.7 / +10.3 ps
     - +547.6 / +38.6 / +10.3 ps
   * - Capture, every lane from the top's ports, SS / FF
     - spread <= 120 ps, setup and hold > 0
     - spread 55.7 / 16.0 ps, setup +658.4 / +615.9, hold +318.0 /
       +440.8 ps
     - spread 53.3 / 15.0 ps, setup +662.8 / +619.6, hold +314.6 /
       +437.7 ps
   * - adc_fclk insertion from the port, SS
     - <= 350 ps
     - 249.9 to 297.7 ps
     - 256.2 to 301.5 ps
   * - core_clk skew in a lane (sign-off)
     - <= 80 ps
     - 46.6 ps
     - 61.2 ps
   * - core_clk skew across the hierarchy, among lane pins, SS
     - <= 100 ps, <= 20 ps
     - 58.9 ps, 2.9 ps
     - 52.8 ps, 1.7 ps
   * - core_clk insertion at any register, SS, the gated survivors
       included
     - <= 595 ps
     - 532.0 ps
     - 561.3 ps
   * - Clock slew at the lane's registers, most at SS
     - sign-off's electrical limits
     - 46.9 ps (flow extraction), electrical passed
     - 58.1 ps (flow extraction); 42.2 ps at TT in sign-off against
       60 ps; electrical passed
   * - Static IR drop, lane + top
     - <= 3% (1% + 2%)
     - 0.836% + 1.557% = 2.39%
     - 0.548% + 1.554% = 2.10%
   * - SLVT share, lane / top
     - <= 35%
     - 1.49% / 9.61%
     - 1.79% / 6.78%
   * - Utilization, lane at start / routed
     - 58% at start
     - 58.11% / 62.9%
     - 58.66% / 63.3%
   * - Utilization, top at start / routed
     - 54% at start
     - 17.56% / 19.70% (open, R6)
     - 17.51% / 19.61% (open, R6); the integrated block 53.63% of the
       die
   * - Outline, lane / top
     - <= 14,433 / 141,031 um2
     - 14,432.3 / 141,030.8 um2
     - unchanged
   * - Throughput, latency (locked testbench)
     - >= 9,650 per 1,000 cycles, <= 104 cycles
     - 9,705, 91
     - 9,705, 91
   * - Coverage, lane / top (lines, branches)
     - >= 90%
     - 100 / 99.3%, 99.5 / 98.5%
     - 100 / 99.3%, 99.5 / 98.5%
   * - Mutants, lane / top (all, control)
     - 26 of 30, 14 of 20
     - 30 / 19, 29 / 19
     - 29 / 18, 29 / 19
   * - Scan shift, every chain
     - SCAN PASS
     - 8 + 4 + 68 chains
     - 8 + 4 + 68 chains, 105,239 flip-flops
   * - Four-state run after reset
     - BENCH PASS
     - PASS
     - PASS
   * - Lane capacity (``make capacity``, lane 6's ADC period short)
     - the line rate
     - right up to 2.11%
     - right up to 2.11%; at 2.12% the first wrong block is 505, as in
       1.0

Lane power by class
-------------------

From the sign-off power runs (``scripts/power/breakdown.py`` on
``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (mW)
     - 1.1 (mW)
     - Change
   * - Scan flip-flops, SDFHx1
     - 10.53
     - 7.80
     - -2.73
   * - Larger flip-flops
     - 1.62
     - 0.58
     - -1.04
   * - Synthesized logic
     - 4.41
     - 3.56
     - -0.85
   * - Clock tree buffers
     - 4.05
     - 2.81
     - -1.24
   * - Repair buffers
     - 1.78
     - 1.86
     - +0.08
   * - Clock gates
     - 0.17
     - 0.26
     - +0.09 (302 gates in place of 211)
   * - Spare cells, port and hold buffers
     - 0.17
     - 0.21
     - +0.04
   * - Whole lane
     - 22.74
     - 17.07
     - -5.67 (-24.9%)

The layout-only attempt gave 1.10 mW of this (21.64 mW), mostly in the
tree. The survivor gates gave the other 4.57 mW: the survivor registers
fell from 7.28 to 3.63 mW, their selects and the tree below the gates with
them.

Lane power by unit
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 (mW)
     - 1.1 (mW)
   * - 13 engines
     - 21.16
     - 15.48
   * - Distributor
     - 0.40
     - 0.43
   * - Capture (adc_fclk)
     - 0.29
     - 0.29
   * - FIFO
     - 0.28
     - 0.28
   * - Reassembly
     - 0.26
     - 0.27
   * - Metric table
     - 0.19
     - 0.20
   * - Spare cells, resets, status, ports
     - 0.16
     - 0.14
   * - Whole lane
     - 22.74
     - 17.07

Block power
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 (mW)
     - 1.1 (mW)
   * - Eight lanes
     - 181.9
     - 136.6
   * - Eight SRAMs, the kit's Liberty power
     - 24.0
     - 24.0
   * - Eight SRAMs at the specification's 1.5 mW, added by sign-off
     - 12.0
     - 12.0
   * - The top's own cells
     - 4.85
     - 4.84
   * - Whole block, as sign-off counts it
     - 222.7
     - 177.4
   * - Whole block with each SRAM at 1.5 mW alone
     - 198.8
     - 153.4

A clock gate on the SRAMs' ``ce_in`` would lower only the Liberty part,
which the specification's 1.5 mW replaces, so it is not part of this
release and stays a possible later change (``runs/power_1_0.rst``, "The
SRAMs' clocks").

Release bars and hand-off
-------------------------

``make release`` ran in the checkout of the release run and passed at both
levels: the lane on 27 checks and the top on 29, ``record`` included
(``runs/release_run_4.rst``).

``make model-check-lane`` and ``make handoff`` ran on the 1.1 layouts in
the same checkout (``runs/handoff.rst``). The lane's Liberty views agree
with flat timing at every lane pin in both modes at SS and FF (4 of 4).
All twelve hand-off SDC checks pass, and both GDS files equal those that
sign-off read. On the way the top's shift check at SS failed by 1.3 ps of
hold, because the SDC writer resolved the port budgets' reference register
on the Verilog netlist and picked another register than sign-off. It now
reads sign-off's database and names the same register.

The DRC draws with seeds 1 and 2 (``make drc-draws``) ran on the 1.1
layouts in the same checkout and pass. With the sign-off draw they cover
82 of the lane's 153 windows (53.6%) and 597 of the top's 1,460 (40.9%)
(``runs/drc_draws.rst``).

Open items
----------

- ``mlse_top.utilization``: 17.51% at the start against 54% (review R6),
  as in 1.0.
