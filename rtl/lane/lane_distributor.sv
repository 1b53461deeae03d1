// Splits FIFO entries into chunk pairs and steers each chunk to the engines of its blocks.
module lane_distributor #(
  parameter int NUM_ENGINES = 13
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fifo_valid,
  input  logic [127:0]           fifo_data,
  output logic                   fifo_pop,

  output logic [63:0]            bus_data,
  output logic [NUM_ENGINES-1:0] bus_write_low,
  output logic [NUM_ENGINES-1:0] bus_write_high,
  output logic                   block_start,
  output logic                   start_tap_valid,
  output logic [2:0]             start_tap_slot
);

  // STREAM POSITION

  // chunk_position is the place of the low chunk in its newest block (0 to 6), and
  // engine_hot marks that block's engine. A chunk in place 0 or 1 also ends the
  // previous block, which does not exist while the first block is being loaded.
  logic                   beat;
  logic [2:0]             chunk_position;
  logic [NUM_ENGINES-1:0] engine_hot;
  logic                   first_block;
  logic [3:0]             tap_phase;       // 7k mod 10 of the next block to start

  logic [NUM_ENGINES-1:0] engine_next;
  logic [NUM_ENGINES-1:0] engine_previous;
  logic                   advance_block;
  logic                   starts_low;
  logic                   starts_high;
  logic [3:0]             tap_phase_next;

  assign engine_next     = {engine_hot[NUM_ENGINES-2:0], engine_hot[NUM_ENGINES-1]};
  assign engine_previous = {engine_hot[0], engine_hot[NUM_ENGINES-1:1]};
  assign advance_block   = chunk_position >= 3'd5;
  assign starts_low      = chunk_position == 3'd0;
  assign starts_high     = chunk_position == 3'd6;
  assign tap_phase_next  = (tap_phase >= 4'd3) ? tap_phase - 4'd3 : tap_phase + 4'd7;

  assign fifo_pop = fifo_valid & beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat           <= 1'b0;
      chunk_position <= 3'd0;
      engine_hot     <= NUM_ENGINES'(1);
      first_block    <= 1'b1;
      tap_phase      <= 4'd0;
    end else if (fifo_valid) begin
      beat <= ~beat;
      case (chunk_position)
        3'd5:    chunk_position <= 3'd0;
        3'd6:    chunk_position <= 3'd1;
        default: chunk_position <= chunk_position + 3'd2;
      endcase
      if (advance_block) begin
        engine_hot  <= engine_next;
        first_block <= 1'b0;
      end
      if (starts_low | starts_high) begin
        tap_phase <= tap_phase_next;
      end
    end
  end

  // WRITE STROBES

  logic [NUM_ENGINES-1:0] write_low;
  logic [NUM_ENGINES-1:0] write_high;
  logic                   ends_previous_low;
  logic                   ends_previous_high;

  assign ends_previous_low  = (chunk_position <= 3'd1) & ~first_block;
  assign ends_previous_high = (chunk_position == 3'd0) & ~first_block;

  assign write_low  = engine_hot
                    | (ends_previous_low ? engine_previous : '0);
  assign write_high = (starts_high ? (engine_next | engine_hot) : engine_hot)
                    | (ends_previous_high ? engine_previous : '0);

  // BLOCK TAP

  // Decision n is tapped when n mod 80 = 2. Block k holds decisions 56k to 56k+55,
  // so it holds a tap unless 7k mod 10 is 1, 2 or 3, and the tap is decision
  // 8*slot+2 of the block.
  logic       tap_valid;
  logic [2:0] tap_slot;

  assign tap_valid = (tap_phase == 4'd0) | (tap_phase >= 4'd4);
  assign tap_slot  = (tap_phase == 4'd0) ? 3'd0 : 3'(4'd10 - tap_phase);

  // BUS REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_write_low  <= '0;
      bus_write_high <= '0;
      block_start    <= 1'b0;
    end else begin
      bus_write_low  <= fifo_valid ? write_low : '0;
      bus_write_high <= fifo_valid ? write_high : '0;
      block_start    <= fifo_valid & (starts_low | starts_high);
    end
  end

  always_ff @(posedge clk) begin
    bus_data        <= beat ? fifo_data[127:64] : fifo_data[63:0];
    start_tap_valid <= tap_valid;
    start_tap_slot  <= tap_slot;
  end

endmodule
