// Epoch timer and metric generator for the eight lane tables.
module metric_gen (
  input  logic             clk,
  input  logic             rst_n,

  // CONFIGURATION
  input  logic             enable,
  input  logic             manual,
  input  logic [31:0]      epoch_length,
  input  logic [31:0]      floor_count,
  input  logic [31:0]      min_count,

  // HISTOGRAM UNITS
  input  logic [7:0]       sweeping,
  output logic             parity,
  output logic [7:0]       hist_start,
  output logic             hist_clear,
  input  logic [7:0]       hist_valid,
  input  logic [7:0][31:0] hist_result,

  // TABLE PORTS
  input  logic [7:0]       tbl_ready,
  input  logic [7:0]       lane_reset,
  output logic [7:0]       tbl_write,
  output logic [7:0]       tbl_swap,
  output logic [3:0]       tbl_level,
  output logic [39:0]      tbl_data,
  output logic [7:0]       tbl_keep,

  // STATUS
  output logic             manual_active,
  output logic             busy,
  output logic [31:0]      epoch_count,
  output logic [7:0]       skipped,
  output logic [7:0][7:0]  sparse
);

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    TURN_START  = 3'd1,
    SUM         = 3'd2,
    CLEAR_START = 3'd3,
    CLEAR       = 3'd4,
    LAST_ROW    = 3'd5,
    SWAP        = 3'd6
  } state_t;

  // EPOCH
  logic        started;
  logic        elapsed;
  logic        flip;
  logic [31:0] epoch_cycles;

  // PASS
  state_t      state;
  logic [2:0]  lane;
  logic        lane_ready;
  logic        metric_now;
  logic        metric_mode;   // this turn computes and writes a table
  logic        skip_mode;     // this turn only clears because the lane was not ready
  logic        dropped;
  logic        dropped_now;

  // RETURNED COUNTS
  logic [31:0] returned;
  logic        in_valid;
  logic [31:0] in_data;
  logic [6:0]  return_index;

  // PATTERN SUMS
  logic [35:0]     sum;
  logic            sum_restart;   // next return starts a new pattern
  logic            sum_done;
  logic [2:0]      sum_pattern;
  logic [8:0]      sum_log_value;
  logic [7:0][8:0] sum_log;
  logic [7:0]      keep_mask;

  // BIN METRICS
  logic [7:0] count_log_value;
  logic       count_valid;
  logic [6:0] count_index;
  logic [7:0] count_log;
  logic       count_small;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] difference;      // bit 0 drops out of the halving
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] metric;
  logic       row_done;

  // EPOCH TIMER
  assign flip = started && enable && elapsed && state == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (sweeping == 8'd0) begin
      started <= 1'b1;
    end
  end

  // The count starts at 2 to make up for the registered compare and the parity register, so that an
  // epoch lasts exactly EPOCH_LEN cycles when the previous pass has finished in time.
  always_ff @(posedge clk) begin
    if (!rst_n || flip) begin
      epoch_cycles <= 32'd2;
      elapsed <= 1'b0;
    end else begin
      if (started && !elapsed) begin
        epoch_cycles <= epoch_cycles + 32'd1;
      end
      elapsed <= started && epoch_cycles >= epoch_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      epoch_count <= 32'd0;
    end else if (flip) begin
      parity <= !parity;
      if (!(&epoch_count)) begin
        epoch_count <= epoch_count + 32'd1;
      end
    end
  end

  // MANUAL MODE
  // The mode follows CTRL.manual only between passes, so a pass never meets table writes from software.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      manual_active <= 1'b0;
    end else if (state == IDLE) begin
      manual_active <= manual;
    end
  end

  assign busy = state != IDLE;

  // PASS SEQUENCE
  assign lane_ready = tbl_ready[lane];
  assign metric_now = !manual_active && lane_ready && !lane_reset[lane];
  assign dropped_now = dropped || !lane_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (flip) begin
            state <= TURN_START;
            lane <= 3'd0;
          end
        end
        TURN_START: begin
          state <= metric_now ? SUM : CLEAR;
        end
        SUM: begin
          if (in_valid && return_index == 7'd127) begin
            state <= CLEAR_START;
          end
        end
        CLEAR_START: begin
          state <= CLEAR;
        end
        CLEAR: begin
          if (count_valid && count_index == 7'd127) begin
            state <= LAST_ROW;
          end
        end
        LAST_ROW: begin
          state <= SWAP;
        end
        SWAP: begin
          if (lane == 3'd7) begin
            state <= IDLE;
          end else begin
            state <= TURN_START;
            lane <= lane + 3'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TURN_START) begin
      metric_mode <= metric_now;
      skip_mode <= !manual_active && !metric_now;
      dropped <= 1'b0;
    end else begin
      dropped <= dropped_now;
    end
  end

  // HISTOGRAM PASSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_start <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        hist_start[l] <= (state == TURN_START || state == CLEAR_START) && lane == 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    hist_clear <= state == CLEAR_START || !metric_now;
  end

  always_comb begin
    returned = 32'd0;
    for (int l = 0; l < 8; l++) begin
      returned = returned | (hist_result[l] & {32{hist_valid[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= |hist_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= returned;
  end

  always_ff @(posedge clk) begin
    if (state == TURN_START || state == CLEAR_START) begin
      return_index <= 7'd0;
    end else if (in_valid) begin
      return_index <= return_index + 7'd1;
    end
  end

  // PATTERN SUMS
  always_ff @(posedge clk) begin
    if (state == TURN_START) begin
      sum_restart <= 1'b1;
    end else if (in_valid) begin
      sum_restart <= return_index[3:0] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && state == SUM) begin
      sum <= (sum_restart ? 36'd0 : sum) + {4'd0, in_data};
      sum_pattern <= return_index[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= in_valid && state == SUM && return_index[3:0] == 4'd15;
    end
  end

  metric_log #(
    .WIDTH (36)
  ) u_sum_log (
    .value     (sum),
    .log_value (sum_log_value)
  );

  always_ff @(posedge clk) begin
    if (sum_done) begin
      sum_log[sum_pattern] <= sum_log_value;
      keep_mask[sum_pattern] <= sum < {4'd0, min_count};
    end
  end

  // BIN METRICS
  metric_log #(
    .WIDTH (32)
  ) u_count_log (
    .value     (in_data),
    .log_value (count_log_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= in_valid && state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    count_index <= return_index;
    count_log <= count_log_value;
    count_small <= in_data == 32'd0 || in_data < floor_count;
  end

  // The closed half does not change between the two reads, so a count never exceeds its pattern sum
  // and the difference is never negative.
  assign difference = sum_log[count_index[2:0]] - {1'b0, count_log};

  always_comb begin
    if (count_small || difference[8:6] != 3'd0) begin
      metric = 5'd31;
    end else begin
      metric = difference[5:1];
    end
  end

  // TABLE ROWS
  assign row_done = count_valid && count_index[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      if (count_valid && count_index[2:0] == 3'(pattern)) begin
        tbl_data[5*pattern +: 5] <= metric;
      end
    end
    if (row_done) begin
      tbl_level <= count_index[6:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_write <= 8'd0;
      tbl_swap <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        tbl_write[l] <= row_done && metric_mode && !dropped_now && lane == 3'(l);
        tbl_swap[l] <= state == LAST_ROW && metric_mode && !dropped_now && lane == 3'(l);
      end
    end
  end

  assign tbl_keep = keep_mask;

  // LANE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped <= 8'd0;
      sparse <= '0;
    end else if (state == SWAP) begin
      skipped[lane] <= skip_mode || (metric_mode && dropped_now);
      sparse[lane] <= metric_mode ? keep_mask : 8'd0;
    end
  end

endmodule
