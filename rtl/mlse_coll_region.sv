// Regional OR register of the collector, one for each group of tiles
module mlse_coll_region
  import mlse_pkg::*;
#(
  parameter int COUNT = 6
) (
  input  logic         clk,
  input  tile_result_t results [COUNT],
  output collect_t     merged
);

  collect_t any;

  always_comb begin
    any = '0;
    for (int i = 0; i < COUNT; i++) begin
      any.llr_valid = any.llr_valid | results[i].llr_valid;
      any.llr_data = any.llr_data | results[i].llr_data;
    end
  end

  always_ff @(posedge clk) begin
    merged <= any;
  end

endmodule
