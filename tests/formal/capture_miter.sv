// Capture and schedule against a copy whose capture is mutated. The ring
// position of a block may differ between the copies, so the store is followed
// by taint: an octet is marked when it is written from the watched word octet
// in a watched cycle (both free), and every sample read that the recursions
// use must find the mark in both copies or in neither. Together with the
// capture_write proof (every write takes the word octet that its source
// names), both copies then read the same samples.
`include "tile_harness.svh"

module capture_miter
  import mlse_pkg::*;
#(
  parameter  int SPACING = 16 * BLOCK_LEN / LANES,
  parameter  bit INVARIANTS = 1'b1,
  localparam int RING_OCTETS = 2 * RING_WINDOWS
) (
  `TILE_INPUTS,
  input  logic                              watch,
  input  logic [1:0]                        watch_octet
);

  // both copies
  `include "tile_ctrl_outputs.svh"

  ctrl_outputs_t original;
  ctrl_outputs_t mutated;
  block_frame_t  original_frame;
  block_frame_t  mutated_frame;

  `TILE_CAPTURE(tile_capture, u_original_capture, original_frame, original.protected_windows, original.read);
  `TILE_CAPTURE(tile_capture_mutant, u_mutated_capture, mutated_frame, mutated.protected_windows, mutated.read);
  `TILE_CTRL(tile_ctrl, u_original_ctrl, original_frame, original);
  `TILE_CTRL(tile_ctrl, u_mutated_ctrl, mutated_frame, mutated);

  // environment
  tile_spacing #(.SPACING(SPACING)) u_spacing (.clk, .rst, .smp_first, .smp_valid, .frame(original_frame));

  // The ring windows may differ between the copies. Only the capture reads
  // them, and protected_windows feeds only the store's own check.
  ctrl_outputs_t compared;

  always_comb begin
    compared = '1;
    compared.protected_windows = '0;
    compared.read.forward_window = '0;
    compared.read.acquisition_window = '0;
    compared.read.backward_window = '0;
  end

  always_comb begin
    assert (((original ^ mutated) & compared) == '0);
    assert (original_frame.start == mutated_frame.start);
    assert (original_frame.lane == mutated_frame.lane);
    assert (original_frame.drop == mutated_frame.drop);
  end

  // taint
  logic [RING_OCTETS-1:0] original_taint;
  logic [RING_OCTETS-1:0] mutated_taint;
  logic [RING_OCTETS-1:0] original_marked;
  logic [RING_OCTETS-1:0] mutated_marked;

  for (genvar q = 0; q < RING_OCTETS; q++) begin : g_mark
    assign original_marked[q] = watch && u_original_capture.g_octet[q].source[watch_octet];
    assign mutated_marked[q] = watch && u_mutated_capture.g_octet[q].source[watch_octet];
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < RING_OCTETS; q++) begin
      if (u_original_capture.octet_write[q]) original_taint[q] <= original_marked[q];
      if (u_mutated_capture.octet_write[q]) mutated_taint[q] <= mutated_marked[q];
    end
  end

  // reads that the recursions use
  function automatic int octet_of(input logic [RING_BITS-1:0] window, input logic [2:0] pair);
    return 2 * int'(window) + int'(pair[2]);
  endfunction

  always_comb begin
    if (u_original_ctrl.forward_reading) begin
      assert (original_taint[octet_of(original.read.forward_window, original.read.forward_pair)]
           == mutated_taint[octet_of(mutated.read.forward_window, mutated.read.forward_pair)]);
    end
    if (u_original_ctrl.acquisition_reading) begin
      assert (original_taint[octet_of(original.read.acquisition_window, original.read.descending_pair)]
           == mutated_taint[octet_of(mutated.read.acquisition_window, mutated.read.descending_pair)]);
    end
    if (u_original_ctrl.backward_reading) begin
      assert (original_taint[octet_of(original.read.backward_window, original.read.descending_pair)]
           == mutated_taint[octet_of(mutated.read.backward_window, mutated.read.descending_pair)]);
    end
  end

  // Invariants for the induction
  // Only the newest block can read the store, because the spacing keeps the
  // previous one out of its reads. Its ring windows sit at a fixed offset
  // between the copies, and so do the octets that its capture has written.
  localparam int BLOCK_OCTETS = 2 * WINDOWS;
  localparam int READ_START   = SLOT_CYCLES;
  localparam int BACK_START   = 3 * SLOT_CYCLES;
  localparam int READ_END     = SLOT_CYCLES * (WINDOWS + 1);
  localparam int OUTPUT_LAST  = TILE_LAT + LLR_WORDS - 2;
  localparam int SPACING_END  = SPACING + 1;

  logic [RING_BITS-1:0] newest_base;
  logic [RING_BITS-1:0] newest_offset;
  logic [RING_BITS-1:0] back_offset;

  always_ff @(posedge clk) begin
    if (original_frame.start) begin
      newest_base <= original_frame.base;
      newest_offset <= mutated_frame.base - original_frame.base;
    end
    if (u_original_ctrl.handover) begin
      back_offset <= newest_offset;
    end
  end

  localparam int OCTET_INDEX_BITS = $clog2(RING_OCTETS) + 1;

  logic [OCTET_INDEX_BITS-1:0] octets_written;

  assign octets_written = OCTET_INDEX_BITS'(BLOCK_OCTETS) - u_original_capture.remaining;

  always_comb begin
    if (INVARIANTS) begin
      // copies in step
      assert (u_original_capture.word_valid == u_mutated_capture.word_valid);
      assert (u_original_capture.word_first == u_mutated_capture.word_first);
      assert (u_original_capture.word_lane == u_mutated_capture.word_lane);
      assert (u_original_capture.capturing == u_mutated_capture.capturing);
      assert (u_original_capture.remaining == u_mutated_capture.remaining);
      assert (u_original_ctrl.front_busy == u_mutated_ctrl.front_busy);
      assert (u_original_ctrl.front_age == u_mutated_ctrl.front_age);
      assert (u_original_ctrl.front_lane == u_mutated_ctrl.front_lane);
      assert (u_original_ctrl.front_pipe == u_mutated_ctrl.front_pipe);
      assert (u_original_ctrl.front_levels == u_mutated_ctrl.front_levels);
      assert (u_original_ctrl.pending_levels == u_mutated_ctrl.pending_levels);
      assert (u_original_ctrl.pending_pos == u_mutated_ctrl.pending_pos);
      assert (u_original_ctrl.pending_tag == u_mutated_ctrl.pending_tag);
      assert (u_original_ctrl.back_busy == u_mutated_ctrl.back_busy);
      assert (u_original_ctrl.back_age == u_mutated_ctrl.back_age);
      assert (u_original_ctrl.back_levels == u_mutated_ctrl.back_levels);
      assert (u_original_ctrl.back_lane == u_mutated_ctrl.back_lane);
      assert (u_original_ctrl.back_pos == u_mutated_ctrl.back_pos);
      assert (u_original_ctrl.back_tag == u_mutated_ctrl.back_tag);
      assert (u_original_ctrl.backward_start == u_mutated_ctrl.backward_start);

      // ring offsets
      assert (mutated.read.forward_window == original.read.forward_window + newest_offset);
      assert (mutated.read.acquisition_window == original.read.acquisition_window + newest_offset);
      assert (mutated.read.backward_window == original.read.backward_window + back_offset);
      assert (u_mutated_capture.write_octet == u_original_capture.write_octet + {newest_offset, 1'b0});

      // capture progress of the newest block
      assert (u_original_capture.remaining <= BLOCK_OCTETS);
      if (u_original_capture.capturing) begin
        assert (u_original_ctrl.front_busy);
        assert (u_original_capture.write_octet == {newest_base, 1'b0} + octets_written[OCTET_INDEX_BITS-2:0]);
      end
      if (u_original_ctrl.front_busy) begin
        assert (u_original_ctrl.front_age >= 2 && u_original_ctrl.front_age < SLOT_CYCLES * WINDOWS);
        assert (u_spacing.wait_now == SPACING_END - u_original_ctrl.front_age);
        assert (u_spacing.wait_before == '0);
        assert (u_original_capture.capturing
                ? int'(u_original_capture.remaining) == BLOCK_OCTETS + 3 + int'(u_original_ctrl.front_lane) - 3 * int'(u_original_ctrl.front_age)
                : u_original_capture.remaining == '0);
        assert (original.read.forward_window == newest_base
                + RING_BITS'(u_original_ctrl.front_age < READ_START ? 0 : (u_original_ctrl.front_age - READ_START) >> 3));
        assert (original.read.acquisition_window == original.read.forward_window + 1'b1);
      end
      if (u_original_ctrl.back_busy) begin
        assert (u_original_ctrl.back_age >= BACK_START && u_original_ctrl.back_age <= OUTPUT_LAST);
      end
      if (u_original_ctrl.back_busy && u_original_ctrl.back_age <= SPACING) begin
        assert (u_spacing.wait_now == SPACING_END - u_original_ctrl.back_age);
        assert (!u_original_capture.capturing && u_original_capture.remaining == '0);
        assert (back_offset == newest_offset);
        assert (u_original_ctrl.back_age >= READ_END
                || original.read.backward_window == newest_base + 1'b1 + RING_BITS'((u_original_ctrl.back_age - BACK_START) >> 3));
      end
    end
  end

  // octets written by the newest block match between the copies
  for (genvar r = 0; r < BLOCK_OCTETS; r++) begin : g_written
    logic [$clog2(RING_OCTETS)-1:0] original_octet;
    logic [$clog2(RING_OCTETS)-1:0] mutated_octet;

    assign original_octet = {newest_base, 1'b0} + r;
    assign mutated_octet = {newest_base + newest_offset, 1'b0} + r;

    always_comb begin
      if (INVARIANTS && r < octets_written) assert (original_taint[original_octet] == mutated_taint[mutated_octet]);
    end
  end

endmodule
