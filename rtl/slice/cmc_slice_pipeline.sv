// ============================================================================
// cmc_slice_pipeline.sv: lookup pipeline, fill engine and retry buffer
// ============================================================================

module cmc_slice_pipeline
  import cmc_pkg::*;
  import cmc_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clearing,
  input  logic [SET_BITS-1:0]   clear_set,
  input  logic                  accept_enable,

  // Tag SRAMs
  output logic                  tag_enable,
  output logic                  tag_write,
  output logic [SET_BITS-1:0]   tag_address,
  output logic [63:0]           tag_write_data0,
  output logic [63:0]           tag_write_data1,
  input  logic [63:0]           tag_read_data0,
  input  logic [63:0]           tag_read_data1,

  // Data SRAM pairs
  output logic [1:0]            data_enable,
  output logic [1:0]            data_write,
  output logic [7:0]            data_address0,
  output logic [7:0]            data_address1,
  output logic [127:0]          data_write_data,
  input  logic [63:0]           data_read_data0,
  input  logic [63:0]           data_read_data1,
  input  logic [63:0]           data_read_data2,
  input  logic [63:0]           data_read_data3,

  // Fill channel
  input  logic                  l2_fill_valid,
  output logic                  l2_fill_ready,
  input  logic [135:0]          l2_fill_data,

  // Request queue
  input  logic                  queue_valid,
  input  lookup_t               queue_head,
  output logic                  queue_pop,
  output logic                  retry_busy_next,
  input  logic                  queue_exempt_pending,

  // Snoops and range messages from the down link
  input  logic                  snoop_valid,
  input  logic [70:0]           snoop_payload,
  output logic                  snoop_ready,

  // Pending table
  output logic [25:0]           compare_line,
  input  logic                  compare_match,
  input  logic [INDEX_BITS-1:0] compare_tail,
  input  logic                  compare_getm,
  input  logic                  pend_any_free,
  input  logic [INDEX_BITS-1:0] pend_free_index,
  output logic                  pend_alloc_valid,
  output lookup_t               pend_alloc_entry,
  output logic                  pend_alloc_primary,
  output logic                  pend_alloc_getm,
  output logic                  pend_alloc_join,
  output logic [INDEX_BITS-1:0] pend_alloc_join_tail,
  output logic                  pend_release_valid,
  output logic [INDEX_BITS-1:0] pend_release_index,
  output logic [INDEX_BITS-1:0] pend_fill_index,
  output logic [INDEX_BITS-1:0] pend_victim_entry,
  input  logic [25:0]           pend_fill_line,
  input  logic                  pend_fill_grant_m,
  input  logic [5:0]            pend_fill_txn,
  output logic [INDEX_BITS-1:0] pend_replay_index,
  input  lookup_t               pend_replay_entry,
  input  logic [INDEX_BITS-1:0] pend_replay_next,
  input  logic                  pend_replay_tail,
  input  logic                  pend_evict_match,
  input  logic                  pend_writeback_match,
  input  logic [INDEX_BITS-1:0] pend_writeback_index,
  input  logic                  pend_writeback_any,
  output logic [INDEX_BITS-1:0] pend_watch_index,
  input  logic                  pend_watch_waiting,
  input  logic                  pend_evict_done,
  output logic                  pend_victim_valid,
  output logic [25:0]           pend_victim_line,
  output logic                  pend_victim_modified,

  // Writeback buffers and trackers
  output logic [25:0]           wb_hold_line,
  input  logic                  wb_hold_match,
  output logic [25:0]           wb_snoop_line,
  input  logic [TRACKERS-1:0]   wb_snoop_match,
  input  logic [TRACKERS-1:0]   wb_waiting,
  input  logic                  wb_buffer_free_one,
  input  logic                  wb_buffer_free_two,
  input  logic                  wb_tracker_free_one,
  input  logic                  wb_tracker_free_two,
  output logic                  wb_track_valid,
  output logic                  wb_track_flush,
  output logic                  wb_evict_valid,
  output logic [25:0]           wb_alloc_line,
  output logic [5:0]            wb_alloc_txn,
  input  logic                  wb_buffer_index,
  output logic                  wb_owe_valid,
  output logic [TRACKERS-1:0]   wb_owe_entry,
  output logic                  wb_owe_flush,
  output logic [5:0]            wb_owe_txn,
  output logic                  wb_capture_valid,
  output logic                  wb_capture_index,
  output logic [127:0]          wb_capture_data,
  output logic                  wb_complete_valid,
  output logic [5:0]            wb_complete_tag,

  // Responses
  output logic                  rsp_push_valid,
  output logic [135:0]          rsp_push_data,
  input  logic [2:0]            rsp_occupancy,
  input  logic                  rsp_sent,

  // Replacement
  output logic [SET_BITS-1:0]   plru_read_set,
  input  logic [2:0]            plru_read_bits,
  output logic [SET_BITS-1:0]   plru_update_set,
  output logic                  plru_update_valid,
  output logic [WAYS-1:0]       plru_update_way,
  input  logic                  plru_recent_valid,
  input  logic [SET_BITS-1:0]   plru_recent_set,
  input  logic [WAYS-1:0]       plru_recent_way,

  // Range sequencer
  output logic                  range_take,
  output logic [25:0]           range_take_first,
  output logic [25:0]           range_take_count,
  output logic                  range_take_flush,
  output logic [5:0]            range_take_txn,
  input  logic                  range_idle,
  input  logic                  range_active,
  input  logic                  range_starting,
  input  logic [26:0]           range_first,
  input  logic [26:0]           range_last,
  input  logic                  range_flush,
  output logic                  range_drained,
  output logic                  range_alloc_exempt,
  output logic                  range_exempt_pending,
  input  logic                  walk_valid,
  input  logic [SET_BITS-1:0]   walk_set,
  input  logic [1:0]            walk_way,
  output logic                  walk_issue,
  output logic                  walk_result,
  output logic                  walk_advance,
  output logic [1:0]            walk_next_way,

  // Up link
  input  logic                  up_response_ready,
  input  logic                  deferred_ack_valid,
  output logic                  put_drained,
  output logic                  snoop_in_t,
  output logic                  snoop_ack_valid,
  output logic                  snoop_ack_flush,
  output logic [25:0]           snoop_ack_line,
  output logic [5:0]            snoop_ack_txn,
  output logic                  grant_ack_valid,
  output logic [INDEX_BITS-1:0] grant_ack_index,
  output logic [25:0]           grant_ack_line,
  output logic [5:0]            grant_ack_txn,
  input  logic                  grant_ack_sent,
  output logic                  owed_ack_valid,
  output logic                  owed_ack_flush,
  output logic [25:0]           owed_ack_line,
  output logic [5:0]            owed_ack_txn,
  input  logic                  owed_ack_sent
);

  // ==========================================================================
  // Fill channel register
  // ==========================================================================

  logic         fill_valid;
  logic [135:0] fill_data;
  logic         fill_accept;
  logic         fill_is_line;
  logic         fill_consumed;
  logic         fill_valid_next;
  logic         fill_clk;
  logic         t_fill;
  logic         d_fill;

  assign fill_accept   = l2_fill_valid && l2_fill_ready;
  assign fill_is_line  = (fill_data[135:134] == FILL_KIND_LINE);
  assign fill_consumed = fill_valid && (!fill_is_line || d_fill);
  assign fill_valid_next = fill_accept || (fill_valid && !fill_consumed);

  assign wb_complete_valid = fill_valid && (fill_data[135:134] == FILL_KIND_DONE);
  assign wb_complete_tag   = fill_data[133:128];

  // Ready is raised while the held fill is in stage T, so the next fill is taken at the edge
  // that moves this one into the merge buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid    <= 1'b0;
      l2_fill_ready <= 1'b0;
    end
    else begin
      fill_valid    <= fill_valid_next;
      l2_fill_ready <= accept_enable && (!fill_valid_next || t_fill);
    end
  end

  cmc_icg u_fill_icg (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= l2_fill_data;
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // Stage T
  logic                  t_lookup;
  logic                  t_replay;
  logic                  t_inv;
  logic                  t_flush;
  logic                  t_walk;
  logic [SET_BITS-1:0]   t_set;
  lookup_t               t_req;
  logic                  t_pend_match;
  logic [INDEX_BITS-1:0] t_pend_tail;
  logic                  t_pend_getm;
  logic                  t_same_line;
  logic [TRACKERS-1:0]   t_wb_match;
  logic                  t_evict_hit;
  logic                  t_snoop_late;
  logic [5:0]            t_txn;
  logic [INDEX_BITS-1:0] t_replay_index;
  logic                  t_replay_last;
  logic                  t_writer;
  logic                  t_snoop;
  logic                  t_reserve;
  logic [2:0]            t_plru_bits;

  // Stage D
  logic                  d_respond;
  lookup_t               d_req;
  logic                  d_park;
  logic                  t_parked;
  logic                  d_loads_merge;
  logic [SET_BITS-1:0]   d_set;
  logic [WAYS-1:0]       d_way;
  logic                  d_pair;
  logic                  d_forward;
  logic                  d_capture;
  logic                  d_capture_index;
  logic                  d_release;
  logic [INDEX_BITS-1:0] d_release_index;
  logic                  d_alloc;
  logic [INDEX_BITS-1:0] d_alloc_index;
  logic                  d_alloc_getm;

  // Merge buffer and its write-through
  logic [127:0]          merge_data;
  logic [SET_BITS-1:0]   merge_set;
  logic [1:0]            merge_way;
  logic                  merge_write;

  assign t_writer   = t_fill || t_inv || t_flush || t_walk;
  assign t_snoop    = t_inv || t_flush;
  assign t_reserve  = t_lookup || t_replay;
  assign snoop_in_t = t_snoop;

  // ==========================================================================
  // Fill engine
  // ==========================================================================

  // Waiting fill
  logic                  fill_read;
  logic                  fill_ready;
  logic                  fill_prepare;
  logic [INDEX_BITS-1:0] fill_index;
  logic [25:0]           fill_line;
  logic                  fill_grant_m;
  logic [5:0]            fill_txn;
  logic                  fill_go;
  logic [WAYS-1:0]       fill_target;

  // Installed fill and its lookups
  logic                  replay_busy;
  logic                  replay_active;
  logic [INDEX_BITS-1:0] replay_primary;
  logic [25:0]           replay_line;
  logic [5:0]            replay_txn;
  logic [WAYS-1:0]       fill_way;
  logic [INDEX_BITS-1:0] replay_index;
  logic                  replay_go;
  logic                  d_replay_last;

  // The fill stays in the channel register until stage D, so its entry is read only once
  assign fill_prepare      = fill_valid && fill_is_line && !fill_read;
  assign pend_fill_index   = fill_data[128 +: INDEX_BITS];
  assign pend_victim_entry = fill_index;
  assign plru_read_set     = fill_line[SET_BITS-1:0];
  assign pend_replay_index = replay_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_read     <= 1'b0;
      fill_ready    <= 1'b0;
      replay_busy   <= 1'b0;
      replay_active <= 1'b0;
    end
    else begin
      if (fill_prepare)
        fill_read <= 1'b1;
      else if (fill_consumed)
        fill_read <= 1'b0;
      if (fill_prepare)
        fill_ready <= 1'b1;
      else if (fill_go)
        fill_ready <= 1'b0;
      if (t_fill) begin
        replay_busy   <= 1'b1;
        replay_active <= 1'b1;
      end
      else begin
        if (d_replay_last)
          replay_busy <= 1'b0;
        if (replay_go && pend_replay_tail)
          replay_active <= 1'b0;
      end
    end
  end

  // The next fill may issue while the last lookup of this one is still in stage D, which
  // reads the replay registers for its GrantAck, so they are loaded from stage T
  always_ff @(posedge clk) begin
    if (fill_prepare) begin
      fill_index   <= fill_data[128 +: INDEX_BITS];
      fill_line    <= pend_fill_line;
      fill_grant_m <= pend_fill_grant_m;
      fill_txn     <= pend_fill_txn;
    end
    if (t_fill) begin
      replay_primary <= fill_index;
      replay_line    <= fill_line;
      replay_txn     <= fill_txn;
      fill_way       <= fill_target;
      replay_index   <= fill_index;
    end
    else if (replay_go) begin
      replay_index <= pend_replay_next;
    end
  end

  // ==========================================================================
  // GrantAck queue
  // ==========================================================================

  // A GrantAck is queued when the last lookup of its fill is answered. A fill issues only
  // while the queue has room for its own GrantAck and that of the fill still replaying.
  logic                  ack_head;
  logic [1:0]            ack_count;
  logic                  ack_slot;
  logic                  ack_room;
  logic [INDEX_BITS-1:0] ack_index [2];
  logic [25:0]           ack_line [2];
  logic [5:0]            ack_txn [2];

  assign ack_slot = ack_head ^ ack_count[0];
  assign ack_room = (ack_count == 2'd0) || (ack_count == 2'd1 && !replay_busy);

  assign grant_ack_valid = (ack_count != 2'd0);
  assign grant_ack_index = ack_index[ack_head];
  assign grant_ack_line  = ack_line[ack_head];
  assign grant_ack_txn   = ack_txn[ack_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_head  <= 1'b0;
      ack_count <= 2'd0;
    end
    else begin
      ack_head  <= ack_head ^ grant_ack_sent;
      ack_count <= ack_count + {1'b0, d_replay_last} - {1'b0, grant_ack_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (d_replay_last) begin
      ack_index[ack_slot] <= replay_primary;
      ack_line[ack_slot]  <= replay_line;
      ack_txn[ack_slot]   <= replay_txn;
    end
  end

  // ==========================================================================
  // Retry buffer
  // ==========================================================================

  lookup_t    retry_slot [2];
  logic [1:0] retry_exempt;
  logic       retry_head;
  logic [1:0] retry_count;
  logic       retry_wake;
  lookup_t    retry_entry;

  always_comb begin
    retry_entry        = retry_slot[retry_head];
    retry_entry.exempt = retry_exempt[retry_head];
  end

  // ==========================================================================
  // Stage A: arbitration
  // ==========================================================================

  logic                from_retry;
  logic                candidate_valid;
  lookup_t             candidate;
  logic                hold_fill;
  logic                hold_range;
  logic                hold;
  logic                tag_free;
  logic                data_free;
  logic                reserve_ok;
  logic                buffer_room;
  logic                tracker_room;
  logic                owed_valid;
  logic [3:0]          snoop_type;
  logic                snoop_is_range;
  logic                snoop_is_inv;
  logic                snoop_go;
  logic                walk_go;
  logic                walk_last;
  logic                lookup_go;
  logic                park;
  logic [SET_BITS-1:0] a_set;

  assign from_retry      = (retry_count != 2'd0);
  assign candidate_valid = from_retry ? retry_wake : queue_valid;
  assign candidate       = from_retry ? retry_entry : queue_head;

  // Stage A is idle while a snoop is in T, since the snoop writes the tag word, so the pending
  // table's compare then serves the snoop's line
  assign compare_line = t_snoop ? t_req.line : candidate.line;
  assign wb_hold_line = candidate.line;
  assign hold_fill    = (fill_ready && (candidate.line == fill_line))
                        || (replay_busy && (candidate.line == replay_line));
  assign hold_range   = range_active && !candidate.exempt
                        && (range_starting || line_in_range(candidate.line, range_first, range_last));
  assign hold         = hold_fill || hold_range || wb_hold_match;

  // Tag slot is taken by the write of stage T, data slot by the merge write-through
  assign tag_free   = !t_writer && !clearing;
  assign data_free  = !d_loads_merge;
  assign reserve_ok = ({1'b0, rsp_occupancy} + {3'd0, t_reserve} + {3'd0, d_respond}) < 4'd4;

  // Line buffers and trackers, less the one that the operation in stage T may take
  assign buffer_room  = (t_fill || t_flush || t_walk) ? wb_buffer_free_two : wb_buffer_free_one;
  assign tracker_room = buffer_room && ((t_flush || t_walk) ? wb_tracker_free_two : wb_tracker_free_one);

  assign snoop_type     = snoop_payload[FLIT_TYPE_HI:FLIT_TYPE_LO];
  assign snoop_is_range = (snoop_type == DOWN_RANGE);
  assign snoop_is_inv   = (snoop_type == DOWN_INV);
  assign wb_snoop_line  = snoop_payload[FLIT_LINE_HI:FLIT_LINE_LO];

  assign fill_go   = fill_ready && !replay_active && ack_room && tag_free && data_free && buffer_room
                     && put_drained;
  assign replay_go = replay_active && reserve_ok;

  assign range_take       = snoop_valid && snoop_is_range && range_idle;
  assign range_take_first = snoop_payload[FLIT_LINE_HI:FLIT_LINE_LO];
  assign range_take_count = snoop_payload[FLIT_COUNT_HI:FLIT_COUNT_LO];
  assign range_take_flush = snoop_payload[FLIT_RANGE_FLUSH];
  assign range_take_txn   = snoop_payload[FLIT_TXN_HI:FLIT_TXN_LO];

  // A snoop enters only when its acknowledgment is sure to find a credit in stage T. It also
  // waits until every response already in T, D or the response queue has left the slice, so
  // that no response carries a copy older than the acknowledgment.
  logic response_idle;

  assign response_idle = (rsp_occupancy == 3'd0) && !t_reserve && !d_respond;

  assign snoop_go = snoop_valid && !snoop_is_range && !fill_go && !replay_go && tag_free
                    && (snoop_is_inv || (data_free && tracker_room))
                    && up_response_ready && !t_snoop && !deferred_ack_valid && response_idle && !owed_valid;

  assign snoop_ready = snoop_go || range_take;

  // New lookups and retries stay out from the cycle after a snoop is refused, so the response
  // path drains and a lookup on every cycle cannot keep the snoop out
  logic snoop_wait;

  always_ff @(posedge clk) begin
    if (reset)
      snoop_wait <= 1'b0;
    else
      snoop_wait <= snoop_valid && !snoop_is_range && !snoop_go;
  end

  // The walker leaves the cycle after its tag write free, so lookups keep one slot in three
  assign walk_go = walk_valid && !fill_go && !replay_go && !snoop_go && tag_free && data_free
                   && (!range_flush || tracker_room) && !walk_last;

  assign lookup_go = candidate_valid && !hold && !fill_go && !replay_go && !snoop_go && !walk_go
                     && tag_free && data_free && reserve_ok && !d_park && !snoop_wait;

  assign walk_issue = walk_go;
  assign queue_pop  = lookup_go && !from_retry;

  always_comb begin
    a_set = candidate.line[SET_BITS-1:0];
    if (fill_go)
      a_set = fill_line[SET_BITS-1:0];
    else if (replay_go)
      a_set = replay_line[SET_BITS-1:0];
    else if (snoop_go)
      a_set = wb_snoop_line[SET_BITS-1:0];
    else if (walk_go)
      a_set = walk_set;
  end

  logic walk_recent;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_recent <= 1'b0;
      walk_last   <= 1'b0;
    end
    else begin
      walk_recent <= walk_go;
      walk_last   <= walk_recent;
    end
  end

  // ==========================================================================
  // Stage T: tag compare and decisions
  // ==========================================================================

  logic [31:0]         way_word [WAYS];
  logic [TAG_BITS-1:0] way_tag [WAYS];
  logic [2:0]          way_state [WAYS];
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     hit;
  logic [WAYS-1:0]     hit_m;
  logic                any_hit;
  logic                any_hit_m;

  assign way_word[0] = tag_read_data0[31:0];
  assign way_word[1] = tag_read_data0[63:32];
  assign way_word[2] = tag_read_data1[31:0];
  assign way_word[3] = tag_read_data1[63:32];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w]   = way_word[w][TAG_BITS-1:0];
      way_state[w] = way_word[w][21:19];
      way_valid[w] = (way_state[w] != STATE_INVALID);
      hit[w]       = way_valid[w] && (way_tag[w] == t_req.line[25:SET_BITS]);
      hit_m[w]     = hit[w] && (way_state[w] == STATE_MODIFIED);
    end
  end

  assign any_hit   = |hit;
  assign any_hit_m = |hit_m;

  // Lookup
  logic                  chain_forward;
  logic                  chain_match;
  logic [INDEX_BITS-1:0] chain_tail;
  logic                  chain_getm;
  logic                  hit_ok;
  logic                  write_after_gets;
  logic                  need_entry;
  logic                  alloc;
  logic                  respond_hit;

  assign chain_forward    = t_same_line && d_alloc;
  assign chain_match      = t_pend_match || chain_forward;
  assign chain_tail       = chain_forward ? d_alloc_index : t_pend_tail;
  assign chain_getm       = chain_forward ? d_alloc_getm : t_pend_getm;
  assign hit_ok           = t_req.write ? any_hit_m : any_hit;
  assign write_after_gets = chain_match && !chain_getm && t_req.write;
  assign need_entry       = chain_match || !hit_ok;
  assign park             = t_lookup && (t_evict_hit || write_after_gets || (need_entry && !pend_any_free));
  assign alloc            = t_lookup && need_entry && !park;

  // A hit parks only on an eviction of its line, which can coexist with a later fill of that
  // line in M. The parked lookup is answered when it is reissued, so it neither answers, merges
  // nor touches the replacement bits now.
  assign respond_hit      = t_lookup && !t_evict_hit && !chain_match && hit_ok;

  assign pend_alloc_valid     = alloc;
  assign pend_alloc_entry     = t_req;
  assign pend_alloc_primary   = !chain_match;
  assign pend_alloc_getm      = chain_match ? chain_getm : t_req.write;
  assign pend_alloc_join      = chain_match;
  assign pend_alloc_join_tail = chain_tail;
  assign range_alloc_exempt   = t_req.exempt;

  // Fill: the line's own way, else an invalid way, else the pseudo-LRU victim. The bits are
  // read in stage A for the waiting fill, and the update made by the lookup just ahead is
  // applied here.
  logic [2:0]          plru_bits;
  logic [WAYS-1:0]     plru_victim;

  assign plru_bits   = (plru_recent_valid && plru_recent_set == t_set) ? plru_touch(t_plru_bits, plru_recent_way) : t_plru_bits;
  assign plru_victim = plru_victim_of(plru_bits);

  logic [WAYS-1:0]     first_invalid;
  logic                victim_valid;
  logic                victim_m;
  logic [TAG_BITS-1:0] victim_tag;
  logic [2:0]          victim_state;

  always_comb begin
    first_invalid = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w])
        first_invalid = WAYS'(1) << w;
    end
    victim_tag   = '0;
    victim_state = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (plru_victim[w]) begin
        victim_tag   = way_tag[w];
        victim_state = way_state[w];
      end
    end
  end

  assign fill_target  = any_hit ? hit : ((~way_valid != '0) ? first_invalid : plru_victim);
  assign victim_valid = t_fill && !any_hit && (~way_valid == '0);
  assign victim_m     = victim_valid && (victim_state == STATE_MODIFIED);

  // Snoop
  logic snoop_writeback;
  logic snoop_owe;

  assign snoop_writeback = t_flush && any_hit_m;
  assign snoop_owe       = !snoop_writeback && (((t_wb_match & wb_waiting) != '0) || t_snoop_late);
  assign snoop_ack_valid = t_snoop && !snoop_writeback && !snoop_owe;
  assign snoop_ack_flush = t_flush;
  assign snoop_ack_line  = t_req.line;
  assign snoop_ack_txn   = t_txn;

  assign wb_owe_valid = t_snoop && ((t_wb_match & wb_waiting) != '0);
  assign wb_owe_entry = t_wb_match & wb_waiting;
  assign wb_owe_flush = t_flush;
  assign wb_owe_txn   = t_txn;

  // A snoop that met a modified victim's writeback in flight in stage A is answered from the
  // owed register. Its line is compared in T, and the acknowledgment waits for the completion
  // of a matching eviction, else goes out at once.
  logic                  owed_load;
  logic                  owed_flush;
  logic [25:0]           owed_line;
  logic [5:0]            owed_txn;
  logic                  owed_match;
  logic [INDEX_BITS-1:0] owed_index;

  assign owed_load = t_snoop && t_snoop_late && !snoop_writeback && ((t_wb_match & wb_waiting) == '0);

  always_ff @(posedge clk) begin
    if (reset)
      owed_valid <= 1'b0;
    else if (owed_load)
      owed_valid <= 1'b1;
    else if (owed_ack_sent)
      owed_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (owed_load) begin
      owed_flush <= t_flush;
      owed_line  <= t_req.line;
      owed_txn   <= t_txn;
      owed_match <= pend_writeback_match;
      owed_index <= pend_writeback_index;
    end
  end

  assign pend_watch_index = owed_index;
  assign owed_ack_valid   = owed_valid && !(owed_match && pend_watch_waiting);
  assign owed_ack_flush   = owed_flush;
  assign owed_ack_line    = owed_line;
  assign owed_ack_txn     = owed_txn;

  // Walk step: the way under the walker's pointer is read and written back if needed. Other
  // modified ways in the range stay valid, and the set is visited again with the pointer on
  // the next of them, which keeps the range compare off the data SRAM address.
  logic [WAYS-1:0]     walk_in_range;
  logic [WAYS-1:0]     walk_writeback;
  logic [WAYS-1:0]     walk_first;
  logic [WAYS-1:0]     walk_left;
  logic [WAYS-1:0]     walk_invalidate;
  logic [TAG_BITS-1:0] walk_tag;

  always_comb begin
    walk_first    = WAYS'(1) << walk_way;
    walk_tag      = way_tag[walk_way];
    walk_next_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      walk_in_range[w]  = way_valid[w] && line_in_range({way_tag[w], t_set}, range_first, range_last);
      walk_writeback[w] = walk_in_range[w] && range_flush && (way_state[w] == STATE_MODIFIED);
    end
    walk_left = walk_writeback & ~walk_first;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (walk_left[w])
        walk_next_way = 2'(w);
    end
    walk_invalidate = walk_in_range & ~walk_left;
  end

  assign walk_result  = t_walk;
  assign walk_advance = (walk_left == '0);

  // New tag word
  logic [31:0] new_word [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_word[w] = way_word[w];
      if (t_fill && fill_target[w])
        new_word[w] = {10'd0, fill_grant_m ? STATE_MODIFIED : STATE_SHARED, t_req.line[25:SET_BITS]};
      if (t_snoop && hit[w])
        new_word[w] = '0;
      if (t_walk && walk_invalidate[w])
        new_word[w] = '0;
    end
  end

  // Victim to the fill's own pending entry; modified lines and snoop and walk writebacks to a
  // line buffer, the latter two with a tracker
  logic [WAYS-1:0] read_way;
  logic            forward;
  logic            walk_writes_back;

  assign walk_writes_back = t_walk && ((walk_writeback & walk_first) != '0);

  assign pend_victim_valid    = victim_valid;
  assign pend_victim_line     = {victim_tag, t_set};
  assign pend_victim_modified = victim_m;

  assign wb_evict_valid = victim_m;
  assign wb_track_valid = snoop_writeback || walk_writes_back;
  assign wb_track_flush = !t_walk;
  assign wb_alloc_txn   = t_txn;

  always_comb begin
    if (t_fill)
      wb_alloc_line = {victim_tag, t_set};
    else if (t_walk)
      wb_alloc_line = {walk_tag, t_set};
    else
      wb_alloc_line = t_req.line;
  end

  // Data read of stage T. The way is picked by the one-hot operation kind alone, and a lookup
  // that joins a chain or a fill that needs no victim reads a pair it will not use. This keeps
  // the pending and permission checks off the path from the tag SRAM to the data SRAM address.
  always_comb begin
    read_way = ({WAYS{t_lookup || t_flush}} & hit)
               | ({WAYS{t_fill}} & plru_victim)
               | ({WAYS{t_walk}} & walk_first);
  end

  assign forward = d_loads_merge && (d_set == t_set) && ((read_way & d_way) != '0);

  // Replacement
  assign plru_update_set   = t_set;
  assign plru_update_valid = respond_hit || t_fill;
  assign plru_update_way   = t_fill ? fill_target : hit;

  // ==========================================================================
  // SRAM control
  // ==========================================================================

  always_comb begin
    tag_enable      = 1'b0;
    tag_write       = 1'b0;
    tag_address     = a_set;
    tag_write_data0 = {new_word[1], new_word[0]};
    tag_write_data1 = {new_word[3], new_word[2]};
    if (clearing) begin
      tag_enable      = 1'b1;
      tag_write       = 1'b1;
      tag_address     = clear_set;
      tag_write_data0 = '0;
      tag_write_data1 = '0;
    end
    else if (t_writer) begin
      tag_enable  = 1'b1;
      tag_write   = 1'b1;
      tag_address = t_set;
    end
    else begin
      tag_enable = fill_go || snoop_go || walk_go || candidate_valid;
    end
  end

  always_comb begin
    data_write_data = merge_data;
    if (merge_write) begin
      data_enable   = {merge_way[1], !merge_way[1]};
      data_write    = {merge_way[1], !merge_way[1]};
      data_address0 = {merge_way[0], merge_set};
      data_address1 = {merge_way[0], merge_set};
    end
    else begin
      data_enable   = {read_way[3] || read_way[2], read_way[1] || read_way[0]};
      data_write    = 2'b00;
      data_address0 = {read_way[1], t_set};
      data_address1 = {read_way[3], t_set};
    end
  end

  // ==========================================================================
  // Stage A to T
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      t_lookup <= 1'b0;
      t_replay <= 1'b0;
      t_fill   <= 1'b0;
      t_inv    <= 1'b0;
      t_flush  <= 1'b0;
      t_walk   <= 1'b0;
    end
    else begin
      t_lookup <= lookup_go && !park;
      t_replay <= replay_go;
      t_fill   <= fill_go;
      t_inv    <= snoop_go && snoop_is_inv;
      t_flush  <= snoop_go && !snoop_is_inv;
      t_walk   <= walk_go;
    end
  end

  always_ff @(posedge clk) begin
    t_set          <= a_set;
    t_pend_match   <= compare_match;
    t_pend_tail    <= compare_tail;
    t_pend_getm    <= compare_getm;
    t_same_line    <= t_lookup && (candidate.line == t_req.line);
    t_wb_match     <= wb_snoop_match;
    t_evict_hit    <= pend_evict_match;
    t_snoop_late   <= pend_writeback_any;
    t_txn          <= snoop_payload[FLIT_TXN_HI:FLIT_TXN_LO];
    t_replay_index <= replay_index;
    t_plru_bits    <= plru_read_bits;
    t_replay_last  <= pend_replay_tail;
    if (replay_go) begin
      t_req      <= pend_replay_entry;
      t_req.line <= replay_line;
    end
    else if (fill_go) begin
      t_req.line <= fill_line;
    end
    else if (snoop_go) begin
      t_req.line <= wb_snoop_line;
    end
    else begin
      t_req        <= candidate;
      t_req.exempt <= candidate.exempt || range_take;
    end
  end

  // ==========================================================================
  // Retry buffer update
  // ==========================================================================

  // A lookup parked in stage T moves to the buffer from stage D, and the lookup behind it,
  // stopped at the same edge, from stage T. No lookup issues in that cycle, so the parked
  // lookups go in front of a waiting one by moving the head back.
  logic       retry_pop;
  logic       release_last;
  logic [1:0] retry_load;
  logic       retry_head_next;
  logic [1:0] retry_count_next;

  assign retry_pop = lookup_go && from_retry;

  always_comb begin
    retry_load       = 2'b00;
    retry_head_next  = retry_head ^ retry_pop;
    retry_count_next = retry_count - {1'b0, retry_pop};
    if (d_park) begin
      if (t_parked) begin
        retry_load       = 2'b11;
        retry_head_next  = 1'b0;
        retry_count_next = 2'd2;
      end
      else if (retry_count != 2'd0) begin
        retry_load[!retry_head] = 1'b1;
        retry_head_next         = !retry_head;
        retry_count_next        = 2'd2;
      end
      else begin
        retry_load[retry_head] = 1'b1;
        retry_count_next       = 2'd1;
      end
    end
  end

  assign retry_busy_next = (retry_count_next != 2'd0) || park;

  // An entry released while the park was decided counts as a wake, and so does the end of an
  // eviction, which a lookup of the victim's line waits for. The eviction compare is made a
  // cycle before the park, so an eviction that ended one cycle earlier still counts.
  logic entry_freed;
  logic evict_done_last;

  assign entry_freed = pend_release_valid || pend_evict_done || evict_done_last;

  always_ff @(posedge clk) begin
    if (reset)
      evict_done_last <= 1'b0;
    else
      evict_done_last <= pend_evict_done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_count  <= '0;
      retry_head   <= 1'b0;
      retry_wake   <= 1'b0;
      d_park       <= 1'b0;
      t_parked     <= 1'b0;
      release_last <= 1'b0;
    end
    else begin
      retry_count  <= retry_count_next;
      retry_head   <= retry_head_next;
      d_park       <= park;
      t_parked     <= park && lookup_go;
      release_last <= entry_freed;
      if (d_park)
        retry_wake <= entry_freed || release_last;
      else if (entry_freed)
        retry_wake <= 1'b1;
    end
  end

  // The second slot takes the stopped lookup from stage T only when both arrive together
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (retry_load[i]) begin
        retry_slot[i]   <= (t_parked && i == 1) ? t_req : d_req;
        retry_exempt[i] <= ((t_parked && i == 1) ? t_req.exempt : d_req.exempt) || range_take;
      end
      else if (range_take) begin
        retry_exempt[i] <= 1'b1;
      end
    end
  end

  assign range_exempt_pending = queue_exempt_pending
                                || (retry_count != 2'd0 && retry_exempt[retry_head])
                                || (retry_count == 2'd2 && retry_exempt[!retry_head])
                                || (t_lookup && t_req.exempt)
                                || (d_park && d_req.exempt)
                                || (t_parked && t_req.exempt);

  // ==========================================================================
  // Stage T to D
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      d_respond     <= 1'b0;
      d_loads_merge <= 1'b0;
      d_fill        <= 1'b0;
      d_capture     <= 1'b0;
      d_release     <= 1'b0;
      d_alloc       <= 1'b0;
      d_replay_last <= 1'b0;
      merge_write   <= 1'b0;
    end
    else begin
      d_respond     <= respond_hit || t_replay;
      d_loads_merge <= (respond_hit && t_req.write) || t_fill || (t_replay && t_req.write);
      d_fill        <= t_fill;
      d_capture     <= victim_m || snoop_writeback || walk_writes_back;
      d_release     <= t_replay;
      d_alloc       <= alloc;
      d_replay_last <= t_replay && t_replay_last;
      merge_write   <= d_loads_merge;
    end
  end

  always_ff @(posedge clk) begin
    d_req           <= t_req;
    d_req.exempt    <= t_req.exempt || range_take;
    d_set           <= t_set;
    d_pair          <= read_way[3] || read_way[2];
    d_forward       <= t_replay || forward;
    d_capture_index <= wb_buffer_index;
    d_release_index <= t_replay_index;
    d_alloc_index   <= pend_free_index;
    d_alloc_getm    <= pend_alloc_getm;
    if (t_fill)
      d_way <= fill_target;
    else if (t_replay)
      d_way <= fill_way;
    else
      d_way <= hit;
  end

  // ==========================================================================
  // Response drain of evictions and walks
  // ==========================================================================

  // A Put or RangeAck leaves only after the responses produced before its copy was given up,
  // as a snoop's acknowledgment does. They are counted while the eviction or walk step holds
  // stage T, so none is in T, and counted off a cycle after each transfer. Fills wait for the
  // count to clear, so that evictions in a row cannot keep a Put waiting.
  logic [2:0] responses_ahead;
  logic       rsp_sent_last;
  logic [2:0] evict_drain;
  logic [2:0] walk_drain;

  assign responses_ahead = rsp_occupancy + {2'd0, d_respond};

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_sent_last <= 1'b0;
      evict_drain   <= '0;
      walk_drain    <= '0;
    end
    else begin
      rsp_sent_last <= rsp_sent;
      if (victim_valid)
        evict_drain <= responses_ahead;
      else if (rsp_sent_last && evict_drain != '0)
        evict_drain <= evict_drain - 3'd1;
      if (t_walk)
        walk_drain <= responses_ahead;
      else if (rsp_sent_last && walk_drain != '0)
        walk_drain <= walk_drain - 3'd1;
    end
  end

  assign put_drained   = (evict_drain == '0);
  assign range_drained = (walk_drain == '0);

  // ==========================================================================
  // Stage D: data, merge and response
  // ==========================================================================

  logic [127:0] pair_data;
  logic [127:0] line_data;
  logic [127:0] merged;
  logic         merge_clk;

  assign pair_data = d_pair ? {data_read_data3, data_read_data2} : {data_read_data1, data_read_data0};
  assign line_data = d_forward ? merge_data : pair_data;
  assign merged    = write_tile(line_data, d_req.tile, d_req.state);

  assign rsp_push_valid = d_respond;
  assign rsp_push_data  = {d_req.write, 1'b0, d_req.id, d_req.write ? merged : line_data};

  assign wb_capture_valid = d_capture;
  assign wb_capture_index = d_capture_index;
  assign wb_capture_data  = line_data;

  assign pend_release_valid = d_release;
  assign pend_release_index = d_release_index;

  cmc_icg u_merge_icg (
    .clk         (clk),
    .enable      (d_loads_merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data   <= d_fill ? fill_data[127:0] : merged;
    merge_set    <= d_set;
    merge_way[1] <= d_way[3] || d_way[2];
    merge_way[0] <= d_way[3] || d_way[1];
  end

endmodule
