`timescale 1ns/1ps

module fourstate_part_tb;

  import erne_l1d_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 100;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  logic                     cmd_valid = 1'b0;
  logic [1:0]               cmd_op = 'x;
  logic                     cmd_row = 'x;
  logic [7:0]               cmd_addr = 'x;
  logic [ENTRY_BITS-1:0]    cmd_entry = 'x;
  logic [LANES-1:0]         cmd_lane_valid = 'x;
  logic [LANES*3-1:0]       cmd_lane_word = 'x;
  logic [SECTOR_BITS-1:0]   cmd_store_data = 'x;
  logic [SECTOR_BITS/8-1:0] cmd_store_mask = 'x;
  logic                     fill_valid = 1'b0;
  logic [ENTRY_BITS-1:0]    fill_entry = 'x;
  logic [SECTOR_BITS-1:0]   fill_data = 'x;

  logic [LANES-1:0]         ret_lane_valid;
  logic [LANES*32-1:0]      ret_data;
  logic [PART_CHAINS-1:0]   scan_out;

  always #0.5 clk_core = !clk_core;

  // Every payload input is unknown while its valid is low, as a neighbour may leave it.
  erne_l1d_part dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_row(cmd_row),
    .cmd_addr(cmd_addr),
    .cmd_entry(cmd_entry),
    .cmd_lane_valid(cmd_lane_valid),
    .cmd_lane_word(cmd_lane_word),
    .cmd_store_data(cmd_store_data),
    .cmd_store_mask(cmd_store_mask),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .ret_lane_valid(ret_lane_valid),
    .ret_data(ret_data)
  );

  // one command for one cycle, then unknown payload again
  task automatic command(input logic [1:0] op, input logic row, input logic [7:0] address,
                         input logic [LANES-1:0] lanes, input logic [SECTOR_BITS/8-1:0] mask);
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_row = row;
    cmd_addr = address;
    cmd_entry = '0;
    cmd_lane_valid = lanes;
    cmd_lane_word = '0;
    cmd_store_mask = mask;
    @(negedge clk_core);
    cmd_valid = 1'b0;
    {cmd_op, cmd_row, cmd_addr, cmd_entry, cmd_lane_valid, cmd_lane_word, cmd_store_mask} = 'x;
  endtask

  // stimulus: a load, a partial store to another row, and a load bypassing that store
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (10) @(negedge clk_core);
    command(PART_LOAD, 1'b0, 8'd5, 16'hffff, '0);
    command(PART_STORE, 1'b1, 8'd9, '0, 32'h0000_00f0);
    command(PART_LOAD, 1'b1, 8'd9, 16'h00ff, '0);
  end

  // control outputs sampled
  // Outputs are sampled 200 ps after the rising edge of clk_core, clear of the input changes at the
  // falling edge and of the clk_mmu edges, which fall 250 ps from clk_core's.
  int unknown = 0;
  int returned = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      #0.2;
      if ((^ret_lane_valid) === 1'bx) begin
        unknown++;
        $display("FOURSTATE unknown ret_lane_valid=%b at %0.1f ns", ret_lane_valid, $realtime);
      end else if (ret_lane_valid != '0) begin
        returned++;
      end
    end
    if (unknown == 0 && returned == 2) begin
      $display("FOURSTATE PASS 0 unknown samples of ret_lane_valid in %0d cycles after reset, 2 return beats", CHECK_CYCLES);
    end else begin
      $display("FOURSTATE FAIL %0d unknown samples, %0d return beats of 2", unknown, returned);
    end
    $finish;
  end

endmodule
