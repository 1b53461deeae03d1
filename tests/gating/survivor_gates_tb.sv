module survivor_gates_tb;

  import survivor_gate_pkg::*;

  mlse_tb u_bench ();

  // Every engine of every lane gets its own monitor. A missing gate instance
  // is an elaboration error, not a gate left unchecked.
  bind lane_engine survivor_gate_monitor u_survivor_gate_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .acs_clk   (u_acs_gate.gclk),
    .first_acs (first_acs),
    .group_clk ({g_survivor_group[7].u_gate.gclk,
                 g_survivor_group[6].u_gate.gclk,
                 g_survivor_group[5].u_gate.gclk,
                 g_survivor_group[4].u_gate.gclk,
                 g_survivor_group[3].u_gate.gclk,
                 g_survivor_group[2].u_gate.gclk,
                 g_survivor_group[1].u_gate.gclk,
                 g_survivor_group[0].u_gate.gclk})
  );

  // RUN CUT FOR THE SELF-TEST

  initial begin
    real stop_ns;
    if ($value$plusargs("gating_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("gating: run cut at %0.1f ns", $realtime);
      $finish;
    end
  end

  // SUMMARY AND VERDICT

  final begin
    int  engines_expected;
    bit  pass;

    engines_expected = mlse_ref_pkg::LANES * u_bench.dut.u_lane_0.NUM_ENGINES;
    $display("gating: run %s, %0d of %0d engines monitored, %0d with a whole block", u_bench.test_name, engines,
             engines_expected, engines_with_block);
    $display("gating: %0d gates checked of %0d, %0d blocks checked, %0d cut by a reset, %0d still open at the end",
             gates_reached, engines_expected * GROUPS, blocks, blocks_cut, blocks_open);
    $display("gating: %0d steps, %0d stalled cycles inside blocks, %0d group pulses counted", steps, stalled_cycles,
             pulses);
    for (int g = 0; g < GROUPS; g++) begin
      $display("gating: group %0d, steps %0d to %0d, %0d pulses a block, %0d counted", g, first_step(g), STEPS - 1,
               pulses_per_block(g), group_pulses[g]);
    end
    $display("gating: %0d gate errors, %0d bench errors", errors, mlse_scoreboard_pkg::error_count);

    pass = 1;
    if (engines != engines_expected) begin
      $display("gating: FAIL, %0d monitors for %0d engines", engines, engines_expected);
      pass = 0;
    end
    if (blocks == 0) begin
      $display("gating: FAIL, no block was seen");
      pass = 0;
    end
    if (engines_with_block != engines) begin
      $display("gating: FAIL, %0d engines never finished a block", engines - engines_with_block);
      pass = 0;
    end
    if (gates_reached != engines * GROUPS) begin
      $display("gating: FAIL, %0d gates never pulsed in a whole block", engines * GROUPS - gates_reached);
      pass = 0;
    end
    if (errors != 0 || mlse_scoreboard_pkg::error_count != 0) pass = 0;

    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("survivor gate check failed");
    end
  end

endmodule
