{
  "top": "mlse_lane",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync_async.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_distributor.sv",
    "rtl/lane/lane_table.sv",
    "rtl/lane/lane_engine.sv",
    "rtl/lane/lane_reassembly.sv",
    "rtl/lane/mlse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "adc_fclk",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/top/mlse_top_pkg.sv",
      "rtl/top/top_clocking.sv",
      "rtl/top/hist_sram.sv",
      "rtl/top/hist_unit.sv",
      "rtl/top/metric_log.sv",
      "rtl/top/metric_gen.sv",
      "rtl/top/core_command.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/table_mux.sv",
      "rtl/top/frm_out.sv",
      "rtl/top/mlse_top.sv",
      "tb/mlse_ref_pkg.sv",
      "tb/mlse_scoreboard_pkg.sv",
      "tb/adc_driver.sv",
      "tb/axi_master.sv",
      "tb/framer_monitor.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=fast_adc",
      "+test=vectors",
      "+test=adc_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=adaptive",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/mlse_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance of Fractionally Spaced MLSE in OOK and PAM4 Bandwidth Limited Optical Systems (Telfor Journal, 2015)"
    ]
  }
}
