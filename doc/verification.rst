Verification of mlse_top
========================

``mlse_top`` is verified by one self-checking testbench, ``mlse_tb`` in
``tb/``, written from ``doc/interface.rst``. It drives all eight lanes and the
register port, predicts every framer word with its own reference of the lane
and the metric generator, and runs in Verilator (two-state) and in the
four-state simulator. Each run is chosen with ``+test=NAME``, and the core
period comes from ``+period_ns`` (0.941176 ns by default).

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tb/mlse_tb.sv``
     - Top module: the design as ``dut``, the core clock, resets, the runs
       and the watchdog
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
     - Scoreboard of each lane: taken samples, table banks and their
       timeline, checked blocks, tap histogram, latency and throughput
   * - ``tb/mlse_ref_pkg.sv``
     - Reference: default table, block Viterbi with modulo metrics and tie
       rules, LOG, metric generator with floor and keep, and the test
       channel

Line data is a random bit stream sent through the same two-symbol channel as
the reference model (55%, 30% and 15% of the span from level 3 to level 12)
with noise, so that the tables change the decisions. Data changes a quarter
ADC period away from each edge, so it is centre aligned. The scoreboard checks
each block of 56 decisions as soon as its bits have left, and every word of
the block must come from samples that were taken before it left. Every run
ends by stopping all ADC clocks after a falling edge. After 160 cycles each
lane must have presented every word whose decisions depend only on samples
taken before the stop. The run then checks that every lane presented at
least one word.

Every run except ``xcheck`` first compares the reference with the vectors
of the Python model in ``tests/cases/``: the first 40 framer words of each
stream case and all six metric generator cases. ``vectors`` compares all
of them and then checks the design against the same vectors.

The design is instantiated once, with no parameter override and no
hierarchical reference into it. The bench reads ``tests/cases/*.hex`` and
writes no file.

Timing that the specification leaves free
-----------------------------------------

Some outcomes depend on timing that ``doc/interface.rst`` does not fix. The
bench either sets up the case so that the outcome is fixed or accepts each
allowed outcome:

- Which bank a block uses around a swap. In a swap with the lane's ADC clock
  stopped, blocks whose first chunk was taken before the stop use the old
  bank and all later blocks use the new one. This is checked exactly. In a
  swap in traffic the first block on the new bank may lie anywhere from 256
  samples before the command to one block after its response. Inside that
  window a block may match the old or the new table, and once a block has
  used the new table no later block may go back.
- Which taps fall into a closing epoch. Where the table depends on it
  (``adaptive``), every ADC clock is stopped and the lanes drain before the
  epoch is allowed to end, so the closed half holds exactly the taps of the
  blocks decided so far. After the core reset of that run the ADC resets are
  held until ``STATUS.sweeping`` falls, because taps during the sweep are not
  counted. Where epochs end in traffic, ``MIN_COUNT`` is 0xFFFFFFFF, so every
  pattern keeps its column and the tables do not change.
- Words in flight at a reset. Words presented up to 16 ns after an ADC or
  core reset is asserted must continue the old stream. After that no word may
  leave until the new stream has the samples for it.
- The order of a tap and a histogram read. Reads in traffic are held to an
  upper bound (the taps of checked blocks plus 4) and reads after a drain to
  the exact count.

Resets change at least 120 ps away from every ADC rising edge and 100 ps away
from a core_clk edge, so the symbol count is defined. The eight ADC clocks
run at one phase by default, because each distinct edge time costs a full
evaluation of the design (the runs take about twice as long with the phases spread
by ``+adc_phase_step=0.41``).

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
       ``adc_rst_n_6`` with lane 6's ADC clock stopped.
     - R4, resets table
     - Histogram counts of lane 2 across its reset
   * - ``core_reset``
     - Manual tables on every lane, ``EPOCH_LEN`` 1. A histogram read of lane
       0 issued just after an epoch flip is cut by ``core_rst_n``. During the
       reset core-side registers give SLVERR and the others keep their
       values. A table write comes in the first cfg_clk cycle after the
       reset. After the sweep the histograms read as swept, parity is 0 and
       every lane is back on the default table until a new swap.
     - R4, R2, S3, M6
     - Exact counts in traffic (bounded only)
   * - ``cfg_reset``
     - Manual mode with a manual table on lane 1. ``cfg_rst_n`` is asserted
       5 ps after a cfg_clk edge. During it no handshake is taken and no
       response is driven, with requests held on all channels. The first
       access after it returns the default ``CTRL``, every register is back
       at its default, ``manual_active`` falls, decisions continue, and a
       keep-all pass in automatic mode then runs through lane 0.
     - R4, S2 (functional only: in zero-delay simulation an edge 5 ps away
       only orders the events)
     - Metastability near the edge
   * - ``registers``
     - Reset values of every register, byte strobes, ignored address bits,
       SLVERR for read-only and unmapped addresses and for table commands
       outside manual mode, a write and a read taken in one cycle, overrun
       on lane 7 (ADC clock a third fast) with W1C, exact histogram reads
       after a drain, and a manual table on every lane and one under a keep
       mask.
     - Register map, M5, S1
     - Reads of the write-only command addresses, ``EPOCH_COUNT``
       saturation
   * - ``adaptive``
     - Two passes with the ADC clocks stopped. In epoch 1 lane 6 is dark and
       lane 7 is held in ADC reset across the flip. In epoch 2 lanes 0 to 5
       send no pattern 111, lane 6 turns from dark to data and lane 7
       restarts. ``MIN_COUNT`` is set between the sums so that only pattern
       7 is sparse on lanes 0 to 5, and it keeps the column of the first
       pass's table (which differs from the other bank). Manual mode is asked
       for during the second pass: table writes give SLVERR until the pass
       ends. Lane 3 then runs on a table written in full by software. Every
       lane except lane 3 must stay under 20% bit errors in epoch 3.
     - R1, R2, S1 (case a), S4 (case d)
     - Passes in traffic (see ``fast_adc``)
   * - ``clock_stop``
     - ADC clocks of lanes 0 to 3 stopped three times at different places in
       their blocks, for 160 to 460 cycles, and lane 0 once for about one
       ADC cycle. Lane 5 gets a swap with its clock stopped. ``tbl_ready`` stays
       low, a table write to lane 5 gives SLVERR, and one to lane 6 is
       served within 40 cycles.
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

The design as it stands fails seven of the nine sign-off runs, all for one
cause. ``lane_capture`` and ``lane_fifo`` write the FIFO entry of an ADC
cycle (its rising and falling words) at the next rising edge, so when the ADC
clock stops after a falling edge the last 32 samples stay in the capture
registers until the clock starts again. ``doc/interface.rst`` (ADC word and
sample order) allows a stop only to delay decisions that depend on samples
that have not arrived. The missing word shows in the end-of-run check of every
lane whose last block ends in those 32 samples (``workload``):

.. code-block:: text

   ERROR 19633.402 ns: lane 2: 3134 words left after the ADC clock stopped, 3135 are due from the 200672 samples taken

Because a block whose first chunk is held in the capture registers starts
after a swap made during the stop, it also uses the new bank, and the
scoreboard reports the block as a mismatch (``clock_stop``):

.. code-block:: text

   ERROR 2159.058 ns: lane 5 stream 0 block 317 (decisions 17752 to 17807, table 0 of 2): expected 8f5ee1618c163f seen 25522d2d805610

Every other decision, word, register and status check passed. The failing
runs are listed in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 12 44

   * - Run
     - Simulated
     - Verilator
     - Result
     - Failures
   * - ``workload``
     - 19.6 us
     - 7.0 s
     - FAIL
     - end-of-run word on all eight lanes
   * - ``fast_adc``
     - 19.8 us
     - 6.8 s
     - PASS
     -
   * - ``vectors``
     - 6.0 us
     - 1.6 s
     - PASS
     -
   * - ``adc_reset``
     - 3.2 us
     - 1.1 s
     - FAIL
     - end-of-run word on lanes 0, 1, 3, 4, 5 and 7
   * - ``core_reset``
     - 7.9 us
     - 2.2 s
     - FAIL
     - end-of-run word on all eight lanes
   * - ``cfg_reset``
     - 2.3 us
     - 0.7 s
     - FAIL
     - end-of-run word on all eight lanes
   * - ``registers``
     - 5.0 us
     - 1.7 s
     - FAIL
     - word missing on lanes 0 to 6 after the drain for the histogram
       reads and at the end
   * - ``adaptive``
     - 14.1 us
     - 3.7 s
     - FAIL
     - lane 7: word missing after the stop before the first flip, block
       172 on the new bank
   * - ``clock_stop``
     - 2.9 us
     - 1.0 s
     - FAIL
     - words missing after the stops of lanes 0 to 3, lane 5 block 317 on
       the new bank
   * - Total
     - 80.8 us
     - 25.8 s
     -
     -

Verilator times are wall-clock times of one run at a time on the shared
15-core machine at a load average of about 5, for the bench built with
``--binary --timing``. The same runs took 29.5 s in total at a load average
of about 10. A generator pass takes about 4,100 cycles (``adaptive``).

Figures of the ``workload`` run: ``decisions_per_kcycle`` 9,705 (goal at
least 9,650) and ``latency_cycles`` 91 (goal at most 104). ``fast_adc``
gives 9,708 and 91.

In the four-state simulator ``xcheck`` and ``vectors`` pass, and the other
eight runs fail for the same cause at other lanes and blocks. Register
accesses there fall one cfg_clk cycle later than in Verilator (seen in
``adaptive``), which moves every clock stop.

Checks seen to fail
-------------------

Each check below was seen to fail on a bad input:

- A bit flipped in word 100 of ``clean.frm.hex``. The reference check at the
  start of ``vectors`` and the design comparison on lanes 0 and 5 fail.
- A changed row in ``manual.tbl.hex``. The design is loaded with a table
  that no longer matches ``manual.tblfrm.hex``, and both the reference check
  and the comparison on lanes 4 and 7 fail.
- A changed row in ``gen2.out.hex``. The generator reference check fails.
- The cfg_clk enable toggle without its clear at the core reset release.
  ``xcheck`` fails in the four-state simulator with ``cfg_clk_out`` unknown.
- The design as it stands. The end-of-run word check, the drain check and
  the block check fail as shown above.

Not checked
-----------

- Histogram counter and ``EPOCH_COUNT`` saturation, which need 2^32 taps or
  epochs. The saturating branch of the histogram unit was never reached in a
  line-coverage run of all nine runs, nor were the default arms of the two
  state machines.
- Scan mode. ``scan_mode`` stays 0, so the scan arm of every clock mux is
  never taken.
- ADC clocks of different phases, except through ``+adc_phase_step``, which
  no sign-off run sets.
- Anything that depends on delays: every simulation here has zero delay.

Open questions
--------------

- The first access after the core reset. ``doc/interface.rst`` says that the
  first access after a reset ends is served normally, and also that
  core-side accesses give SLVERR while the core is in reset. It does not say
  whether the core is still in reset during the synchronizer's release
  delay. The bench accepts OKAY or SLVERR for a table write in the first
  cfg_clk cycle after ``core_rst_n`` rises, and applies it only on OKAY. The
  design as it stands answers OKAY.
- A cut histogram read. The bench asserts ``core_rst_n`` two cycles after
  the read address is taken, while a pass clears the same SRAM. It requires
  SLVERR, which the design as it stands gives. A design that answered
  inside the synchronizer delay would fail there, although the specification
  gives no such delay.
- Reads of ``TBL_WRITE`` and ``TBL_SWAP``. The response is not specified,
  and the bench does not read them.
- Field widths of ``EPOCH_LEN``, ``FLOOR`` and ``MIN_COUNT`` are not given.
  The bench takes them as 32 bits. ``CTRL`` is checked in bits 1 and 0 and
  ``TBL_ROW_HI`` in bits 15 to 0.
- The reset value of ``LANE_STATUS_L`` is given as 0, but ``tbl_ready``
  reads 1 whenever the lane is running. The bench checks the fields against
  the lane's state.
- ``sparse`` of a lane that a pass skips is not specified. The bench does
  not check it.
