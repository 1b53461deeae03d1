Output hold tests
=================

The tests of release 1.2's output hold were written from
``doc/interface.rst`` and run on the patched RTL in ``build/eco/src``
(``make hold-bench``, ``hold-on-1.1``, ``hold-monitor``, ``hold-mutants``,
``xcheck-eco``).

The first cycle of the hold
---------------------------

The first draft of the specification held the valids from cycle t+3, one
cycle after the flag that ``sts_overrun`` sets. The RTL patch sets the flag
from the engines' overrun in cycle t, next to ``sts_overrun``, so the
valids are low from t+2. It taps a net that the layout can reach on M1 to
M4 (``runs/eco_lane.rst``), while ``sts_overrun``'s own output runs on M5.
The monitor, written from the t+3 draft, failed on the patched RTL::

   hold: lane 0 overrun at cycle 667, reference words (W) and taps (T): t+1:- t+2:T t+3:W
   HOLD ERROR 629.647 ns: lane 0 cycle 669: word 0 tap 0 overrun 0, reference 0 1 0

The testbench passed on the same RTL, because it learns t only from a
register poll some cycles late. We kept the RTL and changed the
specification to t+2, which gives the hold six cycles before the first
word or tap that an overrun can make wrong, and the monitor with it.

Placing the overrun
-------------------

The monitor must see a hold that starts a cycle early or late. That needs
the 1.1 trace of the same run to hold a word or tap at t+1, which must
leave, and one at t+2, which must be held. We ran the run on the 1.1 RTL
with the speed-up of lane 0 placed 300 to 332 cycles after the reset
search:

.. list-table::
   :header-rows: 1

   * - Speed-up after (cycles)
     - t
     - at t
     - t+1
     - t+2
     - t+3
   * - 300
     - 656
     - 
     - 
     - word
     - 
   * - 301 to 307
     - 662
     - 
     - 
     - word
     - 
   * - 308 to 313
     - 667
     - 
     - 
     - tap
     - word
   * - 314 to 317
     - 668
     - 
     - tap
     - word
     - 
   * - 318 to 320
     - 678
     - 
     - 
     - 
     - word
   * - 321 to 323
     - 679
     - 
     - 
     - word
     - 
   * - 324 to 330
     - 685
     - tap
     - 
     - word
     - 
   * - 331, 332
     - 690
     - 
     - 
     - 
     - word and tap

The run places it at 315 cycles. The monitor then compares 5,336 lane cycles with
the 1.1 trace before cycle 670 and holds the lane for 660 cycles, through a
W1C clear at t+117, until the reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``hold-bench``, the patched RTL
     - BENCH PASS, 0.9 s
   * - ``hold-on-1.1``, the 1.1 RTL
     - BENCH FAIL as required, 185 errors: words in the hold from
       641.9 ns, the wrong block 57 at 773.6 ns
   * - ``hold-monitor``
     - PASS, and the three mutants that only it can see killed
   * - ``hold-mutants``
     - 6 of 6 killed by the testbench
   * - ``xcheck-eco``
     - BENCH PASS, every lane checked for 415 cycles after the reset
   * - ``xcheck-eco-selftest``
     - fails on a flag that never resets, a start from zeros and a run cut
       before the reset
   * - the sign-off command's testbench on the ECO configurations
     - 10 of 10 runs pass at both levels, ``overrun_hold`` in 0.84 s

The four-state run first failed in the testbench's own check of
``scan_out`` (88 errors, all of them on the lanes' chain outputs), on the
1.1 netlist just as on 1.2's: in a routed lane each scan output is the last
flop of a chain, which has no reset. The patched xcheck run takes
``+stitched_lanes`` to leave those bits out, and still checks the top's
own four.
