// Eight-entry asynchronous FIFO from the ADC clock to the core clock.
module lane_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_en,
  input  logic [127:0] write_data,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         clear_n,
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_pop,

  input  logic         scan_en
);

  // WRITE SIDE

  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [127:0] entry [8];

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write_en) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_en & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // READ SIDE

  // clear_n is asserted asynchronously with either port reset. The read side trusts
  // the write pointer only once the write side has been through reset on its own
  // clock, which can be stopped.
  logic [3:0] write_gray_sync;
  logic       write_side_ready;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (clear_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  sync_bit u_ready_sync (
    .clk   (read_clk),
    .rst_n (clear_n),
    .d     (write_rst_n),
    .q     (write_side_ready)
  );

  assign read_gray  = read_pointer ^ (read_pointer >> 1);
  assign read_valid = write_side_ready & (read_gray != write_gray_sync);
  assign read_data  = entry[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

endmodule
