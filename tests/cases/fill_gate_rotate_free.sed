# the gated clock as a clock enable, and the column rotation advanced at every idle edge of that clock
s/^module l1d_fill_input$/module l1d_fill_input_enabled/
/^  input  logic                              clk_core,$/a\
  input  logic                              gate_open,
s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge clk_core) if (gate_open) begin/
/^      end else begin$/{
n
s/^        state <= SEQUENCE_IDLE;$/        state <= SEQUENCE_IDLE;\
        rotate <= rotate + 2'd1;/
}
