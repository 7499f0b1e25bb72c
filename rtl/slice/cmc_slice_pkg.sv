// ============================================================================
// cmc_slice_pkg.sv: types and helpers of the slice partition
// ============================================================================

package cmc_slice_pkg;

  // Sizes
  localparam int SET_BITS   = 7;
  localparam int TAG_BITS   = 19;
  localparam int INDEX_BITS = 6;
  localparam int WAYS       = 4;
  localparam int WB_ENTRIES = 4;

  // Way state in the tag word
  localparam logic [2:0] STATE_INVALID  = 3'd0;
  localparam logic [2:0] STATE_SHARED   = 3'd1;
  localparam logic [2:0] STATE_MODIFIED = 3'd2;

  // Range messages carry the command's flush bit in a reserved flit bit
  localparam int FLIT_RANGE_FLUSH = 6;

  // Writeback buffer entry kinds
  localparam logic [1:0] WB_SHARED_EVICT   = 2'd0;
  localparam logic [1:0] WB_MODIFIED_EVICT = 2'd1;
  localparam logic [1:0] WB_FLUSH          = 2'd2;
  localparam logic [1:0] WB_WALK           = 2'd3;

  typedef struct packed {
    logic        write;
    logic [5:0]  id;
    logic [25:0] line;
    logic [5:0]  tile;
    logic [1:0]  state;
    logic        exempt;
  } lookup_t;

  function automatic logic line_in_range(input logic [25:0] line,
                                         input logic [26:0] first,
                                         input logic [26:0] last);
    line_in_range = ({1'b0, line} >= first) && ({1'b0, line} < last);
  endfunction

  function automatic logic [127:0] write_tile(input logic [127:0] data,
                                              input logic [5:0]   tile,
                                              input logic [1:0]   state);
    logic [127:0] result;
    result = data;
    result[{tile, 1'b0} +: 2] = state;
    write_tile = result;
  endfunction

endpackage
