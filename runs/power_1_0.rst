Power of release 1.0 and the plan for 1.1
==========================================

Release 1.0 takes 22.74 mW in each lane and 222.7 mW in the whole block on
the workload (``lane_signoff_4``, ``top_signoff_5``). This record says where
that power goes, how the lane's clock tree was built, why the lane carries
3,695 repair buffers, and what each change could save. The 1.1 target is
8% less: 20.9 mW a lane and 208.0 mW for the block.

Every figure comes from the layouts of a rebuild of commit b5eea53, whose
lane database is byte-identical to ``lane_route_9`` (md5 12ec82fe), and from
these runs of that build:

- ``power_lane_1_0``: ``signoff run signoff/mlse_lane.toml --only power``.
  It gives 22.739 mW, as ``lane_signoff_4``, and writes each instance's
  power and the workload's activity of every pin.
- ``power_top_1_0``: the same for the top, without a lane figure, so the
  eight lanes count as zero there.
- ``make power-estimate-lane`` and ``make clock-tree-lane`` on the same
  layout. The estimate reads the sign-off activity onto the flow's own
  extraction and gives 22.97 mW, 1.0% above sign-off. Its clock-only run
  holds every pin off the clock network still.

Lane, by cell class
-------------------

From ``power_lane_1_0`` (``scripts/power/breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - Scan flip-flops, SDFHx1
     - 11,531
     - 8.75
     - 1.77
     - 10.53
     - 46.3%
   * - Synthesized logic
     - 27,192
     - 2.07
     - 2.34
     - 4.41
     - 19.4%
   * - Clock tree buffers
     - 759
     - 1.74
     - 2.26
     - 4.05
     - 17.8%
   * - Repair buffers (``rebuffer``, ``remap``, ``load_slew``)
     - 3,737
     - 0.21
     - 1.58
     - 1.78
     - 7.8%
   * - Larger flip-flops
     - 1,319
     - 1.27
     - 0.35
     - 1.62
     - 7.1%
   * - Clock gates
     - 211
     - 0.13
     - 0.04
     - 0.17
     - 0.8%
   * - Spare cells, port buffers, hold buffers
     - 1,043
     - 0.14
     - 0.04
     - 0.17
     - 0.7%

Leakage is 0.06 mW in all, 0.26%, since power is taken at TT. Threshold
swaps can recover almost nothing.

Lane, by unit
-------------

A named register belongs to its unit. Any other cell, clock buffers
included, goes to the unit that most of the registers it reaches belong to.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
     - Share
   * - 13 engines
     - 38,218
     - 21.16
     - 93.1%
   * - Distributor
     - 935
     - 0.40
     - 1.8%
   * - Capture (adc_fclk)
     - 292
     - 0.29
     - 1.3%
   * - FIFO
     - 1,363
     - 0.28
     - 1.2%
   * - Reassembly
     - 1,216
     - 0.26
     - 1.1%
   * - Metric table
     - 3,264
     - 0.19
     - 0.9%
   * - Spare cells, resets, status, ports
     - 512
     - 0.16
     - 0.7%

Within the engines the survivor registers alone take 5.76 mW: 3,237
flip-flops that the register exchange shifts on nearly every cycle, and
their 3,292 OAI22 selects another 0.81 mW. Both are fixed by the RTL.

The clock network
-----------------

With every pin off the clock network held still, the estimate gives
10.53 mW of 22.97, so the clock network takes 46% of the lane:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Register clock pins (internal power)
     - 6.09
   * - Tree buffers: internal 1.73, wires and pins they drive 2.33
     - 4.11
   * - Clock gates
     - 0.23
   * - Spare flip-flops on the tree
     - 0.08

The register clock pins cost about 1 uW each while their clock runs. Of the
11,759 core_clk registers, 1,663 take the clock without a gate, 3,640 sit
behind the survivor and add-compare-select gates, which are open in about
95% of cycles, and the rest behind gates that open once a block or less
(buffer slots, hold registers, table rows). Synthesis could gate 674 more
registers that have an enable, but these come in groups of one to five
bits a gate, and 350 registers with rare enables would save about 0.35 mW
before the gates' own cost. That change was not taken into 1.1.

Clock tree as built
-------------------

``make clock-tree-lane`` on the 1.0 layout, core_clk from its port (SS,
flow extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Loads a cell
     - Wire (um)
   * - 1 to 4: port buffer, multiplexer, two BUFx16f
     - 4
     - 1 to 10
     - 335
   * - 5 and 6: BUFx12, ungated
     - 23
     - 7 to 14
     - 1,452
   * - 6 and 7: clock gates (ICGx2)
     - 203
     - 1
     - 653
   * - 7: BUFx12, ungated leaves
     - 36
     - 45.4
     - 2,368
   * - 7: BUFx16f roots of gated branches
     - 59
     - 5.8
     - 6,431
   * - 8: BUFx12 leaves behind gates
     - 345
     - 15.7
     - 11,151
   * - 8: BUFx16f leaves behind single-level gates
     - 143
     - 32.0
     - 8,041
   * - 8: BUFx2, late clock of the table port
     - 10
     - 4.0
     - 126

All 826 cells take 30.65 mm of wire. The slew at the 11,759 register clock
pins is 24.9 ps median, 40.6 ps at the 95th percentile and 46.9 ps at most,
against the tree's aim of 60 ps. The builder had only BUFx12 and, for each
root, BUFx16f to choose from, so every gated branch, however small, got a
BUFx16f (4.35 fJ a cycle at TT) and BUFx12 leaves (3.31 fJ) where a BUFx4
(1.14 fJ) or BUFx6f (1.72 fJ) can drive the load within the slew aim. The
survivor branch of an engine, for example, was one BUFx16f and eight
BUFx12 for 248 registers: 30.8 fJ a cycle, 0.42 mW for the 13 engines.

Repair buffers
--------------

Timed global placement inserts 3,909 buffers, and the repairs at placement
remove 570 and add others. Each of the 3,695 ``rebuffer`` cells of the
final netlist was traced back through buffers to the cell that drives its
tree, and priced by ``power_lane_1_0``:

.. list-table::
   :header-rows: 1

   * - Driven net
     - Buffers
     - Power (mW)
     - Cause
   * - Logic nets (decodes, selects)
     - 1,710
     - 1.03
     - fanout and length across the engine columns
   * - Table rows to the 13 engines' lookups
     - 786
     - 0.00
     - fanout of 13 engines; written once an epoch, so they never switch
   * - ``scan_en`` and ``scan_mode``
     - 634
     - 0.00
     - a load on every flip-flop; held in functional mode
   * - ``pick_survivor``, 4 bits an engine
     - 177
     - 0.49
     - each bit selects 62 survivor registers, every cycle
   * - Distributor bus
     - 189
     - 0.23
     - each bit reaches the buffer slots of all 13 engines
   * - Other registers and ports
     - 199
     - 0.03
     -

Two fifths of the buffers sit on nets that never switch in the workload
and cost nothing. The 0.72 mW on ``pick_survivor`` and the bus follows
from fanouts that the RTL fixes, so removing these buffers would only
move their load to larger drivers. The 502 hold buffers take 0.03 mW.

Top
---

``power_top_1_0`` gives 40.83 mW for the top without its lanes: 12.0 mW
that ``[power] macro_mw`` adds for the eight SRAMs (1.5 mW each), 23.98 mW
that the SRAMs' Liberty gives on the workload, and 4.85 mW in the top's own
cells (flip-flops 2.44, clock tree 1.39, logic 0.75, port buffers 0.14,
repair and hold buffers 0.11). With the eight lanes of ``lane_signoff_4``
this is the 222.7 mW of ``top_signoff_5``. The lanes are 81.7% of the
block; the top's own cells are 2.2%.

What each change can save
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Arithmetic
     - Bound (mW)
   * - Tree cells sized by their loads
     - tree internal power 1.73 mW, of which a third to half goes with
       smaller cells; smaller inputs on the level above
     - 0.6 to 1.0
   * - Shorter clock wires (cluster diameter)
     - about 0.6 mW of the tree's switching is wire on branches that run
     - 0.1 to 0.2
   * - Repairs that price the workload's power
     - logic, repair buffers and data switching of the flip-flops, about
       8.5 mW, of which a few percent is sizing
     - 0.1 to 0.4
   * - Power recovery on slack
     - leakage 0.06 mW; smaller cells on paths with slack
     - under 0.2
   * - Clock gates inferred by synthesis
     - 350 registers with rare enables, less the gates
     - about 0.3
   * - Vt swaps
     - leakage 0.06 mW
     - under 0.06

The sum of the layout changes is 0.9 to 1.8 mW against the 1.84 mW that
the target needs, so the target is reachable only if every change gives
its upper bound. Everything that the layout does not decide (the register
clock pins, the survivors' data and their selects, the bus) is 16 to
17 mW of the 22.74.

Changes judged on the workload
------------------------------

Each run below is the lane flow from the clock tree on, or from global
placement where it says so, on the 1.0 netlist and placement, judged by
``make power-estimate-lane`` on the 1.0 workload's activity (the baseline
reads 22.97 mW there). Timing is the flow's final report at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Estimate (mW)
     - Setup / hold (ps)
     - Verdict
   * - base
     - release 1.0
     - 22.97
     - +5.2 / +10.3
     -
   * - ``cts_sizes``
     - tree cells BUFx4 to BUFx12, roots BUFx16f only
     - 22.33
     - +8.0 / +10.4
     - the 201 gated roots stay BUFx16f
   * - ``C1``
     - roots also BUFx4 to BUFx16f; power recovery at global route
     - 21.98
     - +17.9 / +10.2
     - taken: tree 4.11 to 3.24 mW
   * - ``B52``
     - as C1 without power recovery, routed
     - 21.97
     - (routed only)
     - recovery saves nothing measurable
   * - ``C2``
     - C1 with placement that lines registers up for their clock
     - 22.41
     - +18.4 / +10.1
     - rejected: insertion up 48 ps, tree 3.74 mW
   * - ``D1``
     - C1 with a 25 um cluster diameter
     - 22.57
     - +4.2 / +10.3
     - rejected: more levels, insertion 345 ps
   * - ``D2``
     - C1 with a 100 um cluster diameter
     - 22.54
     - +9.1 / +10.3
     - rejected: insertion 375 ps
   * - ``D3``
     - C1 with repairs that price the power of lane 0's ports in the
       workload, 1% power for 1% area
     - 21.84
     - +18.8 / +10.2
     - taken
   * - ``D5``
     - D3 at 4% area for 1% power
     - 21.93
     - +20.2 / +10.2
     - no better
   * - ``D4``
     - D3 with double spacing on every clock net
     - stopped
     - 15 edges over at global route
     - rejected
   * - ``E1``
     - the 1.1 flow with double spacing on the 254 clock nets that run in
       nearly every cycle (above the gates and behind the survivor and
       metric gates)
     - stopped
     - 1 edge over at global route
     - rejected; run after the 1.1 sign-off run

The taken changes give 21.84 mW on the estimate, 4.9% below the baseline.
Scaled to sign-off's figure this is about 21.6 mW, above the 20.9 mW
target. Three well-founded attempts beyond the tree sizes (clock-aware
placement, cluster diameters both ways, power-priced repairs at two prices)
did not close the gap, since two thirds of the lane's power sits in
register clock pins and datapath switching that the RTL fixes. The power
targets of both levels stay in ``signoff/pending`` with the figures of the
1.1 sign-off runs.

After the 1.1 sign-off run
--------------------------

These figures come from the sign-off folders of the 1.1 run
(``lane_signoff_5``, ``top_signoff_6``; ``runs/release_run_3.rst``): each
instance's power in ``power/instances.tsv`` and the workload's activity of
every pin in ``activity/activity.tcl``.

Clock gates inferred by synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record's next step was gating the registers with rare enables in
synthesis. Synthesis infers no clock gate in the lane: every lane register
sits behind one of the two scan clock multiplexers at the clock roots, which
the RTL places, and synthesis gates no enable behind a multiplexer on the
clock. ``make probe-clock-gating`` shows it on a 16-bit register with an
enable (``tools/probes/clock_gating``): two gates with the clock from the
port or through a buffer cell, none through the multiplexer.
``make probe-lane-clock-gating`` asks for the same gating in the lane's own
synthesis and keeps only the 211 gates that the RTL instantiates. Gating
these registers would take gates written into the RTL, or a netlist edit
with its own equivalence proof. Neither is in this release, whose RTL is
frozen. The bound stays about 0.3 mW, short of the 0.74 mW that the lane's
goal needs.

What runs in the lane
~~~~~~~~~~~~~~~~~~~~~

Of the lane's 12,922 flip-flops, 5,303 take more than 0.9 uW of internal
power, so their clock runs in most cycles. The engines' survivor registers
alone are 3,224 of them at 7.28 mW (2.26 uW each: the register exchange
moves every survivor in nearly every cycle), the metric rows 520 at
1.07 mW and the path metrics 416 at 0.77 mW. The metric rows load in
every cycle without an enable; the survivors and the path metrics sit behind
the RTL's survivor and add-compare-select gates, which are open in about 95%
of cycles. The 72 spare flip-flops take 0.09 mW on a running clock.

Denser placement
~~~~~~~~~~~~~~~~

Shorter wires would lower the switching of logic, repair buffers and the
tree. ``power_P75`` ran the 1.1 flow with a placement density of 0.75 in
place of 0.66: global placement's wire length fell 3.8% (264,232 to
254,272 um), but the routed length only 1.5% (485,728 to 478,509 um), and
global routing stopped on one gcell edge over capacity on M6. At 1.5% of
the wire the saving is some hundredths of a milliwatt, so the change was
rejected at global route, and no power estimate was run.

Spacing on the running clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``power_E1`` stopped on one gcell edge over capacity. ``power_E2`` gave
global routing the room (an adjustment of 0.15 in place of 0.2 on M2 to
M6) and routed clean, and ``power_E2b`` is the same flow without the
spacing. ``make power-estimate-lane`` on the sign-off activity of
``lane_signoff_5``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Estimate (mW)
     - Clock tree buffers (mW)
     - Clock network alone (mW)
     - Setup / hold, SS / FF (ps)
   * - ``lane_route_10``, the 1.1 layout
     - 21.85
     - 3.19
     - 9.57
     - +18.8 / +10.2
   * - ``power_E2b``, adjustment 0.15
     - 21.86
     - 3.19
     - 9.58
     - +16.9 / +10.1
   * - ``power_E2``, with the spacing
     - 21.82
     - 3.16
     - 9.54
     - +11.0 / +10.1

Double spacing on the 254 clock nets that run in nearly every cycle saves
0.04 mW on the estimate, 0.2% of the lane, and costs 5.9 ps of setup
against its control. It was rejected.

The SRAMs' clocks
~~~~~~~~~~~~~~~~~

The eight histogram SRAMs take 23.98 mW in ``top_signoff_6``, 11% of the
block; 22.94 mW of it is internal power. Their Liberty gives the clock pin
1.345 pJ at every rising and every falling edge, without a condition on
``ce_in``, so each SRAM takes 2 x 1.345 pJ x 1.0625 GHz = 2.86 mW whether it
is used or not. In the workload ``ce_in`` is high in 24.6% of the time
(``g_hist[*].u_hist.u_sram.u_ram.ce_in``). A clock gate in ``hist_sram``,
enabled by the registered ``ram_enable`` that drives ``ce_in`` and held
open by ``scan_en`` as the lane's gates are, would leave the clock running
in those cycles only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Power (mW)
   * - SRAM clock today, each
     - 2 x 1.345 pJ x 1.0625 GHz
     - 2.86
   * - SRAM clock behind a gate, each
     - 2.86 x 0.246
     - 0.70
   * - The gate's own clock pin, each
     - about 0.83 fJ a cycle (ICGx2, TT)
     - under 0.001
   * - Saving, eight SRAMs
     - 8 x (2.86 - 0.70)
     - about 17.2
   * - Block with today's lanes
     - 213.83 - 17.2
     - about 196.6

The specification counts each SRAM as 1.5 mW. Sign-off adds that figure
and, on top of it, the Liberty's clock-pin energy above (see
``doc/integration.rst``), so the 23.98 mW is the part that the
specification's own accounting replaces. A gate on ``ce_in`` would remove
only that part. It would lower the figure that sign-off prints, but not the
block's power as the specification counts it, so 1.1 does not meet the
top's goal this way. The gate stays a possible later change, with a change
to ``rtl/top/hist_sram.sv`` and the top's clock tree, and the testbench's
histogram tests rerun on it.

The survivors' clocks
~~~~~~~~~~~~~~~~~~~~~

The survivor registers are a third of the lane's power, and most of their
content is overwritten before anything reads it. We checked the register
exchange against ``rtl/lane/lane_engine.sv`` as of release 1.0:

- A block is 72 steps (``CHUNKS`` x 8 samples). The pick of step t is the
  decision on symbol t-2, since the predecessor bit that it selects is the
  oldest bit of the state. It enters bit 0 of a survivor at the survivor
  stage of step t, one cycle after the step's add-compare-select, and
  moves up one bit a step.
- After step 71 bit j holds the pick of step 71-j, the decision on symbol
  69-j, as the RTL's comment says. The block keeps symbols 8 to 63
  (``decisions[t] = best_path[61 - t]``), which are bits 61 down to 6.
  Bits 0 to 5 are read by nothing but the bits above them.
- Bit j written at step t ends in bit j+71-t after step 71. That is beyond
  bit 61 when t < j+10, so a value that bit j takes before step 10+j is
  lost. Bit j needs its clock in steps 10+j to 71 only, 62-j of the 72.
- The holding register takes ``best_path`` at the end of the cycle of
  ``select_now``, one cycle after the survivor stage of step 71. A block
  that starts at once behind the last reads its first sample in the cycle
  after the last read of the previous block, so its step 0 reaches the
  survivor stage in that same ``select_now`` cycle. The holding register
  and the survivors' shift share that edge, and the holding register takes
  the value from before it, in 1.0 as with gates. With gates no survivor
  bit is clocked in steps 0 to 9, so the survivors stand still until ten
  steps after that edge.

Over the 62 bits the clock is needed in 1,953 of 4,464 bit-steps (43.8%).
With a gate for each group of eight bits, opened from the first step of its
lowest bit (group g, bits 8g to 8g+7, from step 8g+10, the last group of
six bits from step 66), it runs in 2,164 bit-steps (48.5%):

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Steps clocked in a block
   * - 0 to 6
     - 8g to 8g+7
     - 62 - 8g (62, 54, 46, 38, 30, 22, 14)
   * - 7
     - 56 to 61
     - 6

Each group's gate takes the clock from the root as the one survivor gate of
1.0 did, with its condition folded into its enable, so the tree gets no
deeper. The condition needs the step count at the survivor stage. A group
boundary (read index 1 to 8 at read offset 2, steps 10, 18 to 66) follows
the read pipeline through the lookup and add-compare-select stages, and a
four-bit count of open groups, cleared at the block's first step, is kept
on the add-compare-select clock. That is 6 more registers and 7 more gates
in each engine, 78 registers and 91 gates a lane.

Expected figure, from ``lane_signoff_5``'s instance power:

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Power (mW)
   * - Survivors today
     - 3,224 registers at 2.26 uW
     - 7.28
   * - Survivors behind the group gates
     - 7.28 x 0.485
     - 3.53
   * - Added gates and registers
     - 91 x about 1 uW, 78 x about 1 uW, the count and compares
     - about 0.2
   * - Saving on the registers alone
     - 7.28 - 3.53 - 0.2
     - about 3.5

The tree buffers behind the 13 survivor gates stop with their registers,
which can add a few tenths of a milliwatt. We expect a lane of about
18.1 mW against the goal of 20.9, and a block of about 186 mW against
208.0, with each lane saving 3.5 mW where 1.84 mW is needed.

The registers with rare enables (block context, tap level, finishing
block, best state: 19 bits in each engine, in four groups with four
enables) were not gated. At about 1 uW a register and about 1 uW for a
gate with its share of the tree, the four gates of an engine would save
some 15 uW, 0.2 mW a lane, and each would add a branch to close for hold
and skew. The survivor groups meet the goal without them.

Survivor gates, measured
~~~~~~~~~~~~~~~~~~~~~~~~

The gates went into the RTL as planned above (``runs/rtl_freeze.rst``),
and the lane was laid out with the 1.1 flow unchanged. The lane's power run
on the routed layout gives 17.07 mW, 4.57 mW below ``lane_signoff_5``. The
clean ``make signoff`` of ``release_run_4`` rebuilt the same database
byte for byte and gives the same figure in ``lane_signoff_6``.

.. list-table::
   :header-rows: 1

   * - Part
     - ``lane_signoff_5`` (mW)
     - ``lane_signoff_6`` (mW)
   * - Survivor registers (3,224)
     - 7.28
     - 3.63
   * - Survivor gates (13, now 104)
     - 0.03
     - 0.14
   * - Group flags and counts (78 registers, new)
     -
     - 0.11
   * - Synthesized logic
     - 4.34
     - 3.56
   * - Clock tree buffers
     - 3.14
     - 2.81
   * - Repair buffers
     - 1.76
     - 1.86
   * - Whole lane
     - 21.64
     - 17.07

The survivor registers kept 49.9% of their power, against the 48.5% of
their bit-steps that the gates leave clocked. The logic fell by 0.78 mW,
since the survivors, which feed the selects ahead of them, now change less
often. The tree fell by 0.33 mW, since a buffer below a survivor gate now
switches only with its group. The added gates and registers cost
0.22 mW, as estimated. The saving is 4.57 mW a lane, 1.1 mW more than the
registers alone gave in the estimate.

The layout was judged on the flow's reports at the tree (setup +0.7 ps at
SS, hold +10.2 ps at FF) and at global route (+5.4 / +8.1 ps, no gcell edge
over capacity), and its power only after routing. ``make
power-estimate-lane`` needs the sign-off activity of the same netlist, and
the new netlist had none before a power run on a routed layout. Since the
lane reaches GDS in about seven minutes, the sign-off command's power run
on the routed lane was the first power figure. The estimate on that
run's activity afterwards gives 17.24 mW, 1.0% above sign-off as for 1.0,
and 7.59 mW for the clock network alone (9.57 mW on ``lane_route_10``).

The tree got no deeper: ``make clock-tree-lane`` on the layout shows the
deepest tree cells at level 8, as in 1.0, with 1,043 cells below the port
and 24,973 um of clock wire. It changed shape, though. 104 gates in place
of 13 now hang on the root tree, and the core_clk insertion in the lane
rose by 38 ps at SS (flow
report: 299.5 to 345.5 ps, against 257.9 to 307.4 ps in ``lane_route_10``).
The top balances its own registers to the lanes' latest arrival, so the
largest insertion of the block rose too, and stays within 595 ps
(``runs/release_run_4.rst``).
