// Merge pipeline from the CAM result to the staging macro write ports.
module ssc_merge #(
  parameter  int LINES = 64,
  localparam int LINE_WIDTH = $clog2(LINES)
) (
  input  logic                  clk,
  input  logic                  reset,

  // CAM STAGE
  input  logic                  element_valid,
  input  logic                  element_alloc,
  input  logic                  element_seven,
  input  logic [LINE_WIDTH-1:0] element_line,
  input  logic [63:0]           element_data,
  input  logic [7:0]            element_be,
  input  logic [2:0]            element_word,

  // MASK READ PORT
  input  logic                  drain_read,
  output logic                  hit_read,
  input  logic [63:0]           mask_read_data,

  // WRITES IN FLIGHT
  output logic                  stage5_valid,
  output logic                  stage5_alloc,
  output logic [LINE_WIDTH-1:0] stage5_line,
  output logic                  stage6_valid,
  output logic [LINE_WIDTH-1:0] stage6_line,

  // DATA MACRO WRITE PORTS
  output logic [7:0]            data_write_enable,
  output logic [5:0]            data_write_address,
  output logic [63:0]           data_write_data,
  output logic [63:0]           data_write_mask,

  // MASK MACRO WRITE PORT
  output logic                  mask_write_enable,
  output logic [5:0]            mask_write_address,
  output logic [63:0]           mask_write_data,
  output logic [63:0]           mask_write_mask,

  // LINE EVENTS
  output logic                  fill_valid,
  output logic [LINE_WIDTH-1:0] fill_line,
  output logic                  mark_valid,
  output logic [LINE_WIDTH-1:0] mark_line
);

  // PIPELINE REGISTERS
  logic        stage5_seven;
  logic [63:0] stage5_data;
  logic [7:0]  stage5_be;
  logic [2:0]  stage5_word;
  logic        stage6_alloc;
  logic        stage6_seven;
  logic        stage6_from_base;
  logic        stage6_from_read;
  logic        stage6_known;
  logic [63:0] stage6_base;
  logic [63:0] stage6_bytes;
  logic [63:0] stage6_data;
  logic [7:0]  stage6_be;
  logic [63:0] stage6_mask;

  // STAGE 5
  logic        same_line;
  logic        forward;
  logic [63:0] stage5_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_alloc <= element_alloc;
    stage5_seven <= element_seven;
    stage5_line <= element_line;
    stage5_data <= element_data;
    stage5_be <= element_be;
    stage5_word <= element_word;
  end

  // The element ahead writes its line at the edge that would sample this read,
  // so a hit on the same line takes that element's mask instead.
  assign same_line = stage6_valid & (stage6_line == stage5_line);
  assign forward = stage5_valid & !stage5_alloc & same_line & stage6_known;
  assign hit_read = stage5_valid & !stage5_alloc & !same_line & !drain_read;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      stage5_bytes[8*word +: 8] = stage5_be & {8{stage5_word == 3'(word)}};
    end
  end

  // STAGE 6
  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
      data_write_enable <= '0;
    end else begin
      stage6_valid <= stage5_valid;
      for (int word = 0; word < 8; word++) begin
        data_write_enable[word] <= stage5_valid & (stage5_word == 3'(word));
      end
    end
  end

  always_ff @(posedge clk) begin
    stage6_alloc <= stage5_alloc;
    stage6_seven <= stage5_seven;
    stage6_line <= stage5_line;
    stage6_from_base <= stage5_alloc | forward;
    stage6_from_read <= hit_read;
    stage6_base <= stage5_alloc ? '0 : stage6_mask;
    stage6_bytes <= stage5_bytes;
    stage6_data <= stage5_data;
    stage6_be <= stage5_be;
  end

  assign stage6_known = stage6_from_base | stage6_from_read;
  assign stage6_mask = (stage6_from_read ? mask_read_data : stage6_base) | stage6_bytes;

  // WRITE PORTS
  // An allocating element writes the whole mask word, which clears the bits
  // of the line's previous occupant.
  assign data_write_address = 6'(stage6_line);
  assign data_write_data = stage6_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      data_write_mask[8*byte_index +: 8] = {8{stage6_be[byte_index]}};
    end
  end

  assign mask_write_enable = stage6_valid;
  assign mask_write_address = 6'(stage6_line);
  assign mask_write_data = stage6_bytes | {64{!stage6_alloc}};
  assign mask_write_mask = stage6_bytes | {64{stage6_alloc}};

  // FULL TEST
  // Fewer than eight writes cannot fill a line, so only a hit with seven
  // earlier writes and no known mask asks for a recheck.
  assign fill_valid = stage6_valid & stage6_known & (&stage6_mask);
  assign fill_line = stage6_line;
  assign mark_valid = stage6_valid & !stage6_known & stage6_seven;
  assign mark_line = stage6_line;

endmodule
