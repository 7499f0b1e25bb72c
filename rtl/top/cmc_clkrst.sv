// ============================================================================
// cmc_clkrst.sv: reset synchronisers and register clock divider
// ============================================================================

module cmc_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_enable,
  input  logic reg_port_idle,
  output logic reg_clk,
  output logic reg_phase,
  output logic core_reset_early,
  output logic core_reset,
  output logic partition_rst_n,
  output logic reg_reset_early,
  output logic reg_reset
);

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  logic core_release;
  logic reg_release;

  cmc_sync2 u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_release)
  );

  cmc_sync2 u_reg_sync (
    .clk      (clk),
    .async_in (reg_rst_n),
    .sync_out (reg_release)
  );

  assign core_reset_early = ~core_release;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_reset_q;

  always_ff @(posedge clk) begin
    core_reset_q <= ~core_release;
  end

  assign core_reset = core_reset_q;

  // The partitions take the synchronised reset unregistered, as the top's early copy, because
  // they register it again. Their L2 ports then go quiet with the top's own ports, and their
  // logic enters reset with the top's.
  assign partition_rst_n = core_release;

  // ==========================================================================
  // Register clock
  // ==========================================================================

  // reg_clk rises at every clk edge that ends a cycle with the toggle high
  logic toggle;
  logic reg_edge;
  logic full_reset;
  logic reg_reset_q;

  assign reg_edge   = toggle;
  assign full_reset = ~core_release & ~reg_release;

  // The toggle stops only once the register domain holds its reset with the
  // AXI4-Lite ready and valid outputs and irq low. Stopping earlier would
  // freeze those outputs at their last values through a full reset.
  always_ff @(posedge clk) begin
    if (full_reset & reg_reset_q & reg_port_idle)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  cmc_icg u_reg_clk_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (test_enable),
    .gated_clk   (reg_clk)
  );

  assign reg_phase = toggle;

  // ==========================================================================
  // Register-domain reset
  // ==========================================================================

  logic reg_reset_early_q;
  logic release_armed;

  // Released on the second reg_clk edge after the synchronised release
  always_ff @(posedge clk) begin
    if (~reg_release) begin
      reg_reset_early_q <= 1'b1;
      release_armed     <= 1'b0;
    end else if (reg_edge) begin
      if (release_armed)
        reg_reset_early_q <= 1'b0;
      release_armed <= 1'b1;
    end
  end

  assign reg_reset_early = reg_reset_early_q;

  // Register-domain registers take their reset one reg_clk edge after the
  // early copy, which lowers the AXI4-Lite ready and valid outputs first.
  always_ff @(posedge reg_clk) begin
    reg_reset_q <= reg_reset_early_q;
  end

  assign reg_reset = reg_reset_q;

endmodule
