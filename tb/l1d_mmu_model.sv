`timescale 1ns/1ps

module l1d_mmu_model
  import erne_l1d_pkg::*;
  import l1d_ref_model::*;
(
  input  logic                clk_mmu,
  input  logic                rst_mmu_n,

  output logic                mmu_valid,
  input  logic                mmu_ready,
  output logic [PPN_BITS-1:0] mmu_ppn,
  output logic [1:0]          mmu_size,
  input  logic                mmu_ack
);

  typedef enum {IDLE, OFFER, WAIT} state_t;

  state_t state;
  shootdown current;
  int reset_edges;
  bit ack_previous;
  longint mmu_edge;

  initial begin
    mmu_valid = 0;
    mmu_ppn = 0;
    mmu_size = 0;
    state = IDLE;
    current = null;
    reset_edges = 0;
    ack_previous = 0;
    mmu_edge = 0;
  end

  always @(negedge rst_mmu_n) begin
    mmu_valid = 0;
  end

  always @(posedge clk_mmu) begin
    mmu_edge++;

    if (!rst_mmu_n) begin
      reset_edges++;
      if (reset_edges >= 2 && (mmu_ready || mmu_ack)) begin
        env.board.fail($sformatf("mmu edge %0d: mmu_ready %0d mmu_ack %0d while clk_mmu is in reset", mmu_edge, mmu_ready, mmu_ack));
      end
      if (current != null) begin
        current.abandoned = 1;
        current = null;
      end
      state = IDLE;
      ack_previous = 0;
    end else begin
      reset_edges = 0;
      if (mmu_ack && ack_previous) begin
        env.board.fail($sformatf("mmu edge %0d: mmu_ack high for more than one cycle", mmu_edge));
      end else if (mmu_ack && state != WAIT) begin
        env.board.fail($sformatf("mmu edge %0d: mmu_ack with no shootdown waiting for it", mmu_edge));
      end
      case (state)
        OFFER: begin
          if (mmu_valid && mmu_ready) begin
            current.transferred = 1;
            current.transfer_time = $realtime;
            current.transfer_writes = env.l2_writes;
            env.board.flush_events++;
            state = WAIT;
          end
        end
        WAIT: begin
          if (mmu_ready && !mmu_ack) begin
            env.board.fail($sformatf("mmu edge %0d: mmu_ready high before the acknowledge", mmu_edge));
          end
          if (mmu_ack) begin
            take_effect();
          end
        end
        default: ;
      endcase
      ack_previous = mmu_ack;
    end

    // drive for the next edge
    #(0.2 * env.mmu_period);
    if (rst_mmu_n && state == IDLE && env.shootdowns.size() > 0) begin
      current = env.shootdowns.pop_front();
      current.offer_time = $realtime;
      state = OFFER;
    end
    mmu_valid = rst_mmu_n && state == OFFER;
    if (state == OFFER) begin
      mmu_ppn = current.ppn;
      mmu_size = current.size;
    end
  end

  // the acknowledge: stores sent, then the MMU's own follow-up
  task automatic take_effect();
    int unsent;
    longint writes;
    unsent = env.board.stores_unsent_before(current.transfer_time);
    if (unsent > 0) begin
      env.board.fail($sformatf("mmu edge %0d: shootdown of page %09h acknowledged with %0d stores accepted before its transfer not yet sent", mmu_edge, current.ppn, unsent));
    end

    // The acknowledge must come before 128 writes have left since the transfer. An argument in the Erne-L1D
    // verification, section Mutants, rests on that bound.
    writes = env.l2_writes - current.transfer_writes;
    current.ack_writes = writes;
    if (writes > env.ack_writes_max) begin
      env.ack_writes_max = writes;
    end
    if (writes >= 128) begin
      env.board.fail($sformatf("mmu edge %0d: %0d writes left on l2req_ between the transfer and the acknowledge, 128 or more", mmu_edge, writes));
    end
    current.acknowledged = 1;
    current.ack_time = $realtime;
    env.acks++;
    env.board.close_windows(current.owner);
    if (current.change_memory) begin
      env.memory.change_page({current.ppn, 12'h000} & ~(48'(page_bytes(current.size)) - 1), page_bytes(current.size));
      env.l2_memory.change_page({current.ppn, 12'h000} & ~(48'(page_bytes(current.size)) - 1), page_bytes(current.size));
    end
    foreach (current.after[index]) begin
      env.pages.map(current.after[index].virtual_address, current.after[index].size, current.after[index].physical_address, 0);
    end
    current = null;
    state = IDLE;
  endtask

endmodule
