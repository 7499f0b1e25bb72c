// ============================================================================
// cmc_link_rx.sv: credited link receiver with class buffers
// ============================================================================

module cmc_link_rx #(
  // 0 where the receiver takes every response in the cycle it arrives
  parameter bit RESPONSE_BUFFER = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        credit_enable,
  input  logic [71:0] link_flit,
  output logic [1:0]  link_credit,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [70:0] request_payload,
  output logic        response_valid,
  input  logic        response_ready,
  output logic [70:0] response_payload
);

  logic [71:0] flit;
  logic [1:0]  arrives;
  logic [1:0]  valid;
  logic [1:0]  ready;
  logic [1:0]  consume;
  logic [1:0]  push;
  logic [1:0]  pop;
  logic [2:0]  count [2];
  logic [1:0]  head [2];
  logic [1:0]  tail [2];
  logic [70:0] entry [2][4];
  logic [70:0] payload [2];
  logic [2:0]  owed [2];
  logic        initial_done;
  logic        unused_pop;

  // Input register
  always_ff @(posedge clk) begin
    if (reset)
      flit[71] <= 1'b0;
    else
      flit[71] <= link_flit[71];
  end

  always_ff @(posedge clk) begin
    flit[70:0] <= link_flit[70:0];
  end

  assign ready = {response_ready, request_ready};

  // Class buffers; an empty buffer passes the input register through
  for (genvar c = 0; c < 2; c++) begin : g_class
    localparam bit BUFFERED = (c == 0) || RESPONSE_BUFFER;

    assign arrives[c] = flit[71] && (flit[70] == c[0]);
    assign consume[c] = valid[c] && ready[c];

    if (BUFFERED) begin : g_buffer
      assign valid[c]   = (count[c] != 3'd0) || arrives[c];
      assign payload[c] = (count[c] != 3'd0) ? entry[c][head[c]] : flit[70:0];
      assign push[c]    = arrives[c] && !((count[c] == 3'd0) && consume[c]);
      assign pop[c]     = consume[c] && (count[c] != 3'd0);

      always_ff @(posedge clk) begin
        if (reset) begin
          count[c] <= 3'd0;
          head[c]  <= 2'd0;
          tail[c]  <= 2'd0;
        end
        else begin
          count[c] <= count[c] + {2'b00, push[c]} - {2'b00, pop[c]};
          if (push[c])
            tail[c] <= tail[c] + 2'd1;
          if (pop[c])
            head[c] <= head[c] + 2'd1;
        end
      end

      for (genvar i = 0; i < 4; i++) begin : g_entry
        always_ff @(posedge clk) begin
          if (push[c] && (tail[c] == i[1:0]))
            entry[c][i] <= flit[70:0];
        end
      end
    end
    else begin : g_direct
      assign valid[c]   = arrives[c];
      assign payload[c] = flit[70:0];
      assign push[c]    = 1'b0;
      assign pop[c]     = 1'b0;
      assign count[c]   = 3'd0;
      assign head[c]    = 2'd0;
      assign tail[c]    = 2'd0;

      for (genvar i = 0; i < 4; i++) begin : g_entry
        assign entry[c][i] = '0;
      end
    end

    // Credit return: four at the start, then one per flit consumed
    always_ff @(posedge clk) begin
      if (reset) begin
        owed[c]        <= 3'd0;
        link_credit[c] <= 1'b0;
      end
      else if (credit_enable && !initial_done) begin
        owed[c]        <= 3'd3;
        link_credit[c] <= 1'b1;
      end
      else begin
        owed[c]        <= owed[c] + {2'b00, consume[c]} - {2'b00, (owed[c] != 3'd0) || consume[c]};
        link_credit[c] <= (owed[c] != 3'd0) || consume[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      initial_done <= 1'b0;
    else if (credit_enable)
      initial_done <= 1'b1;
  end

  assign unused_pop = ^pop;

  // Outputs
  assign request_valid    = valid[0];
  assign request_payload  = payload[0];
  assign response_valid   = valid[1];
  assign response_payload = payload[1];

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

  for (genvar c = 0; c < 2; c++) begin : g_check
    localparam bit BUFFERED = (c == 0) || RESPONSE_BUFFER;

    if (BUFFERED) begin : g_buffer
      always_ff @(posedge clk) begin
        if (!reset && reset_seen) begin
          assert (!(push[c] && (count[c] == 3'd4)))
            else $error("cmc_link_rx: class buffer overflow");
        end
      end
    end
    else begin : g_direct
      always_ff @(posedge clk) begin
        if (!reset && reset_seen) begin
          assert (!arrives[c] || ready[c])
            else $error("cmc_link_rx: unbuffered response not taken");
        end
      end
    end
  end
`endif

endmodule
