// Holds the assertions off until the first reset edge has acted.
module ssc_check_start (
  input  logic clk,
  input  logic reset,
  output bit   checking
);

  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

endmodule
