module erne_l1d_part
  import erne_l1d_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [PART_CHAINS-1:0]     scan_in,
  output logic [PART_CHAINS-1:0]     scan_out,

  input  logic                       cmd_valid,
  input  logic [1:0]                 cmd_op,
  input  logic                       cmd_release,
  input  logic                       cmd_row,
  input  logic [7:0]                 cmd_addr,
  input  logic [ENTRY_BITS-1:0]      cmd_entry,
  input  logic [LANES-1:0]           cmd_lane_valid,
  input  logic [LANES*3-1:0]         cmd_lane_word,
  input  logic [SECTOR_BITS-1:0]     cmd_store_data,
  input  logic [SECTOR_BITS/8-1:0]   cmd_store_mask,

  input  logic                       fill_valid,
  input  logic [ENTRY_BITS-1:0]      fill_entry,
  input  logic [SECTOR_BITS-1:0]     fill_data,

  output logic [LANES-1:0]           ret_lane_valid,
  output logic [LANES*32-1:0]        ret_data
);

endmodule
