// Double-buffered branch-metric table with one lookup port per engine.
module lane_table #(
  parameter int NUM_ENGINES = 13
) (
  input  logic                         clk,
  input  logic                         table_rst_n,
  input  logic                         datapath_rst_n,
  input  logic                         scan_en,

  input  logic                         tbl_wr_en,
  input  logic [3:0]                   tbl_wr_level,
  input  logic [39:0]                  tbl_wr_data,
  input  logic [7:0]                   tbl_wr_keep,
  input  logic                         tbl_swap,
  output logic                         tbl_ready,
  output logic                         active_bank,

  input  logic [NUM_ENGINES-1:0][1:0]  bank_busy,
  input  logic                         block_start,

  input  logic [NUM_ENGINES-1:0][3:0]  lookup_level,
  input  logic [NUM_ENGINES-1:0]       lookup_bank,
  output logic [NUM_ENGINES-1:0][39:0] lookup_row
);

  function automatic logic [39:0] default_row(input int level);
    logic [39:0] row;
    int centre;
    int distance;
    for (int p = 0; p < 8; p++) begin
      centre   = (p % 2 == 1) ? 12 : 3;
      distance = (level > centre) ? level - centre : centre - level;
      row[5*p +: 5] = 5'((2 * distance > 31) ? 31 : 2 * distance);
    end
    return row;
  endfunction

  logic [39:0] row [2][16];

  // PORT ACCEPT

  logic write_accept;
  logic swap_accept;

  assign write_accept = tbl_wr_en & tbl_ready;
  assign swap_accept  = tbl_swap & tbl_ready;

  // WRITE STAGE

  // The merged row is registered before the bank write, so no gated flop samples a port.
  // The active row for the keep mask is read in the request cycle, and only the inactive
  // bank is written, so the extra cycle is not visible at the port.
  logic [39:0] active_row;
  logic [39:0] merged_row;
  logic        pending_write;
  logic        pending_bank;
  logic [3:0]  pending_level;
  logic [39:0] pending_row;

  assign active_row = row[active_bank][tbl_wr_level];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      merged_row[5*p +: 5] = tbl_wr_keep[p] ? active_row[5*p +: 5] : tbl_wr_data[5*p +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      pending_bank  <= ~active_bank;
      pending_level <= tbl_wr_level;
      pending_row   <= merged_row;
    end
  end

  // BANKS

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar l = 0; l < 16; l++) begin : g_level
      localparam logic [39:0] DEFAULT = default_row(l);
      logic        row_clk;
      logic        row_write;
      logic [39:0] stored;

      assign row_write = pending_write & (pending_bank == 1'(b)) & (pending_level == 4'(l));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write | ~table_rst_n),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always_ff @(posedge row_clk) begin
        stored <= table_rst_n ? pending_row : DEFAULT;
      end

      assign row[b][l] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      active_bank <= 1'b0;
    end else if (swap_accept) begin
      active_bank <= ~active_bank;
    end
  end

  // READY

  // Blocks that start in the swap cycle use the bank that is being retired.
  logic [1:0] bank_in_use;
  logic       retired_bank;
  logic       retired_busy;

  always_comb begin
    bank_in_use = 2'b00;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bank_in_use = bank_in_use | bank_busy[e];
    end
  end

  assign retired_bank = swap_accept ? active_bank : ~active_bank;
  assign retired_busy = bank_in_use[retired_bank] | (swap_accept & block_start);

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      tbl_ready <= 1'b0;
    end else begin
      tbl_ready <= ~retired_busy;
    end
  end

  // LOOKUP

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      lookup_row[e] = row[lookup_bank[e]][lookup_level[e]];
    end
  end

endmodule
