Spare cells, the table port's late clock and the empty SRAM cells
=================================================================

Both levels now carry spare cell groups, added at placement by
``flow/lane/spare_cells.tcl`` (36 groups in the lane, 8 in the top's strip,
listed in ``doc/plan.rst``). The top's GDS writes the SRAMs as empty cells.
This record covers the layouts that followed: ``lane_route_8`` and
``top_route_4`` with the spares alone, ``lane_route_9`` with the late clock
at the table port, and ``top_route_5`` on its views with the 40 ps repair
margin of ``top_margin.rst``.

Spare cells
-----------

The placement log of the lane::

   spare_cells: 36 groups of 9 cells, 45.14 um2, flops on u_core_clock_mux.clk_out
   spare_cells: spare_0_0 ends at 13.770 11.340
   spare_cells: spare_3_0 ends at 77.274 11.070

and of the top, where every group found a span in the strip between the
SRAM halos::

   spare_cells: 8 groups of 9 cells, 10.03 um2, flops on u_clocking.u_core_mux.clk_out
   spare_cells: spare_0_0 ends at 47.790 181.440

The repair reports each tie cell as a constant output with too many pins
(RSZ-9918, 36 times in the lane) and leaves it, as intended, since the tie
cells are dont_touch. The placement's endpoint check passes, so the spare
flops, whose D, SI and SE inputs are tied low, leave no unconstrained
endpoint. The lane's sign-off checks ``structure``, ``equiv``, ``crossings``,
``lvs`` and ``rtl`` passed on ``lane_route_8`` (``--only`` run), and its
whole run passed on ``lane_route_9`` (below). The scan checks of the project
leave cells named ``spare_C_R_N`` out of the chains.

Table port after the spares
---------------------------

With the spares the lane's setup slack at SS fell from +5.4 ps
(``lane_rebuild``) to -1.1 ps in the flow. Every failing end was a
``u_table.pending_row`` register at the end of the write level decode from
``tbl_wr_level``, with the 470 ps input budget counted from the mean
register arrival::

   Startpoint: tbl_wr_level[2] (input port clocked by core_clk)
   Endpoint: u_table.pending_row[16]$_DFFE_PP_
    274.82 ^ u_table.g_bank[0].g_level[7].stored[12]$_DFF_P_/CLK   (budget reference)
   1170.08 ^ u_table.pending_row[16]$_DFFE_PP_/CLK                   (capture, 941.18 later)
             -1.07   slack (VIOLATED)

The capture register took its clock 45.7 ps before the reference register.
The tree builder spreads arrivals up to its 40 ps skew bound, and these
registers fell at the early end, so their input budget shrank by that much.
Placement moved them a little with the spares, and the path missed.

The clock tree stage now finds every register whose worst path from an
input port has less than 15 ps of slack at SS and whose own paths out have
60 ps or more, and puts one SLVT ``BUFx2`` on its leaf net ahead of it
(``USEFUL_SKEW_*`` in ``flow/lane/settings.tcl``). In this layout that is
40 registers on 10 leaf nets, all ``pending_row`` bits::

   cts: 40 registers on 10 leaf nets clocked later

.. list-table::
   :header-rows: 1

   * - Stage
     - ``lane_route_8`` WNS / TNS (ps)
     - ``lane_route_9`` WNS / TNS (ps)
     - Hold at FF (ps)
   * - Clock tree
     - -7.0 / -78.9
     - +4.9 / 0
     - 10.1, 10.2
   * - Global route
     - -6.6 / -50.6
     - +1.5 / 0
     - 9.1, 7.7
   * - Detailed route
     - -2.6 / -9.0
     - +5.2 / 0
     - 8.3, 8.9
   * - Final
     - -1.1 / -2.5
     - +5.2 / 0
     - 10.3, 10.3

The worst path of ``lane_route_9`` is the path metric update inside an
engine (``g_engine[5].u_engine.first_acs`` to ``path_metric``), as in the
layouts before the spares. The lane was rebuilt from an empty build folder
in a second checkout and gave the same ``5_3_eco.odb``, byte for byte, as the
trial run from a copy of ``lane_route_8``'s tree.

Top
---

``top_route_4`` (spares, on the ``lane_route_8`` views, before the repair
margin) ended at +50.4 ps of setup and +15.7 ps of hold at FF in the flow.
``top_route_5`` (on the ``lane_route_9`` views, with the 40 ps repair
margin on global routes) ended at +46.2 ps and +15.4 ps. The worst path of
both is the cfg_clk to core_clk compare of the metric generator that
``top_margin.rst`` describes.

SRAM cells in the GDS
---------------------

The top's GDS now holds each SRAM as an empty cell, as a stock block streams
the kit's memories, so sign-off takes the SRAM as a black box drawn from its
LEF pins, supply rails included. The merge log says::

   gds: fakeram7_128x64 is written as an empty black box

LVS passed on ``top_route_4`` with this GDS (``--only drc,lvs``, 1,148 s,
7 of 7 items). Its DRC was stopped at 75 of 292 windows to free the machine.
The raw deck output of those windows still holds M4.S.2 markers between a
top wire on an SRAM pin and the start of that SRAM's M4 rail, but sign-off
counts no marker that lies inside a black box's pins on the marker's layer,
and these lie inside the SRAM's M4 pin area. The whole top run of the
release decides this.
