// Core clock root, cfg_clk divider and reset synchronizers of the top.
module top_clocking (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_root,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic core_rst_n_sync,
  output logic cfg_rst_n_sync,
  output logic cfg_port_on
);

  logic core_rst_n_last;
  logic cfg_enable;

  // CORE ROOT
  clock_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  reset_sync u_core_reset (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // CFG_CLK DIVIDER
  // The enable toggle has no reset, so cfg_clk runs through every reset. It is cleared in the cycle
  // after the core reset releases, which gives it a known phase and stretches at most one cfg_clk period.
  // It stays out of the scan chains, and in shift the gate is held open by scan_mode.
  always_ff @(posedge core_root) begin
    core_rst_n_last <= core_rst_n_sync;
  end

  always_ff @(posedge core_root) begin
    if (core_rst_n_sync && !core_rst_n_last) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= !cfg_enable;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (core_root),
    .enable      (cfg_enable),
    .test_enable (scan_mode),
    .gclk        (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // CFG RESET
  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (cfg_rst_n_sync)
  );

  // The synchronized cfg reset asserts a few cycles late. This flag drops with cfg_rst_n itself and
  // masks the AXI handshakes in the meantime.
  sync_bit u_cfg_port (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (1'b1),
    .q     (cfg_port_on)
  );

endmodule
