module axi_master (
  input  logic        aclk,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import mlse_scoreboard_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  // Channel activity, for the testbench and the protocol check
  realtime aw_taken_time;
  realtime w_taken_time;
  realtime ar_taken_time;
  bit ar_taken;
  int ar_count = 0;
  int r_count = 0;
  bit read_outstanding = 0;
  bit write_outstanding = 0;
  bit check_enable = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Everything happens half a cycle after the edge: outputs seen here were registered at the
  // last edge and hold until the next, where a valid driven here meets them.
  // No response may come without a request
  always @(negedge aclk) begin
    if (check_enable) begin
      if (bvalid === 1'b1 && !write_outstanding) report_error("AXI bvalid without an outstanding write");
      if (rvalid === 1'b1 && !read_outstanding) report_error("AXI rvalid without an outstanding read");
    end
  end

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit aw_pending;
    bit w_pending;
    bit aw_ready_seen;
    bit w_ready_seen;
    int waited;

    @(negedge aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    aw_pending = 1;
    w_pending = 1;
    write_outstanding = 1;
    aw_ready_seen = awready;
    w_ready_seen = wready;
    waited = 0;
    while (aw_pending || w_pending) begin
      @(negedge aclk);
      if (aw_pending && aw_ready_seen) begin
        aw_pending = 0;
        awvalid = 1'b0;
        aw_taken_time = $realtime;
      end
      if (w_pending && w_ready_seen) begin
        w_pending = 0;
        wvalid = 1'b0;
        w_taken_time = $realtime;
      end
      aw_ready_seen = awready;
      w_ready_seen = wready;
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("AXI write to %04h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        write_outstanding = 0;
        response = 2'b11;
        return;
      end
    end

    waited = 0;
    while (bvalid !== 1'b1) begin
      @(negedge aclk);
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("AXI write to %04h got no response", address));
        bready = 1'b0;
        write_outstanding = 0;
        response = 2'b11;
        return;
      end
    end
    response = bresp;
    @(negedge aclk);
    bready = 1'b0;
    write_outstanding = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_ready_seen;
    int waited;

    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    ar_taken = 0;
    read_outstanding = 1;
    ar_ready_seen = arready;
    waited = 0;
    while (!ar_taken) begin
      @(negedge aclk);
      if (ar_ready_seen) begin
        ar_taken = 1;
        arvalid = 1'b0;
        ar_taken_time = $realtime;
        ar_count++;
      end
      ar_ready_seen = arready;
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("AXI read of %04h not accepted", address));
        arvalid = 1'b0;
        rready = 1'b0;
        read_outstanding = 0;
        data = '0;
        response = 2'b11;
        return;
      end
    end

    waited = 0;
    while (rvalid !== 1'b1) begin
      @(negedge aclk);
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("AXI read of %04h got no response", address));
        rready = 1'b0;
        read_outstanding = 0;
        data = '0;
        response = 2'b11;
        return;
      end
    end
    data = rdata;
    response = rresp;
    r_count++;
    @(negedge aclk);
    rready = 1'b0;
    read_outstanding = 0;
  endtask

  // Requests held while the port is in reset: nothing may be taken and nothing answered
  task automatic hold_requests(input int count, input logic [15:0] address);
    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = 32'h1;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    repeat (count) begin
      @(negedge aclk);
      if (arready !== 1'b0 || awready !== 1'b0 || wready !== 1'b0) begin
        report_error($sformatf("AXI ready while the port is in reset: arready %b awready %b wready %b",
                               arready, awready, wready));
      end
      if (bvalid !== 1'b0 || rvalid !== 1'b0) begin
        report_error($sformatf("AXI response while the port is in reset: bvalid %b rvalid %b", bvalid, rvalid));
      end
    end
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Write and read presented in the same cycle, with the time at which each was taken
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output realtime write_time, output realtime read_time);
    fork
      write(write_address, data, 4'hF, write_response);
      read(read_address, read_data, read_response);
    join
    write_time = (aw_taken_time > w_taken_time) ? aw_taken_time : w_taken_time;
    read_time = ar_taken_time;
  endtask

endmodule
