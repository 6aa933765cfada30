module l1d_coalescer
  import erne_l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       accept_enable,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [ID_BITS-1:0]         req_id,
  input  logic [1:0]                 req_op,
  input  logic [LANES-1:0]           req_lane_valid,
  input  logic [LANES*ADDR_BITS-1:0] req_addr,
  input  logic [LANES*32-1:0]        req_data,
  input  logic [LANES*4-1:0]         req_mask,
  output logic                       store_accepted,

  output logic                       grp_valid,
  input  logic                       grp_ready,
  output logic [ID_BITS-1:0]         grp_id,
  output logic [1:0]                 grp_op,
  output logic                       grp_last,
  output logic [LANES-1:0]           grp_lane_valid,
  output logic [LANES*2-1:0]         grp_lane_sector,
  output logic [LANES*3-1:0]         grp_lane_word,
  output logic [SECTORS-1:0]         grp_sector_valid,
  output logic [SECTORS*LINE_BITS-1:0] grp_sector_line,
  output logic [SECTOR_BITS-1:0]     grp_store_data,
  output logic [SECTOR_BITS/8-1:0]   grp_store_mask,
  output logic [5:0]                 grp_cfg_offset,
  output logic [31:0]                grp_cfg_data
);

endmodule
