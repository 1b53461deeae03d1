Metal-only ECO of the lane
==========================

Release 1.2 wires the lane's output hold (``doc/interface.rst``, engine
overrun and output hold) from spare cells on the routed lane of 1.1
(``lane_route_11``). The stages are scripts on that database
(``tools/eco.mk``):

- ``flow/lane/eco_hold.tcl`` connects the cells and clears the wires of
  every net whose pins changed. It taps only nets whose wires lie on M1 to
  M4, and stops if a touched net has wires above.
- ``flow/lane/eco_route.tcl`` routes those nets alone, in a scratch copy in
  which every other net is made special with its wires as special shapes,
  on M2 to M4. The router cannot move what it does not own, so no other
  wire changes.
- ``scripts/eco/splice_def.py`` puts the routed nets into the edited DEF,
  and ``flow/lane/eco_final.tcl`` reads it, checks placement, supplies,
  DRC and antennas, extracts and writes the final files. The views come
  from 1.1's scripts.

The whole ECO, views and both GDS included, takes under a minute.

Connection points
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Net of the 1.1 netlist
   * - any engine overrun, low active
     - ``_41189_``, the AND4 whose inverted output sets ``sts_overrun``
   * - datapath reset, high active
     - ``_13459_``, the root of the reset's buffer tree (the D of
       ``sts_reset``), the nearest copy that stays on M1 to M4
   * - frm_valid, tap_valid before the hold
     - ``_41193_`` and ``_41192_``, the D nets of the two valid registers

``output_hold_next = AOI22(overrun_n, output_hold_n, reset, reset)`` feeds the
spare flop, and each valid register takes ``INV(NAND2(valid, output_hold_n))``.

lane_eco_1: slew at the NAND inputs
-----------------------------------

The first ECO took the flop and the AOI22 of group ``spare_1_2``, 17.4 um
from the overrun flag, and a NAND2 and an inverter of ``spare_2_8`` and
``spare_1_7``, 8.0 and 2.8 um from the frm_valid and tap_valid registers.
The router laid 200 um of wire (M2 13, M3 150, M4 36 um) and 229 vias in
4 s, with no violation. Its sign-off run (``lane_signoff_7``, the ECO
configuration) failed on one check, and on the record, which had no row for
the new configuration yet::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 4 pins over; worst spare_2_8_2/B 0.4742 ns (at most 0.32), spare_1_7_2/B 0.4693 ns (at most 0.32)
   PASS  frozen       11 of 11 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13 ...

The flag's QN is an x1 output, and ``output_hold_n`` ran about 190 um on
M3 from the south of the lane to the two NANDs at the north edge. Every
other check passed: timing, power (17.075 mW), IR (0.548%), DRC, LVS, the
gate-level runs, and the mutant draw with the same survivors as 1.1.

lane_eco_2: two repeaters
-------------------------

The flag now reaches the NANDs through two spare BUFx2, from the groups
nearest the thirds of the line from the flop to the valid registers
(``spare_1_4`` and ``spare_0_6``, 14.2 and 19.9 um away). That adds two nets
and two more groups' tie nets, 17 touched nets in all. The route is 224 um
(M2 20, M3 153, M4 50 um) and 287 vias, with no violation, and the worst
slew of the change is 170 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_eco_1``
     - ``lane_eco_2``
   * - Worst slew at SS (ns)
     - 0.4742 at ``spare_2_8_2/B``
     - 0.244, away from the change (``u_table.pending_row[38]/SE``)
   * - Slew or capacitance over the limit
     - 4 pins at SS, 2 at TT
     - none
   * - Spare groups, cells used
     - 3, 6
     - 5, 8
   * - Rerouted nets (``nets_rerouted``)
     - 13
     - 17
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Held layers V4, M5, V5, M6
     - unchanged
     - unchanged

.. image:: ../doc/pictures/mlse_lane_eco.png
   :width: 400

The touched nets are ``output_hold_next``, ``output_hold_n``,
``output_hold_n_1``, ``output_hold_n_2``, ``frm_valid_held_n``,
``frm_valid_held``, ``tap_valid_held_n``, ``tap_valid_held``, ``_41189_``,
``_13459_``, ``_41193_``, ``_41192_`` and the tie nets of ``spare_1_2``,
``spare_1_4``, ``spare_0_6``, ``spare_2_8`` and ``spare_1_7``.

top_signoff_8: the top's frozen start
--------------------------------------

The first run of ``signoff/mlse_top_eco.toml`` (at 221ce4e, beside the
ECO'd lane of ``lane_eco_2``) passed 27 checks, DRC and LVS of the merged
GDS among them, and failed four::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   FAIL  levels       0 of 1 items passed
           fail mlse_lane: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR goals        4 of 9 items passed
   ERROR record       0 of 1 items passed

The configuration then gave 1.1's DEF as both the final layout and the
frozen start. A copy in the ECO's folder, and a DEF written again by the
router from 1.1's database against the ECO'd lane's abstract
(``flow/top/eco_views.tcl``), are equal to it byte for byte, and the
command refused both as the final layout itself. The frozen table now
starts from 1.1's routed netlist, and ``make eco-top-unchanged`` holds the
DEF to 1.1's (``doc/release_1.2.rst``, frozen figures). ``levels`` failed
because the lane's run that judged the new GDS had its own output folder;
in ``make signoff`` it writes ``build/signoff/mlse_lane_eco``, and the top
found it there (``top_signoff_9``). Without the lane's report the top's
power omitted the lanes (40.8 mW). The record had no row for the new
configuration until ``release_run_5``.

Masks
-----

An XOR of 1.1's and 1.2's lane GDS (``make eco-masks``) finds differences
on V1, M2, V2, M3, V3 and M4 only. M1 gains nine shapes, the V1 landings,
which lie inside the cells' pin shapes, so its mask is unchanged. V4 and
everything above, the supply grid and the top's reserved M6 tracks, are
as in 1.1.
