Lane sign-off, first full run
=============================

The first whole ``signoff run signoff/mlse_lane.toml`` on the routed lane
(``build/lane/final/mlse_lane.def`` and ``.gds`` of 09:13, synthesized netlist
of 07:11, RTL at commit 4309274) ended SIGNOFF FAIL after 20 minutes on 6
cores. The layout itself held: timing, clocks, electrical rules, routing,
DRC and LVS passed. Everything that failed has one of four causes, none of
them in the routed wires.

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  parasitics   17 of 46258 loaded nets have no or partial parasitics: clk_adc_rib_0 ...
   ERROR rtl          final.v:196224: Cannot add cell `\clk_adc_rib_0' because a signal with
                      the same name was already created
   ERROR bench        Cannot find file containing module: 'fakeram7_128x64'
   FAIL  sdc          scan_in[0]: [-0.191, 1.05] ns against the mean clock arrival at SS
   figures: setup_slack_ns=0.024627 hold_slack_ns=0.009744 utilisation_pct=62.48

Causes and fixes:

- The ADC clock fishbone names each rib buffer and the net it drives alike
  (``clk_adc_rib_N``). The netlist that sign-off writes then holds a cell and
  a wire of one name, which stops every check that reads it (rtl, equiv,
  structure, crossings, gatesim, power, ir) and leaves the 17 rib nets
  without parasitics. Fix: distinct names for the rib nets in
  ``flow/lane/clock_tree.tcl``, then the lane's layout from the clock tree on.
- The lane is tested where it stands, by the top's bench, which needs the
  SRAM model. Fix: ``[[macro]] fakeram7_128x64`` with its model in
  ``signoff/mlse_lane.toml``. Bench, coverage, mutants and gatesim follow.
- The scan ports of the ``func`` mode were constrained against the clock
  and not against the mean clock arrival at the registers, so after the
  tree their budgets read 0.19 to 0.25 ns short. Fix: ``at_mean_arrival``
  for them in both levels' ``func`` constraints.
- ``goals`` had no throughput figure because the bench did not build, and
  ``record`` has no row yet (``--record`` is for a run that is kept).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +24.6 / +142.2 / +204.4 ps
   * - Hold slack, worst (func and shift, FF)
     - +9.7 ps
   * - core_clk arrival at SS (mean)
     - 249 ps
   * - adc_fclk arrival at SS (mean)
     - 191 ps
   * - Router violations, DRC markers beyond the stock classes
     - 0, 0
   * - Cells placed, utilization
     - 45,695, 62.5%

Not run or not judged in this run: power and IR drop (stopped by the name
clash), the project's own checks (capture spread, clock skew targets, flat
timing), and the scan shift simulation.
