Clean make signoff of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
162642e with an empty ``build/``, from 15:25 to 16:34 UTC. It synthesized
both levels, laid out the lane (``lane_route_10``) and the top
(``top_route_7``), ran the sign-off command on each level with ``--record``
(``lane_signoff_5``, ``top_signoff_6``) and the project's checks, the
four-state run and the scan shift runs (``checks_release_3``). It ended
with exit status 2, because the summary of the project checks counts the
top's utilization as failed; an OPEN verdict exits with 0.

The lane's layout is that of the flow variant ``power_D3`` of
``runs/power_1_0.rst``, byte for byte: the committed flow, rebuilt at
eight threads in the project's own build folder before the clean run, gave
the same 46,249 cells and the same final report, and the clean run's final
database equals that rebuild's (md5 e67aaf38).

Lane
----

::

   SIGNOFF OPEN mlse_lane (not signed off): 25 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
           fail power_mw: 21.641 (at most 20.9) [open: ...]

The lock check is not applicable in a clone outside the project's own
folder, since the clone has no locked copy beside it. Every other check
passes: setup +23.2 ps (func, SS), hold +9.1 ps (func, FF), IR drop 0.797%
(5.58 mV) fed at the top's 224 via sites a net, skew 55.3 ps, 21.64 mW.

Top
---

::

   SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  levels       0 of 1 items passed, 0 s
           fail mlse_lane: .../signoff/mlse_lane/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 213.83 (at most 208) [open: ...]
   PASS  drc          3 of 3 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 560 s

``levels`` is open only because the lane's run is OPEN on its power goal.
Every other check passes: setup +60.9 ps (func, SS), hold +13.4 ps (func,
FF), IR drop 1.559% (10.9 mV), DRC with no marker beyond the stock rules
on 292 of 1,460 windows, LVS, coverage 99.5% of lines and 98.5% of
branches. The block takes 213.83 mW: the eight lanes at 21.64 mW each
(173.13 mW), 12.0 mW that ``[power] macro_mw`` adds for the SRAMs, 23.98 mW
of the SRAMs' Liberty power and 4.72 mW in the top's own cells, which took
4.85 mW in ``top_signoff_5``. The top's own tree fell from 1.39 to 1.28 mW,
since it balances to a lane that is clocked as before.

Project checks
--------------

Every project check passes but the top's utilization (``make -k -j 2
checks CHECK_STAGE=routed``, then ``make xcheck scan-shift-lane
scan-shift-top``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, lane and top (routed)
     - PASS, 24 of 24 and 12 of 12
   * - Vt mix
     - PASS, SLVT 2.16% of 46,249 lane cells and 7.26% of 13,936 top cells
   * - Capture from the top's ports, SS / FF
     - PASS in every lane: spread 55.2 / 15.8 ps, setup +658.6 / +616.1 ps,
       hold +318.3 / +440.9 ps
   * - Clocks, SS / FF
     - PASS: core_clk 472.7 to 529.9 / 309.9 to 344.5 ps over 96,074
       registers, skew 57.2 / 34.6 ps, lane pins 6.6 / 5.2 ps, adc_fclk
       250.3 to 297.5 / 150.1 to 164.6 ps
   * - Flat timing, func, SS / FF
     - PASS: setup +41.6 / +379.3 ps, hold +26.6 / +10.2 ps
   * - Flat timing, shift, SS / FF
     - PASS: setup +555.0 / +679.3 ps, hold +26.6 / +10.2 ps
   * - Utilization, top
     - OPEN: 17.56% at the start, 19.61% routed, against 54%; the
       integrated block 52.77% / 53.14% of the die
   * - Utilization, lane
     - PASS, 58.11% at the start
   * - Four-state run
     - BENCH PASS, exit 0
   * - Scan shift
     - SCAN PASS on 8 lane chains (12,830 flip-flops), the top's 4 own
       chains (1,975) and all 68 chains through the lanes (104,615)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_signoff_4`` / ``top_signoff_5``
     - ``lane_signoff_5`` / ``top_signoff_6``
   * - Lane power (mW)
     - 22.74
     - 21.64
   * - Lane setup / hold (ps)
     - +15.3 / +8.2
     - +23.2 / +9.1
   * - Lane wire length (um), placed cells
     - 374,210, 45,800
     - 371,404, 46,249
   * - Block power (mW)
     - 222.7
     - 213.8
   * - Top setup / hold (ps)
     - +27.9 / +11.9
     - +60.9 / +13.4 ps

What failed or went unchecked
-----------------------------

- Both power goals, as listed in ``signoff/pending``.
- The top's utilization, as in every run (review R6).
- ``make release`` was not run: the release bars fail on any open item.
- ``make drc-draws`` ran after the run in the same checkout: the draws
  with seeds 1 and 2 pass at both levels, and with the sign-off draw cover
  84 of 153 lane windows and 606 of 1,460 top windows. The rest of each
  die was not checked by the DRC deck.
