module l1d_utlb
  import erne_l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                lookup_valid,
  input  logic [4*PPN_BITS-1:0]     lookup_vpn,
  output logic [3:0]                lookup_hit,
  output logic [3:0]                lookup_fault,
  output logic [4*PPN_BITS-1:0]     lookup_ppn,

  input  logic [3:0]                miss_valid,
  input  logic [4*PPN_BITS-1:0]     miss_vpn,
  output logic                      refill_done,

  input  logic                      flush,
  output logic                      answers_pending,
  output logic                      slots_busy,

  output logic                      tlb_req_valid,
  input  logic                      tlb_req_ready,
  output logic [PPN_BITS-1:0]       tlb_req_vpn,
  input  logic                      tlb_resp_valid,
  output logic                      tlb_resp_ready,
  input  logic [PPN_BITS-1:0]       tlb_resp_ppn,
  input  logic [1:0]                tlb_resp_size,
  input  logic                      tlb_resp_fault
);

  localparam int PORTS = 4;
  localparam int SLOTS = 2 * PORTS;
  localparam int OUTSTANDING = 4;
  localparam int ENTRY_INDEX_BITS = $clog2(TLB_ENTRIES);

  // vpn[3:0] lies inside a 64 KB or 2 MB page, vpn[8:4] inside a 2 MB page
  function automatic logic page_match(
    input logic [PPN_BITS-1:0] vpn,
    input logic [PPN_BITS-1:0] entry,
    input logic                page_64k,
    input logic                page_2m
  );
    logic [PPN_BITS-1:0] difference;
    difference = vpn ^ entry;
    return ~|difference[PPN_BITS-1:9] & (page_2m | ~|difference[8:4]) & (page_64k | ~|difference[3:0]);
  endfunction

  // entries
  logic [TLB_ENTRIES-1:0]      entry_valid;
  logic [TLB_ENTRIES-1:0]      entry_page_64k;
  logic [TLB_ENTRIES-1:0]      entry_page_2m;
  logic [TLB_ENTRIES-1:0]      entry_fault;
  logic [PPN_BITS-1:0]         entry_vpn [TLB_ENTRIES];
  logic [PPN_BITS-1:0]         entry_ppn [TLB_ENTRIES];
  logic [ENTRY_INDEX_BITS-1:0] replace_index;

  // request slots, two for each lookup port, and the order of the requests offered
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            slot_offered;
  logic [SLOTS-1:0]            slot_accepted;
  logic [SLOTS-1:0]            slot_stale;
  logic [PPN_BITS-1:0]         slot_vpn [SLOTS];
  logic [SLOTS-1:0]            offered_slot;
  logic [SLOTS-1:0]            offer_after;
  logic [SLOTS-1:0]            issued_slot [OUTSTANDING];
  logic [1:0]                  issued_head;
  logic [1:0]                  issued_tail;
  logic [2:0]                  issued_count;
  logic [SLOTS-1:0]            head_slot;

  // answer register
  logic                        answer_valid;
  logic [PPN_BITS-1:0]         answer_ppn;
  logic [1:0]                  answer_size;
  logic                        answer_fault;


  // miss registers
  logic [PORTS-1:0]            miss_taken;
  logic [PPN_BITS-1:0]         miss_page [PORTS];

  // answer install
  logic [PPN_BITS-1:0]         head_vpn;
  logic                        answer_use;
  logic                        answer_drop;
  logic                        install;
  logic                        pop;

  assign head_slot = issued_slot[issued_head];
  assign answer_use = answer_valid & |(head_slot & slot_accepted);
  assign answer_drop = |(head_slot & slot_stale) | flush;
  assign install = answer_use & ~answer_drop;
  assign pop = answer_use;

  // match lines and ppn select
  // The PPN is selected before the lookup register, so that the tag compare after
  // it starts from a register beside the compare and not from the match lines.
  logic [TLB_ENTRIES-1:0] match_next [PORTS];
  logic [PORTS-1:0]       hit_next;
  logic [PORTS-1:0]       fault_next;
  logic [PPN_BITS-1:0]    ppn_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [PPN_BITS-1:0] vpn;
      logic [PPN_BITS-1:0] selected;
      logic                page_64k;
      logic                page_2m;

      vpn = lookup_vpn[p*PPN_BITS +: PPN_BITS];
      for (int e = 0; e < TLB_ENTRIES; e++) begin
        match_next[p][e] = lookup_valid[p] & entry_valid[e] & page_match(vpn, entry_vpn[e], entry_page_64k[e], entry_page_2m[e]);
      end

      // an entry that is flushed or replaced at this edge must not be selected
      if (flush) begin
        match_next[p] = '0;
      end
      if (install) begin
        match_next[p][replace_index] = 1'b0;
      end

      selected = '0;
      for (int e = 0; e < TLB_ENTRIES; e++) begin
        selected = selected | ({PPN_BITS{match_next[p][e]}} & entry_ppn[e]);
      end
      page_64k = |(match_next[p] & entry_page_64k);
      page_2m = |(match_next[p] & entry_page_2m);
      selected[3:0] = selected[3:0] | ({4{page_64k}} & vpn[3:0]);
      selected[8:4] = selected[8:4] | ({5{page_2m}} & vpn[8:4]);

      hit_next[p] = |match_next[p];
      fault_next[p] = |(match_next[p] & entry_fault);
      ppn_next[p] = selected;
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= '0;
      lookup_fault <= '0;
    end else begin
      lookup_hit <= hit_next;
      lookup_fault <= fault_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      lookup_ppn[p*PPN_BITS +: PPN_BITS] <= ppn_next[p];
    end
  end

  // entries whose page overlaps the answer's
  // An answer can differ from an entry of the same page when the tables changed between two requests, and the
  // lookup ORs the PPNs of every matching entry, so an install drops every entry that its page overlaps.
  logic                   answer_64k;
  logic                   answer_2m;
  logic [TLB_ENTRIES-1:0] overlap;

  assign answer_64k = answer_size != PAGE_4K;
  assign answer_2m = answer_size[1];

  always_comb begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      overlap[e] = page_match(head_vpn, entry_vpn[e], entry_page_64k[e] | answer_64k, entry_page_2m[e] | answer_2m);
    end
  end

  // entry install and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      replace_index <= '0;
    end else begin
      if (flush) begin
        entry_valid <= '0;
      end else if (install) begin
        entry_valid <= entry_valid & ~overlap;
        entry_valid[replace_index] <= 1'b1;
      end
      if (install) begin
        replace_index <= replace_index + 1'b1;
      end
    end
  end

  always_comb begin
    head_vpn = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_vpn = head_vpn | ({PPN_BITS{head_slot[s]}} & slot_vpn[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (install) begin
      entry_vpn[replace_index] <= head_vpn;
      entry_ppn[replace_index] <= answer_ppn;
      if (answer_size != PAGE_4K) begin
        entry_ppn[replace_index][3:0] <= '0;
      end
      if (answer_size[1]) begin
        entry_ppn[replace_index][8:4] <= '0;
      end
      entry_page_64k[replace_index] <= answer_64k;
      entry_page_2m[replace_index] <= answer_2m;
      entry_fault[replace_index] <= answer_fault;
    end
  end

  // miss capture at edge 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_taken <= '0;
    end else begin
      miss_taken <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      miss_page[p] <= miss_vpn[p*PPN_BITS +: PPN_BITS];
    end
  end

  // merge by page
  logic [PORTS-1:0] miss_merged;
  logic [PORTS-1:0] miss_new;
  logic [SLOTS-1:0] slot_write;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      miss_merged[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[s] && !slot_stale[s] && slot_vpn[s] == miss_page[p]) begin
          miss_merged[p] = 1'b1;
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        if (q < p && miss_taken[q] && miss_page[q] == miss_page[p]) begin
          miss_merged[p] = 1'b1;
        end
      end
      miss_new[p] = miss_taken[p] & ~miss_merged[p];

      // a miss whose two slots are busy is dropped; a later refill_done retries it
      slot_write[2*p] = miss_new[p] & ~slot_valid[2*p];
      slot_write[2*p+1] = miss_new[p] & slot_valid[2*p] & ~slot_valid[2*p+1];
    end
  end

  // offer to the L2 TLB, round robin over the waiting slots
  logic [SLOTS-1:0]    waiting;
  logic [SLOTS-1:0]    waiting_after;
  logic [SLOTS-1:0]    candidates;
  logic [SLOTS-1:0]    pick;
  logic [PPN_BITS-1:0] pick_vpn;
  logic                offer_free;
  logic                offer_load;
  logic                accept;

  assign waiting = slot_valid & ~slot_offered;
  assign waiting_after = waiting & offer_after;
  assign candidates = (waiting_after != '0) ? waiting_after : waiting;
  assign pick = candidates & ~(candidates - 1'b1);

  always_comb begin
    pick_vpn = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_vpn = pick_vpn | ({PPN_BITS{pick[s]}} & slot_vpn[s]);
    end
  end

  assign offer_free = ~tlb_req_valid | tlb_req_ready;
  assign offer_load = offer_free & (waiting != '0) & (issued_count != 3'(OUTSTANDING));
  assign accept = tlb_req_valid & tlb_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_req_valid <= 1'b0;
      offered_slot <= '0;
      offer_after <= '0;
    end else if (offer_load) begin
      tlb_req_valid <= 1'b1;
      offered_slot <= pick;
      offer_after <= ~(pick | (pick - 1'b1));
    end else if (tlb_req_ready) begin
      tlb_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      tlb_req_vpn <= pick_vpn;
    end
  end

  // slots and the order of requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_offered <= '0;
      slot_accepted <= '0;
      slot_stale <= '0;
      issued_head <= '0;
      issued_tail <= '0;
      issued_count <= '0;
    end else begin
      slot_valid <= (slot_valid | slot_write) & ~(pop ? head_slot : '0);
      slot_offered <= (slot_offered | (offer_load ? pick : '0)) & ~(pop ? head_slot : '0);
      slot_accepted <= (slot_accepted | (accept ? offered_slot : '0)) & ~(pop ? head_slot : '0);

      // answers to requests taken up to this edge are dropped
      if (flush) begin
        slot_stale <= (slot_accepted | (accept ? offered_slot : '0)) & ~(pop ? head_slot : '0);
      end else begin
        slot_stale <= slot_stale & ~(pop ? head_slot : '0);
      end

      if (offer_load) begin
        issued_tail <= issued_tail + 1'b1;
      end
      if (pop) begin
        issued_head <= issued_head + 1'b1;
      end
      issued_count <= issued_count + 3'(offer_load) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      issued_slot[issued_tail] <= pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (slot_write[2*p]) begin
        slot_vpn[2*p] <= miss_page[p];
      end
      if (slot_write[2*p+1]) begin
        slot_vpn[2*p+1] <= miss_page[p];
      end
    end
  end

  assign answers_pending = |slot_stale;

  // an answer can arrive only for a request that holds a slot
  assign slots_busy = |slot_valid;

  // answers, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_resp_ready <= 1'b0;
      answer_valid <= 1'b0;
      refill_done <= 1'b0;
    end else begin
      tlb_resp_ready <= 1'b1;
      answer_valid <= tlb_resp_valid & tlb_resp_ready;
      refill_done <= answer_use;
    end
  end

  always_ff @(posedge clk) begin
    answer_ppn <= tlb_resp_ppn;
    answer_size <= tlb_resp_size;
    answer_fault <= tlb_resp_fault;
  end

endmodule
