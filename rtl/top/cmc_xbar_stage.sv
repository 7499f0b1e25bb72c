// ============================================================================
// cmc_xbar_stage.sv: one register stage of the read-return bus
// ============================================================================

module cmc_xbar_stage #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset and no enable, so every stage delays the bus by exactly one cycle
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
