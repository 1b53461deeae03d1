// ADC word capture on both clock edges, paired into FIFO entries.
module lane_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  adc_data,
  output logic [127:0] entry,
  output logic         entry_valid
);

  logic [63:0] rise_word;
  logic [63:0] fall_word;
  logic        started;

  // CAPTURE REGISTERS

  always_ff @(posedge clk) begin
    rise_word <= adc_data;
  end

  always_ff @(negedge clk) begin
    fall_word <= adc_data;
  end

  // FIRST ENTRY

  // The synchronized reset is first seen high at the third rising edge with both
  // port resets high. That edge captures symbol 0, and the next edge writes its entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign entry       = {fall_word, rise_word};
  assign entry_valid = started;

endmodule
