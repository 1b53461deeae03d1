// Top level of the eight-lane MLSE equalizer.
module mlse_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_clk_out,

  // ADC
  input  logic        adc_fclk_0,
  input  logic [63:0] adc_data_0,
  input  logic        adc_rst_n_0,
  input  logic        adc_fclk_1,
  input  logic [63:0] adc_data_1,
  input  logic        adc_rst_n_1,
  input  logic        adc_fclk_2,
  input  logic [63:0] adc_data_2,
  input  logic        adc_rst_n_2,
  input  logic        adc_fclk_3,
  input  logic [63:0] adc_data_3,
  input  logic        adc_rst_n_3,
  input  logic        adc_fclk_4,
  input  logic [63:0] adc_data_4,
  input  logic        adc_rst_n_4,
  input  logic        adc_fclk_5,
  input  logic [63:0] adc_data_5,
  input  logic        adc_rst_n_5,
  input  logic        adc_fclk_6,
  input  logic [63:0] adc_data_6,
  input  logic        adc_rst_n_6,
  input  logic        adc_fclk_7,
  input  logic [63:0] adc_data_7,
  input  logic        adc_rst_n_7,

  // FRAMER
  output logic [63:0] frm_data_0,
  output logic        frm_valid_0,
  output logic [63:0] frm_data_1,
  output logic        frm_valid_1,
  output logic [63:0] frm_data_2,
  output logic        frm_valid_2,
  output logic [63:0] frm_data_3,
  output logic        frm_valid_3,
  output logic [63:0] frm_data_4,
  output logic        frm_valid_4,
  output logic [63:0] frm_data_5,
  output logic        frm_valid_5,
  output logic [63:0] frm_data_6,
  output logic        frm_valid_6,
  output logic [63:0] frm_data_7,
  output logic        frm_valid_7,

  // AXI4-LITE REGISTER PORT
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0] scan_in,       // bits 67 to 64 wait for the top's chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0] scan_out
);

  import mlse_top_pkg::*;

  // CLOCKS AND RESETS
  logic core_root;
  logic cfg_clk;
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic cfg_port_on;

  // LANE PORTS
  logic [7:0][63:0] lane_frm_data;
  logic [7:0]       lane_frm_valid;
  logic [7:0]       tap_valid;
  logic [7:0][2:0]  tap_pattern;
  logic [7:0][3:0]  tap_level;
  logic [7:0]       tbl_wr_en;
  logic [7:0]       tbl_swap;
  logic [3:0]       tbl_wr_level;
  logic [39:0]      tbl_wr_data;
  logic [7:0]       tbl_wr_keep;
  logic [7:0]       tbl_ready;
  logic [7:0]       ctl_clear_overrun;
  logic [7:0]       sts_overrun;
  logic [7:0]       sts_bank;
  logic [7:0]       sts_reset;

  // HISTOGRAM UNITS
  logic             parity;
  logic [7:0]       sweeping;
  logic [7:0]       gen_start;
  logic             gen_clear;
  logic [7:0]       gen_valid;
  logic [7:0]       reg_start;
  logic [6:0]       reg_bin;
  logic             reg_half;
  logic [7:0]       reg_valid;
  logic [7:0][31:0] hist_result;

  // METRIC GENERATOR
  logic [7:0]       gen_write;
  logic [7:0]       gen_swap;
  logic [3:0]       gen_level;
  logic [39:0]      gen_data;
  logic [7:0]       gen_keep;
  logic             manual_active;
  logic             busy;
  logic [31:0]      epoch_count;
  logic [7:0]       skipped;
  logic [7:0][7:0]  sparse;

  // REGISTER BLOCK
  logic             enable;
  logic             manual;
  logic [31:0]      epoch_length;
  logic [31:0]      floor_count;
  logic [31:0]      min_count;
  logic [39:0]      row_data;
  logic [7:0]       row_keep;
  logic             request;
  command_t         command;
  logic [2:0]       command_lane;
  logic [3:0]       command_level;
  logic [6:0]       command_bin;
  logic             command_half;
  logic             acknowledge;
  logic             command_error;
  logic [31:0]      command_data;
  logic [7:0]       manual_write;
  logic [7:0]       manual_swap;
  logic [3:0]       manual_level;

  // CLOCKING
  top_clocking u_clocking (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_root       (core_root),
    .cfg_clk         (cfg_clk),
    .cfg_clk_out     (cfg_clk_out),
    .core_rst_n_sync (core_rst_n_sync),
    .cfg_rst_n_sync  (cfg_rst_n_sync),
    .cfg_port_on     (cfg_port_on)
  );

  // SCAN
  // The top's own chains are stitched after placement. Until then their ports are tied.
  assign scan_out[67:64] = 4'd0;

  // LANE 0
  mlse_lane u_lane_0 (
    .adc_fclk          (adc_fclk_0),
    .adc_data          (adc_data_0),
    .adc_rst_n         (adc_rst_n_0),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[0]),
    .frm_valid         (lane_frm_valid[0]),
    .tap_valid         (tap_valid[0]),
    .tap_pattern       (tap_pattern[0]),
    .tap_level         (tap_level[0]),
    .tbl_wr_en         (tbl_wr_en[0]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[0]),
    .tbl_ready         (tbl_ready[0]),
    .ctl_clear_overrun (ctl_clear_overrun[0]),
    .sts_overrun       (sts_overrun[0]),
    .sts_bank          (sts_bank[0]),
    .sts_reset         (sts_reset[0]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  frm_out u_frm_0 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[0]),
    .lane_valid (lane_frm_valid[0]),
    .frm_data   (frm_data_0),
    .frm_valid  (frm_valid_0)
  );

  // LANE 1
  mlse_lane u_lane_1 (
    .adc_fclk          (adc_fclk_1),
    .adc_data          (adc_data_1),
    .adc_rst_n         (adc_rst_n_1),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[1]),
    .frm_valid         (lane_frm_valid[1]),
    .tap_valid         (tap_valid[1]),
    .tap_pattern       (tap_pattern[1]),
    .tap_level         (tap_level[1]),
    .tbl_wr_en         (tbl_wr_en[1]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[1]),
    .tbl_ready         (tbl_ready[1]),
    .ctl_clear_overrun (ctl_clear_overrun[1]),
    .sts_overrun       (sts_overrun[1]),
    .sts_bank          (sts_bank[1]),
    .sts_reset         (sts_reset[1]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  frm_out u_frm_1 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[1]),
    .lane_valid (lane_frm_valid[1]),
    .frm_data   (frm_data_1),
    .frm_valid  (frm_valid_1)
  );

  // LANE 2
  mlse_lane u_lane_2 (
    .adc_fclk          (adc_fclk_2),
    .adc_data          (adc_data_2),
    .adc_rst_n         (adc_rst_n_2),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[2]),
    .frm_valid         (lane_frm_valid[2]),
    .tap_valid         (tap_valid[2]),
    .tap_pattern       (tap_pattern[2]),
    .tap_level         (tap_level[2]),
    .tbl_wr_en         (tbl_wr_en[2]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[2]),
    .tbl_ready         (tbl_ready[2]),
    .ctl_clear_overrun (ctl_clear_overrun[2]),
    .sts_overrun       (sts_overrun[2]),
    .sts_bank          (sts_bank[2]),
    .sts_reset         (sts_reset[2]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  frm_out u_frm_2 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[2]),
    .lane_valid (lane_frm_valid[2]),
    .frm_data   (frm_data_2),
    .frm_valid  (frm_valid_2)
  );

  // LANE 3
  mlse_lane u_lane_3 (
    .adc_fclk          (adc_fclk_3),
    .adc_data          (adc_data_3),
    .adc_rst_n         (adc_rst_n_3),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[3]),
    .frm_valid         (lane_frm_valid[3]),
    .tap_valid         (tap_valid[3]),
    .tap_pattern       (tap_pattern[3]),
    .tap_level         (tap_level[3]),
    .tbl_wr_en         (tbl_wr_en[3]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[3]),
    .tbl_ready         (tbl_ready[3]),
    .ctl_clear_overrun (ctl_clear_overrun[3]),
    .sts_overrun       (sts_overrun[3]),
    .sts_bank          (sts_bank[3]),
    .sts_reset         (sts_reset[3]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  frm_out u_frm_3 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[3]),
    .lane_valid (lane_frm_valid[3]),
    .frm_data   (frm_data_3),
    .frm_valid  (frm_valid_3)
  );

  // LANE 4
  mlse_lane u_lane_4 (
    .adc_fclk          (adc_fclk_4),
    .adc_data          (adc_data_4),
    .adc_rst_n         (adc_rst_n_4),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[4]),
    .frm_valid         (lane_frm_valid[4]),
    .tap_valid         (tap_valid[4]),
    .tap_pattern       (tap_pattern[4]),
    .tap_level         (tap_level[4]),
    .tbl_wr_en         (tbl_wr_en[4]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[4]),
    .tbl_ready         (tbl_ready[4]),
    .ctl_clear_overrun (ctl_clear_overrun[4]),
    .sts_overrun       (sts_overrun[4]),
    .sts_bank          (sts_bank[4]),
    .sts_reset         (sts_reset[4]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  frm_out u_frm_4 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[4]),
    .lane_valid (lane_frm_valid[4]),
    .frm_data   (frm_data_4),
    .frm_valid  (frm_valid_4)
  );

  // LANE 5
  mlse_lane u_lane_5 (
    .adc_fclk          (adc_fclk_5),
    .adc_data          (adc_data_5),
    .adc_rst_n         (adc_rst_n_5),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[5]),
    .frm_valid         (lane_frm_valid[5]),
    .tap_valid         (tap_valid[5]),
    .tap_pattern       (tap_pattern[5]),
    .tap_level         (tap_level[5]),
    .tbl_wr_en         (tbl_wr_en[5]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[5]),
    .tbl_ready         (tbl_ready[5]),
    .ctl_clear_overrun (ctl_clear_overrun[5]),
    .sts_overrun       (sts_overrun[5]),
    .sts_bank          (sts_bank[5]),
    .sts_reset         (sts_reset[5]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40])
  );

  frm_out u_frm_5 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[5]),
    .lane_valid (lane_frm_valid[5]),
    .frm_data   (frm_data_5),
    .frm_valid  (frm_valid_5)
  );

  // LANE 6
  mlse_lane u_lane_6 (
    .adc_fclk          (adc_fclk_6),
    .adc_data          (adc_data_6),
    .adc_rst_n         (adc_rst_n_6),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[6]),
    .frm_valid         (lane_frm_valid[6]),
    .tap_valid         (tap_valid[6]),
    .tap_pattern       (tap_pattern[6]),
    .tap_level         (tap_level[6]),
    .tbl_wr_en         (tbl_wr_en[6]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[6]),
    .tbl_ready         (tbl_ready[6]),
    .ctl_clear_overrun (ctl_clear_overrun[6]),
    .sts_overrun       (sts_overrun[6]),
    .sts_bank          (sts_bank[6]),
    .sts_reset         (sts_reset[6]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48])
  );

  frm_out u_frm_6 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[6]),
    .lane_valid (lane_frm_valid[6]),
    .frm_data   (frm_data_6),
    .frm_valid  (frm_valid_6)
  );

  // LANE 7
  mlse_lane u_lane_7 (
    .adc_fclk          (adc_fclk_7),
    .adc_data          (adc_data_7),
    .adc_rst_n         (adc_rst_n_7),
    .core_clk          (core_root),
    .core_rst_n        (core_rst_n),
    .frm_data          (lane_frm_data[7]),
    .frm_valid         (lane_frm_valid[7]),
    .tap_valid         (tap_valid[7]),
    .tap_pattern       (tap_pattern[7]),
    .tap_level         (tap_level[7]),
    .tbl_wr_en         (tbl_wr_en[7]),
    .tbl_wr_level      (tbl_wr_level),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_keep       (tbl_wr_keep),
    .tbl_swap          (tbl_swap[7]),
    .tbl_ready         (tbl_ready[7]),
    .ctl_clear_overrun (ctl_clear_overrun[7]),
    .sts_overrun       (sts_overrun[7]),
    .sts_bank          (sts_bank[7]),
    .sts_reset         (sts_reset[7]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[63:56]),
    .scan_out          (scan_out[63:56])
  );

  frm_out u_frm_7 (
    .clk        (core_root),
    .lane_data  (lane_frm_data[7]),
    .lane_valid (lane_frm_valid[7]),
    .frm_data   (frm_data_7),
    .frm_valid  (frm_valid_7)
  );

  // HISTOGRAM UNITS
  for (genvar l = 0; l < 8; l++) begin : g_hist
    hist_unit u_hist (
      .clk         (core_root),
      .rst_n       (core_rst_n_sync),
      .parity      (parity),
      .tap_valid   (tap_valid[l]),
      .tap_pattern (tap_pattern[l]),
      .tap_level   (tap_level[l]),
      .gen_start   (gen_start[l]),
      .gen_clear   (gen_clear),
      .reg_start   (reg_start[l]),
      .reg_bin     (reg_bin),
      .reg_half    (reg_half),
      .sweeping    (sweeping[l]),
      .gen_valid   (gen_valid[l]),
      .reg_valid   (reg_valid[l]),
      .result      (hist_result[l])
    );
  end

  // METRIC GENERATOR
  metric_gen u_metric_gen (
    .clk           (core_root),
    .rst_n         (core_rst_n_sync),
    .enable        (enable),
    .manual        (manual),
    .epoch_length  (epoch_length),
    .floor_count   (floor_count),
    .min_count     (min_count),
    .sweeping      (sweeping),
    .parity        (parity),
    .hist_start    (gen_start),
    .hist_clear    (gen_clear),
    .hist_valid    (gen_valid),
    .hist_result   (hist_result),
    .tbl_ready     (tbl_ready),
    .lane_reset    (sts_reset),
    .tbl_write     (gen_write),
    .tbl_swap      (gen_swap),
    .tbl_level     (gen_level),
    .tbl_data      (gen_data),
    .tbl_keep      (gen_keep),
    .manual_active (manual_active),
    .busy          (busy),
    .epoch_count   (epoch_count),
    .skipped       (skipped),
    .sparse        (sparse)
  );

  // TABLE PORTS
  table_mux u_table_mux (
    .manual_active (manual_active),
    .gen_write     (gen_write),
    .gen_swap      (gen_swap),
    .gen_level     (gen_level),
    .gen_data      (gen_data),
    .gen_keep      (gen_keep),
    .manual_write  (manual_write),
    .manual_swap   (manual_swap),
    .manual_level  (manual_level),
    .manual_data   (row_data),
    .manual_keep   (row_keep),
    .tbl_wr_en     (tbl_wr_en),
    .tbl_swap      (tbl_swap),
    .tbl_wr_level  (tbl_wr_level),
    .tbl_wr_data   (tbl_wr_data),
    .tbl_wr_keep   (tbl_wr_keep)
  );

  // REGISTER BLOCK
  axi_regs u_axi_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_n_sync),
    .port_on       (cfg_port_on),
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
    .enable        (enable),
    .manual        (manual),
    .epoch_length  (epoch_length),
    .floor_count   (floor_count),
    .min_count     (min_count),
    .row_data      (row_data),
    .row_keep      (row_keep),
    .request       (request),
    .command       (command),
    .command_lane  (command_lane),
    .command_level (command_level),
    .command_bin   (command_bin),
    .command_half  (command_half),
    .acknowledge   (acknowledge),
    .error         (command_error),
    .read_data     (command_data),
    .core_in_reset (!core_rst_n_sync),
    .manual_active (manual_active),
    .busy          (busy),
    .parity        (parity),
    .sweeping      (|sweeping),
    .epoch_count   (epoch_count),
    .lane_overrun  (sts_overrun),
    .lane_bank     (sts_bank),
    .lane_ready    (tbl_ready),
    .lane_reset    (sts_reset),
    .lane_skipped  (skipped),
    .lane_sparse   (sparse)
  );

  core_command u_core_command (
    .clk           (core_root),
    .rst_n         (core_rst_n_sync),
    .request       (request),
    .command       (command),
    .lane          (command_lane),
    .level         (command_level),
    .bin           (command_bin),
    .half          (command_half),
    .acknowledge   (acknowledge),
    .error         (command_error),
    .read_data     (command_data),
    .manual_active (manual_active),
    .tbl_ready     (tbl_ready),
    .tbl_write     (manual_write),
    .tbl_swap      (manual_swap),
    .tbl_level     (manual_level),
    .clear_overrun (ctl_clear_overrun),
    .hist_start    (reg_start),
    .hist_bin      (reg_bin),
    .hist_half     (reg_half),
    .hist_valid    (reg_valid),
    .hist_result   (hist_result)
  );

endmodule
