module l1d_clear (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       invalidate_request,
  input  logic       request_busy,

  output logic       clear_valid,
  output logic [4:0] clear_row,
  input  logic       clear_take,

  output logic       request_block,
  output logic       fence_all,
  output logic       filter_clear,
  output logic       clear_busy,
  output logic       invalidate_busy,
  output logic       accept_enable,
  output logic       reset_done
);

  // the reset clear and INVALIDATE write every tag row of the four banks with zero
  typedef enum logic [1:0] {
    CLEAR_RESET,
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_ROWS
  } clear_state_t;

  clear_state_t state;
  logic [4:0]   row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_RESET;
      row <= '0;
      reset_done <= 1'b0;
    end else begin
      case (state)
        CLEAR_RESET, CLEAR_ROWS: begin
          if (clear_take) begin
            row <= row + 5'd1;
            if (row == 5'd31) begin
              state <= CLEAR_IDLE;
              reset_done <= 1'b1;
            end
          end
        end
        CLEAR_IDLE: begin
          if (invalidate_request) begin
            state <= CLEAR_DRAIN;
          end
        end
        default: begin
          if (!request_busy) begin
            state <= CLEAR_ROWS;
          end
        end
      endcase
    end
  end

  // requests in flight reach the miss table first, then every entry is fenced so that no fill validates after the clear
  assign fence_all = state == CLEAR_DRAIN && !request_busy;
  assign filter_clear = fence_all;
  assign clear_valid = state == CLEAR_RESET || state == CLEAR_ROWS;
  assign clear_row = row;
  assign request_block = state != CLEAR_IDLE;
  assign clear_busy = state == CLEAR_RESET || state == CLEAR_ROWS || state == CLEAR_DRAIN;
  assign invalidate_busy = state == CLEAR_DRAIN || state == CLEAR_ROWS;
  assign accept_enable = state == CLEAR_IDLE && !invalidate_request;

endmodule
