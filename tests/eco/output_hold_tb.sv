module output_hold_tb;

  import output_hold_pkg::*;

  mlse_tb u_bench ();

  bind mlse_lane output_hold_monitor #(
    .ENGINES (NUM_ENGINES)
  ) u_output_hold_monitor (
    .clk         (core_clk),
    .overrun     (engine_overrun),
    .frm_valid   (frm_valid),
    .tap_valid   (tap_valid),
    .sts_overrun (sts_overrun),
    .sts_reset   (sts_reset),
    .tbl_ready   (tbl_ready),
    .tbl_wr_en   (tbl_wr_en)
  );

  // REFERENCE TRACE

  logic [63:0] trace [TRACE_WORDS];

  initial begin
    string file_name;
    int count;

    if ($value$plusargs("hold_record=%s", file_name)) begin
      trace_file = $fopen(file_name, "w");
      if (trace_file == 0) $display("hold: cannot write %s", file_name);
    end
    if ($value$plusargs("hold_reference=%s", file_name)) begin
      for (int i = 0; i < TRACE_WORDS; i++) trace[i] = 'x;
      $readmemh(file_name, trace);
      count = 0;
      while (count < TRACE_WORDS && !$isunknown(trace[count])) begin
        if (trace[count][3:0] == EVENT_END) begin
          reference_end = longint'(trace[count][55:8]);
        end else begin
          reference[trace_key(int'(trace[count][63:56]), longint'(trace[count][55:8]))] = trace[count][3:0];
        end
        count++;
      end
      reference_loaded = (count > 0 && reference_end > 0);
      $display("hold: reference %s, %0d events up to cycle %0d", file_name, count, reference_end);
    end
  end

  // SUMMARY AND VERDICT

  final begin
    bit pass;

    if (trace_file != 0) begin
      $fdisplay(trace_file, "%016h", {8'hFF, 48'(last_cycle), 4'h0, EVENT_END});
      $fclose(trace_file);
    end
    $display("hold: run %s, %0d of %0d lanes monitored, %0d datapath resets ended, %0d table writes in the first cycle out of reset",
             u_bench.test_name, monitors, mlse_ref_pkg::LANES, resets_seen, first_cycle_writes);
    $display("hold: %0d overruns, %0d hold cycles checked, %0d holds cleared by software and held %0d cycles after, %0d ended by a reset",
             episodes, hold_cycles, episodes_cleared, held_after_clear, episodes_reset);
    if (reference_loaded) begin
      $display("hold: %0d lane cycles compared with the reference before cycle %0d; %0d overruns with a reference word or tap at t+1, %0d at t+2",
               compared_cycles, (compare_limit == NEVER) ? last_cycle : compare_limit, episodes_covered,
               episodes_late_seen);
    end
    $display("hold: %0d hold errors, %0d errors in all, %0d bench errors", hold_errors, errors,
             mlse_scoreboard_pkg::error_count);

    pass = 1;
    if (monitors != mlse_ref_pkg::LANES) begin
      $display("hold: FAIL, %0d monitors for %0d lanes", monitors, mlse_ref_pkg::LANES);
      pass = 0;
    end
    if (episodes == 0) begin
      $display("hold: FAIL, no overrun was seen");
      pass = 0;
    end
    if (hold_cycles == 0) begin
      $display("hold: FAIL, no hold cycle was checked");
      pass = 0;
    end
    if (!reference_loaded) begin
      $display("hold: FAIL, no reference trace was read");
      pass = 0;
    end else begin
      if (reference_end < ((compare_limit == NEVER) ? last_cycle : compare_limit)) begin
        $display("hold: FAIL, the reference ends at cycle %0d, before the compared cycles", reference_end);
        pass = 0;
      end
      if (episodes_covered == 0) begin
        $display("hold: FAIL, no overrun had a reference word or tap at t+1");
        pass = 0;
      end
      if (episodes_late_seen == 0) begin
        $display("hold: FAIL, no overrun had a reference word or tap at t+2");
        pass = 0;
      end
    end
    if (errors != 0 || mlse_scoreboard_pkg::error_count != 0) pass = 0;

    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("output hold check failed");
    end
  end

endmodule
