// Element queue between the network and the CAM stage.
module ssc_ingress #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // NETWORK SIDE
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_be,
  input  logic [30:0] in_tag,
  input  logic [2:0]  in_word,
  output logic        credit,

  // CAM SIDE
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_be,
  output logic [30:0] head_tag,
  output logic [2:0]  head_word,
  output logic        empty
);

  // The oldest element sits in its own head register, so the CAM compare
  // starts at a register. The other DEPTH-1 entries form a FIFO behind it.
  localparam int FIFO_DEPTH = DEPTH - 1;

  logic [FIFO_DEPTH-1:0] fifo_valid;
  logic [FIFO_DEPTH-1:0] write_select;       // one-hot write pointer
  logic [FIFO_DEPTH-1:0] read_select;        // one-hot read pointer
  logic [63:0]           fifo_data [FIFO_DEPTH];
  logic [7:0]            fifo_be [FIFO_DEPTH];
  logic [30:0]           fifo_tag [FIFO_DEPTH];
  logic [2:0]            fifo_word [FIFO_DEPTH];
  logic [63:0]           oldest_data;
  logic [7:0]            oldest_be;
  logic [30:0]           oldest_tag;
  logic [2:0]            oldest_word;
  logic                  fifo_empty;
  logic                  head_free;
  logic                  bypass;
  logic                  fifo_push;
  logic                  fifo_pop;

  assign fifo_empty = ~|fifo_valid;
  assign head_free = !head_valid | pop;
  assign bypass = in_valid & fifo_empty & head_free;
  assign fifo_push = in_valid & !bypass;
  assign fifo_pop = head_free & !fifo_empty;

  // FIFO ENTRIES
  // An arriving element is always written at the write pointer, which is a
  // free slot, and the pointer moves only when the element stays there.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored_data;
    logic [7:0]  stored_be;
    logic [30:0] stored_tag;
    logic [2:0]  stored_word;

    ssc_cg u_cg (
      .clk       (clk),
      .enable    (reset | (in_valid & write_select[entry])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= in_data;
      stored_be <= in_be;
      stored_tag <= in_tag;
      stored_word <= in_word;
    end

    assign fifo_data[entry] = stored_data;
    assign fifo_be[entry] = stored_be;
    assign fifo_tag[entry] = stored_tag;
    assign fifo_word[entry] = stored_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_valid <= '0;
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
    end else begin
      fifo_valid <= (fifo_valid & ~(read_select & {FIFO_DEPTH{fifo_pop}})) | (write_select & {FIFO_DEPTH{fifo_push}});
      if (fifo_push) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (fifo_pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
    end
  end

  always_comb begin
    oldest_data = '0;
    oldest_be = '0;
    oldest_tag = '0;
    oldest_word = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      oldest_data |= fifo_data[entry] & {64{read_select[entry]}};
      oldest_be |= fifo_be[entry] & {8{read_select[entry]}};
      oldest_tag |= fifo_tag[entry] & {31{read_select[entry]}};
      oldest_word |= fifo_word[entry] & {3{read_select[entry]}};
    end
  end

  // HEAD
  logic head_clk;

  ssc_cg u_head_cg (
    .clk       (clk),
    .enable    (reset | (head_free & (in_valid | !fifo_empty))),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fifo_empty) begin
      head_data <= in_data;
      head_be <= in_be;
      head_tag <= in_tag;
      head_word <= in_word;
    end else begin
      head_data <= oldest_data;
      head_be <= oldest_be;
      head_tag <= oldest_tag;
      head_word <= oldest_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      head_valid <= !head_free | in_valid | !fifo_empty;
      credit <= pop;
    end
  end

  assign empty = !head_valid & fifo_empty;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  // CHECKS
  // The network sends only with credit, so the write slot is always free.
  assert property (@(posedge clk) disable iff (!checking || reset) in_valid |-> ~|(fifo_valid & write_select));
  assert property (@(posedge clk) disable iff (!checking || reset) pop |-> head_valid);

endmodule
