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
  entry_t                 word;
  entry_t                 base;
  logic [1:0]             way;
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
    open_txn   = 1'b0;
    open_index = '0;
    busy       = '0;
    busy_index = '0;
    for (int k = TXN_ENTRIES - 1; k >= 0; k--) begin
      open_match[k] = txn_valid[k] && (txn_line[k] == op_l.line);
      busy_match[k] = txn_valid[k] && txn_holds_way[k] && (txn_line[k][8:0] == set);
      if (open_match[k]) begin
        open_txn   = 1'b1;
        open_index = TXN_BITS'(k);
      end
      if (busy_match[k]) begin
        busy[txn_way[k]] = 1'b1;
        busy_index       = TXN_BITS'(k);
      end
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
      if (!busy[2'(int'(pointer) + i)]) begin
        way_found = 1'b1;
        alloc_way = 2'(int'(pointer) + i);
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (!view[2'(int'(pointer) + i)].valid) begin
        way_found = 1'b1;
        alloc_way = 2'(int'(pointer) + i);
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

  // Decision
  always_comb begin
    next_x    = '0;
    next_x.op = op_l;
    word      = '0;
    base      = '0;
    way       = hit ? hit_way : alloc_way;

    if (op_l.valid && op_l.walker) begin
      for (int w = 0; w < 4; w++) begin
        if (view[w].valid && in_range({view[w].tag, set})) begin
          next_x.changed[w] = 1'b1;
          next_x.words[w]   = '0;
        end
      end
    end
    else if (op_l.valid && blocked) begin
      if (op_l.replay) begin
        next_x.action = REPLAY_KEEP;
        next_x.slot   = op_l.slot;
      end
      else begin
        next_x.action = REPLAY_INSERT;
        next_x.slot   = free_slot[source];
        next_x.pred   = pred[source];
      end
      if (open_txn) begin
        next_x.wait_txn_valid = 1'b1;
        next_x.wait_txn       = open_index;
      end
      else if (is_get && !hit && !way_found) begin
        next_x.wait_txn_valid = 1'b1;
        next_x.wait_txn       = busy_index;
      end
      next_x.wait_range = range_block;
    end
    else if (op_l.valid) begin
      if (op_l.replay) begin
        next_x.action = REPLAY_FREE;
        next_x.slot   = op_l.slot;
      end

      case (op_l.kind)
        KIND_GET_S, KIND_GET_M: begin
          base = view[way];

          // Recall of a valid victim: Inv to its sharers, Flush to its owner
          if (!hit && base.valid) begin
            next_x.recall                 = 1'b1;
            next_x.recall_index           = index_b;
            next_x.recall_txn.line        = {base.tag, set};
            next_x.recall_txn.recall      = 1'b1;
            next_x.recall_txn.acks        = base.sharers | (base.owned ? (4'b0001 << base.owner) : 4'd0);
            next_x.recall_txn.flush_valid = base.owned;
            next_x.recall_txn.flush_to    = base.owner;
          end
          if (!hit) begin
            base       = '0;
            base.valid = 1'b1;
            base.tag   = tag;
          end

          next_x.alloc                 = 1'b1;
          next_x.alloc_index           = index_a;
          next_x.alloc_txn.line        = op_l.line;
          next_x.alloc_txn.requester   = source;
          next_x.alloc_txn.exclusive   = op_l.kind[0];
          next_x.alloc_txn.pending     = op_l.pending;
          next_x.alloc_txn.holds_way   = 1'b1;
          next_x.alloc_txn.way         = way;
          next_x.alloc_txn.flush_valid = base.owned && (base.owner != source);
          next_x.alloc_txn.flush_to    = base.owner;
          next_x.alloc_txn.acks        = (op_l.kind[0] ? (base.sharers & ~source_bit) : 4'd0)
                                       | ((base.owned && (base.owner != source)) ? (4'b0001 << base.owner) : 4'd0);

          word = base;
          if (op_l.kind[0]) begin
            word.sharers = 4'd0;
            word.owned   = 1'b1;
            word.owner   = source;
          end
          else begin
            word.sharers = (base.owned ? 4'd0 : base.sharers) | source_bit;
            word.owned   = 1'b0;
            word.owner   = 2'd0;
          end
          next_x.changed[way] = 1'b1;
          next_x.words[way]   = word;
        end

        KIND_PUT_S: begin
          word = view[hit_way];
          if (hit && ((word.sharers & source_bit) != 4'd0)) begin
            word.sharers = word.sharers & ~source_bit;
            if ((word.sharers == 4'd0) && !word.owned)
              word = '0;
            next_x.changed[hit_way] = 1'b1;
            next_x.words[hit_way]   = word;
          end
        end

        KIND_PUT_M: begin
          word = view[hit_way];
          if (hit && word.owned && (word.owner == source)) begin
            word.owned = 1'b0;
            word.owner = 2'd0;
            if (word.sharers == 4'd0)
              word = '0;
            next_x.changed[hit_way] = 1'b1;
            next_x.words[hit_way]   = word;
          end
        end

        default: begin
        end
      endcase
    end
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

  always_ff @(posedge clk) begin
    if (!reset && op_l.valid && !op_l.walker && !blocked && is_get) begin
      assert (free_a && (free_b || hit || !view[alloc_way].valid) && (index_a != index_b || hit || !view[alloc_way].valid))
        else $error("cmc_dir_decide: transaction table overflow");
    end
    if (!reset && op_l.valid && !op_l.walker && blocked && !op_l.replay) begin
      assert (free_valid[source])
        else $error("cmc_dir_decide: replay slots of slice %0d overflow", source);
    end
  end

endmodule
