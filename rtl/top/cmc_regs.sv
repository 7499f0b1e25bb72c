// ============================================================================
// cmc_regs.sv: AXI4-Lite register block on reg_clk
// ============================================================================

module cmc_regs (
  input  logic        reg_clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        test_enable,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Sensor readout
  output logic        sensor_enable,
  output logic        sensor_periodic,
  output logic [3:0]  sensor_trim,
  output logic [9:0]  threshold,
  output logic        start_request,
  input  logic        sensor_busy,
  input  logic        sensor_alarm,
  input  logic [9:0]  sensor_code,
  input  logic        sensor_code_valid,
  input  logic        alarm_event,

  // Core domain, sampled at reg_clk edges
  input  logic [31:0] trans_issued,
  input  logic [31:0] trans_done,
  input  logic        core_clearing,
  input  logic        done_event,

  output logic        irq,
  output logic        port_idle
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] INDEX_ID           = 10'd0;
  localparam logic [9:0] INDEX_CTRL         = 10'd1;
  localparam logic [9:0] INDEX_STATUS       = 10'd2;
  localparam logic [9:0] INDEX_IRQ_STATUS   = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'd4;
  localparam logic [9:0] INDEX_SENSOR       = 10'd5;
  localparam logic [9:0] INDEX_THRESHOLD    = 10'd6;
  localparam logic [9:0] INDEX_SENSOR_START = 10'd7;
  localparam logic [9:0] INDEX_TRANS_ISSUED = 10'd8;
  localparam logic [9:0] INDEX_TRANS_DONE   = 10'd9;

  localparam logic [31:0] BLOCK_ID = 32'h434D_4301;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Ready and valid fall on the first edge of the early reset, one edge
  // before the rest of the block is reset, so no transfer is taken by a
  // block in reset.
  logic quiet;

  assign quiet = reset_early | reset;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic       write_ready_q;
  logic       write_fire;
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic [9:0] write_index;
  logic       write_aligned;
  logic       write_error;

  assign write_fire    = write_ready_q & axi_awvalid & axi_wvalid;
  assign write_index   = axi_awaddr[11:2];
  assign write_aligned = axi_awaddr[1:0] == 2'd0;
  assign write_error   = ~write_aligned | (write_index > INDEX_TRANS_DONE);

  // Address and data are taken together, one cycle after both are valid
  always_ff @(posedge reg_clk) begin
    write_ready_q <= ~quiet & ~write_ready_q & axi_awvalid & axi_wvalid & ~bvalid_q;
  end

  always_ff @(posedge reg_clk) begin
    if (quiet)
      bvalid_q <= 1'b0;
    else if (write_fire)
      bvalid_q <= 1'b1;
    else if (axi_bready)
      bvalid_q <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (reset)
      bresp_q <= RESP_OKAY;
    else if (write_fire)
      bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
  end

  assign axi_awready = write_ready_q;
  assign axi_wready  = write_ready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_threshold;
  logic write_sensor_start;

  assign write_ctrl         = write_fire & write_aligned & (write_index == INDEX_CTRL) & axi_wstrb[0];
  assign write_irq_status   = write_fire & write_aligned & (write_index == INDEX_IRQ_STATUS) & axi_wstrb[0];
  assign write_irq_enable   = write_fire & write_aligned & (write_index == INDEX_IRQ_ENABLE) & axi_wstrb[0];
  assign write_threshold    = write_fire & write_aligned & (write_index == INDEX_THRESHOLD) & (|axi_wstrb[1:0]);
  assign write_sensor_start = write_fire & write_aligned & (write_index == INDEX_SENSOR_START) & axi_wstrb[0];

  // CTRL
  logic       ctrl_enable_q;
  logic       ctrl_periodic_q;
  logic [3:0] ctrl_trim_q;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      ctrl_enable_q   <= 1'b0;
      ctrl_periodic_q <= 1'b0;
      ctrl_trim_q     <= 4'd0;
    end else if (write_ctrl) begin
      ctrl_enable_q   <= axi_wdata[0];
      ctrl_periodic_q <= axi_wdata[1];
      ctrl_trim_q     <= axi_wdata[7:4];
    end
  end

  // IRQ_ENABLE
  logic [1:0] irq_enable_q;
  logic [1:0] irq_enable_next;

  always_comb begin
    irq_enable_next = irq_enable_q;
    if (write_irq_enable)
      irq_enable_next = axi_wdata[1:0];
  end

  always_ff @(posedge reg_clk) begin
    if (reset)
      irq_enable_q <= 2'd0;
    else
      irq_enable_q <= irq_enable_next;
  end

  // THRESHOLD
  logic       threshold_clk;
  logic [9:0] threshold_q;

  cmc_icg u_threshold_gate (
    .clk         (reg_clk),
    .enable      (write_threshold | reset),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      threshold_q <= 10'h3FF;
    end else begin
      if (axi_wstrb[0])
        threshold_q[7:0] <= axi_wdata[7:0];
      if (axi_wstrb[1])
        threshold_q[9:8] <= axi_wdata[9:8];
    end
  end

  // SENSOR_START
  logic start_request_q;

  always_ff @(posedge reg_clk) begin
    start_request_q <= ~reset & write_sensor_start & axi_wdata[0];
  end

  assign sensor_enable   = ctrl_enable_q;
  assign sensor_periodic = ctrl_periodic_q;
  assign sensor_trim     = ctrl_trim_q;
  assign threshold       = threshold_q;
  assign start_request   = start_request_q;

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [1:0] irq_status_q;
  logic [1:0] irq_status_next;
  logic [1:0] irq_clear;
  logic [1:0] irq_set;
  logic       irq_q;

  assign irq_clear = write_irq_status ? axi_wdata[1:0] : 2'd0;
  assign irq_set   = {done_event, alarm_event};

  // Setting wins over a clear in the same cycle
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

  always_ff @(posedge reg_clk) begin
    if (reset)
      irq_status_q <= 2'd0;
    else
      irq_status_q <= irq_status_next;
  end

  always_ff @(posedge reg_clk) begin
    irq_q <= ~quiet & (|(irq_status_next & irq_enable_next));
  end

  assign irq = irq_q;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_ready_q;
  logic        read_fire;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [9:0]  read_index;
  logic        read_aligned;
  logic        read_error;
  logic [31:0] read_value;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  assign read_fire    = read_ready_q & axi_arvalid;
  assign read_index   = axi_araddr[11:2];
  assign read_aligned = axi_araddr[1:0] == 2'd0;
  assign read_error   = ~read_aligned | (read_index > INDEX_TRANS_DONE);

  always_ff @(posedge reg_clk) begin
    read_ready_q <= ~quiet & ~read_ready_q & axi_arvalid & ~rvalid_q;
  end

  always_ff @(posedge reg_clk) begin
    if (quiet)
      rvalid_q <= 1'b0;
    else if (read_fire)
      rvalid_q <= 1'b1;
    else if (axi_rready)
      rvalid_q <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (reset)
      rresp_q <= RESP_OKAY;
    else if (read_fire)
      rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
  end

  always_comb begin
    read_value = 32'd0;
    if (read_aligned) begin
      case (read_index)
        INDEX_ID:           read_value = BLOCK_ID;
        INDEX_CTRL:         read_value = {24'd0, ctrl_trim_q, 2'd0, ctrl_periodic_q, ctrl_enable_q};
        INDEX_STATUS:       read_value = {29'd0, core_clearing, sensor_alarm, sensor_busy};
        INDEX_IRQ_STATUS:   read_value = {30'd0, irq_status_q};
        INDEX_IRQ_ENABLE:   read_value = {30'd0, irq_enable_q};
        INDEX_SENSOR:       read_value = {15'd0, sensor_code_valid, 6'd0, sensor_code};
        INDEX_THRESHOLD:    read_value = {22'd0, threshold_q};
        INDEX_TRANS_ISSUED: read_value = trans_issued;
        INDEX_TRANS_DONE:   read_value = trans_done;
        default:            read_value = 32'd0;
      endcase
    end
  end

  cmc_icg u_rdata_gate (
    .clk         (reg_clk),
    .enable      (read_fire | reset),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset)
      rdata_q <= 32'd0;
    else
      rdata_q <= read_value;
  end

  assign axi_arready = read_ready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  // ==========================================================================
  // Port state for the clock unit
  // ==========================================================================

  assign port_idle = ~(write_ready_q | bvalid_q | read_ready_q | rvalid_q | irq_q);

endmodule
