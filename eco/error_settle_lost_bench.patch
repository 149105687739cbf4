--- a/tb/ssc_top_tb.sv
+++ b/tb/ssc_top_tb.sv
@@ -2132,17 +2132,20 @@
   endtask
 
   // elem_ready must rise within the reset bound, and the beat offered
-  // in that first cycle is taken.
+  // in that first cycle is taken. The bound includes the error sender's
+  // 16 settling cycles, before which no beat is taken.
+  localparam int unsigned CORE_RETURN_CYCLES = 36;
+
   task automatic check_core_return(string label);
     int unsigned waited = 0;
     while (rst_n !== 1'b1)
       @(tick);
-    while (!seen_elem_ready && waited < 20) begin
+    while (!seen_elem_ready && waited < CORE_RETURN_CYCLES) begin
       @(tick);
       waited++;
     end
     if (!seen_elem_ready)
-      fail($sformatf("%s: elem_ready not high 20 cycles after the core reset", label));
+      fail($sformatf("%s: elem_ready not high %0d cycles after the core reset", label, CORE_RETURN_CYCLES));
   endtask
 
   task automatic test_reset_core();
@@ -2601,6 +2604,149 @@
     finish_traffic();
   endtask
 
+  // ERRORS AFTER A CORE RESET
+  // The error sender settles for 16 cycles after a core reset. An ALIGN
+  // error on lane 3, alone or followed at the next edge by a second one, is
+  // offered at each delay from the first cycle in which elem_ready is high,
+  // with a core reset for each case. The first error must keep its details
+  // at every delay, and a second one adds status bits alone (and LOST from
+  // release 1.4), as it does long after a reset. The run reset_core makes
+  // these cases after its own, since the bench may list twelve runs only.
+  localparam int unsigned RESET_ERROR_DELAYS = 24;
+  localparam int unsigned RESET_ERROR_LATE = 300;
+
+  int unsigned ready_edge_min;
+  int unsigned ready_edge_max;
+
+  // ERR_STATUS, ERR_INFO, ERR_ADDR_LO and ERR_ADDR_HI, each bit against the
+  // model, in one line for each case that differs
+  task automatic check_error_registers(string label, output bit wrong);
+    bit [11:0] addr [4] = '{REG_ERR_STATUS, REG_ERR_INFO, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
+    bit [31:0] data [4];
+    bit [31:0] expected [4];
+    bit [31:0] known;
+    wrong = 1'b0;
+    for (int r = 0; r < 4; r++) begin
+      apb_read(addr[r], data[r]);
+      expected[r] = registers.read(addr[r], known);
+      if (known != 32'hFFFF_FFFF) begin
+        fail($sformatf("%s: the model holds no error details", label));
+        wrong = 1'b1;
+        return;
+      end
+      if (data[r] != expected[r])
+        wrong = 1'b1;
+    end
+    if (wrong)
+      fail($sformatf("%s: ERR_STATUS 0x%08h ERR_INFO 0x%08h ERR_ADDR_LO 0x%08h ERR_ADDR_HI 0x%08h, expected 0x%08h 0x%08h 0x%08h 0x%08h",
+                     label, data[0], data[1], data[2], data[3], expected[0], expected[1], expected[2], expected[3]));
+  endtask
+
+  task automatic reset_error_case(int unsigned beats, int unsigned delay, output bit wrong);
+    beat_t       beat;
+    bit [39:0]   addr;
+    bit [30:0]   tag;
+    int unsigned channel;
+    int unsigned word;
+    bit [31:0]   data;
+    int unsigned edges = 0;
+    int unsigned ready_cycle;
+    int unsigned taken_before;
+    int unsigned waited = 0;
+    int unsigned taken [$];
+    string       label = $sformatf("%0d error %s %0d cycles after elem_ready rose", beats,
+                                   beats == 1 ? "beat" : "beats", delay);
+    apb_write(REG_ERR_STATUS, 32'h7);
+    apb_read(REG_ERR_STATUS, data);
+    if (data != 32'h0)
+      fail($sformatf("%s: ERR_STATUS reads 0x%08h after a write of 0x7", label, data));
+    apb_read(REG_ERR_INFO, data);
+    if (data[31] != 1'b0)
+      fail($sformatf("%s: ERR_INFO reads 0x%08h after a write of 0x7", label, data));
+
+    // The edge after rst_n rises that raises elem_ready, seen a quarter
+    // cycle after it, before the driver offers the next beat.
+    pulse_core_reset(16);
+    do begin
+      @(posedge clk);
+      edges++;
+      #(period_ns / 4.0);
+    end while (elem_ready !== 1'b1 && edges < 100);
+    if (elem_ready !== 1'b1) begin
+      fail($sformatf("%s: elem_ready not high 100 edges after rst_n rose", label));
+      wrong = 1'b1;
+      return;
+    end
+    if (edges < 7)
+      fail($sformatf("%s: elem_ready rose at edge %0d after rst_n rose, before the seventh", label, edges));
+    if (ready_edge_min == 0 || edges < ready_edge_min)
+      ready_edge_min = edges;
+    if (edges > ready_edge_max)
+      ready_edge_max = edges;
+    ready_cycle = cycle;
+
+    taken_before = beats_accepted;
+    for (int b = 0; b < beats; b++) begin
+      beat = empty_beat();
+      tag = fresh_tag();
+      channel = random.below(8);
+      word = random.below(8);
+      addr = element_address(tag, channel, word);
+      addr[2:0] = 3'd5;
+      set_lane(beat, 3, addr, random.next(), 8'hFF);
+      beat.index[8*3 +: 8] = 8'd0;
+      beat.last = 1'b1;
+      beat.gap = b == 0 ? delay : 0;
+      beat_queue.push_back(beat);
+    end
+    while (taken.size() < beats && waited < delay + 40) begin
+      @(tick);
+      waited++;
+      if (beats_accepted - taken_before > taken.size())
+        taken.push_back(last_accept_cycle);
+    end
+    if (taken.size() != beats) begin
+      fail($sformatf("%s: %0d of the beats taken", label, taken.size()));
+      wait_beats_taken();
+    end
+    else if (taken[0] != ready_cycle + 1 + delay)
+      fail($sformatf("%s: the first beat was taken %0d edges after elem_ready rose, expected %0d",
+                     label, taken[0] - ready_cycle, delay + 1));
+    else if (beats == 2 && taken[1] != taken[0] + 1)
+      fail($sformatf("%s: the second beat was taken %0d edges after the first", label, taken[1] - taken[0]));
+
+    wait_transfer();
+    check_error_registers(label, wrong);
+    wait_empty(3000);
+  endtask
+
+  task automatic test_reset_error();
+    bit    wrong;
+    string delays;
+    reset_all();
+    all_ready();
+    set_timeout(16'd8);
+    ready_edge_min = 0;
+    ready_edge_max = 0;
+    for (int beats = 1; beats <= 2; beats++) begin
+      delays = "";
+      for (int delay = 0; delay <= RESET_ERROR_DELAYS; delay++) begin
+        reset_error_case(beats, delay, wrong);
+        if (wrong)
+          delays = {delays, $sformatf(" %0d", delay)};
+      end
+      reset_error_case(beats, RESET_ERROR_LATE, wrong);
+      if (wrong)
+        delays = {delays, $sformatf(" %0d", RESET_ERROR_LATE)};
+      $display("errors after a core reset, %0d %s: registers wrong at delays%s", beats,
+               beats == 1 ? "beat" : "beats", delays == "" ? " none" : delays);
+    end
+    $display("errors after a core reset: elem_ready rose at edge %0d to %0d after rst_n rose",
+             ready_edge_min, ready_edge_max);
+    apb_write(REG_ERR_STATUS, 32'h7);
+    finish_traffic();
+  endtask
+
   // Short run used by the four-state check
   task automatic test_xcheck();
     reset_all();
@@ -2733,9 +2879,13 @@
       "lines":      test_lines();
       "every_line": test_every_line();
       "registers":  test_registers();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        test_reset_error();
+      end
       "reset_apb":  test_reset_apb();
       "reset_both": test_reset_both();
+      "reset_error": test_reset_error();
       "timeout_off": test_timeout_off();
       "xcheck":     test_xcheck();
       default:      fail($sformatf("unknown test %s", test_name));
