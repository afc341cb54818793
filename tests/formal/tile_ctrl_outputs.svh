// Outputs of the tile's schedule as one struct, and an instance that drives it

typedef struct packed {
  logic [RING_WINDOWS-1:0]              protected_windows;
  sample_read_t                         read;
  logic [TRANSITIONS-1:0][LVL_BITS-1:0] front_levels;
  logic [TRANSITIONS-1:0][LVL_BITS-1:0] back_levels;
  logic                                 forward_active;
  logic                                 forward_start;
  logic                                 acquisition_active;
  logic                                 acquisition_start;
  logic                                 backward_active;
  logic                                 backward_start;
  logic                                 alpha_write;
  logic                                 alpha_write_buffer;
  logic [2:0]                           alpha_write_pair;
  logic                                 alpha_read_buffer;
  logic [2:0]                           alpha_read_pair;
  logic                                 llr_write;
  logic [PAIR_BITS-1:0]                 llr_pair;
  logic [1:0]                           back_lane;
  logic                                 tap_read;
  logic [POS_BITS-1:0]                  tap_pair;
  logic [POS_BITS-1:0]                  back_pos;
  logic [TAG_BITS-1:0]                  back_tag;
  logic                                 tuple_send;
  logic                                 word_send;
  logic [WORD_BITS-1:0]                 word_index;
} ctrl_outputs_t;

`define TILE_CTRL(MODULE, INSTANCE, FRAME, OUTPUTS) \
  MODULE INSTANCE ( \
    .clk(clk), .rst(rst), .smp_first(smp_first), .lvl_data(lvl_data), .cfg_pos(cfg_pos), .cfg_tag(cfg_tag), \
    .frame(FRAME), .protected_windows(OUTPUTS.protected_windows), .read(OUTPUTS.read), \
    .front_levels(OUTPUTS.front_levels), .back_levels(OUTPUTS.back_levels), \
    .forward_active(OUTPUTS.forward_active), .forward_start(OUTPUTS.forward_start), \
    .acquisition_active(OUTPUTS.acquisition_active), .acquisition_start(OUTPUTS.acquisition_start), \
    .backward_active(OUTPUTS.backward_active), .backward_start(OUTPUTS.backward_start), \
    .alpha_write(OUTPUTS.alpha_write), .alpha_write_buffer(OUTPUTS.alpha_write_buffer), \
    .alpha_write_pair(OUTPUTS.alpha_write_pair), .alpha_read_buffer(OUTPUTS.alpha_read_buffer), \
    .alpha_read_pair(OUTPUTS.alpha_read_pair), \
    .llr_write(OUTPUTS.llr_write), .llr_pair(OUTPUTS.llr_pair), .back_lane(OUTPUTS.back_lane), \
    .tap_read(OUTPUTS.tap_read), .tap_pair(OUTPUTS.tap_pair), .back_pos(OUTPUTS.back_pos), \
    .back_tag(OUTPUTS.back_tag), .tuple_send(OUTPUTS.tuple_send), .word_send(OUTPUTS.word_send), \
    .word_index(OUTPUTS.word_index))
