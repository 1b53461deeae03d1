Top sign-off, first full run
============================

The first whole ``signoff run signoff/mlse_top.toml`` read the top as laid
out in ``top-final`` (on the lane's placed abstract, before the lane had a
clock tree) together with the lane's routed views and GDS of 09:14. It is a
dirty run by intent: it shows what the next top layout must fix. Timing
constraints, clocks, macros, grid and placement passed.

.. code-block:: text

   PASS  sdc          29 of 29 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  macros       11 of 11 items passed
   ERROR rtl          final.v:65385: Failed to detect width for identifier \clk_cfg_out_3!
   FAIL  lvs          mlse_lane is not drawn as in its library
   FAIL  parasitics   530 of 15006 loaded nets have no or partial parasitics: adc_data_0[0] ...
   FAIL  electrical   714 ports meet logic with no buffer or pad between: adc_data_0[0] ...
   FAIL  slack        setup/func/SS: -0.15305 ns, scan_in[65] to u_metric_gen.tbl_data[9]$_DFFE_PP_/SI
                      hold/func/FF: -0.064572 ns, u_core_command.clear_overrun[5] to u_lane_5/ctl_clear_overrun
   FAIL  routing      rules/Lef58EolKeepOut/M5: 1184 markers, e.g. _02501_ and inst:u_lane_0 at 42.048 166.555 um

Causes and the work they set:

- The netlist names one of the ``cfg_clk_out`` buffer nets in a form that the
  netlist reader cannot size, which stops rtl, equiv, structure, crossings,
  gatesim, power and IR. The net names of that buffer chain must be plain.
- The top was laid out on the lane's placed abstract and is checked against
  the routed lane's GDS. The top must be laid out again on the routed views
  (LEF, Liberty per corner), which also removes the lane-branch delay
  buffers that were balanced to a lane without its tree.
- The ADC ports were drawn exactly on the lane pins, with no wire and no
  buffer at the top. Sign-off asks for a buffer at every switching port and
  parasitics on every loaded net, so each ADC port needs a short wire and a
  buffer, matched across the 65 pins of a lane to keep the capture spread.
- The func-mode scan inputs reach scan inputs of the strip through long
  routes; the hold misses into ``ctl_clear_overrun`` come from the placed
  lane view's early outputs and inputs. Both are for the next layout.
- The end-of-line keep-out markers sit where top wires meet the lanes' north
  pins on M5; the top's pin access to the lane needs a keep-out margin.

Not run or not finished in this run: IR drop, power and gate-level
simulation (stopped by the netlist name), and DRC was still running when
this record was written.
