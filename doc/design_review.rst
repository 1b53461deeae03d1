Design review of the plan
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. R1 to R8 are
the serious findings and M1 to M9 the minor ones. S1 to S5 come from a second
reading of the plan. Each row gives the failing case, the fix that is now in
``doc/plan.rst`` or ``doc/interface.rst``, and the testbench run or layout
check that must cover it.

A case counts as covered only when its run passes. Testbench runs are named
by their ``+test=`` value and described in ``doc/verification.rst``, which
also records their results. Layout checks are the project's scripts, named
here by what they measure, and their results are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A dark input makes every tap pattern 000. At the epoch flip the other
       seven patterns have no counts, all their bins get 31 and the all-zeros
       path wins from then on. An epoch spent in reset ends the same way.
     - Serious
     - A pattern whose sum is below ``MIN_COUNT`` keeps its column and sets
       its ``sparse`` bit. The generator skips a lane that is in reset or not
       ready.
     - ``adaptive``: one lane dark across an epoch boundary and then given
       data, another held in ADC reset across a boundary. Decisions must
       recover and match the model.
   * - R2
     - The histogram SRAMs are never cleared. Starting from all ones (as in
       gate-level simulation), one tap wraps a bin to 0 and the table comes
       out inverted.
     - Serious
     - After every core reset the sequencer writes 0 to all 128 words before
       it takes a tap, and the first epoch starts when the sweep ends.
       Counters saturate.
     - ``adaptive`` (several epoch flips), which must also pass on the
       netlists with the SRAMs starting at all ones. ``core_reset``: core
       reset in mid-traffic followed by histogram reads.
   * - R3
     - With a 3-cycle drain after each block, 13 engines are occupied 75
       cycles per block, equal to the block interval, and fall behind at a
       fast ADC clock.
     - Serious
     - An engine is busy exactly 72 cycles per block. The best-state
       selection reads the survivors in the cycle in which the next block
       first writes them. A late engine sets the sticky overrun bit.
     - ``fast_adc``: the workload at the chosen ``NUM_ENGINES`` with the ADC
       clock 100 ppm fast for 20,000 core cycles, with no overrun and the
       throughput figure reported.
   * - R4
     - A reset of one side leaves the FIFO pointers out of step. The read
       side sees 13 entries in an 8-entry FIFO and sends stale, repeated and
       torn samples to the framer.
     - Serious
     - The FIFO is reset as a whole when either side is. Each side's reset
       synchronizer takes both resets, asserted asynchronously, and the read
       side starts only after the write side has left reset.
     - ``adc_reset``, ``core_reset`` and ``cfg_reset``, each reset alone in
       mid-traffic. Decisions after the restart match the model, with no
       stale or repeated samples.
   * - R5
     - The cfg_clk toggle register has no reset, so cfg_clk, ``cfg_clk_out``
       and the AXI outputs stay unknown in four-state simulation. In shift a
       scanned toggle passes only some scan_clk pulses.
     - Serious
     - The toggle runs through every reset and is cleared for one cycle at
       the core reset release. The gate's test enable is ``scan_mode``, and
       the toggle is kept out of the chains.
     - ``xcheck``: four-state simulation of the top, with no control output
       unknown after reset (``cfg_clk_out`` and the AXI outputs included).
       Scan shift simulation through the top chains.
   * - R6
     - The top cannot reach 54% utilization. With the lanes in a row and the
       strip at least one SRAM high, the top area gives about 20%, and 42.5%
       even with no channels.
     - Serious
     - None within the requirements. The strip and channels are kept as small
       as the SRAMs, clock buffers and routing allow. The measured figure
       stays open with the derivation in ``doc/plan.rst``.
     - Utilization script on the placed top, and the floorplan record in
       ``runs/``.
   * - R7
     - An unbalanced core_clk spine along the lane row reaches the middle
       lanes about 90 ps before the outer ones, while each lane brings up to
       80 ps of its own skew. The 100 ps limit is missed.
     - Serious
     - Buffered H-tree with equal wire and buffers to the eight lane pins.
       Budgets of 20 ps among lane pins and 80 ps inside a lane, insertion
       about 300 ps to the pin and 295 ps inside.
     - Skew and insertion script on the routed top, with flat timing across
       the hierarchy.
   * - R8
     - The planned registers and the central lookup give about 41,000 lane
       cells at 14 engines and 39,000 at 13, far from the 30,000 estimate.
     - Serious
     - R3 makes 13 engines viable (10.11 against 9.706 decisions per cycle).
       ``NUM_ENGINES`` is set from the first synthesis and the estimate is
       corrected. Nothing is padded or cut.
     - Cell count of the first synthesis and the ``NUM_ENGINES`` decision,
       recorded in ``runs/`` and in ``doc/plan.rst``.
   * - M1
     - The draft limits rounded the clock periods up (0.9412 against
       0.941176 ns), which loosens timing.
     - Minor
     - The locked limits carry the exact periods.
     - The locked limits, checked by sign-off.
   * - M2
     - Reserved M6 tracks spaced 192 nm apart leave no room for an M6 power
       strap.
     - Minor
     - The reserved third of the tracks is grouped in bands between the lane
       straps.
     - Floorplan check of routing layers and keep-outs on the placed lane,
       and the top routed over the lane abstract.
   * - M3
     - Feeding the lane IR analysis along the whole length of its M6 pins
       understates the drop.
     - Minor
     - The lane analysis is fed only at the sites of the top's M7 vias.
     - Static IR drop of the lane in sign-off, fed at the M7 via sites,
       against 1.0%.
   * - M4
     - 1.882 ns less two 940 ps budgets leaves no time for a path from an AXI
       input to an output.
     - Minor
     - Every AXI output leaves a register. ``cfg_clk_out`` is taken at the
       leaf level of the cfg_clk tree.
     - Port budget timing of the AXI ports in sign-off.
   * - M5
     - The tapped sample can be overwritten in the engine buffer before the
       tap is emitted.
     - Minor
     - The engine releases the tapped sample with its block.
     - ``registers``: histogram bins read after the lanes are drained,
       compared exactly with the model.
   * - M6
     - Histogram reads from the register block are a third client of the
       SRAM port, so a fixed minimum epoch does not bound the generator pass.
     - Minor
     - One sequencer serves all three clients, and the epoch flip waits for
       the previous pass to finish.
     - ``core_reset``: a histogram read held back by a pass on the same
       SRAM, and epochs with ``EPOCH_LEN`` 1, which must wait for each
       pass.
   * - M7
     - Chain 0 mixes rising- and falling-edge registers, and a rising to
       falling link shifts twice in one cycle.
     - Minor
     - The falling-edge registers come first in chain 0.
     - Scan shift simulation through every chain.
   * - M8
     - If the ADC clock stops in mid-block, an engine reads the previous
       block's samples.
     - Minor
     - A valid bit per buffer chunk, and the engine stalls until its chunk
       arrives.
     - ``clock_stop``: ADC clocks stopped at several places in the blocks
       and restarted. Decisions match the model.
   * - M9
     - With 1 ps clock resolution and whole-word counting, the throughput
       figure can read 9,688 with no loss at all.
     - Minor
     - The goal is 9,650. A real loss shows first in the testbench's own
       checks.
     - ``workload``: throughput figure against 9,650.
   * - S1
     - The table port cannot keep a sparse pattern's current column. The
       generator writes whole rows, has no read path, and a copy of the
       tables would cost 5,120 bits.
     - Serious
     - ``tbl_wr_keep[7:0]``. For each set bit the lane copies that pattern's
       five bits of the row from the active bank.
     - ``adaptive``: a pattern left out of the input keeps its column.
       ``registers``: a table row loaded under a keep mask. The kept columns
       must match the model.
   * - S2
     - A reset assertion reaches synchronous logic without being
       synchronized. ``cfg_rst_n`` alone near a cfg_clk edge can upset the
       manual-mode register and, through it, the running generator.
     - Serious
     - In the core_clk and cfg_clk domains two plain flip-flops follow each
       reset synchronizer, so assertion is synchronous too.
     - ``cfg_reset``: ``cfg_rst_n`` alone in traffic, after which the core
       goes on and keep-all passes leave every table as it is. This is a
       functional check only, because a zero-delay simulation cannot show an
       assertion near an edge. The synchronous assertion itself rests on the
       reset synchronizer structure and the clock-domain-crossing check in
       sign-off.
   * - S3
     - An accepted AXI access to core-side state may never be answered: a
       histogram read when ``core_rst_n`` asserts, or a table write to a lane
       whose ADC clock stopped after a swap.
     - Serious
     - Every accepted access completes. SLVERR if the core reset begins
       before the reply or the lane's ``tbl_ready`` is low. Late replies are
       discarded.
     - ``core_reset``: a histogram read cut by the core reset ends with
       SLVERR, and an access in the first cycle after the reset.
       ``clock_stop``: a table write to a lane whose ADC clock stopped after
       a swap ends with SLVERR.
   * - S4
     - Manual table writes can collide with a generator pass in progress.
     - Serious
     - Manual mode changes only between passes (``STATUS.manual_active``).
       Table writes get SLVERR until it is active.
     - ``manual``: manual mode requested during a pass, a table write
       refused during the pass, and ``manual_active`` rising after it.
   * - S5
     - The framer output budget of 400 ps had no stated clock reference.
     - Serious
     - The 400 ps counts from the clock arrival at the framer output
       registers, and that arrival (minimum and maximum per corner) is
       handed to chip integration.
     - Port budget timing of the framer ports in sign-off, and the arrival
       table in ``doc/plan.rst`` filled from the routed top.
