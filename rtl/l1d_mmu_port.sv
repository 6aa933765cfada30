module l1d_mmu_port
  import erne_l1d_pkg::*;
(
  input  logic                clk_mmu,
  input  logic                rst_mmu_n,

  input  logic                mmu_valid,
  output logic                mmu_ready,
  input  logic [PPN_BITS-1:0] mmu_ppn,
  input  logic [1:0]          mmu_size,
  output logic                mmu_ack,

  output logic                shootdown_request,
  output logic [PPN_BITS-1:0] shootdown_ppn,
  output logic [1:0]          shootdown_size,
  input  logic                core_acknowledge,
  input  logic                core_busy
);

endmodule
