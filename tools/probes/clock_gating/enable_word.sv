// A 16-bit register with an enable, clocked three ways: straight from the
// port, through a buffer cell, and through the scan clock multiplexer that
// every register of the lane sits behind.
module enable_word #(
  parameter int CLOCK_PATH = 0  // 0 port, 1 buffer cell, 2 multiplexer
) (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic [15:0] data,
  output logic [15:0] word
);

  logic clk;
  generate
    if (CLOCK_PATH == 1) begin : g_buffer
      BUFx2_ASAP7_75t_R u_buffer (.A(core_clk), .Y(clk));
    end else if (CLOCK_PATH == 2) begin : g_mux
      assign clk = scan_mode ? scan_clk : core_clk;
    end else begin : g_port
      assign clk = core_clk;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (enable) begin
      word <= data;
    end
  end

endmodule
