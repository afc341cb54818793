// LLR collector: regional OR stages, centre OR stage and output register
module mlse_coll
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  tile_result_t               results [TILES],
  output logic                       llr_valid,
  output logic [LANES*LLR_BITS-1:0]  llr_data
);

  collect_t vertical;
  collect_t centre;
  collect_t corner;
  collect_t horizontal;

  mlse_coll_region #(.COUNT(6)) u_vertical (
    .clk,
    .results(results[0:5]),
    .merged(vertical)
  );

  mlse_coll_region #(.COUNT(4)) u_corner (
    .clk,
    .results(results[6:9]),
    .merged(corner)
  );

  mlse_coll_region #(.COUNT(6)) u_horizontal (
    .clk,
    .results(results[10:15]),
    .merged(horizontal)
  );

  mlse_coll_centre u_centre (
    .clk,
    .vertical,
    .corner,
    .horizontal,
    .centre
  );

  mlse_coll_output u_output (
    .clk,
    .rst,
    .centre,
    .llr_valid,
    .llr_data
  );

`ifndef SYNTHESIS
  logic checks_armed;

  mlse_check_armed u_checks_armed (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  // tile output rules
  logic [LANES-1:0] owned;
  logic [LANES-1:0] clash;
  logic             stray_data;
  logic             valid_mismatch;

  always_comb begin
    owned = '0;
    clash = '0;
    stray_data = 1'b0;
    valid_mismatch = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      clash = clash | (owned & results[t].llr_own);
      owned = owned | results[t].llr_own;
      valid_mismatch = valid_mismatch | (results[t].llr_valid != (|results[t].llr_own));
      for (int lane = 0; lane < LANES; lane++) begin
        stray_data = stray_data | (~results[t].llr_own[lane] & (|results[t].llr_data[lane*LLR_BITS +: LLR_BITS]));
      end
    end
  end

  lane_owner_unique: assert property (@(posedge clk) disable iff (!checks_armed) clash == '0);
  unowned_lane_zero: assert property (@(posedge clk) disable iff (!checks_armed) !stray_data);
  llr_valid_owned: assert property (@(posedge clk) disable iff (!checks_armed) !valid_mismatch);
`endif

endmodule
