Top layout on the routed lane views
===================================

The top was laid out again, floorplan to GDS, on the routed lane's views
(LEF and one Liberty view per corner, each written in a session of its own
from constraints without driving cells). The first sign-off run of the top
(``top_signoff_1``) and the views themselves called for six changes.

- ADC ports. The lanes now stand 2.304 um above the south edge. The band
  below them holds one BUFx4 for each of the 528 ADC ports, in one row,
  straight below the lane pin, fixed and kept from the repairs. The ports
  are 0.144 um long: at 0.48 um, and then 0.192 um, 40 of them came within
  the wide-metal spacing of the supply vias at the first rails, which the
  router cannot mend.
- Other ports. Placement buffers every other switching port (135 were
  bare in the first ``--only`` run of this layout).
- Clock tree. The repairs had put a BUFx3 on each half of the H-tree's
  lane branch (74 ps); the trunks are now kept from them. The port buffer,
  the root gate and the H-tree buffers are SLVT. The balance reads the
  lane's latency from the routed view's table at the pin's slew, and
  matches the latest register arrival of each branch instead of the mean.
- Names. No clock-tree buffer shares its name with a net.
- Lane abstract. Each edge pin takes the lane's own M5 wire on its track
  into its shape. As an obstruction that wire stood at the pin's end, where
  sign-off counted 2,400 end-of-line keep-out markers.
- GDS. The lane comes from its own GDS, and the top's via cells carry the
  top's name, since the lane's GDS holds via cells of the same names with
  smaller enclosures (13,440 via shapes of the SRAM grid went missing).

Figures from the flow's reports (SS at 0.63 V, extracted wires at the final
stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final`` (placed lane view)
     - ``top_route_2``
   * - core_clk setup slack, SS
     - +63.3 ps
     - +97.5 ps
   * - Hold slack, worst (FF)
     - +15.1 ps
     - +7.1 ps (shift), +15.2 ps (func)
   * - core_clk at the lane pins, SS
     - 333 to 337 ps
     - 219.4 to 223.8 ps
   * - Lane latency from its view, SS
     - 0 (no tree)
     - 268.3 to 269.4 ps
   * - Top registers, SRAMs and cfg_clk registers, SS
     -
     - 455.2 to 504.4 ps
   * - Largest insertion at any register, SS
     - about 617 ps (estimate)
     - 504.4 ps
   * - Spread among lane pins, SS
     - 3.9 ps
     - 4.5 ps
   * - Router violations
     - 0
     - 0
   * - Top cells, cell area, utilization
     - 13,114, 2,085 um2
     - 14,117, 2,153 um2, 19.72%

Stage by stage, at SS: placement +56.3 ps, tree +2.8 ps, route +58.6 ps
with hold at -3.4 ps, ECO (19 hold buffers) +97.7 ps and +15.2 ps. The die
is 727.488 x 193.860 um. One ``signoff run --only`` over the timing and
layout checks of this layout passed slack, electrical, parasitics,
routing, rtl, equiv, clocks, sdc and constrained; structure, crossings and
LVS needed the configuration and GDS changes above. The whole run is
recorded in ``top_signoff_2``.
