Second make signoff from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
15ca814 with an empty ``build/``, from 01:31 to 03:50 UTC (2 h 20 min). It
synthesized both levels, laid out the lane (``lane_route_9``, byte-identical
to the first release run's) and the top (``top_route_6``), ran the sign-off
command on each level with ``--record`` (``lane_signoff_4``,
``top_signoff_5``), and ran the project's checks, the four-state run and the
scan shift runs (``checks_release_2``). Both levels pass sign-off, and every
project check passes but the top's utilization, which stays the one open
item. The summary counts that item as not passed, so ``make signoff`` ended
with exit status 2.

Two changes since the first release run (``release_run.rst``, d961e1a):

- The top's tree stage closes the channels between the lanes again once the
  H-tree branch buffers stand there: 49 hard blockages over every part of
  the seven channels but the 14 FIRM branch buffers. The final stage takes
  them off before the fill. In ``top_route_5`` the repairs after the tree had
  put 15 buffers into the free rows at the north ends of the channels.
- The lane's Liberty views take the reset pins' arcs from a second view
  written with ideal clocks (``flow/lane/reset_arcs.py``), since these pins
  carry a datapath-only bound. The lane's layout did not change.

.. list-table::
   :header-rows: 1

   * - Step
     - Start to end (UTC)
     - Result
   * - Lane synthesis, layout and views
     - 01:31 to 01:41
     - 45,800 cells, as ``lane_route_9``; ``6_final.odb`` and DEF
       byte-identical to the first release run's
   * - Top synthesis and layout
     - 01:41 to 01:49
     - setup +14.3 ps and hold +15.2 ps in the flow
   * - Lane sign-off (``lane_signoff_4``)
     - 01:41 to 02:43
     - SIGNOFF PASS, 27 checks
   * - Lane feed sites against the top
     - 01:49
     - ``signoff/mlse_lane.feeds.toml`` matches the routed top
   * - Project checks, four-state run, scan shift runs
     - 01:49 to 03:38
     - all pass but the top's utilization (OPEN)
   * - Top sign-off (``top_signoff_5``)
     - 02:43 to 03:50
     - SIGNOFF PASS, 29 checks

The top's two extra DRC draws ran beside the run from 02:17, at three cores
each (``drc_draws.rst``).

Lane
----

::

   SIGNOFF PASS mlse_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  ir           2 of 2 items passed, 3682 s

Every figure of ``lane_signoff_4`` equals that of ``lane_signoff_3``: setup
+15.3 ps (func SS), hold +8.2 ps (FF), IR drop 0.836% fed at the top's 224
sites a net, 22.74 mW on the workload, utilization 62.9% routed. The record
rows of the lane in ``runs/signoff.csv`` did not change.

Top
---

::

   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        42 of 42 items passed, 235 s
   PASS  ir           2 of 2 items passed, 1326 s
   PASS  lvs          7 of 7 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 4061 s
           note: the deck ran on 292 of the die's 1460 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_4``
     - ``top_signoff_5``
   * - Setup, func SS (ps)
     - +58.2
     - +27.9
   * - Hold, func FF (ps)
     - +10.4
     - +11.9
   * - Setup, shift SS (ps)
     - +639.7
     - +438.6
   * - Static IR drop
     - 1.557%
     - 1.557% (10.9 mV); with the lane's 0.836%, 2.39% against 3%
   * - Power on the workload (mW)
     - 222.7
     - 222.7
   * - Placed cells, wire length (um)
     - 14,367, 194,899
     - 14,310, 193,929
   * - Stock DRC markers (not judged)
     - 255,206
     - 254,884

Setup margin
~~~~~~~~~~~~

The worst setup path of ``top_signoff_5`` runs from
``u_metric_gen.manual_active`` to ``u_lane_7/tbl_wr_data[36]``, through the
buffer tree that broadcasts the table write to the eight lanes. The
15 cells that stood in the channels of ``top_route_5`` all belonged to these
trees (``rebuffer1960`` drove ``u_lane_3/tbl_wr_data[16]``,
``load_slew3930`` drove ``u_lane_3/tbl_wr_data[11]``, the others the
branches towards them), since the table pins lie on the lanes' north edges
next to the channel ends. With the channels closed, those buffers stand in
the strip above the lanes, a few microns further from the pins. The flow's
setup after the global-route repair fell from +30.1 to +6.8 ps, short of the
40 ps repair margin, and the ECO stage restored it to +14.4 ps; sign-off
reads +27.9 ps. The loss follows from the keep-out, and the slack stays
positive at every corner.

::

   Startpoint: u_metric_gen.manual_active$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lane_7 (rising edge-triggered flip-flop clocked by core_clk)
      0.5157 ^ u_metric_gen.manual_active$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
      1.0438 v u_lane_7/tbl_wr_data[36] (mlse_lane)
      1.0717   data required time
      0.0279   slack (MET)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in ``checks_release_2``
   * - Floorplan, lane
     - PASS, 24 of 24
   * - Floorplan, top
     - PASS, 12 of 12 (``top/channel_keepouts``: 14 H-tree buffers and no
       other logic cell in the 7 channels); utilization OPEN
   * - Vt mix
     - PASS: SLVT 1.49% (lane), 9.61% (top)
   * - Utilization
     - lane PASS (58.11% at start, 62.92% routed), top OPEN (17.56% at
       start, 19.70% routed)
   * - Capture from the top's ports, SS / FF
     - PASS in every lane: spread 55.7 / 16.0 ps, setup +658.4 / +615.9 ps,
       hold +318.0 / +440.8 ps, adc_fclk insertion up to 297.7 ps
   * - Clocks, SS
     - PASS: core_clk insertion 473.1 to 532.0 ps over 96,074 registers,
       skew 58.9 ps, lane pins 2.9 ps
   * - Flat timing, SS / FF
     - PASS in both modes: func setup +26.9 / +379.4 ps, hold +28.7 /
       +10.3 ps; shift setup +498.0 / +650.5 ps, hold +36.8 / +10.8 ps
   * - Four-state run
     - PASS (BENCH PASS)
   * - Scan shift
     - PASS: 8 lane chains (12,830 flops), the top's 4 own chains and all 68
       through the lanes (104,615 flops)

::

   RESULT mlse_top.floorplan.routed PASS 12 passed, 0 failed
   RESULT mlse_top.utilization OPEN start 17.56%, latest 19.70%, target 54%; known open item: the required floorplan cannot reach it, as the plan derives under Floorplan
   checks: 10 passed, 1 failed

The framer arrival of ``top_route_6`` is 487.3 to 520.2 ps at SS (mean 505.3)
and 310.9 to 333.7 ps at FF (mean 324.0), made by ``make
framer-arrival-top`` in a second checkout on a byte-identical top database.

Repeatability
-------------

The top of this run was first built in a second checkout, at the same
thread counts (8 for the lane, 4 for the top). Its ``6_final.odb`` has the
same md5sum as the run's (``bced0382...``), and the lane's is that of the
first release run (``12ec82fe...``).

Not run
-------

- The lane model check (``lane_model_check.rst``) and ``make handoff`` were
  not run inside ``make signoff``. The model check ran in the second
  checkout on the same databases, ``make handoff`` in this checkout after
  the run (``handoff.rst``).

Release bars
------------

``make release`` ran in the same checkout after the run, from 03:56 to
05:41 UTC: ``signoff run --release`` on the lane, then on the top, each into
``build/signoff-release/NAME``. The release bars compare every recorded
figure with ``runs/signoff.csv`` (the ``record`` check) and fail on any open
item. Both levels pass, with the same figures as the run::

   SIGNOFF PASS mlse_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s

The project's open items in ``signoff/pending`` (the top's utilization, the
lane's shift views at the reset pins and the hand-off SDC of shift mode) are
the project's own and are not items of the sign-off command.
