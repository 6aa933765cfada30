module l1d_utlb
  import erne_l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                lookup_valid,
  input  logic [4*PPN_BITS-1:0]     lookup_vpn,
  output logic [3:0]                lookup_hit,
  output logic [3:0]                lookup_fault,
  output logic [4*PPN_BITS-1:0]     lookup_ppn,

  input  logic [3:0]                miss_valid,
  input  logic [4*PPN_BITS-1:0]     miss_vpn,
  output logic                      refill_done,

  input  logic                      flush,
  output logic                      answers_pending,

  output logic                      tlb_req_valid,
  input  logic                      tlb_req_ready,
  output logic [PPN_BITS-1:0]       tlb_req_vpn,
  input  logic                      tlb_resp_valid,
  output logic                      tlb_resp_ready,
  input  logic [PPN_BITS-1:0]       tlb_resp_ppn,
  input  logic [1:0]                tlb_resp_size,
  input  logic                      tlb_resp_fault
);

endmodule
