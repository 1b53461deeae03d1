Clean make signoff of release 1.3.1
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
ed5e21f with an empty ``build/``, from 07:30 to 08:25 UTC (54 min 57 s). It
rebuilt the lane of release 1.1 (``lane_route_11``) and its ECO of 1.2
(``lane_eco_2``), synthesized the top from the release sources, laid it out
around the ECO'd lane (``top_route_10``), and ran the sign-off command with
``--record`` on ``signoff/mlse_lane_eco.toml`` (``lane_signoff_10``) and
``signoff/mlse_top.toml`` (``top_signoff_11``), and the project's checks on
that hierarchy (``checks_release_7``). Both levels give SIGNOFF PASS. The
run ended with status 2 because the summary of the project checks counts
the top's utilization as open, as in every release.

The rebuilt lane's DEF equals that of ``lane_route_11`` (md5 5d198c4a), the
ECO'd lane's that of ``lane_eco_2`` (md5 08aec53e), and the top's placed DEF
that of ``top_route_9`` (md5 a76f6dcf). The top's final DEF (md5 eb31ae0d)
equals the one that the project's build folder made from the same scripts
before the run.

Cause
-----

With the 1.3 layouts the hand-off check of the top in shift at FF, which
times the lanes with their shift view, missed hold at two lane ``scan_in``
pins, while the top's flow and its sign-off had met every hold check. Both
gave the lane one Liberty view a corner, the func view, in every mode. The
router's timer and OpenSTA link the lane to that cell and take its arcs, so
a shift scene that names the shift view still times the func view's arcs,
and the shift view's own arcs are passed by with a warning
(``tools/README.rst``, Log excerpts).

In the func view a ``scan_in`` pin has a hold arc against ``core_clk``
(109 to 134 ps at FF over the table), written with ``scan_en`` free. In
shift the lane's flops take ``scan_clk`` from the lane's own ``scan_clk``
pin, and the shift view's arc at the same pin asks 133 to 167 ps against
that pin. No hold repair of the top saw the shift arcs, so the margin at
these pins was what placement and routing left.

Fix
---

``flow/top/lane_view.py`` writes one library a corner
(``build/top/views/mlse_lane_modes_CORNER.lib``) from the func view and
the shift view's ``scan_clk`` arcs, with the shift view's table templates
renamed. The two views' reset arcs are the same and are taken once.
``scan_clk`` is held low in func, so its arcs time nothing there. In shift
the func arcs against ``core_clk`` stay, since the top's core root carries
``scan_clk`` to the lanes' ``core_clk`` pins in that mode.

- The top's sign-off reads these views (``signoff/mlse_top.toml``).
- The top's layout reads them from the clock tree stage on
  (``tools/pnr_top.mk``), so every hold repair and every stage report
  times the shift arcs. Floorplan and placement keep the func view: they
  repair only setup, which has 10 ns in shift.

The failing check
-----------------

Sign-off's timing alone on the layout of 1.3 (``top_route_9``) with the new
views (``top_timing_trial_1``, ``--only timing``, 6 min) fails where the
hand-off check failed, with the same slack:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 56 s
           fail hold/shift/FF: -0.003921 ns (at least 0), scan_in[35] to u_lane_4/scan_in[3]; 2 of 5557 endpoints miss, by 0.004129 ns in all

                              0.1715 ^ u_lane_4/scan_clk (mlse_lane)
                              0.0100    0.1815   clock uncertainty
                              0.1404    0.3219   library hold time
                                       -0.0039   slack (VIOLATED)

On ``top_route_10`` the same configuration passes. The worst shift hold at
FF is 15.1 ps, on the top's own registers, and no lane pin is among the
five worst paths of the report:

.. code-block:: text

   PASS  slack
   figures: ... setup_slack_ns=0.079769 hold_slack_ns=0.015107 timed_endpoints=12408
   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The 528 more timed endpoints are the lanes' ``adc_data``, ``scan_in`` and
``scan_out`` pins in shift, which the func view left without a check.

The flow's timer reads the scan H-tree about 8 ps faster than sign-off's
extraction at the lanes' ``scan_clk`` pins (``u_lane_4/scan_clk`` at 163.4
against 171.5 ps at FF on ``top_route_9``), since it leaves out the vias'
resistance. The flow's hold margin of 15 ps covers that here.

Placement trial
---------------

A first layout took the new views from the floorplan on
(``top_trial_modes_1``). Timing-driven placement weights nets by their
slack in every scene, so the new shift arcs moved the placement, and the
flow's final setup at SS fell to 27.9 ps from 75.6 on the same path class
(the ``u_axi_regs`` limits into the ``u_metric_gen`` compares). Keeping
the func view for the two stages that do not repair hold left the placement
of ``top_route_9`` unchanged, byte for byte.

.. list-table::
   :header-rows: 1

   * - Flow report, final stage
     - ``top_route_9``
     - ``top_trial_modes_1``
     - ``top_route_10``
   * - core_clk setup at SS (ps)
     - +75.6
     - +27.9
     - +69.6
   * - shift hold at FF (ps)
     - +14.9
     - +14.3
     - +14.2
   * - Cells
     - 14,355
     - 13,989
     - 14,283

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (``release_run_6``)
     - 1.3.1 (this run)
   * - Top setup / hold, sign-off (ps)
     - +95.3 / +14.2
     - +79.8 / +15.1
   * - Top shift setup at SS / hold at FF, sign-off (ps)
     - +498.3 / -3.9 with the lanes' shift arcs (``top_timing_trial_1``),
       +498.3 / +14.2 with the func view (``top_signoff_10``)
     - +442.8 / +15.1
   * - Timed endpoints, top
     - 11,880
     - 12,408
   * - Flat timing, func, SS / FF (setup, hold, ps)
     - +56.6 / +36.4, +384.1 / +10.3
     - +56.6 / +38.6, +381.5 / +10.3
   * - Flat timing, shift, SS / FF (setup, hold, ps)
     - +574.9 / +36.4, +693.4 / +10.3
     - +524.2 / +38.6, +666.5 / +10.3
   * - core_clk skew across the hierarchy, among lane pins, SS (ps)
     - 56.0, 3.9
     - 58.7, 5.9
   * - core_clk insertion at any register, SS (ps)
     - 565.4
     - 567.9
   * - Cells, top / hold buffers among them
     - 14,355 / 1,280
     - 14,283 / 1,303
   * - SLVT share, top
     - 11.20%
     - 11.10%
   * - Power, block (mW)
     - 177.44
     - 177.44
   * - Static IR drop, top
     - 1.552%
     - 1.551%
   * - Utilization, top routed
     - 19.76%
     - 19.77%

The lane's figures, the capture report, the adc_fclk insertion, coverage,
mutants, throughput and latency are those of 1.3 in every row. The top's
setup slack is 15.5 ps lower than in 1.3. Its worst path is the same
(``u_axi_regs.floor_count[2]`` into ``u_metric_gen.count_small``, through
one hold buffer), 14 ps slower after the tree and repairs of the new run.

Not run
-------

- ``make drc-draws`` was not run. The top's deck ran on the sign-off draw
  alone.
- The model check, ``make release`` and ``make handoff`` ran afterwards,
  in a clone of the commit that records these figures
  (``runs/handoff.rst``, ``doc/release_1.3.1.rst``).
