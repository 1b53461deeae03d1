package output_hold_pkg;

  // TRACE OF THE LANE OUTPUTS

  // One word per cycle with an event: lane in bits 63 to 56, cycle in 55 to 8, events in 3 to 0
  localparam logic [3:0] EVENT_TAP = 4'h1;
  localparam logic [3:0] EVENT_WORD = 4'h2;
  localparam logic [3:0] EVENT_OVERRUN = 4'h4;     // first overrun after a datapath reset
  localparam logic [3:0] EVENT_END = 4'h8;         // last cycle of the run, lane 255
  localparam int TRACE_WORDS = 1 << 17;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  int trace_file = 0;                              // open while a reference is written
  bit reference_loaded = 0;
  logic [3:0] reference [longint];
  longint reference_end = -1;
  longint compare_limit = NEVER;                   // second cycle after the run's first overrun
  longint compared_cycles = 0;
  longint last_cycle = 0;

  function automatic longint trace_key(int lane, longint cycle);
    return (longint'(lane) << 48) | cycle;
  endfunction

  function automatic void trace_event(int lane, longint cycle, logic [3:0] events);
    if (trace_file != 0 && events != 4'h0) begin
      $fdisplay(trace_file, "%016h", {8'(lane), 48'(cycle), 4'h0, events});
    end
  endfunction

  // TOTALS OVER ALL LANES

  int monitors = 0;
  int episodes = 0;
  int episodes_cleared = 0;                        // sts_overrun fell inside the hold
  int episodes_reset = 0;                          // the hold ended in a datapath reset
  int episodes_covered = 0;                        // a word or tap at t+1 in the reference, which must leave
  int episodes_late_seen = 0;                      // a word or tap at t+2 in the reference, which must be held
  longint hold_cycles = 0;
  longint held_after_clear = 0;
  int resets_seen = 0;
  int first_cycle_writes = 0;                      // table writes in the first cycle out of reset
  int errors = 0;
  int hold_errors = 0;

  function automatic void report_error(string message, bit in_hold = 0);
    errors++;
    if (in_hold) hold_errors++;
    if (errors <= 40) $display("HOLD ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("HOLD ERROR further errors are counted but not printed");
  endfunction

  function automatic int lane_of(string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_lane_") return path.getc(i + 7) - "0";
    end
    return -1;
  endfunction

endpackage
