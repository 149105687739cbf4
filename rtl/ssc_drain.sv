// Drain engine that takes staged lines and sends them to L2 as two beats.
module ssc_drain #(
  parameter  int LINES = 64,
  localparam int LINE_WIDTH = $clog2(LINES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // ELIGIBILITY
  input  logic [LINES-1:0]      full_open,
  output logic [LINE_WIDTH-1:0] full_index,
  input  logic                  head_valid,
  input  logic [LINE_WIDTH-1:0] head_line,
  input  logic                  head_aged,
  input  logic                  low_free,
  input  logic                  flush,

  // WRITES IN FLIGHT
  input  logic                  stage5_valid,
  input  logic [LINE_WIDTH-1:0] stage5_line,
  input  logic                  stage6_valid,
  input  logic [LINE_WIDTH-1:0] stage6_line,

  // LINE EVENTS
  output logic                  take_valid,
  output logic [LINE_WIDTH-1:0] take_line,
  output logic                  take_oldest,
  output logic                  free_valid,
  output logic [LINE_WIDTH-1:0] free_line,

  // MACRO READ
  output logic                  read,
  output logic [LINE_WIDTH-1:0] read_line,
  input  logic [30:0]           read_tag,
  input  logic [511:0]          data_read_data,
  input  logic [63:0]           mask_read_data,

  // L2 WRITE PORT
  input  logic [2:0]            channel,
  output logic                  l2_valid,
  input  logic                  l2_ready,
  output logic [34:0]           l2_addr,
  output logic [255:0]          l2_data,
  output logic [31:0]           l2_mask,
  output logic                  l2_last,

  output logic                  busy
);

  logic                  full_found;
  logic                  full_valid;
  logic [LINE_WIDTH-1:0] full_line;
  logic                  head_eligible;
  logic                  took_last;
  logic                  slot_valid;
  logic [LINE_WIDTH-1:0] slot_line;
  logic                  slot_free;
  logic                  in_flight;
  logic                  held_valid;
  logic                  held_first;       // beat 0 still at the macro outputs
  logic                  held_second;      // beat 1 still at the macro outputs
  logic                  held_fresh;       // mask macro output belongs to the line
  logic [LINE_WIDTH-1:0] held_line;
  logic [30:0]           held_tag;
  logic [63:0]           held_mask;
  logic [31:0]           first_mask;
  logic [31:0]           second_mask;
  logic                  second_valid;
  logic                  second_clk;
  logic [30:0]           second_tag;
  logic [255:0]          second_data;
  logic [31:0]           second_bytes;
  logic                  second_load;
  logic                  send_first;
  logic                  send_second;
  logic                  output_free;
  logic                  output_load;
  logic                  output_clk;

  // FULL CANDIDATE
  // Takes are at most every second cycle, so a candidate registered one cycle
  // earlier is still full and open when it is used.
  ssc_lowest #(
    .WIDTH (LINES)
  ) u_full_pick (
    .request (full_open),
    .found   (full_found),
    .index   (full_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= full_found;
    end
  end

  always_ff @(posedge clk) begin
    full_line <= full_index;
  end

  // TAKE
  assign head_eligible = head_valid & (head_aged | low_free | flush);
  assign slot_free = !slot_valid | read;
  assign take_valid = !reset & !took_last & slot_free & (full_valid | head_eligible);
  assign take_line = full_valid ? full_line : head_line;
  assign take_oldest = !full_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      took_last <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      took_last <= take_valid;
      slot_valid <= take_valid | (slot_valid & !read);
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      slot_line <= take_line;
    end
  end

  // MACRO READ
  // The read waits until neither merge stage holds the line, so the last
  // merged element has written it and no read meets a write of one address.
  assign in_flight = (stage5_valid & (stage5_line == slot_line)) | (stage6_valid & (stage6_line == slot_line));
  assign read = slot_valid & !in_flight & !held_valid & !reset;
  assign read_line = slot_line;

  // HELD LINE
  // The data macros are read only here, so their outputs hold the line until
  // both beats have left. The mask macro output is shared, so it is copied.
  assign held_valid = held_first | held_second;
  assign second_load = held_second & !second_valid;
  assign send_second = second_valid & !(held_first & !held_second);
  assign send_first = !send_second & held_first;
  assign output_free = !l2_valid | l2_ready;
  assign output_load = output_free & (send_second | send_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_first <= 1'b0;
      held_second <= 1'b0;
      held_fresh <= 1'b0;
    end else if (read) begin
      held_first <= 1'b1;
      held_second <= 1'b1;
      held_fresh <= 1'b1;
    end else begin
      held_first <= held_first & !(output_load & send_first);
      held_second <= held_second & !second_load;
      held_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      held_line <= slot_line;
      held_tag <= read_tag;
    end
    if (held_fresh) begin
      held_mask <= mask_read_data;
    end
  end

  assign first_mask = held_fresh ? mask_read_data[31:0] : held_mask[31:0];
  assign second_mask = held_fresh ? mask_read_data[63:32] : held_mask[63:32];

  // The line is freed at the edge after its read, once its mask is copied.
  assign free_valid = held_fresh;
  assign free_line = held_line;

  // BEAT 1 BUFFER
  ssc_cg u_second_cg (
    .clk       (clk),
    .enable    (reset | second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_tag <= held_tag;
    second_data <= data_read_data[511:256];
    second_bytes <= second_mask;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= second_load | (second_valid & !(output_load & send_second));
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else if (output_free) begin
      l2_valid <= send_second | send_first;
    end
  end

  // The beat registers load through a clock gate, so l2_ready reaches one
  // gate enable instead of the select of every beat bit.
  ssc_cg u_output_cg (
    .clk       (clk),
    .enable    (reset | output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (send_second) begin
      l2_addr <= {second_tag, channel, 1'b1};
      l2_data <= second_data;
      l2_mask <= second_bytes;
      l2_last <= 1'b1;
    end else begin
      l2_addr <= {held_tag, channel, 1'b0};
      l2_data <= data_read_data[255:0];
      l2_mask <= first_mask;
      l2_last <= 1'b0;
    end
  end

  assign busy = slot_valid | held_valid | second_valid | l2_valid;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!checking || reset) l2_valid && !l2_ready |=> l2_valid);
  assert property (@(posedge clk) disable iff (!checking || reset) take_valid && !full_valid |-> head_valid);

endmodule
