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
  logic [2:0] tree [1 << SET_BITS];
  logic [2:0] bits;

  assign bits = tree[read_set];

  always_comb begin
    victim = '0;
    if (!bits[0])
      victim[{1'b0, bits[1]}] = 1'b1;
    else
      victim[{1'b1, bits[2]}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < (1 << SET_BITS); s++) begin
      if (reset) begin
        tree[s] <= '0;
      end
      else if (update_valid && update_set == SET_BITS'(s)) begin
        if (update_way[0] || update_way[1]) begin
          tree[s][0] <= 1'b1;
          tree[s][1] <= update_way[0];
        end
        else begin
          tree[s][0] <= 1'b0;
          tree[s][2] <= update_way[2];
        end
      end
    end
  end

endmodule
