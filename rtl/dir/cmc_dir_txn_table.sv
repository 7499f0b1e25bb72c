// ============================================================================
// cmc_dir_txn_table.sv: transaction table, snoop and grant senders
// ============================================================================

module cmc_dir_txn_table
  import cmc_dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  x_stage_t               x,
  input  logic                   range_defined,
  input  logic [25:0]            range_first,
  input  logic [26:0]            range_end,
  input  logic [25:0]            range_count,
  input  logic                   range_flush,
  input  logic [SLICES-1:0]      range_send,
  output logic [SLICES-1:0]      range_sent,

  input  logic [SLICES-1:0]      rsp_valid,
  input  logic [70:0]            rsp_payload [SLICES],
  output logic [SLICES-1:0]      range_ack,

  output logic [SLICES-1:0]      down_request_valid,
  input  logic [SLICES-1:0]      down_request_ready,
  output logic [70:0]            down_request_payload [SLICES],
  output logic [SLICES-1:0]      down_response_valid,
  input  logic [SLICES-1:0]      down_response_ready,
  output logic [70:0]            down_response_payload [SLICES],

  output logic [TXN_ENTRIES-1:0] txn_valid,
  output logic [25:0]            txn_line [TXN_ENTRIES],
  output logic [TXN_ENTRIES-1:0] txn_holds_way,
  output logic [1:0]             txn_way [TXN_ENTRIES],
  output logic [TXN_ENTRIES-1:0] txn_in_range,
  output logic [5:0]             txn_free
);

  logic unused_x;

  // Fields written once, at allocation
  logic [1:0]             txn_requester [TXN_ENTRIES];
  logic [TXN_ENTRIES-1:0] txn_exclusive;
  logic [5:0]             txn_pending [TXN_ENTRIES];
  logic [TXN_ENTRIES-1:0] txn_recall;
  logic [TXN_ENTRIES-1:0] txn_flush_valid;
  logic [1:0]             txn_flush_to [TXN_ENTRIES];

  // Fields that change while the transaction is open
  logic [3:0]             txn_acks [TXN_ENTRIES];
  logic [3:0]             txn_snoop [TXN_ENTRIES];
  logic [TXN_ENTRIES-1:0] txn_granted;

  logic [3:0]             rsp_type [SLICES];
  logic [TXN_BITS-1:0]    rsp_txn [SLICES];
  logic [SLICES-1:0]      snoop_ack;
  logic [SLICES-1:0]      grant_ack;
  logic [3:0]             acks_next [TXN_ENTRIES];
  logic [TXN_ENTRIES-1:0] grant_ack_hit;
  logic [TXN_ENTRIES-1:0] grant_candidate;
  logic                   grant_found;
  logic [TXN_BITS-1:0]    grant_index;
  logic [SLICES-1:0]      snoop_credit;
  logic [TXN_ENTRIES-1:0] snoop_candidate;
  logic                   snoop_found;
  logic [TXN_BITS-1:0]    snoop_index;
  logic [SLICES-1:0]      snoop_sent;
  logic [TXN_ENTRIES-1:0] write_alloc;
  logic [TXN_ENTRIES-1:0] write_recall;
  logic [TXN_ENTRIES-1:0] valid_next;
  logic [5:0]             free_next;

  function automatic logic in_range(input logic [25:0] line);
    in_range = range_defined && (line >= range_first) && ({1'b0, line} < range_end);
  endfunction

  // Responses from the slices; the directory takes every one at once
  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      rsp_type[j]  = rsp_payload[j][69:66];
      rsp_txn[j]   = rsp_payload[j][TXN_BITS-1:0];
      snoop_ack[j] = rsp_valid[j] && ((rsp_type[j] == cmc_pkg::UP_INV_ACK) || (rsp_type[j] == cmc_pkg::UP_FLUSH_ACK));
      grant_ack[j] = rsp_valid[j] && (rsp_type[j] == cmc_pkg::UP_GRANT_ACK);
      range_ack[j] = rsp_valid[j] && (rsp_type[j] == cmc_pkg::UP_RANGE_ACK);
    end
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      acks_next[k]     = txn_acks[k];
      grant_ack_hit[k] = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        if (snoop_ack[j] && (rsp_txn[j] == TXN_BITS'(k)))
          acks_next[k][j] = 1'b0;
        if (grant_ack[j] && (rsp_txn[j] == TXN_BITS'(k)))
          grant_ack_hit[k] = 1'b1;
      end
    end
  end

  // Grant sender; a transaction whose last acknowledgment arrives now is granted at once
  always_comb begin
    grant_found = 1'b0;
    grant_index = '0;
    for (int k = TXN_ENTRIES - 1; k >= 0; k--) begin
      grant_candidate[k] = txn_valid[k] && !txn_recall[k] && !txn_granted[k]
                        && (acks_next[k] == 4'd0) && down_response_ready[txn_requester[k]];
      if (grant_candidate[k]) begin
        grant_found = 1'b1;
        grant_index = TXN_BITS'(k);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      down_response_valid[j]          = grant_found && (txn_requester[grant_index] == 2'(j));
      down_response_payload[j]        = '0;
      down_response_payload[j][70]    = cmc_pkg::CLASS_RESPONSE;
      down_response_payload[j][69:66] = txn_exclusive[grant_index] ? cmc_pkg::DOWN_GRANT_M : cmc_pkg::DOWN_GRANT_S;
      down_response_payload[j][65:60] = txn_pending[grant_index];
      down_response_payload[j][59:34] = txn_line[grant_index];
      down_response_payload[j][5:0]   = {1'b0, grant_index};
    end
  end

  // Snoop sender: one transaction a cycle, Range first on each link
  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      snoop_credit[j] = down_request_ready[j] && !range_send[j];
    end
    snoop_found = 1'b0;
    snoop_index = '0;
    for (int k = TXN_ENTRIES - 1; k >= 0; k--) begin
      snoop_candidate[k] = txn_valid[k] && ((txn_snoop[k] & snoop_credit) != 4'd0);
      if (snoop_candidate[k]) begin
        snoop_found = 1'b1;
        snoop_index = TXN_BITS'(k);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      down_request_payload[j]     = '0;
      down_request_payload[j][70] = cmc_pkg::CLASS_REQUEST;
      if (range_send[j]) begin
        down_request_valid[j]           = 1'b1;
        down_request_payload[j][69:66]  = cmc_pkg::DOWN_RANGE;
        down_request_payload[j][6]      = range_flush;
        down_request_payload[j][59:34]  = range_first;
        down_request_payload[j][33:8]   = range_count;
      end
      else begin
        down_request_valid[j]           = snoop_found && txn_snoop[snoop_index][j];
        down_request_payload[j][69:66]  = (txn_flush_valid[snoop_index] && (txn_flush_to[snoop_index] == 2'(j)))
                                        ? cmc_pkg::DOWN_FLUSH : cmc_pkg::DOWN_INV;
        down_request_payload[j][59:34]  = txn_line[snoop_index];
        down_request_payload[j][5:0]    = {1'b0, snoop_index};
      end
      range_sent[j] = range_send[j] && down_request_ready[j];
      snoop_sent[j] = !range_send[j] && down_request_valid[j] && down_request_ready[j];
    end
  end

  // Entry updates
  for (genvar k = 0; k < TXN_ENTRIES; k++) begin : g_entry
    logic gated_clk;

    assign write_alloc[k]  = x.op.valid && x.alloc && (x.alloc_index == TXN_BITS'(k));
    assign write_recall[k] = x.op.valid && x.recall && (x.recall_index == TXN_BITS'(k));

    always_comb begin
      valid_next[k] = txn_valid[k];
      if (grant_ack_hit[k] || (txn_recall[k] && (acks_next[k] == 4'd0)))
        valid_next[k] = 1'b0;
      if (write_alloc[k] || write_recall[k])
        valid_next[k] = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        txn_valid[k]   <= 1'b0;
        txn_acks[k]    <= 4'd0;
        txn_snoop[k]   <= 4'd0;
        txn_granted[k] <= 1'b0;
      end
      else begin
        txn_valid[k] <= valid_next[k];
        if (write_alloc[k]) begin
          txn_acks[k]    <= x.alloc_txn.acks;
          txn_snoop[k]   <= x.alloc_txn.acks;
          txn_granted[k] <= 1'b0;
        end
        else if (write_recall[k]) begin
          txn_acks[k]    <= x.recall_txn.acks;
          txn_snoop[k]   <= x.recall_txn.acks;
          txn_granted[k] <= 1'b0;
        end
        else begin
          txn_acks[k] <= acks_next[k];
          if (snoop_found && (snoop_index == TXN_BITS'(k)))
            txn_snoop[k] <= txn_snoop[k] & ~snoop_sent;
          if (grant_found && (grant_index == TXN_BITS'(k)))
            txn_granted[k] <= 1'b1;
        end
      end
    end

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (write_alloc[k] || write_recall[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [25:0] line_q;
    logic [1:0]  requester_q;
    logic        exclusive_q;
    logic [5:0]  pending_q;
    logic        recall_q;
    logic        flush_valid_q;
    logic [1:0]  flush_to_q;
    logic        holds_way_q;
    logic [1:0]  way_q;
    logic        in_range_q;

    always_ff @(posedge gated_clk) begin
      if (write_alloc[k]) begin
        line_q        <= x.alloc_txn.line;
        requester_q   <= x.alloc_txn.requester;
        exclusive_q   <= x.alloc_txn.exclusive;
        pending_q     <= x.alloc_txn.pending;
        recall_q      <= 1'b0;
        flush_valid_q <= x.alloc_txn.flush_valid;
        flush_to_q    <= x.alloc_txn.flush_to;
        holds_way_q   <= 1'b1;
        way_q         <= x.alloc_txn.way;
        in_range_q    <= in_range(x.alloc_txn.line);
      end
      else begin
        line_q        <= x.recall_txn.line;
        requester_q   <= 2'd0;
        exclusive_q   <= 1'b0;
        pending_q     <= 6'd0;
        recall_q      <= 1'b1;
        flush_valid_q <= x.recall_txn.flush_valid;
        flush_to_q    <= x.recall_txn.flush_to;
        holds_way_q   <= 1'b0;
        way_q         <= 2'd0;
        in_range_q    <= in_range(x.recall_txn.line);
      end
    end

    assign txn_line[k]        = line_q;
    assign txn_requester[k]   = requester_q;
    assign txn_exclusive[k]   = exclusive_q;
    assign txn_pending[k]     = pending_q;
    assign txn_recall[k]      = recall_q;
    assign txn_flush_valid[k] = flush_valid_q;
    assign txn_flush_to[k]    = flush_to_q;
    assign txn_holds_way[k]   = holds_way_q;
    assign txn_way[k]         = way_q;
    assign txn_in_range[k]    = in_range_q;
  end

  assign unused_x = ^{x.op, x.changed, x.words, x.action, x.slot, x.wait_txn_valid,
                     x.wait_txn, x.wait_range, x.pred, x.alloc_txn.recall, x.alloc_txn.holds_way,
                     x.recall_txn.requester, x.recall_txn.exclusive, x.recall_txn.pending,
                     x.recall_txn.recall, x.recall_txn.holds_way, x.recall_txn.way};

  // Free entries of the next cycle
  always_comb begin
    free_next = '0;
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      free_next = free_next + {5'd0, !valid_next[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      txn_free <= 6'd32;
    else
      txn_free <= free_next;
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int j = 0; j < SLICES; j++) begin
        if (snoop_ack[j])
          assert (txn_valid[rsp_txn[j]] && txn_acks[rsp_txn[j]][j] && !txn_snoop[rsp_txn[j]][j])
            else $error("cmc_dir_txn_table: unexpected acknowledgment from slice %0d", j);
        if (grant_ack[j])
          assert (txn_valid[rsp_txn[j]] && txn_granted[rsp_txn[j]] && (txn_requester[rsp_txn[j]] == 2'(j)))
            else $error("cmc_dir_txn_table: unexpected GrantAck from slice %0d", j);
      end
    end
  end

endmodule
