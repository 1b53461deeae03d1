// Reset synchronizer for a domain whose clock can stop.
module reset_sync_async (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic clear_n;
  logic released;

  // The port reset is masked in scan mode so that shifting never clears the stages.
  assign clear_n = rst_n | scan_mode;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n_sync = released | scan_mode;

endmodule
