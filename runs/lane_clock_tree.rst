Lane clock trees and core_clk insertion
========================================

The lane has two trees. core_clk enters on the north edge and feeds 11,687
registers, most of them behind 203 clock gates. adc_fclk enters on the south
edge and feeds the capture row, the FIFO write side behind 8 clock gates and
the write-side reset. Both roots are the scan clock multiplexers, which the
tree stage moves next to their pins. The targets are core_clk insertion of
about 295 ps inside the lane with at most 80 ps of skew, adc_fclk insertion of
at most 350 ps and a capture spread within 120 ps. All figures below are late
arrivals at the register clock pins at the slow corner, with the 5% derates,
on placement estimates, unless a row says otherwise.

Runs
----

``lane_cts_clk_nets`` built the adc_fclk fishbone by hand and gave the tree
builder the core root net alone. Nets behind the clock gates were then left
unbuffered, and the builder reported::

    [INFO CTS-0901]  Latency 607.7 - 751.0 ps, skew 143.3 ps, largest slew at a register 1721.3 ps

``lane_cts_stock`` let the builder build every clock. It put two buffers
ahead of each multiplexer and rebuilt four levels of tree between the
fishbone's spine and its ribs, so the fishbone was lost. Core insertion was
350.7 to 375.1 ps.

From ``lane_cts_tree_clocks`` on, the trees are built in a session of their
own, on clocks defined at the multiplexer output and at the output of every
gate on a fishbone rib. The builder then balances the gated core branches and
leaves the fishbone as drawn. The remaining insertion was depth: five buffer
levels above each clock gate with clusters of 30 sinks and the builder's own
slew aim of 37.5 ps.

``lane_cts_cluster50`` took clusters of 50 sinks within 50 um, a slew aim of
60 ps at the slow corner (about 40 ps at typical, under the sign-off's 60 ps)
and the LVT twin of the multiplexer. Tree-only trials in the same session
showed that larger buffers did not help (the BUFx24 and BUFx16f lists gave
300.8 to 329.5 ps and 266.9 to 298.4 ps of tree latency against 239.6 to
264.5 ps with BUFx12), and neither did upsizing the clock gates (3 ps).

``lane_cts_slvt`` builds the core tree and both multiplexers from SLVT cells.
Some 700 cells take SLVT, under 2% of the lane against the 35% limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Core insertion (ps)
     - Core skew (ps)
     - Hold buffers
   * - ``lane_cts_stock``
     - inverter ahead of the falling-edge flops
     - 350.7 to 375.1
     - 24.4
     - 1,739 (chains not grouped by leaf)
   * - ``lane_cts_tree_clocks``
     - inverter
     - 360.2 to 384.8
     - 24.6
     - 180
   * - ``lane_cts_cluster50``
     - inverter
     - 316.5 to 342.4
     - 25.9
     - 823
   * - ``lane_cts_slvt``
     - SDFL falling-edge flops
     - 248.0 to 270.0
     - 21.9
     - 550

The hold buffers go almost all to scan inputs. A link between flops on two
leaves of the tree misses hold by a few ps at the fast corner, because the
5% derates part the two clock paths by about 20 ps below their common point,
and each such link gets one buffer. Grouping each chain's flops by leaf after
the tree (``scan_reorder.tcl``) leaves about 1,100 such links. A trial that
also sorted the groups from late to early leaves in steps of 10 ps saved 42
of 777 buffers, so it was dropped. The links still cross leaves whose
nominal arrivals differ by less than a step.

The ADC fishbone
----------------

A spine buffer above the ``adc_fclk`` pin drives a horizontal spine through
the middle of the ADC strip, and 16 rib buffers at 3.456 um pitch drive the
registers and clock gates nearest to them in x. With the SDFL netlist the
128 capture flops hang on the ribs like the other registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Falling-edge capture flops
     - Capture clock (ps)
     - Spread, slow (ps)
     - Spread, fast (ps)
   * - ``lane_cts_cluster50``
     - ``SDFHx1`` behind one inverter and its own tree
     - 98.9 to 213.6
     - 90.3
     - 47.2
   * - ``lane_cts_slvt``
     - ``SDFLx1`` on the ribs
     - 79.9 to 126.6
     - 20.0
     - 15.6

The FIFO storage behind the clock gates took its clock about 100 ps after
the capture row (adc_fclk registers at 109.9 to 225.4 ps in
``lane_cts_slvt``). The hold repair padded the capture-to-FIFO paths, and the
first link of scan chain 0, which counts from the mean adc_fclk arrival, lost
that 100 ps against the early capture row (``lane_route.rst``).

The tree stage now puts the registers on each rib behind a chain of delay
buffers, one stage on every rib at a time, until their mean arrival comes
within 10 ps of the gated registers' at the slow corner. It took four stages
of ``BUFx12``. Both runs below are routed and on the same netlist and
constraints.

.. list-table::
   :header-rows: 1

   * - Figure (routed, slow corner unless named)
     - ``lane_route_8``, ribs direct
     - ``lane_route``, ribs delayed
   * - adc_fclk insertion (ps)
     - 131.7 to 238.6
     - 227.2 to 265.2
   * - adc_fclk registers apart, slow and fast (ps)
     - 106.9, 72.1
     - 38.1, 13.7
   * - Capture spread, slow and fast (ps)
     - 21.1, 16.8
     - 41.2, 15.4
   * - Capture hold slack, worst (ps)
     - 440.9
     - 327.2
   * - Hold buffers, all stages
     - 576
     - 393
   * - Setup WNS before the detailed route (ps)
     - -12.2 (``scan_in[0]`` to the capture row)
     - -4.5 (table write decode)

The chains add rise-to-fall difference stage by stage, so the falling-edge
capture flops now see their clock about 20 ps after the rising-edge ones in
the hold view, which doubles the capture spread at the slow corner. It stays
at a third of the 120 ps limit.

Not checked
-----------

- Insertion and skew after routing are in ``lane_route.rst``. The top's part
  of the 595 ps and 350 ps budgets was not checked here.
- The trials ran on the netlist with the inverter, the last run on the
  netlist with SDFL flops, so the two halves of the tables differ in their
  netlist as well.
