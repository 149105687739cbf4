// Top level of the scatter-store coalescer: input column, spine and eight channel slices.
module ssc_top (
  // CLOCKS, RESETS AND SCAN
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,      // chains 32 to 35 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out,

  // ELEMENT BUS
  input  logic          elem_valid,
  output logic          elem_ready,
  input  logic          elem_last,
  input  logic [7:0]    elem_lane_valid,
  input  logic [511:0]  elem_data,
  input  logic [63:0]   elem_be,
  input  logic [319:0]  elem_addr,
  input  logic [63:0]   elem_index,
  input  logic          elem_flush_req,
  output logic          elem_flush_done,

  // L2 WRITE PORTS
  output logic [7:0]    l2_valid,
  input  logic [7:0]    l2_ready,
  output logic [279:0]  l2_addr,
  output logic [2047:0] l2_data,
  output logic [255:0]  l2_mask,
  output logic [7:0]    l2_last,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq
);

  // RESETS
  logic       core_rst_n;
  logic [7:0] slice_rst_n;
  logic       apb_rst_n;

  ssc_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  // INPUT STAGE
  logic              accept_enable;
  logic              retire;
  logic              head_valid;
  logic [7:0][105:0] head_payload;
  logic [7:0]        next_lane_valid;
  logic [7:0][2:0]   next_channel;
  logic              event_idle;
  logic              event_valid;
  logic [55:0]       event_data;

  ssc_input u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .elem_valid      (elem_valid),
    .elem_ready      (elem_ready),
    .elem_last       (elem_last),
    .elem_lane_valid (elem_lane_valid),
    .elem_data       (elem_data),
    .elem_be         (elem_be),
    .elem_addr       (elem_addr),
    .elem_index      (elem_index),
    .accept_enable   (accept_enable),
    .retire          (retire),
    .head_valid      (head_valid),
    .head_payload    (head_payload),
    .next_lane_valid (next_lane_valid),
    .next_channel    (next_channel),
    .event_idle      (event_idle),
    .event_valid     (event_valid),
    .event_data      (event_data)
  );

  // DISPATCH AND CREDITS
  logic [7:0]      credit_available_next;
  logic [7:0]      launch;
  logic [7:0][2:0] head_channel;
  logic [7:0]      channel_launch;
  logic [7:0]      slice_credit;
  logic            credits_home;

  ssc_dispatch u_dispatch (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .head_valid            (head_valid),
    .next_lane_valid       (next_lane_valid),
    .next_channel          (next_channel),
    .retire                (retire),
    .credit_available_next (credit_available_next),
    .launch                (launch),
    .head_channel          (head_channel),
    .channel_launch        (channel_launch)
  );

  ssc_credit u_credit (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .channel_launch        (channel_launch),
    .slice_credit          (slice_credit),
    .credit_available_next (credit_available_next),
    .credits_home          (credits_home)
  );

  // NETWORK
  logic [7:0]        ing_valid;
  logic [7:0][105:0] ing_payload;

  ssc_network u_network (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .launch       (launch),
    .lane_channel (head_channel),
    .lane_payload (head_payload),
    .ing_valid    (ing_valid),
    .ing_payload  (ing_payload)
  );

  // FLUSH
  logic       flush_busy;
  logic [7:0] slice_flush_req;
  logic [7:0] slice_flush_done;

  ssc_flush u_flush (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .elem_flush_req   (elem_flush_req),
    .elem_flush_done  (elem_flush_done),
    .head_valid       (head_valid),
    .wave_launched    (|launch),
    .accept_enable    (accept_enable),
    .flush_busy       (flush_busy),
    .slice_flush_req  (slice_flush_req),
    .slice_flush_done (slice_flush_done)
  );

  // CONFIGURATION AND STATUS
  logic             timeout_take;
  logic [15:0]      timeout_data;
  logic [7:0][15:0] slice_timeout;
  logic [7:0]       slice_idle;
  logic             core_idle;

  ssc_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .timeout_take  (timeout_take),
    .timeout_data  (timeout_data),
    .slice_timeout (slice_timeout),
    .slice_idle    (slice_idle),
    .head_valid    (head_valid),
    .credits_home  (credits_home),
    .core_idle     (core_idle)
  );

  // CLOCK-DOMAIN CROSSINGS
  // TIMEOUT is sent again after every acknowledge, so the core copy always
  // converges to the register. Error events are sent when one is waiting.
  logic        timeout_idle;
  logic        timeout_request;
  logic        timeout_acknowledge;
  logic [15:0] timeout;
  logic        error_request;
  logic        error_acknowledge;
  logic [55:0] error_data;
  logic        error_take;
  logic [2:0]  core_status;

  ssc_handshake_send #(
    .WIDTH (16)
  ) u_timeout_send (
    .clk          (pclk),
    .rst_n        (apb_rst_n),
    .send         (timeout_idle),     // again as soon as the last one ends
    .send_data    (timeout),
    .idle         (timeout_idle),
    .request      (timeout_request),
    .request_data (timeout_data),
    .acknowledge  (timeout_acknowledge)
  );

  ssc_handshake_receive u_timeout_receive (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (timeout_request),
    .acknowledge (timeout_acknowledge),
    .take        (timeout_take)
  );

  // After a core reset the first error transfer waits 16 more cycles. With
  // the reset itself that is at least three APB cycles, so the APB side has
  // seen a request that the reset withdrew fall before the data changes.
  ssc_handshake_send #(
    .WIDTH         (56),
    .SETTLE_CYCLES (16)
  ) u_error_send (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .send         (event_valid),
    .send_data    (event_data),
    .idle         (event_idle),
    .request      (error_request),
    .request_data (error_data),
    .acknowledge  (error_acknowledge)
  );

  ssc_handshake_receive u_error_receive (
    .clk         (pclk),
    .rst_n       (apb_rst_n),
    .request     (error_request),
    .acknowledge (error_acknowledge),
    .take        (error_take)
  );

  ssc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (pclk),
    .async_in ({flush_busy, core_idle, core_rst_n}),
    .sync_out (core_status)
  );

  // APB
  ssc_apb u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .timeout     (timeout),
    .core_status (core_status),
    .error_take  (error_take),
    .error_data  (error_data)
  );

  // SLICES
  ssc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .ing_valid      (ing_valid[0]),
    .ing_data       (ing_payload[0][105:42]),
    .ing_be         (ing_payload[0][41:34]),
    .ing_tag        (ing_payload[0][33:3]),
    .ing_word       (ing_payload[0][2:0]),
    .ing_credit     (slice_credit[0]),
    .cfg_channel    (3'd0),
    .cfg_timeout    (slice_timeout[0]),
    .ctl_flush_req  (slice_flush_req[0]),
    .ctl_flush_done (slice_flush_done[0]),
    .ctl_idle       (slice_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .l2_valid       (l2_valid[0]),
    .l2_ready       (l2_ready[0]),
    .l2_addr        (l2_addr[34:0]),
    .l2_data        (l2_data[255:0]),
    .l2_mask        (l2_mask[31:0]),
    .l2_last        (l2_last[0])
  );

  ssc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .ing_valid      (ing_valid[1]),
    .ing_data       (ing_payload[1][105:42]),
    .ing_be         (ing_payload[1][41:34]),
    .ing_tag        (ing_payload[1][33:3]),
    .ing_word       (ing_payload[1][2:0]),
    .ing_credit     (slice_credit[1]),
    .cfg_channel    (3'd1),
    .cfg_timeout    (slice_timeout[1]),
    .ctl_flush_req  (slice_flush_req[1]),
    .ctl_flush_done (slice_flush_done[1]),
    .ctl_idle       (slice_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .l2_valid       (l2_valid[1]),
    .l2_ready       (l2_ready[1]),
    .l2_addr        (l2_addr[69:35]),
    .l2_data        (l2_data[511:256]),
    .l2_mask        (l2_mask[63:32]),
    .l2_last        (l2_last[1])
  );

  ssc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .ing_valid      (ing_valid[2]),
    .ing_data       (ing_payload[2][105:42]),
    .ing_be         (ing_payload[2][41:34]),
    .ing_tag        (ing_payload[2][33:3]),
    .ing_word       (ing_payload[2][2:0]),
    .ing_credit     (slice_credit[2]),
    .cfg_channel    (3'd2),
    .cfg_timeout    (slice_timeout[2]),
    .ctl_flush_req  (slice_flush_req[2]),
    .ctl_flush_done (slice_flush_done[2]),
    .ctl_idle       (slice_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .l2_valid       (l2_valid[2]),
    .l2_ready       (l2_ready[2]),
    .l2_addr        (l2_addr[104:70]),
    .l2_data        (l2_data[767:512]),
    .l2_mask        (l2_mask[95:64]),
    .l2_last        (l2_last[2])
  );

  ssc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .ing_valid      (ing_valid[3]),
    .ing_data       (ing_payload[3][105:42]),
    .ing_be         (ing_payload[3][41:34]),
    .ing_tag        (ing_payload[3][33:3]),
    .ing_word       (ing_payload[3][2:0]),
    .ing_credit     (slice_credit[3]),
    .cfg_channel    (3'd3),
    .cfg_timeout    (slice_timeout[3]),
    .ctl_flush_req  (slice_flush_req[3]),
    .ctl_flush_done (slice_flush_done[3]),
    .ctl_idle       (slice_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .l2_valid       (l2_valid[3]),
    .l2_ready       (l2_ready[3]),
    .l2_addr        (l2_addr[139:105]),
    .l2_data        (l2_data[1023:768]),
    .l2_mask        (l2_mask[127:96]),
    .l2_last        (l2_last[3])
  );

  ssc_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .ing_valid      (ing_valid[4]),
    .ing_data       (ing_payload[4][105:42]),
    .ing_be         (ing_payload[4][41:34]),
    .ing_tag        (ing_payload[4][33:3]),
    .ing_word       (ing_payload[4][2:0]),
    .ing_credit     (slice_credit[4]),
    .cfg_channel    (3'd4),
    .cfg_timeout    (slice_timeout[4]),
    .ctl_flush_req  (slice_flush_req[4]),
    .ctl_flush_done (slice_flush_done[4]),
    .ctl_idle       (slice_idle[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .l2_valid       (l2_valid[4]),
    .l2_ready       (l2_ready[4]),
    .l2_addr        (l2_addr[174:140]),
    .l2_data        (l2_data[1279:1024]),
    .l2_mask        (l2_mask[159:128]),
    .l2_last        (l2_last[4])
  );

  ssc_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .ing_valid      (ing_valid[5]),
    .ing_data       (ing_payload[5][105:42]),
    .ing_be         (ing_payload[5][41:34]),
    .ing_tag        (ing_payload[5][33:3]),
    .ing_word       (ing_payload[5][2:0]),
    .ing_credit     (slice_credit[5]),
    .cfg_channel    (3'd5),
    .cfg_timeout    (slice_timeout[5]),
    .ctl_flush_req  (slice_flush_req[5]),
    .ctl_flush_done (slice_flush_done[5]),
    .ctl_idle       (slice_idle[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .l2_valid       (l2_valid[5]),
    .l2_ready       (l2_ready[5]),
    .l2_addr        (l2_addr[209:175]),
    .l2_data        (l2_data[1535:1280]),
    .l2_mask        (l2_mask[191:160]),
    .l2_last        (l2_last[5])
  );

  ssc_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .ing_valid      (ing_valid[6]),
    .ing_data       (ing_payload[6][105:42]),
    .ing_be         (ing_payload[6][41:34]),
    .ing_tag        (ing_payload[6][33:3]),
    .ing_word       (ing_payload[6][2:0]),
    .ing_credit     (slice_credit[6]),
    .cfg_channel    (3'd6),
    .cfg_timeout    (slice_timeout[6]),
    .ctl_flush_req  (slice_flush_req[6]),
    .ctl_flush_done (slice_flush_done[6]),
    .ctl_idle       (slice_idle[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .l2_valid       (l2_valid[6]),
    .l2_ready       (l2_ready[6]),
    .l2_addr        (l2_addr[244:210]),
    .l2_data        (l2_data[1791:1536]),
    .l2_mask        (l2_mask[223:192]),
    .l2_last        (l2_last[6])
  );

  ssc_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .ing_valid      (ing_valid[7]),
    .ing_data       (ing_payload[7][105:42]),
    .ing_be         (ing_payload[7][41:34]),
    .ing_tag        (ing_payload[7][33:3]),
    .ing_word       (ing_payload[7][2:0]),
    .ing_credit     (slice_credit[7]),
    .cfg_channel    (3'd7),
    .cfg_timeout    (slice_timeout[7]),
    .ctl_flush_req  (slice_flush_req[7]),
    .ctl_flush_done (slice_flush_done[7]),
    .ctl_idle       (slice_idle[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .l2_valid       (l2_valid[7]),
    .l2_ready       (l2_ready[7]),
    .l2_addr        (l2_addr[279:245]),
    .l2_data        (l2_data[2047:1792]),
    .l2_mask        (l2_mask[255:224]),
    .l2_last        (l2_last[7])
  );

  // TOP SCAN CHAINS
  // Chains 32 to 35 are stitched in the layout; until then their outputs
  // are tied low and their inputs are left open.
  assign scan_out[35:32] = 4'd0;

endmodule
