Lane from placement to GDS
==========================

The run ``lane_route`` takes the synthesized lane (13 engines, 40,325 cells,
the 64 falling-edge capture registers as ``DFFLQNx1``) through placement with
scan stitching and port buffers, the clock trees, global and detailed
routing, the ECO round, fill, the GDS and the views, with the scripts of this
folder as they stand. ``make final-lane gds-lane abstract-lane`` took 7 min 23 s
to the GDS and 36 s for the seven views, on 8 and 3 threads. Timing is at the
slow corner for setup and at the fast corner for hold, in both modes, with 5%
derates.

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
     - 24.0
     - 0
     -
     -
     -
     -
     - 8,494
   * - Clock trees and repair
     - 0.7
     - 0
     - 10.2
     -
     -
     - 45,399
     - 8,664.5
   * - Global route and repair
     - 8.0
     - 0
     - 8.1
     - 0
     -
     - 45,692
     - 8,713.6
   * - Detailed route
     - 13.5
     - 0
     - 9.0
     -
     - 0
     - 45,692
     - 8,713.6
   * - ECO
     - 13.5
     - 0
     - 10.4
     - 0
     - 0
     - 45,695
     - 8,713.8
   * - Fill and final check
     - 13.5
     - 0
     - 10.4
     -
     - 0
     - 45,695
     - 8,713.8

Placement and global placement time with ideal clocks. Cells are counted
without taps and fillers, areas with the taps. The antenna check found nothing
after the detailed route and after the ECO. The ECO added 3 hold buffers and
routed 6 nets again.

Clocks and capture
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the trees
     - Global route
     - Routed
   * - core_clk insertion, slow (ps)
     - 273.1 to 296.9
     - 280.2 to 314.1
     - 262.6 to 287.4
   * - core_clk skew, slow and fast (ps)
     - 23.9, 18.7
     - 33.9, 30.7
     - 24.8, 20.6
   * - adc_fclk insertion, slow (ps)
     - 134.0 to 244.3
     - 135.6 to 249.6
     - 133.2 to 240.6
   * - Capture spread, slow and fast (ps)
     - 21.8, 16.8
     - 21.8, 16.6
     - 20.5, 15.7

The routed capture has at least 559.8 ps of setup slack and 440.3 ps of hold
slack over the 64 bits and both edges. Against the extracted wires, the
placement estimate of the core_clk insertion reads 10 to 12 ps high and the
global route 20 to 27 ps. The buffer that sign-off wants on the ``core_clk`` pin takes
about 20 ps of the insertion (``lane_port_buffers.rst``).

The tree stage made 612 buffers for core_clk and 62 behind the FIFO clock
gates. The hold repairs added 468 buffers after the trees, 143 on global
routes and 3 in the ECO, nearly all on scan inputs. Placement buffered 212
ports and kept the buffers of seven by hand::

    place: port buffers kept on adc_rst_n core_rst_n adc_fclk core_clk scan_clk scan_en scan_mode
    scan_reorder: 11698 of 12822 links between flops of one clock leaf, 3 idle repeaters removed

The worst setup path after routing is the one of the placed lane, the table
write decode from ``tbl_wr_level`` to ``u_table.pending_row``. Its capture
register takes its clock about 49 ps before the mean register arrival, from
which the 470 ps input budget counts.

Checks on the result
--------------------

- ``make eq-lane LANE_EQ_NETLIST=build/lane/pnr/6_final.v``: equivalent to the
  RTL with ``scan_en`` at 0 and the scan outputs left out, 21 s.
- ``check_floorplan.py --chains stitched`` on the placed DEF: 24 passed.
  On the final DEF it passed its layout items (no wire above M6, bands and
  straps, pins) and then stopped on a read error, because its DEF reader does
  not take the router's patches (``RECT`` in a routed net). The chains of the
  final DEF were not checked by it.
- ``signoff run signoff/mlse_lane.toml --only slack,electrical`` on
  ``build/lane/final``, 5 min 24 s::

      PASS  electrical   13 of 13 items passed, 320 s
              note: neither Liberty nor the SDC limits fanout
      PASS  slack        33 of 33 items passed, 321 s
      figures: period_ns=0.94118 setup_slack_ns=0.024627 hold_slack_ns=0.009744

  Sign-off's own extraction gives 11 ps more setup slack than the flow's
  report and 0.7 ps less hold slack.

Not run
-------

- The project's capture and clock reports under ``scripts/checks`` were not
  run on this lane. ``clock_report.tcl`` stops on the ``SDFL`` cells of the
  falling-edge capture, whose edge it does not recognise.
- No scan shift simulation, no static drop analysis, no DRC or LVS by the
  kit's decks.
