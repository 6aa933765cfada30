module return_slot_miter
  import erne_l1d_pkg::*;
(
  input  logic                clk_pipeline,
  input  logic                clk_return,
  input  logic                rst_n,

  input  logic                compare_valid,
  input  logic [ID_BITS-1:0]  compare_id,
  input  logic [1:0]          compare_kind,
  input  logic [LANES-1:0]    compare_lanes,
  input  logic                compare_config_read,
  input  logic [31:0]         config_data,
  input  logic [LANES*32-1:0] north_data,
  input  logic [LANES*32-1:0] south_west_data,
  input  logic [LANES*32-1:0] south_east_data,

  output logic                same,
  output logic                held
);

  logic                slot_valid [2];
  logic [ID_BITS-1:0]  slot_id [2];
  logic [1:0]          slot_kind [2];
  logic [LANES-1:0]    slot_lanes [2];
  logic                slot_config_read [2];
  logic                slot_busy [2];
  logic                ret_valid [2];
  logic [ID_BITS-1:0]  ret_id [2];
  logic [1:0]          ret_kind [2];
  logic [LANES-1:0]    ret_lane_valid [2];
  logic [LANES*32-1:0] ret_data [2];

  // copy 0 as written, copy 1 with the change
  l1d_return_slot u_slot_written (
    .clk(clk_pipeline),
    .rst_n(rst_n),
    .compare_valid(compare_valid),
    .compare_id(compare_id),
    .compare_kind(compare_kind),
    .compare_lanes(compare_lanes),
    .compare_config_read(compare_config_read),
    .slot_valid(slot_valid[0]),
    .slot_id(slot_id[0]),
    .slot_kind(slot_kind[0]),
    .slot_lanes(slot_lanes[0]),
    .slot_config_read(slot_config_read[0]),
    .busy(slot_busy[0])
  );

  l1d_return_slot_changed u_slot_changed (
    .clk(clk_pipeline),
    .rst_n(rst_n),
    .compare_valid(compare_valid),
    .compare_id(compare_id),
    .compare_kind(compare_kind),
    .compare_lanes(compare_lanes),
    .compare_config_read(compare_config_read),
    .slot_valid(slot_valid[1]),
    .slot_id(slot_id[1]),
    .slot_kind(slot_kind[1]),
    .slot_lanes(slot_lanes[1]),
    .slot_config_read(slot_config_read[1]),
    .busy(slot_busy[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    l1d_return u_return (
      .clk(clk_return),
      .rst_n(rst_n),
      .north_data(north_data),
      .south_west_data(south_west_data),
      .south_east_data(south_east_data),
      .slot_valid(slot_valid[copy]),
      .slot_id(slot_id[copy]),
      .slot_kind(slot_kind[copy]),
      .slot_lanes(slot_lanes[copy]),
      .slot_config_data(slot_config_read[copy] ? config_data : 32'd0),
      .ret_valid(ret_valid[copy]),
      .ret_id(ret_id[copy]),
      .ret_kind(ret_kind[copy]),
      .ret_lane_valid(ret_lane_valid[copy]),
      .ret_data(ret_data[copy])
    );
  end

  // state that the two copies share, which makes the claim inductive
  assign held = u_slot_written.stage_valid == u_slot_changed.stage_valid
             && u_slot_written.stage_id == u_slot_changed.stage_id
             && u_slot_written.stage_lanes == u_slot_changed.stage_lanes
             && u_slot_written.stage_config_read == u_slot_changed.stage_config_read
             && u_slot_written.stage_kind[2:0] == u_slot_changed.stage_kind[2:0]
             && (!u_slot_written.stage_valid[3] || u_slot_written.stage_kind[3] == u_slot_changed.stage_kind[3])
             && g_copy[0].u_return.ret_valid == g_copy[1].u_return.ret_valid;

  // every port in every cycle, and id and kind in the cycles of a beat
  assign same = ret_valid[0] == ret_valid[1]
             && ret_lane_valid[0] == ret_lane_valid[1]
             && ret_data[0] == ret_data[1]
             && slot_busy[0] == slot_busy[1]
             && (!ret_valid[0] || (ret_id[0] == ret_id[1] && ret_kind[0] == ret_kind[1]));

endmodule
