package mlse_ref_pkg;

  localparam int LANES = 8;
  localparam int LEVELS = 16;
  localparam int PATTERNS = 8;
  localparam int BINS = 128;
  localparam int METRIC_LIMIT = 31;
  localparam int BLOCK_STEP = 56;
  localparam int BLOCK_LENGTH = 72;
  localparam int WARM_UP = 8;
  localparam int TAP_PERIOD = 80;
  localparam int TAP_OFFSET = 2;

  typedef logic [LEVELS*40-1:0] table_t;          // row r in bits 40r+39 to 40r
  typedef logic [BLOCK_LENGTH*4-1:0] block_samples_t;
  typedef logic [BLOCK_STEP-1:0] block_decisions_t;
  typedef int unsigned counts_t [BINS];             // bin 16p+r

  // The larger functions carry a no_inline_task metacomment. Verilator otherwise copies them into
  // every caller, which made about 190 MB of C++ and a build of over ten minutes.

  // TABLE ACCESS

  function automatic int unsigned table_entry(table_t table_bits, int level, int pattern);
    return int'(table_bits[40*level + 5*pattern +: 5]);
  endfunction

  function automatic logic [39:0] table_row(table_t table_bits, int level);
    return table_bits[40*level +: 40];
  endfunction

  function automatic table_t default_table();
    /* verilator no_inline_task */
    table_t result;
    int centre;
    int distance;
    for (int level = 0; level < LEVELS; level++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        centre = (pattern % 2 == 1) ? 12 : 3;
        distance = (level > centre) ? level - centre : centre - level;
        result[40*level + 5*pattern +: 5] = 5'((2*distance > METRIC_LIMIT) ? METRIC_LIMIT : 2*distance);
      end
    end
    return result;
  endfunction

  // Row write into the inactive bank, with kept patterns taken from the active bank
  function automatic table_t write_row(table_t inactive, table_t active, int level,
                                       logic [39:0] data, logic [7:0] keep);
    /* verilator no_inline_task */
    table_t result = inactive;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      result[40*level + 5*pattern +: 5] = keep[pattern] ? active[40*level + 5*pattern +: 5]
                                                        : data[5*pattern +: 5];
    end
    return result;
  endfunction

  // VITERBI BLOCK

  function automatic bit metric_less(logic [7:0] x, logic [7:0] y);
    /* verilator no_inline_task */
    logic [7:0] difference;
    difference = x - y;
    return difference[7];
  endfunction

  function automatic block_decisions_t equalize(block_samples_t samples, table_t table_bits);
    /* verilator no_inline_task */
    logic [7:0] metric [4];
    logic [7:0] next_metric [4];
    logic [71:0] path [4];
    logic [71:0] next_path [4];
    logic [39:0] row;
    logic [7:0] from_zero;
    logic [7:0] from_one;
    int b;
    int c;
    int best;

    for (int state = 0; state < 4; state++) begin
      metric[state] = 8'd0;
      path[state] = '0;
    end

    for (int i = 0; i < BLOCK_LENGTH; i++) begin
      row = table_bits[40*int'(samples[4*i +: 4]) +: 40];
      for (int state = 0; state < 4; state++) begin
        b = state >> 1;
        c = state & 1;
        from_zero = metric[b] + 8'(row[5*(2*b + c) +: 5]);
        from_one = metric[2 + b] + 8'(row[5*(4 + 2*b + c) +: 5]);
        if (metric_less(from_one, from_zero)) begin
          next_metric[state] = from_one;
          next_path[state] = path[2 + b];
        end else begin
          next_metric[state] = from_zero;
          next_path[state] = path[b];
        end
        next_path[state][i] = 1'(c);
      end
      metric = next_metric;
      path = next_path;
    end

    best = 0;
    for (int state = 1; state < 4; state++) begin
      if (metric_less(metric[state], metric[best])) best = state;
    end
    return path[best][WARM_UP +: BLOCK_STEP];
  endfunction

  // METRIC GENERATOR

  function automatic int unsigned log_fixed(logic [35:0] x);
    /* verilator no_inline_task */
    int leading;
    logic [38:0] shifted;
    leading = 0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (x[bit_index]) leading = bit_index;
    end
    shifted = {x, 3'b000};
    return 8*leading + int'(shifted[leading +: 3]);
  endfunction

  function automatic int unsigned bin_metric(int unsigned count, logic [35:0] total,
                                             int unsigned floor_count);
    /* verilator no_inline_task */
    int unsigned difference;
    if (count == 0 || count < floor_count) return METRIC_LIMIT;
    difference = (log_fixed(total) - log_fixed(36'(count))) >> 1;
    return (difference > METRIC_LIMIT) ? METRIC_LIMIT : difference;
  endfunction

  // Rows that one generator pass writes, and the sparse mask that is also the keep mask
  function automatic void generate_rows(input counts_t counts, input int unsigned floor_count,
                                        input int unsigned min_count, output table_t rows,
                                        output logic [7:0] sparse);
    /* verilator no_inline_task */
    logic [35:0] total [PATTERNS];
    rows = '0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      total[pattern] = '0;
      for (int level = 0; level < LEVELS; level++) begin
        total[pattern] += 36'(counts[16*pattern + level]);
      end
      sparse[pattern] = (total[pattern] < 36'(min_count));
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        if (!sparse[pattern]) begin
          rows[40*level + 5*pattern +: 5] = 5'(bin_metric(counts[16*pattern + level], total[pattern],
                                                          floor_count));
        end
      end
    end
  endfunction

  function automatic table_t apply_rows(table_t inactive, table_t active, table_t rows,
                                        logic [7:0] keep);
    /* verilator no_inline_task */
    table_t result = inactive;
    for (int level = 0; level < LEVELS; level++) begin
      result = write_row(result, active, level, rows[40*level +: 40], keep);
    end
    return result;
  endfunction

  // STIMULUS

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Levels 3 (dark) to 12 (light) with the same two-symbol memory as the reference model
  function automatic int channel_level(bit now, bit previous, bit earlier, int sigma_milli,
                                       inout logic [31:0] state);
    /* verilator no_inline_task */
    int clean;
    int total;
    int noise;
    int level;
    clean = 3000 + (9000 * (55*int'(now) + 30*int'(previous) + 15*int'(earlier))) / 100;
    total = 0;
    for (int draw = 0; draw < 4; draw++) total += int'(next_random(state) & 32'h0FFF);
    noise = ((2*total - 4*4095) * sigma_milli) / 4729;
    level = (clean + noise + 500) / 1000;
    if (clean + noise + 500 < 0) level = 0;
    return (level > 15) ? 15 : level;
  endfunction

  function automatic int dark_level(int sigma_milli, inout logic [31:0] state);
    /* verilator no_inline_task */
    int total;
    int noise;
    total = 0;
    for (int draw = 0; draw < 4; draw++) total += int'(next_random(state) & 32'h0FFF);
    noise = ((2*total - 4*4095) * sigma_milli) / 4729;
    return (noise < 500) ? 0 : ((noise + 500) / 1000 > 15 ? 15 : (noise + 500) / 1000);
  endfunction

endpackage
