// Branch metrics and two-step branch sums of one recursion.
module tile_bm
  import mlse_pkg::*;
#(
  parameter logic [1:0] ALIGNED_STEPS = 2'b00
) (
  input  logic                                       clk,
  input  logic [1:0][SMP_BITS-1:0]                   samples,
  input  logic [TRANSITIONS-1:0][LVL_BITS-1:0]       levels,
  output logic [STATES*STATES-1:0][BM_BITS:0]        branch_sum,
  output logic [TRANSITIONS-1:0][BM_BITS-1:0]        aligned_gamma [2]
);

  localparam int ERROR_BITS = LVL_BITS + 1;
  localparam int MAGNITUDE_BITS = BM_BITS + 1;
  localparam logic [BM_BITS-1:0] GAMMA_MAX = '1;

  logic [1:0][TRANSITIONS-1:0][BM_BITS-1:0] gamma;

  // min(63, (d * d + 32) >> 6) with d = 2y - v. Any |d| of 64 or more
  // saturates, so the square needs only the low seven bits of d.
  function automatic logic [BM_BITS-1:0] branch_metric(
    input logic [SMP_BITS-1:0] sample,
    input logic [LVL_BITS-1:0] level
  );
    logic [ERROR_BITS-1:0]       error;
    logic [MAGNITUDE_BITS-1:0]   magnitude;
    logic [2*MAGNITUDE_BITS-1:0] square;
    logic [2*MAGNITUDE_BITS-1:0] rounded;
    error = {sample[SMP_BITS-1], sample, 1'b0} - {level[LVL_BITS-1], level};
    magnitude = error[MAGNITUDE_BITS-1] ? -error[MAGNITUDE_BITS-1:0] : error[MAGNITUDE_BITS-1:0];
    square = magnitude * magnitude;
    rounded = (square + 32) >> 6;
    if (error[ERROR_BITS-1:MAGNITUDE_BITS-1] != '0 && error[ERROR_BITS-1:MAGNITUDE_BITS-1] != '1) begin
      return GAMMA_MAX;
    end
    if (rounded[2*MAGNITUDE_BITS-1:BM_BITS] != '0) begin
      return GAMMA_MAX;
    end
    return rounded[BM_BITS-1:0];
  endfunction

  // metrics of both steps
  always_ff @(posedge clk) begin
    for (int step = 0; step < 2; step++) begin
      for (int tr = 0; tr < TRANSITIONS; tr++) begin
        gamma[step][tr] <= branch_metric(samples[step], levels[tr]);
      end
    end
  end

  // The sum index is earlier state * 4 + later state, since the earlier step
  // leaves the earlier state and the later step enters the later one.
  always_ff @(posedge clk) begin
    for (int earlier = 0; earlier < STATES; earlier++) begin
      for (int later = 0; later < STATES; later++) begin
        branch_sum[earlier*STATES+later] <= gamma[0][2*earlier+(later>>1)] + gamma[1][4*(earlier&1)+later];
      end
    end
  end

  // single-step metrics in step with the sums, for the steps that need them
  for (genvar step = 0; step < 2; step++) begin : g_aligned
    if (ALIGNED_STEPS[step]) begin : g_kept
      always_ff @(posedge clk) begin
        aligned_gamma[step] <= gamma[step];
      end
    end else begin : g_unused
      assign aligned_gamma[step] = '0;
    end
  end

endmodule
