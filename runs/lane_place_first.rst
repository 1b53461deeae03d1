First placement of the full lane
================================

The first layout of ``mlse_lane`` at full size, from the netlist of
``make synth-lane`` (13 engines, 40,039 cells, 12,850 registers) through the
floorplan, global placement, design-rule and setup repair and detailed
placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks
and estimated wires, against the 941.176 ps period less 30 ps of uncertainty.

Floorplan
---------

The outline came out at 86.400 x 167.040 um with a core of 84.672 x 164.700 um
(610 rows), aspect 1.945 and a start utilization of 58.0%. The swap made 12,830
scan flops and kept the 20 synchronizer and reset-synchronizer stages. 29 bands
reserve 870 of 2,610 M6 tracks. From ``2_floorplan.rpt``::

    die_um 86.400 167.040
    core_um 84.672 164.700
    aspect 1.945
    cell_area_um2 8090.9
    utilization_pct 58.02

Timing
------

Every endpoint met. The worst core_clk path comes from the table port: the
write level decode from ``tbl_wr_level[2]`` to ``u_table.pending_row[2]``
(16 cells after the 470 ps input delay) has 26 ps of slack. The worst path
between registers is the path metric update of an engine, from
``g_engine[10].u_engine.first_acs`` through the adder carry and the compare to
``g_engine[10].u_engine.path_metric[3][6]`` (about 18 cells, 813 ps), with
75 ps of slack. Both lie in the RTL's logic depth, not in long wires, and
neither needs a change to the RTL or the floorplan at this stage. From
``3_place_core_clk.rpt``::

    Startpoint: tbl_wr_level[2] (input port clocked by core_clk)
    Endpoint: u_table.pending_row[2]$_DFFE_PP_
     470.00  470.00 ^ input external delay
             857.77   data arrival time
             883.60   data required time
              25.82   slack (MET)

Slew and capacitance limits were met after repair (worst slew slack 139 ps).
Layout swapped most cells to RVT where slack allowed, and added no SLVT cells.
The synthesized netlist had 326 SLVT cells, and 4 remain.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Cells
     - LVT / RVT / SLVT
   * - Global placement
     - 5.9
     - 0
     - 8,462
     - 43,593
     - 3,759 / 39,826 / 8
   * - Detailed placement after repair
     - 25.8
     - 0
     - 8,480
     - 43,652
     - 4,157 / 39,491 / 4

Cells are counted without the 2,138 taps, and areas with them. The placed
utilization is 60.8% of the core. The floorplan check passed all 22 items.
The stages took 26 s to global placement and 46 s more through detailed
placement, the abstract, the three timing views and the picture, on 8
threads.

The early sign-off run on the DEF of global placement ended PARTIAL, as it
must, with its five groups passed (lock, taps, constrained, exceptions and
sdc) in 5 min 17 s. It notes that ``adc_rst_n`` and ``core_rst_n`` are timed
by their ``set_max_delay`` alone.

The netlists of global placement and of detailed placement were each proven
equal to the RTL with ``scan_en`` held at 0 (about 17 s each). The proof needs
the RVT Liberty files besides those of synthesis, because of the swaps to RVT.

Not checked
-----------

- Hold, clock skew and the capture spread wait for the clock tree.
- The grid's static drop was not analysed.
- Routing congestion is only the placer's estimate. No global route was run.
- The scan chains are not stitched, and the chain part of the floorplan check
  ran in its unstitched mode.
