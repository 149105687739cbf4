// Line-address CAM with the per-line state and the free-line pair.
module ssc_cam #(
  parameter  int LINES = 64,
  localparam int LINE_WIDTH = $clog2(LINES),
  localparam int PRESSURE_FREE = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // SEARCH
  input  logic                  search_valid,
  input  logic [30:0]           search_tag,
  input  logic                  last_alloc_valid,   // allocation at the last edge
  input  logic [LINE_WIDTH-1:0] last_alloc_line,
  output logic                  pop,
  output logic                  allocate,
  output logic [LINE_WIDTH-1:0] alloc_line,
  output logic                  element_seven,      // seven or more earlier writes
  output logic [LINE_WIDTH-1:0] element_line,

  // LINE EVENTS
  input  logic                  take_valid,
  input  logic [LINE_WIDTH-1:0] take_line,
  input  logic                  free_valid,
  input  logic [LINE_WIDTH-1:0] free_line,
  input  logic                  fill_valid,
  input  logic [LINE_WIDTH-1:0] fill_line,
  input  logic                  mark_valid,
  input  logic [LINE_WIDTH-1:0] mark_line,
  input  logic                  recheck_valid,
  input  logic [LINE_WIDTH-1:0] recheck_line,
  input  logic                  recheck_full,

  // LINE STATUS
  output logic [LINES-1:0]      full_open,
  output logic [LINES-1:0]      recheck_open,
  output logic                  lines_held,
  output logic                  low_free,

  // TAG READ
  input  logic [LINE_WIDTH-1:0] read_line,
  output logic [30:0]           read_tag
);

  logic [LINES-1:0]      line_valid;
  logic [LINES-1:0]      line_open;
  logic [LINES-1:0]      line_full;
  logic [LINES-1:0]      line_recheck;
  logic [LINES-1:0]      line_seven;       // write count saturated at seven
  logic [30:0]           line_tag [LINES];
  logic [LINES-1:0]      match;
  logic                  any_match;
  logic [LINE_WIDTH-1:0] hit_line;
  logic                  alloc_ready;
  logic                  use_second;
  logic [LINES-1:0]      alloc_select;

  // FREE PAIR
  logic                  pair_first_found;
  logic [LINE_WIDTH-1:0] pair_first;
  logic                  pair_second_found;
  logic [LINE_WIDTH-1:0] pair_second;
  logic                  first_free_valid;
  logic [LINE_WIDTH-1:0] first_free;
  logic                  second_free_valid;
  logic [LINE_WIDTH-1:0] second_free;
  logic [LINE_WIDTH:0]   valid_count;

  ssc_lowest_two #(
    .WIDTH (LINES)
  ) u_free_pair (
    .request      (~line_valid),
    .first_found  (pair_first_found),
    .first_index  (pair_first),
    .second_found (pair_second_found),
    .second_index (pair_second)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      first_free_valid <= 1'b0;
      second_free_valid <= 1'b0;
    end else begin
      first_free_valid <= pair_first_found;
      second_free_valid <= pair_second_found;
    end
  end

  always_ff @(posedge clk) begin
    first_free <= pair_first;
    second_free <= pair_second;
  end

  // The pair was formed before the last allocation was written, so its
  // first line may be the one that was just taken.
  assign use_second = last_alloc_valid & (first_free == last_alloc_line);
  assign alloc_line = use_second ? second_free : first_free;
  assign alloc_ready = use_second ? second_free_valid : first_free_valid;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      alloc_select[line] = (alloc_line == LINE_WIDTH'(line));
    end
  end

  // SEARCH
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      match[line] = line_open[line] & (line_tag[line] == search_tag);
    end
  end

  assign any_match = |match;
  assign allocate = search_valid & ~any_match & alloc_ready;
  assign pop = search_valid & (any_match | alloc_ready);

  always_comb begin
    hit_line = '0;
    for (int line = 0; line < LINES; line++) begin
      if (match[line]) begin
        hit_line |= LINE_WIDTH'(line);
      end
    end
  end

  assign element_line = any_match ? hit_line : alloc_line;
  assign element_seven = |(match & line_seven);

  // LINE ENTRIES
  // The tag and the write count of the next free line are written at every
  // search. The line is not open, so this is harmless, and only the valid
  // and open bits wait for the end of the compare.
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic        next_here;
    logic        hit_here;
    logic        take_here;
    logic        free_here;
    logic        fill_here;
    logic        mark_here;
    logic        recheck_here;
    logic        tag_clk;
    logic        state_clk;
    logic [30:0] tag;
    logic        valid;
    logic        open;
    logic        full;
    logic        recheck;
    logic [2:0]  count;

    assign next_here = search_valid & alloc_ready & alloc_select[line];
    assign hit_here = search_valid & match[line];
    assign take_here = take_valid & (take_line == LINE_WIDTH'(line));
    assign free_here = free_valid & (free_line == LINE_WIDTH'(line));
    assign fill_here = (fill_valid & (fill_line == LINE_WIDTH'(line))) | (recheck_here & recheck_full);
    assign mark_here = mark_valid & (mark_line == LINE_WIDTH'(line));
    assign recheck_here = recheck_valid & (recheck_line == LINE_WIDTH'(line));

    ssc_cg u_tag_cg (
      .clk       (clk),
      .enable    (reset | next_here),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= search_tag;
    end

    ssc_cg u_state_cg (
      .clk       (clk),
      .enable    (reset | next_here | hit_here | take_here | free_here | fill_here | mark_here | recheck_here),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (reset) begin
        valid <= 1'b0;
        open <= 1'b0;
      end else if (next_here) begin
        full <= 1'b0;
        recheck <= 1'b0;
        count <= 3'd1;
        if (allocate) begin
          valid <= 1'b1;
          open <= 1'b1;
        end
      end else begin
        if (hit_here && count != 3'd7) begin
          count <= count + 3'd1;
        end
        if (take_here) begin
          open <= 1'b0;
        end
        if (free_here) begin
          valid <= 1'b0;
        end
        if (fill_here) begin
          full <= 1'b1;
        end
        if (mark_here) begin
          recheck <= 1'b1;
        end else if (recheck_here) begin
          recheck <= 1'b0;
        end
      end
    end

    assign line_tag[line] = tag;
    assign line_valid[line] = valid;
    assign line_open[line] = open;
    assign line_full[line] = full;
    assign line_recheck[line] = recheck;
    assign line_seven[line] = (count == 3'd7);
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_count <= '0;
    end else begin
      valid_count <= valid_count + (LINE_WIDTH + 1)'(last_alloc_valid) - (LINE_WIDTH + 1)'(free_valid);
    end
  end

  // The count takes each allocation one cycle late, to keep the adder out of
  // the compare, and the status adds it back.
  assign lines_held = (valid_count != '0) | last_alloc_valid;
  // Pressure eviction starts below 16 free lines. A run of 16 misses then
  // still finds a line while the drain frees one every second cycle.
  assign low_free = (valid_count > (LINE_WIDTH + 1)'(LINES - PRESSURE_FREE)) | (last_alloc_valid & (valid_count == (LINE_WIDTH + 1)'(LINES - PRESSURE_FREE)));
  assign full_open = line_full & line_open;
  assign recheck_open = line_recheck & line_open;

  always_comb begin
    read_tag = '0;
    for (int line = 0; line < LINES; line++) begin
      read_tag |= line_tag[line] & {31{read_line == LINE_WIDTH'(line)}};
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
  assert property (@(posedge clk) disable iff (!checking || reset) allocate |-> !line_valid[alloc_line]);
  assert property (@(posedge clk) disable iff (!checking || reset) (match & (match - LINES'(1))) == '0);
  assert property (@(posedge clk) disable iff (!checking || reset) free_valid |-> line_valid[free_line] && !line_open[free_line]);
  assert property (@(posedge clk) disable iff (!checking || reset) take_valid |-> line_open[take_line]);

endmodule
