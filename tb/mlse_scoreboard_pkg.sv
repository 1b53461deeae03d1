package mlse_scoreboard_pkg;

  import mlse_ref_pkg::*;

  // RUN STATE

  int error_count = 0;
  real core_period_ns = 0.941176;
  realtime core_rise_time = 0;              // latest rising edge of core_clk
  logic [63:0] file_words [LANES][$];       // ADC words that a lane takes from symbol 0 on

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void report_note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // ONE STREAM OF A LANE, FROM SYMBOL 0 TO ITS NEXT RESET

  class LaneStream;
    int lane;
    int generation;
    bit started;

    byte unsigned samples [$];              // from symbol sample_base
    bit sent_bits [$];                      // transmitted bit of each sample, same indexing
    longint sample_base;
    longint sample_count;
    longint entered;                        // samples in the FIFO: all taken before the last rising edge
    realtime word_time [$];                 // sampling edge of each ADC word, from word_base
    longint word_base;

    bit received [$];                       // decisions from 56*next_block on
    longint next_block;
    longint word_count;

    // Table timeline: entry j is used from a block in [switch_first[j], switch_last[j]] on
    table_t tables [$];
    longint switch_first [$];
    longint switch_last [$];
    int table_index;

    longint tap_block;
    bit checking;
    longint bit_errors;
    longint bits_compared;

    function new(int lane, int generation, table_t active_table);
      this.lane = lane;
      this.generation = generation;
      started = 0;
      sample_base = 0;
      sample_count = 0;
      entered = 0;
      word_base = 0;
      next_block = 0;
      word_count = 0;
      tables.push_back(active_table);
      switch_first.push_back(0);
      switch_last.push_back(0);
      table_index = 0;
      tap_block = 0;
      checking = 1;
      bit_errors = 0;
      bits_compared = 0;
    endfunction

    function string name();
      return $sformatf("lane %0d stream %0d", lane, generation);
    endfunction

    function void push_adc_word(logic [63:0] word, logic [15:0] bits, realtime edge_time);
      for (int j = 0; j < 16; j++) begin
        samples.push_back(byte'(word[4*j +: 4]));
        sent_bits.push_back(bits[j]);
      end
      sample_count += 16;
      word_time.push_back(edge_time);
      // keep the sampling times that latency still needs, and a few hundred more
      while (word_time.size() > 2048 && word_base + 512 < 4*word_count) begin
        void'(word_time.pop_front());
        word_base++;
      end
    endfunction

    function block_samples_t block_samples(longint block);
      block_samples_t result;
      longint first;
      first = BLOCK_STEP*block - sample_base;
      for (int i = 0; i < BLOCK_LENGTH; i++) result[4*i +: 4] = 4'(samples[first + i]);
      return result;
    endfunction

    // The capture registers hand an ADC cycle's word pair to the FIFO at the next rising edge, so
    // a stopped clock holds back the last 32 samples taken.
    function void rising_edge();
      entered = sample_count;
    endfunction

    function bit block_entered(longint block);
      return BLOCK_STEP*block + BLOCK_LENGTH <= entered;
    endfunction

    // Table that a block must use, when the timeline fixes it without looking at decisions
    function int forced_table(longint block);
      int index = table_index;
      while (index + 1 < tables.size() && block >= switch_last[index + 1]) index++;
      return index;
    endfunction

    function bit table_fixed(longint block);
      int index = forced_table(block);
      return !(index + 1 < tables.size() && block >= switch_first[index + 1]);
    endfunction

    function void add_table(table_t table_bits, longint first_block, longint last_block);
      tables.push_back(table_bits);
      switch_first.push_back(first_block);
      switch_last.push_back(last_block);
    endfunction

    // Taps of one decided block into a histogram
    function void count_taps(longint block, block_decisions_t decisions, ref int unsigned hist [BINS]);
      longint n;
      int offset;
      int pattern;
      int level;
      n = BLOCK_STEP*block;
      n = n + (((TAP_OFFSET - n) % TAP_PERIOD) + TAP_PERIOD) % TAP_PERIOD;
      while (n < BLOCK_STEP*(block + 1)) begin
        offset = int'(n - BLOCK_STEP*block);
        pattern = 4*int'(decisions[offset - 2]) + 2*int'(decisions[offset - 1]) + int'(decisions[offset]);
        level = int'(samples[n + WARM_UP - sample_base]);
        if (hist[16*pattern + level] != 32'hFFFF_FFFF) hist[16*pattern + level]++;
        n += TAP_PERIOD;
      end
    endfunction

    function void check_block(longint block, block_decisions_t seen, ref int unsigned hist [BINS]);
      block_samples_t block_input;
      block_decisions_t expected;
      block_decisions_t first_expected;
      int index;
      int found;

      block_input = block_samples(block);
      index = forced_table(block);
      found = -1;
      while (index < tables.size()) begin
        if (index != forced_table(block) && block < switch_first[index]) break;
        expected = equalize(block_input, tables[index]);
        if (index == forced_table(block)) first_expected = expected;
        if (expected == seen) begin
          found = index;
          break;
        end
        index++;
      end

      if (found < 0) begin
        if (checking) begin
          report_error($sformatf("%s block %0d (decisions %0d to %0d, table %0d of %0d): expected %014h seen %014h",
                                 name(), block, BLOCK_STEP*block, BLOCK_STEP*block + 55,
                                 forced_table(block), tables.size(), first_expected, seen));
        end
        found = forced_table(block);
      end else if (found > 0 && found != table_index) begin
        report_note($sformatf("%s takes table %0d from block %0d on", name(), found, block));
      end
      table_index = found;

      if (block == tap_block) begin
        count_taps(block, seen, hist);
        tap_block++;
      end

      for (int j = 0; j < BLOCK_STEP; j++) begin
        bits_compared++;
        if (seen[j] != sent_bits[BLOCK_STEP*block + WARM_UP + j - sample_base]) bit_errors++;
      end
    endfunction

    // Taps of blocks that the lane has decided but whose words have not left yet
    function bit collect_taps(ref int unsigned hist [BINS]);
      bit certain = 1;
      while (block_entered(tap_block)) begin
        if (!table_fixed(tap_block)) certain = 0;
        count_taps(tap_block, equalize(block_samples(tap_block), tables[forced_table(tap_block)]), hist);
        tap_block++;
      end
      return certain;
    endfunction

    function longint complete_blocks(longint samples);
      return (samples < BLOCK_LENGTH) ? 0 : (samples - BLOCK_LENGTH) / BLOCK_STEP + 1;
    endfunction

    function void drop_checked();
      longint keep_from;
      keep_from = BLOCK_STEP*((next_block < tap_block) ? next_block : tap_block);
      while (sample_base < keep_from) begin
        void'(samples.pop_front());
        void'(sent_bits.pop_front());
        sample_base++;
      end
    endfunction
  endclass

  // ONE LANE: TABLE BANKS, STREAMS, HISTOGRAM AND FIGURES

  class LaneModel;
    int lane;
    table_t bank [2];
    int active;
    int generation;
    LaneStream current;
    LaneStream previous;
    realtime previous_until;                // last edge that may still present a word of the previous stream
    realtime reset_time;
    realtime last_word_time;
    realtime word_interval;

    int unsigned hist [BINS];               // taps of the running epoch
    bit hist_certain;

    int max_latency;
    realtime window_start;
    realtime window_end;
    longint window_words;
    longint total_words;
    bit quiet_expected;                     // no word may leave, for example with the ADC clock stopped
    bit drained;                            // the ADC clock is stopped and every decided block has left
    logic [63:0] vector_words [$];          // framer words of the reference model, from word 0 on
    int vector_index;
    int vector_errors;

    function new(int lane);
      this.lane = lane;
      generation = 0;
      last_word_time = -1;
      word_interval = 0;
      core_reset();
      current = new(lane, generation, bank[active]);
      previous = null;
      max_latency = 0;
      window_start = -1;
      window_end = -1;
      window_words = 0;
      total_words = 0;
      quiet_expected = 0;
      drained = 0;
      vector_index = 0;
      vector_errors = 0;
    endfunction

    function void core_reset();
      bank[0] = default_table();
      bank[1] = default_table();
      active = 0;
      clear_hist();
    endfunction

    function void clear_hist();
      for (int h = 0; h < BINS; h++) hist[h] = 0;
      hist_certain = 1;
    endfunction

    function table_t active_table();
      return bank[active];
    endfunction

    // Called when a reset that restarts the stream is asserted. Its synchronized copy asserts two
    // cycles later, the lane's registers take it on the next edge and the top adds one more, so the
    // old stream may present a word on the first three core edges after the reset and on none after.
    function void reset_seen(realtime now);
      if (!current.started) return;
      if (drained) begin
        if (current.collect_taps(hist) == 0) hist_certain = 0;
      end else if (current.complete_blocks(current.sample_count) > current.tap_block) begin
        hist_certain = 0;
      end
      previous = current;
      reset_time = now;
      previous_until = core_rise_time + 3*core_period_ns + 0.001;
      generation++;
      current = new(lane, generation, bank[active]);
    endfunction

    // Core reset: the stream restarts and both banks return to the default table
    function void core_reset_seen(realtime now);
      reset_seen(now);
      core_reset();
      current.tables[0] = bank[active];
    endfunction

    function void rising_edge();
      current.rising_edge();
    endfunction

    function void push_adc_word(logic [63:0] word, logic [15:0] bits, realtime edge_time);
      current.started = 1;
      current.push_adc_word(word, bits, edge_time);
    endfunction

    function void push_frame_word(logic [63:0] word, realtime edge_time);
      LaneStream stream;
      longint w;
      longint last_block;
      longint sample_word;
      int latency;

      if (last_word_time >= 0) word_interval = edge_time - last_word_time;
      last_word_time = edge_time;

      if (previous != null && edge_time <= previous_until) begin
        stream = previous;
      end else begin
        if (previous != null && !current.started) begin
          report_error($sformatf("lane %0d word (data %016h) on the core edge %0.3f ns after a reset was asserted, later than the third edge",
                                 lane, word, edge_time - reset_time));
          return;
        end
        previous = null;
        stream = current;
      end

      if (!stream.checking) begin
        stream.word_count++;
        total_words++;
        return;
      end
      if (quiet_expected) begin
        report_error($sformatf("lane %0d frm_valid while no word may leave", lane));
      end
      if (!stream.started) begin
        report_error($sformatf("%s frm_valid before any sample was taken (data %016h)", stream.name(), word));
        return;
      end

      w = stream.word_count;
      stream.word_count++;
      total_words++;
      if (stream == current && vector_index < vector_words.size()) begin
        if (word !== vector_words[vector_index]) begin
          vector_errors++;
          report_error($sformatf("lane %0d word %0d: reference model vector %016h, seen %016h",
                                 lane, vector_index, vector_words[vector_index], word));
        end
        vector_index++;
      end
      last_block = (64*w + 63) / BLOCK_STEP;
      if (!stream.block_entered(last_block)) begin
        report_error($sformatf("%s word %0d (data %016h) left before the samples of block %0d entered the FIFO (%0d of %0d samples taken)",
                               stream.name(), w, word, last_block, stream.entered, stream.sample_count));
        return;
      end

      // latency of the word's first decision, which is its earliest sample
      sample_word = (64*w + WARM_UP) / 16;
      if (sample_word >= stream.word_base && sample_word - stream.word_base < stream.word_time.size()) begin
        latency = int'($ceil((edge_time - stream.word_time[sample_word - stream.word_base]) / core_period_ns - 1.0e-6));
        if (stream.checking && latency > max_latency) max_latency = latency;
      end

      if (window_start >= 0 && edge_time >= window_start && edge_time < window_end) window_words++;

      for (int b = 0; b < 64; b++) stream.received.push_back(word[b]);
      while (stream.received.size() >= BLOCK_STEP) begin
        block_decisions_t seen;
        for (int j = 0; j < BLOCK_STEP; j++) seen[j] = stream.received.pop_front();
        stream.check_block(stream.next_block, seen, hist);
        stream.next_block++;
      end
      stream.drop_checked();
    endfunction

    // TABLE PORT

    function void table_write(int level, logic [39:0] data, logic [7:0] keep);
      bank[active ^ 1] = write_row(bank[active ^ 1], bank[active], level, data, keep);
    endfunction

    function void table_write_all(table_t rows, logic [7:0] keep);
      bank[active ^ 1] = apply_rows(bank[active ^ 1], bank[active], rows, keep);
    endfunction

    // Swap whose first new block lies in [first_block, last_block] of the current stream
    function void table_swap(longint first_block, longint last_block);
      active ^= 1;
      current.add_table(bank[active], first_block, last_block);
    endfunction

    // Swap with the ADC clock stopped: blocks whose first chunk is in the FIFO use the old bank, and
    // the rest, including a block that starts in the held word pair, the new one
    function void table_swap_stopped();
      longint first;
      first = (current.entered + BLOCK_STEP - 1) / BLOCK_STEP;
      table_swap(first, first);
    endfunction

    // Swap sometime between two sample counts, with the pipeline ahead of the engines as slack
    function void table_swap_between(longint samples_before, longint samples_after);
      longint first;
      longint last;
      longint slack = 256;
      first = (samples_before > slack) ? (samples_before - slack) / BLOCK_STEP : 0;
      last = (samples_after + BLOCK_STEP - 1) / BLOCK_STEP + 1;
      table_swap(first, last);
    endfunction

    // HISTOGRAM

    // Taps of the closing epoch, taken after the lane has drained
    function void close_epoch(output counts_t counts, output bit certain);
      if (current.started && current.collect_taps(hist) == 0) hist_certain = 0;
      for (int h = 0; h < BINS; h++) counts[h] = hist[h];
      certain = hist_certain;
      clear_hist();
    endfunction

    // Words whose decisions depend only on samples in the FIFO
    function longint words_due();
      return (BLOCK_STEP*current.complete_blocks(current.entered)) / 64;
    endfunction
  endclass

  LaneModel lanes [LANES];

  function automatic LaneModel lane_model(int lane);
    if (lanes[lane] == null) lanes[lane] = new(lane);
    return lanes[lane];
  endfunction

endpackage
