module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  // asynchronous assertion, synchronous release
  logic meta;
  logic synchronized;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      meta <= 1'b1;
      synchronized <= meta;
    end
  end

  // test: reset from the port, past the stages that hold scan data
  assign rst_n = test_mode ? arst_n : synchronized;

endmodule
