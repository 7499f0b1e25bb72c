// ============================================================================
// cmc_slice_replace.sv: tree pseudo-LRU bits of the slice
// ============================================================================

module cmc_slice_replace
  import cmc_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic [SET_BITS-1:0] read_set,
  output logic [WAYS-1:0]     victim,

  input  logic                update_valid,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [WAYS-1:0]     update_way
);

  // Bit 0 points to the half holding the victim, bits 1 and 2 inside each half
  logic [2:0]          tree [1 << SET_BITS];
  logic [2:0]          bits;
  logic                pending_valid;
  logic [SET_BITS-1:0] pending_set;
  logic [WAYS-1:0]     pending_way;

  function automatic logic [2:0] touch(input logic [2:0] old, input logic [WAYS-1:0] way);
    logic [2:0] result;
    result = old;
    if (way[0] || way[1]) begin
      result[0] = 1'b1;
      result[1] = way[0];
    end
    else begin
      result[0] = 1'b0;
      result[2] = way[2];
    end
    touch = result;
  endfunction

  // The update is written a cycle late to keep the hit decode off the 384 flops, so a read of
  // the same set sees it through this bypass
  assign bits = (pending_valid && pending_set == read_set) ? touch(tree[read_set], pending_way) : tree[read_set];

  always_comb begin
    victim = '0;
    if (!bits[0])
      victim[{1'b0, bits[1]}] = 1'b1;
    else
      victim[{1'b1, bits[2]}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= update_valid;
    pending_set <= update_set;
    pending_way <= update_way;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < (1 << SET_BITS); s++) begin
      if (reset)
        tree[s] <= '0;
      else if (pending_valid && pending_set == SET_BITS'(s))
        tree[s] <= touch(tree[s], pending_way);
    end
  end

endmodule
