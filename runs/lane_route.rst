Lane from placement to GDS
==========================

The run ``lane_route`` takes the synthesized lane (13 engines, 40,325 cells,
the 64 falling-edge capture registers as ``DFFLQNx1``) through placement with
scan stitching and port buffers, the clock trees, global and detailed
routing, the ECO round, fill, the GDS and the views, with the scripts of this
folder as they stand and the constraints in which the functional scan ports
count from the mean clock arrival. ``make final-lane gds-lane abstract-lane``
took about 13 minutes to the GDS and one minute for the seven views, on 8 and
3 threads of a loaded machine. Timing is at the slow corner for setup and at
the fast corner for hold, in both modes, with 5% derates.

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
     - -20.3
     - -20.3
     - 10.1
     -
     -
     - 45,335
     - 8,645.1
   * - Global route and repair
     - -12.2
     - -13.3
     - 8.2
     - 0
     -
     - 45,599
     - 8,696.7
   * - Detailed route
     - 6.9
     - 0
     - 7.9
     -
     - 0
     - 45,599
     - 8,696.7
   * - ECO
     - 6.9
     - 0
     - 10.3
     - 0
     - 0
     - 45,604
     - 8,697.1
   * - Fill and final check
     - 6.9
     - 0
     - 10.3
     -
     - 0
     - 45,604
     - 8,697.1

Placement and global placement time with ideal clocks. Cells are counted
without taps and fillers, areas with the taps. The antenna check found nothing
after the detailed route and after the ECO. The ECO added 5 hold buffers and
routed 14 nets again.

The one end that missed before the detailed route is the first link of scan
chain 0, from ``scan_in[0]`` on the north edge to ``u_capture.fall_word[0]``
in the capture row on the south edge. Chain 0 must start with the
falling-edge flops, and these all lie in the capture row, so this link
crosses the whole lane. Its budget counts from the mean adc_fclk arrival
(about 227 ps) to a capture flop that takes its clock about 100 ps earlier,
which leaves about 120 ps for 165 um. It met by 6.9 ps once routed, because
the estimates of placement and global route read this long wire slower than
the extraction does. The next worst ends are the table write decode from
``tbl_wr_level`` to ``u_table.pending_row``, the worst path of the placed lane.

Clocks and capture
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the trees
     - Global route
     - Routed
   * - core_clk insertion, slow (ps)
     - 267.3 to 290.4
     - 272.6 to 298.2
     - 258.1 to 279.7
   * - core_clk skew, slow and fast (ps)
     - 23.2, 24.1
     - 25.6, 32.9
     - 21.6, 21.0
   * - adc_fclk insertion, slow (ps)
     - 133.6 to 243.0
     - 137.1 to 248.1
     - 131.7 to 238.6
   * - Capture spread, slow and fast (ps)
     - 21.4, 16.7
     - 21.1, 15.8
     - 21.1, 16.8

The routed capture has at least 558.5 ps of setup slack and 440.9 ps of hold
slack over the 64 bits and both edges. The project's capture report
(``make checks-lane CHECK_STAGE=routed``, on the final netlist and SPEF in
OpenSTA) gave a spread of 22.8 ps at the slow corner and 11.1 ps at the fast
one, with 564.7 ps of setup and 438.9 ps of hold slack, and passed. The buffer
that sign-off wants on the ``core_clk`` pin takes about 20 ps of the insertion
(``lane_port_buffers.rst``). The functional views give a largest core_clk
clock tree latency of 262.8 ps at the slow corner, 206.2 ps at typical and
176.4 ps at the fast corner, at the smallest input slew.

The tree stage made 610 buffers for core_clk and 62 behind the FIFO clock
gates. The hold repairs added 426 buffers after the trees, 145 on global
routes and 5 in the ECO, nearly all on scan inputs. Placement buffered 212
ports and kept the buffers of seven::

    place: port buffers kept on adc_rst_n core_rst_n adc_fclk core_clk scan_clk scan_en scan_mode
    scan_reorder: 11701 of 12822 links between flops of one clock leaf, 3 idle repeaters removed

Run to run
----------

The flow does not give the same layout twice. ``lane_route_6`` and
``lane_route_7`` ran the same netlist, constraints and scripts (the second
with comments changed only) and ended at 13.5 and 2.6 ps of setup WNS; the
difference appeared in the setup repair after the trees (0.7 against
-26.2 ps). Both runs shared the machine with other jobs.

Checks on the result
--------------------

- ``make eq-lane LANE_EQ_NETLIST=build/lane/run8/pnr/6_final.v``, the netlist
  of this run before it was copied to ``build/lane/pnr``: equivalent to the
  RTL with ``scan_en`` at 0 and the scan outputs left out, 25 s.
- ``check_floorplan.py --chains stitched`` on the placed DEF: 24 passed.
  On the final DEF of ``lane_route_6`` it passed its layout items
  (no wire above M6, bands and straps, pins) and then stopped on a read
  error, because its DEF reader does not take the router's patches (``RECT``
  in a routed net). The chains of the final DEF were not checked by it.
- ``signoff run signoff/mlse_lane.toml --only slack,electrical`` on
  ``build/lane/final``, 9 min::

      PASS  electrical   13 of 13 items passed, 545 s
              note: neither Liberty nor the SDC limits fanout
      PASS  slack        33 of 33 items passed, 547 s
      figures: period_ns=0.94118 setup_slack_ns=0.016585 hold_slack_ns=0.008798

- ``make checks-lane CHECK_STAGE=routed``: Vt mix (SLVT 1.48% of 45,604
  cells), utilization and the capture report at both corners passed. The
  clock report stopped at both corners on the falling-edge capture flops::

      Error: clock_report.tcl, 188 cannot tell the active clock edge of SDFLx1_ASAP7_75t_R (u_capture.fall_word[0]$_DFF_N_/CLK)

  so the project's own insertion and skew checks did not run on this lane.
  The figures above come from the flow's reports.

Not run
-------

No scan shift simulation, no static drop analysis, and no DRC or LVS of this
run by the kit's decks (the whole sign-off run of ``lane_signoff_1.rst`` was
made on an earlier layout).
