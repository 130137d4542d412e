// ============================================================================
// vsw_pkg.sv   Shared sizes and primitive field positions
// ============================================================================

package vsw_pkg;

  // Size parameter
  localparam int TILE_BIN_COLS = 3;
  localparam int TILE_ROWS     = 4;
  localparam int BINS_PER_TILE = TILE_ROWS * TILE_BIN_COLS;
  localparam int NUM_TILES     = 8;
  localparam int NUM_BINS      = NUM_TILES * BINS_PER_TILE;
  localparam int NUM_BANKS     = 4;

  // Flow control
  localparam int SLOT_DEPTH    = 10;
  localparam int WINDOW        = 10;
  localparam int RESERVE       = 1;

  // Widths
  localparam int PRIM_W        = 208;
  localparam int WORD_W        = 32;
  localparam int LINE_W        = 256;
  localparam int BIN_W         = 7;
  localparam int LOCAL_BIN_W   = 4;
  localparam int TILE_W        = 3;
  localparam int SUM_W         = 32;

  // Primitive fields
  localparam int EDGE_W        = 62;
  localparam int A_LSB         = 0;
  localparam int B_LSB         = 16;
  localparam int C_LSB         = 32;
  localparam int X_MIN_LSB     = 186;
  localparam int X_MAX_LSB     = 191;
  localparam int Y_MIN_LSB     = 196;
  localparam int Y_MAX_LSB     = 199;
  localparam int INCLUSIVE_BIT = 202;
  localparam int EDGE_EN_LSB   = 203;
  localparam int NEGATE_BIT    = 206;
  localparam int PASS_END_BIT  = 207;

endpackage
