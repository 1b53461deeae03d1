Lane sign-off, second full run
==============================

The lane was built again from a clean checkout (commit eb7f8f5, synthesis to
GDS in 10 minutes on 8 threads) and came out identical to ``lane_route``:
setup +5.4 ps and hold +10.2 ps in the flow's last report, 45,394 cells,
core_clk insertion 258.3 to 280.4 ps, capture spread 41.2 ps at SS. The
flow therefore repeats exactly at a fixed thread count.

A first whole run on this layout (not kept) passed everything that the
clock fishbone's name clash had stopped in ``lane_signoff_1``: structure,
parasitics, gatesim, power and IR. It failed on three items of the
configuration, not of the design:

- ``equiv`` and ``rtl``: 12,830 of 12,850 registers differ, because the scan
  flip-flops that layout swaps in were compared with ``scan_en`` free. The
  configuration now lists them under ``[[inserted]]``, held at
  ``scan_en = 0``, with the scan ports left out of the comparison.
- ``crossings``: 1,059 crossings without an entry. The configuration now
  names the Gray write pointer and the write side's reset release as
  synchroniser crossings, the two reset ports as reset crossings, and the
  FIFO words as qualified by the synchronized pointer.
- ``record``: no row in ``runs/signoff.csv`` yet.

The second whole run, ``signoff run signoff/mlse_lane.toml --record``, took
48 minutes, of which power 21 minutes, and passed:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 217 s
   PASS  equiv        5 of 5 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 425 s
   PASS  slack        33 of 33 items passed, 459 s
   PASS  rtl          5 of 5 items passed, 465 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  drc          3 of 3 items passed, 939 s
           note: the deck ran on 36 of the die's 153 windows; --seed draws others
   PASS  gatesim      18 of 18 items passed, 1450 s
   PASS  power        4 of 4 items passed, 2727 s
   PASS  ir           2 of 2 items passed, 2859 s
           note: static, with ideal supplies: VDD over its 28 pin shapes on M6
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF
     - +9.4 / +111.7 / +135.0 ps
     - >= 0
   * - Hold slack, func and shift, worst (FF)
     - +9.7 ps
     - >= 0
   * - Static IR drop
     - 0.74% (5.2 mV)
     - 1.0%
   * - Power on the workload (SS netlist, typical corner)
     - 22.4 mW, of which clock 4.1 mW
     -
   * - Clock skew, latency (sign-off's figures)
     - 49.6 ps, 281.9 ps
     -
   * - Utilization, placed cells
     - 62.3%, 45,394
     -
   * - Throughput, latency (bench)
     - 9,705 decisions per 1,000 cycles, 91 cycles
     - >= 9,650, <= 104
   * - Coverage, mutants
     - 100% lines, 99.3% branches; 100% and 95% caught
     - 90%; 85% and 70%

The lane's IR drop is fed over all of its M6 supply pins, as sign-off does
by default. The plan's sharper case, fed only where the top's M7 straps
drop onto the lane, is not run. DRC covers a sample of windows by the
command's own choice.
