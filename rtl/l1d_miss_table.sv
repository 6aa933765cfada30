module l1d_miss_table
  import erne_l1d_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int VLINE_BITS = 39,
  localparam int RECORD_SLOTS = 8
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lookup register and the micro-TLB's page, for the line match registered at edge 4
  input  logic                              lookup_request,
  input  logic [BANKS*VLINE_BITS-1:0]       lookup_line_address,
  input  logic [BANKS*PPN_BITS-1:0]         lookup_ppn,

  // compare register
  input  logic                              compare_request,
  input  logic                              compare_squashed,
  input  logic [ID_BITS-1:0]                compare_id,
  input  logic [1:0]                        compare_op,
  input  logic                              compare_last,
  input  logic [LANES-1:0]                  compare_lane_valid,
  input  logic [LANES*2-1:0]                compare_lane_sector,
  input  logic [LANES*3-1:0]                compare_lane_word,
  input  logic [SECTORS-1:0]                compare_sector_valid,
  input  logic [SECTORS*2-1:0]              compare_sector_bank,
  input  logic [BANKS*VLINE_BITS-1:0]       compare_line_address,
  input  logic [1:0]                        compare_store_slot,
  input  logic [BANKS-1:0]                  compare_tlb_hit,
  input  logic [BANKS-1:0]                  compare_tlb_fault,
  input  logic [BANKS*PPN_BITS-1:0]         compare_ppn,
  input  logic [BANKS*WAYS-1:0]             compare_way_equal,
  input  logic [BANKS*WAYS*SECTORS-1:0]     compare_way_valid,
  input  logic [SECTORS-1:0]                compare_hit,
  input  logic [SECTORS-1:0]                compare_fault_replay,
  input  logic                              compare_fill,
  input  logic                              compare_fill_last,
  input  logic [2:0]                        compare_fill_miss,
  input  logic [1:0]                        compare_fill_partition,
  input  logic [4:0]                        compare_record,

  // fill operation issued
  input  logic                              fill_start,
  input  logic [2:0]                        fill_start_miss,
  input  logic [1:0]                        fill_start_sector,
  input  logic                              fill_start_write,

  // shootdown fence and invalidate
  input  logic                              fence_valid,
  input  logic [PPN_BITS-1:0]               fence_ppn,
  input  logic [1:0]                        fence_size,
  input  logic                              fence_all,

  // synonym filter and probe jobs
  input  logic [31:0]                       synonym_filter,
  output logic [31:0]                       synonym_filter_set,
  output logic [MISS_ENTRIES-1:0]           job_valid,
  output logic [MISS_ENTRIES*SECTORS-1:0]   job_mask,
  input  logic                              job_take,
  input  logic [2:0]                        job_take_entry,
  input  logic                              job_done,
  input  logic [2:0]                        job_done_entry,
  output logic                              store_job_valid,
  output logic [LINE_BITS-1:0]              store_job_line,
  output logic [SECTORS-1:0]                store_job_mask,

  // store write-through
  output logic                              store_done_valid,
  output logic [1:0]                        store_done_slot,
  output logic                              store_done_send,
  output logic [42:0]                       store_done_address,
  output logic                              store_done_last,

  // L2 reads
  input  logic [3:0]                        write_pending,
  output logic [MISS_ENTRIES*SECTORS-1:0]   read_pending,
  output logic [MISS_ENTRIES*SECTORS-1:0]   read_sendable,
  input  logic                              read_send,
  input  logic [4:0]                        read_send_index,

  // entries
  output logic [MISS_ENTRIES-1:0]           entry_valid,
  output logic [MISS_ENTRIES-1:0]           entry_ready,
  output logic [MISS_ENTRIES*LINE_BITS-1:0] entry_line,
  output logic [MISS_ENTRIES*7-1:0]         entry_set,
  output logic [MISS_ENTRIES*2-1:0]         entry_way,
  output logic [MISS_ENTRIES*SECTORS-1:0]   entry_valid_mask,
  output logic [MISS_ENTRIES*SECTORS-1:0]   entry_stale,
  output logic [MISS_ENTRIES-1:0]           entry_fenced,

  // waiting requests
  input  logic [4:0]                        record_index,
  output logic [ID_BITS-1:0]                record_id,
  output logic [LANES-1:0]                  record_lanes,
  output logic [LANES*3-1:0]                record_words,
  input  logic [2:0]                        record_query_miss,
  input  logic [1:0]                        record_query_sector,
  output logic [RECORD_SLOTS-1:0]           record_match,

  // replay of what the table cannot take
  output logic                              replay_valid,
  output logic [SECTORS-1:0]                replay_sectors,
  output logic                              replay_wait_tlb,
  output logic                              replay_wait_free,
  output logic                              squash,
  output logic                              entry_freed,

  output logic [2:0]                        load_hit_sectors,
  output logic [2:0]                        load_miss_sectors,
  output logic                              busy
);

  // entry state
  logic [MISS_ENTRIES-1:0]              valid;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] line;
  logic [MISS_ENTRIES-1:0][6:0]         set;
  logic [MISS_ENTRIES-1:0][1:0]         way;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] requested;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] pending;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] issued;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] done;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] stale;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] valid_mask;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] probe_mask;
  logic [MISS_ENTRIES-1:0]              fenced;
  logic [MISS_ENTRIES-1:0]              dead;
  logic [MISS_ENTRIES-1:0]              job_wait;
  logic [MISS_ENTRIES-1:0]              ready;
  logic [MISS_ENTRIES*SECTORS-1:0][3:0] read_after;

  // The line of a new entry is written one edge after its other fields, from bank lines registered at the compare,
  // because its write enable settles late. Readers take line_view, which already holds the new line in the cycle
  // between, so they see the line as if it had been written with the other fields.
  logic [BANKS-1:0][LINE_BITS-1:0]        staged_line;
  logic [MISS_ENTRIES-1:0][BANKS-1:0]     staged_write;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] line_view;

  // waiting requests, eight records for each sector column
  logic [SECTORS-1:0][RECORD_SLOTS-1:0]              record_valid;
  logic [SECTORS-1:0][RECORD_SLOTS-1:0][2:0]         record_miss;
  logic [SECTORS-1:0][RECORD_SLOTS-1:0][ID_BITS-1:0] record_request;
  logic [SECTORS-1:0][RECORD_SLOTS-1:0][LANES-1:0]   record_lane_mask;
  logic [SECTORS-1:0][RECORD_SLOTS-1:0][LANES*3-1:0] record_word_select;

  // The miss entry of a new record is written one edge after its other fields, from registers loaded at the
  // compare, because it waits for the allocation decision. record_entry_view holds the new entry in the cycle
  // between, so the fill's record match sees it as if it had been written with the other fields.
  logic [SECTORS-1:0][2:0]                           staged_record_entry;
  logic [SECTORS-1:0][RECORD_SLOTS-1:0]              staged_record_write;
  logic [SECTORS-1:0][RECORD_SLOTS-1:0][2:0]         record_entry_view;

  // action of the compare register in cycle 4 to 5
  logic                          act;
  logic                          act_load;
  logic                          act_store;
  logic [BANKS-1:0][LINE_BITS-1:0] bank_line;
  logic [BANKS-1:0][6:0]         bank_set;
  logic [SECTORS-1:0][LANES-1:0] sector_lanes;

  assign act = compare_request && !compare_squashed;
  assign act_load = act && compare_op == OP_LOAD;
  assign act_store = act && compare_op == OP_STORE;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_line[b] = {compare_ppn[b*PPN_BITS +: PPN_BITS], compare_line_address[b*VLINE_BITS +: 3], 2'(b)};
      bank_set[b] = {compare_line_address[b*VLINE_BITS +: 5], 2'(b)};
    end
    for (int p = 0; p < SECTORS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        sector_lanes[p][l] = compare_lane_valid[l] && compare_lane_sector[l*2 +: 2] == 2'(p);
      end
    end
  end

  // An entry is freed at the edge that marks its last requested sector done. The compare register then holds that
  // fill's operation and no request, so no request can meet the entry in its last cycle.
  logic [MISS_ENTRIES-1:0] complete;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      logic [SECTORS-1:0] done_next;
      done_next = done[e];
      if (compare_fill && compare_fill_last && compare_fill_miss == 3'(e)) begin
        done_next[compare_fill_partition] = 1'b1;
      end
      complete[e] = valid[e] && (requested[e] & ~done_next) == '0;
    end
  end

  assign entry_freed = complete != '0;

  // The line and set of each bank are matched against the entries in the lookup cycle, beside the tag compare,
  // and registered at edge 4. An entry made at that same edge is matched instead against the line of the request
  // in the compare register that made it. The ways held in the set are registered as well, from the entries that
  // stay valid across the edge, and the way of each new entry is kept beside it. They are read only while the
  // compare register holds a request, which was in the lookup register at that edge.
  logic [BANKS-1:0][MISS_ENTRIES-1:0] early_line_match;
  logic [BANKS-1:0][WAYS-1:0]         early_way_busy;
  logic [BANKS-1:0]                   early_line_follow;
  logic [BANKS-1:0]                   early_set_follow;
  logic [MISS_ENTRIES-1:0]            made;
  logic [BANKS-1:0][WAYS-1:0]         made_ways;
  logic [MISS_ENTRIES-1:0][1:0]       made_bank;

  always_ff @(posedge clk) begin
    if (lookup_request) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [LINE_BITS-1:0] lookup_line;
        logic [WAYS-1:0]      held_ways;
        lookup_line = {lookup_ppn[b*PPN_BITS +: PPN_BITS], lookup_line_address[b*VLINE_BITS +: 3], 2'(b)};
        held_ways = '0;
        for (int e = 0; e < MISS_ENTRIES; e++) begin
          early_line_match[b][e] <= line_view[e] == lookup_line;
          if (valid[e] && !complete[e] && set[e] == {lookup_line_address[b*VLINE_BITS +: 5], 2'(b)}) begin
            held_ways[way[e]] = 1'b1;
          end
        end
        early_way_busy[b] <= held_ways;
        early_line_follow[b] <= lookup_line == bank_line[b];
        early_set_follow[b] <= lookup_line_address[b*VLINE_BITS +: 5] == compare_line_address[b*VLINE_BITS +: 5];
      end
    end
  end

  // line match against the table
  logic [BANKS-1:0][MISS_ENTRIES-1:0] line_match;
  logic [BANKS-1:0]                   line_found;
  logic [BANKS-1:0][2:0]              found_entry;
  logic [BANKS-1:0][WAYS-1:0]         way_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      line_found[b] = 1'b0;
      found_entry[b] = '0;
      way_busy[b] = early_way_busy[b];
      if (early_set_follow[b]) begin
        way_busy[b] = way_busy[b] | made_ways[b];
      end
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (made[e]) begin
          line_match[b][e] = valid[e] && made_bank[e] == 2'(b) && early_line_follow[b];
        end else begin
          line_match[b][e] = valid[e] && early_line_match[b][e];
        end
        if (line_match[b][e]) begin
          line_found[b] = 1'b1;
          found_entry[b] = 3'(e);
        end
      end
    end
  end

  // synonym sets to probe when a line of group g is placed in a set of synonym index s
  function automatic logic [SECTORS-1:0] probe_sets(input logic filter, input logic [1:0] synonym,
                                                    input logic [1:0] physical);
    logic [SECTORS-1:0] sets;
    sets = '0;
    if (filter) begin
      sets = '1;
    end else if (synonym != physical) begin
      sets[physical] = 1'b1;
    end
    sets[synonym] = 1'b0;
    return sets;
  endfunction

  // state of the matched entry, selected by the one-hot line match
  logic [BANKS-1:0][SECTORS-1:0] join_open;
  logic [BANKS-1:0][SECTORS-1:0] join_requested;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      join_open[b] = '0;
      join_requested[b] = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (line_match[b][e]) begin
          join_open[b] = join_open[b] | (fenced[e] || dead[e] ? '0 : ~stale[e] & ~issued[e]);
          join_requested[b] = join_requested[b] | requested[e];
        end
      end
    end
  end

  // load misses: join, allocate or replay, per line of the group
  logic [1:0] victim_pointer;

  logic [BANKS-1:0][SECTORS-1:0] bank_missing;
  logic [BANKS-1:0][SECTORS-1:0] bank_take;
  logic [BANKS-1:0][SECTORS-1:0] bank_new_read;
  logic [BANKS-1:0]              bank_allocate;
  logic [BANKS-1:0]              bank_present;
  logic [BANKS-1:0][1:0]         bank_way;
  logic [BANKS-1:0][1:0]         present_way;
  logic [BANKS-1:0][SECTORS-1:0] bank_initial_mask;
  logic [BANKS-1:0][SECTORS-1:0] bank_probe;
  logic [SECTORS-1:0]            tlb_replay;
  logic [SECTORS-1:0]            free_replay;

  logic [WAYS-1:0] empty_ways;
  logic            chosen;
  logic [1:0]      candidate;

  always_comb begin
    tlb_replay = '0;
    empty_ways = '0;
    chosen = 1'b0;
    candidate = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_missing[b] = '0;
      bank_take[b] = '0;
      bank_new_read[b] = '0;
      bank_allocate[b] = 1'b0;
      bank_present[b] = 1'b0;
      bank_way[b] = '0;
      bank_initial_mask[b] = '0;
      bank_probe[b] = '0;
      for (int p = 0; p < SECTORS; p++) begin
        if (compare_sector_valid[p] && compare_sector_bank[p*2 +: 2] == 2'(b)) begin
          if (!compare_tlb_hit[b]) begin
            tlb_replay[p] = 1'b1;
          end else if (!compare_tlb_fault[b] && !compare_hit[p]) begin
            bank_missing[b][p] = 1'b1;
          end
        end
      end
      // the way of a present line stays apart from the victim choice, which the allocation decision never needs
      present_way[b] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (compare_way_equal[b*WAYS+w] && compare_way_valid[(b*WAYS+w)*SECTORS +: SECTORS] != '0) begin
          bank_present[b] = 1'b1;
          present_way[b] = 2'(w);
        end
      end
      // the place of a new entry does not depend on the line match
      if (bank_present[b]) begin
        bank_way[b] = present_way[b];
        bank_initial_mask[b] = compare_way_valid[(b*WAYS+int'(present_way[b]))*SECTORS +: SECTORS];
      end else begin
        empty_ways = '0;
        for (int w = 0; w < WAYS; w++) begin
          empty_ways[w] = !way_busy[b][w] && compare_way_valid[(b*WAYS+w)*SECTORS +: SECTORS] == '0;
        end
        chosen = 1'b0;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (empty_ways[w]) begin
            chosen = 1'b1;
            bank_way[b] = 2'(w);
          end
        end
        for (int k = WAYS - 1; k >= 0; k--) begin
          candidate = victim_pointer + 2'(k);
          if (!chosen && !way_busy[b][candidate]) begin
            bank_way[b] = candidate;
          end
        end
        bank_probe[b] = probe_sets(synonym_filter[bank_set[b][4:0]], bank_set[b][6:5], compare_ppn[b*PPN_BITS +: 2]);
      end
      if (line_found[b]) begin
        for (int p = 0; p < SECTORS; p++) begin
          bank_take[b][p] = bank_missing[b][p] && join_open[b][p];
          bank_new_read[b][p] = bank_take[b][p] && !join_requested[b][p];
        end
      end else if (bank_missing[b] != '0) begin
        if (bank_present[b]) begin
          // the line is present and only sectors miss, unless its way is being replaced
          bank_allocate[b] = !way_busy[b][present_way[b]];
        end else begin
          bank_allocate[b] = way_busy[b] != '1;
        end
        if (bank_allocate[b]) begin
          bank_take[b] = bank_missing[b];
          bank_new_read[b] = bank_missing[b];
        end
      end
    end
  end

  // Entry assignment: the lowest four free entries are found from the registers alone, and each tag bank with a
  // missing sector takes the one of its rank among those banks, whether it allocates or not. The data of a new
  // entry is written into that free entry by every load at the compare, and only the valid bit waits for the
  // decision. The free entry of each rank is formed as a one-hot mask, so the entry writes decode no index.
  logic [BANKS-1:0][MISS_ENTRIES-1:0] free_onehot;
  logic [BANKS-1:0][2:0]              free_index;
  logic [BANKS-1:0][1:0]              missing_rank;
  logic [BANKS-1:0]                   missing_short;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] new_onehot;
  logic [BANKS-1:0][2:0]              new_entry;
  logic [BANKS-1:0]                   new_write;
  logic [SECTORS-1:0][2:0]            sector_entry;

  always_comb begin
    logic [1:0] count;
    free_index = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      logic [3:0] below;
      below = '0;
      for (int d = 0; d < e; d++) begin
        below = below + 4'(!valid[d]);
      end
      for (int j = 0; j < BANKS; j++) begin
        free_onehot[j][e] = !valid[e] && below == 4'(j);
        if (free_onehot[j][e]) begin
          free_index[j] = 3'(e);
        end
      end
    end
    count = '0;
    for (int b = 0; b < BANKS; b++) begin
      missing_rank[b] = count;
      count = count + 2'(bank_missing[b] != '0);
    end
    for (int b = 0; b < BANKS; b++) begin
      new_onehot[b] = free_onehot[missing_rank[b]];
      new_entry[b] = free_index[missing_rank[b]];
      missing_short[b] = new_onehot[b] == '0;
      new_write[b] = compare_request && compare_op == OP_LOAD && bank_missing[b] != '0 && !missing_short[b];
    end
    for (int p = 0; p < SECTORS; p++) begin
      logic [1:0] bank;
      bank = compare_sector_bank[p*2 +: 2];
      sector_entry[p] = bank_allocate[bank] ? new_entry[bank] : found_entry[bank];
    end
  end

  // resources for the whole group, or the missing lines wait in the replay queue
  logic [SECTORS-1:0]      record_free;
  logic [SECTORS-1:0][2:0] new_record;
  logic [SECTORS-1:0]      record_write;
  logic [SECTORS-1:0]      need_records;
  logic                    enough;
  logic [BANKS-1:0]        allocate;
  logic [SECTORS-1:0]      take;

  always_comb begin
    for (int p = 0; p < SECTORS; p++) begin
      record_free[p] = record_valid[p] != '1;
      new_record[p] = '0;
      for (int k = RECORD_SLOTS - 1; k >= 0; k--) begin
        if (!record_valid[p][k]) begin
          new_record[p] = 3'(k);
        end
      end
      record_write[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_missing[b][p]) begin
          record_write[p] = compare_request && compare_op == OP_LOAD && record_free[p];
        end
      end
    end
    enough = 1'b1;
    need_records = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_allocate[b] && missing_short[b]) begin
        enough = 1'b0;
      end
      for (int p = 0; p < SECTORS; p++) begin
        need_records[p] = need_records[p] || bank_take[b][p];
      end
    end
    if ((need_records & ~record_free) != '0) begin
      enough = 1'b0;
    end
    allocate = (act_load && enough) ? bank_allocate : '0;
    take = '0;
    free_replay = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (act_load && enough) begin
        take = take | bank_take[b];
      end
      for (int p = 0; p < SECTORS; p++) begin
        if (bank_missing[b][p] && !(enough && bank_take[b][p])) begin
          free_replay[p] = 1'b1;
        end
      end
    end
  end

  // stores: write-through, stale fills, synonym probes
  logic [1:0]           store_sector;
  logic [1:0]           store_bank;
  logic                 store_translated;
  logic                 store_fault;
  logic [LINE_BITS-1:0] store_line;
  logic [6:0]           store_set;

  always_comb begin
    store_sector = '0;
    for (int p = 0; p < SECTORS; p++) begin
      if (compare_sector_valid[p]) begin
        store_sector = 2'(p);
      end
    end
    store_bank = compare_sector_bank[store_sector*2 +: 2];
    store_translated = compare_tlb_hit[store_bank];
    store_fault = compare_tlb_fault[store_bank];
    store_line = bank_line[store_bank];
    store_set = bank_set[store_bank];
    store_done_valid = act_store && store_translated;
    store_done_slot = compare_store_slot;
    store_done_send = !store_fault;
    store_done_address = {store_line, store_sector};
    store_done_last = compare_last;
    store_job_valid = act_store && store_translated && !store_fault && !compare_hit[store_sector];
    store_job_line = store_line;
    store_job_mask = probe_sets(synonym_filter[store_set[4:0]], store_set[6:5], store_line[6:5]);
    if (store_job_mask == '0) begin
      store_job_valid = 1'b0;
    end
  end

  // Replay decision. Whether anything replays is formed flat from the per-bank results, beside the sector mask,
  // because the squash of younger requests and the replay queue's count wait for it.
  logic free_any;

  always_comb begin
    logic missing_any;
    logic short_any;
    missing_any = 1'b0;
    short_any = 1'b0;
    free_any = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      missing_any = missing_any || bank_missing[b] != '0;
      short_any = short_any || (bank_allocate[b] && missing_short[b]);
      for (int p = 0; p < SECTORS; p++) begin
        free_any = free_any || (bank_missing[b][p] && !bank_take[b][p]);
        short_any = short_any || (bank_take[b][p] && !record_free[p]);
      end
    end
    free_any = free_any || (missing_any && short_any);
  end

  always_comb begin
    replay_sectors = '0;
    replay_wait_tlb = 1'b0;
    replay_wait_free = 1'b0;
    replay_valid = 1'b0;
    if (compare_request && compare_squashed) begin
      replay_sectors = compare_sector_valid;
      replay_valid = compare_sector_valid != '0;
    end else if (act_load) begin
      replay_sectors = tlb_replay | free_replay | compare_fault_replay;
      replay_wait_tlb = tlb_replay != '0;
      replay_wait_free = free_any;
      replay_valid = tlb_replay != '0 || compare_fault_replay != '0 || free_any;
    end else if (act_store) begin
      if (!store_translated) begin
        replay_sectors = compare_sector_valid;
        replay_wait_tlb = 1'b1;
        replay_valid = compare_sector_valid != '0;
      end
    end
    squash = act && replay_valid;
  end

  // counters
  always_comb begin
    load_hit_sectors = '0;
    load_miss_sectors = '0;
    if (act_load) begin
      for (int p = 0; p < SECTORS; p++) begin
        load_hit_sectors = load_hit_sectors + 3'(compare_hit[p]);
        load_miss_sectors = load_miss_sectors + 3'(take[p]);
      end
    end
  end

  // fence by page
  logic [PPN_BITS-1:0] fence_mask;

  always_comb begin
    fence_mask = '1;
    if (fence_size == PAGE_64K) begin
      fence_mask[3:0] = '0;
    end else if (fence_size == PAGE_2M) begin
      fence_mask[8:0] = '0;
    end
  end

  function automatic logic in_fence(input logic [PPN_BITS-1:0] line_page, input logic [PPN_BITS-1:0] page,
                                    input logic [PPN_BITS-1:0] mask);
    return ((line_page ^ page) & mask) == '0;
  endfunction


  // entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      made <= '0;
      made_ways <= '0;
      victim_pointer <= '0;
    end else begin
      made <= '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          made_ways[b][w] <= allocate[b] && bank_way[b] == 2'(w);
        end
      end
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (complete[e]) begin
          valid[e] <= 1'b0;
        end
      end
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (allocate[b] && new_onehot[b][e]) begin
            valid[e] <= 1'b1;
            made[e] <= 1'b1;
          end
        end
      end
      if (allocate != '0) begin
        victim_pointer <= victim_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (read_send && read_send_index[4:2] == 3'(e)) begin
        pending[e][read_send_index[1:0]] <= 1'b0;
      end
      if (fill_start && fill_start_miss == 3'(e)) begin
        issued[e][fill_start_sector] <= 1'b1;
        if (fill_start_write) begin
          valid_mask[e][fill_start_sector] <= 1'b1;
        end
      end
      if (compare_fill && compare_fill_last && compare_fill_miss == 3'(e)) begin
        done[e][compare_fill_partition] <= 1'b1;
      end
      if ((fence_valid && in_fence(line_view[e][LINE_BITS-1 -: PPN_BITS], fence_ppn, fence_mask)) || fence_all) begin
        fenced[e] <= 1'b1;
      end
      if (job_take && job_take_entry == 3'(e)) begin
        job_wait[e] <= 1'b0;
      end
      if (job_done && job_done_entry == 3'(e)) begin
        ready[e] <= 1'b1;
      end
      if (act_store && store_translated && !store_fault && line_match[store_bank][e]) begin
        stale[e][store_sector] <= stale[e][store_sector] | requested[e][store_sector];
        if (!compare_hit[store_sector] && set[e] != store_set) begin
          dead[e] <= 1'b1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (act_load && enough && line_match[b][e]) begin
          requested[e] <= requested[e] | bank_new_read[b];
          for (int p = 0; p < SECTORS; p++) begin
            if (bank_new_read[b][p]) begin
              pending[e][p] <= 1'b1;
            end
          end
        end
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (new_write[b] && new_onehot[b][e]) begin
          made_bank[e] <= 2'(b);
          set[e] <= bank_set[b];
          way[e] <= bank_way[b];
          requested[e] <= bank_missing[b];
          pending[e] <= bank_missing[b];
          issued[e] <= '0;
          done[e] <= '0;
          stale[e] <= '0;
          valid_mask[e] <= bank_initial_mask[b];
          probe_mask[e] <= bank_probe[b];
          fenced[e] <= fence_all || (fence_valid && in_fence(bank_line[b][LINE_BITS-1 -: PPN_BITS], fence_ppn, fence_mask));
          dead[e] <= 1'b0;
          job_wait[e] <= !bank_present[b];
          ready[e] <= bank_present[b];
        end
      end
    end
  end

  // line write, one edge late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          staged_write[e][b] <= new_write[b] && new_onehot[b][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_request && compare_op == OP_LOAD) begin
      staged_line <= bank_line;
    end
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      line_view[e] = line[e];
      for (int b = 0; b < BANKS; b++) begin
        if (staged_write[e][b]) begin
          line_view[e] = staged_line[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (staged_write[e] != '0) begin
        line[e] <= line_view[e];
      end
    end
  end

  // order of each new read behind the writes already waiting; a write that has left is forgotten before its slot
  // is used again. The record is written for every sector that a read may be added to, since it is read only
  // while the sector's read is pending.
  logic [MISS_ENTRIES-1:0][SECTORS-1:0] entry_new_read;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_new_read[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (new_write[b] && new_onehot[b][e]) begin
          entry_new_read[e] = entry_new_read[e] | bank_missing[b];
        end
        if (line_match[b][e]) begin
          entry_new_read[e] = entry_new_read[e] | (bank_missing[b] & ~requested[e]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int p = 0; p < SECTORS; p++) begin
        if (entry_new_read[e][p]) begin
          read_after[e*SECTORS+p] <= write_pending;
        end else begin
          read_after[e*SECTORS+p] <= read_after[e*SECTORS+p] & write_pending;
        end
      end
    end
  end

  // records: each missing sector of a request takes the lowest free record of its column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int p = 0; p < SECTORS; p++) begin
        for (int k = 0; k < RECORD_SLOTS; k++) begin
          if (take[p] && new_record[p] == 3'(k)) begin
            record_valid[p][k] <= 1'b1;
          end else if (compare_fill && compare_record == {2'(p), 3'(k)}) begin
            record_valid[p][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SECTORS; p++) begin
      for (int k = 0; k < RECORD_SLOTS; k++) begin
        if (record_write[p] && new_record[p] == 3'(k)) begin
          record_request[p][k] <= compare_id;
          record_lane_mask[p][k] <= sector_lanes[p];
          record_word_select[p][k] <= compare_lane_word;
        end
      end
    end
  end

  // record entry write, one edge late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_record_write <= '0;
    end else begin
      for (int p = 0; p < SECTORS; p++) begin
        for (int k = 0; k < RECORD_SLOTS; k++) begin
          staged_record_write[p][k] <= record_write[p] && new_record[p] == 3'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_request && compare_op == OP_LOAD) begin
      staged_record_entry <= sector_entry;
    end
  end

  always_comb begin
    for (int p = 0; p < SECTORS; p++) begin
      for (int k = 0; k < RECORD_SLOTS; k++) begin
        record_entry_view[p][k] = staged_record_write[p][k] ? staged_record_entry[p] : record_miss[p][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SECTORS; p++) begin
      for (int k = 0; k < RECORD_SLOTS; k++) begin
        if (staged_record_write[p][k]) begin
          record_miss[p][k] <= record_entry_view[p][k];
        end
      end
    end
  end

  assign record_id = record_request[record_index[4:3]][record_index[2:0]];
  assign record_lanes = record_lane_mask[record_index[4:3]][record_index[2:0]];
  assign record_words = record_word_select[record_index[4:3]][record_index[2:0]];

  always_comb begin
    for (int k = 0; k < RECORD_SLOTS; k++) begin
      record_match[k] = record_valid[record_query_sector][k]
                    && record_entry_view[record_query_sector][k] == record_query_miss;
    end
  end

  // outputs
  always_comb begin
    synonym_filter_set = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (allocate[b] && !bank_present[b] && bank_set[b][6:5] != bank_line[b][6:5]) begin
        synonym_filter_set[bank_set[b][4:0]] = 1'b1;
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      job_valid[e] = valid[e] && job_wait[e];
      job_mask[e*SECTORS +: SECTORS] = probe_mask[e];
      entry_valid[e] = valid[e];
      entry_ready[e] = ready[e];
      entry_line[e*LINE_BITS +: LINE_BITS] = line_view[e];
      entry_set[e*7 +: 7] = set[e];
      entry_way[e*2 +: 2] = way[e];
      entry_valid_mask[e*SECTORS +: SECTORS] = valid_mask[e];
      entry_stale[e*SECTORS +: SECTORS] = stale[e];
      entry_fenced[e] = fenced[e] || dead[e];
      for (int p = 0; p < SECTORS; p++) begin
        read_pending[e*SECTORS+p] = valid[e] && pending[e][p];
        read_sendable[e*SECTORS+p] = valid[e] && pending[e][p] && (read_after[e*SECTORS+p] & write_pending) == '0;
      end
    end
    busy = valid != '0 || record_valid != '0 || staged_write != '0 || staged_record_write != '0 || compare_request
        || compare_fill;
  end

endmodule
