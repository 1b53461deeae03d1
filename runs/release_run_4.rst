Clean make signoff of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
8cbb730 with an empty ``build/``, from 19:14 to 20:28 UTC. It synthesized
both levels, laid out the lane (``lane_route_11``) and the top
(``top_route_8``), ran the sign-off command on each level with ``--record``
(``lane_signoff_6``, ``top_signoff_7``) and the project's checks, the
four-state run and the scan shift runs (``checks_release_4``). It ended
with exit status 2, because the summary of the project checks counts the
top's utilization as failed.

This is the first run on the 1.1 RTL, whose survivor registers take their
clock in groups of eight bits (``runs/rtl_freeze.rst``). The flow is that
of the layout-only attempt (``release_run_3``) unchanged. The lane's final
DEF equals that of a rebuild of the same commit in the project's own build
folder (md5 5d198c4a), on which the lane's power run had given the same
17.074 mW before the clean run started.

Lane
----

::

   SIGNOFF PASS mlse_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=17.074 period_ns=0.94118 setup_slack_ns=0.021415 hold_slack_ns=0.009186 ...

The lock check is not applicable in a clone outside the project's own
folder. Setup +21.4 ps (func, SS, a table port), hold +9.2 ps (func, FF),
IR drop 0.548% (3.83 mV on VSS) fed at the top's 224 via sites a net,
core_clk skew 61.2 ps, clock slew 42.2 ps at most, 17.07 mW. Coverage 100%
of lines and 99.3% of branches. The mutant draw catches 29 of 30 and 18
of 20; the two new survivors are a group gate opened at every step, which
no output shows (``doc/verification.rst``).

Top
---

::

   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed
           mlse_lane: .../signoff/mlse_lane/report.json says PASS
   PASS  goals        4 of 4 items passed
           power_mw: 177.41 (at most 208)

Setup +80.7 ps (func, SS), hold +14.2 ps (func, FF), IR drop 1.554%
(10.9 mV at an SRAM), DRC with no marker beyond the stock rules on 292 of
1,460 windows, LVS. The block takes 177.41 mW: the eight lanes at 17.07 mW
each (136.59 mW), 12.0 mW that ``[power] macro_mw`` adds for the SRAMs,
23.98 mW of the SRAMs' Liberty power and 4.84 mW in the top's own cells
(4.72 mW in ``top_signoff_6``).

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
     - PASS, SLVT 1.79% of 46,925 lane cells and 6.78% of 13,927 top cells
   * - Capture from the top's ports, SS / FF
     - PASS in every lane: spread 53.3 / 15.0 ps, setup +662.8 / +619.6 ps,
       hold +314.6 / +437.7 ps
   * - Clocks, SS / FF
     - PASS: core_clk 508.6 to 561.3 / 321.7 to 358.6 ps over 96,698
       registers, skew 52.8 / 36.9 ps, in a lane 46.0 / 25.6 ps, lane pins
       1.7 / 1.7 ps, adc_fclk 256.2 to 301.5 / 153.9 to 167.8 ps
   * - Flat timing, func, SS / FF
     - PASS: setup +56.6 / +388.9 ps, hold +38.6 / +10.3 ps
   * - Flat timing, shift, SS / FF
     - PASS: setup +547.6 / +684.8 ps, hold +38.6 / +10.3 ps
   * - Utilization, top
     - OPEN: 17.51% at the start, 19.61% routed, against 54%; the
       integrated block 53.63% of the die
   * - Utilization, lane
     - PASS, 58.66% at the start
   * - Four-state run
     - BENCH PASS, exit 0
   * - Scan shift
     - SCAN PASS on 8 lane chains (12,908 flip-flops), the top's 4 own
       chains (1,975) and all 68 chains through the lanes (105,239)

The flat core_clk insertion rose by 31.4 ps at SS against
``checks_release_3`` (529.9 ps), because the lane's own insertion rose with
its 104 survivor gates and the top balances its registers to the lanes'
latest arrival. It stays 33.7 ps inside the 595 ps limit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_signoff_5`` / ``top_signoff_6``
     - ``lane_signoff_6`` / ``top_signoff_7``
   * - Lane power (mW)
     - 21.64
     - 17.07
   * - Lane setup / hold (ps)
     - +23.2 / +9.1
     - +21.4 / +9.2
   * - Lane wire length (um), placed cells
     - 371,404, 46,249
     - 371,232, 46,925
   * - Block power (mW)
     - 213.8
     - 177.4
   * - Top setup / hold (ps)
     - +60.9 / +13.4
     - +80.7 / +14.2
   * - Largest core_clk insertion, flat, SS (ps)
     - 529.9
     - 561.3

Release bars
------------

``make release`` (``signoff run --release`` on each level) ran after the
run in the same checkout, from 20:28 to 21:15 UTC, and ended with status 0::

   SIGNOFF PASS mlse_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passes at both levels, 17 of 17 figures within 2% of
``runs/signoff.csv``, which holds the figures that this run recorded.
During the top's release run the checkout was brought forward to commit
1d9f599, whose changes since 8cbb730 are run records, documents, the
committed chain lists and the hand-off's default run names, none of which
the sign-off command reads.

What failed or went unchecked
-----------------------------

- The top's utilization, as in every run (review R6).
- The lock check is not applicable in the clone. ``signoff lock`` in the
  project's own folder passes at the same commit.
- The DRC deck ran on the sign-off command's draw of windows (36 of 153
  in the lane, 292 of 1,460 at the top). ``make drc-draws`` afterwards
  took two more draws of each level, which pass; together they leave 71
  lane and 863 top windows unchecked (``runs/drc_draws.rst``).
