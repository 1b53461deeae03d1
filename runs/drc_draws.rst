DRC draws on the final layouts
==============================

The sign-off DRC runs the deck on a sample of 10 um windows: 36 of the
lane's 153 and 292 of the top's 1,460, drawn with a weight on the windows
that hold more signal wire. ``--seed`` draws other windows. We ran the deck
with seeds 1 and 2 (``make drc-draws`` does the same, each draw in its own
``--out`` folder), on the layouts of a second checkout whose databases and
DEF are byte-identical to those of the release run (``lane_route_9``,
``top_route_5``); their GDS files differ only in the date fields of the
GDS header and cell records (1,062 bytes in the lane, 1,674 in the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Verdict
   * - Lane
     - seed 0 (``lane_signoff_3``)
     - 36 of 153
     - PASS, 0 markers beyond the stock rules (17,442 stock markers)
   * - Lane
     - seed 1
     - 36 of 153
     - PASS (991 s)
   * - Lane
     - seed 2
     - 36 of 153
     - PASS (1,536 s)
   * - Lane
     - the three draws together
     - 84 of 153 (54.9% of the die)
     -
   * - Top
     - seed 0 (``top_signoff_4``)
     - 292 of 1,460
     - see ``release_run.rst``
   * - Top
     - seeds 1 and 2
     - not completed
     - stopped, see below

The windows of each draw were read back from the window files that the
command writes (``drc/window*.gds``): each window is the grid square that
holds the centre of its V1 and V2 cuts. Three draws of 36 overlap, so they
cover 84 distinct windows rather than 108.

The top's draw with seed 1 was stopped after 152 of its 292 windows, and
the draw with seed 2 at its start, because together with the release run's
own DRC they held the machine past the time left in the session. Neither
gave a verdict, so the top has only the sign-off run's own sample. The
lane's draws were run side by side with the release run, at four cores each.

Top draws on the layout of the second release run
-------------------------------------------------

The top's draws with seeds 1 and 2 ran in the checkout of ``release_run_2``
on ``top_route_6``, each in its own ``--out`` folder at three cores, from
02:17 to 05:05 UTC, beside the rest of that run, the release bars of the
lane and ``make handoff``. Both pass. The lane's layout of that run is
byte-identical to ``lane_route_9``, so the lane's draws above stand for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Verdict
   * - Top
     - seed 0 (``top_signoff_5``)
     - 292 of 1,460
     - PASS, 0 markers beyond the stock rules (254,884 stock markers)
   * - Top
     - seed 1
     - 292 of 1,460
     - PASS (10,082 s; 256,137 stock markers)
   * - Top
     - seed 2
     - 292 of 1,460
     - PASS (10,044 s; 258,003 stock markers)
   * - Top
     - the three draws together
     - 595 of 1,460 (40.8% of the die)
     -

::

   PASS  drc          3 of 3 items passed, 10079 s
           note: the deck ran on 292 of the die's 1460 windows; --seed draws others
   SIGNOFF PARTIAL mlse_top (not signed off): 1 passed; not run: lock, design, bench, ...

``scripts/drc_windows.py`` reads the windows back as above, now from the
centre of every via cut in the window file, since some of the top's windows
hold no V1 or V2 cut (``window130.gds`` of the sign-off draw has cuts from V4
up only). On the lane it gives the same 84 of 153 windows as before::

   $PYTHON_EXE scripts/drc_windows.py --width 727.488 --height 193.86 \
       build/signoff/mlse_top build/signoff-drc/mlse_top-seed1 build/signoff-drc/mlse_top-seed2
   union: 595 of 1460 windows, 40.8% of the die


Draws on the 1.1 layouts
------------------------

``make drc-draws`` in the checkout of ``release_run_3`` (commit 162642e),
on ``lane_route_10`` and ``top_route_7``, 51 min 40 s for the four draws.
Every draw passes::

   PASS  drc          3 of 3 items passed, 211 s     (lane, seed 1)
   PASS  drc          3 of 3 items passed, 280 s     (lane, seed 2)
   PASS  drc          3 of 3 items passed, 1251 s    (top, seed 1)
   PASS  drc          3 of 3 items passed, 1351 s    (top, seed 2)
   union: 84 of 153 windows, 54.9% of the die      (lane)
   union: 606 of 1460 windows, 41.5% of the die    (top)

Draws on the layouts of release 1.1
-----------------------------------

``make drc-draws`` in the checkout of ``release_run_4``, on
``lane_route_11`` and ``top_route_8``, 34 min 22 s for the four draws.
Every draw passes::

   PASS  drc          3 of 3 items passed, 156 s     (lane, seed 1)
   PASS  drc          3 of 3 items passed, 176 s     (lane, seed 2)
   PASS  drc          3 of 3 items passed, 930 s     (top, seed 1)
   PASS  drc          3 of 3 items passed, 795 s     (top, seed 2)
   union: 82 of 153 windows, 53.6% of the die      (lane)
   union: 597 of 1460 windows, 40.9% of the die    (top)

The union counts the sign-off draw of ``lane_signoff_6`` and
``top_signoff_7`` with the two seeds (``scripts/drc_windows.py``). The other
71 lane windows and 863 top windows were not checked by the DRC deck.

Draws on the ECO'd lane of release 1.2
--------------------------------------

The ECO changed only the lane's V1 to M4, over 38 shapes and 4.22 um2 of
XOR area. The sign-off draw of ``lane_signoff_8`` held 7.4% of that area.
We ran the lane's deck with seeds 1 to 6 (the commands of ``make drc-draws
DRC_LEVELS=mlse_lane_eco``, two and then four side by side) on the build
folder of ``release_run_5``, in a clone at 8fe4148. Every draw passes, and
together with the sign-off draw they hold every changed shape whole::

   PASS  drc          3 of 3 items passed, 241 s     (seed 1)
   PASS  drc          3 of 3 items passed, 245 s     (seed 2)
   PASS  drc          3 of 3 items passed, 484 s     (seeds 3 to 6, each)
   union: 129 of 153 windows, 84.3% of the die
   change: 38 shapes, 4.220 um2, 100.0% of it in checked windows, 0 shapes reach outside them

``scripts/drc_windows.py`` now also takes the GDS before and after a metal
change (``--before``, ``--after``) and reports the share of the change that
the checked windows hold; it stops when the two files do not differ (seen
on 1.1's GDS given twice). The top was not drawn again: its database is
1.1's, and its GDS differs from 1.1's only inside the lanes. 24 lane
windows were not checked by the deck.
