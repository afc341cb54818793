// Centre OR register of the collector at the spine's inner corner
module mlse_coll_centre
  import mlse_pkg::*;
(
  input  logic     clk,
  input  collect_t vertical,
  input  collect_t corner,
  input  collect_t horizontal,
  output collect_t centre
);

  always_ff @(posedge clk) begin
    centre <= vertical | corner | horizontal;
  end

endmodule
