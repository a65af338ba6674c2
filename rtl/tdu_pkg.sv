// ============================================================================
// tdu_pkg.sv  Shared sizes and address folds
// ============================================================================

package tdu_pkg;

  // Sizes
  localparam int NUM_SLICES   = 8;
  localparam int NUM_LANES    = 4;
  localparam int SLICE_BITS   = 3;
  localparam int LANE_BITS    = 2;
  localparam int DESC_BITS    = 3;
  localparam int NUM_DESC     = 8;
  localparam int COORD_BITS   = 11;
  localparam int TEXEL_BITS   = 2;
  localparam int REQ_TAG_BITS = 8;
  localparam int LINE_BITS    = 6;
  localparam int TAG_BITS     = 19;
  localparam int BLOCK_BITS   = 128;
  localparam int QUAD_BITS    = 128;
  localparam int ADDR_BITS    = 40;
  localparam int BASE_BITS    = 36;
  localparam int PITCH_BITS   = 12;

  // Link depths
  localparam int REQ_CREDITS  = 4;
  localparam int MISS_CREDITS = 2;
  localparam int FILL_CREDITS = 16;
  localparam int RESP_CREDITS = 4;

  // Tag word
  localparam int TAG_WORD_BITS = 21;
  localparam int TAG_VALID_BIT = 20;
  localparam int TAG_PEND_BIT  = 19;

  typedef logic [DESC_BITS-1:0]  desc_t;
  typedef logic [COORD_BITS-1:0] coord_t;
  typedef logic [LINE_BITS-1:0]  line_t;
  typedef logic [TAG_BITS-1:0]   tag_t;

  // Slice fold
  function automatic logic [SLICE_BITS-1:0] slice_of(desc_t desc, coord_t bx, coord_t by);
    logic [SLICE_BITS-1:0] slice;
    slice[0] = bx[0] ^ by[1] ^ desc[0];
    slice[1] = by[0] ^ desc[1];
    slice[2] = bx[1] ^ by[1] ^ bx[4] ^ by[4] ^ desc[2];
    return slice;
  endfunction

  // Line fold
  function automatic line_t line_of(desc_t desc, coord_t bx, coord_t by);
    line_t line;
    line[0] = bx[0] ^ bx[3];
    line[1] = by[0] ^ by[3];
    line[2] = bx[1];
    line[3] = bx[2] ^ desc[0];
    line[4] = by[1] ^ desc[1];
    line[5] = by[2] ^ desc[2];
    return line;
  endfunction

  // Tag
  function automatic tag_t tag_of(desc_t desc, coord_t bx, coord_t by);
    return {desc, bx[10:3], by[10:3]};
  endfunction

endpackage
