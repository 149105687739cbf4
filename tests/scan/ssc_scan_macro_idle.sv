// Stand-in for the staging macro that counts every sign of activity in the shift.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = 'x;

  int unsigned read_edges = 0;
  int unsigned write_edges = 0;
  int unsigned read_unknown = 0;
  int unsigned write_unknown = 0;
  int unsigned read_enabled = 0;
  int unsigned write_enabled = 0;

  // CLOCK PINS
  // A change into X is counted, and so is a pin that rests at X over a
  // clock edge, since a pin stuck at X has no edges of its own.
  always @(posedge rclk)
    read_edges++;

  always @(posedge wclk)
    write_edges++;

  always @(rclk)
    if ($isunknown(rclk))
      read_unknown++;

  always @(wclk)
    if ($isunknown(wclk))
      write_unknown++;

  // ENABLES
  // The macro has no pin of the ungated clock, so the slice's clk port is
  // reached upward by module name. Both the slice and the top bench hold the
  // macros inside ssc_slice.
  always @(posedge ssc_slice.clk) begin
    if (ren_in !== 1'b0)
      read_enabled++;
    if (wen_in !== 1'b0)
      write_enabled++;
    if ($isunknown(rclk))
      read_unknown++;
    if ($isunknown(wclk))
      write_unknown++;
  end

  final
    $display("macro %m: rclk %0d rising %0d unknown, wclk %0d rising %0d unknown, ren_in not low at %0d edges, wen_in at %0d",
             read_edges, read_unknown, write_edges, write_unknown, read_enabled, write_enabled);

endmodule
