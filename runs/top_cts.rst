Top clock tree
==============

core_clk enters at the centre of the north edge (x = 363.744 um) and passes
the scan multiplexer, which the flow finds as the driver of the lanes'
``core_clk`` pins and moves under the port. A BUFx16f after it drives three
branches: a buffered H-tree to the eight lane pins, the strip's registers and
SRAMs through an H-tree of their own, and the cfg_clk gate with its tree.

H-trees
-------

The centre of the die is the centre of the channel between lanes 3 and 4, so
each branch point can stand at the centre of a channel and drive two equal
halves. With the lane pins at x = 43.212 + 91.584 k um:

.. list-table::
   :header-rows: 1

   * - Level
     - Channels (between lanes)
     - Drives
     - Horizontal run to each load (um)
   * - 1
     - 3 (3, 4)
     - two level-2 buffers
     - 183.168
   * - 2
     - 1 (1, 2) and 5 (5, 6)
     - two level-3 buffers
     - 91.584
   * - 3
     - 0, 2, 4, 6
     - two lane pins
     - 45.792

The seven buffers of the lane tree are BUFx16f, 3 um below the lane tops, and
the router keeps their nets on M6 and M7, the layers that the lanes leave
open over their area. In ``top-final`` the routed trunks came out as drawn:

.. list-table::
   :header-rows: 1

   * - Net
     - M6 (um)
     - M7 (um)
   * - Level 1
     - 366.3
     - 1.0
   * - Level 2, west and east
     - 183.2, 183.2
     - 0, 0
   * - Level 3, lanes 0-1, 2-3, 4-5, 6-7
     - 91.6 each
     - 3.3, 5.6, 5.4, 9.6

The drops on M7 into the lane pins differ by up to 6.3 um, the only
difference of wire between the eight pins. The lanes' ``scan_clk`` pins get a tree of the same
shape 6 um below the lane tops. Without it the scan_clk net ran unbuffered
across the die, and the multiplexer's scan input took 160 ps at FF.

The strip's registers are split by lane pair at the centres of channels 1, 3
and 5. From a root buffer under the port, a buffer 12 um below the top of the
core above channel 1 and one above channel 5 each drive two more, above
channels 0, 2, 4 and 6. The tree builder then builds the leaves of each
pair's quarter and of the cfg_clk gate's output (BUFx12, skew limit 20 ps,
clusters of up to 40 sinks within 60 um). The SRAM clock pins stay off the
tree builder and are joined to the nearest leaf net afterwards.
``cfg_clk_out`` is driven from the cfg_clk leaf net nearest the port through
four BUFx4 stages.

Balance
-------

The lanes' registers take their clock at the lane pin plus the lane's own
latency, read from the ``max_clock_tree_path`` arc of the lane's view. Delay
buffers (BUFx4) between the root and a branch bring the branches together:
a buffer of the latest branch goes first, then the earliest branch gets
buffers until the next one would widen the spread. The balance runs on a
global route after the tree, again on the global route of the route stage,
and once more in the ECO on extracted wires.

The current lane view was written before the lane's own tree and gives a
latency of 0. The strip is then the latest branch and the lanes get delay
buffers to meet it. Once the view carries the lane's tree (about 295 ps in
the plan), the lanes become the latest branch, their buffers go first and the
strip is delayed instead.

Runs
----

The runs up to ``top-cts-cluster`` used the first inputs of
``top_route.rst``, the later ones the second. Figures at SS from the
clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane pins (ps)
     - Strip tree
     - Note
   * - top-cts-1
     - BUFx12 H-tree, BUFx4 to BUFx12 strip tree
     - 425
     - depth 6, 296 to 301 ps
     - 13 delay buffers
   * - top-cts-2
     - BUFx16f H-tree and roots, BUFx12 strip tree
     - 358
     - depth 6, 259 to 272 ps
     - shift FF hold -16 ps at ``cfg_clk_out``
   * - top-cts-3
     - scan_clk H-tree, ``cfg_clk_out`` behind 3 then 4 stages
     - 358
     - as top-cts-2
     - shift FF hold +11.4 ps, then +15.0 ps
   * - top-cts-cluster
     - clusters of 40 sinks in 60 um
     - 342
     - depth 5, 224 to 247 ps
     - kept
   * - top-inputs-2
     - second inputs, same flow
     - 406
     - depth 7 to 8, 293 to 304 ps
     - routed lane pins 376 ps
   * - top-strip-htree
     - strip H-tree, balance on placement estimates
     - 455 to 458
     - four quarters of depth 3, 98 to 118 ps
     - 13 delay buffers, 6 taken out later, hold 3.4 ps
   * - top-strip-grt
     - balance and repair on a global route, ECO in two rounds
     - 367 to 381
     - as top-strip-htree
     - routed lane pins 317 to 323 ps
   * - top-strip-4out
     - four stages ahead of ``cfg_clk_out``
     - 319
     - as top-strip-htree
     - balance stopped 72 ps apart
   * - top-root-buffer
     - BUFx16f after the multiplexer
     - 362 to 374
     - as top-strip-htree
     - kept, 7 delay buffers

The strip tree built from the centre alone grew to seven and eight levels on
the second inputs, with chains of single-load buffers to even out near and
far sinks. The strip's own H-tree leaves the tree builder quarters of about
430 sinks within 182 um, which it closes in three levels.

Without the root buffer the multiplexer (OA222x2) drove the three branch
heads itself, so a delay buffer put ahead of one branch changed its load and
moved the other two. On ``top-strip-4out`` the balance therefore stopped with
the strip 72 ps after the other branches, and hold repair inserted 2,294
buffers.

The ``cfg_clk_out`` hold in shift is a clock taken as data. The shift
constraints give the port a minimum output delay of 0 against the mean
register clock, so the port must leave after the registers' clock, and only
the buffer stages can move it. With three stages its slack fell to 2.3 ps
at FF in ``top-strip-grt``, so four are kept.

Result
------

``top-final`` after the ECO, with extracted wires (build/top/pnr, report
``6_final.rpt``):

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Insertion at the lane pins (ps)
     - 332.7 to 336.6
     - 200.7 to 203.8
   * - Spread among the lane pins (ps)
     - 3.9
     - 3.1
   * - Strip registers, min / mean / max (ps)
     - 333.6 / 349.5 / 374.8
     - 205.6 / 217.1 / 235.1
   * - cfg_clk registers, min / mean / max (ps)
     - 337.1 / 339.1 / 340.9
     - 192.3 / 194.1 / 195.7
   * - SRAM clock pins (ps)
     - 356.3 to 374.8
     - 221.1 to 235.1
   * - Spread across the hierarchy (ps)
     - 42.1
     - 42.9
   * - Largest insertion at a register (ps)
     - 374.8
     - 235.1

The budgets are 20 ps among the lane pins, 100 ps across the hierarchy, and
about 300 ps from the port to a lane pin. The hierarchy figures count each
lane at its pin plus the view's latency of 0, so they do not yet hold the
lane's own skew (up to 80 ps) or insertion, and the 595 ps limit at a lane
register is not checked here. The lanes' branch carries three delay buffers
(about 45 ps at SS) only to meet the strip; without them the lane pins would
sit near 290 ps.

Open
----

- The lane pins are at about 335 ps against the budget of about 300 ps,
  because the strip tree is still the latest branch with the lane's view at
  0 ps. With the lane's planned 295 ps the lanes become the latest branch,
  and lane registers would sit near 290 + 295 = 585 ps, an estimate close to
  the 595 ps limit.
- ``cfg_clk_out`` leaves after the register block's clock by the four stages
  that shift hold needs. A shorter path needs the shift constraint on that
  port to change, which is for the constraints' owner to decide.
- The placement estimate prices the trunks far above their routes, and even
  the global route keeps an error of 30 to 50 ps on them, so the ECO still
  moves delay buffers.
