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
