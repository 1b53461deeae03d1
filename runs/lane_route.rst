Lane from placement to GDS
==========================

The run ``lane_route`` takes the synthesized lane (13 engines, 40,325 cells,
the 64 falling-edge capture registers as ``DFFLQNx1``) through placement with
scan stitching and port buffers, the clock trees with the balanced ADC
fishbone, global and detailed routing, the ECO round, fill, the GDS and the
views, with the scripts of this folder as they stand and the constraints in
which the functional scan ports count from the mean clock arrival. It ran
into ``build/lane/run9`` and was copied to ``build/lane/pnr``,
``build/lane/final`` and ``build/lane/abstract``. ``make final-lane gds-lane``
took 13 min to the GDS, of which the detailed route 17 s, and
``abstract-lane`` 44 s for the seven views, on 8 and 3 threads of a shared
machine. Timing is at the slow corner for setup and at the fast corner for
hold, in both modes, with 5% derates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cells
     - Area (um2)
   * - Global placement
     - 4.1
     - 0
     -
     -
     -
     -
     - 8,498
   * - Placement, chains stitched
     - 22.9
     - 0
     -
     -
     -
     -
     - 8,494
   * - Clock trees and repair
     - -7.9
     - -76.1
     - 10.1
     -
     -
     - 45,232
     - 8,677.3
   * - Global route and repair
     - -4.5
     - -32.3
     - 8.8
     - 0
     -
     - 45,386
     - 8,689.4
   * - Detailed route
     - 5.4
     - 0
     - 7.6
     -
     - 0
     - 45,386
     - 8,689.4
   * - ECO
     - 5.4
     - 0
     - 10.2
     - 0
     - 0
     - 45,394
     - 8,690.0
   * - Fill and final check
     - 5.4
     - 0
     - 10.2
     -
     - 0
     - 45,394
     - 8,690.0

Placement and global placement time with ideal clocks. Cells are counted
without taps and fillers, areas with the taps. The antenna check found nothing
after the detailed route and after the ECO. The ECO added 8 hold buffers and
routed 16 nets again.

The ends that missed before the detailed route are those of the placed lane,
the table write decode from ``tbl_wr_level`` to ``u_table.pending_row``. Their
capture registers take their clock about 50 ps before the mean register
arrival, from which the 470 ps input budget counts. The placement and global
route estimates read these paths slower than the extraction does.

Clocks and capture
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the trees
     - Global route
     - Routed
   * - core_clk insertion, slow (ps)
     - 267.8 to 289.5
     - 272.5 to 297.8
     - 258.3 to 280.4
   * - core_clk skew, slow and fast (ps)
     - 21.7, 23.6
     - 25.3, 29.2
     - 22.1, 21.7
   * - adc_fclk insertion, slow (ps)
     - 228.9 to 267.6
     - 230.0 to 268.8
     - 227.2 to 265.2
   * - Capture spread, slow and fast (ps)
     - 42.4, 16.9
     - 42.7, 16.7
     - 41.2, 15.4

The routed capture has at least 613.1 ps of setup slack and 327.2 ps of hold
slack over the 64 bits and both edges. At the slow corner the capture flops
of the falling edge see their clock about 20 ps later than those of the
rising edge in the hold view, which is most of the spread. The project's
capture report (``make checks-lane CHECK_STAGE=routed``, on the final netlist
and SPEF in OpenSTA) gave 45.2 ps at the slow corner and 13.2 ps at the fast
one, with 619.1 ps of setup and 325.4 ps of hold slack, and passed.

The functional views give a largest clock tree latency, at the smallest input
slew, of 263.4, 206.8 and 177.0 ps for core_clk at the slow, typical and fast
corner, and 232.8, 173.6 and 140.7 ps for adc_fclk.

The tree stage made 610 buffers for core_clk, 62 behind the FIFO clock gates
and 64 delay buffers in the fishbone's ribs. The hold repairs added 231
buffers after the trees, 154 on global routes and 8 in the ECO, nearly all on
scan inputs::

    cts: adc_fclk direct registers at 75.9 ps, gated registers at 173.0 ps
    cts: adc_fclk direct registers at 178.5 ps, gated registers at 167.7 ps
    cts: 64 adc_fclk delay buffers
    place: port buffers kept on adc_rst_n core_rst_n adc_fclk core_clk scan_clk scan_en scan_mode
    scan_reorder: 11701 of 12822 links between flops of one clock leaf, 3 idle repeaters removed

Before the balance
------------------

``lane_route_8`` ran the same flow without the fishbone's delay chains. It
ended at 6.9 ps of setup WNS with a capture spread of 21.1 ps at the slow
corner, but its worst end before the detailed route was the first link of
scan chain 0, from ``scan_in[0]`` on the north edge to
``u_capture.fall_word[0]`` in the capture row (-20.3 ps after the trees).
Chain 0 must start with the falling-edge flops, which all lie in the capture
row, so that link crosses the lane. Its budget counts from the mean adc_fclk
arrival, which the FIFO storage held about 100 ps after the capture row, and
left about 120 ps for 165 um. The balance moves the capture row to the mean
and gives that link about 100 ps more. ``runs/lane_clock_tree.rst`` compares
the two runs.

Run to run
----------

The flow does not give the same layout twice. ``lane_route_6`` and
``lane_route_7`` ran the same netlist, constraints and scripts (the second
with comments changed only) and ended at 13.5 and 2.6 ps of setup WNS. The
difference appeared in the setup repair after the trees (0.7 against
-26.2 ps). Both runs shared the machine with other jobs.

Checks on the result
--------------------

- ``make eq-lane LANE_EQ_NETLIST=build/lane/pnr/6_final.v``: equivalent to the
  RTL with ``scan_en`` at 0 and the scan outputs left out, 24 s.
- ``check_floorplan.py --chains stitched`` on the placed DEF: 24 passed.
  On the final DEF of ``lane_route_6`` it passed its layout items (no wire
  above M6, bands and straps, pins) and then stopped on a read error, because
  its DEF reader does not take the router's patches (``RECT`` in a routed
  net). The chains of the final DEF were not checked by it.
- ``signoff run signoff/mlse_lane.toml --only slack,electrical`` on
  ``build/lane/final``, 8.5 min::

      PASS  electrical   13 of 13 items passed, 507 s
              note: neither Liberty nor the SDC limits fanout
      PASS  slack        33 of 33 items passed, 510 s
      figures: period_ns=0.94118 setup_slack_ns=0.00941 hold_slack_ns=0.009688

- ``make checks-lane CHECK_STAGE=routed``: Vt mix (SLVT 1.48% of 45,394
  cells), utilization and the capture report at both corners passed. The
  clock report stopped at both corners on the falling-edge capture flops::

      Error: clock_report.tcl, 188 cannot tell the active clock edge of SDFLx1_ASAP7_75t_R (u_capture.fall_word[0]$_DFF_N_/CLK)

  so the project's own insertion and skew checks did not run on this lane.
  The figures above come from the flow's reports.

Not run
-------

No scan shift simulation, no static drop analysis, and no DRC or LVS of this
run by the kit's decks. The whole sign-off run of ``lane_signoff_1.rst`` was
made on an earlier layout.
