Scan chains of the top
======================

The top's own registers are swapped to scan flip-flops at the start of
placement and stitched by location after the first global placement, into the
four top chains ``scan_in[67:64]`` to ``scan_out[67:64]``. Every register in a
chain is clocked by core_clk or by cfg_clk, the gated branch of the same
tree, so in shift all of them take scan_clk through the core root.

Left out are the synchronizer and reset-synchronizer stages (``stage1`` to
``stage4``) and the cfg_clk toggle ``u_clocking.cfg_enable``. The six flops
with an asynchronous clear are all among those stages
(``u_clocking.u_cfg_port`` and the ``u_sync`` stages of both reset
synchronizers), and the swap stops if it meets one that is not.

Order
-----

The flops are split by x into one run per chain, west to east. Each chain
goes out from the centre along the lower half of its run and comes back
along the upper half, in columns of 6 um, so that both ends face the scan
ports at the centre of the north edge. After the clock tree the middle of
each chain is grouped by clock leaf, in the order in which the chain first
meets each leaf, and the first and last flop keep their place.

.. list-table:: ``top-final``
   :header-rows: 1

   * - Item
     - Value
   * - Flops swapped to SDFH, left out
     - 1,975, 11
   * - Chains 64 to 67
     - 493, 494, 494, 494 flops
   * - Links within one clock leaf
     - 1,896 of 1,971
   * - ``scan_en`` buffer tree
     - 164 leaf nets, at most 24 loads on one
   * - Hold buffers ahead of SI pins, all buffers of hold repair
     - 85, 1,531

Every SDFH has QN only, so each stage inverts the shifted bit. The chain list
for the scan shift simulation is ``flow/top/scan_chains.tsv``, written by the
clock-tree stage and copied by ``make chains-top``. The final stage checks it
against the routed database::

  check_scan_chains: 4 chains, 1975 flops, as listed

Faults
------

- The first stitch stopped with ``scan_stitch: g_hist\[0\].u_hist.gen_active$_DFFE_PP_
  is stitched already``. The SI pins are parked on ``scan_en`` until the
  stitch, and the timed global placement had already buffered that net
  through pairs of inverters. The stitch now follows buffers and inverters
  back to the port, and removes the repeaters that are left without loads.
- The chain order by location alone put neighbours on different clock
  leaves, whose skew in shift cost hold buffers on most links. In
  ``top-route-3`` 2,086 hold buffers stood ahead of SI pins after routing.
  With the grouping by leaf, ``top-scan-reorder`` had 546 after its clock-tree
  stage. The two counts come from different stages, so the saving is
  approximate. In ``top-final``, with the strip's own H-tree, 85 remain.

The checks were seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Report line
   * - Two neighbours of chain 65 swapped in the list
     - ``check_scan_chains: 3 faults, such as chain 65 position 10 takes SI
       from u_axi_regs.row_data\[34\]$_DFFE_PP_/QN, not ...``
   * - Swap without the synchronizer patterns
     - ``scan_swap: asynchronous flops outside the synchronizers:
       u_clocking.u_cfg_port.stage1$_DFF_PN0_, ...``

Not run
-------

No scan shift simulation, ATPG or equivalence check of the scan netlist was
run here. The lane's chains are not stitched in its view yet, so the 64 lane
scan outputs are left out of the endpoint check.
