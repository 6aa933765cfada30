module l1d_l2req_queue
  import erne_l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic         push_op,
  input  logic [42:0]  push_addr,
  input  logic [31:0]  push_mask,
  input  logic [255:0] push_data,
  input  logic [2:0]   push_entry,
  input  logic         push_store_last,
  output logic [3:0]   free_slots,

  output logic         l2req_valid,
  output logic         l2req_op,
  output logic [42:0]  l2req_addr,
  output logic [31:0]  l2req_mask,
  output logic [255:0] l2req_data,
  output logic [2:0]   l2req_entry,
  input  logic         l2req_credit,
  output logic         store_sent
);

endmodule
