// ============================================================================
// cmc_dir_decide.sv: stage L decision and the stage X register
// ============================================================================

module cmc_dir_decide
  import cmc_dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  op_t                    op_l,
  input  logic                   l_set_match_x,
  input  logic                   l_line_match_x,
  input  entry_t [3:0]           sram_words,
  input  logic                   wb_hit,
  input  logic [3:0]             wb_mask,
  input  entry_t [3:0]           wb_words,

  input  logic [TXN_ENTRIES-1:0] txn_valid,
  input  logic [25:0]            txn_line [TXN_ENTRIES],
  input  logic [TXN_ENTRIES-1:0] txn_holds_way,
  input  logic [1:0]             txn_way [TXN_ENTRIES],

  input  logic [SLOTS-1:0]       pred [SLICES],
  input  logic [SLICES-1:0]      free_valid,
  input  logic [1:0]             free_slot [SLICES],

  input  logic                   range_active,
  input  logic [SLICES-1:0]      range_acked,
  input  logic [25:0]            range_first,
  input  logic [26:0]            range_end,

  output x_stage_t               x
);

  entry_t [3:0]           view;
  logic [16:0]            tag;
  logic [8:0]             set;
  logic [1:0]             source;
  logic [3:0]             source_bit;
  logic                   is_get;
  logic [3:0]             hit_vector;
  logic                   hit;
  logic [1:0]             hit_way;
  logic [TXN_ENTRIES-1:0] open_match;
  logic                   open_txn;
  logic [TXN_BITS-1:0]    open_index;
  logic [TXN_ENTRIES-1:0] busy_match;
  logic [3:0]             busy;
  logic [TXN_BITS-1:0]    busy_index;
  logic                   older;
  logic                   range_block;
  logic [1:0]             alloc_next [2];
  logic [1:0]             pointer;
  logic                   way_found;
  logic [1:0]             alloc_way;
  logic                   blocked;
  logic [TXN_ENTRIES-1:0] free_vector;
  logic [TXN_BITS-1:0]    index_a;
  logic [TXN_BITS-1:0]    index_b;
  logic                   free_a;
  logic                   free_b;
  x_stage_t               next_x;

  function automatic logic in_range(input logic [25:0] line);
    in_range = (line >= range_first) && ({1'b0, line} < range_end);
  endfunction

  assign tag        = op_l.line[25:9];
  assign set        = op_l.line[8:0];
  assign source     = op_l.source;
  assign source_bit = 4'b0001 << source;
  assign is_get     = !op_l.kind[1];
  assign pointer    = alloc_next[op_l.group];

  // Entry as the decision sees it: X, then the write buffer, then the bank
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (x.op.valid && l_set_match_x && x.changed[w])
        view[w] = x.words[w];
      else if (wb_hit && wb_mask[w])
        view[w] = wb_words[w];
      else
        view[w] = sram_words[w];
    end
  end

  always_comb begin
    hit     = 1'b0;
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      hit_vector[w] = view[w].valid && (view[w].tag == tag);
      if (hit_vector[w]) begin
        hit     = 1'b1;
        hit_way = 2'(w);
      end
    end
  end

  // Open transactions on the line, and ways held by transactions
  always_comb begin
    logic [TXN_ENTRIES-1:0] set_equal;
    logic [TXN_ENTRIES-1:0] way_bits [4];
    logic [TXN_ENTRIES-1:0] index_bits [TXN_BITS];

    for (int k = 0; k < TXN_ENTRIES; k++) begin
      set_equal[k]  = (txn_line[k][8:0] == set);
      open_match[k] = txn_valid[k] && set_equal[k] && (txn_line[k][25:9] == tag);
      busy_match[k] = txn_valid[k] && txn_holds_way[k] && set_equal[k];
    end
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      for (int w = 0; w < 4; w++)
        way_bits[w][k] = busy_match[k] && (txn_way[k] == 2'(w));
      for (int b = 0; b < TXN_BITS; b++)
        index_bits[b][k] = open_match[k] && k[b];
    end
    for (int w = 0; w < 4; w++)
      busy[w] = |way_bits[w];

    // At most one transaction is open on a line
    open_txn = |open_match;
    for (int b = 0; b < TXN_BITS; b++)
      open_index[b] = |index_bits[b];

    busy_index = '0;
    for (int k = TXN_ENTRIES - 1; k >= 0; k--) begin
      if (busy_match[k])
        busy_index = TXN_BITS'(k);
    end
    if (x.op.valid && x.recall && (x.recall_txn.line == op_l.line)) begin
      open_txn   = 1'b1;
      open_index = x.recall_index;
    end
    if (x.op.valid && x.alloc && l_line_match_x) begin
      open_txn   = 1'b1;
      open_index = x.alloc_index;
    end
    if (x.op.valid && x.alloc && x.alloc_txn.holds_way && l_set_match_x) begin
      busy[x.alloc_txn.way] = 1'b1;
      busy_index            = x.alloc_index;
    end
  end

  assign older       = (pred[source] != '0);
  assign range_block = range_active && range_acked[source] && in_range(op_l.line);

  // Allocation: an invalid way, else a victim without a transaction, from the pointer
  always_comb begin
    way_found = 1'b0;
    alloc_way = pointer;
    for (int i = 3; i >= 0; i--) begin
      if (!busy[pointer + 2'(i)]) begin
        way_found = 1'b1;
        alloc_way = pointer + 2'(i);
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (!view[pointer + 2'(i)].valid) begin
        way_found = 1'b1;
        alloc_way = pointer + 2'(i);
      end
    end
  end

  assign blocked = !op_l.walker
                && (open_txn || older || range_block || (is_get && !hit && !way_found));

  // Free transaction entries, not counting those that X writes now
  always_comb begin
    free_vector = ~txn_valid;
    if (x.op.valid && x.alloc)
      free_vector[x.alloc_index] = 1'b0;
    if (x.op.valid && x.recall)
      free_vector[x.recall_index] = 1'b0;
    free_a  = 1'b0;
    free_b  = 1'b0;
    index_a = '0;
    index_b = '0;
    for (int k = TXN_ENTRIES - 1; k >= 0; k--) begin
      if (free_vector[k]) begin
        free_a  = 1'b1;
        index_a = TXN_BITS'(k);
      end
    end
    for (int k = 0; k < TXN_ENTRIES; k++) begin
      if (free_vector[k]) begin
        free_b  = 1'b1;
        index_b = TXN_BITS'(k);
      end
    end
  end

  // Decision. The words and transaction fields are formed for every way
  // from that way's own word, so that no field waits on the way choice, and
  // blocked reaches only the enables and the replay action.
  always_comb begin
    logic [3:0] alloc_onehot;
    logic [3:0] way_onehot;
    logic [3:0] change;
    logic       normal;
    logic [3:0] hit_sharers;
    logic       hit_owned;
    logic [1:0] hit_owner;
    logic       flush_valid;
    entry_t     victim;
    entry_t     word_get;
    entry_t     word_put;

    alloc_onehot = 4'b0001 << alloc_way;
    way_onehot   = hit ? hit_vector : alloc_onehot;
    normal       = op_l.valid && !op_l.walker && !blocked;

    // Holder of the hit word and the victim word
    hit_sharers = '0;
    hit_owned   = 1'b0;
    hit_owner   = '0;
    victim      = '0;
    for (int w = 0; w < 4; w++) begin
      if (hit_vector[w]) begin
        hit_sharers = hit_sharers | view[w].sharers;
        hit_owned   = hit_owned | view[w].owned;
        hit_owner   = hit_owner | view[w].owner;
      end
      if (alloc_onehot[w])
        victim = victim | view[w];
    end
    flush_valid = hit_owned && (hit_owner != source);

    // Words, each from its own way
    next_x.words = '0;
    change       = '0;
    for (int w = 0; w < 4; w++) begin
      word_get       = '0;
      word_get.valid = 1'b1;
      word_get.tag   = tag;
      if (op_l.kind[0]) begin
        word_get.owned = 1'b1;
        word_get.owner = source;
      end
      else begin
        word_get.sharers = ((hit_vector[w] && !view[w].owned) ? view[w].sharers : 4'd0) | source_bit;
      end

      word_put = view[w];
      if (op_l.kind == KIND_PUT_S) begin
        word_put.sharers = view[w].sharers & ~source_bit;
        if ((word_put.sharers == 4'd0) && !view[w].owned)
          word_put = '0;
      end
      else begin
        word_put.owned = 1'b0;
        word_put.owner = 2'd0;
        if (view[w].sharers == 4'd0)
          word_put = '0;
      end

      if (op_l.walker) begin
        change[w] = view[w].valid && in_range({view[w].tag, set});
      end
      else if (is_get) begin
        change[w]       = way_onehot[w];
        next_x.words[w] = word_get;
      end
      else if (op_l.kind == KIND_PUT_S) begin
        change[w]       = hit_vector[w] && ((view[w].sharers & source_bit) != 4'd0);
        next_x.words[w] = word_put;
      end
      else begin
        change[w]       = hit_vector[w] && view[w].owned && (view[w].owner == source);
        next_x.words[w] = word_put;
      end

      // Reserved entry bits are written 0
      next_x.words[w].reserved = '0;
    end

    next_x.op      = op_l;
    next_x.changed = (op_l.walker || normal) ? change : 4'd0;

    // New transaction; a hit carries the holders to snoop
    next_x.alloc                 = normal && is_get;
    next_x.alloc_index           = index_a;
    next_x.alloc_txn             = '0;
    next_x.alloc_txn.line        = op_l.line;
    next_x.alloc_txn.requester   = source;
    next_x.alloc_txn.exclusive   = op_l.kind[0];
    next_x.alloc_txn.pending     = op_l.pending;
    next_x.alloc_txn.holds_way   = 1'b1;
    next_x.alloc_txn.way         = hit ? hit_way : alloc_way;
    next_x.alloc_txn.flush_valid = flush_valid;
    next_x.alloc_txn.flush_to    = hit_owner;
    next_x.alloc_txn.acks        = (op_l.kind[0] ? (hit_sharers & ~source_bit) : 4'd0)
                                 | (flush_valid ? (4'b0001 << hit_owner) : 4'd0);

    // Recall of a valid victim: Inv to its sharers, Flush to its owner
    next_x.recall                 = normal && is_get && !hit && victim.valid;
    next_x.recall_index           = index_b;
    next_x.recall_txn             = '0;
    next_x.recall_txn.line        = {victim.tag, set};
    next_x.recall_txn.recall      = 1'b1;
    next_x.recall_txn.acks        = victim.sharers | (victim.owned ? (4'b0001 << victim.owner) : 4'd0);
    next_x.recall_txn.flush_valid = victim.owned;
    next_x.recall_txn.flush_to    = victim.owner;

    // Replay slot, and what a blocked request waits for
    next_x.action = REPLAY_NONE;
    if (op_l.valid && !op_l.walker) begin
      if (blocked)
        next_x.action = op_l.replay ? REPLAY_KEEP : REPLAY_INSERT;
      else if (op_l.replay)
        next_x.action = REPLAY_FREE;
    end
    next_x.insert_to      = (next_x.action == REPLAY_INSERT) ? source_bit : 4'd0;
    next_x.slot           = op_l.replay ? op_l.slot : free_slot[source];
    next_x.pred           = pred[source];
    next_x.wait_txn_valid = open_txn || (is_get && !hit && !way_found);
    next_x.wait_txn       = open_txn ? open_index : busy_index;
    next_x.wait_range     = range_block;
  end

  always_ff @(posedge clk) begin
    if (reset)
      x.op.valid <= 1'b0;
    else
      x.op.valid <= next_x.op.valid;
  end

  always_ff @(posedge clk) begin
    x.op.walker      <= next_x.op.walker;
    x.op.source      <= next_x.op.source;
    x.op.kind        <= next_x.op.kind;
    x.op.line        <= next_x.op.line;
    x.op.group       <= next_x.op.group;
    x.op.pending     <= next_x.op.pending;
    x.op.replay      <= next_x.op.replay;
    x.op.slot        <= next_x.op.slot;
    x.changed        <= next_x.op.valid ? next_x.changed : 4'd0;
    x.words          <= next_x.words;
    x.alloc          <= next_x.op.valid && next_x.alloc;
    x.alloc_index    <= next_x.alloc_index;
    x.alloc_txn      <= next_x.alloc_txn;
    x.recall         <= next_x.op.valid && next_x.recall;
    x.recall_index   <= next_x.recall_index;
    x.recall_txn     <= next_x.recall_txn;
    x.action         <= next_x.op.valid ? next_x.action : REPLAY_NONE;
    x.insert_to      <= next_x.op.valid ? next_x.insert_to : 4'd0;
    x.slot           <= next_x.slot;
    x.wait_txn_valid <= next_x.wait_txn_valid;
    x.wait_txn       <= next_x.wait_txn;
    x.wait_range     <= next_x.wait_range;
    x.pred           <= next_x.pred;
  end

  // Allocation pointers, one a group
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_next[0] <= 2'd0;
      alloc_next[1] <= 2'd0;
    end
    else if (op_l.valid && !op_l.walker && !blocked && is_get && !hit) begin
      alloc_next[op_l.group] <= alloc_way + 2'd1;
    end
  end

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
    if (!reset && reset_seen && op_l.valid && !op_l.walker && !blocked && is_get) begin
      assert (free_a && (free_b || hit || !view[alloc_way].valid) && (index_a != index_b || hit || !view[alloc_way].valid))
        else $error("cmc_dir_decide: transaction table overflow");
    end
    if (!reset && reset_seen && op_l.valid && !op_l.walker) begin
      assert ((open_match & (open_match - 1'b1)) == '0)
        else $error("cmc_dir_decide: two open transactions on one line");
    end
    if (!reset && reset_seen && op_l.valid && !op_l.walker && blocked && !op_l.replay) begin
      assert (free_valid[source])
        else $error("cmc_dir_decide: replay slots of slice %0d overflow", source);
    end
  end
`endif

endmodule
