// Receiving side of a four-phase request and acknowledge handshake.
module ssc_handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic acknowledge,
  output logic take
);

  logic request_sync;
  logic acknowledge_q;

  ssc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The acknowledge follows the synchronized request. While this side is
  // in reset it stays low, so a request that arrives then is taken after
  // the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign acknowledge = acknowledge_q;
  assign take        = rst_n & request_sync & ~acknowledge_q;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  one_take_a_request : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    take |=> !take
  );

endmodule
