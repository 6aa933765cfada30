module l1d_coalescer_choice
  import erne_l1d_pkg::*;
(
  input  logic [LANES-1:0]            remaining,
  input  logic [LANES-1:0][LANES-1:0] conflict,
  output logic [LANES-1:0]            lanes
);

  // lanes whose sector no remaining lower sector conflicts with
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lanes[i] = remaining[i] & ~|(remaining & conflict[i]);
  end

endmodule
