Top setup margin from top_route_2 to top_route_3
================================================

The top's core_clk setup slack at SS fell from +97.5 ps in the flow's final
report of ``top_route_2`` to +8.9 ps in that of ``top_route_3``, and from
+109.9 ps to +22.8 ps in sign-off. The worst path is the same in both
layouts, in the flat timing and in sign-off: the 32-bit compare of the
metric generator against a register of the AXI block, launched by cfg_clk
and captured by core_clk. The clock arrivals at its ends hardly moved. Its
data path became 90.7 ps slower, because the compare chain went to LVT in
the placement repair of ``top_route_3`` and stayed there, where
``top_route_2`` kept it on SLVT. No later repair took the path up again,
since it met the zero margin on the global-route estimates, and the routed
clock branches then came out up to 50 ps apart from those estimates.

Worst paths
-----------

We timed the final netlists and SPEF of the top alone with the lane's slow
Liberty view (sta, func mode, SS, the project's SDC), and read the flat
report of ``checks_routed`` (``flat_timing.func.slow.rpt``, the lanes'
netlist and SPEF under each instance). ``top_route_2`` survives only as the
netlist and SPEF that sign-off exported and extracted, so both layouts were
also timed on sign-off's extraction. Clock arrivals are late arrivals at the
register clock pin (launch) and early ones (capture), with 5% derates.

.. list-table:: Worst 20 core_clk setup ends, top alone
   :header-rows: 1

   * - Layout, extraction
     - Rank
     - Start, end
     - Launch, capture clock (ps)
     - Data (ps)
     - Slack (ps)
   * - ``top_route_2``, sign-off
     - 1
     - ``u_axi_regs.floor_count[2]`` (cfg_clk) to ``u_metric_gen.count_small``
     - 500.2, 410.2
     - 704.7
     - +109.9
   * -
     - 2 to 4, 13 to 15, 17 to 20
     - ``u_metric_gen.manual_active`` or ``u_axi_regs.request`` to the table
       write pins of lanes 0, 6 and 7
     - 487.3 or 500.7, 187.7 to 193.6
     - 334.3 to 413.4
     - +110.1 to +123.8
   * -
     - 5 to 12, 16
     - ``u_axi_regs.min_count[1]`` to ``u_metric_gen.keep_mask[0..7]``,
       ``epoch_length[4]`` to ``elapsed``
     - 500.3, 412.1 to 422.0
     - 686.3 to 701.3
     - +112.3 to +117.8
   * - ``top_route_3``, sign-off
     - 1
     - ``u_axi_regs.floor_count[2]`` (cfg_clk) to ``u_metric_gen.count_small``
     - 501.6, 414.9
     - 795.4
     - +22.8
   * -
     - 2
     - ``u_axi_regs.epoch_length[3]`` to ``u_metric_gen.elapsed``
     - 500.9, 416.1
     - 767.9
     - +39.9
   * -
     - 4 to 11
     - ``u_axi_regs.min_count[2]`` to ``u_metric_gen.keep_mask[0..7]``
     - 501.6, 415.0 to 415.3
     - 739.0 to 739.8
     - +78.3 to +79.1
   * -
     - 3, 12 to 20
     - ``u_metric_gen.manual_active``, ``u_axi_regs.request`` or
       ``row_data[19]`` to the table write pins of lanes 0 and 7
     - 480.0 or 501.3, 187.5 to 188.2
     - 370.9 to 539.7
     - +76.1 to +93.5
   * - ``top_route_3``, flow
     - 1
     - ``u_axi_regs.floor_count[2]`` to ``u_metric_gen.count_small``
     - 503.1, 409.6
     - 802.1
     - +9.55
   * -
     - 2 to 10
     - ``epoch_length[3]`` to ``elapsed``, ``min_count[2]`` to
       ``keep_mask[0..7]``
     - 502.5 to 503.1, 410.8 to 412.9
     - 746.5 to 774.6
     - +26.8 to +68.0
   * -
     - 11 to 20
     - ``u_metric_gen.manual_active`` and ``u_axi_regs`` row registers to
       the table write pins of lanes 0 and 7
     - 477.3 or 502.4 to 503.6, 185.3 to 187.8
     - 363.8 to 529.3
     - +80.3 to +96.6

The capture clock of a lane pin is the pin's arrival, and the lane's own
latency stands in its view's setup arc. Flat, on ``top_route_3``, the worst
path is the same top path at +9.55 ps, and ranks 2 to 20 lie inside the
lanes: ``g_engine[5].u_engine.first_acs`` to ``path_metric[3][3]``,
``[3][2]`` and ``[3][0]`` in every lane, at +18.88, +21.46 and +21.51 ps.
The flat worst is therefore not a lane path, and a lane path reaches +18.9 ps
there against the lane's own sign-off figure of +9.4 ps.

The worst path in detail (sign-off extraction):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - ``top_route_2`` (ps)
     - ``top_route_3`` (ps)
   * - cfg_clk at ``floor_count[2]/CLK`` (root, 12 delay buffers, gate,
       three tree levels)
     - 500.2
     - 501.6
   * - Clock to output
     - 113.0
     - 114.3
   * - Compare chain, from ``_16589_`` to ``_16621_``
     - 505.8 (18 cells, 16 SLVT)
     - 642.8 (20 cells, 13 LVT, 5 SLVT)
   * - Last cells to the D pin
     - 85.9, of which 57.0 in two hold buffers
     - 38.3
   * - core_clk at ``count_small/CLK`` (root, 6 delay buffers, strip H-tree,
       three tree levels)
     - 410.2
     - 414.9
   * - Reconvergence credit, setup time
     - 14.1, 20.7
     - 14.7, 21.0
   * - Slack
     - +109.9
     - +22.8

The chain cells sit within a micron of the same places in both layouts, and
the two chains differ in a few cells that the repairs rebuilt. The top holds
1,688 SLVT cells in ``top_route_2`` and 763 in ``top_route_3``.

Cause
-----

``top_route_3`` differs from ``top_route_2`` by the 78 nm cut pitch of the
rail-to-M7 via stacks and by the delay buffers ahead of the scan H-tree. The
first changes the floorplan's via arrays, and placement diverges from there
(12,324 cells and +83.3 ps after placement, against 12,840 and +56.3 ps).
Neither change touches the worst path. What made it slow is the history of
the repairs, which we read in the logs of ``top_route_3`` and of a rebuild of
``top_route_2`` from its commit (see Rebuilds). Counts of threshold are
those of the 16 compare cells that both layouts share on the path.

- Placement. Synthesis maps the chain to LVT and RVT, and the steps of the
  placement stage before its setup repair take most of it to SLVT. With
  ideal clocks the one failing end is ``cfg_clk_out`` in shift mode (-1544.5 ps, a clock taken as data that
  only the tree can time), so the setup repair runs its full pass, which
  sizes every cell for slack and area. Ideal clocks also hide the 90 ps by
  which the cfg_clk registers will launch after the metric generator's
  registers. In ``top_route_3`` the pass was kept (442 cells up, 1,444
  down, 1,375 to another threshold) and left 4 of the 16 cells on SLVT. In
  ``top_route_2`` the repair undid the whole pass, because timed in full it
  ended no better than it began (-1544.5 ps on the same end, 1.8% less
  area), and 13 stayed on SLVT.
- Clock-tree stage. In ``top_route_3`` the balance on the global route put
  the lanes at 541.9 ps, the strip at 534.8 ps and cfg_clk at 533.5 ps
  (latest register of each branch, 18 delay buffers). The setup repair
  started at -88.8 ps on the lane table pins and ended at +0.9 ps with a
  zero margin. The compare path met, and two more of its cells went down to
  LVT. In ``top_route_2`` the repair started at -172.6 ps on
  ``u_axi_regs.rdata_held[3]`` and left 9 of the 16 cells on SLVT. Its
  final layout has 14 of them on SLVT, against 2 in ``top_route_3``.
- Route stage. On the new global route the repair of ``top_route_3`` found
  +4.7 ps and reached +16.8 ps by its own estimate. Timed in full, the
  result read +1.99 ps, below the start, and the repair undid all its
  changes. In ``top_route_2`` one end missed by 6.6 ps at that point. The
  repair resized 880 cells (310 to another threshold), reached +23.6 ps and was
  kept. Whether one end misses on the global route thus decides whether the
  whole repair of that stage stands.
- Detailed routing. Extracted, the lanes' branch came out 62 ps earlier than
  on the global route, the strip 37 ps and cfg_clk 12 ps earlier. The
  cfg_clk to strip skew grew by 26 ps and the path fell to -16.9 ps.
- ECO. The rebalance took one delay buffer out of the cfg_clk branch
  (531.4 to 505.5 ps, lanes 489.8 and strip 499.5 ps), which brought the
  path back to +9.1 ps. The ECO's setup repair then found no violation and
  changed nothing.

The balance lines of ``top_route_3`` show the branches moving between the
global routes and the extracted route::

  cts: 18 delay buffers added, 0 removed, branch arrivals (ps): lanes 541.9336112345 strip 534.845 cfg 533.529
  route: branch arrivals before balancing (ps): lanes 551.7887926210001 strip 536.877 cfg 543.056
  eco: branch arrivals before balancing (ps): lanes 489.84778471100003 strip 499.504 cfg 531.41
  eco: 0 delay buffers added, 1 removed, branch arrivals (ps): lanes 489.85178515999996 strip 499.504 cfg 505.506

The margin of ``top_route_2`` was thus a side effect of a repair that was
taken back at placement, and with a zero setup margin after the tree the
slack after routing is whatever the global route's error on the clock
branches leaves.

Items that did not change between the runs:

- Balance to the latest arrival of each branch. In both layouts the
  cfg_clk registers stand at the latest arrival of the core tree (about
  500 ps) and ``count_small`` at an early strip leaf. Launch and capture
  differ by 90.0 and 86.7 ps. In ``top_route_3`` that is 72.0 ps after the
  reconvergence credit, of which 33.9 ps nominal skew and 38.1 ps the 5%
  derates on the roughly 400 ps of clock path on each side that the two
  branches do not share (delay buffers, gate and trees). This is why these
  paths are the worst, but it did not cause the loss.
- The SLVT H-tree, the port buffer band and the lane's timing views are the
  same in both runs (lane views of 12:53 and 13:39, before both), and the
  worst path touches none of them. The lane pins read 217.7 to 226.8 ps and
  218.3 to 222.7 ps.
- Hold buffers. ``top_route_2`` had two hold buffers (57 ps) on the worst
  path and was still faster.
- The flow reports about 13 ps less than sign-off in both layouts (97.5
  against 109.9, 8.9 against 22.8). That is the difference of the two
  extractions, not of the layout.

Fix
---

The repairs on a global route (clock-tree and route stages) now aim for
40 ps of setup slack (``GLOBAL_ROUTE_SETUP_MARGIN`` in
``flow/top/settings.tcl``), which covers the 26 ps by which the cfg_clk and
strip branches moved against each other between the global route and the
extracted route, and most of the 50 ps between the lanes and cfg_clk. The
placement and ECO repairs keep a zero margin. We rebuilt the top with
``make layout-top`` on 4 threads into ``build/margin/try1`` and compared it
with a rebuild of the unchanged flow (``build/margin/try0``):

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS setup, FF hold)
     - ``top_route_3`` and ``try0``
     - With the margin (``try1``)
   * - core_clk setup, tree stage
     - +3.1 ps
     - +8.7 ps
   * - core_clk setup, global route
     - +4.7 ps
     - +66.5 ps
   * - core_clk setup, routed and extracted
     - -16.9 ps
     - +48.7 ps
   * - core_clk setup, ECO / final
     - +9.1 / +8.9 ps
     - +74.8 / +74.7 ps
   * - cfg_clk setup, final
     - +149.1 ps
     - +168.8 ps
   * - Hold at FF, final (core_clk, cfg_clk, shift)
     - +15.3, +16.7, +13.2 ps
     - +15.2, +16.6, +13.2 ps
   * - Slew, capacitance and fanout violations
     - none
     - none
   * - Global route, edges over the adjusted capacity
     - 1 (1 track, free tracks left)
     - 1 (1 track, free tracks left)
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Top cells, cell area
     - 13,299, 2,084.9 um2
     - 13,308, 2,095.0 um2
   * - SLVT share
     - 5.74%
     - 6.80%
   * - Largest insertion, hierarchy skew at SS
     - 505.5, 47.6 ps
     - 505.4, 46.1 ps
   * - Sign-off slack, setup SS / hold FF
     - +22.8 / +15.1 ps (``top_signoff_3``)
     - +86.1 / +14.6 ps
   * - Sign-off electrical
     - passed (``top_signoff_3``)
     - 13 of 13 passed
   * - Flat func setup / hold at SS
     - +9.55 / +33.96 ps (``checks_routed``)
     - +18.88 / +26.82 ps

The worst path is the same, now with 738.9 ps of data and +74.8 ps in sta on
the flow's SPEF. The launch-to-capture difference stays at 91.4 ps. The
route-stage repair started at +5.1 ps on ``count_small``, the one end under
the 40 ps aim, resized 438 cells (160 to another threshold), put 14 of the
16 compare cells on SLVT and was kept. The sign-off rows come from
``signoff run --only slack`` and ``--only electrical`` on the trial's DEF
and GDS. The worst sign-off hold there is +14.6 ps at FF from lane 1 to
``u_frm_1.frm_data[10]``, where ``top_signoff_3`` had +15.1 ps on a
histogram path. The flow's own extraction read +15.2 ps at the ECO's 15 ps
aim. The flat run (``make checks-top`` piece ``flat_timing.func.slow`` with
the trial's netlist and SPEF) now finds its worst paths inside the lanes,
the engine 5 paths at +18.88 ps, and the top's compare path is no longer
among the 20 worst.

A second trial (``build/margin/try2``) kept the margin and also limited the
placement's setup repair to the cells of failing paths (an option of the
repair in ``flow/top/place.tcl``), so that ideal clocks could not take
cells down. It
ended at +75.9 ps with hold at +15.2 ps, but with 13,678 cells and
2,153.9 um2, 2.8% more cell area than the margin alone, so that change is
not proposed.

Further fixes that were not tried:

- Share the delay buffers of the strip and cfg_clk branches. The cfg_clk
  branch carries 12 delay buffers and the strip 6, each chain behind the
  root on its own branch. A common chain of the strip's length (about
  150 ps), with the cfg_clk branch's extra buffers behind it, would remove
  about 15 ps of derate from every path between the two branches. It needs
  a change of ``balance.tcl`` and of the ECO's removal order.
- Balance cfg_clk to the strip's mean instead of its latest register. This
  would move about 25 ps from the core_clk to cfg_clk paths (+169 ps) to the
  cfg_clk to core_clk ones, at the cost of hold at FF on the same paths, so
  it only shifts slack between two directions and is not proposed.
- No timing exception is proposed: ``floor_count``, ``epoch_length`` and
  ``min_count`` can be written at any time over AXI, and no proof or
  assertion exists that would allow a multicycle path.

Rebuilds
--------

- Top. The rebuild of the unchanged flow (``try0``, 4 threads like
  ``top_route_3``) gave byte-identical floorplan, placement, tree, route,
  ECO and final databases, DEF, netlist and SPEF. The GDS differs only in
  its date fields. The flow therefore repeats exactly at a fixed thread
  count, and the step from ``top_route_2`` to ``top_route_3`` comes from the
  two commits alone.
- ``top_route_2`` rebuilt from commit ea951c1 on the same inputs and 4
  threads repeated its recorded figures at every stage (+56.3, +2.8, +58.6,
  +97.7 and +97.5 ps, 14,117 cells). Its final DEF holds the same lines as
  the one that sign-off exported from ``top_route_2`` (compared sorted, since
  the export orders the blockages differently), apart from the header
  comment.
- Lane. ``lane_signoff_2`` states that ``lane_rebuild`` came out identical
  to ``lane_route``, from its figures (setup, hold, cells, insertion,
  spread). The database of ``lane_route`` is no longer there, so no file
  comparison can be made. ``lane_route.rst`` records that ``lane_route_6``
  and ``lane_route_7`` differed, without their thread counts.

Not run
-------

- Of sign-off, only the slack and electrical groups ran on the layout with
  the margin. Routing, DRC, LVS, IR drop and the other checks did not, and
  of the flat timing only func mode at SS.
- The fix was tried on ``top_route_3``'s inputs only, not on the layouts
  with spare cells that are to come.
- The sharing of delay buffers was not written or tried.
