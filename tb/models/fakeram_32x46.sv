module fakeram_32x46 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] mem [32];

  // read returns the old word on a write; output is unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
