Clean make signoff of release 1.3
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c6055b4 with an empty ``build/``, from 02:25 to 03:21 UTC. It rebuilt the
lane of release 1.1 from synthesis (``lane_route_11``) and applied the ECO
of 1.2 to it (``lane_eco_2``), synthesized the top from the release sources
(``eco/rtl_1_3.patch`` applied) and laid it out around the ECO'd lane
(``top_route_9``), and ran the sign-off command with ``--record`` on
``signoff/mlse_lane_eco.toml`` (``lane_signoff_9``) and
``signoff/mlse_top.toml`` (``top_signoff_10``), and the project's checks on
that hierarchy (``checks_release_6``). Both levels give SIGNOFF PASS. The
run ended with status 2 because the summary of the project checks counts
the top's utilization as open, as in every release.

The rebuilt lane's DEF equals that of ``lane_route_11`` (md5 5d198c4a) and
the ECO'd lane's that of ``lane_eco_2`` (md5 08aec53e), and the top's DEF equals the one that the project's build folder
made from the same commit before the run (md5 46d4f3a9), since every stage
runs at a fixed thread count.

Top layout before the run
-------------------------

The first layout of the new top, from the scripts of 1.1, passed every
sign-off check but ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 14 pins over; worst rebuffer2431/A 0.3588 ns (at most 0.32), rebuffer2430/A 0.3559 ns (at most 0.32)

All 14 pins lay on the buffer trees of ``scan_en`` and ``scan_mode``
(``rebuffer2547``, an INVx1, drove 128 um of wire to four loads). Both
modes hold these ports by case analysis, so only the placement stage, which
lifts the case for ``scan_en`` alone, ever buffered them, and then on
placement estimates. The flow's own slew report is taken under the same
case analysis and showed nothing. The extracted capacitance of that net was
18.3 fF in the flow and 19.0 fF in sign-off, so extraction was not the
cause. Two trial runs settled the fix in ``flow/top/route.tcl``: lifting
the case for ``scan_en`` alone left 5 pins over (335 ps, on the
``scan_mode`` tree), and lifting it for both ports with a 15% slew margin
for one repair on the global routes left none. That repair inserted 11
buffers in 11 nets.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins over 320 ps at SS
     - Worst slew
     - Setup / hold (sign-off)
   * - Scripts of 1.1
     - 14
     - 358.8 ps
     - +97.8 / +14.3 ps
   * - ``scan_en`` repaired on global routes
     - 5
     - 335.1 ps
     - not recorded
   * - ``scan_en`` and ``scan_mode`` repaired (``top_route_9``)
     - 0
     - under 320 ps
     - +95.3 / +14.2 ps

Lane
----

::

   SIGNOFF PASS mlse_lane_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed
   PASS  goals        8 of 8 items passed
   figures: ... power_mw=17.075 setup_slack_ns=0.020247 hold_slack_ns=0.009186 ...

Every figure is that of ``lane_signoff_8`` in release 1.2: setup +20.2 ps,
hold +9.2 ps, 17.08 mW, IR drop 0.548%, frozen 11 of 11, cells 0/0/0/0,
17 nets rerouted. Coverage 100% of lines and 99.4% of branches, mutants 29
of 30 and 18 of 20 with the survivors 27, 92 and 93 of 1.1. The bench now
holds the two pairs of the 1.3 runs and passes 17 of 17 items.

Top
---

::

   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed
           mlse_lane: .../signoff/mlse_lane_eco/report.json says PASS
   PASS  goals        4 of 4 items passed
           power_mw: 177.44 (at most 208)
   figures: ... synth_cells=9105 cell_area_um2=1849.7 wire_length_um=2.0201e+05 power_mw=177.44 setup_slack_ns=0.095285 hold_slack_ns=0.014232 ...

- Setup +95.3 ps at SS, from ``u_axi_regs.floor_count[2]`` to
  ``u_metric_gen.count_small``. Hold +14.2 ps at FF, into an SRAM's write
  data. Output hold at FF +15.8 ps, on ``axi_awready`` from
  ``u_clocking.u_cfg_reset.stage4``, the path that the new port gating
  adds.
- IR drop 1.552% (VDD) and 1.434% (VSS), 177.44 mW on the workload.
- DRC: no marker beyond the stock rules on 292 of 1,460 windows. LVS
  passes.
- Coverage 99.5% of lines and 98.5% of branches of the release sources.
  Mutants 29 of 30 and 19 of 20, with the survivors 16 and 100 of 1.1.
- ``crossings`` passes with the new reason of the reset waiver: the
  ``cfg_rst_n`` port now clears only the first two stages of its
  synchronizer.

Project checks
--------------

Every project check passes but the top's utilization (``make -k -j 2
checks`` with ``CHECKS_DIR=build/eco/checks`` and the ECO'd lane's folders,
then ``xcheck``, the scan shift runs, ``xcheck-eco``, ``hold-monitor``,
``eco-masks`` and ``bench-1.3``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, lane and top (routed)
     - PASS, 24 of 24 and 12 of 12
   * - Vt mix
     - PASS, SLVT 1.79% of 46,925 lane cells and 11.20% of 14,355 top cells
   * - Flat timing, func, SS and FF
     - setup +56.6 / +384.1 ps, hold +36.4 / +10.3 ps
   * - Flat timing, shift, SS and FF
     - setup +574.9 / +693.4 ps, hold +36.4 / +10.3 ps
   * - Capture from the top's ports, every lane
     - spread 53.3 ps (SS) and 15.0 ps (FF), setup +662.8 / +619.6 ps,
       hold +314.6 / +437.7 ps
   * - Clocks, SS
     - core_clk 509.3 to 565.4 ps over 96,696 registers (skew 56.0 ps),
       lane pins 3.9 ps apart, adc_fclk 256.2 to 301.5 ps in every lane
   * - Scan shift
     - SCAN PASS on the 8 lane chains, the 4 top chains and the 68 chains of
       the whole
   * - Four-state runs
     - ``xcheck`` BENCH PASS; ``xcheck-eco`` PASS in 8 of 8 lanes
   * - Output hold
     - ``hold-monitor`` PASS, 3 of 3 of its mutants killed, and the
       reference on the 1.1 RTL fails as it must
   * - Runs of 1.3
     - ``bench-1.3``: 4 of 4 pass on the release sources
   * - Lane masks
     - V1, M2, V2, M3, V3 and M4 changed by the ECO, as in 1.2
   * - Utilization, top
     - OPEN: 17.57% at the start, 19.76% routed, against 54%; the
       integrated block 53.66% of the die (review R6)

Against release 1.2
-------------------

The top changed, and the figures that moved are these. Everything of the
lane is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``release_run_5``)
     - 1.3 (``release_run_6``)
   * - Top cells after synthesis / routed
     - 8,846 / 13,927
     - 9,105 / 14,355
   * - Top cell area
     - 1,810.2 um2
     - 1,849.7 um2
   * - SLVT share, top
     - 6.78%
     - 11.20%
   * - Top setup / hold (sign-off)
     - +80.7 / +14.2 ps
     - +95.3 / +14.2 ps
   * - Flat timing func, setup SS / hold FF
     - +56.6 / +10.3 ps
     - +56.6 / +10.3 ps
   * - core_clk skew across the hierarchy, among lane pins
     - 52.8 ps, 1.7 ps
     - 56.0 ps, 3.9 ps
   * - Power, block
     - 177.42 mW
     - 177.44 mW
   * - IR drop, top
     - 1.554%
     - 1.552%
   * - Utilization, top at start / routed
     - 17.51% / 19.61%
     - 17.57% / 19.76%

The 259 more cells after synthesis were not traced to their source. The
RTL change adds a 32-bit all-ones detect on the epoch count, two terms in
each ready register and removes two flip-flops, which accounts for a few
dozen cells. The rest follows from a new synthesis and placement, as does
the higher SLVT share, which the router's timing repair chose.

Release bars
------------

``make release`` ran on a clean clone held at 80eb707, the commit that adds
this run's figures to ``runs/signoff.csv``, with the run's build folder,
from 03:25 to 04:22 UTC. Exit status 0, and the clone's work tree was
unchanged at the end:

::

   SIGNOFF PASS mlse_lane_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 80eb707 in
1,107 s, beside the release run.

Not done in this run
--------------------

- The top's frozen check: a new layout of the top keeps no database of an
  earlier release, so ``signoff/mlse_top.toml`` has no ``[frozen]`` table.
  Its floorplan comes from the same scripts, and the project's floorplan
  check and ``lane-feeds`` pass against the committed files.
- ``make drc-draws`` was not run. The top's deck ran on the sign-off draw
  alone.
