// ============================================================================
// cmc_cmd_queue.sv: front-end command queue and issue counter
// ============================================================================

module cmc_cmd_queue
  import cmc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_reset_early,
  input  logic        test_enable,

  // Front end
  input  logic        fe_cmd_valid,
  output logic        fe_cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fe_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Directory
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,

  // Credit returns after each partition's memory clear
  input  logic [7:0]  slice_credit,
  input  logic [7:0]  dir_credit,

  output logic [31:0] issued_count,
  output logic        core_clearing
);

  localparam int DEPTH      = 8;
  localparam int ENTRY_BITS = 57;
  localparam int GATE_PARTS = 3;
  localparam int PART_BITS  = ENTRY_BITS / GATE_PARTS;

  // ==========================================================================
  // Clearing
  // ==========================================================================

  // Every receiver returns its credits only after its memory clear, so the
  // first credit from each partition marks the end of its clear.
  logic       dir_cleared;
  logic [3:0] slice_cleared;
  logic       core_clearing_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dir_cleared   <= 1'b0;
      slice_cleared <= 4'd0;
    end else begin
      dir_cleared <= dir_cleared | (|dir_credit);
      for (int slice = 0; slice < 4; slice++)
        slice_cleared[slice] <= slice_cleared[slice] | (|slice_credit[2*slice +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    core_clearing_q <= core_reset | ~dir_cleared | ~(&slice_cleared);
  end

  assign core_clearing = core_clearing_q;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic                  fe_cmd_ready_q;
  logic                  cmd_valid_q;
  logic                  push;
  logic                  pop;
  logic [2:0]            write_index;
  logic [2:0]            read_index;
  logic [3:0]            fill;
  logic [3:0]            fill_next;
  logic [ENTRY_BITS-1:0] incoming;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;

  assign push = fe_cmd_valid & fe_cmd_ready_q;
  assign pop  = cmd_valid_q & cmd_ready;

  // Reserved fields are dropped
  assign incoming = {fe_cmd_data[CMD_FLUSH],
                     fe_cmd_data[CMD_TAG_HI:CMD_TAG_LO],
                     fe_cmd_data[CMD_FIRST_HI:CMD_FIRST_LO],
                     fe_cmd_data[CMD_COUNT_HI:CMD_COUNT_LO]};

  // Each entry's registers are clocked by three gates of one enable, 19
  // registers each. One gate for all 57 led its registers by 119 to 127 ps
  // at SS through its subtree, which the enable lost from its budget.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;

    assign entry_enable = push & (write_index == 3'(entry));

    for (genvar part = 0; part < GATE_PARTS; part++) begin : g_part
      logic                 part_clk;
      logic [PART_BITS-1:0] stored;

      cmc_icg u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (test_enable),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk) begin
        stored <= incoming[part*PART_BITS +: PART_BITS];
      end

      assign entries[entry][part*PART_BITS +: PART_BITS] = stored;
    end
  end

  assign fill_next = fill + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      fill        <= 4'd0;
    end else begin
      if (push)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      fill <= fill_next;
    end
  end

  // ==========================================================================
  // Front-end ready
  // ==========================================================================

  // Written without the fill adder to keep the fe_cmd_valid path short
  logic full_next;

  assign full_next = ((fill == 4'(DEPTH)) | ((fill == 4'(DEPTH - 1)) & push)) & ~pop;

  always_ff @(posedge clk) begin
    fe_cmd_ready_q <= ~core_reset_early & ~core_reset & ~core_clearing_q & ~full_next;
  end

  assign fe_cmd_ready = fe_cmd_ready_q;

  // ==========================================================================
  // Head register
  // ==========================================================================

  // The head is copied into its own register so that the directory's inputs
  // come straight from flops. The copy stays in storage until it is taken.
  logic [2:0]            head_index;
  logic                  head_load;
  logic                  head_available;
  logic                  head_enable;
  logic [ENTRY_BITS-1:0] head;

  assign head_index     = pop ? read_index + 3'd1 : read_index;
  assign head_load      = pop | ~cmd_valid_q;
  assign head_available = pop ? (fill > 4'd1) : (fill != 4'd0);

  always_ff @(posedge clk) begin
    if (core_reset_early | core_reset)
      cmd_valid_q <= 1'b0;
    else if (head_load)
      cmd_valid_q <= head_available;
  end

  // Three gates, as for the entries
  assign head_enable = head_load & head_available;

  for (genvar part = 0; part < GATE_PARTS; part++) begin : g_head_part
    logic                 part_clk;
    logic [PART_BITS-1:0] stored;

    cmc_icg u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      stored <= entries[head_index][part*PART_BITS +: PART_BITS];
    end

    assign head[part*PART_BITS +: PART_BITS] = stored;
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_data  = {head[56], 3'd0, head[55:52], 4'd0, head[51:26], head[25:0]};

  // ==========================================================================
  // Issue counter
  // ==========================================================================

  cmc_event_counter u_issue_counter (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .count_event (push),
    .count       (issued_count)
  );

endmodule
