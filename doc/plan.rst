MLSE equalizer plan
===================

The equalizer sits between the eight ADC macros of the receiver and the
framer. Each of the eight 10.3125 Gb/s lines is equalized by a maximum
likelihood sequence estimator with a four-state trellis, one 4-bit sample per
symbol, and branch metrics taken from histograms of the sample level for each
decided pattern. Histogram metrics and a single sample per symbol are the
choices that suit a bandwidth-limited OOK receiver (Performance of Fractionally
Spaced MLSE in OOK and PAM4 Bandwidth Limited Optical Systems, Sections II and
III).

The design has two levels in ASAP7:

- ``mlse_lane`` is hardened once and placed eight times (``u_lane_0`` to
  ``u_lane_7``). It captures its ADC bus, cuts the stream into blocks,
  equalizes each block in one of ``NUM_ENGINES`` engines and packs the
  decisions for the framer.
- ``mlse_top`` holds the lanes, one histogram SRAM and histogram unit per lane,
  the metric generator, the AXI4-Lite register block, the clocking and the
  framer output registers.

The ports, the registers and the behaviour seen at them are specified in
``doc/interface.rst`` and are not repeated here. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% OCV, in the
modes ``func`` and ``shift``.

Lane data flow
--------------

The units below are listed in data-flow order, which is also their order from
south to north in the lane.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Clock
     - Content
   * - capture
     - adc_fclk
     - Rising- and falling-edge registers in one row along the south pins.
       The two words of one ADC cycle form one 128-bit FIFO entry.
   * - FIFO
     - adc_fclk to core_clk
     - 8 entries of 128 bits, stored in the write domain, with Gray pointers
       through two-flop synchronizers.
   * - distributor
     - core_clk
     - Reads entries, tracks block boundaries and drives one 64-bit sample bus
       (two chunks of 8 samples per cycle) with a chunk write strobe per
       engine.
   * - table
     - core_clk
     - Two banks of 16 levels by 8 patterns by 5 bits, with the central
       lookup.
   * - engine
     - core_clk
     - 72-sample buffer with a valid bit per chunk, metric register,
       four-state add-compare-select with 8-bit modulo path metrics, and four
       64-bit register-exchange survivors.
   * - reassembly
     - core_clk
     - Takes blocks in engine order, packs 64-bit words for the framer and
       emits the tap.

Block ``k`` goes to engine ``k mod NUM_ENGINES``. An engine starts as soon as
the first chunk of its block is in its buffer and then reads one sample per
cycle. The buffer fills at 9.7 samples per cycle, so in traffic the engine
does not wait. If the ADC clock stops, the engine stalls at the first chunk
whose valid bit is clear and goes on when that chunk arrives. The table bank
is fixed when the block starts. When the block ends, the engine releases the
56 data decisions of its best state together with the tapped sample, because
the buffer can be overwritten before the tap leaves.

Throughput and engine count
---------------------------

The line delivers 10.3125 / 1.0625 = 9.706 symbols per core cycle. An engine
is busy exactly 72 cycles per block and delivers 56 decisions, so the lane
can decide ``NUM_ENGINES x 56 / 72`` symbols per cycle. Each engine receives a
block every ``NUM_ENGINES x 56 / 9.706`` cycles.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - Decisions per cycle
     - Margin over 9.706
     - Cycles between blocks at one engine
     - Idle cycles per block
   * - 13
     - 10.11
     - 4.2%
     - 75.0
     - 3.0
   * - 14
     - 10.89
     - 12.2%
     - 80.8
     - 8.8
   * - 15
     - 11.67
     - 20.2%
     - 86.5
     - 14.5
   * - 16
     - 12.44
     - 28.2%
     - 92.3
     - 20.3

At 13 engines the margin rests on the 72-cycle busy time. The best-state
selection reads the survivor registers in the cycle after the last
add-compare-select, and the first step of the next block writes them at the
end of that same cycle, so no drain cycle is spent. A drain of 3 cycles would
make the busy time 75 cycles and the capacity 13 x 56 / 75 = 9.707, which is
lost to an ADC clock 100 ppm fast. One more cycle gives 9.58 and the start
delay grows without bound. An engine that is still busy when the first chunk
of its next block arrives sets the sticky overrun status.

Measured capacity
~~~~~~~~~~~~~~~~~

The table uses the mean spacing of blocks at one engine, but the lane is
limited by the closest spacing. The FIFO hands the stream over in whole
entries of 32 samples, one per ADC cycle. The distributor reads an entry as
soon as the synchronized write pointer shows it, two chunks per cycle, so a
block starts on a core edge that depends on where its first chunk lies in
its entry.

At 13 engines the closest pair is a block that starts with chunk 0 of an
entry (``k mod 4 = 0``) and the block 13 after it on the same engine. That
block starts 91 chunks later, at chunk 3 of the entry 22 later, which is read
in the second cycle of that entry. At the worst phase of the two clocks the
starts are ``floor(22 x Tadc / Tcore) + 1`` cycles apart, and the engine
needs 72. Every block is on time only while 22 ADC periods last at least 71
core cycles:

- ``Tadc >= 71 / 22 x 0.941176 ns = 3.0374 ns``, which is 2.11% shorter than
  the nominal 3.10303 ns;
- the lane can therefore decide 32 x 22 / 71 = 9.915 symbols per cycle, 2.2%
  over the line rate, against 10.11 and 4.2% in the table;
- at the line rate the closest block starts 1 cycle after the last read of
  the block before it on its engine, not 3.

The interface asks for the line rate only, so this is a smaller margin and
not a fault. When a block comes one cycle early, its engine sets the overrun
status and never reads that block. From then on the engine presents, in
place of each of its blocks, the block 13 later, until the lane is reset. From
release 1.2 on the lane presents no word and no tap from the second cycle
after the overrun until that reset (``doc/interface.rst``, engine overrun
and output hold).

We ran lane 6 with its ADC period cut by a given percentage, in the
simulator on the RTL, with ``make capacity CAPACITY_TEST=test
CAPACITY_FAST=percent``. The target runs ``scripts/capacity_run.py``, which
writes a patched copy of the testbench into the run folder, because the
testbench has no plusarg for one lane's period. The copy also carries a
probe on lane 6. ``workload`` holds lane 6 at the period through its whole
20,000-cycle window. ``registers`` does so only while it runs its own 1.8%
lane, which is too short for the two clocks to pass through every phase.

Idle cycles are counted from the last read of a block to the start of the
next block on the same engine, and -1 is an overrun. The cycles of the first
wrong block are those at which its decisions left the lane.

.. list-table::
   :header-rows: 1

   * - Test
     - Period cut
     - Least idle cycles
     - Engine overruns
     - First wrong block (cycle)
     - ``sts_overrun`` rose (cycle)
   * - ``workload``
     - 0
     - 1
     - 0
     - none
     - never
   * - ``workload``
     - 2.00%
     - 0
     - 0
     - none
     - never
   * - ``workload``
     - 2.11%
     - 0
     - 0
     - none
     - never
   * - ``workload``
     - 2.12%
     - -1
     - 4
     - 505 (3039)
     - 2884
   * - ``workload``
     - 2.2%
     - -1
     - 64
     - 17 (283)
     - 128
   * - ``workload``
     - 2.5%
     - -1
     - 242
     - 297 (1857)
     - 1703
   * - ``registers``
     - 2.2%
     - 0
     - 0
     - none
     - never
   * - ``registers``
     - 2.3%
     - -1
     - 6
     - 153 (1304)
     - 1150
   * - ``registers``
     - 2.5%
     - -1
     - 3
     - 297 (2114)
     - 1960

The measured capacity is an ADC period 2.11% short of the nominal, as
derived. In every failing run the first wrong block was the block whose
start was the first overrun, and ``sts_overrun`` rose in the cycle after
that start, 154 or 155 cycles before the wrong decisions left the lane.
The ``workload`` runs at 2.11% and 2.12% were repeated on the 1.1 RTL, whose
survivor gates change no decision, with the same results (first wrong
block 505, overrun at cycle 2884).

Blocks and latency
------------------

A block is 72 symbols: 8 of warm-up, 56 data symbols and 8 of tail.
Neighbouring blocks overlap by 16 symbols, and block boundaries fall on
multiples of 8 symbols, so the distributor moves the stream in aligned chunks
of 8 samples (32 bits). The numbering of blocks and decisions is given in
``doc/interface.rst``.

The latency limit is 104 core cycles. We count it from the ADC edge that
samples the symbol, which is how the testbench measures it, so the budget also
holds from the later core-domain capture edge. The worst case is the first
data symbol of a block, because its decision waits for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Core cycles
   * - Capture to FIFO entry (up to one ADC cycle, 3.103 / 0.941)
     - 3.3
   * - Pointer synchronizer and FIFO read
     - 3
   * - Distributor and buffer write
     - 2
   * - Engine, from the first data symbol to the last tail symbol (the data
       symbol arrives less than a cycle after the first chunk)
     - 71
   * - Lookup, add-compare-select and best-state selection
     - 3
   * - Wait for the rest of the 64-bit word from the next block
       (56 / 9.706 = 5.8) and packing
     - 7
   * - Framer output register in the top
     - 1
   * - Total
     - 90.3

This leaves 13.7 cycles of margin. The block length is what sets the latency.
Eight more data symbols add 8 engine cycles and 0.8 cycles of word wait, so
64 data symbols would give 99.1 cycles and 72 would give 107.9, over the
limit. With 56 the lane keeps room for a slower synchronizer or an extra
pipeline stage found in timing closure.

FIFO depth
----------

A FIFO entry holds one ADC cycle (32 samples), written every 3.103 ns, which
is one entry per 3.30 core cycles. The distributor reads an entry in 2 cycles
over its 64-bit bus, 0.5 entries per cycle against 0.303 written. The engines
give no back-pressure, so the read side does not stall and the FIFO cannot fill
in operation.

An entry is written, its pointer is seen on the read side within 3 core
cycles and the entry is read in 2 more, so it is consumed about 4.7 ns after
it is written. The write side sees the freed slot through its own
synchronizer up to 3 ADC cycles later, so at most 14.0 ns, 4.5 entry periods,
pass between writing a slot and seeing it free. Five of the 8 entries are
therefore enough, and the other 3 (9.3 ns, about 10 core cycles) cover a
slower synchronizer or a late first read after a reset. With 4 entries the
write side could see the FIFO full in normal traffic. The depth is a power of
two for the Gray code.

Path metrics
------------

Branch metrics are 0 to 31. Every state can be reached from every other in two
steps, so the four path metrics after any step lie within 2 x 31 = 62 of each
other, and the two candidates compared in one add-compare-select lie within
62 + 31 = 93. A modulo comparison is exact while the true difference stays
below half the range. 8 bits (half range 128) are enough and 7 bits (64) are
not. The metrics are therefore kept modulo 256 with no normalization in the
loop. The add-compare-select recursion is one symbol per cycle and cannot be
pipelined. With the decision fanning out to the 64-bit survivor select, it is
the critical path of the lane.

Branch-metric table and lookup
------------------------------

A bank is 16 levels x 8 patterns x 5 bits = 640 bits, and the two banks hold
1,280 bits in one place in the lane. Each engine sends its sample level and
bank to the central lookup and registers the 40-bit row that comes back, one
cycle ahead of the add-compare-select. This costs one 32:1 multiplexer of 40
bits per engine (about 11,800 cells at 13 engines, 12,700 at 14), against
13 x 640 = 8,320 extra flip-flops for a copy of one bank per engine. The
lookup stage is outside the recursion.

The top writes the inactive bank one row per cycle and then swaps. A pattern
that keeps its column is written from the active bank by the lane
(``tbl_wr_keep``), so the generator needs no read path and no 5,120-bit copy
of the eight tables. After a swap ``tbl_ready`` stays low until every block
that started on the old bank has delivered its decisions, about 82 cycles
(72 + 3 + 7 from the latency table) while the ADC clock runs. The default
table and the exact port rules are in ``doc/interface.rst``.

Histograms and metric generator
-------------------------------

The lane taps decision ``n`` when ``n mod 80 = 2``, which at 9.706 decisions
per cycle is one tap per 80 / 9.706 = 8.24 cycles. This is how the required
tap rate of about one per 8 cycles is met. Tying the tap to the decision
count makes its position independent of cycle timing, so the reference model
predicts every tap.

Each histogram is one ``fakeram7_128x64`` behind a wrapper, with one sequencer
that serves the tap, the generator and register-block reads, in that order of
priority. This SRAM has no write mask, so a write always covers both 32-bit
counters of a word, and both the tap and the generator's clear of the closed
half must be read-modify-writes. The sequencer does not split one. We plan a
read-modify-write as 3 port cycles (read, increment in a register, write).

- Taps use 3 / 8.24 = 36% of the port. A tap waits at most 2 cycles for an
  operation in progress, which is well before the next tap can arrive.
- A generator turn on one lane is 128 reads (pattern sums) and 128
  read-modify-writes (read and clear), 512 port cycles. With taps at full
  rate the generator gets 5.24 of every 8.24 cycles, so a turn takes about 805
  cycles and a pass over 8 lanes about 6,440 cycles (6.1 us). Without taps a
  pass is 4,096 cycles.
- A register-block read of ``HIST`` waits at most one generator turn, about
  805 core cycles or 430 cfg_clk cycles.
- After a core reset the sweep writes 128 words.

Manual table mode takes effect only between passes (``STATUS.manual_active``),
and a pass keeps the mode it began with. Table writes and swaps from the
register block get SLVERR until manual mode is active, so a pass never meets
them.

The shortest useful epoch follows from the pass and from the counts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Condition
     - Taps per lane
     - Core cycles
   * - One generator pass with taps at full rate
     -
     - 6,440
   * - Each pattern reaches ``MIN_COUNT`` (64) at an even pattern mix
     - 512
     - 4,220
   * - A bin at ``FLOOR`` (2) can reach metric 31 (pattern sum 448)
     - 3,584
     - 29,540
   * - Default ``EPOCH_LEN`` (0x10000, 61.7 us)
     - 7,950
     - 65,536

An ``EPOCH_LEN`` below the pass length is stretched to it, because the flip
waits for the pass. Below about 30,000 cycles the table cannot use its full
range. A counter saturates after 2^32 taps, which takes 33 s of taps on one
bin and can only happen with ``CTRL.enable`` low.

The SRAM timing model is typical-only (0.7 V, 25 C), so every figure that
rests on SRAM timing is an estimate until the SRAM is characterized at the
sign-off corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ps)
   * - core_clk
     - port ``core_clk``
     - 0.941176
     - 30 / 10
   * - cfg_clk
     - clock gate on the core_clk root, enabled every other cycle
     - 1.882353
     - 40 / 10
   * - adc_fclk (lane), adc_fclk_L (top)
     - port, both edges used
     - 3.103030
     - 65 / 10
   * - scan_clk
     - port ``scan_clk``, mode ``shift`` only
     - 10.0
     - 65 / 10

cfg_clk comes from an integrated clock gate on the core_clk root. It shares
the core tree, so the 2:1 crossings between core_clk and cfg_clk are ordinary
timed paths. The toggle register that enables the gate is not reset and runs
through every reset. It is cleared for one cycle when the core reset
synchronizer releases, which fixes its phase and can only lengthen one
cfg_clk period. The gate's test enable is ``scan_mode``, so in ``shift``
cfg_clk is scan_clk and the toggle register needs no chain.

core_clk enters at the north edge of the top, passes the top's scan clock
multiplexer and drives a buffered H-tree with equal wire and buffers to the
eight lane pins. Its horizontal segments run on the reserved M6 tracks over
the lanes, with drops on M7 and branch buffers at the centres of the channels
between lane pairs. The SRAMs and registers of the strip branch from the same
root and are delayed to meet the arrival of the lane registers.

Inside the lane, core_clk drives one tree from its multiplexer, through the
203 clock gates to the branches behind them. The tree is built from SLVT
buffers, and the builder sizes each cell by its load, from BUFx4 to BUFx12
and BUFx16f at the roots, in clusters of up to 50 registers within 50 um.
Release 1.0 used BUFx12 alone, with a BUFx16f at every root, so each gated
branch drove a few registers through a cell sized for the largest. That tree
took 4.05 of the lane's 22.74 mW, and sizing by load takes about 0.9 mW off
it for about 10 ps more insertion (``runs/power_1_0.rst``).

adc_fclk enters at the south pin of each lane and drives a balanced fishbone
along the capture row and the FIFO write side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Limit (ps)
     - Split
   * - core_clk insertion at any register
     - 595
     - about 300 from the top port to a lane pin, 295 inside the lane
   * - core_clk skew among the registers of one lane
     - 80
     - lane
   * - core_clk skew among the eight lane pins
     - 20
     - top
   * - core_clk skew between any two registers
     - 100
     - 80 + 20, with the strip registers inside the range of the lane
       registers
   * - adc_fclk insertion from the top pin
     - 350
     - almost all inside the lane, since the top pin lies on the lane pin

The lanes are one hardened block, so each brings up to 80 ps of internal skew
into the top, and only the 20 ps among the lane pins is left to the top. An
unbalanced spine from the centre of the row would reach the middle lanes
within a few picoseconds and the outer ones about 90 ps later.

Every lane output leaves a register and the top registers what the lane
sends, so each core_clk path between the levels is split at the lane pin. The
top side is a register, at most a multiplexer and up to about 330 um of wire
from the strip centre to an outer lane, about 380 ps. Lane outputs leave 520
ps to the top and keep 941 - 520 - 30 = 391 ps inside the lane. Lane inputs
leave 470 ps to the top and keep 441 ps, because the table write decodes the
level behind the pin. Both budgets count from the mean core_clk arrival at
the lane registers.

Clock crossings and exceptions
------------------------------

The adc_fclk of each lane is asynchronous to core_clk. Inside a lane, data
crosses between the two only through the FIFO (Gray pointers and storage) and
the reset request, and no path joins the ADC clocks of two lanes. These are
the only exceptions in the constraints:

- Every path between adc_fclk and core_clk gets a datapath-only maximum delay
  of one core_clk period instead of a clock-group cut, and no hold check. For
  the Gray pointers
  this keeps the bits of one pointer within one capture interval of each
  other, so a pointer is never seen torn. For the storage read it is safe
  because an entry is read no earlier than two core edges after its pointer
  changed.
- The asynchronous reset ports get the same one-period bound, so that an
  assertion reaches both FIFO sides and the datapath within one cycle, and no
  hold check, because the synchronizer stages absorb a release near an
  edge.

There is no multicycle path, and core_clk and cfg_clk are timed together.

ADC capture
-----------

The ADC data is centre-aligned DDR with a unit interval of 3.103 / 2 = 1.552
ns, valid from 600 ps before to 600 ps after each edge at the top pins. Each
word is launched by the previous edge, so the input delays are 0.600 ns (min)
and 1.552 - 0.600 = 0.952 ns (max) on both edges, against the clock at the
pin. The capture registers sit in one row next to their pins.

For one bit, let ``s`` be the clock arrival minus the data arrival at its
capture register. The setup slack is 600 - 65 - t_setup + ``s`` and the hold
slack is 600 - 10 - t_hold - ``s``, in picoseconds. Both stay positive for any
``s`` between 0 and the 350 ps insertion limit with ASAP7 register setup and
hold times. The spread of ``s`` over the 64 bits and both edges must stay
within 120 ps at every corner, which keeps all bits near the same point of
the eye. The per-lane capture report gives the spread, the insertion and both
slacks for each of the eight placed lanes.

Register port
-------------

The AXI4-Lite budgets are 940 ps in and 940 ps out of a 1.882 ns cfg_clk
period. A path from an input straight to an output would have
1.882 - 0.940 - 0.940 = 0.002 ns, less 40 ps of uncertainty, so every AXI
output leaves a register. An input has 1.882 - 0.940 - 0.040 = 0.902 ns to its
first register, less the forwarding delay below.

The AXI master is clocked by ``cfg_clk_out``, a copy of cfg_clk taken at the
leaf level of the cfg_clk tree next to the register block, so the port gets
its divided clock at the boundary. The budgets count from the edge at
``cfg_clk_out``. The output registers and the forwarded clock start at the
same leaf, and only the difference of their two paths reaches the budget.
Note that for output hold at the 0 ps minimum delay, the path through an
output register must be at least 10 ps longer than the forwarding path.

Framer port
-----------

Each lane's word leaves through one core_clk register stage in the north
strip, placed next to its pins. The 400 ps output delay counts from the
core_clk arrival at these framer output registers (the mean over them). A
register and its path to the pin then have 941 - 400 - 30 = 511 ps, less the
amount by which that register's clock arrives after the mean.

Chip integration receives the arrival at the framer output registers, as the
arrival that the framer's receiving registers must match. The figures come
from the routed top.

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum arrival (ps)
     - Maximum arrival (ps)
     - Mean arrival (ps)
     - Run
   * - SS, 0.63 V, 100 C
     - 457.9
     - 492.9
     - 476.4
     - ``top_route_3``
   * - FF, 0.77 V, 0 C
     - 295.2
     - 315.3
     - 306.7
     - ``top_route_3``

The figures are the late arrivals at the 520 output registers, with the
top's extracted wires, from ``make framer-arrival-top``.

Resets
------

All resets are active low and asynchronous at the ports. Each is synchronized
in its own domain (asynchronous assertion, synchronous release), and the
logic uses the result as a synchronous reset, because the ASAP7 scan
flip-flops have no asynchronous reset.

In the core_clk and cfg_clk domains two plain flip-flops follow each reset
synchronizer, so the reset also asserts synchronously, two cycles later.
Without them a reset asserted near an edge reaches the synchronous logic
unsynchronized. A ``cfg_rst_n`` alone near a cfg_clk edge could then upset the
manual-mode register and, through it, a generator pass in progress. These
clocks always run, so the extra stages cost nothing but latency. The adc_fclk
domain keeps asynchronous assertion, because its clock can stop, and its
logic is reset as a whole.

Each reset acts alone:

- ``adc_rst_n_L`` resets lane L's capture and FIFO and, through a synchronized
  request, its core-side datapath. The lane's table, the histograms, the
  generator and the other lanes go on.
- ``core_rst_n`` resets every core_clk register of both levels, returns both
  tables to the default and starts the histogram sweep. The register block
  keeps its values.
- ``cfg_rst_n`` resets the register block. The core logic goes on with the
  default configuration.

The FIFO is reset as a whole whenever either side is. The reset synchronizer
of each side takes both resets, the other side's asserted asynchronously so
that it works with the other clock stopped, and both pointers and their
synchronizers clear. The read side starts only after the write side has left
reset. Without this, a core reset alone would clear the read pointer while the
write pointer runs on, and stale and repeated samples would reach the
framer.

Every accepted AXI access completes unless ``cfg_rst_n`` is asserted first.
How an access to core-side state ends when the core reset begins is given in
``doc/interface.rst`` (Resets, ``core_rst_n``). A table command to a lane whose ``tbl_ready`` is low, for example a lane whose
ADC clock stopped after a swap, gets SLVERR at once, so the register block
never waits on a lane. The effect of each reset at the ports is given in
``doc/interface.rst``.

Modes and scan
--------------

In ``func`` case analysis holds ``scan_mode`` and ``scan_en`` at 0. In
``shift`` both are 1, every clock root of both levels selects scan_clk through
its clock multiplexer (two in the lane, one at the top core root), and only
scan_clk is timed. In shift mode the synchronized resets are held inactive.
There is no timed capture mode.

Every register is a scan flip-flop (SDFH or SDFL) except the synchronizer and
reset synchronizer stages and the cfg_clk toggle register.

- A chain stays inside its partition and its clock tree. Lane chain 0 holds
  the adc_fclk registers (about 1,170, of which 128 are capture registers and
  1,024 hold the FIFO storage). Chains 1 to 7 share the core_clk registers, about 1,400 each
  at the estimated register count. The top registers are in chains 64 to 67.
- In chain 0 the falling-edge registers come first. A rising-edge register
  followed by a falling-edge one would move a bit twice in one scan_clk
  cycle.
- No chain ends on a synchronizer's first stage.
- Each lane chain has a pair of top pins (bit ``8*L+c`` of ``scan_in`` and
  ``scan_out``).
- ``scan_en`` is driven through a buffer tree.

Floorplan
---------

The lane is a rectangle twice as tall as wide, laid out south to north in data
flow order: ADC pins and the capture row, the FIFO, the distributor, the
engine array in two columns either side of a central spine that carries the
sample bus and the table, the reassembly and the north pins. The wide sample
bus runs along the spine on the layers below M6.

A third of the cells are scan flip-flops (SDFHx1, 0.365 um2) and the rest are
mostly small gates of about 0.09 um2, which gives 0.18 um2 per cell. We use
0.2 um2 per cell to allow for wider cells. At 58% utilization and an aspect
of 2:1 the outline follows from the cell count:

.. list-table::
   :header-rows: 1

   * - Basis
     - Cells
     - Cell area (um2)
     - Core area at 58% (um2)
     - Outline (um)
   * - Requirement estimate
     - 30,000
     - 6,000
     - 10,340
     - 72 x 144
   * - Count of planned registers and lookup, 13 engines
     - 39,000
     - 7,800
     - 13,450
     - 82 x 164
   * - Measured (synthesis, then the floorplan with scan flip-flops)
     - 40,325
     - 8,104
     - 13,945 (58.11%)
     - 86.4 x 167.04

The outline is set from the measured row. The core is rounded to whole rows
and sites, so the utilization at the start is 58.11%.

The outlines of both levels, as the flow builds them (runs ``lane_rebuild``
and ``top_route_3``):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um, lower left to upper right)
     - Utilization at the start
   * - ``mlse_lane``
     - 0 0 86.400 167.040
     - 0.864 1.080 85.536 165.780
     - 58.11% of the core
   * - ``mlse_top``
     - 0 0 727.488 193.860
     - 0 0.270 727.488 193.050
     - 17.56% of the die less the lane footprints (see below)

The top's die is eight lanes at a pitch of 91.584 um (channels of 5.184 um)
wide, and the port buffer band, the lane and the strip high. The lanes stand
at x = 91.584 k, y = 2.304 (k = 0 to 7), and the SRAMs at y = 170.448.

The north edge of the lane carries 153 pins and the south edge 66, which at 72
um of width leaves about 0.47 um and 1.1 um per pin.

The top places the lanes in a row along the south edge, each under its ADC,
with plain channels of 10 um between them. A band of 2.304 um lies
between the die edge and the lanes. It is four times 0.576 um, the least
common multiple of the M2, M4 and M6 pitches, so that the lanes keep the top's
horizontal tracks. It holds one port buffer for each ADC port
(66 a lane), in one row, straight below the lane pin, all of one cell, so that
the clock and the data bits of a lane see the same added delay. A channel holds the H-tree branch
buffers and their drops. The lanes sit at an equal pitch, so the H-tree
segments are equal. The strip along the north edge holds each lane's SRAM and
histogram unit above that lane, the metric generator and the register block at
the centre, and the framer output registers along the north pins. The SRAM
pins lie on its west edge on M4, a horizontal layer, so the SRAM stands in R0
or MY orientation, 21.6 um tall. With a 2 um halo above and below, the strip
is about 25.6 um high. The top die is then 8 x 72 + 7 x 10 = 646 um wide and
about 170 um tall. Its north edge carries 777 pins (520 framer, 114 AXI, 139
scan and 4 clock and reset), about 0.83 um per pin.

The utilization of the top is measured over the die less the lane
footprints. The top has about 12,000 cells (2,400 um2) and eight SRAMs of
16.72 x 21.6 um (2,890 um2), 5,290 um2 together. The required 54% cannot be
reached in the required floorplan:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Top area
     - Area (um2)
     - Utilization
   * - Planned: strip 25.6 um high and 10 um channels
     - 26,620
     - 19.9%
   * - Strip exactly one SRAM high (21.6 um) and 10 um channels
     - 24,030
     - 22.0%
   * - Strip one SRAM high and no channels
     - 12,440
     - 42.5%
   * - Area that 54% would need
     - 9,790
     -
   * - Measured at the start (floorplan of ``top_route_3``, utilization script)
     - 25,573
     - 17.56%

The strip must span the row of lanes and can be no lower than an SRAM, so
even the third case, which has no room for clock buffers or routing, stays
below 54%. SRAMs rotated to 16.72 um, with no channels and no halo, would
just reach 55%, but their M4 pins would then lie on a horizontal edge, which
M4 cannot enter in its preferred direction, and the clock branch buffers
would have no room. The strip is kept to the smallest height that the SRAMs,
their pin access and the top routing allow, and the measured figure stands as
an open item with this derivation.

Lanes route on M1 to M6 but leave one M6 track in three free over their whole
area for the top's clock tree and the ADC calibration buses. The M6 track
pitch is 64 nm, so single free tracks would be 192 nm apart, too close for an
M6 power strap (0.288 um) between them. The reserved tracks are therefore
grouped in bands between the lane's M6 straps. We use a strap pitch of 5.76
um, which holds a whole number of tracks (90), where the stock 5.4 um would
not. 30 of them form the reserved band (1.92 um), the strap pair with its
spacing takes about 11, and about 49 remain for the lane. A 144 um lane holds
25 such bands. The bands are routing blockages in the lane, and the
lane abstract shows its real M6 shapes. The top routes up to M7, and M8 and
M9 carry power.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late logic fix can be made
in metal alone. They are added at placement, after the scan chains are
stitched, by ``flow/lane/spare_cells.tcl``. Each group lies in one row at the
free span nearest a point of a regular grid, clear of fixed cells, macros with
their halos and placement blockages. Every signal input is tied low by the
group's own tie cell and every output is left open. The scan flops take the
core clock at its root, so the tree reaches them and a fix can use them as
they stand. They are left out of the scan chains, because chains through
them would change the chain lengths that test patterns assume.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Region
     - Groups
     - Area
   * - Lane
     - 4 x 9
     - the core above the four capture rows
     - 36
     - 45.1 um2, 0.5% of the cell area
   * - Top
     - 8 x 1
     - the strip above the lanes, outside the SRAM halos and the channels
     - 8
     - 10.0 um2, 0.6% of the top's own cell area

Each group holds, in this order in its row:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - ``BUFx2_ASAP7_75t_R``
     - 1
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``TIELOx1_ASAP7_75t_R``
     - 1

The cells are named ``spare_C_R_N`` for grid column C, grid row R and
position N in the group. The gates and the tie cell are dont_touch, so that
the repairs neither size nor remove them. The flops are left free, since a
dont_touch flop stops the clock tree builder.

Power grid and IR drop
----------------------

The lane grid has M1 and M2 rails and M5 and M6 straps, with its power pins on
M6 and the straps clear of the reserved bands. The top adds M7 straps that
drop onto the lane's M6 straps, and an M8 and M9 mesh fed at the bumps.

The drops of the two levels add, so the 3% static limit is split into 1.0%
inside the lane (6.3 mV at 0.63 V) and 2.0% from the bumps to the lane pins
(12.6 mV). The top takes the larger share because its path is
longer and carries the current of all eight lanes. The lane analysis is
fed only at the sites where the top's M7 straps drop onto its M6 straps,
because feeding it along the whole length of its pins would understate the
drop. Each SRAM counts as 1.5 mW.

Cell count, Vt mix and NUM_ENGINES
----------------------------------

``NUM_ENGINES`` may be 13 to 16. It is set once, after the first synthesis,
to the value whose lane cell count is nearest 30,000, and it is the default
value in ``mlse_lane``, because the top instantiates the lane without
parameter overrides. A count of the planned registers (about 11,700 at 14
engines) and the lookup gives about 41,000 cells at 14 engines and 39,000 at
13, so 13 is the likely value. The size estimate is then corrected to what
synthesis reports. Logic is never added or removed to meet the estimate.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - Estimated cells
     - Synthesized cells
     - Run
   * - 13
     - 39,000
     - not yet synthesized
     -
   * - 14
     - 41,000
     - not yet synthesized
     -
   * - 15
     - 43,000
     - not yet synthesized
     -
   * - 16
     - 45,000
     - not yet synthesized
     -

SLVT cells may be at most 35% of the cells at each level, and LVT is not
restricted. The lane is mapped to LVT and RVT cells. SLVT is kept for paths
that miss timing, which we expect mainly on the add-compare-select and
survivor select of the engines, well under a third of the lane. The
project's Vt script reports the share per level.
