// Adaptation tuples waiting for their release, one entry for each tag
module mlse_adapt_queue
  import mlse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // tuple from the collector
  input  logic                 tuple_valid,
  input  logic [TAG_BITS-1:0]  tuple_tag,
  input  logic [SMP_BITS-1:0]  tuple_smp,
  input  logic [2:0]           tuple_dec,

  // blocks reported complete by the framing
  input  logic                 done_valid,
  input  logic [TAG_BITS-1:0]  done_tag,

  // release: read the entry and free it
  input  logic                 release_valid,
  input  logic [TAG_BITS-1:0]  release_tag,
  output logic                 entry_valid,
  output logic [SMP_BITS-1:0]  entry_smp,
  output logic [2:0]           entry_dec
);

  localparam int ENTRIES = 1 << TAG_BITS;

  logic [ENTRIES-1:0] present;
  logic [SMP_BITS-1:0] sample [ENTRIES];
  logic [2:0] decisions [ENTRIES];

  always_ff @(posedge clk) begin
    if (tuple_valid) begin
      sample[tuple_tag] <= tuple_smp;
      decisions[tuple_tag] <= tuple_dec;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
    end else begin
      if (tuple_valid) begin
        present[tuple_tag] <= 1'b1;
      end
      if (release_valid) begin
        present[release_tag] <= 1'b0;
      end
    end
  end

  assign entry_valid = present[release_tag];
  assign entry_smp = sample[release_tag];
  assign entry_dec = decisions[release_tag];

`ifndef SYNTHESIS
  // Completed blocks are tracked here only to check the tuple traffic.
  logic [ENTRIES-1:0] expected;
  logic [ENTRIES-1:0] done_mask;
  logic [ENTRIES-1:0] release_mask;
  logic               seen_tuple;
  logic [TAG_BITS-1:0] last_tag;
  logic [1:0]         tuple_gap;

  assign done_mask = done_valid ? ENTRIES'(1) << done_tag : '0;
  assign release_mask = release_valid ? ENTRIES'(1) << release_tag : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
    end else begin
      expected <= (expected | done_mask) & ~release_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_tuple <= 1'b0;
      last_tag <= '0;
      tuple_gap <= 2'd3;
    end else if (tuple_valid) begin
      seen_tuple <= 1'b1;
      last_tag <= tuple_tag;
      tuple_gap <= 2'd0;
    end else if (tuple_gap != 2'd3) begin
      tuple_gap <= tuple_gap + 1'b1;
    end
  end

  tuple_before_release: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    release_valid & expected[release_tag] |-> present[release_tag]);
  tuple_tag_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tuple_valid |-> !present[tuple_tag]);
  tuple_of_complete_block: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tuple_valid |-> expected[tuple_tag]);
  tuple_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tuple_valid |-> tuple_gap == 2'd3);
  tuple_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tuple_valid & seen_tuple |-> tuple_tag == last_tag + 1'b1);
`endif

endmodule
