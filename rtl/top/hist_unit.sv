// Histogram sequencer of one lane with its SRAM.
module hist_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parity,        // active epoch parity
  input  logic        tap_valid,
  input  logic [2:0]  tap_pattern,
  input  logic [3:0]  tap_level,
  input  logic        gen_start,
  input  logic        gen_clear,     // 1: read and clear, 0: read only
  input  logic        reg_start,
  input  logic [6:0]  reg_bin,
  input  logic        reg_half,
  output logic        sweeping,
  output logic        gen_valid,
  output logic        reg_valid,
  output logic [31:0] result
);

  // CLIENT REQUESTS
  logic       tap_pending;
  logic [6:0] tap_bin;
  logic       gen_active;
  logic       gen_clear_mode;
  logic [6:0] gen_index;
  logic [6:0] gen_bin;
  logic       reg_pending;
  logic [6:0] reg_bin_held;
  logic       reg_half_held;
  logic [6:0] sweep_bin;

  // SRAM COMMAND STAGE
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        op_zero;        // sweep write
  logic [1:0]  rmw_step;       // 1: bubble next, 2: write next
  logic        op_tap;
  logic        op_gen;
  logic        op_reg;
  logic        op_half;

  // SRAM READ STAGE
  logic        read_any;
  logic        read_gen;
  logic        read_reg;
  logic        read_half;
  logic [31:0] read_count;
  logic [31:0] new_count;
  logic [63:0] modified_word;

  logic slot_free;
  logic start_tap;
  logic start_gen;
  logic start_reg;

  // ARBITRATION
  // Priority is sweep, a read-modify-write in progress, tap, generator, register block.
  assign slot_free = !sweeping && rmw_step == 2'd0;
  assign start_tap = slot_free && tap_pending;
  assign start_gen = slot_free && !tap_pending && gen_active;
  assign start_reg = slot_free && !tap_pending && !gen_active && reg_pending;

  // The clear pass walks level-major, so that each table row is complete after eight reads.
  assign gen_bin = gen_clear_mode ? {gen_index[2:0], gen_index[6:3]} : gen_index;

  // REQUEST REGISTERS
  // One tap register is enough. Taps come at most once in 8 cycles, and a tap waits at most two cycles
  // for an operation in progress before its own three.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_pending <= 1'b0;
    end else if (tap_valid && !sweeping) begin
      tap_pending <= 1'b1;
    end else if (start_tap) begin
      tap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      tap_bin <= {tap_pattern, tap_level};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else if (gen_start) begin
      gen_active <= 1'b1;
    end else if (start_gen && gen_index == 7'd127) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start) begin
      gen_clear_mode <= gen_clear;
      gen_index <= 7'd0;
    end else if (start_gen) begin
      gen_index <= gen_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
    end else if (reg_start) begin
      reg_pending <= 1'b1;
    end else if (start_reg) begin
      reg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_start) begin
      reg_bin_held <= reg_bin;
      reg_half_held <= reg_half;
    end
  end

  // SWEEP AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_bin <= 7'd0;
    end else if (sweeping) begin
      sweep_bin <= sweep_bin + 7'd1;
      if (sweep_bin == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  // COMMAND STAGE
  // A read-modify-write takes three slots: the read, a bubble while the count is registered, and the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      rmw_step <= 2'd0;
      op_gen <= 1'b0;
      op_reg <= 1'b0;
    end else begin
      ram_enable <= sweeping || rmw_step == 2'd2 || start_tap || start_gen || start_reg;
      ram_write <= sweeping || rmw_step == 2'd2;
      if (start_tap || (start_gen && gen_clear_mode)) begin
        rmw_step <= 2'd1;
      end else if (rmw_step == 2'd1) begin
        rmw_step <= 2'd2;
      end else begin
        rmw_step <= 2'd0;
      end
      op_gen <= start_gen;
      op_reg <= start_reg;
    end
  end

  always_ff @(posedge clk) begin
    op_zero <= sweeping;
    if (sweeping) begin
      ram_address <= sweep_bin;
    end else if (start_tap) begin
      ram_address <= tap_bin;
    end else if (start_gen) begin
      ram_address <= gen_bin;
    end else if (start_reg) begin
      ram_address <= reg_bin_held;
    end
  end

  // The tap and half stay put until the write of a read-modify-write has been loaded.
  always_ff @(posedge clk) begin
    if (start_tap) begin
      op_tap <= 1'b1;
      op_half <= parity;
    end else if (start_gen) begin
      op_tap <= 1'b0;
      op_half <= !parity;
    end else if (start_reg) begin
      op_tap <= 1'b0;
      op_half <= reg_half_held;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_any <= 1'b0;
      read_gen <= 1'b0;
      read_reg <= 1'b0;
    end else begin
      read_any <= ram_enable && !ram_write;
      read_gen <= op_gen;
      read_reg <= op_reg;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= op_half;
  end

  assign read_count = read_half ? ram_read_data[63:32] : ram_read_data[31:0];

  // WRITE DATA
  // The changed counter comes from the result register. The other half is taken from the SRAM output,
  // which still holds the read because the bubble slot leaves the SRAM idle.
  always_comb begin
    if (!op_tap) begin
      new_count = 32'd0;
    end else if (&result) begin
      new_count = result;
    end else begin
      new_count = result + 32'd1;
    end
  end

  assign modified_word = op_half ? {new_count, ram_read_data[31:0]} : {ram_read_data[63:32], new_count};
  assign ram_write_data = op_zero ? 64'd0 : modified_word;

  hist_sram u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      gen_valid <= read_gen;
      reg_valid <= read_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (read_any) begin
      result <= read_count;
    end
  end

endmodule
