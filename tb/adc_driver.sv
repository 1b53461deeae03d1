module adc_driver #(
  parameter int LANE = 0
) (
  input  logic        enable,           // the clock stops after the falling edge that follows a clear
  input  var real     period_ns,
  input  var real     phase_ns,
  input  int          source,           // 0 line data, 1 dark input, 2 words of a vector file
  input  int          sigma_milli,
  input  bit          no_triple_ones,   // leaves pattern 111 out of the sent bits
  input  logic        adc_rst_n,
  input  logic        core_rst_n,
  output logic        adc_fclk,
  output logic [63:0] adc_data,
  output bit          running,
  output int          rises_high,       // rising edges seen with both resets high
  output var real     next_rise_ns,
  output var real     last_rise_ns
);

  import mlse_ref_pkg::*;
  import mlse_scoreboard_pkg::*;

  localparam int SOURCE_LINE = 0;
  localparam int SOURCE_DARK = 1;
  localparam int SOURCE_FILE = 2;

  logic [31:0] random_state;
  bit previous_bit;
  bit earlier_bit;
  int file_index;
  bit file_word_due;
  logic [15:0] driven_bits;
  bit first_start;
  real cycle_start;
  real grid_origin;
  real rise_time;

  // SAMPLE SOURCE

  task automatic make_word(input bit rising);
    logic [63:0] word;
    logic [15:0] bits = '0;
    bit bit_now;
    logic [31:0] random_word;
    int level;

    file_word_due = (source == SOURCE_FILE && adc_rst_n && core_rst_n && rises_high >= (rising ? 2 : 3));
    if (file_word_due) begin
      if (file_index < file_words[LANE].size()) begin
        word = file_words[LANE][file_index];
        file_index++;
        adc_data = word;
        driven_bits = '0;
        return;
      end
    end

    for (int j = 0; j < 16; j++) begin
      if (source == SOURCE_DARK) begin
        bit_now = 0;
        level = dark_level(sigma_milli, random_state);
      end else begin
        random_word = next_random(random_state);
        bit_now = random_word[16];
        if (no_triple_ones && previous_bit && earlier_bit) bit_now = 0;
        level = channel_level(bit_now, previous_bit, earlier_bit, sigma_milli, random_state);
      end
      earlier_bit = previous_bit;
      previous_bit = bit_now;
      word[4*j +: 4] = 4'(level);
      bits[j] = bit_now;
    end
    adc_data = word;
    driven_bits = bits;
  endtask

  // EDGES

  function automatic void take_word();
    bit taken;
    taken = adc_rst_n && core_rst_n && rises_high >= 3;
    if (source == SOURCE_FILE && taken != file_word_due) begin
      report_error($sformatf("lane %0d: a reset changed between driving vector word %0d and its edge", LANE,
                             file_index));
    end
    if (taken) lane_model(LANE).push_adc_word(adc_data, driven_bits, $realtime);
  endfunction

  always @(negedge adc_rst_n or negedge core_rst_n) begin
    rises_high = 0;
    file_index = 0;
    lane_model(LANE).reset_seen($realtime);
  end

  initial begin
    adc_fclk = 1'b0;
    adc_data = '0;
    running = 0;
    rises_high = 0;
    file_index = 0;
    file_word_due = 0;
    driven_bits = '0;
    previous_bit = 0;
    earlier_bit = 0;
    random_state = 32'h2545_F491 ^ (32'(LANE + 1) * 32'h9E37_79B9);
    next_rise_ns = 1.0e12;
    last_rise_ns = -1.0e12;
    first_start = 1;

    forever begin
      running = 0;
      next_rise_ns = 1.0e12;
      wait (enable);
      running = 1;
      // A restart keeps to the lane's own grid of edges, so lanes with equal phases stay together.
      if (first_start) begin
        cycle_start = $realtime + phase_ns;
        grid_origin = cycle_start;
      end else begin
        cycle_start = grid_origin + period_ns * $ceil(($realtime + 0.05 - grid_origin) / period_ns);
      end
      first_start = 0;

      while (1) begin
        rise_time = cycle_start + period_ns / 4.0;
        next_rise_ns = rise_time;
        #(cycle_start - $realtime);
        make_word(1);

        #(rise_time - $realtime);
        adc_fclk = 1'b1;
        last_rise_ns = rise_time;
        next_rise_ns = rise_time + period_ns;
        if (adc_rst_n && core_rst_n && rises_high < 1000) rises_high++;
        lane_model(LANE).rising_edge();
        take_word();

        #(rise_time + period_ns / 4.0 - $realtime);
        make_word(0);

        #(rise_time + period_ns / 2.0 - $realtime);
        adc_fclk = 1'b0;
        take_word();

        if (!enable) break;
        cycle_start = cycle_start + period_ns;
      end
    end
  end

endmodule
