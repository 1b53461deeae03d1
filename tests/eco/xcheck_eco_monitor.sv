module xcheck_eco_monitor
  import xcheck_eco_pkg::*;
(
  input logic clk,
  input logic sts_reset,
  input logic output_hold_n,
  input logic frm_valid,
  input logic tap_valid
);

  int id;
  string lane;
  bit first_edge = 0;

  initial begin
    lane = parent_path($sformatf("%m"));
    id = add_monitor(lane);
  end

  // START STATE
  // Blocking on purpose: this runs in the active region of the first edge,
  // ahead of the flops' nonblocking updates, so it sees the value that the
  // cell model starts with. A flag that is known here would make the check
  // below empty.
  always @(posedge clk) begin
    if (!first_edge) begin
      first_edge = 1;
      started_unknown[id] = $isunknown(output_hold_n);
    end
  end

  // KNOWN AFTER RESET
  // sts_reset is registered from the datapath reset, so when it reads 1 the
  // reset has already reached the flag and the valid registers at the
  // rising edge before.
  always @(negedge clk) begin
    if (sts_reset === 1'b1 && !reset_seen[id]) begin
      reset_seen[id] = 1;
      $display("xcheck-eco: %s datapath in reset at %0.3f ns", lane, $realtime);
    end
    if (sts_reset === 1'b0 && reset_seen[id] && !released[id]) begin
      released[id] = 1;
      $display("xcheck-eco: %s datapath out of reset at %0.3f ns", lane, $realtime);
    end

    if (reset_seen[id]) begin
      cycles_checked[id]++;
      if (released[id]) cycles_released[id]++;
      if ($isunknown(output_hold_n)) begin
        unknown_hold[id]++;
        report_error($sformatf("%s: output_hold_n is %b", lane, output_hold_n));
      end
      if ($isunknown(frm_valid)) begin
        unknown_frm[id]++;
        report_error($sformatf("%s: frm_valid is %b", lane, frm_valid));
      end
      if ($isunknown(tap_valid)) begin
        unknown_tap[id]++;
        report_error($sformatf("%s: tap_valid is %b", lane, tap_valid));
      end
    end
  end

endmodule
