// Dispatch: one wave a cycle from the head beat, at most one element a channel.
module ssc_dispatch (
  input  logic            clk,
  input  logic            rst_n,

  // HEAD BEAT
  input  logic            head_valid,
  input  logic [7:0]      next_lane_valid,
  input  logic [7:0][2:0] next_channel,
  output logic            retire,

  // WAVE
  input  logic [7:0]      credit_available_next,
  output logic [7:0]      launch,
  output logic [7:0][2:0] head_channel,
  output logic [7:0]      channel_launch
);

  // Lane pairs (low, high) with low < high, packed as a triangle.
  function automatic int pair_bit(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  // HEAD STATE
  logic [7:0]      pending_q;
  logic [7:0]      launch_q;
  logic [7:0][2:0] channel_q;
  logic [7:0][7:0] onehot_q;     // lane to channel, one-hot
  logic [27:0]     same_q;       // lane pairs on one channel
  logic            head_load;

  assign retire    = head_valid & ~|(pending_q & ~launch_q);
  assign head_load = retire | ~head_valid;

  // DECODE OF THE NEXT HEAD
  logic [7:0][7:0] next_onehot;
  logic [27:0]     next_same;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      next_onehot[lane] = 8'b1 << next_channel[lane];
    end
    for (int high = 1; high < 8; high++) begin
      for (int low = 0; low < high; low++) begin
        next_same[pair_bit(low, high)] = next_channel[low] == next_channel[high];
      end
    end
  end

  // WAVE SELECTION
  // The wave is chosen one cycle ahead, so the wave that launches at an
  // edge is a register and the network's selectors start from it. It is
  // found both for the current head and for the next one, and the retire
  // picks between the two at the end, which keeps the wide head load out
  // of the loop. A pending lane launches when its channel has credit and
  // no lower pending lane is bound for the same channel.
  function automatic logic [7:0] wave(
    input logic [7:0]      pending,
    input logic [7:0][7:0] onehot,
    input logic [27:0]     same,
    input logic [7:0]      credit
  );
    logic blocked;
    for (int lane = 0; lane < 8; lane++) begin
      blocked = 1'b0;
      for (int low = 0; low < lane; low++) begin
        blocked = blocked | (pending[low] & same[pair_bit(low, lane)]);
      end
      wave[lane] = pending[lane] & |(onehot[lane] & credit) & ~blocked;
    end
  endfunction

  logic [7:0] pending_left;
  logic [7:0] pending_next;
  logic [7:0] launch_next;

  assign pending_left = pending_q & ~launch_q;
  assign pending_next = head_load ? next_lane_valid : pending_left;
  assign launch_next  = head_load
                      ? wave(next_lane_valid, next_onehot, next_same, credit_available_next)
                      : wave(pending_left, onehot_q, same_q, credit_available_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 8'd0;
      launch_q  <= 8'd0;
    end else begin
      pending_q <= pending_next;
      launch_q  <= launch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      channel_q <= next_channel;
      onehot_q  <= next_onehot;
      same_q    <= next_same;
    end
  end

  // CREDITS TAKEN
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      channel_launch[channel] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        channel_launch[channel] = channel_launch[channel] | (launch_q[lane] & onehot_q[lane][channel]);
      end
    end
  end

  assign launch       = launch_q;
  assign head_channel = channel_q;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  logic [7:0] lower_pending_same;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lower_pending_same[lane] = 1'b0;
      for (int low = 0; low < lane; low++) begin
        lower_pending_same[lane] = lower_pending_same[lane] | (pending_q[low] & same_q[pair_bit(low, lane)]);
      end
    end
  end

  launch_from_pending : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    (launch_q & ~pending_q) == 8'd0
  );

  launch_lowest_lane : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    (launch_q & lower_pending_same) == 8'd0
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_check
    logic [7:0] lanes_on_channel;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        lanes_on_channel[lane] = launch_q[lane] & onehot_q[lane][channel];
      end
    end

    one_element_a_channel : assert property (
      @(posedge clk) disable iff (!checking || !rst_n)
      $onehot0(lanes_on_channel)
    );
  end

  pending_only_in_head : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    !head_valid |-> pending_q == 8'd0
  );

endmodule
