// LLRs of one block and the output words.
// An LLR is stored at its output position, lane plus payload index, modulo
// BLOCK_LEN. The L positions that a block fills are consecutive, so modulo L
// they never collide, and output lane i of word k always reads position
// 24k + i, so each lane needs only an LLR_WORDS-way mux and no shifter.
module tile_llr_store
  import mlse_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,

  input  logic                               write,
  input  logic [PAIR_BITS-1:0]               write_pair,
  input  logic [1:0][LLR_BITS-1:0]           write_llr,
  input  logic [1:0]                         lane,

  input  logic                               read,
  input  logic [WORD_BITS-1:0]               read_word,
  output logic                               llr_valid,
  output logic [LANES-1:0]                   llr_own,
  output logic [LANES*LLR_BITS-1:0]          llr_data
);

  localparam int PAIRS = BLOCK_LEN / 2;
  localparam int LANE_PAIRS = LANES / 2;
  localparam int PAIR_LANE_STEP = 4;

  typedef logic [1:0][LLR_BITS-1:0] pair_t;

  // position pair of a payload pair: lane / 2 + j, modulo L / 2
  logic [PAIR_BITS-1:0] write_position;

  always_comb begin
    int position;
    position = int'(write_pair) + PAIR_LANE_STEP * int'(lane);
    write_position = PAIR_BITS'(position % PAIRS);
  end

  pair_t entry [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_entry
    logic entry_clock;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_position == PAIR_BITS'(p)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    pair_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= write_llr;
    end

    assign entry[p] = stored;
  end

  // output words
  logic [LANE_PAIRS-1:0] owned;
  pair_t                 word_pairs [LANE_PAIRS];

  for (genvar m = 0; m < LANE_PAIRS; m++) begin : g_lane
    pair_t choices [LLR_WORDS];

    for (genvar k = 0; k < LLR_WORDS; k++) begin : g_word
      assign choices[k] = entry[(LANE_PAIRS * k + m) % PAIRS];
    end

    always_comb begin
      int position;
      int start;
      position = LANE_PAIRS * int'(read_word) + m;
      start = PAIR_LANE_STEP * int'(lane);
      owned[m] = read && position >= start && position < start + PAIRS;
      word_pairs[m] = choices[read_word];
    end
  end

  always_ff @(posedge clk) begin
    llr_valid <= |owned;
    for (int m = 0; m < LANE_PAIRS; m++) begin
      llr_own[2*m] <= owned[m];
      llr_own[2*m+1] <= owned[m];
      llr_data[2*LLR_BITS*m +: 2*LLR_BITS] <= owned[m] ? word_pairs[m] : '0;
    end
  end

endmodule
