module l1d_shootdown
  import erne_l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                shootdown_request,
  input  logic [PPN_BITS-1:0] shootdown_ppn,
  input  logic [1:0]          shootdown_size,
  output logic                core_acknowledge,
  output logic                core_busy,
  output logic                busy_next,

  input  logic                clear_busy,
  output logic                tlb_flush,
  input  logic                tlb_answers_pending,
  input  logic                store_accepted,
  input  logic                store_decided,
  input  logic                write_decided,
  input  logic                write_sent,

  input  logic                alloc_valid,
  input  logic [6:0]          alloc_set,
  input  logic [35:0]         alloc_ppn,

  output logic                fence_valid,
  output logic [PPN_BITS-1:0] fence_ppn,
  output logic [1:0]          fence_size,

  output logic                walk_valid,
  input  logic                walk_ready,
  output logic [4:0]          walk_row,
  output logic [3:0]          walk_banks,
  output logic [PPN_BITS-1:0] walk_ppn,
  output logic [1:0]          walk_size,
  input  logic                walk_idle
);

  localparam int DRAIN_CYCLES = 3;
  localparam int ROWS = SETS / 4;

  // PA[47:21] folded to three bits, the same for every page size
  function automatic logic [2:0] filter_hash(input logic [PPN_BITS-1:0] ppn);
    logic [2:0] hash;
    hash = '0;
    for (int i = 9; i < PPN_BITS; i++) begin
      hash[(i - 9) % 3] = hash[(i - 9) % 3] ^ ppn[i];
    end
    return hash;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    FLUSH,
    DRAIN,
    FENCE,
    GAP,
    WALK,
    WALK_END,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              request_seen;
  logic              armed;
  logic              abandoned;
  logic              start;
  logic [1:0]        drain_count;

  logic [PPN_BITS-1:0] page_ppn;
  logic [1:0]          page_size;
  logic [PPN_BITS-1:0] page_mask;
  logic [2:0]          page_hash;

  logic [7:0]        accepted_count;
  logic [7:0]        decided_count;
  logic [7:0]        store_target;
  logic [7:0]        written_count;
  logic [7:0]        sent_count;
  logic [7:0]        write_target;
  logic              deciding;
  logic              stores_done;

  logic [7:0]        filter [SETS];
  logic              alloc_staged;
  logic [6:0]        alloc_staged_set;
  logic [2:0]        alloc_staged_hash;
  logic [4:0]        scan_row;
  logic              scan_active;
  logic [3:0]        row_banks;
  logic              walk_free;

  // request crossing
  sync_2ff u_request_sync (
    .clk(clk),
    .d(shootdown_request),
    .q(request_seen)
  );

  // a start needs the request low since the last start, so a request seen once is walked once
  assign start = (state == IDLE) & armed & request_seen & ~clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else begin
      armed <= ~request_seen | (armed & ~start);
    end
  end

  // page, taken as qualified data at the start
  always_ff @(posedge clk) begin
    if (start) begin
      page_ppn <= shootdown_ppn;
      page_size <= shootdown_size;
    end
  end

  always_ff @(posedge clk) begin
    page_hash <= filter_hash(page_ppn);
  end

  always_comb begin
    page_mask = '1;
    if (page_size != PAGE_4K) begin
      page_mask[3:0] = '0;
    end
    if (page_size[1]) begin
      page_mask[8:4] = '0;
    end
  end

  assign fence_ppn = page_ppn & page_mask;
  assign fence_size = page_size;
  assign walk_ppn = page_ppn & page_mask;
  assign walk_size = page_size;

  // store drain: stores reach their decision at edge 4 in the order of acceptance, and the writes leave in the
  // order of decision, so the writes decided until the last counted store is decided are the ones to wait for. A
  // faulting store sends no write and is counted only as decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      decided_count <= '0;
      written_count <= '0;
      sent_count <= '0;
      store_target <= '0;
      write_target <= '0;
      deciding <= 1'b0;
      stores_done <= 1'b0;
    end else begin
      accepted_count <= accepted_count + 8'(store_accepted);
      decided_count <= decided_count + 8'(store_decided);
      written_count <= written_count + 8'(write_decided);
      sent_count <= sent_count + 8'(write_sent);
      if (start) begin
        store_target <= accepted_count + 8'(store_accepted);
      end
      if (start || deciding) begin
        write_target <= written_count + 8'(write_decided);
      end
      if (start) begin
        deciding <= 1'b1;
      end else if ($signed(decided_count - store_target) >= 8'sd0) begin
        deciding <= 1'b0;
      end
      if (start) begin
        stores_done <= 1'b0;
      end else if (!deciding && $signed(sent_count - write_target) >= 8'sd0) begin
        stores_done <= 1'b1;
      end
    end
  end

  // filter
  // An allocation is written into the filter one edge late, from this register, because alloc_ settles late and
  // would reach the enable of every set. The walk also reads the registered bit, so it sees each allocation at the
  // same edge as before, and a clear drops it as it would drop a direct write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_staged <= 1'b0;
      alloc_staged_set <= '0;
      alloc_staged_hash <= '0;
    end else begin
      alloc_staged <= alloc_valid && !clear_busy;
      if (alloc_valid) begin
        alloc_staged_set <= alloc_set;
        alloc_staged_hash <= filter_hash(alloc_ppn);
      end
    end
  end

  // Each set's byte is written as a whole, so its eight bits share one enable that
  // the page hash does not reach.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n || clear_busy) begin
        filter[s] <= '0;
      end else if (alloc_staged && alloc_staged_set == 7'(s)) begin
        filter[s] <= filter[s] | (8'b1 << alloc_staged_hash);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_banks[b] = filter[{scan_row, 2'(b)}][page_hash]
                  || (alloc_staged && alloc_staged_set == {scan_row, 2'(b)} && alloc_staged_hash == page_hash);
    end
  end

  // sequence
  assign walk_free = ~walk_valid | walk_ready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (drain_count == '0) begin
          state_next = FENCE;
        end
      end
      FENCE: begin
        state_next = GAP;
      end
      GAP: begin
        state_next = WALK;
      end
      WALK: begin
        if (!scan_active && walk_free) begin
          state_next = WALK_END;
        end
      end
      WALK_END: begin
        if (walk_idle && abandoned) begin
          state_next = IDLE;
        end else if (walk_idle) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (abandoned || !request_seen) begin
          state_next = IDLE;
        end else if (stores_done && !tlb_answers_pending) begin
          state_next = ACKNOWLEDGE;
        end
      end
      default: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign busy_next = state_next != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      abandoned <= 1'b0;
      tlb_flush <= 1'b0;
      fence_valid <= 1'b0;
      core_acknowledge <= 1'b0;
      core_busy <= 1'b1;
    end else begin
      state <= state_next;
      if (state == FLUSH) begin
        drain_count <= 2'(DRAIN_CYCLES - 1);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end

      // a request that falls before the acknowledge was abandoned by a clk_mmu reset
      if (start) begin
        abandoned <= 1'b0;
      end else if (state != IDLE && state != ACKNOWLEDGE && !request_seen) begin
        abandoned <= 1'b1;
      end

      // The fence stays up until the acknowledge, because a request translated again after the flush can make a
      // miss entry in the page before the walk clears its way, and that entry's fill would revive the cleared sectors.
      tlb_flush <= state_next == FLUSH;
      fence_valid <= state_next inside {FENCE, GAP, WALK, WALK_END, WAIT};
      core_acknowledge <= state_next == ACKNOWLEDGE;
      core_busy <= (state_next != IDLE) | clear_busy;
    end
  end

  // walk over the rows, skipping rows with no filter bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_row <= '0;
      scan_active <= 1'b0;
      walk_valid <= 1'b0;
      walk_row <= '0;
      walk_banks <= '0;
    end else if (state == GAP) begin
      scan_row <= '0;
      scan_active <= 1'b1;
    end else if (state == WALK && walk_free) begin
      walk_valid <= scan_active & |row_banks;
      walk_row <= scan_row;
      walk_banks <= row_banks;
      if (scan_active) begin
        scan_row <= scan_row + 1'b1;
        if (scan_row == 5'(ROWS - 1)) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

endmodule
