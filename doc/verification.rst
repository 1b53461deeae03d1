Verification of mlse_top
========================

``mlse_top`` is verified by one self-checking testbench, ``mlse_tb`` in
``tb/``, written from ``doc/interface.rst``. It drives all eight lanes and the
register port, predicts every framer word with its own reference of the lane
and the metric generator, and runs in Verilator (two-state) and in the
four-state simulator. Each run is chosen with ``+test=NAME``, and the core
period comes from ``+period_ns`` (0.941176 ns by default). ``mlse_lane`` has
no bench of its own and is tested where it stands, as ``dut.u_lane_0``, by the
same runs.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tb/mlse_tb.sv``
     - Top module: the design as ``dut``, the core clock, resets, the runs,
       the watchdog, and the timing checks of the framer outputs and
       ``cfg_clk_out``
   * - ``tb/adc_driver.sv``
     - One per lane: its own forwarded DDR clock, stop and restart after a
       falling edge, symbol numbering from the third rising edge with both
       resets high, and the sample source (line data, dark input or a
       vector file)
   * - ``tb/framer_monitor.sv``
     - One per lane: reads ``frm_valid_L`` and ``frm_data_L`` half a cycle
       after the presenting edge
   * - ``tb/axi_master.sv``
     - AXI4-Lite master on ``cfg_clk_out``, with a check that no response
       comes without a request
   * - ``tb/mlse_scoreboard_pkg.sv``
     - Scoreboard of each lane: taken and entered samples, table banks and
       their timeline, checked blocks, tap histogram, latency and throughput
   * - ``tb/mlse_ref_pkg.sv``
     - Reference: default table, block Viterbi with modulo metrics and tie
       rules, LOG, metric generator with floor and keep, and the test
       channel

Line data is a random bit stream sent through the same two-symbol channel as
the reference model (55%, 30% and 15% of the span from level 3 to level 12)
with noise, so that the tables change the decisions. Data changes a quarter
ADC period away from each edge, so it is centre aligned. The scoreboard checks
each block of 56 decisions as soon as its bits have left.

The scoreboard follows what the FIFO holds, not only what was sampled. The
capture registers hand the word pair of an ADC cycle to the FIFO at the next
rising edge, so a sample counts as entered once a later rising edge has come.
When the ADC clock stops after a falling edge, the last 32 samples stay in the
capture registers until it starts again. From this rule we check that:

- a word leaves only once every sample of its blocks has entered the FIFO;
- 160 cycles after a stop, every word whose blocks lie in entered samples has
  left, and no further word leaves while the clock is stopped;
- after a swap made with the clock stopped, blocks whose first chunk entered
  the FIFO use the old bank, and every later block uses the new one,
  including a block that starts in the held word pair;
- after such a swap ``tbl_ready`` reads 0 whenever any sample has entered,
  because the block that began on the old bank waits for the rest of its
  samples.

Every run ends by stopping all ADC clocks after a falling edge and applying
the drain check, and then checks that every lane presented at least one word.

The framer outputs must not change between a quarter and three quarters of a
core cycle after a rising edge. ``cfg_clk_out`` must rise together with
``core_clk`` and never less than two core cycles after its previous rise. Its enable toggle has no reset and takes
its phase only when the core reset releases, so this check starts eight cycles
after ``core_rst_n`` rises.

Every run except ``xcheck`` first compares the reference with the vectors of
the Python model in ``tests/cases/``: the first 40 framer words of each stream
case and all six metric generator cases. ``vectors`` compares all of them and
then checks the design against the same vectors.

The design is instantiated once, with no parameter override and no
hierarchical reference into it. The bench reads ``tests/cases/*.hex`` and
writes no file. The larger reference functions carry Verilator's
``no_inline_task`` metacomment. Inlined into every caller they made about
190 MB of C++ and a build of over ten minutes on the build machine, and
out of line they make about 29 MB and five minutes.

Timing that the specification leaves free
-----------------------------------------

Some outcomes depend on timing that ``doc/interface.rst`` does not fix. The
bench either sets up the case so that the outcome is fixed or accepts each
allowed outcome:

- Which bank a block uses around a swap in traffic. The first block on the
  new bank may lie anywhere from 256 samples before the command to one block
  after its response. Inside that window a block may match the old or the new
  table, and once a block has used the new table no later block may go back.
  A swap with the ADC clock stopped is checked exactly, as above.
- Which taps fall into a closing epoch. Where the table depends on it
  (``adaptive``), every ADC clock is stopped and the lanes drain before the
  epoch is allowed to end, so the closed half holds exactly the taps of the
  blocks decided so far. After the core reset of that run the ADC resets are
  held until ``STATUS.sweeping`` falls, because taps during the sweep are not
  counted. Where epochs end in traffic, ``MIN_COUNT`` is 0xFFFFFFFF, so every
  pattern keeps its column and the tables do not change.
- Words in flight at a reset. The synchronized reset asserts two cycles after
  its synchronizer, the lane's registers take it on the next edge and the
  top's output register adds one more, so a word of the old stream may still
  be presented on the first three core edges after an ADC or core reset is
  asserted. From the fourth edge no word may leave until the new stream has
  the samples for it.
- The end of a core reset. An access that falls into the four cycles after
  ``core_rst_n`` rises may end either way. A core access presented after them
  must be served.
- The order of a tap and a histogram read. Reads in traffic are held to an
  upper bound (the taps of checked blocks plus 4) and reads after a drain to
  the exact count.
- The length of an epoch, which is seen only through register polls. It is
  checked to within 24 cycles.

Resets change at least 120 ps away from every ADC rising edge and 100 ps away
from a core_clk edge, so the symbol count is defined. The eight ADC clocks
run at one phase by default, because each distinct edge time costs a full
evaluation of the design (the runs take about twice as long with the phases
spread by ``+adc_phase_step=0.41``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 45 16 26

   * - Run
     - What it does
     - Covers
     - Does not check
   * - ``workload``
     - Eight lanes at the line rate, every clock at its specified period,
       default table. Counts whole words over 20,000 cycles after 600
       cycles of warm-up and prints ``FIGURE decisions_per_kcycle`` (lowest
       lane) and ``FIGURE latency_cycles`` (largest, from the ADC edge that
       samples the first decision of a word to the edge that presents it).
       Gives the activity for power.
     - Throughput and latency goals, M9
     - Tables other than the default
   * - ``fast_adc``
     - The workload with every ADC clock 100 ppm fast, and epochs of 5,000
       cycles with keep-all passes in traffic. No overrun, all passes
       complete with every pattern kept, parity follows the epoch count,
       and the throughput must stay at 9,650 or more.
     - R3, R2 (flips in traffic)
     - Table contents of the in-traffic passes
   * - ``vectors``
     - Each lane takes a model case from symbol 0 (clean, noisy, dark,
       manual). Lanes 4 and 7 first get ``manual.tbl.hex`` written in full
       and swapped in, with their ADC clocks stopped before symbol 0. The
       first 749 words of each lane are compared with ``.frm.hex`` or
       ``.tblfrm.hex``.
     - Agreement of the design, the bench reference and the model
     - Stops, resets and swaps in traffic
   * - ``adc_reset``
     - Manual tables on lanes 2 and 5, then ``adc_rst_n_2`` alone in
       traffic. During the reset ``in_reset`` is set and ``tbl_ready`` is
       clear, and table commands to lane 2 give SLVERR while one to lane 5
       is served. Lane 2 restarts from symbol 0 on its kept table. Then
       ``adc_rst_n_6`` with lane 6's ADC clock stopped. Last, six rounds of
       ADC resets of every lane, each aimed so that the fourth core edge
       after it falls where the lane's next word is due.
     - R4, resets table
     - Histogram counts of lane 2 across its reset
   * - ``core_reset``
     - Manual tables on every lane, then one row written to every inactive
       bank just before the reset, ``EPOCH_LEN`` 1. A histogram read of lane
       0 issued just after an epoch flip is cut by ``core_rst_n``. During the
       reset core-side registers, ``TBL_WRITE`` and ``TBL_SWAP`` give SLVERR
       and the others keep their values. A table write comes in the first
       cfg_clk cycle after the reset. After the sweep the histograms read as
       swept, parity is 0 and every lane is back on the default table until a
       new swap. A second core reset is followed by core reads presented
       right after its four release cycles (``sweeping`` still set), and the
       first epoch after its sweep must last ``EPOCH_LEN`` (1,000) cycles.
     - R4, R2, S3, M6
     - Exact counts in traffic (bounded only)
   * - ``cfg_reset``
     - Manual mode with a manual table on lane 1. ``cfg_rst_n`` is asserted
       5 ps after a cfg_clk edge. During it no handshake is taken and no
       response is driven, with requests held on all channels. The first
       access after it returns the default ``CTRL``, every register is back
       at its default, ``manual_active`` falls, decisions continue, and a
       keep-all pass in automatic mode runs through lane 0. In that pass lane
       1 goes into ADC reset in the middle of its turn and leaves it before
       the turn ends, and lane 2 is in reset when its turn begins. Both must
       read skipped. Lane 2 must read ``sparse`` 0, lane 1 must keep the mask
       of its dropped turn and its bank, and both closed halves must be
       cleared.
     - R4, S2 (functional only: in zero-delay simulation an edge 5 ps away
       only orders the events), R1 (skipped lanes)
     - Metastability near the edge
   * - ``registers``
     - Reset values of every register, ``tbl_ready`` clear during the ADC
       resets, byte strobes, ignored address bits, SLVERR for read-only and
       unmapped addresses and for table commands outside manual mode,
       ``TBL_WRITE`` and ``TBL_SWAP`` reading 0, a write and a read taken in
       one cycle, overrun on lane 7 (ADC clock a third fast) with W1C, exact
       histogram reads after a drain. Lane 6 runs 1.8% fast meanwhile, so that
       some blocks start on an engine in the cycle after its previous block's
       last sample, with no overrun, every decision checked and every bin at
       most the taps of its decided blocks. Then a full table on every lane
       that gives each path and its complement the same metric, so the
       choice among tied final states decides every bit. It is swapped in
       with the clocks stopped and the lanes restart from an ADC reset, so
       each engine's first block begins on it while the engine's metric
       registers hold the end of a block on the default table. Last, one
       more table under a keep mask.
     - Register map, M5, S1, R3 (engines back to back)
     - ``EPOCH_COUNT`` saturation
   * - ``adaptive``
     - Two passes with the ADC clocks stopped. In epoch 1 lane 6 is dark and
       lane 7 is held in ADC reset across the flip. In epoch 2 lanes 0 to 5
       send no pattern 111, lane 6 turns from dark to data and lane 7
       restarts. In both passes ``MIN_COUNT`` equals the smallest pattern sum
       that must not be kept, so that no pattern of lanes 0 to 5 is sparse in
       the first pass and only pattern 7 in the second. There it keeps the
       column of the first pass's table (which differs from the other bank).
       The second pass runs with ``FLOOR`` 0. Manual mode is asked for during the second pass, and
       table writes give SLVERR until the pass ends. Lane 3 then runs on a
       table written in full by software. Every lane except lane 3 must stay
       under 20% bit errors in epoch 3.
     - R1, R2, S1 (case a), S4 (case d)
     - Passes in traffic (see ``fast_adc``)
   * - ``clock_stop``
     - ADC clocks of lanes 0 to 3 stopped three times at different places in
       their blocks, for 160 to 460 cycles, and lane 0 once for about one
       ADC cycle. Lane 5 gets a swap with its clock stopped. Blocks whose
       first chunk entered the FIFO stay on the old bank, and the block that
       starts in the held word pair must use the new one. ``tbl_ready`` stays
       low, a table write to lane 5 gives SLVERR, and one to lane 6 is served
       within 40 cycles.
     - M8, S3 (case c)
     - Clocks that stop after a rising edge, which the specification
       excludes
   * - ``xcheck``
     - Four-state only: for 400 cycles after reset, with some register
       traffic, no ``frm_valid_L``, AXI ready, valid or response output,
       ``cfg_clk_out`` or ``scan_out`` bit is unknown. It is not one of the
       sign-off runs, and in Verilator it checks nothing.
     - R5
     - Data outputs

The scan shift simulation is not part of this bench. ``scan_mode``,
``scan_en`` and ``scan_in`` are held at 0, and ``scan_clk`` does not toggle.

Results
-------

The design passes all nine sign-off runs. The seven that failed with the
previous bench failed on the stopped-clock rule, which the bench now follows.
``doc/interface.rst`` now also says that a lane whose ``tbl_ready`` falls
during its turn reads skipped and keeps the ``sparse`` mask of that turn, and
``cfg_reset`` checks it.

.. code-block:: text

   signoff run signoff/mlse_top.toml --only lock,design,bench -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        21 of 21 items passed, 174 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1
   :widths: 16 13 13 13 11 34

   * - Run
     - Simulated
     - Verilator
     - Four-state
     - Result
     - Previous bench
   * - ``workload``
     - 19.6 us
     - 11.1 s
     - 3.6 s
     - PASS
     - FAIL, last word on every lane
   * - ``fast_adc``
     - 19.8 us
     - 10.7 s
     - 4.0 s
     - PASS
     - PASS
   * - ``vectors``
     - 6.0 us
     - 3.5 s
     - 2.1 s
     - PASS
     - PASS
   * - ``adc_reset``
     - 4.3 us
     - 2.4 s
     - 2.0 s
     - PASS
     - FAIL, last word on six lanes
   * - ``core_reset``
     - 9.2 us
     - 5.1 s
     - 3.2 s
     - PASS
     - FAIL, last word on every lane
   * - ``cfg_reset``
     - 3.5 us
     - 2.0 s
     - 2.8 s
     - PASS
     - FAIL, last word on every lane
   * - ``registers``
     - 8.7 us
     - 4.2 s
     - 3.2 s
     - PASS
     - FAIL, words missing after a drain
   * - ``adaptive``
     - 14.1 us
     - 5.5 s
     - 4.0 s
     - PASS
     - FAIL, a missing word and block 172 on the new bank
   * - ``clock_stop``
     - 2.9 us
     - 1.5 s
     - 2.9 s
     - PASS
     - FAIL, missing words and block 317 on the new bank
   * - Total
     - 88.1 us
     - 46.0 s
     - 27.7 s
     -
     -

The Verilator times are those of the sign-off run above, four runs at a time
on the 15-core build machine, which other jobs also use. Run one at a time at
a load average of about 2, the nine took 32.6 s. Times on this machine vary by
about a third with the other jobs, and the previous bench's ``workload`` run
took 8.7 s at that time against the 7.0 s recorded for it before. The
four-state times include the simulator's compilation, two runs at a time with
one thread each. ``xcheck`` passes in the four-state simulator, and the nine
sign-off runs give the same verdicts there as in Verilator.

The runs reach or pass the command's guide of 40 s in all when other jobs load
the machine (39 s to 46 s in the runs above). The two 20,000-cycle windows of
``workload`` and ``fast_adc``, which the throughput figure and R3 ask for, make
up 45% of the simulated time.

Figures of the ``workload`` run: ``decisions_per_kcycle`` 9,705 (goal at
least 9,650) and ``latency_cycles`` 91 (goal at most 104). ``fast_adc`` gives
9,708 and 91.

Coverage and mutants
--------------------

We ran the command's coverage and mutant checks at both levels on the tree as
it stands:

.. code-block:: text

   signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 8
   signoff run signoff/mlse_lane.toml --only lock,design,bench,coverage,mutants -j 8

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``mlse_top``
     - ``mlse_lane``
     - Bar
   * - Lines
     - 99.5% (804 of 808)
     - 100% (318 of 318)
     - 90%
   * - Branches
     - 98.5% (391 of 397)
     - 99.3% (149 of 150)
     - 90%
   * - Mutants over all modules
     - 29 of 30
     - 30 of 30
     - 26 of 30
   * - Mutants in control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - Wall time of the command
     - 10.9 min
     - 7.9 min
     -

Both ran at a load average of about 4 on the build machine. At the top the
bench check took 173 s, coverage 200 s and mutants 648 s, partly side by side,
and in the lane 176 s, 180 s and 468 s. The runs took 39 s and 41 s in all
there. No coverage exclusion is needed. At the top the lines not reached are
the saturation of a histogram counter and the default arm of the generator's
state machine. The branches not reached are those two, the scan arm of the
core clock mux, ``EPOCH_COUNT`` saturation, and a command that a cfg reset
withdraws while it waits for the core (two arms of ``core_command``).
In the lane every line is reached, and the one branch not reached is the scan
arm of its clock muxes.

The first mutant runs came before ``metric_gen`` wrote its table row with
constant part-selects. The command simulates Yosys's netlist of the RTL in
Verilator, and Yosys wrote the variable part-select write of that row as a
select at a negative base, which Verilator read as zero, so ``adaptive``
failed with no mutant on. Those runs were made on a copy of the tree with
``metric_gen`` under ``[[mutants.keep]]`` and the dropped lane's ``sparse``
field left out of one comparison, which the interface had not yet settled.
With the stopped-clock rule alone the bench caught 24 of 30 mutants over all
modules and 18 of 20 in control logic. Each survivor of that draw then got a better
test. The same mutants are in the present draw, under the numbers below, and
are caught there.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Answer
   * - 8
     - Lane 5's datapath reset synchronizer loses its asynchronous clear, so
       the reset asserts one cycle late
     - Words are allowed on the first three core edges after a reset, where
       the previous bench allowed 16 ns, and ``adc_reset`` aims its resets at
       the lanes' next words. Caught in ``adc_reset``.
   * - 9
     - Clock of one engine's survivor gate inverted, so the survivors move
       half a cycle early
     - Lane 6 runs 1.8% fast in ``registers``, so blocks start in the cycle
       after the previous block's last sample. Caught there.
   * - 15
     - Top core clock root inverted
     - ``cfg_clk_out`` must rise with ``core_clk``, and the framer outputs
       must not change between rising edges. Seen to fail in ``workload``,
       ``vectors`` and ``clock_stop``.
   * - 90
     - One engine's best-state register never loads
     - A full complement-symmetric table on every lane in ``registers``, so
       every block ends in a tie between a path and its complement. Caught
       there.
   * - 91
     - One table row's write enable stuck on, so a stale row is written
       again after the core reset restores the default
     - A row is written to every inactive bank just before the reset in
       ``core_reset``. Caught there.

Two other survivors of that draw are not in the present one. One was bit 25
of a histogram count stuck at 0 on its way to the generator, which needs 2^25
taps in one bin within an epoch (about 276 million cycles). The other inverted
bit 5 of the shift amount of an engine's sample select, which moves the select
out of range. Verilator wraps such a select into range and returns the same
sample, where a four-state simulator returns an unknown value, so no run in
Verilator can show it.

Two mutants survive at the top, and no input reaches either:

- 16, ``u_lane_0.u_fifo.clear_n`` stuck at 1. The read-side synchronizers of
  the FIFO then lose their asynchronous clear. The write pointer is cleared by
  the same ADC edges that release the write side, and the read side waits for
  that release before it reads, so the synchronizers hold 0 again before they
  are used.
- 100, ``return_index[3:0] == 4'd15`` stuck at 1 in ``metric_gen``, so a
  pattern's sum and keep bit are stored after every count instead of after
  the sixteenth. Each pattern's last store still holds its full sum, and
  nothing reads the stored sums or keep bits before the pass has summed all
  eight patterns.

In the lane's draw, mutant 96 (the reset value of an engine's read offset
set to 1) survived the first lane run. It makes an engine's first block after
a reset skip its first warm-up sample and keep the metrics of the engine's
last block, which changes no decision while the metrics start equal. The
``registers`` run now swaps a complement-symmetric table in with the clocks
stopped and restarts the lanes from an ADC reset, so that each engine's first
block starts from the unequal metrics of a block on the default table, and
mutant 96 is caught there. One lane mutant survives:

- 91, the load condition of ``finish_bank`` stuck at 1 in one engine, so the
  finishing block's bank follows a next block that has already started. After
  a swap, and only when the engine's next block starts on the new bank within
  three cycles of the old block's last sample, ``tbl_ready`` can rise a few
  cycles early. The finishing block has made all its lookups by then, so only
  a table command judged in those cycles could see it, and the register port
  cannot aim one there.

While ``metric_gen`` was outside the draw, its logic was also tried with 24
mutants made by hand in the style of the command's (conditions stuck, an
operator or constant changed, a lost reset), each run in the four-state
simulator through the nine runs until one failed. 19 were caught once the
``MIN_COUNT`` boundary, ``FLOOR`` 0, the bank of a dropped lane and the epoch
length were added to the runs. The five survivors are an epoch one cycle
longer or shorter (two mutants), a lane reset ignored at the start of a turn
(which a low ``tbl_ready`` also covers, so no output changes), the clip of a
metric at 31 and a manual pass that marks lanes skipped. These hand mutants
are not a committed check.

Survivor clock gates
--------------------

Release 1.1 gives each engine's survivor registers eight clock gates, one
for each group of eight bits (``runs/rtl_freeze.rst``). Group g must take
the survivor stage of steps 8g+10 to 71 of every block and no other cycle.
The locked testbench sees a gate that opens late, since a kept decision is
then lost, but not one that opens early or stays open, which changes no
output. ``make gating`` sees both.

The test (``tests/gating``) wraps the locked testbench, runs
``clock_stop`` and binds a monitor into every engine of the eight lanes. The
monitor takes its step schedule from signals that were there before the
change: the pulses of the add-compare-select gate and ``first_acs``. It
checks every cycle that each group's clock pulses exactly at the survivor
stage of the steps due, and every whole block for 62-8g pulses. An unknown
gated clock after reset fails, and so does a run in which no block is seen,
an engine never finishes a block or a gate never pulses in a whole block.
On the RTL:

.. code-block:: text

   gating: run clock_stop, 104 of 104 engines monitored, 104 with a whole block
   gating: 832 gates checked of 832, 3608 blocks checked, 0 cut by a reset, 8 still open at the end
   gating: 260000 steps, 4097 stalled cycles inside blocks, 981640 group pulses counted
   gating: 0 gate errors, 0 bench errors

``make gating-selftest`` cuts the run at 30 ns and at 130 ns, before any
engine and before every engine has finished a block, and both runs must
fail on that alone. ``make gating-mutants`` runs the test on 13 changed
copies of ``lane_engine.sv`` (``scripts/gating_mutants.py``), and a mutant
counts as killed only if the gate check itself fails. All 13 are killed,
seven of them with no error from the testbench. CI runs both targets.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Change
     - Testbench errors
   * - ``open_every_step``
     - group enable is ``step_survivor`` alone
     - none
   * - ``no_step_term``
     - group enable without ``step_survivor``
     - 7
   * - ``group_early``
     - group compare ``>`` becomes ``>=``
     - none
   * - ``group_late``
     - group compare against g+1
     - 3,568
   * - ``start_late``, ``start_early``
     - group start at read offset 3 or 1
     - 1,801 and none
   * - ``start_any_chunk``
     - group start without ``read_index != 0``
     - none
   * - ``start_stage_skipped``
     - group start skips the lookup stage
     - none
   * - ``count_kept``
     - group count not cleared at the first step (also from zeros)
     - none (1,790 from zeros)
   * - ``group7_stuck_0``, ``group7_stuck_1``, ``group0_stuck_1``
     - one group's enable stuck
     - 3,469, none and 7

In the sign-off command's draw on the 1.1 RTL the lane's bench catches 29
of 30 mutants over all modules and 18 of 20 in control logic (30 and 19 in
1.0), against bars of 26 and 14. Two of the three survivors are new, 27 and
93: ``survivor_groups > g`` stuck at 1 in one engine's group 6 and group 5
enable, so that group opens at every step. They change no output, the
command's proof did not settle them within its time, and no testbench that
watches only ports can catch them. ``make gating-mutants`` kills the same
change (``group0_stuck_1``, ``group7_stuck_1``, ``group_early``). The
gate test cannot be given to the command as a further bench, because the
command simulates its mutants on a flattened netlist of the lane, in which
the engine hierarchy that the monitor binds to does not exist (tried: the
build stops at the first hierarchical name into the lane). The third survivor, 92,
is mutant 91 of 1.0 (``finish_bank``) under a new number. The top's draw is
unchanged: 29 of 30 and 19 of 20, survivors 16 and 100. Coverage of the
1.1 RTL is 100% of lines and 99.3% of branches in the lane, and 99.5% and
98.5% at the top.

What the gate test leaves out:

- The monitor trusts the add-compare-select pipeline. A fault shared by
  ``first_acs`` and the add-compare-select gate moves the reference with
  it, and only the testbench can catch that.
- ``clock_stop`` has no reset inside a block. For a block cut by a reset
  the monitor allows missing pulses but no extra one, and that rule was
  tried only in hand runs of ``adc_reset``, ``core_reset`` and
  ``registers``, which passed.
- A group count clocked on ``clk`` in place of the add-compare-select clock
  is not among the mutants, and would survive: engines stall only at the
  start of a chunk, where it makes no difference.
- ``count_kept`` is caught from an unknown start by the unknown-clock rule,
  and by the schedule only in its run from zeros.
- ``scan_en`` stays 0, so the gates' test enable is not exercised here. The
  scan shift runs of the routed netlists shift through every gated register.
- Zero delay and the clock-gate cell's behavioural model, so glitches and
  the latch's timing are left to static timing.
- The test runs in the team's simulator only.

Output hold (release 1.2)
-------------------------

Release 1.2 adds the lane's output hold (``doc/interface.rst``, engine
overrun and output hold). Its RTL and testbench changes are patches in
``eco/`` that make applies to a copy in ``build/eco/src``, so ``tb/`` stays
the locked testbench and the sign-off command runs the patched one through
the release configurations (``signoff/mlse_lane_eco.toml`` and, from 1.3,
``mlse_top.toml``). The patched
testbench has one more run, ``overrun_hold``, of 0.84 s in Verilator:

- Four plain ADC resets of lane 0, each with a table write placed a
  different number of cycles after the release, find the first cycle in
  which the lane is out of reset.
- 315 cycles later lane 0 runs a third fast until a ``LANE_STATUS`` poll
  sees ``overrun``. Every word of lane 0 before the hold is checked against
  the reference model, the part of the last block that left included.
- From two cycles after that poll no ``frm_valid_0`` may come, through a
  W1C clear of ``overrun`` about 100 cycles in, which must read back as
  cleared, until 500 cycles after the overrun. The eight busiest bins of
  lane 0's histogram are read about 110 cycles into the hold and again
  about 390 cycles later, and must not have changed.
- An ADC reset in mid-hold, with a table write in the first cycle after it
  ends, which must be answered OKAY with ``tbl_ready`` 1 and ``overrun`` 0.
  Lane 0 must then give at least 20 right words in 400 cycles (it gives 49).
- The other seven lanes must present their words at the line rate, less
  two, and within the latency limit, from the speed-up to the restart.

The run fails on the 1.1 RTL, as it must (``make hold-on-1.1``), with 185
errors, of which the first are words in the hold and the last the wrong
block at about t+155:

.. code-block:: text

   ERROR 641.882 ns: lane 0 frm_valid during its output hold (data 10bf7f33f0d37381)
   ERROR 773.647 ns: lane 0 stream 4 block 57 (decisions 3192 to 3247, table 0 of 1): expected 01fecc78c2dff1 seen dbb9e20ffc66f7

The testbench learns t only from its poll, a few cycles late, so it cannot
see the first held cycle. ``make hold-monitor`` can: it binds a monitor
into every lane of the patched testbench (``tests/eco``) and takes t as the
first cycle with an engine's ``overrun`` high. ``sts_overrun`` must be low
at t and high at t+1, ``frm_valid`` and ``tap_valid`` of the lane low from
t+2 until ``sts_reset`` rises, and every valid of every lane must match,
cycle by cycle up to t+1, a trace of the same run on the 1.1 RTL. The
speed-up is placed so that this trace has a tap at t+1, which must leave,
and a word at t+2, which must be held. The monitor fails when it sees no
overrun, when the trace has nothing at t+1 or at t+2, and on the 1.1 RTL.

Nine mutants of the hold logic (``scripts/eco/hold_mutants.py``, ``make
hold-mutants`` and ``hold-monitor``) are all killed:

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Mutant
     - Change
     - Killed by
   * - ``hold_never_set``
     - the overrun never sets the flag
     - testbench
   * - ``hold_stuck_1``
     - the reassembly sees the hold in every cycle
     - testbench
   * - ``hold_kept_through_reset``
     - the flag is cleared by the core reset only
     - testbench
   * - ``hold_follows_overrun_flag``
     - the reassembly sees ``sts_overrun``, which the W1C clear lowers
     - testbench
   * - ``only_frm_valid_held``
     - ``tap_valid`` ignores the hold
     - testbench (histogram)
   * - ``only_tap_valid_held``
     - ``frm_valid`` ignores the hold
     - testbench
   * - ``hold_one_cycle_early``
     - the valids also see the overrun of their own cycle
     - monitor
   * - ``hold_one_cycle_late``, ``hold_two_cycles_late``
     - the flag passes one or two more registers
     - monitor

CI runs the patched testbench with coverage and the mutant draw through
both release configurations, and ``hold-on-1.1``, ``hold-mutants`` and
``hold-monitor``. In ``release_run_5`` the sign-off command's draw on the
patched RTL catches 29 of 30 and 18 of 20 mutants in the lane and 29 of 30
and 19 of 20 at the top, with the survivors of 1.1 (27, 92 and 93 in the
lane, 16 and 100 at the top); none lies in the hold logic. Coverage of the
patched RTL is 100% of lines and 99.4% of branches in the lane, and 99.5%
and 98.5% at the top. The patched testbench's ten runs pass on the
synthesized and the final netlists of both ECO configurations of 1.2. In
``release_run_6`` the draws and coverage are the same at both levels, and
the testbench's runs, the 1.3 pairs among them, pass on the netlists of
both release configurations.

On the ECO'd netlist ``make xcheck-eco`` runs the xcheck run in four states
with the routed lane netlist in all eight lanes and cell models from the
kit's Liberty, and a monitor in every lane requires the hold flag
(``output_hold_n``), ``frm_valid`` and ``tap_valid`` known in every cycle
after the datapath reset. The flag starts unknown in all eight lanes and is
known from the reset on. The xcheck run's check of ``scan_out`` leaves out
the lanes' bits with ``+stitched_lanes``, because in a routed lane each bit
is the last flop of a chain, which has no reset. ``make
xcheck-eco-selftest`` fails on a netlist whose hold flop takes its own QN,
on a run from zeros and on a run cut before the reset ends.

The hold flag is a spare flop outside the scan chains, as every spare is,
so scan does not cover it. The chains themselves are those of 1.1, and the
scan shift runs pass through every one of them on the ECO'd netlist.

What these checks leave out:

- One overrun, on lane 0, in one run. The other lanes are compared with the
  1.1 trace only up to the first hold, and after it only by the testbench.
- The W1C clear comes before the reset, so the reset's own clear of
  ``sts_overrun`` in mid-hold is not exercised by this run.
- The histogram check shows that no tap is counted between its two reads,
  not from t+2 on, since the specification gives no bound on how late a
  tap is counted. The monitor checks ``tap_valid`` at the lane, to the
  cycle.
- The speed-up is placed for the present RTL and testbench. If the timing
  drifts, the monitor fails on the missing trace events rather than passing.
- The four-state run never overruns, so it sees the flag only cleared.
- The monitor and the hold mutants run in the team's simulator only, with
  zero delay.

Register port and epoch timer (release 1.3)
-------------------------------------------

The patched testbench of release 1.3 has four more runs, on the register
block's accept rules, the epoch timer and the cfg reset at the AXI port. As
for 1.2, the RTL and testbench changes are patches in ``eco/``. The sign-off
command takes at most twelve runs, so the new ones are listed in
two pairs, and ``+test=NAME +then=NAME`` runs the second test in the same
simulation after every reset has been asserted again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``write_response_owed``
     - Eleven writes back to back, each presented at the falling edge after
       the last was taken: core writes (a W1C of ``LANE_STATUS``,
       ``TBL_WRITE`` and ``TBL_SWAP``) between register writes, two SLVERR
       answers and two responses held with ``bready`` low. No address may
       be taken while an earlier write's response is owed, and every
       response must be its own write's.
   * - ``read_data_owed``
     - Twelve reads back to back after the lanes have drained, among them
       ``HIST``, ``EPOCH_COUNT``, ``LANE_STATUS`` and ``STATUS``, three with
       ``rready`` held low. No address may be taken while an earlier read's
       data is owed, and every read must get its own data and response,
       with exact histogram counts.
   * - ``epoch_length_raised``
     - With the lanes drained, the first epoch, older than a lowered
       ``EPOCH_LEN``, must end as soon as epochs are on. The next begins with
       ``EPOCH_LEN`` 2,000 and epochs off. After its pass (about 4,200
       cycles) the length is raised to 600 cycles more than its age, epochs
       are turned on, and it must end at the new length.
   * - ``cfg_reset_port``
     - Four cfg resets in traffic, each falling a quarter core cycle after
       a cfg_clk falling edge while an output is high: in a write handshake,
       in a read handshake, with ``bvalid`` held and with ``rvalid`` held.
       The five outputs must not change between rising edges and must be
       low from the second edge until the release, while every request is
       presented. The first access after the release must return the reset
       values, and no response may come for a transfer that the reset cut.

``make bench-1.3`` runs each test alone on the patched sources, and ``make
bench-1.3-on-1.2`` on the RTL of release 1.2, where each must fail with the
error of its own fault. In the sign-off command's bench check the two pairs
took 1.8 s and 3.5 s in Verilator, against 55.6 s for the other ten runs
(``runs/bench_1_3_tests.rst``).

What these runs cannot show:

- The race inside the register block that the 1.2 reset caused, where the
  port flag is cleared straight from ``cfg_rst_n`` at any point of the
  cfg_clk cycle. In a zero-delay two-state simulation that only orders
  events, so ``cfg_reset_port`` sees just the outputs changing away from a
  cfg_clk edge. A fall within a setup time of an edge is not run.
- What a transfer taken at the first or second edge did. The run checks
  only that it gets no response and that the registers read their reset
  values after the release.
- An epoch length to the cycle. Both ends are seen through register polls,
  so the check allows 24 cycles, as in ``core_reset``.
- A response and the next address taken at the same edge. The
  specification does not settle this, and the testbench counts the
  response first.

Checks seen to fail
-------------------

Each check below was seen to fail on a bad input:

- A bit flipped in word 100 of ``clean.frm.hex``. The reference check at the
  start of ``vectors`` and the design comparison on lanes 0 and 5 fail.
- A changed row in ``manual.tbl.hex``. The design is loaded with a table
  that no longer matches ``manual.tblfrm.hex``, and both the reference check
  and the comparison on lanes 4 and 7 fail.
- A changed row in ``gen2.out.hex``. The generator reference check fails.
- The cfg_clk enable toggle without its clear at the core reset release, and
  an unreset ``frm_valid`` in the framer stage (``make xcheck-selftest``).
  ``xcheck`` fails in the four-state simulator.
- A capture that hands the word pair to the FIFO at the falling edge, earlier
  than the rule allows. ``clock_stop`` and ``workload`` fail with words that
  left before their samples entered the FIFO, and with one word more than was
  due after the stop.
- The previous bench's expectation that every sampled word is due at a stop,
  on the RTL. Seven runs fail, as in the results table.
- ``frm_out`` on the falling edge. ``workload`` fails the stability check of
  the framer outputs.
- Command addresses that read as 1, and ``tbl_ready`` high in reset. The
  register checks of ``registers`` fail.
- Mutants 8, 9, 15, 90 and 91 of the top's draw and mutant 96 of the lane's
  (a wrong reset value of an engine's read offset, seen when the first block
  after an ADC reset starts from the metrics of a block on another table).
- The survivor gate test cut before any engine, and before every engine,
  has finished a block, and its 13 mutants of the group enables
  (``make gating-selftest``, ``make gating-mutants``).
- The ``overrun_hold`` run on the 1.1 RTL (``make hold-on-1.1``), the hold
  monitor on the 1.1 RTL, and the nine hold mutants.
- The four runs of release 1.3 on the 1.2 RTL (``make bench-1.3-on-1.2``),
  and ``cfg_reset_port`` on a copy of the testbench that opens the reset
  window without lowering ``cfg_rst_n``, where the checks of the window
  fail from the second edge on.
- The four-state run of the ECO'd netlist on a hold flop that takes its
  own QN, from zeros, and cut before the reset ends (``make
  xcheck-eco-selftest``).
- Hand mutants of ``metric_gen`` that keep the swap of a dropped lane, do not
  mark it skipped, keep a pattern whose sum equals ``MIN_COUNT``, floor no
  empty bin at ``FLOOR`` 0, or count an epoch two cycles at a time.

The changed RTL for these inputs was made as copies outside the tree and run
in the four-state simulator. The mutants were run by the sign-off command, or
from its netlist with the bench as it stands.

Not checked
-----------

- Histogram counter and ``EPOCH_COUNT`` saturation, which need 2^32 taps or
  epochs, and the clip of a metric at 31, which needs a pattern sum about 215
  times a bin's count.
- The length of an epoch to the cycle. Register polls see a flip only to
  within a few cycles, and the check allows 24.
- ``LANE_STATUS`` after a pass in manual mode.
- A core command withdrawn by a cfg reset while it waits for the core.
- Scan mode. ``scan_mode`` stays 0, so the scan arm of every clock mux is
  never taken.
- ADC clocks of different phases, except through ``+adc_phase_step``, which
  no sign-off run sets.
- Anything that depends on delays: every simulation here has zero delay.

Two weaknesses were found on the way. The specification makes neither a
fault:

- The FIFO hands samples over a whole entry (32 samples) at a time, so two
  blocks can reach one engine closer together than the average. The lane is
  right up to an ADC period 2.11% short of the nominal, not the 4.2% of the
  plan's mean figures (``doc/plan.rst``, measured capacity, with the runs).
  Beyond that an engine overruns, ``sts_overrun`` rises in the next cycle,
  about 155 cycles before the first wrong block leaves, and the engine then
  presents the block 13 later in place of each of its own until the lane is
  reset. The block that the engine is still reading also takes the new
  block's tap slot and bank, so its tap can be wrong from t+8. The
  interface asks for the line rate only. Release 1.2 answers this with the
  output hold, which the ``overrun_hold`` run checks.
- At 1.8% over the line rate the bench holds lane 6's histogram only to an
  upper bound, because taps are promised only at the line rate.

Open questions
--------------

- A cut histogram read. The bench asserts ``core_rst_n`` two cycles after
  the read address is taken, while a pass clears the same SRAM, and requires
  SLVERR, which the design gives. The release window of the core reset does
  not cover the assertion side.
- The epoch length is given in cycles, but a flip is seen only through
  ``EPOCH_COUNT`` and ``STATUS.parity``, so a bench can check it only to
  within its polls.
