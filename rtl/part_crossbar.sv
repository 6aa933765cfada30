module part_crossbar
  import erne_l1d_pkg::*;
(
  input  logic [SECTOR_BITS-1:0]         sector_data,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES*3-1:0]             lane_word,
  output logic [LANES*32-1:0]            lane_data
);

  logic [SECTOR_BITS/32-1:0][31:0] words;

  assign words = sector_data;

  // lanes that are not returned stay zero for the merge by OR outside
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[32*lane +: 32] = '0;
      if (lane_valid[lane]) begin
        lane_data[32*lane +: 32] = words[lane_word[3*lane +: 3]];
      end
    end
  end

endmodule
