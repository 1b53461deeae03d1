module output_hold_monitor
  import output_hold_pkg::*;
#(
  parameter int ENGINES = 13
) (
  input logic               clk,
  input logic [ENGINES-1:0] overrun,
  input logic               frm_valid,
  input logic               tap_valid,
  input logic               sts_overrun,
  input logic               sts_reset,
  input logic               tbl_ready,
  input logic               tbl_wr_en
);

  int lane;
  longint cycle = 0;                       // rising edges of core_clk so far

  initial begin
    lane = lane_of($sformatf("%m"));
    monitors++;
  end

  always @(posedge clk) cycle++;

  // EPISODE STATE

  bit armed = 0;                           // the datapath has been seen in reset
  bit in_reset = 0;
  longint overrun_cycle = -1;              // t of the running episode
  longint clear_cycle = -1;
  longint out_of_reset_cycle = -1;

  function automatic void close_episode(longint now, bit by_reset);
    if (overrun_cycle < 0) return;
    if (clear_cycle >= 0) begin
      episodes_cleared++;
      held_after_clear += now - clear_cycle;
    end
    if (by_reset) episodes_reset++;
    $display("hold: lane %0d overrun at cycle %0d, held from %0d to %0d (%s), sts_overrun %s", lane, overrun_cycle,
             overrun_cycle + 2, now - 1, by_reset ? "sts_reset rose" : "end of run",
             (clear_cycle >= 0) ? $sformatf("cleared at t+%0d", clear_cycle - overrun_cycle) : "never cleared");
    overrun_cycle = -1;
    clear_cycle = -1;
  endfunction

  // Reference words and taps around t, for the report
  function automatic string reference_around(longint t);
    string text = "";
    for (int offset = 1; offset <= 3; offset++) begin
      logic [3:0] events;
      events = reference.exists(trace_key(lane, t + offset)) ? reference[trace_key(lane, t + offset)] : 4'h0;
      text = {text, $sformatf(" t+%0d:%s%s%s", offset, events[1] ? "W" : "", events[0] ? "T" : "",
                              (events[1:0] == 2'b00) ? "-" : "")};
    end
    return text;
  endfunction

  // Sampled at the falling edge, half a cycle after the registers of the cycle have changed
  always @(negedge clk) begin
    logic [3:0] events;
    logic [3:0] expected;
    longint offset;

    last_cycle = cycle;
    if (!armed && sts_reset === 1'b1) armed = 1;

    if (armed) begin
      if ($isunknown({sts_reset, overrun, frm_valid, tap_valid, sts_overrun, tbl_ready})) begin
        report_error($sformatf("lane %0d: unknown output or overrun in cycle %0d", lane, cycle));
      end
      events = {2'b00, frm_valid === 1'b1, tap_valid === 1'b1};

      if (sts_reset === 1'b1) begin
        close_episode(cycle, 1);
        in_reset = 1;
      end else begin

        // FIRST CYCLE OUT OF RESET
        if (in_reset) begin
          resets_seen++;
          out_of_reset_cycle = cycle;
          if (tbl_ready !== 1'b1) begin
            report_error($sformatf("lane %0d: tbl_ready low in cycle %0d, the first with sts_reset low", lane, cycle));
          end
        end
        in_reset = 0;
        if (tbl_wr_en === 1'b1 && cycle == out_of_reset_cycle) first_cycle_writes++;

        // OVERRUN AND HOLD
        if (overrun_cycle < 0 && (|overrun) === 1'b1) begin
          overrun_cycle = cycle;
          episodes++;
          events |= EVENT_OVERRUN;
          if (cycle + 2 < compare_limit) compare_limit = cycle + 2;
          if (reference_loaded) begin
            $display("hold: lane %0d overrun at cycle %0d, reference words (W) and taps (T):%s", lane, cycle,
                     reference_around(cycle));
            if (reference.exists(trace_key(lane, cycle + 1))) episodes_covered++;
            if (reference.exists(trace_key(lane, cycle + 2))) episodes_late_seen++;
          end
        end
        if (overrun_cycle >= 0) begin
          offset = cycle - overrun_cycle;
          if (offset == 0 && sts_overrun !== 1'b0) begin
            report_error($sformatf("lane %0d: sts_overrun high at t (cycle %0d), before its first overrun", lane, cycle));
          end
          if (offset == 1 && sts_overrun !== 1'b1) begin
            report_error($sformatf("lane %0d: sts_overrun low at t+1 (cycle %0d)", lane, cycle));
          end
          if (offset >= 2 && clear_cycle < 0 && sts_overrun === 1'b0) clear_cycle = cycle;
          if (offset >= 2) begin
            hold_cycles++;
            if (frm_valid !== 1'b0 || tap_valid !== 1'b0) begin
              report_error($sformatf("lane %0d: frm_valid %b tap_valid %b at t+%0d in the hold (cycle %0d)", lane,
                                     frm_valid, tap_valid, offset, cycle), 1);
            end
          end
        end
      end

      // AGAINST THE REFERENCE
      trace_event(lane, cycle, events);
      if (reference_loaded && cycle < compare_limit) begin
        expected = reference.exists(trace_key(lane, cycle)) ? reference[trace_key(lane, cycle)] : 4'h0;
        compared_cycles++;
        if (events !== expected) begin
          report_error($sformatf("lane %0d cycle %0d: word %b tap %b overrun %b, reference %b %b %b", lane, cycle,
                                 events[1], events[0], events[2], expected[1], expected[0], expected[2]));
        end
      end
    end
  end

  final close_episode(cycle + 1, 0);

endmodule
