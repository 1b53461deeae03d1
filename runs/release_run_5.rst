Clean make signoff of release 1.2
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
72d859f with an empty ``build/``, from 23:42 to 00:40 UTC. It rebuilt
release 1.1 from synthesis (``lane_route_11``, ``top_route_8``), applied
the ECO to the routed lane (``lane_eco_2``), merged the top's GDS again,
synthesized the patched RTL, and ran the sign-off command with ``--record``
on ``signoff/mlse_lane_eco.toml`` (``lane_signoff_8``) and
``mlse_top_eco.toml`` (``top_signoff_9``), and the project's checks on the
ECO'd hierarchy (``checks_release_5``). Both levels give SIGNOFF PASS. The
run ended with status 2, for two reasons: the summary of the project checks
counts the top's utilization as failed, as in every release, and ``make
eco-masks`` stopped at a rule whose first input was empty at 72d859f (fixed
in cd91a70, and run again at the release commit).

The rebuilt 1.1 lane and top DEF files are those of ``release_run_4``
(md5 5d198c4a and 96c209e3), and the ECO'd lane's DEF and database equal
those of ``lane_eco_2`` in the project's build folder (md5 08aec53e and
26cb7dea).

Lane
----

::

   SIGNOFF PASS mlse_lane_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed
   PASS  goals        8 of 8 items passed
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 17 (at most 17)
           power_mw: 17.075 (at most 20.9)
   figures: ... power_mw=17.075 setup_slack_ns=0.020247 hold_slack_ns=0.009186 ...

Setup +20.2 ps (func, SS, ``tbl_wr_level[0]`` to
``u_table.pending_row[5]``, as in 1.1, where it was +21.4 ps), hold +9.2 ps
(func, FF), IR drop 0.548% (3.83 mV on VSS), clock skew 61.2 ps, clock slew
42.2 ps, no pin over its slew or capacitance limit. The setup path is not
one that the ECO touched, and the 1.2 ps was not traced further: the
rerouted nets are the only change in the layout, and the paths through them
have 140 ps of setup slack or more at SS in the flow's timing. Coverage
100% of lines and 99.4% of branches of the patched RTL. The mutant draw
catches 29 of 30 and 18 of 20, with 1.1's survivors 27, 92 and 93. The
patched testbench passes its ten runs on the RTL, the synthesized netlist
and the final netlist; ``equiv`` and ``rtl`` prove the ECO'd netlist equal
to the resynthesized patched RTL and to the patched RTL.

Top
---

::

   SIGNOFF PASS mlse_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed
           mlse_lane: .../signoff/mlse_lane_eco/report.json says PASS
   PASS  frozen       4 of 4 items passed
           ports, netlist, clock_tree, logic: 0 changes
   PASS  goals        7 of 7 items passed
           power_mw: 177.42 (at most 208)

Setup +80.7 ps, hold +14.2 ps, IR drop 1.554%, DRC with no marker beyond
the stock rules on 292 of 1,460 windows, LVS, 177.42 mW. Coverage 99.5% and
98.5%, mutants 29 of 30 and 19 of 20 with 1.1's survivors 16 and 100.

Project checks
--------------

Every project check of the ECO'd hierarchy passes but the top's
utilization (``make -k -j 2 checks`` with ``CHECKS_DIR=build/eco/checks``
and the ECO'd lane's folders, then ``xcheck``, the scan shift runs,
``xcheck-eco``, ``hold-monitor`` and ``eco-top-unchanged``):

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
     - PASS: core_clk 508.6 to 561.3 / 321.7 to 358.7 ps over 96,698
       registers, skew 52.8 ps at SS, in a lane 46.0 / 25.6 ps, lane pins
       1.7 ps, adc_fclk 256.2 to 301.5 / 153.9 to 167.8 ps
   * - Flat timing, func, SS / FF
     - PASS: setup +56.6 / +387.8 ps, hold +38.6 / +10.3 ps
   * - Flat timing, shift, SS / FF
     - PASS: setup +547.3 / +684.7 ps, hold +38.6 / +10.3 ps
   * - Utilization, top
     - OPEN: 17.51% at the start, 19.61% routed, against 54%; the
       integrated block 53.63% of the die
   * - Utilization, lane
     - PASS, 58.66% at the start
   * - Four-state run, patched RTL
     - BENCH PASS, exit 0
   * - Four-state run, ECO'd netlist in every lane (``xcheck-eco``)
     - BENCH PASS, 8 of 8 lanes checked, the hold flag and both valids
       known in each of 415 cycles after the reset
   * - Output hold monitor and mutants (``hold-monitor``)
     - PASS, 3 of 3 mutants killed
   * - The top's DEF against 1.1's (``eco-top-unchanged``)
     - equal, md5 96c209e3
   * - Scan shift, ECO'd lane netlist
     - SCAN PASS on 8 lane chains (12,908 flip-flops), the top's 4 own
       chains (1,975) and all 68 chains through the lanes (105,239)

Release bars
------------

``make release`` (``signoff run --release`` on both ECO configurations) ran
on a clean clone held at the release commit 8fe4148 for the whole run,
which adds this run's figures to ``runs/signoff.csv``, from 00:43 to
01:44 UTC, with the run's build folder, and ended with status 0. The clone's
work tree was unchanged at the end::

   SIGNOFF PASS mlse_lane_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` passes at both levels, 17 of 17 figures within 2% of
``runs/signoff.csv``, and ``frozen`` as in the run.

What failed or went unchecked
-----------------------------

- The top's utilization, as in every run (review R6).
- ``make eco-masks`` stopped in the run. It ran again after the fix in the
  project's folder at cd91a70, on the same ECO'd layout (the lane DEF's md5
  08aec53e), and found V1 to M4 changed (``runs/eco_lane.rst``, masks).
- Started in the release clone, ``make eco-masks`` found the clone's
  sources newer than the run's build folder, which the clone shared, and
  began to lay the lane out again. It was stopped in global routing, after
  it had rewritten the lane's databases from the floorplan to the tree
  stage (00:43 to 00:46), byte for byte equal to the run's (md5 checked).
  The lane's release bars were reading the ECO'd lane's final files, which
  it did not reach. Later steps in that clone ran no layout rule.
- The lock check is not applicable in the clone. ``signoff lock`` in the
  project's own folder passes at the same commit.
- The DRC deck ran on the sign-off command's draw of windows, 36 of 153 in
  the lane and 292 of 1,460 at the top. Six more lane draws afterwards
  cover every shape that the ECO changed (``runs/drc_draws.rst``).
- The top's frozen check judges ports, netlist, clock tree and logic
  against 1.1's routed netlist; placement, pins, outline and layers rest on
  ``eco-top-unchanged`` (``doc/release_1.2.rst``, frozen figures).
