// Regional register of the sample broadcast, one for each group of tiles
module mlse_dist_region
  import mlse_pkg::*;
#(
  parameter int COUNT = 6
) (
  input  logic             clk,
  input  tile_feed_t       root,
  input  logic [COUNT-1:0] root_first,
  output tile_feed_t       feed,
  output logic [COUNT-1:0] first
);

  always_ff @(posedge clk) begin
    feed <= root;
    first <= root_first;
  end

endmodule
