// ============================================================================
// cmc_slice.sv: slice partition of the metadata cache
// ============================================================================

module cmc_slice
  import cmc_pkg::*;
  import cmc_slice_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [63:0]  l2_req_data,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [135:0] l2_rsp_data,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [135:0] l2_wb_data,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [135:0] l2_fill_data,

  output logic [71:0]  up_flit,
  input  logic [1:0]   up_credit,
  input  logic [71:0]  down_flit,
  output logic [1:0]   down_credit
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset and tag clear
  // ==========================================================================

  logic                reset;
  logic                clearing;
  logic [SET_BITS-1:0] clear_set;
  logic                ready;
  logic                port_reset;
  logic                port_enable;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // The L2 port registers see rst_n at the pin, one edge ahead of the registered copy, so the
  // L2 ports are quiet on every edge at which the rest of the slice takes its reset
  assign port_reset  = reset || !rst_n;
  assign port_enable = ready && rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      clear_set <= '0;
      ready     <= 1'b0;
    end
    else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic                tag_enable;
  logic                tag_write;
  logic [SET_BITS-1:0] tag_address;
  logic [63:0]         tag_write_data0;
  logic [63:0]         tag_write_data1;
  logic [63:0]         tag_read_data0;
  logic [63:0]         tag_read_data1;
  logic [1:0]          data_enable;
  logic [1:0]          data_write;
  logic [7:0]          data_address0;
  logic [7:0]          data_address1;
  logic [127:0]        data_write_data;
  logic [63:0]         data_read_data0;
  logic [63:0]         data_read_data1;
  logic [63:0]         data_read_data2;
  logic [63:0]         data_read_data3;

  cmc_sram_128x64 u_tag0 (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data0),
    .read_data  (tag_read_data0)
  );

  cmc_sram_128x64 u_tag1 (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data1),
    .read_data  (tag_read_data1)
  );

  cmc_sram_256x64 u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address0),
    .write_data (data_write_data[63:0]),
    .read_data  (data_read_data0)
  );

  cmc_sram_256x64 u_data1 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address0),
    .write_data (data_write_data[127:64]),
    .read_data  (data_read_data1)
  );

  cmc_sram_256x64 u_data2 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address1),
    .write_data (data_write_data[63:0]),
    .read_data  (data_read_data2)
  );

  cmc_sram_256x64 u_data3 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address1),
    .write_data (data_write_data[127:64]),
    .read_data  (data_read_data3)
  );

  // ==========================================================================
  // Link endpoints
  // ==========================================================================

  logic        up_request_valid;
  logic        up_request_ready;
  logic [70:0] up_request_payload;
  logic        up_response_valid;
  logic        up_response_ready;
  logic [70:0] up_response_payload;
  logic        snoop_valid;
  logic        snoop_ready;
  logic [70:0] snoop_payload;
  logic        grant_valid;
  logic [70:0] grant_payload;
  logic        grant_m;

  cmc_link_tx u_up_tx (
    .clk              (clk),
    .reset            (reset),
    .request_valid    (up_request_valid),
    .request_ready    (up_request_ready),
    .request_payload  (up_request_payload),
    .response_valid   (up_response_valid),
    .response_ready   (up_response_ready),
    .response_payload (up_response_payload),
    .link_flit        (up_flit),
    .link_credit      (up_credit)
  );

  // Grants are always taken at once
  cmc_link_rx u_down_rx (
    .clk              (clk),
    .reset            (reset),
    .credit_enable    (ready),
    .link_flit        (down_flit),
    .link_credit      (down_credit),
    .request_valid    (snoop_valid),
    .request_ready    (snoop_ready),
    .request_payload  (snoop_payload),
    .response_valid   (grant_valid),
    .response_ready   (1'b1),
    .response_payload (grant_payload)
  );

  assign grant_m = (grant_payload[FLIT_TYPE_HI:FLIT_TYPE_LO] == DOWN_GRANT_M);

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic    queue_valid;
  lookup_t queue_head;
  logic    queue_pop;
  logic    queue_exempt_pending;
  logic    retry_busy_next;
  logic    range_take;

  cmc_slice_request u_request (
    .clk             (clk),
    .reset           (reset),
    .accept_enable   (port_enable),
    .retry_busy_next (retry_busy_next),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_data     (l2_req_data),
    .head_valid      (queue_valid),
    .head            (queue_head),
    .pop             (queue_pop),
    .mark_exempt     (range_take),
    .exempt_pending  (queue_exempt_pending)
  );

  // ==========================================================================
  // Pending table
  // ==========================================================================

  logic [25:0]           compare_line;
  logic                  compare_match;
  logic [INDEX_BITS-1:0] compare_tail;
  logic                  compare_getm;
  logic                  pend_any_free;
  logic [INDEX_BITS-1:0] pend_free_index;
  logic                  pend_alloc_valid;
  lookup_t               pend_alloc_entry;
  logic                  pend_alloc_primary;
  logic                  pend_alloc_getm;
  logic                  pend_alloc_join;
  logic [INDEX_BITS-1:0] pend_alloc_join_tail;
  logic                  pend_release_valid;
  logic [INDEX_BITS-1:0] pend_release_index;
  logic [INDEX_BITS-1:0] pend_fill_index;
  logic [INDEX_BITS-1:0] pend_victim_entry;
  logic [25:0]           pend_fill_line;
  logic                  pend_fill_grant_m;
  logic [5:0]            pend_fill_txn;
  logic [INDEX_BITS-1:0] pend_replay_index;
  lookup_t               pend_replay_entry;
  logic [INDEX_BITS-1:0] pend_replay_next;
  logic                  pend_replay_tail;
  logic                  pend_evict_match;
  logic                  pend_writeback_match;
  logic [INDEX_BITS-1:0] pend_writeback_index;
  logic                  pend_writeback_any;
  logic [INDEX_BITS-1:0] pend_watch_index;
  logic                  pend_watch_waiting;
  logic                  pend_evict_done;
  logic                  pend_victim_valid;
  logic [25:0]           pend_victim_line;
  logic                  pend_victim_modified;
  logic                  evict_complete_valid;
  logic [INDEX_BITS-1:0] evict_complete_entry;
  logic                  get_valid;
  logic [INDEX_BITS-1:0] get_index;
  logic                  get_getm;
  logic                  get_sent;
  logic                  put_valid;
  logic                  put_modified;
  logic                  put_sent;
  logic [25:0]           message_line;
  logic                  read_valid;
  logic [INDEX_BITS-1:0] read_index;
  logic [25:0]           read_line;
  logic                  read_sent;
  logic [PENDING_ENTRIES-1:0] pend_valid;
  logic [PENDING_ENTRIES-1:0] pend_evicting;

  cmc_slice_pending #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .compare_line    (compare_line),
    .compare_match   (compare_match),
    .compare_tail    (compare_tail),
    .compare_getm    (compare_getm),
    .evict_match     (pend_evict_match),
    .writeback_match (pend_writeback_match),
    .writeback_index (pend_writeback_index),
    .any_free        (pend_any_free),
    .free_index      (pend_free_index),
    .alloc_valid     (pend_alloc_valid),
    .alloc_entry     (pend_alloc_entry),
    .alloc_primary   (pend_alloc_primary),
    .alloc_getm      (pend_alloc_getm),
    .alloc_join      (pend_alloc_join),
    .alloc_join_tail (pend_alloc_join_tail),
    .victim_valid    (pend_victim_valid),
    .victim_entry    (pend_victim_entry),
    .victim_line     (pend_victim_line),
    .victim_modified (pend_victim_modified),
    .complete_valid  (evict_complete_valid),
    .complete_entry  (evict_complete_entry),
    .release_valid   (pend_release_valid),
    .release_index   (pend_release_index),
    .fill_index      (pend_fill_index),
    .fill_line       (pend_fill_line),
    .fill_grant_m    (pend_fill_grant_m),
    .fill_txn        (pend_fill_txn),
    .replay_index    (pend_replay_index),
    .replay_entry    (pend_replay_entry),
    .replay_next     (pend_replay_next),
    .replay_tail     (pend_replay_tail),
    .grant_valid     (grant_valid),
    .grant_index     (grant_payload[FLIT_PEND_HI:FLIT_PEND_LO]),
    .grant_m         (grant_m),
    .grant_txn       (grant_payload[FLIT_TXN_HI:FLIT_TXN_LO]),
    .get_valid       (get_valid),
    .get_index       (get_index),
    .get_getm        (get_getm),
    .get_sent        (get_sent),
    .put_valid       (put_valid),
    .put_modified    (put_modified),
    .put_sent        (put_sent),
    .message_line    (message_line),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_line       (read_line),
    .read_sent       (read_sent),
    .valid           (pend_valid),
    .evicting        (pend_evicting),
    .evict_done      (pend_evict_done),
    .writeback_any   (pend_writeback_any),
    .watch_index     (pend_watch_index),
    .watch_waiting   (pend_watch_waiting)
  );

  // ==========================================================================
  // Writeback buffers and trackers
  // ==========================================================================

  logic [25:0]         wb_hold_line;
  logic                wb_hold_match;
  logic [25:0]         wb_snoop_line;
  logic [TRACKERS-1:0] wb_snoop_match;
  logic [TRACKERS-1:0] wb_waiting;
  logic                wb_buffer_free_one;
  logic                wb_buffer_free_two;
  logic                wb_tracker_free_one;
  logic                wb_tracker_free_two;
  logic                wb_track_valid;
  logic                wb_track_flush;
  logic                wb_evict_valid;
  logic [25:0]         wb_alloc_line;
  logic [5:0]          wb_alloc_txn;
  logic                wb_buffer_index;
  logic                wb_owe_valid;
  logic [TRACKERS-1:0] wb_owe_entry;
  logic                wb_owe_flush;
  logic [5:0]          wb_owe_txn;
  logic                wb_capture_valid;
  logic                wb_capture_index;
  logic [127:0]        wb_capture_data;
  logic                wb_complete_valid;
  logic [5:0]          wb_complete_tag;
  logic                wb_ack_valid;
  logic                wb_ack_flush;
  logic [25:0]         wb_ack_line;
  logic [5:0]          wb_ack_txn;
  logic                wb_ack_sent;
  logic [TRACKERS-1:0] wb_valid;
  logic [TRACKERS-1:0] wb_released;

  cmc_slice_writeback #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_writeback (
    .clk                  (clk),
    .reset                (port_reset),
    .scan_en              (scan_en),
    .hold_line            (wb_hold_line),
    .hold_match           (wb_hold_match),
    .snoop_line           (wb_snoop_line),
    .snoop_match          (wb_snoop_match),
    .waiting              (wb_waiting),
    .buffer_free_one      (wb_buffer_free_one),
    .buffer_free_two      (wb_buffer_free_two),
    .tracker_free_one     (wb_tracker_free_one),
    .tracker_free_two     (wb_tracker_free_two),
    .track_valid          (wb_track_valid),
    .track_flush          (wb_track_flush),
    .track_txn            (wb_alloc_txn),
    .evict_valid          (wb_evict_valid),
    .evict_entry          (pend_victim_entry),
    .alloc_line           (wb_alloc_line),
    .buffer_index         (wb_buffer_index),
    .owe_valid            (wb_owe_valid),
    .owe_entry            (wb_owe_entry),
    .owe_flush            (wb_owe_flush),
    .owe_txn              (wb_owe_txn),
    .capture_valid        (wb_capture_valid),
    .capture_index        (wb_capture_index),
    .capture_data         (wb_capture_data),
    .complete_valid       (wb_complete_valid),
    .complete_tag         (wb_complete_tag),
    .evict_complete_valid (evict_complete_valid),
    .evict_complete_entry (evict_complete_entry),
    .read_valid           (read_valid),
    .read_index           (read_index),
    .read_line            (read_line),
    .read_sent            (read_sent),
    .l2_wb_valid          (l2_wb_valid),
    .l2_wb_ready          (l2_wb_ready),
    .l2_wb_data           (l2_wb_data),
    .ack_valid            (wb_ack_valid),
    .ack_flush            (wb_ack_flush),
    .ack_line             (wb_ack_line),
    .ack_txn              (wb_ack_txn),
    .ack_sent             (wb_ack_sent),
    .valid                (wb_valid),
    .released             (wb_released)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic         rsp_push_valid;
  logic [135:0] rsp_push_data;
  logic [2:0]   rsp_occupancy;

  cmc_slice_response u_response (
    .clk          (clk),
    .reset        (port_reset),
    .scan_en      (scan_en),
    .push_valid   (rsp_push_valid),
    .push_data    (rsp_push_data),
    .occupancy    (rsp_occupancy),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data)
  );

  // ==========================================================================
  // Replacement
  // ==========================================================================

  logic [SET_BITS-1:0] plru_read_set;
  logic [2:0]          plru_read_bits;
  logic [SET_BITS-1:0] plru_update_set;
  logic                plru_update_valid;
  logic [WAYS-1:0]     plru_update_way;
  logic                plru_recent_valid;
  logic [SET_BITS-1:0] plru_recent_set;
  logic [WAYS-1:0]     plru_recent_way;

  cmc_slice_replace u_replace (
    .clk          (clk),
    .reset        (reset),
    .read_set     (plru_read_set),
    .read_bits    (plru_read_bits),
    .update_valid (plru_update_valid),
    .update_set   (plru_update_set),
    .update_way   (plru_update_way),
    .recent_valid (plru_recent_valid),
    .recent_set   (plru_recent_set),
    .recent_way   (plru_recent_way)
  );

  // ==========================================================================
  // Range sequencer
  // ==========================================================================

  logic [25:0]         range_take_first;
  logic [25:0]         range_take_count;
  logic                range_take_flush;
  logic [5:0]          range_take_txn;
  logic                range_idle;
  logic                range_active;
  logic                range_starting;
  logic [26:0]         range_first;
  logic [26:0]         range_last;
  logic                range_flush;
  logic                range_drained;
  logic                range_alloc_exempt;
  logic                range_exempt_pending;
  logic                walk_valid;
  logic [SET_BITS-1:0] walk_set;
  logic [1:0]          walk_way;
  logic [1:0]          walk_next_way;
  logic                walk_issue;
  logic                walk_result;
  logic                walk_advance;
  logic                range_ack_valid;
  logic [25:0]         range_ack_line;
  logic [25:0]         range_ack_count;
  logic [5:0]          range_ack_txn;
  logic                range_ack_sent;

  cmc_slice_range #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_range (
    .clk                   (clk),
    .reset                 (reset),
    .take_valid            (range_take),
    .take_first            (range_take_first),
    .take_count            (range_take_count),
    .take_flush            (range_take_flush),
    .take_txn              (range_take_txn),
    .idle                  (range_idle),
    .active                (range_active),
    .starting              (range_starting),
    .first                 (range_first),
    .last                  (range_last),
    .flush                 (range_flush),
    .pending_valid         (pend_valid),
    .pending_alloc         (pend_alloc_valid),
    .pending_alloc_exempt  (range_alloc_exempt),
    .pending_alloc_index   (pend_free_index),
    .pending_release       (pend_release_valid),
    .pending_release_index (pend_release_index),
    .exempt_pending        (range_exempt_pending),
    .pending_evicting      (pend_evicting),
    .walk_valid            (walk_valid),
    .walk_set              (walk_set),
    .walk_way              (walk_way),
    .walk_issue            (walk_issue),
    .walk_result           (walk_result),
    .walk_advance          (walk_advance),
    .walk_next_way         (walk_next_way),
    .wb_valid              (wb_valid),
    .wb_released           (wb_released),
    .responses_drained     (range_drained),
    .ack_valid             (range_ack_valid),
    .ack_line              (range_ack_line),
    .ack_count             (range_ack_count),
    .ack_txn               (range_ack_txn),
    .ack_sent              (range_ack_sent)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  logic                  deferred_ack_valid;
  logic                  put_drained;
  logic                  owed_ack_valid;
  logic                  owed_ack_flush;
  logic [25:0]           owed_ack_line;
  logic [5:0]            owed_ack_txn;
  logic                  owed_ack_sent;
  logic                  snoop_in_t;
  logic                  snoop_ack_valid;
  logic                  snoop_ack_flush;
  logic [25:0]           snoop_ack_line;
  logic [5:0]            snoop_ack_txn;
  logic                  grant_ack_valid;
  logic [INDEX_BITS-1:0] grant_ack_index;
  logic [25:0]           grant_ack_line;
  logic [5:0]            grant_ack_txn;
  logic                  grant_ack_sent;

  cmc_slice_pipeline u_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .clear_set            (clear_set),
    .accept_enable        (port_enable),
    .tag_enable           (tag_enable),
    .tag_write            (tag_write),
    .tag_address          (tag_address),
    .tag_write_data0      (tag_write_data0),
    .tag_write_data1      (tag_write_data1),
    .tag_read_data0       (tag_read_data0),
    .tag_read_data1       (tag_read_data1),
    .data_enable          (data_enable),
    .data_write           (data_write),
    .data_address0        (data_address0),
    .data_address1        (data_address1),
    .data_write_data      (data_write_data),
    .data_read_data0      (data_read_data0),
    .data_read_data1      (data_read_data1),
    .data_read_data2      (data_read_data2),
    .data_read_data3      (data_read_data3),
    .l2_fill_valid        (l2_fill_valid),
    .l2_fill_ready        (l2_fill_ready),
    .l2_fill_data         (l2_fill_data),
    .queue_valid          (queue_valid),
    .queue_head           (queue_head),
    .queue_pop            (queue_pop),
    .retry_busy_next      (retry_busy_next),
    .queue_exempt_pending (queue_exempt_pending),
    .snoop_valid          (snoop_valid),
    .snoop_payload        (snoop_payload),
    .snoop_ready          (snoop_ready),
    .compare_line         (compare_line),
    .compare_match        (compare_match),
    .compare_tail         (compare_tail),
    .compare_getm         (compare_getm),
    .pend_any_free        (pend_any_free),
    .pend_free_index      (pend_free_index),
    .pend_alloc_valid     (pend_alloc_valid),
    .pend_alloc_entry     (pend_alloc_entry),
    .pend_alloc_primary   (pend_alloc_primary),
    .pend_alloc_getm      (pend_alloc_getm),
    .pend_alloc_join      (pend_alloc_join),
    .pend_alloc_join_tail (pend_alloc_join_tail),
    .pend_release_valid   (pend_release_valid),
    .pend_release_index   (pend_release_index),
    .pend_fill_index      (pend_fill_index),
    .pend_victim_entry    (pend_victim_entry),
    .pend_fill_line       (pend_fill_line),
    .pend_fill_grant_m    (pend_fill_grant_m),
    .pend_fill_txn        (pend_fill_txn),
    .pend_replay_index    (pend_replay_index),
    .pend_replay_entry    (pend_replay_entry),
    .pend_replay_next     (pend_replay_next),
    .pend_replay_tail     (pend_replay_tail),
    .pend_evict_match     (pend_evict_match),
    .pend_writeback_match (pend_writeback_match),
    .pend_writeback_index (pend_writeback_index),
    .pend_writeback_any   (pend_writeback_any),
    .pend_watch_index     (pend_watch_index),
    .pend_watch_waiting   (pend_watch_waiting),
    .pend_evict_done      (pend_evict_done),
    .pend_victim_valid    (pend_victim_valid),
    .pend_victim_line     (pend_victim_line),
    .pend_victim_modified (pend_victim_modified),
    .wb_hold_line         (wb_hold_line),
    .wb_hold_match        (wb_hold_match),
    .wb_snoop_line        (wb_snoop_line),
    .wb_snoop_match       (wb_snoop_match),
    .wb_waiting           (wb_waiting),
    .wb_buffer_free_one   (wb_buffer_free_one),
    .wb_buffer_free_two   (wb_buffer_free_two),
    .wb_tracker_free_one  (wb_tracker_free_one),
    .wb_tracker_free_two  (wb_tracker_free_two),
    .wb_track_valid       (wb_track_valid),
    .wb_track_flush       (wb_track_flush),
    .wb_evict_valid       (wb_evict_valid),
    .wb_alloc_line        (wb_alloc_line),
    .wb_alloc_txn         (wb_alloc_txn),
    .wb_buffer_index      (wb_buffer_index),
    .wb_owe_valid         (wb_owe_valid),
    .wb_owe_entry         (wb_owe_entry),
    .wb_owe_flush         (wb_owe_flush),
    .wb_owe_txn           (wb_owe_txn),
    .wb_capture_valid     (wb_capture_valid),
    .wb_capture_index     (wb_capture_index),
    .wb_capture_data      (wb_capture_data),
    .wb_complete_valid    (wb_complete_valid),
    .wb_complete_tag      (wb_complete_tag),
    .rsp_push_valid       (rsp_push_valid),
    .rsp_push_data        (rsp_push_data),
    .rsp_occupancy        (rsp_occupancy),
    .rsp_sent             (l2_rsp_valid && l2_rsp_ready),
    .plru_read_set        (plru_read_set),
    .plru_read_bits       (plru_read_bits),
    .plru_update_set      (plru_update_set),
    .plru_update_valid    (plru_update_valid),
    .plru_update_way      (plru_update_way),
    .plru_recent_valid    (plru_recent_valid),
    .plru_recent_set      (plru_recent_set),
    .plru_recent_way      (plru_recent_way),
    .range_take           (range_take),
    .range_take_first     (range_take_first),
    .range_take_count     (range_take_count),
    .range_take_flush     (range_take_flush),
    .range_take_txn       (range_take_txn),
    .range_idle           (range_idle),
    .range_active         (range_active),
    .range_starting       (range_starting),
    .range_first          (range_first),
    .range_last           (range_last),
    .range_flush          (range_flush),
    .range_drained        (range_drained),
    .range_alloc_exempt   (range_alloc_exempt),
    .range_exempt_pending (range_exempt_pending),
    .walk_valid           (walk_valid),
    .walk_set             (walk_set),
    .walk_way             (walk_way),
    .walk_issue           (walk_issue),
    .walk_result          (walk_result),
    .walk_advance         (walk_advance),
    .walk_next_way        (walk_next_way),
    .up_response_ready    (up_response_ready),
    .deferred_ack_valid   (deferred_ack_valid),
    .put_drained          (put_drained),
    .snoop_in_t           (snoop_in_t),
    .snoop_ack_valid      (snoop_ack_valid),
    .snoop_ack_flush      (snoop_ack_flush),
    .snoop_ack_line       (snoop_ack_line),
    .snoop_ack_txn        (snoop_ack_txn),
    .grant_ack_valid      (grant_ack_valid),
    .grant_ack_index      (grant_ack_index),
    .grant_ack_line       (grant_ack_line),
    .grant_ack_txn        (grant_ack_txn),
    .grant_ack_sent       (grant_ack_sent),
    .owed_ack_valid       (owed_ack_valid),
    .owed_ack_flush       (owed_ack_flush),
    .owed_ack_line        (owed_ack_line),
    .owed_ack_txn         (owed_ack_txn),
    .owed_ack_sent        (owed_ack_sent)
  );

  // ==========================================================================
  // Up link messages
  // ==========================================================================

  cmc_slice_uplink u_uplink (
    .snoop_in_t         (snoop_in_t),
    .snoop_ack_valid    (snoop_ack_valid),
    .snoop_ack_flush    (snoop_ack_flush),
    .snoop_ack_line     (snoop_ack_line),
    .snoop_ack_txn      (snoop_ack_txn),
    .wb_ack_valid       (wb_ack_valid),
    .wb_ack_flush       (wb_ack_flush),
    .wb_ack_line        (wb_ack_line),
    .wb_ack_txn         (wb_ack_txn),
    .wb_ack_sent        (wb_ack_sent),
    .owed_ack_valid     (owed_ack_valid),
    .owed_ack_flush     (owed_ack_flush),
    .owed_ack_line      (owed_ack_line),
    .owed_ack_txn       (owed_ack_txn),
    .owed_ack_sent      (owed_ack_sent),
    .grant_ack_valid    (grant_ack_valid),
    .grant_ack_index    (grant_ack_index),
    .grant_ack_line     (grant_ack_line),
    .grant_ack_txn      (grant_ack_txn),
    .grant_ack_sent     (grant_ack_sent),
    .range_ack_valid    (range_ack_valid),
    .range_ack_line     (range_ack_line),
    .range_ack_count    (range_ack_count),
    .range_ack_txn      (range_ack_txn),
    .range_ack_sent     (range_ack_sent),
    .deferred_ack_valid (deferred_ack_valid),
    .put_valid          (put_valid),
    .put_modified       (put_modified),
    .put_drained        (put_drained),
    .put_sent           (put_sent),
    .get_valid          (get_valid),
    .get_getm           (get_getm),
    .get_index          (get_index),
    .get_sent           (get_sent),
    .message_line       (message_line),
    .request_valid      (up_request_valid),
    .request_ready      (up_request_ready),
    .request_payload    (up_request_payload),
    .response_valid     (up_response_valid),
    .response_ready     (up_response_ready),
    .response_payload   (up_response_payload)
  );

endmodule
