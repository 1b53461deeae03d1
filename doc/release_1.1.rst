Release 1.1 of the MLSE equalizer
=================================

Release 1.1 is the power recovery of release 1.0, from the same RTL
(``git diff 15ca814 -- rtl/`` is empty) and the locked testbench. It aims
at 8% less power on the workload with every 1.0 target kept: at most
20.9 mW a lane and 208.0 mW for the block. It is built from one
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
162642e with an empty ``build/`` (``release_run_3``): the lane as
``lane_route_10``, the top as ``top_route_7``, the sign-off runs
``lane_signoff_5`` and ``top_signoff_6`` and the project checks
``checks_release_3``.

The release is not made. The lane takes 21.64 mW and the block
213.8 mW, so both power goals stay open in ``signoff/pending``, and
both levels end in SIGNOFF OPEN on that goal (the top's ``levels``
check also stays open, since it follows the lane's verdict). The release bars
(``make release``) fail on any open item by definition, so they were not
run. Every 1.0 target holds in the run, and the top's utilization stays
open as in 1.0 (review R6). The 1.1 layouts are the best that the project
has, and the hand-off views below are built from them.

What changed
------------

The changes are in the lane's layout scripts only, and each was judged
on the 1.0 workload before it was taken (``runs/power_1_0.rst``):

- The lane's clock tree builder sizes each cell by its load, from BUFx4 to
  BUFx12, with roots from BUFx4 to BUFx16f. Release 1.0 gave it BUFx12
  alone and a BUFx16f at every root.
- From the tree on, the repairs price the power of a trace of lane 0's
  ports in the workload, taken on the RTL by the simulator, at 1% of area
  for 1% of power.
- At global route, cells on paths with more than 10 ps of setup slack are
  made smaller. On its own this saved nothing measurable, and it stays
  because it costs nothing either.

The top's scripts did not change. Its layout follows the new lane views.

Before and after
----------------

Release 1.0 is ``release_run_2`` (commit 15ca814), release 1.1 is
``release_run_3``. Timing at SS 0.63 V 100 C with 5% OCV, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Requirement
     - 1.0
     - 1.1
   * - Sign-off verdict, lane
     - SIGNOFF PASS
     - PASS, 27 checks
     - OPEN on goals (power), 25 checks passed
   * - Sign-off verdict, top
     - SIGNOFF PASS
     - PASS, 29 checks
     - OPEN on goals (power) and on levels, which follows the lane; 26 checks passed
   * - Power, lane
     - <= 20.9 mW in 1.1
     - 22.74 mW
     - 21.64 mW (-4.8%)
   * - Power, block
     - <= 208.0 mW in 1.1
     - 222.7 mW
     - 213.8 mW (-4.0%)
   * - Power of the top's own cells
     - no rise
     - 4.85 mW
     - 4.72 mW
   * - core_clk setup / hold, lane
     - >= 0
     - +15.3 / +8.2 ps
     - +23.2 / +9.1 ps
   * - core_clk setup / hold, top
     - >= 0
     - +27.9 / +11.9 ps
     - +60.9 / +13.4 ps
   * - Flat timing, func, setup / hold at SS, hold at FF
     - >= 0
     - +26.9 / +28.7 / +10.3 ps
     - +41.6 / +26.6 / +10.2 ps
   * - Flat timing, shift, setup / hold at SS, hold at FF
     - >= 0
     - +498.0 / +28.7 / +10.3 ps
     - +555.0 / +26.6 / +10.2 ps
   * - Capture, every lane from the top's ports, SS / FF
     - spread <= 120 ps, setup and hold > 0
     - spread 55.7 / 16.0 ps, setup +658.4 / +615.9, hold +318.0 /
       +440.8 ps
     - spread 55.2 / 15.8 ps, setup +658.6 / +616.1, hold +318.3 /
       +440.9 ps
   * - adc_fclk insertion from the port, SS
     - <= 350 ps
     - 249.9 to 297.7 ps
     - 250.3 to 297.5 ps
   * - core_clk skew in a lane (sign-off)
     - <= 80 ps
     - 46.6 ps
     - 55.3 ps
   * - core_clk skew across the hierarchy, among lane pins, SS
     - <= 100 ps, <= 20 ps
     - 58.9 ps, 2.9 ps
     - 57.2 ps, 6.6 ps
   * - core_clk insertion at any register, SS
     - <= 595 ps
     - 532.0 ps
     - 529.9 ps
   * - Clock slew at the lane's registers, most at SS
     - sign-off's electrical limits
     - 46.9 ps (flow extraction), electrical passed
     - 57.1 ps (flow extraction), electrical passed
   * - Static IR drop, lane + top
     - <= 3% (1% + 2%)
     - 0.836% + 1.557% = 2.39%
     - 0.797% + 1.559%; 2.36% together
   * - SLVT share, lane / top
     - <= 35%
     - 1.49% / 9.61%
     - 2.16% / 7.26%
   * - Utilization, lane at start / routed
     - 58% at start
     - 58.11% / 62.9%
     - 58.11% / 62.7%
   * - Utilization, top at start / routed
     - 54% at start
     - 17.56% / 19.70% (open, R6)
     - 17.56% / 19.61% (open, R6); the integrated block 52.77% /
       53.14% of the die
   * - Outline, lane / top
     - <= 14,433 / 141,031 um2
     - 14,432.3 / 141,030.8 um2
     - unchanged
   * - Throughput, latency (locked testbench)
     - >= 9,650 per 1,000 cycles, <= 104 cycles
     - 9,705, 91
     - 9,705, 91
   * - Coverage, lane / top (lines, branches)
     - >= 90%
     - 100 / 99.3%, 99.5 / 98.5%
     - 100 / 99.3%, 99.5% / 98.5%
   * - Scan shift, every chain
     - SCAN PASS
     - 8 + 4 + 68 chains
     - 8 + 4 + 68 chains, 104,615 flip-flops
   * - Four-state run after reset
     - BENCH PASS
     - PASS
     - PASS

Lane power by class
-------------------

From the sign-off power runs (``scripts/power/breakdown.py`` on
``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (mW)
     - 1.1 (mW)
     - Change
   * - Scan flip-flops, SDFHx1
     - 10.53
     - 11.36
     - +0.83 (262 more cells, since 262 larger flip-flops were not
       upsized)
   * - Larger flip-flops
     - 1.62
     - 0.72
     - -0.90
   * - Synthesized logic
     - 4.41
     - 4.34
     - -0.07
   * - Clock tree buffers
     - 4.05
     - 3.14
     - -0.91
   * - Repair buffers
     - 1.78
     - 1.76
     - -0.02
   * - Clock gates
     - 0.17
     - 0.16
     - -0.01
   * - Spare cells, port and hold buffers
     - 0.17
     - 0.16
     - -0.01
   * - Whole lane
     - 22.74
     - 21.64
     - -1.10 (-4.8%)

The flip-flops as a whole fall by 0.07 mW, and the tree by 0.91 mW, which
is the saving that the record foretold for cells sized by load.

Why the targets are missed
--------------------------

The 1.0 record bounds what the layout can save at 0.9 to 1.8 mW, against
1.84 mW for the target. The tree gave 0.91 mW and the power-priced repairs
about 0.14 mW. Three further attempts saved nothing more: placement that
lines registers up for their clock (+0.43 mW, with 48 ps more insertion), a
cluster diameter of 25 um and of 100 um (+0.59 and +0.56 mW), and the power
price raised fourfold (+0.09 mW). A double-spaced rule on every clock net
overflowed global routing, and so did one on the 254 clock nets that run in
nearly every cycle, by one edge. About two thirds of the lane's power sits
in the register clock pins, the survivor registers and their selects, and
the distributor's bus, which the RTL fixes. The next step is in the RTL or
in synthesis (gating the 350 registers with rare enables, about 0.3 mW),
which this release excludes, and in room for a spacing rule on the running
clock nets.

Hand-off
--------

``make model-check-lane`` and ``make handoff`` ran on the 1.1 layouts in
the checkout of the release run (``runs/handoff.rst``). The lane's Liberty
views agree with flat timing at every lane pin in both modes at SS and FF
(4 of 4). Both GDS files equal those that sign-off read. Eleven of the
twelve hand-off SDC checks gave sign-off's worst setup and hold within
1 ps in that run. The top's shift check at FF did not: with the lane's
shift view it found 2.4 ps of hold (met) at ``u_lane_4/scan_in[6]``, a pin
that the top's sign-off does not time in shift, since sign-off gives the
lane its func view in every mode; sign-off's worst is 13.4 ps elsewhere.
Flat timing gives +10.2 ps there. The check now times the top's shift SDC
with both views: with the shift view every endpoint must be timed and met,
and with the func view the slack must equal sign-off's, with only the 528
endpoints that the func view leaves open in shift (the lanes' ``adc_data``
and ``scan_in`` pins and the ``scan_out`` ports) untimed there. ``make
handoff`` at commit 2bf868f on the same layouts and sign-off folders then
passed all twelve checks (``runs/handoff.rst``).

The DRC draws with seeds 1 and 2 (``make drc-draws``) ran on the 1.1
layouts in the checkout of the release run (51 min 40 s), and each
passes. With the sign-off draw they cover 84 of the lane's 153 windows
(54.9%) and 606 of the top's 1,460 (41.5%), by ``scripts/drc_windows.py``.

Open items
----------

- ``mlse_lane:goals:power_mw``: 21.64 mW against 20.9 mW. Synthesis can
  gate no register behind the lane's scan clock multiplexers, and a denser
  placement shortened the routed wire by 1.5% only, so the remaining
  0.74 mW needs RTL changes (``runs/power_1_0.rst``, "After the 1.1
  sign-off run").
- ``mlse_top:goals:power_mw``: 213.8 mW against 208.0 mW. The histogram
  SRAMs' clock pins take 2.86 mW each in every cycle, while ``ce_in`` is
  high in 24.6% of them; a clock gate in ``hist_sram`` would save about
  17 mW and meet the goal with today's lanes, but it changes the RTL.
- ``mlse_top.utilization``: 17.56% at the start against 54% (review R6),
  as in 1.0.
- The hand-off check of the top's shift SDC at FF failed in the release
  checkout and passes with the check of both views, as above; it is no
  longer listed.
