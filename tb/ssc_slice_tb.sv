`timescale 1ns/1ps

// Self-checking testbench of one ssc_slice, driven as the network drives it.
module ssc_slice_tb;
  import ssc_ref_pkg::*;

  localparam bit [2:0] CHANNEL = 3'd5;

  // CLOCK AND RESET

  real  period_ns;
  logic clk;
  logic rst_n;

  // DUT PORTS

  logic         ing_valid;
  logic [63:0]  ing_data;
  logic [7:0]   ing_be;
  logic [30:0]  ing_tag;
  logic [2:0]   ing_word;
  logic         ing_credit;
  logic [2:0]   cfg_channel;
  logic [15:0]  cfg_timeout;
  logic         ctl_flush_req;
  logic         ctl_flush_done;
  logic         ctl_idle;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         l2_valid;
  logic         l2_ready;
  logic [34:0]  l2_addr;
  logic [255:0] l2_data;
  logic [31:0]  l2_mask;
  logic         l2_last;

  ssc_slice dut (.*);

  // RUN STATE

  string       test_name;
  int unsigned seed;
  int unsigned cycle;
  int unsigned cycle_limit;
  int unsigned failures;
  int unsigned failures_printed;
  bit          finished;
  event        tick;

  ssc_random          random;
  ssc_random          ready_random;
  ssc_random          noise_random;
  ssc_line_scoreboard scoreboard;
  ssc_memory_image    expected_image;
  ssc_memory_image    l2_image;

  function automatic void fail(string message);
    failures++;
    if (failures_printed < 40) begin
      failures_printed++;
      $display("FAIL %s cycle %0d: %s", test_name, cycle, message);
      if (failures_printed == 40)
        $display("FAIL %s: further failures are counted but not printed", test_name);
    end
  endfunction

  // INGRESS DRIVER

  typedef struct {
    bit [30:0]   tag;
    bit [2:0]    word;
    bit [63:0]   data;
    bit [7:0]    be;
    int unsigned gap;   // idle cycles before the element is sent
  } ingress_t;

  ingress_t    element_queue[$];
  int unsigned reset_high_edges;
  int unsigned credits;
  bit          gap_loaded;
  int unsigned gap_left;
  bit          flush_request;
  bit          l2_hold;
  bit          l2_budget_mode;   // l2_ready only while granted beats remain
  int unsigned l2_budget;
  int unsigned l2_ready_percent;
  bit [15:0]   timeout;
  int unsigned credit_stalls;      // cycles with an element ready and no credit
  int unsigned first_credit_stall;

  // An element goes out only with credit, never while the flush marker is
  // up, and not before the slice's own reset register has let go.
  always @(negedge clk) begin
    if (element_queue.size() != 0 && !gap_loaded) begin
      gap_left = element_queue[0].gap;
      gap_loaded = 1'b1;
    end
    ing_valid = 1'b0;
    ing_data = noise_random.next();
    ing_be = 8'(noise_random.next());
    ing_tag = 31'(noise_random.next());
    ing_word = 3'(noise_random.next());
    if (gap_left == 0 && element_queue.size() != 0 && credits == 0) begin
      if (credit_stalls == 0)
        first_credit_stall = cycle;
      credit_stalls++;
    end
    if (gap_left != 0)
      gap_left--;
    else if (element_queue.size() != 0 && credits != 0 && reset_high_edges >= 2 && !flush_request && !ctl_flush_req) begin
      ing_valid = 1'b1;
      ing_tag = element_queue[0].tag;
      ing_word = element_queue[0].word;
      ing_data = element_queue[0].data;
      ing_be = element_queue[0].be;
      void'(element_queue.pop_front());
      gap_loaded = 1'b0;
      credits--;
    end
    ctl_flush_req = flush_request;
    cfg_timeout = timeout;
    if (l2_budget_mode)
      l2_ready = l2_budget != 0;
    else
      l2_ready = !l2_hold && ready_random.percent(l2_ready_percent);
  end

  // MONITOR STATE

  int unsigned reset_low_edges;
  bit          armed;
  bit          quiet;

  bit          held;
  logic [34:0] held_addr;
  logic [255:0] held_data;
  logic [31:0] held_mask;
  logic        held_last;
  bit          have_beat0;
  bit          beat1_due;
  bit [34:0]   beat0_addr;
  bit [255:0]  beat0_data;
  bit [31:0]   beat0_mask;
  int unsigned beat0_cycle;

  int unsigned elements_sent;
  int unsigned last_send_cycle;
  int unsigned lines_accepted;
  int unsigned last_l2_cycle;
  int unsigned serial;
  int unsigned flushes;
  bit          previous_request;
  int unsigned request_high_since;
  int unsigned l2_valid_cycles;
  int unsigned credit_cycles[$];   // edges that saw an ing_credit pulse, newest last

  bit          order_check;        // every line must be the next one the test predicted
  bit [30:0]   expected_tag[$];
  bit [63:0]   expected_mask[$];

  bit          beat_seen;          // the beat registers have been loaded since reset
  logic [34:0] last_addr;
  logic [255:0] last_data;
  logic [31:0] last_mask;
  logic        last_last;

  bit          seen_flush_done;
  bit          seen_l2_valid;
  bit          early_check;            // a line that is not full must have aged
  int unsigned line_drain_cycle [bit [30:0]];
  int unsigned lines_of_tag [bit [30:0]];

  function automatic void released();
    scoreboard.clear();
    expected_image.clear();
    l2_image.clear();
    held = 1'b0;
    have_beat0 = 1'b0;
    beat1_due = 1'b0;
    credits = 8;
  endfunction

  function automatic bit surely_empty();
    return scoreboard.settled() && !held && !have_beat0 && l2_valid !== 1'b1;
  endfunction

  function automatic void take_l2_beat(bit [34:0] addr, bit [255:0] data, bit [31:0] mask);
    string       reason;
    int unsigned first_cycle;
    if (l2_budget != 0)
      l2_budget--;
    l2_image.write_beat(addr, data, mask);
    last_l2_cycle = cycle;
    if (!addr[0]) begin
      if (have_beat0)
        fail($sformatf("beat 0 of 0x%09h follows beat 0 of 0x%09h", addr, beat0_addr));
      have_beat0 = 1'b1;
      beat1_due = 1'b1;
      beat0_addr = addr;
      beat0_data = data;
      beat0_mask = mask;
      beat0_cycle = cycle;
      line_drain_cycle[addr[34:4]] = cycle;
      return;
    end
    if (!have_beat0) begin
      fail($sformatf("beat 1 of 0x%09h without its beat 0", addr));
      return;
    end
    have_beat0 = 1'b0;
    if (addr[34:1] != beat0_addr[34:1]) begin
      fail($sformatf("beat 1 address 0x%09h does not follow beat 0 address 0x%09h", addr, beat0_addr));
      return;
    end
    reason = scoreboard.match_line(addr[34:4], {mask, beat0_mask}, {data, beat0_data}, first_cycle);
    if (reason != "")
      fail(reason);
    if (early_check && {mask, beat0_mask} != 64'hFFFF_FFFF_FFFF_FFFF && beat0_cycle - first_cycle < int'(timeout))
      fail($sformatf("line 0x%08h with mask 0x%016h drained %0d cycles after its first element, not full, not aged and not flushed",
                     addr[34:4], {mask, beat0_mask}, beat0_cycle - first_cycle));
    if (order_check) begin
      if (expected_tag.size() == 0)
        fail($sformatf("line 0x%08h with mask 0x%016h reached L2 where no take was expected", addr[34:4], {mask, beat0_mask}));
      else begin
        if (expected_tag[0] != addr[34:4] || expected_mask[0] != {mask, beat0_mask})
          fail($sformatf("line 0x%08h with mask 0x%016h reached L2 where line 0x%08h with mask 0x%016h was expected",
                         addr[34:4], {mask, beat0_mask}, expected_tag[0], expected_mask[0]));
        void'(expected_tag.pop_front());
        void'(expected_mask.pop_front());
      end
    end
    if (lines_of_tag.exists(addr[34:4]))
      lines_of_tag[addr[34:4]]++;
    else
      lines_of_tag[addr[34:4]] = 1;
    lines_accepted++;
  endfunction

  function automatic void check_l2();
    if (!armed)
      return;
    if (quiet || rst_n !== 1'b1) begin
      held = 1'b0;
      beat1_due = 1'b0;
      beat_seen = 1'b0;
      if (quiet && l2_valid !== 1'b0)
        fail($sformatf("l2_valid is %b in reset", l2_valid));
      if (!quiet && l2_valid === 1'b1 && l2_ready === 1'b1)
        take_l2_beat(l2_addr, l2_data, l2_mask);
      return;
    end
    if (held) begin
      if (l2_valid !== 1'b1)
        fail($sformatf("l2_valid fell before beat 0x%09h was accepted", held_addr));
      else if (l2_addr !== held_addr || l2_mask !== held_mask || l2_data !== held_data || l2_last !== held_last)
        fail($sformatf("beat 0x%09h changed while waiting for l2_ready", held_addr));
    end
    held = 1'b0;

    // The beat registers load only with a beat, so every field holds while
    // l2_valid is low.
    if (l2_valid !== 1'b1 && beat_seen &&
        (l2_addr !== last_addr || l2_data !== last_data || l2_mask !== last_mask || l2_last !== last_last))
      fail($sformatf("l2 fields changed while l2_valid was low, address 0x%09h after 0x%09h", l2_addr, last_addr));
    last_addr = l2_addr;
    last_data = l2_data;
    last_mask = l2_mask;
    last_last = l2_last;
    if (l2_valid === 1'b1)
      beat_seen = 1'b1;

    if (beat1_due) begin
      beat1_due = 1'b0;
      if (l2_valid !== 1'b1 || l2_addr[0] !== 1'b1)
        fail($sformatf("beat 1 of 0x%09h is not offered in the cycle after beat 0", beat0_addr));
    end
    if (l2_valid === 1'b1) begin
      if ($isunknown(l2_addr) || $isunknown(l2_mask) || $isunknown(l2_last))
        fail("unknown address, mask or l2_last on a valid beat");
      if (l2_last !== l2_addr[0])
        fail($sformatf("l2_last is %b on beat %0d of 0x%09h", l2_last, l2_addr[0], l2_addr));
      if (l2_addr[3:1] != CHANNEL)
        fail($sformatf("beat address 0x%09h names channel %0d", l2_addr, l2_addr[3:1]));
      if (l2_ready === 1'b1)
        take_l2_beat(l2_addr, l2_data, l2_mask);
      else begin
        held = 1'b1;
        held_addr = l2_addr;
        held_data = l2_data;
        held_mask = l2_mask;
        held_last = l2_last;
      end
    end
  endfunction

  function automatic void monitor_edge();
    element_t    element;
    int unsigned oldest_cycle;
    int unsigned oldest_serial;
    cycle++;

    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= 3)
        armed = 1'b1;
    end
    else begin
      if (reset_low_edges != 0)
        released();
      reset_low_edges = 0;
      reset_high_edges++;
    end
    quiet = armed && rst_n !== 1'b1 && reset_low_edges >= 3;

    if (armed && $isunknown({l2_valid, l2_last, ing_credit, ctl_flush_done, ctl_idle}))
      fail($sformatf("unknown control output: l2_valid %b l2_last %b ing_credit %b ctl_flush_done %b ctl_idle %b",
                     l2_valid, l2_last, ing_credit, ctl_flush_done, ctl_idle));
    if (quiet && (ing_credit !== 1'b0 || ctl_flush_done !== 1'b0))
      fail($sformatf("ing_credit %b, ctl_flush_done %b in reset", ing_credit, ctl_flush_done));

    seen_flush_done = ctl_flush_done === 1'b1;
    seen_l2_valid = l2_valid === 1'b1;
    if (l2_valid === 1'b1)
      l2_valid_cycles++;

    if (rst_n === 1'b1 && !quiet) begin
      // Credits
      if (ing_credit === 1'b1) begin
        credits++;
        if (credits > 8)
          fail("ing_credit pulse with no element outstanding");
        credit_cycles.push_back(cycle);
        if (credit_cycles.size() > 8)
          void'(credit_cycles.pop_front());
      end

      // Flush, before this edge's L2 beat
      if (ctl_flush_done === 1'b1) begin
        if (!previous_request)
          fail("ctl_flush_done is high in the cycle after ctl_flush_req was low");
        if (!scoreboard.empty())
          fail($sformatf("ctl_flush_done is high with %0d elements not yet accepted at L2", scoreboard.pending()));
      end
      if (ctl_flush_req === 1'b1 && previous_request && ctl_flush_done !== 1'b1 && surely_empty() &&
          cycle - request_high_since > 12 && cycle - last_l2_cycle > 12 && cycle - last_send_cycle > 12)
        fail("ctl_flush_done stays low with the request high and the slice empty");
      if (ctl_flush_done === 1'b1 && scoreboard.empty())
        scoreboard.settle();

      // Both outputs register the same emptiness at the same edge, so done is
      // exactly the sampled request and idle.
      if (reset_high_edges >= 3 && ctl_flush_done !== (previous_request && ctl_idle === 1'b1))
        fail($sformatf("ctl_flush_done is %b with the request %b at the previous edge and ctl_idle %b",
                       ctl_flush_done, previous_request, ctl_idle));

      // Idle, registered one edge after the slice fills or empties
      if (ctl_idle === 1'b1 && scoreboard.oldest_pending(oldest_cycle, oldest_serial) && cycle - oldest_cycle >= 2)
        fail($sformatf("ctl_idle is high while the element sent at edge %0d is not at L2", oldest_cycle));
      if (ctl_idle !== 1'b1 && surely_empty() && cycle - last_l2_cycle >= 2 && cycle - last_send_cycle >= 2)
        fail("ctl_idle is low with nothing held");
    end
    if (ctl_flush_req === 1'b1 && !previous_request)
      request_high_since = cycle;
    previous_request = ctl_flush_req === 1'b1;

    check_l2();

    if (ing_valid === 1'b1) begin
      element.addr = {ing_tag, CHANNEL, ing_word, 3'b000};
      element.data = ing_data;
      element.be = ing_be;
      element.serial = serial;
      element.cycle = cycle;
      serial++;
      scoreboard.add(element);
      expected_image.write_element(element.addr, element.data, element.be);
      elements_sent++;
      last_send_cycle = cycle;
    end

    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: %0d cycles without the test ending", cycle_limit));
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    monitor_edge();
    -> tick;
  end

  // TEST HELPERS

  task automatic wait_cycles(int unsigned count);
    repeat (count)
      @(tick);
  endtask

  task automatic wait_sent();
    int unsigned waited = 0;
    while (element_queue.size() != 0 && waited < 20000) begin
      @(tick);
      waited++;
    end
    if (element_queue.size() != 0)
      fail($sformatf("%0d elements were never sent", element_queue.size()));
  endtask

  task automatic reset_slice(int unsigned length);
    @(negedge clk);
    rst_n = 1'b0;
    flush_request = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // The marker rises at least one cycle after the last element.
  task automatic run_flush(int unsigned limit = 4000);
    int unsigned waited = 0;
    wait_sent();
    wait_cycles(1);
    flush_request = 1'b1;
    while (!seen_flush_done && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!seen_flush_done)
      fail($sformatf("flush not done after %0d cycles with %0d elements pending", limit, scoreboard.pending()));
    flush_request = 1'b0;
    wait_cycles(2);
    if (seen_flush_done)
      fail("ctl_flush_done high two cycles after the request fell");
    flushes++;
  endtask

  task automatic push(bit [30:0] tag, int word, bit [63:0] data, bit [7:0] be, int unsigned gap = 0);
    ingress_t element;
    element.tag = tag;
    element.word = 3'(word);
    element.data = data;
    element.be = be;
    element.gap = gap;
    element_queue.push_back(element);
  endtask

  // Sends at a given edge; the queue must be empty and credit free.
  task automatic push_at(int unsigned edge_number, bit [30:0] tag, int word, bit [63:0] data, bit [7:0] be);
    while (cycle + 1 < edge_number)
      @(tick);
    push(tag, word, data, be);
  endtask

  function automatic bit [30:0] fresh_tag();
    return 31'(random.next());
  endfunction

  task automatic fill_line(bit [30:0] tag, int unsigned gap = 0);
    for (int w = 0; w < 8; w++)
      push(tag, w, random.next(), 8'hFF, w == 0 ? gap : 0);
  endtask

  task automatic wait_line(bit [30:0] tag, int unsigned limit, string label);
    int unsigned waited = 0;
    while (!line_drain_cycle.exists(tag) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!line_drain_cycle.exists(tag))
      fail($sformatf("%s: line 0x%08h not at L2 after %0d cycles", label, tag, limit));
  endtask

  task automatic finish_traffic();
    string       first;
    int unsigned differences;
    l2_hold = 1'b0;
    l2_ready_percent = 100;
    run_flush();
    if (!scoreboard.empty())
      fail($sformatf("%0d elements never reached L2", scoreboard.pending()));
    differences = expected_image.compare(l2_image, first);
    if (differences != 0)
      fail($sformatf("L2 image differs from the element order in %0d bytes, first %s", differences, first));
    wait_cycles(12);
    if (ctl_idle !== 1'b1)
      fail("ctl_idle low after the final flush");
  endtask

  // Rate with the queue kept full: elements sent per cycle over a window.
  task automatic measure_rate(int unsigned line_size, int unsigned window, bit [15:0] timeout_value, output real rate);
    bit [30:0]   tag;
    bit [2:0]    words [8];
    bit [2:0]    swap;
    int unsigned pick;
    int unsigned start_cycle;
    int unsigned start_sent;
    int unsigned sent = 0;
    timeout = timeout_value;
    while (sent < 300 + window + 100) begin
      while (element_queue.size() < 8) begin
        tag = fresh_tag();
        for (int w = 0; w < 8; w++)
          words[w] = 3'(w);
        for (int w = 7; w > 0; w--) begin
          pick = random.below(w + 1);
          swap = words[w];
          words[w] = words[pick];
          words[pick] = swap;
        end
        for (int k = 0; k < line_size; k++)
          push(tag, words[k], random.next(), line_size == 8 ? 8'hFF : (random.percent(50) ? 8'hFF : 8'(random.range(1, 255))));
        sent += line_size;
      end
      @(tick);
      if (sent >= 300 && start_cycle == 0) begin
        start_cycle = cycle;
        start_sent = elements_sent;
      end
      if (start_cycle != 0 && cycle == start_cycle + window)
        rate = real'(elements_sent - start_sent) / real'(window);
    end
    wait_sent();
    $display("rate %0d elements a line, DRAIN_TIMEOUT %0d: %0.3f elements a cycle", line_size, timeout_value, rate);
    if (rate < 1.0)
      fail($sformatf("%0d elements a line at DRAIN_TIMEOUT %0d: %0.3f elements a cycle", line_size, timeout_value, rate));
  endtask

  // TESTS

  task automatic test_workload();
    real rate;
    real lowest = 1.0;
    l2_ready_percent = 100;
    measure_rate(2, 1500, 16'hFFFF, rate);
    lowest = rate < lowest ? rate : lowest;
    measure_rate(8, 800, 16'hFFFF, rate);
    lowest = rate < lowest ? rate : lowest;
    measure_rate(2, 800, 16'd200, rate);
    lowest = rate < lowest ? rate : lowest;
    measure_rate(3, 800, 16'd0, rate);
    lowest = rate < lowest ? rate : lowest;
    lowest = $floor(lowest * 1000.0) / 1000.0;
    $display("FIGURE elements_per_cycle %0.3f", lowest);
    finish_traffic();
  endtask

  // A line drained full is taken again by a miss and hit in the next cycle.
  task automatic test_realloc();
    bit [30:0]   full_tag;
    bit [30:0]   new_tag [$];
    int unsigned last_sent;
    int unsigned delay;
    timeout = 16'hFFFF;
    l2_ready_percent = 100;
    early_check = 1'b1;
    full_tag = fresh_tag();
    fill_line(full_tag);
    wait_sent();
    last_sent = last_send_cycle;
    wait_line(full_tag, 60, "calibration");
    delay = line_drain_cycle[full_tag] - last_sent;
    wait_cycles(10);
    for (int offset = -4; offset <= 5; offset++) begin
      full_tag = fresh_tag();
      fill_line(full_tag);
      wait_sent();
      last_sent = last_send_cycle;
      new_tag.push_back(fresh_tag());
      push_at(last_sent + delay + offset, new_tag[$], 0, random.next(), 8'h0F);
      push(new_tag[$], 5, random.next(), 8'hFF);
      wait_sent();
      wait_line(full_tag, 60, "full line");
      wait_cycles(20);
    end
    wait_cycles(100);
    early_check = 1'b0;
    run_flush();
    foreach (new_tag[i])
      if (!lines_of_tag.exists(new_tag[i]) || lines_of_tag[new_tag[i]] != 1)
        fail($sformatf("reallocated line %0d reached L2 as %0d lines, expected one", i,
                       lines_of_tag.exists(new_tag[i]) ? lines_of_tag[new_tag[i]] : 0));
    finish_traffic();
  endtask

  // Lines 5 and 9 free, line 2 freed, then two misses in a row.
  task automatic test_misses();
    bit [30:0]   tags [12];
    bit [30:0]   first_miss [$];
    bit [30:0]   second_miss [$];
    int unsigned last_sent;
    int unsigned delay = 0;
    timeout = 16'hFFFF;
    l2_ready_percent = 100;
    for (int offset = -5; offset <= 5; offset++) begin
      early_check = 1'b1;
      for (int i = 0; i < 12; i++) begin
        tags[i] = fresh_tag();
        push(tags[i], 0, random.next(), 8'h01);
      end
      for (int line = 5; line <= 9; line += 4) begin
        push(tags[line], 0, random.next(), 8'hFE);
        for (int w = 1; w < 8; w++)
          push(tags[line], w, random.next(), 8'hFF);
      end
      wait_sent();
      wait_line(tags[5], 60, "line 5");
      wait_line(tags[9], 60, "line 9");
      wait_cycles(6);
      push(tags[2], 0, random.next(), 8'hFE);
      for (int w = 1; w < 8; w++)
        push(tags[2], w, random.next(), 8'hFF);
      wait_sent();
      last_sent = last_send_cycle;
      if (delay == 0) begin
        wait_line(tags[2], 60, "calibration");
        delay = line_drain_cycle[tags[2]] - last_sent;
      end
      else begin
        first_miss.push_back(fresh_tag());
        second_miss.push_back(fresh_tag());
        push_at(last_sent + delay + offset, first_miss[$], 3, random.next(), 8'hFF);
        push(second_miss[$], 4, random.next(), 8'hFF);
        wait_sent();
        wait_line(tags[2], 60, "line 2");
      end
      wait_cycles(30);
      early_check = 1'b0;
      run_flush();
      wait_cycles(4);
    end
    foreach (first_miss[i]) begin
      if (!lines_of_tag.exists(first_miss[i]))
        fail($sformatf("offset %0d: the first of two misses never reached L2", i - 4));
      if (!lines_of_tag.exists(second_miss[i]))
        fail($sformatf("offset %0d: the second of two misses never reached L2", i - 4));
    end
    finish_traffic();
  endtask

  // Lines that fill must leave at once.
  task automatic check_full_line(bit [30:0] tag, int unsigned limit, string label);
    int unsigned last_sent = last_send_cycle;
    wait_line(tag, limit + 20, label);
    if (line_drain_cycle.exists(tag) && line_drain_cycle[tag] - last_sent > limit)
      fail($sformatf("%s: full line reached L2 %0d cycles after its last element", label, line_drain_cycle[tag] - last_sent));
  endtask

  task automatic test_full();
    bit [30:0] tag;
    bit [30:0] other;
    bit [30:0] filler;
    timeout = 16'hFFFF;
    l2_ready_percent = 100;
    early_check = 1'b1;

    // Eight words in consecutive cycles, then with gaps between lines
    for (int gap = 0; gap < 4; gap++) begin
      for (int i = 0; i < 4; i++) begin
        tag = fresh_tag();
        fill_line(tag, gap);
        wait_sent();
        check_full_line(tag, 24, $sformatf("eight words, gap %0d", gap));
      end
    end

    // Half words, and one word written three times first
    tag = fresh_tag();
    for (int w = 0; w < 16; w++)
      push(tag, w / 2, random.next(), w % 2 == 0 ? 8'h0F : 8'hF0);
    wait_sent();
    check_full_line(tag, 24, "half words");
    tag = fresh_tag();
    push(tag, 0, random.next(), 8'h81);
    push(tag, 0, random.next(), 8'h18);
    push(tag, 0, random.next(), 8'h66);
    for (int w = 1; w < 8; w++)
      push(tag, w, random.next(), 8'hFF);
    wait_sent();
    check_full_line(tag, 24, "one word written three times");

    // Two lines interleaved
    tag = fresh_tag();
    other = fresh_tag();
    for (int w = 0; w < 8; w++) begin
      push(tag, w, random.next(), 8'hFF);
      push(other, 7 - w, random.next(), 8'hFF);
    end
    wait_sent();
    check_full_line(tag, 24, "interleaved lines");
    check_full_line(other, 24, "interleaved lines");

    // Hits behind full lines that are draining, shifted by single-element lines
    for (int shift = 0; shift < 4; shift++) begin
      tag = fresh_tag();
      for (int w = 0; w < 8; w++) begin
        push(tag, w, random.next(), 8'hFF);
        if (w == 7)
          break;
        fill_line(fresh_tag());
        for (int k = 0; k < shift; k++)
          push(fresh_tag(), random.below(8), random.next(), 8'h01);
      end
      wait_sent();
      check_full_line(tag, 30, $sformatf("hits among draining lines, shift %0d", shift));
      early_check = 1'b0;
      run_flush();
      early_check = 1'b1;
    end

    // A full line behind a bank that holds its port
    tag = fresh_tag();
    filler = fresh_tag();
    push(filler, 1, random.next(), 8'h10);
    l2_hold = 1'b1;
    fill_line(tag);
    wait_sent();
    wait_cycles(30);
    if (line_drain_cycle.exists(tag))
      fail("line reached L2 while l2_ready was held low");
    l2_hold = 1'b0;
    wait_line(tag, 40, "after the bank released its port");
    early_check = 1'b0;
    finish_traffic();
  endtask

  // Sixteen lines: first words, then second words, then new lines. Sent
  // back to back, every element must leave the driver in consecutive cycles.
  task automatic send_interleave(int unsigned count, string label);
    bit [30:0]   tags [16];
    int unsigned start = elements_sent;
    int unsigned first;
    int unsigned stalls;
    for (int round = 0; round < count / 32; round++) begin
      for (int i = 0; i < 16; i++)
        tags[i] = fresh_tag();
      for (int phase = 0; phase < 2; phase++)
        for (int i = 0; i < 16; i++)
          push(tags[i], phase == 0 ? 2 : 6, random.next(), 8'hFF);
    end
    while (elements_sent == start)
      @(tick);
    first = last_send_cycle;
    credit_stalls = 0;
    wait_sent();
    wait_cycles(1);
    stalls = credit_stalls;
    $display("interleave %s: %0d elements in %0d cycles", label, count, last_send_cycle - first + 1);
    if (last_send_cycle - first + 1 != count)
      fail($sformatf("sixteen interleaved lines at %s: %0d elements took %0d cycles, %0d without credit, the first %0d cycles after the first element",
                     label, count, last_send_cycle - first + 1, stalls, first_credit_stall - first));
  endtask

  task automatic test_interleave();
    bit [15:0] values [3] = '{16'hFFFF, 16'd1000, 16'd100};
    l2_ready_percent = 100;
    foreach (values[v]) begin
      timeout = values[v];
      send_interleave(1024, $sformatf("DRAIN_TIMEOUT %0d", values[v]));
      run_flush();
    end
    finish_traffic();
  endtask

  task automatic test_flush();
    bit [30:0]   tag;
    int unsigned waited;
    timeout = 16'hFFFF;
    l2_ready_percent = 100;

    // Nothing staged
    for (int i = 0; i < 3; i++) begin
      flush_request = 1'b1;
      waited = 0;
      while (!seen_flush_done && waited < 40) begin
        @(tick);
        waited++;
      end
      if (waited > 8)
        fail($sformatf("flush with nothing staged took %0d cycles", waited));
      flush_request = 1'b0;
      wait_cycles(i + 1);
    end

    // Elements right up to the marker, with the bank holding its port
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 20; i++)
        push(31'(random.below(6)), random.below(8), random.next(), 8'(random.next()));
      l2_hold = round % 2 == 0;
      wait_sent();
      flush_request = 1'b1;
      wait_cycles(40);
      if (seen_flush_done && round % 2 == 0)
        fail("ctl_flush_done high while the bank holds every line");
      l2_hold = 1'b0;
      waited = 0;
      while (!seen_flush_done && waited < 400) begin
        @(tick);
        waited++;
      end
      if (!seen_flush_done)
        fail("flush not done after the bank released its port");
      wait_cycles(round);
      flush_request = 1'b0;

      // A second marker one or two cycles later
      wait_cycles(1 + round % 2);
      flush_request = 1'b1;
      waited = 0;
      while (!seen_flush_done && waited < 40) begin
        @(tick);
        waited++;
      end
      if (!seen_flush_done)
        fail("second flush not done");
      flush_request = 1'b0;
      wait_cycles(3);
    end

    // Many staged lines with a slow bank
    l2_ready_percent = 40;
    for (int i = 0; i < 60; i++)
      push(fresh_tag(), random.below(8), random.next(), 8'(random.next()), random.below(2));
    run_flush();
    finish_traffic();
  endtask

  task automatic test_random();
    bit [30:0]   pool [$];
    int unsigned words;
    int unsigned kind;
    int unsigned queued;
    bit [7:0]    be;
    bit [15:0]   choices [$] = '{16'd0, 16'd1, 16'd2, 16'd7, 16'd30, 16'd150, 16'd1000, 16'hFFFF};
    timeout = 16'd40;
    for (int phase = 0; phase < 30; phase++) begin
      kind = random.below(4);
      pool.delete();
      case (kind)
        0: begin
          for (int i = 0; i < random.range(1, 5); i++)
            pool.push_back(31'(i));
          words = random.range(1, 3);
        end
        1: begin
          for (int i = 0; i < 40; i++)
            pool.push_back(fresh_tag());
          words = 8;
        end
        2: begin
          for (int i = 0; i < 100; i++)
            pool.push_back(fresh_tag());
          words = 8;
        end
        default: begin
          for (int i = 0; i < 10; i++)
            pool.push_back(31'(random.below(16)));
          words = random.range(2, 8);
        end
      endcase
      case (random.below(4))
        0: l2_ready_percent = 100;
        1: l2_ready_percent = 70;
        2: l2_ready_percent = 25;
        default: l2_ready_percent = random.percent(50) ? 100 : 3;
      endcase
      if (random.percent(40))
        timeout = random.percent(80) ? choices[random.below(choices.size())] : 16'(random.next());
      queued = 0;
      while (queued < 120) begin
        while (element_queue.size() < 6 && queued < 120) begin
          case (random.below(10))
            0: be = 8'h00;
            1, 2: be = 8'hFF;
            default: be = 8'(random.next());
          endcase
          push(pool[random.below(pool.size())], random.below(words), random.next(), be,
               random.percent(70) ? 0 : random.range(1, 5));
          queued++;
        end
        @(tick);
        if (random.percent(1))
          timeout = 16'(random.below(64));
      end
      if (random.percent(35)) begin
        wait_sent();
        wait_cycles(random.below(3));
        flush_request = 1'b1;
        for (int waited = 0; waited < 6000 && !seen_flush_done; waited++)
          @(tick);
        if (!seen_flush_done)
          fail($sformatf("flush not done after 6000 cycles with %0d elements pending", scoreboard.pending()));
        wait_cycles(random.below(3));
        flush_request = 1'b0;
        wait_cycles(random.below(2));
      end
    end
    finish_traffic();
  endtask

  task automatic test_reset();
    bit [30:0]   tag;
    int unsigned waited;
    int unsigned mark;
    timeout = 16'd20;
    l2_ready_percent = 60;

    // Reset in mid traffic
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 80; i++)
        push(31'(random.below(20)), random.below(8), random.next(), 8'(random.next()), random.below(2));
      wait_cycles(random.range(10, 60));
      reset_slice(16);
      element_queue.delete();
      gap_loaded = 1'b0;
      gap_left = 0;
      mark = l2_valid_cycles;
      wait_cycles(100);
      if (l2_valid_cycles != mark)
        fail("L2 beat after a reset with no element written");
      for (int i = 0; i < 30; i++)
        push(31'(random.below(20)), random.below(8), random.next(), 8'(random.next()));
      wait_sent();
      wait_cycles(200);
      if (!scoreboard.empty())
        fail($sformatf("%0d elements not at L2 200 cycles after they were sent", scoreboard.pending()));
    end

    // Reset in each cycle of a two-beat write held by the bank
    l2_ready_percent = 100;
    for (int offset = 0; offset < 4; offset++) begin
      timeout = 16'd0;
      l2_hold = 1'b1;
      tag = fresh_tag();
      push(tag, 1, random.next(), 8'hFF);
      push(tag, 6, random.next(), 8'hFF);
      wait_sent();
      waited = 0;
      while (!seen_l2_valid && waited < 60) begin
        @(tick);
        waited++;
      end
      if (offset != 0) begin
        l2_hold = 1'b0;
        @(tick);
        l2_hold = 1'b1;
        wait_cycles(offset - 1);
      end
      reset_slice(16);
      l2_hold = 1'b0;
      mark = l2_valid_cycles;
      wait_cycles(60);
      if (l2_valid_cycles != mark)
        fail($sformatf("L2 beat after a reset %0d cycles into a two-beat write", offset));
    end

    // DRAIN_TIMEOUT after a reset, and a flush cut by one
    for (int value = 0; value < 3; value++) begin
      timeout = 16'(value * 37);
      tag = fresh_tag();
      push(tag, 3, random.next(), 8'h0F);
      wait_sent();
      mark = last_send_cycle;
      wait_line(tag, 37 * value + 40, "aged line");
      if (line_drain_cycle.exists(tag) &&
          (line_drain_cycle[tag] - mark < 37 * value + 2 || line_drain_cycle[tag] - mark > 37 * value + 30))
        fail($sformatf("DRAIN_TIMEOUT %0d: line reached L2 %0d cycles after its element", timeout, line_drain_cycle[tag] - mark));
      wait_cycles(4);
    end
    timeout = 16'hFFFF;
    for (int i = 0; i < 10; i++)
      push(fresh_tag(), 0, random.next(), 8'hFF);
    wait_sent();
    wait_cycles(1);
    flush_request = 1'b1;
    l2_hold = 1'b1;
    wait_cycles(10);
    reset_slice(16);
    l2_hold = 1'b0;
    for (int i = 0; i < 10; i++)
      push(fresh_tag(), 0, random.next(), 8'hFF);
    finish_traffic();
  endtask

  // LINE MODEL
  // The lines test keeps all 64 lines held and stops the bank between
  // steps. Each take of the drain then follows from the specification alone
  // (full lines first, lowest index first, then the oldest open line while
  // fewer than 16 lines are free), and a miss takes the lowest free line.
  // The model predicts every line at L2.

  bit [30:0]   model_tag [64];
  bit          model_valid [64];
  bit          model_open [64];
  bit [63:0]   model_mask [64];
  int unsigned model_age [64];
  int unsigned model_allocations;
  int          model_slot;              // taken line waiting for its read
  bit [30:0]   round_tags [$];
  bit [30:0]   tag_list [$];            // walking bits first, then random pairs
  int unsigned tag_next;

  function automatic void model_clear();
    for (int line = 0; line < 64; line++) begin
      model_valid[line] = 1'b0;
      model_open[line] = 1'b0;
      model_mask[line] = '0;
    end
    model_allocations = 0;
    model_slot = -1;
  endfunction

  function automatic int model_find(bit [30:0] tag);
    for (int line = 0; line < 64; line++)
      if (model_open[line] && model_tag[line] == tag)
        return line;
    return -1;
  endfunction

  function automatic int model_held();
    int count = 0;
    for (int line = 0; line < 64; line++)
      count += int'(model_valid[line]);
    return count;
  endfunction

  function automatic int model_lowest_free();
    for (int line = 0; line < 64; line++)
      if (!model_valid[line])
        return line;
    return -1;
  endfunction

  function automatic bit model_full(int line);
    return model_mask[line] == 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // Sends one element and applies it to its line. A miss takes the lowest
  // free line.
  task automatic model_send(bit [30:0] tag, int word, bit [7:0] be, int unsigned gap = 0);
    int line = model_find(tag);
    if (line < 0) begin
      line = model_lowest_free();
      if (line < 0) begin
        fail($sformatf("test error: a miss for 0x%08h with every line held", tag));
        return;
      end
      model_valid[line] = 1'b1;
      model_open[line] = 1'b1;
      model_tag[line] = tag;
      model_mask[line] = '0;
      model_age[line] = model_allocations++;
      round_tags.push_back(tag);
    end
    model_mask[line] |= 64'(be) << (8 * word);
    push(tag, word, random.next(), be, gap);
  endtask

  function automatic void model_take(int line);
    model_open[line] = 1'b0;
    expected_tag.push_back(model_tag[line]);
    expected_mask.push_back(model_mask[line]);
  endfunction

  function automatic int model_oldest(int skip = -1);
    int oldest = -1;
    for (int line = 0; line < 64; line++)
      if (model_open[line] && line != skip && (oldest < 0 || model_age[line] < model_age[oldest]))
        oldest = line;
    return oldest;
  endfunction

  function automatic int model_pick();
    for (int line = 0; line < 64; line++)
      if (model_open[line] && model_full(line))
        return line;
    if (model_held() <= 48)
      return -1;
    return model_oldest();
  endfunction

  // Grants the two beats of the line at the output. The line behind it moves
  // to the output, and the drain reads and frees its slot line and takes the
  // next one at the edge of that read.
  function automatic void model_step();
    l2_budget += 2;
    if (model_slot >= 0)
      model_valid[model_slot] = 1'b0;
    model_slot = model_pick();
    if (model_slot >= 0)
      model_take(model_slot);
  endfunction

  // The oldest line that holds only its first element. The oldest open line
  // is never a target, so that a target that is not found full in time is
  // passed over for a line that the model can tell apart.
  function automatic int pick_target();
    int anchor = model_oldest();
    int target = -1;
    int first_word;
    for (int line = 0; line < 64; line++) begin
      if (!model_open[line] || line == anchor)
        continue;
      first_word = -1;
      for (int w = 0; w < 8; w++)
        if (model_mask[line] == 64'hFF << (8 * w))
          first_word = w;
      if (first_word >= 0 && (target < 0 || model_age[line] < model_age[target]))
        target = line;
    end
    return target;
  endfunction

  function automatic int first_word_of(int line);
    for (int w = 0; w < 8; w++)
      if (model_mask[line][8*w +: 8] != 8'h00)
        return w;
    return 0;
  endfunction

  function automatic bit [30:0] next_tag(bit invert);
    bit [30:0] tag = tag_list[tag_next];
    if (tag_next + 1 < tag_list.size())
      tag_next++;
    else
      fail("test error: the tag list ran out");
    return invert ? ~tag : tag;
  endfunction

  // Walking ones, each beside a tag one bit away, then random pairs that
  // differ in one bit. The second round sends their complements.
  function automatic void make_tags();
    bit        used [bit [30:0]];
    bit [30:0] tag;
    bit [30:0] flip;
    tag_list.delete();
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      tag = 31'(1) << bit_index;
      tag_list.push_back(tag);
      tag_list.push_back(tag | (31'(1) << ((bit_index + 1) % 31)));
    end
    foreach (tag_list[i])
      used[tag_list[i]] = 1'b1;
    while (tag_list.size() < 1000) begin
      tag = fresh_tag();
      flip = tag ^ (31'(1) << (tag_list.size() / 2 % 31));
      if (!used.exists(tag) && !used.exists(flip) && !used.exists(~tag) && !used.exists(~flip)) begin
        used[tag] = 1'b1;
        used[flip] = 1'b1;
        tag_list.push_back(tag);
        tag_list.push_back(flip);
      end
    end
  endfunction

  // Three full lines fill the drain behind the stopped bank: the first two
  // are read and freed, the third waits in the slot. Then one element goes
  // to every free line, so all 64 lines are held. Misses are two cycles
  // apart, so each takes the first line of the free pair.
  task automatic lines_setup(bit invert);
    bit [30:0] tag;
    model_clear();
    round_tags.delete();
    expected_tag.delete();
    expected_mask.delete();
    lines_of_tag.delete();
    timeout = 16'hFFFF;
    l2_budget = 0;
    l2_budget_mode = 1'b1;
    order_check = 1'b1;
    tag_next = 0;
    for (int line = 0; line < 3; line++) begin
      tag = 31'h5A5A_5A00 | 31'(line);
      for (int w = 0; w < 8; w++)
        model_send(invert ? ~tag : tag, w, 8'hFF);
    end
    wait_sent();
    wait_cycles(30);
    for (int line = 0; line < 3; line++)
      model_take(line);
    model_valid[0] = 1'b0;
    model_valid[1] = 1'b0;
    model_slot = 2;
    for (int i = 0; i < 63; i++)
      model_send(next_tag(invert), i % 8, 8'hFF, 1);
    wait_sent();
    wait_cycles(10);
  endtask

  task automatic lines_refill(bit invert, int word);
    while (model_held() < 64 && failures == 0) begin
      model_send(next_tag(invert), word % 8, 8'hFF);
      wait_sent();
      wait_cycles(4);
    end
  endtask

  // Lets the drain run dry in the order the model expects, then flushes.
  task automatic lines_finish(string label);
    int unsigned waited = 0;
    l2_budget = 2 * expected_tag.size();
    while (expected_tag.size() != 0 && waited < 200) begin
      @(tick);
      waited++;
    end
    order_check = 1'b0;
    l2_budget_mode = 1'b0;
    l2_ready_percent = 100;
    run_flush();
    foreach (round_tags[i])
      if (!lines_of_tag.exists(round_tags[i]) || lines_of_tag[round_tags[i]] != 1)
        fail($sformatf("%s: tag 0x%08h reached L2 as %0d lines, expected one", label, round_tags[i],
                       lines_of_tag.exists(round_tags[i]) ? lines_of_tag[round_tags[i]] : 0));
  endtask

  // The writes of one target after its first element, all in consecutive
  // cycles. Some targets on lines already tested leave a byte out.
  task automatic target_writes(int unsigned index, int line, bit fills);
    bit [30:0] tag = model_tag[line];
    int        first_word = first_word_of(line);
    int        word;
    for (int k = 1; k < 8; k++) begin
      word = (first_word + k) % 8;
      if (!fills)
        model_send(tag, word, k == 4 ? 8'hEF : 8'hFF);
      else case (index % 4)
        1: begin
          model_send(tag, word, 8'h0F);
          model_send(tag, word, 8'hF0);
        end
        2: begin
          if (k == 7) begin
            model_send(tag, word, 8'h81);
            model_send(tag, word, 8'h18);
            model_send(tag, word, 8'h66);
          end
          else
            model_send(tag, word, 8'hFF);
        end
        default:
          model_send(tag, word, 8'hFF);
      endcase
    end
  endtask

  // Recheck round. Each step grants the beats with the target's first hit
  // timed so that the drain's read takes the mask port from it. The hits
  // that follow on the same line cannot know the mask either, so the line
  // can only be found full by the recheck engine, before the next step must
  // take it.
  task automatic lines_recheck(bit invert);
    bit          covered [64] = '{default: 1'b0};
    bit          tried [64] = '{default: 1'b0};
    int unsigned covered_count = 0;
    int unsigned low_count = 0;
    int unsigned index = 0;
    int          line;
    bit          fills;
    lines_setup(invert);
    for (int step = 0; step < 200 && covered_count < 64 && failures == 0; step++) begin
      model_step();
      line = pick_target();
      if (line >= 0) begin
        fills = !covered[line] || index % 5 != 2;
        target_writes(index, line, fills);
        if (!covered[line]) begin
          covered[line] = 1'b1;
          covered_count++;
        end
        index++;
      end
      wait_sent();
      wait_cycles(16);
      lines_refill(invert, index % 8);
    end
    if (failures == 0 && covered_count < 64)
      fail($sformatf("recheck round: only %0d of 64 lines were filled through the recheck", covered_count));
    for (int round = 0; round < 120 && low_count < 63 && failures == 0; round++)
      lines_priority(invert, round, tried, low_count);
    if (failures == 0 && low_count < 63)
      fail($sformatf("recheck round: only %0d of 63 lines took the low part of the priority case", low_count));
    lines_finish("recheck round");
  endtask

  // Recheck priority. A high line with seven known writes gets its last
  // word in the middle of a run of hits on a lower line, and the drain's
  // reads take the port from the first hit of each. Only the high line has
  // seven earlier writes, so only it may be marked, and it must be found
  // full while the low line is still being written. Every line but the
  // last takes the low part once.
  task automatic lines_priority(bit invert, int round, ref bit tried [64], ref int unsigned low_count);
    bit          single [64];
    int          high = -1;
    int          low = -1;
    int          high_word;
    int          low_word;
    bit          high_full;
    int          first = model_oldest();
    int          second = model_oldest(first);
    int unsigned start;

    // Lines with only their first element, but for the two oldest, which the
    // drain's two reads below take
    for (int line = 0; line < 64; line++)
      single[line] = model_open[line] && model_mask[line] == 64'hFF << (8 * first_word_of(line)) &&
                     line != first && line != second;
    for (int pass = 0; pass < 2 && high < 0; pass++)
      for (int line = 0; line < 64 && high < 0; line++)
        if (single[line] && (pass == 1 || !tried[line])) begin
          low = line;
          for (int above = line + 1; above < 64 && high < 0; above++)
            if (single[above])
              high = above;
        end
    if (high < 0) begin
      fail("test error: no pair of lines for the recheck priority case");
      return;
    end
    if (!tried[low]) begin
      tried[low] = 1'b1;
      low_count++;
    end

    high_word = first_word_of(high);
    for (int k = 1; k < 7; k++)
      model_send(model_tag[high], (high_word + k) % 8, 8'hFF);
    high_word = (high_word + 7) % 8;
    wait_sent();
    wait_cycles(12);

    model_step();
    model_step();
    low_word = (first_word_of(low) + 1 + round) % 8;
    model_send(model_tag[low], low_word, 8'h0F);
    model_send(model_tag[low], low_word, 8'h30);
    model_send(model_tag[high], high_word, 8'hFF);
    for (int k = 0; k < 6; k++)
      model_send(model_tag[low], (low_word + 1 + k) % 8, 8'h01 << k);
    high_full = model_full(high);
    start = cycle;
    wait_sent();
    while (cycle < start + 9)
      @(tick);
    model_step();
    if (!high_full || model_slot != high)
      fail($sformatf("test error: line %0d was not the next take of the recheck priority case", high));
    wait_cycles(16);
    lines_refill(invert, round);
  endtask

  // Fill round. Targets are filled with known masks (a mask read, then
  // forwarding), and the beats are granted so that the drain takes a line
  // two edges after its last write: only a line found full by then is
  // taken. Every fifth step fills three targets, whose takes must follow
  // their line numbers. An idle step lets the oldest line go when it is the
  // last one left untested.
  task automatic lines_fill(bit invert);
    bit          covered [64] = '{default: 1'b0};
    int unsigned covered_count = 0;
    int unsigned index = 0;
    int          line;
    int          anchor;
    int          group;
    lines_setup(invert);
    for (int step = 0; step < 200 && covered_count < 64 && failures == 0; step++) begin
      group = step % 5 == 4 ? 3 : 1;
      for (int target = 0; target < group; target++) begin
        line = pick_target();
        anchor = model_oldest();
        if (line < 0 || (covered[line] && !covered[anchor]))
          break;
        target_writes(index, line, 1'b1);
        if (!covered[line]) begin
          covered[line] = 1'b1;
          covered_count++;
        end
        index++;
      end
      wait_sent();
      wait_cycles(2);
      for (int take = 0; take < group; take++) begin
        model_step();
        wait_cycles(10);
      end
      lines_refill(invert, index % 8);
    end
    if (failures == 0 && covered_count < 64)
      fail($sformatf("fill round: only %0d of 64 lines were filled with known masks", covered_count));
    lines_finish("fill round");
  endtask

  // Pair round. With nothing full, each step takes the oldest line, so lines
  // leave in the order they were allocated. A freed line is held back until
  // the next line up is free too, for every pair of neighbours (k, k+1): two
  // free lines then meet in every node of the free-pair tree. With only that
  // pair free, two misses in consecutive cycles must both go through at once.
  task automatic lines_pairs(bit invert);
    bit          paired [63] = '{default: 1'b0};
    int unsigned paired_count = 0;
    int          low;
    int          free_count;
    int unsigned first_edge;
    lines_setup(invert);
    for (int step = 0; step < 260 && paired_count < 63 && failures == 0; step++) begin
      model_step();
      wait_cycles(10);
      while (failures == 0) begin
        free_count = 64 - model_held();
        low = model_lowest_free();
        if (free_count == 0)
          break;
        if (free_count == 2 && !model_valid[low + 1]) begin
          model_send(next_tag(invert), step % 8, 8'hFF);
          model_send(next_tag(invert), (step + 3) % 8, 8'hFF);
          wait_sent();
          first_edge = last_send_cycle - 1;
          wait_cycles(4);
          if (credit_cycles.size() < 2 || credit_cycles[$ - 1] != first_edge + 2 || credit_cycles[$] != first_edge + 3)
            fail($sformatf("lines %0d and %0d free: two misses sent at edges %0d and %0d returned credit at %0d and %0d",
                           low, low + 1, first_edge, first_edge + 1,
                           credit_cycles.size() < 2 ? 0 : credit_cycles[$ - 1], credit_cycles.size() < 1 ? 0 : credit_cycles[$]));
          if (!paired[low]) begin
            paired[low] = 1'b1;
            paired_count++;
          end
          break;
        end
        if (free_count == 1 && low < 63 && !paired[low] && model_valid[low + 1])
          break;
        model_send(next_tag(invert), step % 8, 8'hFF);
        wait_sent();
        wait_cycles(4);
      end
    end
    if (failures == 0 && paired_count < 63)
      fail($sformatf("pair round: only %0d of 63 pairs were tested", paired_count));
    lines_finish("pair round");
  endtask

  task automatic test_lines();
    l2_ready_percent = 100;
    make_tags();
    lines_recheck(1'b0);
    lines_fill(1'b1);
    lines_pairs(1'b0);
    finish_traffic();
  endtask

  // AGE ORDER
  // Beat 0 of an aged line is accepted DRAIN_TIMEOUT + AGE_TO_BEAT edges
  // after its element: the line is written one edge after the element, is
  // aged DRAIN_TIMEOUT edges later, and the registered age test, the take,
  // the read and the beat register follow.
  localparam int unsigned AGE_TO_BEAT = 5;

  // 66 lines, one element each, a fixed number of cycles apart, behind a
  // stopped bank: the age order then fills 63 slots. The bank is released
  // before the first line ages. The oldest lines leave at once under
  // pressure, and every later one exactly when it has aged.
  task automatic test_age();
    bit [15:0]   values [2] = '{16'd400, 16'd1000};
    int unsigned spacings [2] = '{4, 12};
    bit [30:0]   tags [$];
    int unsigned sent [$];
    int unsigned early;
    int          delta;
    l2_ready_percent = 100;
    foreach (values[v]) begin
      timeout = values[v];
      tags.delete();
      sent.delete();
      l2_hold = 1'b1;
      for (int k = 0; k < 66; k++) begin
        tags.push_back(fresh_tag());
        push(tags[k], k % 8, random.next(), 8'(random.range(1, 255)), k == 0 ? 0 : spacings[v] - 1);
        wait_sent();
        sent.push_back(last_send_cycle);
      end
      while (cycle < sent[0] + values[v] - 100)
        @(tick);
      l2_hold = 1'b0;
      while (cycle < sent[65] + values[v] + AGE_TO_BEAT + 20)
        @(tick);
      early = 0;
      foreach (tags[k]) begin
        if (!line_drain_cycle.exists(tags[k])) begin
          fail($sformatf("DRAIN_TIMEOUT %0d: line %0d of the age order not at L2 %0d cycles after its element",
                         values[v], k, cycle - sent[k]));
          continue;
        end
        delta = int'(line_drain_cycle[tags[k]]) - int'(sent[k]) - int'(values[v]);
        if (k > 0 && line_drain_cycle.exists(tags[k - 1]) && line_drain_cycle[tags[k]] <= line_drain_cycle[tags[k - 1]])
          fail($sformatf("DRAIN_TIMEOUT %0d: line %0d of the age order left before line %0d", values[v], k, k - 1));
        if (delta < int'(AGE_TO_BEAT) && early == k)
          early++;
        else if (delta != int'(AGE_TO_BEAT))
          fail($sformatf("DRAIN_TIMEOUT %0d: line %0d of the age order reached L2 %0d cycles after its element, expected %0d",
                         values[v], k, delta + int'(values[v]), values[v] + AGE_TO_BEAT));
      end
      if (early > 24)
        fail($sformatf("DRAIN_TIMEOUT %0d: %0d lines left before they aged", values[v], early));
      run_flush();
    end
    finish_traffic();
  endtask

  // RUN

  function automatic void finish_run();
    finished = 1'b1;
    $display("SUMMARY %s seed %0d: %0d cycles, %0d elements, %0d lines at L2, %0d flushes, %0d failures",
             test_name, seed, cycle, elements_sent, lines_accepted, flushes, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_be = '0;
    ing_tag = '0;
    ing_word = '0;
    cfg_channel = CHANNEL;
    cfg_timeout = 16'h0100;
    ctl_flush_req = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    l2_ready = 1'b0;

    cycle = 0;
    failures = 0;
    failures_printed = 0;
    finished = 1'b0;
    credits = 8;
    credit_stalls = 0;
    first_credit_stall = 0;
    gap_loaded = 1'b0;
    gap_left = 0;
    flush_request = 1'b0;
    l2_hold = 1'b0;
    l2_budget_mode = 1'b0;
    l2_budget = 0;
    l2_ready_percent = 100;
    timeout = 16'h0100;
    order_check = 1'b0;
    beat_seen = 1'b0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    armed = 1'b0;
    quiet = 1'b0;
    held = 1'b0;
    have_beat0 = 1'b0;
    beat1_due = 1'b0;
    elements_sent = 0;
    last_send_cycle = 0;
    lines_accepted = 0;
    last_l2_cycle = 0;
    serial = 0;
    flushes = 0;
    previous_request = 1'b0;
    request_high_since = 0;
    l2_valid_cycles = 0;
    seen_flush_done = 1'b0;
    seen_l2_valid = 1'b0;
    early_check = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    random = new(64'(seed));
    ready_random = new(64'(seed) + 64'd1000);
    noise_random = new(64'(seed) + 64'd2000);
    scoreboard = new(CHANNEL);
    expected_image = new();
    l2_image = new();
    cycle_limit = 60000;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(real'(cycle_limit) * period_ns * 1.5);
        fail("watchdog: simulation time ran out");
        finish_run();
      end
    join_none

    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
    case (test_name)
      "workload":   test_workload();
      "realloc":    test_realloc();
      "misses":     test_misses();
      "full":       test_full();
      "interleave": test_interleave();
      "flush":      test_flush();
      "random":     test_random();
      "reset":      test_reset();
      "lines":      test_lines();
      "age":        test_age();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
