Top floorplan on stand-in inputs
================================

These runs set up the floorplan of ``mlse_top`` before its own synthesis and
the lane's placed views existed. The netlists were the synthesis stand-in of
the top (2,966 cells) and then scratch syntheses of ``rtl/top`` (8,864 and
8,812 cells, lanes and SRAMs as cells). The constraints were a scratch copy
of the stand-in SDC, and from ``top-place-3`` on ``constraints/mlse_top.func.sdc``.
The lane was first a provisional abstract of 79.488 x 161.28 um, then the
lane's first abstract (86.4 x 167.04 um). None of these inputs is committed.
The scripts were those of ``flow/top`` as they stood at each run, so the
early figures show the decisions and not the final layout (see
``top_place.rst``).

Outline
-------

The die follows from the lane row and the strip:

- The lanes stand at one pitch, the lane width plus the smallest channel
  (5.0 um), rounded up to the 1.728 um lane grid. With the 86.4 um lane that
  gives a pitch of 91.584 um and channels of 5.184 um, under the 10 um limit.
- The strip is one SRAM high (21.6 um) with gaps of 1.08 um below and 1.62 um
  above, rounded to the M4 pitch and to whole rows: 24.39 um.
- The die is 8 lanes and 7 channels wide and the lane plus the strip high:
  727.488 x 191.43 um.

Faults found by the floorplan check
-----------------------------------

The first placed run (``top-fp-stub``, build/top/try2) failed three items of
``scripts/check_floorplan_top.py``::

  FAIL top/halos: 886 cells inside an SRAM halo: PHY_EDGE_ROW_600_2_Left_1286
  FAIL top/channel_keepouts: 7 of 7 channels under a soft blockage, 9 logic cells in them: _04936_
  FAIL top/supply_layers: ...; lane 0 has M7 straps of []

- The row cut reads an instance halo with its west and east values swapped
  against the DEF, so the end caps on the pin side of each SRAM stood inside
  the halo. The halo is now as wide on both sides as the pin side needs.
- The legalizer moved logic from the strip into the tops of the channels,
  through the soft blockages. The channel blockages are hard now and stop
  short of the fixed end caps of the channel rows. The clock-tree step has to
  take them off before it places the branch buffers.
- The M7 straps ended 2.76 um above the south edge and 1.38 um below the north
  edge, which left a short M7 stub at the top rail and the lowest lane straps
  without a drop. The straps on M7 to M9 now run to the die edge.

A global-route trial of the same floorplan also showed VSS rails half outside
the die (GRT-0041), because the core reached the die edge. The rows now stay
0.27 um inside the south edge.

Strip height, SRAM halo and SRAM straps
---------------------------------------

Each setting was placed and then routed globally by a scratch script (the
router's global route, 25% layer adjustment).

.. list-table::
   :header-rows: 1

   * - Run
     - Gaps below / above (um)
     - Pin-side halo (um)
     - SRAM M6 pitch (um)
     - Strip (um)
     - Overflow (tracks)
     - Tightest area
   * - top-halo-1p08 (try4)
     - 1.08 / 1.08
     - 1.08
     - 2.88
     - 23.94
     - 2
     - 99%, at the pins of an SRAM
   * - top-halo-2p16 (try5)
     - 1.08 / 1.08
     - 2.16
     - 2.88
     - 23.94
     - 1
     - 97%, north edge
   * - top-strip-22p9 (try6)
     - 0.54 / 0.54
     - 2.16
     - 2.88
     - 22.86
     - 43
     - 121%, M6 over lane 3
   * - top-strip-23p9 (try7)
     - 1.08 / 1.08
     - 2.16
     - 2.88
     - 23.94
     - 3
     - 98%, north edge
   * - top-place-3 (run7)
     - 1.08 / 1.08
     - 2.16
     - 2.88
     - 23.85
     - 44
     - 109%, beside SRAM 4
   * - top-sram-m6 (run8)
     - 1.08 / 1.08
     - 2.16
     - 5.76
     - 23.85
     - 13
     - 99%, north edge
   * - top-place-4 (run9)
     - 1.08 / 1.62
     - 2.16
     - 5.76
     - 24.39
     - 1
     - 97%, north edge of lane 3

The runs up to ``top-strip-23p9`` used the provisional lane and the scratch
constraints, the last three the lane's abstract and the top's constraints.

- The thinner strip pushes the top's horizontal wires onto the reserved M6
  tracks over the lanes and overflows there, so the gaps are not below
  1.08 um.
- The 2.16 um halo on the pin side takes the congestion off the SRAM pins.
  The SRAMs are set in from their lane's outer edge by the halo, so that the
  halo never reaches into a channel.
- With the top's constraints the wires from lanes 5 to 7 to the centre pile
  up where they cross SRAM 4, which leaves them M6 and the gaps. The SRAM
  grid's M6 straps went from 2.88 to 5.76 um apart, and the gap above the
  SRAMs from 1.08 to 1.62 um.

24.39 um is 1.7 um more than an SRAM with its row halos. It is the smallest
strip of these that routed globally without more than a track or two of
overflow.

Not run
-------

No detailed routing, DRC or sign-off check was run on these layouts. The
overflow figures come from the global router alone, and they follow the
placement, which changed with each netlist and set of constraints.
