// One equalizer lane, from the ADC pins to the framer words and the histogram tap.
module mlse_lane #(
  parameter int NUM_ENGINES = 13    // 13 to 16
) (
  input  logic        adc_fclk,
  input  logic [63:0] adc_data,
  input  logic        adc_rst_n,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic [63:0] frm_data,
  output logic        frm_valid,

  output logic        tap_valid,
  output logic [2:0]  tap_pattern,
  output logic [3:0]  tap_level,

  input  logic        tbl_wr_en,
  input  logic [3:0]  tbl_wr_level,
  input  logic [39:0] tbl_wr_data,
  input  logic [7:0]  tbl_wr_keep,
  input  logic        tbl_swap,
  output logic        tbl_ready,

  input  logic        ctl_clear_overrun,
  output logic        sts_overrun,
  output logic        sts_bank,
  output logic        sts_reset,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,      // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // CLOCK ROOTS

  logic adc_clk;
  logic clk;

  clock_mux u_adc_clock_mux (
    .clk_func  (adc_fclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clk)
  );

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  // RESETS

  // Both sides of the FIFO and the core datapath leave reset only when both port
  // resets are high, and the table follows the core reset alone.
  logic lane_rst_n;
  logic clear_n;
  logic write_rst_n;
  logic table_rst_n;
  logic datapath_rst_n;

  assign lane_rst_n = adc_rst_n & core_rst_n;
  assign clear_n    = lane_rst_n | scan_mode;

  reset_sync_async u_adc_reset (
    .clk        (adc_clk),
    .rst_n      (lane_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (write_rst_n)
  );

  // The table synchronizer can release one cycle after this one. tbl_ready rises
  // a cycle after the datapath leaves reset, so no write or swap reaches a table
  // that is still in reset, and no block starts that early.
  reset_sync u_datapath_reset (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (datapath_rst_n)
  );

  reset_sync u_table_reset (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (table_rst_n)
  );

  // CAPTURE AND FIFO

  logic [127:0] capture_entry;
  logic         capture_valid;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_pop;

  lane_capture u_capture (
    .clk         (adc_clk),
    .rst_n       (write_rst_n),
    .adc_data    (adc_data),
    .entry       (capture_entry),
    .entry_valid (capture_valid)
  );

  lane_fifo u_fifo (
    .write_clk   (adc_clk),
    .write_rst_n (write_rst_n),
    .write_en    (capture_valid),
    .write_data  (capture_entry),
    .read_clk    (clk),
    .read_rst_n  (datapath_rst_n),
    .clear_n     (clear_n),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_pop    (fifo_pop),
    .scan_en     (scan_en)
  );

  // DISTRIBUTOR

  logic [63:0]            bus_data;
  logic [NUM_ENGINES-1:0] bus_write_low;
  logic [NUM_ENGINES-1:0] bus_write_high;
  logic                   block_start;
  logic                   start_tap_valid;
  logic [2:0]             start_tap_slot;

  lane_distributor #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_distributor (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .bus_data        (bus_data),
    .bus_write_low   (bus_write_low),
    .bus_write_high  (bus_write_high),
    .block_start     (block_start),
    .start_tap_valid (start_tap_valid),
    .start_tap_slot  (start_tap_slot)
  );

  // TABLE

  logic                         active_bank;
  logic [NUM_ENGINES-1:0][1:0]  bank_busy;
  logic [NUM_ENGINES-1:0][3:0]  lookup_level;
  logic [NUM_ENGINES-1:0]       lookup_bank;
  logic [NUM_ENGINES-1:0][39:0] lookup_row;

  lane_table #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_table (
    .clk            (clk),
    .table_rst_n    (table_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .tbl_wr_en      (tbl_wr_en),
    .tbl_wr_level   (tbl_wr_level),
    .tbl_wr_data    (tbl_wr_data),
    .tbl_wr_keep    (tbl_wr_keep),
    .tbl_swap       (tbl_swap),
    .tbl_ready      (tbl_ready),
    .active_bank    (active_bank),
    .bank_busy      (bank_busy),
    .block_start    (block_start),
    .lookup_level   (lookup_level),
    .lookup_bank    (lookup_bank),
    .lookup_row     (lookup_row)
  );

  assign sts_bank = active_bank;

  // ENGINES

  logic [NUM_ENGINES-1:0]       engine_overrun;
  logic [NUM_ENGINES-1:0]       hold_valid;
  logic [NUM_ENGINES-1:0][63:0] hold_data;
  logic [NUM_ENGINES-1:0]       hold_take;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    lane_engine u_engine (
      .clk             (clk),
      .rst_n           (datapath_rst_n),
      .scan_en         (scan_en),
      .bus_data        (bus_data),
      .bus_write_low   (bus_write_low[e]),
      .bus_write_high  (bus_write_high[e]),
      .start_tap_valid (start_tap_valid),
      .start_tap_slot  (start_tap_slot),
      .active_bank     (active_bank),
      .lookup_level    (lookup_level[e]),
      .lookup_bank     (lookup_bank[e]),
      .lookup_row      (lookup_row[e]),
      .bank_busy       (bank_busy[e]),
      .overrun         (engine_overrun[e]),
      .hold_valid      (hold_valid[e]),
      .hold_data       (hold_data[e]),
      .hold_take       (hold_take[e])
    );
  end

  // REASSEMBLY

  lane_reassembly #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_reassembly (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en),
    .hold_valid  (hold_valid),
    .hold_data   (hold_data),
    .hold_take   (hold_take),
    .frm_data    (frm_data),
    .frm_valid   (frm_valid),
    .tap_valid   (tap_valid),
    .tap_pattern (tap_pattern),
    .tap_level   (tap_level)
  );

  // STATUS

  // A new overrun wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      sts_overrun <= 1'b0;
    end else if (|engine_overrun) begin
      sts_overrun <= 1'b1;
    end else if (ctl_clear_overrun) begin
      sts_overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sts_reset <= ~datapath_rst_n;
  end

  assign scan_out = 8'd0;

endmodule
