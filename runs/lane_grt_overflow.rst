Global route overflow beside the M5 straps
==========================================

The lane's global route must end without overflow before the detailed route
starts. ``global_route.tcl`` stops on any entry in the router's congestion
report, which the router writes only when gcell edges overflow.

Cause
-----

The first global routes held back 25% of every layer for the detailed router.
They ended with one to four gcell edges one track over that reduced capacity,
and every such edge lay in the column of gcells at x = 64.4 to 65.6 um. That
column holds the VDD and VSS M5 straps at x = 65.15 um. The grid joins M2 to
M5 under each strap at every rail, so the via stacks already take M2 and M3
tracks there, and the hold-back takes its share a second time. The same
column overflowed on M2 in one run and on M3 in another. From the
congestion report of ``lane_grt_025``::

    violation type: Horizontal congestion
        comment: capacity:12 usage:13 congestion:1
        bbox = (64.9800, 51.8700) - (65.5500, 52.4400) on Layer -

and from ``lane_grt_m2`` on the netlist with SDFL capture flops::

    violation type: Vertical congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (64.9800, 70.6800) - (65.5500, 71.2500) on Layer -

Fix
---

M2 and M3 keep 5% back and the layers above keep 20%
(``GLOBAL_ROUTE_LOW_LAYERS`` and ``GLOBAL_ROUTE_LOW_ADJUSTMENT`` in
``settings.tcl``). The congestion iterations were also raised from the
router's early end to 100, which left the same two edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Held back (M2, M3, M4 to M6)
     - Overflowing edges after global route
   * - ``lane_grt_025``
     - inverter ahead of the falling-edge flops
     - 25%, 25%, 25%
     - 4, then 1 after the repairs' incremental route
   * - ``lane_grt_020``
     - inverter
     - 20%, 20%, 20%
     - 2
   * - ``lane_grt_m2``
     - inverter
     - 5%, 20%, 20%
     - 0
   * - ``lane_grt_m2``
     - SDFL capture flops
     - 5%, 20%, 20%
     - 2 (M3)
   * - ``lane_route``
     - SDFL
     - 5%, 5%, 20%
     - 0

The detailed route of ``lane_route`` ended with no violation (see
``lane_route.rst``), so the tracks beside the straps sufficed.

The check was also run on the database of ``lane_route`` after the trees,
with 45% held back on every layer, where it stopped as it must::

    Error: grt_bad.tcl, 18 global_route_checked: 7382 gcell edges overflow, see build/lane/dev/exp/g6/reports/5_1_congestion.rpt

A later global route in the same session writes the markers of the earlier
one into its report, so the check removes them before each route. After the
repairs of ``lane_route_4`` the incremental route, which has three passes,
left one edge over, so the stage now routes the repaired design again in full
and checks that route.

Not tried
---------

Moving the M2 to M5 connection of the grid to fewer rails, or lowering the
placement density in the strap columns, would treat the cause in the grid
itself. Neither was tried.
