--- a/rtl/ssc_age.sv
+++ b/rtl/ssc_age.sv
@@ -131,24 +131,28 @@
   // HEAD AGE
   // The age test is made one cycle ahead for the two lines that can be the
   // head next, so the take starts from a register. An appended line has age
-  // zero in the next cycle. The timeout is one cycle old when it is used.
+  // zero in the next cycle and is never aged there. The timeout is one cycle
+  // old when it is used.
+  // A timeout of 0 turns aging off. Only the compares are gated, because the
+  // select into head_aged carries the slice's longest paths. Lines left open
+  // at 0 reach the age wrap at 65,536 cycles as a normal case.
   logic head_removed;
   logic first_aged;
   logic second_aged;
-  logic new_aged;
+  logic new_aged;                       // timeout of 0, aging off
 
   assign head_removed = remove & (remove_oldest | candidate_above[0]);
-  assign first_aged = (16'(cycle_next - slot_stamp[0]) >= timeout);
-  assign second_aged = (16'(cycle_next - slot_stamp[1]) >= timeout);
+  assign first_aged = (16'(cycle_next - slot_stamp[0]) >= timeout) & ~new_aged;
+  assign second_aged = (16'(cycle_next - slot_stamp[1]) >= timeout) & ~new_aged;
   assign new_aged = (timeout == '0);
 
   always_ff @(posedge clk) begin
     if (reset) begin
       head_aged <= 1'b0;
     end else if (head_removed) begin
-      head_aged <= slot_valid[1] ? second_aged : new_aged;
+      head_aged <= slot_valid[1] ? second_aged : 1'b0;
     end else begin
-      head_aged <= slot_valid[0] ? first_aged : new_aged;
+      head_aged <= slot_valid[0] ? first_aged : 1'b0;
     end
   end
 
@@ -166,5 +170,6 @@
   assert property (@(posedge clk) disable iff (!checking || reset) remove && !remove_oldest |-> (candidate_above & slot_valid) != '0);
   assert property (@(posedge clk) disable iff (!checking || reset) append |-> remove || !slot_valid[LINES-1]);
   assert property (@(posedge clk) disable iff (!checking || reset) (slot_valid & (slot_valid + LINES'(1))) == '0);
+  assert property (@(posedge clk) disable iff (!checking || reset) timeout == '0 |=> !head_aged);
 
 endmodule
--- a/rtl/ssc_apb.sv
+++ b/rtl/ssc_apb.sv
@@ -49,6 +49,7 @@
   logic [2:0]  status_q;
   logic        err_order_q;
   logic        err_align_q;
+  logic        err_lost_q;
   logic        info_valid_q;
   logic [7:0]  info_index_q;
   logic [2:0]  info_lane_q;
@@ -83,7 +84,7 @@
   logic        error_order;
   logic        error_align;
   logic        error_detail;
-  logic [1:0]  status_cleared;
+  logic [2:0]  status_cleared;
   logic        clear_info;
   logic        record;
 
@@ -91,15 +92,16 @@
   assign error_align  = error_take & error_data[54];
   assign error_detail = error_take & error_data[53];
 
-  assign status_cleared = {err_align_q, err_order_q}
-                        & ~({2{write && word == ERR_STATUS}} & apb_pwdata[1:0]);
-  assign clear_info     = write && word == ERR_STATUS && status_cleared == 2'b00;
+  assign status_cleared = {err_lost_q, err_align_q, err_order_q}
+                        & ~({3{write && word == ERR_STATUS}} & apb_pwdata[2:0]);
+  assign clear_info     = write && word == ERR_STATUS && status_cleared == 3'b000;
   assign record         = error_detail & (~info_valid_q | clear_info);
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       err_order_q   <= 1'b0;
       err_align_q   <= 1'b0;
+      err_lost_q    <= 1'b0;
       info_valid_q  <= 1'b0;
       info_index_q  <= '0;
       info_lane_q   <= '0;
@@ -109,6 +111,7 @@
     end else begin
       err_order_q <= status_cleared[0] | error_order;
       err_align_q <= status_cleared[1] | error_align;
+      err_lost_q  <= status_cleared[2] | (error_take & ~record);
       if (record) begin
         info_valid_q  <= 1'b1;
         info_order_q  <= error_data[52];
@@ -130,7 +133,7 @@
       CTRL:        read_value = {31'd0, irq_en_q};
       TIMEOUT:     read_value = {16'd0, timeout_q};
       STATUS:      read_value = {29'd0, status_q};
-      ERR_STATUS:  read_value = {30'd0, err_align_q, err_order_q};
+      ERR_STATUS:  read_value = {29'd0, err_lost_q, err_align_q, err_order_q};
       ERR_INFO:    read_value = {info_valid_q, 13'd0, info_align_q, info_order_q,
                                  5'd0, info_lane_q, info_index_q};
       ERR_ADDR_LO: read_value = err_address_q[31:0];
@@ -153,7 +156,7 @@
     end else begin
       pready_q  <= setup;
       pslverr_q <= setup & ~in_map;
-      irq_q     <= irq_en_q & (err_order_q | err_align_q);
+      irq_q     <= irq_en_q & (err_order_q | err_align_q | err_lost_q);
     end
   end
 
@@ -181,4 +184,9 @@
     rst_n && apb_psel && !apb_penable |=> apb_pready
   );
 
+  lost_on_unrecorded_error : assert property (
+    @(posedge pclk) disable iff (!checking || !rst_n)
+    error_take && !record |=> err_lost_q
+  );
+
 endmodule
