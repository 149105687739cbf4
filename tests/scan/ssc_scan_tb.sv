`timescale 1ns/1ps

// Scan shift bench of the stitched ssc_slice netlist.
module ssc_scan_tb;

  // PORTS
  logic         clk = 1'b0;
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

  // Functional inputs are held at zero, since a shift must not depend on them.
  ssc_slice dut (
    .clk            (clk),
    .rst_n          (1'b0),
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

  // RUN
  real         period_ns;
  int unsigned length [4];
  bit          invert [4];
  bit          sent [4][$];
  bit [30:0]   shift_register [4];
  int unsigned compared [4];
  int unsigned mismatches [4];
  int unsigned failures = 0;
  int unsigned longest = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    for (int chain = 0; chain < 4; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || length[chain] == 0) begin
        $display("FAIL chain %0d: no length or inversion given", chain);
        failures++;
      end
      if (length[chain] > longest)
        longest = length[chain];
      shift_register[chain] = 31'h2545_F491 ^ 31'(chain * 32'h0104_0821);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // The bit driven ahead of shift t must leave scan_out ahead of shift
    // t + length, so every chain is compared over a second chain length.
    for (int unsigned t = 0; t < 2 * longest; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < 4; chain++) begin
        if (t >= length[chain] && t < 2 * length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][t - length[chain]] ^ invert[chain])) begin
            if (mismatches[chain] < 5)
              $display("FAIL chain %0d shift %0d: scan_out %b, sent %b at shift %0d%s", chain, t, scan_out[chain],
                       sent[chain][t - length[chain]], t - length[chain], invert[chain] ? ", inverted" : "");
            mismatches[chain]++;
          end
        end

        // PRBS31 sequence, seeded differently on each chain
        shift_register[chain] = {shift_register[chain][29:0], shift_register[chain][30] ^ shift_register[chain][27]};
        sent[chain].push_back(shift_register[chain][0]);
        scan_in[chain] = shift_register[chain][0];
      end
    end

    for (int chain = 0; chain < 4; chain++) begin
      $display("chain %0d: %0d flops%s, %0d bits compared, %0d mismatches", chain, length[chain],
               invert[chain] ? ", inverted" : "", compared[chain], mismatches[chain]);
      if (compared[chain] == 0 || compared[chain] != length[chain] || mismatches[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
