`timescale 1ns/1ps

// Latency bench: single beats into an idle ssc_top, timed to the staging writes.
module ssc_latency_tb;
  import ssc_latency_pkg::*;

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
  logic          elem_last = 1'b0;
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
  typedef struct {
    int unsigned beat;
    int unsigned lane;
    int unsigned channel;
    int unsigned word;
    int unsigned wave;
    bit [30:0]   tag;
    bit [63:0]   data;
    bit [7:0]    be;
    realtime     accepted;
  } element_t;

  element_t    sent[$];
  int unsigned bound;
  int unsigned failures = 0;
  int unsigned beats = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // IDLE STATE
  // The bound assumes empty ingress queues and every credit at home when a
  // beat is accepted, which the gaps between beats are meant to give.
  logic [7:0] ingress_empty;

  assign ingress_empty = {dut.u_slice7.ingress_empty, dut.u_slice6.ingress_empty, dut.u_slice5.ingress_empty,
                          dut.u_slice4.ingress_empty, dut.u_slice3.ingress_empty, dut.u_slice2.ingress_empty,
                          dut.u_slice1.ingress_empty, dut.u_slice0.ingress_empty};

  // DRIVERS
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

  // One beat, lane i to channel channels[i] and word words[i] of line tags[i].
  // The element's wave is one more than the valid lanes below it on its channel.
  task automatic send_beat(bit [7:0] lanes, int unsigned channels[8], int unsigned words[8],
                           bit [30:0] tags[8], bit [7:0] enables[8], int unsigned gap);
    element_t element;
    element_t beat_elements[$];
    repeat (gap) @(negedge clk);
    @(negedge clk);
    elem_valid = 1'b1;
    elem_last = 1'b1;
    elem_lane_valid = lanes;
    for (int lane = 0; lane < 8; lane++) begin
      element.beat = beats;
      element.lane = lane;
      element.channel = channels[lane];
      element.word = words[lane];
      element.tag = tags[lane];
      element.be = enables[lane];
      element.data = {16'h5a00 | 16'(beats), 8'(lane), 8'(channels[lane]), 32'(beats) * 32'h9E37_79B1 + 32'(lane) * 32'd40503};
      element.wave = 1;
      for (int lower = 0; lower < lane; lower++)
        if (lanes[lower] && channels[lower] == channels[lane])
          element.wave++;
      elem_data[64*lane +: 64] = element.data;
      elem_be[8*lane +: 8] = element.be;
      elem_addr[40*lane +: 40] = {element.tag, 3'(element.channel), 3'(element.word), 3'b000};
      elem_index[8*lane +: 8] = 8'(lane + 1);
      if (lanes[lane])
        beat_elements.push_back(element);
    end

    // elem_ready is a register, so its value here holds through the next edge.
    while (elem_ready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    if (dut.credits_home !== 1'b1 || ingress_empty !== 8'hFF)
      fail($sformatf("beat %0d accepted with credits out or ingress queues 0x%02h not empty", beats, ingress_empty));
    foreach (beat_elements[i]) begin
      beat_elements[i].accepted = $realtime;
      sent.push_back(beat_elements[i]);
    end
    @(negedge clk);
    elem_valid = 1'b0;
    elem_lane_valid = '0;
    beats++;
  endtask

  // A beat whose lanes each name their channel and one word of a new line
  task automatic send_map(int unsigned channels[8], bit [7:0] lanes = 8'hFF, int unsigned gap = 24);
    int unsigned words[8];
    bit [30:0]   tags[8];
    bit [7:0]    enables[8];
    for (int lane = 0; lane < 8; lane++) begin
      words[lane] = (lane + beats) % 8;
      tags[lane] = 31'h100 + 31'(beats * 8 + lane);
      enables[lane] = 8'hFF;
    end
    send_beat(lanes, channels, words, tags, enables, gap);
  endtask

  // CHECK
  function automatic bit [63:0] byte_mask(bit [7:0] be);
    bit [63:0] mask;
    for (int b = 0; b < 8; b++)
      mask[8*b +: 8] = {8{be[b]}};
    return mask;
  endfunction

  task automatic check_latency();
    int unsigned worst[3];
    int unsigned seen[3];
    bit [5:0]    line_of [bit [33:0]];
    bit [63:0]   mask;
    bit          found;
    real         edges;
    int unsigned latency;
    worst = '{0, 0, 0};
    seen = '{0, 0, 0};
    foreach (sent[i]) begin
      found = 1'b0;
      mask = byte_mask(sent[i].be);
      foreach (staged_writes[k]) begin
        if (staged_writes[k].at > sent[i].accepted && staged_writes[k].channel == sent[i].channel
            && staged_writes[k].word == sent[i].word && staged_writes[k].mask == mask
            && (staged_writes[k].data & mask) == (sent[i].data & mask)) begin
          found = 1'b1;
          edges = (staged_writes[k].at - sent[i].accepted) / (2.0 * half_ns);
          latency = int'(edges);
          if (edges - real'(latency) > 0.01 || real'(latency) - edges > 0.01)
            fail($sformatf("beat %0d lane %0d: staging write %0.3f periods after acceptance, not on an edge",
                           sent[i].beat, sent[i].lane, edges));
          $display("beat %0d lane %0d channel %0d word %0d line %0d wave %0d: %0d edges",
                   sent[i].beat, sent[i].lane, sent[i].channel, sent[i].word, staged_writes[k].line,
                   sent[i].wave, latency);

          // A later element of a staged line must be written at that line.
          if (line_of.exists({sent[i].channel[2:0], sent[i].tag})) begin
            if (line_of[{sent[i].channel[2:0], sent[i].tag}] != staged_writes[k].line)
              fail($sformatf("beat %0d lane %0d written at line %0d, its line is %0d", sent[i].beat,
                             sent[i].lane, staged_writes[k].line, line_of[{sent[i].channel[2:0], sent[i].tag}]));
          end else begin
            line_of[{sent[i].channel[2:0], sent[i].tag}] = staged_writes[k].line;
          end

          if (latency > worst[sent[i].wave])
            worst[sent[i].wave] = latency;
          seen[sent[i].wave]++;
          if (latency > bound)
            fail($sformatf("beat %0d lane %0d (wave %0d): %0d edges, above %0d", sent[i].beat, sent[i].lane,
                           sent[i].wave, latency, bound));
          break;
        end
      end
      if (!found)
        fail($sformatf("beat %0d lane %0d: no staging write of channel %0d word %0d", sent[i].beat,
                       sent[i].lane, sent[i].channel, sent[i].word));
    end

    $display("elements sent %0d, first wave %0d, second wave %0d, staging writes %0d",
             sent.size(), seen[1], seen[2], staged_writes.size());
    if (seen[1] == 0 || seen[2] == 0)
      fail("no element of one of the two waves was timed");
    if (seen[1] + seen[2] != sent.size())
      fail($sformatf("%0d of %0d elements were timed", seen[1] + seen[2], sent.size()));
    $display("FIGURE latency_first_wave %0d", worst[1]);
    $display("FIGURE latency_second_wave %0d", worst[2]);
  endtask

  // RUN
  initial begin
    int unsigned channels[8];
    int unsigned words[8];
    bit [30:0]   tags[8];
    bit [7:0]    enables[8];

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("bound=%d", bound))
      bound = 8;
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    fork
      forever #(half_ns) clk = ~clk;
      forever #5.0 pclk = ~pclk;
    join_none

    // Reset, then DRAIN_TIMEOUT at its highest so that no line ages during the run
    repeat (20) @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    l2_ready = '1;
    repeat (4) @(negedge pclk);
    apb_write(12'h004, 32'h0000_FFFF);
    #300.0;
    repeat (16) @(negedge clk);
    if (elem_ready !== 1'b1)
      fail("elem_ready is low after reset");
    if (dut.slice_timeout[0] !== 16'hFFFF)
      fail($sformatf("the slices see DRAIN_TIMEOUT 0x%04h", dut.slice_timeout[0]));

    // FIRST WAVE
    // Eight distinct channels: identity, lanes 0 and 4 both to the south row,
    // reversal, a shift, then three lanes alone
    send_map('{0, 1, 2, 3, 4, 5, 6, 7});
    send_map('{0, 2, 4, 6, 1, 3, 5, 7});
    send_map('{7, 6, 5, 4, 3, 2, 1, 0});
    send_map('{3, 4, 5, 6, 7, 0, 1, 2});
    send_map('{5, 0, 6, 1, 7, 2, 4, 3}, 8'b1001_0010);

    // SECOND WAVE
    // Two lanes a channel, neighbours and four apart, then one pair among singles
    send_map('{0, 0, 1, 1, 6, 6, 7, 7});
    send_map('{2, 3, 4, 5, 2, 3, 4, 5});
    send_map('{4, 1, 2, 3, 0, 5, 6, 4});

    // HITS
    // Other words of lines staged by the first beat, with partial byte enables
    for (int lane = 0; lane < 8; lane++) begin
      channels[lane] = lane;
      words[lane] = (lane + 4) % 8;
      tags[lane] = 31'h100 + 31'(lane);
      enables[lane] = 8'h0F << (lane % 2 * 4);
    end
    send_beat(8'hFF, channels, words, tags, enables, 24);
    for (int lane = 0; lane < 8; lane++) begin
      channels[lane] = lane / 2;
      words[lane] = (lane + 2) % 8;
      tags[lane] = 31'h100 + 31'(lane / 2);
      enables[lane] = 8'hFF;
    end
    send_beat(8'hFF, channels, words, tags, enables, 24);

    repeat (40) @(negedge clk);
    check_latency();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000.0;
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
