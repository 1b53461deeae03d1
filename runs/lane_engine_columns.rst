Engines fenced in two columns
=============================

The plan places the engines in two columns either side of a central spine that
carries the sample bus and the table. The free timing-driven placement instead
set the 13 engines as tall strips side by side, each spanning most of the
lane's height, with the table across the middle. We tried the plan's
arrangement to see whether it shortens the paths.

The registers of each engine were put in a fence of their own: odd engines in
the east column, even ones in the west, stacked from 30 um above the south edge
to 6 um below the north edge, with a 12 um spine between the columns. The
engines' logic was left free, since the netlist is flat. Both runs used the
13-engine netlist of the first synthesis sweep.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS after global placement (ps)
     - TNS (ps)
     - Area (um2)
     - Detailed placement
   * - Free
     - 16.3
     - 0
     - 8,550
     - legal, WNS 52.1 ps after repair
   * - Two fenced columns
     - -92.4
     - -2,339.1
     - 8,698
     - failed: after design-rule repair the fences held 646 sites too few
       for their cells

The fences lengthen the paths between the central table and distributor and
the engines, whose metric rows and sample chunks cross the whole column. The
engines are therefore left to the placer, and the flow keeps no fences. The
floorplan's data flow is still held by the pins, the fixed capture row and the
placer's result, which keeps the capture and FIFO at the south edge and the
reassembly at the north edge.

Nothing further was tried, such as soft guides or fences for the engine logic,
or a wider spine.
