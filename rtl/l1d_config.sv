module l1d_config
  import erne_l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_offset,
  input  logic [31:0] cfg_write_data,
  output logic [31:0] cfg_read_data,

  input  logic [2:0]  load_hit_sectors,
  input  logic [2:0]  load_miss_sectors,
  input  logic        invalidate_busy,
  output logic        invalidate_request,
  output logic        tlb_flush_request
);

endmodule
