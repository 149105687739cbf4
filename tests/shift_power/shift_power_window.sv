// Activity dump of the scan shift bench over its last shift cycles.
module shift_power_window (
  input logic        clk,
  input int unsigned longest
);

  string       dump_file;
  int unsigned window;
  bit          dumping = 1'b0;

  // The bench shifts for two lengths of its longest chain and ends at a
  // falling edge of clk. The dump starts on a falling edge too, window
  // cycles before that end, so it covers whole cycles after every flop has
  // taken a known value.
  initial begin
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("window=%d", window) || window == 0) begin
      $display("FAIL window: no dump file or window given");
      $finish;
    end
    wait (longest > 0);
    if (window > longest) begin
      $display("FAIL window: %0d cycles reach into the first chain length of %0d", window, longest);
      $finish;
    end
    repeat (2 * longest - window) @(negedge clk);
    $timeformat(-9, 1, " ns", 0);
    $display("dump from %0t for %0d cycles", $realtime, window);
    $dumpfile(dump_file);
    $dumpvars(0, ssc_scan_top_tb.dut);
    dumping = 1'b1;
  end

endmodule

bind ssc_scan_top_tb shift_power_window u_window (.clk(clk), .longest(longest));
