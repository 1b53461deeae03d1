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
