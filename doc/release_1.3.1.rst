Release 1.3.1 of the MLSE equalizer
===================================

Release 1.3.1 lays out the top of release 1.3 again from its clock tree on,
so that its hold repairs and its sign-off time the lanes' shift paths with
the lane's shift view. The RTL, the lane and the top's placement are those
of 1.3, unchanged. Both levels give SIGNOFF PASS in one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ed5e21f
(``release_run_7``: ``top_route_10``, ``lane_signoff_10``,
``top_signoff_11``, ``checks_release_7``). The top's utilization stays open
as in every release (review R6).

The change
----------

The lane has a func and a shift timing view of each corner. In shift the
lane's flops take ``scan_clk`` at its own ``scan_clk`` pin, and only the
shift view has those arcs. The timer links the lane to one cell whose arcs
serve every mode, so a flow or sign-off that gives it the func view times
the ``scan_in``, ``scan_out`` and ``adc_data`` pins in shift against the
func arcs or not at all.

- ``flow/top/lane_view.py`` writes a view of each corner that holds the
  func view and the shift view's ``scan_clk`` arcs in one cell
  (``make lane-views-top``, ``build/top/views``). ``scan_clk`` is held low
  in func, so those arcs time nothing there.
- The top's sign-off configuration reads these views, and the top's layout
  reads them from the clock tree stage on. Floorplan and placement, which
  repair only setup, keep the func view.
- The hand-off is unchanged in content: the lane's func and shift views,
  and an SDC of each mode. A chip that times the block with one view a mode
  uses these, as the hand-off check does.

Figures
-------

Timing at SS 0.63 V 100 C with 5% OCV, hold also at FF. Only the rows that
changed are given. Every other figure of ``doc/release_1.3.rst`` holds for
1.3.1 as it stands there, the lane's in every row.

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target
     - Requirement
     - 1.3 (``release_run_6``)
     - 1.3.1 (``release_run_7``)
   * - core_clk setup / hold, top
     - slack >= 0
     - +95.3 / +14.2 ps
     - +79.8 / +15.1 ps
   * - Shift hold at FF, top, with the lanes' shift arcs
     - slack >= 0
     - -3.9 ps (not timed by the flow or sign-off)
     - +15.1 ps
   * - Hand-off SDC checks
     - 12 of 12
     - 11 of 12
     - 12 of 12
   * - Flat timing, func, setup / hold at SS, setup / hold at FF
     - >= 0
     - +56.6 / +36.4, +384.1 / +10.3 ps
     - +56.6 / +38.6, +381.5 / +10.3 ps
   * - Flat timing, shift, setup / hold at SS, setup / hold at FF
     - >= 0
     - +574.9 / +36.4, +693.4 / +10.3 ps
     - +524.2 / +38.6, +666.5 / +10.3 ps
   * - core_clk skew across the hierarchy, among lane pins, SS
     - <= 100 ps, <= 20 ps
     - 56.0 ps, 3.9 ps
     - 58.7 ps, 5.9 ps
   * - core_clk insertion at any register, SS
     - <= 595 ps
     - 565.4 ps
     - 567.9 ps
   * - Power, block
     - <= 208.0 mW
     - 177.44 mW
     - 177.44 mW
   * - Static IR drop, top
     - <= 2%
     - 1.552%
     - 1.551%
   * - SLVT share, top
     - <= 35%
     - 11.20%
     - 11.10%
   * - Utilization, top at start / routed
     - 54% at start
     - 17.57% / 19.76% (open, R6)
     - 17.57% / 19.77% (open, R6)

The top's setup slack is 15.5 ps below that of 1.3, on the same worst path,
and the flat shift setup and the skews are lower or higher by a few
picoseconds. Each stays within its target.

.. image:: pictures/mlse_top_routed.png
   :width: 700

Release bars
------------

The release commit is 4ce0b4d, which adds the run's figures to
``runs/signoff.csv``. ``make release`` ran on a clone held at it for the
whole run, from 08:30 to 09:15 UTC, and passed at both levels: the lane on
28 checks and the top on 29, ``record`` included.

Hand-off
--------

``make model-check-lane`` passes all four views on the 1.3.1 layouts, the
lane's model at most 2.65 ps optimistic (func at SS, ``adc_data`` hold). ``make handoff`` passes all 12 SDC
checks. The top's shift check at FF, which failed in 1.3 at two lane
``scan_in`` pins, now meets hold by 15.1 ps with the lane's shift view,
equal to sign-off's figure (``runs/handoff.rst``).

Open items
----------

- ``mlse_top.utilization``: 17.57% at the start against 54% (review R6),
  as in every release.
