// Distribution root at the spine's inner corner
module mlse_dist_root
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_input,
  input  logic                       in_valid,
  input  logic [LANES*SMP_BITS-1:0]  in_data,
  input  logic                       start,
  input  logic [1:0]                 start_lane,
  input  logic [BLOCK_BITS-1:0]      number,
  input  logic [8*LVL_BITS-1:0]      lvl_send,
  input  logic [POS_BITS-1:0]        pos_send,
  output tile_feed_t                 root,
  output logic [TILES-1:0]           root_first
);

  logic [TILES-1:0] first_next;

  // smp_first of the tile that takes this block
  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      first_next[i] = start & (number[3:0] == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    root.rst <= rst_input;
    root.valid <= in_valid;
    root.data <= in_data;
    root.lane <= start_lane;
    root.lvl <= lvl_send;
    root.pos <= pos_send;
    root.tag <= number[TAG_BITS-1:0];
    root_first <= first_next;
  end

endmodule
