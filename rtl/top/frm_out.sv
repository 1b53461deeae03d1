// Framer output register stage of one lane.
module frm_out (
  input  logic        clk,
  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  output logic [63:0] frm_data,
  output logic        frm_valid
);

  // The lane clears its own frm_valid in reset, so this stage needs no reset.
  always_ff @(posedge clk) begin
    frm_data <= lane_data;
    frm_valid <= lane_valid;
  end

endmodule
