// Core-side executor of register-block commands.
module core_command
  import mlse_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // REGISTER BLOCK (cfg_clk)
  input  logic             request,
  input  command_t         command,
  input  logic [2:0]       lane,
  input  logic [3:0]       level,
  input  logic [6:0]       bin,
  input  logic             half,
  output logic             acknowledge,
  output logic             error,
  output logic [31:0]      read_data,

  // LANES
  input  logic             manual_active,
  input  logic [7:0]       tbl_ready,
  output logic [7:0]       tbl_write,
  output logic [7:0]       tbl_swap,
  output logic [3:0]       tbl_level,
  output logic [7:0]       clear_overrun,

  // HISTOGRAM UNITS
  output logic [7:0]       hist_start,
  output logic [6:0]       hist_bin,
  output logic             hist_half,
  input  logic [7:0]       hist_valid,
  input  logic [7:0][31:0] hist_result
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PRESENT = 2'd1,
    WAIT    = 2'd2,
    REPLY   = 2'd3
  } state_t;

  state_t     state;
  command_t   command_held;
  logic [2:0] lane_held;
  logic [7:0] lane_select;
  logic [7:0] write_held;
  logic [7:0] swap_held;
  logic       abandoned;

  assign lane_select = 8'd1 << lane;
  assign acknowledge = state == REPLY;

  // A write or swap is withdrawn if the register block drops its request, which only a cfg reset does.
  assign tbl_write = write_held & {8{request}};
  assign tbl_swap = swap_held & {8{request}};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_held <= 8'd0;
      swap_held <= 8'd0;
      clear_overrun <= 8'd0;
      hist_start <= 8'd0;
    end else begin
      write_held <= 8'd0;
      swap_held <= 8'd0;
      clear_overrun <= 8'd0;
      hist_start <= 8'd0;
      case (state)
        IDLE: begin
          if (request) begin
            case (command)
              CMD_TBL_WRITE: begin
                write_held <= lane_select;
                state <= PRESENT;
              end
              CMD_TBL_SWAP: begin
                swap_held <= lane_select;
                state <= PRESENT;
              end
              CMD_CLEAR_OVERRUN: begin
                clear_overrun <= lane_select;
                state <= PRESENT;
              end
              default: begin
                hist_start <= lane_select;
                state <= WAIT;
              end
            endcase
          end
        end
        PRESENT: begin
          state <= request ? REPLY : IDLE;
        end
        WAIT: begin
          if (hist_valid[lane_held]) begin
            state <= (request && !abandoned) ? REPLY : IDLE;
          end
        end
        REPLY: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A command whose request drops while it runs is finished without a reply, so that its reply is never
  // taken for a later command.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      abandoned <= 1'b0;
    end else if (!request) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      command_held <= command;
      lane_held <= lane;
      tbl_level <= level;
      hist_bin <= bin;
      hist_half <= half;
    end
  end

  // REPLY
  // A table command is judged in the cycle in which the lane sees it. The lane clears its overrun flag
  // on the next edge, well before the register block can read it back.
  always_ff @(posedge clk) begin
    if (state == PRESENT) begin
      error <= command_held != CMD_CLEAR_OVERRUN && !(manual_active && tbl_ready[lane_held]);
    end else if (state == WAIT) begin
      error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && hist_valid[lane_held]) begin
      read_data <= hist_result[lane_held];
    end
  end

endmodule
