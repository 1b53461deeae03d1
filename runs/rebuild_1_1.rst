Rebuild of release 1.1
======================

Release 1.2 is an ECO on the routed lane of 1.1, so make must still build
1.1's databases from the committed sources. We rebuilt both levels from
synthesis to GDS and views from the sources of 622f8dc, whose flow inputs
are those of 8cbb730, in the working build folder. We compared them with
the folder of ``release_run_4`` (the checkout at 8cbb730) with ``make
compare-builds COMPARE_REFERENCE=...`` (``scripts/eco/compare_builds.py``).
The clean run of 1.2 (``release_run_5``) rebuilt them once more, with the
same lane and top DEF files.

.. code-block:: text

   lane/pnr/5_2_route.odb     a176efebecbcea55fd30fd8621a33820  equal
   lane/pnr/6_final.odb       d191601fc238f69cf116588bf0c34c4c  equal
   lane/final/mlse_lane.def   5d198c4adc43e90f4a9b0af5aab43042  equal
   lane/final/mlse_lane.v     9146162fe4b8bf895932ef12ba7ec644  equal
   lane/final/mlse_lane.spef  7da846d4cedb68caf943204c4260ee0a  equal
   lane/abstract/mlse_lane.lef      21aebb85328f5620c245cb950971078d  equal
   lane/abstract/mlse_lane_slow.lib 635cb02a6f1c8f90d167d1502cd0f821  equal
   lane/abstract/mlse_lane_fast.lib 22907e410acfc50a621014894f4079eb  equal
   lane/final/mlse_lane.gds   5e4ccdaf... / 4e9f755f...        equal layout, other write time
   top/pnr/5_2_route.odb      535472fa2b65757280bc9ff91cdfed73  equal
   top/pnr/6_final.odb        46df8eca21e3befd95a514fdbe874308  equal
   top/final/mlse_top.def     96c209e3fece020ad30b311e8c7b75cf  equal
   top/final/mlse_top.v       13f8c7808ab947c29dff96e75f9e8cc0  equal
   top/final/mlse_top.spef    3dc176268eb66691e812ecaa34fccaed  equal
   top/final/mlse_top.gds     e546c3a0... / 636be36c...        equal layout, other write time
   compare_builds: 15 of 15 files equal

Every database, DEF, netlist, SPEF, LEF and timing view is equal byte for
byte. The GDS files differ only in the write times that each library and
structure record carries: KLayout's layout comparison finds them equal, and
an XOR of the two lane GDS finds no difference on any layer. The lane's
layout took 6 minutes at 4 threads (8 for the router).

The script was seen to fail on a bad input: against the folder of the 1.1
layout-only attempt (``release_run_3``) it finds 0 of 15 files equal and
exits 1.
