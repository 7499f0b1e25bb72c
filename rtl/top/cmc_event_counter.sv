// ============================================================================
// cmc_event_counter.sv: 32-bit event counter in gated halves
// ============================================================================

module cmc_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        count_event,
  output logic [31:0] count
);

  // The upper half steps only when the lower half wraps, so no carry ripples
  // through all 32 bits in one cycle.
  logic        low_clk;
  logic        high_clk;
  logic        low_wraps;
  logic [15:0] low_q;
  logic [15:0] high_q;

  assign low_wraps = &low_q;

  cmc_icg u_low_gate (
    .clk         (clk),
    .enable      (count_event | reset),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  cmc_icg u_high_gate (
    .clk         (clk),
    .enable      ((count_event & low_wraps) | reset),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (reset)
      low_q <= 16'd0;
    else
      low_q <= low_q + 16'd1;
  end

  always_ff @(posedge high_clk) begin
    if (reset)
      high_q <= 16'd0;
    else
      high_q <= high_q + 16'd1;
  end

  assign count = {high_q, low_q};

endmodule
