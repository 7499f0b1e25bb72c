// ============================================================================
// cmc_dir_write_buffer.sv: merging entry write buffer with drain and bypass
// ============================================================================

module cmc_dir_write_buffer
  import cmc_dir_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  x_stage_t     x,
  input  logic         read_valid,
  input  logic         read_group,

  input  op_t          op_l,
  output logic         l_hit,
  output logic [3:0]   l_mask,
  output entry_t [3:0] l_words,

  output logic [7:0]   drain_valid,
  output logic [7:0]   drain_address [8],
  output entry_t [7:0] drain_data,

  output logic         full,
  output logic         empty
);

  // One entry holds the pending words of one set
  logic [WB_ENTRIES-1:0] entry_valid;
  logic [8:0]            entry_set [WB_ENTRIES];
  logic [WB_ENTRIES-1:0] entry_group;
  logic [3:0]            entry_mask [WB_ENTRIES];
  entry_t [3:0]          entry_words [WB_ENTRIES];

  logic                  insert;
  logic [WB_ENTRIES-1:0] insert_match;
  logic [WB_ENTRIES-1:0] target;
  logic [3:0]            drained [WB_ENTRIES];
  logic [WB_ENTRIES-1:0] freeing;
  logic                  free_found;
  logic [1:0]            drain_entry [8];
  logic [1:0]            free_entry;

  assign full  = (entry_valid == '1);
  assign empty = (entry_valid == '0);

  // Drain: one write into every bank whose group is not read this cycle.
  // Address and data do not wait for the read, since only the write enable
  // needs it.
  always_comb begin
    for (int e = 0; e < WB_ENTRIES; e++) begin
      drained[e] = '0;
    end
    for (int b = 0; b < 8; b++) begin
      drain_valid[b] = 1'b0;
      drain_entry[b] = '0;
      for (int e = WB_ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] && entry_mask[e][b % 4] && (entry_group[e] == b[2])) begin
          drain_valid[b] = 1'b1;
          drain_entry[b] = 2'(e);
        end
      end
      drain_address[b] = entry_set[drain_entry[b]][8:1];
      drain_data[b]    = entry_words[drain_entry[b]][b % 4];
      if (read_valid && (read_group == b[2]))
        drain_valid[b] = 1'b0;
      if (drain_valid[b])
        drained[drain_entry[b]][b % 4] = 1'b1;
    end
  end

  // Insertion from stage X merges into the entry of its set
  assign insert = x.op.valid && (x.changed != '0);

  always_comb begin
    for (int e = 0; e < WB_ENTRIES; e++) begin
      insert_match[e] = entry_valid[e] && (entry_set[e] == x.op.line[8:0]);
      freeing[e]      = entry_valid[e] && ((entry_mask[e] & ~drained[e]) == '0);
    end
    free_found = 1'b0;
    free_entry = 2'd0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e] || freeing[e]) begin
        free_found = 1'b1;
        free_entry = 2'(e);
      end
    end
    target = '0;
    if (insert) begin
      if (insert_match != '0)
        target = insert_match;
      else
        target[free_entry] = 1'b1;
    end
  end

  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_entry
    logic [3:0] mask_next;
    logic       gated_clk;

    assign mask_next = (entry_mask[e] & ~drained[e]) | (target[e] ? x.changed : 4'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[e] <= 1'b0;
        entry_mask[e]  <= '0;
      end
      else if (target[e] && !insert_match[e]) begin
        entry_valid[e] <= 1'b1;
        entry_mask[e]  <= x.changed;
      end
      else begin
        entry_valid[e] <= (mask_next != '0);
        entry_mask[e]  <= mask_next;
      end
    end

    always_ff @(posedge clk) begin
      if (target[e] && !insert_match[e]) begin
        entry_set[e]   <= x.op.line[8:0];
        entry_group[e] <= x.op.group;
      end
    end

    // Words change only on insertion
    cmc_icg u_icg (
      .clk         (clk),
      .enable      (target[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    entry_t [3:0] words_q;

    always_ff @(posedge gated_clk) begin
      for (int w = 0; w < 4; w++) begin
        if (x.changed[w])
          words_q[w] <= x.words[w];
      end
    end

    assign entry_words[e] = words_q;
  end

  logic unused_inputs;

  assign unused_inputs = ^{x, op_l};

  // Bypass for the decision in stage L
  always_comb begin
    l_hit   = 1'b0;
    l_mask  = '0;
    l_words = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      if (entry_valid[e] && (entry_set[e] == op_l.line[8:0])) begin
        l_hit   = 1'b1;
        l_mask  = entry_mask[e];
        l_words = entry_words[e];
      end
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
    if (!reset && reset_seen) begin
      assert (!(insert && (insert_match == '0) && !free_found))
        else $error("cmc_dir_write_buffer: no entry for a new set");
    end
  end
`endif

endmodule
