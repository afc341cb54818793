// Kernel sums S(tr) and expected levels v(tr) of the eight transitions.
// The sums are built in shared pairs: S = A(s0, s1) + s2 C(s0, s1), with
// A = h0 + s0 h1 + s1 (h2 + s0 h4) and C = h3 + s0 h6 + s1 h5.
module mlse_adapt_levels
  import mlse_pkg::*;
(
  input  kernel_t                 kernel,
  output logic signed [14:0]      sums [8],
  output logic [8*LVL_BITS-1:0]   levels
);

  logic signed [KERNEL_BITS-1:0] h [KERNEL_TERMS];
  logic signed [12:0] pair_a [2];
  logic signed [12:0] pair_b [2];
  logic signed [12:0] pair_c [2];
  logic signed [13:0] part_a [4];
  logic signed [13:0] part_c [4];
  logic signed [14:0] biased [8];
  logic signed [10:0] rounded [8];

  always_comb begin
    for (int i = 0; i < KERNEL_TERMS; i++) begin
      h[i] = kernel[i];
    end
  end

  // pairs by s0, then by s1
  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      pair_a[b0] = b0 == 1 ? 13'(h[0]) + 13'(h[1]) : 13'(h[0]) - 13'(h[1]);
      pair_b[b0] = b0 == 1 ? 13'(h[2]) + 13'(h[4]) : 13'(h[2]) - 13'(h[4]);
      pair_c[b0] = b0 == 1 ? 13'(h[3]) + 13'(h[6]) : 13'(h[3]) - 13'(h[6]);
    end
    for (int s = 0; s < 4; s++) begin
      part_a[s] = s[1] ? 14'(pair_a[s[0]]) + 14'(pair_b[s[0]]) : 14'(pair_a[s[0]]) - 14'(pair_b[s[0]]);
      part_c[s] = s[1] ? 14'(pair_c[s[0]]) + 14'(h[5]) : 14'(pair_c[s[0]]) - 14'(h[5]);
    end
  end

  // sums and levels, rounded to nearest with ties away from zero
  always_comb begin
    for (int tr = 0; tr < 8; tr++) begin
      sums[tr] = tr[2] ? 15'(part_a[tr[1:0]]) + 15'(part_c[tr[1:0]]) : 15'(part_a[tr[1:0]]) - 15'(part_c[tr[1:0]]);
      biased[tr] = sums[tr] + (sums[tr][14] ? 15'sd7 : 15'sd8);
      rounded[tr] = biased[tr][14:4];
      if (rounded[tr] > 11'sd127) begin
        levels[tr*LVL_BITS +: LVL_BITS] = 8'h7F;
      end else if (rounded[tr] < -11'sd128) begin
        levels[tr*LVL_BITS +: LVL_BITS] = 8'h80;
      end else begin
        levels[tr*LVL_BITS +: LVL_BITS] = rounded[tr][7:0];
      end
    end
  end

endmodule
