// Input stage: the two-beat skid, the order and alignment checks and the error event.
module ssc_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ELEMENT BUS
  input  logic              elem_valid,
  output logic              elem_ready,
  input  logic              elem_last,
  input  logic [7:0]        elem_lane_valid,
  input  logic [511:0]      elem_data,
  input  logic [63:0]       elem_be,
  input  logic [319:0]      elem_addr,
  input  logic [63:0]       elem_index,

  // FLOW CONTROL
  input  logic              accept_enable,
  input  logic              retire,

  // HEAD BEAT
  output logic              head_valid,
  output logic [7:0][105:0] head_payload,     // {data, be, tag, word} a lane
  output logic [7:0]        next_lane_valid,
  output logic [7:0][2:0]   next_channel,

  // ERROR EVENT
  input  logic              event_idle,
  output logic              event_valid,
  output logic [55:0]       event_data
);

  typedef struct packed {
    logic             last;
    logic [7:0]       lane_valid;
    logic [7:0][7:0]  index;
    logic [7:0][39:0] addr;
    logic [7:0][7:0]  be;
    logic [7:0][63:0] data;
  } beat_t;

  // SKID ENTRIES
  beat_t      incoming;
  beat_t      entry [2];
  logic [1:0] entry_clk;
  logic       accept;
  logic       elem_ready_q;
  logic       write_pointer_q;

  assign incoming = '{
    last:       elem_last,
    lane_valid: elem_lane_valid,
    index:      elem_index,
    addr:       elem_addr,
    be:         elem_be,
    data:       elem_data
  };

  assign accept = elem_valid & elem_ready_q;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic load;

    assign load = accept & (write_pointer_q == 1'(index));

    ssc_cg u_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    beat_t stored_q;

    always_ff @(posedge entry_clk[index]) begin
      stored_q <= incoming;
    end

    assign entry[index] = stored_q;
  end

  // OCCUPANCY AND READY
  logic [1:0] held_count_q;
  logic [1:0] held_count_next;
  logic       read_pointer_q;

  assign held_count_next = held_count_q + {1'b0, accept} - {1'b0, retire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count_q    <= 2'd0;
      read_pointer_q  <= 1'b0;
      write_pointer_q <= 1'b0;
      elem_ready_q    <= 1'b0;
    end else begin
      held_count_q    <= held_count_next;
      read_pointer_q  <= read_pointer_q ^ retire;
      write_pointer_q <= write_pointer_q ^ accept;
      elem_ready_q    <= accept_enable & ~held_count_next[1];
    end
  end

  assign elem_ready = elem_ready_q;

  // HEAD AND NEXT HEAD
  logic spare_pointer;

  assign spare_pointer = ~read_pointer_q;
  assign head_valid    = held_count_q != 2'd0;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_payload[lane] = {
        entry[read_pointer_q].data[lane],
        entry[read_pointer_q].be[lane],
        entry[read_pointer_q].addr[lane][39:9],
        entry[read_pointer_q].addr[lane][5:3]
      };
    end
  end

  // The next head is the spare entry when both are held, otherwise the
  // beat accepted at this edge. Dispatch loads it only when the current
  // head retires or there is none.
  always_comb begin
    if (held_count_q == 2'd2) begin
      next_lane_valid = entry[spare_pointer].lane_valid;
      for (int lane = 0; lane < 8; lane++) begin
        next_channel[lane] = entry[spare_pointer].addr[lane][8:6];
      end
    end else begin
      next_lane_valid = elem_lane_valid & {8{accept}};
      for (int lane = 0; lane < 8; lane++) begin
        next_channel[lane] = elem_addr[40*lane+6 +: 3];
      end
    end
  end

  // ORDER AND ALIGNMENT CHECKS
  // Each beat is checked in the cycle after it was accepted, in the entry
  // it was written to, so beats are checked in arrival order.
  logic             check_valid_q;
  logic             check_pointer_q;
  logic             checked_last;
  logic [7:0]       checked_lane_valid;
  logic [7:0][7:0]  checked_index;
  logic             store_open_q;
  logic [7:0]       store_index_q;
  logic [7:0]       prior_valid;
  logic [7:0][7:0]  prior_index;
  logic [7:0]       order_error;
  logic [7:0]       align_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q   <= 1'b0;
      check_pointer_q <= 1'b0;
    end else begin
      check_valid_q   <= accept;
      check_pointer_q <= write_pointer_q;
    end
  end

  assign checked_last       = entry[check_pointer_q].last;
  assign checked_lane_valid = entry[check_pointer_q].lane_valid;
  assign checked_index      = entry[check_pointer_q].index;

  // The previous element of lane i is the highest valid lane below it,
  // or the last element of the store before this beat. The nearest lane
  // is chosen one-hot rather than by a chain of lanes.
  always_comb begin
    logic nearest;
    logic none_below;
    for (int lane = 0; lane < 8; lane++) begin
      prior_valid[lane] = store_open_q;
      prior_index[lane] = 8'd0;
      none_below        = 1'b1;
      for (int low = 0; low < lane; low++) begin
        nearest = checked_lane_valid[low];
        for (int between = low + 1; between < lane; between++) begin
          nearest = nearest & ~checked_lane_valid[between];
        end
        prior_valid[lane] = prior_valid[lane] | checked_lane_valid[low];
        prior_index[lane] = prior_index[lane] | ({8{nearest}} & checked_index[low]);
        none_below        = none_below & ~checked_lane_valid[low];
      end
      prior_index[lane] = prior_index[lane] | ({8{none_below}} & store_index_q);
      order_error[lane] = checked_lane_valid[lane] & prior_valid[lane]
                        & (checked_index[lane] <= prior_index[lane]);
      align_error[lane] = checked_lane_valid[lane]
                        & (entry[check_pointer_q].addr[lane][2:0] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_open_q <= 1'b0;
    end else if (check_valid_q) begin
      store_open_q <= (prior_valid[7] | checked_lane_valid[7]) & ~checked_last;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      store_index_q <= checked_lane_valid[7] ? checked_index[7] : prior_index[7];
    end
  end

  // LANE ERRORS
  // The lane errors are registered, and the event is formed in the next
  // cycle from the same entry, which is not written again before then.
  logic       beat_error_q;
  logic       error_pointer_q;
  logic [7:0] lane_order_q;
  logic [7:0] lane_align_q;
  logic [2:0] error_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_error_q <= 1'b0;
      lane_order_q <= '0;
      lane_align_q <= '0;
    end else begin
      beat_error_q <= check_valid_q & |(order_error | align_error);
      lane_order_q <= {8{check_valid_q}} & order_error;
      lane_align_q <= {8{check_valid_q}} & align_error;
    end
  end

  always_ff @(posedge clk) begin
    error_pointer_q <= check_pointer_q;
  end

  always_comb begin
    error_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (lane_order_q[lane] | lane_align_q[lane]) begin
        error_lane = 3'(lane);
      end
    end
  end

  // ERROR EVENT
  // An event that meets an earlier one still waiting or crossing keeps
  // only its status bits, which are merged into one later transfer.
  logic        event_valid_q;
  logic        event_order_q;
  logic        event_align_q;
  logic        event_detail_q;
  logic        detail_order_q;
  logic        detail_align_q;
  logic [2:0]  detail_lane_q;
  logic [7:0]  detail_index_q;
  logic [39:0] detail_address_q;
  logic        taken;
  logic        waiting;
  logic        detail_free;

  assign taken       = event_valid_q & event_idle;
  assign waiting     = event_valid_q & ~event_idle;
  assign detail_free = ~event_valid_q & event_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q  <= 1'b0;
      event_order_q  <= 1'b0;
      event_align_q  <= 1'b0;
      event_detail_q <= 1'b0;
    end else if (beat_error_q) begin
      event_valid_q  <= 1'b1;
      event_order_q  <= |lane_order_q | (waiting & event_order_q);
      event_align_q  <= |lane_align_q | (waiting & event_align_q);
      event_detail_q <= detail_free;
    end else if (taken) begin
      event_valid_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_error_q && detail_free) begin
      detail_order_q   <= lane_order_q[error_lane];
      detail_align_q   <= lane_align_q[error_lane];
      detail_lane_q    <= error_lane;
      detail_index_q   <= entry[error_pointer_q].index[error_lane];
      detail_address_q <= entry[error_pointer_q].addr[error_lane];
    end
  end

  assign event_valid = event_valid_q;
  assign event_data  = {
    event_order_q,
    event_align_q,
    event_detail_q,
    detail_order_q,
    detail_align_q,
    detail_lane_q,
    detail_index_q,
    detail_address_q
  };

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (~rst_n),
    .checking (checking)
  );

  skid_never_overflows : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    accept |-> held_count_q != 2'd2
  );

  skid_count_in_range : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    held_count_q != 2'd3
  );

  retire_needs_head : assert property (
    @(posedge clk) disable iff (!checking || !rst_n)
    retire |-> head_valid
  );

endmodule
