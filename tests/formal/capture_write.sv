// Every write of the sample store takes the word octet that its source names,
// at every ring position.
`include "tile_harness.svh"

module capture_write
  import mlse_pkg::*;
#(
  parameter  int SOURCE_SHIFT = 0,
  localparam int RING_OCTETS = 2 * RING_WINDOWS
) (
  `TILE_INPUTS,
  input  sample_read_t                      read
);

  `TILE_CAPTURE(`CAPTURE, u_capture, , '0, read);

  for (genvar q = 0; q < RING_OCTETS; q++) begin : g_check
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        if (u_capture.g_octet[q].source[k]) assert (u_capture.g_octet[q].written == u_capture.word_octets[(k + SOURCE_SHIFT) % 3]);
      end
    end
  end

endmodule
