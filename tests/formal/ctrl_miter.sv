// The tile's schedule against a mutated copy, both fed by one capture unit.
// Every output of the schedule must match in every cycle, except the one
// that the mutation touches (MUTATED_OUTPUT), which must match wherever the
// tile reads it.
`include "tile_harness.svh"

module ctrl_miter
  import mlse_pkg::*;
#(
  parameter string MUTATED_OUTPUT = "back_tag",
  parameter int    SPACING = 16 * BLOCK_LEN / LANES,
  parameter bit    WIDE_ALPHA_CHECK = 1'b0
) (
  `TILE_INPUTS
);

  // framing
  block_frame_t            frame;
  logic [RING_WINDOWS-1:0] protected_windows;
  sample_read_t            read;

  `TILE_CAPTURE(tile_capture, u_capture, frame, protected_windows, read);

  // environment
  tile_spacing #(.SPACING(SPACING)) u_spacing (.clk, .rst, .smp_first, .smp_valid, .frame(frame));

  // both copies
  `include "tile_ctrl_outputs.svh"

  ctrl_outputs_t original;
  ctrl_outputs_t mutated;

  assign protected_windows = original.protected_windows;
  assign read = original.read;

  `TILE_CTRL(tile_ctrl, u_original, frame, original);
  `TILE_CTRL(tile_ctrl_mutant, u_mutated, frame, mutated);

  // Front levels are read by the forward and acquisition branch metrics one
  // cycle after each sample read of a block, ages 9 to 8W.
  localparam int READ_START = SLOT_CYCLES;
  localparam int FRONT_END  = SLOT_CYCLES * WINDOWS;

  logic last_read;
  logic levels_read;

  always_ff @(posedge clk) begin
    last_read <= u_original.front_busy && u_original.front_age == FRONT_END - 1;
  end

  assign levels_read = (u_original.front_busy && u_original.front_age > READ_START) || last_read;

  // comparison
  ctrl_outputs_t compared;

  always_comb begin
    compared = '1;
    if (MUTATED_OUTPUT == "back_tag") begin
      compared.back_tag = {TAG_BITS{original.tuple_send}};
    end
    if (MUTATED_OUTPUT == "front_levels") begin
      compared.front_levels = {TRANSITIONS*LVL_BITS{levels_read}};
    end
    if (MUTATED_OUTPUT == "alpha_write") begin
      compared.forward_active = 1'b0;
      compared.acquisition_active = 1'b0;
      compared.alpha_write = 1'b0;
    end
  end

  always_comb begin
    assert (((original ^ mutated) & compared) == '0);
  end

  // Alpha store entries, as far as equality goes: an entry holds the same
  // value in both copies when both last wrote it in the same cycle, since the
  // forward recursion feeds both stores alike. The LLR unit uses an entry
  // three cycles after its read, in the cycle of llr_write.
  localparam int ALPHA_ENTRIES = 2 * SLOT_CYCLES;
  localparam int LLR_AFTER_READ = 3;

  logic                     original_staged;
  logic                     mutated_staged;
  logic [3:0]               original_entry;
  logic [3:0]               mutated_entry;
  logic [ALPHA_ENTRIES-1:0] entry_same;
  logic [LLR_AFTER_READ:1]  read_same;

  always_ff @(posedge clk) begin
    original_staged <= original.alpha_write;
    mutated_staged <= mutated.alpha_write;
    original_entry <= {original.alpha_write_buffer, original.alpha_write_pair};
    mutated_entry <= {mutated.alpha_write_buffer, mutated.alpha_write_pair};
  end

  initial begin
    entry_same = '1;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ALPHA_ENTRIES; e++) begin
      if (original_staged && original_entry == 4'(e) && mutated_staged && mutated_entry == 4'(e)) begin
        entry_same[e] <= 1'b1;
      end else if ((original_staged && original_entry == 4'(e)) || (mutated_staged && mutated_entry == 4'(e))) begin
        entry_same[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_same <= {read_same[LLR_AFTER_READ-1:1], entry_same[{original.alpha_read_buffer, original.alpha_read_pair}]};
  end

  if (MUTATED_OUTPUT == "alpha_write") begin : g_alpha_check
    always_comb begin
      if (original.llr_write || (WIDE_ALPHA_CHECK && u_original.back_busy)) assert (read_same[LLR_AFTER_READ]);
    end
  end

endmodule
