// Output register beside the LLR pins
module mlse_coll_output
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  collect_t                   centre,
  output logic                       llr_valid,
  output logic [LANES*LLR_BITS-1:0]  llr_data
);

  // Only this stage is reset. The tiles drive zero while in reset, which
  // flushes the regional and centre stages long before the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
    end else begin
      llr_valid <= centre.llr_valid;
      llr_data <= centre.llr_data;
    end
  end

endmodule
