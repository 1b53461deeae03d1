--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -3,8 +3,7 @@ module axi_regs
   import mlse_top_pkg::*;
 (
   input  logic            clk,
-  input  logic            rst_n,
-  input  logic            port_on,       // low as soon as cfg_rst_n is asserted
+  input  logic            rst_n,         // synchronized: asserts and releases on clk
 
   // AXI4-LITE
   /* verilator lint_off UNUSEDSIGNAL */
@@ -94,6 +93,8 @@ module axi_regs
   logic        read_pending;
   logic [13:0] read_address;
   logic        command_write;    // the command in flight answers a write
+  logic        write_at_core;
+  logic        read_at_core;
 
   logic aw_handshake;
   logic ar_handshake;
@@ -120,12 +121,14 @@ module axi_regs
   logic [31:0] read_value;
 
   // OUTPUTS
-  assign axi_awready = awready_held && port_on;
-  assign axi_wready = awready_held && port_on;
-  assign axi_bvalid = bvalid_held && port_on;
+  // The synchronized reset holds the handshakes off from the cycle before the registers clear, so
+  // no transfer is taken at the edge at which the block enters reset.
+  assign axi_awready = awready_held && rst_n;
+  assign axi_wready = awready_held && rst_n;
+  assign axi_bvalid = bvalid_held && rst_n;
   assign axi_bresp = {bresp_error, 1'b0};
-  assign axi_arready = arready_held && port_on;
-  assign axi_rvalid = rvalid_held && port_on;
+  assign axi_arready = arready_held && rst_n;
+  assign axi_rvalid = rvalid_held && rst_n;
   assign axi_rresp = {rresp_error, 1'b0};
   assign axi_rdata = rdata_held;
 
@@ -135,14 +138,19 @@ module axi_regs
   assign r_handshake = axi_rvalid && axi_rready;
 
   // ACCEPT
-  // Ready is raised one cycle after the valids are seen, so it comes from a register.
+  // Ready is raised one cycle after the valids are seen, so it comes from a register. A channel takes
+  // no new address while its access waits to start, waits for the core, or waits for its response
+  // to be accepted.
+  assign write_at_core = request && command_write;
+  assign read_at_core = request && !command_write;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       awready_held <= 1'b0;
       arready_held <= 1'b0;
     end else begin
-      awready_held <= !awready_held && axi_awvalid && axi_wvalid && !write_pending && !bvalid_held;
-      arready_held <= !arready_held && axi_arvalid && !read_pending && !rvalid_held;
+      awready_held <= !awready_held && axi_awvalid && axi_wvalid && !write_pending && !write_at_core && !bvalid_held;
+      arready_held <= !arready_held && axi_arvalid && !read_pending && !read_at_core && !rvalid_held;
     end
   end
 
--- a/rtl/top/metric_gen.sv
+++ b/rtl/top/metric_gen.sv
@@ -99,14 +99,15 @@ module metric_gen (
     end
   end
 
-  // The count starts at 2 to make up for the registered compare and the parity register, so that an
-  // epoch lasts exactly EPOCH_LEN cycles when the previous pass has finished in time.
+  // The count is the time since the epoch began, held at its largest value rather than wrapped. It
+  // starts at 2 to make up for the registered compare and the parity register, so that an epoch lasts
+  // exactly EPOCH_LEN cycles when the previous pass has finished in time.
   always_ff @(posedge clk) begin
     if (!rst_n || flip) begin
       epoch_cycles <= 32'd2;
       elapsed <= 1'b0;
     end else begin
-      if (started && !elapsed) begin
+      if (started && !(&epoch_cycles)) begin
         epoch_cycles <= epoch_cycles + 32'd1;
       end
       elapsed <= started && epoch_cycles >= epoch_length;
--- a/rtl/top/mlse_top.sv
+++ b/rtl/top/mlse_top.sv
@@ -85,7 +85,6 @@ module mlse_top (
   logic cfg_clk;
   logic core_rst_n_sync;
   logic cfg_rst_n_sync;
-  logic cfg_port_on;
 
   // LANE PORTS
   logic [7:0][63:0] lane_frm_data;
@@ -160,8 +159,7 @@ module mlse_top (
     .cfg_clk         (cfg_clk),
     .cfg_clk_out     (cfg_clk_out),
     .core_rst_n_sync (core_rst_n_sync),
-    .cfg_rst_n_sync  (cfg_rst_n_sync),
-    .cfg_port_on     (cfg_port_on)
+    .cfg_rst_n_sync  (cfg_rst_n_sync)
   );
 
   // SCAN
@@ -538,7 +536,6 @@ module mlse_top (
   axi_regs u_axi_regs (
     .clk           (cfg_clk),
     .rst_n         (cfg_rst_n_sync),
-    .port_on       (cfg_port_on),
     .axi_awaddr    (axi_awaddr),
     .axi_awvalid   (axi_awvalid),
     .axi_awready   (axi_awready),
--- a/rtl/top/top_clocking.sv
+++ b/rtl/top/top_clocking.sv
@@ -9,8 +9,7 @@ module top_clocking (
   output logic cfg_clk,
   output logic cfg_clk_out,
   output logic core_rst_n_sync,
-  output logic cfg_rst_n_sync,
-  output logic cfg_port_on
+  output logic cfg_rst_n_sync
 );
 
   logic core_rst_n_last;
@@ -64,13 +63,4 @@ module top_clocking (
     .rst_n_sync (cfg_rst_n_sync)
   );
 
-  // The synchronized cfg reset asserts a few cycles late. This flag drops with cfg_rst_n itself and
-  // masks the AXI handshakes in the meantime.
-  sync_bit u_cfg_port (
-    .clk   (cfg_clk),
-    .rst_n (cfg_rst_n),
-    .d     (1'b1),
-    .q     (cfg_port_on)
-  );
-
 endmodule
