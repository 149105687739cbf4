// Staging macro with one clock gate on each of its clock pins.
module ssc_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  // READ PORT
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // The macro holds no state that a reset must reach, so these gates follow
  // their port enables alone and are not forced open in reset.
  ssc_cg u_read_cg (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ssc_cg u_write_cg (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
