// Input registers, the sample store and its three read ports.
// The store is a ring of RING_WINDOWS windows held as octets of eight samples,
// because a block starts at lane 0, 8 or 16 and each broadcast word then brings
// three whole octets. Each ring octet takes one of them through its own clock
// gate. A block starts writing where the previous one ended, two windows short
// of a full turn, so the last two windows of the previous block survive it, and
// a dropped block gives its place back.
module tile_capture
  import mlse_pkg::*;
#(
  localparam int RING_OCTETS = 2 * RING_WINDOWS,
  localparam int OCTET_BITS  = 8 * SMP_BITS,
  localparam int OCTET_INDEX = $clog2(RING_OCTETS)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // pins
  input  logic                           smp_valid,
  input  logic [LANES*SMP_BITS-1:0]      smp_data,
  input  logic                           smp_first,
  input  logic [1:0]                     smp_lane,

  output block_frame_t                   frame,
  input  logic [RING_WINDOWS-1:0]        protected_windows,

  // read ports
  input  sample_read_t                   read,
  output logic [1:0][SMP_BITS-1:0]       forward_samples,
  output logic [1:0][SMP_BITS-1:0]       acquisition_samples,
  output logic [1:0][SMP_BITS-1:0]       backward_samples
);

  localparam int BLOCK_OCTETS = 2 * WINDOWS;

  // input stage
  logic                      word_valid;
  logic                      word_first;
  logic [1:0]                word_lane;
  logic [2:0][OCTET_BITS-1:0] word_octets;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      word_first <= smp_first;
    end
  end

  always_ff @(posedge clk) begin
    word_lane <= smp_lane;
    word_octets <= smp_data;
  end

  // framing state
  logic                      block_start;
  logic                      block_drop;
  logic                      capturing;
  logic [RING_BITS-1:0]      next_base;
  logic [RING_BITS-1:0]      current_base;
  logic [OCTET_INDEX-1:0]    write_octet;
  logic [OCTET_INDEX:0]      remaining;

  logic [OCTET_INDEX-1:0]    word_octet;
  logic [2:0]                octet_wanted;
  logic [OCTET_INDEX:0]      remaining_after;

  assign block_start = word_first & word_valid;
  assign block_drop = capturing & ~word_valid;
  assign frame = '{start: block_start, base: next_base, lane: word_lane, drop: block_drop};

  function automatic logic [OCTET_INDEX-1:0] octet_advance(
    input logic [OCTET_INDEX-1:0] position,
    input int                     distance
  );
    return OCTET_INDEX'((int'(position) + distance) % RING_OCTETS);
  endfunction

  // Ring octet of word octet 0, and the octets of this word that belong to
  // the block. The first word holds octets of the previous block below the
  // start lane.
  always_comb begin
    word_octet = write_octet;
    octet_wanted = 3'b000;
    remaining_after = remaining;
    if (block_start) begin
      word_octet = octet_advance(OCTET_INDEX'(2 * next_base), RING_OCTETS - int'(word_lane));
      octet_wanted = 3'b111 << word_lane;
      remaining_after = (OCTET_INDEX + 1)'(BLOCK_OCTETS - 3 + int'(word_lane));
    end else if (capturing && word_valid) begin
      octet_wanted[0] = remaining > 0;
      octet_wanted[1] = remaining > 1;
      octet_wanted[2] = remaining > 2;
      remaining_after = remaining > 3 ? remaining - 3 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
      next_base <= '0;
    end else if (block_start) begin
      capturing <= 1'b1;
      next_base <= RING_BITS'((int'(next_base) + WINDOWS) % RING_WINDOWS);
    end else if (block_drop) begin
      capturing <= 1'b0;
      next_base <= current_base;
    end else if (capturing && remaining_after == 0) begin
      capturing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      current_base <= next_base;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start || capturing) begin
      write_octet <= octet_advance(word_octet, 3);
      remaining <= remaining_after;
    end
  end

  // Word octets in ring order
  // Ring octet q takes word octet q - word_octet, so the word rotated by
  // word_octet mod 3 gives each ring octet one fixed source, ring_octets[q mod 3].
  // Only the first two ring octets can take a write that passed the ring's end,
  // which shifts their source by RING_OCTETS mod 3.
  logic [1:0]                 word_phase;
  logic [2:0][OCTET_BITS-1:0] ring_octets;

  assign word_phase = 2'(int'(word_octet) % 3);

  always_comb begin
    case (word_phase)
      2'd1: ring_octets = {word_octets[1], word_octets[0], word_octets[2]};
      2'd2: ring_octets = {word_octets[0], word_octets[2], word_octets[1]};
      default: ring_octets = word_octets;
    endcase
  end

  // sample store
  logic [RING_OCTETS-1:0][OCTET_BITS-1:0] octet;
  logic [RING_OCTETS-1:0]                 octet_write;

  for (genvar q = 0; q < RING_OCTETS; q++) begin : g_octet
    logic [2:0] source;
    logic       octet_clock;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        source[k] = octet_wanted[k] && octet_advance(word_octet, k) == OCTET_INDEX'(q);
      end
    end

    assign octet_write[q] = |source;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (octet_write[q]),
      .test_enable (scan_en),
      .gated_clk   (octet_clock)
    );

    logic [OCTET_BITS-1:0] written;
    logic [OCTET_BITS-1:0] stored;

    if (q < 2) begin : g_turn
      assign written = int'(word_octet) > q ? ring_octets[(q + RING_OCTETS) % 3] : ring_octets[q % 3];
    end else begin : g_plain
      assign written = ring_octets[q % 3];
    end

    always_ff @(posedge octet_clock) begin
      stored <= written;
    end

    assign octet[q] = stored;
  end

  // Pair c of ring window r is pair c mod 4 of octet 2r + c / 4.
  logic [RING_WINDOWS-1:0][7:0][1:0][SMP_BITS-1:0] window_pairs;
  (* keep *) logic [RING_WINDOWS-1:0][1:0][SMP_BITS-1:0] descending;

  assign window_pairs = octet;

  // Acquisition and backward recursion step through the same pair of their
  // windows, so they share the first mux level. The level is kept as a net,
  // because a flat synthesis otherwise mapped it in half as much area again.
  always_comb begin
    for (int r = 0; r < RING_WINDOWS; r++) begin
      descending[r] = window_pairs[r][read.descending_pair];
    end
  end

  always_ff @(posedge clk) begin
    forward_samples <= window_pairs[read.forward_window][read.forward_pair];
    acquisition_samples <= descending[read.acquisition_window];
    backward_samples <= descending[read.backward_window];
  end

  // checks
  logic protected_write;

  always_comb begin
    protected_write = 1'b0;
    for (int r = 0; r < RING_WINDOWS; r++) begin
      protected_write = protected_write | (protected_windows[r] & (octet_write[2*r] | octet_write[2*r+1]));
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  mlse_check_armed u_checks_armed (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  store_overwrite: assert property (@(posedge clk) disable iff (!checks_armed) !protected_write);
  capture_overlap: assert property (@(posedge clk) disable iff (!checks_armed) !(block_start && capturing));

  // block start spacing
  // A dropped block gives its start back, as it gives back its ring windows,
  // because a restart may send the same block to this tile a few cycles later.
  localparam int START_SPACING = 16 * BLOCK_LEN / LANES;

  longint unsigned cycle = 0;
  longint unsigned earliest_start;
  longint unsigned earliest_before_start;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      earliest_start <= 0;
      earliest_before_start <= 0;
    end else if (block_start) begin
      earliest_before_start <= earliest_start;
      earliest_start <= cycle + START_SPACING;
    end else if (block_drop) begin
      earliest_start <= earliest_before_start;
    end
  end

  start_spacing: assert property (@(posedge clk) disable iff (!checks_armed) block_start |-> cycle >= earliest_start);
`endif

endmodule
