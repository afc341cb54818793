// Input ports of the tile that the proofs drive, and a capture unit
`define TILE_INPUTS \
  input  logic                                                clk, \
  input  logic                                                rst, \
  input  logic                                                smp_valid, \
  input  logic [mlse_pkg::LANES*mlse_pkg::SMP_BITS-1:0]       smp_data, \
  input  logic                                                smp_first, \
  input  logic [1:0]                                          smp_lane, \
  input  logic [mlse_pkg::TRANSITIONS*mlse_pkg::LVL_BITS-1:0] lvl_data, \
  input  logic [mlse_pkg::POS_BITS-1:0]                       cfg_pos, \
  input  logic [mlse_pkg::TAG_BITS-1:0]                       cfg_tag

// A capture unit whose sample outputs are left open
`define TILE_CAPTURE(MODULE, INSTANCE, FRAME, WINDOWS, READ) \
  MODULE INSTANCE ( \
    .clk(clk), .rst(rst), .scan_en(1'b0), .smp_valid(smp_valid), .smp_data(smp_data), \
    .smp_first(smp_first), .smp_lane(smp_lane), .frame(FRAME), .protected_windows(WINDOWS), .read(READ), \
    .forward_samples(), .acquisition_samples(), .backward_samples())
