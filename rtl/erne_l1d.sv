module erne_l1d
  import erne_l1d_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_mmu,
  input  logic                       rst_mmu_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [CHAINS-1:0]          scan_in,
  output logic [CHAINS-1:0]          scan_out,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [ID_BITS-1:0]         req_id,
  input  logic [1:0]                 req_op,
  input  logic [LANES-1:0]           req_lane_valid,
  input  logic [LANES*ADDR_BITS-1:0] req_addr,
  input  logic [LANES*32-1:0]        req_data,
  input  logic [LANES*4-1:0]         req_mask,

  output logic                       ret_valid,
  output logic [ID_BITS-1:0]         ret_id,
  output logic [1:0]                 ret_kind,
  output logic [LANES-1:0]           ret_lane_valid,
  output logic [LANES*32-1:0]        ret_data,

  output logic                       l2req_valid,
  output logic                       l2req_op,
  output logic [42:0]                l2req_addr,
  output logic [31:0]                l2req_mask,
  output logic [255:0]               l2req_data,
  output logic [2:0]                 l2req_entry,
  input  logic                       l2req_credit,

  input  logic                       fill_valid,
  input  logic [2:0]                 fill_entry,
  input  logic [1:0]                 fill_sector,
  input  logic [255:0]               fill_data,
  output logic [SECTORS-1:0]         fill_credit,

  output logic                       tlb_req_valid,
  input  logic                       tlb_req_ready,
  output logic [PPN_BITS-1:0]        tlb_req_vpn,
  input  logic                       tlb_resp_valid,
  output logic                       tlb_resp_ready,
  input  logic [PPN_BITS-1:0]        tlb_resp_ppn,
  input  logic [1:0]                 tlb_resp_size,
  input  logic                       tlb_resp_fault,

  input  logic                       mmu_valid,
  output logic                       mmu_ready,
  input  logic [PPN_BITS-1:0]        mmu_ppn,
  input  logic [1:0]                 mmu_size,
  output logic                       mmu_ack
);

endmodule
