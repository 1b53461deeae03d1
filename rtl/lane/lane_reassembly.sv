// Collects engine blocks in order, packs decision words and paces the tap.
module lane_reassembly #(
  parameter int NUM_ENGINES = 13
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [NUM_ENGINES-1:0]       hold_valid,
  input  logic [NUM_ENGINES-1:0][63:0] hold_data,
  output logic [NUM_ENGINES-1:0]       hold_take,

  output logic [63:0]                  frm_data,
  output logic                         frm_valid,
  output logic                         tap_valid,
  output logic [2:0]                   tap_pattern,
  output logic [3:0]                   tap_level
);

  // BLOCK SELECT

  logic [NUM_ENGINES-1:0] engine_hot;
  logic [63:0]            selected;
  logic                   take;
  logic                   select_clk;
  logic [63:0]            block;
  logic                   block_valid;

  always_comb begin
    selected = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      selected = selected | (engine_hot[e] ? hold_data[e] : 64'd0);
    end
  end

  assign hold_take = engine_hot & hold_valid;
  assign take      = |hold_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_hot <= NUM_ENGINES'(1);
    end else if (take) begin
      engine_hot <= {engine_hot[NUM_ENGINES-2:0], engine_hot[NUM_ENGINES-1]};
    end
  end

  // The selected block is registered, which keeps the engine select out of the
  // packing and tap paths.
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    block <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= take;
    end
  end

  // WORD PACKING

  // A block holds seven bytes of decisions. fill counts the bytes waiting in
  // pending, whose higher bytes are always zero. It drops by one per block, and
  // its wrap from 0 to 7 marks the one block in eight that completes no word.
  logic [2:0]   fill;
  logic [55:0]  pending;
  logic [119:0] shifted;
  logic [63:0]  word;
  logic         word_ready;
  logic         pack_clk;

  assign shifted    = {64'd0, block[55:0]} << {fill, 3'd0};
  assign word       = shifted[63:0] | {8'd0, pending};
  assign word_ready = block_valid & (fill != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
    end else if (block_valid) begin
      fill <= fill - 3'd1;
    end
  end

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (fill == 3'd0) begin
      pending <= block[55:0];
    end else begin
      pending <= shifted[119:64];
    end
    frm_data <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
    end else begin
      frm_valid <= word_ready;
    end
  end

  // TAP PACING

  // At most one tap in 8 cycles, with room for one that has to wait.
  logic       new_tap;
  logic       can_send;
  logic [2:0] cooldown;
  logic       waiting;
  logic [2:0] waiting_pattern;
  logic [3:0] waiting_level;
  logic       send;

  assign new_tap  = block_valid & block[56];
  assign can_send = cooldown == 3'd0;
  assign send     = can_send & (waiting | new_tap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= 3'd0;
    end else if (send) begin
      cooldown <= 3'd7;
    end else if (!can_send) begin
      cooldown <= cooldown - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (new_tap & (waiting | ~can_send)) begin
      waiting <= 1'b1;
    end else if (send) begin
      waiting <= 1'b0;
    end
  end

  // A tap that finds the waiting place taken is dropped.
  always_ff @(posedge clk) begin
    if (new_tap & ((waiting & can_send) | (~waiting & ~can_send))) begin
      waiting_pattern <= block[59:57];
      waiting_level   <= block[63:60];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      tap_pattern <= waiting ? waiting_pattern : block[59:57];
      tap_level   <= waiting ? waiting_level : block[63:60];
    end
  end

endmodule
