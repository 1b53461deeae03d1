Release 1.0 of the MLSE equalizer
=================================

Release 1.0 hands ``mlse_top``, the eight-lane MLSE equalizer in ASAP7, to
chip integration. It is built from one ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit 15ca814, the release run ``release_run_2``. The
run rebuilt both levels with their spare cells, the lane as ``lane_route_9``
(byte for byte the lane of the first release run on d961e1a) and the top as
``top_route_6``, with the SRAMs streamed as empty black boxes in the top's
GDS. It signed them off as ``lane_signoff_4`` and ``top_signoff_5`` and ran
the project's checks as ``checks_release_2``.

Two changes separate it from the first release run. The top's tree stage
closes the channels between the lanes with hard blockages around the H-tree
branch buffers, so that the repairs after the tree cannot place cells there,
and the final stage takes the blockages off before the fill. The lane's
func Liberty views take the arcs of the reset pins from a view written with
ideal clocks, because those pins carry a datapath-only bound. The shift
views have no arcs on those pins and are unchanged.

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

Verdicts of the release run
---------------------------

.. note::

   Every row below comes from the release run itself, apart from the framer
   arrival and the lane views against flat timing, which ``make signoff``
   does not make. No check was repeated on the build. The release bars
   (``make release``, sign-off with ``--release`` on both levels) ran in the
   same checkout after the run. The release is named by its commit,
   15ca814; the repository carries no tag for it.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Line or figure
     - Source
     - Release run
   * - Commit of the release run
     - ``git rev-parse HEAD``
     - 15ca814
   * - Sign-off verdict, ``mlse_lane``
     - last line of ``signoff run signoff/mlse_lane.toml``
     - SIGNOFF PASS, 27 checks passed. Not applicable: frozen, macros,
       antenna, rebuilt, levels, faults, record (``lane_signoff_4``)
   * - Sign-off verdict, ``mlse_top``
     - last line of ``signoff run signoff/mlse_top.toml``
     - SIGNOFF PASS, 29 checks passed. Not applicable: frozen, antenna,
       rebuilt, faults, record (``top_signoff_5``)
   * - Release bars, ``mlse_lane``
     - last line of ``signoff run signoff/mlse_lane.toml --release``
     - SIGNOFF PASS, 28 checks passed, the recorded figures among them.
       Not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - Release bars, ``mlse_top``
     - last line of ``signoff run signoff/mlse_top.toml --release``
     - SIGNOFF PASS, 30 checks passed, the recorded figures among them.
       Not applicable: frozen, antenna, rebuilt, faults
   * - Checks that failed, each level
     - ``FAIL`` lines of both sign-off runs
     - none in the lane (``lane_signoff_4``) and none in the top
       (``top_signoff_5``)
   * - Setup and hold slack, lane and top
     - ``build/signoff/NAME/report.json``, figures ``setup_slack_ns`` and
       ``hold_slack_ns``
     - lane: setup +15.3 ps (func, SS), hold +8.2 ps (func, FF)
       (``lane_signoff_4``). Top: setup +27.9 ps (func, SS), hold +11.9 ps
       (func, FF, at the output ``axi_awready``) (``top_signoff_5``)
   * - Static IR drop, lane and top
     - the same files, figures ``ir_drop_pct`` and ``ir_drop_mv``
     - lane: 0.836% (5.85 mV) on VDD, fed at the top's 224 via sites per net
       (``lane_signoff_4``). Top: 1.557% (10.9 mV) on VDD, fed at the
       assumed bump points (``top_signoff_5``). Both levels add to 2.39%
       against 3%
   * - Power on the workload
     - ``build/signoff/mlse_top/report.json``, figure ``power_mw``
     - 222.7 mW, of which 217.9 mW in the eight lanes and eight SRAMs
       (``top_signoff_5``). The lane alone takes 22.74 mW
       (``lane_signoff_4``)
   * - DRC markers judged, windows checked
     - ``drc`` lines of both sign-off runs
     - lane: 0 markers judged on 36 of 153 windows, and 17,442 markers in 13
       rules that stock blocks break too, not judged (``lane_signoff_4``).
       Top: 0 markers judged on 292 of 1,460 windows, with the SRAMs taken
       as black boxes from their LEF pins, and 254,884 markers in 17 stock
       rules, not judged (``top_signoff_5``)
   * - Project checks, lane
     - summary lines of ``make checks CHECK_STAGE=routed``
     - 7 passed, 0 failed: floorplan (24 of 24), capture and clocks at SS
       and FF, Vt mix and utilization (``checks_release_2``)
   * - Project checks, top
     - the same
     - 10 passed, 1 failed: floorplan (12 of 12, with 14 H-tree buffers and
       no other logic cell in the channels), capture, clocks and flat timing
       of both modes at SS and FF (flat hold +10.3 ps in func, +10.8 ps in
       shift, at FF) and Vt mix passed. Utilization is OPEN, an open item
       below, which the summary counts as failed, so ``make checks`` ends in
       an error (``checks_release_2``)
   * - Capture spread and slacks, SS and FF
     - ``build/checks/top/capture_lanes.{slow,fast}.rpt``
     - every lane from the top's ports, SS / FF: spread 55.7 / 16.0 ps,
       setup 658.4 / 615.9 ps, hold 318.0 / 440.8 ps, adc_fclk insertion
       297.7 / 164.5 ps (``checks_release_2``)
   * - core_clk and adc_fclk insertion and skew, SS and FF
     - ``build/checks/top/clocks.{slow,fast}.rpt``
     - SS / FF: core_clk 473.1 to 532.0 / 309.0 to 352.4 ps over 96,074
       registers, skew 58.9 / 43.4 ps across both levels and 2.9 / 2.7 ps
       among the lane pins, adc_fclk 249.9 to 297.7 / 149.7 to 164.5 ps
       (``checks_release_2``)
   * - Framer output arrival, minimum, maximum and mean, SS and FF
     - ``build/top/final/framer_arrival.rpt``
     - SS / FF: 487.3 to 520.2 / 310.9 to 333.7 ps, mean 505.3 / 324.0 ps,
       over 520 registers (``top_route_6``, by ``make framer-arrival-top``,
       which is not part of ``make signoff``)
   * - Lane views against flat timing, func and shift, SS and FF
     - ``RESULT`` lines of ``make model-check-lane``
     - func PASS at SS and FF, 3,408 pin checks within 5 ps of flat timing
       or below it. Shift FAIL at
       SS and FF on the 16 reset pins, an open item below (``lane_route_9``
       and ``top_route_6`` with the views of the run, in a second checkout,
       since ``make signoff`` does not run it)
   * - Scan shift simulation, lane and top
     - last lines of each ``verdict.txt`` under ``build/scan``
     - SCAN PASS on 8 lane chains (12,830 flops), the top's 4 own chains
       (1,975 flops) and all 68 chains through the lanes (104,615 flops),
       each read from the layout's own chain list
       (``build/*/final/*.chains.tsv``) (``checks_release_2``)
   * - Four-state run after reset
     - last line of ``make xcheck``
     - BENCH PASS, exit 0 (``checks_release_2``)
   * - Utilization of the top, at the start and routed
     - ``build/checks/top/utilization.rpt``
     - 17.56% at the start and 19.70% routed, OPEN against 54%
       (``checks_release_2``)

``doc/integration.rst`` takes its figures from the same reports, and names
the earlier run wherever the release run has not given a figure.

The first release run, on commit d961e1a (``runs/release_run.rst``), built
the same lane and the top ``top_route_5``. Both levels gave SIGNOFF PASS
(``lane_signoff_3``, ``top_signoff_4``), but the top's floorplan check
failed on 15 repair buffers in the channels between the lanes, and the
lane's func views read the reset pins up to 225.8 ps better than flat
timing. The two changes above answer these. Against that run, the top's
setup slack in sign-off went from +58.2 to +27.9 ps (func, SS) on another
path, and its worst shift setup, from ``core_rst_n`` to the lane pin, from
+639.7 to +438.6 ps, since the view's reset arc no longer credits the
lane's clock insertion. The lane's sign-off gave the same figures as
before.

Before the first release run, the lane passed sign-off (``lane_signoff_2``)
and the top failed on ``drc`` alone, with 418 M4.S.2 markers at the SRAM
pins (``top_signoff_3``). In the 75 windows that a stopped DRC run checked
on ``top_route_4``, such markers lay inside the SRAM's M4 pins, which
sign-off does not judge now that the SRAMs are streamed as black boxes
(``runs/spare_cells.rst``). ``top_signoff_4``, the first whole top run on
that GDS, and ``top_signoff_5`` found no marker beyond the stock rules and
passed LVS on 7 of 7 items.

Open items
----------

These stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Figure and cause
     - Run
   * - ``mlse_top.utilization``
     - 17.56% at the start and 19.70% routed, against 54%. The required
       floorplan cannot reach it (``doc/plan.rst``, review R6).
     - ``checks_release_2``
   * - ``mlse_lane.model_view``
     - The lane's shift views time ``core_rst_n`` and ``adc_rst_n`` up to
       183.1 ps better than flat timing at SS and 111.1 ps at FF. The lane's
       shift constraints bound no reset path, so the shift views carry no
       arc on the reset pins, and the top's bound to those pins is dropped
       in the model session; the figure at the pin is then no check of the
       path inside the lane. The func views now
       take the reset pins' arcs from a view written with ideal clocks, and
       the comparison passes at SS and FF, 3,408 pin checks within 5 ps of
       flat timing or below it.
       The hold fault of ``tap_level[2]`` in shift at FF (10.7 ps on
       ``top_route_5``) is gone (+0.3 ps). No flat path fails. The worst
       flat reset slack is +440.8 ps in func and +498.0 ps in shift, at SS.
       The method is in ``runs/lane_model_check.rst``.
     - ``lane_route_9``, ``top_route_6``, by ``make model-check-lane`` in a
       second checkout with the same layouts and views
   * - ``handoff.shift_sdc``
     - The shift SDC check in OpenSTA 3.1.0 finds 11,184 lane and 840 top
       endpoints without a clock, behind clock gates whose test enable is
       held at 1, through which that timer passes no edge. The func SDC of
       both levels equals sign-off's (``runs/handoff.rst``).
     - ``lane_rebuild``, ``top_route_3``

The channel item of the first release run (15 repair buffers in the
channels between the lanes, ``top_route_5``) was taken off the list. The
top's tree stage now closes the channels with hard blockages around the
H-tree branch buffers, and in ``checks_release_2`` the routed floorplan check
of the top passes 12 of 12, with 14 H-tree buffers and no other logic cell in
the seven channels.

The M4.S.2 item at the SRAM pins was dropped from the list when the SRAMs
were streamed as black boxes, and neither ``top_signoff_4`` nor
``top_signoff_5`` found such a marker. The scan shift runs, which failed in
the first release run on the committed chain lists, pass in
``checks_release_2`` on the layout's own lists.

Both levels give SIGNOFF PASS in the release run and again with the release
bars. The design is nevertheless not signed off: sign-off needs SIGNOFF PASS
at every level and every project check of the same run, and the top's
utilization check stays OPEN against 54% (review R6), so ``make signoff``
ended with an error. Two hand-off checks
stay open with it: the lane's shift views at the reset pins and the shift
SDC in OpenSTA. Chip integration should time the reset pins flat in shift
mode, and time shift mode in a timer that passes the clock through the
held-open clock gates, until those items are closed.

After the release
-----------------

The two hand-off items above were closed after the release, in the
scripts that write and check the hand-off views, not in the design. The
release layouts and every input of the release sign-off runs are
unchanged: the lane, laid out again at commit 69d3cd2, gave the same DEF,
netlist, SPEF, LEF and func timing views byte for byte (its GDS differs
only in time stamps, so the hand-off copies the release run's GDS), and the
top's layout and sign-off configuration did not change.

- The lane's shift timing views take the reset pins' arcs of the func ideal
  view, since in shift the reset paths end at the synchronizers' bypass
  gates, where no Liberty check can stand (``flow/lane/timing_model.tcl``).
  These views are no input of either sign-off run.
- The project's checks and the hand-off scripts read copies of the kit's
  sequential Liberty in which the clock gates' CLK to GCLK arcs have no
  ``when`` condition (``scripts/checks/icg_arcs.py``). With the kit's files,
  OpenSTA 3.1.0 leaves every register behind a clock gate untimed in shift.
- The top's hand-off SDC check reads the lane's view of its own mode, and
  the model check takes the model's slack at a lane pin as the lower of the
  pin's property and a path search through it.

Results on the release layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Record
   * - Hand-off SDC, both levels, both modes, SS, TT and FF
     - 12 of 12 PASS within 1 ps of ``lane_signoff_4`` and
       ``top_signoff_5``, no open endpoint; shift SS: lane +780.773 /
       +35.739 ps, top +438.576 / +29.277 ps
     - ``runs/handoff.rst``
   * - Lane views against flat timing, both modes, SS and FF
     - 4 of 4 PASS, 3,408 pin checks each; the reset pins 28 to 79 ps
       pessimistic in shift
     - ``runs/lane_model_check.rst``
   * - Flat timing with the gated registers timed (``checks_gates_1``)
     - PASS; shift hold +28.66 ps at SS (+36.79 before) and +10.29 ps at
       FF (+10.75 before), func and setup unchanged
     - ``runs/checks_gates_1.rst``

``signoff/pending`` now holds the top's utilization alone. No new
``make signoff`` or ``make release`` was run after the release, since no
sign-off input changed; the capture and clock reports of
``checks_release_2`` stand, as they read func only, where the copies change
nothing.

Limits of the release
---------------------

- Paths to and from the SRAMs rest on a typical-only timing view, derated by
  10%, and the SRAM has no layout of its own in the kit. Those figures are
  estimates (``doc/integration.rst``, Estimates).
- DRC covers a sample of windows: 36 of 153 in the lane
  (``lane_signoff_4``) and 292 of 1,460 at the top (``top_signoff_5``).
  Two more draws of each level (``--seed 1`` and ``2``) pass. The three
  draws cover 84 of 153 windows of the lane (54.9%, on ``lane_route_9``)
  and 595 of 1,460 of the top (40.8%, on ``top_route_6``)
  (``runs/drc_draws.rst``).
- The lane's IR drop is fed only where the top's M7 straps drop onto it, at
  224 via sites per net, as ideal sources. The two levels were analysed
  separately and their drops added.
- Sign-off's power figure counts each SRAM from its Liberty view and again
  at 1.5 mW (222.7 mW, ``top_signoff_5``). Counted at 1.5 mW alone, with the
  lanes of ``lane_signoff_4``, the block takes 198.8 mW.
- The testbench checks a lane up to 1.8% above the line rate. At 2.5% a lane
  presented wrong blocks (``doc/verification.rst``).
- Scan is shift only. No capture cycle is timed or simulated, and no ATPG
  pattern comes with the release.
- Mutants survive, one in the lane (``lane_signoff_4``) and two at the top
  (``top_signoff_5``). The reason for each is given in
  ``doc/verification.rst``.
- In flat timing the top's 470 ps bounds to the lane reset pins are not
  endpoints (warning 1551, 32 times in each log of ``checks_release_2``, SS
  and FF). The four coupling capacitances of ``clk_cfg_out_3_net`` that the
  timer dropped in ``checks_routed`` (warning 1651,
  ``runs/checks_routed.rst``) are not reported in those logs.
- No timing view of the top is written; ``make handoff`` writes its LEF
  from the final database. The chip times the block with the lanes from
  their views, or flat from both levels' netlists and parasitics.
