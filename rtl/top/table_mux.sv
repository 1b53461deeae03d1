// Selects the source of the eight lane table ports.
module table_mux (
  input  logic        manual_active,

  // METRIC GENERATOR
  input  logic [7:0]  gen_write,
  input  logic [7:0]  gen_swap,
  input  logic [3:0]  gen_level,
  input  logic [39:0] gen_data,
  input  logic [7:0]  gen_keep,

  // REGISTER BLOCK
  input  logic [7:0]  manual_write,
  input  logic [7:0]  manual_swap,
  input  logic [3:0]  manual_level,
  input  logic [39:0] manual_data,
  input  logic [7:0]  manual_keep,

  // LANES
  output logic [7:0]  tbl_wr_en,
  output logic [7:0]  tbl_swap,
  output logic [3:0]  tbl_wr_level,
  output logic [39:0] tbl_wr_data,
  output logic [7:0]  tbl_wr_keep
);

  // Row, level and keep mask are shared by all lanes. The enables and swaps are per lane.
  assign tbl_wr_en = manual_active ? manual_write : gen_write;
  assign tbl_swap = manual_active ? manual_swap : gen_swap;
  assign tbl_wr_level = manual_active ? manual_level : gen_level;
  assign tbl_wr_data = manual_active ? manual_data : gen_data;
  assign tbl_wr_keep = manual_active ? manual_keep : gen_keep;

endmodule
