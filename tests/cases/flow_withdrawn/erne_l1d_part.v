module erne_l1d_part (
  input  logic        clk,
  input  logic [7:0]  address,
  output logic [127:0] data
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'b0),
    .w_mask_in(128'b0),
    .rd_out(data)
  );

endmodule
