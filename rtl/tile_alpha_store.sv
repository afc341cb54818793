// Forward metrics of two windows, one written while the other is read.
// An entry holds the alphas before the even and the odd step of a step pair.
// They are kept relative to state 0, which is what the LLR unit needs and
// saves a ninth bit and state 0 itself.
module tile_alpha_store
  import mlse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,

  input  logic                                      write,
  input  logic                                      write_buffer,
  input  logic [2:0]                                write_pair,
  input  logic [STATES-1:0][PM_BITS-1:0]            before_even,
  input  logic [STATES-1:0][PM_BITS-1:0]            before_odd,

  input  logic                                      read_buffer,
  input  logic [2:0]                                read_pair,
  output logic [1:0][STATES-1:1][NORM_BITS-1:0]     read_alpha
);

  localparam int ENTRIES = 2 * SLOT_CYCLES;

  typedef logic [1:0][STATES-1:1][NORM_BITS-1:0] entry_t;

  // write stage
  logic                                 staged_write;
  logic [3:0]                           staged_entry;
  logic [1:0][STATES-1:0][PM_BITS-1:0]  staged_metric;
  entry_t                               staged_alpha;

  always_ff @(posedge clk) begin
    staged_write <= write;
    staged_entry <= {write_buffer, write_pair};
    staged_metric <= {before_odd, before_even};
  end

  assign staged_alpha = {normalized(staged_metric[1]), normalized(staged_metric[0])};

  // entries
  entry_t entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clock;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (staged_write && staged_entry == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    entry_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= staged_alpha;
    end

    assign entry[e] = stored;
  end

  assign read_alpha = entry[{read_buffer, read_pair}];

endmodule
