--- a/rtl/ssc_sram_64x64.sv
+++ b/rtl/ssc_sram_64x64.sv
@@ -17,28 +17,35 @@
 
   logic read_clk;
   logic write_clk;
+  logic read_gated;
+  logic write_gated;
+
+  // The macro is idle while scan_en is high: its gates stay shut and its
+  // enables low, since no scan flip-flop sits behind them. The gates follow
+  // their port enables alone and are not forced open in reset, because the
+  // macro holds no state that a reset must reach.
+  assign read_gated = read_enable & ~scan_en;
+  assign write_gated = write_enable & ~scan_en;
 
-  // The macro holds no state that a reset must reach, so these gates follow
-  // their port enables alone and are not forced open in reset.
   ssc_cg u_read_cg (
     .clk       (clk),
-    .enable    (read_enable),
-    .scan_en   (scan_en),
+    .enable    (read_gated),
+    .scan_en   (1'b0),
     .gated_clk (read_clk)
   );
 
   ssc_cg u_write_cg (
     .clk       (clk),
-    .enable    (write_enable),
-    .scan_en   (scan_en),
+    .enable    (write_gated),
+    .scan_en   (1'b0),
     .gated_clk (write_clk)
   );
 
   fakeregfile_64x64 u_macro (
     .rclk      (read_clk),
     .wclk      (write_clk),
-    .ren_in    (read_enable),
-    .wen_in    (write_enable),
+    .ren_in    (read_gated),
+    .wen_in    (write_gated),
     .raddr_in  (read_address),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
