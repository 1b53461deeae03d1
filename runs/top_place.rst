Placed top with the lane's first abstract
=========================================

``mlse_top`` was floorplanned and placed by ``make place-top`` with the lane's
first abstract (build/lane/abstract of the 13-engine lane, 86.4 x 167.04 um,
copied to build/top/lane_snapshot, LEF sha256 1174c145b86c07fe) and the
top's ``func`` constraints. The top's own synthesis did not exist yet, so a
scratch synthesis of ``rtl/top`` with the same constraints stood in (8,812
cells, build/top/syn_scratch2). Setup is at SS and hold at FF, with the SRAM's
typical view at both, ideal clocks and placement parasitics. The floorplan
ran with the router's strict mode and passed its closing checks.

IR drop at the top row
----------------------

A drop analysis of an earlier placement (``top-place-1``, build/top/run5, on
the scratch constraints) with the sources of ``scripts/bump_sources.py``
gave::

  Net              : VDD
  Worstcase IR drop: 7.10e-02 V
  Percentage drop  : 10.15 %

It did not change with the lane power, and the worst nodes were the cells of
the top row between x = 400 and 431 um. That rail had one drop from M7 over
135 um, because the north pins (0.48 um deep, 0.576 um apart in the centre)
take the place of the M2 to M7 via stacks in the top row. The rows now end
0.81 um below the north edge, clear of the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Top row to north edge (um)
     - VDD drop, 40 mW a lane
     - VDD drop, 80 mW a lane
     - VSS drop, 80 mW a lane
   * - top-place-1 (run5)
     - 0.27
     - 10.15%
     - 10.17%
     - 0.93%
   * - top-place-2 (run6)
     - 0.81
     - 0.55%
     - 0.71%
     - 0.93%
   * - top-place-4 (run9)
     - 0.81
     - 0.64%
     - 0.71%
     - 0.93%

The analysis is the router's own, at 0.7 V, with each lane drawing 40 or
80 mW (no lane power figure exists yet), 1.5 mW per SRAM, the top's cells at
their default activity, and M8 and M9 at the extraction rules' resistance.
These are estimates against the 2.0% share of the top. The drop that counts is
sign-off's, with the sources in ``signoff/mlse_top.bumps.toml``, and it has not
been run.

Result
------

``top-place-4`` (build/top/run9), 4 threads, about 30 s for floorplan,
placement and pictures:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 727.488 x 191.430 um
   * - Lane pitch, channel
     - 91.584 um, 5.184 um
   * - Strip height
     - 24.39 um
   * - Top's own area (die less lanes)
     - 23,805 um2
   * - Cells (logic), end caps and taps
     - 10,991 (8,796 from synthesis), 10,609
   * - Cell area, SRAM area
     - 1,733 um2, 2,889 um2
   * - Top utilization (cells, taps and SRAMs over its own area)
     - 19.42% (target 54%, open item R6)
   * - core_clk setup WNS / TNS
     - +98.8 ps / 0
   * - core_clk hold WNS / TNS (FF, before the clock tree)
     - -11.9 ps / -322.5 ps
   * - cfg_clk setup WNS / TNS
     - +223.4 ps / 0
   * - cfg_clk hold WNS / TNS (FF, before the clock tree)
     - -6.2 ps / -349.9 ps
   * - Global-route trial overflow
     - 1 track, tightest 97%

The hold misses are short paths under ideal clocks with 10 ps of
uncertainty, and are left to the repair after the clock tree. Placement
added about 2,200 cells, mostly buffers in chains on the long wires to the
lanes' north pins and to the north ports.

The endpoint check left out 64 scan outputs of lane chains that the lane's
view does not carry yet, the clock source port ``cfg_clk_out`` and the 16
lane reset pins that the constraints bound with ``set_max_delay``. On the
placement of ``top-place-3`` with the framer output delays taken out of the
constraints it stopped with ``check_top_endpoints: 520 unconstrained endpoints, such as
frm_data_0[0], ...``.

``scripts/check_floorplan_top.py`` passed 12 items on this DEF and listed the
utilization as open. It was seen to fail once on each of these inputs, made
from this DEF by hand:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Report line
   * - u_lane_3 turned to FN
     - ``FAIL top/lanes: ...; u_lane_3 FIXED FN at y 0``
   * - frm_data_2[5] moved to the south edge
     - ``FAIL top/pins: ...; frm_data_2[5] is not on the north edge``
   * - Blockage of the first channel taken out
     - ``FAIL top/channel_keepouts: 6 of 7 channels under a placement blockage``
   * - An M6 band over lane 0 closed
     - ``FAIL top/m6_share: at least 32.2% of the M6 tracks open over every lane``
   * - Sources of an older die
     - ``FAIL top/supply_sources: 128 of 2048 sources on an M9 strap of their net``

The floorplan stopped, as it should, on a lane abstract with an M6
obstruction in a reserved band (``blockages: the lane abstract has an M6
obstruction in the band at 1.920 um``).

Not run or not met
------------------

- The top's own synthesis, the lane's stitched views and the top's scan swap
  and stitching were not there, so the placed timing is an estimate.
- The ``shift`` mode was not timed.
- The top utilization target of 54% is not met (19.42%), as derived in the
  plan.
- No detailed routing, DRC, LVS or sign-off check was run. The overflow comes
  from a scratch global-route script, not from the flow.
