Lane timing model against flat timing
=====================================

The top is timed through the lane's Liberty views (``mlse_lane_{slow,fast}.lib``
and ``mlse_lane_shift_{slow,fast}.lib``), which ``flow/lane/timing_model.tcl``
writes from the routed lane and its SPEF, one corner and one mode a session.
A view that shows a lane pin better than the flat design is a defect, because
the top's sign-off then passes a path that the chip does not meet. This run
compares the two on the current layouts, the lane of ``lane_rebuild``
(``build/lane/final/mlse_lane.{v,spef}`` and its views, 12:53) and the top of
``top_route_3`` (``build/top/final/mlse_top.{v,spef}``, 15:41).

Method
------

``make model-check-lane`` times the top twice in each mode and corner, in
sta on 4 threads:

- with the view in place of the lane under the eight instances, beside the
  top netlist, the top SPEF, the SRAM view and the kit cells;
- flat, with the lane's routed netlist and SPEF under each instance and the
  ``MODE`` (and in func the ``FIFO CROSSINGS``) section of the lane's own SDC
  set in every copy, as the flat timing check does.

Each session writes the worst setup and hold slack of the paths through every
lane pin but the three clocks, 216 pins a lane and 1,728 in all. In the model
the pin is a cell pin and carries its own slack. Flat, the pin is a
hierarchical pin, so the slack is the worst over the leaf pins and ports on its
far side, which every path through the pin must pass. For an input this is the
worst over the lane registers behind the pin, for an output the worst over the
top endpoints that it reaches. ``scripts/handoff/model_check.py`` then
compares the two per pin, in groups (table, status, framer, tap, reset, scan,
adc), and fails where:

- the model slack is better than the flat slack by more than 5 ps;
- the flat slack is negative and the model slack is not;
- flat timing has a check through the pin and the model has none.

A check that only the model has is listed and does not fail. A missing or cut
slack file, a pin in one view only, or a pin behind a referenced port without
a reference arrival ends as ERROR.

The top's port delays count from one register near the mean clock arrival
(``at_mean_arrival``), and that register comes from a different set in each
view: the top's registers in the model, every register flat. The two picks
lie up to 59.6 ps apart (shift, SS), which would show as model error on every
scan pin. The model session therefore traces each lane pin through buffers
and inverters to a top port, and for pins behind a port timed against the
reference the flat slack is moved by the difference of the two registers'
late arrival (setup) or early arrival (hold).

Tolerance
---------

We allow 5 ps. A view is a table model: its delays and checks are interpolated
between eight slew points, and each input carries one pin capacitance where the
flat design sees the wire and the first cell, so the top's driver and wire
delay into the pin shift by a few picoseconds. Outside the reset pins, no
pin was more than 1.92 ps better in the model at any mode or corner (table
below). The bound must also stay below half of the lane's smallest own slack
(+9.4 ps setup and +9.7 ps hold in ``lane_signoff_2``), so that it cannot
hide a miss inside the lane.

Results
-------

The largest difference, model minus flat slack, over the eight lanes for each
group (ps, positive where the model is better). Pins that only one view
times are not in these figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - table (``tbl_wr_*``, ``tbl_swap``, ``ctl_clear_overrun``)
     - setup / hold
     - +0.34 / -2.88
     - +0.26 / -1.96
     - +0.70 / -9.79
     - +0.42 / -4.88
   * - status (``tbl_ready``, ``sts_*``)
     - setup / hold
     - -2.80 / +1.04
     - -0.95 / +0.54
     - -10.14 / +1.39
     - -4.21 / +0.94
   * - framer (``frm_*``)
     - setup / hold
     - -2.85 / +0.30
     - -2.24 / +0.65
     - -10.16 / +0.50
     - -5.26 / +0.75
   * - tap (``tap_*``)
     - setup / hold
     - -2.67 / +0.06
     - -2.18 / +0.30
     - -10.01 / +0.56
     - -5.19 / +0.50
   * - reset (``core_rst_n``, ``adc_rst_n``)
     - setup
     - **+220.95**
     - **+150.70**
     - **+123.13**
     - **+78.00**
   * - scan (``scan_in``, ``scan_out``)
     - setup / hold
     - +0.31 / +1.92
     - +0.13 / +1.38
     - -14.59 / +0.78
     - -11.10 / +0.23
   * - adc (``adc_data``)
     - setup / hold
     - +0.19 / +1.89
     - -6.04 / +1.43
     - -18.59 / -14.50
     - -13.73 / -10.97
   * - Verdict
     -
     - FAIL (16 reset)
     - FAIL (16 reset)
     - FAIL (16 reset)
     - FAIL (16 reset)

The reset pins have no hold check in either view (``set_false_path -hold``).
``scan_en`` and ``scan_mode`` are constant in both modes and are timed in
neither.

Some lines of ``build/handoff-checks/model_vs_flat.func.slow.rpt``:

.. code-block:: text

   Port reference, model: u_metric_gen.sum[29]$_DFFE_PP_/CLK 473.49 411.17
   Port reference, flat: u_lane_0/u_table.g_bank[0].g_level[14].stored[2]$_DFF_P_/CLK 485.75 412.64
   Flat slack of pins behind a core_clk port moved by the arrival difference, late +12.26 ps for setup and early +1.47 ps for hold
   group    check   pins timed  worst flat worst model  max diff  min diff  pin of max diff
   framer   hold     520   520       35.57       35.54     +0.30     -0.23  u_lane_4/frm_data[39]
   reset    setup     16    16      443.95      664.86   +220.95   +220.34  u_lane_6/core_rst_n
   scan     hold     144   128      157.32      154.38     +1.92     -2.94  u_lane_7/scan_in[0]
     setup u_lane_0/core_rst_n: model 664.86 ps, flat 443.95 ps, +220.91 ps
   RESULT mlse_top.model_vs_flat.func.slow FAIL 16 pin checks where the model hides flat timing (groups: reset)

Reset pins
----------

Every lane's ``core_rst_n`` and ``adc_rst_n`` is better in the model by
220.3 to 221.0 ps at SS and 150.6 to 150.7 ps at FF in func. In shift
``core_rst_n`` is 111.1 to 123.1 ps (SS) and 67.9 to 78.0 ps (FF) better, and
``adc_rst_n`` 24.0 and 12.9 ps. A reset port carries a datapath-only bound
(``set_max_delay -ignore_clock_latency``), which a Liberty view cannot hold.
The view turns the lane's side of it into a setup arc against its clock pin,
that is the delay from the pin to the synchronizer and its recovery time, less
the clock's insertion to the synchronizer. The top's bound takes that arc as
it stands and so credits the path with the insertion, where flat timing leaves
the clock out. The difference is nearly the same in every lane and scales with
the corner as an insertion delay does. We did not measure the insertion at the
synchronizers on its own. The model's path to ``u_lane_0``, whose flat slack
through the same pin is +443.95 ps:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_lane_0 (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: path delay
   Path Type: max
   ...
    102.08  275.23 ^ rebuffer2675/Y (BUFx3_ASAP7_75t_SL)
     21.22  296.45 ^ u_lane_0/core_rst_n (mlse_lane)
            296.45   data arrival time

    941.00  941.00   max_delay
     20.31  961.31   library setup time
            961.31   data required time
   ...
            664.86   slack (MET)

The same path shows that the top's 470 ps bound at the lane reset pins is not
applied. The 941 ps bound from the reset ports matches the path too and takes
priority, because ``-from`` ranks above ``-to``. No reset path misses today,
since the worst flat slack is +443.9 ps at SS. A top reset
path up to about 220 ps too long would still pass the top's sign-off on this
view. Neither the view's writer nor the top's constraints are changed by this
run. The item stays a FAIL of ``model-check-lane``.

Views and their known faults
----------------------------

- The SDC copies that the views were written from
  (``build/lane/abstract/mlse_lane*_{slow,fast,typical}.sdc``) hold no
  ``set_driving_cell``, while the lane's own SDC has one. The view's
  clock-to-output therefore does not carry the 25 ps of a driver on the clock
  port.
- The fast views are their own corner: ``nom_voltage`` 0.77 and
  ``nom_temperature`` 0 in both fast views, and a clock-to-output of
  ``frm_data[0]`` at the first table point of 205.7 ps (fast) against 350.7 ps
  (slow) in func, 217.9 against 381.7 ps in shift.
- Either fault would make the framer and tap hold checks of the model better
  than flat at FF, by about 25 ps or by the 145 ps between the corners. The
  comparison finds them within +0.65 ps (framer) and +0.30 ps (tap) at FF in
  func.

Shift mode: pins timed in the model only
----------------------------------------

In shift the model times 1,248 pin checks that flat timing has none for: the
64 ``frm_data`` pins and chains 1 to 7 of ``scan_in`` and ``scan_out`` of
each lane. sta finds no path through them in the lane alone either, with the
lane's own shift SDC (``report_checks -from scan_in[3]`` and ``-to
frm_data[0]``: "No paths found"). The clock stops at the engines' clock gates:

.. code-block:: text

   g_engine[9].u_engine.u_survivor_gate.u_icg/GCLK ICGx2_ASAP7_75t_L arrival=-INF
       .../u_icg/CLK value=X arrival=225.540848
       .../u_icg/SE value=1 arrival=-INF

In the lane alone at SS, 11,172 of the 12,830 scan inputs (``SI``) have no
hold check in shift. The timer that wrote the shift view does time these
paths, since the view has arcs on these pins. The comparison does not fail on
them, because the model is not the side that leaves them out. The flat timing
check of shift (``checks_routed``) loads the design as the flat session here
does, so it has the same gap, and so does the lane's own shift timing in sta.
The scan inputs without a check were not counted flat, and the cause at the
clock gate was not followed further.

Failing case
------------

``make model-check-lane-selftest`` runs the comparison on bad inputs, against
the flat slacks of func at SS:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the slow view with the four clock-to-output tables of ``frm_data[0]``
       times 0.95 (``model_check.py scale``)
     - FAIL with 24 misses, the 16 reset pins and ``frm_data[0]`` of all
       eight lanes at +17.45 to +17.59 ps (the good view names
       ``frm_data[0]`` in none)
   * - the flat slack file cut by 30 lines
     - ERROR: no end line
   * - a missing model slack file
     - ERROR: missing slack file

Not run or open
---------------

- The typical views are not compared.
- The top has one SPEF for both corners, since the kit has one set of
  extraction rules, and so does the lane.
- The comparison is per lane pin: the worst slack through the pin in each
  view. A model error on a path that is not the worst through its pin is not
  seen.
- The port trace follows buffers and inverters only. A lane pin that reaches
  a referenced port through other logic would be compared without the move.
- The reset pins fail, and the shift gap at the engines' clock gates is open,
  as above.
- A run of ``make model-check-lane`` takes about an hour: each flat session
  took 10 to 18 minutes and 6.7 GB, each model session half a minute.

On the final layouts
--------------------

``make model-check-lane`` ran again on ``lane_route_9`` and ``top_route_5``,
the layouts of the release run, in a second checkout with byte-identical
databases. All four reports fail again. The reset pins are the same fault as
above; in shift at FF the tap group now fails too, by 10.7 ps at
``u_lane_5/tap_level[2]`` (hold), where the first run had 0.9 ps. Every other
group stays within the tolerance or is pessimistic.

.. list-table:: Largest model-minus-flat difference on the final layouts (ps)
   :header-rows: 1

   * - Group, check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - reset, setup
     - +225.82
     - +151.29
     - +178.91
     - +107.35
   * - tap, hold
     - -0.06
     - +0.04
     - +0.41
     - +10.71
   * - table, setup and hold
     - +0.22
     - +0.11
     - +0.41
     - +0.25
   * - framer, setup and hold
     - -0.02
     - +0.30
     - +0.29
     - +0.42
   * - scan, hold
     - +1.91
     - +1.45
     - +0.75
     - +0.30

::

   mlse_top.model_vs_flat.shift.fast  FAIL  17 pin checks where the model hides flat timing (groups: reset, tap)
   checks: 0 passed, 4 failed

No flat path fails in either run: the worst flat reset slack is +408.1 ps
(func SS) and the worst flat tap hold +59.5 ps (shift FF). The views are not
changed in this release, and both faults stand in ``signoff/pending``.

Reset arcs from an ideal-clock view
-----------------------------------

Each view session now writes a second view with ideal clocks, and
``flow/lane/reset_arcs.py`` puts its ``core_rst_n`` and ``adc_rst_n`` pin
groups, with their table templates, in place of those of the view. The arc
is then the delay to the synchronizer plus its recovery time, with no clock
insertion to take off, which is what the datapath-only bound of these pins
means. At SS the arc of ``core_rst_n`` against ``core_clk`` went from 3.97 ps
to 233.82 ps at the first table point. The lane's layout is unchanged.

``make model-check-lane`` ran on ``lane_route_9`` and the top of the second
release run (``top_route_6``), in a second checkout whose top database is
byte-identical to that run's (same md5sum of ``6_final.odb``), from 01:06 to
02:07 UTC.

.. list-table:: Largest model-minus-flat difference with the new views (ps)
   :header-rows: 1

   * - Group, check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - reset, setup
     - -9.49
     - -6.83
     - **+183.06**
     - **+111.14**
   * - tap, hold
     - -0.17
     - +0.06
     - +0.17
     - +0.32
   * - table, setup / hold
     - +0.22 / -3.18
     - +0.12 / -2.08
     - +0.41 / -10.56
     - +0.25 / -5.04
   * - framer, setup / hold
     - -3.00 / -0.02
     - -2.13 / +0.24
     - -10.68 / +0.31
     - -5.37 / +0.34
   * - Verdict
     - PASS
     - PASS
     - FAIL (16 reset)
     - FAIL (16 reset)

::

   RESULT mlse_top.model_vs_flat.func.slow PASS 3408 pin checks within 5.0 ps of flat or below it
   RESULT mlse_top.model_vs_flat.func.fast PASS 3408 pin checks within 5.0 ps of flat or below it
   RESULT mlse_top.model_vs_flat.shift.slow FAIL 16 pin checks where the model hides flat timing (groups: reset)
   RESULT mlse_top.model_vs_flat.shift.fast FAIL 16 pin checks where the model hides flat timing (groups: reset)

In func the reset pins are now 6.8 to 9.6 ps pessimistic, because the ideal
view takes the recovery time at an ideal clock slew. The tap hold miss of
the first run on the final layouts (+10.7 ps at shift FF) is gone: the top
around the lanes changed, and the largest tap difference is +0.32 ps.

The shift views still fail on the reset pins. The lane's shift constraints
put no bound on ``core_rst_n`` and ``adc_rst_n``, so the shift views have no
arc at these pins (``reset_arcs.py`` keeps them as they are), and the top's
bound ``-to`` the lane pins is dropped in the model session (``'u_lane_0/core_rst_n'
is not a valid endpoint``). The model's figure at the pin, +681.0 ps at SS,
is then no check of the path inside the lane, where flat timing gives
+497.9 ps. The fix is the func reset bound in the lane's shift constraints,
which changes the lane's shift-mode sign-off, so it waits for the next
release. The row ``mlse_lane.model_view`` in ``signoff/pending`` stays open
with these figures. No flat path fails.

Shift views with reset arcs, and the clock gates timed
------------------------------------------------------

Three changes since the run above:

- The shift views take the reset pins' arcs of the func ideal view of the
  same corner (``flow/lane/timing_model.tcl``). In shift ``scan_mode`` holds
  the reset synchronizers' clears inactive, so a reset path ends at the
  bypass gate (flat: ``u_lane_0/_67791_/A1``, an AO21 input), where no
  Liberty check can stand, and the shift views had no arc at these pins. The
  func arc runs to the synchronizer's clear pin and adds its recovery time,
  so it is longer than the path to the bypass gate. Putting the func reset
  bound into the lane's shift SDC instead gave no arc either, for the same
  reason, and it changed the lane's layout (``runs/handoff.rst``), so it was
  taken back.
- Every session reads the clock gate copies of the sequential Liberty
  (``runs/checks_gates_1.rst``). With the kit's files, the registers behind
  the gates were untimed in shift in both views. The lanes' ``sts_bank``
  outputs, whose paths end behind the top's ``cfg_clk`` gate, are timed in
  shift for the first time.
- The model's slack at a lane pin is now the lower of the pin's slack
  property and the worst path that a path search finds through the pin. With
  the copies, the first run failed at shift FF on two pins,
  ``u_lane_6/sts_bank`` (model +22.55 ps over flat) and ``u_lane_2/sts_bank``
  (+11.71 ps). In the model session, report_checks through
  ``u_lane_6/sts_bank`` found a worst path of +9,496.19 ps, to
  ``u_axi_regs.rdata_held[1]``, while the pin's slack property read
  +9,523.71 ps and the property of the next cell's input the same. Flat, the
  far-side property and report_checks both gave +9,501.16 ps. So the view is
  4.97 ps pessimistic there, and the property overstated the model's slack.
  The flat view keeps the far-side property: a path search through all
  1,728 lane pins in each flat session (four sessions, 4 threads each) had
  not ended when the 3,600 s time-out stopped them, after about 51 minutes
  of search.

The layouts are those of ``release_run_2`` (``lane_route_9``, rebuilt at this
commit with byte-identical DEF, netlist, SPEF and func views, and
``top_route_6`` from the release run's checkout), and the views were written
at commit 69d3cd2. The eight sessions ran as separate make targets side by
side (flat on 3 threads, model on 2) and the four comparisons as the rule of
``make model-check-lane`` writes them, from 09:47 to 10:09 UTC.

.. list-table:: Largest model-minus-flat difference (ps)
   :header-rows: 1

   * - Group, check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - reset, setup
     - -9.49
     - -6.83
     - -66.68
     - -28.21
   * - status, setup / hold
     - -1.39 / +0.56
     - -0.56 / -0.01
     - -9.56 / -30.24
     - -3.47 / -34.42
   * - table, setup / hold
     - +0.22 / -3.18
     - +0.12 / -2.08
     - +0.41 / -10.56
     - +0.25 / -5.04
   * - framer, setup / hold
     - -3.00 / -0.02
     - -2.13 / +0.24
     - -10.34 / +0.33
     - -5.16 / +0.38
   * - tap, setup / hold
     - -2.96 / -0.17
     - -2.19 / +0.06
     - -10.33 / +0.09
     - -5.22 / +0.13
   * - scan, setup / hold
     - +0.16 / +1.92
     - +0.08 / +1.49
     - +0.33 / +0.64
     - +0.20 / +0.29
   * - adc, setup / hold
     - +0.13 / +1.94
     - -6.18 / +1.44
     - -18.85 / -14.72
     - -13.99 / -11.07
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS

::

   RESULT mlse_top.model_vs_flat.func.slow PASS 3408 pin checks within 5.0 ps of flat or below it
   RESULT mlse_top.model_vs_flat.func.fast PASS 3408 pin checks within 5.0 ps of flat or below it
   RESULT mlse_top.model_vs_flat.shift.slow PASS 3408 pin checks within 5.0 ps of flat or below it
   RESULT mlse_top.model_vs_flat.shift.fast PASS 3408 pin checks within 5.0 ps of flat or below it

The reset pins are now pessimistic in shift, by 66.7 to 78.8 ps at SS and
28.2 to 43.7 ps at FF, as the longer func arc makes them. The func figures
equal those of the run above. ``make model-check-lane-selftest`` passes on
these slack files: the good view PASS, the view with ``frm_data[0]``'s
clock-to-output scaled down by 5% FAIL with 8 misses on that pin, a cut flat
file and a missing model file ERROR.

Left open: the flat view's slack rests on the far-side pins' property, which
was compared with a path search only at ``u_lane_6/sts_bank`` (shift FF).
Of the 144 scan pins, 128 are timed in both views and 16 in neither, at
every mode and corner; no report lists a pin timed in the model only.

Release 1.2
-----------

``make model-check-lane`` now reads the ECO'd lane's netlist, SPEF and
views with 1.1's top (``make model-check-lane-1.1`` keeps 1.1's). It ran on
the build folder of ``release_run_5``, in a clone at commit 30deb0b, in
38 min, and passed all four comparisons:

::

   mlse_top.model_vs_flat.func.slow   PASS  3408 pin checks within 5.0 ps of flat or below it
   mlse_top.model_vs_flat.func.fast   PASS  3408 pin checks within 5.0 ps of flat or below it
   mlse_top.model_vs_flat.shift.slow  PASS  3408 pin checks within 5.0 ps of flat or below it
   mlse_top.model_vs_flat.shift.fast  PASS  3408 pin checks within 5.0 ps of flat or below it

Among the status, framer, tap and table pins the view is at most 1.37 ps
optimistic (``tbl_swap`` setup in shift at FF). ``tap_valid``, whose
clock-to-output arc the ECO's new wires moved by 3.2 ps at SS, is 0.34 ps
optimistic in hold at FF in func, and the tap pins' setup is 2.2 to
11.9 ps pessimistic. The reset pins stay pessimistic, by 9.3 to 83.7 ps.
