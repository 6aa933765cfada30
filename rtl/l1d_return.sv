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

  logic                 load_beat;
  logic                 config_beat;
  logic [LANES*32-1:0]  merged_data;

  assign load_beat = slot_valid & (slot_kind == RET_LOAD);
  assign config_beat = slot_valid & (slot_kind == RET_CONFIG);

  // partitions drive zero on lanes that they do not return
  always_comb begin
    merged_data = {LANES*32{load_beat}} & (north_data | south_west_data | south_east_data);
    if (config_beat) begin
      merged_data[31:0] = slot_config_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_id <= slot_id;
    ret_kind <= slot_kind;
    ret_lane_valid <= slot_lanes;
    ret_data <= merged_data;
  end

endmodule
