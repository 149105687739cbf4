// Simulation model of the 64x64 two-clock staging macro with a bit write mask.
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

  // WRITE PORT
  // Nonblocking writes, so a read at the same edge sees the old word
  // whichever port is evaluated first.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Both clock pins come from one clock through gates that follow the port
  // enables, so a high write enable at a read edge means a write at that edge.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wen_in !== 1'b0 && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
      assert (wen_in === 1'b0 || raddr_in != waddr_in)
        else $error("fakeregfile_64x64: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
