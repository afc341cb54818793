// APB register file: staging set, commit and status, with zero wait states.
// Accesses complete in their first access cycle and their errors are decided
// from the address, the write data and the state of the crossings in that
// cycle. While the APB reset is asserted pready stays low.
module mlse_apb
  import mlse_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration crossing
  output cfg_bundle_t staging,
  output logic        commit,
  input  logic        busy,
  input  logic        withdrawn,
  input  logic        core_in_reset,
  input  status_t     status
);

  // word addresses
  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CTRL     = 10'h001;
  localparam logic [9:0] WORD_BOUNDARY = 10'h002;
  localparam logic [9:0] WORD_COMMIT   = 10'h003;
  localparam logic [9:0] WORD_KERNEL   = 10'h004;
  localparam logic [9:0] WORD_STATUS   = 10'h010;
  localparam logic [9:0] WORD_BLOCK    = 10'h011;
  localparam logic [9:0] WORD_KLIVE    = 10'h012;

  localparam logic [POS_BITS-1:0] POS_FIRST = POS_BITS'(2);
  localparam logic [POS_BITS-1:0] POS_LAST  = POS_BITS'(BLOCK_LEN - 1);

  logic [9:0] word;
  logic       aligned;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_boundary;
  logic       hit_commit;
  logic       hit_kernel;
  logic       hit_status;
  logic       hit_block;
  logic       hit_klive;
  logic [9:0] kernel_offset;
  logic [9:0] klive_offset;
  logic [2:0] kernel_index;
  logic [2:0] klive_index;

  logic       access;
  logic       write;
  logic       mapped;
  logic [POS_BITS-1:0] new_pos;
  logic       pos_bad;
  logic       commit_write;
  logic       commit_bad;
  logic       core_read_bad;
  logic       error;
  logic       write_ok;
  logic       dropped;
  logic [31:0] read_data;

  // address decode
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign kernel_offset = word - WORD_KERNEL;
  assign klive_offset = word - WORD_KLIVE;
  assign kernel_index = kernel_offset[2:0];
  assign klive_index = klive_offset[2:0];

  assign hit_id = aligned && word == WORD_ID;
  assign hit_ctrl = aligned && word == WORD_CTRL;
  assign hit_boundary = aligned && word == WORD_BOUNDARY;
  assign hit_commit = aligned && word == WORD_COMMIT;
  assign hit_kernel = aligned && kernel_offset < 10'(KERNEL_TERMS);
  assign hit_status = aligned && word == WORD_STATUS;
  assign hit_block = aligned && word == WORD_BLOCK;
  assign hit_klive = aligned && klive_offset < 10'(KERNEL_TERMS);

  assign mapped = hit_id | hit_ctrl | hit_boundary | hit_commit | hit_kernel | hit_status | hit_block | hit_klive;

  // errors
  assign access = apb_psel & apb_penable & ~apb_rst;
  assign write = access & apb_pwrite;

  assign new_pos = apb_pwdata[15:8];
  assign pos_bad = hit_ctrl & apb_pwrite & (new_pos < POS_FIRST | new_pos > POS_LAST);
  assign commit_write = hit_commit & apb_pwrite & apb_pwdata[0];
  assign commit_bad = commit_write & (busy | core_in_reset);
  assign core_read_bad = (hit_block | hit_klive) & ~apb_pwrite & core_in_reset;
  assign error = ~mapped | pos_bad | commit_bad | core_read_bad;

  assign apb_pready = ~apb_rst;
  assign apb_pslverr = access & error;
  assign write_ok = write & ~error;
  assign commit = write_ok & commit_write;

  // staging set
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      staging.adapt_en <= 1'b0;
      staging.mu <= MU_BITS'(RESET_MU);
      staging.pos <= POS_BITS'(RESET_POS);
      staging.preload <= 1'b0;
    end else if (write_ok & hit_ctrl) begin
      staging.adapt_en <= apb_pwdata[0];
      staging.mu <= apb_pwdata[7:4];
      staging.pos <= new_pos;
      staging.preload <= apb_pwdata[16];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      staging.boundary <= '0;
    end else if (write_ok & hit_boundary) begin
      staging.boundary <= apb_pwdata[BLOCK_BITS-1:0];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      staging.kernel <= '0;
    end else if (write_ok & hit_kernel) begin
      staging.kernel[kernel_index] <= apb_pwdata[KERNEL_BITS-1:0];
    end
  end

  // sticky DROPPED, write 1 to clear
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      dropped <= 1'b0;
    end else if (withdrawn) begin
      dropped <= 1'b1;
    end else if (write_ok & hit_status & apb_pwdata[2]) begin
      dropped <= 1'b0;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = {ID_CODE, 16'(BLOCK_LEN)};
    end
    if (hit_ctrl) begin
      read_data = {15'b0, staging.preload, staging.pos, staging.mu, 3'b0, staging.adapt_en};
    end
    if (hit_boundary) begin
      read_data = {16'b0, staging.boundary};
    end
    if (hit_kernel) begin
      read_data = {20'b0, staging.kernel[kernel_index]};
    end
    if (hit_status) begin
      read_data = {29'b0, dropped, core_in_reset, busy};
    end
    if (hit_block & ~core_in_reset) begin
      read_data = {14'b0, status.late, status.running, status.number};
    end
    if (hit_klive & ~core_in_reset) begin
      read_data = 32'(signed'(status.kernel[klive_index]));
    end
  end

  assign apb_prdata = read_data;

endmodule
