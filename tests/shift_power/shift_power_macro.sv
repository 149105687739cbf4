// Staging macro for the shift power runs, with random contents so that its reads toggle the read data.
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

  logic [63:0] memory [64];

  // The real contents at the start of a test are unknown. Random words
  // stand for them, so that reads during the shift move the read data as
  // they would on silicon. The read data starts at zero.
  initial begin
    for (int word = 0; word < 64; word++)
      memory[word] = {$urandom, $urandom};
    rdata_out = '0;
  end

  // A port with an unknown enable, address, data or mask bit does nothing,
  // so the contents and the read data never become unknown. The dump starts
  // after every flop is known, so this only shapes the first chain length.
  always @(posedge wclk)
    if (wen_in === 1'b1 && !$isunknown({waddr_in, wdata_in, wmask_in}))
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= memory[raddr_in];

  // EDGE COUNT
  int unsigned read_edges = 0;
  int unsigned write_edges = 0;

  always @(posedge rclk)
    if (ssc_scan_top_tb.u_window.dumping)
      read_edges++;

  always @(posedge wclk)
    if (ssc_scan_top_tb.u_window.dumping)
      write_edges++;

  final
    $display("macro %m: %0d read and %0d write clock edges in the window", read_edges, write_edges);

endmodule
