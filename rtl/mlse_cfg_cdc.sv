// Crossings between apb_pclk and clk. A commit holds the staging set in the
// bundle register and raises a four-phase request, and the core takes the
// bundle while the request is seen high. The core sends a status snapshot back
// the same way at a fixed interval. A reset of either side drops that side's
// handshake levels, so the other side always sees the handshake close.
module mlse_cfg_cdc
  import mlse_pkg::*;
(
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        core_rst_apb,
  input  logic        commit,
  input  cfg_bundle_t staging,
  output logic        busy,
  output logic        withdrawn,
  output logic        core_in_reset,
  output status_t     status,

  // core side
  input  logic        clk,
  input  logic        core_rst,
  output logic        cfg_valid,
  output cfg_bundle_t cfg_bundle,
  input  logic        cfg_take,
  input  status_t     core_status
);

  localparam int WAIT_BITS = 7;

  logic        core_rst_retime;
  cfg_bundle_t bundle;
  logic        cfg_req;
  logic        cfg_req_core;
  logic        cfg_ack;
  logic        cfg_ack_apb;
  logic [WAIT_BITS-1:0] status_wait;
  logic        status_idle;
  logic        status_launch;
  status_t     status_hold;
  logic        status_req;
  logic        status_req_apb;
  logic        status_ack;
  logic        status_ack_core;

  // core reset as seen by APB logic
  // The synchronizer's output rises asynchronously, so two plain flops take it
  // back to clock edges before any flop with a synchronous control reads it.
  always_ff @(posedge apb_pclk) begin
    core_rst_retime <= core_rst_apb;
    core_in_reset <= core_rst_retime;
  end

  // bundle request, APB side
  always_ff @(posedge apb_pclk) begin
    if (commit) begin
      bundle <= staging;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst | core_in_reset) begin
      cfg_req <= 1'b0;
    end else if (commit) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_apb) begin
      cfg_req <= 1'b0;
    end
  end

  mlse_sync u_cfg_ack_sync (
    .clk(apb_pclk),
    .d(cfg_ack),
    .q(cfg_ack_apb)
  );

  assign busy = cfg_req | cfg_ack_apb;
  assign withdrawn = cfg_req & ~cfg_ack_apb & core_in_reset;

  // bundle request, core side
  mlse_sync u_cfg_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(cfg_req_core)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_ack <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack <= 1'b1;
    end else if (~cfg_req_core) begin
      cfg_ack <= 1'b0;
    end
  end

  assign cfg_valid = cfg_req_core & ~cfg_ack;
  assign cfg_bundle = bundle;

  // status snapshot, core side
  // A snapshot leaves 128 cycles after the last one closed, which with the
  // handshake gives one about every 20 APB periods.
  assign status_idle = ~status_req & ~status_ack_core;
  assign status_launch = status_idle & (&status_wait);

  always_ff @(posedge clk) begin
    if (core_rst | ~status_idle) begin
      status_wait <= '0;
    end else begin
      status_wait <= status_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_hold <= core_status;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
    end else if (status_launch) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  mlse_sync u_status_ack_sync (
    .clk(clk),
    .d(status_ack),
    .q(status_ack_core)
  );

  // status snapshot, APB side
  mlse_sync u_status_req_sync (
    .clk(apb_pclk),
    .d(status_req),
    .q(status_req_apb)
  );

  always_ff @(posedge apb_pclk) begin
    if (apb_rst | core_in_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_apb;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (core_in_reset) begin
      status <= '0;
    end else if (status_req_apb & ~status_ack & ~apb_rst) begin
      status <= status_hold;
    end
  end

endmodule
