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
  output logic [4:0]             txn_spare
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
  logic [TXN_ENTRIES-1:0] recall_done;
  logic [SLICES-1:0]      grant_credit;
  logic [TXN_ENTRIES-1:0] grant_candidate;
  logic [TXN_ENTRIES-1:0] grant_sent;
  logic [3:0]             acks_written [TXN_ENTRIES];
  logic [1:0]             requester_written [TXN_ENTRIES];
  logic [TXN_ENTRIES-1:0] grant_pick;
  logic [TXN_ENTRIES-1:0] grant_to [SLICES];
  logic [SLICES-1:0]      snoop_credit;
  logic [TXN_ENTRIES-1:0] snoop_candidate;
  logic [TXN_ENTRIES-1:0] snoop_pick;
  logic [TXN_ENTRIES-1:0] snoop_to [SLICES];
  logic [TXN_ENTRIES-1:0] flush_to [SLICES];
  logic [SLICES-1:0]      snoop_valid;
  logic [SLICES-1:0]      snoop_flush;
  logic [SLICES-1:0]      snoop_sent;
  logic [TXN_BITS-1:0]    snoop_index;
  logic [3:0]             snoop_left [TXN_ENTRIES];
  logic [3:0]             snoop_written [TXN_ENTRIES];
  logic [TXN_ENTRIES-1:0] write_alloc;
  logic [TXN_ENTRIES-1:0] write_recall;
  logic [TXN_ENTRIES-1:0] valid_next;
  logic [TXN_ENTRIES-1:0] valid_kept;
  logic [5:0]             free_kept;
  logic [5:0]             free_next;
  logic                   alloc_in_range;
  logic                   recall_in_range;

  function automatic logic in_range(input logic [25:0] line);
    in_range = range_defined && (line >= range_first) && ({1'b0, line} < range_end);
  endfunction

  // The lowest set bit of a vector, by a log-depth prefix OR
  function automatic logic [TXN_ENTRIES-1:0] first_of(input logic [TXN_ENTRIES-1:0] vector);
    logic [TXN_ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < TXN_ENTRIES; step = step * 2)
      below = below | (below << step);
    first_of = vector & ~below;
  endfunction

  // Index of the one set bit of a one-hot vector
  function automatic logic [TXN_BITS-1:0] index_of(input logic [TXN_ENTRIES-1:0] onehot);
    logic [TXN_ENTRIES-1:0] select;
    for (int b = 0; b < TXN_BITS; b++) begin
      for (int k = 0; k < TXN_ENTRIES; k++)
        select[k] = onehot[k] && k[b];
      index_of[b] = |select;
    end
  endfunction

  // ==========================================================================
  // Acknowledgments
  // ==========================================================================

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

  // ==========================================================================
  // Grant sender
  // ==========================================================================
  // The grant is picked from the table's next state and registered in
  // grant_pick, and the cycle after sends it. That register is the one spare
  // stage of the invalidation round trip, so a grant leaves two cycles after
  // its last acknowledgment reaches the link receiver.
  //
  // The pick sees the links that had a response credit in the last cycle
  // and skips the entry picked now, which can be picked again in the cycle
  // after if its link had no credit. So the credit counters at the partition
  // edges reach only the granted flags.

  always_ff @(posedge clk) begin
    if (reset)
      grant_credit <= '0;
    else
      grant_credit <= down_response_ready;
  end

  always_comb begin
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      if (write_alloc[k]) begin
        acks_written[k]      = x.alloc_txn.acks;
        requester_written[k] = x.alloc_txn.requester;
      end
      else begin
        acks_written[k]      = acks_next[k];
        requester_written[k] = txn_requester[k];
      end
      grant_candidate[k] = valid_kept[k] && !write_recall[k] && !(txn_recall[k] && !write_alloc[k])
                        && !(txn_granted[k] && !write_alloc[k]) && !grant_pick[k]
                        && (acks_written[k] == 4'd0) && grant_credit[requester_written[k]];
      grant_sent[k]      = grant_pick[k] && down_response_ready[txn_requester[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      grant_pick <= '0;
    else
      grant_pick <= first_of(grant_candidate);
  end

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      for (int k = 0; k < TXN_ENTRIES; k++)
        grant_to[j][k] = grant_pick[k] && (txn_requester[k] == 2'(j));
      down_response_valid[j] = |grant_to[j];
    end
  end

  // One-hot read of the picked entry
  always_comb begin
    logic [TXN_ENTRIES-1:0] exclusive_bits;
    logic [TXN_ENTRIES-1:0] pending_bits [6];
    logic [TXN_ENTRIES-1:0] line_bits [26];
    logic [70:0]            payload;

    for (int k = 0; k < TXN_ENTRIES; k++) begin
      exclusive_bits[k] = grant_pick[k] && txn_exclusive[k];
      for (int b = 0; b < 6; b++)
        pending_bits[b][k] = grant_pick[k] && txn_pending[k][b];
      for (int b = 0; b < 26; b++)
        line_bits[b][k] = grant_pick[k] && txn_line[k][b];
    end

    payload         = '0;
    payload[70]     = cmc_pkg::CLASS_RESPONSE;
    payload[69:66]  = (|exclusive_bits) ? cmc_pkg::DOWN_GRANT_M : cmc_pkg::DOWN_GRANT_S;
    for (int b = 0; b < 6; b++)
      payload[60 + b] = |pending_bits[b];
    for (int b = 0; b < 26; b++)
      payload[34 + b] = |line_bits[b];
    payload[4:0]    = index_of(grant_pick);

    for (int j = 0; j < SLICES; j++)
      down_response_payload[j] = payload;
  end

  // ==========================================================================
  // Snoop sender
  // ==========================================================================
  // One transaction a cycle, Range first on each link. Like the grant, the
  // snoop is picked from the table's next state, so a snoop that X writes
  // leaves in the next cycle. The pick sees the links that could take a
  // request in the last cycle and skips the entry picked now. Snoops that
  // found no credit stay in txn_snoop.

  always_ff @(posedge clk) begin
    if (reset)
      snoop_credit <= '0;
    else
      snoop_credit <= down_request_ready;
  end

  always_comb begin
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      if (write_alloc[k])
        snoop_written[k] = x.alloc_txn.acks;
      else if (write_recall[k])
        snoop_written[k] = x.recall_txn.acks;
      else
        snoop_written[k] = txn_snoop[k];
      snoop_candidate[k] = valid_kept[k] && !snoop_pick[k]
                        && ((snoop_written[k] & snoop_credit & ~range_send) != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      snoop_pick <= '0;
    else
      snoop_pick <= first_of(snoop_candidate);
  end

  assign snoop_index = index_of(snoop_pick);

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      for (int k = 0; k < TXN_ENTRIES; k++) begin
        snoop_to[j][k] = snoop_pick[k] && txn_snoop[k][j];
        flush_to[j][k] = snoop_pick[k] && txn_flush_valid[k] && (txn_flush_to[k] == 2'(j));
      end
      snoop_valid[j] = |snoop_to[j];
      snoop_flush[j] = |flush_to[j];
    end
  end

  always_comb begin
    logic [TXN_ENTRIES-1:0] line_bits [26];
    logic [25:0]            snoop_line;

    for (int k = 0; k < TXN_ENTRIES; k++) begin
      for (int b = 0; b < 26; b++)
        line_bits[b][k] = snoop_pick[k] && txn_line[k][b];
    end
    for (int b = 0; b < 26; b++)
      snoop_line[b] = |line_bits[b];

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
        down_request_valid[j]           = snoop_valid[j];
        down_request_payload[j][69:66]  = snoop_flush[j] ? cmc_pkg::DOWN_FLUSH : cmc_pkg::DOWN_INV;
        down_request_payload[j][59:34]  = snoop_line;
        down_request_payload[j][4:0]    = snoop_index;
      end
      range_sent[j] = range_send[j] && down_request_ready[j];
      snoop_sent[j] = !range_send[j] && snoop_valid[j] && down_request_ready[j];
    end
  end

  always_comb begin
    for (int k = 0; k < TXN_ENTRIES; k++)
      snoop_left[k] = snoop_pick[k] ? (txn_snoop[k] & ~snoop_sent) : txn_snoop[k];
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign alloc_in_range  = in_range(x.alloc_txn.line);
  assign recall_in_range = in_range(x.recall_txn.line);

  for (genvar k = 0; k < TXN_ENTRIES; k++) begin : g_entry
    logic gated_clk;

    assign write_alloc[k]  = x.op.valid && x.alloc && (x.alloc_index == TXN_BITS'(k));
    assign write_recall[k] = x.op.valid && x.recall && (x.recall_index == TXN_BITS'(k));

    // A recall closes in the cycle after its last acknowledgment
    assign recall_done[k] = txn_recall[k] && (txn_acks[k] == 4'd0);

    assign valid_kept[k] = (txn_valid[k] && !recall_done[k]) || write_alloc[k] || write_recall[k];
    assign valid_next[k] = valid_kept[k] && !grant_ack_hit[k];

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
          txn_acks[k]  <= acks_next[k];
          txn_snoop[k] <= snoop_left[k];
          if (grant_sent[k])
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
        in_range_q    <= alloc_in_range;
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
        in_range_q    <= recall_in_range;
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

  assign unused_x = ^{x.op, x.changed, x.words, x.action, x.insert_to, x.slot, x.wait_txn_valid,
                     x.wait_txn, x.wait_range, x.pred, x.alloc_txn.recall, x.alloc_txn.holds_way,
                     x.recall_txn.requester, x.recall_txn.exclusive, x.recall_txn.pending,
                     x.recall_txn.recall, x.recall_txn.holds_way, x.recall_txn.way};

  // ==========================================================================
  // Free entries of the next cycle
  // ==========================================================================
  // The count is taken over the entries that stay without a GrantAck, and
  // each GrantAck then frees exactly one entry, so the link receivers reach
  // only the final add. Stage I reads the count as five registered
  // thresholds, txn_spare[n] meaning at least n + 2 free entries.

  always_comb begin
    free_kept = '0;
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      free_kept = free_kept + {5'd0, !valid_kept[k]};
    end
    free_next = free_kept + {5'd0, grant_ack[0]} + {5'd0, grant_ack[1]}
                          + {5'd0, grant_ack[2]} + {5'd0, grant_ack[3]};
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      if (reset)
        txn_spare[n] <= 1'b1;
      else
        txn_spare[n] <= (free_next >= 6'(n + 2));
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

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
`endif

endmodule
