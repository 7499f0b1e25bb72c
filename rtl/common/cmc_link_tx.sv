// ============================================================================
// cmc_link_tx.sv: credited link sender, two message classes
// ============================================================================

module cmc_link_tx (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [70:0] request_payload,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [70:0] response_payload,
  output logic [71:0] link_flit,
  input  logic [1:0]  link_credit
);

  logic [1:0] credit_in;
  logic [2:0] request_credits;
  logic [2:0] response_credits;
  logic       send_request;
  logic       send_response;
  logic       unused_class_bits;

  // Credit pins
  always_ff @(posedge clk) begin
    if (reset)
      credit_in <= 2'b00;
    else
      credit_in <= link_credit;
  end

  // Class select
  assign response_ready = (response_credits != 3'd0);
  assign request_ready  = (request_credits != 3'd0) && !(response_valid && response_ready);

  assign send_response = response_valid && response_ready;
  assign send_request  = request_valid && request_ready;

  // Credit counters
  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits  <= 3'd0;
      response_credits <= 3'd0;
    end
    else begin
      request_credits  <= request_credits + {2'b00, credit_in[0]} - {2'b00, send_request};
      response_credits <= response_credits + {2'b00, credit_in[1]} - {2'b00, send_response};
    end
  end

  // Flit register; the payload holds while idle to save toggles on the wire
  always_ff @(posedge clk) begin
    if (reset)
      link_flit[71] <= 1'b0;
    else
      link_flit[71] <= send_response || send_request;
  end

  always_ff @(posedge clk) begin
    if (send_response)
      link_flit[70:0] <= {1'b1, response_payload[69:0]};
    else if (send_request)
      link_flit[70:0] <= {1'b0, request_payload[69:0]};
  end

  // The class bit of either payload is replaced here
  assign unused_class_bits = request_payload[70] | response_payload[70];

  // Credit accounting
  // Simulation-only guard of the checks below. Its variables start at 0 in
  // every simulator, also where the design's registers start at random or
  // all ones. Until the first reset the reset synchronisers and the reset
  // registers ahead of this module (at most four in a row) can give random
  // values, so the checks start only after four consecutive cycles in reset,
  // which no random start can produce.
`ifndef SYNTHESIS
  bit [2:0] reset_cycles;
  bit       reset_seen;

  initial begin
    reset_cycles = 3'd0;
    reset_seen   = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset && reset_cycles >= 3'd3)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (request_credits <= 3'd4 && response_credits <= 3'd4)
        else $error("cmc_link_tx: more than 4 credits of one class");
    end
  end
`endif

endmodule
