Release 1.3 of the MLSE equalizer
=================================

Release 1.3 repairs the top's register block and epoch timer. The lane is
that of release 1.2, the routed lane of 1.1 with the output-hold ECO,
unchanged. The top is synthesized from the release sources and laid out
again around it with the scripts of 1.1 and one added repair. Both levels
give SIGNOFF PASS in one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit c6055b4 (``release_run_6``: ``top_route_9``,
``lane_signoff_9``, ``top_signoff_10``, ``checks_release_6``). The top's
utilization stays open as in every release (review R6).

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Behaviour from release 1.3 on
   * - ``axi_regs``
     - Each channel takes no new address while its own access waits to
       start, waits for the core, or waits for its response to be
       accepted, as ``doc/interface.rst`` (Register block) requires. A
       write taken while a ``HIST`` read waits is answered after that read.
   * - ``metric_gen``
     - The epoch count is the time since the epoch began, held at its
       largest value, so raising ``EPOCH_LEN`` after the old length has
       passed ends the epoch at the new length.
   * - ``top_clocking``, ``axi_regs``
     - ``cfg_rst_n`` reaches the AXI port only through its synchronizer
       and its two plain stages. From the second cfg_clk edge after the pin
       falls the port's ready and valid outputs are low, and it takes no
       transfer from the third (``doc/interface.rst``, Resets).

The RTL change is ``eco/rtl_1_3.patch`` and the testbench's is
``eco/bench_1_3.patch``, with four new runs, each of which fails on the RTL
of release 1.2 (``doc/verification.rst``, ``runs/bench_1_3_tests.rst``).
Both apply after the patches of 1.2 to the copy in ``build/eco/src``, from
which the top is synthesized and against which both levels are signed off.
The lane is still laid out from the committed RTL of 1.1 and changed by the
ECO of 1.2.

Layout
------

The top keeps its floorplan, pins, supply grid, SRAM and lane places, and
the lane feed sites of ``signoff/mlse_lane.feeds.toml``. One step was added
to ``flow/top/route.tcl``: both modes hold ``scan_en`` and ``scan_mode`` by
case analysis, so their buffer trees were repaired only at placement, and
the new layout broke the sign-off slew limit on 14 of their pins (359 ps
against 320 at SS). The route stage now lifts the case for one repair on
the global routes with a 15% slew margin (``runs/release_run_6.rst``).

.. image:: pictures/mlse_top_routed.png
   :width: 700

Figures
-------

Timing at SS 0.63 V 100 C with 5% OCV, hold also at FF. The lane's figures
are those of release 1.2 in every row.

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target
     - Requirement
     - 1.2 (``release_run_5``)
     - 1.3 (``release_run_6``)
   * - Sign-off verdict, lane / top
     - SIGNOFF PASS
     - PASS, 27 / 29 checks
     - PASS, 27 / 28 checks (the top has no frozen table)
   * - core_clk setup / hold, lane
     - slack >= 0
     - +20.2 / +9.2 ps
     - +20.2 / +9.2 ps
   * - core_clk setup / hold, top
     - slack >= 0
     - +80.7 / +14.2 ps
     - +95.3 / +14.2 ps
   * - Flat timing, func, setup / hold at SS, setup / hold at FF
     - >= 0
     - +56.6 / +38.6, +387.8 / +10.3 ps
     - +56.6 / +36.4, +384.1 / +10.3 ps
   * - Flat timing, shift, setup / hold at SS, setup / hold at FF
     - >= 0
     - +547.3 / +38.6, +684.7 / +10.3 ps
     - +574.9 / +36.4, +693.4 / +10.3 ps
   * - Capture, every lane from the top's ports, SS / FF
     - spread <= 120 ps, setup and hold > 0
     - spread 53.3 / 15.0 ps, setup +662.8 / +619.6, hold +314.6 / +437.7 ps
     - the same
   * - adc_fclk insertion from the port, SS
     - <= 350 ps
     - 256.2 to 301.5 ps
     - 256.2 to 301.5 ps
   * - core_clk skew across the hierarchy, among lane pins, SS
     - <= 100 ps, <= 20 ps
     - 52.8 ps, 1.7 ps
     - 56.0 ps, 3.9 ps
   * - core_clk insertion at any register, SS
     - <= 595 ps
     - 561.3 ps
     - 565.4 ps
   * - Power, lane / block
     - <= 20.9 / 208.0 mW
     - 17.08 / 177.42 mW
     - 17.08 / 177.44 mW
   * - Static IR drop, lane + top
     - <= 3% (1% + 2%)
     - 0.548% + 1.554%
     - 0.548% + 1.552%
   * - SLVT share, lane / top
     - <= 35%
     - 1.79% / 6.78%
     - 1.79% / 11.20%
   * - Utilization, top at start / routed
     - 54% at start
     - 17.51% / 19.61% (open, R6)
     - 17.57% / 19.76% (open, R6); the integrated block 53.66% of the die
   * - Outline, lane / top
     - <= 14,433 / 141,031 um2
     - 14,432.3 / 141,030.8 um2
     - unchanged
   * - Throughput, latency
     - >= 9,650 per 1,000 cycles, <= 104 cycles
     - 9,705, 91
     - 9,705, 91
   * - Coverage, lane / top (lines, branches)
     - >= 90%
     - 100 / 99.4%, 99.5 / 98.5%
     - 100 / 99.4%, 99.5 / 98.5% (release sources)
   * - Mutants, lane / top (all, control)
     - 26 of 30, 14 of 20
     - 29 / 18, 29 / 19
     - 29 / 18, 29 / 19, the same survivors
   * - Scan shift, every chain
     - SCAN PASS
     - 8 + 4 + 68 chains
     - 8 + 4 + 68 chains

Release bars
------------

The release commit is 80eb707, which adds the run's figures to
``runs/signoff.csv``. ``make release`` ran on a clone held at it for the
whole run, from 03:25 to 04:22 UTC, and passed at both levels: the lane on
28 checks and the top on 29, ``record`` included.

Earlier scripts outside the build
---------------------------------

The new layout of the top no longer needs the pieces of release 1.2 that
kept 1.1's top database and merged its GDS again with the ECO'd lane. They
stay in the tree and run at commit 8fe4148, the release commit of 1.2:
``flow/top/eco_views.tcl`` (``make eco-1.2-gds-top``), ``make
eco-top-unchanged`` and ``signoff/mlse_top_eco.toml``. The targets that
signed off, released and handed off 1.1 on its own (``make signoff-1.1``,
``release-1.1``, ``handoff-1.1`` and ``model-check-lane-1.1``) also run
there.

Hand-off
--------

``make model-check-lane`` passes on the 1.3 layouts, and ``make handoff``
passes 11 of its 12 SDC checks. The top's shift check at FF fails at two
lane ``scan_in`` pins of ``u_lane_4`` (hold -3.9 and -0.2 ps with the
lane's shift view), which the top's flow and sign-off time only with the
func view. Flat timing with the same SDC meets both pins by 8.2 ps or more
(``runs/handoff.rst``).

Open items
----------

- ``mlse_top.utilization``: 17.57% at the start against 54% (review R6),
  as in every release.
- ``handoff.top_shift_hold``: the hold misses above.
