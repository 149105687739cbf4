// Staging macro monitor of the idle bench, bound into every macro wrapper.
package ssc_idle_pkg;

  localparam int READ = 0;
  localparam int WRITE = 1;

  bit          checking;                  // set by the bench once reset has acted
  int unsigned failures;
  int unsigned failures_printed;

  // PER PORT, READ AND WRITE
  int unsigned ports [2];                 // port monitors in the design
  int unsigned edges [2];                 // clock edges checked, summed over the ports
  int unsigned clock_rises [2];
  int unsigned pins_clocked [2];          // pins that rose at least once while checked
  int unsigned shift_enabled [2];         // edges with the port enable high and scan_en high
  int unsigned first_edges [2];           // first edges after scan_en falls
  int unsigned first_enabled [2];         // of those, edges with the port enable high
  int unsigned clock_failures [2];        // edges with a wrong macro clock
  int unsigned enable_failures [2];       // edges with a wrong macro enable

  // CLOCK GATES
  int unsigned macro_gates;               // gates whose SE acts
  int unsigned other_gates;               // gates whose SE is held off

  // Edge failures are printed up to a limit, the verdict's own always
  function automatic void fail(string message, bit verdict = 1'b0);
    failures++;
    if (verdict || failures_printed < 20) begin
      failures_printed++;
      $display("FAIL %0t: %s", $time, message);
      if (failures_printed == 20 && !verdict)
        $display("FAIL: further failures are counted but not printed");
    end
  endfunction

endpackage

// One port of one macro. At each clk edge the macro clock must rise, and
// the macro enable must be high, exactly when enable & ~scan_en is high.
module ssc_idle_port #(
  parameter int PORT = 0
) (
  input logic clk,
  input logic scan_en,
  input logic enable,        // the wrapper's port enable
  input logic macro_clk,     // rclk or wclk at the macro
  input logic macro_enable   // ren_in or wen_in at the macro
);
  import ssc_idle_pkg::*;

  string       name;
  int unsigned rises = 0;
  int unsigned falls = 0;
  int unsigned rises_seen = 0;
  int unsigned falls_seen = 0;
  int unsigned window_rises = 0;
  realtime     rise_at = 0.0;
  realtime     fall_at = 0.0;
  realtime     posedge_at = 0.0;
  realtime     negedge_at = 0.0;
  logic        due = 1'b0;           // the macro clock must rise at the last clk edge
  logic        shift_before = 1'b0;  // scan_en at the edge before
  bit          armed = 1'b0;         // the last clk edge was checked
  bit          rise_checked = 1'b0;  // the negedge after it was too
  bit          clocked = 1'b0;

  initial begin
    name = $sformatf("%m");
    ports[PORT]++;
  end

  // MACRO CLOCK EDGES
  // Counted as they come and judged half a cycle later, so that the order
  // of events within one time step does not matter.
  always @(macro_clk) begin
    if (macro_clk === 1'b1) begin
      rises++;
      rise_at = $realtime;
    end else if (macro_clk === 1'b0) begin
      falls++;
      fall_at = $realtime;
    end else if (armed) begin
      clock_failures[PORT]++;
      fail($sformatf("%s: macro clock is %b", name, macro_clk));
    end
  end

  // EDGE CHECK
  always @(posedge clk) begin
    logic  gated;
    string problem;

    // Falls since the last edge: one at the negedge for each rise
    if (rise_checked) begin
      problem = "";
      if (falls - falls_seen != window_rises)
        problem = $sformatf("%0d macro clock falls in the cycle after %0d rises", falls - falls_seen, window_rises);
      else if (window_rises != 0 && fall_at != negedge_at)
        problem = $sformatf("macro clock fell at %0t, not at the clk negedge", fall_at);
      if (problem != "") begin
        clock_failures[PORT]++;
        fail({name, ": ", problem});
      end
    end
    falls_seen = falls;

    gated = enable & ~scan_en;
    armed = checking;
    if (armed) begin
      if (gated !== 1'b0 && gated !== 1'b1) begin
        enable_failures[PORT]++;
        fail($sformatf("%s: port enable %b with scan_en %b", name, enable, scan_en));
      end else if (macro_enable !== gated) begin
        enable_failures[PORT]++;
        fail($sformatf("%s: macro enable %b, port enable %b, scan_en %b", name, macro_enable, enable, scan_en));
      end
      edges[PORT]++;
      if (scan_en === 1'b1 && enable === 1'b1)
        shift_enabled[PORT]++;
      if (scan_en === 1'b0 && shift_before === 1'b1) begin
        first_edges[PORT]++;
        if (enable === 1'b1)
          first_enabled[PORT]++;
      end
    end
    due = gated;
    shift_before = scan_en;
    posedge_at = $realtime;
  end

  // Rises since the last negedge: one at the edge when due, else none
  always @(negedge clk) begin
    string problem;
    if (armed) begin
      window_rises = rises - rises_seen;
      problem = "";
      if (window_rises != (due === 1'b1 ? 1 : 0))
        problem = $sformatf("%0d macro clock rises at an edge with enable & ~scan_en = %b", window_rises, due);
      else if (window_rises != 0 && rise_at != posedge_at)
        problem = $sformatf("macro clock rose at %0t, not at the clk edge", rise_at);
      if (problem != "") begin
        clock_failures[PORT]++;
        fail({name, ": ", problem});
      end
      clock_rises[PORT] += window_rises;
      if (window_rises != 0 && !clocked) begin
        clocked = 1'b1;
        pins_clocked[PORT]++;
      end
    end
    rise_checked = armed;
    rises_seen = rises;
    negedge_at = $realtime;
  end

endmodule

module ssc_idle_monitor (
  input logic clk,
  input logic scan_en,
  input logic read_enable,
  input logic write_enable,
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);
  import ssc_idle_pkg::*;

  ssc_idle_port #(.PORT(READ)) u_read (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read_enable),
    .macro_clk    (rclk),
    .macro_enable (ren_in)
  );

  ssc_idle_port #(.PORT(WRITE)) u_write (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (write_enable),
    .macro_clk    (wclk),
    .macro_enable (wen_in)
  );

endmodule

// The wrapper's own ports give the expectation, and the macro's pins the result.
bind ssc_sram_64x64 ssc_idle_monitor u_idle_monitor (
  .clk          (clk),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .rclk         (u_macro.rclk),
  .wclk         (u_macro.wclk),
  .ren_in       (u_macro.ren_in),
  .wen_in       (u_macro.wen_in)
);
