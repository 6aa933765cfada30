`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 400;
  localparam logic [47:0] LOAD_ADDRESS = 48'h0000_1234_5a40;
  localparam logic [35:0] LOAD_PAGE = 36'h0_0abc_d;

  logic clk_core = 1'b0;
  logic clk_mmu = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mmu_n = 1'b0;

  logic          req_valid = 1'b0;
  logic [7:0]    req_id = 'x;
  logic [1:0]    req_op = 'x;
  logic [15:0]   req_lane_valid = 'x;
  logic [767:0]  req_addr = 'x;
  logic [511:0]  req_data = 'x;
  logic [63:0]   req_mask = 'x;
  logic          l2req_credit = 1'b0;
  logic          fill_valid = 1'b0;
  logic [2:0]    fill_entry = 'x;
  logic [1:0]    fill_sector = 'x;
  logic [255:0]  fill_data = 'x;
  logic          tlb_resp_valid = 1'b0;
  logic [35:0]   tlb_resp_ppn = 'x;
  logic [1:0]    tlb_resp_size = 'x;
  logic          tlb_resp_fault = 'x;

  logic          req_ready;
  logic          ret_valid;
  logic [7:0]    ret_id;
  logic [1:0]    ret_kind;
  logic [15:0]   ret_lane_valid;
  logic [511:0]  ret_data;
  logic          l2req_valid;
  logic          l2req_op;
  logic [42:0]   l2req_addr;
  logic [31:0]   l2req_mask;
  logic [255:0]  l2req_data;
  logic [2:0]    l2req_entry;
  logic [3:0]    fill_credit;
  logic          tlb_req_valid;
  logic [35:0]   tlb_req_vpn;
  logic          tlb_resp_ready;
  logic          mmu_ready;
  logic          mmu_ack;
  logic [11:0]   scan_out;

  always #0.5 clk_core = !clk_core;
  always #1.25 clk_mmu = !clk_mmu;

  // Every payload input is unknown while its valid is low, as a neighbour may leave it.
  erne_l1d dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_mmu(clk_mmu),
    .rst_mmu_n(rst_mmu_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_id(req_id),
    .req_op(req_op),
    .req_lane_valid(req_lane_valid),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_mask(req_mask),
    .ret_valid(ret_valid),
    .ret_id(ret_id),
    .ret_kind(ret_kind),
    .ret_lane_valid(ret_lane_valid),
    .ret_data(ret_data),
    .l2req_valid(l2req_valid),
    .l2req_op(l2req_op),
    .l2req_addr(l2req_addr),
    .l2req_mask(l2req_mask),
    .l2req_data(l2req_data),
    .l2req_entry(l2req_entry),
    .l2req_credit(l2req_credit),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_ready(1'b1),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_ready(tlb_resp_ready),
    .tlb_resp_ppn(tlb_resp_ppn),
    .tlb_resp_size(tlb_resp_size),
    .tlb_resp_fault(tlb_resp_fault),
    .mmu_valid(1'b0),
    .mmu_ready(mmu_ready),
    .mmu_ppn('x),
    .mmu_size('x),
    .mmu_ack(mmu_ack)
  );

  // one request on lane 0, held until taken
  task automatic request(input logic [7:0] id, input logic [1:0] op, input logic [47:0] address);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_id = id;
    req_op = op;
    req_lane_valid = 16'h0001;
    req_addr[47:0] = address;
    req_mask = '0;
    while (req_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    req_valid = 1'b0;
    {req_id, req_op, req_lane_valid, req_addr, req_mask} = 'x;
  endtask

  // requests: a read of the ID register, then a load that misses in the micro-TLB and in the cache
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_mmu_n <= 1'b1;
    request(8'd1, 2'd2, 48'h0);
    request(8'd2, 2'd0, LOAD_ADDRESS);
  end

  // L2 TLB: one answer, in the cycle after the request
  initial begin
    do begin
      @(negedge clk_core);
    end while (tlb_req_valid !== 1'b1);
    @(negedge clk_core);
    tlb_resp_valid = 1'b1;
    tlb_resp_ppn = LOAD_PAGE;
    tlb_resp_size = 2'd0;
    tlb_resp_fault = 1'b0;
    while (tlb_resp_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    tlb_resp_valid = 1'b0;
    {tlb_resp_ppn, tlb_resp_size, tlb_resp_fault} = 'x;
  end

  // L2: credits from the tenth cycle after reset, and one fill for the first read against a fill credit
  int fill_credits [4] = '{0, 0, 0, 0};

  always @(negedge clk_core) begin
    for (int column = 0; column < 4; column++) begin
      if (fill_credit[column] === 1'b1) begin
        fill_credits[column]++;
      end
    end
  end

  initial begin
    logic [2:0] entry;
    logic [1:0] sector;

    repeat (RESET_CYCLES + 10) @(negedge clk_core);
    repeat (4) begin
      l2req_credit = 1'b1;
      @(negedge clk_core);
    end
    l2req_credit = 1'b0;
    do begin
      @(negedge clk_core);
    end while (!(l2req_valid === 1'b1 && l2req_op === 1'b0));
    entry = l2req_entry;
    sector = l2req_addr[1:0];
    repeat (6) @(negedge clk_core);
    while (fill_credits[sector] == 0) begin
      @(negedge clk_core);
    end
    fill_valid = 1'b1;
    fill_entry = entry;
    fill_sector = sector;
    fill_data = {8{32'h5a5a_0000 | 32'(sector)}};
    @(negedge clk_core);
    fill_valid = 1'b0;
    {fill_entry, fill_sector, fill_data} = 'x;
  end

  // control outputs, and the fields that their valids qualify, sampled
  // Icarus 13 gives $isunknown as true for some wide concatenations without an unknown bit, so
  // a reduction XOR finds the unknown bits. Outputs are sampled 200 ps after the rising edge of clk_core, clear of the input changes at the
  // falling edge and of the clk_mmu edges, which fall 250 ps from clk_core's.
  logic [10:0] control;

  assign control = {req_ready, ret_valid, l2req_valid, fill_credit, tlb_req_valid, tlb_resp_ready, mmu_ready, mmu_ack};

  int unknown = 0;
  int returned = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      #0.2;
      if ((^control) === 1'bx
          || (ret_valid === 1'b1 && (^{ret_id, ret_kind, ret_lane_valid}) === 1'bx)
          || (l2req_valid === 1'b1 && (^{l2req_op, l2req_addr, l2req_mask, l2req_entry}) === 1'bx)
          || (tlb_req_valid === 1'b1 && (^tlb_req_vpn) === 1'bx)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("FOURSTATE unknown at %0.1f ns: req_ready=%b ret_valid=%b ret_id=%h ret_kind=%b ret_lane_valid=%b",
                   $realtime, req_ready, ret_valid, ret_id, ret_kind, ret_lane_valid);
          $display("FOURSTATE   l2req_valid=%b l2req_op=%b l2req_addr=%h l2req_mask=%h l2req_entry=%b fill_credit=%b",
                   l2req_valid, l2req_op, l2req_addr, l2req_mask, l2req_entry, fill_credit);
          $display("FOURSTATE   tlb_req_valid=%b tlb_req_vpn=%h tlb_resp_ready=%b mmu_ready=%b mmu_ack=%b",
                   tlb_req_valid, tlb_req_vpn, tlb_resp_ready, mmu_ready, mmu_ack);
        end
      end
      if (ret_valid === 1'b1) begin
        returned++;
        $display("FOURSTATE return id %0d kind %0d lanes %h at %0.1f ns", ret_id, ret_kind, ret_lane_valid, $realtime);
      end
    end
    if (unknown == 0 && returned == 2) begin
      $display("FOURSTATE PASS 0 unknown samples of the control outputs in %0d cycles after reset, 2 return beats (req_ready=%b mmu_ready=%b)",
               CHECK_CYCLES, req_ready, mmu_ready);
    end else begin
      $display("FOURSTATE FAIL %0d unknown samples, %0d return beats of 2", unknown, returned);
    end
    $finish;
  end

endmodule
