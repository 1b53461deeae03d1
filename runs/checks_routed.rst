Project checks on the routed design
===================================

``make checks-lane CHECK_STAGE=routed`` and ``make checks-top
CHECK_STAGE=routed`` ran on the routed lane (``lane_rebuild``) and on the
routed top. The checks read the final netlists and the extracted SPEF of
each corner. At the top each lane's own netlist and SPEF stand under its
instance, with the lane's own mode settings and, in func, its FIFO
exceptions. The top figures are from ``top_route_3`` unless the table says
``top_route_2``: flat timing of func at FF finished only on that earlier
layout, which has the same lanes and clock tree but for the scan H-tree's
two delay buffers and the rail vias.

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
     - 293.4 to 339.6 ps, skew 46.2 ps; lane pins within 2.6 ps
     - 595, 100
     - PASS
   * - core_clk at the eight lane pins, SS
     - 215.8 to 218.5 ps, spread 2.8 ps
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
   * - Flat timing, func, SS
     - setup +9.55 ps, hold +33.96 ps
     - 0
     - PASS
   * - Flat timing, func, FF (``top_route_2``)
     - setup +405.00 ps, hold +10.15 ps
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

The capture figures of the top count from the lane pins. The ADC port
buffers in the band are one cell and one wire length for every bit of a
lane, and their differences are not in the figure.

An earlier flat run of the shift mode read hold down to -11.6 ps at FF, on
the FIFO's Gray pointer into its synchronizers. That run let scan_clk reach
the lane's core registers through both inputs of the lane's clock
multiplexer and took the later arrival, from the core_clk pin. In shift
mode the multiplexer passes the lane's scan_clk pin alone, and the lane's
shift constraints hold core_clk at 0. With that setting applied inside each
lane the same path reads +10.4 ps. The scan H-tree balance added for that
reading (``top_route_3``) was kept: it makes the lanes' scan_clk pins and
the top's core root agree in shift mode.

Not run on ``top_route_3``: flat timing of func at FF, which ran on
``top_route_2`` only. Every check of
this set was seen to fail on a bad input (``make checks-selftest``).
