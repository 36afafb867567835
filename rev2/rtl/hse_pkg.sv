// ----------------------------------------------------------------------------
// hse_pkg.sv
// Shared sizes of the histogram engine
// ----------------------------------------------------------------------------

package hse_pkg;

  // --------------------------------------------------------------------------
  // Array sizes
  // --------------------------------------------------------------------------

  localparam int LANES   = 4;
  localparam int BANKS   = 8;
  localparam int SLOTS   = 32;
  localparam int ROWS    = 256;
  localparam int BINS    = 8;
  localparam int GROUPS  = ROWS / BINS;
  localparam int COUNT_W = 16;
  localparam int WORD_W  = 9;

  // --------------------------------------------------------------------------
  // Field widths
  // --------------------------------------------------------------------------

  localparam int COL_W      = 10;
  localparam int ROW_W      = 8;
  localparam int SLOT_W     = 5;
  localparam int BANK_W     = 3;
  localparam int GROUP_W    = 5;
  localparam int WORD_ROW_W = 4;
  localparam int INC_W      = 3;
  localparam int DATA_W     = 32;
  localparam int WORDS      = 512;

endpackage
