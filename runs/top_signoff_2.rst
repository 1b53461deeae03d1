Top sign-off, second full run
=============================

``signoff run signoff/mlse_top.toml --record`` on the layout of
``top_route_2`` (GDS with the lane's own GDS and the top's renamed via
cells), after the lane's passing run ``lane_signoff_2``, took 45 minutes,
nearly all of it DRC. Every check but DRC passed, ``levels`` among them:

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 128 s
   PASS  gatesim      18 of 18 items passed, 502 s
   PASS  routing      6 of 6 items passed, 603 s
   PASS  power        11 of 11 items passed, 670 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  lvs          7 of 7 items passed, 978 s
   FAIL  drc          3 of 5 items passed, 2698 s
     fail rule/M4.S.2: 418 of 'Min. horizontal spacing between M4 : 40nm' at
          (110.42, 188.89) in mlse_top ... ; stock blocks have none
     fail rule/V6.S.1-2-3: 22176 of 'Min. spacing between V6 : 45nm' at
          (363.28, 179.28) in mlse_top ... ; stock blocks have none
     note: the deck ran on 292 of the die's 1460 windows
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +109.9 ps
     - >= 0
   * - Hold slack, worst (func and shift, FF)
     - +15.3 ps
     - >= 0
   * - Static IR drop, top
     - 1.56% (10.9 mV)
     - 2.0%
   * - Power on the workload, with the lanes and SRAMs
     - 219.7 mW
     -
   * - Clock latency, skew, port skew (sign-off's figures, top registers)
     - 475.9, 42.7, 23.6 ps
     -
   * - Coverage, mutants
     - 99.5% lines, 98.5% branches; 96.7% and 95% caught
     - 90%; 85% and 70%
   * - Cells at all levels
     - 331,563
     -

Causes and fixes:

- V6.S.1-2-3. The stacked vias from the M2 rails to the M7 straps had V6
  arrays at a 66 nm cut pitch (34 nm between cuts, 45 nm needed). The
  M2-to-M7 connection now takes the same cut pitch as the M6-to-M7 drops
  (78 nm), which sets every cut layer of the stack.
- M4.S.2. Each marker lies between a top wire that lands on an SRAM pin
  and the end of one of the SRAM's own M4 supply rails. The kit's SRAM LEF
  ends each rail 24 nm short of the 24 nm signal pin at the same height, so
  any wire on such a pin reads 24 nm from the rail against 40 nm. (The
  GDS's SRAM view also held the LEF obstructions, which are no metal; they
  are left out from ``top_route_3`` on. That did not change this count:
  see ``top_signoff_3``.)

The V6 fix needs the top's layout again (the grid is built at the
floorplan), and a new whole run, ``top_signoff_3``.
