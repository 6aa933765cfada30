module l1d_return_north
  import erne_l1d_pkg::*;
(
  input  logic [LANES*32-1:0] west_data,
  input  logic [LANES*32-1:0] east_data,
  output logic [LANES*32-1:0] merged_data
);

  assign merged_data = west_data | east_data;

endmodule
