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

  // Line compare for the lookup in stage A
  input  logic [25:0]           compare_line,
  output logic                  compare_match,
  output logic [INDEX_BITS-1:0] compare_tail,
  output logic                  compare_getm,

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

  // GetS and GetM to the up link
  output logic                  get_valid,
  output logic [INDEX_BITS-1:0] get_index,
  output logic [25:0]           get_line,
  output logic                  get_getm,
  input  logic                  get_sent,

  // Memory reads to the writeback channel
  output logic                  read_valid,
  output logic [INDEX_BITS-1:0] read_index,
  output logic [25:0]           read_line,
  input  logic                  read_sent,

  output logic [ENTRIES-1:0]    valid
);

  localparam int SELECT_BITS = $clog2(ENTRIES);

  // Entry state
  logic [ENTRIES-1:0]    tail;
  logic [ENTRIES-1:0]    get_owed;
  logic [ENTRIES-1:0]    read_owed;
  logic [ENTRIES-1:0]    granted_m;
  logic [ENTRIES-1:0]    chain_getm;
  logic [INDEX_BITS-1:0] next [ENTRIES];
  logic [5:0]            txn [ENTRIES];
  lookup_t               entry [ENTRIES];
  logic [25:0]           entry_line [ENTRIES];
  logic [ENTRIES-1:0]    load;
  logic [ENTRIES-1:0]    match;

  // Free entry and pickers
  always_comb begin
    any_free   = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        any_free   = 1'b1;
        free_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    get_valid = 1'b0;
    get_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (get_owed[i]) begin
        get_valid = 1'b1;
        get_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    read_valid = 1'b0;
    read_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (read_owed[i]) begin
        read_valid = 1'b1;
        read_index = INDEX_BITS'(i);
      end
    end
  end

  lookup_t get_entry;
  lookup_t read_entry;
  lookup_t fill_entry;

  assign get_entry  = entry[get_index[SELECT_BITS-1:0]];
  assign read_entry = entry[read_index[SELECT_BITS-1:0]];
  assign fill_entry = entry[fill_index[SELECT_BITS-1:0]];
  assign get_line   = get_entry.line;
  assign get_getm  = chain_getm[get_index[SELECT_BITS-1:0]];
  assign read_line = read_entry.line;

  // Chain compare
  always_comb begin
    compare_match = 1'b0;
    compare_tail  = '0;
    compare_getm  = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] && (entry_line[i] == compare_line);
      if (match[i] && tail[i]) begin
        compare_match = 1'b1;
        compare_tail  = INDEX_BITS'(i);
        compare_getm  = chain_getm[i];
      end
    end
  end

  // Read ports
  assign fill_line    = fill_entry.line;
  assign fill_grant_m = granted_m[fill_index[SELECT_BITS-1:0]];
  assign fill_txn     = txn[fill_index[SELECT_BITS-1:0]];
  assign replay_entry = entry[replay_index[SELECT_BITS-1:0]];
  assign replay_next  = next[replay_index[SELECT_BITS-1:0]];
  assign replay_tail  = tail[replay_index[SELECT_BITS-1:0]];

  // Entry control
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
        if (get_sent && get_index == INDEX_BITS'(i))
          get_owed[i] <= 1'b0;
        if (grant_valid && grant_index == INDEX_BITS'(i)) begin
          read_owed[i] <= 1'b1;
          granted_m[i] <= grant_m;
          txn[i]       <= grant_txn;
        end
        if (read_sent && read_index == INDEX_BITS'(i))
          read_owed[i] <= 1'b0;
      end
    end
  end

  // Entry payload, clocked only when the entry is allocated
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic gated_clk;

    assign load[i] = alloc_valid && (free_index == INDEX_BITS'(i));

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    lookup_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= alloc_entry;
    end

    assign entry[i]      = stored;
    assign entry_line[i] = stored.line;
  end

endmodule
