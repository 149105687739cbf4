`timescale 1ns/1ps

// Idle bench: element traffic through ssc_top while scan_en rises and falls, staging macros monitored.
module ssc_idle_tb;
  import ssc_idle_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  real  half_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // DUT PORTS
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic          elem_valid = 1'b0;
  logic          elem_ready;
  logic          elem_last = 1'b1;
  logic [7:0]    elem_lane_valid = '0;
  logic [511:0]  elem_data = '0;
  logic [63:0]   elem_be = '0;
  logic [319:0]  elem_addr = '0;
  logic [63:0]   elem_index = '0;
  logic          elem_flush_req = 1'b0;
  logic          elem_flush_done;
  logic [7:0]    l2_valid;
  logic [7:0]    l2_ready = '0;
  logic [279:0]  l2_addr;
  logic [2047:0] l2_data;
  logic [255:0]  l2_mask;
  logic [7:0]    l2_last;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;

  ssc_top dut (.*);

  // RUN STATE
  int unsigned cycles;           // traffic cycles after reset
  int unsigned seed;
  int unsigned macros;           // staging macros in the design
  int unsigned timeout;          // DRAIN_TIMEOUT
  bit          traffic = 1'b0;

  // RANDOM
  // One generator for the traffic and one for scan_en, so that both give the
  // same sequence in every simulator whatever order the blocks run in.
  bit [31:0]   traffic_state;
  bit [31:0]   scan_state;

  function automatic int unsigned step(ref bit [31:0] state, input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  function automatic int unsigned draw(int unsigned range);
    return step(traffic_state, range);
  endfunction

  function automatic bit chance(int unsigned percent);
    return draw(100) < percent;
  endfunction

  // ELEMENT DRIVER
  // One beat at a time, every beat a whole store with increasing indices.
  // Each channel writes into three live tags, one of which is now and then
  // replaced, so that elements hit, allocate, fill and age lines.
  bit [30:0]   tags [8][3];
  bit [30:0]   next_tag = 31'h40;
  bit          beat_taken = 1'b0;
  int unsigned beats_taken = 0;
  int unsigned elements_taken = 0;

  function automatic void next_beat();
    int unsigned channel [8];
    int unsigned pick;
    int unsigned other;
    int unsigned swap;

    for (int lane = 0; lane < 8; lane++)
      channel[lane] = lane;
    for (int lane = 7; lane > 0; lane--) begin
      pick = draw(lane + 1);
      swap = channel[lane];
      channel[lane] = channel[pick];
      channel[pick] = swap;
    end
    if (chance(15)) begin
      other = draw(8);
      channel[draw(8)] = channel[other];
    end

    elem_lane_valid = chance(80) ? 8'hFF : 8'(draw(256));
    for (int lane = 0; lane < 8; lane++) begin
      pick = draw(3);
      if (chance(6)) begin
        tags[channel[lane]][pick] = next_tag;
        next_tag++;
      end
      elem_addr[40*lane +: 40] = {tags[channel[lane]][pick], 3'(channel[lane]), 3'(draw(8)), 3'b000};
      elem_data[64*lane +: 64] = {32'(draw(32'hFFFF_FFFF)), 32'(draw(32'hFFFF_FFFF))};
      elem_be[8*lane +: 8] = chance(75) ? 8'hFF : 8'(draw(255) + 1);
      elem_index[8*lane +: 8] = 8'(lane + 1);
    end
  endfunction

  always @(posedge clk)
    beat_taken <= elem_valid === 1'b1 && elem_ready === 1'b1;

  always @(negedge clk) begin
    if (beat_taken) begin
      beats_taken++;
      elements_taken += $countones(elem_lane_valid);
    end
    if (traffic && (beat_taken || !elem_valid)) begin
      elem_valid = !chance(5);
      if (elem_valid)
        next_beat();
    end else if (!traffic && beat_taken) begin
      elem_valid = 1'b0;
    end
    for (int c = 0; c < 8; c++)
      l2_ready[c] = rst_n === 1'b1 && chance(85);
  end

  // SCAN ENABLE
  // Stretches high and low of 8 to 199 cycles, and one in four of a single
  // cycle, changed at the negedge like every other input.
  bit          scanning = 1'b0;
  int unsigned stretch_left = 0;
  int unsigned scan_rises = 0;
  int unsigned single_highs = 0;
  int unsigned single_lows = 0;
  int unsigned scan_cycles = 0;

  always @(negedge clk) begin
    if (scanning) begin
      if (stretch_left == 0) begin
        scan_en = !scan_en;
        stretch_left = step(scan_state, 4) == 0 ? 1 : 8 + step(scan_state, 192);
        if (scan_en)
          scan_rises++;
        if (stretch_left == 1 && scan_en)
          single_highs++;
        if (stretch_left == 1 && !scan_en)
          single_lows++;
      end
      stretch_left--;
    end else begin
      scan_en = 1'b0;
    end
    if (scan_en)
      scan_cycles++;
  end

  // APB WRITE
  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("APB write of 0x%03h never completed", addr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // VERDICT
  task automatic report();
    string port_name [2] = '{"read", "write"};
    if (ports[READ] != macros || ports[WRITE] != macros)
      fail($sformatf("%0d read and %0d write port monitors, %0d macros expected", ports[READ], ports[WRITE],
                     macros), 1);
    if (macro_gates != 2 * macros)
      fail($sformatf("%0d clock gates take scan_en, %0d expected", macro_gates, 2 * macros), 1);
    $display("macros %0d monitored, macro clock gates %0d, other clock gates %0d (scan_en held off)", ports[READ],
             macro_gates, other_gates);
    $display("beats %0d, elements %0d in %0d cycles", beats_taken, elements_taken, cycles);
    $display("scan_en high %0d cycles, %0d rises, %0d single-cycle highs, %0d single-cycle lows", scan_cycles,
             scan_rises, single_highs, single_lows);
    for (int port = 0; port < 2; port++) begin
      $display("%s: %0d edges checked, %0d clock rises, %0d of %0d pins clocked", port_name[port], edges[port],
               clock_rises[port], pins_clocked[port], ports[port]);
      $display("%s: %0d edges with the enable high in shift, %0d of %0d first edges after a fall with it high",
               port_name[port], shift_enabled[port], first_enabled[port], first_edges[port]);
      $display("%s: %0d edges with a wrong macro clock, %0d with a wrong macro enable", port_name[port],
               clock_failures[port], enable_failures[port]);
      if (shift_enabled[port] == 0)
        fail($sformatf("no %s enable was high while scan_en was high", port_name[port]), 1);
      if (first_enabled[port] == 0)
        fail($sformatf("no %s enable was high at a first edge after scan_en fell", port_name[port]), 1);
      if (pins_clocked[port] != ports[port])
        fail($sformatf("%0d %s clock pins never rose", ports[port] - pins_clocked[port], port_name[port]), 1);
    end
    if (single_highs == 0 || single_lows == 0)
      fail("no single-cycle high or low of scan_en", 1);
    if (elements_taken == 0)
      fail("no element was accepted", 1);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("macros=%d", macros))
      macros = 72;
    if (!$value$plusargs("timeout=%d", timeout))
      timeout = 12;
    $timeformat(-9, 3, " ns", 0);
    traffic_state = 32'h9E37_79B9 ^ seed;
    scan_state = 32'h85EB_CA6B ^ seed;
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++) begin
        tags[c][k] = next_tag;
        next_tag++;
      end
    fork
      forever #(half_ns) clk = ~clk;
      forever #5.0 pclk = ~pclk;
    join_none

    // Reset, a short DRAIN_TIMEOUT so that lines age out often, then checks on
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    apb_write(12'h004, timeout);
    repeat (40) @(negedge clk);
    if (elem_ready !== 1'b1)
      fail("elem_ready is low after reset");
    checking = 1'b1;

    // Traffic alone at first, then with scan_en moving
    traffic = 1'b1;
    repeat (100) @(negedge clk);
    scanning = 1'b1;
    repeat (cycles) @(negedge clk);

    // The last stretch ends low and the lines drain
    scanning = 1'b0;
    traffic = 1'b0;
    repeat (300) @(negedge clk);
    checking = 1'b0;
    @(negedge clk);
    report();
    $finish;
  end

  // WATCHDOG
  initial begin
    #1.0;
    #((cycles + 1000) * period_ns + 1000.0);
    $display("FAIL watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
