module mlse_tb;

  import mlse_ref_pkg::*;
  import mlse_scoreboard_pkg::*;

  // REGISTER MAP

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_EPOCH_LEN = 16'h0008;
  localparam logic [15:0] ADDR_FLOOR = 16'h000C;
  localparam logic [15:0] ADDR_MIN_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_EPOCH_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_LANE_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_TBL_ROW_LO = 16'h0040;
  localparam logic [15:0] ADDR_TBL_ROW_HI = 16'h0044;
  localparam logic [15:0] ADDR_TBL_WRITE = 16'h0048;
  localparam logic [15:0] ADDR_TBL_SWAP = 16'h004C;
  localparam logic [15:0] ADDR_HIST = 16'h2000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_MANUAL_ACTIVE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_PARITY = 2;
  localparam int STATUS_SWEEPING = 3;

  localparam int LANE_OVERRUN = 0;
  localparam int LANE_BANK = 1;
  localparam int LANE_TBL_READY = 2;
  localparam int LANE_IN_RESET = 3;
  localparam int LANE_SKIPPED = 4;

  localparam int DRAIN_CYCLES = 160;
  localparam real ADC_PERIOD_NS = 3.10303;

  // DUT SIGNALS

  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk_out;
  logic adc_fclk [LANES];
  logic [63:0] adc_data [LANES];
  logic adc_rst_n [LANES];
  logic [63:0] frm_data [LANES];
  logic frm_valid [LANES];

  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  // TESTBENCH CONTROLS

  bit adc_enable [LANES];
  real adc_period [LANES];
  real adc_phase [LANES];
  int adc_source [LANES];
  int adc_sigma [LANES];
  bit adc_no_triple [LANES];
  bit adc_running [LANES];
  int adc_rises_high [LANES];
  real adc_next_rise [LANES];
  real adc_last_rise [LANES];
  bit monitor_enable;

  real period_ns = 0.941176;
  string test_name;
  logic [31:0] test_random;

  // DESIGN

  mlse_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_out   (cfg_clk_out),
    .adc_fclk_0    (adc_fclk[0]),
    .adc_data_0    (adc_data[0]),
    .adc_rst_n_0   (adc_rst_n[0]),
    .frm_data_0    (frm_data[0]),
    .frm_valid_0   (frm_valid[0]),
    .adc_fclk_1    (adc_fclk[1]),
    .adc_data_1    (adc_data[1]),
    .adc_rst_n_1   (adc_rst_n[1]),
    .frm_data_1    (frm_data[1]),
    .frm_valid_1   (frm_valid[1]),
    .adc_fclk_2    (adc_fclk[2]),
    .adc_data_2    (adc_data[2]),
    .adc_rst_n_2   (adc_rst_n[2]),
    .frm_data_2    (frm_data[2]),
    .frm_valid_2   (frm_valid[2]),
    .adc_fclk_3    (adc_fclk[3]),
    .adc_data_3    (adc_data[3]),
    .adc_rst_n_3   (adc_rst_n[3]),
    .frm_data_3    (frm_data[3]),
    .frm_valid_3   (frm_valid[3]),
    .adc_fclk_4    (adc_fclk[4]),
    .adc_data_4    (adc_data[4]),
    .adc_rst_n_4   (adc_rst_n[4]),
    .frm_data_4    (frm_data[4]),
    .frm_valid_4   (frm_valid[4]),
    .adc_fclk_5    (adc_fclk[5]),
    .adc_data_5    (adc_data[5]),
    .adc_rst_n_5   (adc_rst_n[5]),
    .frm_data_5    (frm_data[5]),
    .frm_valid_5   (frm_valid[5]),
    .adc_fclk_6    (adc_fclk[6]),
    .adc_data_6    (adc_data[6]),
    .adc_rst_n_6   (adc_rst_n[6]),
    .frm_data_6    (frm_data[6]),
    .frm_valid_6   (frm_valid[6]),
    .adc_fclk_7    (adc_fclk[7]),
    .adc_data_7    (adc_data[7]),
    .adc_rst_n_7   (adc_rst_n[7]),
    .frm_data_7    (frm_data[7]),
    .frm_valid_7   (frm_valid[7]),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // LANE DRIVERS AND MONITORS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    adc_driver #(.LANE(lane)) u_adc (
      .enable         (adc_enable[lane]),
      .period_ns      (adc_period[lane]),
      .phase_ns       (adc_phase[lane]),
      .source         (adc_source[lane]),
      .sigma_milli    (adc_sigma[lane]),
      .no_triple_ones (adc_no_triple[lane]),
      .adc_rst_n      (adc_rst_n[lane]),
      .core_rst_n     (core_rst_n),
      .adc_fclk       (adc_fclk[lane]),
      .adc_data       (adc_data[lane]),
      .running        (adc_running[lane]),
      .rises_high     (adc_rises_high[lane]),
      .next_rise_ns   (adc_next_rise[lane]),
      .last_rise_ns   (adc_last_rise[lane])
    );

    framer_monitor #(.LANE(lane)) u_monitor (
      .core_clk  (core_clk),
      .enable    (monitor_enable),
      .frm_valid (frm_valid[lane]),
      .frm_data  (frm_data[lane])
    );
  end

  axi_master u_axi (
    .aclk    (cfg_clk_out),
    .awaddr  (axi_awaddr),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // CORE CLOCK

  // Edges are placed from an accumulated real time, so the mean period is exact at 1 ps resolution.
  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    core_period_ns = period_ns;
    core_clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      if (core_clk) core_rise_time = $realtime;
    end
  end

  // The framer outputs leave registers on the rising edge, so they hold from a quarter to three
  // quarters of the cycle. One process samples all lanes, which keeps the cost per cycle low.
  always @(posedge core_clk) begin
    logic [64:0] early [LANES];
    #(period_ns / 4.0);
    for (int lane = 0; lane < LANES; lane++) early[lane] = {frm_valid[lane], frm_data[lane]};
    #(period_ns / 2.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_enable && {frm_valid[lane], frm_data[lane]} !== early[lane]) begin
        report_error($sformatf("lane %0d frm_valid or frm_data changed between core_clk rising edges", lane));
      end
    end
  end

  // cfg_clk_out is gated from the core clock root, so it rises with core_clk and never sooner than
  // two core cycles after its last rise. Its enable toggle has no reset and takes a known phase only
  // when the core reset releases, so the check starts eight cycles after core_rst_n rises.
  realtime cfg_rise_time = -1.0;
  int core_cycles_running = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) core_cycles_running = 0;
    else if (core_cycles_running < 1000) core_cycles_running++;
  end

  always @(posedge cfg_clk_out) begin
    if (monitor_enable && core_cycles_running >= 8) begin
      if ($realtime != core_rise_time) begin
        report_error($sformatf("cfg_clk_out rose %0.3f ns after the last core_clk rising edge",
                               $realtime - core_rise_time));
      end
      if (cfg_rise_time >= 0 && $realtime - cfg_rise_time < 2*period_ns - 0.002) begin
        report_error($sformatf("cfg_clk_out rose %0.3f ns after its previous rise", $realtime - cfg_rise_time));
      end
    end
    cfg_rise_time = $realtime;
  end

  // BASIC STEPS

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [31:0] random32();
    return next_random(test_random);
  endfunction

  function automatic table_t random_table();
    table_t result;
    for (int level = 0; level < LEVELS; level++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        result[40*level + 5*pattern +: 5] = 5'(random32());
      end
    end
    return result;
  endfunction

  // Resets change at least 120 ps away from every ADC rising edge and 100 ps away from core edges
  function automatic bit reset_time_safe();
    real now;
    now = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      if (now - adc_last_rise[lane] < 0.12) return 0;
      if (adc_next_rise[lane] - now < 0.12) return 0;
    end
    if (now - core_rise_time < 0.1 || core_rise_time + period_ns - now < 0.1) return 0;
    return 1;
  endfunction

  task automatic wait_reset_window();
    int steps;
    steps = 0;
    while (!reset_time_safe()) begin
      #0.011;
      if (++steps > 20000) begin
        report_error("no time for a reset change away from the clock edges");
        return;
      end
    end
  endtask

  task automatic set_core_reset(bit level);
    wait_reset_window();
    if (!level) begin
      for (int lane = 0; lane < LANES; lane++) lane_model(lane).core_reset_seen($realtime);
    end
    core_rst_n = level;
  endtask

  task automatic set_adc_reset(int lane, bit level);
    wait_reset_window();
    adc_rst_n[lane] = level;
  endtask

  task automatic start_up(bit hold_adc_reset);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      adc_rst_n[lane] = 1'b0;
      adc_enable[lane] = 1;
    end
    cycles(16);
    wait_reset_window();
    cfg_rst_n = 1'b1;
    cycles(2);
    set_core_reset(1);
    if (!hold_adc_reset) begin
      wait_reset_window();
      for (int lane = 0; lane < LANES; lane++) adc_rst_n[lane] = 1'b1;
    end
    monitor_enable = 1;
    u_axi.check_enable = 1;
  endtask

  // REGISTER ACCESS

  function automatic string response_name(logic [1:0] response);
    /* verilator no_inline_task */
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b11: return "DECERR";
      default: return (response === 2'b01) ? "EXOKAY" : $sformatf("%b", response);
    endcase
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (response !== expected) begin
      report_error($sformatf("write %04h <= %08h (strobe %b): response %s, expected %s", address, data, strobe,
                             response_name(response), response_name(expected)));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== expected) begin
      report_error($sformatf("read %04h: response %s, expected %s", address, response_name(response),
                             response_name(expected)));
    end
    if (response === SLVERR && data !== 32'h0) begin
      report_error($sformatf("read %04h: SLVERR with data %08h", address, data));
    end
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("read %04h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(int field, bit level, int limit_cycles, string what);
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + limit_cycles * period_ns;
    forever begin
      read_status(status);
      if (status[field] === level) return;
      if ($realtime > give_up) begin
        report_error($sformatf("STATUS: %s did not happen within %0d cycles (STATUS %08h)", what, limit_cycles, status));
        return;
      end
    end
  endtask

  function automatic logic [15:0] lane_status_address(int lane);
    return ADDR_LANE_STATUS + 16'(4*lane);
  endfunction

  function automatic logic [15:0] hist_address(int lane, int pattern, int level, int parity);
    return ADDR_HIST | 16'(lane << 10) | 16'((16*pattern + level) << 3) | 16'(parity << 2);
  endfunction

  function automatic logic [31:0] table_command(int lane, int level);
    return 32'(lane) | 32'(level << 4);
  endfunction

  // TABLE PORT THROUGH THE REGISTERS

  task automatic load_rows(bit lanes [LANES], table_t rows, logic [7:0] keep, logic [1:0] expected = OKAY,
                           logic [15:0] levels = 16'hFFFF);
    for (int level = 0; level < LEVELS; level++) begin
      if (!levels[level]) continue;
      reg_write(ADDR_TBL_ROW_LO, rows[40*level +: 32]);
      reg_write(ADDR_TBL_ROW_HI, {16'h0, keep, rows[40*level + 32 +: 8]});
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) begin
          reg_write(ADDR_TBL_WRITE, table_command(lane, level), expected);
          if (expected == OKAY) lane_model(lane).table_write(level, rows[40*level +: 40], keep);
        end
      end
    end
  endtask

  // Rows of the commonest levels, which is enough to change the decisions and costs a quarter of the writes
  localparam logic [15:0] BUSY_LEVELS = 16'h1128;

  function automatic void one_lane(int chosen, output bit lanes [LANES]);
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = (lane == chosen);
  endfunction

  // Swap in traffic: the first block on the new bank lies between the command and its response
  task automatic swap_in_traffic(int lane);
    longint samples_issued;
    samples_issued = lane_model(lane).current.sample_count;
    reg_write(ADDR_TBL_SWAP, 32'(lane));
    lane_model(lane).table_swap_between(samples_issued, lane_model(lane).current.sample_count);
  endtask

  task automatic manual_mode(bit on);
    reg_write(ADDR_CTRL, on ? 32'h3 : 32'h1);
    wait_status(STATUS_MANUAL_ACTIVE, on, 8000, on ? "manual_active rises" : "manual_active falls");
  endtask

  // ADC CLOCKS

  task automatic adc_stop(int lane);
    adc_enable[lane] = 0;
    wait (!adc_running[lane]);
  endtask

  task automatic adc_start(int lane);
    LaneModel model;
    model = lane_model(lane);
    model.drained = 0;
    model.quiet_expected = 0;
    adc_enable[lane] = 1;
    wait (adc_running[lane]);
  endtask

  function automatic void check_drained(int lane);
    LaneModel model;
    model = lane_model(lane);
    if (!model.current.started || !model.current.checking) return;
    if (model.current.word_count != model.words_due()) begin
      report_error($sformatf("lane %0d: %0d words left after the ADC clock stopped, %0d are due from the %0d samples in the FIFO (%0d taken)",
                             lane, model.current.word_count, model.words_due(), model.current.entered,
                             model.current.sample_count));
    end
  endfunction

  // Stops the chosen clocks, lets every decided word leave, and checks that all of them left
  task automatic stop_and_drain(bit lanes [LANES]);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) adc_enable[lane] = 0;
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) wait (!adc_running[lane]);
    cycles(DRAIN_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        LaneModel model;
        model = lane_model(lane);
        check_drained(lane);
        model.drained = 1;
        model.quiet_expected = 1;
      end
    end
  endtask

  function automatic void all_lanes(output bit lanes [LANES]);
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = 1;
  endfunction

  task automatic start_all();
    for (int lane = 0; lane < LANES; lane++) adc_start(lane);
  endtask

  // End of every run: all decided words must leave, and every lane must have made some
  task automatic finish_checks();
    bit lanes [LANES];
    all_lanes(lanes);
    stop_and_drain(lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_model(lane).total_words == 0) report_error($sformatf("lane %0d presented no word in the run", lane));
    end
  endtask

  // REFERENCE AGAINST THE MODEL VECTORS

  logic [63:0] vector_adc [0:8191];
  logic [63:0] vector_frm [0:2047];
  logic [39:0] vector_table [0:15];
  logic [39:0] generator_in [0:145];
  logic [47:0] generator_out [0:32];
  localparam logic [63:0] UNUSED_WORD = 64'h5EED_0BAD_F00D_CAFE;

  function automatic int read_words(string file_name, bit adc);
    int count;
    if (adc) begin
      for (int i = 0; i <= 8191; i++) vector_adc[i] = UNUSED_WORD;
      $readmemh(file_name, vector_adc);
      count = 0;
      while (count <= 8191 && vector_adc[count] !== UNUSED_WORD) count++;
    end else begin
      for (int i = 0; i <= 2047; i++) vector_frm[i] = UNUSED_WORD;
      $readmemh(file_name, vector_frm);
      count = 0;
      while (count <= 2047 && vector_frm[count] !== UNUSED_WORD) count++;
    end
    if (count == 0) report_error($sformatf("no vectors read from %s", file_name));
    return count;
  endfunction

  function automatic table_t read_table(string file_name);
    table_t result;
    for (int level = 0; level < LEVELS; level++) vector_table[level] = UNUSED_WORD[39:0];
    $readmemh(file_name, vector_table);
    for (int level = 0; level < LEVELS; level++) begin
      if (vector_table[level] === UNUSED_WORD[39:0]) report_error($sformatf("%s: row %0d missing", file_name, level));
      result[40*level +: 40] = vector_table[level];
    end
    return result;
  endfunction

  // Decides a whole vector stream with the reference and compares it with the framer vectors
  function automatic void check_stream_vectors(string name, string frm_suffix, table_t table_bits, int limit);
    int adc_count;
    int frm_count;
    int mismatches;
    block_samples_t samples;
    block_decisions_t decisions;
    bit decided [$];
    logic [63:0] word;

    adc_count = read_words({"tests/cases/", name, ".adc.hex"}, 1);
    frm_count = read_words({"tests/cases/", name, ".", frm_suffix, ".hex"}, 0);
    if (limit > 0 && frm_count > limit) frm_count = limit;
    for (int block = 0; BLOCK_STEP*block + BLOCK_LENGTH <= 16*adc_count; block++) begin
      if (BLOCK_STEP*block > 64*frm_count) break;
      for (int i = 0; i < BLOCK_LENGTH; i++) begin
        samples[4*i +: 4] = vector_adc[(BLOCK_STEP*block + i) / 16][4*((BLOCK_STEP*block + i) % 16) +: 4];
      end
      decisions = equalize(samples, table_bits);
      for (int j = 0; j < BLOCK_STEP; j++) decided.push_back(decisions[j]);
    end
    mismatches = 0;
    for (int w = 0; w < frm_count; w++) begin
      if (decided.size() < 64) begin
        report_error($sformatf("reference check %s.%s: only %0d words decided", name, frm_suffix, w));
        return;
      end
      for (int b = 0; b < 64; b++) word[b] = decided.pop_front();
      if (word !== vector_frm[w]) begin
        mismatches++;
        if (mismatches <= 3) begin
          report_error($sformatf("reference check %s.%s word %0d: testbench %016h, model %016h",
                                 name, frm_suffix, w, word, vector_frm[w]));
        end
      end
    end
    if (mismatches == 0) begin
      $display("reference check %s.%s: %0d words agree", name, frm_suffix, frm_count);
    end
  endfunction

  function automatic void check_generator_vectors(int index);
    string in_name;
    string out_name;
    counts_t counts;
    table_t active;
    table_t rows;
    table_t inactive;
    table_t result;
    logic [7:0] sparse;
    logic [39:0] kept_mask;
    int errors;

    in_name = $sformatf("tests/cases/gen%0d.in.hex", index);
    out_name = $sformatf("tests/cases/gen%0d.out.hex", index);
    for (int i = 0; i <= 145; i++) generator_in[i] = UNUSED_WORD[39:0];
    for (int i = 0; i <= 32; i++) generator_out[i] = UNUSED_WORD[47:0];
    $readmemh(in_name, generator_in);
    $readmemh(out_name, generator_out);
    if (generator_in[145] === UNUSED_WORD[39:0] || generator_out[32] === UNUSED_WORD[47:0]) begin
      report_error($sformatf("generator vectors %0d are incomplete", index));
      return;
    end

    for (int h = 0; h < BINS; h++) counts[h] = int'(generator_in[2 + h][31:0]);
    for (int level = 0; level < LEVELS; level++) active[40*level +: 40] = generator_in[130 + level];
    generate_rows(counts, int'(generator_in[0][31:0]), int'(generator_in[1][31:0]), rows, sparse);
    inactive = default_table();
    result = apply_rows(inactive, active, rows, sparse);

    errors = 0;
    if (sparse !== generator_out[32][7:0]) errors++;
    for (int level = 0; level < LEVELS; level++) begin
      kept_mask = '0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) if (sparse[pattern]) kept_mask[5*pattern +: 5] = '1;
      if (generator_out[level][47:40] !== sparse) errors++;
      if ((generator_out[level][39:0] & ~kept_mask) !== (rows[40*level +: 40] & ~kept_mask)) errors++;
      if (generator_out[16 + level][39:0] !== result[40*level +: 40]) errors++;
    end
    if (errors != 0) begin
      report_error($sformatf("reference check gen%0d: %0d fields differ from the model (sparse %02h, model %02h)",
                             index, errors, sparse, generator_out[32][7:0]));
    end else begin
      $display("reference check gen%0d: rows, new bank and sparse mask agree", index);
    end
  endfunction

  // The testbench reference must reproduce the model vectors before it judges the design
  function automatic void check_reference(int limit);
    table_t manual_table;
    check_stream_vectors("clean", "frm", default_table(), limit);
    check_stream_vectors("noisy", "frm", default_table(), limit);
    check_stream_vectors("dark", "frm", default_table(), limit);
    manual_table = read_table("tests/cases/manual.tbl.hex");
    check_stream_vectors("manual", "frm", default_table(), limit);
    check_stream_vectors("manual", "tblfrm", manual_table, limit);
    for (int index = 0; index < 6; index++) check_generator_vectors(index);
  endfunction

  // EPOCH PASS WITH THE ADC CLOCKS STOPPED

  int unsigned floor_setting;
  int unsigned min_count_setting;
  int epoch_parity;
  counts_t closing_counts [LANES];

  // Every lane drains before the epoch closes, so its histogram and the first block on the new
  // bank are both known exactly.
  task automatic close_epochs();
    bit lanes [LANES];
    bit certain;
    logic [31:0] status;
    int busiest;
    int empty;

    all_lanes(lanes);
    stop_and_drain(lanes);
    reg_read(ADDR_STATUS, status);
    epoch_parity = int'(status[STATUS_PARITY]);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).close_epoch(closing_counts[lane], certain);
      if (!certain) report_error($sformatf("lane %0d: the taps of the closing epoch are not known exactly", lane));

      // the running epoch's histogram, read through the registers
      busiest = 0;
      empty = -1;
      for (int h = 0; h < BINS; h++) begin
        if (closing_counts[lane][h] > closing_counts[lane][busiest]) busiest = h;
        if (closing_counts[lane][h] == 0 && empty < 0) empty = h;
      end
      reg_check(hist_address(lane, busiest / 16, busiest % 16, epoch_parity), closing_counts[lane][busiest]);
      if (empty >= 0) reg_check(hist_address(lane, empty / 16, empty % 16, epoch_parity), 32'h0);
      reg_check(hist_address(lane, busiest / 16, busiest % 16, 1 - epoch_parity), 32'h0);
    end
  endtask

  function automatic logic [7:0] expected_sparse(int lane);
    table_t rows;
    logic [7:0] sparse;
    generate_rows(closing_counts[lane], floor_setting, min_count_setting, rows, sparse);
    return sparse;
  endfunction

  function automatic logic [35:0] pattern_sum(int lane, int pattern);
    logic [35:0] total = '0;
    for (int level = 0; level < LEVELS; level++) total += 36'(closing_counts[lane][16*pattern + level]);
    return total;
  endfunction

  // One epoch ends as soon as epochs are enabled, and the next is held off before the pass ends.
  // With manual_request the mode is asked for while the pass runs, which must finish in automatic mode.
  task automatic run_pass(bit manual_request = 0);
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    bit refused;
    logic [31:0] epochs_before;
    realtime give_up;
    realtime started;
    table_t rows;
    logic [7:0] sparse;

    reg_read(ADDR_EPOCH_COUNT, epochs_before);
    reg_write(ADDR_CTRL, 32'h1);
    started = $realtime;
    give_up = $realtime + 4000 * period_ns;
    do begin
      reg_read(ADDR_EPOCH_COUNT, value);
      if ($realtime > give_up) begin
        report_error("no epoch ended after CTRL.enable was set");
        break;
      end
    end while (value == epochs_before);
    reg_write(ADDR_CTRL, manual_request ? 32'h2 : 32'h0);

    if (manual_request) begin
      refused = 0;
      reg_write(ADDR_TBL_ROW_LO, 32'h0);
      for (int attempt = 0; attempt < 3; attempt++) begin
        read_status(status);
        if (status[STATUS_MANUAL_ACTIVE] && status[STATUS_BUSY]) report_error("manual_active rose while a pass was running");
        if (!status[STATUS_BUSY] || status[STATUS_MANUAL_ACTIVE]) break;
        u_axi.write(ADDR_TBL_WRITE, table_command(attempt, 5), 4'hF, response);
        read_status(status);
        if (status[STATUS_MANUAL_ACTIVE]) break;
        if (response !== SLVERR) report_error("a table write during the pass was not refused");
        refused = 1;
      end
      if (!refused) report_error("the pass ended before a table write could be tried during it");
    end

    wait_status(STATUS_BUSY, 0, 8000, "the generator pass ends");
    if (manual_request) reg_check(ADDR_STATUS, 32'h1, (32'h1 << STATUS_MANUAL_ACTIVE) | (32'h1 << STATUS_BUSY));
    report_note($sformatf("generator pass ended within %0d cycles of CTRL.enable", int'(($realtime - started) / period_ns)));
    reg_check(ADDR_EPOCH_COUNT, epochs_before + 1);
    reg_check(ADDR_STATUS, 32'(1 - epoch_parity) << STATUS_PARITY, 32'h1 << STATUS_PARITY);

    for (int lane = 0; lane < LANES; lane++) begin
      LaneModel model;
      logic [31:0] expected;
      logic [31:0] mask;
      model = lane_model(lane);
      mask = 32'hFF1F;
      if (adc_rst_n[lane] == 1'b0) begin
        expected = (32'h1 << LANE_SKIPPED) | (32'h1 << LANE_IN_RESET) | (32'(model.active) << LANE_BANK);
      end else begin
        generate_rows(closing_counts[lane], floor_setting, min_count_setting, rows, sparse);
        model.table_write_all(rows, sparse);
        model.table_swap_stopped();
        expected = (32'(sparse) << 8) | (32'(model.active) << LANE_BANK);
        // Any sample in the FIFO has started a block on the old bank that waits for the rest of its
        // samples, so the port stays closed.
        if (model.current.entered == 0) expected |= 32'h1 << LANE_TBL_READY;
      end
      reg_check(lane_status_address(lane), expected, mask);

      // the closed half is cleared
      reg_check(hist_address(lane, 0, 3, epoch_parity), 32'h0);
      reg_check(hist_address(lane, 7, 12, epoch_parity), 32'h0);
    end
  endtask

  // TESTS

  task automatic set_sources(int source, int sigma_milli);
    for (int lane = 0; lane < LANES; lane++) begin
      adc_source[lane] = source;
      adc_sigma[lane] = sigma_milli;
    end
  endtask

  // Eight lanes at the line rate with the default table
  task automatic test_workload(real adc_scale, int steady_cycles, bit epochs);
    realtime window_start;
    longint lowest;
    int latency;
    logic [31:0] value;

    for (int lane = 0; lane < LANES; lane++) adc_period[lane] = ADC_PERIOD_NS * adc_scale;
    set_sources(0, 300);
    start_up(0);
    if (epochs) begin
      // keep-all passes: the tables stay as they are while the epochs flip in traffic
      reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFFF);
      reg_write(ADDR_EPOCH_LEN, 32'd5000);
    end
    cycles(600);

    @(posedge core_clk);
    window_start = core_rise_time;
    for (int lane = 0; lane < LANES; lane++) begin
      LaneModel model;
      model = lane_model(lane);
      model.window_start = window_start;
      model.window_end = window_start + steady_cycles * period_ns - 0.001;
    end
    cycles(steady_cycles + 1);

    lowest = -1;
    latency = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      LaneModel model;
      model = lane_model(lane);
      if (lowest < 0 || model.window_words < lowest) lowest = model.window_words;
      if (model.max_latency > latency) latency = model.max_latency;
    end
    $display("FIGURE decisions_per_kcycle %0d", (lowest * 64 * 1000) / steady_cycles);
    $display("FIGURE latency_cycles %0d", latency);
    if (adc_scale != 1.0 && (lowest * 64 * 1000) / steady_cycles < 9650) begin
      report_error($sformatf("throughput %0d decisions per 1000 cycles with the ADC clocks fast",
                             (lowest * 64 * 1000) / steady_cycles));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_status_address(lane), 32'h0, 32'h1 << LANE_OVERRUN);
      if (epochs) begin
        reg_check(lane_status_address(lane), 32'hFF00, 32'hFF00 | (32'h1 << LANE_SKIPPED));
      end
    end
    if (epochs) begin
      logic [31:0] status;
      logic [31:0] again;
      reg_read(ADDR_EPOCH_COUNT, value);
      if (value < 3) report_error($sformatf("only %0d epochs ended in the run", value));
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_EPOCH_COUNT, again);
      if (again == value && status[STATUS_PARITY] !== value[0]) begin
        report_error($sformatf("STATUS.parity %0d after %0d epochs", status[STATUS_PARITY], value));
      end
    end
    finish_checks();
  endtask

  // Framer words against the reference model vectors, with the default table and a loaded one
  task automatic test_vectors();
    string case_name [LANES] = '{"clean", "noisy", "dark", "manual", "manual", "clean", "dark", "manual"};
    bit table_lane [LANES] = '{0, 0, 0, 0, 1, 0, 0, 1};
    table_t manual_table;
    int count;
    bit lanes [LANES];
    realtime give_up;
    bit done;
    LaneModel model;

    manual_table = read_table("tests/cases/manual.tbl.hex");
    for (int lane = 0; lane < LANES; lane++) begin
      count = read_words({"tests/cases/", case_name[lane], ".adc.hex"}, 1);
      file_words[lane].delete();
      for (int i = 0; i < count; i++) file_words[lane].push_back(vector_adc[i]);
      count = read_words({"tests/cases/", case_name[lane], table_lane[lane] ? ".tblfrm.hex" : ".frm.hex"}, 0);
      model = lane_model(lane);
      model.vector_words.delete();
      // the dark case is longer than the others, and its first 749 words reach well into its data
      for (int i = 0; i < count && i < 749; i++) model.vector_words.push_back(vector_frm[i]);
      adc_source[lane] = 2;
      adc_sigma[lane] = 300;
    end

    // the clocks stop before the edge that takes symbol 0, so the table is in place first
    start_up(0);
    for (int remaining = LANES; remaining > 0; ) begin
      #0.05;
      for (int lane = 0; lane < LANES; lane++) begin
        if (adc_enable[lane] && adc_rises_high[lane] >= 2) begin
          adc_enable[lane] = 0;
          remaining--;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) wait (!adc_running[lane]);
    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");

    manual_mode(1);
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = table_lane[lane];
    load_rows(lanes, manual_table, 8'h00);
    for (int lane = 0; lane < LANES; lane++) begin
      if (table_lane[lane]) begin
        reg_write(ADDR_TBL_SWAP, 32'(lane));
        lane_model(lane).table_swap_stopped();
        reg_check(lane_status_address(lane), (32'h1 << LANE_BANK) | (32'h1 << LANE_TBL_READY),
                  (32'h1 << LANE_BANK) | (32'h1 << LANE_TBL_READY));
      end
    end
    start_all();

    give_up = $realtime + 9000 * period_ns;
    do begin
      cycles(200);
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_model(lane).vector_index < lane_model(lane).vector_words.size()) done = 0;
      end
    end while (!done && $realtime < give_up);
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      if (model.vector_index < model.vector_words.size()) begin
        report_error($sformatf("lane %0d: %0d of %0d model vector words seen", lane, model.vector_index,
                               model.vector_words.size()));
      end else if (model.vector_errors == 0) begin
        string suffix;
        suffix = table_lane[lane] ? "tblfrm" : "frm";
        $display("lane %0d: %0d words agree with %s.%s", lane, model.vector_index, case_name[lane], suffix);
      end
    end
    finish_checks();
  endtask

  // ADC reset of one lane a chosen number of edges after one of its words. Two words three or four
  // cycles apart come from blocks one FIFO entry apart, and the next word then usually follows six or
  // seven cycles after the second, where the fourth edge after the reset is aimed.
  int resets_done;

  task automatic reset_after_word(int lane, int edges);
    LaneModel model;
    realtime seen;

    model = lane_model(lane);
    seen = model.last_word_time;
    forever begin
      @(negedge core_clk);
      #0.01;
      if (model.last_word_time != seen) begin
        seen = model.last_word_time;
        if (model.word_interval < 4.5 * period_ns) break;
      end
    end
    #(seen + edges * period_ns + 0.15 - $realtime);
    set_adc_reset(lane, 0);
    cycles(20);
    set_adc_reset(lane, 1);
  endtask

  // ADC reset of one lane in traffic, and of one lane with its clock stopped
  task automatic test_adc_reset();
    bit lanes [LANES];
    table_t table_bits;

    set_sources(0, 600);
    start_up(0);
    cycles(300);
    manual_mode(1);
    table_bits = random_table();
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = (lane == 2 || lane == 5);
    load_rows(lanes, table_bits, 8'h00, OKAY, BUSY_LEVELS);
    swap_in_traffic(2);
    swap_in_traffic(5);
    cycles(600);

    set_adc_reset(2, 0);
    cycles(40);
    reg_check(lane_status_address(2), 32'h1 << LANE_IN_RESET, (32'h1 << LANE_IN_RESET) | (32'h1 << LANE_TBL_READY));
    reg_write(ADDR_TBL_ROW_LO, 32'h0);
    reg_write(ADDR_TBL_ROW_HI, 32'h0);
    reg_write(ADDR_TBL_WRITE, table_command(2, 3), SLVERR);
    reg_write(ADDR_TBL_SWAP, 32'd2, SLVERR);
    reg_write(ADDR_TBL_WRITE, table_command(5, 3));
    lane_model(5).table_write(3, 40'h0, 8'h00);
    cycles(200);
    set_adc_reset(2, 1);
    cycles(150);
    reg_check(lane_status_address(2), (32'h1 << LANE_BANK) | (32'h1 << LANE_TBL_READY),
              (32'h1 << LANE_IN_RESET) | (32'h1 << LANE_TBL_READY) | (32'h1 << LANE_BANK) | (32'h1 << LANE_OVERRUN));
    cycles(600);

    // the reset must act with the lane's ADC clock stopped
    one_lane(6, lanes);
    stop_and_drain(lanes);
    set_adc_reset(6, 0);
    cycles(60);
    reg_check(lane_status_address(6), 32'h1 << LANE_IN_RESET, (32'h1 << LANE_IN_RESET) | (32'h1 << LANE_TBL_READY));
    set_adc_reset(6, 1);
    cycles(30);
    adc_start(6);
    cycles(400);

    // every lane reset at varied phases against its words
    for (int round = 0; round < 6; round++) begin
      resets_done = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int chosen = lane;
        automatic int edges = 2 + round % 2;
        fork
          begin
            reset_after_word(chosen, edges);
            resets_done++;
          end
        join_none
      end
      wait (resets_done == LANES);
      cycles(150);
    end
    finish_checks();
  endtask

  // Core reset in traffic, with a histogram read waiting and a table write right after the reset
  task automatic test_core_reset();
    bit lanes [LANES];
    table_t table_bits;
    table_t next_table;
    logic [31:0] value;
    logic [31:0] epochs_before;
    logic [1:0] response;
    int replies_before;
    realtime give_up;
    realtime sweep_end;
    int epoch_cycles;

    set_sources(0, 600);
    start_up(0);
    cycles(200);
    manual_mode(1);
    table_bits = random_table();
    all_lanes(lanes);
    load_rows(lanes, table_bits, 8'h00, OKAY, BUSY_LEVELS);
    for (int lane = 0; lane < LANES; lane++) swap_in_traffic(lane);
    cycles(300);

    // the last table write before the reset goes to every inactive bank, and must not outlive it
    table_bits = random_table();
    load_rows(lanes, table_bits, 8'h00, OKAY, 16'h0100);
    reg_write(ADDR_FLOOR, 32'h5);
    reg_write(ADDR_MIN_COUNT, 32'h77);
    reg_write(ADDR_EPOCH_LEN, 32'h1);

    // a pass that clears lane 0's closed half keeps the histogram read of lane 0 waiting
    reg_read(ADDR_EPOCH_COUNT, epochs_before);
    give_up = $realtime + 20000 * period_ns;
    do begin
      reg_read(ADDR_EPOCH_COUNT, value);
    end while (value == epochs_before && $realtime < give_up);
    if (value == epochs_before) report_error("no epoch ended with EPOCH_LEN 1");
    replies_before = u_axi.r_count;
    fork
      begin
        logic [31:0] data;
        u_axi.read(hist_address(0, 2, 7, 0), data, response);
        if (response !== SLVERR || data !== 32'h0) begin
          report_error($sformatf("histogram read cut by the core reset: response %s data %08h, expected SLVERR and 0",
                                 response_name(response), data));
        end
      end
      begin
        int accepted;
        accepted = u_axi.ar_count;
        wait (u_axi.ar_count != accepted);
        cycles(2);
        if (u_axi.r_count != replies_before) begin
          report_error("the histogram read was answered before the core reset; the case was not reached");
        end
        set_core_reset(0);
      end
    join
    cycles(30);

    // during the reset the register block answers, and core-side state gives SLVERR
    reg_check(ADDR_CTRL, 32'h3);
    reg_read(ADDR_STATUS, value, SLVERR);
    reg_read(ADDR_EPOCH_COUNT, value, SLVERR);
    reg_read(lane_status_address(4), value, SLVERR);
    reg_read(hist_address(3, 1, 1, 0), value, SLVERR);
    reg_write(lane_status_address(4), 32'h1, SLVERR);
    reg_write(ADDR_TBL_WRITE, table_command(1, 0), SLVERR);
    reg_write(ADDR_TBL_SWAP, 32'd1, SLVERR);
    reg_read(ADDR_TBL_WRITE, value, SLVERR);
    reg_read(ADDR_TBL_SWAP, value, SLVERR);
    reg_write(ADDR_EPOCH_LEN, 32'h3000);
    reg_check(ADDR_EPOCH_LEN, 32'h3000);
    reg_check(ADDR_FLOOR, 32'h5);
    reg_check(ADDR_MIN_COUNT, 32'h77);
    next_table = random_table();
    reg_write(ADDR_TBL_ROW_LO, next_table[31:0]);
    reg_write(ADDR_TBL_ROW_HI, {24'h0, next_table[39:32]});
    reg_check(ADDR_TBL_ROW_LO, next_table[31:0]);
    cycles(40);

    // a table write in the first cfg_clk cycle after the reset ends
    fork
      set_core_reset(1);
      begin
        wait (core_rst_n === 1'b1);
        u_axi.write(ADDR_TBL_WRITE, table_command(1, 0), 4'hF, response);
        if (response === OKAY) begin
          lane_model(1).table_write(0, next_table[39:0], 8'h00);
        end else if (response === SLVERR) begin
          report_note("table write in the first cycle after the core reset: SLVERR");
        end else begin
          report_error($sformatf("table write after the core reset: response %s", response_name(response)));
        end
      end
    join
    reg_check(ADDR_STATUS, 32'h0, 32'h1 << STATUS_PARITY);
    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");
    reg_check(ADDR_EPOCH_COUNT, 32'h0);
    reg_check(ADDR_STATUS, 32'h1, (32'h1 << STATUS_MANUAL_ACTIVE) | (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_PARITY));
    cycles(300);

    // swept histograms: parity 1 holds nothing, parity 0 no more than the taps since the reset
    for (int lane = 0; lane < LANES; lane++) begin
      int busiest;
      busiest = 0;
      for (int h = 0; h < BINS; h++) if (lane_model(lane).hist[h] > lane_model(lane).hist[busiest]) busiest = h;
      reg_read(hist_address(lane, busiest / 16, busiest % 16, 0), value);
      if (value > lane_model(lane).hist[busiest] + 4) begin
        report_error($sformatf("lane %0d bin %0d after the core reset: %0d counts, at most %0d taps were made",
                               lane, busiest, value, lane_model(lane).hist[busiest] + 4));
      end
      reg_check(hist_address(lane, busiest / 16, busiest % 16, 1), 32'h0);
      reg_check(hist_address(lane, (busiest + 37) % BINS / 16, (busiest + 37) % 16, 1), 32'h0);
    end

    // the rest of the new table, then a swap
    for (int level = 1; level < LEVELS; level++) begin
      reg_write(ADDR_TBL_ROW_LO, next_table[40*level +: 32]);
      reg_write(ADDR_TBL_ROW_HI, {24'h0, next_table[40*level + 32 +: 8]});
      reg_write(ADDR_TBL_WRITE, table_command(1, level));
      lane_model(1).table_write(level, next_table[40*level +: 40], 8'h00);
    end
    swap_in_traffic(1);
    cycles(500);

    // a second core reset, with a core access presented in the first cfg_clk cycle after its
    // four release cycles
    set_core_reset(0);
    cycles(20);
    set_core_reset(1);
    cycles(4);
    reg_check(ADDR_STATUS, 32'h1 << STATUS_SWEEPING, (32'h1 << STATUS_SWEEPING) | (32'h1 << STATUS_PARITY) |
              (32'h1 << STATUS_BUSY));
    reg_check(ADDR_EPOCH_COUNT, 32'h0);
    reg_check(lane_status_address(1), 32'h1 << LANE_TBL_READY, 32'hFF1F);

    // The first epoch after the sweep lasts EPOCH_LEN cycles. Both ends are seen through register
    // polls, so the check allows three polls either way.
    reg_write(ADDR_EPOCH_LEN, 32'd1000);
    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");
    sweep_end = $realtime;
    give_up = $realtime + 3000 * period_ns;
    do begin
      reg_read(ADDR_EPOCH_COUNT, value);
    end while (value == 0 && $realtime < give_up);
    epoch_cycles = int'(($realtime - sweep_end) / period_ns);
    if (value != 1 || epoch_cycles < 1000 - 24 || epoch_cycles > 1000 + 24) begin
      report_error($sformatf("first epoch with EPOCH_LEN 1000 seen to last %0d cycles (EPOCH_COUNT %0d)", epoch_cycles, value));
    end
    finish_checks();
  endtask

  // Register block reset alone, close to a cfg_clk edge, with manual mode set
  task automatic test_cfg_reset();
    bit lanes [LANES];
    table_t table_bits;
    logic [31:0] value;
    logic [31:0] epochs_before;
    logic [31:0] mask;
    logic [31:0] expected;
    bit bank_before;
    realtime give_up;

    set_sources(0, 600);
    start_up(0);
    cycles(300);
    manual_mode(1);
    table_bits = random_table();
    one_lane(1, lanes);
    load_rows(lanes, table_bits, 8'h00, OKAY, BUSY_LEVELS);
    swap_in_traffic(1);
    reg_write(ADDR_EPOCH_LEN, 32'h800);
    reg_write(ADDR_FLOOR, 32'h7);
    reg_write(ADDR_MIN_COUNT, 32'h99);
    reg_write(ADDR_TBL_ROW_LO, 32'hDEAD_BEEF);
    cycles(400);

    // In zero-delay simulation the 5 ps offset only orders the events, so this is a functional check.
    @(posedge cfg_clk_out);
    #0.005;
    cfg_rst_n = 1'b0;
    u_axi.check_enable = 0;
    repeat (6) @(negedge cfg_clk_out);

    // no transfer is taken and no response is driven while the reset is low
    u_axi.hold_requests(24, ADDR_FLOOR);
    @(negedge cfg_clk_out);
    #0.2;
    cfg_rst_n = 1'b1;
    u_axi.check_enable = 1;

    // the first access after the reset, then the reset values
    reg_check(ADDR_CTRL, 32'h1, 32'h3);
    reg_check(ADDR_EPOCH_LEN, 32'h10000);
    reg_check(ADDR_FLOOR, 32'h2);
    reg_check(ADDR_MIN_COUNT, 32'h40);
    reg_check(ADDR_TBL_ROW_LO, 32'h0);
    reg_check(ADDR_TBL_ROW_HI, 32'h0, 32'hFFFF);
    wait_status(STATUS_MANUAL_ACTIVE, 0, 6000, "manual_active falls after the register reset");
    reg_write(ADDR_TBL_WRITE, table_command(1, 0), SLVERR);
    cycles(300);

    // The core goes on in automatic mode, and keep-all passes leave every table as it is. Lane 0 comes
    // first in the pass. Lane 1 goes into ADC reset in the middle of its turn and leaves it before the
    // turn ends, so its tbl_ready is high again when its swap would come. Lane 2 is in reset when its
    // turn begins. Both read as skipped. Lane 2 reads a sparse mask of 0, lane 1 keeps the mask of its
    // dropped turn (all patterns here) and its bank, and both have their closed halves cleared.
    reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFFF);
    reg_read(ADDR_EPOCH_COUNT, epochs_before);
    reg_write(ADDR_EPOCH_LEN, 32'd1200);
    give_up = $realtime + 20000 * period_ns;
    do begin
      cycles(100);
      reg_read(ADDR_EPOCH_COUNT, value);
    end while (value < epochs_before + 1 && $realtime < give_up);
    if (value < epochs_before + 1) report_error("epochs did not go on after the register reset");
    reg_write(ADDR_CTRL, 32'h0);
    reg_read(lane_status_address(1), value);
    bank_before = value[LANE_BANK];

    give_up = $realtime + 3000 * period_ns;
    do begin
      reg_read(lane_status_address(0), value);
    end while (value[15:8] != 8'hFF && $realtime < give_up);
    if (value[15:8] != 8'hFF || value[LANE_SKIPPED] || value[LANE_OVERRUN]) begin
      report_error($sformatf("LANE_STATUS_0 %08h after a keep-all pass that followed the register reset", value));
    end

    // A turn reads 128 counters and then clears 128 with three SRAM slots each, so lane 1 is still in
    // its turn from 150 to 500 cycles after the end of lane 0's.
    cycles(150);
    set_adc_reset(1, 0);
    set_adc_reset(2, 0);
    cycles(50);
    set_adc_reset(1, 1);
    give_up = $realtime + 6000 * period_ns;
    do begin
      cycles(50);
      reg_read(lane_status_address(2), value);
    end while (!value[LANE_SKIPPED] && $realtime < give_up);

    // the scoreboard does not follow the banks through keep-all passes
    mask = 32'hFF1F & ~(32'h1 << LANE_BANK);
    for (int lane = 1; lane < 3; lane++) begin
      reg_read(lane_status_address(lane), value);
      expected = (lane == 1) ? 32'hFF00 | (32'h1 << LANE_SKIPPED) | (32'h1 << LANE_TBL_READY)
                             : (32'h1 << LANE_SKIPPED) | (32'h1 << LANE_IN_RESET);
      if ((value & mask) !== expected) begin
        report_error($sformatf("LANE_STATUS_%0d %08h after a pass that skipped the lane (%s), expected %08h",
                               lane, value, (lane == 1) ? "tbl_ready fell during its turn" : "in reset when its turn began",
                               expected));
      end
      if (lane == 1 && value[LANE_BANK] !== bank_before) report_error("lane 1 swapped its bank in a turn that was dropped");
    end
    reg_read(ADDR_STATUS, value);
    for (int lane = 1; lane < 3; lane++) begin
      reg_check(hist_address(lane, 0, 3, 1 - int'(value[STATUS_PARITY])), 32'h0);
      reg_check(hist_address(lane, 7, 12, 1 - int'(value[STATUS_PARITY])), 32'h0);
    end
    set_adc_reset(2, 1);
    finish_checks();
  endtask

  // Every register, the response rules, and a manual table on every lane
  task automatic test_registers();
    bit lanes [LANES];
    table_t table_bits;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    realtime write_time;
    realtime read_time;
    LaneModel model;

    set_sources(0, 600);
    start_up(1);

    // reset values
    reg_check(ADDR_ID, 32'h4D4C5345);
    reg_check(ADDR_CTRL, 32'h1, 32'h3);
    reg_check(ADDR_EPOCH_LEN, 32'h10000);
    reg_check(ADDR_FLOOR, 32'h2);
    reg_check(ADDR_MIN_COUNT, 32'h40);
    reg_check(ADDR_TBL_ROW_LO, 32'h0);
    reg_check(ADDR_TBL_ROW_HI, 32'h0, 32'hFFFF);
    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");
    reg_check(ADDR_STATUS, 32'h0, 32'hF);
    reg_check(ADDR_EPOCH_COUNT, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_status_address(lane), 32'h1 << LANE_IN_RESET, 32'hFF1F);
    end
    for (int lane = 0; lane < LANES; lane++) set_adc_reset(lane, 1);
    cycles(200);
    for (int lane = 0; lane < LANES; lane++) reg_check(lane_status_address(lane), 32'h1 << LANE_TBL_READY, 32'hFF1F);

    // read-write registers, byte strobes and ignored address bits
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_EPOCH_LEN, 32'hA5C3_5A3C);
    reg_check(ADDR_EPOCH_LEN, 32'hA5C3_5A3C);
    reg_write(ADDR_EPOCH_LEN, 32'h1122_3344, OKAY, 4'b0101);
    reg_check(ADDR_EPOCH_LEN, 32'hA522_5A44);
    reg_write(ADDR_EPOCH_LEN | 16'h3, 32'hFFFF_FFFF, OKAY, 4'b1000);
    reg_check(ADDR_EPOCH_LEN | 16'h2, 32'hFF22_5A44);
    reg_write(ADDR_FLOOR, 32'h0F0F_F0F0);
    reg_write(ADDR_FLOOR, 32'h0000_0000, OKAY, 4'b0010);
    reg_check(ADDR_FLOOR, 32'h0F0F_00F0);
    reg_write(ADDR_MIN_COUNT, 32'h8765_4321);
    reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFFF, OKAY, 4'b0000);
    reg_check(ADDR_MIN_COUNT, 32'h8765_4321);
    reg_write(ADDR_TBL_ROW_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_TBL_ROW_LO, 32'h0000_0000, OKAY, 4'b1001);
    reg_check(ADDR_TBL_ROW_LO, 32'h00FF_FF00);
    reg_write(ADDR_TBL_ROW_HI, 32'h0000_C3A5);
    reg_write(ADDR_TBL_ROW_HI, 32'h0000_FF00, OKAY, 4'b0001);
    reg_check(ADDR_TBL_ROW_HI, 32'h0000_C300, 32'hFFFF);
    reg_write(ADDR_CTRL, 32'h2, OKAY, 4'b0001);
    reg_check(ADDR_CTRL | 16'h1, 32'h2, 32'h3);
    reg_write(ADDR_CTRL, 32'h0, OKAY, 4'b1110);
    reg_check(ADDR_CTRL, 32'h2, 32'h3);
    wait_status(STATUS_MANUAL_ACTIVE, 1, 2000, "manual_active rises");
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_MANUAL_ACTIVE, 0, 2000, "manual_active falls");

    // read-only, unmapped and command addresses
    reg_write(ADDR_ID, 32'h0, SLVERR);
    reg_check(ADDR_ID, 32'h4D4C5345);
    reg_write(ADDR_STATUS, 32'hF, SLVERR);
    reg_write(ADDR_EPOCH_COUNT, 32'h5, SLVERR);
    reg_check(ADDR_EPOCH_COUNT, 32'h0);
    reg_write(hist_address(2, 3, 4, 0), 32'h7, SLVERR);
    reg_read(16'h001C, value, SLVERR);
    reg_write(16'h001C, 32'h1, SLVERR);
    reg_read(16'h0050, value, SLVERR);
    reg_read(16'h0100, value, SLVERR);
    reg_write(16'h0104, 32'h1, SLVERR);
    reg_read(16'h1FFC, value, SLVERR);
    reg_read(16'h4000, value, SLVERR);
    reg_write(16'h8000, 32'h1, SLVERR);
    reg_read(16'hFFFC, value, SLVERR);
    reg_write(ADDR_TBL_WRITE, table_command(0, 0), SLVERR);
    reg_write(ADDR_TBL_SWAP, 32'h0, SLVERR);
    reg_check(ADDR_TBL_WRITE, 32'h0);
    reg_check(ADDR_TBL_SWAP | 16'h1, 32'h0);
    reg_check(ADDR_EPOCH_LEN, 32'hFF22_5A44);
    reg_check(ADDR_FLOOR, 32'h0F0F_00F0);

    // a write and a read taken in the same cycle: the read sees the write
    u_axi.write_and_read(ADDR_FLOOR, 32'h0000_0003, ADDR_FLOOR, write_response, value, read_response,
                         write_time, read_time);
    if (write_response !== OKAY || read_response !== OKAY) report_error("write and read in one cycle: error response");
    if (write_time == read_time && value !== 32'h3) begin
      report_error($sformatf("write and read taken in one cycle: read %08h, expected the new value 3", value));
    end else if (write_time != read_time) begin
      report_note($sformatf("write taken at %0.3f ns, read at %0.3f ns", write_time, read_time));
      if (read_time > write_time && value !== 32'h3) report_error("read after a write returned the old value");
    end

    // Overrun: lane 7 runs a third fast until an engine is still busy when its next block comes.
    // Lane 6 runs 1.8% fast, so that some blocks start in the cycle after the previous block's last
    // sample on the same engine, which the FIFO's whole-entry delivery allows up to about 2%. Its
    // decisions are still checked, but it may lose taps, which are only promised at the line rate.
    model = lane_model(7);
    model.current.checking = 0;
    adc_period[7] = ADC_PERIOD_NS * 0.75;
    adc_period[6] = ADC_PERIOD_NS * 0.982;
    cycles(500);
    adc_period[7] = ADC_PERIOD_NS;
    cycles(200);
    reg_check(lane_status_address(7), 32'h1, 32'h1);
    reg_check(lane_status_address(6), 32'h0, 32'h1);
    reg_check(lane_status_address(5), 32'h0, 32'h1);
    reg_write(lane_status_address(7), 32'h0);
    reg_check(lane_status_address(7), 32'h1, 32'h1);
    reg_write(lane_status_address(7), 32'hFFFF_FFFE);
    reg_check(lane_status_address(7), 32'h1, 32'h1);
    reg_write(lane_status_address(7), 32'h1);
    reg_check(lane_status_address(7), 32'h0, 32'h1);
    set_adc_reset(7, 0);
    cycles(40);
    set_adc_reset(7, 1);
    cycles(200);
    reg_check(lane_status_address(7), 32'h0, 32'h1);

    // Histogram: every lane drained, so each bin is known exactly. Lane 6 may have lost taps while it
    // ran fast, so each of its bins is held to the taps of its decided blocks.
    all_lanes(lanes);
    stop_and_drain(lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      if (model.current.started) void'(model.current.collect_taps(model.hist));
      if (lane == 6) begin
        for (int bin = 0; bin < BINS; bin++) begin
          reg_read(hist_address(lane, bin / 16, bin % 16, 0), value);
          if (value > model.hist[bin]) begin
            report_error($sformatf("lane 6 bin %0d: %0d counts, more than the %0d taps of its decided blocks",
                                   bin, value, model.hist[bin]));
          end
        end
      end
      for (int probe = 0; probe < 3; probe++) begin
        int bin;
        bin = (probe == 0) ? 16*0 + 3 : (probe == 1) ? 16*5 + 12 : int'(random32() % BINS);
        if (lane == 7) begin
          reg_read(hist_address(lane, bin / 16, bin % 16, 0), value);
        end else if (lane != 6) begin
          reg_check(hist_address(lane, bin / 16, bin % 16, 0), model.hist[bin]);
        end
        reg_check(hist_address(lane, bin / 16, bin % 16, 1), 32'h0);
      end
    end
    adc_period[6] = ADC_PERIOD_NS;

    // A full table on every lane that gives each path and its complement the same metric, so that the
    // choice among tied final states decides every bit. It is swapped in with the clocks stopped, and
    // the lanes restart from an ADC reset, so that every engine's first block after the reset starts on
    // it while the engine's metric registers still hold the end of a block on the default table.
    manual_mode(1);
    table_bits = random_table();
    for (int level = 0; level < LEVELS; level++) begin
      for (int pattern = 4; pattern < PATTERNS; pattern++) begin
        table_bits[40*level + 5*pattern +: 5] = table_bits[40*level + 5*(7 - pattern) +: 5];
      end
    end
    load_rows(lanes, table_bits, 8'h00);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(ADDR_TBL_SWAP, 32'(lane));
      lane_model(lane).table_swap_stopped();
      reg_check(lane_status_address(lane), 32'(lane_model(lane).active) << LANE_BANK, 32'h1 << LANE_BANK);
    end
    for (int lane = 0; lane < LANES; lane++) set_adc_reset(lane, 0);
    cycles(20);
    for (int lane = 0; lane < LANES; lane++) set_adc_reset(lane, 1);
    start_all();
    cycles(600);

    // one more table under a keep mask
    table_bits = random_table();
    one_lane(3, lanes);
    load_rows(lanes, table_bits, 8'hA5, OKAY, BUSY_LEVELS);
    swap_in_traffic(3);
    cycles(600);
    manual_mode(0);
    finish_checks();
  endtask

  // Adaptive tables over two passes, with a dark lane and a lane held in ADC reset (R1, R2, S1), and
  // manual mode asked for during the second pass (S4)
  task automatic test_adaptive();
    bit lanes [LANES];
    table_t first_tables [LANES];
    table_t other_bank;
    logic [35:0] most;
    logic [35:0] fewest;

    set_sources(0, 300);
    adc_source[6] = 1;
    start_up(1);
    floor_setting = 2;
    min_count_setting = 8;
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_EPOCH_LEN, 32'h1);
    reg_write(ADDR_FLOOR, floor_setting);
    reg_write(ADDR_MIN_COUNT, min_count_setting);
    wait_status(STATUS_SWEEPING, 0, 2000, "the histogram sweep ends");
    for (int lane = 0; lane < LANES; lane++) set_adc_reset(lane, 1);

    // epoch 1: lane 6 dark throughout, lane 7 held in reset across its end
    cycles(1200);
    one_lane(7, lanes);
    stop_and_drain(lanes);
    set_adc_reset(7, 0);
    close_epochs();
    fewest = pattern_sum(6, 0);
    for (int lane = 0; lane < 6; lane++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) if (pattern_sum(lane, pattern) < fewest) fewest = pattern_sum(lane, pattern);
    end
    // MIN_COUNT equal to the smallest sum, which must not be kept
    min_count_setting = 32'(fewest);
    reg_write(ADDR_MIN_COUNT, min_count_setting);
    if (expected_sparse(6) !== 8'hFE) begin
      report_error($sformatf("test setup: dark lane 6 has sparse %02h, not FE", expected_sparse(6)));
    end
    for (int lane = 0; lane < 6; lane++) begin
      if (expected_sparse(lane) !== 8'h00) begin
        report_error($sformatf("test setup: lane %0d has sparse %02h in the first epoch", lane, expected_sparse(lane)));
      end
    end
    run_pass();
    for (int lane = 0; lane < 6; lane++) begin
      other_bank = lane_model(lane).bank[lane_model(lane).active ^ 1];
      first_tables[lane] = lane_model(lane).active_table();
      for (int level = 0; level < LEVELS; level++) begin
        if (table_entry(other_bank, level, 7) != table_entry(first_tables[lane], level, 7)) break;
        if (level == LEVELS - 1) report_error($sformatf("test setup: lane %0d has equal pattern 7 columns in both banks", lane));
      end
    end

    // epoch 2: pattern 111 left out on lanes 0 to 5, dark then data on lane 6, lane 7 restarts
    for (int lane = 0; lane < 6; lane++) adc_no_triple[lane] = 1;
    start_all();
    cycles(300);
    adc_source[6] = 0;
    set_adc_reset(7, 1);
    cycles(1000);
    close_epochs();

    // MIN_COUNT is set to the smallest sum of the other patterns, so that pattern 7 alone is sparse on
    // lanes 0 to 5. FLOOR 0 leaves only the empty bins at 31.
    most = 0;
    fewest = '1;
    for (int lane = 0; lane < 6; lane++) begin
      if (pattern_sum(lane, 7) > most) most = pattern_sum(lane, 7);
      for (int pattern = 0; pattern < 7; pattern++) if (pattern_sum(lane, pattern) < fewest) fewest = pattern_sum(lane, pattern);
    end
    if (most + 1 > fewest) report_error($sformatf("test setup: pattern 7 sums up to %0d, other sums from %0d", most, fewest));
    min_count_setting = 32'(fewest);
    reg_write(ADDR_MIN_COUNT, min_count_setting);
    floor_setting = 0;
    reg_write(ADDR_FLOOR, floor_setting);
    run_pass(1);
    for (int lane = 0; lane < 6; lane++) begin
      for (int level = 0; level < LEVELS; level++) begin
        if (table_entry(lane_model(lane).active_table(), level, 7) != table_entry(first_tables[lane], level, 7)) begin
          report_error($sformatf("test setup: lane %0d did not keep pattern 7 in the reference", lane));
          break;
        end
      end
    end

    // epoch 3: every lane on line data, and lane 3 on a table that software writes in full
    for (int lane = 0; lane < 6; lane++) adc_no_triple[lane] = 0;
    start_all();
    cycles(200);
    one_lane(3, lanes);
    load_rows(lanes, random_table(), 8'h00);
    swap_in_traffic(3);
    cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      LaneStream stream;
      stream = lane_model(lane).current;
      stream.bit_errors = 0;
      stream.bits_compared = 0;
    end
    cycles(800);
    for (int lane = 0; lane < LANES; lane++) begin
      LaneStream stream;
      stream = lane_model(lane).current;
      $display("lane %0d: %0d bit errors in %0d decisions after the second pass", lane, stream.bit_errors,
               stream.bits_compared);
      if (lane != 3 && (stream.bits_compared < 4000 || stream.bit_errors * 5 > stream.bits_compared)) begin
        report_error($sformatf("lane %0d did not recover: %0d errors in %0d decisions", lane, stream.bit_errors,
                               stream.bits_compared));
      end
    end
    finish_checks();
  endtask

  // ADC clocks stopped mid-block, and a swap on a lane whose clock is stopped
  task automatic test_clock_stop();
    bit lanes [LANES];
    table_t table_bits;
    logic [1:0] response;
    realtime issued;

    set_sources(0, 600);
    start_up(0);
    cycles(300);
    manual_mode(1);
    table_bits = random_table();
    one_lane(5, lanes);
    load_rows(lanes, table_bits, 8'h00, OKAY, BUSY_LEVELS);

    // stops of different lengths at different places in the blocks
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 4; lane++) lanes[lane] = ((lane + round) % 2 == 0);
      for (int lane = 4; lane < LANES; lane++) lanes[lane] = 0;
      cycles(int'(random32() % 97) + 20);
      stop_and_drain(lanes);
      cycles(round * 150);
      for (int lane = 0; lane < 4; lane++) if (lanes[lane]) adc_start(lane);
    end
    adc_stop(0);
    adc_start(0);
    cycles(200);

    // swap with lane 5 stopped: a block on the old bank waits, so the port closes
    one_lane(5, lanes);
    stop_and_drain(lanes);
    reg_write(ADDR_TBL_SWAP, 32'd5);
    lane_model(5).table_swap_stopped();
    reg_check(lane_status_address(5), 32'h1 << LANE_BANK, (32'h1 << LANE_BANK) | (32'h1 << LANE_TBL_READY));
    reg_write(ADDR_TBL_ROW_LO, 32'h0);
    reg_write(ADDR_TBL_ROW_HI, 32'h0);
    reg_write(ADDR_TBL_WRITE, table_command(5, 2), SLVERR);
    issued = $realtime;
    reg_write(ADDR_TBL_WRITE, table_command(6, 2));
    lane_model(6).table_write(2, 40'h0, 8'h00);
    if ($realtime - issued > 40 * period_ns) report_error("a table write to lane 6 waited behind stopped lane 5");
    reg_write(ADDR_TBL_SWAP, 32'd5, SLVERR);
    cycles(100);
    adc_start(5);
    cycles(300);
    reg_check(lane_status_address(5), (32'h1 << LANE_BANK) | (32'h1 << LANE_TBL_READY),
              (32'h1 << LANE_BANK) | (32'h1 << LANE_TBL_READY));
    cycles(400);
    finish_checks();
  endtask

  // Four-state check of the control outputs after reset; it means something only in a four-state simulator
  task automatic test_xcheck();
    logic [31:0] value;
    set_sources(0, 300);
    start_up(0);
    cycles(20);
    fork
      begin
        repeat (400) begin
          @(negedge core_clk);
          for (int lane = 0; lane < LANES; lane++) begin
            if ($isunknown(frm_valid[lane])) report_error($sformatf("frm_valid_%0d is unknown", lane));
          end
          if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
            report_error("an AXI ready or valid output is unknown");
          if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) report_error("axi_bresp is unknown");
          if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) report_error("axi_rresp is unknown");
          if ($isunknown(axi_bresp) || $isunknown(axi_rresp)) report_error("an AXI response output is unknown");
          if ($isunknown(cfg_clk_out)) report_error("cfg_clk_out is unknown");
          if ($isunknown(scan_out)) report_error("scan_out is unknown");
          @(posedge core_clk);
          if ($isunknown(cfg_clk_out)) report_error("cfg_clk_out is unknown");
        end
      end
      begin
        reg_check(ADDR_ID, 32'h4D4C5345);
        reg_write(ADDR_FLOOR, 32'h3);
        reg_check(ADDR_FLOOR, 32'h3);
        reg_read(ADDR_STATUS, value);
      end
    join
  endtask

  // RUN

  initial begin
    int limit_cycles;
    int seed;
    real phase_step;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    monitor_enable = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      adc_rst_n[lane] = 1'b0;
      adc_enable[lane] = 0;
      adc_period[lane] = ADC_PERIOD_NS;
      adc_phase[lane] = 0.41 * lane + 0.13;
      adc_source[lane] = 0;
      adc_sigma[lane] = 300;
      adc_no_triple[lane] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("adc_phase_step=%f", phase_step)) phase_step = 0.0;
    for (int lane = 0; lane < LANES; lane++) adc_phase[lane] = 0.13 + phase_step * lane;
    test_random = 32'h6A09_E667 ^ 32'(seed);
    floor_setting = 2;
    min_count_setting = 64;

    case (test_name)
      "workload": limit_cycles = 26000;
      "fast_adc": limit_cycles = 26000;
      "vectors": limit_cycles = 12000;
      "adaptive": limit_cycles = 20000;
      default: limit_cycles = 12000;
    endcase
    fork
      begin
        #(limit_cycles * period_ns);
        report_error($sformatf("watchdog: run %s did not end within %0d cycles", test_name, limit_cycles));
        $display("BENCH FAIL");
        $error("run %s stopped by its watchdog", test_name);
        $finish;
      end
    join_none

    $display("run %s, core_clk period %0.6f ns", test_name, period_ns);
    if (test_name == "vectors") check_reference(0);
    else if (test_name != "xcheck") check_reference(40);

    case (test_name)
      "workload": test_workload(1.0, 20000, 0);
      "fast_adc": test_workload(1.0 - 1.0e-4, 20000, 1);
      "vectors": test_vectors();
      "adc_reset": test_adc_reset();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "adaptive": test_adaptive();
      "clock_stop": test_clock_stop();
      "xcheck": test_xcheck();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d checks failed", test_name, error_count);
    end
    $finish;
  end

endmodule
