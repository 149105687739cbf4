`timescale 1ns/1ps

// Scan shift bench of the routed ssc_top netlist with its eight slices.
module ssc_scan_top_tb;

  localparam int CHAINS = 36;

  // PORTS
  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // Functional inputs are held at zero and both resets low, since a shift
  // must not depend on them.
  ssc_top dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .pclk            (pclk),
    .presetn         (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .elem_valid      (1'b0),
    .elem_ready      (),
    .elem_last       (1'b0),
    .elem_lane_valid (8'h0),
    .elem_data       (512'h0),
    .elem_be         (64'h0),
    .elem_addr       (320'h0),
    .elem_index      (64'h0),
    .elem_flush_req  (1'b0),
    .elem_flush_done (),
    .l2_valid        (),
    .l2_ready        (8'h0),
    .l2_addr         (),
    .l2_data         (),
    .l2_mask         (),
    .l2_last         (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h0),
    .apb_pwdata      (32'h0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .apb_irq         ()
  );

  // RUN
  real         period_ns;
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][$];
  bit [30:0]   shift_register [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned failures = 0;
  int unsigned longest = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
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

    // Shift runs both clocks at the same period, and they are driven in
    // phase as the shift constraints time them. Chain 35 is the only one on
    // pclk.
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
        pclk = ~pclk;
      end
    join_none

    // The bit driven ahead of shift t must leave scan_out ahead of shift
    // t + length, so every chain is compared over a second chain length.
    for (int unsigned t = 0; t < 2 * longest; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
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

    for (int chain = 0; chain < CHAINS; chain++) begin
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
