ADC capture from the top's ports
================================

The specification times ADC capture from the block pins, which are the top's
``adc_data_L[63:0]`` and ``adc_fclk_L`` ports. Between each port and its lane
pin the top has one ``BUFx4_ASAP7_75t_L`` port buffer in the 2.304 um band and
a short wire on each side of it. The per-lane capture report is the hand-off
file for this budget. It times all eight placed lanes flat, with the lane's
routed netlist and SPEF under each instance and the top's routed netlist and
SPEF around them, at SS and FF, over all 64 bits and both edges.

Made on the layouts of ``lane_rebuild`` and ``top_route_3``. These figures
will be made again on the layouts with spare cells.

What was run
------------

``make capture-report CHECK_STAGE=routed`` writes
``build/checks/top/capture_lanes.{slow,fast}.rpt``, a ``.tsv`` with every bit
and edge and a ``.paths`` file with the worst setup and hold path of each lane
in full. The same reports are part of ``checks-top``, so ``make signoff`` runs
them. The run read these inputs, on 4 threads:

- lane: ``build/lane/pnr/6_final.v`` and ``6_final.{slow,fast}.spef``
- top: ``build/top/final/mlse_top.spef`` and the netlist
  ``build/signoff-prev/mlse_top/layout/final.v``, given as
  ``CHECK_TOP_NETLIST``. The build folder of this run held no
  ``build/top/final/mlse_top.v``. The netlist used is the one that sign-off
  wrote from the same ``top_route_3`` database, and its DEF differs from
  ``build/top/final/mlse_top.def`` only in the order of two blockages.

The SS run took 36 min, of which 13 min loading and about 6 min the first
timing update, on a machine with a load average of 16 to 33.

For each bit, ``s`` is the capture clock arrival minus the data arrival at
the capture register. The data arrival counts from the ``adc_data_L`` port and
the clock arrival from the ``adc_fclk_L`` port, so both include the band's
port buffer and the top's wires. The spread of ``s`` is taken over 64 bits
and both edges, in the setup view and in the hold view, and the larger one is
judged. The clock column is the latest capture clock arrival from the port.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Spread (ps)
     - Worst setup (ps)
     - Worst hold (ps)
     - adc_fclk insertion (ps)
     - Verdict
   * - ``u_lane_0`` to ``u_lane_7``, each
     - SS
     - 54.2
     - 659.5
     - 317.9
     - 297.8
     - PASS
   * - ``u_lane_0`` to ``u_lane_5``, each
     - FF
     - 14.2
     - 617.4
     - 440.6
     - 164.8
     - no report (see below)
   * - ``u_lane_6``, ``u_lane_7``
     - FF
     - not timed
     -
     -
     -
     - no report
   * - Limit
     -
     - 120
     - > 0
     - > 0
     - 350
     -

The FF run was killed (status 137) while the shared machine had 5 GB of
memory left, after 812 of the 1,024 rows of its table had been written. It
wrote no report, so ``capture-report`` fails at FF. The FF row above is taken
from that partial ``.tsv`` and holds lanes 0 to 5 only. It agrees with the
FF figures of ``checks_routed`` (spread 14.2 ps, setup 617.4 ps, hold 440.6
ps).

At SS the eight lanes agree to 0.1 ps, because every lane and every port
buffer is the same cell at the same place relative to its lane pin. The
report lines at SS:

.. code-block:: text

   lane          clock    s, setup view     s, hold view   spread    setup     hold  verdict
   u_lane_0      297.8   161.8 to 190.2   196.1 to 250.2     54.2    659.5    317.9  PASS
   lane       data ports      buffers   others  clock      clock port buffer                others
   u_lane_0   adc_data_0[*]        64        0  adc_fclk_0 adc_port_buffer_adc_fclk_0513         0
   RESULT mlse_top.capture_lanes.slow PASS all limits met

Path check
----------

The report follows every setup and hold path of every bit and edge. A path
must start at its port, pass exactly one cell named ``adc_port_buffer_*``
among the top's cells, enter its own lane and stay there. Every top net on
it must carry extracted parasitics (``report_parasitic_annotation``). The
clock path of each capture register must start at ``adc_fclk_L`` and pass
its clock port buffer in the same way. Anything else stops the report with
an error. All 64 data ports of each lane passed 64 distinct port buffers and
no other top cell. The worst setup path of lane 0 at SS, from the
``.paths`` file:

.. code-block:: text

               952.0 2503.5 ^ input external delay
   0.6   11.2    1.1 2504.6 ^ adc_data_0[34] (in)
                              adc_data_0[34] (net)
         11.2    0.0 2504.6 ^ adc_port_buffer_adc_data_0_3428/A (BUFx4_ASAP7_75t_L)
   0.8   11.7   25.8 2530.4 ^ adc_port_buffer_adc_data_0_3428/Y (BUFx4_ASAP7_75t_L)
                              adc_port_adc_data_0_3428 (net)
         11.7    0.1 2530.6 ^ u_lane_0/input4167/A (BUFx2_ASAP7_75t_R)
   ...
              3103.0 3103.0   clock adc_fclk_0 (rise edge)
                 0.0 3103.0   clock source latency
   0.5   10.9    0.8 3103.8 ^ adc_fclk_0 (in)
                              adc_fclk_0 (net)
         10.9    0.0 3103.8 ^ adc_port_buffer_adc_fclk_0513/A (BUFx4_ASAP7_75t_L)
   0.6   11.3   23.0 3126.8 ^ adc_port_buffer_adc_fclk_0513/Y (BUFx4_ASAP7_75t_L)
                              adc_port_adc_fclk_0513 (net)
         11.3    0.1 3126.9 ^ u_lane_0/port_buffer4352/A (BUFx4_ASAP7_75t_SL)

The band does not cancel exactly. The data and clock port buffers are the
same cell, but they switch on opposite edges where a falling-edge register
captures. In the worst hold path of lane 0 at SS the clock port buffer takes
30.6 ps on its falling edge, and the data port buffer 23.0 ps on its rising
edge.

The earlier check
-----------------

The capture check of ``checks_routed`` already timed the top from its ports.
Its data arrival was taken from the start of the path, which is the top
port, and its clock arrival from the clock's source at ``adc_fclk_L``. The new
report gives the same figures to 0.1 ps (54.2 ps spread, 659.5 and 317.9 ps
slack at SS). The sentence in ``runs/checks_routed.rst`` that said the
figures counted from the lane pins was wrong and now says that they count
from the ports. The new report adds the path check, the adc_fclk insertion
limit, the table of every bit and the full path reports.

The lane timed alone from its own pins, with the same driving cell at every
input (``make build/checks/lane/capture.{slow,fast}.rpt``, on the same
lane files), gives the figures below. The difference to the placed lanes is
what the band's buffers and the top's wires add.

.. list-table::
   :header-rows: 1

   * - Corner
     - Timed from
     - Spread (ps)
     - Worst setup (ps)
     - Worst hold (ps)
     - adc_fclk insertion (ps)
   * - SS
     - lane pins
     - 45.2
     - 662.4
     - 325.4
     - 267.1
   * - SS
     - top ports
     - 54.2
     - 659.5
     - 317.9
     - 297.8
   * - FF
     - lane pins
     - 13.2
     - 619.1
     - 442.7
     - 149.1
   * - FF
     - top ports (lanes 0 to 5, partial)
     - 14.2
     - 617.4
     - 440.6
     - 164.8

Failing case
------------

``make capture-report-fault CHECK_STAGE=routed`` copies the top's netlist
and SPEF, puts a chain of 8 further ``BUFx4_ASAP7_75t_L`` between
``adc_data_3[17]`` and its port buffer, gives the new nets wires of no length
in the SPEF, and runs the report at SS. The target passes only if lane 3
fails and the other seven pass. It needs a flat load of the top, so it is its
own target and not part of ``checks-selftest``.

This run did not finish. It was killed (status 137) while loading the
design, when the shared machine had 1 GB of memory left, and the target then
failed as it must, because the report was missing::

   capture_fault: 8 x BUFx4_ASAP7_75t_L between adc_data_3[17] and adc_port_buffer_adc_data_3_17201
   capture-report-fault: the report does not fail u_lane_3 alone (see build/checks/top/capture_fault/capture_lanes.slow.rpt)

The failing case on the routed top is therefore not yet seen. At SS each
``BUFx4_ASAP7_75t_L`` of the band takes about 23 to 26 ps, so the chain
should move ``s`` of that bit by about 200 ps and the spread of lane 3 to
well over 120 ps, with setup slack left. This is an estimate and not a
result.

``make checks-selftest`` runs the same script on the small two-level design
with a port buffer band, where 12 buffers before the band buffer of
``adc_data_3[17]`` must fail lane 3 alone on its spread::

   u_lane_3      109.5   -293.1 to 78.5   -222.7 to 82.8    371.6    240.0    486.3  FAIL
   RESULT mlse_top.capture_top_band_chained FAIL u_lane_3 spread 371.6 ps

The self-test also covers a port that reaches its lane without a port buffer, band wires
without parasitics and a late falling-edge clock that misses the insertion
limit. ``make checks-selftest`` passed all 67 cases.

Not run or open
---------------

- ``make capture-report-fault`` on the routed top and the FF report of
  ``make capture-report`` were both killed for want of memory and must be
  run again. The FF figures above come from a partial table.
- The top's netlist of this run comes from the sign-off export, as said
  above, and not from ``build/top/final``.
- The report finds the port buffers by name and does not read their
  placement. The top's floorplan check holds the lanes above the band but
  does not look at the buffers either, so a port buffer placed outside the
  band would pass both.
- The shift mode has no capture path and was not run.
