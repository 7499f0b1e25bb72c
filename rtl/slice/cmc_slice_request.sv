// ============================================================================
// cmc_slice_request.sv: two-entry lookup request queue
// ============================================================================

module cmc_slice_request
  import cmc_pkg::*;
  import cmc_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          accept_enable,
  input  logic          retry_busy_next,

  input  logic          l2_req_valid,
  output logic          l2_req_ready,
  input  logic [63:0]   l2_req_data,

  output logic          head_valid,
  output lookup_t       head,
  input  logic          pop,
  input  logic          mark_exempt,
  output logic          exempt_pending
);

  // Input register and the older entry behind it
  logic    input_valid;
  lookup_t input_entry;
  logic    older_valid;
  lookup_t older_entry;
  logic    accept;
  logic    input_pop;
  logic    older_pop;
  logic    input_valid_next;
  logic    older_valid_next;
  logic    older_load;
  logic    older_capture;
  logic [1:0] count_next;

  assign accept = l2_req_valid && l2_req_ready;

  assign head_valid = older_valid || input_valid;
  assign head       = older_valid ? older_entry : input_entry;
  assign older_pop  = pop && older_valid;
  assign input_pop  = pop && !older_valid;

  // The input entry moves behind when a new request arrives before it issues
  assign older_load = input_valid && !input_pop && accept;

  // The older entry copies the input entry on every arrival behind a valid one. When the input
  // entry issues in that cycle the copy stays invalid, so the pop stays off the load enable.
  assign older_capture = input_valid && accept;

  always_comb begin
    older_valid_next = older_valid;
    if (older_pop)
      older_valid_next = 1'b0;
    if (older_load)
      older_valid_next = 1'b1;
    input_valid_next = input_valid;
    if (input_pop)
      input_valid_next = 1'b0;
    if (accept)
      input_valid_next = 1'b1;
    count_next = {1'b0, older_valid_next} + {1'b0, input_valid_next};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid  <= 1'b0;
      older_valid  <= 1'b0;
      l2_req_ready <= 1'b0;
    end
    else begin
      input_valid  <= input_valid_next;
      older_valid  <= older_valid_next;
      l2_req_ready <= accept_enable && !retry_busy_next && (count_next < 2'd2);
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (accept) begin
      input_entry.write  <= l2_req_data[REQ_WRITE];
      input_entry.id     <= l2_req_data[REQ_ID_HI:REQ_ID_LO];
      input_entry.line   <= l2_req_data[REQ_LINE_HI:REQ_LINE_LO];
      input_entry.tile   <= l2_req_data[REQ_TILE_HI:REQ_TILE_LO];
      input_entry.state  <= l2_req_data[1:0];
      input_entry.exempt <= 1'b0;
    end
    else if (mark_exempt) begin
      input_entry.exempt <= 1'b1;
    end
    if (older_capture) begin
      older_entry        <= input_entry;
      older_entry.exempt <= input_entry.exempt || mark_exempt;
    end
    else if (mark_exempt) begin
      older_entry.exempt <= 1'b1;
    end
  end

  assign exempt_pending = (input_valid && input_entry.exempt) || (older_valid && older_entry.exempt);

endmodule
