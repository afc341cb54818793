// Sample store of release 1.0.1 (tile_capture_before, taken from that commit
// by make) against the current tile_capture, cycle by cycle on random streams.
// Every ring octet, read port and frame output must match. Octets that were
// never written hold x in both, which the four-state compare accepts.
module capture_compare_tb;
  import mlse_pkg::*;

  localparam int CYCLES = 400000;
  localparam int START_SPACING = 16 * BLOCK_LEN / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [1:0] smp_lane = '0;
  logic [LANES*SMP_BITS-1:0] smp_data = '0;
  logic [RING_WINDOWS-1:0] protected_windows = '0;
  sample_read_t read = '0;

  block_frame_t frame_after;
  block_frame_t frame_before;
  logic [1:0][SMP_BITS-1:0] forward_after;
  logic [1:0][SMP_BITS-1:0] acquisition_after;
  logic [1:0][SMP_BITS-1:0] backward_after;
  logic [1:0][SMP_BITS-1:0] forward_before;
  logic [1:0][SMP_BITS-1:0] acquisition_before;
  logic [1:0][SMP_BITS-1:0] backward_before;

  tile_capture u_after (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .smp_valid(smp_valid), .smp_data(smp_data), .smp_first(smp_first), .smp_lane(smp_lane),
    .frame(frame_after), .protected_windows(protected_windows), .read(read),
    .forward_samples(forward_after), .acquisition_samples(acquisition_after), .backward_samples(backward_after)
  );

  tile_capture_before u_before (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .smp_valid(smp_valid), .smp_data(smp_data), .smp_first(smp_first), .smp_lane(smp_lane),
    .frame(frame_before), .protected_windows(protected_windows), .read(read),
    .forward_samples(forward_before), .acquisition_samples(acquisition_before), .backward_samples(backward_before)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int starts = 0;
  int restarts = 0;
  int writes = 0;
  int turned_writes = 0;
  int cases [2*RING_WINDOWS][3];

  // stimulus
  // Blocks start at least START_SPACING cycles apart, on lane 0, 1 or 2.
  // One block in six is dropped three cycles after its start and restarted
  // in the next cycle, which gives the dropped block's place and start back,
  // and about one cycle in 3,000 drops valid anywhere. Reset is held long
  // enough for the module's own checks to arm.
  initial begin
    int gap;
    bit restart;
    gap = 0;
    restart = 1'b0;
    repeat (12) @(posedge clk);
    rst <= 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      smp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      read <= sample_read_t'({$urandom, $urandom});
      smp_valid <= 1'b1;
      smp_first <= 1'b0;
      gap++;
      if (restart) begin
        smp_first <= 1'b1;
        smp_lane <= 2'($urandom_range(0, 2));
        restart = 1'b0;
        restarts++;
        starts++;
        gap = 0;
      end else if (gap == 3 && $urandom_range(0, 5) == 0) begin
        smp_valid <= 1'b0;
        restart = 1'b1;
      end else if ($urandom_range(0, 3000) == 0) begin
        smp_valid <= 1'b0;
      end else if (gap >= START_SPACING + $urandom_range(0, 40) && $urandom_range(0, 3) == 0) begin
        smp_first <= 1'b1;
        smp_lane <= 2'($urandom_range(0, 2));
        starts++;
        gap = 0;
      end
    end
    for (int q = 0; q < 2 * RING_WINDOWS; q++) begin
      for (int k = 0; k < 3; k++) begin
        if (cases[q][k] == 0) begin
          errors++;
          $display("ring octet %0d never took word octet %0d", q, k);
        end
      end
    end
    $display("capture compare: L = %0d, %0d differences, %0d block starts, %0d restarts, %0d octet writes, %0d past the ring's end",
             BLOCK_LEN, errors, starts, restarts, writes, turned_writes);
    if (errors != 0 || turned_writes == 0) begin
      $display("CAPTURE COMPARE FAIL");
      $fatal(1);
    end
    $display("CAPTURE COMPARE PASS");
    $finish;
  end

  // compare
  always @(negedge clk) begin
    if (!rst) begin
      for (int q = 0; q < 2 * RING_WINDOWS; q++) begin
        if (u_after.octet[q] !== u_before.octet[q]) begin
          errors++;
          if (errors <= 10) $display("ring octet %0d differs at %0t", q, $time);
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (u_after.octet_wanted[k]) begin
          int q;
          q = (int'(u_after.word_octet) + k) % (2 * RING_WINDOWS);
          writes++;
          cases[q][k]++;
          if (q < 2 && int'(u_after.word_octet) > q) turned_writes++;
        end
      end
      if ({forward_after, acquisition_after, backward_after, frame_after}
          !== {forward_before, acquisition_before, backward_before, frame_before}) begin
        errors++;
        if (errors <= 10) $display("outputs differ at %0t", $time);
      end
    end
  end

endmodule
