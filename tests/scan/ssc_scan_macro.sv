// Stand-in for the staging macro in the scan shift bench, with unknown read data.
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

  // The macro gates are open while scan_en is high, and the port enables
  // then follow whatever the chains hold. The shift must not depend on the
  // macro, so its read data stays unknown and its edges are only counted.
  assign rdata_out = 'x;

  int unsigned read_edges = 0;
  int unsigned write_edges = 0;

  always @(posedge rclk)
    if (ren_in !== 1'b0)
      read_edges++;

  always @(posedge wclk)
    if (wen_in !== 1'b0)
      write_edges++;

  final
    $display("macro %m: read enable not low at %0d edges, write enable at %0d", read_edges, write_edges);

endmodule
