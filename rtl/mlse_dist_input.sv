// Input register and stream framing. The framing follows each stream from its
// first valid word, finds the word and lane where each block starts and gives
// it the next block number. At a stop the number goes back to the oldest
// dropped block, so the tile rotation continues across the gap.
module mlse_dist_input
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst,

  // sample pins
  input  logic                       smp_valid,
  input  logic [LANES*SMP_BITS-1:0]  smp_data,

  // input register
  output logic                       rst_input,
  output logic                       in_valid,
  output logic [LANES*SMP_BITS-1:0]  in_data,

  // framing of the word in the input register
  output logic                       start,
  output logic [1:0]                 start_lane,
  output logic [BLOCK_BITS-1:0]      number,
  output logic                       stream_active,
  output logic                       running,
  output logic                       done_valid,
  output logic [TAG_BITS-1:0]        done_tag
);

  // The next start lies at most BLOCK_LEN/8 - 1 groups of eight samples ahead
  // of the current word, 23 at the largest block length.
  localparam int GAP_BITS = 5;
  localparam logic [GAP_BITS-1:0] GROUPS_PER_WORD = GAP_BITS'(LANES / 8);
  localparam logic [GAP_BITS-1:0] GROUPS_PER_BLOCK = GAP_BITS'(BLOCK_LEN / 8);

  logic                 last_valid;
  logic                 older_open;
  logic [GAP_BITS-1:0]  gap;
  logic                 stop;

  // input register
  always_ff @(posedge clk) begin
    in_valid <= smp_valid;
    in_data <= smp_data;
    rst_input <= core_rst;
  end

  // framing of the current word
  // last_valid resets high, so a stream already running when the reset ends
  // is ignored until smp_valid falls.
  assign stream_active = in_valid & (running | ~last_valid);
  assign start = stream_active & (~running | gap < GROUPS_PER_WORD);
  assign start_lane = running ? gap[1:0] : 2'd0;
  assign stop = running & ~in_valid;

  // The older of two open blocks completes with the word after the newer
  // one's start, because the overlap is 32 samples and a start lane at most 16.
  assign done_valid = in_valid & older_open;
  assign done_tag = number[TAG_BITS-1:0] - TAG_BITS'(2);

  // framing state
  always_ff @(posedge clk) begin
    if (rst_input) begin
      last_valid <= 1'b1;
      running <= 1'b0;
      older_open <= 1'b0;
    end else begin
      last_valid <= in_valid;
      running <= stream_active;
      older_open <= start & running;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gap <= GAP_BITS'(start_lane) + GROUPS_PER_BLOCK - GROUPS_PER_WORD;
    end else begin
      gap <= gap - GROUPS_PER_WORD;
    end
  end

  // block number, back to the oldest dropped block at a stop
  always_ff @(posedge clk) begin
    if (rst_input) begin
      number <= '0;
    end else if (start) begin
      number <= number + 1'b1;
    end else if (stop) begin
      number <= number - BLOCK_BITS'(older_open) - 1'b1;
    end
  end

endmodule
