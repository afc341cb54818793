// LLRs of the two steps that the backward recursion passes in a cycle.
// Betas arrive with the loop, alphas one cycle later from the store, both
// taken relative to state 0. Each transition's sum alpha + gamma + beta is
// formed in plain 10-bit arithmetic, the least sum of each bit value is
// found, and their difference is halved, rounded and saturated.
module tile_llr
  import mlse_pkg::*;
(
  input  logic                                     clk,
  input  logic [STATES-1:0][PM_BITS-1:0]           beta_earlier,
  input  logic [STATES-1:0][PM_BITS-1:0]           beta_later,
  input  logic [TRANSITIONS-1:0][BM_BITS-1:0]      gamma [2],
  input  logic [1:0][STATES-1:1][NORM_BITS-1:0]    alpha,
  output logic [1:0][LLR_BITS-1:0]                 llr,
  output logic [1:0]                               decision
);

  localparam int SUM_BITS = NORM_BITS + 2;
  localparam int DIFFERENCE_BITS = SUM_BITS + 1;

  typedef logic signed [SUM_BITS-1:0] sum_t;
  typedef logic signed [DIFFERENCE_BITS-1:0] difference_t;

  localparam difference_t LLR_MAX = difference_t'(2 ** (LLR_BITS - 1) - 1);

  // betas and metrics with the loop
  logic [1:0][STATES-1:0][PM_BITS-1:0]          beta_raw;
  logic [1:0][TRANSITIONS-1:0][BM_BITS-1:0]     gamma_loop;

  always_ff @(posedge clk) begin
    beta_raw <= {beta_later, beta_earlier};
    gamma_loop <= {gamma[1], gamma[0]};
  end

  // relative to state 0
  logic [1:0][STATES-1:1][NORM_BITS-1:0]        beta_relative;
  logic [1:0][STATES-1:1][NORM_BITS-1:0]        alpha_relative;
  logic [1:0][TRANSITIONS-1:0][BM_BITS-1:0]     gamma_relative;

  always_ff @(posedge clk) begin
    beta_relative <= {normalized(beta_raw[1]), normalized(beta_raw[0])};
    alpha_relative <= alpha;
    gamma_relative <= gamma_loop;
  end

  // sums of every transition
  function automatic sum_t relative(input logic [STATES-1:1][NORM_BITS-1:0] metric, input int s);
    if (s == 0) begin
      return '0;
    end
    return SUM_BITS'(signed'(metric[s]));
  endfunction

  sum_t path_sum [2][TRANSITIONS];

  always_ff @(posedge clk) begin
    for (int step = 0; step < 2; step++) begin
      for (int tr = 0; tr < TRANSITIONS; tr++) begin
        path_sum[step][tr] <= relative(alpha_relative[step], tr >> 1)
                            + sum_t'({1'b0, gamma_relative[step][tr]})
                            + relative(beta_relative[step], tr % STATES);
      end
    end
  end

  // least sum of each bit value, even transitions deciding 0
  function automatic sum_t least(input sum_t first, input sum_t second, input sum_t third, input sum_t fourth);
    sum_t low_pair;
    sum_t high_pair;
    low_pair = first < second ? first : second;
    high_pair = third < fourth ? third : fourth;
    return low_pair < high_pair ? low_pair : high_pair;
  endfunction

  sum_t least_sum [2][2];

  always_ff @(posedge clk) begin
    for (int step = 0; step < 2; step++) begin
      for (int value = 0; value < 2; value++) begin
        least_sum[step][value] <= least(path_sum[step][value], path_sum[step][value+2],
                                        path_sum[step][value+4], path_sum[step][value+6]);
      end
    end
  end

  // rnd((M0 - M1) / 2), ties away from zero, saturated to +-31
  always_comb begin
    difference_t difference;
    difference_t bias;
    difference_t rounded;
    for (int step = 0; step < 2; step++) begin
      difference = difference_t'(least_sum[step][0]) - difference_t'(least_sum[step][1]);
      bias = difference_t'(!difference[DIFFERENCE_BITS-1]);
      rounded = (difference + bias) >>> 1;
      if (rounded > LLR_MAX) begin
        llr[step] = LLR_BITS'(LLR_MAX);
      end else if (rounded < -LLR_MAX) begin
        llr[step] = LLR_BITS'(-LLR_MAX);
      end else begin
        llr[step] = LLR_BITS'(rounded);
      end
      decision[step] = !difference[DIFFERENCE_BITS-1] && difference != '0;
    end
  end

endmodule
