Interface of the MLSE equalizer
===============================

The equalizer has two levels. ``mlse_lane`` is one hardened partition that
equalizes one 10.3125 Gb/s line, and ``mlse_top`` places it eight times
(``u_lane_0`` to ``u_lane_7``) together with the histogram SRAMs, the metric
generator, the AXI4-Lite register block, the clocking and the framer output
registers. This note gives what is seen at the ports and in the registers of
both levels, so that either level can be verified from it. Sizes and budgets
are derived in ``doc/plan.rst``.

All resets are active low and asynchronous at the ports. A cycle means a
core_clk cycle unless another clock is named. Bit 0 of a bus is its least
significant bit.

Top-level ports
---------------

``L`` is the lane number, 0 to 7. Each lane port of the top connects to the
lane port of the same name without the suffix.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset for the top and all lanes
   * - ``cfg_rst_n``
     - in
     - async
     - Register block reset
   * - ``cfg_clk_out``
     - out
     -
     - Forwarded cfg_clk (531.25 MHz) that clocks the AXI master
   * - ``adc_fclk_L``
     - in
     -
     - Forwarded ADC clock of lane L, 322.265625 MHz, DDR
   * - ``adc_data_L[63:0]``
     - in
     - adc_fclk_L, both edges
     - Sixteen 4-bit samples per edge
   * - ``adc_rst_n_L``
     - in
     - async
     - ADC-side reset of lane L
   * - ``frm_data_L[63:0]``
     - out
     - core_clk
     - 64 decisions of lane L
   * - ``frm_valid_L``
     - out
     - core_clk
     - ``frm_data_L`` holds a new word in this cycle
   * - ``axi_awaddr[15:0]``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - cfg_clk
     - Write address channel
   * - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - cfg_clk
     - Write data channel
   * - ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - cfg_clk
     - Write response channel
   * - ``axi_araddr[15:0]``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - cfg_clk
     - Read address channel
   * - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - cfg_clk
     - Read data channel
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 in scan shift mode; every clock root then takes scan_clk
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable
   * - ``scan_in[67:0]``, ``scan_out[67:0]``
     - in, out
     - scan_clk
     - Bit ``8*L+c`` is chain c of lane L; bits 64 to 67 are the top's own
       chains

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Edge
     - Function
   * - ``adc_fclk``
     - in
     - south
     - Forwarded ADC clock
   * - ``adc_data[63:0]``
     - in
     - south
     - ADC word, both edges
   * - ``adc_rst_n``
     - in
     - south
     - ADC-side reset
   * - ``core_clk``, ``core_rst_n``
     - in
     - north
     - Core clock and reset (the top passes its port ``core_rst_n``
       unsynchronized)
   * - ``frm_data[63:0]``, ``frm_valid``
     - out
     - north
     - Decision words, from registers
   * - ``tap_valid``, ``tap_pattern[2:0]``, ``tap_level[3:0]``
     - out
     - north
     - One (decided pattern, sample) pair for the histogram
   * - ``tbl_wr_en``, ``tbl_wr_level[3:0]``, ``tbl_wr_data[39:0]``,
       ``tbl_wr_keep[7:0]``
     - in
     - north
     - Row write into the inactive table bank
   * - ``tbl_swap``
     - in
     - north
     - Make the inactive bank active for blocks that start later
   * - ``tbl_ready``
     - out
     - north
     - The table port accepts a write or a swap in this cycle
   * - ``ctl_clear_overrun``
     - in
     - north
     - Clears ``sts_overrun``. A new overrun in the cycle of a clear keeps
       ``sts_overrun`` high.
   * - ``sts_overrun``, ``sts_bank``, ``sts_reset``
     - out
     - north
     - Sticky overrun, active bank, core-side datapath in reset
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - north
     - Scan clock and controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - north
     - Chain 0 holds the adc_fclk registers, chains 1 to 7 the core_clk ones

Every lane output leaves a register. ``tbl_*``, ``ctl_*`` and ``tap_*`` are
core_clk signals.

ADC word and sample order
-------------------------

A lane receives 16 samples on each edge of ``adc_fclk``. Sample ``j`` of a
word is ``adc_data[4*j+3:4*j]``, an unsigned level from 0 to 15, and sample 0
is the earliest. The word sampled on a rising edge precedes the word sampled
on the following falling edge, and both precede the next rising edge's word.
The data is centre aligned: it is stable from 600 ps before to 600 ps after
each edge at the top's pins.

The lane counts symbols from its datapath reset. Symbol 0 is sample 0 of the
word sampled on the third rising edge of ``adc_fclk`` at which both
``adc_rst_n`` and ``core_rst_n`` are seen high. From then on every word is
taken, in order, without gaps. A testbench must not change either reset within
100 ps of a rising edge of ``adc_fclk``, so that the edge count is defined.

The ADC clock may stop at any time, after a falling edge, and start again. No
sample is lost or repeated. A stopped clock only delays the decisions that
depend on samples that have not yet entered the FIFO. The word pair of the
last ADC cycle before a stop enters it on the next rising edge.

Blocks and decisions
--------------------

The stream is cut into blocks of 72 symbols. Block ``k`` (``k`` = 0, 1, 2, ...)
takes symbols ``56k`` to ``56k+71``: 8 warm-up symbols, 56 data symbols
(``56k+8`` to ``56k+63``) and 8 tail symbols. Symbols 0 to 7 are warm-up only,
so decision ``n`` is the decision on symbol ``n+8``.

Each block is equalized on its own, by a four-state Viterbi search:

- The state after symbol ``i`` is ``s = 2*d[i-1] + d[i]``, where ``d`` is the
  decided bit.
- The transition from state ``2a+b`` to state ``2b+c`` has pattern
  ``p = 4a + 2b + c``, and its branch metric is ``T[r][p]``, where ``r`` is the
  symbol's sample level and ``T`` is the table bank that the block uses.
- The four path metrics are 8-bit values that start at 0 before the block's
  first symbol and are updated modulo 256:
  ``M'[2b+c] = min over a of (M[2a+b] + T[r][4a+2b+c]) mod 256``.
  Two metrics ``x`` and ``y`` compare as ``x < y`` when ``(x - y) mod 256`` is
  128 or more. On a tie the predecessor with ``a = 0`` wins.
- Each state keeps the decisions of its surviving path (register exchange).
- After the block's last symbol the state with the smallest path metric, by
  the same comparison, is chosen; among equal metrics the lowest state number
  wins. Its path's decisions on the 56 data symbols are the block's
  decisions.

Because the table holds values from 0 to 31 and every state can be reached
from every other in two steps, the path metrics of one step never spread by
more than 62, so the modulo comparison is exact.

Framer output
-------------

The decisions of a lane leave in order, packed into 64-bit words. Word ``w``
holds decisions ``64w`` to ``64w+63``, decision ``64w+b`` in bit ``b``. A word
is presented in one cycle with ``frm_valid`` high; ``frm_data`` is not
defined in other cycles. At the top each lane's word passes one core_clk
register, so ``frm_data_L`` and ``frm_valid_L`` follow the lane's outputs by
one cycle. Words leave at the rate at which decisions are made, and at most
one word a cycle.

The framer's timing reference is the clock at the framer output registers.
The 400 ps output delay counts from the mean core_clk arrival at those
registers, and chip integration receives that arrival (minimum and maximum at
each corner, given in ``doc/plan.rst``) as the clock arrival that the framer's
receiving registers must match.

Latency is at most 104 core cycles, counted from the ``adc_fclk_L`` edge that
samples a symbol to the rising core_clk edge that presents its decision at
``frm_data_L``, rounded up to whole cycles.

Branch-metric table
-------------------

Each lane holds two banks of the table ``T[level][pattern]``: 16 levels, 8
patterns, 5 bits per entry. A row is one level of one bank, 40 bits, with
pattern ``p`` in bits ``5p+4`` to ``5p``. One bank is active. A block uses the
bank that is active in the cycle in which its first symbols reach its engine,
for all of its 72 symbols.

After every core reset both banks hold the default table, and bank 0 is
active:

``T[r][p] = min(31, 2*|r - m|)``, with ``m = 3`` when ``p`` is even (decided
bit 0) and ``m = 12`` when ``p`` is odd (decided bit 1).

A reset of the lane's ADC side keeps both banks and the active bank.

Table port
----------

The top writes a lane's table through the table port, one row a cycle:

- ``tbl_wr_en`` writes row ``tbl_wr_level`` of the inactive bank with
  ``tbl_wr_data``. For each set bit ``p`` of ``tbl_wr_keep`` the lane writes
  pattern ``p``'s five bits of the same row of the active bank instead, as
  they are in that cycle, so a pattern can keep its current column.
- ``tbl_swap`` makes the inactive bank active. Blocks that start in a later
  cycle use it.
- ``tbl_ready`` is low while the lane's core side is in reset, and from the
  cycle after a swap until every block that started on the old active bank
  has delivered its decisions. If no such block is in flight, ``tbl_ready``
  stays high. A write or swap in a cycle with ``tbl_ready`` low is ignored.

The top never presents a write and a swap in the same cycle. ``sts_bank`` is
the active bank.

Tap
---

The lane taps decision ``n`` for every ``n`` with ``n mod 80 = 2``, one tap
every 8.24 cycles at the line rate. The tap gives the decided pattern
``tap_pattern = 4*d[n-2] + 2*d[n-1] + d[n]``, in decision numbering, and the
symbol's sample level ``tap_level``. Both come from the block that holds
decision ``n`` (``n - 2`` and ``n`` lie in the same block, because 80 and 56
are multiples of 8). ``tap_valid`` is high for one cycle per tap, in decision
order, and at most once in any 8 consecutive cycles; a tap that arrives
sooner waits for its turn. No tap is lost while the decisions leave at the
line rate.

Engine overrun and output hold
------------------------------

A block reaches its engine in the cycle in which the distributor writes its
first chunk there. If the engine is then still reading the previous block
that it was given, and that read does not end in the same cycle, the engine
overruns. It never reads the new block. ``sts_overrun`` rises in the next
cycle, as the status table says. The lane is designed for ADC clocks up to
2.11% faster than nominal (``doc/plan.rst``, measured capacity), and an
overrun happens only beyond that.

The following holds from release 1.2 on and is new in it. Let ``t`` be the
cycle of the lane's first overrun after its datapath reset, so that
``sts_overrun`` is high from cycle ``t+1``. From cycle ``t+2`` on,
``frm_valid`` and ``tap_valid`` are low in every cycle until the lane's
datapath is reset again (``sts_reset`` high). A clear of ``overrun`` through
``LANE_STATUS_L`` (``ctl_clear_overrun``) lowers ``sts_overrun`` but does not
end the hold. Words and taps up to cycle ``t+1`` leave as they would without
the hold, and the datapath keeps running behind it. After the datapath reset
the lane starts as after any other, with symbol 0 as given in ADC word and
sample order. A lane that never overruns behaves as in release 1.1.

At the top, ``frm_valid_L`` is therefore low from cycle ``t+3``, and lane
L's histogram counts no tap beyond those that the lane presented up to cycle
``t+1``.

The first word or tap that an overrun can make wrong leaves the lane in cycle
``t+8`` at the earliest, six cycles into the hold:

- The overrun leaves the engine's previous block with the new block's bank
  and tap slot, which that block takes at its start. Its last symbol is read
  in cycle ``t+1`` at the earliest.
- A block's word or tap is presented seven cycles after its last read,
  behind the lookup, the add-compare-select, the metric compare, the holding
  register, the block select and the output register, so this block's word
  or tap comes in cycle ``t+8`` at the earliest.
- Every block that finished reading before cycle ``t`` is unaffected, and
  every later block of the overrun engine leaves after this one.

Histogram
---------

Each lane has a histogram in its own 128 x 64 SRAM in the top. Bin
``h = 16*pattern + level`` is the SRAM word at address ``h``. Bits 31 to 0
hold the counter of epoch parity 0 and bits 63 to 32 that of parity 1. A tap
adds 1 to the counter of the active parity of its bin; a counter at
0xFFFFFFFF stays there.

After every core reset the histogram unit writes 0 to all 128 words before it
takes any tap, and taps that arrive during that sweep are not counted. The
first epoch, with parity 0, starts in the cycle after the sweep of every lane
has ended.

Each SRAM has one port and one sequencer, which serves its clients one
operation at a time: a tap's read-modify-write, the metric generator's read
or read-and-clear, and a register-block read. A read-modify-write is never
split by another client. Taps come first, then the generator, then the
register block. The order between a tap and a register-block read of the same
counter is free: the read may return the count before or after that tap.

Epochs and metric generator
---------------------------

While ``CTRL.enable`` is 1, an epoch ends when ``EPOCH_LEN`` cycles have
passed since it began and the generator has finished its previous pass. Then
the active parity of all eight lanes flips in the same cycle, the next epoch
begins, and the generator makes one pass over lanes 0 to 7 in order. While
``CTRL.enable`` is 0 no epoch ends and the histograms keep counting.

For each lane the pass does the following on the closed half (the parity that
was active until the flip):

1. Reads the 128 counters and forms each pattern's sum ``S[p]`` over its 16
   levels (36 bits, without saturation).
2. For each level ``r`` from 0 to 15 and each pattern ``p``, reads counter
   ``c = C[p][r]`` and writes it back as 0, computes the metric, and after the
   eighth pattern writes row ``r`` through the table port.
3. Presents ``tbl_swap``.

The metric of a bin is computed with a fixed-point logarithm. For ``x`` of 1
or more, ``e`` is the position of the leading one of ``x`` and ``f`` is the
three bits that follow it (filled with zeros below bit 0); then
``LOG(x) = 8*e + f``.

- If ``S[p]`` is less than ``MIN_COUNT``, pattern ``p`` keeps its column: its
  bit of ``tbl_wr_keep`` is set in every row, and bit ``p`` of the lane's
  ``sparse`` status is set for this pass.
- Otherwise, if ``c`` is 0 or less than ``FLOOR``, the metric is 31.
- Otherwise the metric is ``min(31, (LOG(S[p]) - LOG(c)) >> 1)``, the negative
  logarithm in quarter bits.

The generator never waits on a lane. A lane that is in reset or holds
``tbl_ready`` low when its turn begins is skipped: its closed half is still
cleared, but no row is written and no swap is presented, and the lane's
``skipped`` status is set for this pass. If ``tbl_ready`` falls during the
lane's turn, the rest of its rows and its swap are dropped in the same way.

While manual mode is active the pass only clears the closed halves and writes
no table.

``FLOOR`` and ``MIN_COUNT`` are applied bin by bin and sum by sum, so a write
while ``STATUS.busy`` is 1 can give one table both values.

Register block
--------------

The register block is an AXI4-Lite slave on cfg_clk with 32-bit data and
16-bit byte addresses. Address bits 1 and 0 are ignored. It takes one write
and one read at a time: ``axi_awready`` and ``axi_wready`` rise together once
both valids are high, and no new address is taken until the response has been
accepted. A read and a write that are taken in the same cycle are done write
first. Accesses are executed one at a time, so a write taken while a ``HIST``
read waits is answered after that read. Byte strobes apply to the read-write
registers; a command register acts on any write. The W1C of ``overrun`` acts
only with byte strobe 0 set.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). SLVERR is given for an
address outside the map, a write to a read-only address, and for an access to
core-side state while the core is in reset (see Resets). An access that ends
in SLVERR changes nothing, and its read data is 0. A read of ``STATUS``,
``EPOCH_COUNT`` or ``LANE_STATUS_L`` returns the value at the cfg_clk edge at
which the read is executed, after its address is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D4C5345
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable`` (epochs and tables), bit 1 ``manual`` (manual table
       mode requested)
   * - 0x0008
     - ``EPOCH_LEN``
     - RW
     - 0x10000
     - Epoch length in core cycles
   * - 0x000C
     - ``FLOOR``
     - RW
     - 0x2
     - Floor count: bins below it get metric 31
   * - 0x0010
     - ``MIN_COUNT``
     - RW
     - 0x40
     - A pattern with a smaller sum keeps its column
   * - 0x0014
     - ``STATUS``
     - RO, core
     - 0x0
     - bit 0 ``manual_active``, bit 1 ``busy`` (a pass is running), bit 2
       ``parity`` (active epoch parity), bit 3 ``sweeping``
   * - 0x0018
     - ``EPOCH_COUNT``
     - RO, core
     - 0x0
     - Epochs ended since the core reset
   * - 0x0020 + 4L
     - ``LANE_STATUS_L``
     - RO, W1C, core
     - live
     - bit 0 ``overrun`` (write 1 to clear), bit 1 ``bank``, bit 2
       ``tbl_ready``, bit 3 ``in_reset``, bit 4 ``skipped`` (last pass),
       bits 15 to 8 ``sparse`` (last pass)
   * - 0x0040
     - ``TBL_ROW_LO``
     - RW
     - 0x0
     - Row bits 31 to 0
   * - 0x0044
     - ``TBL_ROW_HI``
     - RW
     - 0x0
     - bits 7 to 0: row bits 39 to 32; bits 15 to 8: keep mask
   * - 0x0048
     - ``TBL_WRITE``
     - WO, core
     -
     - bits 2 to 0 lane, bits 7 to 4 level: writes ``TBL_ROW`` into that
       lane's inactive bank
   * - 0x004C
     - ``TBL_SWAP``
     - WO, core
     -
     - bits 2 to 0 lane: presents ``tbl_swap`` to that lane
   * - 0x2000 to 0x3FFC
     - ``HIST``
     - RO, core
     -
     - Counter of lane ``a[12:10]``, bin ``a[9:3]``, parity ``a[2]``

Bits outside the fields read as 0 and ignore writes.

``STATUS.manual_active`` rises in the first cycle in which ``CTRL.manual`` is
1 and no pass is running, and falls in the first cycle in which
``CTRL.manual`` is 0 and no pass is running. A pass that has begun keeps the
mode that it began with, so a generator pass never meets software's table
writes.

``TBL_WRITE`` and ``TBL_SWAP`` answer SLVERR, and do nothing, unless manual
mode is active, the core is out of reset, and the lane's ``tbl_ready`` is 1 when
the command reaches it. A table write therefore never waits on a lane whose
ADC clock has stopped.

``EPOCH_LEN``, ``FLOOR`` and ``MIN_COUNT`` are 32 bits wide. ``TBL_WRITE`` and
``TBL_SWAP`` read as 0. ``LANE_STATUS_L`` shows the lane's state as it is, so
``tbl_ready`` reads 1 once the lane is out of reset. A lane skipped when its
turn begins reads ``sparse`` 0. A lane whose ``tbl_ready`` falls during its
turn reads ``skipped`` 1 and keeps the ``sparse`` mask of that turn. A pass in
manual mode leaves ``skipped`` and ``sparse`` 0 in every lane.

A ``HIST`` read waits for the lane's sequencer and then returns the counter.
``EPOCH_COUNT`` saturates.

Resets
------

Each reset is synchronized in its own domain. In the core_clk and cfg_clk
domains, whose clocks always run, the synchronized reset also asserts
synchronously, two cycles after its synchronizer. In scan shift mode every
synchronized reset is held inactive.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``adc_rst_n_L`` alone
     - Resets lane L's capture and FIFO and, through a synchronized request,
       its core-side datapath (distributor, engines, reassembly, tap and
       ``sts_overrun``). The core-side datapath leaves reset within six
       cycles of the release, whether or not ``adc_fclk_L`` runs
       (``sts_reset`` low, ``tbl_ready`` high). Capture leaves reset on the
       clock's edges, and symbol counting starts again from 0 (see ADC word
       and sample order). The same holds for a lane whose ADC clock is idle
       when ``core_rst_n`` is released. The lane's table, the histograms, the
       generator and the other lanes go on. The generator skips the lane
       while it is in reset.
   * - ``core_rst_n`` alone
     - Resets every core_clk register of the lanes and the top. Every FIFO is
       reset as a whole, on both sides. Tables return to the default, the
       histograms are swept, the epoch parity returns to 0 and the generator
       stops. The register block keeps its values. A ``HIST`` read, table
       command or overrun clear that has reached the core ends with SLVERR
       if the core reset begins before its reply, and a later reply is
       discarded; any other core access is judged when it is executed. The
       core counts as in reset from the second cycle after ``core_rst_n``
       falls until four cycles after it rises, and an access in either
       window may end either way.
   * - ``cfg_rst_n`` alone
     - Resets the register block to the values above. From the second
       cfg_clk rising edge after ``cfg_rst_n`` falls, ``axi_awready``,
       ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are
       low until the register block has left reset, so the port takes no
       transfer from the third edge on. These outputs change only at cfg_clk
       edges. A transfer taken at the first or second edge gets no response
       and may or may not be carried out. A fall within a setup time of an
       edge may count from that edge or the next. The core logic goes on
       with the default configuration.

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends is served normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Tap and register-block read of one counter
     - Order free
   * - Tap and generator on one SRAM word
     - Each read-modify-write is whole; both updates are kept
   * - Register-block read and generator clear of one counter
     - Order free: the read returns the count or 0
   * - Table write and swap in one cycle
     - Never presented by the top
   * - Generator pass and manual table writes
     - Cannot meet: manual mode changes only between passes
   * - AXI read and write in one cycle
     - Write first
   * - Core-side access during core reset
     - SLVERR, as the ``core_rst_n`` row of Resets gives
   * - Table command to a lane with ``tbl_ready`` low
     - SLVERR, nothing written

Scan
----

In scan shift mode (``scan_mode`` high) every clock root of both levels takes
``scan_clk``, cfg_clk included. ``scan_en`` selects shifting. All registers
are in chains except the synchronizer stages and the cfg_clk enable toggle.
A lane's chain 0 holds its adc_fclk registers, with the falling-edge registers
first; chains 1 to 7 hold its core_clk registers. Every chain inverts or not
as stitched; the chain list and polarity come with each layout. In functional
mode ``scan_mode`` and ``scan_en`` are 0, and ``scan_out`` is 0 until the
chains are stitched.
