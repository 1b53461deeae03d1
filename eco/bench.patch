--- a/designs/mlse_lane.json
+++ b/designs/mlse_lane.json
@@ -81,7 +81,8 @@
       "+test=cfg_reset",
       "+test=registers",
       "+test=adaptive",
-      "+test=clock_stop"
+      "+test=clock_stop",
+      "+test=overrun_hold"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/mlse_top.json
+++ b/designs/mlse_top.json
@@ -155,7 +155,8 @@
       "+test=cfg_reset",
       "+test=registers",
       "+test=adaptive",
-      "+test=clock_stop"
+      "+test=clock_stop",
+      "+test=overrun_hold"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -1612,9 +1612,256 @@
     finish_checks();
   endtask
 
+  // OVERRUN AND OUTPUT HOLD
+
+  // Lane 0 is the lane that the lane-level runs test, so it is the one that overruns
+  localparam int HOLD_LANE = 0;
+  localparam real HOLD_FAST_SCALE = 0.75;
+  localparam int HOLD_BINS = 8;
+  localparam int HOLD_RESET_CYCLES = 16;
+  localparam int HOLD_CYCLES = 500;
+
+  bit hold_watch [LANES];
+  int release_lead;                        // the first write served after a release comes this late
+
+  always @(negedge core_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (hold_watch[lane] && frm_valid[lane] === 1'b1) begin
+        report_error($sformatf("lane %0d frm_valid during its output hold (data %016h)", lane, frm_data[lane]));
+      end
+    end
+  end
+
+  // Stays inside the current core cycle, so that the release lies in a known cycle
+  task automatic release_in_cycle(int lane);
+    realtime rise;
+    rise = core_rise_time;
+    #0.1;
+    while (!reset_time_safe()) begin
+      #0.011;
+      if (core_rise_time != rise) begin
+        report_error($sformatf("lane %0d: no time for the ADC reset release inside its core cycle", lane));
+        break;
+      end
+    end
+    adc_rst_n[lane] = 1'b1;
+  endtask
+
+  // An ADC reset of the lane, and a table write to it presented lead cycles after the cycle of the
+  // release. The write is presented at the cfg_clk falling edge nine core cycles after a rising one.
+  task automatic reset_and_write(int lane, int lead, output logic [1:0] response);
+    logic [39:0] row;
+
+    set_adc_reset(lane, 0);
+    cycles(HOLD_RESET_CYCLES);
+    reg_check(lane_status_address(lane), 32'h1 << LANE_IN_RESET,
+              (32'h1 << LANE_IN_RESET) | (32'h1 << LANE_TBL_READY) | (32'h1 << LANE_OVERRUN));
+
+    @(posedge cfg_clk_out);
+    fork
+      begin
+        cycles(9 - lead);
+        release_in_cycle(lane);
+      end
+      begin
+        cycles(8);
+        u_axi.write(ADDR_TBL_WRITE, table_command(lane, 0), 4'hF, response);
+      end
+    join
+    row = table_row(default_table(), 0);
+    if (response === OKAY) lane_model(lane).table_write(0, row, 8'h00);
+  endtask
+
+  // The least lead at which the write is served meets the first cycle in which the lane is out of
+  // reset. It is found on plain ADC resets, in rising order, and one lead more must be served too.
+  task automatic find_release_lead(int lane);
+    logic [1:0] response;
+    release_lead = -100;
+    for (int lead = -3; lead <= 9; lead++) begin
+      reset_and_write(lane, lead, response);
+      if (response !== OKAY && response !== SLVERR) begin
+        report_error($sformatf("table write %0d cycles after the ADC reset release: response %s", lead,
+                               response_name(response)));
+      end
+      if (release_lead != -100) begin
+        if (response !== OKAY) begin
+          report_error($sformatf("table write %0d cycles after the ADC reset release refused, %0d cycles was served",
+                                 lead, release_lead));
+        end
+        break;
+      end
+      if (response === OKAY) begin
+        if (lead == -3) report_error("table write 3 cycles before the ADC reset release was served");
+        release_lead = lead;
+      end
+    end
+    if (release_lead == -100) begin
+      report_error("no table write up to 9 cycles after the ADC reset release was served");
+      release_lead = 9;
+    end
+    report_note($sformatf("lane %0d: the first table write served comes %0d cycles after the cycle of the ADC reset release",
+                          lane, release_lead));
+  endtask
+
+  // The last block of a stream may have left only in part before the hold
+  function automatic void check_partial_block(int lane);
+    LaneStream stream;
+    block_decisions_t expected;
+    stream = lane_model(lane).current;
+    if (stream.received.size() == 0) return;
+    if (BLOCK_STEP*stream.next_block + BLOCK_LENGTH > stream.sample_base + stream.samples.size()) begin
+      report_error($sformatf("%s: the samples of block %0d, which left in part, were not all taken", stream.name(),
+                             stream.next_block));
+      return;
+    end
+    expected = equalize(stream.block_samples(stream.next_block), stream.tables[stream.forced_table(stream.next_block)]);
+    for (int j = 0; j < stream.received.size(); j++) begin
+      if (stream.received[j] != expected[j]) begin
+        report_error($sformatf("%s block %0d: decision %0d of the part that left before the hold is %0d, expected %0d",
+                               stream.name(), stream.next_block, j, stream.received[j], expected[j]));
+        break;
+      end
+    end
+  endfunction
+
+  // The lane's busiest bins by the taps of its checked blocks
+  function automatic void busiest_bins(int lane, output int busy_bins [HOLD_BINS]);
+    LaneModel model;
+    bit taken [BINS];
+    model = lane_model(lane);
+    for (int h = 0; h < BINS; h++) taken[h] = 0;
+    for (int i = 0; i < HOLD_BINS; i++) begin
+      busy_bins[i] = -1;
+      for (int h = 0; h < BINS; h++) begin
+        if (!taken[h] && (busy_bins[i] < 0 || model.hist[h] > model.hist[busy_bins[i]])) busy_bins[i] = h;
+      end
+      taken[busy_bins[i]] = 1;
+    end
+  endfunction
+
+  // One lane runs a third fast until an engine overruns. From the hold on no word of it may leave,
+  // through a clear of its overrun flag, until its datapath is reset. The other lanes go on at rate.
+  task automatic test_overrun_hold();
+    LaneModel model;
+    logic [31:0] value;
+    logic [1:0] response;
+    logic [39:0] row;
+    realtime speed_up;
+    realtime seen;
+    realtime window_start;
+    bit overrun;
+    int busy_bins [HOLD_BINS];
+    logic [31:0] first_counts [HOLD_BINS];
+    longint due;
+
+    set_sources(0, 600);
+    start_up(0);
+    cycles(100);
+    manual_mode(1);
+    row = table_row(default_table(), 0);
+    reg_write(ADDR_TBL_ROW_LO, row[31:0]);
+    reg_write(ADDR_TBL_ROW_HI, {24'h0, row[39:32]});
+    find_release_lead(HOLD_LANE);
+
+    // The speed-up is placed so that the lane presents a tap in cycle t+1 and a word in cycle t+2 without
+    // the hold, where a hold that starts a cycle early or late differs at the lane's ports.
+    cycles(315);
+
+    // the other lanes are counted from here to the restart of the held lane
+    @(posedge core_clk);
+    window_start = core_rise_time;
+    for (int lane = 0; lane < LANES; lane++) begin
+      model = lane_model(lane);
+      model.window_start = window_start;
+      model.window_end = 1.0e12;
+    end
+
+    // a third fast until the overrun flag is seen
+    model = lane_model(HOLD_LANE);
+    adc_period[HOLD_LANE] = ADC_PERIOD_NS * HOLD_FAST_SCALE;
+    speed_up = $realtime;
+    do begin
+      reg_read(lane_status_address(HOLD_LANE), value);
+      overrun = value[LANE_OVERRUN];
+    end while (!overrun && $realtime < speed_up + 1000 * period_ns);
+    adc_period[HOLD_LANE] = ADC_PERIOD_NS;
+    seen = $realtime;
+    if (!overrun) begin
+      report_error($sformatf("lane %0d did not overrun within 1000 cycles at %0.2f of the ADC period", HOLD_LANE,
+                             HOLD_FAST_SCALE));
+      finish_checks();
+      return;
+    end
+    report_note($sformatf("lane %0d: overrun seen %0d cycles after the speed-up, %0d words before it, the last %0d cycles before",
+                          HOLD_LANE, int'((seen - speed_up) / period_ns), model.current.word_count,
+                          int'((seen - model.last_word_time) / period_ns)));
+    if (model.current.word_count < 20 || seen - model.last_word_time > 40 * period_ns) begin
+      report_error($sformatf("lane %0d was not presenting words when its overrun was seen", HOLD_LANE));
+    end
+
+    // The read that saw the flag sampled it in the cycle after the overrun at the earliest, and
+    // frm_valid_L is low from the third, so the watch starts two cycles after the read.
+    cycles(2);
+    hold_watch[HOLD_LANE] = 1;
+    check_partial_block(HOLD_LANE);
+
+    // a clear lowers the flag and leaves the hold
+    cycles(100);
+    reg_write(lane_status_address(HOLD_LANE), 32'h1);
+    reg_check(lane_status_address(HOLD_LANE), 32'h0, (32'h1 << LANE_OVERRUN) | (32'h1 << LANE_IN_RESET));
+
+    // no tap is counted in the hold
+    busiest_bins(HOLD_LANE, busy_bins);
+    for (int i = 0; i < HOLD_BINS; i++) begin
+      reg_read(hist_address(HOLD_LANE, busy_bins[i] / 16, busy_bins[i] % 16, 0), first_counts[i]);
+    end
+    #(seen + HOLD_CYCLES * period_ns - $realtime);
+    reg_check(lane_status_address(HOLD_LANE), 32'h0, (32'h1 << LANE_OVERRUN) | (32'h1 << LANE_IN_RESET));
+    for (int i = 0; i < HOLD_BINS; i++) begin
+      reg_read(hist_address(HOLD_LANE, busy_bins[i] / 16, busy_bins[i] % 16, 0), value);
+      if (value !== first_counts[i]) begin
+        report_error($sformatf("lane %0d bin %0d counted %0d taps during the output hold (%0d, then %0d)", HOLD_LANE,
+                               busy_bins[i], value - first_counts[i], first_counts[i], value));
+      end
+    end
+
+    // a datapath reset ends the hold, and a table write meets its first cycle out of reset
+    reset_and_write(HOLD_LANE, release_lead, response);
+    hold_watch[HOLD_LANE] = 0;
+    if (response !== OKAY) begin
+      report_error($sformatf("table write in the first cycle after the reset that ended the hold: response %s",
+                             response_name(response)));
+    end
+    reg_check(lane_status_address(HOLD_LANE), 32'h1 << LANE_TBL_READY, 32'h1F);
+    cycles(400);
+    report_note($sformatf("lane %0d: %0d words in the 400 cycles after the reset", HOLD_LANE, model.current.word_count));
+    if (model.current.word_count < 20) begin
+      report_error($sformatf("lane %0d presented %0d words in the 400 cycles after the reset that ended its hold",
+                             HOLD_LANE, model.current.word_count));
+    end
+
+    // the other lanes at rate and within the latency
+    @(posedge core_clk);
+    due = longint'((core_rise_time - window_start) / ADC_PERIOD_NS * 32.0 / 64.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      model = lane_model(lane);
+      model.window_end = core_rise_time;
+      if (lane == HOLD_LANE) continue;
+      if (model.window_words < due - 2) begin
+        report_error($sformatf("lane %0d presented %0d words from the speed-up of lane %0d to its restart, %0d are due",
+                               lane, model.window_words, HOLD_LANE, due));
+      end
+      if (model.max_latency > 104) report_error($sformatf("lane %0d latency %0d cycles", lane, model.max_latency));
+    end
+    finish_checks();
+  endtask
+
   // Four-state check of the control outputs after reset; it means something only in a four-state simulator
+  // With routed lane netlists each lane's scan_out is the last flop of a chain, which has no reset.
   task automatic test_xcheck();
     logic [31:0] value;
+    bit stitched_lanes;
+    stitched_lanes = $test$plusargs("stitched_lanes");
     set_sources(0, 300);
     start_up(0);
     cycles(20);
@@ -1631,7 +1878,7 @@
           if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) report_error("axi_rresp is unknown");
           if ($isunknown(axi_bresp) || $isunknown(axi_rresp)) report_error("an AXI response output is unknown");
           if ($isunknown(cfg_clk_out)) report_error("cfg_clk_out is unknown");
-          if ($isunknown(scan_out)) report_error("scan_out is unknown");
+          if ($isunknown(stitched_lanes ? scan_out[67:64] : scan_out)) report_error("scan_out is unknown");
           @(posedge core_clk);
           if ($isunknown(cfg_clk_out)) report_error("cfg_clk_out is unknown");
         end
@@ -1707,6 +1954,7 @@
       "registers": test_registers();
       "adaptive": test_adaptive();
       "clock_stop": test_clock_stop();
+      "overrun_hold": test_overrun_hold();
       "xcheck": test_xcheck();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
