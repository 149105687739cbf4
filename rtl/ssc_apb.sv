// APB slave and the control, status and error registers.
module ssc_apb (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,      // bits [1:0] are ignored
  input  logic [31:0] apb_pwdata,     // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // CORE SIDE
  output logic [15:0] timeout,
  input  logic [2:0]  core_status,    // {flush busy, idle, out of reset}, synchronized
  input  logic        error_take,
  input  logic [55:0] error_data
);

  localparam logic [2:0] CTRL        = 3'd0;
  localparam logic [2:0] TIMEOUT     = 3'd1;
  localparam logic [2:0] STATUS      = 3'd2;
  localparam logic [2:0] ERR_STATUS  = 3'd3;
  localparam logic [2:0] ERR_INFO    = 3'd4;
  localparam logic [2:0] ERR_ADDR_LO = 3'd5;
  localparam logic [2:0] ERR_ADDR_HI = 3'd6;

  // ACCESS
  logic       pready_q;
  logic       setup;
  logic       write;
  logic [2:0] word;
  logic       in_map;

  assign word   = apb_paddr[4:2];
  assign in_map = apb_paddr[11:5] == 7'd0 && word != 3'd7;
  assign setup  = apb_psel & ~pready_q;
  assign write  = apb_psel & apb_penable & apb_pwrite & pready_q & in_map;

  // REGISTERS
  logic        irq_en_q;
  logic [15:0] timeout_q;
  logic [2:0]  status_q;
  logic        err_order_q;
  logic        err_align_q;
  logic        info_valid_q;
  logic [7:0]  info_index_q;
  logic [2:0]  info_lane_q;
  logic        info_order_q;
  logic        info_align_q;
  logic [39:0] err_address_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_en_q  <= 1'b0;
      timeout_q <= 16'h0100;
    end else if (write) begin
      if (word == CTRL) begin
        irq_en_q <= apb_pwdata[0];
      end
      if (word == TIMEOUT) begin
        timeout_q <= apb_pwdata[15:0];
      end
    end
  end

  // CORE_RESET reads 1 until the first synchronized sample arrives.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status_q <= 3'b001;
    end else begin
      status_q <= {core_status[2], core_status[1], ~core_status[0]};
    end
  end

  // ERRORS
  logic        error_order;
  logic        error_align;
  logic        error_detail;
  logic [1:0]  status_cleared;
  logic        clear_info;
  logic        record;

  assign error_order  = error_take & error_data[55];
  assign error_align  = error_take & error_data[54];
  assign error_detail = error_take & error_data[53];

  assign status_cleared = {err_align_q, err_order_q}
                        & ~({2{write && word == ERR_STATUS}} & apb_pwdata[1:0]);
  assign clear_info     = write && word == ERR_STATUS && status_cleared == 2'b00;
  assign record         = error_detail & (~info_valid_q | clear_info);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      err_order_q   <= 1'b0;
      err_align_q   <= 1'b0;
      info_valid_q  <= 1'b0;
      info_index_q  <= '0;
      info_lane_q   <= '0;
      info_order_q  <= 1'b0;
      info_align_q  <= 1'b0;
      err_address_q <= '0;
    end else begin
      err_order_q <= status_cleared[0] | error_order;
      err_align_q <= status_cleared[1] | error_align;
      if (record) begin
        info_valid_q  <= 1'b1;
        info_order_q  <= error_data[52];
        info_align_q  <= error_data[51];
        info_lane_q   <= error_data[50:48];
        info_index_q  <= error_data[47:40];
        err_address_q <= error_data[39:0];
      end else if (clear_info) begin
        info_valid_q  <= 1'b0;
      end
    end
  end

  // READ DATA AND RESPONSE
  logic [31:0] read_value;

  always_comb begin
    case (word)
      CTRL:        read_value = {31'd0, irq_en_q};
      TIMEOUT:     read_value = {16'd0, timeout_q};
      STATUS:      read_value = {29'd0, status_q};
      ERR_STATUS:  read_value = {30'd0, err_align_q, err_order_q};
      ERR_INFO:    read_value = {info_valid_q, 13'd0, info_align_q, info_order_q,
                                 5'd0, info_lane_q, info_index_q};
      ERR_ADDR_LO: read_value = err_address_q[31:0];
      ERR_ADDR_HI: read_value = {24'd0, err_address_q[39:32]};
      default:     read_value = 32'd0;
    endcase
  end

  // Every response is set up in the setup phase, so the access phase
  // ends in its first cycle. A setup phase missed in reset costs one wait.
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        irq_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      irq_q     <= 1'b0;
    end else begin
      pready_q  <= setup;
      pslverr_q <= setup & ~in_map;
      irq_q     <= irq_en_q & (err_order_q | err_align_q);
    end
  end

  always_ff @(posedge pclk) begin
    prdata_q <= (setup && !apb_pwrite && in_map) ? read_value : 32'd0;
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_irq     = irq_q;
  assign timeout     = timeout_q;

  // ASSERTIONS
  bit checking;

  ssc_check_start u_check_start (
    .clk      (pclk),
    .reset    (~rst_n),
    .checking (checking)
  );

  access_in_one_cycle : assert property (
    @(posedge pclk) disable iff (!checking || !rst_n)
    rst_n && apb_psel && !apb_penable |=> apb_pready
  );

endmodule
