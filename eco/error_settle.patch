--- a/rtl/ssc_handshake_send.sv
+++ b/rtl/ssc_handshake_send.sv
@@ -8,13 +8,13 @@
   input  logic             send,
   input  logic [WIDTH-1:0] send_data,
   output logic             idle,
+  output logic             settled,
   output logic             request,
   output logic [WIDTH-1:0] request_data,
   input  logic             acknowledge
 );
 
   logic             acknowledge_sync;
-  logic             settled;
   logic             start;
   logic             request_q;
   logic [WIDTH-1:0] data_q;
--- a/rtl/ssc_top.sv
+++ b/rtl/ssc_top.sv
@@ -60,15 +60,21 @@
 
   // INPUT STAGE
   logic              accept_enable;
+  logic              input_enable;
   logic              retire;
   logic              head_valid;
   logic [7:0][105:0] head_payload;
   logic [7:0]        next_lane_valid;
   logic [7:0][2:0]   next_channel;
   logic              event_idle;
+  logic              event_settled;
   logic              event_valid;
   logic [55:0]       event_data;
 
+  // After a core reset no beat is taken until the error sender has
+  // settled, so the first error event finds it idle and keeps its details.
+  assign input_enable = accept_enable & event_settled;
+
   ssc_input u_input (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -81,7 +87,7 @@
     .elem_be         (elem_be),
     .elem_addr       (elem_addr),
     .elem_index      (elem_index),
-    .accept_enable   (accept_enable),
+    .accept_enable   (input_enable),
     .retire          (retire),
     .head_valid      (head_valid),
     .head_payload    (head_payload),
@@ -194,6 +200,7 @@
     .send         (timeout_idle),     // again as soon as the last one ends
     .send_data    (timeout),
     .idle         (timeout_idle),
+    .settled      (),
     .request      (timeout_request),
     .request_data (timeout_data),
     .acknowledge  (timeout_acknowledge)
@@ -219,6 +226,7 @@
     .send         (event_valid),
     .send_data    (event_data),
     .idle         (event_idle),
+    .settled      (event_settled),
     .request      (error_request),
     .request_data (error_data),
     .acknowledge  (error_acknowledge)
