`timescale 1ns/1ps

module scan_part_tb;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // 100 MHz shift clock
  always #5 clk = !clk;

  erne_l1d_part dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid('0),
    .cmd_op('0),
    .cmd_row('0),
    .cmd_addr('0),
    .cmd_entry('0),
    .cmd_lane_valid('0),
    .cmd_lane_word('0),
    .cmd_store_data('0),
    .cmd_store_mask('0),
    .fill_valid('0),
    .fill_entry('0),
    .fill_data('0),
    .ret_lane_valid(),
    .ret_data()
  );

  scan_checker #(.CHAINS(2)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
