module survivor_gate_monitor
  import survivor_gate_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              acs_clk,
  input logic              first_acs,
  input logic [GROUPS-1:0] group_clk
);

  // PULSE COUNTERS

  int unsigned acs_pulses = 0;
  logic        acs_first;                // first_acs as the ACS gate's edge takes it
  int unsigned gate_pulses [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) gate_pulses[g] = 0;
    engines++;
  end

  // Blocking on purpose: this runs in the active region of the gated edge,
  // before the engine's nonblocking updates, so it sees first_acs as the
  // path metric registers do.
  always @(posedge acs_clk) begin
    acs_pulses++;
    acs_first = first_acs;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_count
    always @(posedge group_clk[g]) gate_pulses[g]++;
  end

  // UNKNOWN CLOCKS

  bit armed = 0;                         // set once the engine has left reset

  always @(acs_clk or group_clk) begin
    if (armed && ($isunknown(acs_clk) || $isunknown(group_clk))) begin
      report_error($sformatf("%m: unknown gated clock, ACS %b, groups %b", acs_clk, group_clk));
    end
  end

  // STEP MODEL

  // Sampled at the falling edge, half a cycle after every gated edge of the cycle.
  int unsigned acs_seen = 0;
  int unsigned gate_seen [GROUPS];
  int          step = 0;
  bit          step_known = 0;
  bit          survivor_due = 0;         // previous cycle was the ACS stage of a step
  int          survivor_step = 0;
  int          block_pulses [GROUPS];
  bit          block_done = 0;
  bit          block_cut = 0;            // the engine was reset inside the block
  bit          gate_reached [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      gate_seen[g] = 0;
      block_pulses[g] = 0;
      gate_reached[g] = 0;
    end
  end

  always @(negedge clk) begin
    int unsigned acs_now;
    int unsigned gate_now [GROUPS];
    bit          expected;

    acs_now = acs_pulses - acs_seen;
    acs_seen = acs_pulses;
    for (int g = 0; g < GROUPS; g++) begin
      gate_now[g] = gate_pulses[g] - gate_seen[g];
      gate_seen[g] = gate_pulses[g];
    end

    if (rst_n === 1'b1) armed = 1;

    if (armed) begin

      // SURVIVOR STAGE
      // A reset inside a block may drop the survivor stage of a step already
      // in the pipeline, so a cut block may miss pulses but never gain one.
      for (int g = 0; g < GROUPS; g++) begin
        expected = survivor_due && survivor_step >= first_step(g);
        if (gate_now[g] > int'(expected) || (gate_now[g] < int'(expected) && !block_cut)) begin
          if (survivor_due) begin
            report_error($sformatf("%m: group %0d pulse count %0d at the survivor stage of step %0d, expected %0d",
                                   g, gate_now[g], survivor_step, expected));
          end else begin
            report_error($sformatf("%m: group %0d pulse count %0d in a cycle with no survivor stage", g,
                                   gate_now[g]));
          end
        end
        block_pulses[g] += gate_now[g];
        pulses += gate_now[g];
        group_pulses[g] += gate_now[g];
      end

      // BLOCK TOTALS
      if (survivor_due && survivor_step == STEPS - 1) begin
        if (block_cut) begin
          blocks_cut++;
        end else begin
          for (int g = 0; g < GROUPS; g++) begin
            if (block_pulses[g] != pulses_per_block(g)) begin
              report_error($sformatf("%m: group %0d pulse count %0d in the block, expected %0d", g,
                                     block_pulses[g], pulses_per_block(g)));
            end
            if (!gate_reached[g] && block_pulses[g] > 0) begin
              gate_reached[g] = 1;
              gates_reached++;
            end
          end
          if (!block_done) engines_with_block++;
          block_done = 1;
          blocks++;
        end
        blocks_open--;
      end

      // RESET INSIDE A BLOCK
      if (rst_n !== 1'b1 && step_known) block_cut = 1;

      // ACS STAGE
      survivor_due = 0;
      if (acs_now > 1) begin
        report_error($sformatf("%m: ACS gate pulse count %0d in one cycle", acs_now));
      end
      if (acs_now > 0) begin
        if (acs_first === 1'b1) begin
          if (step_known && block_cut) begin
            blocks_cut++;
          end else if (step_known) begin
            report_error($sformatf("%m: block started again after step %0d", step));
          end
          if (!step_known) blocks_open++;
          step = 0;
          step_known = 1;
          block_cut = 0;
          for (int g = 0; g < GROUPS; g++) block_pulses[g] = 0;
        end else if (acs_first !== 1'b0) begin
          report_error($sformatf("%m: first_acs unknown at an ACS step"));
          if (step_known) blocks_open--;
          step_known = 0;
        end else if (!step_known) begin
          report_error($sformatf("%m: ACS step outside a block"));
        end else begin
          step++;
        end
        steps++;
        survivor_due = step_known;
        survivor_step = step;
        if (step_known && step == STEPS - 1) step_known = 0;
      end else if (step_known && !block_cut) begin
        stalled_cycles++;
      end
    end
  end

endmodule
