// ============================================================================
// cmc_slice_writeback.sv: eviction buffers and the writeback channel
// ============================================================================

module cmc_slice_writeback
  import cmc_pkg::*;
  import cmc_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Compares for stage A
  input  logic [25:0]           hold_line,
  output logic                  hold_match,
  input  logic [25:0]           snoop_line,
  output logic [WB_ENTRIES-1:0] snoop_match,
  output logic [WB_ENTRIES-1:0] waiting,

  // Allocation and acknowledgments owed from stage T
  output logic [2:0]            free_count,
  input  logic                  alloc_valid,
  input  logic [1:0]            alloc_kind,
  input  logic [25:0]           alloc_line,
  input  logic [5:0]            alloc_txn,
  output logic [1:0]            alloc_index,
  input  logic                  owe_valid,
  input  logic [WB_ENTRIES-1:0] owe_entry,
  input  logic                  owe_flush,
  input  logic [5:0]            owe_txn,
  input  logic [WB_ENTRIES-1:0] cancel_put,

  // Line data from stage D
  input  logic                  capture_valid,
  input  logic [1:0]            capture_index,
  input  logic [127:0]          capture_data,

  // Writeback completions
  input  logic                  complete_valid,
  input  logic [1:0]            complete_index,

  // Memory reads of the pending table
  input  logic                  read_valid,
  input  logic [5:0]            read_index,
  input  logic [25:0]           read_line,
  input  logic                  read_allowed,
  output logic                  read_sent,

  // Writeback channel
  output logic                  l2_wb_valid,
  input  logic                  l2_wb_ready,
  output logic [135:0]          l2_wb_data,

  // PutS, PutM and deferred acknowledgments
  output logic                  put_valid,
  output logic                  put_modified,
  output logic [25:0]           put_line,
  input  logic                  put_sent,
  output logic                  ack_valid,
  output logic                  ack_flush,
  output logic [25:0]           ack_line,
  output logic [5:0]            ack_txn,
  input  logic                  ack_sent,

  output logic [WB_ENTRIES-1:0] valid,
  output logic [WB_ENTRIES-1:0] released
);

  // Entry state
  logic [1:0]   kind [WB_ENTRIES];
  logic [25:0]  line [WB_ENTRIES];
  logic [127:0] data [WB_ENTRIES];
  logic [WB_ENTRIES-1:0] address_owed;
  logic [WB_ENTRIES-1:0] done;
  logic [WB_ENTRIES-1:0] put_owed;
  logic [WB_ENTRIES-1:0] ack_owed;
  logic [WB_ENTRIES-1:0] ack_is_flush;
  logic [5:0]   txn [WB_ENTRIES];
  logic         data_owed;
  logic [1:0]   active;

  // Compares
  always_comb begin
    hold_match = 1'b0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      snoop_match[i] = valid[i] && (line[i] == snoop_line);
      waiting[i]     = valid[i] && !done[i];
      if (valid[i] && (line[i] == hold_line))
        hold_match = 1'b1;
    end
  end

  // Free entry
  always_comb begin
    free_count  = '0;
    alloc_index = '0;
    for (int i = WB_ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_count  = free_count + 3'd1;
        alloc_index = 2'(i);
      end
    end
  end

  // Pickers
  logic       address_pick_valid;
  logic [1:0] address_pick;
  logic [1:0] put_pick;
  logic [1:0] ack_pick;

  always_comb begin
    address_pick_valid = 1'b0;
    address_pick       = '0;
    put_valid          = 1'b0;
    put_pick           = '0;
    ack_valid          = 1'b0;
    ack_pick           = '0;
    for (int i = WB_ENTRIES - 1; i >= 0; i--) begin
      if (address_owed[i]) begin
        address_pick_valid = 1'b1;
        address_pick       = 2'(i);
      end
      if (put_owed[i]) begin
        put_valid = 1'b1;
        put_pick  = 2'(i);
      end
      if (ack_owed[i] && done[i]) begin
        ack_valid = 1'b1;
        ack_pick  = 2'(i);
      end
    end
  end

  assign put_modified = (kind[put_pick] == WB_MODIFIED_EVICT);
  assign put_line     = line[put_pick];
  assign ack_flush    = ack_is_flush[ack_pick];
  assign ack_line     = line[ack_pick];
  assign ack_txn      = txn[ack_pick];

  // Writeback channel register
  logic output_free;
  logic send_data;
  logic send_address;

  assign output_free  = !l2_wb_valid || l2_wb_ready;
  assign send_data    = output_free && data_owed;
  assign send_address = output_free && !data_owed && address_pick_valid;
  assign read_sent    = output_free && !data_owed && !address_pick_valid && read_valid && read_allowed;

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
    if (send_address)
      active <= address_pick;
  end

  // The next flit is chosen from registers alone, and the ready input only opens the clock gate
  logic [135:0] next_flit;
  logic         next_valid;
  logic         output_load;
  logic         output_clk;

  assign next_valid  = data_owed || address_pick_valid || (read_valid && read_allowed);
  assign output_load = output_free && next_valid;

  always_comb begin
    if (data_owed)
      next_flit = {WB_KIND_DATA, 4'd0, active, data[active]};
    else if (address_pick_valid)
      next_flit = {WB_KIND_ADDRESS, 4'd0, address_pick, 102'd0, line[address_pick]};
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

  // Entry control
  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      released[i] = valid[i] && done[i] && !put_owed[i] && !ack_owed[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if (reset) begin
        valid[i]        <= 1'b0;
        address_owed[i] <= 1'b0;
        put_owed[i]     <= 1'b0;
        ack_owed[i]     <= 1'b0;
        done[i]         <= 1'b0;
      end
      else begin
        if (released[i])
          valid[i] <= 1'b0;
        if (alloc_valid && alloc_index == 2'(i)) begin
          valid[i]        <= 1'b1;
          kind[i]         <= alloc_kind;
          line[i]         <= alloc_line;
          txn[i]          <= alloc_txn;
          done[i]         <= (alloc_kind == WB_SHARED_EVICT);
          put_owed[i]     <= (alloc_kind == WB_SHARED_EVICT);
          ack_owed[i]     <= (alloc_kind == WB_FLUSH);
          ack_is_flush[i] <= 1'b1;
        end
        if (owe_valid && owe_entry[i]) begin
          ack_owed[i]     <= 1'b1;
          ack_is_flush[i] <= owe_flush;
          txn[i]          <= owe_txn;
        end
        if (capture_valid && capture_index == 2'(i))
          address_owed[i] <= 1'b1;
        if (send_address && address_pick == 2'(i))
          address_owed[i] <= 1'b0;
        // A snoop answered from this entry has already taken the line, so no PutM follows
        if (complete_valid && complete_index == 2'(i)) begin
          done[i] <= 1'b1;
          if (kind[i] == WB_MODIFIED_EVICT && !ack_owed[i] && !(owe_valid && owe_entry[i]))
            put_owed[i] <= 1'b1;
        end
        if ((put_sent && put_pick == 2'(i)) || cancel_put[i])
          put_owed[i] <= 1'b0;
        if (ack_sent && ack_pick == 2'(i))
          ack_owed[i] <= 1'b0;
      end
    end
  end

  // Line data, clocked only on capture
  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_data
    logic gated_clk;
    logic load;

    assign load = capture_valid && (capture_index == 2'(i));

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= capture_data;
    end

    assign data[i] = stored;
  end

endmodule
