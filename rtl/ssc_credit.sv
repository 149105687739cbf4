// Credit counters for the eight slice ingress queues.
module ssc_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] channel_launch,
  input  logic [7:0] slice_credit,
  output logic [7:0] credit_available_next,
  output logic       credits_home
);

  // RETURN PATH
  logic [7:0] return_stage1;
  logic [7:0] return_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_stage1 <= '0;
      return_stage2 <= '0;
    end else begin
      return_stage1 <= slice_credit;
      return_stage2 <= return_stage1;
    end
  end

  // COUNTERS
  // Dispatch chooses the next wave from the counts after this edge.
  logic [7:0][3:0] count_q;
  logic [7:0][3:0] count_next;
  logic [7:0]      full;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      count_next[channel] = count_q[channel]
                          + {3'd0, return_stage2[channel]}
                          - {3'd0, channel_launch[channel]};
      credit_available_next[channel] = count_next[channel] != 4'd0;
      full[channel] = count_q[channel] == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= {8{4'd8}};
    end else begin
      count_q <= count_next;
    end
  end

  assign credits_home = &full;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_check
    credit_never_negative : assert property (
      @(posedge clk) disable iff (!checking || !rst_n)
      channel_launch[channel] |-> count_q[channel] != 4'd0
    );

    credit_at_most_eight : assert property (
      @(posedge clk) disable iff (!checking || !rst_n)
      count_q[channel] <= 4'd8
    );
  end

endmodule
