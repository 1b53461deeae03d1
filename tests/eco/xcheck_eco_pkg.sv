package xcheck_eco_pkg;

  // PER LANE, BY MONITOR NUMBER

  int monitors = 0;
  string lane_path [int];
  bit started_unknown [int];             // hold flag unknown before the first clock edge acted
  bit reset_seen [int];                  // sts_reset seen high
  bit released [int];                    // sts_reset seen low again after that
  longint cycles_checked [int];          // falling edges checked, from sts_reset high on
  longint cycles_released [int];         // of those, the ones after sts_reset fell
  longint unknown_hold [int];
  longint unknown_frm [int];
  longint unknown_tap [int];
  int errors = 0;

  function automatic int add_monitor(string path);
    int id;
    id = monitors++;
    lane_path[id] = path;
    started_unknown[id] = 0;
    reset_seen[id] = 0;
    released[id] = 0;
    cycles_checked[id] = 0;
    cycles_released[id] = 0;
    unknown_hold[id] = 0;
    unknown_frm[id] = 0;
    unknown_tap[id] = 0;
    return id;
  endfunction

  // The instance path without the monitor's own name
  function automatic string parent_path(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40) $display("XCHECK ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("XCHECK ERROR further errors are counted but not printed");
  endfunction

endpackage
