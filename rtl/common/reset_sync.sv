// Reset synchronizer whose output both asserts and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic clear_n;
  logic released;
  logic stage3;
  logic stage4;

  assign clear_n = rst_n | scan_mode;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (1'b1),
    .q     (released)
  );

  // Two plain stages keep the asynchronous assertion away from the logic that uses the reset.
  always_ff @(posedge clk) begin
    stage3 <= released;
    stage4 <= stage3;
  end

  assign rst_n_sync = stage4 | scan_mode;

endmodule
