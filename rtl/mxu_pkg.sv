// ----------------------------------------------------------------------------
// mxu_pkg.sv : sizes and codes shared by every unit
// ----------------------------------------------------------------------------
package mxu_pkg;

  // Array shape
  localparam int COLUMNS      = 8;
  localparam int ROWS         = 8;
  localparam int BANDS        = 4;
  localparam int BAND_ROWS    = 2;

  // Widths
  localparam int OPERAND_BITS = 32;
  localparam int WORD_BITS    = 256;
  localparam int SUM_BITS     = 32;
  localparam int STEP_BITS    = 7;
  localparam int HOP_BITS     = 3;

  // Precision codes
  localparam logic [1:0] PREC_INT8 = 2'd0;
  localparam logic [1:0] PREC_INT4 = 2'd1;
  localparam logic [1:0] PREC_INT2 = 2'd2;

  // Psum banks
  localparam int PSUM_WORDS   = 128;
  localparam int PSUM_LATENCY = 12;
  localparam int BYPASS_WORDS = 12;

  // Top buffers
  localparam int BANK_WORDS   = 256;
  localparam int WEIGHT_SLOTS = 32;
  localparam int EGRESS_DEPTH = 16;
  localparam int MIN_TILE_GAP = 23;

endpackage
