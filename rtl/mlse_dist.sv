// Sample distributor: input register and framing, root, and three regions
module mlse_dist
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       smp_valid,
  input  logic [LANES*SMP_BITS-1:0]  smp_data,

  // level set of the block starting in the input register
  input  logic [8*LVL_BITS-1:0]      lvl_send,
  input  logic [POS_BITS-1:0]        pos_send,

  // framing for the adaptation unit and status
  output logic                       rst_input,
  output logic                       start,
  output logic [BLOCK_BITS-1:0]      number,
  output logic                       stream_active,
  output logic                       running,
  output logic                       done_valid,
  output logic [TAG_BITS-1:0]        done_tag,
  output tile_feed_t                 root,

  // tile feeds: vertical arm u_tile_0..5, corner 6..9, horizontal arm 10..15
  output tile_feed_t                 vertical,
  output tile_feed_t                 corner,
  output tile_feed_t                 horizontal,
  output logic [TILES-1:0]           first
);

  logic                       in_valid;
  logic [LANES*SMP_BITS-1:0]  in_data;
  logic [1:0]                 start_lane;
  logic [TILES-1:0]           root_first;

  mlse_dist_input u_input (
    .clk,
    .core_rst,
    .smp_valid,
    .smp_data,
    .rst_input,
    .in_valid,
    .in_data,
    .start,
    .start_lane,
    .number,
    .stream_active,
    .running,
    .done_valid,
    .done_tag
  );

  mlse_dist_root u_root (
    .clk,
    .rst_input,
    .in_valid,
    .in_data,
    .start,
    .start_lane,
    .number,
    .lvl_send,
    .pos_send,
    .root,
    .root_first
  );

  mlse_dist_region #(.COUNT(6)) u_vertical (
    .clk,
    .root,
    .root_first(root_first[5:0]),
    .feed(vertical),
    .first(first[5:0])
  );

  mlse_dist_region #(.COUNT(4)) u_corner (
    .clk,
    .root,
    .root_first(root_first[9:6]),
    .feed(corner),
    .first(first[9:6])
  );

  mlse_dist_region #(.COUNT(6)) u_horizontal (
    .clk,
    .root,
    .root_first(root_first[15:10]),
    .feed(horizontal),
    .first(first[15:10])
  );

endmodule
