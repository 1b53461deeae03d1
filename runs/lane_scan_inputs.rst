Scan inputs parked on the enable
================================

The first scan swap joined each scan flop's enable to ``scan_en`` and left its
scan input open until the chains are stitched. The equivalence check of the
global placement netlist against the RTL refused it at once: an open input pin
is compared, and it has no source.

The fix joins each scan input to ``scan_en`` as well, which is 0 in functional
mode, so the scan input is never selected and the netlist has no open pin. The
stitching step later moves every scan input to its chain. A side effect is
that the unconstrained-endpoint check no longer has to leave open scan inputs
out, so that exception was removed from it, and any unconstrained endpoint now
fails the stage.

Both runs used the 13-engine netlist of the first synthesis sweep, with the
same floorplan. The RTL had changed after that sweep, so the second run was
compared with the synthesized netlist. The netlists of the first full
placement, from the current RTL, were proven equal to the RTL itself
(``lane_place_first``).

.. list-table::
   :header-rows: 1

   * - Scan inputs
     - Equivalence of the global placement netlist
     - WNS after global placement (ps)
     - Unconstrained endpoints left out
   * - Open
     - refused against the RTL: open input
     - 16.3
     - 12,141 scan inputs
   * - On ``scan_en``
     - equal to the synthesized netlist, 40 s
     - 20.1
     - none

The enable net now carries twice the pins, and placement buffers it as one
tree. Its extra load had no visible cost in this run.
