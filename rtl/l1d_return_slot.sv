module l1d_return_slot
  import erne_l1d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 compare_valid,
  input  logic [ID_BITS-1:0]   compare_id,
  input  logic [1:0]           compare_kind,
  input  logic [LANES-1:0]     compare_lanes,
  input  logic                 compare_config_read,

  output logic                 slot_valid,
  output logic [ID_BITS-1:0]   slot_id,
  output logic [1:0]           slot_kind,
  output logic [LANES-1:0]     slot_lanes,
  output logic                 slot_config_read,
  output logic                 busy
);

  // edges 5 to 8, beside the partitions' command and read stages
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]              stage_valid;
  logic [DEPTH-1:0][ID_BITS-1:0] stage_id;
  logic [DEPTH-1:0][1:0]         stage_kind;
  logic [DEPTH-1:0][LANES-1:0]   stage_lanes;
  logic [DEPTH-1:0]              stage_config_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], compare_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      stage_id[0] <= compare_id;
      stage_kind[0] <= compare_kind;
      stage_lanes[0] <= compare_lanes;
      stage_config_read[0] <= compare_config_read && compare_kind == RET_CONFIG;
    end
    for (int s = 1; s < DEPTH; s++) begin
      if (stage_valid[s-1]) begin
        stage_id[s] <= stage_id[s-1];
        stage_kind[s] <= stage_kind[s-1];
        stage_lanes[s] <= stage_lanes[s-1];
        stage_config_read[s] <= stage_config_read[s-1];
      end
    end
  end

  assign slot_valid = stage_valid[DEPTH-1];
  assign slot_id = stage_id[DEPTH-1];
  assign slot_kind = stage_kind[DEPTH-1];
  assign slot_lanes = stage_valid[DEPTH-1] ? stage_lanes[DEPTH-1] : '0;
  assign slot_config_read = stage_config_read[DEPTH-1];
  assign busy = stage_valid != '0;

endmodule
