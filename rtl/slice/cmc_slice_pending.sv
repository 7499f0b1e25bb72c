// ============================================================================
// cmc_slice_pending.sv: pending table of the slice
// ============================================================================

module cmc_slice_pending
  import cmc_slice_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Line compare, on the lookup's line in stage A or on the snoop's line in stage T
  input  logic [25:0]           compare_line,
  output logic                  compare_match,
  output logic [INDEX_BITS-1:0] compare_tail,
  output logic                  compare_getm,
  output logic                  evict_match,
  output logic                  writeback_match,
  output logic [INDEX_BITS-1:0] writeback_index,

  // Free entry for stage T
  output logic                  any_free,
  output logic [INDEX_BITS-1:0] free_index,

  // Allocation from stage T
  input  logic                  alloc_valid,
  input  lookup_t               alloc_entry,
  input  logic                  alloc_primary,
  input  logic                  alloc_getm,
  input  logic                  alloc_join,
  input  logic [INDEX_BITS-1:0] alloc_join_tail,

  // Victim of a fill, tracked by the fill's own entry
  input  logic                  victim_valid,
  input  logic [INDEX_BITS-1:0] victim_entry,
  input  logic [25:0]           victim_line,
  input  logic                  victim_modified,

  // Writeback completion of an eviction
  input  logic                  complete_valid,
  input  logic [INDEX_BITS-1:0] complete_entry,

  // Release after the answer in stage D
  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_index,

  // Reads for the fill engine
  input  logic [INDEX_BITS-1:0] fill_index,
  output logic [25:0]           fill_line,
  output logic                  fill_grant_m,
  output logic [5:0]            fill_txn,
  input  logic [INDEX_BITS-1:0] replay_index,
  output lookup_t               replay_entry,
  output logic [INDEX_BITS-1:0] replay_next,
  output logic                  replay_tail,

  // Grants from the down link
  input  logic                  grant_valid,
  input  logic [INDEX_BITS-1:0] grant_index,
  input  logic                  grant_m,
  input  logic [5:0]            grant_txn,

  // Up link requests, which share one line read port
  output logic                  get_valid,
  output logic [INDEX_BITS-1:0] get_index,
  output logic                  get_getm,
  input  logic                  get_sent,
  output logic                  put_valid,
  output logic                  put_modified,
  input  logic                  put_sent,
  output logic [25:0]           message_line,

  // Memory reads to the writeback channel
  output logic                  read_valid,
  output logic [INDEX_BITS-1:0] read_index,
  output logic [25:0]           read_line,
  input  logic                  read_sent,

  output logic [ENTRIES-1:0]    valid,
  output logic [ENTRIES-1:0]    evicting,
  output logic                  evict_done,

  // Modified victims whose writeback completion is outstanding
  output logic                  writeback_any,
  input  logic [INDEX_BITS-1:0] watch_index,
  output logic                  watch_waiting
);

  localparam int SELECT_BITS = $clog2(ENTRIES);

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // Miss role
  logic [ENTRIES-1:0]    tail;
  logic [ENTRIES-1:0]    get_owed;
  logic [ENTRIES-1:0]    read_owed;
  logic [ENTRIES-1:0]    granted_m;
  logic [ENTRIES-1:0]    chain_getm;
  logic [INDEX_BITS-1:0] next [ENTRIES];
  logic [5:0]            txn [ENTRIES];
  lookup_t               entry [ENTRIES];
  logic [25:0]           entry_line [ENTRIES];

  // Eviction role
  logic [ENTRIES-1:0]    evict_modified;
  logic [ENTRIES-1:0]    evict_wait;
  logic [ENTRIES-1:0]    put_owed;

  // ==========================================================================
  // Free entry and pickers
  // ==========================================================================

  // The entries above the lowest set bit of a vector, by a log-depth prefix OR
  function automatic logic [ENTRIES-1:0] above_of(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] above;
    above = vector << 1;
    for (int step = 1; step < ENTRIES; step = step * 2)
      above = above | (above << step);
    above_of = above;
  endfunction

  function automatic logic [ENTRIES-1:0] first_of(input logic [ENTRIES-1:0] vector);
    first_of = vector & ~above_of(vector);
  endfunction

  // The first owed entry at or after the pointer, which is kept as the mask of entries above
  // the last one sent
  function automatic logic [ENTRIES-1:0] turn_of(input logic [ENTRIES-1:0] owed,
                                                 input logic [ENTRIES-1:0] pointer);
    logic [ENTRIES-1:0] upper;
    upper   = owed & pointer;
    turn_of = (upper != '0) ? first_of(upper) : first_of(owed);
  endfunction

  // Index of the one set bit of a one-hot vector
  function automatic logic [INDEX_BITS-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [ENTRIES-1:0] select;
    for (int b = 0; b < INDEX_BITS; b++) begin
      for (int k = 0; k < ENTRIES; k++)
        select[k] = onehot[k] && k[b];
      index_of[b] = |select;
    end
  endfunction

  always_comb begin
    any_free   = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i] && !evicting[i]) begin
        any_free   = 1'b1;
        free_index = INDEX_BITS'(i);
      end
    end
  end

  // Round-robin pickers, so that an owed entry leaves before any other entry of its class
  // leaves twice. A fixed priority would hold the high entries back for as long as new
  // misses keep the low ones owed.
  logic [ENTRIES-1:0] get_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic [ENTRIES-1:0] put_pointer;
  logic [ENTRIES-1:0] get_pick;
  logic [ENTRIES-1:0] read_pick;
  logic [ENTRIES-1:0] put_pick;
  logic [ENTRIES-1:0] message_pick;

  assign get_valid  = (get_owed != '0);
  assign read_valid = (read_owed != '0);
  assign put_valid  = (put_owed != '0);
  assign get_pick   = turn_of(get_owed, get_pointer);
  assign read_pick  = turn_of(read_owed, read_pointer);
  assign put_pick   = turn_of(put_owed, put_pointer);
  assign get_index  = index_of(get_pick);
  assign read_index = index_of(read_pick);

  always_ff @(posedge clk) begin
    if (reset) begin
      get_pointer  <= '1;
      read_pointer <= '1;
      put_pointer  <= '1;
    end
    else begin
      if (get_sent)
        get_pointer <= above_of(get_pick);
      if (read_sent)
        read_pointer <= above_of(read_pick);
      if (put_sent)
        put_pointer <= above_of(put_pick);
    end
  end

  // The request class sends one message a cycle, puts first, so one port serves both
  assign message_pick = put_valid ? put_pick : get_pick;

  always_comb begin
    message_line = '0;
    read_line    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      message_line = message_line | (message_pick[i] ? entry_line[i] : '0);
      read_line    = read_line | (read_pick[i] ? entry_line[i] : '0);
    end
  end

  assign put_modified = ((put_pick & evict_modified) != '0);
  assign get_getm     = ((get_pick & chain_getm) != '0);

  // ==========================================================================
  // Line compare
  // ==========================================================================

  // A line has at most one chain tail and at most one eviction, so the indices are encoded
  // with plain OR trees instead of a priority chain
  logic [ENTRIES-1:0] line_equal;
  logic [ENTRIES-1:0] chain_hit;
  logic [ENTRIES-1:0] writeback_hit;

  always_comb begin
    compare_tail    = '0;
    writeback_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      line_equal[i]    = (entry_line[i] == compare_line);
      chain_hit[i]     = line_equal[i] && valid[i] && tail[i] && !evicting[i];
      writeback_hit[i] = line_equal[i] && evict_wait[i];
      compare_tail     = compare_tail | (chain_hit[i] ? INDEX_BITS'(i) : '0);
      writeback_index  = writeback_index | (writeback_hit[i] ? INDEX_BITS'(i) : '0);
    end
  end

  assign compare_match   = (chain_hit != '0);
  assign compare_getm    = ((chain_hit & chain_getm) != '0);
  assign evict_match     = ((line_equal & evicting) != '0);
  assign writeback_match = (writeback_hit != '0);

  assign writeback_any = (evict_wait != '0);
  assign watch_waiting = evict_wait[watch_index[SELECT_BITS-1:0]];

  // ==========================================================================
  // Read ports
  // ==========================================================================

  lookup_t fill_entry;

  assign fill_entry   = entry[fill_index[SELECT_BITS-1:0]];
  assign fill_line    = fill_entry.line;
  assign fill_grant_m = granted_m[fill_index[SELECT_BITS-1:0]];
  assign fill_txn     = txn[fill_index[SELECT_BITS-1:0]];
  assign replay_entry = entry[replay_index[SELECT_BITS-1:0]];
  assign replay_next  = next[replay_index[SELECT_BITS-1:0]];
  assign replay_tail  = tail[replay_index[SELECT_BITS-1:0]];

  // ==========================================================================
  // Miss control
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        valid[i]     <= 1'b0;
        get_owed[i]  <= 1'b0;
        read_owed[i] <= 1'b0;
      end
      else begin
        if (alloc_valid && free_index == INDEX_BITS'(i)) begin
          valid[i]      <= 1'b1;
          tail[i]       <= 1'b1;
          get_owed[i]   <= alloc_primary;
          chain_getm[i] <= alloc_getm;
        end
        if (alloc_valid && alloc_join && alloc_join_tail == INDEX_BITS'(i)) begin
          tail[i] <= 1'b0;
          next[i] <= free_index;
        end
        if (release_valid && release_index == INDEX_BITS'(i))
          valid[i] <= 1'b0;
        if (get_sent && get_pick[i])
          get_owed[i] <= 1'b0;
        if (grant_valid && grant_index == INDEX_BITS'(i)) begin
          read_owed[i] <= 1'b1;
          granted_m[i] <= grant_m;
          txn[i]       <= grant_txn;
        end
        if (read_sent && read_pick[i])
          read_owed[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Eviction control
  // ==========================================================================

  // The fill's own entry takes its victim, so a fill never waits for a free entry. The entry
  // stays taken until the Put has been sent, after the writeback completion for a modified
  // line. A snoop answered meanwhile leaves the Put in place, which the directory ignores.
  // The eviction also lasts until the fill's own lookups are answered, because the entry
  // then holds the victim's line and must not be found as the tail of a miss.
  logic [ENTRIES-1:0] victim_here;
  logic [ENTRIES-1:0] wait_next;
  logic [ENTRIES-1:0] put_next;
  logic [ENTRIES-1:0] evict_end;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      victim_here[i] = victim_valid && (victim_entry == INDEX_BITS'(i));
      wait_next[i]   = evict_wait[i];
      put_next[i]    = put_owed[i];
      if (complete_valid && complete_entry == INDEX_BITS'(i)) begin
        wait_next[i] = 1'b0;
        put_next[i]  = 1'b1;
      end
      if (put_sent && put_pick[i])
        put_next[i] = 1'b0;
      evict_end[i] = evicting[i] && !wait_next[i] && !put_next[i]
                     && (!valid[i] || (release_valid && release_index == INDEX_BITS'(i)));
    end
  end

  assign evict_done = (evict_end != '0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        evicting[i]   <= 1'b0;
        evict_wait[i] <= 1'b0;
        put_owed[i]   <= 1'b0;
      end
      else if (victim_here[i]) begin
        evicting[i]       <= 1'b1;
        evict_modified[i] <= victim_modified;
        evict_wait[i]     <= victim_modified;
        put_owed[i]       <= !victim_modified;
      end
      else begin
        evicting[i]   <= evicting[i] && !evict_end[i];
        evict_wait[i] <= wait_next[i];
        put_owed[i]   <= put_next[i];
      end
    end
  end

  // ==========================================================================
  // Entry payload
  // ==========================================================================

  // The line is written at allocation and again with the victim's line when the entry takes
  // an eviction. The two never meet, since stage T holds a lookup or a fill.
  logic [25:0] line_input;

  assign line_input = victim_valid ? victim_line : alloc_entry.line;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        load;
    logic        line_load;
    logic        gated_clk;
    logic        line_clk;
    lookup_t     stored;
    logic [25:0] stored_line;

    assign load      = alloc_valid && (free_index == INDEX_BITS'(i));
    assign line_load = load || victim_here[i];

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    cmc_icg u_line_icg (
      .clk         (clk),
      .enable      (line_load),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= alloc_entry;
    end

    always_ff @(posedge line_clk) begin
      stored_line <= line_input;
    end

    always_comb begin
      entry[i]      = stored;
      entry[i].line = stored_line;
    end

    assign entry_line[i] = stored_line;
  end

endmodule
