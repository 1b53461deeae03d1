--- a/designs/mlse_lane.json
+++ b/designs/mlse_lane.json
@@ -82,7 +82,9 @@
       "+test=registers",
       "+test=adaptive",
       "+test=clock_stop",
-      "+test=overrun_hold"
+      "+test=overrun_hold",
+      "+test=write_response_owed +then=read_data_owed",
+      "+test=epoch_length_raised +then=cfg_reset_port"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/mlse_top.json
+++ b/designs/mlse_top.json
@@ -156,7 +156,9 @@
       "+test=registers",
       "+test=adaptive",
       "+test=clock_stop",
-      "+test=overrun_hold"
+      "+test=overrun_hold",
+      "+test=write_response_owed +then=read_data_owed",
+      "+test=epoch_length_raised +then=cfg_reset_port"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -1856,6 +1856,576 @@
     finish_checks();
   endtask
 
+  // REGISTER PORT: ONE TRANSFER AT A TIME
+
+  // The port is sampled 0.1 ns before every cfg_clk rising edge, where both the master's requests,
+  // which change at the falling edge, and the port's outputs have settled. The flags then tell the
+  // drivers below, at the next falling edge, what that rising edge took.
+  bit port_watch = 0;
+  bit aw_fire;
+  bit w_fire;
+  bit b_fire;
+  bit ar_fire;
+  bit r_fire;
+  int writes_taken;
+  int responses_taken;
+  int reads_taken;
+  int replies_taken;
+  bit response_waiting = 0;
+  bit reply_waiting = 0;
+
+  // requests of one stream, in the order presented
+  logic [15:0] stream_write_address [$];
+  logic [31:0] stream_write_data [$];
+  logic [1:0] stream_write_response [$];
+  int stream_write_hold [$];               // cycles that bready stays low once bvalid is seen
+  logic [15:0] stream_read_address [$];
+  logic [31:0] stream_read_data [$];
+  logic [31:0] stream_read_mask [$];
+  logic [1:0] stream_read_response [$];
+  int stream_read_hold [$];                // cycles that rready stays low once rvalid is seen
+
+  // cfg reset at the port
+  bit port_steady_check = 0;
+  bit cfg_reset_window = 0;                // from the fall of cfg_rst_n to its release
+  int edges_after_fall = 0;
+
+  function automatic logic [4:0] port_outputs();
+    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
+  endfunction
+
+  // A response taken at an edge settles its write before an address taken at the same edge is counted
+  function automatic void check_port_order();
+    if (axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && axi_awready !== axi_wready) begin
+      report_error($sformatf("axi_awready %b and axi_wready %b differ with both valids high", axi_awready, axi_wready));
+    end
+
+    if (b_fire) begin
+      if (responses_taken >= writes_taken) begin
+        report_error($sformatf("B response %s without an owed write", response_name(axi_bresp)));
+      end else if (axi_bresp !== stream_write_response[responses_taken]) begin
+        report_error($sformatf("write %0d (%04h): response %s, expected %s", responses_taken,
+                               stream_write_address[responses_taken], response_name(axi_bresp),
+                               response_name(stream_write_response[responses_taken])));
+      end
+      responses_taken++;
+    end
+    if (aw_fire) begin
+      if (writes_taken > responses_taken) begin
+        report_error($sformatf("write address %04h taken while the response of an earlier write (%04h) is owed",
+                               axi_awaddr, stream_write_address[responses_taken]));
+      end
+      writes_taken++;
+    end
+    if (response_waiting && axi_bvalid !== 1'b1) report_error("axi_bvalid fell before the response was taken");
+    response_waiting = (axi_bvalid === 1'b1 && !b_fire);
+
+    if (r_fire) begin
+      if (replies_taken >= reads_taken) begin
+        report_error($sformatf("R data %08h (%s) without an owed read", axi_rdata, response_name(axi_rresp)));
+      end else if (axi_rresp !== stream_read_response[replies_taken] ||
+                   (axi_rdata & stream_read_mask[replies_taken]) !==
+                   (stream_read_data[replies_taken] & stream_read_mask[replies_taken]) ||
+                   (axi_rresp === SLVERR && axi_rdata !== 32'h0)) begin
+        report_error($sformatf("read %0d (%04h): data %08h %s, expected %08h under mask %08h, %s", replies_taken,
+                               stream_read_address[replies_taken], axi_rdata, response_name(axi_rresp),
+                               stream_read_data[replies_taken], stream_read_mask[replies_taken],
+                               response_name(stream_read_response[replies_taken])));
+      end
+      replies_taken++;
+    end
+    if (ar_fire) begin
+      if (reads_taken > replies_taken) begin
+        report_error($sformatf("read address %04h taken while the data of an earlier read (%04h) is owed",
+                               axi_araddr, stream_read_address[replies_taken]));
+      end
+      reads_taken++;
+    end
+    if (reply_waiting && axi_rvalid !== 1'b1) report_error("axi_rvalid fell before the data was taken");
+    reply_waiting = (axi_rvalid === 1'b1 && !r_fire);
+  endfunction
+
+  // The second edge after the fall of cfg_rst_n is the last that may take a transfer, and from it
+  // every ready and valid output is low until the release.
+  function automatic void check_reset_window(logic [4:0] outputs, int edge_number);
+    if (edge_number >= 2 && outputs !== 5'b0) begin
+      report_error($sformatf("awready wready arready bvalid rvalid %b after cfg_clk edge %0d of the cfg reset",
+                             outputs, edge_number));
+    end
+  endfunction
+
+  always @(posedge cfg_clk_out) begin
+    logic [4:0] early;
+    logic [4:0] late;
+    if (cfg_reset_window) edges_after_fall++;
+    #0.1;
+    early = port_outputs();
+    if (cfg_reset_window) check_reset_window(early, edges_after_fall);
+    #(2.0*period_ns - 0.2);
+    late = port_outputs();
+    aw_fire = (axi_awvalid === 1'b1 && axi_awready === 1'b1);
+    w_fire = (axi_wvalid === 1'b1 && axi_wready === 1'b1);
+    b_fire = (axi_bvalid === 1'b1 && axi_bready === 1'b1);
+    ar_fire = (axi_arvalid === 1'b1 && axi_arready === 1'b1);
+    r_fire = (axi_rvalid === 1'b1 && axi_rready === 1'b1);
+    if (port_steady_check && late !== early) begin
+      report_error($sformatf("AXI outputs changed between cfg_clk rising edges (awready wready arready bvalid rvalid %b, then %b)",
+                             early, late));
+    end
+    if (cfg_reset_window) begin
+      check_reset_window(late, edges_after_fall);
+      if (aw_fire || w_fire || b_fire || ar_fire || r_fire) begin
+        if (edges_after_fall >= 2) begin
+          report_error($sformatf("transfer taken at cfg_clk edge %0d of the cfg reset", edges_after_fall + 1));
+        end else begin
+          report_note($sformatf("handshake at cfg_clk edge %0d of the cfg reset (aw w b ar r %b%b%b%b%b)",
+                                edges_after_fall + 1, aw_fire, w_fire, b_fire, ar_fire, r_fire));
+        end
+      end
+    end
+    if (port_watch) check_port_order();
+  end
+
+  task automatic queue_write(logic [15:0] address, logic [31:0] data, logic [1:0] response, int hold = 0);
+    stream_write_address.push_back(address);
+    stream_write_data.push_back(data);
+    stream_write_response.push_back(response);
+    stream_write_hold.push_back(hold);
+  endtask
+
+  task automatic queue_read(logic [15:0] address, logic [31:0] data, logic [31:0] mask = 32'hFFFF_FFFF,
+                            logic [1:0] response = OKAY, int hold = 0);
+    stream_read_address.push_back(address);
+    stream_read_data.push_back(data);
+    stream_read_mask.push_back(mask);
+    stream_read_response.push_back(response);
+    stream_read_hold.push_back(hold);
+  endtask
+
+  // Each request is presented at the falling edge after the previous one was taken, so the valids
+  // stay high from one request to the next.
+  task automatic present_writes();
+    bit address_pending;
+    bit data_pending;
+    int waited;
+    if (stream_write_address.size() > 0) @(negedge cfg_clk_out);
+    for (int index = 0; index < stream_write_address.size(); index++) begin
+      u_axi.awaddr = stream_write_address[index];
+      u_axi.awvalid = 1'b1;
+      u_axi.wdata = stream_write_data[index];
+      u_axi.wstrb = 4'hF;
+      u_axi.wvalid = 1'b1;
+      address_pending = 1;
+      data_pending = 1;
+      waited = 0;
+      while (address_pending || data_pending) begin
+        @(negedge cfg_clk_out);
+        if (aw_fire) begin
+          address_pending = 0;
+          u_axi.awvalid = 1'b0;
+        end
+        if (w_fire) begin
+          data_pending = 0;
+          u_axi.wvalid = 1'b0;
+        end
+        if (++waited > 400) begin
+          report_error($sformatf("write %0d (%04h) not taken within 400 cfg_clk cycles", index, stream_write_address[index]));
+          u_axi.awvalid = 1'b0;
+          u_axi.wvalid = 1'b0;
+          return;
+        end
+      end
+    end
+  endtask
+
+  task automatic accept_responses();
+    int held;
+    int waited;
+    for (int index = 0; index < stream_write_address.size(); index++) begin
+      u_axi.bready = (stream_write_hold[index] == 0);
+      held = 0;
+      waited = 0;
+      while (responses_taken <= index) begin
+        @(negedge cfg_clk_out);
+        if (responses_taken > index) break;
+        if (!u_axi.bready && axi_bvalid === 1'b1) begin
+          held++;
+          if (held >= stream_write_hold[index]) u_axi.bready = 1'b1;
+        end
+        if (++waited > 400) begin
+          report_error($sformatf("no response to write %0d (%04h) within 400 cfg_clk cycles", index,
+                                 stream_write_address[index]));
+          u_axi.bready = 1'b0;
+          return;
+        end
+      end
+    end
+    u_axi.bready = 1'b0;
+  endtask
+
+  task automatic present_reads();
+    int waited;
+    if (stream_read_address.size() > 0) @(negedge cfg_clk_out);
+    for (int index = 0; index < stream_read_address.size(); index++) begin
+      u_axi.araddr = stream_read_address[index];
+      u_axi.arvalid = 1'b1;
+      waited = 0;
+      do begin
+        @(negedge cfg_clk_out);
+        if (++waited > 400) begin
+          report_error($sformatf("read %0d (%04h) not taken within 400 cfg_clk cycles", index, stream_read_address[index]));
+          u_axi.arvalid = 1'b0;
+          return;
+        end
+      end while (!ar_fire);
+      u_axi.arvalid = 1'b0;
+    end
+  endtask
+
+  task automatic accept_replies();
+    int held;
+    int waited;
+    for (int index = 0; index < stream_read_address.size(); index++) begin
+      u_axi.rready = (stream_read_hold[index] == 0);
+      held = 0;
+      waited = 0;
+      while (replies_taken <= index) begin
+        @(negedge cfg_clk_out);
+        if (replies_taken > index) break;
+        if (!u_axi.rready && axi_rvalid === 1'b1) begin
+          held++;
+          if (held >= stream_read_hold[index]) u_axi.rready = 1'b1;
+        end
+        if (++waited > 400) begin
+          report_error($sformatf("no data for read %0d (%04h) within 400 cfg_clk cycles", index,
+                                 stream_read_address[index]));
+          u_axi.rready = 1'b0;
+          return;
+        end
+      end
+    end
+    u_axi.rready = 1'b0;
+  endtask
+
+  // Runs the queued requests, then watches 20 more cycles for a response that nothing asked for
+  task automatic run_port_stream();
+    realtime started;
+    started = $realtime;
+    writes_taken = 0;
+    responses_taken = 0;
+    reads_taken = 0;
+    replies_taken = 0;
+    response_waiting = 0;
+    reply_waiting = 0;
+    u_axi.write_outstanding = 1;
+    u_axi.read_outstanding = 1;
+    port_watch = 1;
+    fork
+      present_writes();
+      accept_responses();
+      present_reads();
+      accept_replies();
+    join
+    repeat (20) @(negedge cfg_clk_out);
+    port_watch = 0;
+    u_axi.write_outstanding = 0;
+    u_axi.read_outstanding = 0;
+    if (writes_taken != stream_write_address.size() || responses_taken != writes_taken) begin
+      report_error($sformatf("%0d writes presented, %0d taken, %0d responses", stream_write_address.size(),
+                             writes_taken, responses_taken));
+    end
+    if (reads_taken != stream_read_address.size() || replies_taken != reads_taken) begin
+      report_error($sformatf("%0d reads presented, %0d taken, %0d answered", stream_read_address.size(),
+                             reads_taken, replies_taken));
+    end
+    report_note($sformatf("%0d writes and %0d reads taken and answered in %0d cfg_clk cycles", responses_taken,
+                          replies_taken, int'(($realtime - started) / (2.0*period_ns))));
+    stream_write_address.delete();
+    stream_write_data.delete();
+    stream_write_response.delete();
+    stream_write_hold.delete();
+    stream_read_address.delete();
+    stream_read_data.delete();
+    stream_read_mask.delete();
+    stream_read_response.delete();
+    stream_read_hold.delete();
+  endtask
+
+  // Core writes (W1C, TBL_WRITE, TBL_SWAP), each followed at once by the next write, which must wait
+  // until the core write's response has been taken. Some responses are held by the master.
+  task automatic test_write_response_owed();
+    logic [39:0] row;
+    longint samples_before;
+
+    set_sources(0, 600);
+    start_up(0);
+    cycles(300);
+    manual_mode(1);
+    row = table_row(lane_model(3).active_table(), 0);
+    reg_write(ADDR_TBL_ROW_LO, row[31:0]);
+    reg_write(ADDR_TBL_ROW_HI, {24'h0, row[39:32]});
+    samples_before = lane_model(3).current.sample_count;
+
+    queue_write(lane_status_address(2), 32'h1, OKAY);
+    queue_write(ADDR_FLOOR, 32'h11, OKAY);
+    queue_write(ADDR_TBL_WRITE, table_command(3, 0), OKAY);
+    queue_write(ADDR_ID, 32'h0, SLVERR);
+    queue_write(ADDR_TBL_SWAP, 32'd3, OKAY);
+    // tbl_ready stays low for at least a block after the swap
+    queue_write(ADDR_TBL_SWAP, 32'd3, SLVERR);
+    queue_write(ADDR_MIN_COUNT, 32'h55, OKAY);
+    queue_write(lane_status_address(6), 32'h1, OKAY, 6);
+    queue_write(ADDR_FLOOR, 32'h22, OKAY);
+    queue_write(ADDR_EPOCH_LEN, 32'h0002_0000, OKAY, 4);
+    queue_write(ADDR_TBL_ROW_LO, 32'h0, OKAY);
+    run_port_stream();
+    lane_model(3).table_write(0, row, 8'h00);
+    lane_model(3).table_swap_between(samples_before, lane_model(3).current.sample_count);
+
+    reg_check(ADDR_FLOOR, 32'h22);
+    reg_check(ADDR_MIN_COUNT, 32'h55);
+    reg_check(ADDR_EPOCH_LEN, 32'h0002_0000);
+    reg_check(ADDR_TBL_ROW_LO, 32'h0);
+    reg_check(lane_status_address(3), 32'h1 << LANE_BANK, 32'h1 << LANE_BANK);
+    cycles(300);
+    finish_checks();
+  endtask
+
+  // Core reads (HIST, EPOCH_COUNT, LANE_STATUS, STATUS), each followed at once by the next read, which
+  // must wait until the core read's data has been taken. The lanes are drained first, so every
+  // histogram count is exact and each read can be told by its data.
+  task automatic test_read_data_owed();
+    bit lanes [LANES];
+    LaneModel model;
+    int busiest [LANES];
+
+    set_sources(0, 600);
+    start_up(1);
+    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");
+    for (int lane = 0; lane < LANES; lane++) set_adc_reset(lane, 1);
+    cycles(800);
+    reg_write(ADDR_FLOOR, 32'h0000_0A5C);
+    all_lanes(lanes);
+    stop_and_drain(lanes);
+    for (int lane = 0; lane < LANES; lane++) begin
+      model = lane_model(lane);
+      if (model.current.started) void'(model.current.collect_taps(model.hist));
+      busiest[lane] = 0;
+      for (int h = 0; h < BINS; h++) if (model.hist[h] > model.hist[busiest[lane]]) busiest[lane] = h;
+      if (model.hist[busiest[lane]] == 0) report_error($sformatf("test setup: lane %0d counted no tap", lane));
+    end
+
+    queue_read(hist_address(0, busiest[0] / 16, busiest[0] % 16, 0), lane_model(0).hist[busiest[0]]);
+    queue_read(ADDR_FLOOR, 32'h0000_0A5C);
+    queue_read(hist_address(5, busiest[5] / 16, busiest[5] % 16, 0), lane_model(5).hist[busiest[5]]);
+    queue_read(ADDR_ID, 32'h4D4C5345);
+    queue_read(ADDR_EPOCH_COUNT, 32'h0);
+    queue_read(16'h001C, 32'h0, 32'hFFFF_FFFF, SLVERR);
+    queue_read(hist_address(2, busiest[2] / 16, busiest[2] % 16, 1), 32'h0);
+    queue_read(lane_status_address(4), 32'h1 << LANE_TBL_READY, 32'hFF1F);
+    queue_read(hist_address(7, busiest[7] / 16, busiest[7] % 16, 0), lane_model(7).hist[busiest[7]], 32'hFFFF_FFFF,
+               OKAY, 6);
+    queue_read(ADDR_FLOOR, 32'h0000_0A5C, 32'hFFFF_FFFF, OKAY, 5);
+    queue_read(ADDR_STATUS, 32'h0, 32'hF, OKAY, 3);
+    queue_read(hist_address(3, busiest[3] / 16, busiest[3] % 16, 0), lane_model(3).hist[busiest[3]]);
+    run_port_stream();
+    finish_checks();
+  endtask
+
+  // EPOCH LENGTH CHANGED WHILE EPOCHS ARE OFF
+
+  localparam int EPOCH_TOLERANCE = 24;
+
+  task automatic wait_epoch_end(logic [31:0] count, int limit_cycles, output logic [31:0] seen);
+    realtime give_up;
+    give_up = $realtime + limit_cycles * period_ns;
+    do begin
+      reg_read(ADDR_EPOCH_COUNT, seen);
+    end while (seen == count && $realtime < give_up);
+  endtask
+
+  // The first epoch is older than a lowered EPOCH_LEN and has no pass before it, so it must end as
+  // soon as epochs are on. The next begins with EPOCH_LEN 2,000 and epochs off. Once its pass has
+  // ended, the length is raised above its age and epochs are turned on again.
+  task automatic test_epoch_length_raised();
+    bit lanes [LANES];
+    logic [31:0] seen;
+    realtime began;
+    realtime enabled;
+    int length;
+    int raised_at;
+    int raised_to;
+
+    set_sources(0, 300);
+    start_up(0);
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFFF);
+    reg_write(ADDR_EPOCH_LEN, 32'd2000);
+    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");
+    cycles(400);
+    all_lanes(lanes);
+    stop_and_drain(lanes);
+
+    // lowered below the age of the epoch
+    reg_check(ADDR_EPOCH_COUNT, 32'h0);
+    reg_write(ADDR_EPOCH_LEN, 32'd300);
+    reg_write(ADDR_CTRL, 32'h1);
+    enabled = $realtime;
+    wait_epoch_end(32'h0, 1000, seen);
+    began = $realtime;
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_write(ADDR_EPOCH_LEN, 32'd2000);
+    length = int'((began - enabled) / period_ns);
+    if (seen != 1 || length > EPOCH_TOLERANCE) begin
+      report_error($sformatf("first epoch, older than EPOCH_LEN 300, seen to end %0d cycles after epochs were turned on (EPOCH_COUNT %0d)",
+                             length, seen));
+    end
+
+    // raised after the old length and the pass have both passed
+    wait_status(STATUS_BUSY, 0, 8000, "the generator pass ends");
+    raised_at = int'(($realtime - began) / period_ns) + 100;
+    raised_to = raised_at + 600;
+    report_note($sformatf("generator pass seen to end %0d cycles into the epoch", raised_at - 100));
+    #(began + raised_at * period_ns - $realtime);
+    reg_check(ADDR_EPOCH_COUNT, 32'h1);
+    reg_write(ADDR_EPOCH_LEN, 32'(raised_to));
+    reg_write(ADDR_CTRL, 32'h1);
+    wait_epoch_end(32'h1, 3000, seen);
+    length = int'(($realtime - began) / period_ns);
+    if (seen != 2 || length < raised_to - EPOCH_TOLERANCE || length > raised_to + EPOCH_TOLERANCE) begin
+      report_error($sformatf("epoch begun with EPOCH_LEN 2000, set to %0d while epochs were off %0d cycles in, ended after %0d cycles, expected %0d (EPOCH_COUNT %0d)",
+                             raised_to, raised_at, length, raised_to, seen));
+    end else begin
+      report_note($sformatf("epoch begun with EPOCH_LEN 2000, set to %0d %0d cycles in, ended after %0d cycles", raised_to,
+                            raised_at, length));
+    end
+    finish_checks();
+  endtask
+
+  // CFG RESET AT THE PORT
+
+  localparam int CFG_RESET_WRITE = 0;      // in the cycle of a write handshake
+  localparam int CFG_RESET_READ = 1;       // in the cycle of a read handshake
+  localparam int CFG_RESET_RESPONSE = 2;   // bvalid held, bready low
+  localparam int CFG_RESET_DATA = 3;       // rvalid held, rready low
+
+  // Waits until the named output is high, checked just after each falling edge
+  task automatic wait_port_output(int kind, string what);
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge cfg_clk_out);
+      #0.05;
+      case (kind)
+        CFG_RESET_WRITE: if (axi_awready === 1'b1 && axi_wready === 1'b1) return;
+        CFG_RESET_READ: if (axi_arready === 1'b1) return;
+        CFG_RESET_RESPONSE: if (axi_bvalid === 1'b1) return;
+        default: if (axi_rvalid === 1'b1) return;
+      endcase
+      if (++waited > 400) begin
+        report_error($sformatf("test setup: %s not seen within 400 cfg_clk cycles", what));
+        return;
+      end
+    end
+  endtask
+
+  // cfg_rst_n falls a quarter core cycle after a cfg_clk falling edge, away from every clock edge,
+  // while one ready or valid output is high. From the next falling edge the master presents every
+  // request until the release.
+  task automatic cfg_reset_in_transfer(int kind, string what);
+    logic [4:0] shown;
+
+    reg_write(ADDR_TBL_ROW_HI, 32'h0000_A55A);
+    @(negedge cfg_clk_out);
+    case (kind)
+      CFG_RESET_WRITE, CFG_RESET_RESPONSE: begin
+        u_axi.awaddr = ADDR_TBL_ROW_LO;
+        u_axi.wdata = 32'h0;
+        u_axi.wstrb = 4'hF;
+        u_axi.awvalid = 1'b1;
+        u_axi.wvalid = 1'b1;
+        u_axi.bready = (kind == CFG_RESET_WRITE);
+      end
+      default: begin
+        u_axi.araddr = ADDR_FLOOR;
+        u_axi.arvalid = 1'b1;
+        u_axi.rready = (kind == CFG_RESET_READ);
+      end
+    endcase
+    if (kind == CFG_RESET_RESPONSE || kind == CFG_RESET_DATA) begin
+      u_axi.write_outstanding = (kind == CFG_RESET_RESPONSE);
+      u_axi.read_outstanding = (kind == CFG_RESET_DATA);
+      wait_port_output(kind == CFG_RESET_RESPONSE ? CFG_RESET_WRITE : CFG_RESET_READ, "the request taken");
+      @(negedge cfg_clk_out);
+      u_axi.awvalid = 1'b0;
+      u_axi.wvalid = 1'b0;
+      u_axi.arvalid = 1'b0;
+      wait_port_output(kind, what);
+      repeat (3) @(negedge cfg_clk_out);
+      #0.05;
+    end else begin
+      wait_port_output(kind, what);
+    end
+
+    shown = port_outputs();
+    #(0.25*period_ns - 0.05);
+    if (port_outputs() !== shown) report_error($sformatf("test setup: the port outputs changed before the cfg reset (%s)", what));
+    u_axi.check_enable = 0;
+    edges_after_fall = 0;
+    cfg_reset_window = 1;
+    cfg_rst_n = 1'b0;
+    report_note($sformatf("cfg_rst_n falls with %s, outputs %b", what, shown));
+
+    @(negedge cfg_clk_out);
+    u_axi.awaddr = ADDR_FLOOR;
+    u_axi.wdata = 32'h0000_0033;
+    u_axi.awvalid = 1'b1;
+    u_axi.wvalid = 1'b1;
+    u_axi.bready = 1'b1;
+    u_axi.araddr = ADDR_FLOOR;
+    u_axi.arvalid = 1'b1;
+    u_axi.rready = 1'b1;
+    repeat (16) @(negedge cfg_clk_out);
+    u_axi.awvalid = 1'b0;
+    u_axi.wvalid = 1'b0;
+    u_axi.bready = 1'b0;
+    u_axi.arvalid = 1'b0;
+    u_axi.rready = 1'b0;
+    u_axi.write_outstanding = 0;
+    u_axi.read_outstanding = 0;
+    @(negedge cfg_clk_out);
+    #(0.25*period_ns);
+    cfg_rst_n = 1'b1;
+    cfg_reset_window = 0;
+    u_axi.check_enable = 1;
+
+    // the first access after the release, then the reset values
+    reg_check(ADDR_TBL_ROW_HI, 32'h0, 32'hFFFF);
+    reg_check(ADDR_CTRL, 32'h1, 32'h3);
+    reg_check(ADDR_FLOOR, 32'h2);
+    reg_write(ADDR_FLOOR, 32'h0000_0044);
+    reg_check(ADDR_FLOOR, 32'h0000_0044);
+    reg_check(ADDR_TBL_ROW_LO, 32'h0);
+  endtask
+
+  // cfg resets in traffic, each during a transfer, with the port outputs held to the cfg_clk edges
+  task automatic test_cfg_reset_port();
+    set_sources(0, 600);
+    start_up(0);
+    cycles(300);
+    port_steady_check = 1;
+    cfg_reset_in_transfer(CFG_RESET_WRITE, "awready and wready high in a write handshake");
+    cycles(50);
+    cfg_reset_in_transfer(CFG_RESET_READ, "arready high in a read handshake");
+    cycles(50);
+    cfg_reset_in_transfer(CFG_RESET_RESPONSE, "bvalid held for bready low");
+    cycles(50);
+    cfg_reset_in_transfer(CFG_RESET_DATA, "rvalid held for rready low");
+    port_steady_check = 0;
+    cycles(200);
+    finish_checks();
+  endtask
+
   // Four-state check of the control outputs after reset; it means something only in a four-state simulator
   // With routed lane netlists each lane's scan_out is the last flop of a chain, which has no reset.
   task automatic test_xcheck();
@@ -1894,10 +2464,56 @@
 
   // RUN
 
+  function automatic int test_cycles(string name);
+    case (name)
+      "workload": return 26000;
+      "fast_adc": return 26000;
+      "vectors": return 12000;
+      "adaptive": return 20000;
+      default: return 12000;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload(1.0, 20000, 0);
+      "fast_adc": test_workload(1.0 - 1.0e-4, 20000, 1);
+      "vectors": test_vectors();
+      "adc_reset": test_adc_reset();
+      "core_reset": test_core_reset();
+      "cfg_reset": test_cfg_reset();
+      "registers": test_registers();
+      "adaptive": test_adaptive();
+      "clock_stop": test_clock_stop();
+      "overrun_hold": test_overrun_hold();
+      "write_response_owed": test_write_response_owed();
+      "read_data_owed": test_read_data_owed();
+      "epoch_length_raised": test_epoch_length_raised();
+      "cfg_reset_port": test_cfg_reset_port();
+      "xcheck": test_xcheck();
+      default: report_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // The sign-off command takes at most twelve runs, so +then=NAME runs a second test in the same
+  // simulation. It starts from every reset, as after power-up. The first test has drained every
+  // lane, so no word is in flight.
+  task automatic restart();
+    for (int lane = 0; lane < LANES; lane++) begin
+      LaneModel model;
+      model = lane_model(lane);
+      model.drained = 0;
+      model.quiet_expected = 0;
+      model.total_words = 0;
+    end
+    set_core_reset(0);
+  endtask
+
   initial begin
     int limit_cycles;
     int seed;
     real phase_step;
+    string next_test;
 
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -1916,6 +2532,7 @@
       adc_no_triple[lane] = 0;
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", next_test)) next_test = "";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("adc_phase_step=%f", phase_step)) phase_step = 0.0;
     for (int lane = 0; lane < LANES; lane++) adc_phase[lane] = 0.13 + phase_step * lane;
@@ -1923,13 +2540,8 @@
     floor_setting = 2;
     min_count_setting = 64;
 
-    case (test_name)
-      "workload": limit_cycles = 26000;
-      "fast_adc": limit_cycles = 26000;
-      "vectors": limit_cycles = 12000;
-      "adaptive": limit_cycles = 20000;
-      default: limit_cycles = 12000;
-    endcase
+    limit_cycles = test_cycles(test_name);
+    if (next_test != "") limit_cycles += test_cycles(next_test);
     fork
       begin
         #(limit_cycles * period_ns);
@@ -1944,20 +2556,12 @@
     if (test_name == "vectors") check_reference(0);
     else if (test_name != "xcheck") check_reference(40);
 
-    case (test_name)
-      "workload": test_workload(1.0, 20000, 0);
-      "fast_adc": test_workload(1.0 - 1.0e-4, 20000, 1);
-      "vectors": test_vectors();
-      "adc_reset": test_adc_reset();
-      "core_reset": test_core_reset();
-      "cfg_reset": test_cfg_reset();
-      "registers": test_registers();
-      "adaptive": test_adaptive();
-      "clock_stop": test_clock_stop();
-      "overrun_hold": test_overrun_hold();
-      "xcheck": test_xcheck();
-      default: report_error($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (next_test != "") begin
+      $display("run %s follows at %0.1f ns", next_test, $realtime);
+      restart();
+      run_test(next_test);
+    end
 
     $display("run %s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count);
     if (error_count == 0) begin
