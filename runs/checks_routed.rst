Project checks on the routed design
===================================

``make checks-lane CHECK_STAGE=routed`` and ``make checks-top
CHECK_STAGE=routed`` ran on the routed lane (``lane_rebuild``,
``build/lane/pnr/6_final.*`` of 12:53) and on the routed top
(``top_route_3``, ``build/top/pnr/6_final.def`` and
``build/top/final/mlse_top.{v,spef}`` of 15:41), each on 4 threads. The
checks read the final netlists and the extracted SPEF of each corner. The kit
has one set of extraction rules, so both corners read the same SPEF. At the
top each lane's own netlist and SPEF stand under its instance, with the
lane's own mode settings and, in func, its FIFO exceptions. The lane took
9 min and the top 121 min on a machine with a load average of about 20.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - Lane floorplan, pins, bands and scan chains (routed DEF)
     - 24 items
     -
     - PASS
   * - Top floorplan, band, channels and supply layers (routed DEF)
     - 12 items; 14 H-tree buffers and no other logic in the 7 channels
     -
     - PASS
   * - Vt mix
     - SLVT 1.48% of 45,394 cells (lane), 5.74% of 13,299 (top)
     - 35%
     - PASS
   * - Utilization, lane
     - 58.11% at the start, 62.31% routed
     - 58%
     - PASS
   * - Utilization, top
     - 17.56% at the start, 19.45% routed
     - 54%
     - OPEN (review R6)
   * - core_clk in the lane alone, SS / FF
     - 255.4 to 277.4 ps, skew 22.1 / 164.1 to 185.8 ps, skew 21.7
     - 595, 80
     - PASS
   * - core_clk across the hierarchy, SS
     - 456.0 to 503.6 ps over 95,482 registers, skew 47.6 ps
     - 595, 100
     - PASS
   * - core_clk across the hierarchy, FF
     - 293.4 to 339.6 ps, skew 46.2 ps
     - 595, 100
     - PASS
   * - core_clk at the eight lane pins, SS / FF
     - 215.8 to 218.5 ps, spread 2.8 / 149.3 to 151.9 ps, spread 2.6
     - 20
     - PASS
   * - adc_fclk from the top's port, SS
     - 251.0 to 297.8 ps in every lane
     - 350
     - PASS
   * - Capture, lane alone, SS / FF
     - spread 45.2 / 13.2 ps; setup 662.4 / 619.1, hold 325.4 / 442.7 ps
     - 120
     - PASS
   * - Capture, eight placed lanes, SS / FF
     - spread 54.2 / 14.2 ps in each lane; setup 659.5 / 617.4, hold 317.9 /
       440.6 ps
     - 120
     - PASS
   * - Flat timing, func, SS / FF
     - setup +9.55 / +397.54 ps, hold +33.96 / +10.15 ps
     - 0
     - PASS
   * - Flat timing, shift, SS / FF
     - setup +517.15 / +645.61 ps, hold +34.84 / +10.41 ps
     - 0
     - PASS
   * - Scan shift simulation
     - 8 lane chains, 68 top chains through the eight lanes
     -
     - PASS
   * - Four-state run after reset (``make xcheck``)
     - no control output unknown
     -
     - PASS

The capture figures of the top count from the top's ports ``adc_data_L``
and ``adc_fclk_L``, so the ADC port buffers in the band and the top's wires
are in them. A path report of the flat top shows the data path starting at
the port and passing its port buffer before the lane, and the clock path
starting at ``adc_fclk_L`` (``runs/capture_ports.rst``). The eight lanes give
the same capture and adc_fclk figures to 0.1 ps. The summary counts OPEN as a
miss, so ``checks-top`` ends with 10 passed and 1 failed. Some report lines:

.. code-block:: text

   hierarchy              core_clk      95482        0      456.0      503.6       47.6  PASS
   lane core_clk pins     core_clk          8        -      215.8      218.5        2.8  PASS
   u_lane_0               adc_fclk_0     1163       64      251.0      297.8       46.8  PASS
   u_lane_0        297.8   161.8 to 190.2   196.1 to 250.2     54.2    659.5    317.9  PASS
   Block setting over a clock: core_clk carries scan_clk in mlse_top and is held at 0 in the block, at 8 pins such as u_lane_0/port_buffer4353/A

The lane's scan chains were shifted here with ``make scan-shift-lane`` on
``build/lane/final/mlse_lane.v`` (8 chains, 12,830 flops, every flop read
back). The 68 top chains are from the ``make scan-shift-top`` record of
17:22 in ``build/scan``. ``make xcheck`` runs the testbench on the RTL, as
the target is written, and ended ``BENCH PASS`` at 411.8 ns. It does not
read the routed netlist.

Faults found on the routed data
-------------------------------

- The clock report stopped at the lane's 64 falling-edge capture flops
  (``SDFLx1``). A falling-edge register is now timed at the fall of its clock
  pin and every other one at the rise, and a column counts the falling-edge
  registers of each row. The adc_fclk rows show 64, the core_clk rows none.
- Utilization counted the fillers of a routed DEF as cells. The lane read
  100.00% after routing, and the top's floorplan check passed the 54% target
  at 79.24%. Fillers and decaps are now counted apart in both scripts.
- ``check_floorplan.py`` took the wire points of a routed net for
  connections and stopped with ``net _00001_ names 32409, which has no known
  cell``. It now reads connections only up to the first option of a net and
  fails one that it cannot read. Its new stage ``routed`` requires wires, and
  ``checks-lane`` runs it on the latest DEF, so the chains are checked after
  the tree's regrouping and the hold buffers. A scan input left open fails
  ``scan/chains`` instead of stopping the script.
- ``check_floorplan_top.py`` still expected the lanes on the die edge and
  the channel blockages after the tree, and failed ``top/lanes`` and
  ``top/channel_keepouts`` on the placed top too. It now expects the lanes on
  the 2.304 um port buffer band. At the routed stage, where the tree stage
  has taken the blockages off, it requires the channels to hold H-tree
  buffers and no other logic. ``checks-top`` runs it.
- On ``top_route_2`` the flat timing of shift read a hold WNS of -11.62 ps
  and TNS of -156.90 ps at FF over 25 endpoints, all at the first stage of a
  FIFO pointer synchronizer. The capture clock reached
  ``u_lane_3/u_fifo.g_pointer_sync[0].u_sync.stage1`` at 344.3 ps through the
  top's core tree, the lane's core_clk pin and input C2 of the lane's core
  clock multiplexer, while the launch register took its clock at 273.5 ps
  from the lane's scan_clk pin. The multiplexer is mapped to ``OA222x2`` with
  Y = (A1 + scan_clk)(scan_mode + core_clk)(scan_clk + core_clk), A1 being
  the inverse of scan_mode. That is exactly scan_clk when scan_mode is 1, but
  the timer cannot see through the third term and takes the later arrival.
  The lane alone holds core_clk at 0 in shift and has +29.1 ps on this path.
  The flat timing now sets the ``MODE`` section of the lane's own SDC under
  each copy in both modes. A setting against a constant of the top stops the
  check, and a setting over a clock of the top is listed in the report.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Lane clock report, SS and FF
     - stopped at ``SDFLx1``
     - PASS, skew 22.1 and 21.7 ps
   * - Lane utilization after routing
     - 100.00%
     - 62.31%
   * - ``check_floorplan.py`` on the routed lane
     - read error
     - 24 passed
   * - ``check_floorplan_top.py`` on the routed top
     - 2 failed, utilization 79.24% passed
     - 12 passed, utilization 19.45% open
   * - Flat hold WNS, shift, FF
     - -11.62 ps (``top_route_2``, without the lane's mode settings)
     - +10.41 ps (``top_route_3``)

``top_route_3`` balances the scan H-tree to the core_clk pins, and
``top_route_2`` was not timed again with the lane's mode settings. On
``top_route_3`` the worst hold of shift at FF is +10.41 ps with the lane's
mode settings and also without them, on a scan link in ``u_lane_1``
(``chunk_valid[7]`` to ``chunk_valid[1]`` of engine 2) that the lane alone
shows with the same slack. The pointer paths are not among the 20 worst
hold ends in either run.

``check_floorplan.py`` was also run on copies of the routed lane DEF made bad
on purpose:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the SI connection of ``u_reassembly.frm_data[8]`` removed
     - FAIL ``scan/chains``: 6 flops in no chain, chain 3 does not end at
       ``scan_out[3]``
   * - the DEF cut after 300,000 lines
     - ERROR: a DEF section has no END
   * - the placed DEF given as the routed one
     - FAIL ``routing/layers``: 0 routed nets

``make checks-selftest`` passes all 56 cases. The new cases are a fall
capture row of ``SDFLx1`` that must pass and be counted (64 of 129 adc_fclk
registers) and the same row behind 40 buffers, which must miss the insertion
limit; a DEF with fillers whose latest utilization must equal the start;
routed and unrouted DEF files and an unreadable connection for the lane's
floorplan check; a small top with an H-tree buffer, a stray cell or lanes on
the die edge for the top's floorplan check; and lane mode settings that
remove a path, contradict a constant of the top, name a missing port or come
from an SDC without the section.

Not run or open
---------------

- The top's utilization stays the open item of review R6.
- The top's SPEF names pins of other nets in four coupling capacitances of
  ``clk_cfg_out_3_net``, which the timer drops with warning 1651.
- The top's bounds to the lane reset pins (``set_max_delay 470 -to``) are not
  endpoints in flat timing (warning 1551, 32 times). The flat run holds the
  reset paths to the 941 ps bound from the ports, and the split between the
  levels is checked only by the top's own timing.
- No static IR drop analysis was part of this run.
