// ============================================================================
// cmc_slice_range.sv: range message sequencer and tag walker
// ============================================================================

module cmc_slice_range
  import cmc_slice_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset,

  // Range message from the down link
  input  logic                  take_valid,
  input  logic [25:0]           take_first,
  input  logic [25:0]           take_count,
  input  logic                  take_flush,
  input  logic [5:0]            take_txn,
  output logic                  idle,
  output logic                  active,
  output logic                  starting,
  output logic [26:0]           first,
  output logic [26:0]           last,
  output logic                  flush,

  // Drain of earlier misses
  input  logic [ENTRIES-1:0]    pending_valid,
  input  logic                  pending_alloc,
  input  logic                  pending_alloc_exempt,
  input  logic [INDEX_BITS-1:0] pending_alloc_index,
  input  logic                  pending_release,
  input  logic [INDEX_BITS-1:0] pending_release_index,
  input  logic                  exempt_pending,
  input  logic [ENTRIES-1:0]    pending_evicting,

  // Walk steps through the pipeline
  output logic                  walk_valid,
  output logic [SET_BITS-1:0]   walk_set,
  output logic [1:0]            walk_way,
  input  logic                  walk_issue,
  input  logic                  walk_result,
  input  logic                  walk_advance,
  input  logic [1:0]            walk_next_way,

  // Writebacks, evictions and responses started before the end of the walk
  input  logic [TRACKERS-1:0]   wb_valid,
  input  logic [TRACKERS-1:0]   wb_released,
  input  logic                  responses_drained,

  // RangeAck
  output logic                  ack_valid,
  output logic [25:0]           ack_line,
  output logic [25:0]           ack_count,
  output logic [5:0]            ack_txn,
  input  logic                  ack_sent
);

  typedef enum logic [2:0] {
    RANGE_IDLE,
    RANGE_START,
    RANGE_DRAIN,
    RANGE_WALK,
    RANGE_SNAPSHOT,
    RANGE_FINISH,
    RANGE_ACK
  } range_state_t;

  range_state_t          state;
  logic [1:0]            sum_step;
  logic                  sum_carry;
  logic [ENTRIES-1:0]    pending_wait;
  logic [TRACKERS-1:0]   wb_wait;
  logic                  step_in_flight;
  logic [25:0]           count;
  logic [5:0]            txn;

  assign idle       = (state == RANGE_IDLE);
  assign active     = !idle;
  assign starting   = (state == RANGE_START);
  assign walk_valid = (state == RANGE_WALK) && !step_in_flight;
  assign ack_valid  = (state == RANGE_ACK);
  assign ack_line   = first[25:0];
  assign ack_count  = count;
  assign ack_txn    = txn;

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= RANGE_IDLE;
      step_in_flight <= 1'b0;
    end
    else begin
      case (state)
        RANGE_IDLE: begin
          if (take_valid)
            state <= RANGE_START;
        end
        RANGE_START: begin
          if (sum_step == 2'd2)
            state <= RANGE_DRAIN;
        end
        RANGE_DRAIN: begin
          if (pending_wait == '0 && !exempt_pending)
            state <= RANGE_WALK;
        end
        RANGE_WALK: begin
          if (walk_result && walk_advance && walk_set == '1)
            state <= RANGE_SNAPSHOT;
        end
        RANGE_SNAPSHOT: begin
          state <= RANGE_FINISH;
        end
        RANGE_FINISH: begin
          if (wb_wait == '0 && pending_wait == '0 && responses_drained)
            state <= RANGE_ACK;
        end
        RANGE_ACK: begin
          if (ack_sent)
            state <= RANGE_IDLE;
        end
        default: begin
          state <= RANGE_IDLE;
        end
      endcase
      if (walk_issue)
        step_in_flight <= 1'b1;
      else if (walk_result)
        step_in_flight <= 1'b0;
    end
  end

  // Range and walk position
  always_ff @(posedge clk) begin
    if (idle && take_valid) begin
      first    <= {1'b0, take_first};
      count    <= take_count;
      flush    <= take_flush;
      txn      <= take_txn;
      walk_set <= '0;
      walk_way <= '0;
    end
    else if (walk_result) begin
      walk_way <= walk_next_way;
      if (walk_advance)
        walk_set <= walk_set + 1'b1;
    end
  end

  // The end of the range is summed nine bits a cycle
  logic [26:0] count_wide;
  logic [9:0]  sum_part;

  assign count_wide = {1'b0, count};

  always_comb begin
    case (sum_step)
      2'd0:    sum_part = {1'b0, first[8:0]} + {1'b0, count_wide[8:0]};
      2'd1:    sum_part = {1'b0, first[17:9]} + {1'b0, count_wide[17:9]} + {9'd0, sum_carry};
      default: sum_part = {1'b0, first[26:18]} + {1'b0, count_wide[26:18]} + {9'd0, sum_carry};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!starting)
      sum_step <= 2'd0;
    else
      sum_step <= sum_step + 2'd1;
    sum_carry <= sum_part[9];
    if (starting) begin
      case (sum_step)
        2'd0:    last[8:0]   <= sum_part[8:0];
        2'd1:    last[17:9]  <= sum_part[8:0];
        default: last[26:18] <= sum_part[8:0];
      endcase
    end
  end

  // Entries allocated before the message, and those of exempt lookups. After the walk the
  // same flops hold the evictions still open, whose lines may lie in the range.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (state == RANGE_SNAPSHOT) begin
        pending_wait[i] <= pending_evicting[i];
      end
      else if (state == RANGE_FINISH) begin
        pending_wait[i] <= pending_wait[i] && pending_evicting[i];
      end
      else if (idle) begin
        pending_wait[i] <= (pending_valid[i] && !(pending_release && pending_release_index == INDEX_BITS'(i)))
                           || (pending_alloc && pending_alloc_index == INDEX_BITS'(i));
      end
      else begin
        if (pending_alloc && pending_alloc_exempt && pending_alloc_index == INDEX_BITS'(i))
          pending_wait[i] <= 1'b1;
        if (pending_release && pending_release_index == INDEX_BITS'(i))
          pending_wait[i] <= 1'b0;
      end
    end
  end

  // Writebacks still open at the end of the walk
  always_ff @(posedge clk) begin
    if (state == RANGE_SNAPSHOT)
      wb_wait <= wb_valid & ~wb_released;
    else
      wb_wait <= wb_wait & ~wb_released;
  end

endmodule
