// ============================================================================
// cmc_slice_writeback.sv: writeback buffers, trackers and the writeback channel
// ============================================================================

module cmc_slice_writeback
  import cmc_pkg::*;
  import cmc_slice_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Compares for stage A
  input  logic [25:0]           hold_line,
  output logic                  hold_match,
  input  logic [25:0]           snoop_line,
  output logic [TRACKERS-1:0]   snoop_match,
  output logic [TRACKERS-1:0]   waiting,

  // Room for stage A
  output logic                  buffer_free_one,
  output logic                  buffer_free_two,
  output logic                  tracker_free_one,
  output logic                  tracker_free_two,

  // Allocation from stage T
  input  logic                  track_valid,
  input  logic                  track_flush,
  input  logic [5:0]            track_txn,
  input  logic                  evict_valid,
  input  logic [INDEX_BITS-1:0] evict_entry,
  input  logic [25:0]           alloc_line,
  output logic                  buffer_index,
  input  logic                  owe_valid,
  input  logic [TRACKERS-1:0]   owe_entry,
  input  logic                  owe_flush,
  input  logic [5:0]            owe_txn,

  // Line data from stage D
  input  logic                  capture_valid,
  input  logic                  capture_index,
  input  logic [127:0]          capture_data,

  // Writeback completions
  input  logic                  complete_valid,
  input  logic [5:0]            complete_tag,
  output logic                  evict_complete_valid,
  output logic [INDEX_BITS-1:0] evict_complete_entry,

  // Memory reads of the pending table
  input  logic                  read_valid,
  input  logic [INDEX_BITS-1:0] read_index,
  input  logic [25:0]           read_line,
  output logic                  read_sent,

  // Writeback channel
  output logic                  l2_wb_valid,
  input  logic                  l2_wb_ready,
  output logic [135:0]          l2_wb_data,

  // Acknowledgments owed by trackers
  output logic                  ack_valid,
  output logic                  ack_flush,
  output logic [25:0]           ack_line,
  output logic [5:0]            ack_txn,
  input  logic                  ack_sent,

  output logic [TRACKERS-1:0]   valid,
  output logic [TRACKERS-1:0]   released
);

  // Every pending entry and every tracker can have one writeback outstanding
  localparam int TAGS = ENTRIES + TRACKERS;

  // ==========================================================================
  // Trackers
  // ==========================================================================

  logic [25:0]         line [TRACKERS];
  logic [5:0]          txn [TRACKERS];
  logic [TRACKERS-1:0] done;
  logic [TRACKERS-1:0] ack_owed;
  logic [TRACKERS-1:0] ack_is_flush;
  logic [1:0]          track_index;
  logic [2:0]          tracker_free_count;
  logic [1:0]          ack_pick;
  logic [TRACKERS-1:0] tracker_complete;

  always_comb begin
    hold_match         = 1'b0;
    tracker_free_count = '0;
    track_index        = '0;
    ack_valid          = 1'b0;
    ack_pick           = '0;
    for (int i = TRACKERS - 1; i >= 0; i--) begin
      snoop_match[i] = valid[i] && (line[i] == snoop_line);
      waiting[i]     = valid[i] && !done[i];
      released[i]    = valid[i] && done[i] && !ack_owed[i];
      if (valid[i] && (line[i] == hold_line))
        hold_match = 1'b1;
      if (!valid[i]) begin
        tracker_free_count = tracker_free_count + 3'd1;
        track_index        = 2'(i);
      end
      if (ack_owed[i] && done[i]) begin
        ack_valid = 1'b1;
        ack_pick  = 2'(i);
      end
    end
  end

  assign tracker_free_one = (tracker_free_count != 3'd0);
  assign tracker_free_two = (tracker_free_count > 3'd1);
  assign ack_flush        = ack_is_flush[ack_pick];
  assign ack_line         = line[ack_pick];
  assign ack_txn          = txn[ack_pick];

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKERS; i++) begin
      if (reset) begin
        valid[i]    <= 1'b0;
        done[i]     <= 1'b0;
        ack_owed[i] <= 1'b0;
      end
      else begin
        if (released[i])
          valid[i] <= 1'b0;
        if (track_valid && track_index == 2'(i)) begin
          valid[i]        <= 1'b1;
          line[i]         <= alloc_line;
          txn[i]          <= track_txn;
          done[i]         <= 1'b0;
          ack_owed[i]     <= track_flush;
          ack_is_flush[i] <= 1'b1;
        end
        if (owe_valid && owe_entry[i]) begin
          ack_owed[i]     <= 1'b1;
          ack_is_flush[i] <= owe_flush;
          txn[i]          <= owe_txn;
        end
        if (tracker_complete[i])
          done[i] <= 1'b1;
        if (ack_sent && ack_pick == 2'(i))
          ack_owed[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  // Two buffers, so an index is one bit and the first free buffer is buffer 0 unless taken
  logic [BUFFERS-1:0] buffer_valid;
  logic [BUFFERS-1:0] address_owed;
  logic [5:0]         buffer_owner [BUFFERS];
  logic [25:0]        buffer_line [BUFFERS];
  logic [127:0]       buffer_data [BUFFERS];
  logic               buffer_alloc;
  logic [5:0]         alloc_owner;

  assign buffer_alloc    = track_valid || evict_valid;
  assign alloc_owner     = track_valid ? 6'(OWNER_TRACKER + int'(track_index)) : 6'(evict_entry);
  assign buffer_index    = buffer_valid[0];
  assign buffer_free_one = (buffer_valid != '1);
  assign buffer_free_two = (buffer_valid == '0);

  // Writeback channel register
  logic       output_free;
  logic       data_owed;
  logic       active;
  logic [5:0] active_tag;
  logic       address_pick_valid;
  logic       address_pick;
  logic       send_data;
  logic       send_address;
  logic [5:0] free_tag;
  logic       free_tag_valid;

  assign address_pick_valid = (address_owed != '0);
  assign address_pick       = !address_owed[0];
  assign output_free        = !l2_wb_valid || l2_wb_ready;
  assign send_data          = output_free && data_owed;
  assign send_address       = output_free && !data_owed && address_pick_valid;
  assign read_sent          = output_free && !data_owed && !address_pick_valid && read_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (reset) begin
        buffer_valid[i] <= 1'b0;
        address_owed[i] <= 1'b0;
      end
      else begin
        if (buffer_alloc && buffer_index == 1'(i))
          buffer_valid[i] <= 1'b1;
        if (send_data && active == 1'(i))
          buffer_valid[i] <= 1'b0;
        if (capture_valid && capture_index == 1'(i))
          address_owed[i] <= 1'b1;
        if (send_address && address_pick == 1'(i))
          address_owed[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (buffer_alloc && buffer_index == 1'(i)) begin
        buffer_owner[i] <= alloc_owner;
        buffer_line[i]  <= alloc_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_wb_valid <= 1'b0;
      data_owed   <= 1'b0;
    end
    else begin
      if (output_free)
        l2_wb_valid <= send_data || send_address || read_sent;
      if (send_address)
        data_owed <= 1'b1;
      if (send_data)
        data_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_address) begin
      active     <= address_pick;
      active_tag <= free_tag;
    end
  end

  // The next flit is chosen from registers alone, and the ready input only opens the clock gate
  logic [135:0] next_flit;
  logic         next_valid;
  logic         output_load;
  logic         output_clk;

  assign next_valid  = data_owed || address_pick_valid || read_valid;
  assign output_load = output_free && next_valid;

  always_comb begin
    if (data_owed)
      next_flit = {WB_KIND_DATA, active_tag, buffer_data[active]};
    else if (address_pick_valid)
      next_flit = {WB_KIND_ADDRESS, free_tag, 102'd0, buffer_line[address_pick]};
    else
      next_flit = {WB_KIND_READ, read_index, 102'd0, read_line};
  end

  cmc_icg u_output_icg (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_wb_data <= next_flit;
  end

  // Line data, clocked only on capture
  for (genvar i = 0; i < BUFFERS; i++) begin : g_data
    logic         gated_clk;
    logic         load;
    logic [127:0] stored;

    assign load = capture_valid && (capture_index == 1'(i));

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= capture_data;
    end

    assign buffer_data[i] = stored;
  end

  // ==========================================================================
  // Writeback indices
  // ==========================================================================

  // The address flit takes the lowest free index, which the completion returns. The index
  // names its owner, so a buffer is free again as soon as its data flit is accepted.
  logic [TAGS-1:0] tag_busy;
  logic [5:0]      tag_owner [TAGS];
  logic [5:0]      complete_owner;

  always_comb begin
    free_tag_valid = 1'b0;
    free_tag       = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        free_tag_valid = 1'b1;
        free_tag       = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset)
        tag_busy[t] <= 1'b0;
      else if (send_address && free_tag == 6'(t))
        tag_busy[t] <= 1'b1;
      else if (complete_valid && complete_tag == 6'(t))
        tag_busy[t] <= 1'b0;
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic       gated_clk;
    logic       load;
    logic [5:0] stored;

    assign load = send_address && (free_tag == 6'(t));

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= buffer_owner[address_pick];
    end

    assign tag_owner[t] = stored;
  end

  always_comb begin
    complete_owner = '0;
    for (int t = 0; t < TAGS; t++) begin
      if (complete_tag == 6'(t))
        complete_owner = tag_owner[t];
    end
  end

  assign evict_complete_valid = complete_valid && (complete_owner < 6'(OWNER_TRACKER));
  assign evict_complete_entry = INDEX_BITS'(complete_owner);

  always_comb begin
    for (int i = 0; i < TRACKERS; i++) begin
      tracker_complete[i] = complete_valid && (complete_owner == 6'(OWNER_TRACKER + i));
    end
  end

  // Index pool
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
      assert (!address_pick_valid || free_tag_valid)
        else $error("cmc_slice_writeback: no free writeback index");
    end
  end
`endif

endmodule
