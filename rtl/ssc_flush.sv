// Flush state machine and the flush marker to the slices.
module ssc_flush (
  input  logic       clk,
  input  logic       rst_n,

  // ELEMENT BUS FLUSH
  input  logic       elem_flush_req,
  output logic       elem_flush_done,

  // TOP STATE
  input  logic       head_valid,
  input  logic       wave_launched,
  output logic       accept_enable,
  output logic       flush_busy,

  // SLICES
  output logic [7:0] slice_flush_req,
  input  logic [7:0] slice_flush_done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAINING,
    DONE,
    RELEASING
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [2:0] launch_history_q;
  logic       network_empty;
  logic [1:0] marker_stage1;    // one a row
  logic [3:0] marker_stage2;    // one a column pair
  logic [7:0] marker_stage3;    // one a slice
  logic [7:0] done_stage1;
  logic [7:0] done_stage2;
  logic       all_done;
  logic       none_done;
  logic       marker_next;

  // NETWORK OCCUPANCY
  // A wave launched at one of the last three edges is still in the network.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_history_q <= '0;
    end else begin
      launch_history_q <= {launch_history_q[1:0], wave_launched};
    end
  end

  assign network_empty = launch_history_q == 3'd0;

  // SLICE DONES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_stage1 <= '0;
      done_stage2 <= '0;
    end else begin
      done_stage1 <= slice_flush_done;
      done_stage2 <= done_stage1;
    end
  end

  assign all_done  = &done_stage2;
  assign none_done = ~|done_stage2;

  // STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (elem_flush_req) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (marker_stage1[0] && all_done) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!elem_flush_req) begin
          state_next = RELEASING;
        end
      end
      RELEASING: begin
        if (none_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      elem_flush_done <= 1'b0;
      flush_busy      <= 1'b0;
    end else begin
      state_q         <= state_next;
      elem_flush_done <= state_next == DONE || state_next == RELEASING;
      flush_busy      <= state_next != IDLE;
    end
  end

  // The request stops acceptance at the edge that samples it.
  assign accept_enable = state_q == IDLE && !elem_flush_req;

  // MARKER
  // The marker rises once nothing is left in the skid or the network, and
  // travels to the slices through the same three stages as the data.
  assign marker_next = (state_q == DRAINING && (marker_stage1[0] || (!head_valid && network_empty)))
                    || (state_q == DONE && elem_flush_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_stage1 <= '0;
      marker_stage2 <= '0;
      marker_stage3 <= '0;
    end else begin
      for (int row = 0; row < 2; row++) begin
        marker_stage1[row] <= marker_next;
      end
      for (int pair = 0; pair < 4; pair++) begin
        marker_stage2[pair] <= marker_stage1[pair / 2];
      end
      for (int channel = 0; channel < 8; channel++) begin
        marker_stage3[channel] <= marker_stage2[channel / 2];
      end
    end
  end

  assign slice_flush_req = marker_stage3;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  marker_behind_data : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    $rose(marker_stage1[0]) |-> !$past(wave_launched)
  );

endmodule
