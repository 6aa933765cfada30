# the gated clock as a clock enable on clk_core, which an ICG fed from a clk_core register is
s/^module l1d_fill_input$/module l1d_fill_input_enabled/
/^  input  logic                              clk_core,$/a\
  input  logic                              gate_open,
s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge clk_core) if (gate_open) begin/
