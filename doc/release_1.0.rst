Release 1.0 of the MLSE equalizer (draft)
=========================================

Release 1.0 hands ``mlse_top``, the eight-lane MLSE equalizer in ASAP7, to
chip integration. It is built from one ``make signoff`` run on a clean
checkout, the release run, which rebuilds both levels with their spare
cells and the changed SRAM view in the GDS. This draft is written before that run. The state of
the current runs is given for reference, and the figures of the release
run stand in a marked table to be filled from its reports.

Contents
--------

The release holds the hand-off views listed in ``doc/integration.rst``
(Hand-off views): the top's GDS, DEF, netlists and parasitics, the
constraints of both modes, the lane's abstract, timing views, GDS, netlist
and parasitics, the framer arrival report, the capture report of every
placed lane and the scan chain lists. Each is made by the make target named
there, from the sources of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - ``README.md``
     - The design, a picture of the layout, targets against results, status
   * - ``doc/plan.rst``
     - Specification, floorplan, clocking and the derived budgets
   * - ``doc/interface.rst``
     - Ports, registers and their behaviour, resets
   * - ``doc/integration.rst``
     - Outline, pins, layers, clocks, interfaces, power and scan for the chip
   * - ``doc/verification.rst``
     - Testbench, runs, coverage, mutants and what is not checked
   * - ``doc/design_review.rst``
     - Review findings and the runs that cover them
   * - ``runs/``
     - Run table and a record of each run that decided something
   * - ``signoff/pending``
     - Open items with their figures

Verdicts of the current runs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Verdict
     - Run
   * - Sign-off, ``mlse_lane``
     - SIGNOFF PASS, 27 checks passed
     - ``lane_signoff_2``
   * - Sign-off, ``mlse_top``
     - SIGNOFF FAIL, 28 checks passed, failed on ``drc`` (418 M4.S.2
       markers)
     - ``top_signoff_3``
   * - Project checks, lane
     - every check passed
     - ``checks_routed``
   * - Project checks, top
     - 10 passed, 1 open (utilization)
     - ``checks_routed``
   * - Scan shift simulation
     - 8 lane chains and 68 top chains passed
     - ``checks_routed``
   * - Four-state run after reset
     - no control output unknown
     - ``checks_routed``

With these runs the top is not signed off. The lane is.

Verdicts of the release run
---------------------------

.. note::

   TO BE FILLED FROM THE RELEASE RUN. Every cell below that reads "from
   the release run" is replaced by the line or figure that the named report
   gives. Until then none of them is known, and the current runs above
   stand.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Line or figure
     - Source
     - Release run
   * - Commit of the release run
     - ``git rev-parse HEAD``
     - from the release run
   * - Sign-off verdict, ``mlse_lane``
     - last line of ``signoff run signoff/mlse_lane.toml``
     - from the release run
   * - Sign-off verdict, ``mlse_top``
     - last line of ``signoff run signoff/mlse_top.toml``
     - from the release run
   * - Checks that failed, each level
     - ``FAIL`` lines of both sign-off runs
     - from the release run
   * - Setup and hold slack, lane and top
     - ``build/signoff/NAME/report.json``, figures ``setup_slack_ns`` and
       ``hold_slack_ns``
     - from the release run
   * - Static IR drop, lane and top
     - the same files, figures ``ir_drop_pct`` and ``ir_drop_mv``
     - from the release run
   * - Power on the workload
     - ``build/signoff/mlse_top/report.json``, figure ``power_mw``
     - from the release run
   * - DRC markers judged, windows checked
     - ``drc`` lines of both sign-off runs
     - from the release run
   * - Project checks, lane and top
     - summary lines of ``make checks CHECK_STAGE=routed``
     - from the release run
   * - Capture spread and slacks, SS and FF
     - ``build/checks/top/capture.{slow,fast}.rpt``
     - from the release run
   * - core_clk and adc_fclk insertion and skew, SS and FF
     - ``build/checks/top/clocks.{slow,fast}.rpt``
     - from the release run
   * - Framer output arrival, minimum, maximum and mean, SS and FF
     - ``build/top/final/framer_arrival.rpt``
     - from the release run
   * - Scan shift simulation, lane and top
     - last lines of each ``verdict.txt`` under ``build/scan``
     - from the release run
   * - Four-state run after reset
     - last line of ``make xcheck``
     - from the release run
   * - Utilization of the top, at the start and routed
     - ``build/checks/top/utilization.rpt``
     - from the release run

Every figure of ``doc/integration.rst`` is replaced from the same reports,
and each table there then names the release run.

Open items
----------

These stand in ``signoff/pending`` with the current runs' figures:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Figure and cause
     - Run
   * - ``mlse_top:drc:rule/M4.S.2``
     - 418 markers, each where a top wire lands on an SRAM signal pin. The
       kit's SRAM LEF ends its own M4 supply rail 24 nm short of the pin, so
       no wire on the pin keeps 40 nm from it.
     - ``top_signoff_3``
   * - ``mlse_top.utilization``
     - 17.56% at the start and 19.45% routed, against 54%. The required
       floorplan cannot reach it (``doc/plan.rst``, review R6).
     - ``checks_routed``

The release is signed off only if the release run gives SIGNOFF PASS at
both levels and the project's checks pass. Otherwise this note and the
README say that it is not.

Limits of the release
---------------------

- Paths to and from the SRAMs rest on a typical-only timing view, derated by
  10%, and the SRAM has no layout of its own in the kit. Those figures are
  estimates (``doc/integration.rst``, Estimates).
- DRC covers a sample of windows: 292 of 1,460 at the top
  (``top_signoff_3``) and 36 of 153 in the lane (``lane_signoff_2``).
- The lane's IR drop was fed over all its M6 pins. The plan's sharper case,
  fed only where the top's M7 straps drop onto the lane, was not run.
- Sign-off's power figure counts each SRAM from its Liberty view and again
  at 1.5 mW (219.7 mW, ``top_signoff_3``). Counted at 1.5 mW alone the block
  takes 195.7 mW.
- The testbench checks a lane up to 1.8% above the line rate. At 2.5% a lane
  presented wrong blocks (``doc/verification.rst``).
- Scan is shift only. No capture cycle is timed or simulated, and no ATPG
  pattern comes with the release.
- Three mutants survive, two at the top and one in the lane. The reason for
  each is given in ``doc/verification.rst``.
- In flat timing the top's SPEF names pins of other nets in four coupling
  capacitances of ``clk_cfg_out_3_net``, which the timer drops, and the
  top's 470 ps bounds to the lane reset pins are not endpoints
  (``runs/checks_routed.rst``).
- No abstract or timing view of the top is written. The chip times the
  block flat from both levels' netlists and parasitics.
