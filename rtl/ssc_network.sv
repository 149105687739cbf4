// Three-stage order-preserving network from the dispatch wave to the slices.
module ssc_network (
  input  logic              clk,
  input  logic              rst_n,

  // WAVE
  input  logic [7:0]        launch,
  input  logic [7:0][2:0]   lane_channel,
  input  logic [7:0][105:0] lane_payload,

  // SLICE INGRESS
  output logic [7:0]        ing_valid,
  output logic [7:0][105:0] ing_payload
);

  // STAGE 1: ROWS BY CHANNEL BIT 2
  // Slot s of a row takes the row's s-th launched lane in lane order. A
  // row never has more than four, one for each of its channels. The count
  // of members below a lane is built as threshold terms, not as an adder,
  // to keep it shallow.
  logic [1:0][7:0]        row_member;
  logic [1:0][7:0]        one_below;
  logic [1:0][7:0]        two_below;
  logic [1:0][7:0]        three_below;
  logic [1:0][3:0][7:0]   row_select;
  logic [1:0][3:0]        row_valid_next;
  logic [1:0][3:0][1:0]   row_channel_next;
  logic [1:0][3:0][105:0] row_payload_next;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        row_member[row][lane] = launch[lane] & (lane_channel[lane][2] == 1'(row));
      end
      for (int lane = 0; lane < 8; lane++) begin
        one_below[row][lane]   = 1'b0;
        two_below[row][lane]   = 1'b0;
        three_below[row][lane] = 1'b0;
        for (int first = 0; first < lane; first++) begin
          one_below[row][lane] = one_below[row][lane] | row_member[row][first];
          for (int second = first + 1; second < lane; second++) begin
            two_below[row][lane] = two_below[row][lane]
                                 | (row_member[row][first] & row_member[row][second]);
            for (int third = second + 1; third < lane; third++) begin
              three_below[row][lane] = three_below[row][lane]
                                     | (row_member[row][first] & row_member[row][second]
                                        & row_member[row][third]);
            end
          end
        end
      end
      row_select[row][0] = row_member[row] & ~one_below[row];
      row_select[row][1] = row_member[row] & one_below[row] & ~two_below[row];
      row_select[row][2] = row_member[row] & two_below[row] & ~three_below[row];
      row_select[row][3] = row_member[row] & three_below[row];
      for (int slot = 0; slot < 4; slot++) begin
        row_valid_next[row][slot]   = |row_select[row][slot];
        row_channel_next[row][slot] = '0;
        row_payload_next[row][slot] = '0;
        for (int lane = 0; lane < 8; lane++) begin
          row_channel_next[row][slot] = row_channel_next[row][slot]
                                      | ({2{row_select[row][slot][lane]}} & lane_channel[lane][1:0]);
          row_payload_next[row][slot] = row_payload_next[row][slot]
                                      | ({106{row_select[row][slot][lane]}} & lane_payload[lane]);
        end
      end
    end
  end

  logic [1:0][3:0]        row_valid_q;
  logic [1:0][3:0][1:0]   row_channel_q;
  logic [1:0][3:0][105:0] row_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
    end else begin
      row_valid_q <= row_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    row_channel_q <= row_channel_next;
    row_payload_q <= row_payload_next;
  end

  // STAGE 2: COLUMN PAIRS BY CHANNEL BIT 1
  // Pair p holds channels with bits [2:1] equal to p, so it is fed by row
  // p / 2. Its first slot takes the row's first slot bound for it, and its
  // second slot the other one, as a pair has two channels.
  logic [3:0][3:0]        pair_member;
  logic [3:0][3:0]        pair_one_below;
  logic [3:0][1:0][3:0]   pair_select;
  logic [3:0][1:0]        pair_valid_next;
  logic [3:0][1:0]        pair_channel_next;
  logic [3:0][1:0][105:0] pair_payload_next;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int slot = 0; slot < 4; slot++) begin
        pair_member[pair][slot] = row_valid_q[pair / 2][slot]
                                & (row_channel_q[pair / 2][slot][1] == 1'(pair % 2));
      end
      for (int slot = 0; slot < 4; slot++) begin
        pair_one_below[pair][slot] = 1'b0;
        for (int low = 0; low < slot; low++) begin
          pair_one_below[pair][slot] = pair_one_below[pair][slot] | pair_member[pair][low];
        end
      end
      pair_select[pair][0] = pair_member[pair] & ~pair_one_below[pair];
      pair_select[pair][1] = pair_member[pair] & pair_one_below[pair];
      for (int out = 0; out < 2; out++) begin
        pair_valid_next[pair][out]   = |pair_select[pair][out];
        pair_channel_next[pair][out] = 1'b0;
        pair_payload_next[pair][out] = '0;
        for (int slot = 0; slot < 4; slot++) begin
          pair_channel_next[pair][out] = pair_channel_next[pair][out]
                                       | (pair_select[pair][out][slot]
                                          & row_channel_q[pair / 2][slot][0]);
          pair_payload_next[pair][out] = pair_payload_next[pair][out]
                                       | ({106{pair_select[pair][out][slot]}}
                                          & row_payload_q[pair / 2][slot]);
        end
      end
    end
  end

  logic [3:0][1:0]        pair_valid_q;
  logic [3:0][1:0]        pair_channel_q;    // channel bit 0
  logic [3:0][1:0][105:0] pair_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= '0;
    end else begin
      pair_valid_q <= pair_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    pair_channel_q <= pair_channel_next;
    pair_payload_q <= pair_payload_next;
  end

  // STAGE 3: CHANNELS BY CHANNEL BIT 0
  logic [7:0][1:0]   channel_select;
  logic [7:0]        channel_valid_next;
  logic [7:0][105:0] channel_payload_next;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      channel_payload_next[channel] = '0;
      for (int out = 0; out < 2; out++) begin
        channel_select[channel][out] = pair_valid_q[channel / 2][out]
                                     & (pair_channel_q[channel / 2][out] == 1'(channel % 2));
        channel_payload_next[channel] = channel_payload_next[channel]
                                      | ({106{channel_select[channel][out]}}
                                         & pair_payload_q[channel / 2][out]);
      end
      channel_valid_next[channel] = |channel_select[channel];
    end
  end

  logic [7:0]        channel_valid_q;
  logic [7:0][105:0] channel_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid_q <= '0;
    end else begin
      channel_valid_q <= channel_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    channel_payload_q <= channel_payload_next;
  end

  assign ing_valid   = channel_valid_q;
  assign ing_payload = channel_payload_q;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  // A row takes at most four lanes and a pair at most two, so no slot is
  // ever chosen by two.
  for (genvar row = 0; row < 2; row++) begin : g_row_check
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      one_lane_a_row_slot : assert property (
        @(posedge clk) disable iff (!checking || !rst_n)
        $onehot0(row_select[row][slot])
      );
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_check
    for (genvar out = 0; out < 2; out++) begin : g_slot
      one_slot_a_pair_slot : assert property (
        @(posedge clk) disable iff (!checking || !rst_n)
        $onehot0(pair_select[pair][out])
      );
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel_check
    one_element_an_output : assert property (
      @(posedge clk) disable iff (!checking || !rst_n)
      channel_select[channel] != 2'b11
    );
  end

endmodule
