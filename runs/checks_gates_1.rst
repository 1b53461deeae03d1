Flat timing with the clock gates timed in shift
================================================

The project's flat timing check (``scripts/checks/flat_timing.tcl``) runs in
OpenSTA 3.1.0. With the kit's sequential Liberty files, that timer passes no
rising edge through a clock gate whose SE pin case analysis holds at 1, which
``scan_mode`` does in shift. Every register behind a gate, in the lanes and at
the top, was then untimed in the shift results of ``checks_release_2``,
without a warning. The same cause failed the hand-off SDC check of shift mode
(``runs/handoff.rst``).

How the timer treats the gate
-----------------------------

The kit's ``ICGx*`` cells carry two falling CLK to GCLK arcs under a
``when`` condition (``ENA + !ENA * SE`` and ``!ENA * !SE``) and one plain arc
with rising and falling tables. On a netlist of one ``ICGx1`` and one
flip-flop, with a 1,000 ps clock and the kit's SS file:

.. list-table::
   :header-rows: 1

   * - Case analysis
     - Register behind the gate
   * - none
     - clocked
   * - SE held at 1, or ENA held at 1
     - unconstrained endpoint
   * - SE held at 1, ``sta_cond_default_arcs_enabled`` 0 or 1
     - unconstrained endpoint
   * - SE held at 1, copy without the ``when`` lines
     - clocked through the gate, 15.35 ps at SS

``scripts/checks/icg_arcs.py`` writes such copies of the kit's nine
sequential files (three thresholds, three corners) under ``build/liberty``:
in each of the ten clock gates of a file it drops the ``when`` and
``sdf_cond`` lines of the CLK to GCLK arcs, 40 lines a file, and keeps every
table. In func no condition is constant (``scan_mode`` is 0 and ENA is free),
so the timer keeps all three arcs with either file. The flat timing, capture,
clock and model checks and the hand-off scripts now read the copies.

Run
---

``checks_gates_1``: the flat timing check alone, at commit 29d7c8b, on the
layouts of ``release_run_2`` (``lane_route_9``, whose DEF, netlist and SPEF
a rebuild at this commit reproduced byte for byte, and ``top_route_6`` from
the release run's checkout), sta on 4 threads, one session a mode and corner.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, ``checks_release_2``
     - Setup, ``checks_gates_1``
     - Hold, ``checks_release_2``
     - Hold, ``checks_gates_1``
   * - func, SS
     - +26.88
     - +26.88
     - +28.66
     - +28.66
   * - func, FF
     - +379.35
     - +379.35
     - +10.29
     - +10.29
   * - shift, SS
     - +497.95
     - +497.95
     - +36.79
     - **+28.66**
   * - shift, FF
     - +650.51
     - +650.51
     - +10.75
     - **+10.29**

Every report ends in PASS. The func results are equal, as expected. In
shift the worst hold now comes from registers behind clock gates: at SS
``u_metric_gen.in_data[25]`` to ``u_axi_regs.rdata_held[8]``, behind the
top's ``cfg_clk`` gate; at FF ``u_lane_1/u_table.g_bank[1].g_level[4].stored[20]``
to ``...g_level[1].stored[21]``, behind a table gate in the lane. The worst
shift setup is still the reset path from ``core_rst_n`` to the bypass gate
``u_lane_0/_67791_/A1``, against the 941 ps bound.

Not run again
-------------

The capture and clock reports and the floorplan, utilization and Vt checks
were not run again at this commit. The first two read func only, where the
copies change nothing; the others read no Liberty.
