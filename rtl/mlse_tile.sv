// One MLSE tile: capture, three recursions, LLRs and the adaptation tuple.
module mlse_tile
  import mlse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              smp_valid,
  input  logic [LANES*SMP_BITS-1:0]         smp_data,
  input  logic                              smp_first,
  input  logic [1:0]                        smp_lane,
  input  logic [TRANSITIONS*LVL_BITS-1:0]   lvl_data,
  input  logic [POS_BITS-1:0]               cfg_pos,
  input  logic [TAG_BITS-1:0]               cfg_tag,

  output logic                              llr_valid,
  output logic [LANES-1:0]                  llr_own,
  output logic [LANES*LLR_BITS-1:0]         llr_data,

  output logic                              adp_valid,
  output logic [TAG_BITS-1:0]               adp_tag,
  output logic [SMP_BITS-1:0]               adp_smp,
  output logic [2:0]                        adp_dec,

  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // framing and sample reads
  block_frame_t                          frame;
  logic [RING_WINDOWS-1:0]               protected_windows;
  sample_read_t                          read;
  logic [1:0][SMP_BITS-1:0]              forward_samples;
  logic [1:0][SMP_BITS-1:0]              acquisition_samples;
  logic [1:0][SMP_BITS-1:0]              backward_samples;

  // schedule
  logic [TRANSITIONS-1:0][LVL_BITS-1:0]  front_levels;
  logic [TRANSITIONS-1:0][LVL_BITS-1:0]  back_levels;
  logic                                  forward_active;
  logic                                  forward_start;
  logic                                  acquisition_active;
  logic                                  acquisition_start;
  logic                                  backward_active;
  logic                                  backward_start;
  logic                                  alpha_write;
  logic                                  alpha_write_buffer;
  logic [2:0]                            alpha_write_pair;
  logic                                  alpha_read_buffer;
  logic [2:0]                            alpha_read_pair;
  logic                                  llr_write;
  logic [PAIR_BITS-1:0]                  llr_pair;
  logic [1:0]                            back_lane;
  logic                                  tap_read;
  logic [POS_BITS-1:0]                   tap_pair;
  logic [POS_BITS-1:0]                   back_pos;
  logic [TAG_BITS-1:0]                   back_tag;
  logic                                  tuple_send;
  logic                                  word_send;
  logic [WORD_BITS-1:0]                  word_index;

  // recursions
  logic [STATES*STATES-1:0][BM_BITS:0]   forward_sum;
  logic [STATES*STATES-1:0][BM_BITS:0]   acquisition_sum;
  logic [STATES*STATES-1:0][BM_BITS:0]   backward_sum;
  logic [TRANSITIONS-1:0][BM_BITS-1:0]   forward_gamma [2];
  logic [TRANSITIONS-1:0][BM_BITS-1:0]   acquisition_gamma [2];
  logic [TRANSITIONS-1:0][BM_BITS-1:0]   backward_gamma [2];
  logic [STATES-1:0][PM_BITS-1:0]        forward_metric;
  logic [STATES-1:0][PM_BITS-1:0]        forward_intermediate;
  logic [STATES-1:0][PM_BITS-1:0]        acquired;
  logic [STATES-1:0][PM_BITS-1:0]        backward_metric;
  logic [STATES-1:0][PM_BITS-1:0]        backward_intermediate;

  // LLRs
  logic [1:0][STATES-1:1][NORM_BITS-1:0] read_alpha;
  logic [1:0][LLR_BITS-1:0]              llr;
  logic [1:0]                            decision;

  tile_capture u_capture (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .smp_valid           (smp_valid),
    .smp_data            (smp_data),
    .smp_first           (smp_first),
    .smp_lane            (smp_lane),
    .frame               (frame),
    .protected_windows   (protected_windows),
    .read                (read),
    .forward_samples     (forward_samples),
    .acquisition_samples (acquisition_samples),
    .backward_samples    (backward_samples)
  );

  tile_ctrl u_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .smp_first           (smp_first),
    .lvl_data            (lvl_data),
    .cfg_pos             (cfg_pos),
    .cfg_tag             (cfg_tag),
    .frame               (frame),
    .protected_windows   (protected_windows),
    .read                (read),
    .front_levels        (front_levels),
    .back_levels         (back_levels),
    .forward_active      (forward_active),
    .forward_start       (forward_start),
    .acquisition_active  (acquisition_active),
    .acquisition_start   (acquisition_start),
    .backward_active     (backward_active),
    .backward_start      (backward_start),
    .alpha_write         (alpha_write),
    .alpha_write_buffer  (alpha_write_buffer),
    .alpha_write_pair    (alpha_write_pair),
    .alpha_read_buffer   (alpha_read_buffer),
    .alpha_read_pair     (alpha_read_pair),
    .llr_write           (llr_write),
    .llr_pair            (llr_pair),
    .back_lane           (back_lane),
    .tap_read            (tap_read),
    .tap_pair            (tap_pair),
    .back_pos            (back_pos),
    .back_tag            (back_tag),
    .tuple_send          (tuple_send),
    .word_send           (word_send),
    .word_index          (word_index)
  );

  // branch metrics
  tile_bm #(.ALIGNED_STEPS(2'b01)) u_forward_bm (
    .clk           (clk),
    .samples       (forward_samples),
    .levels        (front_levels),
    .branch_sum    (forward_sum),
    .aligned_gamma (forward_gamma)
  );

  tile_bm #(.ALIGNED_STEPS(2'b00)) u_acquisition_bm (
    .clk           (clk),
    .samples       (acquisition_samples),
    .levels        (front_levels),
    .branch_sum    (acquisition_sum),
    .aligned_gamma (acquisition_gamma)
  );

  tile_bm #(.ALIGNED_STEPS(2'b11)) u_backward_bm (
    .clk           (clk),
    .samples       (backward_samples),
    .levels        (back_levels),
    .branch_sum    (backward_sum),
    .aligned_gamma (backward_gamma)
  );

  // recursions
  tile_acs #(.BACKWARD(1'b0)) u_forward (
    .clk           (clk),
    .rst           (rst),
    .active        (forward_active),
    .start         (forward_start),
    .start_metric  ('0),
    .branch_sum    (forward_sum),
    .gamma         (forward_gamma[0]),
    .state         (),
    .metric        (forward_metric),
    .intermediate  (forward_intermediate)
  );

  tile_acs #(.BACKWARD(1'b1)) u_acquisition (
    .clk           (clk),
    .rst           (rst),
    .active        (acquisition_active),
    .start         (acquisition_start),
    .start_metric  ('0),
    .branch_sum    (acquisition_sum),
    .gamma         (acquisition_gamma[1]),
    .state         (acquired),
    .metric        (),
    .intermediate  ()
  );

  // The backward recursion starts each window from the acquisition's result,
  // read from its register in the cycle before the acquisition restarts.
  tile_acs #(.BACKWARD(1'b1)) u_backward (
    .clk           (clk),
    .rst           (rst),
    .active        (backward_active),
    .start         (backward_start),
    .start_metric  (acquired),
    .branch_sum    (backward_sum),
    .gamma         (backward_gamma[1]),
    .state         (),
    .metric        (backward_metric),
    .intermediate  (backward_intermediate)
  );

  tile_alpha_store u_alpha_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (alpha_write),
    .write_buffer  (alpha_write_buffer),
    .write_pair    (alpha_write_pair),
    .before_even   (forward_metric),
    .before_odd    (forward_intermediate),
    .read_buffer   (alpha_read_buffer),
    .read_pair     (alpha_read_pair),
    .read_alpha    (read_alpha)
  );

  tile_llr u_llr (
    .clk           (clk),
    .beta_earlier  (backward_intermediate),
    .beta_later    (backward_metric),
    .gamma         (backward_gamma),
    .alpha         (read_alpha),
    .llr           (llr),
    .decision      (decision)
  );

  tile_llr_store u_llr_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (llr_write),
    .write_pair    (llr_pair),
    .write_llr     (llr),
    .lane          (back_lane),
    .read          (word_send),
    .read_word     (word_index),
    .llr_valid     (llr_valid),
    .llr_own       (llr_own),
    .llr_data      (llr_data)
  );

  tile_adapt_tap u_adapt_tap (
    .clk            (clk),
    .position       (back_pos),
    .tag            (back_tag),
    .sample_read    (tap_read),
    .sample_pair    (tap_pair),
    .samples        (backward_samples),
    .decision_valid (llr_write),
    .decision_pair  (llr_pair),
    .decision       (decision),
    .send           (tuple_send),
    .adp_valid      (adp_valid),
    .adp_tag        (adp_tag),
    .adp_smp        (adp_smp),
    .adp_dec        (adp_dec)
  );

endmodule
