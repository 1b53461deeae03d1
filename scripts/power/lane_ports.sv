// Port trace of lane 0 over a window of the workload, for power-aware layout.
module lane_ports_trace;
  real from_ns;
  real until_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("trace_file=%s", file_name)) file_name = "lane_ports.vcd";
    if (!$value$plusargs("trace_from_ns=%f", from_ns)) from_ns = 8000.0;
    if (!$value$plusargs("trace_until_ns=%f", until_ns)) until_ns = 9900.0;
    $dumpfile(file_name);
    $dumpvars(1, mlse_tb.dut.u_lane_0);
    $dumpoff;
    #(from_ns);
    $dumpon;
    #(until_ns - from_ns);
    $dumpoff;
  end
endmodule

bind mlse_tb lane_ports_trace u_lane_ports_trace ();
