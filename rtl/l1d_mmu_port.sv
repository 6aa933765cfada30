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

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   acknowledge_seen;
  logic   busy_seen;
  logic   accept;

  // core side levels
  sync_2ff u_acknowledge_sync (
    .clk(clk_mmu),
    .d(core_acknowledge),
    .q(acknowledge_seen)
  );

  sync_2ff u_busy_sync (
    .clk(clk_mmu),
    .d(core_busy),
    .q(busy_seen)
  );

  assign accept = mmu_valid & mmu_ready;

  // handshake
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledge_seen) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!acknowledge_seen && !busy_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_mmu) begin
    if (!rst_mmu_n) begin
      state <= IDLE;
      shootdown_request <= 1'b0;
      mmu_ready <= 1'b0;
      mmu_ack <= 1'b0;
    end else begin
      state <= state_next;
      shootdown_request <= state_next == REQUEST;
      mmu_ready <= (state_next == IDLE) & ~acknowledge_seen & ~busy_seen;
      mmu_ack <= (state == REQUEST) & acknowledge_seen;
    end
  end

  // page, held while the request is high
  always_ff @(posedge clk_mmu) begin
    if (accept) begin
      shootdown_ppn <= mmu_ppn;
      shootdown_size <= mmu_size;
    end
  end

endmodule
