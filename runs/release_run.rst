One make signoff from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
d961e1a with an empty ``build/``, from 21:54 to 00:08 UTC (2 h 14 min; the top's DRC alone took 61 min). It
synthesized both levels, laid out the lane (``lane_route_9``) and the top
(``top_route_5``), ran the sign-off command on each level with ``--record``
(``lane_signoff_3``, ``top_signoff_4``), and ran the project's checks, the
four-state run and the scan shift runs (``checks_release``). The lane's
sign-off ran beside the top's layout and the checks, and the top's sign-off
after it, since it needs the lane's verdict.

.. list-table::
   :header-rows: 1

   * - Step
     - Start to end (UTC)
     - Result
   * - Lane synthesis, layout and views
     - 21:54 to 22:04
     - 45,800 cells, setup +5.2 ps and hold +10.3 ps in the flow
   * - Lane sign-off (``lane_signoff_3``)
     - 22:04 to 23:08
     - SIGNOFF PASS, 27 checks
   * - Top synthesis and layout
     - 22:04 to 22:12
     - setup +46.2 ps and hold +15.4 ps in the flow
   * - Lane feed sites against the top
     - 22:12
     - ``signoff/mlse_lane.feeds.toml`` matches the routed top
   * - Project checks, four-state run, scan shift runs
     - 22:12 to 23:58
     - two checks failed on their own faults, see below
   * - Top sign-off (``top_signoff_4``)
     - 23:08 to 00:08
     - SIGNOFF PASS, 29 checks

Repeatability
-------------

The lane and the top were built twice at the same thread counts (8 for the
lane, 4 for the top), once in a second checkout at commits 3d5ca52 and
eaf7d1d and once in this run. ``6_final.odb`` and the final DEF of both
levels are byte-identical between the two, and so are the lane's Liberty
views. The GDS files differ only in the date fields of the GDS records. The
lane's ``5_3_eco.odb`` was also identical to that of a trial run started
from a copy of ``lane_route_8``'s clock tree database.

Lane
----

::

   SIGNOFF PASS mlse_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 3760 s
           note: static, with ideal supplies: VDD at the 224 points of power.sources; VSS at the 224 points of power.sources
   PASS  drc          3 of 3 items passed, 1350 s
           note: the deck ran on 36 of the die's 153 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_signoff_2``
     - ``lane_signoff_3``
   * - Setup, func SS (ps)
     - +9.4
     - +15.3
   * - Hold, func FF (ps)
     - +9.7
     - +8.2
   * - Static IR drop
     - 0.74%, fed over every M6 pin
     - 0.836% (5.85 mV), fed at the top's 224 sites a net
   * - Power on the workload (mW)
     - 22.37
     - 22.74
   * - Placed cells, utilization routed
     - 45,394, 62.3%
     - 45,800, 62.9%
   * - Wire length (um)
     - 364,530
     - 374,210

The lane's drop fed at the top's sites is 0.836% against its 1.0% share.

Top
---

::

   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3648 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
           note: the deck ran on 292 of the die's 1460 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 1493 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64

The 418 M4.S.2 markers of ``top_signoff_3`` are gone. The SRAM cells are
empty in the GDS, so sign-off draws them from their LEF pins, supply rails
included, and the 24 nm gap between an SRAM pin and the end of the SRAM's
own rail is the abstract's, not the top's. The top's wires to the SRAM pins
are still checked against those pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_3``
     - ``top_signoff_4``
   * - Verdict
     - FAIL on ``drc`` (M4.S.2)
     - PASS, 29 checks
   * - Setup, func SS (ps)
     - +22.8
     - +58.2
   * - Hold, FF (ps)
     - +15.1
     - +10.4
   * - Static IR drop
     - 1.56%
     - 1.557% (10.9 mV); with the lane's 0.836%, 2.39% against 3%
   * - Power on the workload (mW)
     - 219.7
     - 222.7
   * - Coverage, lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.5%


Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - In the run
     - Again on the same build
   * - Floorplan, lane and top
     - ERROR: the settings reader stopped at the spare group written over
       two lines
     - lane PASS (24 of 24); top FAIL on ``top/channel_keepouts`` (15 repair
       buffers in the channels, an open item), utilization OPEN
   * - Vt mix
     - PASS: SLVT 1.49% (lane), 11.78% (top)
     -
   * - Utilization
     - lane PASS (58.11% at start), top OPEN (17.56%)
     -
   * - Capture from the top's ports, SS / FF
     - PASS: spread 55.7 / 16.0 ps, setup +658.4 / +615.9 ps, hold +318.0 /
       +440.8 ps, adc_fclk insertion up to 297.7 ps, every lane
     -
   * - Clocks, SS
     - PASS: core_clk insertion 473.7 to 528.3 ps over 96,074 registers,
       skew 54.6 ps, lane pins 1.7 ps
     -
   * - Flat timing
     - PASS in both modes at SS and FF (func +49.9 / +36.8 ps at SS)
     -
   * - Four-state run
     - PASS (BENCH PASS)
     -
   * - Scan shift
     - FAIL: the runs read the committed chain lists, which lagged behind
       the new layouts
     - PASS on the layout's own lists: 8 lane chains (12,830 flops), the
       top's 4 own chains and all 68 through the lanes (104,615 flops)

The capture report's failing case (``make capture-report-fault``, eight
buffers ahead of bit 17 of lane 3) ran on the same layouts in the second
checkout: lane 3 fails and the other lanes pass. The framer arrival of the
release layout is 484.2 to 520.6 ps at SS (mean 502.9) and 309.2 to 331.3 ps
at FF (mean 322.4), over 520 registers. Running it rebuilt the top's ECO and
final stages, because a settings file had a newer date; both came out
byte-identical to the run's.


Not run
-------

- ``make release`` (the release bars on both levels) was not run in this
  session; release 1.0 is not made.
- The top's DRC draws with seeds 1 and 2 did not finish (``drc_draws.rst``).
