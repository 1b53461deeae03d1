Engine count from the first synthesis
=====================================

The number of engines per lane is set once, from the first synthesis of the
full lane, to the value in 13 to 16 whose cell count comes nearest the
planned 30,000 cells. Each count below is one synthesis of ``mlse_lane`` at
the slow corner with LVT and SLVT cells, the RTL of commit 557861d and the
settings of ``tools/synth.tcl`` at that time, with only ``NUM_ENGINES``
changed.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - Cells
     - Capacity (decisions per cycle)
   * - 13
     - 40,039
     - 10.11
   * - 14
     - 43,140
     - 10.89
   * - 15
     - 45,321
     - 11.67
   * - 16
     - 48,139
     - 12.44

We keep 13, the RTL's default. It is nearest 30,000 and still carries the
line's 9.706 decisions per cycle, because an engine is busy exactly 72
cycles per block. Every count lies above the plan's estimate, so the planned
lane size is corrected to the measured one: 40,325 cells after the later
change to LVT and RVT cells (``build/lane/synth/summary.txt``), 45,695 placed
cells in the routed lane. Eight lanes and the top's 9,068 cells make about
332,000 synthesized cells, against the plan's 252,000. No logic was added or
removed to move the count.
