// Radix-4 add-compare-select, two trellis steps a cycle.
// Each new metric is the least of four candidates, a metric of the step pair's
// far side plus its registered two-step branch sum. All six pairwise modulo
// compares of a state's candidates run side by side, a candidate wins on the AND
// of three compare results, and a one-hot AND-OR picks it. The single step in
// between is formed off the loop for the alpha store and the LLR unit.
module tile_acs
  import mlse_pkg::*;
#(
  parameter bit BACKWARD = 1'b0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   active,
  input  logic                                   start,
  input  logic [STATES-1:0][PM_BITS-1:0]         start_metric,
  input  logic [STATES*STATES-1:0][BM_BITS:0]    branch_sum,
  input  logic [TRANSITIONS-1:0][BM_BITS-1:0]    gamma,
  output logic [STATES-1:0][PM_BITS-1:0]         state,
  output logic [STATES-1:0][PM_BITS-1:0]         metric,
  output logic [STATES-1:0][PM_BITS-1:0]         intermediate
);

  localparam int LOW_BITS = PM_BITS - 1;

  logic [STATES-1:0][PM_BITS-1:0] next_metric;

  // Kogge-Stone carries, four levels for nine bits
  function automatic logic [PM_BITS-1:0] modulo_sum(
    input logic [PM_BITS-1:0] left,
    input logic [PM_BITS-1:0] right
  );
    logic [PM_BITS-1:0] carry_generate;
    logic [PM_BITS-1:0] carry_propagate;
    logic [PM_BITS-1:0] half_sum;
    half_sum = left ^ right;
    carry_generate = left & right;
    carry_propagate = half_sum;
    for (int distance = 1; distance < PM_BITS; distance = 2 * distance) begin
      for (int k = PM_BITS - 1; k >= distance; k--) begin
        carry_generate[k] = carry_generate[k] | (carry_propagate[k] & carry_generate[k-distance]);
        carry_propagate[k] = carry_propagate[k] & carry_propagate[k-distance];
      end
    end
    return half_sum ^ {carry_generate[PM_BITS-2:0], 1'b0};
  endfunction

  // Sign of (left - right) mod 512. With equal top bits it is left[7:0] <
  // right[7:0], otherwise left[7:0] >= right[7:0], so only an 8-bit magnitude
  // compare (a three-level prefix tree) and one XOR are needed.
  function automatic logic modulo_less(
    input logic [PM_BITS-1:0] left,
    input logic [PM_BITS-1:0] right
  );
    logic [LOW_BITS-1:0] greater;
    logic [LOW_BITS-1:0] equal;
    greater = left[LOW_BITS-1:0] & ~right[LOW_BITS-1:0];
    equal = ~(left[LOW_BITS-1:0] ^ right[LOW_BITS-1:0]);
    for (int distance = 1; distance < LOW_BITS; distance = 2 * distance) begin
      for (int k = LOW_BITS - 1; k >= distance; k--) begin
        greater[k] = greater[k] | (equal[k] & greater[k-distance]);
        equal[k] = equal[k] & equal[k-distance];
      end
    end
    return ~(left[PM_BITS-1] ^ right[PM_BITS-1]) ^ (greater[LOW_BITS-1] | equal[LOW_BITS-1]);
  endfunction

  // metric entering this step pair
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      metric[s] = start ? start_metric[s] : state[s];
    end
  end

  // radix-4 compare-select
  for (genvar target = 0; target < STATES; target++) begin : g_target
    logic [STATES-1:0][PM_BITS-1:0] candidate;
    logic [STATES-1:0][STATES-1:0]  less;
    logic [STATES-1:0]              wins;

    for (genvar source = 0; source < STATES; source++) begin : g_source
      localparam int SUM_INDEX = BACKWARD ? target * STATES + source : source * STATES + target;
      assign candidate[source] = modulo_sum(metric[source], PM_BITS'(branch_sum[SUM_INDEX]));
    end

    // less[i][j] for i < j, set when candidate i is strictly below candidate j
    always_comb begin
      less = '0;
      for (int i = 0; i < STATES; i++) begin
        for (int j = i + 1; j < STATES; j++) begin
          less[i][j] = modulo_less(candidate[i], candidate[j]);
        end
      end
    end

    // Ties go to the higher index, so exactly one candidate wins.
    always_comb begin
      for (int i = 0; i < STATES; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < STATES; j++) begin
          if (j > i) begin
            wins[i] = wins[i] & less[i][j];
          end
          if (j < i) begin
            wins[i] = wins[i] & ~less[j][i];
          end
        end
      end
    end

    always_comb begin
      next_metric[target] = '0;
      for (int i = 0; i < STATES; i++) begin
        next_metric[target] = next_metric[target] | ({PM_BITS{wins[i]}} & candidate[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    state <= next_metric;
  end

  // single step next to the register, off the loop
  for (genvar s = 0; s < STATES; s++) begin : g_intermediate
    localparam int ZERO_SOURCE = BACKWARD ? (2 * s) % STATES : s >> 1;
    localparam int ONE_SOURCE  = BACKWARD ? (2 * s + 1) % STATES : 2 + (s >> 1);
    localparam int ZERO_BRANCH = BACKWARD ? 2 * s : s;
    localparam int ONE_BRANCH  = BACKWARD ? 2 * s + 1 : 4 + s;

    logic [PM_BITS-1:0] zero_path;
    logic [PM_BITS-1:0] one_path;

    assign zero_path = modulo_sum(metric[ZERO_SOURCE], PM_BITS'(gamma[ZERO_BRANCH]));
    assign one_path = modulo_sum(metric[ONE_SOURCE], PM_BITS'(gamma[ONE_BRANCH]));
    assign intermediate[s] = modulo_less(one_path, zero_path) ? one_path : zero_path;
  end

  // spread check
  logic spread_fits;

  always_comb begin
    logic signed [PM_BITS-1:0] difference;
    spread_fits = 1'b1;
    for (int i = 0; i < STATES; i++) begin
      for (int j = 0; j < STATES; j++) begin
        difference = next_metric[i] - next_metric[j];
        spread_fits = spread_fits & (difference <= 126);
      end
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  mlse_check_armed u_checks_armed (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  metric_spread: assert property (@(posedge clk) disable iff (!checks_armed) active |-> spread_fits);
`endif

endmodule
