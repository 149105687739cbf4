// Configuration out to the slices and idle status back from them.
module ssc_config (
  input  logic             clk,
  input  logic             rst_n,

  // TIMEOUT
  input  logic             timeout_take,
  input  logic [15:0]      timeout_data,
  output logic [7:0][15:0] slice_timeout,

  // IDLE STATUS
  input  logic [7:0]       slice_idle,
  input  logic             head_valid,
  input  logic             credits_home,
  output logic             core_idle
);

  // CORE COPY OF DRAIN_TIMEOUT
  logic [15:0] timeout_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_q <= 16'h0100;
    end else if (timeout_take) begin
      timeout_q <= timeout_data;
    end
  end

  // SPINE STAGES
  logic [1:0][15:0] timeout_stage1;    // one a row
  logic [3:0][15:0] timeout_stage2;    // one a column pair
  logic [7:0][15:0] timeout_stage3;    // one a slice

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      timeout_stage1[row] <= timeout_q;
    end
    for (int pair = 0; pair < 4; pair++) begin
      timeout_stage2[pair] <= timeout_stage1[pair / 2];
    end
    for (int channel = 0; channel < 8; channel++) begin
      timeout_stage3[channel] <= timeout_stage2[channel / 2];
    end
  end

  assign slice_timeout = timeout_stage3;

  // SLICE IDLE RETURN
  logic [7:0] idle_stage1;
  logic [7:0] idle_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_stage1 <= '0;
      idle_stage2 <= '0;
    end else begin
      idle_stage1 <= slice_idle;
      idle_stage2 <= idle_stage1;
    end
  end

  // CORE IDLE
  // Every credit home means nothing is in the network or an ingress queue.
  // The condition must hold for four cycles before it is reported, which
  // covers the slices' status latency behind an element that has just
  // returned its credit.
  logic       idle_condition;
  logic [1:0] idle_count_q;
  logic       core_idle_q;

  assign idle_condition = ~head_valid & credits_home & &idle_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count_q <= 2'd0;
      core_idle_q  <= 1'b0;
    end else if (!idle_condition) begin
      idle_count_q <= 2'd0;
      core_idle_q  <= 1'b0;
    end else begin
      if (idle_count_q != 2'd3) begin
        idle_count_q <= idle_count_q + 2'd1;
      end
      core_idle_q <= idle_count_q == 2'd3;
    end
  end

  assign core_idle = core_idle_q;

endmodule
