RTL freeze
==========

The RTL of both levels is frozen at commit 4e7f389, the last change to
``rtl/``. The sign-off runs of the full layout (``lane_signoff_2``, which
passes, and ``top_signoff_3``, open on one DRC rule at the SRAM pins)
called for no further RTL change: the items that failed on the way were
constraints, configuration and layout scripts.

What the freeze rests on:

- The bench passes its nine runs at both levels, with 9,705 decisions per
  1,000 cycles and a latency of 91 cycles.
- Coverage runs in CI: 100% of lines and 99.3% of branches in the lane,
  99.5% and 98.5% at the top, against 90%.
- Mutants: 30 of 30 and 19 of 20 in the lane, 29 of 30 and 19 of 20 at the
  top. The three survivors are mutations that no input can reach, each with
  its reason in ``doc/verification.rst``.
- ``rtl`` and ``equiv`` prove the final netlists of both levels equal to
  the RTL and to the synthesized netlists, with scan held off.

From here on an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

Release 1.1: survivor clock gates
---------------------------------

The layout-only attempt at 1.1 (``lane_signoff_5``, ``top_signoff_6``) left
the lane at 21.64 mW against 20.9 and the block at 213.8 mW against 208.0.
Its record, ``runs/power_1_0.rst`` (sections "What runs in the lane" and
"The survivors' clocks"), places a third of the lane's power in the survivor
registers, whose high bits are overwritten unread in the first steps of
every block. That record is the reason for the one RTL change since the
freeze, in ``rtl/lane/lane_engine.sv`` alone:

- The survivor registers of each engine are split into eight groups of
  eight bits (the last of six), each behind its own ``clock_gate`` from the
  root clock, with ``test_enable`` on ``scan_en``. Group g takes the steps
  8g+10 to 71 of each block and no other cycle.
- A group-boundary flag follows the read pipeline through the lookup and
  add-compare-select stages, and a four-bit count of open groups is kept on
  the add-compare-select clock, cleared at the first step of a block.

Ports, function, the table, the model and the locked testbench are
unchanged. The high survivor bits now hold older content than in 1.0, so
the 1.0 and 1.1 RTL are not state-equivalent, and no proof of their
equivalence at the outputs was run. The functional evidence is the locked
testbench at both levels and the model cases it replays. The gating itself
is seen by ``make gating``, which counts each new gate's pulses in every
block against the step schedule, and by its mutants (``make
gating-mutants``).

What the change rests on, in ``release_run_4``:

- The locked testbench passes its nine runs at both levels, with 9,705
  decisions per 1,000 cycles and a latency of 91 cycles, as in 1.0, and
  the four-state run passes.
- Coverage is 100% of lines and 99.3% of branches in the lane, 99.5% and
  98.5% at the top.
- The sign-off draw catches 29 of 30 and 18 of 20 mutants in the lane and
  29 of 30 and 19 of 20 at the top. The two new lane survivors open one
  group gate at every step and change no output; ``make gating-mutants``
  kills the same change (``doc/verification.rst``).
- ``rtl`` and ``equiv`` prove the final netlists equal to the 1.1 RTL and
  to the synthesized netlists, with scan held off, and CI's equivalence of
  the placed lane with the RTL passes.
- The scan shift runs pass through all 68 chains, the 78 new registers of
  each lane included.

Release 1.2: output hold after an engine overrun
------------------------------------------------

Release 1.1 leaves a lane that has overrun presenting wrong words and taps
until it is reset. ``doc/plan.rst`` (measured capacity) and the first
weakness in ``doc/verification.rst`` record this: beyond an ADC clock 2.11%
fast an engine overruns, and from then on presents the block 13 later in
place of each of its own. Clearing ``overrun`` does not stop it, so the
framer takes wrong words and the histogram takes taps of wrong decisions,
which spoil the next tables. Reading the engine for the margin showed a
second case that those runs did not look for. The block that the overrun
engine is still reading takes the new block's tap slot, tap flag and bank
at the new block's start, so its tap, and with a bank swap in between its
words, can be wrong in cycle t+8. That reading is the reason for the change.

The change is the lane's output hold, specified in ``doc/interface.rst``
(engine overrun and output hold) and marked new in 1.2:

- ``output_hold`` in ``mlse_lane`` is set in the cycle after any engine
  overrun and cleared by the synchronous datapath reset, with no other
  clear.
- ``lane_reassembly`` takes it as a new input and gates the D inputs of
  ``frm_valid`` and ``tap_valid``, so both are low from t+2.

1.1 is frozen. The change is ``eco/rtl.patch``, which make applies to a copy
in ``build/eco/src``, and it reaches the layout as a metal-only ECO of the
routed lane on its spare cells (``flow/lane/eco_hold.tcl``). The testbench's
change is ``eco/bench.patch``, and ``tb/`` stays the locked testbench.

What the change rests on, in ``release_run_5``:

- The patched testbench passes its ten runs at both levels, on the RTL and
  on the synthesized and final netlists, with 9,705 decisions per 1,000
  cycles and a latency of 91 cycles. Its new run, ``overrun_hold``, fails
  on the 1.1 RTL.
- The hold monitor finds the valids low from t+2 to the reset and equal to
  1.1's before, and nine mutants of the hold logic are killed.
- ``rtl`` and ``equiv`` prove the ECO'd lane netlist equal to the patched
  RTL and to its synthesized netlist, with scan held off.
- Coverage, the mutant draw, the four-state runs and the scan shift runs
  pass, as ``doc/verification.rst`` gives.
