module framer_monitor #(
  parameter int LANE = 0
) (
  input logic        core_clk,
  input bit          enable,
  input logic        frm_valid,
  input logic [63:0] frm_data
);

  import mlse_scoreboard_pkg::*;

  realtime rise_time = 0;

  always @(posedge core_clk) rise_time = $realtime;

  // Outputs are read half a cycle after the edge that presented them
  always @(negedge core_clk) begin
    if (enable) begin
      if ($isunknown(frm_valid)) begin
        report_error($sformatf("lane %0d frm_valid is unknown", LANE));
      end else if (frm_valid) begin
        lane_model(LANE).push_frame_word(frm_data, rise_time);
      end
    end
  end

endmodule
