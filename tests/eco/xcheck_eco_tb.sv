module xcheck_eco_tb;

  import xcheck_eco_pkg::*;

  mlse_tb u_bench ();

  // The lane netlist is flat, so the flag is reached by its net name. A lane
  // without the net output_hold_n cannot take the monitor.
  bind mlse_lane xcheck_eco_monitor u_xcheck_eco_monitor (
    .clk           (core_clk),
    .sts_reset     (sts_reset),
    .output_hold_n (output_hold_n),
    .frm_valid     (frm_valid),
    .tap_valid     (tap_valid)
  );

  // RUN CUT FOR THE SELF-TEST

  initial begin
    real stop_ns;
    if ($value$plusargs("xcheck_eco_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("xcheck-eco: run cut at %0.1f ns", $realtime);
      $finish;
    end
  end

  // SUMMARY AND VERDICT

  final begin
    int lanes_expected;
    int started;
    int reset;
    int checked;
    string failures [$];

    lanes_expected = mlse_ref_pkg::LANES;
    started = 0;
    reset = 0;
    checked = 0;
    for (int id = 0; id < monitors; id++) begin
      $display("xcheck-eco: %s, %0d cycles checked, %0d of them after the reset, unknown in %0d, %0d, %0d (output_hold_n, frm_valid, tap_valid)",
               lane_path[id], cycles_checked[id], cycles_released[id], unknown_hold[id], unknown_frm[id],
               unknown_tap[id]);
      if (started_unknown[id]) started++;
      else failures.push_back($sformatf("%s: output_hold_n was known before the first clock edge", lane_path[id]));
      if (reset_seen[id]) reset++;
      if (!reset_seen[id]) failures.push_back($sformatf("%s: sts_reset never rose", lane_path[id]));
      else if (!released[id]) failures.push_back($sformatf("%s: sts_reset never fell", lane_path[id]));
      else if (cycles_released[id] == 0) failures.push_back($sformatf("%s: no cycle checked after the reset", lane_path[id]));
      else if (unknown_hold[id] + unknown_frm[id] + unknown_tap[id] == 0) checked++;
      if (unknown_hold[id] + unknown_frm[id] + unknown_tap[id] != 0) begin
        failures.push_back($sformatf("%s: unknown outputs after the reset", lane_path[id]));
      end
    end
    $display("xcheck-eco: run %s, %0d of %0d lanes monitored, %0d started with output_hold_n unknown, %0d reset, %0d errors",
             u_bench.test_name, monitors, lanes_expected, started, reset, errors);
    if (monitors != lanes_expected) failures.push_back($sformatf("%0d monitors for %0d lanes", monitors, lanes_expected));

    if (failures.size() == 0 && errors == 0) begin
      $display("xcheck-eco: PASS, %0d of %0d lanes checked", checked, lanes_expected);
    end else begin
      foreach (failures[i]) $display("xcheck-eco: FAIL, %s", failures[i]);
      $display("xcheck-eco: FAIL, %0d of %0d lanes checked", checked, lanes_expected);
      $error("four-state check of the ECO netlist failed");
    end
  end

endmodule
