// Jackfish-MLSE constants
package mlse_pkg;

  // framing
  localparam int BLOCK_LEN  = 128;
  localparam int LANES      = 24;
  localparam int SMP_BITS   = 7;
  localparam int LLR_BITS   = 6;
  localparam int OVERLAP    = 16;
  localparam int WINDOW_LEN = 16;
  localparam int WINDOWS    = BLOCK_LEN / WINDOW_LEN + 2;
  localparam int TILES      = 16;

  // tile schedule
  localparam int SLOT_CYCLES = WINDOW_LEN / 2;
  localparam int TILE_LAT    = SLOT_CYCLES * WINDOWS + 16;
  localparam int LATENCY     = TILE_LAT + 6;

  // number formats
  localparam int LVL_BITS    = 8;
  localparam int BM_BITS     = 6;
  localparam int PM_BITS     = 9;
  localparam int KERNEL_BITS = 12;
  localparam int KERNEL_TERMS = 7;

  // adaptation
  localparam int ADAPT_LAG  = 24;
  localparam int TAG_BITS   = 5;
  localparam int BLOCK_BITS = 16;

endpackage
