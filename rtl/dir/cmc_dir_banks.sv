// ============================================================================
// cmc_dir_banks.sv: eight entry banks and their clear after reset
// ============================================================================

module cmc_dir_banks
  import cmc_dir_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         read_valid,
  input  logic         read_group,
  input  logic [7:0]   read_address,
  input  logic         l_group,
  output entry_t [3:0] read_data,

  input  logic [7:0]   drain_valid,
  input  logic [7:0]   drain_address [8],
  input  entry_t [7:0] drain_data,

  output logic         clear_done
);

  logic       clearing;
  logic [7:0] clear_address;
  logic [31:0] bank_data [8];

  // Every word is written to zero once after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
      clear_done    <= 1'b0;
    end
    else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Bank b holds way b[1:0] of group b[2]
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        read_here;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign read_here  = read_valid && (read_group == b[2]);
    assign enable     = clearing || read_here || drain_valid[b];
    assign write      = clearing || (!read_here && drain_valid[b]);
    assign address    = clearing  ? clear_address
                      : read_here ? read_address
                      : drain_address[b];
    assign write_data = clearing ? 32'd0 : drain_data[b];

    cmc_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_data[w] = l_group ? bank_data[4 + w] : bank_data[w];
    end
  end

endmodule
