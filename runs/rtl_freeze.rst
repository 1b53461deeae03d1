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
