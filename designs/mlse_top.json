{
  "top": "mlse_top",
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
    "rtl/lane/mlse_lane.sv",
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
    "rtl/top/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "adc_fclk_0",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_1",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_2",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_3",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_4",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_5",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_6",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "adc_fclk_7",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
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
  "macros": [
    "fakeram7_128x64",
    "mlse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/mlse_top.func.sdc"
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
