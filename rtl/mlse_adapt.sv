// Adaptation unit: level sets for block starts, tuple release and LMS update.
// Each block start sends the eight levels of the live kernel and caches them,
// and a number sent again after a restart takes its cached set. The first send
// of block B releases tuple B-K+1 into a three-cycle update, so the kernel is
// final four cycles after the start, in time for the next first send. Bundles
// from APB are applied at once while the stream is stopped, otherwise at their
// boundary.
module mlse_adapt
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // framing of the word in the input register
  input  logic                       start,
  input  logic [BLOCK_BITS-1:0]      number,
  input  logic                       stream_active,
  input  logic                       done_valid,
  input  logic [TAG_BITS-1:0]        done_tag,

  // level set to the root, and what the root sent
  output logic [8*LVL_BITS-1:0]      lvl_send,
  output logic [POS_BITS-1:0]        pos_send,
  input  logic [8*LVL_BITS-1:0]      root_lvl,
  input  logic [POS_BITS-1:0]        root_pos,

  // tile outputs, of which the tuples are used here
  input  tile_result_t               results [TILES],

  // configuration and status
  input  logic                       cfg_valid,
  input  cfg_bundle_t                cfg_bundle,
  output logic                       cfg_take,
  output kernel_t                    kernel,
  output logic                       late
);

  localparam int TAG_COUNT = 1 << TAG_BITS;

  // tuple B-K+1 has the tag of B plus this
  localparam logic [TAG_BITS-1:0] RELEASE_OFFSET = TAG_BITS'(1 - ADAPT_LAG);

  // configuration in force
  logic                       adapt_en;
  logic [MU_BITS-1:0]         mu;
  logic [POS_BITS-1:0]        position;
  cfg_bundle_t                held;
  logic                       held_valid;

  // sums and levels of the live kernel
  logic signed [14:0]         sums [8];
  logic [8*LVL_BITS-1:0]      levels;

  // sent blocks and cache
  logic [BLOCK_BITS-1:0]      highest;
  logic                       first_send;
  logic                       use_cache;
  logic [1:0]                 cache_valid;
  logic [8*LVL_BITS-1:0]      cache_lvl [2];
  logic [POS_BITS-1:0]        cache_pos [2];

  // block start, one cycle on
  logic                       event_valid;
  logic                       event_first;
  logic                       event_slot;
  logic [TAG_BITS-1:0]        event_tag;
  logic                       event_apply;
  logic                       event_late;
  logic [BLOCK_BITS-1:0]      highest_after;
  logic [BLOCK_BITS-1:0]      next_number;
  logic [BLOCK_BITS-1:0]      ahead_next;
  logic [BLOCK_BITS-1:0]      ahead_highest;

  // tuple input
  logic                       tuple_valid;
  logic [TAG_BITS-1:0]        tuple_tag;
  logic [SMP_BITS-1:0]        tuple_smp;
  logic [2:0]                 tuple_dec;
  logic [TAG_BITS+SMP_BITS+3:0] tuple_any;

  // queue, release and update
  logic [TAG_COUNT-1:0]       present;
  logic [SMP_BITS-1:0]        queue_smp [TAG_COUNT];
  logic [2:0]                 queue_dec [TAG_COUNT];
  logic                       release_valid;
  logic                       entry_valid;
  logic [SMP_BITS-1:0]        entry_smp;
  logic [2:0]                 entry_dec;
  logic                       apply_held;
  logic                       update_valid;
  logic signed [SMP_BITS-1:0] update_smp;
  logic [2:0]                 update_tr;
  logic [MU_BITS-1:0]         update_mu;
  logic signed [14:0]         update_sum;
  logic signed [15:0]         error;
  logic signed [16:0]         bias;
  logic signed [16:0]         error_biased;
  logic signed [15:0]         correction;
  logic                       step_valid;
  logic [2:0]                 step_tr;
  logic signed [15:0]         step;
  logic [KERNEL_TERMS-1:0]    regressor_negative;
  logic signed [17:0]         term_sum [KERNEL_TERMS];
  kernel_t                    kernel_updated;

  // configuration take
  logic                       quiet;
  logic                       apply_now;
  logic                       hold_now;

  mlse_adapt_levels u_levels (
    .kernel,
    .sums,
    .levels
  );

  // level set for the block in the input register
  assign first_send = number == highest + 1'b1;
  assign use_cache = ~first_send & cache_valid[number[0]];
  assign lvl_send = use_cache ? cache_lvl[number[0]] : levels;
  assign pos_send = use_cache ? cache_pos[number[0]] : position;

  // Boundary tests, in modulo 2^16 serial order. A held bundle is due when its
  // boundary is at most B+1, and late when the boundary block was already sent.
  assign highest_after = first_send ? number : highest;
  assign next_number = number + 1'b1;
  assign ahead_next = next_number - held.boundary;
  assign ahead_highest = highest_after - held.boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    event_first <= first_send;
    event_slot <= number[0];
    event_tag <= number[TAG_BITS-1:0] + RELEASE_OFFSET;
    event_apply <= held_valid & ~ahead_next[BLOCK_BITS-1];
    event_late <= ~ahead_highest[BLOCK_BITS-1];
  end

  // sent numbers and cache
  always_ff @(posedge clk) begin
    if (rst) begin
      highest <= '1;
    end else if (event_valid & event_first) begin
      highest <= highest + 1'b1;
    end
  end

  // Every block start writes the set that it sent. After a bundle applied while
  // stopped, a resent number thus keeps the live set of its first send after the
  // bundle, which an update released later cannot change.
  always_ff @(posedge clk) begin
    if (rst | apply_now) begin
      cache_valid <= '0;
    end else if (event_valid) begin
      cache_valid[event_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      cache_lvl[event_slot] <= root_lvl;
      cache_pos[event_slot] <= root_pos;
    end
  end

  // tuple input
  // Tuples of different tiles are at least four cycles apart, and a tile
  // drives zero on adp_* between its tuples, so a plain OR merges them.
  always_comb begin
    tuple_any = '0;
    for (int i = 0; i < TILES; i++) begin
      tuple_any = tuple_any | {results[i].adp_valid, results[i].adp_tag, results[i].adp_smp, results[i].adp_dec};
    end
  end

  always_ff @(posedge clk) begin
    {tuple_valid, tuple_tag, tuple_smp, tuple_dec} <= tuple_any;
  end

  // release of tuple B-K+1 at the first send of B
  assign release_valid = event_valid & event_first;
  assign apply_held = event_valid & event_apply;

  // tuple queue, one entry for each tag
  always_ff @(posedge clk) begin
    if (tuple_valid) begin
      queue_smp[tuple_tag] <= tuple_smp;
      queue_dec[tuple_tag] <= tuple_dec;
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
        present[event_tag] <= 1'b0;
      end
    end
  end

  assign entry_valid = present[event_tag];
  assign entry_smp = queue_smp[event_tag];
  assign entry_dec = queue_dec[event_tag];

  // A preload applied at the same start replaces the kernel after this
  // update, so the update is dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= release_valid & entry_valid & adapt_en & ~(apply_held & held.preload);
    end
  end

  always_ff @(posedge clk) begin
    update_smp <= entry_smp;
    update_tr <= entry_dec;
    update_mu <= mu;
    update_sum <= sums[entry_dec];
  end

  // e = 32 y - S(tr), q = rnd(e / 2^mu)
  assign error = (16'(update_smp) <<< 5) - 16'(update_sum);

  always_comb begin
    bias = '0;
    if (update_mu != '0) begin
      bias = (17'sd1 <<< (update_mu - 1'b1)) - 17'(error[15]);
    end
  end

  assign error_biased = 17'(error) + bias;
  assign correction = 16'(error_biased >>> update_mu);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_tr <= update_tr;
    step <= correction;
  end

  // h_i = sat12(h_i + r_i q)
  assign regressor_negative[0] = 1'b0;
  assign regressor_negative[1] = ~step_tr[0];
  assign regressor_negative[2] = ~step_tr[1];
  assign regressor_negative[3] = ~step_tr[2];
  assign regressor_negative[4] = step_tr[0] ^ step_tr[1];
  assign regressor_negative[5] = step_tr[1] ^ step_tr[2];
  assign regressor_negative[6] = step_tr[0] ^ step_tr[2];

  always_comb begin
    for (int i = 0; i < KERNEL_TERMS; i++) begin
      if (regressor_negative[i]) begin
        term_sum[i] = 18'(signed'(kernel[i])) - 18'(step);
      end else begin
        term_sum[i] = 18'(signed'(kernel[i])) + 18'(step);
      end
      if (term_sum[i] > 18'sd2047) begin
        kernel_updated[i] = 12'h7FF;
      end else if (term_sum[i] < -18'sd2048) begin
        kernel_updated[i] = 12'h800;
      end else begin
        kernel_updated[i] = term_sum[i][KERNEL_BITS-1:0];
      end
    end
  end

  // Configuration take. A bundle is never taken beside a block start, so the
  // boundary test of that start sees one bundle. One applied at once also
  // waits for the update in flight, so it meets the final kernel, and a start
  // in the next cycle already sees its levels.
  assign quiet = ~start & ~event_valid & (stream_active | ~update_valid & ~step_valid);
  assign cfg_take = cfg_valid & quiet;
  assign apply_now = cfg_take & ~stream_active;
  assign hold_now = cfg_take & stream_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (hold_now) begin
      held_valid <= 1'b1;
    end else if (apply_now | apply_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_now) begin
      held <= cfg_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      mu <= MU_BITS'(RESET_MU);
      position <= POS_BITS'(RESET_POS);
    end else if (apply_now) begin
      adapt_en <= cfg_bundle.adapt_en;
      mu <= cfg_bundle.mu;
      position <= cfg_bundle.pos;
    end else if (apply_held) begin
      adapt_en <= held.adapt_en;
      mu <= held.mu;
      position <= held.pos;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel <= '0;
    end else if (apply_now & cfg_bundle.preload) begin
      kernel <= cfg_bundle.kernel;
    end else if (apply_held & held.preload) begin
      kernel <= held.kernel;
    end else if (step_valid) begin
      kernel <= kernel_updated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late <= 1'b0;
    end else if (apply_held & event_late) begin
      late <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  mlse_check_armed u_checks_armed (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  // tuple traffic
  // Completed blocks are tracked here only for these checks.
  logic                 idle_tuple;
  logic [TAG_COUNT-1:0] expected;
  logic [TAG_COUNT-1:0] done_mask;
  logic [TAG_COUNT-1:0] release_mask;
  logic                 seen_tuple;
  logic [TAG_BITS-1:0]  last_tag;
  logic [1:0]           tuple_gap;
  logic [2:0]           since_first;

  always_comb begin
    idle_tuple = 1'b0;
    for (int i = 0; i < TILES; i++) begin
      idle_tuple = idle_tuple | (~results[i].adp_valid & (|{results[i].adp_tag, results[i].adp_smp, results[i].adp_dec}));
    end
  end

  assign done_mask = done_valid ? TAG_COUNT'(1) << done_tag : '0;
  assign release_mask = release_valid ? TAG_COUNT'(1) << event_tag : '0;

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

  idle_tuple_zero: assert property (@(posedge clk) disable iff (!checks_armed)
    !idle_tuple);
  tuple_before_release: assert property (@(posedge clk) disable iff (!checks_armed)
    release_valid & expected[event_tag] |-> present[event_tag]);
  tuple_tag_free: assert property (@(posedge clk) disable iff (!checks_armed)
    tuple_valid |-> !present[tuple_tag]);
  tuple_of_complete_block: assert property (@(posedge clk) disable iff (!checks_armed)
    tuple_valid |-> expected[tuple_tag]);
  tuple_spacing: assert property (@(posedge clk) disable iff (!checks_armed)
    tuple_valid |-> tuple_gap == 2'd3);
  tuple_order: assert property (@(posedge clk) disable iff (!checks_armed)
    tuple_valid & seen_tuple |-> tuple_tag == last_tag + 1'b1);

  // level sets
  always_ff @(posedge clk) begin
    if (rst) begin
      since_first <= 3'd4;
    end else if (start & first_send) begin
      since_first <= 3'd1;
    end else if (since_first != 3'd4) begin
      since_first <= since_first + 1'b1;
    end
  end

  resend_recent: assert property (@(posedge clk) disable iff (!checks_armed)
    start & ~first_send |-> highest - number <= BLOCK_BITS'(1));
  update_before_send: assert property (@(posedge clk) disable iff (!checks_armed)
    start & first_send |-> since_first == 3'd4);
`endif

endmodule
