// ============================================================================
// cmc_slice_response.sv: lookup response register and skid queue
// ============================================================================

module cmc_slice_response (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [135:0] push_data,
  output logic [2:0]   occupancy,

  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [135:0] l2_rsp_data
);

  localparam int SKID = 3;

  logic [135:0] skid [SKID];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [1:0]   skid_count;
  logic         output_free;
  logic         skid_pop;
  logic         skid_push;
  logic         output_load;

  assign output_free = !l2_rsp_valid || l2_rsp_ready;
  assign skid_pop    = output_free && (skid_count != 2'd0);
  assign skid_push   = push_valid && !(output_free && (skid_count == 2'd0));
  assign output_load = output_free && (skid_pop || push_valid);
  assign occupancy   = {1'b0, skid_count} + {2'd0, l2_rsp_valid};

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      skid_count    <= '0;
      l2_rsp_valid  <= 1'b0;
    end
    else begin
      if (skid_pop)
        read_pointer <= (read_pointer == 2'(SKID - 1)) ? 2'd0 : read_pointer + 2'd1;
      if (skid_push)
        write_pointer <= (write_pointer == 2'(SKID - 1)) ? 2'd0 : write_pointer + 2'd1;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (output_free)
        l2_rsp_valid <= skid_pop || push_valid;
    end
  end

  // Output register
  logic output_clk;

  cmc_icg u_output_icg (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_rsp_data <= skid_pop ? skid[read_pointer] : push_data;
  end

  // Skid entries, loaded only while the L2 holds off
  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic gated_clk;
    logic load;

    assign load = skid_push && (write_pointer == 2'(i));

    cmc_icg u_icg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [135:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign skid[i] = stored;
  end

endmodule
