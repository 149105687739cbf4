// One channel slice of the scatter-store coalescer.
module ssc_slice #(
  parameter int LINES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS
  input  logic         ing_valid,
  input  logic [63:0]  ing_data,
  input  logic [7:0]   ing_be,
  input  logic [30:0]  ing_tag,
  input  logic [2:0]   ing_word,
  output logic         ing_credit,

  // CONFIGURATION AND CONTROL
  input  logic [2:0]   cfg_channel,
  input  logic [15:0]  cfg_timeout,
  input  logic         ctl_flush_req,
  output logic         ctl_flush_done,
  output logic         ctl_idle,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // L2 WRITE PORT
  output logic         l2_valid,
  input  logic         l2_ready,
  output logic [34:0]  l2_addr,
  output logic [255:0] l2_data,
  output logic [31:0]  l2_mask,
  output logic         l2_last
);

  localparam int LINE_WIDTH = $clog2(LINES);

  // INPUT REGISTERS
  // The reset arrives synchronized and is registered once here for the
  // whole slice.
  logic        reset_n_q;
  logic        reset;
  logic [2:0]  channel;
  logic [15:0] timeout;
  logic        flush;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    channel <= cfg_channel;
    timeout <= cfg_timeout;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
    end else begin
      flush <= ctl_flush_req;
    end
  end

  // SCAN
  assign scan_out = '0;

  // CYCLE COUNTER
  // An allocation is stamped with the count that follows its edge, so its age
  // reads zero in the cycle after it.
  logic [15:0] cycle_count;
  logic [15:0] cycle_next;

  assign cycle_next = cycle_count + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_next;
    end
  end

  // INGRESS QUEUE
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_be;
  logic [30:0] head_tag;
  logic [2:0]  head_word;
  logic        ingress_empty;

  ssc_ingress u_ingress (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (ing_valid),
    .in_data    (ing_data),
    .in_be      (ing_be),
    .in_tag     (ing_tag),
    .in_word    (ing_word),
    .credit     (ing_credit),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_be    (head_be),
    .head_tag   (head_tag),
    .head_word  (head_word),
    .empty      (ingress_empty)
  );

  // CAM
  logic                  stage5_valid;
  logic                  stage5_alloc;
  logic [LINE_WIDTH-1:0] stage5_line;
  logic                  allocate;
  logic                  element_seven;
  logic [LINE_WIDTH-1:0] element_line;
  logic [LINE_WIDTH-1:0] alloc_line;
  logic                  take_valid;
  logic [LINE_WIDTH-1:0] take_line;
  logic                  take_oldest;
  logic [LINE_WIDTH-1:0] full_index;
  logic                  free_valid;
  logic [LINE_WIDTH-1:0] free_line;
  logic                  fill_valid;
  logic [LINE_WIDTH-1:0] fill_line;
  logic                  mark_valid;
  logic [LINE_WIDTH-1:0] mark_line;
  logic                  recheck_done;
  logic [LINE_WIDTH-1:0] recheck_done_line;
  logic                  recheck_full;
  logic [LINES-1:0]      full_open;
  logic [LINES-1:0]      recheck_open;
  logic                  lines_held;
  logic                  low_free;
  logic [LINE_WIDTH-1:0] drain_line;
  logic [30:0]           drain_tag;

  ssc_cam #(
    .LINES (LINES)
  ) u_cam (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .search_valid     (head_valid),
    .search_tag       (head_tag),
    .last_alloc_valid (stage5_valid & stage5_alloc),
    .last_alloc_line  (stage5_line),
    .pop              (pop),
    .allocate         (allocate),
    .alloc_line       (alloc_line),
    .element_seven    (element_seven),
    .element_line     (element_line),
    .take_valid       (take_valid),
    .take_line        (take_line),
    .free_valid       (free_valid),
    .free_line        (free_line),
    .fill_valid       (fill_valid),
    .fill_line        (fill_line),
    .mark_valid       (mark_valid),
    .mark_line        (mark_line),
    .recheck_valid    (recheck_done),
    .recheck_line     (recheck_done_line),
    .recheck_full     (recheck_full),
    .full_open        (full_open),
    .recheck_open     (recheck_open),
    .lines_held       (lines_held),
    .low_free         (low_free),
    .read_line        (drain_line),
    .read_tag         (drain_tag)
  );

  // ALLOCATION ORDER
  logic                  head_line_valid;
  logic [LINE_WIDTH-1:0] head_line;
  logic                  head_aged;

  ssc_age #(
    .LINES (LINES)
  ) u_age (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .append         (allocate),
    .append_line    (alloc_line),
    .cycle_next     (cycle_next),
    .timeout        (timeout),
    .candidate_line (full_index),
    .remove         (take_valid),
    .remove_oldest  (take_oldest),
    .head_valid     (head_line_valid),
    .head_line      (head_line),
    .head_aged      (head_aged)
  );

  // MERGE
  logic                  drain_read;
  logic                  hit_read;
  logic                  recheck_read;
  logic [LINE_WIDTH-1:0] recheck_line;
  logic [63:0]           mask_read_data;
  logic [511:0]          data_read_data;
  logic                  stage6_valid;
  logic [LINE_WIDTH-1:0] stage6_line;
  logic [7:0]            data_write_enable;
  logic [5:0]            data_write_address;
  logic [63:0]           data_write_data;
  logic [63:0]           data_write_mask;
  logic                  mask_write_enable;
  logic [5:0]            mask_write_address;
  logic [63:0]           mask_write_data;
  logic [63:0]           mask_write_mask;

  ssc_merge #(
    .LINES (LINES)
  ) u_merge (
    .clk                (clk),
    .reset              (reset),
    .element_valid      (pop),
    .element_alloc      (allocate),
    .element_seven      (element_seven),
    .element_line       (element_line),
    .element_data       (head_data),
    .element_be         (head_be),
    .element_word       (head_word),
    .drain_read         (drain_read),
    .hit_read           (hit_read),
    .mask_read_data     (mask_read_data),
    .stage5_valid       (stage5_valid),
    .stage5_alloc       (stage5_alloc),
    .stage5_line        (stage5_line),
    .stage6_valid       (stage6_valid),
    .stage6_line        (stage6_line),
    .data_write_enable  (data_write_enable),
    .data_write_address (data_write_address),
    .data_write_data    (data_write_data),
    .data_write_mask    (data_write_mask),
    .mask_write_enable  (mask_write_enable),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .mask_write_mask    (mask_write_mask),
    .fill_valid         (fill_valid),
    .fill_line          (fill_line),
    .mark_valid         (mark_valid),
    .mark_line          (mark_line)
  );

  // RECHECK
  ssc_recheck #(
    .LINES (LINES)
  ) u_recheck (
    .clk            (clk),
    .reset          (reset),
    .recheck_open   (recheck_open),
    .port_busy      (drain_read | hit_read),
    .stage5_valid   (stage5_valid),
    .stage5_line    (stage5_line),
    .stage6_valid   (stage6_valid),
    .stage6_line    (stage6_line),
    .mask_read_data (mask_read_data),
    .read           (recheck_read),
    .read_line      (recheck_line),
    .done_valid     (recheck_done),
    .done_line      (recheck_done_line),
    .done_full      (recheck_full)
  );

  // DRAIN
  logic drain_busy;

  ssc_drain #(
    .LINES (LINES)
  ) u_drain (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .full_open      (full_open),
    .full_index     (full_index),
    .head_valid     (head_line_valid),
    .head_line      (head_line),
    .head_aged      (head_aged),
    .low_free       (low_free),
    .flush          (flush),
    .stage5_valid   (stage5_valid),
    .stage5_line    (stage5_line),
    .stage6_valid   (stage6_valid),
    .stage6_line    (stage6_line),
    .take_valid     (take_valid),
    .take_line      (take_line),
    .take_oldest    (take_oldest),
    .free_valid     (free_valid),
    .free_line      (free_line),
    .read           (drain_read),
    .read_line      (drain_line),
    .read_tag       (drain_tag),
    .data_read_data (data_read_data),
    .mask_read_data (mask_read_data),
    .channel        (channel),
    .l2_valid       (l2_valid),
    .l2_ready       (l2_ready),
    .l2_addr        (l2_addr),
    .l2_data        (l2_data),
    .l2_mask        (l2_mask),
    .l2_last        (l2_last),
    .busy           (drain_busy)
  );

  // STAGING MACROS
  // Macro k holds word k of every line, and the mask macro holds bit 8k+b
  // for byte b of word k.
  for (genvar word = 0; word < 8; word++) begin : g_data
    ssc_sram_64x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (drain_read),
      .read_address  (6'(drain_line)),
      .read_data     (data_read_data[64*word +: 64]),
      .write_enable  (data_write_enable[word]),
      .write_address (data_write_address),
      .write_data    (data_write_data),
      .write_mask    (data_write_mask)
    );
  end

  // MASK READ PORT
  // Granted to the drain first, then to a hit, then to the recheck.
  logic                  mask_read_enable;
  logic [LINE_WIDTH-1:0] mask_read_line;

  assign mask_read_enable = drain_read | hit_read | recheck_read;

  always_comb begin
    if (drain_read) begin
      mask_read_line = drain_line;
    end else if (hit_read) begin
      mask_read_line = stage5_line;
    end else begin
      mask_read_line = recheck_line;
    end
  end

  ssc_sram_64x64 u_mask_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (mask_read_enable),
    .read_address  (6'(mask_read_line)),
    .read_data     (mask_read_data),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data),
    .write_mask    (mask_write_mask)
  );

  // FLUSH AND IDLE
  logic empty;

  assign empty = ingress_empty & !stage5_valid & !stage6_valid & !lines_held & !drain_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_flush_done <= 1'b0;
      ctl_idle <= 1'b1;
    end else begin
      ctl_flush_done <= ctl_flush_req & empty;
      ctl_idle <= empty;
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
  assert property (@(posedge clk) disable iff (!checking || reset) !(drain_read && hit_read));
  assert property (@(posedge clk) disable iff (!checking || reset) !(recheck_read && (drain_read || hit_read)));
  assert property (@(posedge clk) disable iff (!checking || reset) !(mask_read_enable && mask_write_enable && 6'(mask_read_line) == mask_write_address));
  assert property (@(posedge clk) disable iff (!checking || reset) !(drain_read && (data_write_enable != '0) && 6'(drain_line) == data_write_address));

endmodule
