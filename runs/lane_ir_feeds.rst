Lane IR drop fed at the top's drop sites
=========================================

In the top the lane takes its supply only where the top's M7 straps drop onto
its M6 supply straps, through the top's M6 to M7 via arrays. The lane's own
IR check had been fed along the whole length of its 28 M6 pins per net, which
is the sign-off command's default and understates the drop. We now feed it at
those via sites.

``scripts/lane_feeds.py`` reads the routed top (``build/top/final/mlse_top.def``
of ``top_route_3``) with the lane abstract (``build/lane/abstract/mlse_lane.lef``),
finds the vias that land on each lane instance's M6 supply pins, and writes
them in the lane's own coordinates to ``signoff/mlse_lane.feeds.toml``. The
lane's sign-off configuration includes that file. ``make lane-feeds`` writes it
again from the top's DEF and fails when the committed file differs, and
``make signoff`` runs it after the top's layout.

Feed sites
----------

The eight lanes stand in R0 at a pitch of 91.584 um, and the top's M7 pairs
repeat at that pitch, so every lane sees them at the same places. The script
compared the eight sets of sites and found them equal, so the file holds one
set.

.. list-table::
   :header-rows: 1

   * - Net
     - M6 straps (5.76 um pitch)
     - Sites
     - x of the sites in the lane (um)
     - Spacing along a strap (um)
   * - VDD
     - 28
     - 224
     - 4.880, 15.632, 26.448, 37.264, 48.080, 58.832, 69.648, 80.464
     - 10.752 to 10.816
   * - VSS
     - 28
     - 224
     - 5.968, 16.720, 27.536, 38.352, 49.168, 59.920, 70.736, 81.552
     - 10.752 to 10.816

Each site is the centre of the via array's footprint on the strap (0.544 x
0.288 um). The sign-off command turns each point into a 0.288 um square source
on M6 (``ir/VDD.tcl`` of the run). The strap ends beyond the outer sites are
4.0 um (west) and 5.1 um (east) long on VDD, 5.1 and 4.0 um on VSS.

Run
---

``signoff run signoff/mlse_lane.toml --only power,ir --out build/signoff-ir/lane -j 4``
on the layout of ``lane_rebuild`` (``build/lane/final`` of 12:53), with the
feeds of ``top_route_3``. It took 53 minutes. The power, 22.37 mW, is that of
``lane_signoff_2``, since netlist and workload are the same.

.. code-block:: text

   PASS  power        4 of 4 items passed, 2812 s
   PASS  ir           2 of 2 items passed, 3175 s
           note: static, with ideal supplies: VDD at the 224 points of power.sources; VSS at the 224 points of power.sources
   drop/VDD  0.76643 % (at most 1), 5.36 mV at clkbuf_0__13021_ (82.728, 72.09)
   drop/VSS  0.79471 % (at most 1), 5.56 mV at g_engine[5].u_engine.survivor[3][5]$_DFF_P_ (84.645, 143.1)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_signoff_2``, fed over the M6 pins
     - ``lane_ir_feeds``, fed at 224 sites a net
     - Limit
   * - Worst drop, VDD
     - 0.74% (5.20 mV)
     - 0.77% (5.36 mV)
     - 1.0%
   * - Worst drop, VSS
     - 0.69% (4.86 mV)
     - 0.79% (5.56 mV)
     - 1.0%
   * - Mean drop over the cell pins, VDD / VSS
     - 0.52 / 0.51 mV
     - 0.73 / 0.75 mV
     -

The lane keeps its 1.0% share with 0.21 points to spare. The sign-off command
takes the percentage of the typical corner's 0.7 V. The plan's 6.3 mV, taken
at 0.63 V, also holds.

Sum of the levels
-----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Lane (``lane_ir_feeds``)
     - Top (``top_signoff_3``)
     - Sum
     - Limit
   * - VDD
     - 0.77%
     - 1.56%
     - 2.33%
     - 3.0%
   * - VSS
     - 0.79%
     - 1.44%
     - 2.23%
     - 3.0%

The top's figure is its worst node, which lies at an SRAM
(``g_hist[0].u_hist.u_sram.u_ram`` on VDD, ``g_hist[7]`` on VSS), not at a
lane, so the sum is an upper bound. The top's voltage file
(``ir/VDD.voltage.csv`` of ``top_signoff_3``) lists each lane as one node,
where the top drops at most 6.6 mV on VDD (0.95%) and 6.5 mV on VSS
(0.92%). At a lane the two levels then add to about 1.7%.

Where the drop is
-----------------

The worst points of both runs lie in the east 6 um of the lane. The lane's M5
straps stand at x = 2.94 + 6.912 k um, the last pair at 78.972 (VDD) and 79.164
(VSS), and the core ends at 85.536 um. The rails of the last 6.4 um are
therefore fed from the west alone, while every other rail span has an M5 strap
at both ends. The largest drop by band of x, from ``ir/*.voltage.csv`` of both
runs:

.. list-table::
   :header-rows: 1

   * - x in the lane (um)
     - VDD, M6 pins
     - VDD, sites
     - VSS, M6 pins
     - VSS, sites
   * - 0 to 8
     - 2.71 mV
     - 3.16 mV
     - 2.56 mV
     - 3.12 mV
   * - 8 to 80, worst band
     - 3.24 mV
     - 3.79 mV
     - 3.24 mV
     - 3.65 mV
   * - 80 to 86.4
     - 5.20 mV
     - 5.36 mV
     - 4.86 mV
     - 5.56 mV

Feeding at the sites raised the drop by at most 0.76 mV on VDD and 0.85 mV on
VSS at any pin. The east edge stays the worst place. An M5 pair at the east
edge of the core (``flow/lane/pdn.tcl``) would feed those rails from both
sides and should bring that band near the rest of the lane. The share is met,
so the lane's layout is unchanged and this was not run.

Checks of the feed file
-----------------------

- ``make lane-feeds`` on the committed file: it matches the top's DEF.
- One coordinate changed (15.632 to 15.640 um): the target fails and shows
  the line.
- One site taken out, as in a file from an older top: the target fails.
- A copy of the top's DEF without four VDD vias on ``u_lane_3`` (y 8.4 um):
  the script lists each lane's sites and writes those of ``u_lane_3`` (220
  VDD sites, whose longest strap length per feed is 94.4 um against 10.8 um
  in the other lanes), and the target fails.
- A DEF that does not exist: the script stops with ``no design was read``.
- ``signoff validate`` accepts the configuration, but it also accepted a point
  with two numbers, so only the run shows that the points are read. The lane's
  early run (``--early build/lane/pnr/3_global_place.def``) passed with the
  include.

Not run
-------

- No whole sign-off run of the lane with the feeds. ``runs/signoff.csv``
  still holds the 0.74% of ``lane_signoff_2``.
- The top's IR check was not run again, and the two levels were not analysed
  as one grid. The sum adds two analyses with ideal supplies at their
  boundary.
- How the top's analysis spreads a lane's current over its pins was not
  looked into. Its voltage file shows one node for each lane.
- Current density was not judged. ``ir/*.current.csv`` of the run holds it.
