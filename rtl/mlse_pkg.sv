// Jackfish-MLSE constants
package mlse_pkg;

  // framing
  localparam int BLOCK_LEN  = 192;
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

  // tile storage
  localparam int RING_WINDOWS = WINDOWS + 2;
  localparam int RING_BITS    = $clog2(RING_WINDOWS);
  localparam int LLR_WORDS    = (BLOCK_LEN + 16 + LANES - 1) / LANES;
  localparam int WORD_BITS    = $clog2(LLR_WORDS);
  localparam int PAIR_BITS    = $clog2(BLOCK_LEN / 2);

  // number formats
  localparam int LVL_BITS    = 8;
  localparam int BM_BITS     = 6;
  localparam int PM_BITS     = 9;
  localparam int NORM_BITS   = 8;
  localparam int KERNEL_BITS = 12;
  localparam int KERNEL_TERMS = 7;

  // trellis
  localparam int STATES      = 4;
  localparam int TRANSITIONS = 8;

  // Metrics of one step spread by at most 126, so a metric taken relative to
  // state 0 is exact in NORM_BITS.
  function automatic logic [STATES-1:1][NORM_BITS-1:0] normalized(
    input logic [STATES-1:0][PM_BITS-1:0] metric
  );
    for (int state = 1; state < STATES; state++) begin
      normalized[state] = NORM_BITS'(metric[state] - metric[0]);
    end
  endfunction

  // tile buses between capture and schedule
  typedef struct packed {
    logic                 start;
    logic [RING_BITS-1:0] base;
    logic [1:0]           lane;
    logic                 drop;
  } block_frame_t;

  typedef struct packed {
    logic [RING_BITS-1:0] forward_window;
    logic [2:0]           forward_pair;
    logic [RING_BITS-1:0] acquisition_window;
    logic [RING_BITS-1:0] backward_window;
    logic [2:0]           descending_pair;
  } sample_read_t;

  // adaptation
  localparam int ADAPT_LAG  = 24;
  localparam int TAG_BITS   = 5;
  localparam int BLOCK_BITS = 16;

  // configuration
  localparam int MU_BITS   = 4;
  localparam int POS_BITS  = 8;
  localparam int RESET_MU  = 8;
  localparam int RESET_POS = 64;
  localparam logic [15:0] ID_CODE = 16'h4A46;

  // top-level buses
  typedef logic [KERNEL_TERMS-1:0][KERNEL_BITS-1:0] kernel_t;

  typedef struct packed {
    logic                           adapt_en;
    logic [MU_BITS-1:0]             mu;
    logic [POS_BITS-1:0]            pos;
    logic                           preload;
    logic [BLOCK_BITS-1:0]          boundary;
    kernel_t                        kernel;
  } cfg_bundle_t;

  typedef struct packed {
    logic [BLOCK_BITS-1:0]          number;
    logic                           running;
    logic                           late;
    kernel_t                        kernel;
  } status_t;

  typedef struct packed {
    logic                           rst;
    logic                           valid;
    logic [LANES*SMP_BITS-1:0]      data;
    logic [1:0]                     lane;
    logic [8*LVL_BITS-1:0]          lvl;
    logic [POS_BITS-1:0]            pos;
    logic [TAG_BITS-1:0]            tag;
  } tile_feed_t;

  typedef struct packed {
    logic                           llr_valid;
    logic [LANES-1:0]               llr_own;
    logic [LANES*LLR_BITS-1:0]      llr_data;
    logic                           adp_valid;
    logic [TAG_BITS-1:0]            adp_tag;
    logic [SMP_BITS-1:0]            adp_smp;
    logic [2:0]                     adp_dec;
  } tile_result_t;

  typedef struct packed {
    logic                           llr_valid;
    logic [LANES*LLR_BITS-1:0]      llr_data;
  } collect_t;

endpackage
