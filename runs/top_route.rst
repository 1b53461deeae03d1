Routed top, ECO and GDS
=======================

These runs carry ``mlse_top`` from placement to a routed, filled database
and its GDS, with ``make layout-top``. The inputs were copied before each
series, so that the lane's and the top's own rebuilds could not change them
during a run:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Top netlist (sha256)
     - Lane LEF, slow view, fast view (sha256)
     - Runs
   * - first (build/top/pnr_inputs)
     - e857275c01d33629, LVT and SLVT synthesis
     - 1174c145b86c07fe, 99c2f3afa7658ad0, f5af021bd1ebe8b4
     - top-route-1 to top-htree-low
   * - second (build/top/pnr_inputs2)
     - df3e26229d7cc0f5, LVT and RVT synthesis
     - 97d8f1c8ca7cd99e, 61fdf29f8f36e4ba, 8559f7f289061896
     - top-inputs-2 to top-final

Both lane views were written before the lane's clock tree, and the SRAM view
is typical only, so every timing figure here is an estimate. Setup is read
at SS, hold at SS and FF, in both modes, with the project's constraints and
5% derates. After routing the wires are extracted with the kit's rules.

Flow
----

- Global route with 25% of every layer held back, a balance of the clock
  branches on it, setup and hold repair, and an incremental route of the
  changed nets. Overflow stops the run before detailed routing. Hold is
  repaired to a margin of 15 ps, which leaves room for flat timing with the
  lane's netlist and for sign-off's own extraction.
- Detailed route on M2 to M7.
- ECO on the routed database (``flow/top/eco.tcl``), in two rounds. The first
  balances the clock branches once more on the extracted wires, routes the
  changed nets and extracts again. The second repairs setup and hold. Each
  round legalizes only the new and resized cells, takes the wires off the
  nets whose pins changed, and routes those nets.
- Filler and decap cells, a rule check, a check of the scan chains against
  their list, the final SPEF, DEF and netlists, and the GDS merge with the
  kit's cell GDS.

Faults and fixes
----------------

``top-route-1`` balanced the clock branches on placement estimates only.
After routing, the trunks over the lanes came out faster than estimated::

  slow_lane_0_core_clk_insertion_ps 248.6
  slow_core_clk_register_insertion_ps 321.8 330.0 350.0
  slow_cfg_clk_register_insertion_ps 351.3 352.6 353.6
  slow_hierarchy_skew_ps 109.5

The same run missed hold in shift at FF by 32.2 ps. The shift constraints had
been read before the shift scenes existed, so their port budgets counted from
an ideal clock instead of the mean register arrival. The modes are now read a
second time once their scenes are new.

``top-route-2`` read the budgets right but still balanced on placement
estimates. At global route the strip's registers stood about 75 ps after the
lanes, setup missed by 45.4 ps at ``u_lane_0/tbl_wr_data[16]`` and the hold
repair inserted 3,983 buffers. The router then took its setup repair back,
because that had cost hold slack.

The branches are since balanced on global routes too, and once more in the
ECO. ``top-route-3`` routed with positive slack everywhere but kept only
4.9 ps of hold at FF, and the ECO ``top-eco-1`` brought the margin back.

Three changes then cut the cells that the repairs added:

- ``top-cts-cluster``: larger clusters at the leaves made the strip tree one
  level shallower (see ``top_cts.rst``).
- ``top-scan-reorder``: the chains grouped by clock leaf (see
  ``top_scan.rst``).
- ``top-hold-missed``: the router's hold repair also pads ends that meet the
  margin. In ``top-scan-reorder`` the ECO found one end under the margin and
  inserted 1,234 buffers, and 2,314 nets were routed again. With padding off
  the same ECO inserted 48 buffers and routed 99 nets again.

``top-htree-low`` moved the lane H-tree buffers to the M6 band 6 um lower,
to clear the tightest area of the global route at the top of lane 3. The
tightest area stayed there (104% at (279.3, 164.2) um) and setup fell to
48.6 ps, so the change was taken back. That area lies under SRAM 3, in the
gap through which the wires from the centre reach lanes 0 to 3.

On the second inputs (``top-inputs-2``) the strip tree grew to seven and
eight levels and the lanes were delayed to 376 ps to meet it. The strip got
an H-tree of its own, the clock-tree stage now balances and repairs on a
global route, and a buffer after the multiplexer keeps the branches apart
(``top-strip-htree`` to ``top-root-buffer`` in ``top_cts.rst``). A clock
change in the ECO left new nets at the root without parasitics until they
were routed, and the hold repair that followed in the same round left 3.4 ps
(``top-strip-htree``). The ECO therefore routes and extracts the clock round
before it repairs timing.

.. list-table:: Routed runs, after the ECO where there was one
   :header-rows: 1

   * - Run
     - Setup WNS SS (ps)
     - Worst hold (ps)
     - Lane pins SS (ps)
     - Hierarchy SS (ps)
     - Cells
     - DRC
   * - top-route-1
     - 8.1
     - -32.2
     - 244 to 250
     - 109.5
     - 16,379
     - 0
   * - top-route-3
     - 24.6
     - 4.9
     - 301 to 306
     - 53.2
     - 14,935
     - 0
   * - top-eco-1
     - 25.2
     - 16.9
     - 328 to 333
     - 28.2
     - 16,174
     - 0
   * - top-scan-reorder
     - 75.6
     - 17.1
     - 302
     - 40.1
     - 15,474
     - 0
   * - top-hold-missed
     - 102.6
     - 15.1
     - 302 to 305
     - 38.3
     - 12,577
     - 0
   * - top-inputs-2
     - 80.1
     - 15.1
     - 375 to 378
     - 31.7
     - 12,700
     - 0
   * - top-strip-grt
     - 74.2
     - 2.3
     - 317 to 323
     - 39.9
     - 13,169
     - 0
   * - top-final
     - 63.3
     - 15.1
     - 333 to 337
     - 42.1
     - 13,114
     - 0

Result
------

``top-final`` on the second inputs (build/top/pnr), 4 threads: 3 min
from the netlist to the GDS and the pictures. Cells are the top's own,
without taps, fillers, lanes and SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Worst hold (ps)
     - Overflow (tracks)
     - DRC
     - Cells
     - Cell area (um2)
   * - Placement (ideal clocks)
     - 61.0
     - 1.0
     -
     -
     - 11,451
     - 1,919.1
   * - Clock tree (on a global route)
     - 34.8
     - 15.1
     -
     -
     - 12,849
     - 2,064.7
   * - Global route
     - 35.8
     - 15.3
     - 0
     -
     - 12,886
     - 2,067.1
   * - Detailed route
     - 48.6
     - 5.3
     -
     - 0
     - 12,886
     - 2,067.1
   * - ECO
     - 63.4
     - 13.0
     -
     - 0
     - 13,114
     - 2,085.0
   * - Final, filled
     - 63.3
     - 15.1
     -
     - 0
     - 13,114
     - 2,085.0

Setup is the worst of core_clk, cfg_clk and cfg_clk_out at SS in ``func``;
no path has negative slack at any stage from the tree on, and setup in
``shift`` keeps at least 215 ps. Hold is the worst of all clocks at SS and FF
in both modes. The ECO report's 13.0 ps and the final 15.1 ps come from two
extractions, before and after the filler cells. The ECO took one delay
buffer from the cfg_clk branch, inserted 229 hold buffers and routed 481
nets again. The detailed routes and the final rule check reported no
violations, and ``check_antennas`` none. The top's utilization is 20.90% of
its own area against the target of 54% (open item R6 of the design review).

The global route ends 2 to 3 tracks over the capacity left after the 25%
hold-back, on edges that all still have free tracks, and with no overflow
against the real tracks.

Most of the 1,531 hold buffers sit between the lanes' outputs and the strip's
registers (992 of them end at a D pin, and 479 chains start at a lane pin).
The lane view has no clock tree, so its outputs switch early against the
strip's clock; these buffers will change with the lane's real view.

Hand-off files in build/top/final: ``mlse_top.odb``, ``mlse_top.def``, ``mlse_top.gds``,
``mlse_top.v`` (without fillers and taps), ``mlse_top.pg.v``,
``mlse_top.spef`` and ``mlse_top.chains.tsv``. The pictures of the routed top
are build/top/pictures/mlse_top_routed.png and mlse_top_routed_strip.png,
with the signal wires on M2 to M7.

The GDS holds 206 kinds of placed cell, 204 of them from the kit's GDS::

  gds: fakeram7_128x64 stays as its LEF view (pins and outline only)
  gds: mlse_lane stays as its LEF view (pins and outline only)

The SRAM has no layout in the kit, and the lane has no GDS until it is routed,
so both are their LEF pins and outlines in this GDS.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Routing report missing
     - ``drc_count: no report build/top/bad/none.rpt``
   * - Routing report with two violations
     - count 2
   * - Lane view without a ``max_clock_tree_path`` arc
     - ``report_clock: no max_clock_tree_path arc at core_clk in ...``
   * - Clock arrival asked at a data pin
     - ``report_clock: u_axi_regs.enable$_DFFE_PP_/D is not on a clock
       network``
   * - Constraints naming a missing port
     - ``constraints: Error: missing_port.sdc, 4 get_ports core_clock
       matches nothing``
   * - GDS merge with the LVT cell GDS only
     - ``gds: 142 cells have no layout: AND2x2_ASAP7_75t_R, ...``

Not run or not met
------------------

- No sign-off run, KLayout DRC or LVS on this GDS, IR-drop analysis, flat
  timing with the lane's netlist, equivalence check of the scan or routed
  netlist, or scan shift simulation.
- No metal fill: the kit's platform has no fill rules, and the rows are
  filled with filler and decap cells only.
- The timing rests on the lane's pre-tree view and the SRAM's typical view.
  The lane's tree will shift the clock balance (see ``top_cts.rst``).
- The figures of the runs before ``top-final`` were read from their reports
  at the time; those databases have since been replaced.
