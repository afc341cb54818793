// What the tile's inputs promise, as the interface gives it (Tile ports):
// smp_first comes in a valid word, the first of a block, and block starts
// come 16 L / 24 cycles apart or more. A dropped block gives its start back,
// so the next start then counts from the start before the dropped one. The
// same rule is the tile's start_spacing check.
module tile_spacing
  import mlse_pkg::*;
#(
  parameter int SPACING = 16 * BLOCK_LEN / LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         smp_first,
  input  logic         smp_valid,
  input  block_frame_t frame
);

  logic block_start;
  logic block_drop;

  assign block_start = frame.start;
  assign block_drop = frame.drop;

  localparam int WAIT_BITS = $clog2(SPACING);

  logic [WAIT_BITS-1:0] wait_now;
  logic [WAIT_BITS-1:0] wait_before;

  function automatic logic [WAIT_BITS-1:0] count_down(input logic [WAIT_BITS-1:0] value);
    return value == '0 ? '0 : value - 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_now <= '0;
      wait_before <= '0;
    end else if (block_start) begin
      wait_before <= count_down(wait_now);
      wait_now <= WAIT_BITS'(SPACING - 1);
    end else if (block_drop) begin
      wait_now <= count_down(wait_before);
      wait_before <= count_down(wait_before);
    end else begin
      wait_now <= count_down(wait_now);
      wait_before <= count_down(wait_before);
    end
  end

  always_comb begin
    assume (!smp_first || smp_valid);
    assume (!block_start || wait_now == '0);
  end

endmodule
