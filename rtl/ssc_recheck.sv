// Repeats the full test of a line whose merged mask was not known.
module ssc_recheck #(
  parameter  int LINES = 64,
  localparam int LINE_WIDTH = $clog2(LINES)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [LINES-1:0]      recheck_open,
  input  logic                  port_busy,
  input  logic                  stage5_valid,
  input  logic [LINE_WIDTH-1:0] stage5_line,
  input  logic                  stage6_valid,
  input  logic [LINE_WIDTH-1:0] stage6_line,
  input  logic [63:0]           mask_read_data,

  output logic                  read,
  output logic [LINE_WIDTH-1:0] read_line,
  output logic                  done_valid,
  output logic [LINE_WIDTH-1:0] done_line,
  output logic                  done_full
);

  logic found;
  logic in_flight;

  ssc_lowest #(
    .WIDTH (LINES)
  ) u_pick (
    .request (recheck_open),
    .found   (found),
    .index   (read_line)
  );

  // A result is applied at the edge after its read, so reads are at most
  // every second cycle and never see a stale recheck bit.
  assign in_flight = (stage5_valid & (stage5_line == read_line)) | (stage6_valid & (stage6_line == read_line));
  assign read = found & !in_flight & !port_busy & !done_valid & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    done_line <= read_line;
  end

  assign done_full = &mask_read_data;

endmodule
