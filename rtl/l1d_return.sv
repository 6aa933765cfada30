module l1d_return
  import erne_l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES*32-1:0]        north_data,
  input  logic [LANES*32-1:0]        south_west_data,
  input  logic [LANES*32-1:0]        south_east_data,

  input  logic                       slot_valid,
  input  logic [ID_BITS-1:0]         slot_id,
  input  logic [1:0]                 slot_kind,
  input  logic [LANES-1:0]           slot_lanes,
  input  logic [31:0]                slot_config_data,

  output logic                       ret_valid,
  output logic [ID_BITS-1:0]         ret_id,
  output logic [1:0]                 ret_kind,
  output logic [LANES-1:0]           ret_lane_valid,
  output logic [LANES*32-1:0]        ret_data
);

endmodule
