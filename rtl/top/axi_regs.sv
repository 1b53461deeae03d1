// AXI4-Lite register block on cfg_clk.
module axi_regs
  import mlse_top_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_on,       // low as soon as cfg_rst_n is asserted

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     axi_awaddr,    // bits 1 and 0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  output logic [1:0]      axi_bresp,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     axi_araddr,    // bits 1 and 0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            axi_arvalid,
  output logic            axi_arready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            axi_rvalid,
  input  logic            axi_rready,

  // CONFIGURATION
  output logic            enable,
  output logic            manual,
  output logic [31:0]     epoch_length,
  output logic [31:0]     floor_count,
  output logic [31:0]     min_count,
  output logic [39:0]     row_data,
  output logic [7:0]      row_keep,

  // COMMANDS TO THE CORE (core_clk)
  output logic            request,
  output command_t        command,
  output logic [2:0]      command_lane,
  output logic [3:0]      command_level,
  output logic [6:0]      command_bin,
  output logic            command_half,
  input  logic            acknowledge,
  input  logic            error,
  input  logic [31:0]     read_data,

  // CORE STATUS (core_clk)
  input  logic            core_in_reset,
  input  logic            manual_active,
  input  logic            busy,
  input  logic            parity,
  input  logic            sweeping,
  input  logic [31:0]     epoch_count,
  input  logic [7:0]      lane_overrun,
  input  logic [7:0]      lane_bank,
  input  logic [7:0]      lane_ready,
  input  logic [7:0]      lane_reset,
  input  logic [7:0]      lane_skipped,
  input  logic [7:0][7:0] lane_sparse
);

  localparam logic [31:0] BLOCK_ID = 32'h4D4C5345;

  // REGISTER MAP (word address, byte address bits 15 to 2)
  localparam logic [13:0] ADDR_ID          = 14'h0000;
  localparam logic [13:0] ADDR_CTRL        = 14'h0001;
  localparam logic [13:0] ADDR_EPOCH_LEN   = 14'h0002;
  localparam logic [13:0] ADDR_FLOOR       = 14'h0003;
  localparam logic [13:0] ADDR_MIN_COUNT   = 14'h0004;
  localparam logic [13:0] ADDR_STATUS      = 14'h0005;
  localparam logic [13:0] ADDR_EPOCH_COUNT = 14'h0006;
  localparam logic [13:0] ADDR_TBL_ROW_LO  = 14'h0010;
  localparam logic [13:0] ADDR_TBL_ROW_HI  = 14'h0011;
  localparam logic [13:0] ADDR_TBL_WRITE   = 14'h0012;
  localparam logic [13:0] ADDR_TBL_SWAP    = 14'h0013;

  // ACCEPTED TRANSFERS
  logic        awready_held;
  logic        arready_held;
  logic        bvalid_held;
  logic        bresp_error;
  logic        rvalid_held;
  logic        rresp_error;
  logic [31:0] rdata_held;
  logic        write_pending;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_pending;
  logic [13:0] read_address;
  logic        command_write;    // the command in flight answers a write

  logic aw_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;
  logic exec_free;
  logic write_start;
  logic read_start;
  logic [15:0] row_high;

  // WRITE DECODE
  logic       write_local;
  logic       write_core;
  logic       write_lane_status;
  logic       write_command;
  logic       clear_wanted;
  command_t   write_kind;
  logic [2:0] write_lane;

  // READ DECODE
  logic        read_local;
  logic        read_core;
  logic        read_hist;
  logic [31:0] read_value;

  // OUTPUTS
  assign axi_awready = awready_held && port_on;
  assign axi_wready = awready_held && port_on;
  assign axi_bvalid = bvalid_held && port_on;
  assign axi_bresp = {bresp_error, 1'b0};
  assign axi_arready = arready_held && port_on;
  assign axi_rvalid = rvalid_held && port_on;
  assign axi_rresp = {rresp_error, 1'b0};
  assign axi_rdata = rdata_held;

  assign aw_handshake = axi_awready && axi_awvalid && axi_wvalid;
  assign ar_handshake = axi_arready && axi_arvalid;
  assign b_handshake = axi_bvalid && axi_bready;
  assign r_handshake = axi_rvalid && axi_rready;

  // ACCEPT
  // Ready is raised one cycle after the valids are seen, so it comes from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_held <= 1'b0;
      arready_held <= 1'b0;
    end else begin
      awready_held <= !awready_held && axi_awvalid && axi_wvalid && !write_pending && !bvalid_held;
      arready_held <= !arready_held && axi_arvalid && !read_pending && !rvalid_held;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      write_address <= axi_awaddr[15:2];
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_handshake) begin
      read_address <= axi_araddr[15:2];
    end
  end

  // EXECUTION ORDER
  // One access runs at a time, a write before a read, and none while the core link is busy.
  assign exec_free = !request && !acknowledge;
  assign write_start = exec_free && write_pending;
  assign read_start = exec_free && !write_pending && read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (aw_handshake) begin
        write_pending <= 1'b1;
      end else if (write_start) begin
        write_pending <= 1'b0;
      end
      if (ar_handshake) begin
        read_pending <= 1'b1;
      end else if (read_start) begin
        read_pending <= 1'b0;
      end
    end
  end

  // WRITE DECODE
  assign write_lane_status = write_address[13:3] == 11'd1;
  assign write_command = write_address == ADDR_TBL_WRITE || write_address == ADDR_TBL_SWAP;
  assign write_core = write_lane_status || write_command;
  assign write_local = write_address == ADDR_CTRL
                    || write_address == ADDR_EPOCH_LEN
                    || write_address == ADDR_FLOOR
                    || write_address == ADDR_MIN_COUNT
                    || write_address == ADDR_TBL_ROW_LO
                    || write_address == ADDR_TBL_ROW_HI;
  assign clear_wanted = write_strobe[0] && write_data[0];

  always_comb begin
    if (write_lane_status) begin
      write_kind = CMD_CLEAR_OVERRUN;
      write_lane = write_address[2:0];
    end else if (write_address == ADDR_TBL_WRITE) begin
      write_kind = CMD_TBL_WRITE;
      write_lane = write_data[2:0];
    end else begin
      write_kind = CMD_TBL_SWAP;
      write_lane = write_data[2:0];
    end
  end

  // READ DECODE
  assign read_hist = read_address[13:11] == 3'b001;
  assign read_core = read_hist
                  || read_address == ADDR_STATUS
                  || read_address == ADDR_EPOCH_COUNT
                  || read_address[13:3] == 11'd1
                  || read_address == ADDR_TBL_WRITE
                  || read_address == ADDR_TBL_SWAP;
  assign read_local = read_address == ADDR_ID
                   || read_address == ADDR_CTRL
                   || read_address == ADDR_EPOCH_LEN
                   || read_address == ADDR_FLOOR
                   || read_address == ADDR_MIN_COUNT
                   || read_address == ADDR_TBL_ROW_LO
                   || read_address == ADDR_TBL_ROW_HI;

  always_comb begin
    read_value = 32'd0;
    if (read_address[13:3] == 11'd1) begin
      read_value[0] = lane_overrun[read_address[2:0]];
      read_value[1] = lane_bank[read_address[2:0]];
      read_value[2] = lane_ready[read_address[2:0]];
      read_value[3] = lane_reset[read_address[2:0]];
      read_value[4] = lane_skipped[read_address[2:0]];
      read_value[15:8] = lane_sparse[read_address[2:0]];
    end else begin
      case (read_address)
        ADDR_ID:          read_value = BLOCK_ID;
        ADDR_CTRL:        read_value = {30'd0, manual, enable};
        ADDR_EPOCH_LEN:   read_value = epoch_length;
        ADDR_FLOOR:       read_value = floor_count;
        ADDR_MIN_COUNT:   read_value = min_count;
        ADDR_STATUS:      read_value = {28'd0, sweeping, parity, busy, manual_active};
        ADDR_EPOCH_COUNT: read_value = epoch_count;
        ADDR_TBL_ROW_LO:  read_value = row_data[31:0];
        ADDR_TBL_ROW_HI:  read_value = {16'd0, row_high};
        default:          read_value = 32'd0;
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  assign row_high = {row_keep, row_data[39:32]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      manual <= 1'b0;
      epoch_length <= 32'h0001_0000;
      floor_count <= 32'h0000_0002;
      min_count <= 32'h0000_0040;
      row_data <= 40'd0;
      row_keep <= 8'd0;
    end else if (write_start) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          case (write_address)
            ADDR_EPOCH_LEN:  epoch_length[8*b +: 8] <= write_data[8*b +: 8];
            ADDR_FLOOR:      floor_count[8*b +: 8] <= write_data[8*b +: 8];
            ADDR_MIN_COUNT:  min_count[8*b +: 8] <= write_data[8*b +: 8];
            ADDR_TBL_ROW_LO: row_data[8*b +: 8] <= write_data[8*b +: 8];
            default: begin
            end
          endcase
        end
      end
      if (write_address == ADDR_CTRL && write_strobe[0]) begin
        enable <= write_data[0];
        manual <= write_data[1];
      end
      if (write_address == ADDR_TBL_ROW_HI && write_strobe[0]) begin
        row_data[39:32] <= write_data[7:0];
      end
      if (write_address == ADDR_TBL_ROW_HI && write_strobe[1]) begin
        row_keep <= write_data[15:8];
      end
    end
  end

  // CORE COMMANDS
  // The request is a level held until the core answers or resets, so both clock phases see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      if (core_in_reset || acknowledge) begin
        request <= 1'b0;
      end
    end else if (write_start) begin
      request <= write_core && !core_in_reset && (write_command || clear_wanted);
    end else if (read_start) begin
      request <= read_hist && !core_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      command <= write_kind;
      command_lane <= write_lane;
      command_level <= write_data[7:4];
      command_write <= 1'b1;
    end else if (read_start) begin
      command <= CMD_HIST_READ;
      command_lane <= read_address[10:8];
      command_bin <= read_address[7:1];
      command_half <= read_address[0];
      command_write <= 1'b0;
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_held <= 1'b0;
      bresp_error <= 1'b0;
    end else if (b_handshake) begin
      bvalid_held <= 1'b0;
    end else if (write_start) begin
      if (!write_core) begin
        bvalid_held <= 1'b1;
        bresp_error <= !write_local;
      end else if (core_in_reset) begin
        bvalid_held <= 1'b1;
        bresp_error <= 1'b1;
      end else if (!write_command && !clear_wanted) begin
        bvalid_held <= 1'b1;
        bresp_error <= 1'b0;
      end
    end else if (request && command_write && (core_in_reset || acknowledge)) begin
      bvalid_held <= 1'b1;
      bresp_error <= core_in_reset || error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_held <= 1'b0;
      rresp_error <= 1'b0;
    end else if (r_handshake) begin
      rvalid_held <= 1'b0;
    end else if (read_start) begin
      if (!read_core) begin
        rvalid_held <= 1'b1;
        rresp_error <= !read_local;
      end else if (core_in_reset) begin
        rvalid_held <= 1'b1;
        rresp_error <= 1'b1;
      end else if (!read_hist) begin
        rvalid_held <= 1'b1;
        rresp_error <= 1'b0;
      end
    end else if (request && !command_write && (core_in_reset || acknowledge)) begin
      rvalid_held <= 1'b1;
      rresp_error <= core_in_reset || error;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      rdata_held <= (read_local || (read_core && !core_in_reset)) ? read_value : 32'd0;
    end else if (request && !command_write && (core_in_reset || acknowledge)) begin
      rdata_held <= (core_in_reset || error) ? 32'd0 : read_data;
    end
  end

endmodule
