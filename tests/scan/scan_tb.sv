`timescale 1ns/1ps

module scan_tb;

  logic clk = 1'b0;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // 100 MHz shift clock on both clock ports, resets held high
  always #5 clk = !clk;

  erne_l1d dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_mmu(clk),
    .rst_mmu_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid('0),
    .req_ready(),
    .req_id('0),
    .req_op('0),
    .req_lane_valid('0),
    .req_addr('0),
    .req_data('0),
    .req_mask('0),
    .ret_valid(),
    .ret_id(),
    .ret_kind(),
    .ret_lane_valid(),
    .ret_data(),
    .l2req_valid(),
    .l2req_op(),
    .l2req_addr(),
    .l2req_mask(),
    .l2req_data(),
    .l2req_entry(),
    .l2req_credit('0),
    .fill_valid('0),
    .fill_entry('0),
    .fill_sector('0),
    .fill_data('0),
    .fill_credit(),
    .tlb_req_valid(),
    .tlb_req_ready('0),
    .tlb_req_vpn(),
    .tlb_resp_valid('0),
    .tlb_resp_ready(),
    .tlb_resp_ppn('0),
    .tlb_resp_size('0),
    .tlb_resp_fault('0),
    .mmu_valid('0),
    .mmu_ready(),
    .mmu_ppn('0),
    .mmu_size('0),
    .mmu_ack()
  );

  scan_checker #(.CHAINS(12)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
