// The adaptation tuple, the sample at payload position p and the decisions at
// p-2, p-1 and p, taken as the backward recursion passes them.
module tile_adapt_tap
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic [POS_BITS-1:0]         position,
  input  logic [TAG_BITS-1:0]         tag,

  input  logic                        sample_read,
  input  logic [POS_BITS-1:0]         sample_pair,
  input  logic [1:0][SMP_BITS-1:0]    samples,

  input  logic                        decision_valid,
  input  logic [PAIR_BITS-1:0]        decision_pair,
  input  logic [1:0]                  decision,

  input  logic                        send,
  output logic                        adp_valid,
  output logic [TAG_BITS-1:0]         adp_tag,
  output logic [SMP_BITS-1:0]         adp_smp,
  output logic [2:0]                  adp_dec
);

  // The sample register holds a pair one cycle after its read, so the match
  // is registered to meet it.
  logic [POS_BITS-1:0] sample_position;
  logic                sample_hit;
  logic [SMP_BITS-1:0] tuple_sample;

  assign sample_position = POS_BITS'(OVERLAP) + position;

  always_ff @(posedge clk) begin
    sample_hit <= sample_read && sample_pair == sample_position >> 1;
  end

  always_ff @(posedge clk) begin
    if (sample_hit) begin
      tuple_sample <= samples[sample_position[0]];
    end
  end

  // decisions, p-2 in bit 2
  logic [2:0] tuple_decisions;

  always_ff @(posedge clk) begin
    logic [POS_BITS-1:0] target;
    for (int k = 0; k < 3; k++) begin
      target = position - POS_BITS'(k);
      if (decision_valid && POS_BITS'(decision_pair) == target >> 1) begin
        tuple_decisions[k] <= decision[target[0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    adp_valid <= send;
    adp_tag <= send ? tag : '0;
    adp_smp <= send ? tuple_sample : '0;
    adp_dec <= send ? tuple_decisions : '0;
  end

endmodule
