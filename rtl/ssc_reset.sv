// Reset synchronizers and the core reset pipeline to the slices.
module ssc_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic       core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       apb_rst_n
);

  // CORE DOMAIN
  logic       core_sync_n;
  logic [1:0] spine_stage1;   // one a row
  logic [3:0] spine_stage2;   // one a column pair
  logic [7:0] spine_stage3;   // one a slice
  logic [2:0] local_delay;
  logic       core_rst_n_q;

  ssc_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      spine_stage1[row] <= core_sync_n;
    end
    for (int pair = 0; pair < 4; pair++) begin
      spine_stage2[pair] <= spine_stage1[pair / 2];
    end
    for (int channel = 0; channel < 8; channel++) begin
      spine_stage3[channel] <= spine_stage2[channel / 2];
    end
  end

  assign slice_rst_n = spine_stage3;

  // The top's own logic enters reset one edge after the synchronizer and
  // leaves it together with the slices' input registers, one edge after
  // the spine pipeline ends.
  always_ff @(posedge clk) begin
    local_delay  <= {local_delay[1:0], core_sync_n};
    core_rst_n_q <= core_sync_n & local_delay[2];
  end

  assign core_rst_n = core_rst_n_q;

  // APB DOMAIN
  ssc_sync u_apb_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_rst_n)
  );

endmodule
