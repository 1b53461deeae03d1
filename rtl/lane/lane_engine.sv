// Viterbi engine that equalizes one 72-symbol block at a time.
module lane_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] bus_data,
  input  logic        bus_write_low,
  input  logic        bus_write_high,
  input  logic        start_tap_valid,
  input  logic [2:0]  start_tap_slot,
  input  logic        active_bank,

  output logic [3:0]  lookup_level,
  output logic        lookup_bank,
  input  logic [39:0] lookup_row,

  output logic [1:0]  bank_busy,
  output logic        overrun,

  output logic        hold_valid,
  output logic [63:0] hold_data,
  input  logic        hold_take
);

  localparam int CHUNKS = 9;
  localparam int SLOTS = 10;
  localparam int PATH_BITS = 62;
  localparam int DATA_BITS = 56;

  // BUFFER WRITE

  // Chunk c of the stream travels on bus half c mod 2. A block is kept in slots
  // p to p+8, where p is the half of its first chunk, so every slot is wired to
  // one half. Chunks of a block arrive in order, low half first.
  logic [3:0]       write_count;       // chunks of the block already written
  logic [3:0]       write_count_next;
  logic [3:0]       low_slot;
  logic [3:0]       high_slot;
  logic [SLOTS-1:0] slot_written;
  logic             block_start;
  logic             start_parity;
  logic             block_parity;
  logic [31:0]      chunk [SLOTS];

  assign block_start  = (write_count == 4'd0) & (bus_write_low | bus_write_high);
  assign start_parity = ~bus_write_low;
  assign low_slot     = (write_count == 4'd0) ? 4'd0 : write_count + {3'd0, block_parity};
  assign high_slot    = (write_count == 4'd0) ? 4'd1 : low_slot + {3'd0, bus_write_low};

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      if (p % 2 == 0) begin
        slot_written[p] = bus_write_low & (low_slot == 4'(p));
      end else begin
        slot_written[p] = bus_write_high & (high_slot == 4'(p));
      end
    end
  end

  assign write_count_next = write_count + {3'd0, bus_write_low} + {3'd0, bus_write_high};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 4'd0;
    end else if (write_count_next == 4'(CHUNKS)) begin
      write_count <= 4'd0;
    end else begin
      write_count <= write_count_next;
    end
  end

  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    logic        slot_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_written[p]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= bus_data[32*(p%2) +: 32];
    end

    assign chunk[p] = stored;
  end

  // BLOCK CONTEXT

  logic       block_active;
  logic       block_bank;
  logic       block_tap_valid;
  logic [2:0] block_tap_slot;
  logic [3:0] block_tap_level;

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_parity    <= start_parity;
      block_bank      <= active_bank;
      block_tap_valid <= start_tap_valid;
      block_tap_slot  <= start_tap_slot;
    end
  end

  // BUFFER READ

  logic [SLOTS-1:0] chunk_valid;
  logic [3:0]       read_slot;
  logic [3:0]       read_index;        // chunk of the block being read
  logic [2:0]       read_offset;
  logic [31:0]      read_chunk;
  logic             read_chunk_valid;
  logic [3:0]       read_sample;
  logic             read_now;
  logic             read_first;
  logic             read_last;
  logic             read_tap;
  logic             read_free;
  logic             read_group_start;

  always_comb begin
    read_chunk       = chunk[0];
    read_chunk_valid = chunk_valid[0];
    for (int p = 1; p < SLOTS; p++) begin
      if (read_slot == 4'(p)) begin
        read_chunk       = chunk[p];
        read_chunk_valid = chunk_valid[p];
      end
    end
  end

  assign read_sample = read_chunk[4*read_offset +: 4];
  assign read_now    = block_active & read_chunk_valid;
  assign read_first  = (read_index == 4'd0) & (read_offset == 3'd0);
  assign read_last   = (read_index == 4'(CHUNKS - 1)) & (read_offset == 3'd7);
  assign read_tap    = (read_index == {1'b0, block_tap_slot} + 4'd1) & (read_offset == 3'd2);
  assign read_free   = ~block_active | (read_now & read_last);

  // Steps 10, 18 to 66 of the block, where the next group of survivor bits starts.
  assign read_group_start = (read_index != 4'd0) & (read_offset == 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= '0;
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (slot_written[p]) begin
          chunk_valid[p] <= 1'b1;
        end else if (read_now & (read_offset == 3'd7) & (read_slot == 4'(p))) begin
          chunk_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= 4'd0;
      read_offset <= 3'd0;
    end else if (read_now) begin
      read_offset <= read_offset + 3'd1;
      if (read_offset == 3'd7) begin
        read_index <= read_last ? 4'd0 : read_index + 4'd1;
      end
    end
  end

  // A block that starts while the previous one is still being read finds its
  // parity in block_parity when that read ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
    end else if (block_start & read_free) begin
      read_slot <= {3'd0, start_parity};
    end else if (read_now & (read_offset == 3'd7)) begin
      read_slot <= read_last ? {3'd0, block_parity} : read_slot + 4'd1;
    end
  end

  // A block that starts in the cycle of the previous block's last read is on time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
    end else if (block_start) begin
      block_active <= 1'b1;
    end else if (read_now & read_last) begin
      block_active <= 1'b0;
    end
  end

  assign overrun = block_start & block_active & ~(read_now & read_last);

  always_ff @(posedge clk) begin
    if (read_now & read_tap) begin
      block_tap_level <= read_sample;
    end
  end

  // FINISHING BLOCK

  logic       finish_pending;
  logic       finish_bank;
  logic       finish_tap_valid;
  logic [2:0] finish_tap_slot;
  logic       select_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
    end else if (read_now & read_last) begin
      finish_pending <= 1'b1;
    end else if (select_now) begin
      finish_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now & read_last) begin
      finish_bank      <= block_bank;
      finish_tap_valid <= block_tap_valid;
      finish_tap_slot  <= block_tap_slot;
    end
  end

  assign bank_busy[0] = (block_active & ~block_bank) | (finish_pending & ~finish_bank);
  assign bank_busy[1] = (block_active & block_bank) | (finish_pending & finish_bank);

  // LOOKUP STAGE

  logic       step_lookup;
  logic       first_lookup;
  logic       last_lookup;
  logic       group_start_lookup;
  logic [3:0] level_lookup;
  logic       bank_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_lookup <= 1'b0;
    end else begin
      step_lookup <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    first_lookup       <= read_first;
    last_lookup        <= read_last;
    group_start_lookup <= read_group_start;
    level_lookup       <= read_sample;
    bank_lookup        <= block_bank;
  end

  assign lookup_level = level_lookup;
  assign lookup_bank  = bank_lookup;

  // METRIC STAGE

  logic        step_acs;
  logic        first_acs;
  logic        last_acs;
  logic        group_start_acs;
  logic [39:0] metric_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_acs <= 1'b0;
      last_acs <= 1'b0;
    end else begin
      step_acs <= step_lookup;
      last_acs <= step_lookup & last_lookup;
    end
  end

  always_ff @(posedge clk) begin
    first_acs       <= first_lookup;
    group_start_acs <= group_start_lookup;
    metric_row      <= lookup_row;
  end

  // ADD-COMPARE-SELECT

  logic       acs_clk;
  logic [7:0] path_metric [4];
  logic [7:0] next_metric [4];
  logic [3:0] pick;

  clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (step_acs),
    .test_enable (scan_en),
    .gclk        (acs_clk)
  );

  // Predecessor 2a+b of state 2b+c uses pattern 4a+2b+c, and pick is bit a.
  for (genvar s = 0; s < 4; s++) begin : g_state
    localparam int B = s / 2;
    logic [7:0] metric_zero;
    logic [7:0] metric_one;
    logic [7:0] branch_zero;
    logic [7:0] branch_one;
    logic [7:0] candidate_zero;
    logic [7:0] candidate_one;
    logic [7:0] difference;

    assign metric_zero    = first_acs ? 8'd0 : path_metric[B];
    assign metric_one     = first_acs ? 8'd0 : path_metric[2 + B];
    assign branch_zero    = {3'd0, metric_row[5*s +: 5]};
    assign branch_one     = {3'd0, metric_row[5*(4 + s) +: 5]};
    assign candidate_zero = metric_zero + branch_zero;
    assign candidate_one  = metric_one + branch_one;

    // One merged sum keeps a single carry chain between the metric registers and the select.
    assign difference = metric_one + branch_one - metric_zero - branch_zero;
    assign pick[s]    = difference >= 8'd128;

    assign next_metric[s] = pick[s] ? candidate_one : candidate_zero;
  end

  always_ff @(posedge acs_clk) begin
    for (int s = 0; s < 4; s++) begin
      path_metric[s] <= next_metric[s];
    end
  end

  // SURVIVORS

  // The survivors follow the metrics one cycle later from registered picks, so
  // the select in the metric loop drives only the metric multiplexers.
  localparam int GROUP_BITS = 8;
  localparam int GROUPS = (PATH_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                 step_survivor;
  logic [3:0]           pick_survivor;
  logic [3:0]           survivor_groups;   // bit groups that take the step
  logic [PATH_BITS-1:0] survivor [4];
  logic [PATH_BITS-1:0] next_survivor [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_survivor <= 1'b0;
    end else begin
      step_survivor <= step_acs;
    end
  end

  always_ff @(posedge clk) begin
    pick_survivor <= pick;
  end

  always_ff @(posedge acs_clk) begin
    survivor_groups <= first_acs ? 4'd0 : survivor_groups + {3'd0, group_start_acs};
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (pick_survivor[s]) begin
        next_survivor[s] = {survivor[2 + s/2][PATH_BITS-2:0], 1'b1};
      end else begin
        next_survivor[s] = {survivor[s/2][PATH_BITS-2:0], 1'b0};
      end
    end
  end

  // Bit j holds a decision that the block keeps only from step 10+j on, and
  // is overwritten unread before that. Each group of eight bits therefore
  // takes its clock from the first such step of its lowest bit.
  for (genvar g = 0; g < GROUPS; g++) begin : g_survivor_group
    localparam int LOW = GROUP_BITS * g;
    localparam int WIDTH = (PATH_BITS - LOW < GROUP_BITS) ? PATH_BITS - LOW : GROUP_BITS;
    logic             group_clk;
    logic [WIDTH-1:0] stored [4];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_survivor & (survivor_groups > 4'(g))),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int s = 0; s < 4; s++) begin
        stored[s] <= next_survivor[s][LOW +: WIDTH];
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_state
      assign survivor[s][LOW +: WIDTH] = stored[s];
    end
  end

  // BEST STATE

  // The metrics are compared in the cycle after the last step, while the next
  // block may already overwrite them, and the survivor is taken one cycle
  // later, when the last step has reached the survivors.
  logic                 compare_valid;
  logic                 release_valid;
  logic                 less_10;
  logic                 less_20;
  logic                 less_30;
  logic                 less_21;
  logic                 less_31;
  logic                 less_32;
  logic [3:0]           best;
  logic [3:0]           best_state;
  logic [PATH_BITS-1:0] best_path;
  logic [DATA_BITS-1:0] decisions;
  logic [2:0]           tap_pattern;

  function automatic logic metric_less(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] difference;
    difference = x - y;
    return difference >= 8'd128;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      compare_valid <= last_acs;
      release_valid <= compare_valid;
    end
  end

  assign select_now = release_valid;

  assign less_10 = metric_less(path_metric[1], path_metric[0]);
  assign less_20 = metric_less(path_metric[2], path_metric[0]);
  assign less_30 = metric_less(path_metric[3], path_metric[0]);
  assign less_21 = metric_less(path_metric[2], path_metric[1]);
  assign less_31 = metric_less(path_metric[3], path_metric[1]);
  assign less_32 = metric_less(path_metric[3], path_metric[2]);

  // Lowest state number wins among equal metrics.
  assign best[0] = ~less_10 & ~less_20 & ~less_30;
  assign best[1] = less_10 & ~less_21 & ~less_31;
  assign best[2] = less_20 & less_21 & ~less_32;
  assign best[3] = ~best[0] & ~best[1] & ~best[2];

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      best_state <= best;
    end
  end

  always_comb begin
    best_path = '0;
    for (int s = 0; s < 4; s++) begin
      best_path = best_path | (best_state[s] ? survivor[s] : '0);
    end
  end

  // After symbol 71 the survivor holds the decision on symbol m in bit 69-m.
  always_comb begin
    for (int t = 0; t < DATA_BITS; t++) begin
      decisions[t] = best_path[61 - t];
    end
  end

  always_comb begin
    tap_pattern = {decisions[0], decisions[1], decisions[2]};
    for (int i = 1; i < 7; i++) begin
      if (finish_tap_slot == 3'(i)) begin
        tap_pattern = {decisions[8*i], decisions[8*i + 1], decisions[8*i + 2]};
      end
    end
  end

  // HOLDING REGISTER

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (select_now),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= {block_tap_level, tap_pattern, finish_tap_valid, decisions};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (select_now) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

endmodule
