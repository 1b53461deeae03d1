Release 1.2 of the MLSE equalizer
=================================

Release 1.2 stops a lane from presenting words and taps after an engine
overrun, until the lane's datapath is reset. It is a metal-only ECO of the
routed lane of release 1.1, built from the lane's spare cells, and it keeps
every 1.1 target. It is built from one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 72d859f with an
empty ``build/`` (``release_run_5``): 1.1 rebuilt as ``lane_route_11`` and
``top_route_8``, the ECO as ``lane_eco_2``, the sign-off runs
``lane_signoff_8`` and ``top_signoff_9`` on the ECO configurations and the
project checks ``checks_release_5`` on the ECO'd hierarchy. Both levels
give SIGNOFF PASS. The release commit, 8fe4148, adds the run's records to
72d859f, and ``make release`` passed on a clone held at it. The top's
utilization stays open as in 1.0 and 1.1 (review R6).

The change
----------

Beyond an ADC clock 2.11% fast an engine overruns, and in 1.1 the lane then
went on presenting wrong words and taps until it was reset, whatever
software did with ``overrun`` (``runs/rtl_freeze.rst``). From 1.2 on,
``frm_valid`` and ``tap_valid`` are low from the second cycle after the
overrun until the datapath reset, and a W1C clear of ``overrun`` does not
reopen them. The first word or tap that an overrun can make wrong leaves in
the eighth cycle after it at the earliest, so the hold has six cycles in
hand. ``doc/interface.rst`` (engine overrun and output hold) specifies it
and derives that margin. A lane that never overruns behaves as in 1.1.

In the RTL the change is ``eco/rtl.patch``: a flag in ``mlse_lane`` that any
engine overrun sets and the datapath reset clears, and a new input of
``lane_reassembly`` that gates the D inputs of the two valid registers. The
testbench's change is ``eco/bench.patch``, with one new run,
``overrun_hold`` (``doc/verification.rst``). Both apply to a copy in
``build/eco/src``. The committed RTL, testbench and scripts are 1.1's, and
make rebuilds 1.1's databases from them byte for byte
(``runs/rebuild_1_1.rst``).

Spare cells used
----------------

``flow/lane/eco_hold.tcl`` takes the cells from the spare groups nearest the
overrun flag and the two valid registers, and two buffers from the groups
nearest the thirds of the way between them (``runs/eco_lane.rst``):

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - Group
     - Place (um)
     - Cells
     - Role
   * - ``spare_1_2``
     - 31.4, 41.3
     - ``_6`` SDFHx1, ``_4`` AOI22
     - the hold flag, 17.4 um from ``sts_overrun``'s register, and its next
       state ``AOI22(overrun_n, output_hold_n, reset, reset)``
   * - ``spare_1_4``
     - 27.5, 82.6
     - ``_5`` BUFx2
     - first repeater of ``output_hold_n``
   * - ``spare_0_6``
     - 25.5, 115.6
     - ``_5`` BUFx2
     - second repeater
   * - ``spare_2_8``
     - 52.2, 158.0
     - ``_2`` NAND2, ``_0`` INV
     - the D input of ``frm_valid``, 8.0 um from its register
   * - ``spare_1_7``
     - 41.2, 136.1
     - ``_2`` NAND2, ``_0`` INV
     - the D input of ``tap_valid``, 2.8 um from its register

The flag's SI and SE stay on their group's tie cell, as in every spare flop,
so it lies outside the scan chains and scan does not cover it. The change
taps three nets of 1.1: ``_41189_`` (low in a cycle with any engine
overrun), ``_13459_`` (the datapath reset, high active) and the D nets of
the two valid registers.

.. image:: pictures/mlse_lane_eco.png
   :width: 400

Masks changed
-------------

The router laid 224 um of wire on M2 to M4 (20, 153 and 50 um) and 287 vias
for the 17 touched nets, every other net held as it was. An XOR of the two
lane GDS files finds differences on V1, M2, V2, M3, V3 and M4 only. M1
gains nine shapes, all inside cell pins, so its mask is unchanged. V4 and
everything above, the supply grid and the M6 tracks that the top reserves,
are as in 1.1.

The top's database is 1.1's: its DEF of 1.2 equals 1.1's byte for byte
(``make eco-top-unchanged``), and only its GDS is merged again with the new
lane. Its views from the lane are the new GDS, the LEF, which is 1.1's with
its pins in another order, and the six timing views, which differ from
1.1's by 3.2 ps at most (the ``tap_valid`` clock-to-output arc at SS).

Frozen figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Lane (``lane_signoff_8``)
     - Top (``top_signoff_9``)
   * - Cells added, removed, resized
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - Cells moved
     - 0
     - 0
     - not measured (DEF equal)
   * - Nets rerouted
     - lane 17, top 0
     - 17
     - not measured (DEF equal)
   * - Ports, pins, pin order, outline, placement, base layers, clock tree
     - unchanged
     - 0 changes
     - ports and clock tree 0 changes; the rest by the equal DEF
   * - Held layers
     - V4, M5, V5, M6
     - 0 changes
     - every layer, by the equal DEF
   * - Netlist and logic
     - top unchanged
     - (the change)
     - 0 changes

The sign-off command refuses a frozen start that equals the final layout,
and the top's DEF is exactly that. The top's frozen table therefore starts
from 1.1's routed netlist, which judges its ports, netlist, clock tree and
logic, and ``make eco-top-unchanged`` holds the whole DEF to 1.1's.

1.1 against 1.2
---------------

Release 1.1 is ``release_run_4`` (commit 8cbb730, ``lane_signoff_6``,
``top_signoff_7``, ``checks_release_4``), release 1.2 is ``release_run_5``
(``lane_signoff_8``, ``top_signoff_9``, ``checks_release_5``). Timing at SS
0.63 V 100 C with 5% OCV, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target
     - Requirement
     - 1.1
     - 1.2
   * - Sign-off verdict, lane
     - SIGNOFF PASS
     - PASS, 26 checks
     - PASS, 27 checks, frozen and goals included (ECO configuration)
   * - Sign-off verdict, top
     - SIGNOFF PASS
     - PASS, 28 checks
     - PASS, 29 checks (ECO configuration)
   * - Output hold after an overrun
     - new in 1.2
     - none: wrong words and taps until a reset
     - from t+2 until the datapath reset, exact to the cycle (``hold-monitor``)
   * - Cells added, removed, resized, moved
     - 0
     - 
     - 0, 0, 0, 0 in the lane; 0, 0, 0 at the top
   * - Rerouted nets, lane / top
     - 17 / 0
     - 
     - 17 / DEF equal to 1.1's
   * - Power, lane
     - <= 20.9 mW
     - 17.07 mW
     - 17.08 mW
   * - Power, block
     - <= 208.0 mW
     - 177.4 mW
     - 177.4 mW
   * - core_clk setup / hold, lane
     - slack >= 0
     - +21.4 / +9.2 ps
     - +20.2 / +9.2 ps
   * - core_clk setup / hold, top
     - slack >= 0
     - +80.7 / +14.2 ps
     - +80.7 / +14.2 ps
   * - Flat timing, func, setup / hold at SS, setup / hold at FF
     - >= 0
     - +56.6 / +38.6, +388.9 / +10.3 ps
     - +56.6 / +38.6, +387.8 / +10.3 ps
   * - Flat timing, shift, setup / hold at SS, setup / hold at FF
     - >= 0
     - +547.6 / +38.6, +684.8 / +10.3 ps
     - +547.3 / +38.6, +684.7 / +10.3 ps
   * - Capture, every lane from the top's ports, SS / FF
     - spread <= 120 ps, setup and hold > 0
     - spread 53.3 / 15.0 ps, setup +662.8 / +619.6, hold +314.6 / +437.7 ps
     - the same
   * - adc_fclk insertion from the port, SS
     - <= 350 ps
     - 256.2 to 301.5 ps
     - 256.2 to 301.5 ps
   * - core_clk skew in a lane (sign-off)
     - <= 80 ps
     - 61.2 ps
     - 61.2 ps
   * - core_clk skew across the hierarchy, among lane pins, SS
     - <= 100 ps, <= 20 ps
     - 52.8 ps, 1.7 ps
     - 52.8 ps, 1.7 ps
   * - core_clk insertion at any register, SS
     - <= 595 ps
     - 561.3 ps
     - 561.3 ps
   * - Static IR drop, lane + top
     - <= 3% (1% + 2%)
     - 0.548% + 1.554%
     - 0.548% + 1.554%
   * - SLVT share, lane / top
     - <= 35%
     - 1.79% / 6.78%
     - 1.79% / 6.78%
   * - Utilization, lane at start / routed
     - 58% at start
     - 58.66% / 63.3%
     - 58.66% / 63.3%
   * - Utilization, top at start / routed
     - 54% at start
     - 17.51% / 19.61% (open, R6)
     - 17.51% / 19.61% (open, R6); the integrated block 53.63% of the die
   * - Outline, lane / top
     - <= 14,433 / 141,031 um2
     - 14,432.3 / 141,030.8 um2
     - unchanged
   * - Throughput, latency
     - >= 9,650 per 1,000 cycles, <= 104 cycles
     - 9,705, 91 (locked testbench)
     - 9,705, 91 (patched testbench)
   * - Coverage, lane / top (lines, branches)
     - >= 90%
     - 100 / 99.3%, 99.5 / 98.5%
     - 100 / 99.4%, 99.5 / 98.5% (patched RTL)
   * - Mutants, lane / top (all, control)
     - 26 of 30, 14 of 20
     - 29 / 18, 29 / 19
     - 29 / 18, 29 / 19, the same survivors; 9 of 9 hold mutants
   * - Scan shift, every chain
     - SCAN PASS
     - 8 + 4 + 68 chains, 105,239 flip-flops
     - the same chains on the ECO'd netlist
   * - Four-state run after reset
     - BENCH PASS
     - PASS
     - PASS on the patched RTL, and on the ECO'd netlist in every lane

Release bars and hand-off
-------------------------

``make release`` ran on a clean clone held at the release commit 8fe4148
for the whole run and passed at both levels: the lane on 28 checks and the
top on 30, ``record`` and ``frozen`` included (``runs/release_run_5.rst``).

``make model-check-lane`` and ``make handoff`` ran on the layouts of the
release run (``runs/lane_model_check.rst``, ``runs/handoff.rst``). The
lane's new Liberty views agree with flat timing at every lane pin in both
modes at SS and FF (4 of 4), all twelve hand-off SDC checks pass within
1 ps of sign-off, and the manifest, which names release 1.2, finds both GDS
files equal to those that sign-off read. ``make handoff`` writes 1.2 to
``build/eco/handoff``, and ``make handoff-1.1`` writes 1.1 to
``build/handoff``.

The sign-off draw held only 7.4% of the ECO's changed shapes, so the lane's
deck ran again with seeds 1 to 6. All pass, and with the sign-off draw they
cover 129 of the lane's 153 windows and every changed shape whole
(``runs/drc_draws.rst``). The top's deck ran on the sign-off draw alone,
292 of 1,460 windows, since only the lanes in it changed.

Open items
----------

- ``mlse_top.utilization``: 17.51% at the start against 54% (review R6),
  as in 1.0 and 1.1.
