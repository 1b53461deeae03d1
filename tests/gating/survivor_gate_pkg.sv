package survivor_gate_pkg;

  // SCHEDULE

  localparam int STEPS = 72;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 8;
  localparam int FIRST_KEPT_STEP = 10;     // bit j is kept from step 10+j on

  function automatic int first_step(int group);
    return FIRST_KEPT_STEP + GROUP_BITS * group;
  endfunction

  function automatic int pulses_per_block(int group);
    return STEPS - first_step(group);
  endfunction

  // TOTALS OVER ALL ENGINES

  int engines = 0;
  int engines_with_block = 0;
  int gates_reached = 0;
  int blocks = 0;
  int blocks_open = 0;
  int blocks_cut = 0;
  longint steps = 0;
  longint stalled_cycles = 0;
  longint pulses = 0;
  longint group_pulses [GROUPS];
  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40) $display("GATING ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("GATING ERROR further errors are counted but not printed");
  endfunction

endpackage
