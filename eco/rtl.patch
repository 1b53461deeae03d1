--- a/rtl/lane/lane_reassembly.sv
+++ b/rtl/lane/lane_reassembly.sv
@@ -5,6 +5,7 @@
   input  logic                         clk,
   input  logic                         rst_n,
   input  logic                         scan_en,
+  input  logic                         output_hold,
 
   input  logic [NUM_ENGINES-1:0]       hold_valid,
   input  logic [NUM_ENGINES-1:0][63:0] hold_data,
@@ -109,7 +110,7 @@
     if (!rst_n) begin
       frm_valid <= 1'b0;
     end else begin
-      frm_valid <= word_ready;
+      frm_valid <= word_ready & ~output_hold;
     end
   end
 
@@ -160,7 +161,7 @@
     if (!rst_n) begin
       tap_valid <= 1'b0;
     end else begin
-      tap_valid <= send;
+      tap_valid <= send & ~output_hold;
     end
   end
 
--- a/rtl/lane/mlse_lane.sv
+++ b/rtl/lane/mlse_lane.sv
@@ -208,6 +208,21 @@
     );
   end
 
+  // OUTPUT HOLD
+
+  // After an engine overrun the lane presents no word and no tap until its
+  // datapath reset. The overrun itself sets the flag, so a clear of sts_overrun
+  // does not end the hold.
+  logic output_hold;
+
+  always_ff @(posedge clk) begin
+    if (!datapath_rst_n) begin
+      output_hold <= 1'b0;
+    end else if (|engine_overrun) begin
+      output_hold <= 1'b1;
+    end
+  end
+
   // REASSEMBLY
 
   lane_reassembly #(
@@ -216,6 +231,7 @@
     .clk         (clk),
     .rst_n       (datapath_rst_n),
     .scan_en     (scan_en),
+    .output_hold (output_hold),
     .hold_valid  (hold_valid),
     .hold_data   (hold_data),
     .hold_take   (hold_take),
