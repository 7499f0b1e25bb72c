// ============================================================================
// cmc_slice_uplink.sv: message selection for the up link
// ============================================================================

module cmc_slice_uplink
  import cmc_pkg::*;
  import cmc_slice_pkg::*;
(
  // Snoop acknowledgment from stage T
  input  logic                  snoop_in_t,
  input  logic                  snoop_ack_valid,
  input  logic                  snoop_ack_flush,
  input  logic [25:0]           snoop_ack_line,
  input  logic [5:0]            snoop_ack_txn,

  // Deferred acknowledgments
  input  logic                  wb_ack_valid,
  input  logic                  wb_ack_flush,
  input  logic [25:0]           wb_ack_line,
  input  logic [5:0]            wb_ack_txn,
  output logic                  wb_ack_sent,
  input  logic                  owed_ack_valid,
  input  logic                  owed_ack_flush,
  input  logic [25:0]           owed_ack_line,
  input  logic [5:0]            owed_ack_txn,
  output logic                  owed_ack_sent,
  input  logic                  grant_ack_valid,
  input  logic [INDEX_BITS-1:0] grant_ack_index,
  input  logic [25:0]           grant_ack_line,
  input  logic [5:0]            grant_ack_txn,
  output logic                  grant_ack_sent,
  input  logic                  range_ack_valid,
  input  logic [25:0]           range_ack_line,
  input  logic [25:0]           range_ack_count,
  input  logic [5:0]            range_ack_txn,
  output logic                  range_ack_sent,
  output logic                  deferred_ack_valid,

  // Requests, with the line from the pending table's shared port
  input  logic                  put_valid,
  input  logic                  put_modified,
  input  logic                  put_drained,
  output logic                  put_sent,
  input  logic                  get_valid,
  input  logic                  get_getm,
  input  logic [INDEX_BITS-1:0] get_index,
  output logic                  get_sent,
  input  logic [25:0]           message_line,

  // Transmitter
  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [70:0]           request_payload,
  output logic                  response_valid,
  input  logic                  response_ready,
  output logic [70:0]           response_payload
);

  function automatic logic [70:0] flit(input logic [3:0]            message,
                                       input logic [INDEX_BITS-1:0] pending,
                                       input logic [25:0]           line,
                                       input logic [25:0]           count,
                                       input logic [5:0]            txn);
    logic [70:0] result;
    result = '0;
    result[FLIT_TYPE_HI:FLIT_TYPE_LO]   = message;
    result[FLIT_PEND_HI:FLIT_PEND_LO]   = pending;
    result[FLIT_LINE_HI:FLIT_LINE_LO]   = line;
    result[FLIT_COUNT_HI:FLIT_COUNT_LO] = count;
    result[FLIT_TXN_HI:FLIT_TXN_LO]     = txn;
    flit = result;
  endfunction

  // Response class: a snoop in stage T owns the port
  logic deferred_turn;

  assign deferred_ack_valid = wb_ack_valid || owed_ack_valid || grant_ack_valid || range_ack_valid;
  assign deferred_turn      = !snoop_in_t && response_ready;
  assign wb_ack_sent        = deferred_turn && wb_ack_valid;
  assign owed_ack_sent      = deferred_turn && !wb_ack_valid && owed_ack_valid;
  assign grant_ack_sent     = deferred_turn && !wb_ack_valid && !owed_ack_valid && grant_ack_valid;
  assign range_ack_sent     = deferred_turn && !wb_ack_valid && !owed_ack_valid && !grant_ack_valid
                              && range_ack_valid;
  assign response_valid     = snoop_ack_valid || (!snoop_in_t && deferred_ack_valid);

  always_comb begin
    if (snoop_in_t)
      response_payload = flit(snoop_ack_flush ? UP_FLUSH_ACK : UP_INV_ACK, '0, snoop_ack_line, '0, snoop_ack_txn);
    else if (wb_ack_valid)
      response_payload = flit(wb_ack_flush ? UP_FLUSH_ACK : UP_INV_ACK, '0, wb_ack_line, '0, wb_ack_txn);
    else if (owed_ack_valid)
      response_payload = flit(owed_ack_flush ? UP_FLUSH_ACK : UP_INV_ACK, '0, owed_ack_line, '0, owed_ack_txn);
    else if (grant_ack_valid)
      response_payload = flit(UP_GRANT_ACK, grant_ack_index, grant_ack_line, '0, grant_ack_txn);
    else
      response_payload = flit(UP_RANGE_ACK, '0, range_ack_line, range_ack_count, range_ack_txn);
  end

  // Request class: puts go first. Requests wait while a GrantAck is queued, because lookups to
  // the filled line resume before it leaves and a Get or Put for that line must not pass it.
  // A Put also waits for the responses produced before its eviction, and Gets wait behind it
  // because the Put's line holds the shared line port.
  logic request_open;

  assign request_open  = !grant_ack_valid && (!put_valid || put_drained);
  assign request_valid = request_open && (put_valid || get_valid);
  assign put_sent      = request_open && request_ready && put_valid;
  assign get_sent      = request_open && request_ready && !put_valid && get_valid;

  always_comb begin
    if (put_valid)
      request_payload = flit(put_modified ? UP_PUTM : UP_PUTS, '0, message_line, '0, '0);
    else
      request_payload = flit(get_getm ? UP_GETM : UP_GETS, get_index, message_line, '0, '0);
  end

endmodule
