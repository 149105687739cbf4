// Sending side of a four-phase request and acknowledge handshake.
module ssc_handshake_send #(
  parameter int WIDTH         = 16,
  parameter int SETTLE_CYCLES = 0    // below 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             idle,
  output logic             request,
  output logic [WIDTH-1:0] request_data,
  input  logic             acknowledge
);

  logic             acknowledge_sync;
  logic             settled;
  logic             start;
  logic             request_q;
  logic [WIDTH-1:0] data_q;

  ssc_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // SETTLING AFTER RESET
  // A reset withdraws a request that may not have been acknowledged yet.
  // The first transfer after the reset waits until the receiver has seen
  // that request low, so the held data never changes under its sampling.
  if (SETTLE_CYCLES > 0) begin : g_settle
    logic [4:0] settle_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
    end

    assign settled = settle_count == 5'(SETTLE_CYCLES);
  end else begin : g_no_settle
    assign settled = 1'b1;
  end

  // REQUEST
  assign idle  = rst_n & settled & ~request_q & ~acknowledge_sync;
  assign start = send & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // HELD DATA
  // Loaded only as the request rises and never reset, so a reset on this
  // side cannot change it while the receiver may be sampling it.
  always_ff @(posedge clk) begin
    if (start) begin
      data_q <= send_data;
    end
  end

  assign request      = request_q;
  assign request_data = data_q;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  request_after_acknowledge_low : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    $rose(request_q) |-> $past(!acknowledge_sync)
  );

  request_held_until_acknowledge : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    request_q && !acknowledge_sync |=> request_q
  );

endmodule
