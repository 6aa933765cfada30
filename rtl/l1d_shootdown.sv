module l1d_shootdown
  import erne_l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                shootdown_request,
  input  logic [PPN_BITS-1:0] shootdown_ppn,
  input  logic [1:0]          shootdown_size,
  output logic                core_acknowledge,
  output logic                core_busy,

  input  logic                clear_busy,
  output logic                tlb_flush,
  input  logic                tlb_answers_pending,
  input  logic                store_accepted,
  input  logic                store_sent,

  input  logic                alloc_valid,
  input  logic [6:0]          alloc_set,
  input  logic [35:0]         alloc_ppn,

  output logic                fence_valid,
  output logic [PPN_BITS-1:0] fence_ppn,
  output logic [1:0]          fence_size,

  output logic                walk_valid,
  input  logic                walk_ready,
  output logic [4:0]          walk_row,
  output logic [3:0]          walk_banks,
  output logic [PPN_BITS-1:0] walk_ppn,
  output logic [1:0]          walk_size,
  input  logic                walk_idle
);

endmodule
