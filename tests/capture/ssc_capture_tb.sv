`timescale 1ns/1ps

// Capture bench of the routed ssc_slice netlist, one functional edge after each scan load.
module ssc_capture_tb;

  localparam int STATE_WIDTH = 8192;
  localparam int MAX_BITS = 65536;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         ing_credit;
  logic         ctl_flush_done;
  logic         ctl_idle;
  logic         l2_valid;
  logic [34:0]  l2_addr;
  logic [255:0] l2_data;
  logic [31:0]  l2_mask;
  logic         l2_last;

  // The loads set reset_n_q themselves. rst_n stays high, so the slice is
  // out of reset from the capture edge on, and functional inputs are idle.
  ssc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_valid      (1'b0),
    .ing_data       (64'h0),
    .ing_be         (8'h0),
    .ing_tag        (31'h0),
    .ing_word       (3'h0),
    .ing_credit     (ing_credit),
    .cfg_channel    (3'h0),
    .cfg_timeout    (16'h0),
    .ctl_flush_req  (1'b0),
    .ctl_flush_done (ctl_flush_done),
    .ctl_idle       (ctl_idle),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .l2_valid       (l2_valid),
    .l2_ready       (1'b0),
    .l2_addr        (l2_addr),
    .l2_data        (l2_data),
    .l2_mask        (l2_mask),
    .l2_last        (l2_last)
  );

  logic [STATE_WIDTH-1:0] flop_qn;

  ssc_capture_state u_state (
    .qn (flop_qn)
  );

  // FILES
  real         period_ns;
  int unsigned loads;
  int unsigned flops;
  int unsigned longest;
  logic [3:0]  patterns [MAX_BITS];
  logic        expected_qn [MAX_BITS];
  string       labels [$];
  string       names [$];
  string       expected [$];
  int unsigned failures = 0;

  function automatic void read_lines(string path, ref string lines [$]);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      failures++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() > 0)
        lines.push_back(line);
    end
    $fclose(file);
  endfunction

  function automatic string take_number(string line, output int unsigned number);
    int position = 0;
    number = 0;
    while (position < line.len() && line[position] >= "0" && line[position] <= "9") begin
      number = number * 10 + (line[position] - "0");
      position++;
    end
    return line.substr(position + 1, line.len() - 1);
  endfunction

  // RUN
  string folder;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("loads=%d", loads)
        || !$value$plusargs("flops=%d", flops) || !$value$plusargs("longest=%d", longest)
        || loads * longest > MAX_BITS || loads * flops > MAX_BITS || flops > STATE_WIDTH) begin
      $display("FAIL no folder, loads, flops or longest given, or too many");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemb({folder, "/patterns.mem"}, patterns, 0, loads * longest - 1);
    $readmemb({folder, "/state.mem"}, expected_qn, 0, loads * flops - 1);
    read_lines({folder, "/loads.txt"}, labels);
    read_lines({folder, "/flops.txt"}, names);
    read_lines({folder, "/expected.txt"}, expected);
    if (labels.size() != loads || names.size() != flops) begin
      $display("FAIL %0d load labels and %0d flop names read, %0d and %0d given", labels.size(), names.size(), loads,
               flops);
      failures++;
    end
    if (failures != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    for (int unsigned load = 0; load < loads; load++) begin
      string       label;
      string       wanted [$];
      string       seen [$];
      int unsigned wrong;
      int unsigned missing;
      int unsigned extra;

      // The block's variables are static, so they are cleared on every load.
      label = $sformatf("load %0d (%s)", load, labels[load]);
      wanted.delete();
      wrong = 0;
      missing = 0;
      extra = 0;

      // LOAD
      // Every chain is shifted for the longest chain's length, so the first
      // bits of a shorter chain fall out of its scan_out.
      for (int unsigned shift = 0; shift < longest; shift++) begin
        @(negedge clk);
        scan_en = 1'b1;
        scan_in = patterns[load * longest + shift];
      end
      @(posedge clk);
      #(period_ns / 4.0);
      ssc_capture_pkg::events.delete();
      ssc_capture_pkg::window = 1;

      // STATE
      @(negedge clk);
      #(period_ns / 4.0);
      for (int unsigned flop = 0; flop < flops; flop++)
        if (flop_qn[flop] !== expected_qn[load * flops + flop]) begin
          if (wrong < 5)
            $display("FAIL %s: %s QN %b after the load, %b expected", label, names[flop], flop_qn[flop],
                     expected_qn[load * flops + flop]);
          wrong++;
        end

      // CAPTURE
      // Edges are recorded up to the falling edge after the capture edge,
      // unknown clock pins up to the edge after it.
      scan_en = 1'b0;
      @(posedge clk);
      @(negedge clk);
      ssc_capture_pkg::window = 2;
      @(posedge clk);
      #(period_ns / 4.0);
      ssc_capture_pkg::window = 0;

      // COMPARE
      foreach (expected[index]) begin
        int unsigned number;
        string       event_text;
        event_text = take_number(expected[index], number);
        if (number == load)
          wanted.push_back(event_text);
      end
      seen = ssc_capture_pkg::events;
      foreach (wanted[index]) begin
        int found[$];
        found = seen.find_first_index(item) with (item == wanted[index]);
        if (found.size() == 0) begin
          $display("FAIL %s: no '%s'", label, wanted[index]);
          missing++;
        end else begin
          seen.delete(found[0]);
        end
      end
      foreach (seen[index]) begin
        $display("FAIL %s: unexpected '%s'", label, seen[index]);
        extra++;
      end
      if (wrong + missing + extra == 0)
        $display("load %0d: %s, %0d flops as loaded, %0d macro edges as expected", load, labels[load], flops,
                 wanted.size());
      else
        $display("load %0d: %s, %0d flops not as loaded, %0d macro edges missing, %0d unexpected", load, labels[load],
                 wrong, missing, extra);
      failures += wrong + missing + extra;
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
