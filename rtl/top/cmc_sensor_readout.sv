// ============================================================================
// cmc_sensor_readout.sv: thermal sensor start, capture and alarm
// ============================================================================

module cmc_sensor_readout (
  input  logic       reg_clk,
  input  logic       reset,
  input  logic       test_enable,

  // Control
  input  logic       enable,
  input  logic       periodic,
  input  logic [9:0] threshold,
  input  logic       start_request,

  // Sensor pins
  output logic       sensor_start,
  input  logic       sensor_done,
  input  logic [9:0] sensor_code,

  // Status
  output logic       busy,
  output logic       alarm,
  output logic [9:0] code,
  output logic       code_valid,
  output logic       alarm_event
);

  localparam logic [9:0] PERIOD_LAST = 10'd1023;

  // ==========================================================================
  // Start
  // ==========================================================================

  logic [9:0] timer_q;
  logic       tick;
  logic       issue;
  logic       start_q;
  logic       busy_q;

  always_ff @(posedge reg_clk) begin
    if (reset | ~enable | ~periodic)
      timer_q <= 10'd0;
    else
      timer_q <= timer_q + 10'd1;
  end

  assign tick  = enable & periodic & (timer_q == PERIOD_LAST);
  assign issue = enable & ~busy_q & (start_request | tick);

  always_ff @(posedge reg_clk) begin
    start_q <= ~reset & issue;
  end

  // A conversion ends on done, or is abandoned when the sensor is disabled
  always_ff @(posedge reg_clk) begin
    if (reset)
      busy_q <= 1'b0;
    else if (issue)
      busy_q <= 1'b1;
    else if (sensor_done | ~enable)
      busy_q <= 1'b0;
  end

  assign sensor_start = start_q;
  assign busy         = busy_q;

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Only conversions started here are captured, so a conversion left running
  // across a register reset does not appear in SENSOR.
  logic       capture;
  logic       code_clk;
  logic [9:0] code_q;
  logic       code_valid_q;
  logic       done_q;

  assign capture = sensor_done & busy_q;

  cmc_icg u_code_gate (
    .clk         (reg_clk),
    .enable      (capture | reset),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (reset)
      code_q <= 10'd0;
    else
      code_q <= sensor_code;
  end

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      code_valid_q <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      code_valid_q <= code_valid_q | capture;
      done_q       <= capture;
    end
  end

  assign code       = code_q;
  assign code_valid = code_valid_q;

  // ==========================================================================
  // Alarm
  // ==========================================================================

  logic over_threshold;
  logic alarm_q;
  logic alarm_event_q;

  assign over_threshold = code_q >= threshold;

  always_ff @(posedge reg_clk) begin
    alarm_q       <= ~reset & code_valid_q & over_threshold;
    alarm_event_q <= ~reset & done_q & over_threshold;
  end

  assign alarm       = alarm_q;
  assign alarm_event = alarm_event_q;

endmodule
