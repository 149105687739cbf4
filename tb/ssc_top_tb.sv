`timescale 1ns/1ps

// Self-checking testbench of ssc_top.
module ssc_top_tb;
  import ssc_ref_pkg::*;

  // CLOCKS AND RESETS

  real  period_ns;
  real  pclk_period_ns;
  real  pclk_offset_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // DUT PORTS

  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  logic          elem_valid;
  logic          elem_ready;
  logic          elem_last;
  logic [7:0]    elem_lane_valid;
  logic [511:0]  elem_data;
  logic [63:0]   elem_be;
  logic [319:0]  elem_addr;
  logic [63:0]   elem_index;
  logic          elem_flush_req;
  logic          elem_flush_done;

  logic [7:0]    l2_valid;
  logic [7:0]    l2_ready;
  logic [279:0]  l2_addr;
  logic [2047:0] l2_data;
  logic [255:0]  l2_mask;
  logic [7:0]    l2_last;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;

  ssc_top dut (.*);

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
  ssc_random          flush_random;
  ssc_random          apb_random;
  ssc_random          reset_random;
  ssc_line_scoreboard scoreboard [8];
  ssc_memory_image    expected_image;
  ssc_memory_image    l2_image;
  ssc_order_model     order_model;
  ssc_register_model  registers;
  ssc_flush_model     flush_model;

  function automatic void fail(string message);
    failures++;
    if (failures_printed < 40) begin
      failures_printed++;
      $display("FAIL %s cycle %0d: %s", test_name, cycle, message);
      if (failures_printed == 40)
        $display("FAIL %s: further failures are counted but not printed", test_name);
    end
  endfunction

  // ELEMENT DRIVER

  typedef struct {
    bit [7:0]    lane_valid;
    bit [511:0]  data;
    bit [63:0]   be;
    bit [319:0]  addr;
    bit [63:0]   index;
    bit          last;
    int unsigned gap;         // idle cycles before the beat is offered
    bit          with_flush;  // raise elem_flush_req at the edge that takes it
  } beat_t;

  beat_t       beat_queue[$];
  bit          beat_taken;
  bit          gap_loaded;
  int unsigned gap_left;
  bit          flush_request;
  bit [7:0]    l2_hold;
  int unsigned l2_ready_percent [8];

  always @(negedge clk) begin
    if (beat_taken) begin
      void'(beat_queue.pop_front());
      gap_loaded = 1'b0;
    end
    if (beat_queue.size() != 0 && !gap_loaded) begin
      gap_left = beat_queue[0].gap;
      gap_loaded = 1'b1;
    end
    if (beat_queue.size() != 0 && gap_left == 0) begin
      elem_valid = 1'b1;
      elem_lane_valid = beat_queue[0].lane_valid;
      elem_data = beat_queue[0].data;
      elem_be = beat_queue[0].be;
      elem_addr = beat_queue[0].addr;
      elem_index = beat_queue[0].index;
      elem_last = beat_queue[0].last;
      if (beat_queue[0].with_flush && elem_ready === 1'b1)
        flush_request = 1'b1;
    end
    else begin
      if (gap_left != 0)
        gap_left--;
      elem_valid = 1'b0;
    end
    elem_flush_req = flush_request;

    // The banks share rst_n, so they take nothing while it is low.
    for (int c = 0; c < 8; c++)
      l2_ready[c] = rst_n === 1'b1 && !l2_hold[c] && ready_random.percent(l2_ready_percent[c]);
  end

  // MONITOR STATE

  int unsigned core_low_edges;
  int unsigned core_high_edges;
  bit          core_armed;
  bit          core_quiet;        // elem_ready and elem_flush_done must be low
  bit          slices_quiet;      // every l2_valid must be low
  int unsigned apb_low_edges;
  int unsigned apb_high_edges;
  bit          apb_armed;
  bit          apb_quiet;

  bit          held [8];
  logic [34:0] held_addr [8];
  logic [255:0] held_data [8];
  logic [31:0] held_mask [8];
  logic        held_last [8];
  bit          have_beat0 [8];
  bit          beat1_due [8];
  bit [34:0]   beat0_addr [8];
  bit [255:0]  beat0_data [8];
  bit [31:0]   beat0_mask [8];

  int unsigned elements_accepted;
  int unsigned beats_accepted;
  int unsigned lines_accepted;
  int unsigned last_accept_cycle;
  int unsigned stall_cycles;        // edges with a beat offered and not taken
  int unsigned last_stall_cycle;
  int unsigned serial;
  int unsigned error_beats;
  int unsigned ready_due;           // edge by which elem_ready must rise after a flush
  int unsigned apb_accesses;
  int unsigned l2_valid_cycles;     // edges with any l2_valid high

  bit          seen_elem_ready;
  bit          seen_flush_done;
  bit [7:0]    seen_l2_valid;

  bit          record_lines;
  int unsigned line_drain_cycle [bit [33:0]];   // beat 0 of {tag, channel}
  int unsigned line_first_cycle [bit [33:0]];   // its first element
  bit [30:0]   line_order [8][$];

  function automatic bit all_empty();
    for (int c = 0; c < 8; c++)
      if (!scoreboard[c].empty())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unsigned all_pending();
    int unsigned count = 0;
    for (int c = 0; c < 8; c++)
      count += scoreboard[c].pending();
    return count;
  endfunction

  // Data in flight is lost by a core reset, so every core-side model starts again.
  function automatic void core_released();
    for (int c = 0; c < 8; c++) begin
      scoreboard[c].clear();
      held[c] = 1'b0;
      have_beat0[c] = 1'b0;
      beat1_due[c] = 1'b0;
    end
    expected_image.clear();
    l2_image.clear();
    order_model.reset();
    flush_model.reset(cycle);
    ready_due = 0;
  endfunction

  // L2 PORTS

  function automatic void take_l2_beat(int c, bit [34:0] addr, bit [255:0] data, bit [31:0] mask);
    string       reason;
    int unsigned first_cycle;
    bit [33:0]   key;
    l2_image.write_beat(addr, data, mask);
    if (!addr[0]) begin
      if (have_beat0[c])
        fail($sformatf("channel %0d: beat 0 of 0x%09h follows beat 0 of 0x%09h", c, addr, beat0_addr[c]));
      have_beat0[c] = 1'b1;
      beat1_due[c] = 1'b1;
      beat0_addr[c] = addr;
      beat0_data[c] = data;
      beat0_mask[c] = mask;
      if (record_lines) begin
        key = {addr[34:4], 3'(c)};
        line_drain_cycle[key] = cycle;
      end
      return;
    end
    if (!have_beat0[c]) begin
      fail($sformatf("channel %0d: beat 1 of 0x%09h without its beat 0", c, addr));
      return;
    end
    have_beat0[c] = 1'b0;
    if (addr[34:1] != beat0_addr[c][34:1]) begin
      fail($sformatf("channel %0d: beat 1 address 0x%09h does not follow beat 0 address 0x%09h", c, addr, beat0_addr[c]));
      return;
    end
    reason = scoreboard[c].match_line(addr[34:4], {mask, beat0_mask[c]}, {data, beat0_data[c]}, first_cycle);
    if (reason != "")
      fail(reason);
    lines_accepted++;
    if (record_lines) begin
      key = {addr[34:4], 3'(c)};
      line_first_cycle[key] = first_cycle;
      line_order[c].push_back(addr[34:4]);
    end
  endfunction

  function automatic void check_l2(int c);
    logic        valid;
    logic        ready;
    logic [34:0] addr;
    logic [255:0] data;
    logic [31:0] mask;
    logic        last;
    valid = l2_valid[c];
    ready = l2_ready[c];
    addr = l2_addr[35*c +: 35];
    data = l2_data[256*c +: 256];
    mask = l2_mask[32*c +: 32];
    last = l2_last[c];

    if (!core_armed)
      return;
    if (rst_n !== 1'b1 || slices_quiet) begin
      held[c] = 1'b0;
      beat1_due[c] = 1'b0;
      if (slices_quiet && valid !== 1'b0)
        fail($sformatf("channel %0d: l2_valid is %b while the core is in reset", c, valid));
      if (!slices_quiet && valid === 1'b1 && ready === 1'b1)
        take_l2_beat(c, addr, data, mask);
      return;
    end

    if (held[c]) begin
      if (valid !== 1'b1)
        fail($sformatf("channel %0d: l2_valid fell before beat 0x%09h was accepted", c, held_addr[c]));
      else if (addr !== held_addr[c] || mask !== held_mask[c] || data !== held_data[c] || last !== held_last[c])
        fail($sformatf("channel %0d: beat 0x%09h changed while waiting for l2_ready", c, held_addr[c]));
    end
    held[c] = 1'b0;

    if (beat1_due[c]) begin
      beat1_due[c] = 1'b0;
      if (valid !== 1'b1 || addr[0] !== 1'b1)
        fail($sformatf("channel %0d: beat 1 of 0x%09h is not offered in the cycle after beat 0", c, beat0_addr[c]));
    end

    if (valid === 1'b1) begin
      if ($isunknown(addr) || $isunknown(mask) || $isunknown(last))
        fail($sformatf("channel %0d: unknown address, mask or l2_last on a valid beat", c));
      if (last !== addr[0])
        fail($sformatf("channel %0d: l2_last is %b on beat %0d of 0x%09h", c, last, addr[0], addr));
      if (addr[3:1] != 3'(c))
        fail($sformatf("channel %0d: beat address 0x%09h names channel %0d", c, addr, addr[3:1]));
      if (ready === 1'b1)
        take_l2_beat(c, addr, data, mask);
      else begin
        held[c] = 1'b1;
        held_addr[c] = addr;
        held_data[c] = data;
        held_mask[c] = mask;
        held_last[c] = last;
      end
    end
  endfunction

  // ELEMENT BUS

  function automatic void take_beat();
    error_event_t error;
    element_t     element;
    error = order_model.check_beat(elem_lane_valid, elem_index, elem_addr, elem_last);
    if (error.valid) begin
      registers.error_event(error);
      error_beats++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (elem_lane_valid[lane]) begin
        element.addr = elem_addr[40*lane +: 40];
        element.data = elem_data[64*lane +: 64];
        element.be = elem_be[8*lane +: 8];
        element.serial = serial;
        element.cycle = cycle;
        serial++;
        scoreboard[element.addr[8:6]].add(element);
        expected_image.write_element(element.addr, element.data, element.be);
        elements_accepted++;
      end
    end
    beats_accepted++;
    last_accept_cycle = cycle;
  endfunction

  // Runs at every clk edge on the values sampled there.
  function automatic void monitor_edge();
    bit    sampled;
    bit    done_rose;
    bit    ready_rule;
    string fault;
    cycle++;

    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 10)
        core_armed = 1'b1;
    end
    else begin
      if (core_low_edges != 0)
        core_released();
      core_low_edges = 0;
      core_high_edges++;
    end
    // The synchronizer takes two or three edges and a synchronous reset one
    // more. The slices see it through the reset pipeline, whose depth the
    // release bound of 8 cycles caps.
    core_quiet = core_armed && ((rst_n !== 1'b1 && core_low_edges >= 5) || (rst_n === 1'b1 && core_high_edges <= 2));
    slices_quiet = core_armed && ((rst_n !== 1'b1 && core_low_edges >= 10) || (rst_n === 1'b1 && core_high_edges <= 2));

    if (core_armed && $isunknown({elem_ready, elem_flush_done, l2_valid, l2_last}))
      fail($sformatf("unknown control output: elem_ready %b elem_flush_done %b l2_valid %b l2_last %b",
                     elem_ready, elem_flush_done, l2_valid, l2_last));
    if (core_quiet && (elem_ready !== 1'b0 || elem_flush_done !== 1'b0))
      fail($sformatf("elem_ready %b, elem_flush_done %b while the core is in reset", elem_ready, elem_flush_done));

    seen_elem_ready = elem_ready === 1'b1;
    seen_flush_done = elem_flush_done === 1'b1;
    seen_l2_valid = l2_valid;
    if (l2_valid !== 8'h00)
      l2_valid_cycles++;

    // Flush first: a done seen now was decided before this edge's L2 beats.
    if (rst_n === 1'b1 && !core_quiet) begin
      ready_rule = flush_model.state == FLUSH_DRAINING || (flush_model.state == FLUSH_DONE && elem_flush_done === 1'b1);
      if (ready_rule && elem_ready === 1'b1)
        fail("elem_ready is high during a flush");
      fault = flush_model.step(elem_flush_req === 1'b1, elem_flush_done === 1'b1, all_empty(), cycle, sampled, done_rose);
      if (fault != "")
        fail($sformatf("%s (%0d elements pending)", fault, all_pending()));
      if (done_rose)
        for (int c = 0; c < 8; c++)
          if (scoreboard[c].empty())
            scoreboard[c].settle();
      if (flush_model.state == FLUSH_IDLE && flush_model.idle_cycle == cycle && !sampled && flush_model.completed != 0)
        ready_due = cycle + 3;
      if (ready_due != 0) begin
        if (elem_ready === 1'b1 || sampled)
          ready_due = 0;
        else if (cycle >= ready_due) begin
          fail("elem_ready did not rise after elem_flush_done fell");
          ready_due = 0;
        end
      end
    end

    for (int c = 0; c < 8; c++)
      check_l2(c);

    beat_taken = elem_valid === 1'b1 && elem_ready === 1'b1;
    if (beat_taken)
      take_beat();
    else if (elem_valid === 1'b1 && rst_n === 1'b1 && !core_quiet) begin
      stall_cycles++;
      last_stall_cycle = cycle;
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

  // APB

  bit apb_busy;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= 5)
        apb_armed = 1'b1;
    end
    else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    apb_quiet = apb_armed && ((presetn !== 1'b1 && apb_low_edges >= 5) || (presetn === 1'b1 && apb_high_edges <= 2));
    if (apb_armed && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      fail($sformatf("unknown APB output: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
    if (apb_quiet && (apb_pready !== 1'b0 || apb_irq !== 1'b0))
      fail($sformatf("apb_pready %b, apb_irq %b while the APB domain is in reset", apb_pready, apb_irq));
  end

  // Every access must end in its first access cycle; allowed_waits admits
  // the cycles in which the APB domain is still leaving reset. A caller at
  // a falling pclk edge can start the setup phase at once.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, input int unsigned allowed_waits = 0,
                            input bit at_once = 1'b0);
    int unsigned waits = 0;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    if (!at_once)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > allowed_waits + 64)
        break;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
    else if (waits > allowed_waits)
      fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read", addr, waits));
    if (write && rdata != 32'h0)
      fail($sformatf("apb_prdata is 0x%08h during a write of 0x%03h", rdata, addr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input int unsigned allowed_waits = 0);
    bit [31:0] rdata;
    bit        slverr;
    apb_access(1'b1, addr, data, rdata, slverr, allowed_waits);
    if (slverr != !registers.mapped(addr))
      fail($sformatf("APB write of 0x%03h: pslverr %b", addr, slverr));
    if (!slverr)
      registers.write(addr, data);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input int unsigned allowed_waits = 0,
                          input bit at_once = 1'b0);
    bit slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr, allowed_waits, at_once);
    if (slverr != !registers.mapped(addr))
      fail($sformatf("APB read of 0x%03h: pslverr %b", addr, slverr));
    if (slverr && data != 32'h0)
      fail($sformatf("APB read of unmapped 0x%03h returns 0x%08h", addr, data));
  endtask

  task automatic apb_check(input bit [11:0] addr, input int unsigned allowed_waits = 0, input bit at_once = 1'b0);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] known;
    apb_read(addr, data, allowed_waits, at_once);
    expected = registers.read(addr, known);
    if (((data ^ expected) & known) != 0)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h in bits 0x%08h", addr, data, expected, known));
  endtask

  task automatic apb_check_all();
    for (int r = 0; r < 7; r++)
      if (r != 2)
        apb_check(12'(4 * r));
  endtask

  // STATUS is sampled a few pclk cycles late.
  task automatic check_status(bit core_reset, bit idle, bit flush);
    bit [31:0] data;
    wait_pclk(5);
    apb_read(REG_STATUS, data);
    if (data != {29'b0, flush, idle, core_reset})
      fail($sformatf("STATUS reads 0x%08h, expected CORE_RESET %b IDLE %b FLUSH %b", data, core_reset, idle, flush));
  endtask

  task automatic check_irq();
    repeat (4)
      @(posedge pclk);
    if (apb_irq !== registers.irq())
      fail($sformatf("apb_irq is %b with IRQ_EN %b and ERR_STATUS %b", apb_irq, registers.irq_enable, registers.error_status));
  endtask

  // TEST HELPERS

  localparam int unsigned TRANSFER_PCLK = 16;   // configuration bound, plus 8 clk cycles

  task automatic wait_cycles(int unsigned count);
    repeat (count)
      @(tick);
  endtask

  task automatic wait_pclk(int unsigned count);
    repeat (count)
      @(posedge pclk);
  endtask

  // Long enough for a TIMEOUT value or an error event to cross.
  task automatic wait_transfer();
    wait_pclk(TRANSFER_PCLK + 2);
    wait_cycles(10);
  endtask

  task automatic wait_beats_taken();
    int unsigned waited = 0;
    while (beat_queue.size() != 0 && waited < 20000) begin
      @(tick);
      waited++;
    end
    if (beat_queue.size() != 0)
      fail($sformatf("%0d beats were never accepted", beat_queue.size()));
  endtask

  task automatic wait_empty(int unsigned limit);
    int unsigned waited = 0;
    while (!all_empty() && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!all_empty())
      fail($sformatf("%0d elements still pending %0d cycles on", all_pending(), limit));
  endtask

  task automatic run_flush(int unsigned limit = 4000);
    int unsigned waited = 0;
    flush_request = 1'b1;
    while (!seen_flush_done && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!seen_flush_done)
      fail($sformatf("flush not done after %0d cycles with %0d elements pending", limit, all_pending()));
    flush_request = 1'b0;
    waited = 0;
    while (seen_flush_done && waited < 200) begin
      @(tick);
      waited++;
    end
    if (seen_flush_done)
      fail("elem_flush_done stays high after the request fell");
    wait_cycles(2);
  endtask

  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  // Both resets together, held past every minimum length.
  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(6);
    wait_cycles(4);
    @(negedge pclk);
    presetn = 1'b1;
    registers.reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(16);
    wait_transfer();
  endtask

  function automatic bit [511:0] random_bits512();
    bit [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = random.next();
    return value;
  endfunction

  function automatic bit [319:0] random_bits320();
    bit [319:0] value;
    for (int i = 0; i < 5; i++)
      value[64*i +: 64] = random.next();
    return value;
  endfunction

  // Invalid lanes carry noise, which the coalescer must ignore.
  function automatic beat_t empty_beat();
    beat_t beat;
    beat.lane_valid = 8'h00;
    beat.data = random_bits512();
    beat.be = random.next();
    beat.addr = random_bits320();
    beat.index = random.next();
    beat.last = 1'b0;
    beat.gap = 0;
    beat.with_flush = 1'b0;
    return beat;
  endfunction

  function automatic void set_lane(inout beat_t beat, input int lane, input bit [39:0] addr,
                                   input bit [63:0] data, input bit [7:0] be);
    beat.lane_valid[lane] = 1'b1;
    beat.addr[40*lane +: 40] = addr;
    beat.data[64*lane +: 64] = data;
    beat.be[8*lane +: 8] = be;
  endfunction

  // Numbers the valid lanes in lane order within a running store.
  int unsigned store_index;

  function automatic void number_lanes(inout beat_t beat);
    for (int lane = 0; lane < 8; lane++) begin
      if (beat.lane_valid[lane]) begin
        beat.index[8*lane +: 8] = 8'(store_index);
        store_index++;
      end
    end
    if (store_index > 240 || random.percent(3)) begin
      beat.last = 1'b1;
      store_index = 0;
    end
  endfunction

  function automatic bit [39:0] element_address(bit [30:0] tag, int channel, int word);
    return {tag, 3'(channel), 3'(word), 3'b000};
  endfunction

  function automatic bit [30:0] fresh_tag();
    return 31'(random.next());
  endfunction

  // LINE STREAMS

  // Each channel fills one line at a time with the next words of a shuffled order.
  bit [30:0]   stream_tag [8];
  bit [2:0]    stream_words [8][8];
  int unsigned stream_left [8];
  int unsigned stream_position [8];
  bit          stream_full [8];
  int unsigned stream_sizes [$];

  function automatic void stream_reset();
    for (int c = 0; c < 8; c++)
      stream_left[c] = 0;
  endfunction

  function automatic void stream_element(int channel, output bit [39:0] addr, output bit [63:0] data, output bit [7:0] be);
    bit [2:0] swap;
    int unsigned pick;
    if (stream_left[channel] == 0) begin
      stream_tag[channel] = fresh_tag();
      stream_left[channel] = stream_sizes[random.below(stream_sizes.size())];
      stream_full[channel] = stream_left[channel] == 8 && random.percent(70);
      stream_position[channel] = 0;
      for (int w = 0; w < 8; w++)
        stream_words[channel][w] = 3'(w);
      for (int w = 7; w > 0; w--) begin
        pick = random.below(w + 1);
        swap = stream_words[channel][w];
        stream_words[channel][w] = stream_words[channel][pick];
        stream_words[channel][pick] = swap;
      end
    end
    addr = element_address(stream_tag[channel], channel, stream_words[channel][stream_position[channel]]);
    data = random.next();
    be = stream_full[channel] || random.percent(60) ? 8'hFF : 8'(random.range(1, 255));
    stream_position[channel]++;
    stream_left[channel]--;
  endfunction

  function automatic beat_t stream_beat(bit [23:0] map);
    beat_t      beat = empty_beat();
    bit [39:0]  addr;
    bit [63:0]  data;
    bit [7:0]   be;
    for (int lane = 0; lane < 8; lane++) begin
      stream_element(map[3*lane +: 3], addr, data, be);
      set_lane(beat, lane, addr, data, be);
    end
    number_lanes(beat);
    return beat;
  endfunction

  // Sixteen lines a channel: every first word, then every second word, then new lines.
  bit [30:0]   interleave_tag [8][16];
  int unsigned interleave_step [8];

  function automatic void interleave_element(int channel, output bit [39:0] addr, output bit [63:0] data, output bit [7:0] be);
    int unsigned line = interleave_step[channel] % 16;
    int unsigned phase = (interleave_step[channel] / 16) % 2;
    if (interleave_step[channel] % 32 == 0)
      for (int i = 0; i < 16; i++)
        interleave_tag[channel][i] = fresh_tag();
    addr = element_address(interleave_tag[channel][line], channel, phase);
    data = random.next();
    be = 8'hFF;
    interleave_step[channel]++;
  endfunction

  // Keeps the driver a few beats ahead until count beats are queued.
  task automatic feed_stream(int unsigned count, bit [23:0] fixed_map, bit use_fixed, bit interleave,
                             output int unsigned first_cycle, output int unsigned last_cycle);
    beat_t       beat;
    bit [23:0]   map;
    bit [39:0]   addr;
    bit [63:0]   data;
    bit [7:0]    be;
    int unsigned queued = 0;
    int unsigned taken_before = beats_accepted;
    first_cycle = 0;
    while (queued < count) begin
      while (beat_queue.size() < 4 && queued < count) begin
        map = use_fixed ? fixed_map : random.permutation();
        if (interleave) begin
          beat = empty_beat();
          for (int lane = 0; lane < 8; lane++) begin
            interleave_element(map[3*lane +: 3], addr, data, be);
            set_lane(beat, lane, addr, data, be);
          end
          number_lanes(beat);
        end
        else
          beat = stream_beat(map);
        beat_queue.push_back(beat);
        queued++;
      end
      @(tick);
      if (first_cycle == 0 && beats_accepted != taken_before)
        first_cycle = last_accept_cycle;
    end
    wait_beats_taken();
    last_cycle = last_accept_cycle;
  endtask

  // Beats offered back to back must be taken at consecutive edges.
  task automatic check_no_stall(string label, int unsigned count, int unsigned first_cycle, int unsigned last_cycle,
                                int unsigned stalls_before);
    if (last_cycle - first_cycle + 1 != count)
      fail($sformatf("%s: %0d beats took %0d cycles, with elem_ready low in %0d, the last %0d cycles after the first beat",
                     label, count, last_cycle - first_cycle + 1, stall_cycles - stalls_before,
                     last_stall_cycle - first_cycle));
  endtask

  // One element to a fresh line on each listed channel; each line must reach
  // L2 between low and high cycles after the edge that took its element.
  task automatic check_drain_time(bit [7:0] channels, int unsigned low, int unsigned high, string label);
    beat_t       beat = empty_beat();
    bit [30:0]   tag [8];
    bit [33:0]   key;
    int unsigned accepted;
    int unsigned waited = 0;
    bit          all_seen;
    int unsigned latency;
    record_lines = 1'b1;
    for (int c = 0; c < 8; c++) begin
      tag[c] = fresh_tag();
      if (channels[c])
        set_lane(beat, c, element_address(tag[c], c, random.below(8)), random.next(), 8'(random.range(1, 255)));
    end
    number_lanes(beat);
    beat_queue.push_back(beat);
    wait_beats_taken();
    accepted = last_accept_cycle;
    do begin
      @(tick);
      waited++;
      all_seen = 1'b1;
      for (int c = 0; c < 8; c++)
        if (channels[c] && !line_drain_cycle.exists({tag[c], 3'(c)}))
          all_seen = 1'b0;
    end while (!all_seen && waited < high + 20);
    for (int c = 0; c < 8; c++) begin
      if (channels[c]) begin
        key = {tag[c], 3'(c)};
        if (!line_drain_cycle.exists(key))
          fail($sformatf("%s: channel %0d line not at L2 %0d cycles after its element, expected %0d to %0d",
                         label, c, waited, low, high));
        else begin
          latency = line_drain_cycle[key] - accepted;
          if (latency < low || latency > high)
            fail($sformatf("%s: channel %0d line reached L2 %0d cycles after its element, expected %0d to %0d",
                           label, c, latency, low, high));
        end
      end
    end
  endtask

  // Drain window for one line at a given DRAIN_TIMEOUT, from acceptance to beat 0.
  function automatic int unsigned drain_low(int unsigned timeout);
    return timeout + 5;
  endfunction

  function automatic int unsigned drain_high(int unsigned timeout);
    return timeout + 40;
  endfunction

  task automatic set_timeout(bit [15:0] value);
    apb_write(REG_TIMEOUT, {16'h0, value});
    wait_transfer();
  endtask

  task automatic all_ready();
    for (int c = 0; c < 8; c++)
      l2_ready_percent[c] = 100;
    l2_hold = 8'h00;
  endtask

  // Final flush and whole-run checks.
  task automatic finish_traffic();
    string first;
    int unsigned differences;
    wait_beats_taken();
    run_flush();
    if (!all_empty())
      fail($sformatf("%0d elements never reached L2", all_pending()));
    differences = expected_image.compare(l2_image, first);
    if (differences != 0)
      fail($sformatf("L2 image differs from the element order in %0d bytes, first %s", differences, first));
  endtask

  // TESTS

  task automatic test_workload();
    int unsigned start_cycle;
    int unsigned start_elements;
    int unsigned start_stalls;
    int unsigned window = 3000;
    int unsigned first_cycle;
    int unsigned last_cycle;
    real         rate;
    reset_all();
    set_timeout(16'hFFFF);
    all_ready();
    stream_sizes = '{2, 2, 3, 4, 5, 8, 8};
    stream_reset();
    fork
      feed_stream(600 + window + 200, 24'h0, 1'b0, 1'b0, first_cycle, last_cycle);
      begin
        wait_cycles(600);
        start_cycle = cycle;
        start_elements = elements_accepted;
        start_stalls = stall_cycles;
        wait_cycles(window);
        rate = real'(elements_accepted - start_elements) / real'(cycle - start_cycle);
        rate = $floor(rate * 1000.0) / 1000.0;
        $display("FIGURE elements_per_cycle %0.3f", rate);
        if (elements_accepted - start_elements < 8 * window)
          fail($sformatf("workload: %0d elements in %0d cycles (%0d stalled beats) with distinct channels on every beat",
                         elements_accepted - start_elements, window, stall_cycles - start_stalls));
      end
    join
    finish_traffic();
  endtask

  // Random traffic, flushes and DRAIN_TIMEOUT values
  bit          traffic_done;
  bit          flusher_idle;

  task automatic random_flusher();
    int unsigned waited;
    bit          again;
    flusher_idle = 1'b0;
    while (!traffic_done) begin
      wait_cycles(flush_random.range(80, 400));
      if (traffic_done)
        break;
      if (beat_queue.size() != 0 && flush_random.percent(50))
        beat_queue[beat_queue.size() - 1].with_flush = 1'b1;
      else
        flush_request = 1'b1;
      waited = 0;
      while (!flush_request && waited < 2000) begin
        @(tick);
        waited++;
      end
      do begin
        again = flush_random.percent(25);
        flush_handshake(again);
      end while (again);
    end
    flusher_idle = 1'b1;
  endtask

  // Waits for done and drops the request. With again set the request rises
  // once more before done has fallen, which must start a new flush.
  task automatic flush_handshake(bit again);
    int unsigned waited = 0;
    while (!seen_flush_done && waited < 6000) begin
      @(tick);
      waited++;
    end
    if (!seen_flush_done)
      fail($sformatf("flush not done after 6000 cycles with %0d elements pending", all_pending()));
    wait_cycles(flush_random.below(4));
    flush_request = 1'b0;
    if (again) begin
      wait_cycles(1 + flush_random.below(3));
      flush_request = 1'b1;
    end
    waited = 0;
    while (seen_flush_done && waited < 200) begin
      @(tick);
      waited++;
    end
    if (seen_flush_done)
      fail("elem_flush_done stays high after the request fell");
  endtask

  task automatic random_timeouts();
    bit [15:0] choices [$] = '{16'd0, 16'd1, 16'd3, 16'd16, 16'd64, 16'd200, 16'd1000, 16'hFFFF};
    bit [15:0] value;
    while (!traffic_done) begin
      wait_pclk(apb_random.range(10, 60));
      if (traffic_done)
        break;
      value = apb_random.percent(80) ? choices[apb_random.below(choices.size())] : 16'(apb_random.next());
      apb_write(REG_TIMEOUT, {16'h0, value});
      if (apb_random.percent(30))
        apb_check(REG_TIMEOUT);
    end
  endtask

  task automatic random_traffic(int unsigned phases, bit with_errors);
    bit [39:0]   pool [$];
    int unsigned pool_channels;
    int unsigned words;
    int unsigned lane_chance;
    int unsigned kind;
    beat_t       beat;
    bit [39:0]   line;
    bit [7:0]    be;
    bit [7:0]    swap;
    int unsigned queued;
    for (int phase = 0; phase < phases; phase++) begin
      kind = random.below(4);
      pool.delete();
      case (kind)
        0: begin   // few lines, few words
          pool_channels = random.range(1, 3);
          for (int i = 0; i < random.range(2, 6); i++)
            pool.push_back(element_address(fresh_tag() & 31'h3, random.below(pool_channels) * 3 % 8, 0));
          words = random.range(1, 3);
        end
        1: begin   // spread over every channel
          for (int i = 0; i < 48; i++)
            pool.push_back(element_address(fresh_tag(), random.below(8), 0));
          words = 8;
        end
        2: begin   // more lines than one slice holds
          for (int i = 0; i < 90; i++)
            pool.push_back(element_address(fresh_tag(), 5, 0));
          words = 8;
        end
        default: begin
          for (int i = 0; i < 12; i++)
            pool.push_back(element_address(fresh_tag() & 31'hF, random.below(8), 0));
          words = random.range(2, 8);
        end
      endcase
      for (int c = 0; c < 8; c++) begin
        case (random.below(4))
          0: l2_ready_percent[c] = 100;
          1: l2_ready_percent[c] = 70;
          2: l2_ready_percent[c] = 30;
          default: l2_ready_percent[c] = random.percent(50) ? 100 : 5;
        endcase
      end
      lane_chance = random.percent(30) ? 100 : random.range(10, 90);
      queued = 0;
      while (queued < 150) begin
        while (beat_queue.size() < 3 && queued < 150) begin
          beat = empty_beat();
          for (int lane = 0; lane < 8; lane++) begin
            if (random.percent(lane_chance)) begin
              line = pool[random.below(pool.size())];
              line[5:3] = 3'(random.below(words));
              if (with_errors && random.percent(1))
                line[2:0] = 3'(random.range(1, 7));
              case (random.below(10))
                0: be = 8'h00;
                1, 2: be = 8'hFF;
                default: be = 8'(random.next());
              endcase
              set_lane(beat, lane, line, random.next(), be);
            end
          end
          number_lanes(beat);
          if (with_errors && random.percent(2)) begin
            swap = beat.index[7:0];
            beat.index[7:0] = beat.index[15:8];
            beat.index[15:8] = swap;
          end
          beat.gap = random.percent(70) ? 0 : random.range(1, 6);
          beat_queue.push_back(beat);
          queued++;
        end
        @(tick);
      end
    end
  endtask

  task automatic test_random();
    reset_all();
    set_timeout(16'(random.range(0, 300)));
    traffic_done = 1'b0;
    flusher_idle = 1'b1;
    fork
      random_flusher();
      random_timeouts();
    join_none
    random_traffic(14, 1'b1);
    traffic_done = 1'b1;
    while (!flusher_idle || apb_busy)
      @(tick);
    all_ready();
    finish_traffic();
    wait_transfer();
    apb_check_all();
    check_status(1'b0, 1'b1, 1'b0);
  endtask

  // Flush cases
  task automatic test_flush();
    beat_t       beat;
    int unsigned waited;
    int unsigned started;
    bit [30:0]   tag;
    reset_all();
    set_timeout(16'hFFFF);
    all_ready();

    // A flush with nothing staged completes in a few cycles.
    flush_request = 1'b1;
    started = cycle;
    waited = 0;
    while (!seen_flush_done && waited < 40) begin
      @(tick);
      waited++;
    end
    if (!seen_flush_done)
      fail("flush with nothing staged not done in 40 cycles");
    check_status(1'b0, 1'b1, 1'b1);
    flush_request = 1'b0;
    wait_cycles(20);
    check_status(1'b0, 1'b1, 1'b0);

    // Request raised with a valid beat whose channels are held back.
    for (int round = 0; round < 4; round++) begin
      stream_sizes = '{2, 3};
      stream_reset();
      for (int i = 0; i < 6; i++)
        beat_queue.push_back(stream_beat(random.permutation()));
      beat = empty_beat();
      tag = fresh_tag();
      for (int lane = 0; lane < 8; lane++)
        set_lane(beat, lane, element_address(tag, lane % 2 == 0 ? 3 : 5, lane), random.next(), 8'hFF);
      number_lanes(beat);
      beat.with_flush = 1'b1;
      beat.gap = round;
      beat_queue.push_back(beat);
      l2_hold = round % 2 == 0 ? 8'b0010_1000 : 8'b1111_1111;
      wait_beats_taken();
      wait_cycles(60);
      if (seen_flush_done)
        fail("elem_flush_done is high while the flushed beat's channels are held");
      check_status(1'b0, 1'b0, 1'b1);
      l2_hold = 8'h00;
      waited = 0;
      while (!seen_flush_done && waited < 400) begin
        @(tick);
        waited++;
      end
      if (!seen_flush_done)
        fail("flush not done 400 cycles after the L2 ports were released");
      wait_cycles(round);
      flush_request = 1'b0;
      wait_cycles(30);
    end

    // A second request before done falls is a new flush, taken after done falls.
    for (int gap = 0; gap < 8; gap++) begin
      stream_sizes = '{2, 4, 8};
      stream_reset();
      for (int i = 0; i < 8; i++)
        beat_queue.push_back(stream_beat(random.permutation()));
      wait_beats_taken();
      run_flush_first_part();
      flush_request = 1'b0;
      wait_cycles(gap + 1);
      beat = empty_beat();
      tag = fresh_tag();
      set_lane(beat, 0, element_address(tag, 6, 1), random.next(), 8'hFF);
      set_lane(beat, 3, element_address(tag, 6, 2), random.next(), 8'h0F);
      number_lanes(beat);
      if (gap % 2 == 0)
        flush_request = 1'b1;
      else
        beat.with_flush = 1'b1;
      l2_hold[6] = 1'b1;
      beat_queue.push_back(beat);
      waited = 0;
      while (seen_flush_done && waited < 100) begin
        @(tick);
        waited++;
      end
      if (seen_flush_done)
        fail($sformatf("second request %0d cycles after the first fell: elem_flush_done never fell", gap));
      wait_cycles(50);
      if (seen_flush_done && beat_queue.size() == 0)
        fail($sformatf("second flush done while its beat's channel is held (gap %0d)", gap));
      l2_hold[6] = 1'b0;
      waited = 0;
      while (!seen_flush_done && waited < 400) begin
        @(tick);
        waited++;
      end
      if (!seen_flush_done)
        fail($sformatf("second flush not done (gap %0d)", gap));
      flush_request = 1'b0;
      while (seen_flush_done)
        @(tick);
      wait_beats_taken();
      run_flush();
    end

    // Flushes back to back with traffic in between
    stream_sizes = '{2, 3, 5, 8};
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < random.range(1, 6); i++)
        beat_queue.push_back(stream_beat(random.permutation()));
      beat_queue[beat_queue.size() - 1].with_flush = random.percent(50);
      wait_beats_taken();
      run_flush();
    end

    // Flush taken with the last beats, whose channels need two to eight waves
    // each, so the marker is raised while those waves are still launching
    for (int round = 0; round < 14; round++) begin
      int unsigned per_channel = 2 + round % 7;
      int unsigned beats = 1 + random.below(3);
      int unsigned base;
      for (int c = 0; c < 8; c++)
        l2_ready_percent[c] = round < 7 ? 100 : random.range(30, 90);
      for (int i = 0; i < beats; i++) begin
        beat = empty_beat();
        tag = fresh_tag();
        base = random.below(8);
        for (int lane = 0; lane < 8; lane++)
          set_lane(beat, lane, element_address(tag, (lane / per_channel + base) % 8, lane), random.next(),
                   8'(random.next()));
        number_lanes(beat);
        beat.gap = random.below(2);
        beat_queue.push_back(beat);
      end
      beat_queue[beat_queue.size() - 1].with_flush = 1'b1;
      wait_beats_taken();
      run_flush();
    end
    all_ready();
    finish_traffic();
  endtask

  task automatic run_flush_first_part();
    int unsigned waited = 0;
    flush_request = 1'b1;
    while (!seen_flush_done && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (!seen_flush_done)
      fail("first flush not done");
  endtask

  // Network maps, second waves and byte collisions
  task automatic test_network();
    bit [23:0]   maps [$];
    bit [23:0]   map;
    int unsigned first_cycle;
    int unsigned last_cycle;
    beat_t       beat;
    bit [39:0]   addr;
    bit [63:0]   last_data;
    bit [7:0]    value;
    int unsigned started;
    int unsigned stalls;
    reset_all();
    set_timeout(16'hFFFF);
    all_ready();

    // Lanes 0 and 4 both to the south row, each beat other words of the same lines
    stream_sizes = '{8};
    stream_reset();
    map = {3'd7, 3'd5, 3'd3, 3'd1, 3'd6, 3'd4, 3'd2, 3'd0};
    stalls = stall_cycles;
    feed_stream(64, map, 1'b1, 1'b0, first_cycle, last_cycle);
    check_no_stall("map 0,2,4,6,1,3,5,7", 64, first_cycle, last_cycle, stalls);

    // Shifts, XOR maps, reversal and the inverse map
    maps.delete();
    for (int k = 0; k < 8; k++) begin
      map = 0;
      for (int lane = 0; lane < 8; lane++)
        map[3*lane +: 3] = 3'((lane + k) % 8);
      maps.push_back(map);
      for (int lane = 0; lane < 8; lane++)
        map[3*lane +: 3] = 3'(lane ^ k);
      maps.push_back(map);
    end
    maps.push_back({3'd7, 3'd3, 3'd6, 3'd2, 3'd5, 3'd1, 3'd4, 3'd0});
    maps.push_back({3'd0, 3'd4, 3'd2, 3'd6, 3'd1, 3'd5, 3'd3, 3'd7});
    stream_sizes = '{2, 3, 4, 8};
    foreach (maps[i]) begin
      stalls = stall_cycles;
      feed_stream(16, maps[i], 1'b1, 1'b0, first_cycle, last_cycle);
      check_no_stall($sformatf("map 0x%06h", maps[i]), 16, first_cycle, last_cycle, stalls);
    end

    // Random maps, two or more elements a line
    stalls = stall_cycles;
    feed_stream(400, 24'h0, 1'b0, 1'b0, first_cycle, last_cycle);
    check_no_stall("random maps", 400, first_cycle, last_cycle, stalls);

    // Sixteen lines a channel, first words then second words
    for (int c = 0; c < 8; c++)
      interleave_step[c] = 0;
    stalls = stall_cycles;
    feed_stream(512, 24'h0, 1'b0, 1'b1, first_cycle, last_cycle);
    check_no_stall("sixteen interleaved lines a channel", 512, first_cycle, last_cycle, stalls);
    run_flush();

    // Every lane on one word: the highest lane wins, one wave for each element
    started = cycle;
    for (int i = 0; i < 16; i++) begin
      beat = empty_beat();
      addr = element_address(fresh_tag(), i % 8, i % 8);
      for (int lane = 0; lane < 8; lane++) begin
        last_data = random.next();
        set_lane(beat, lane, addr, last_data, 8'hFF);
      end
      number_lanes(beat);
      beat_queue.push_back(beat);
    end
    wait_beats_taken();
    if (cycle - started > 16 * 8 + 24)
      fail($sformatf("16 beats of 8 elements for one channel took %0d cycles", cycle - started));
    run_flush();
    void'(l2_image.lookup(addr, value));
    if (value != last_data[7:0])
      fail($sformatf("byte 0x%010h holds 0x%02h, the highest lane wrote 0x%02h", addr, value, last_data[7:0]));

    // Partial byte enables meeting within and across beats
    for (int i = 0; i < 64; i++) begin
      beat = empty_beat();
      for (int lane = 0; lane < 8; lane++)
        if (random.percent(70))
          set_lane(beat, lane, element_address(31'h10 + 31'(i % 3), lane % 3, random.below(2)), random.next(),
                   8'(random.next()));
      number_lanes(beat);
      beat_queue.push_back(beat);
    end
    finish_traffic();
  endtask

  // Full lines, aged lines and DRAIN_TIMEOUT
  task automatic test_lines();
    beat_t       beat;
    bit [30:0]   tag [8];
    bit [30:0]   other [8];
    int unsigned delay;
    bit [30:0]   allocation [$];
    reset_all();
    set_timeout(16'hFFFF);
    all_ready();
    record_lines = 1'b1;

    // Eight elements a line, one a beat, full at once
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 8; c++)
        tag[c] = fresh_tag();
      for (int w = 0; w < 8; w++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + w + round) % 8, element_address(tag[c], c, (w + c) % 8), random.next(), 8'hFF);
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      wait_beats_taken();
      check_full_drained(tag, 8'hFF, "eight full words");
    end

    // Half words that add up to full lines, and two lines of one channel interleaved
    for (int c = 0; c < 8; c++) begin
      tag[c] = fresh_tag();
      other[c] = fresh_tag();
    end
    for (int w = 0; w < 16; w++) begin
      beat = empty_beat();
      for (int c = 0; c < 4; c++)
        set_lane(beat, c, element_address(tag[c], c, w / 2), random.next(), w % 2 == 0 ? 8'h0F : 8'hF0);
      for (int c = 4; c < 8; c++)
        set_lane(beat, c, element_address(w % 2 == 0 ? tag[c] : other[c], c, w / 2), random.next(), 8'hFF);
      number_lanes(beat);
      beat_queue.push_back(beat);
    end
    wait_beats_taken();
    check_full_drained(tag, 8'hFF, "half words and interleaved lines");
    check_full_drained(other, 8'hF0, "interleaved lines");

    // A line whose hits follow full lines that are draining, so that its
    // mask reads meet drain reads; fillers shift the timing a cycle a round.
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 8; c++)
        tag[c] = fresh_tag();
      for (int w = 0; w < 8; w++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, c, element_address(tag[c], c, w), random.next(), 8'hFF);
        number_lanes(beat);
        beat_queue.push_back(beat);
        if (w == 7)
          break;
        for (int c = 0; c < 8; c++)
          other[c] = fresh_tag();
        for (int k = 0; k < 8; k++) begin
          beat = empty_beat();
          for (int c = 0; c < 8; c++)
            set_lane(beat, c, element_address(other[c], c, k), random.next(), 8'hFF);
          number_lanes(beat);
          beat_queue.push_back(beat);
        end
        for (int k = 0; k < round; k++) begin
          beat = empty_beat();
          for (int c = 0; c < 8; c++)
            set_lane(beat, c, element_address(fresh_tag(), c, random.below(8)), random.next(), 8'h01);
          number_lanes(beat);
          beat_queue.push_back(beat);
        end
      end
      wait_beats_taken();
      check_full_drained(tag, 8'hFF, $sformatf("full line among draining lines, %0d fillers", round));
      run_flush();
    end

    // DRAIN_TIMEOUT values, each measured on a fresh line of every channel
    set_timeout(16'd0);
    check_drain_time(8'hFF, drain_low(0), drain_high(0), "DRAIN_TIMEOUT 0");
    set_timeout(16'd30);
    check_drain_time(8'hFF, drain_low(30), drain_high(30), "DRAIN_TIMEOUT 30");
    set_timeout(16'd300);
    check_drain_time(8'b1010_0101, drain_low(300), drain_high(300), "DRAIN_TIMEOUT 300");

    // A new value applies to lines already staged.
    set_timeout(16'hFFFF);
    beat = empty_beat();
    for (int c = 0; c < 8; c++) begin
      tag[c] = fresh_tag();
      set_lane(beat, c, element_address(tag[c], c, 2), random.next(), 8'h3C);
    end
    number_lanes(beat);
    beat_queue.push_back(beat);
    wait_beats_taken();
    wait_cycles(100);
    for (int c = 0; c < 8; c++)
      if (line_drain_cycle.exists({tag[c], 3'(c)}))
        fail($sformatf("channel %0d line drained before its timeout", c));
    apb_write(REG_TIMEOUT, 32'd20);
    delay = cycle;
    wait_pclk(TRANSFER_PCLK);
    wait_cycles(8 + 40);
    for (int c = 0; c < 8; c++)
      if (!line_drain_cycle.exists({tag[c], 3'(c)}))
        fail($sformatf("channel %0d staged line not drained %0d cycles after DRAIN_TIMEOUT became 20", c, cycle - delay));

    // Two values in turn, each measured. Their drain windows do not overlap,
    // so a core copy that kept the older value fails.
    for (int i = 0; i < 6; i++) begin
      delay = i % 2 == 0 ? 12 : 70;
      set_timeout(16'(delay));
      check_drain_time(8'hFF, drain_low(delay), drain_high(delay), $sformatf("DRAIN_TIMEOUT %0d in turn", delay));
    end

    // Writes in a row, of which only the last must stand
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 12; i++)
        apb_write(REG_TIMEOUT, i % 2 == round ? 32'd90 : 32'd6);
      apb_check(REG_TIMEOUT);
      wait_transfer();
      delay = round == 0 ? 6 : 90;
      check_drain_time(8'hFF, drain_low(delay), drain_high(delay), $sformatf("DRAIN_TIMEOUT %0d after twelve writes", delay));
    end

    // Lines of one element on one channel: the oldest leaves first when few are free.
    set_timeout(16'hFFFF);
    line_order[2].delete();
    allocation.delete();
    for (int i = 0; i < 100; i++) begin
      beat = empty_beat();
      other[0] = fresh_tag();
      allocation.push_back(other[0]);
      set_lane(beat, 0, element_address(other[0], 2, 0), random.next(), 8'h01);
      number_lanes(beat);
      beat_queue.push_back(beat);
    end
    wait_beats_taken();
    wait_cycles(60);
    if (line_order[2].size() < 30)
      fail($sformatf("only %0d of 100 one-element lines left the slice with DRAIN_TIMEOUT 65535", line_order[2].size()));
    for (int i = 0; i < line_order[2].size(); i++)
      if (line_order[2][i] != allocation[i]) begin
        fail($sformatf("line %0d to leave channel 2 is not the oldest open line", i));
        break;
      end
    finish_traffic();
  endtask

  // Every line of every slice
  localparam int unsigned HELD_TAGS = 67;        // one more than 64 lines and the two that the drain frees
  localparam int unsigned RECHECK_FILLERS = 3;   // puts the ninth write on the drain's read
  localparam int unsigned RECHECK_LAST_LINE = 46;  // stays under the 49 lines that start pressure eviction
  localparam int unsigned HIGH_FILLERS = 2;      // puts the ninth write on a read after the release
  localparam int unsigned HIGH_ALLOCATIONS = 57; // the drain has freed lines 0 and 1 and holds three more
  localparam int unsigned AGED_LINES = 80;

  bit [30:0] held_tag [8][HELD_TAGS];
  bit [7:0]  held_be [8][HELD_TAGS];

  // Waits until every queued beat is taken or none has been taken for limit cycles.
  task automatic wait_taken_or_stalled(int unsigned limit);
    int unsigned idle = 0;
    int unsigned taken = beats_accepted;
    while (beat_queue.size() != 0 && idle < limit) begin
      @(tick);
      if (beats_accepted != taken) begin
        taken = beats_accepted;
        idle = 0;
      end
      else
        idle++;
    end
  endtask

  task automatic test_every_line();
    beat_t       beat;
    bit [30:0]   target [8];
    bit [30:0]   full_tag [8];
    bit [30:0]   holder [8][$];
    bit [30:0]   aged [8][$];
    bit [33:0]   key;
    int unsigned waited;
    int unsigned missing;
    int unsigned timeout_value;
    int          latency;
    int          expected;
    int          t;
    int          w;
    reset_all();
    set_timeout(16'hFFFF);
    all_ready();
    record_lines = 1'b1;

    // ALL LINES HELD
    // With every bank port held, the drain stops after the three oldest
    // lines and frees two of them, so 65 lines leave one line free and every
    // line of every slice is allocated. Each is then written to full and
    // must drain, full lines first, once the ports are released.
    for (int pass = 0; pass < 2; pass++) begin
      l2_hold = 8'hFF;
      for (int c = 0; c < 8; c++)
        for (int i = 0; i < HELD_TAGS; i++) begin
          held_tag[c][i] = fresh_tag();
          held_be[c][i] = 8'(random.range(1, 254));
        end
      for (int i = 0; i < HELD_TAGS - 2; i++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + i) % 8, element_address(held_tag[c][i], c, 0), random.next(), held_be[c][i]);
        number_lanes(beat);
        beat_queue.push_back(beat);
      end

      // The rest of every open line: word by word across the lines in the
      // first pass, line by line in the second
      for (int i = 0; i < 8 * (HELD_TAGS - 5); i++) begin
        t = pass == 0 ? HELD_TAGS - 3 - i % (HELD_TAGS - 5) : HELD_TAGS - 3 - i / 8;
        w = pass == 0 ? i / (HELD_TAGS - 5) : i % 8;
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + t + w) % 8, element_address(held_tag[c][t], c, w), random.next(),
                   w == 0 ? ~held_be[c][t] : 8'hFF);
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      wait_taken_or_stalled(200);
      if (beat_queue.size() != 0)
        fail($sformatf("pass %0d: %0d beats not taken with every bank port held", pass, beat_queue.size()));

      // Two misses in a row with one line free. The second must wait for the
      // drain, so the elements behind it fill every ingress queue and the
      // bus stops.
      for (int i = 0; i < 18; i++) begin
        t = HELD_TAGS - 2 + i % 2;
        w = i / 2 == 0 ? 0 : i / 2 - 1;
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + i) % 8, element_address(held_tag[c][t], c, w), random.next(),
                   i < 2 ? held_be[c][t] : w == 0 ? ~held_be[c][t] : 8'hFF);
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      wait_cycles(100);
      if (beat_queue.size() == 0)
        fail($sformatf("pass %0d: a miss was taken with no line free", pass));
      l2_hold = 8'h00;
      wait_beats_taken();

      waited = 0;
      do begin
        @(tick);
        waited++;
        missing = 0;
        for (int c = 0; c < 8; c++)
          for (int i = 3; i < HELD_TAGS; i++)
            if (!line_drain_cycle.exists({held_tag[c][i], 3'(c)}))
              missing++;
      end while (missing != 0 && waited < 600);
      if (missing != 0)
        fail($sformatf("pass %0d: %0d full lines not at L2 600 cycles after the bank ports were released", pass, missing));
      run_flush();
    end

    // The same with lines of one element, which leave by pressure and by
    // the flush, oldest first through every slot of the allocation order
    l2_hold = 8'hFF;
    for (int c = 0; c < 8; c++) begin
      holder[c].delete();
      line_order[c].delete();
    end
    for (int i = 0; i < HELD_TAGS - 1; i++) begin
      beat = empty_beat();
      for (int c = 0; c < 8; c++) begin
        holder[c].push_back(fresh_tag());
        set_lane(beat, (c + 3 * i) % 8, element_address(holder[c][$], c, random.below(8)), random.next(),
                 8'(random.range(1, 254)));
      end
      number_lanes(beat);
      beat_queue.push_back(beat);
    end
    wait_taken_or_stalled(200);
    if (beat_queue.size() != 0)
      fail($sformatf("%0d beats of one-element lines not taken with every bank port held", beat_queue.size()));
    wait_cycles(20);
    l2_hold = 8'h00;
    run_flush();
    for (int c = 0; c < 8; c++)
      if (line_order[c] != holder[c])
        fail($sformatf("channel %0d: one-element lines did not leave oldest first", c));

    // SEVEN AND EIGHT WRITES
    // Holders keep lines 0 to L-1 open, so the target line is line L. Its
    // eight writes leave it one word short. The ninth meets the drain's read
    // of a full line, so its mask is not known and only the recheck can find
    // the line full.
    for (int c = 0; c < 8; c++)
      holder[c].delete();
    for (int line = 0; line <= RECHECK_LAST_LINE; line++) begin
      if (line != 0) begin
        for (int c = 0; c < 8; c++)
          target[c] = fresh_tag();
        for (int c = 0; c < 8; c++)
          full_tag[c] = fresh_tag();
        for (int k = 0; k < 8; k++) begin
          beat = empty_beat();
          for (int c = 0; c < 8; c++)
            set_lane(beat, (c + k + line) % 8, element_address(target[c], c, k < 2 ? 0 : k - 1), random.next(),
                     k == 0 ? 8'h0F : k == 1 ? 8'hF0 : 8'hFF);
          number_lanes(beat);
          beat_queue.push_back(beat);
        end
        for (int k = 0; k < 8; k++) begin
          beat = empty_beat();
          for (int c = 0; c < 8; c++)
            set_lane(beat, (c + k) % 8, element_address(full_tag[c], c, k), random.next(), 8'hFF);
          number_lanes(beat);
          beat_queue.push_back(beat);
        end
        for (int k = 0; k < RECHECK_FILLERS; k++) begin
          beat = empty_beat();
          for (int c = 0; c < 8; c++)
            set_lane(beat, (c + k + 3) % 8, element_address(holder[c][random.below(holder[c].size())], c, 0),
                     random.next(), 8'h01);
          number_lanes(beat);
          beat_queue.push_back(beat);
        end
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + line) % 8, element_address(target[c], c, 7), random.next(), 8'hFF);
        number_lanes(beat);
        beat_queue.push_back(beat);
        wait_beats_taken();
        check_full_drained(target, 8'hFF, $sformatf("line %0d filled by its ninth write", line));
      end

      // Holder for the next target's line
      beat = empty_beat();
      for (int c = 0; c < 8; c++) begin
        holder[c].push_back(fresh_tag());
        set_lane(beat, (c + line) % 8, element_address(holder[c][$], c, 0), random.next(), 8'h01);
      end
      number_lanes(beat);
      beat_queue.push_back(beat);
      wait_beats_taken();
      wait_cycles(4);
    end
    for (int c = 0; c < 8; c++)
      foreach (holder[c][i])
        if (line_drain_cycle.exists({holder[c][i], 3'(c)}))
          fail($sformatf("channel %0d: holder line %0d reached L2 before the flush", c, i));
    run_flush();

    // Lines 47 to 63 need more than 48 lines valid, so their holders are
    // allocated with every bank port held. The drain frees lines 0 and 1
    // on the way, which the 54th and 56th allocations take again, so the
    // 54th reaches line 0. Later holders bring every target to the same
    // drain state. The ninth write then meets the drain's reads after the
    // release, and the holders must still leave oldest first.
    for (int step = RECHECK_LAST_LINE + 1; step <= 64; step++) begin
      int unsigned line = step % 64;
      int unsigned holders = line == 0 ? 53 : line <= 52 ? line : line == 53 ? 54 : line + 2;
      bit [30:0]   seen [$];
      l2_hold = 8'hFF;
      for (int c = 0; c < 8; c++) begin
        holder[c].delete();
        line_order[c].delete();
        target[c] = fresh_tag();
      end
      for (int i = 0; i < holders; i++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++) begin
          holder[c].push_back(fresh_tag());
          set_lane(beat, (c + i) % 8, element_address(holder[c][$], c, 0), random.next(), 8'h01);
        end
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      for (int k = 0; k < 8; k++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + k + line) % 8, element_address(target[c], c, k < 2 ? 0 : k - 1), random.next(),
                   k == 0 ? 8'h0F : k == 1 ? 8'hF0 : 8'hFF);
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      for (int i = holders + 1; i < HIGH_ALLOCATIONS; i++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++) begin
          holder[c].push_back(fresh_tag());
          set_lane(beat, (c + i) % 8, element_address(holder[c][$], c, 0), random.next(), 8'h01);
        end
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      wait_beats_taken();
      wait_cycles(10);
      l2_hold = 8'h00;
      for (int k = 0; k < HIGH_FILLERS; k++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++)
          set_lane(beat, (c + k + 3) % 8, element_address(holder[c][holder[c].size() - 1 - k], c, 0), random.next(),
                   8'h01);
        number_lanes(beat);
        beat_queue.push_back(beat);
      end
      beat = empty_beat();
      for (int c = 0; c < 8; c++)
        set_lane(beat, (c + line) % 8, element_address(target[c], c, 7), random.next(), 8'hFF);
      number_lanes(beat);
      beat_queue.push_back(beat);
      wait_beats_taken();
      check_full_drained(target, 8'hFF, $sformatf("line %0d filled by its ninth write", line));
      run_flush();
      for (int c = 0; c < 8; c++) begin
        seen.delete();
        foreach (line_order[c][i])
          if (line_order[c][i] != target[c])
            seen.push_back(line_order[c][i]);
        if (seen != holder[c])
          fail($sformatf("line %0d: channel %0d holders did not leave oldest first", line, c));
      end
    end

    // AGED LINES
    // One line a channel every third to fifth cycle, at two timeouts whose
    // low bits are complementary. The drain has nothing else to do, so every
    // line must reach L2 exactly as long after its timeout as the first did.
    expected = -1;
    for (int round = 0; round < 2; round++) begin
      timeout_value = round == 0 ? 165 : 90;
      set_timeout(16'(timeout_value));
      for (int c = 0; c < 8; c++)
        aged[c].delete();
      for (int i = 0; i < AGED_LINES; i++) begin
        beat = empty_beat();
        for (int c = 0; c < 8; c++) begin
          aged[c].push_back(fresh_tag());
          set_lane(beat, (c + i) % 8, element_address(aged[c][$], c, random.below(8)), random.next(),
                   8'(random.range(1, 255)));
        end
        number_lanes(beat);
        beat.gap = 2 + i % 3;
        beat_queue.push_back(beat);
      end
      wait_beats_taken();
      wait_cycles(timeout_value + 60);
      for (int c = 0; c < 8; c++)
        foreach (aged[c][i]) begin
          key = {aged[c][i], 3'(c)};
          if (!line_drain_cycle.exists(key) || !line_first_cycle.exists(key)) begin
            fail($sformatf("DRAIN_TIMEOUT %0d: channel %0d line %0d not at L2", timeout_value, c, i));
            continue;
          end
          latency = int'(line_drain_cycle[key] - line_first_cycle[key]) - int'(timeout_value);
          if (expected < 0)
            expected = latency;
          else if (latency != expected)
            fail($sformatf("DRAIN_TIMEOUT %0d: channel %0d line %0d reached L2 %0d cycles after its timeout, the first line %0d",
                           timeout_value, c, i, latency, expected));
        end
    end
    finish_traffic();
  endtask

  task automatic check_full_drained(bit [30:0] tag [8], bit [7:0] channels, string label);
    wait_cycles(40);
    for (int c = 0; c < 8; c++)
      if (channels[c] && !line_drain_cycle.exists({tag[c], 3'(c)}))
        fail($sformatf("%s: full line of channel %0d not drained 40 cycles after its last element", label, c));
  endtask

  // Registers and errors
  task automatic send_error_beat(bit [7:0] lanes, bit [63:0] index, bit [7:0] align_lanes, bit last);
    beat_t beat = empty_beat();
    bit [39:0] addr;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        addr = element_address(fresh_tag(), lane, lane);
        if (align_lanes[lane])
          addr[2:0] = 3'(lane == 0 ? 5 : lane);
        set_lane(beat, lane, addr, random.next(), 8'(random.next()));
      end
    end
    beat.index = index;
    beat.last = last;
    beat_queue.push_back(beat);
    wait_beats_taken();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] info;
    bit [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    beat_t     beat;
    bit [39:0] addr;
    bit [7:0]  value;
    int        kept = 0;
    int        cleared = 0;
    reset_all();
    all_ready();
    apb_check_all();
    check_status(1'b0, 1'b1, 1'b0);

    // Fields, read-only writes and the byte address
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_write(REG_TIMEOUT, 32'hFFFF_1234);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_ERR_INFO, 32'hFFFF_FFFF);
    apb_write(REG_ERR_ADDR_LO, 32'hFFFF_FFFF);
    apb_write(REG_ERR_ADDR_HI, 32'hFFFF_FFFF);
    apb_check_all();
    apb_check(12'h005);
    apb_check(12'h006);
    apb_write(12'h003, 32'h0);
    apb_check(REG_CTRL);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_check_all();
    check_irq();

    // Order error at lane 1, alignment errors at lanes 1 and 4
    apb_write(REG_CTRL, 32'h0);
    send_error_beat(8'b0001_0011, {8'd0, 8'd0, 8'd0, 8'd4, 8'd0, 8'd0, 8'd3, 8'd5}, 8'b0001_0010, 1'b0);
    wait_transfer();
    apb_check_all();
    check_irq();
    apb_write(REG_CTRL, 32'h1);
    check_irq();

    // Later errors change only the status.
    send_error_beat(8'b1000_0000, {8'd1, 56'h0}, 8'b1000_0000, 1'b1);
    wait_transfer();
    apb_check_all();

    // Clearing one bit keeps the details, clearing both frees them.
    apb_write(REG_ERR_STATUS, 32'h1);
    apb_check_all();
    check_irq();
    apb_write(REG_ERR_STATUS, 32'h2);
    apb_check_all();
    check_irq();

    // Store boundaries: a store that spans beats, and a beat with no lanes that ends it
    send_error_beat(8'hFF, {8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0}, 8'h00, 1'b0);
    send_error_beat(8'h00, 64'h0, 8'h00, 1'b1);
    send_error_beat(8'hFF, {8'd17, 8'd16, 8'd15, 8'd14, 8'd13, 8'd12, 8'd11, 8'd10}, 8'h00, 1'b0);
    send_error_beat(8'b0000_0101, {40'h0, 8'd30, 8'd0, 8'd20}, 8'h00, 1'b1);
    send_error_beat(8'b0000_0011, {48'h0, 8'd9, 8'd8}, 8'h00, 1'b0);
    send_error_beat(8'b0110_0000, {8'd0, 8'd9, 8'd9, 40'h0}, 8'b0100_0000, 1'b1);
    wait_transfer();
    apb_check_all();
    check_irq();
    apb_write(REG_ERR_STATUS, 32'h3);

    // Both errors on the lowest faulty lane
    send_error_beat(8'b0000_0110, {40'h0, 8'd1, 8'd1, 8'd0}, 8'b0000_0100, 1'b1);
    wait_transfer();
    apb_check_all();
    apb_write(REG_ERR_STATUS, 32'h3);
    check_irq();

    // The lowest faulty lane in each position, with clean lanes below it and faults above
    for (int lane = 0; lane < 8; lane++) begin
      bit [63:0] index = '0;
      bit [7:0]  align_lanes = 8'(1 << lane);
      for (int other = 0; other < 8; other++)
        index[8*other +: 8] = 8'(10 + 2 * other);
      if (lane % 2 == 1)
        index[8*lane +: 8] = index[8*(lane-1) +: 8];
      for (int other = lane + 1; other < 8; other++)
        if (random.percent(50))
          align_lanes[other] = 1'b1;
      send_error_beat(8'hFF, index, align_lanes, 1'b1);
      wait_transfer();
      apb_check_all();
      apb_write(REG_ERR_STATUS, 32'h3);
    end
    check_irq();

    // An error meeting a clearing write. The write ends about two pclk
    // cycles after it starts and an event crosses in about three, so the
    // offsets put the arrival on either side of the write.
    for (int offset = 16; offset < 44; offset += 2) begin
      fork
        begin
          wait_cycles(36);
          apb_write(REG_ERR_STATUS, 32'h3);
        end
        begin
          wait_cycles(offset);
          send_error_beat(8'b0000_0100, 64'h0, 8'b0000_0100, 1'b1);
        end
      join
      wait_transfer();
      apb_read(REG_ERR_STATUS, status);
      apb_read(REG_ERR_INFO, info);
      if (status == 32'h0 && info[31] == 1'b0)
        cleared++;
      else if (status == 32'h2 && info == {1'b1, 13'b0, 1'b1, 1'b0, 5'b0, 3'd2, 8'd0})
        kept++;
      else
        fail($sformatf("error %0d cycles into a clear leaves ERR_STATUS 0x%08h ERR_INFO 0x%08h", offset, status, info));
      apb_write(REG_ERR_STATUS, 32'h3);
    end
    $display("error against a clearing write: kept %0d times, cleared %0d times", kept, cleared);
    if (kept == 0 || cleared == 0)
      fail("the offsets do not put the error on both sides of the clearing write");
    apb_check_all();
    check_irq();

    // An unaligned element is written as if its low address bits were zero.
    beat = empty_beat();
    addr = element_address(fresh_tag(), 4, 6);
    set_lane(beat, 0, addr | 40'h3, 64'h8877_6655_4433_2211, 8'b1000_0001);
    number_lanes(beat);
    beat_queue.push_back(beat);
    wait_beats_taken();
    run_flush();
    void'(l2_image.lookup(addr, value));
    if (value != 8'h11)
      fail($sformatf("unaligned element: byte 0 of its word holds 0x%02h, expected 0x11", value));
    void'(l2_image.lookup(addr + 7, value));
    if (value != 8'h88)
      fail($sformatf("unaligned element: byte 7 of its word holds 0x%02h, expected 0x88", value));
    wait_transfer();
    apb_check_all();
    apb_write(REG_ERR_STATUS, 32'h3);

    // IDLE and FLUSH
    set_timeout(16'hFFFF);
    stream_sizes = '{3};
    stream_reset();
    beat_queue.push_back(stream_beat(random.permutation()));
    wait_beats_taken();
    wait_transfer();
    check_status(1'b0, 1'b0, 1'b0);
    finish_traffic();
    wait_transfer();
    check_status(1'b0, 1'b1, 1'b0);
    apb_check_all();
    check_irq();
  endtask

  // RESET TESTS

  task automatic background_traffic(int unsigned beats, int unsigned ready_percent);
    stream_sizes = '{1, 2, 3, 8};
    for (int c = 0; c < 8; c++)
      l2_ready_percent[c] = ready_percent;
    for (int i = 0; i < beats; i++) begin
      beat_t beat = stream_beat(random.permutation());
      for (int lane = 0; lane < 8; lane++)
        if (random.percent(30))
          beat.lane_valid[lane] = 1'b0;
      beat.gap = random.percent(80) ? 0 : random.range(1, 4);
      beat_queue.push_back(beat);
    end
  endtask

  // Drives rst_n low at a point inside a clk cycle for length cycles.
  task automatic pulse_core_reset(int unsigned length);
    @(negedge clk);
    #(period_ns * real'(reset_random.below(40)) / 100.0);
    rst_n = 1'b0;
    repeat (length)
      @(posedge clk);
    #(period_ns * real'(reset_random.below(40)) / 100.0);
    rst_n = 1'b1;
  endtask

  // Returns at the falling pclk edge that releases presetn.
  task automatic pulse_apb_reset(int unsigned length);
    @(negedge pclk);
    #(pclk_period_ns * real'(reset_random.below(40)) / 100.0);
    presetn = 1'b0;
    registers.reset();
    repeat (length)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // elem_ready must rise within the reset bound, and the beat offered
  // in that first cycle is taken.
  task automatic check_core_return(string label);
    int unsigned waited = 0;
    while (rst_n !== 1'b1)
      @(tick);
    while (!seen_elem_ready && waited < 20) begin
      @(tick);
      waited++;
    end
    if (!seen_elem_ready)
      fail($sformatf("%s: elem_ready not high 20 cycles after the core reset", label));
  endtask

  task automatic test_reset_core();
    bit [31:0]   data;
    bit [30:0]   tag;
    beat_t       beat;
    int unsigned waited;
    reset_all();
    set_timeout(16'd40);
    all_ready();

    // Core reset at its minimum length in mid traffic, APB accesses meanwhile
    for (int round = 0; round < 4; round++) begin
      background_traffic(120, round % 2 == 0 ? 100 : 40);
      wait_cycles(random.range(20, 120));
      fork
        pulse_core_reset(16);
        begin
          wait_cycles(4);
          apb_write(REG_TIMEOUT, 32'd24 + 32'(round));
          apb_check(REG_TIMEOUT);
        end
      join
      check_core_return("core reset in traffic");
      wait_beats_taken();
      wait_empty(3000);
      wait_transfer();
      check_drain_time(8'hFF, drain_low(24 + round), drain_high(24 + round), "TIMEOUT written during a core reset");
    end

    // Back to the programmed TIMEOUT within the bound after a reset
    pulse_core_reset(16);
    check_core_return("quiet core reset");
    wait_pclk(TRANSFER_PCLK);
    wait_cycles(8);
    check_drain_time(8'hFF, drain_low(27), drain_high(27), "TIMEOUT after a core reset");
    apb_check(REG_TIMEOUT);

    // No beat appears after a reset until an element is written.
    pulse_core_reset(16);
    check_core_return("reset with nothing staged");
    waited = l2_valid_cycles;
    wait_cycles(300);
    if (l2_valid_cycles != waited)
      fail("L2 beat after a core reset with no element written");

    // Reset in each cycle of a two-beat write held back by the bank
    for (int offset = 0; offset < 4; offset++) begin
      set_timeout(16'd0);
      l2_hold[2] = 1'b1;
      beat = empty_beat();
      tag = fresh_tag();
      set_lane(beat, 5, element_address(tag, 2, 6), random.next(), 8'hFF);
      set_lane(beat, 6, element_address(tag, 2, 1), random.next(), 8'hFF);
      number_lanes(beat);
      beat_queue.push_back(beat);
      wait_beats_taken();
      waited = 0;
      while (!seen_l2_valid[2] && waited < 100) begin
        @(tick);
        waited++;
      end
      if (!seen_l2_valid[2])
        fail("two-beat write never offered");
      if (offset != 0) begin
        l2_hold[2] = 1'b0;
        l2_ready_percent[2] = 100;
        @(tick);
        l2_hold[2] = 1'b1;
        wait_cycles(offset - 1);
      end
      pulse_core_reset(16);
      l2_hold[2] = 1'b0;
      check_core_return("reset during a two-beat write");
      wait_cycles(40);
    end

    // STATUS.CORE_RESET during a long reset
    fork
      pulse_core_reset(200);
      begin
        wait_pclk(10);
        apb_read(REG_STATUS, data);
        if (data[0] != 1'b1)
          fail($sformatf("STATUS reads 0x%08h during a core reset", data));
        apb_write(REG_TIMEOUT, 32'd33);
      end
    join
    check_core_return("long core reset");
    wait_transfer();
    check_status(1'b0, 1'b1, 1'b0);
    check_drain_time(8'hFF, drain_low(33), drain_high(33), "TIMEOUT after a long core reset");

    // Reset while a flush is held, and the first beat after it
    background_traffic(20, 100);
    wait_beats_taken();
    flush_request = 1'b1;
    waited = 0;
    while (!seen_flush_done && waited < 1000) begin
      @(tick);
      waited++;
    end
    fork
      pulse_core_reset(16);
      begin
        wait_cycles(2);
        flush_request = 1'b0;
      end
    join
    background_traffic(40, 100);
    check_core_return("reset during a flush");
    finish_traffic();
  endtask

  task automatic test_reset_apb();
    reset_all();
    all_ready();
    set_timeout(16'd30);

    // APB reset in mid traffic at its minimum length, with an access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      apb_write(REG_CTRL, 32'h1);
      send_error_beat(8'b0000_0010, 64'h0, 8'b0000_0010, 1'b1);
      wait_transfer();
      check_irq();
      background_traffic(150, 60);
      wait_cycles(random.range(10, 60));
      pulse_apb_reset(4);
      apb_check(round == 1 ? REG_TIMEOUT : REG_CTRL, 4, 1'b1);
      apb_check_all();
      check_irq();
      wait_beats_taken();
      wait_empty(3000);
      set_timeout(16'd30);
    end

    // An access phase during the reset gets no apb_pready; the monitor checks it.
    fork
      pulse_apb_reset(12);
      begin
        wait_pclk(4);
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = REG_TIMEOUT;
        @(negedge pclk);
        apb_penable = 1'b1;
        wait_pclk(4);
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    apb_check(REG_TIMEOUT, 4);

    // An error during the reset is recorded after it.
    fork
      pulse_apb_reset(20);
      begin
        wait_pclk(6);
        send_error_beat(8'b0000_1000, 64'h0, 8'b0000_1000, 1'b1);
      end
    join
    wait_transfer();
    apb_check_all();
    apb_write(REG_ERR_STATUS, 32'h3);

    // The core follows the reset value of DRAIN_TIMEOUT.
    set_timeout(16'd20);
    pulse_apb_reset(4);
    wait_transfer();
    check_drain_time(8'b0001_0001, drain_low(TIMEOUT_RESET), drain_high(TIMEOUT_RESET), "DRAIN_TIMEOUT after an APB reset");

    // APB reset at each pclk cycle of a configuration transfer
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(REG_TIMEOUT, 32'd20);
      wait_pclk(offset);
      pulse_apb_reset(4);
      apb_check(REG_TIMEOUT, 4, 1'b1);
      wait_transfer();
      check_drain_time(8'(1 << offset), drain_low(TIMEOUT_RESET), drain_high(TIMEOUT_RESET),
                       $sformatf("APB reset %0d cycles into a transfer", offset));
    end
    set_timeout(16'd20);
    check_drain_time(8'hFF, drain_low(20), drain_high(20), "TIMEOUT after APB resets");
    finish_traffic();
  endtask

  task automatic test_reset_both();
    beat_t beat;
    reset_all();
    all_ready();

    // Both at their minimum lengths, together and in either order
    for (int order = 0; order < 4; order++) begin
      set_timeout(16'd25);
      apb_write(REG_CTRL, 32'h1);
      background_traffic(80, 70);
      wait_cycles(random.range(10, 50));
      fork
        begin
          if (order == 1)
            wait_pclk(2);
          pulse_core_reset(16);
        end
        begin
          if (order == 2)
            wait_cycles(20);
          if (order == 3)
            wait_cycles(5);
          pulse_apb_reset(4);
          apb_check(REG_CTRL, 4, 1'b1);
        end
      join
      check_core_return("both resets");
      apb_check_all();
      wait_beats_taken();
      wait_empty(3000);
      wait_transfer();
      if (order == 0)
        check_drain_time(8'b1000_0001, drain_low(TIMEOUT_RESET), drain_high(TIMEOUT_RESET), "TIMEOUT after both resets");
    end

    // Core reset at each pclk cycle of a configuration transfer
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(REG_TIMEOUT, 32'd22 + 32'(offset));
      wait_pclk(offset);
      pulse_core_reset(16);
      check_core_return("core reset in a transfer");
      wait_pclk(TRANSFER_PCLK);
      wait_cycles(8);
      check_drain_time(8'hFF, drain_low(22 + offset), drain_high(22 + offset),
                       $sformatf("core reset %0d cycles into a transfer", offset));
    end
    finish_traffic();
  endtask

  // Short run used by the four-state check
  task automatic test_xcheck();
    reset_all();
    all_ready();
    set_timeout(16'd8);
    background_traffic(60, 60);
    wait_beats_taken();
    finish_traffic();
    apb_check_all();
  endtask

  // RUN

  function automatic void finish_run();
    finished = 1'b1;
    $display("SUMMARY %s seed %0d: %0d cycles, %0d elements, %0d beats, %0d lines at L2, %0d flushes, %0d APB accesses, %0d failures",
             test_name, seed, cycle, elements_accepted, beats_accepted, lines_accepted, flush_model.completed,
             apb_accesses, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    elem_valid = 1'b0;
    elem_last = 1'b0;
    elem_lane_valid = '0;
    elem_data = '0;
    elem_be = '0;
    elem_addr = '0;
    elem_index = '0;
    elem_flush_req = 1'b0;
    l2_ready = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    cycle = 0;
    failures = 0;
    failures_printed = 0;
    finished = 1'b0;
    beat_taken = 1'b0;
    gap_loaded = 1'b0;
    gap_left = 0;
    flush_request = 1'b0;
    l2_hold = '0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_armed = 1'b0;
    core_quiet = 1'b0;
    slices_quiet = 1'b0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_armed = 1'b0;
    apb_quiet = 1'b0;
    apb_busy = 1'b0;
    elements_accepted = 0;
    beats_accepted = 0;
    lines_accepted = 0;
    last_accept_cycle = 0;
    stall_cycles = 0;
    last_stall_cycle = 0;
    serial = 0;
    error_beats = 0;
    ready_due = 0;
    apb_accesses = 0;
    l2_valid_cycles = 0;
    seen_elem_ready = 1'b0;
    seen_flush_done = 1'b0;
    seen_l2_valid = '0;
    record_lines = 1'b0;
    store_index = 0;
    traffic_done = 1'b0;
    flusher_idle = 1'b1;
    for (int c = 0; c < 8; c++) begin
      held[c] = 1'b0;
      have_beat0[c] = 1'b0;
      beat1_due[c] = 1'b0;
      l2_ready_percent[c] = 100;
      stream_left[c] = 0;
      interleave_step[c] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    pclk_period_ns = 10.0;

    random = new(64'(seed));
    ready_random = new(64'(seed) + 64'd1000);
    flush_random = new(64'(seed) + 64'd2000);
    apb_random = new(64'(seed) + 64'd3000);
    reset_random = new(64'(seed) + 64'd4000);
    for (int c = 0; c < 8; c++)
      scoreboard[c] = new(c);
    expected_image = new();
    l2_image = new();
    order_model = new();
    registers = new();
    flush_model = new();
    pclk_offset_ns = real'(random.below(1000)) / 100.0;
    cycle_limit = 60000;

    start_clocks();
    fork
      begin
        #(real'(cycle_limit) * period_ns * 1.5);
        fail("watchdog: simulation time ran out");
        finish_run();
      end
    join_none
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "flush":      test_flush();
      "network":    test_network();
      "lines":      test_lines();
      "every_line": test_every_line();
      "registers":  test_registers();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "xcheck":     test_xcheck();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
