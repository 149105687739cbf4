// Open lines in allocation order, oldest at the head.
module ssc_age #(
  parameter  int LINES = 64,
  localparam int LINE_WIDTH = $clog2(LINES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  append,
  input  logic [LINE_WIDTH-1:0] append_line,
  input  logic [15:0]           cycle_next,
  input  logic [15:0]           timeout,
  input  logic [LINE_WIDTH-1:0] candidate_line,
  input  logic                  remove,
  input  logic                  remove_oldest,

  output logic                  head_valid,
  output logic [LINE_WIDTH-1:0] head_line,
  output logic                  head_aged
);

  logic [LINES-1:0]      slot_valid;
  logic [LINE_WIDTH-1:0] slot_line [LINES];
  logic [15:0]           slot_stamp [LINES];
  logic [LINES-1:0]      candidate_match;
  logic [LINES-1:0]      candidate_spread;
  logic [LINES-1:0]      candidate_above;   // at or above the full candidate
  logic [LINES-1:0]      shift;
  logic [LINES-1:0]      tail;              // first empty slot
  logic [LINES-1:0]      last;              // last occupied slot
  logic [LINES-1:0]      place;             // where an append goes
  logic [LINES-1:0]      write;

  // REMOVAL
  // The slot of the drain's full candidate is found in the cycle before the
  // take, as the candidate itself is. Takes are at most every second cycle,
  // so no shift comes between the search and its use.
  always_comb begin
    for (int slot = 0; slot < LINES; slot++) begin
      candidate_match[slot] = slot_valid[slot] & (slot_line[slot] == candidate_line);
    end
  end

  // Parallel prefix, so the match spreads upwards in log2(LINES) levels.
  always_comb begin
    candidate_spread = candidate_match;
    for (int step = 1; step < LINES; step *= 2) begin
      candidate_spread = candidate_spread | (candidate_spread << step);
    end
  end

  always_ff @(posedge clk) begin
    candidate_above <= candidate_spread;
  end

  assign shift = {LINES{remove}} & (candidate_above | {LINES{remove_oldest}}) & slot_valid;

  // APPEND
  // Occupied slots are contiguous from slot 0, so a removal moves the tail
  // down by one.
  always_comb begin
    for (int slot = 0; slot < LINES; slot++) begin
      if (slot == 0) begin
        tail[slot] = !slot_valid[slot];
      end else begin
        tail[slot] = slot_valid[slot - 1] & !slot_valid[slot];
      end
      if (slot == LINES - 1) begin
        last[slot] = slot_valid[slot];
      end else begin
        last[slot] = slot_valid[slot] & !slot_valid[slot + 1];
      end
    end
  end

  assign place = remove ? last : tail;
  assign write = {LINES{append}} & place;

  // SLOTS
  for (genvar slot = 0; slot < LINES; slot++) begin : g_slot
    logic                  slot_clk;
    logic                  valid;
    logic [LINE_WIDTH-1:0] line;
    logic [15:0]           stamp;
    logic                  upper_valid;
    logic [LINE_WIDTH-1:0] upper_line;
    logic [15:0]           upper_stamp;

    if (slot == LINES - 1) begin : g_top
      assign upper_valid = 1'b0;
      assign upper_line = '0;
      assign upper_stamp = '0;
    end else begin : g_inner
      assign upper_valid = slot_valid[slot + 1];
      assign upper_line = slot_line[slot + 1];
      assign upper_stamp = slot_stamp[slot + 1];
    end

    ssc_cg u_cg (
      .clk       (clk),
      .enable    (reset | shift[slot] | write[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // Only the valid bit waits for the append itself. A removal always moves
    // the last occupied slot, so that slot clears when nothing is appended.
    always_ff @(posedge slot_clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (place[slot]) begin
        valid <= append;
        line <= append_line;
        stamp <= cycle_next;
      end else begin
        valid <= upper_valid;
        line <= upper_line;
        stamp <= upper_stamp;
      end
    end

    assign slot_valid[slot] = valid;
    assign slot_line[slot] = line;
    assign slot_stamp[slot] = stamp;
  end

  assign head_valid = slot_valid[0];
  assign head_line = slot_line[0];

  // HEAD AGE
  // The age test is made one cycle ahead for the two lines that can be the
  // head next, so the take starts from a register. An appended line has age
  // zero in the next cycle. The timeout is one cycle old when it is used.
  logic head_removed;
  logic first_aged;
  logic second_aged;
  logic new_aged;

  assign head_removed = remove & (remove_oldest | candidate_above[0]);
  assign first_aged = (16'(cycle_next - slot_stamp[0]) >= timeout);
  assign second_aged = (16'(cycle_next - slot_stamp[1]) >= timeout);
  assign new_aged = (timeout == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_aged <= 1'b0;
    end else if (head_removed) begin
      head_aged <= slot_valid[1] ? second_aged : new_aged;
    end else begin
      head_aged <= slot_valid[0] ? first_aged : new_aged;
    end
  end

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!checking || reset) remove |-> slot_valid[0]);
  assert property (@(posedge clk) disable iff (!checking || reset) remove && !remove_oldest |-> (candidate_above & slot_valid) != '0);
  assert property (@(posedge clk) disable iff (!checking || reset) append |-> remove || !slot_valid[LINES-1]);
  assert property (@(posedge clk) disable iff (!checking || reset) (slot_valid & (slot_valid + LINES'(1))) == '0);

endmodule
