// ============================================================================
// cmc_pkg.sv: shared widths, fields and message codes
// ============================================================================

package cmc_pkg;

  // Addresses
  localparam int LINE_BITS   = 26;
  localparam int TILE_BITS   = 6;
  localparam int LINE_DATA   = 128;

  // L2 channels
  localparam int REQ_BITS    = 64;
  localparam int CHAN_BITS   = 136;

  localparam int REQ_WRITE   = 62;
  localparam int REQ_ID_HI   = 61;
  localparam int REQ_ID_LO   = 56;
  localparam int REQ_LINE_HI = 55;
  localparam int REQ_LINE_LO = 30;
  localparam int REQ_TILE_HI = 29;
  localparam int REQ_TILE_LO = 24;

  localparam logic [1:0] WB_KIND_READ    = 2'd0;
  localparam logic [1:0] WB_KIND_ADDRESS = 2'd1;
  localparam logic [1:0] WB_KIND_DATA    = 2'd2;

  localparam logic [1:0] FILL_KIND_LINE  = 2'd0;
  localparam logic [1:0] FILL_KIND_DONE  = 2'd1;

  // Link flit
  localparam int FLIT_BITS     = 72;
  localparam int FLIT_VALID    = 71;
  localparam int FLIT_CLASS    = 70;
  localparam int FLIT_TYPE_HI  = 69;
  localparam int FLIT_TYPE_LO  = 66;
  localparam int FLIT_PEND_HI  = 65;
  localparam int FLIT_PEND_LO  = 60;
  localparam int FLIT_LINE_HI  = 59;
  localparam int FLIT_LINE_LO  = 34;
  localparam int FLIT_COUNT_HI = 33;
  localparam int FLIT_COUNT_LO = 8;
  localparam int FLIT_TXN_HI   = 5;
  localparam int FLIT_TXN_LO   = 0;

  localparam logic CLASS_REQUEST  = 1'b0;
  localparam logic CLASS_RESPONSE = 1'b1;

  // Up link, request class
  localparam logic [3:0] UP_GETS = 4'd0;
  localparam logic [3:0] UP_GETM = 4'd1;
  localparam logic [3:0] UP_PUTS = 4'd2;
  localparam logic [3:0] UP_PUTM = 4'd3;

  // Up link, response class
  localparam logic [3:0] UP_INV_ACK   = 4'd0;
  localparam logic [3:0] UP_FLUSH_ACK = 4'd1;
  localparam logic [3:0] UP_RANGE_ACK = 4'd2;
  localparam logic [3:0] UP_GRANT_ACK = 4'd3;

  // Down link, request class
  localparam logic [3:0] DOWN_INV   = 4'd0;
  localparam logic [3:0] DOWN_FLUSH = 4'd1;
  localparam logic [3:0] DOWN_RANGE = 4'd2;

  // Down link, response class
  localparam logic [3:0] DOWN_GRANT_S = 4'd0;
  localparam logic [3:0] DOWN_GRANT_M = 4'd1;

  localparam int LINK_CREDITS = 4;

  // Transition command
  localparam int CMD_FLUSH    = 63;
  localparam int CMD_TAG_HI   = 59;
  localparam int CMD_TAG_LO   = 56;
  localparam int CMD_FIRST_HI = 51;
  localparam int CMD_FIRST_LO = 26;
  localparam int CMD_COUNT_HI = 25;
  localparam int CMD_COUNT_LO = 0;

endpackage
