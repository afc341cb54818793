// Slot schedule, level sets and output timing of the tile.
// Every event of a block sits at a fixed age, counted in cycles from its
// smp_first at the pins. The front count runs the forward recursion and the
// acquisition, and hands the block to the back count at slot 2 for the backward
// recursion, the LLRs and the output words, so a new block can enter the front
// while the back still finishes the previous one.
module tile_ctrl
  import mlse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // pins, read at a block start
  input  logic                                   smp_first,
  input  logic [TRANSITIONS*LVL_BITS-1:0]        lvl_data,
  input  logic [POS_BITS-1:0]                    cfg_pos,
  input  logic [TAG_BITS-1:0]                    cfg_tag,

  // framing and sample reads
  input  block_frame_t                           frame,
  output logic [RING_WINDOWS-1:0]                protected_windows,
  output sample_read_t                           read,

  // level sets
  output logic [TRANSITIONS-1:0][LVL_BITS-1:0]   front_levels,
  output logic [TRANSITIONS-1:0][LVL_BITS-1:0]   back_levels,

  // recursions
  output logic                                   forward_active,
  output logic                                   forward_start,
  output logic                                   acquisition_active,
  output logic                                   acquisition_start,
  output logic                                   backward_active,
  output logic                                   backward_start,

  // alpha store
  output logic                                   alpha_write,
  output logic                                   alpha_write_buffer,
  output logic [2:0]                             alpha_write_pair,
  output logic                                   alpha_read_buffer,
  output logic [2:0]                             alpha_read_pair,

  // LLRs and tuple
  output logic                                   llr_write,
  output logic [PAIR_BITS-1:0]                   llr_pair,
  output logic [1:0]                             back_lane,
  output logic                                   tap_read,
  output logic [POS_BITS-1:0]                    tap_pair,
  output logic [POS_BITS-1:0]                    back_pos,
  output logic [TAG_BITS-1:0]                    back_tag,
  output logic                                   tuple_send,
  output logic                                   word_send,
  output logic [WORD_BITS-1:0]                   word_index
);

  // Ages are those of the sample read. A read at age a reaches the recursion
  // loop at a + 3 and the LLR store at a + 7. With slot 0 read from age 8, the
  // last LLR is stored at 8W + 14 and the first word leaves its register at
  // TILE_LAT = 8W + 16.
  localparam int LOOP_DELAY  = 3;
  localparam int ALPHA_DELAY = 4;
  localparam int LLR_DELAY   = 7;
  localparam int AGE_BITS    = $clog2(TILE_LAT + LLR_WORDS);

  typedef logic [AGE_BITS-1:0] age_t;

  localparam age_t READ_START        = age_t'(SLOT_CYCLES);
  localparam age_t ACQUISITION_START = age_t'(2 * SLOT_CYCLES);
  localparam age_t FRONT_END         = age_t'(SLOT_CYCLES * WINDOWS);
  localparam age_t HANDOVER          = age_t'(3 * SLOT_CYCLES - 1);
  localparam age_t BACK_START        = age_t'(3 * SLOT_CYCLES);
  localparam age_t BACK_END          = age_t'(SLOT_CYCLES * (WINDOWS + 1));
  localparam age_t OUTPUT_START      = age_t'(TILE_LAT - 1);
  localparam age_t OUTPUT_LAST       = age_t'(TILE_LAT + LLR_WORDS - 2);

  logic                 block_start;
  logic                 block_drop;
  logic [RING_BITS-1:0] forward_window;
  logic [2:0]           forward_pair;
  logic [RING_BITS-1:0] acquisition_window;
  logic [RING_BITS-1:0] backward_window;
  logic [2:0]           descending_pair;

  assign block_start = frame.start;
  assign block_drop = frame.drop;
  assign read = '{
    forward_window: forward_window,
    forward_pair: forward_pair,
    acquisition_window: acquisition_window,
    backward_window: backward_window,
    descending_pair: descending_pair
  };

  // pending block parameters
  logic [TRANSITIONS-1:0][LVL_BITS-1:0] pending_levels;
  logic [POS_BITS-1:0]                  pending_pos;
  logic [TAG_BITS-1:0]                  pending_tag;

  always_ff @(posedge clk) begin
    if (smp_first) begin
      pending_levels <= lvl_data;
      pending_pos <= cfg_pos;
      pending_tag <= cfg_tag;
    end
  end

  // front count
  logic                 front_busy;
  age_t                 front_age;
  logic [1:0]           front_lane;
  logic                 forward_reading;
  logic                 acquisition_reading;
  logic                 front_level_load;
  logic                 handover;

  assign forward_reading = front_busy && front_age >= READ_START && front_age < FRONT_END;
  assign acquisition_reading = front_busy && front_age >= ACQUISITION_START && front_age < FRONT_END;
  assign front_level_load = front_busy && front_age == READ_START;
  assign handover = front_busy && front_age == HANDOVER;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_busy <= 1'b0;
    end else if (block_start) begin
      front_busy <= 1'b1;
    end else if (block_drop || front_age == FRONT_END - 1'b1) begin
      front_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      front_age <= age_t'(2);
      front_lane <= frame.lane;
    end else if (front_busy) begin
      front_age <= front_age + 1'b1;
    end
  end

  // front ring windows, advanced at the end of each slot
  function automatic logic [RING_BITS-1:0] ring_next(input logic [RING_BITS-1:0] window);
    return window == RING_BITS'(RING_WINDOWS - 1) ? '0 : window + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (block_start) begin
      forward_window <= frame.base;
      acquisition_window <= ring_next(frame.base);
    end else if (forward_reading && front_age[2:0] == 3'd7) begin
      forward_window <= ring_next(forward_window);
      acquisition_window <= ring_next(acquisition_window);
    end
  end

  assign forward_pair = front_age[2:0];

  always_ff @(posedge clk) begin
    if (front_level_load) begin
      front_levels <= pending_levels;
    end
  end

  // Front controls travel with the samples, because a new block restarts the
  // front count while the last pairs of the previous one are still on their
  // way to the loop.
  typedef struct packed {
    logic       forward_start;
    logic       acquisition;
    logic       acquisition_start;
    logic       alpha_buffer;
    logic [2:0] pair;
  } front_step_t;

  front_step_t front_read;
  front_step_t front_pipe [LOOP_DELAY];

  always_comb begin
    front_read.forward_start = forward_reading && front_age == READ_START;
    front_read.acquisition = acquisition_reading;
    front_read.acquisition_start = acquisition_reading && front_age[2:0] == 3'd0;
    front_read.alpha_buffer = ~front_age[3];
    front_read.pair = front_age[2:0];
  end

  // Only the valid bits of each stage are reset.
  always_ff @(posedge clk) begin
    front_pipe[0] <= front_read;
    for (int stage = 1; stage < LOOP_DELAY; stage++) begin
      front_pipe[stage] <= front_pipe[stage-1];
    end
    if (rst) begin
      for (int stage = 0; stage < LOOP_DELAY; stage++) begin
        front_pipe[stage].acquisition <= 1'b0;
      end
    end
  end

  // The spread check of the forward recursion skips slot 0, which starts
  // from equal metrics, to avoid a pipeline bit that only a check would use.
  assign forward_active = front_pipe[LOOP_DELAY-1].acquisition;
  assign forward_start = front_pipe[LOOP_DELAY-1].forward_start;
  assign acquisition_active = front_pipe[LOOP_DELAY-1].acquisition;
  assign acquisition_start = front_pipe[LOOP_DELAY-1].acquisition_start;

  // Window 0 only leads the forward recursion in, and its alphas are never
  // read, so the store takes windows 1 to W-2, which is the acquisition's span.
  assign alpha_write = front_pipe[LOOP_DELAY-1].acquisition;
  assign alpha_write_buffer = front_pipe[LOOP_DELAY-1].alpha_buffer;
  assign alpha_write_pair = front_pipe[LOOP_DELAY-1].pair;

  // back count
  logic                 back_busy;
  age_t                 back_age;
  logic                 backward_reading;
  logic [3:0]           alpha_age;
  age_t                 llr_age;
  age_t                 tap_age;

  assign backward_reading = back_busy && back_age >= BACK_START && back_age < BACK_END;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_busy <= 1'b0;
    end else if (handover) begin
      back_busy <= 1'b1;
    end else if (back_age == OUTPUT_LAST) begin
      back_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      back_age <= BACK_START;
    end else if (back_busy) begin
      back_age <= back_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      back_levels <= front_levels;
      back_lane <= front_lane;
      back_pos <= pending_pos;
      back_tag <= pending_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      backward_window <= forward_window;
    end else if (backward_reading && back_age[2:0] == 3'd7) begin
      backward_window <= ring_next(backward_window);
    end
  end

  // The acquisition and the backward recursion step through their windows
  // together, except in a slot W-1 that overlaps the next block's slot 0.
  assign descending_pair = ~(backward_reading ? back_age[2:0] : front_age[2:0]);

  // backward loop
  assign backward_active = back_busy && back_age >= BACK_START + age_t'(LOOP_DELAY) && back_age < BACK_END + age_t'(LOOP_DELAY);

  // The start selects the metric entering the loop, so it is decoded a cycle
  // early and comes straight from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      backward_start <= 1'b0;
    end else begin
      backward_start <= back_busy
                     && back_age >= BACK_START + age_t'(LOOP_DELAY - 1)
                     && back_age < BACK_END + age_t'(LOOP_DELAY - 1)
                     && back_age[2:0] == 3'(LOOP_DELAY - 1);
    end
  end

  // alpha read, one cycle after the loop
  assign alpha_age = back_age[3:0] - 4'(ALPHA_DELAY);
  assign alpha_read_buffer = alpha_age[3];
  assign alpha_read_pair = ~alpha_age[2:0];

  // LLR store and decisions, at payload pair 8 (w - 1) + 7 - c
  assign llr_age = back_age - BACK_START - age_t'(LLR_DELAY);
  assign llr_write = back_busy && back_age >= BACK_START + age_t'(LLR_DELAY) && back_age < BACK_END + age_t'(LLR_DELAY);
  assign llr_pair = PAIR_BITS'({llr_age[AGE_BITS-1:3], ~llr_age[2:0]});

  // tuple sample at block pair 8 w + 7 - c, seen at the read
  assign tap_age = back_age - ACQUISITION_START;
  assign tap_read = backward_reading;
  assign tap_pair = POS_BITS'({tap_age[AGE_BITS-1:3], ~tap_age[2:0]});

  // output words
  assign tuple_send = back_busy && back_age == OUTPUT_START && !rst;
  assign word_send = back_busy && back_age >= OUTPUT_START && !rst;
  assign word_index = WORD_BITS'(back_age - OUTPUT_START);

  // Windows of the back block still to be read run from the one the backward
  // recursion reads now up to window W-1.
  always_comb begin
    age_t window_now;
    window_now = (back_age >> 3) - age_t'(2);
    protected_windows = '0;
    for (int k = 0; k < RING_WINDOWS; k++) begin
      if (backward_reading && k + int'(window_now) <= WINDOWS - 1) begin
        protected_windows[(int'(backward_window) + k) % RING_WINDOWS] = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  mlse_check_armed u_checks_armed (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  // checks
  front_overlap: assert property (@(posedge clk) disable iff (!checks_armed) block_start |-> !front_busy);
  back_overlap: assert property (@(posedge clk) disable iff (!checks_armed) handover |-> !back_busy);
  pending_held: assert property (@(posedge clk) disable iff (!checks_armed)
    smp_first && !block_drop |-> !(front_busy && front_age <= HANDOVER));
  level_switch: assert property (@(posedge clk) disable iff (!checks_armed)
    front_level_load |-> !front_pipe[0].acquisition);
`endif

endmodule
