Hand-off views
==============

``make handoff`` collects what chip integration takes into ``build/handoff``:
the GDS, LEF, netlists and SPEF of both levels, the lane's Liberty views, the
SDC of both modes of both levels, the per-lane capture report and a manifest
(``MANIFEST.tsv``). It ran on the routed lane of ``lane_rebuild`` and the
routed top of ``top_route_3``, against the sign-off runs ``lane_signoff_2``
and ``top_signoff_3``. ``HANDOFF_SIGNOFF`` named a copy of those two runs'
output folders, and ``TOP_ABSTRACT`` a folder outside ``build/top``. Every
timer session ran on 4 threads. The whole target ends in a failure today, on
the shift-mode checks and the missing capture report, as listed below.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Source
   * - ``gds/mlse_lane.gds``, ``gds/mlse_top.gds``
     - copied from the final folders; the top has the lane's GDS merged and
       the SRAMs as the kit's black boxes
   * - ``lef/mlse_lane.lef``
     - copied from the lane's abstract (pins, obstructions, free M6 bands)
   * - ``lef/mlse_top.lef``
     - written by the router from the top's final database
       (``flow/top/abstract_lef.tcl``): 1,307 pins, VDD and VSS among them on the M9
       straps, every
       routing layer from M1 to M9 blocked over the die, the implant layers
       left out
   * - ``lib/mlse_lane_{slow,typical,fast}.lib`` and the ``shift`` views
     - copied from the lane's abstract, one corner a session, from the
       routed lane and its SPEF
   * - ``netlist/*.v``, ``netlist/*.pg.v``
     - copied from the final folders, without and with the physical-only
       cells
   * - ``spef/mlse_{lane,top}.{slow,typical,fast}.spef``
     - the parasitics that sign-off extracted from the final layouts
   * - ``sdc/mlse_{lane,top}.{func,shift}.{slow,typical,fast}.sdc``
     - written by the timer from the final netlist and the SPEF of one
       corner, with propagated clocks (``scripts/handoff/write_sdc.tcl``)
   * - ``capture/capture_lanes.{slow,fast}.{rpt,tsv}``
     - copied from ``build/checks/top``; missing in this run
   * - ``check/sdc.*.rpt``
     - the SDC check of each level, mode and corner

The manifest gives each file's sha256, the layout run and its commit from
``runs/runs.csv``, what made the file, and what it is for. Where sign-off
read the same source file, the manifest compares the hash with the
sign-off report's ``inputs``. All six such files matched (both GDS and the
four constraint files). The lane's LEF and Liberty views are inputs of
``top_signoff_3``, not of the lane's run, so the manifest does not compare
them. A one-off script found them equal to what ``top_signoff_3`` read. The row ``check/liberty_compare`` stands for the record of
the lane's Liberty against its routed layout, which another target is to
write (``HANDOFF_LIB_COMPARE``). It reads ``not run`` here.

The written SDC carries no comment. The reason for each exception stands in
the source file under ``constraints/``, at the commit in the manifest.

Standing-alone SDC
------------------

The committed constraints source the sign-off command's helper, which counts
each port budget from the register whose clock arrival is nearest the mean.
The writer reads them once, lets the helper pick that register on the routed
clock tree, and writes the result with ``write_sdc``. The helper's call
becomes a plain ``-reference_pin``, and a library name in ``get_lib_cells``
becomes ``*`` so that the file reads with any corner's views. A
``set_units -time ps -capacitance fF`` line makes a timer with other units
warn.

The first attempt wrote one SDC per mode from a session with all three
corners loaded, on the flow's own SPEF. The lane's func check at SS then
missed sign-off by more than the 1 ps allowed:

.. code-block:: text

   slack      hand-off ps   sign-off ps  difference
   setup           10.533         9.410       1.123
   RESULT handoff_sdc.mlse_lane.func.SS FAIL setup 10.533 ps against 9.410 ps at sign-off

The worst path is the table write port ``tbl_wr_level[2]`` into
``u_table.pending_row[5]``, a port budget. Sign-off picks the reference
register in a session of each corner, and at SS it picked
``g_engine[0].u_engine.g_slot[7].stored[23]`` (clock at 268.8 ps). The
three-corner session picked a register near the mean at all corners, 1.1 ps
earlier at SS. A one-corner session on the flow's SPEF picked
``u_table.g_bank[0]...`` and missed by 2.265 ps, because sign-off extracts with
via resistances that the flow leaves out. The SDC is therefore written for
each mode and corner, in a one-corner session, on the SPEF that sign-off
extracted, and that SPEF is handed off with it.

.. list-table::
   :header-rows: 1

   * - Lane, func, SS, setup
     - Hand-off (ps)
     - Sign-off (ps)
   * - One SDC per mode, three corners, flow SPEF
     - 10.533
     - 9.410
   * - One SDC per mode and corner, flow SPEF
     - 11.675
     - 9.410
   * - One SDC per mode and corner, sign-off SPEF
     - 9.410
     - 9.410

SDC check
---------

``make handoff-check`` reads each hand-off SDC alone in a fresh OpenSTA
session with one corner, on sign-off's ``layout/final.v`` and
``parasitics/CORNER.spef``. It fails on any warning while the SDC is read
(an unmatched ``get_*`` among them), on a reference to a file or variable
outside the hand-off, on an open endpoint, and on a worst setup or hold more
than 1 ps from the sign-off report's figure. ``check_setup`` also lists two
kinds of endpoint that are not open, and the check reports them apart: the
port ``cfg_clk_out``, on which the forwarded clock is defined, and the 16
lane reset pins of the top, which the lane's view gives no check and which
``set_max_delay`` bounds.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Verdict
   * - Lane, func
     - 9.410 / 111.744 / 134.973
     - 34.873 / 20.318 / 9.688
     - PASS, equal to ``lane_signoff_2``
   * - Top, func
     - 22.791 / 301.592 / 371.753
     - 35.957 / 22.216 / 15.076
     - PASS, equal to ``top_signoff_3``
   * - Lane, shift
     - 748.216 / 791.914 / 815.278 (sign-off 746.146 / 789.918 / 813.960)
     - 34.873 / 20.318 / 9.688
     - FAIL: 11,184 unconstrained endpoints, setup 1.3 to 2.1 ps off
   * - Top, shift
     - 679.245 / 748.729 / 788.032
     - 35.957 / 22.217 / 15.076
     - FAIL: 840 unconstrained endpoints, slack equal to ``top_signoff_3``

In shift the clock gates are held open by ``scan_mode``, and OpenSTA 3.1.0
with the kit's Liberty gives the registers behind them no clock, without a
warning (``tools/README.rst`` notes the same for the constraint checks).
The lane's ``frm_data`` outputs and the top's AXI outputs are then open, and
the lane's worst shift setup comes from the capture row alone:

.. code-block:: text

   Warning: There are 11184 unconstrained endpoints.
     frm_data[0]
   u_capture.fall_word[0]$_DFF_N_/SI (SDFLx1_ASAP7_75t_R) 5168.56 4420.35  748.22 (MET)

The same session in OpenROAD's timer gave the same 11,184 endpoints. Sign-off
times these registers, so its shift figures cover them and ours do not. The
shift SDC is written in the same timer, so its reference register was also
picked among the registers that the timer clocks: for the lane at SS it is
``g_engine[12].u_engine.finish_tap_slot[2]``, where sign-off took
``g_engine[0].u_engine.survivor[3][47]``. The shift SDCs are handed off,
but their check stays failed until both steps run in a timer that clocks
the gated registers.

Failing cases
-------------

``make handoff-selftest`` runs the SDC check on the top's func SDC at SS and
on copies with one fault each, and the manifest on a small folder:

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
   * - The hand-off SDC as written
     - PASS
   * - One pin renamed (``u_lane_0/adc_reset_n``)
     - FAIL, 1 warning while reading
   * - ``source /opt/signoff/sdc.tcl`` added
     - FAIL, 1 reference outside the hand-off
   * - No output delay on ``frm_data_0``
     - FAIL, 64 unconstrained endpoints
   * - core_clk setup uncertainty 32 ps
     - FAIL, setup 20.791 against 22.791 ps
   * - Hold uncertainty 12 ps
     - FAIL, hold 33.957 against 35.957 ps
   * - Sign-off report without the figure, missing SPEF, no timer
     - ERROR each
   * - Manifest: sign-off read a file with another hash, a copy missing, a
       check report that says FAIL
     - exit 1 each, the good folder exit 0

Not done
--------

- The capture report of the eight lanes (``build/checks/top``) did not
  exist, so ``handoff-capture`` and the manifest fail on it.
- The Liberty comparison was not run.
- The shift-mode checks fail for the reason above.
- Neither LEF was read back by a router or checked against the netlists'
  ports, and the GDS files were checked only by their hashes against
  sign-off's inputs.
- The SDC check reads sign-off's netlists. The hand-off netlists hold the
  same instance names (45,394 in the lane, 13,315 in the top, compared by
  script), but the SDC was not read on them.
- In the top's func SDC the ``set_max_delay 470 -to`` the lane reset pins
  never binds. The 941 ps bound ``-from`` the reset ports takes precedence,
  and the timer reports the lane reset paths against 941 ps (28.7 ps of
  delay to ``u_lane_0/adc_rst_n``, so both bounds are met).

On the release layouts
----------------------

``make handoff`` ran again in the checkout of the release run, on
``lane_route_9`` and ``top_route_5`` and on the sign-off folders of
``lane_signoff_3`` and ``top_signoff_4``. The functional SDC of both levels
gives sign-off's worst setup and hold at every corner within 1 ps. The shift
SDC fails as before, on the endpoints that OpenSTA leaves without a clock
behind the clock gates held open in shift (``handoff.shift_sdc`` in
``signoff/pending``)::

   RESULT handoff_sdc.mlse_lane.func.SS PASS setup 15.320 ps, hold 35.738 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.func.FF PASS setup 148.882 ps, hold 8.172 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.SS PASS setup 58.157 ps, hold 39.653 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.FF PASS setup 389.374 ps, hold 10.356 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.shift.SS FAIL 11184 unconstrained endpoints such as frm_data[0]; setup 783.306 ps against 780.773 ps at sign-off
   RESULT handoff_sdc.mlse_top.shift.SS FAIL 840 unconstrained endpoints such as axi_arready

The manifest of that run (49 rows, with the per-lane capture reports)
still named the earlier runs, because the run names are make variables whose
defaults had not followed the layouts. The defaults now name the release
runs.

One more observation, not yet carried into the scripts: the same shift check
run in the router's own timer (on the lane at SS) reported no unconstrained
endpoint, but its setup differed from sign-off's by 30.8 ps, because its
budget reference register then differs. A hand-off check in that timer would
need its rule in ``tools/``.

On the layouts of the second release run
----------------------------------------

``make handoff`` ran in the checkout of ``release_run_2`` (commit 15ca814),
on ``lane_route_9`` and ``top_route_6`` and on the sign-off folders of
``lane_signoff_4`` and ``top_signoff_5``, from 03:58 to 04:40 UTC beside the
release bars and the DRC draws. The manifest holds 50 rows. The functional
SDC of both levels gives sign-off's worst setup and hold at SS, TT and FF
within 1 ps. The shift SDC fails as before, on the endpoints that OpenSTA
leaves without a clock behind the clock gates held open in shift, and with
those registers untimed its worst slack differs from sign-off's too::

   RESULT handoff_sdc.mlse_lane.func.SS PASS setup 15.320 ps, hold 35.738 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.func.FF PASS setup 148.882 ps, hold 8.172 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.SS PASS setup 27.889 ps, hold 29.277 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.FF PASS setup 379.514 ps, hold 11.949 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.shift.FF FAIL 11184 unconstrained endpoints such as frm_data[0]; setup 826.997 ps against 820.938 ps at sign-off; hold 9.757 ps against 8.172 ps at sign-off
   RESULT handoff_sdc.mlse_top.shift.SS FAIL 840 unconstrained endpoints such as axi_arready; hold 41.914 ps against 29.277 ps at sign-off

The TT results of func pass as well (lane +134.694 / +19.614 ps, top
+275.814 / +22.737 ps). ``make handoff`` therefore ends with exit status 2,
and ``handoff.shift_sdc`` stays in ``signoff/pending``.

Clock gates and the lanes' views in shift
-----------------------------------------

The shift-mode failures above had two causes, and both are fixed in the
scripts; the layouts and the sign-off runs are those of ``release_run_2``.

- The kit's clock gates (``ICGx*``) carry two falling CLK to GCLK arcs under
  a ``when`` condition on ENA and SE, and one plain arc with the rising and
  falling tables. OpenSTA 3.1.0 turns the plain arc off once case analysis
  makes a condition true, and ``scan_mode`` holds every gate's SE at 1 in
  shift, so no rising edge passed. On a one-gate netlist with SE held at 1,
  the register behind the gate was unconstrained; with the copy below it was
  clocked through the gate (15.35 ps at SS). ``scripts/checks/icg_arcs.py``
  writes run-time copies of the kit's sequential files under
  ``build/liberty`` in which these arcs have no condition; every table stays.
  The SDC writer, the SDC check, the project's checks and the model check
  read the copies.
- The top's check read the lane's func view in both modes. With the copies
  above, the top's shift check at SS still found 528 open endpoints on that
  view: the 64 ``adc_data`` pins of each lane, whose arcs are against the
  stopped ``adc_fclk``, one ``scan_in`` pin of each lane, and the eight
  ``scan_out`` ports that those chains reach. It now reads the view of its
  own mode. That view had no arc at ``core_rst_n`` and
  ``adc_rst_n``, so the top's ``set_max_delay -to`` those pins drew 16
  warnings (``not a valid endpoint``). In shift ``scan_mode`` holds the
  lane's reset synchronizers' clears inactive, and a reset path ends at the
  bypass gate, where no Liberty check can stand. The shift view now takes the
  reset pins' arcs of the func ideal view of the same corner
  (``flow/lane/timing_model.tcl``): the delay to the synchronizer's clear
  pin plus its recovery time, which is longer than the path to the bypass
  gate. The top's sign-off configuration (``signoff/mlse_top.toml``) gives
  the lane one timing view a corner, the func one, so sign-off's top shift
  figures use these same arcs.

A first attempt put the func reset bound into the lane's shift SDC instead.
The view still had no reset arc, since the paths end at the bypass gates,
and the lane's tree stage, which repairs in both modes, then kept two cells
at a faster threshold (3,984 resizes against 3,986), so the lane's layout
changed from the tree on. That change was taken back. Laid out again from
the committed sources, the lane's DEF, netlist, SPEF, LEF and func views are
byte-identical to ``lane_route_9``; its GDS differs in 1,062 bytes of
time stamps, which the manifest caught, so the hand-off copies the GDS of
the release run.

``make handoff`` then ran on the layouts and sign-off folders of
``release_run_2`` (``lane_route_9``, ``top_route_6``, ``lane_signoff_4``,
``top_signoff_5``), with the lane views written again at commit 69d3cd2:
first in the working checkout with the scripts later committed as 29d7c8b
(07:07 to 07:30 UTC), and at commit 08f0bc5 in the release run's checkout
(below). Both gave these results. Every SDC check passes, with no open
endpoint and no warning while reading:

.. code-block:: text

   RESULT handoff_sdc.mlse_lane.func.SS PASS setup 15.320 ps, hold 35.738 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.func.TT PASS setup 134.694 ps, hold 19.614 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.func.FF PASS setup 148.882 ps, hold 8.172 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.shift.SS PASS setup 780.773 ps, hold 35.739 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.shift.TT PASS setup 811.638 ps, hold 19.614 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_lane.shift.FF PASS setup 820.938 ps, hold 8.172 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.SS PASS setup 27.889 ps, hold 29.277 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.TT PASS setup 275.814 ps, hold 22.737 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.func.FF PASS setup 379.514 ps, hold 11.949 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.shift.SS PASS setup 438.576 ps, hold 29.277 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.shift.TT PASS setup 558.057 ps, hold 22.737 ps, within 1 ps of sign-off
   RESULT handoff_sdc.mlse_top.shift.FF PASS setup 626.648 ps, hold 13.527 ps, within 1 ps of sign-off

The top's worst shift setup is the path from ``core_rst_n`` into
``u_lane_0``'s reset arc, the path that sign-off reports. The func results
equal those of the run before the change, as the copies leave func timing
as it was.

``make handoff-selftest`` on this folder, 17 cases, each as expected, and
18 at commit 08f0bc5 in the release checkout, where a model comparison
summary that counts a failed report fails the manifest as well. Two of the
17 are new: the top's shift SDC at SS read with the kit's own sequential files
fails (``312 unconstrained endpoints such as axi_arready; hold 42.279 ps
against 29.277 ps at sign-off``, since the worst hold path ends behind a
clock gate), and ``icg_arcs.py`` stops on a Liberty file without clock gates.

Final run in the release checkout
---------------------------------

``make handoff`` at commit 08f0bc5, in the checkout of ``release_run_2``
(``build/`` of that run), with ``HANDOFF_LANE_VIEWS`` naming the lane views
written at commit 69d3cd2 and ``HANDOFF_TOP_LEF`` the top's LEF of that run
by its full path, so that no layout rule could run; 4 threads, 19 min 44 s,
exit status 0. It wrote the SDC of all 12 levels, modes and corners again
and passed all 12 checks with the figures above. The manifest (49 rows)
found the GDS of both levels and the four constraint files equal to what
``lane_signoff_4`` and ``top_signoff_5`` read, and carries the model
check's summary as ``check/liberty_compare.txt`` (4 passed, 0 failed,
``runs/lane_model_check.rst``)::

   manifest: build/handoff/MANIFEST.tsv, 49 rows
   gds/mlse_lane.gds  lane_route_9  build/lane/final/mlse_lane.gds read by lane_signoff_4: same
   gds/mlse_top.gds   top_route_6   build/top/final/mlse_top.gds read by top_signoff_5: same
   check/liberty_compare.txt  lane Liberty against the routed lane, 4 passed and 0 failed
   checks: 12 passed, 0 failed

A first ``make handoff`` in the working checkout, whose lane GDS was laid out
again at commit 69d3cd2, failed in the manifest (``build/lane/final/mlse_lane.gds
differs from the file that lane_signoff_4 read``): the two GDS files differ
in 1,062 bytes of time stamps.

Hand-off of the 1.1 layouts
---------------------------

``make model-check-lane`` and then ``make handoff`` (with the run names
``lane_route_10``, ``top_route_7``, ``lane_signoff_5`` and
``top_signoff_6``) ran in the checkout of ``release_run_3`` (commit
162642e), on its ``build/``. The model check passed all four views, 3,408
pin checks each (46 min 27 s). ``make handoff`` took 15 min 31 s and ended
with an error: 11 of the 12 SDC checks pass within 1 ps of sign-off, and
the top's shift check at FF does not::

   RESULT handoff_sdc.mlse_top.shift.FF FAIL hold 2.394 ps against 13.442 ps at sign-off
   checks: 11 passed, 1 failed
   gds/mlse_lane.gds  lane_route_10  build/lane/final/mlse_lane.gds read by lane_signoff_5: same
   gds/mlse_top.gds   top_route_7    build/top/final/mlse_top.gds read by top_signoff_6: same
   check/liberty_compare.txt  lane Liberty against the routed lane, 4 passed and 0 failed

The hand-off check times the top in shift with the lane's shift view, and
its worst hold runs from ``scan_in[38]`` through one input buffer to
``u_lane_4/scan_in[6]``, met by 2.4 ps. The top's sign-off run gives the
lane its func view in every mode, so it does not time that pin in shift
(the integration notes list this), and its worst shift hold is 13.4 ps
elsewhere. The hold is met in both, and flat timing of the same layouts
gives +10.2 ps as the worst shift hold at FF (``checks_release_3``). The
model check shows the shift view 5 ps pessimistic at the scan pins (worst
flat 9.63 ps, model 4.55 ps). The check fails by its own rule, equality
with sign-off, so the item stays open in ``signoff/pending``. In release 1.0
the same pin had more hold margin than sign-off's worst path, so the two
agreed. The manifest was written again after the run table had the 1.1
rows, and its other lines pass.

The top's shift check with both lane views
------------------------------------------

The top's sign-off configuration gives the lane one timing view a corner,
the func view, and sign-off uses it in every mode. In shift that view has
no arc at the lanes' ``adc_data`` pins (their clock is stopped) or at their
``scan_in`` pins, so sign-off leaves 528 endpoints of the top untimed in
shift: 512 ``adc_data`` pins, 8 ``scan_in`` pins and the 8 ``scan_out``
ports that those chains reach. The hand-off gives the integrator the lane's
shift view for shift, which times them all. The check compared the two
views' worst slack, which cannot agree once the worst path ends at such a
pin, as it does at FF in 1.1.

The same hand-off SDC of the top in shift at FF, read with the lane's func
view in place of the shift view, gives sign-off's figures exactly (setup
641.831 ps, hold 13.442 ps, differences 0.000) and leaves those 528
endpoints open. ``scripts/handoff/check_sdc.py`` therefore times the top's
shift SDC twice (``--signoff-lib``, ``--signoff-open``):

- with the lane's shift view: no warning while reading, no reference
  outside the hand-off, no open endpoint, and setup and hold met;
- with the lane's func view, as sign-off read it: no warning, the worst
  setup and hold within 1 ps of sign-off's, and open endpoints only among
  ``u_lane_*/adc_data*``, ``u_lane_*/scan_in*`` and ``scan_out*``.

Every other check keeps its one view and its rule of equality. ``make
handoff-selftest`` has three new cases on the top's shift SDC at FF, and
gave 21 as expected (2 min 39 s):

.. code-block:: text

   sdc_two_views_good        PASS  setup 641.831 ps, hold 2.394 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 641.831 ps, hold 13.442 ps, within 1 ps of sign-off
   sdc_two_views_hold_3ps    FAIL  hold -0.606 ps with the hand-off Liberty is not met; hold 10.442 ps against 13.442 ps at sign-off
   sdc_two_views_unlisted    FAIL  8 unconstrained endpoints with sign-off's Liberty such as scan_out[0]

``make handoff`` then ran at commit 2bf868f in the checkout of
``release_run_3``, on its ``build/`` (``lane_route_10``, ``top_route_7``,
``lane_signoff_5``, ``top_signoff_6``), from 17:55 to 18:01 UTC (6 min 8 s,
the SDC files of the earlier run being current), and ended with exit
status 0. All twelve checks pass; the manifest holds 49 rows and finds both
GDS files equal to those that sign-off read:

.. code-block:: text

   handoff_sdc.mlse_lane.func.SS   PASS  setup 23.179 ps, hold 32.904 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.func.TT   PASS  setup 117.774 ps, hold 19.417 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.func.FF   PASS  setup 140.043 ps, hold 9.112 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.SS  PASS  setup 758.948 ps, hold 32.904 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.TT  PASS  setup 803.204 ps, hold 19.416 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.FF  PASS  setup 828.162 ps, hold 9.112 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.SS    PASS  setup 60.888 ps, hold 27.433 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.TT    PASS  setup 309.634 ps, hold 21.474 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.FF    PASS  setup 379.480 ps, hold 13.442 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.SS   PASS  setup 463.421 ps, hold 27.433 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 463.421 ps, hold 27.433 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.TT   PASS  setup 578.783 ps, hold 21.474 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 578.783 ps, hold 21.474 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.FF   PASS  setup 641.831 ps, hold 2.394 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 641.831 ps, hold 13.442 ps, within 1 ps of sign-off
   checks: 12 passed, 0 failed
   manifest: build/handoff/MANIFEST.tsv, 49 rows

The 2.4 ps at ``u_lane_4/scan_in[6]`` is met. The model check shows the
shift view about 5 ps pessimistic at the scan pins, and flat timing of the
same layouts gives +10.2 ps as the worst shift hold at FF
(``checks_release_3``). The manifest's layout commit is 162642e, the commit
of the layouts; the hand-off scripts are those of 2bf868f. What sign-off
does not time at the top in shift is timed here and by the project's flat
timing check, not by the sign-off command.

Hand-off of release 1.1
-----------------------

``make model-check-lane`` and ``make handoff`` ran in the checkout of
``release_run_4`` on its ``build/`` (``lane_route_11``, ``top_route_8``,
``lane_signoff_6``, ``top_signoff_7``). The model check passed all four
views, 3,408 pin checks each (32 min 38 s). At the scan pins in shift at FF
the lane's view is 5.4 ps pessimistic (worst hold 10.02 ps flat, 4.62 ps
from the model).

The first ``make handoff`` (11 min 15 s) failed one check:

.. code-block:: text

   handoff_sdc.mlse_top.shift.SS   FAIL  hold 39.611 ps against 40.909 ps at sign-off

Both lane views gave 39.611 ps, on a path from ``axi_araddr[13]`` into the
AXI block. The port budgets count from a reference register that the
sign-off helper picks, the one nearest the mean clock arrival. Sign-off
picked ``g_hist[4].u_hist.sweep_bin[1]`` and the hand-off SDC named
``g_hist[7].u_hist.result[23]``, 1.3 ps earlier. Sign-off reads the
layout's database, and the SDC writer read the Verilog netlist in the timer
alone. Read on sign-off's database in the router's timer, the same SDC
names sign-off's register, so ``scripts/handoff/write_sdc.tcl`` now reads
that database (``layout/final.odb`` of the sign-off folder) for every level,
mode and corner.

``make handoff`` at commit 6beda62 then ended with status 0 (9 min 21 s).
All twelve checks pass, and the manifest holds 49 rows and finds both GDS
files equal to those that sign-off read:

.. code-block:: text

   handoff_sdc.mlse_lane.func.SS   PASS  setup 21.415 ps, hold 39.624 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.func.TT   PASS  setup 137.148 ps, hold 20.450 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.func.FF   PASS  setup 151.052 ps, hold 9.186 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.SS  PASS  setup 750.838 ps, hold 39.624 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.TT  PASS  setup 798.456 ps, hold 20.451 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.FF  PASS  setup 821.634 ps, hold 9.186 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.SS    PASS  setup 80.710 ps, hold 48.913 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.TT    PASS  setup 326.591 ps, hold 28.273 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.FF    PASS  setup 384.301 ps, hold 14.214 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.SS   PASS  setup 464.334 ps, hold 40.909 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 464.334 ps, hold 40.909 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.TT   PASS  setup 584.718 ps, hold 22.986 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 584.718 ps, hold 28.273 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.FF   PASS  setup 651.245 ps, hold 0.949 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 651.245 ps, hold 14.363 ps, within 1 ps of sign-off
   checks: 12 passed, 0 failed
   manifest: build/handoff/MANIFEST.tsv, 49 rows
   gds/mlse_lane.gds  lane_route_11  build/lane/final/mlse_lane.gds read by lane_signoff_6: same
   gds/mlse_top.gds   top_route_8    build/top/final/mlse_top.gds read by top_signoff_7: same

The thinnest figure is the top's shift hold at FF with the lane's shift
view, 0.95 ps from ``scan_in[20]`` to ``u_lane_2/scan_in[4]``. It is met,
the shift view is 5.4 ps pessimistic at these pins, and flat timing of the
same layouts gives +10.3 ps as the worst shift hold at FF
(``checks_release_4``). ``make handoff-selftest`` gave 21 as expected
after the change (3 min 13 s); none of its cases writes an SDC.

Hand-off of release 1.2
-----------------------

``make handoff`` now hands off release 1.2 by default (``HANDOFF_RELEASE``),
into ``build/eco/handoff``: the ECO'd lane's GDS, netlists and views, the
top's GDS merged again with it, the top's netlists and LEF of 1.1, and the
SPEF of the ``_eco`` sign-off runs. ``make handoff-1.1`` keeps 1.1's files
and ``build/handoff``, and a trial of it on the layouts of
``release_run_3`` passed its twelve checks. The 1.2 hand-off ran in the
project's folder at commit dddcc8b, with every input named to the build
folder of ``release_run_5`` (the sign-off folders of ``lane_signoff_8`` and
``top_signoff_9``, the ECO'd lane, the top, the capture report and the
model check), in 13 min 13 s, and ended with status 0:

.. code-block:: text

   handoff_sdc.mlse_lane.func.SS   PASS  setup 20.247 ps, hold 39.639 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.func.TT   PASS  setup 137.148 ps, hold 20.450 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.func.FF   PASS  setup 151.052 ps, hold 9.186 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.SS  PASS  setup 751.653 ps, hold 39.639 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.TT  PASS  setup 798.278 ps, hold 20.451 ps, within 1 ps of sign-off
   handoff_sdc.mlse_lane.shift.FF  PASS  setup 821.764 ps, hold 9.186 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.SS    PASS  setup 80.710 ps, hold 48.913 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.TT    PASS  setup 326.591 ps, hold 28.274 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.func.FF    PASS  setup 384.301 ps, hold 14.214 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.SS   PASS  setup 464.024 ps, hold 40.909 ps with the hand-off Liberty, met on every endpoint
   handoff_sdc.mlse_top.shift.TT   PASS  setup 584.495 ps, hold 22.986 ps with the hand-off Liberty, met on every endpoint
   handoff_sdc.mlse_top.shift.FF   PASS  setup 651.055 ps, hold 0.943 ps with the hand-off Liberty, met on every endpoint
   checks: 12 passed, 0 failed
   manifest: release 1.2, build/eco/handoff/MANIFEST.tsv, 49 rows

The manifest names the layouts ``lane_eco_2`` and ``top_route_8`` and the
sign-off runs, finds both GDS files equal to those that sign-off read, and
carries the model check's summary (4 passed). The top's shift hold at FF
with the lane's shift view is 0.94 ps, as in 1.1 (0.95 ps), and flat timing
gives +10.3 ps there (``checks_release_5``).
``make handoff-selftest`` on the same inputs gave 24 of 24 as expected
(3 min 10 s), the new cases of a missing sign-off report and of the
release line included.

Hand-off of release 1.3
-----------------------

``make model-check-lane`` (03:51 to 04:29 UTC) and then ``make handoff``
(04:33 to 04:47 UTC) ran in a clone of 80eb707 on the build folder of
``release_run_6`` (``lane_eco_2``, ``top_route_9``, ``lane_signoff_9``,
``top_signoff_10``). The model check passes all four views, 3,408 pin
checks each, with the model at most 2.66 ps optimistic (func at SS). ``make handoff``
ended with status 2: the manifest holds 52 rows and finds both GDS files
equal to those that sign-off read, and 11 of the 12 SDC checks pass within
1 ps of sign-off. The top's shift check at FF fails:

.. code-block:: text

   RESULT handoff_sdc.mlse_top.shift.FF FAIL hold -3.921 ps with the hand-off Liberty is not met

   Startpoint: scan_in[35] (input port clocked by scan_clk)
   Endpoint: u_lane_4 (rising edge-triggered flip-flop clocked by scan_clk)
                        299.482  299.482   clock network delay (propagated)
      4.036   14.782   15.784  315.684 v input3266/Y (BUFx2_ASAP7_75t_R)
              16.187    2.293  317.977 v u_lane_4/scan_in[3] (mlse_lane)
                       171.538  171.538   clock network delay (propagated)
                       140.359  321.897   library hold time
                                 -3.921   slack (VIOLATED)

Timed with the hand-off SDC and the lane's shift view, two of the 64 lane
``scan_in`` pins miss hold at FF (``u_lane_4/scan_in[3]`` by 3.9 ps and
``u_lane_4/scan_in[5]`` by 0.2 ps), and 18 more have under 10 ps. Each is
driven from its port through one input buffer. The top's flow and its
sign-off run time the lane with its func view in every mode, which asks
less hold at these pins, so neither saw them. In 1.1 the same kind of path
was met by 2.4 ps. The flat check of ``checks_release_6`` gives +10.26 ps
as the worst shift hold at FF, and the model check's flat timing of the
scan pins +8.09 ps, with the project's SDC, whose reference register is
computed in the session. The hand-off SDC fixes the reference at
``u_frm_4.frm_data[20]``.

To tell the view from the layout, the flat session of the model check ran
once more by hand at FF in shift with the hand-off SDC in place of the
project's (the routed lane netlists with their SPEF under the top's flow
SPEF, 5 min 33 s):

.. list-table::
   :header-rows: 1

   * - Hold at FF, shift
     - ``u_lane_4/scan_in[3]``
     - ``u_lane_4/scan_in[5]``
   * - Lane's shift view, hand-off SDC (the failing check)
     - -3.92 ps
     - -0.21 ps
   * - Flat, hand-off SDC
     - +8.18 ps
     - +11.82 ps
   * - Lane's shift view, project SDC (``make model-check-lane``)
     - +2.66 ps
     - +6.28 ps
   * - Flat, project SDC (``make model-check-lane``)
     - +30.52 ps
     - +34.16 ps

With the lanes' own netlists the hold at these pins is met by 8.2 ps or
more, and the shift view is about 12 ps pessimistic there, so the check
fails on the view, not on the layout. The model check did not flag that,
because its tolerance judges only optimism. The hand-off check's rule is
that the hand-off views meet timing, so the item stays open in
``signoff/pending``. Mending it needs either more hold at these pins in the
top's layout, for which the flow would have to time the shift scenes with
the lane's shift view (a first try, giving the shift scenes that view
through ``define_scene -liberty``, still timed the func view's arc, and was
dropped), or a shift view that is less pessimistic at the scan pins.

Hand-off of release 1.3.1
-------------------------

``make model-check-lane`` (08:30 to 09:00 UTC) and ``make handoff`` ran in
clones on the build folder of ``release_run_7`` (``lane_eco_2``,
``top_route_10``, ``lane_signoff_10``, ``top_signoff_11``). The model check
passes all four views, 3,408 pin checks each, with the model at most
2.65 ps optimistic (func at SS, ``u_lane_0/adc_data[15]`` hold). In shift at
FF the scan pins' hold is at most 5.44 ps pessimistic against flat timing,
which the check's tolerance does not judge.

The first ``make handoff``, at commit 4ce0b4d, passed all 12 SDC checks, but
its second timing of the top's shift SDC still took the func view as the
view that sign-off read, and listed the 528 endpoints that this view leaves
open. Sign-off of the top now reads the lane views of both modes, so
``scripts/handoff/handoff.mk`` takes those at 3fd3de5 and allows no open
endpoint. ``make handoff`` at 3fd3de5, with the hand-off folder and its work
folder removed first, ended with status 0 (09:17 to 09:28 UTC). All twelve
checks pass, and the manifest holds 49 rows and finds both GDS files equal
to those that sign-off read:

.. code-block:: text

   handoff_sdc.mlse_top.shift.SS   PASS  setup 442.843 ps, hold 36.848 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 442.843 ps, hold 36.848 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.TT   PASS  setup 569.544 ps, hold 24.605 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 569.544 ps, hold 24.605 ps, within 1 ps of sign-off
   handoff_sdc.mlse_top.shift.FF   PASS  setup 638.721 ps, hold 15.107 ps with the hand-off Liberty, met on every endpoint; with sign-off's, setup 638.721 ps, hold 15.107 ps, within 1 ps of sign-off
   checks: 12 passed, 0 failed
   manifest: release 1.3.1, build/eco/handoff/MANIFEST.tsv, 49 rows

   With the Liberty that sign-off read:
   sign-off library build/top/views/mlse_lane_modes_fast.lib
   hand-off library build/eco/lane/abstract/mlse_lane_shift_fast.lib
   0 endpoints open with sign-off's Liberty and timed with the hand-off's (no pattern)

The other nine checks give the figures of sign-off to within 1 ps, as in
1.3. The timing with the hand-off Liberty, which failed on ``top_route_9``
(hold -3.921 ps at ``u_lane_4/scan_in[3]``, above), runs the same code in
both and passes on ``top_route_10`` at 15.107 ps, which is sign-off's worst
shift hold at FF and lies on the top's own registers. Sign-off's timing of ``top_route_9`` with
the views of both modes fails at the same pin by the same 3.921 ps
(``runs/release_run_7.rst``).

.. list-table::
   :header-rows: 1

   * - Hand-off check, top, shift, FF
     - ``top_route_9`` (1.3)
     - ``top_route_10`` (1.3.1)
   * - Hold with the lane's shift view
     - -3.921 ps, FAIL
     - +15.107 ps, PASS
   * - Endpoints that sign-off's lane view leaves open
     - 528 (func view)
     - 0 (views of both modes)

The same check at commit 5d7711b, run alone (``make
build/eco/handoff/check/sdc.mlse_top.shift.FF.rpt``, 31 s) on the files of
1.3 (the hand-off SDC, the sign-off folder of ``top_signoff_10`` and the
lane's views of ``release_run_6``, with the views of both modes of
``release_run_7``, whose lane is the same), fails on both timings:

.. code-block:: text

   RESULT handoff_sdc.mlse_top.shift.FF FAIL hold -3.921 ps with the hand-off Liberty is not met; hold -3.921 ps against 14.232 ps at sign-off

``make handoff-selftest`` gave 26 of 26 as expected (2 min 15 s). Its
two-view cases now pass the shift SDC as written, fail it with 20 ps more
hold uncertainty, and fail it with the func view in place of sign-off's.
