Floorplan and CI checks on bad inputs
=====================================

Each check of the lane flow was run once on an input made bad on purpose, on
the databases and DEF files of the lane runs recorded here, to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SDC objects (global placement)
     - an extra ``set_false_path -to [get_cells u_no_such_block.*]``
     - stops: the query matches nothing
   * - Unconstrained endpoints
     - the SDC without the ``adc_fclk`` clock
     - stops: 1,175 unconstrained endpoints
   * - Macros
     - a ``fakeram7_128x64`` turned R90, then one placed outside the core
     - stops on each
   * - Supplies
     - one cell's VDD pin taken off its net
     - stops: 1 supply pin open
   * - Grid (floorplan)
     - the M5 straps of VDD removed
     - stops: VDD is cut into 313 parts
   * - ``check_floorplan.py`` pin sides
     - ``adc_data[5]`` moved to the north edge
     - fails pins/sides and pins/adc_order
   * - ``check_floorplan.py`` bands
     - one M6 band removed
     - fails m6/bands (840 of 2,610 tracks)
   * - ``check_floorplan.py`` scan
     - one scan flop turned back into ``DFFHQNx1``
     - fails scan/flops
   * - ``check_floorplan.py`` reading
     - the DEF cut in half, and a settings line it cannot read
     - fails with a read error on each
   * - ``check_floorplan.py --chains stitched``
     - a trial stitching with the rising-edge ADC flops first and one
       core_clk flop in chain 0
     - fails scan/domains and scan/chain0_order

The stitched mode of ``check_floorplan.py`` was tried on a trial stitching made
for the purpose (chain 0 the ADC flops, chains 1 to 7 the core flops in
netlist order), where it passed, and on the bad one above. It has not yet seen
the chains of the real stitching step.
