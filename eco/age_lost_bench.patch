--- a/tb/ssc_slice_tb.sv
+++ b/tb/ssc_slice_tb.sv
@@ -931,7 +931,7 @@
     // Reset in each cycle of a two-beat write held by the bank
     l2_ready_percent = 100;
     for (int offset = 0; offset < 4; offset++) begin
-      timeout = 16'd0;
+      timeout = 16'd1;
       l2_hold = 1'b1;
       tag = fresh_tag();
       push(tag, 1, random.next(), 8'hFF);
@@ -958,7 +958,7 @@
 
     // DRAIN_TIMEOUT after a reset, and a flush cut by one
     for (int value = 0; value < 3; value++) begin
-      timeout = 16'(value * 37);
+      timeout = value == 0 ? 16'd1 : 16'(value * 37);
       tag = fresh_tag();
       push(tag, 3, random.next(), 8'h0F);
       wait_sent();
@@ -1506,6 +1506,212 @@
     finish_traffic();
   endtask
 
+  // TIMEOUT OFF
+  // DRAIN_TIMEOUT 0 ages no line, so a partial line leaves only when it is
+  // full, under pressure or flushed. Any other value N ages the oldest open
+  // line once its age modulo 2^16 reaches N.
+  localparam int unsigned HELD_LINES = 48;      // 16 of 64 lines free, no pressure
+  localparam int unsigned WRAP_IDLE = 70000;
+  localparam bit [15:0]   WRAP_TIMEOUT = 16'd8000;
+
+  task automatic check_staged(bit [30:0] tags [$], int unsigned first, string label);
+    for (int k = first; k < tags.size(); k++)
+      if (line_drain_cycle.exists(tags[k]))
+        fail($sformatf("%s: line %0d reached L2 at DRAIN_TIMEOUT %0d", label, k, timeout));
+  endtask
+
+  // DRAIN_TIMEOUT 1 takes a line one edge later than 0 did before release
+  // 1.4. Beat 0 of a one-element line shows no difference, since its read
+  // waits for the element's write either way, so it must come exactly
+  // AGE_TO_BEAT + 1 edges after the element, whether the line enters an
+  // empty age order or waits behind another line. The take edge shows in
+  // a run of elements of one line in consecutive cycles: 0 cut such a run
+  // after its first two elements, so 1 must cut it after three.
+  task automatic timeout_one();
+    bit [30:0]   tags [$];
+    int unsigned sent [$];
+    int unsigned delay;
+    bit [30:0]   tag;
+    bit [63:0]   mask;
+    timeout = 16'd1;
+    wait_cycles(4);
+    for (int k = 0; k < 24; k++) begin
+      tags.push_back(fresh_tag());
+      push(tags[k], k % 8, random.next(), 8'(random.range(1, 255)), k == 0 ? 0 : 1 + k % 8);
+      wait_sent();
+      sent.push_back(last_send_cycle);
+    end
+    wait_cycles(AGE_TO_BEAT + 20);
+    foreach (tags[k]) begin
+      if (!line_drain_cycle.exists(tags[k])) begin
+        fail($sformatf("DRAIN_TIMEOUT 1: line %0d not at L2 %0d cycles after its element", k, cycle - sent[k]));
+        continue;
+      end
+      delay = line_drain_cycle[tags[k]] - sent[k];
+      if (delay != 1 + AGE_TO_BEAT)
+        fail($sformatf("DRAIN_TIMEOUT 1: line %0d reached L2 %0d cycles after its element, expected %0d",
+                       k, delay, 1 + AGE_TO_BEAT));
+    end
+
+    order_check = 1'b1;
+    for (int run = 0; run < 8; run++) begin
+      tag = fresh_tag();
+      for (int part = 0; part < 2; part++) begin
+        mask = '0;
+        for (int w = 3 * part; w < 3 * part + 3; w++)
+          mask |= 64'hFF << (8 * ((run + w) % 8));
+        expected_tag.push_back(tag);
+        expected_mask.push_back(mask);
+      end
+      for (int w = 0; w < 6; w++)
+        push(tag, (run + w) % 8, random.next(), 8'hFF);
+      wait_sent();
+      wait_cycles(30);
+      if (expected_tag.size() != 0)
+        fail($sformatf("DRAIN_TIMEOUT 1: six elements of one line in consecutive cycles left %0d of the two expected lines missing",
+                       expected_tag.size()));
+      expected_tag.delete();
+      expected_mask.delete();
+    end
+    order_check = 1'b0;
+  endtask
+
+  // Lines seven words long or a byte short stay until their last write.
+  task automatic timeout_off_full();
+    bit [30:0] tags [$];
+    for (int i = 0; i < 5; i++) begin
+      tags.push_back(fresh_tag());
+      for (int w = 0; w < 8; w++)
+        if (w != i || i == 4)
+          push(tags[i], w, random.next(), i == 4 && w == 5 ? 8'hEF : 8'hFF);
+    end
+    wait_sent();
+    wait_cycles(2000);
+    check_staged(tags, 0, "partial line");
+    for (int i = 0; i < 5; i++) begin
+      push(tags[i], i == 4 ? 5 : i, random.next(), i == 4 ? 8'h10 : 8'hFF);
+      wait_sent();
+      check_full_line(tags[i], 24, $sformatf("line %0d completed at DRAIN_TIMEOUT 0", i));
+      check_staged(tags, i + 1, "partial line behind a full one");
+    end
+  endtask
+
+  // Lines that reached L2 must be the oldest, in allocation order.
+  function automatic int drained_prefix(bit [30:0] tags [$], string label);
+    int count = 0;
+    while (count < tags.size() && line_drain_cycle.exists(tags[count]))
+      count++;
+    for (int k = count; k < tags.size(); k++)
+      if (line_drain_cycle.exists(tags[k]))
+        fail($sformatf("%s: line %0d reached L2 before line %0d", label, k, count));
+    return count;
+  endfunction
+
+  // 48 one-element lines stay. A line that leaves fewer than 16 lines free
+  // sends the oldest open lines until 16 are free again. A taken line is
+  // freed only after its read, so the drain may take one more meanwhile.
+  task automatic timeout_off_pressure();
+    bit [30:0]   tags [$];
+    int unsigned flush_start;
+    int          previous;
+    int          total;
+    for (int i = 0; i < HELD_LINES; i++) begin
+      tags.push_back(fresh_tag());
+      push(tags[i], i % 8, random.next(), 8'(random.range(1, 254)), 2);
+    end
+    wait_sent();
+    wait_cycles(1000);
+    check_staged(tags, 0, "48 lines held");
+    total = 0;
+    for (int i = HELD_LINES; i < HELD_LINES + 12; i++) begin
+      previous = total;
+      tags.push_back(fresh_tag());
+      push(tags[i], i % 8, random.next(), 8'(random.range(1, 254)));
+      wait_sent();
+      wait_cycles(30);
+      total = drained_prefix(tags, "pressure");
+      if (i + 1 - previous > HELD_LINES) begin
+        if (total == previous || i + 1 - total > HELD_LINES || i + 1 - total < HELD_LINES - 1)
+          fail($sformatf("pressure: line %0d left %0d lines held, and %0d lines reached L2, leaving %0d held",
+                         i, i + 1 - previous, total - previous, i + 1 - total));
+      end
+      else if (total != previous)
+        fail($sformatf("pressure: line %0d left %0d lines held, but %0d lines reached L2", i, i + 1 - previous, total - previous));
+    end
+    flush_start = cycle;
+    run_flush();
+    for (int k = total; k < tags.size(); k++)
+      if (!line_drain_cycle.exists(tags[k]) || line_drain_cycle[tags[k]] <= flush_start)
+        fail($sformatf("flush: held line %0d did not leave with the flush", k));
+  endtask
+
+  // Lines A, B and C are written at cycles 0, 20,000 and 69,000 with
+  // DRAIN_TIMEOUT at 0, which becomes 8,000 at cycle 70,000. A's age is then
+  // 4,464, so A leaves once its age reaches 8,000 again, and B, older than
+  // 8,000 but behind A, straight after it. C, and D written after the change,
+  // are younger than 8,000 when they become the head and leave when they
+  // reach it.
+  task automatic timeout_off_wrap();
+    bit [30:0]   tags [$];
+    int unsigned sent [4];
+    int unsigned written [3] = '{0, 20000, WRAP_IDLE - 1000};
+    int unsigned change;
+    int unsigned aged;
+    int unsigned drained [4];
+    timeout = 16'd0;
+    for (int i = 0; i < 3; i++) begin
+      tags.push_back(fresh_tag());
+      if (i == 0)
+        push(tags[i], 1, random.next(), 8'h0F);
+      else
+        push_at(sent[0] + written[i], tags[i], 1 + i, random.next(), 8'h0F);
+      wait_sent();
+      sent[i] = last_send_cycle;
+    end
+    while (cycle < sent[0] + WRAP_IDLE)
+      @(tick);
+    check_staged(tags, 0, $sformatf("%0d idle cycles", WRAP_IDLE));
+    timeout = WRAP_TIMEOUT;
+    change = cycle;
+    wait_cycles(100);
+    tags.push_back(fresh_tag());
+    push(tags[3], 6, random.next(), 8'hF0);
+    wait_sent();
+    sent[3] = last_send_cycle;
+    $display("wrap: age %0d at the change to DRAIN_TIMEOUT %0d", line_age(sent[0], change), WRAP_TIMEOUT);
+
+    void'(aged_from(sent[0], change, WRAP_TIMEOUT, aged));
+    while (cycle < aged + AGE_TO_BEAT + 20)
+      @(tick);
+    for (int i = 0; i < 4; i++)
+      drained[i] = line_drain_cycle.exists(tags[i]) ? line_drain_cycle[tags[i]] : 0;
+    if (drained[0] != aged + AGE_TO_BEAT)
+      fail($sformatf("wrap: line A reached L2 %0d cycles after the change, expected %0d",
+                     int'(drained[0]) - int'(change), aged + AGE_TO_BEAT - change));
+    if (drained[1] < drained[0] + 2 || drained[1] > drained[0] + AGE_TO_BEAT)
+      fail($sformatf("wrap: line B, aged when it became the head, reached L2 %0d cycles after line A",
+                     int'(drained[1]) - int'(drained[0])));
+    for (int i = 2; i < 4; i++) begin
+      void'(aged_from(sent[i], drained[i - 1], WRAP_TIMEOUT, aged));
+      while (cycle < aged + AGE_TO_BEAT + 20)
+        @(tick);
+      drained[i] = line_drain_cycle.exists(tags[i]) ? line_drain_cycle[tags[i]] : 0;
+      if (drained[i] != aged + AGE_TO_BEAT)
+        fail($sformatf("wrap: line %s reached L2 %0d cycles after its element, expected %0d",
+                       i == 2 ? "C" : "D", int'(drained[i]) - int'(sent[i]), aged + AGE_TO_BEAT - sent[i]));
+    end
+  endtask
+
+  task automatic test_timeout_off();
+    l2_ready_percent = 100;
+    timeout_one();
+    timeout = 16'd0;
+    timeout_off_full();
+    timeout_off_pressure();
+    timeout_off_wrap();
+    finish_traffic();
+  endtask
+
   // RUN
 
   function automatic void finish_run();
@@ -1583,7 +1789,7 @@
     scoreboard = new(CHANNEL);
     expected_image = new();
     l2_image = new();
-    cycle_limit = 60000;
+    cycle_limit = test_name == "timeout_off" ? 100000 : 60000;
 
     fork
       forever #(period_ns / 2.0) clk = ~clk;
@@ -1609,6 +1815,7 @@
       "reset":      test_reset();
       "lines":      test_lines();
       "age":        test_age();
+      "timeout_off": test_timeout_off();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/ssc_top_tb.sv
+++ b/tb/ssc_top_tb.sv
@@ -1394,8 +1394,8 @@
     end
 
     // DRAIN_TIMEOUT values, each measured on a fresh line of every channel
-    set_timeout(16'd0);
-    check_drain_time(8'hFF, drain_low(0), drain_high(0), "DRAIN_TIMEOUT 0");
+    set_timeout(16'd1);
+    check_drain_time(8'hFF, drain_low(1), drain_high(1), "DRAIN_TIMEOUT 1");
     set_timeout(16'd30);
     check_drain_time(8'hFF, drain_low(30), drain_high(30), "DRAIN_TIMEOUT 30");
     set_timeout(16'd300);
@@ -1664,7 +1664,7 @@
       wait_cycles(4);
     end
     for (int c = 0; c < 8; c++)
-      foreach (holder[c][i])
+      for (int i = 0; i < holder[c].size(); i++)
         if (line_drain_cycle.exists({holder[c][i], 3'(c)}))
           fail($sformatf("channel %0d: holder line %0d reached L2 before the flush", c, i));
     run_flush();
@@ -1732,7 +1732,7 @@
       run_flush();
       for (int c = 0; c < 8; c++) begin
         seen.delete();
-        foreach (line_order[c][i])
+        for (int i = 0; i < line_order[c].size(); i++)
           if (line_order[c][i] != target[c])
             seen.push_back(line_order[c][i]);
         if (seen != holder[c])
@@ -1764,7 +1764,7 @@
       wait_beats_taken();
       wait_cycles(timeout_value + 60);
       for (int c = 0; c < 8; c++)
-        foreach (aged[c][i]) begin
+        for (int i = 0; i < aged[c].size(); i++) begin
           key = {aged[c][i], 3'(c)};
           if (!line_drain_cycle.exists(key) || !line_first_cycle.exists(key)) begin
             fail($sformatf("DRAIN_TIMEOUT %0d: channel %0d line %0d not at L2", timeout_value, c, i));
@@ -1856,13 +1856,16 @@
     wait_transfer();
     apb_check_all();
 
-    // Clearing one bit keeps the details, clearing both frees them.
+    // Clearing one bit keeps the details, clearing the last, LOST, frees them.
     apb_write(REG_ERR_STATUS, 32'h1);
     apb_check_all();
     check_irq();
     apb_write(REG_ERR_STATUS, 32'h2);
     apb_check_all();
     check_irq();
+    apb_write(REG_ERR_STATUS, 32'h4);
+    apb_check_all();
+    check_irq();
 
     // Store boundaries: a store that spans beats, and a beat with no lanes that ends it
     send_error_beat(8'hFF, {8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0}, 8'h00, 1'b0);
@@ -1874,13 +1877,13 @@
     wait_transfer();
     apb_check_all();
     check_irq();
-    apb_write(REG_ERR_STATUS, 32'h3);
+    apb_write(REG_ERR_STATUS, 32'h7);
 
     // Both errors on the lowest faulty lane
     send_error_beat(8'b0000_0110, {40'h0, 8'd1, 8'd1, 8'd0}, 8'b0000_0100, 1'b1);
     wait_transfer();
     apb_check_all();
-    apb_write(REG_ERR_STATUS, 32'h3);
+    apb_write(REG_ERR_STATUS, 32'h7);
     check_irq();
 
     // The lowest faulty lane in each position, with clean lanes below it and faults above
@@ -1897,7 +1900,7 @@
       send_error_beat(8'hFF, index, align_lanes, 1'b1);
       wait_transfer();
       apb_check_all();
-      apb_write(REG_ERR_STATUS, 32'h3);
+      apb_write(REG_ERR_STATUS, 32'h7);
     end
     check_irq();
 
@@ -1908,7 +1911,7 @@
       fork
         begin
           wait_cycles(36);
-          apb_write(REG_ERR_STATUS, 32'h3);
+          apb_write(REG_ERR_STATUS, 32'h7);
         end
         begin
           wait_cycles(offset);
@@ -1924,7 +1927,7 @@
         kept++;
       else
         fail($sformatf("error %0d cycles into a clear leaves ERR_STATUS 0x%08h ERR_INFO 0x%08h", offset, status, info));
-      apb_write(REG_ERR_STATUS, 32'h3);
+      apb_write(REG_ERR_STATUS, 32'h7);
     end
     $display("error against a clearing write: kept %0d times, cleared %0d times", kept, cleared);
     if (kept == 0 || cleared == 0)
@@ -1948,7 +1951,7 @@
       fail($sformatf("unaligned element: byte 7 of its word holds 0x%02h, expected 0x88", value));
     wait_transfer();
     apb_check_all();
-    apb_write(REG_ERR_STATUS, 32'h3);
+    apb_write(REG_ERR_STATUS, 32'h7);
 
     // IDLE and FLUSH
     set_timeout(16'hFFFF);
@@ -1963,6 +1966,130 @@
     check_status(1'b0, 1'b1, 1'b0);
     apb_check_all();
     check_irq();
+    registers_lost();
+  endtask
+
+  task automatic expect_error_status(bit [31:0] expected, string label);
+    bit [31:0] data;
+    apb_read(REG_ERR_STATUS, data);
+    if (data != expected)
+      fail($sformatf("%s: ERR_STATUS reads 0x%08h, expected 0x%08h", label, data, expected));
+  endtask
+
+  // LOST
+  // Two ORDER errors 2,000 cycles apart leave ERR_STATUS at 0x5. A write of
+  // 0x3 keeps LOST, apb_irq and the first error's details, and only a write
+  // that leaves LOST clear as well frees ERR_INFO for the next error.
+  task automatic registers_lost();
+    apb_write(REG_CTRL, 32'h1);
+    apb_write(REG_ERR_STATUS, 32'h7);
+    send_error_beat(8'h00, 64'h0, 8'h00, 1'b1);
+    send_error_beat(8'b0000_0011, {48'h0, 8'd3, 8'd5}, 8'h00, 1'b1);
+    wait_transfer();
+    expect_error_status(32'h1, "one ORDER error");
+    apb_check_all();
+    wait_cycles(2000);
+    send_error_beat(8'b0000_0011, {48'h0, 8'd1, 8'd2}, 8'h00, 1'b1);
+    wait_transfer();
+    expect_error_status(32'h5, "two ORDER errors 2,000 cycles apart");
+    apb_check_all();
+    check_irq();
+
+    apb_write(REG_ERR_STATUS, 32'h3);
+    expect_error_status(32'h4, "a write of 0x3 after two errors");
+    apb_check_all();
+    check_irq();
+    apb_write(REG_ERR_STATUS, 32'h7);
+    expect_error_status(32'h0, "a write of 0x7");
+    apb_check_all();
+    check_irq();
+    send_error_beat(8'b0100_0000, 64'h0, 8'b0100_0000, 1'b1);
+    wait_transfer();
+    expect_error_status(32'h2, "the first error after a write of 0x7");
+    apb_check_all();
+
+    // LOST on its own
+    send_error_beat(8'b0000_0011, {48'h0, 8'd4, 8'd4}, 8'h00, 1'b1);
+    wait_transfer();
+    expect_error_status(32'h7, "a second error");
+    apb_write(REG_ERR_STATUS, 32'h4);
+    expect_error_status(32'h3, "a write of 0x4");
+    apb_check_all();
+    check_irq();
+    apb_write(REG_ERR_STATUS, 32'h3);
+    apb_check_all();
+    check_irq();
+    lost_against_clear();
+  endtask
+
+  // STATUS-ONLY EVENT AGAINST A CLEARING WRITE
+  // The ALIGN error of lane 2 crosses first, and the ORDER error of the next
+  // beat follows it as status bits alone. A write of 0x7 is swept across both
+  // arrivals. apb_irq registers a nonzero ERR_STATUS, so it shows a gap
+  // whenever the write leaves ERR_STATUS at zero. Only an event in the
+  // write's own pclk cycle leaves 0x5 without a gap.
+  localparam int unsigned SWEEP_WRITE = 120;   // cycles from the start to the clearing write
+  localparam int unsigned SWEEP_LAST = 81;
+  localparam int unsigned SWEEP_STEP = 3;
+
+  int unsigned irq_rises;
+  bit          irq_watch;
+  bit          irq_previous;
+
+  always @(posedge pclk) begin
+    if (irq_watch && apb_irq === 1'b1 && !irq_previous)
+      irq_rises++;
+    irq_previous = apb_irq === 1'b1;
+  end
+
+  task automatic lost_against_clear();
+    bit [31:0] status;
+    bit [31:0] info;
+    bit [31:0] first_info = {1'b1, 13'b0, 1'b1, 1'b0, 5'b0, 3'd2, 8'd0};
+    int        early = 0;
+    int        between = 0;
+    int        same = 0;
+    int        cleared = 0;
+    apb_write(REG_CTRL, 32'h1);
+    for (int offset = 0; offset <= SWEEP_LAST; offset += SWEEP_STEP) begin
+      apb_write(REG_ERR_STATUS, 32'h7);
+      wait_pclk(4);
+      irq_rises = 0;
+      irq_watch = 1'b1;
+      fork
+        begin
+          wait_cycles(SWEEP_WRITE);
+          apb_write(REG_ERR_STATUS, 32'h7);
+        end
+        begin
+          wait_cycles(offset);
+          send_error_beat(8'b0000_0100, 64'h0, 8'b0000_0100, 1'b1);
+          send_error_beat(8'b0000_0011, {48'h0, 8'd3, 8'd5}, 8'h00, 1'b1);
+        end
+      join
+      wait_transfer();
+      irq_watch = 1'b0;
+      apb_read(REG_ERR_STATUS, status);
+      apb_read(REG_ERR_INFO, info);
+      if (status == 32'h0 && info[31] == 1'b0 && irq_rises == 1 && apb_irq === 1'b0)
+        cleared++;
+      else if (status == 32'h5 && info[31] == 1'b0 && irq_rises == 2)
+        between++;
+      else if (status == 32'h5 && info[31] == 1'b0 && irq_rises == 1)
+        same++;
+      else if (status == 32'h7 && info == first_info)
+        early++;
+      else
+        fail($sformatf("errors %0d cycles into a clear leave ERR_STATUS 0x%08h ERR_INFO 0x%08h, apb_irq rose %0d times",
+                       offset, status, info, irq_rises));
+    end
+    $display("status-only event against a clearing write: cleared %0d, in its cycle %0d, between the transfers %0d, before both %0d",
+             cleared, same, between, early);
+    if (cleared == 0 || same == 0 || between == 0)
+      fail("the offsets do not put the status-only event before, in and after the cycle of the clearing write");
+    apb_write(REG_ERR_STATUS, 32'h7);
+    apb_check_all();
+    check_irq();
   endtask
 
   // RESET TESTS
@@ -2064,7 +2191,7 @@
 
     // Reset in each cycle of a two-beat write held back by the bank
     for (int offset = 0; offset < 4; offset++) begin
-      set_timeout(16'd0);
+      set_timeout(16'd1);
       l2_hold[2] = 1'b1;
       beat = empty_beat();
       tag = fresh_tag();
@@ -2182,7 +2309,7 @@
     join
     wait_transfer();
     apb_check_all();
-    apb_write(REG_ERR_STATUS, 32'h3);
+    apb_write(REG_ERR_STATUS, 32'h7);
 
     // The core follows the reset value of DRAIN_TIMEOUT.
     set_timeout(16'd20);
@@ -2254,6 +2381,226 @@
     finish_traffic();
   endtask
 
+  // TIMEOUT OFF
+  // DRAIN_TIMEOUT 0 ages no line, so a partial line leaves only when it is
+  // full, under pressure or flushed. Any other value N ages the oldest open
+  // line once its age modulo 2^16 reaches N.
+  localparam int unsigned HELD_LINES = 48;      // 16 of 64 lines free, no pressure
+  localparam int unsigned WRAP_IDLE = 70000;
+  localparam bit [15:0]   WRAP_TIMEOUT = 16'd8000;
+
+  function automatic bit drained(bit [30:0] tag, int channel);
+    return line_drain_cycle.exists({tag, 3'(channel)});
+  endfunction
+
+  function automatic int unsigned drain_edge(bit [30:0] tag, int channel);
+    return drained(tag, channel) ? line_drain_cycle[{tag, 3'(channel)}] : 0;
+  endfunction
+
+  // Cycles from acceptance to beat 0 of a one-element line on each channel
+  task automatic drain_latency(int unsigned limit, output int latency [8]);
+    beat_t       beat = empty_beat();
+    bit [30:0]   tag [8];
+    int unsigned accepted;
+    for (int c = 0; c < 8; c++) begin
+      tag[c] = fresh_tag();
+      set_lane(beat, c, element_address(tag[c], c, random.below(8)), random.next(), 8'(random.range(1, 255)));
+    end
+    number_lanes(beat);
+    beat_queue.push_back(beat);
+    wait_beats_taken();
+    accepted = last_accept_cycle;
+    wait_cycles(limit);
+    for (int c = 0; c < 8; c++)
+      latency[c] = drained(tag[c], c) ? int'(drain_edge(tag[c], c) - accepted) : -1;
+  endtask
+
+  // One element to a fresh line of one channel
+  task automatic send_line(int channel, output bit [30:0] tag, output int unsigned accepted);
+    beat_t beat = empty_beat();
+    tag = fresh_tag();
+    set_lane(beat, random.below(8), element_address(tag, channel, random.below(8)), random.next(),
+             8'(random.range(1, 254)));
+    number_lanes(beat);
+    beat_queue.push_back(beat);
+    wait_beats_taken();
+    accepted = last_accept_cycle;
+  endtask
+
+  task automatic test_timeout_off();
+    beat_t       beat;
+    bit [30:0]   tag [8];
+    bit [30:0]   held [$];
+    bit [30:0]   wrap_tag [4];
+    int unsigned wrap_sent [4];
+    int unsigned wrap_written [4] = '{0, 10000, 20000, WRAP_IDLE - 1000};
+    int          wrap_channel [4] = '{3, 5, 3, 3};
+    int          latency [8];
+    int          reference [8];
+    int unsigned accepted;
+    int          previous;
+    int          total;
+    int unsigned flush_start;
+    int unsigned change;
+    int unsigned arrival;
+    int unsigned aged;
+    int unsigned drain_a;
+    int unsigned drain_b;
+    int unsigned drain_c;
+    int unsigned drain_e;
+    reset_all();
+    all_ready();
+    record_lines = 1'b1;
+
+    // DRAIN_TIMEOUT 1
+    // A one-element line leaves exactly 29 cycles ahead of one at 30. The
+    // take itself is one edge later than 0 gave before release 1.4, which
+    // cut six elements of one line in consecutive cycles into lines of two,
+    // three and one. At 1 they must leave as two lines.
+    set_timeout(16'd30);
+    drain_latency(100, reference);
+    set_timeout(16'd1);
+    drain_latency(60, latency);
+    for (int c = 0; c < 8; c++)
+      if (reference[c] < 0 || latency[c] != reference[c] - 29)
+        fail($sformatf("DRAIN_TIMEOUT 1: channel %0d line reached L2 %0d cycles after its element, %0d at DRAIN_TIMEOUT 30",
+                       c, latency[c], reference[c]));
+    for (int c = 0; c < 8; c++)
+      tag[c] = fresh_tag();
+    for (int w = 0; w < 6; w++) begin
+      beat = empty_beat();
+      for (int c = 0; c < 8; c++)
+        set_lane(beat, (c + w) % 8, element_address(tag[c], c, (c + w) % 8), random.next(), 8'hFF);
+      number_lanes(beat);
+      beat_queue.push_back(beat);
+    end
+    wait_beats_taken();
+    wait_cycles(60);
+    for (int c = 0; c < 8; c++) begin
+      total = 0;
+      for (int k = 0; k < line_order[c].size(); k++)
+        if (line_order[c][k] == tag[c])
+          total++;
+      if (total != 2)
+        fail($sformatf("DRAIN_TIMEOUT 1: six elements of one line in consecutive beats left channel %0d as %0d lines, expected 2",
+                       c, total));
+    end
+
+    // PARTIAL LINES
+    // Seven words on every channel, odd channels a byte short in word 3
+    set_timeout(16'd0);
+    for (int c = 0; c < 8; c++)
+      tag[c] = fresh_tag();
+    for (int w = 0; w < 7; w++) begin
+      beat = empty_beat();
+      for (int c = 0; c < 8; c++)
+        set_lane(beat, (c + w) % 8, element_address(tag[c], c, w), random.next(), c % 2 == 1 && w == 3 ? 8'hBF : 8'hFF);
+      number_lanes(beat);
+      beat_queue.push_back(beat);
+    end
+    wait_beats_taken();
+    wait_cycles(2000);
+    for (int c = 0; c < 8; c++)
+      if (drained(tag[c], c))
+        fail($sformatf("channel %0d: partial line reached L2 at DRAIN_TIMEOUT 0", c));
+    beat = empty_beat();
+    for (int c = 0; c < 8; c++)
+      set_lane(beat, c, element_address(tag[c], c, 7), random.next(), 8'hFF);
+    number_lanes(beat);
+    beat_queue.push_back(beat);
+    wait_beats_taken();
+    check_full_drained(tag, 8'h55, "line completed by its eighth word at DRAIN_TIMEOUT 0");
+    for (int c = 1; c < 8; c += 2)
+      if (drained(tag[c], c))
+        fail($sformatf("channel %0d: line a byte short reached L2 at DRAIN_TIMEOUT 0", c));
+    beat = empty_beat();
+    for (int c = 1; c < 8; c += 2)
+      set_lane(beat, c, element_address(tag[c], c, 3), random.next(), 8'h40);
+    number_lanes(beat);
+    beat_queue.push_back(beat);
+    wait_beats_taken();
+    check_full_drained(tag, 8'hAA, "line completed by its last byte at DRAIN_TIMEOUT 0");
+
+    // PRESSURE
+    // 48 one-element lines on channel 2 stay. A line that leaves fewer than
+    // 16 lines free sends the oldest open lines until 16 are free again. A
+    // taken line is freed only after its read, so the drain may take one
+    // more meanwhile.
+    line_order[2].delete();
+    for (int i = 0; i < HELD_LINES + 12; i++) begin
+      previous = line_order[2].size();
+      send_line(2, tag[0], accepted);
+      held.push_back(tag[0]);
+      wait_cycles(i < HELD_LINES - 1 ? 2 : i == HELD_LINES - 1 ? 1000 : 40);
+      total = line_order[2].size();
+      if (i + 1 - previous > HELD_LINES) begin
+        if (total == previous || i + 1 - total > HELD_LINES || i + 1 - total < HELD_LINES - 1)
+          fail($sformatf("pressure: line %0d left %0d lines held on channel 2, and %0d lines reached L2, leaving %0d held",
+                         i, i + 1 - previous, total - previous, i + 1 - total));
+      end
+      else if (total != previous)
+        fail($sformatf("pressure: line %0d left %0d lines held on channel 2, but %0d lines reached L2",
+                       i, i + 1 - previous, total - previous));
+    end
+    for (int k = 0; k < line_order[2].size(); k++)
+      if (line_order[2][k] != held[k])
+        fail($sformatf("pressure: line %0d to leave channel 2 is not the oldest open line", k));
+    flush_start = cycle;
+    run_flush();
+    for (int k = total; k < held.size(); k++)
+      if (!drained(held[k], 2) || drain_edge(held[k], 2) <= flush_start)
+        fail($sformatf("flush: held line %0d of channel 2 did not leave with the flush", k));
+
+    // WRAP
+    // Lines A, E, B and C are written at cycles 0, 10,000, 20,000 and 69,000
+    // (E on channel 5, the others on channel 3) with DRAIN_TIMEOUT at 0,
+    // which is written to 8,000 at cycle 70,000. A's age is then 4,464, so A
+    // leaves once its age reaches 8,000 again, and B, older than 8,000 but
+    // behind A, straight after it. E heads its own channel at an age past
+    // 8,000, so it leaves as soon as the value has crossed. C is younger than
+    // 8,000 when it becomes the head and leaves when it reaches it.
+    for (int i = 0; i < 4; i++) begin
+      if (i > 0)
+        while (cycle + 1 < wrap_sent[0] + wrap_written[i])
+          @(tick);
+      send_line(wrap_channel[i], wrap_tag[i], wrap_sent[i]);
+    end
+    while (cycle < wrap_sent[0] + WRAP_IDLE)
+      @(tick);
+    for (int i = 0; i < 4; i++)
+      if (drained(wrap_tag[i], wrap_channel[i]))
+        fail($sformatf("wrap: line %0d reached L2 at DRAIN_TIMEOUT 0", i));
+    apb_write(REG_TIMEOUT, {16'h0, WRAP_TIMEOUT});
+    change = cycle;
+    arrival = change + int'($ceil(real'(TRANSFER_PCLK) * pclk_period_ns / period_ns)) + 8;
+    $display("wrap: age %0d at the change to DRAIN_TIMEOUT %0d", line_age(wrap_sent[0], change), WRAP_TIMEOUT);
+
+    void'(aged_from(wrap_sent[0], arrival, WRAP_TIMEOUT, aged));
+    while (cycle < aged + drain_high(0) + 10)
+      @(tick);
+    drain_a = drain_edge(wrap_tag[0], 3);
+    drain_e = drain_edge(wrap_tag[1], 5);
+    drain_b = drain_edge(wrap_tag[2], 3);
+    if (drain_e <= change || drain_e > arrival + drain_high(0))
+      fail($sformatf("wrap: the old line of channel 5 reached L2 %0d cycles after the change, expected 1 to %0d",
+                     int'(drain_e) - int'(change), arrival + drain_high(0) - change));
+    if (drain_a < aged + drain_low(0) || drain_a > aged + drain_high(0))
+      fail($sformatf("wrap: line A reached L2 %0d cycles after the change, expected %0d to %0d",
+                     int'(drain_a) - int'(change), aged + drain_low(0) - change, aged + drain_high(0) - change));
+    if (drain_b <= drain_a || drain_b > drain_a + drain_high(0))
+      fail($sformatf("wrap: line B, aged when it became the head, reached L2 %0d cycles after line A",
+                     int'(drain_b) - int'(drain_a)));
+    void'(aged_from(wrap_sent[3], drain_b, WRAP_TIMEOUT, aged));
+    while (cycle < aged + drain_high(0) + 10)
+      @(tick);
+    drain_c = drain_edge(wrap_tag[3], 3);
+    if (drain_c < aged + drain_low(0) || drain_c > aged + drain_high(0))
+      fail($sformatf("wrap: line C reached L2 %0d cycles after its element, expected %0d to %0d",
+                     int'(drain_c) - int'(wrap_sent[3]), aged + drain_low(0) - wrap_sent[3],
+                     aged + drain_high(0) - wrap_sent[3]));
+    finish_traffic();
+  endtask
+
   // Short run used by the four-state check
   task automatic test_xcheck();
     reset_all();
@@ -2368,7 +2715,7 @@
     registers = new();
     flush_model = new();
     pclk_offset_ns = real'(random.below(1000)) / 100.0;
-    cycle_limit = 60000;
+    cycle_limit = test_name == "timeout_off" ? 100000 : 60000;
 
     start_clocks();
     fork
@@ -2389,6 +2736,7 @@
       "reset_core": test_reset_core();
       "reset_apb":  test_reset_apb();
       "reset_both": test_reset_both();
+      "timeout_off": test_timeout_off();
       "xcheck":     test_xcheck();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
--- a/model/ssc_ref_pkg.sv
+++ b/model/ssc_ref_pkg.sv
@@ -307,6 +307,30 @@
     endfunction
   endclass
 
+  // LINE AGE
+  // The age is the cycle count since allocation modulo 2^16, and only the
+  // oldest open line is tested. DRAIN_TIMEOUT 0 ages no line.
+
+  localparam int unsigned AGE_MODULUS = 65536;
+
+  function automatic int unsigned line_age(int unsigned allocated, int unsigned now);
+    return (now - allocated) % AGE_MODULUS;
+  endfunction
+
+  // First edge at or after start at which the line allocated at edge
+  // allocated is aged, if it is the oldest open line from start on. Returns
+  // 0 when no line ages.
+  function automatic bit aged_from(int unsigned allocated, int unsigned start, bit [15:0] timeout,
+                                   output int unsigned aged_edge);
+    int unsigned age = line_age(allocated, start);
+    aged_edge = start;
+    if (timeout == 16'd0)
+      return 1'b0;
+    if (age < int'(timeout))
+      aged_edge = start + (int'(timeout) - age);
+    return 1'b1;
+  endfunction
+
   // ORDER AND ALIGNMENT CHECK
 
   class ssc_order_model;
@@ -365,7 +389,7 @@
   class ssc_register_model;
     bit        irq_enable;
     bit [15:0] timeout;
-    bit [1:0]  error_status;
+    bit [2:0]  error_status;   // [2] LOST
     bit        info_valid;
     bit [7:0]  info_index;
     bit [2:0]  info_lane;
@@ -380,7 +404,7 @@
     function void reset();
       irq_enable = 1'b0;
       timeout = TIMEOUT_RESET;
-      error_status = 2'b00;
+      error_status = 3'b000;
       info_valid = 1'b0;
       info_index = 8'h00;
       info_lane = 3'd0;
@@ -392,8 +416,10 @@
     function void error_event(error_event_t error);
       if (!error.valid)
         return;
-      error_status |= error.status;
-      if (!info_valid) begin
+      error_status[1:0] |= error.status;
+      if (info_valid)
+        error_status[2] = 1'b1;
+      else begin
         info_valid = 1'b1;
         info_index = error.index;
         info_lane = error.lane;
@@ -414,8 +440,8 @@
         REG_TIMEOUT:
           timeout = data[15:0];
         REG_ERR_STATUS: begin
-          error_status = error_status & ~data[1:0];
-          if (error_status == 2'b00)
+          error_status = error_status & ~data[2:0];
+          if (error_status == 3'b000)
             info_valid = 1'b0;
         end
         default: ;
@@ -436,7 +462,7 @@
           return 32'h0;
         end
         REG_ERR_STATUS:
-          return {30'b0, error_status};
+          return {29'b0, error_status};
         REG_ERR_INFO: begin
           if (!info_valid)
             known = 32'h8000_0000;
@@ -458,7 +484,7 @@
     endfunction
 
     function bit irq();
-      return irq_enable && error_status != 2'b00;
+      return irq_enable && error_status != 3'b000;
     endfunction
   endclass
 
