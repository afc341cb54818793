// Jackfish-MLSE top level: sixteen tiles, distributor, collector, adaptation
// unit and the APB register file with its crossings.
module mlse_top
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       apb_pclk,
  input  logic                       apb_presetn,

  // samples and LLRs
  input  logic                       smp_valid,
  input  logic [LANES*SMP_BITS-1:0]  smp_data,
  output logic                       llr_valid,
  output logic [LANES*LLR_BITS-1:0]  llr_data,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // scan
  input  logic                       scan_en,
  input  logic [TILES-1:0]           scan_in,
  output logic [TILES-1:0]           scan_out
);

  logic                       core_rst;
  logic                       apb_rst;
  logic                       core_rst_apb;
  logic                       rst_input;

  logic                       start;
  logic [BLOCK_BITS-1:0]      number;
  logic                       stream_active;
  logic                       running;
  logic                       done_valid;
  logic [TAG_BITS-1:0]        done_tag;
  logic [8*LVL_BITS-1:0]      lvl_send;
  logic [POS_BITS-1:0]        pos_send;
  tile_feed_t                 root;
  tile_feed_t                 feed_vertical;
  tile_feed_t                 feed_corner;
  tile_feed_t                 feed_horizontal;
  logic [TILES-1:0]           first;

  tile_result_t               results [TILES];
  logic [3:0]                 tile_scan [TILES];

  cfg_bundle_t                staging;
  cfg_bundle_t                cfg_bundle;
  logic                       commit;
  logic                       busy;
  logic                       withdrawn;
  logic                       core_in_reset;
  logic                       cfg_valid;
  logic                       cfg_take;
  kernel_t                    kernel;
  logic                       late;
  status_t                    core_status;
  status_t                    status;

  // reset synchronizers
  mlse_rst_sync u_core_rst_sync (
    .clk,
    .rst_n,
    .rst(core_rst)
  );

  mlse_rst_sync u_apb_rst_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .rst(apb_rst)
  );

  mlse_rst_sync u_core_rst_apb_sync (
    .clk(apb_pclk),
    .rst_n,
    .rst(core_rst_apb)
  );

  // sample distribution
  mlse_dist u_dist (
    .clk,
    .core_rst,
    .smp_valid,
    .smp_data,
    .lvl_send,
    .pos_send,
    .rst_input,
    .start,
    .number,
    .stream_active,
    .running,
    .done_valid,
    .done_tag,
    .root,
    .vertical(feed_vertical),
    .corner(feed_corner),
    .horizontal(feed_horizontal),
    .first
  );

  // adaptation
  mlse_adapt u_adapt (
    .clk,
    .rst(rst_input),
    .start,
    .number,
    .stream_active,
    .done_valid,
    .done_tag,
    .lvl_send,
    .pos_send,
    .root_lvl(root.lvl),
    .root_pos(root.pos),
    .results,
    .cfg_valid,
    .cfg_bundle,
    .cfg_take,
    .kernel,
    .late
  );

  // LLR collection
  mlse_coll u_coll (
    .clk,
    .rst(root.rst),
    .results,
    .llr_valid,
    .llr_data
  );

  // APB registers and crossings
  mlse_apb u_apb (
    .apb_pclk,
    .apb_rst,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .staging,
    .commit,
    .busy,
    .withdrawn,
    .core_in_reset,
    .status
  );

  assign core_status.number = number;
  assign core_status.running = running;
  assign core_status.late = late;
  assign core_status.kernel = kernel;

  mlse_cfg_cdc u_cfg_cdc (
    .apb_pclk,
    .apb_rst,
    .core_rst_apb,
    .commit,
    .staging,
    .busy,
    .withdrawn,
    .core_in_reset,
    .status,
    .clk,
    .core_rst(rst_input),
    .cfg_valid,
    .cfg_bundle,
    .cfg_take,
    .core_status
  );

  // tiles
  // Each tile's four chains run in series behind scan_in[i]. The top's own
  // flops join these chains when they are stitched by location after global
  // placement, which also drives scan_out, so it stays low here.
  assign scan_out = '0;

  mlse_tile u_tile_0 (
    .clk,
    .rst(feed_vertical.rst),
    .smp_valid(feed_vertical.valid),
    .smp_data(feed_vertical.data),
    .smp_first(first[0]),
    .smp_lane(feed_vertical.lane),
    .lvl_data(feed_vertical.lvl),
    .cfg_pos(feed_vertical.pos),
    .cfg_tag(feed_vertical.tag),
    .llr_valid(results[0].llr_valid),
    .llr_own(results[0].llr_own),
    .llr_data(results[0].llr_data),
    .adp_valid(results[0].adp_valid),
    .adp_tag(results[0].adp_tag),
    .adp_smp(results[0].adp_smp),
    .adp_dec(results[0].adp_dec),
    .scan_en,
    .scan_in({tile_scan[0][2:0], scan_in[0]}),
    .scan_out(tile_scan[0])
  );

  mlse_tile u_tile_1 (
    .clk,
    .rst(feed_vertical.rst),
    .smp_valid(feed_vertical.valid),
    .smp_data(feed_vertical.data),
    .smp_first(first[1]),
    .smp_lane(feed_vertical.lane),
    .lvl_data(feed_vertical.lvl),
    .cfg_pos(feed_vertical.pos),
    .cfg_tag(feed_vertical.tag),
    .llr_valid(results[1].llr_valid),
    .llr_own(results[1].llr_own),
    .llr_data(results[1].llr_data),
    .adp_valid(results[1].adp_valid),
    .adp_tag(results[1].adp_tag),
    .adp_smp(results[1].adp_smp),
    .adp_dec(results[1].adp_dec),
    .scan_en,
    .scan_in({tile_scan[1][2:0], scan_in[1]}),
    .scan_out(tile_scan[1])
  );

  mlse_tile u_tile_2 (
    .clk,
    .rst(feed_vertical.rst),
    .smp_valid(feed_vertical.valid),
    .smp_data(feed_vertical.data),
    .smp_first(first[2]),
    .smp_lane(feed_vertical.lane),
    .lvl_data(feed_vertical.lvl),
    .cfg_pos(feed_vertical.pos),
    .cfg_tag(feed_vertical.tag),
    .llr_valid(results[2].llr_valid),
    .llr_own(results[2].llr_own),
    .llr_data(results[2].llr_data),
    .adp_valid(results[2].adp_valid),
    .adp_tag(results[2].adp_tag),
    .adp_smp(results[2].adp_smp),
    .adp_dec(results[2].adp_dec),
    .scan_en,
    .scan_in({tile_scan[2][2:0], scan_in[2]}),
    .scan_out(tile_scan[2])
  );

  mlse_tile u_tile_3 (
    .clk,
    .rst(feed_vertical.rst),
    .smp_valid(feed_vertical.valid),
    .smp_data(feed_vertical.data),
    .smp_first(first[3]),
    .smp_lane(feed_vertical.lane),
    .lvl_data(feed_vertical.lvl),
    .cfg_pos(feed_vertical.pos),
    .cfg_tag(feed_vertical.tag),
    .llr_valid(results[3].llr_valid),
    .llr_own(results[3].llr_own),
    .llr_data(results[3].llr_data),
    .adp_valid(results[3].adp_valid),
    .adp_tag(results[3].adp_tag),
    .adp_smp(results[3].adp_smp),
    .adp_dec(results[3].adp_dec),
    .scan_en,
    .scan_in({tile_scan[3][2:0], scan_in[3]}),
    .scan_out(tile_scan[3])
  );

  mlse_tile u_tile_4 (
    .clk,
    .rst(feed_vertical.rst),
    .smp_valid(feed_vertical.valid),
    .smp_data(feed_vertical.data),
    .smp_first(first[4]),
    .smp_lane(feed_vertical.lane),
    .lvl_data(feed_vertical.lvl),
    .cfg_pos(feed_vertical.pos),
    .cfg_tag(feed_vertical.tag),
    .llr_valid(results[4].llr_valid),
    .llr_own(results[4].llr_own),
    .llr_data(results[4].llr_data),
    .adp_valid(results[4].adp_valid),
    .adp_tag(results[4].adp_tag),
    .adp_smp(results[4].adp_smp),
    .adp_dec(results[4].adp_dec),
    .scan_en,
    .scan_in({tile_scan[4][2:0], scan_in[4]}),
    .scan_out(tile_scan[4])
  );

  mlse_tile u_tile_5 (
    .clk,
    .rst(feed_vertical.rst),
    .smp_valid(feed_vertical.valid),
    .smp_data(feed_vertical.data),
    .smp_first(first[5]),
    .smp_lane(feed_vertical.lane),
    .lvl_data(feed_vertical.lvl),
    .cfg_pos(feed_vertical.pos),
    .cfg_tag(feed_vertical.tag),
    .llr_valid(results[5].llr_valid),
    .llr_own(results[5].llr_own),
    .llr_data(results[5].llr_data),
    .adp_valid(results[5].adp_valid),
    .adp_tag(results[5].adp_tag),
    .adp_smp(results[5].adp_smp),
    .adp_dec(results[5].adp_dec),
    .scan_en,
    .scan_in({tile_scan[5][2:0], scan_in[5]}),
    .scan_out(tile_scan[5])
  );

  mlse_tile u_tile_6 (
    .clk,
    .rst(feed_corner.rst),
    .smp_valid(feed_corner.valid),
    .smp_data(feed_corner.data),
    .smp_first(first[6]),
    .smp_lane(feed_corner.lane),
    .lvl_data(feed_corner.lvl),
    .cfg_pos(feed_corner.pos),
    .cfg_tag(feed_corner.tag),
    .llr_valid(results[6].llr_valid),
    .llr_own(results[6].llr_own),
    .llr_data(results[6].llr_data),
    .adp_valid(results[6].adp_valid),
    .adp_tag(results[6].adp_tag),
    .adp_smp(results[6].adp_smp),
    .adp_dec(results[6].adp_dec),
    .scan_en,
    .scan_in({tile_scan[6][2:0], scan_in[6]}),
    .scan_out(tile_scan[6])
  );

  mlse_tile u_tile_7 (
    .clk,
    .rst(feed_corner.rst),
    .smp_valid(feed_corner.valid),
    .smp_data(feed_corner.data),
    .smp_first(first[7]),
    .smp_lane(feed_corner.lane),
    .lvl_data(feed_corner.lvl),
    .cfg_pos(feed_corner.pos),
    .cfg_tag(feed_corner.tag),
    .llr_valid(results[7].llr_valid),
    .llr_own(results[7].llr_own),
    .llr_data(results[7].llr_data),
    .adp_valid(results[7].adp_valid),
    .adp_tag(results[7].adp_tag),
    .adp_smp(results[7].adp_smp),
    .adp_dec(results[7].adp_dec),
    .scan_en,
    .scan_in({tile_scan[7][2:0], scan_in[7]}),
    .scan_out(tile_scan[7])
  );

  mlse_tile u_tile_8 (
    .clk,
    .rst(feed_corner.rst),
    .smp_valid(feed_corner.valid),
    .smp_data(feed_corner.data),
    .smp_first(first[8]),
    .smp_lane(feed_corner.lane),
    .lvl_data(feed_corner.lvl),
    .cfg_pos(feed_corner.pos),
    .cfg_tag(feed_corner.tag),
    .llr_valid(results[8].llr_valid),
    .llr_own(results[8].llr_own),
    .llr_data(results[8].llr_data),
    .adp_valid(results[8].adp_valid),
    .adp_tag(results[8].adp_tag),
    .adp_smp(results[8].adp_smp),
    .adp_dec(results[8].adp_dec),
    .scan_en,
    .scan_in({tile_scan[8][2:0], scan_in[8]}),
    .scan_out(tile_scan[8])
  );

  mlse_tile u_tile_9 (
    .clk,
    .rst(feed_corner.rst),
    .smp_valid(feed_corner.valid),
    .smp_data(feed_corner.data),
    .smp_first(first[9]),
    .smp_lane(feed_corner.lane),
    .lvl_data(feed_corner.lvl),
    .cfg_pos(feed_corner.pos),
    .cfg_tag(feed_corner.tag),
    .llr_valid(results[9].llr_valid),
    .llr_own(results[9].llr_own),
    .llr_data(results[9].llr_data),
    .adp_valid(results[9].adp_valid),
    .adp_tag(results[9].adp_tag),
    .adp_smp(results[9].adp_smp),
    .adp_dec(results[9].adp_dec),
    .scan_en,
    .scan_in({tile_scan[9][2:0], scan_in[9]}),
    .scan_out(tile_scan[9])
  );

  mlse_tile u_tile_10 (
    .clk,
    .rst(feed_horizontal.rst),
    .smp_valid(feed_horizontal.valid),
    .smp_data(feed_horizontal.data),
    .smp_first(first[10]),
    .smp_lane(feed_horizontal.lane),
    .lvl_data(feed_horizontal.lvl),
    .cfg_pos(feed_horizontal.pos),
    .cfg_tag(feed_horizontal.tag),
    .llr_valid(results[10].llr_valid),
    .llr_own(results[10].llr_own),
    .llr_data(results[10].llr_data),
    .adp_valid(results[10].adp_valid),
    .adp_tag(results[10].adp_tag),
    .adp_smp(results[10].adp_smp),
    .adp_dec(results[10].adp_dec),
    .scan_en,
    .scan_in({tile_scan[10][2:0], scan_in[10]}),
    .scan_out(tile_scan[10])
  );

  mlse_tile u_tile_11 (
    .clk,
    .rst(feed_horizontal.rst),
    .smp_valid(feed_horizontal.valid),
    .smp_data(feed_horizontal.data),
    .smp_first(first[11]),
    .smp_lane(feed_horizontal.lane),
    .lvl_data(feed_horizontal.lvl),
    .cfg_pos(feed_horizontal.pos),
    .cfg_tag(feed_horizontal.tag),
    .llr_valid(results[11].llr_valid),
    .llr_own(results[11].llr_own),
    .llr_data(results[11].llr_data),
    .adp_valid(results[11].adp_valid),
    .adp_tag(results[11].adp_tag),
    .adp_smp(results[11].adp_smp),
    .adp_dec(results[11].adp_dec),
    .scan_en,
    .scan_in({tile_scan[11][2:0], scan_in[11]}),
    .scan_out(tile_scan[11])
  );

  mlse_tile u_tile_12 (
    .clk,
    .rst(feed_horizontal.rst),
    .smp_valid(feed_horizontal.valid),
    .smp_data(feed_horizontal.data),
    .smp_first(first[12]),
    .smp_lane(feed_horizontal.lane),
    .lvl_data(feed_horizontal.lvl),
    .cfg_pos(feed_horizontal.pos),
    .cfg_tag(feed_horizontal.tag),
    .llr_valid(results[12].llr_valid),
    .llr_own(results[12].llr_own),
    .llr_data(results[12].llr_data),
    .adp_valid(results[12].adp_valid),
    .adp_tag(results[12].adp_tag),
    .adp_smp(results[12].adp_smp),
    .adp_dec(results[12].adp_dec),
    .scan_en,
    .scan_in({tile_scan[12][2:0], scan_in[12]}),
    .scan_out(tile_scan[12])
  );

  mlse_tile u_tile_13 (
    .clk,
    .rst(feed_horizontal.rst),
    .smp_valid(feed_horizontal.valid),
    .smp_data(feed_horizontal.data),
    .smp_first(first[13]),
    .smp_lane(feed_horizontal.lane),
    .lvl_data(feed_horizontal.lvl),
    .cfg_pos(feed_horizontal.pos),
    .cfg_tag(feed_horizontal.tag),
    .llr_valid(results[13].llr_valid),
    .llr_own(results[13].llr_own),
    .llr_data(results[13].llr_data),
    .adp_valid(results[13].adp_valid),
    .adp_tag(results[13].adp_tag),
    .adp_smp(results[13].adp_smp),
    .adp_dec(results[13].adp_dec),
    .scan_en,
    .scan_in({tile_scan[13][2:0], scan_in[13]}),
    .scan_out(tile_scan[13])
  );

  mlse_tile u_tile_14 (
    .clk,
    .rst(feed_horizontal.rst),
    .smp_valid(feed_horizontal.valid),
    .smp_data(feed_horizontal.data),
    .smp_first(first[14]),
    .smp_lane(feed_horizontal.lane),
    .lvl_data(feed_horizontal.lvl),
    .cfg_pos(feed_horizontal.pos),
    .cfg_tag(feed_horizontal.tag),
    .llr_valid(results[14].llr_valid),
    .llr_own(results[14].llr_own),
    .llr_data(results[14].llr_data),
    .adp_valid(results[14].adp_valid),
    .adp_tag(results[14].adp_tag),
    .adp_smp(results[14].adp_smp),
    .adp_dec(results[14].adp_dec),
    .scan_en,
    .scan_in({tile_scan[14][2:0], scan_in[14]}),
    .scan_out(tile_scan[14])
  );

  mlse_tile u_tile_15 (
    .clk,
    .rst(feed_horizontal.rst),
    .smp_valid(feed_horizontal.valid),
    .smp_data(feed_horizontal.data),
    .smp_first(first[15]),
    .smp_lane(feed_horizontal.lane),
    .lvl_data(feed_horizontal.lvl),
    .cfg_pos(feed_horizontal.pos),
    .cfg_tag(feed_horizontal.tag),
    .llr_valid(results[15].llr_valid),
    .llr_own(results[15].llr_own),
    .llr_data(results[15].llr_data),
    .adp_valid(results[15].adp_valid),
    .adp_tag(results[15].adp_tag),
    .adp_smp(results[15].adp_smp),
    .adp_dec(results[15].adp_dec),
    .scan_en,
    .scan_in({tile_scan[15][2:0], scan_in[15]}),
    .scan_out(tile_scan[15])
  );

endmodule
