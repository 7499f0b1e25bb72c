// ============================================================================
// cmc_slice_replace.sv: tree pseudo-LRU bits of the slice
// ============================================================================

module cmc_slice_replace
  import cmc_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic [SET_BITS-1:0] read_set,
  output logic [2:0]          read_bits,

  input  logic                update_valid,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [WAYS-1:0]     update_way,
  output logic                recent_valid,
  output logic [SET_BITS-1:0] recent_set,
  output logic [WAYS-1:0]     recent_way
);

  logic [2:0] tree [1 << SET_BITS];

  // The update is written a cycle late to keep the hit decode off the 384 flops, so a read of
  // the same set sees it through this bypass
  assign read_bits = (recent_valid && recent_set == read_set) ? plru_touch(tree[read_set], recent_way) : tree[read_set];

  always_ff @(posedge clk) begin
    if (reset)
      recent_valid <= 1'b0;
    else
      recent_valid <= update_valid;
    recent_set <= update_set;
    recent_way <= update_way;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < (1 << SET_BITS); s++) begin
      if (reset)
        tree[s] <= '0;
      else if (recent_valid && recent_set == SET_BITS'(s))
        tree[s] <= plru_touch(tree[s], recent_way);
    end
  end

endmodule
