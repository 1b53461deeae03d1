Testbench runs of release 1.3
=============================

Release 1.3 mends four faults of the top that were seen on the 1.2 RTL: a
write and a read taken while a core access still owed its response or data,
an epoch that ended late after ``EPOCH_LEN`` was raised with epochs off,
and port outputs that fell at once with ``cfg_rst_n``. We wrote four
testbench runs for them from ``doc/interface.rst`` (register block, epochs
and metric generator, and the ``cfg_rst_n`` row of the resets table) and
from the failing cases. The RTL change was not read.

The runs below were made on commit 7b4ebd3, which holds
``eco/rtl_1_3.patch`` (sha256 ``c0382b29f2da...``), with
``eco/bench_1_3.patch`` (``ba77b6664164...``) and ``tools/bench_1_3.mk``
in the working tree, not yet committed. The working tree also held
uncommitted edits to the Makefile, ``ci.mk``, ``signoff/mlse_top.toml``,
``scripts/handoff/`` and four other files in ``tools/``, none of which the
runs read except through the Makefile. The tests were developed on commit
3f3557d with the same RTL patch, uncommitted then, and gave the same
verdicts and errors there.

Results
-------

``make bench-1.3`` runs each test alone on the patched sources in
``build/eco/src``, and ``make bench-1.3-on-1.2`` on the committed RTL with
``eco/rtl.patch`` alone. Wall times are those of the simulator with two
threads, compilation included.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Run
     - 1.2 RTL
     - Patched sources
   * - ``write_response_owed``
     - BENCH FAIL, 13 errors: 7 responses for 11 writes
     - BENCH PASS, 0.9 s
   * - ``read_data_owed``
     - BENCH FAIL, 18 errors: 8 replies for 12 reads, five with another
       read's data
     - BENCH PASS, 1.2 s
   * - ``epoch_length_raised``
     - BENCH FAIL, 1 error: 7,228 cycles, expected 4,900
     - BENCH PASS, 0.8 s, 4,898 cycles
   * - ``cfg_reset_port``
     - BENCH FAIL, 4 errors: outputs fall at the reset in all four cases
     - BENCH PASS, 0.9 s

The first errors on the 1.2 RTL:

.. code-block:: text

   ERROR 346.723 ns: write address 000c taken while the response of an earlier write (0028) is owed
   ERROR 1158.588 ns: no response to write 7 (0038) within 400 cfg_clk cycles
   ERROR 1067.664 ns: read address 000c taken while the data of an earlier read (2338) is owed
   ERROR 1088.370 ns: read 1 (000c): data 00000009 OKAY, expected 00000a5c under mask ffffffff, OKAY
   ERROR 7513.408 ns: epoch begun with EPOCH_LEN 2000, set to 4900 while epochs were off 4300 cycles in, ended after 7228 cycles, expected 4900 (EPOCH_COUNT 2)
   ERROR 312.841 ns: AXI outputs changed between cfg_clk rising edges (awready wready arready bvalid rvalid 11000, then 00000)

The 1.2 epoch ends 2,928 cycles late, which is the raise at 4,300 cycles
plus the 2,900 cycles by which the length grew, as in the failing case.
On the patched sources the port took the transfer at the first edge after
the fall in the two handshake cases, and the held response or data at the
second edge once the master became ready. Neither got a response after the
release.

The sign-off command's bench check on the ECO configurations:

.. code-block:: text

   signoff run signoff/mlse_top_eco.toml --only lock,design,bench -j 3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        24 of 24 items passed, 129 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow

   signoff run signoff/mlse_lane_eco.toml --only lock,design,bench -j 3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        17 of 17 items passed, 141 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

In the top's run the pair ``write_response_owed`` and ``read_data_owed``
took 1.8 s in Verilator and the pair ``epoch_length_raised`` and
``cfg_reset_port`` 3.5 s. The other ten runs took 55.6 s together there,
so the four new tests add about 10% to the runs that the command repeats
for its gate-level runs and mutants. Times vary with the machine's load:
two earlier runs of the bench gave 1.0 s, 2.6 s and 41.5 s, and 1.8 s,
2.8 s and 47.0 s.

What changed on the way
-----------------------

- The first sign-off try listed the four tests as four runs, and the
  design check failed with "14 runs (at most 12)". The tests are now
  listed as two pairs, and ``+then=NAME`` runs the second test of a pair
  after every reset has been asserted again. ``make bench-1.3`` still
  runs each test alone.
- The same try did not build in Verilator, which refuses an increment
  inside a condition. The two counts were moved out of it.
- The flags that switch the new checks on now start at 0 in their
  declarations, because the command's gate-level runs fill the bench's
  uninitialised variables at random. This was done from the command's
  help, and no gate-level run was made.
- The first epoch run followed the failing case as reported (2,000 raised
  to 9,517 after 5,790 cycles, then 8,777 after 5,705). It took 12.3 s in
  Verilator, as long as ``workload``. It now raises the length once, just
  after the generator's pass, which with the lanes drained lasts about
  4,200 cycles, and checks a lowered length on the first epoch. An earlier
  version raised it at a fixed 3,500 cycles and failed its own setup
  check, because that first pass was still running.

Not checked
-----------

- The checks that ``awready`` and ``wready`` agree and that ``bvalid`` or
  ``rvalid`` stays up until it is taken were never seen to fail. The
  reset window checks of ``cfg_reset_port`` were seen to fail only on a
  copy of the testbench that opens the window without lowering
  ``cfg_rst_n``, since the 1.2 RTL keeps the outputs low there.
- The internal race of the 1.2 reset, a fall within a setup time of a
  cfg_clk edge, and what a transfer cut at the first or second edge did
  (``doc/verification.rst``).
- The lowered-length case also passes on the 1.2 RTL, so it guards only
  against a repair that breaks it.
- Coverage, mutants and the gate-level runs of the command were not run
  with the new tests in the runs above. The clean ``make signoff`` of
  ``release_run_6`` ran them: the bench and gate-level checks pass at both
  levels (top 24 of 24 items each), and the mutant draws catch the same
  mutants as in 1.2.
- The new runs drive the AXI master's outputs from ``mlse_tb`` as well as
  from ``u_axi``, so those signals have two procedural writers. Verilator
  and the simulator build it, and the runs never drive them from both at
  once, but no check guards that.
