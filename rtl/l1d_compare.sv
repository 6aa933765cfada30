module l1d_compare
  import erne_l1d_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int VLINE_BITS = 39
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  // issue register
  input  logic                              issue_request,
  input  logic                              issue_squashed,
  input  logic                              issue_from_replay,
  input  logic [ID_BITS-1:0]                issue_id,
  input  logic [1:0]                        issue_op,
  input  logic                              issue_last,
  input  logic [LANES-1:0]                  issue_lane_valid,
  input  logic [LANES*2-1:0]                issue_lane_sector,
  input  logic [LANES*3-1:0]                issue_lane_word,
  input  logic [SECTORS-1:0]                issue_sector_valid,
  input  logic [SECTORS*2-1:0]              issue_sector_bank,
  input  logic [BANKS-1:0]                  issue_line_valid,
  input  logic [BANKS*VLINE_BITS-1:0]       issue_line_address,
  input  logic [1:0]                        issue_store_slot,
  input  logic                              issue_fill,
  input  logic                              issue_fill_first,
  input  logic                              issue_fill_write,
  input  logic [1:0]                        issue_fill_partition,
  input  logic [ENTRY_BITS-1:0]             issue_fill_buffer,
  input  logic [2:0]                        issue_fill_miss,
  input  logic [6:0]                        issue_fill_set,
  input  logic [1:0]                        issue_fill_way,
  input  logic [4:0]                        issue_fill_record,
  input  logic                              issue_fill_release,
  input  logic                              issue_walk,
  input  logic [BANKS-1:0]                  issue_walk_banks,
  input  logic                              issue_probe,
  input  logic [1:0]                        issue_probe_bank,
  input  logic                              issue_probe_last,
  input  logic [PPN_BITS-1:0]               issue_page,
  input  logic [1:0]                        issue_page_size,
  input  logic [BANKS*5-1:0]                issue_bank_row,

  // first waiting request of a fill, chosen while the fill is in the issue register
  input  logic [4:0]                        first_record,
  input  logic                              first_release,

  input  logic                              squash,

  // micro-TLB
  input  logic [BANKS-1:0]                  tlb_hit,
  input  logic [BANKS-1:0]                  tlb_fault,
  input  logic [BANKS*PPN_BITS-1:0]         tlb_ppn,
  output logic [BANKS-1:0]                  tlb_miss_valid,
  output logic [BANKS*PPN_BITS-1:0]         tlb_miss_vpn,

  // tag words read at edge 3
  input  logic [BANKS*WAYS*TAG_WORD_BITS-1:0] tag_data,

  // waiting request of a fill slot
  output logic [4:0]                        record_index,
  input  logic [ID_BITS-1:0]                record_id,
  input  logic [LANES-1:0]                  record_lanes,
  input  logic [LANES*3-1:0]                record_words,

  // lookup register
  output logic                              lookup_request,
  output logic [BANKS*VLINE_BITS-1:0]       lookup_line_address,

  // compare register
  output logic                              compare_request,
  output logic                              compare_squashed,
  output logic                              compare_from_replay,
  output logic [ID_BITS-1:0]                compare_id,
  output logic [1:0]                        compare_op,
  output logic                              compare_last,
  output logic [LANES-1:0]                  compare_lane_valid,
  output logic [LANES*2-1:0]                compare_lane_sector,
  output logic [LANES*3-1:0]                compare_lane_word,
  output logic [SECTORS-1:0]                compare_sector_valid,
  output logic [SECTORS*2-1:0]              compare_sector_bank,
  output logic [BANKS*VLINE_BITS-1:0]       compare_line_address,
  output logic [1:0]                        compare_store_slot,
  output logic [BANKS-1:0]                  compare_tlb_hit,
  output logic [BANKS-1:0]                  compare_tlb_fault,
  output logic [BANKS*PPN_BITS-1:0]         compare_ppn,
  output logic [BANKS*WAYS-1:0]             compare_way_equal,
  output logic [BANKS*WAYS*SECTORS-1:0]     compare_way_valid,
  output logic [SECTORS-1:0]                compare_hit,
  output logic [SECTORS-1:0]                compare_fault_replay,

  output logic                              compare_fill,
  output logic                              compare_fill_last,
  output logic [2:0]                        compare_fill_miss,
  output logic [1:0]                        compare_fill_partition,
  output logic [4:0]                        compare_record,

  // way clears of probe and walk reads, driven in cycle 4 to 5
  output logic [BANKS-1:0]                  clear_valid,
  output logic [BANKS*WAYS-1:0]             clear_ways,
  output logic [BANKS*5-1:0]                clear_row,
  output logic                              probe_done,
  output logic                              busy,

  // partition commands
  output logic [SECTORS-1:0]                cmd_possible,
  output logic [SECTORS-1:0]                cmd_valid,
  output logic [SECTORS*2-1:0]              cmd_op,
  output logic [SECTORS-1:0]                cmd_row,
  output logic [SECTORS*8-1:0]              cmd_addr,
  output logic [SECTORS*ENTRY_BITS-1:0]     cmd_entry,
  output logic [SECTORS*LANES-1:0]          cmd_lane_valid,
  output logic [LANES*3-1:0]                cmd_lane_word,

  // return slot at edge 4
  output logic                              slot_valid,
  output logic [ID_BITS-1:0]                slot_id,
  output logic [1:0]                        slot_kind,
  output logic [LANES-1:0]                  slot_lanes,
  output logic                              slot_config_read
);

  // lookup register
  logic                        lookup_squashed;
  logic                        lookup_from_replay;
  logic [ID_BITS-1:0]          lookup_id;
  logic [1:0]                  lookup_op;
  logic                        lookup_last;
  logic [LANES-1:0]            lookup_lane_valid;
  logic [LANES*2-1:0]          lookup_lane_sector;
  logic [LANES*3-1:0]          lookup_lane_word;
  logic [SECTORS-1:0]          lookup_sector_valid;
  logic [SECTORS*2-1:0]        lookup_sector_bank;
  logic [BANKS-1:0]            lookup_line_valid;
  logic [1:0]                  lookup_store_slot;
  logic                        lookup_fill;
  logic                        lookup_fill_first;
  logic                        lookup_fill_write;
  logic [1:0]                  lookup_fill_partition;
  logic [ENTRY_BITS-1:0]       lookup_fill_buffer;
  logic [2:0]                  lookup_fill_miss;
  logic [6:0]                  lookup_fill_set;
  logic [1:0]                  lookup_fill_way;
  logic [4:0]                  lookup_record;
  logic                        lookup_release;
  logic                        lookup_walk;
  logic [BANKS-1:0]            lookup_walk_banks;
  logic                        lookup_probe;
  logic [1:0]                  lookup_probe_bank;
  logic                        lookup_probe_last;
  logic [PPN_BITS-1:0]         lookup_page;
  logic [1:0]                  lookup_page_size;
  logic [BANKS*5-1:0]          lookup_bank_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_request <= 1'b0;
      lookup_squashed <= 1'b0;
      lookup_fill <= 1'b0;
      lookup_walk <= 1'b0;
      lookup_probe <= 1'b0;
    end else begin
      lookup_request <= issue_request;
      lookup_squashed <= issue_squashed || squash;
      lookup_fill <= issue_fill;
      lookup_walk <= issue_walk;
      lookup_probe <= issue_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_request) begin
      lookup_from_replay <= issue_from_replay;
      lookup_id <= issue_id;
      lookup_op <= issue_op;
      lookup_last <= issue_last;
      lookup_lane_valid <= issue_lane_valid;
      lookup_lane_sector <= issue_lane_sector;
      lookup_lane_word <= issue_lane_word;
      lookup_sector_valid <= issue_sector_valid;
      lookup_sector_bank <= issue_sector_bank;
      lookup_line_valid <= issue_line_valid;
      lookup_line_address <= issue_line_address;
      lookup_store_slot <= issue_store_slot;
    end
    if (issue_fill) begin
      lookup_fill_first <= issue_fill_first;
      lookup_fill_write <= issue_fill_write;
      lookup_fill_partition <= issue_fill_partition;
      lookup_fill_buffer <= issue_fill_buffer;
      lookup_fill_miss <= issue_fill_miss;
      lookup_fill_set <= issue_fill_set;
      lookup_fill_way <= issue_fill_way;
      if (issue_fill_first) begin
        lookup_record <= first_record;
        lookup_release <= first_release;
      end else begin
        lookup_record <= issue_fill_record;
        lookup_release <= issue_fill_release;
      end
    end
    if (issue_walk || issue_probe) begin
      lookup_walk_banks <= issue_walk_banks;
      lookup_probe_bank <= issue_probe_bank;
      lookup_probe_last <= issue_probe_last;
      lookup_page <= issue_page;
      lookup_page_size <= issue_page_size;
    end
    lookup_bank_row <= issue_bank_row;
  end

  // translation misses go to the micro-TLB before the compare register
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      tlb_miss_valid[b] = lookup_request && lookup_line_valid[b] && !tlb_hit[b];
      tlb_miss_vpn[b*PPN_BITS +: PPN_BITS] = lookup_line_address[b*VLINE_BITS+3 +: PPN_BITS];
    end
  end

  // physical tag compare
  logic [BANKS-1:0]                bank_request;
  logic [BANKS-1:0]                bank_walk;
  logic [PPN_BITS-1:0]             page_mask;
  logic [BANKS*WAYS-1:0]           way_equal;
  logic [BANKS*WAYS*SECTORS-1:0]   way_valid;
  logic [BANKS*SECTORS-1:0]        bank_sector_hit;
  logic [BANKS*SECTORS*2-1:0]      bank_sector_way;

  always_comb begin
    page_mask = '1;
    if (lookup_page_size == PAGE_64K) begin
      page_mask[3:0] = '0;
    end else if (lookup_page_size == PAGE_2M) begin
      page_mask[8:0] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b] = lookup_request && lookup_line_valid[b];
      bank_walk[b] = lookup_walk && lookup_walk_banks[b];
      for (int w = 0; w < WAYS; w++) begin
        logic [PPN_BITS-1:0] tag;
        tag = tag_data[(b*WAYS+w)*TAG_WORD_BITS +: PPN_BITS];
        if (bank_request[b]) begin
          way_equal[b*WAYS+w] = tag == tlb_ppn[b*PPN_BITS +: PPN_BITS];
        end else if (bank_walk[b]) begin
          way_equal[b*WAYS+w] = ((tag ^ lookup_page) & page_mask) == '0;
        end else begin
          way_equal[b*WAYS+w] = tag == lookup_page;
        end
        way_valid[(b*WAYS+w)*SECTORS +: SECTORS] = tag_data[(b*WAYS+w)*TAG_WORD_BITS+PPN_BITS +: SECTORS];
      end
      for (int p = 0; p < SECTORS; p++) begin
        bank_sector_hit[b*SECTORS+p] = 1'b0;
        bank_sector_way[(b*SECTORS+p)*2 +: 2] = '0;
        for (int w = 0; w < WAYS; w++) begin
          if (way_equal[b*WAYS+w] && way_valid[(b*WAYS+w)*SECTORS+p]) begin
            bank_sector_hit[b*SECTORS+p] = 1'b1;
            bank_sector_way[(b*SECTORS+p)*2 +: 2] = 2'(w);
          end
        end
      end
    end
  end

  // sector results
  logic [SECTORS-1:0]       hit;
  logic [SECTORS-1:0][1:0]  hit_way;
  logic [SECTORS*LANES-1:0] sector_lanes;

  always_comb begin
    for (int p = 0; p < SECTORS; p++) begin
      logic [1:0] bank;
      bank = lookup_sector_bank[p*2 +: 2];
      hit[p] = lookup_sector_valid[p] && tlb_hit[bank] && !tlb_fault[bank] && bank_sector_hit[bank*SECTORS+p];
      hit_way[p] = bank_sector_way[(bank*SECTORS+p)*2 +: 2];
      for (int l = 0; l < LANES; l++) begin
        sector_lanes[p*LANES+l] = lookup_lane_valid[l] && lookup_lane_sector[l*2 +: 2] == 2'(p);
      end
    end
  end

  // partition commands
  logic [SECTORS-1:0]          next_cmd_valid;
  logic [SECTORS*2-1:0]        next_cmd_op;
  logic [SECTORS-1:0]          next_cmd_row;
  logic [SECTORS*8-1:0]        next_cmd_addr;
  logic [SECTORS*ENTRY_BITS-1:0] next_cmd_entry;
  logic [SECTORS*LANES-1:0]    next_cmd_lanes;
  logic [SECTORS-1:0]          next_cmd_lane_gate;

  assign record_index = lookup_record;

  always_comb begin
    next_cmd_valid = '0;
    next_cmd_op = '0;
    next_cmd_row = '0;
    next_cmd_addr = '0;
    next_cmd_entry = '0;
    next_cmd_lanes = '0;
    next_cmd_lane_gate = '1;
    for (int p = 0; p < SECTORS; p++) begin
      logic [1:0] bank;
      bank = lookup_sector_bank[p*2 +: 2];
      next_cmd_row[p] = bank[0];
      next_cmd_addr[p*8 +: 8] = {lookup_line_address[bank*VLINE_BITS +: 5], bank[1], hit_way[p]};
    end
    if (lookup_request) begin
      next_cmd_valid = hit;
      for (int p = 0; p < SECTORS; p++) begin
        next_cmd_op[p*2 +: 2] = lookup_op == OP_STORE ? PART_STORE : PART_LOAD;
        next_cmd_lanes[p*LANES +: LANES] = lookup_op == OP_LOAD ? sector_lanes[p*LANES +: LANES] : '0;
        next_cmd_lane_gate[p] = hit[p];
      end
    end else if (lookup_fill) begin
      // constant selects only, because the synthesis front end wrote a left-hand part-select with a variable base
      // into slice 0 alone
      for (int p = 0; p < SECTORS; p++) begin
        if (lookup_fill_partition == 2'(p)) begin
          next_cmd_valid[p] = 1'b1;
          next_cmd_op[p*2 +: 2] = (lookup_fill_first && lookup_fill_write) ? PART_FILL : PART_FILL_RETURN;
          next_cmd_row[p] = lookup_fill_set[0];
          next_cmd_addr[p*8 +: 8] = {lookup_fill_set[6:1], lookup_fill_way};
          next_cmd_entry[p*ENTRY_BITS +: ENTRY_BITS] = lookup_fill_buffer;
          next_cmd_lanes[p*LANES +: LANES] = record_lanes;
        end
      end
    end
  end

  // compare register
  logic [BANKS*5-1:0] compare_bank_row;
  logic               compare_walk;
  logic [BANKS-1:0]   compare_walk_banks;
  logic               compare_probe;
  logic [1:0]         compare_probe_bank;
  logic               compare_probe_last;
  logic [SECTORS-1:0] compare_cmd_valid;
  logic [SECTORS*LANES-1:0] cmd_lanes;
  logic [SECTORS-1:0] cmd_lane_gate;
  logic [ID_BITS-1:0] fill_slot_id;
  logic [LANES-1:0]   fill_slot_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_request <= 1'b0;
      compare_squashed <= 1'b0;
      compare_fill <= 1'b0;
      compare_walk <= 1'b0;
      compare_probe <= 1'b0;
      compare_cmd_valid <= '0;
    end else begin
      compare_request <= lookup_request;
      compare_squashed <= lookup_squashed || squash;
      compare_fill <= lookup_fill;
      compare_walk <= lookup_walk;
      compare_probe <= lookup_probe;
      compare_cmd_valid <= next_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_request) begin
      compare_from_replay <= lookup_from_replay;
      compare_id <= lookup_id;
      compare_op <= lookup_op;
      compare_last <= lookup_last;
      compare_lane_valid <= lookup_lane_valid;
      compare_lane_sector <= lookup_lane_sector;
      compare_sector_valid <= lookup_sector_valid;
      compare_sector_bank <= lookup_sector_bank;
      compare_line_address <= lookup_line_address;
      compare_store_slot <= lookup_store_slot;
      compare_tlb_hit <= tlb_hit;
      compare_tlb_fault <= tlb_fault;
      compare_ppn <= tlb_ppn;
      compare_hit <= hit;
    end
    if (lookup_request || lookup_walk || lookup_probe) begin
      compare_way_equal <= way_equal;
      compare_way_valid <= way_valid;
    end
    if (lookup_fill) begin
      compare_fill_last <= lookup_release;
      compare_fill_miss <= lookup_fill_miss;
      compare_fill_partition <= lookup_fill_partition;
      compare_record <= lookup_record;
      fill_slot_id <= record_id;
      fill_slot_lanes <= record_lanes;
    end
    if (lookup_request || lookup_fill) begin
      compare_lane_word <= lookup_fill ? record_words : lookup_lane_word;
      cmd_op <= next_cmd_op;
      cmd_row <= next_cmd_row;
      cmd_addr <= next_cmd_addr;
      cmd_entry <= next_cmd_entry;
      cmd_lanes <= next_cmd_lanes;
      cmd_lane_gate <= next_cmd_lane_gate;
    end
    if (lookup_walk || lookup_probe) begin
      compare_walk_banks <= lookup_walk_banks;
      compare_probe_bank <= lookup_probe_bank;
      compare_probe_last <= lookup_probe_last;
      compare_bank_row <= lookup_bank_row;
    end
  end

  // a squashed request leaves no trace beyond its replay
  logic request_cancel;

  assign request_cancel = compare_request && compare_squashed;

  // partitions that the lookup stage may command at the next edge
  for (genvar p = 0; p < SECTORS; p++) begin : g_possible
    assign cmd_possible[p] = (lookup_request && lookup_sector_valid[p])
                          || (lookup_fill && lookup_fill_partition == 2'(p));
  end
  assign cmd_valid = request_cancel ? '0 : compare_cmd_valid;
  assign cmd_lane_word = compare_lane_word;

  // The lanes of a request are registered before its hit is known and masked by
  // the registered hit on their way to the partition, which keeps the lane
  // fan-out out of the compare cycle.
  always_comb begin
    for (int p = 0; p < SECTORS; p++) begin
      cmd_lane_valid[p*LANES +: LANES] = cmd_lanes[p*LANES +: LANES] & {LANES{cmd_lane_gate[p]}};
    end
  end

  // The return slot is formed from the compare register in the cycle after it, beside the partitions' command
  // registers, so that the lane results stay out of the tag compare's cycle. It enters l1d_return_slot at edge 5.
  logic [SECTORS-1:0][LANES-1:0] request_sector_lanes;
  logic [SECTORS-1:0]            request_fault;
  logic [LANES-1:0]              request_hit_lanes;
  logic [LANES-1:0]              request_fault_lanes;
  logic [1:0]                    request_store_bank;
  logic                          request_slot;

  always_comb begin
    request_hit_lanes = '0;
    request_fault_lanes = '0;
    request_store_bank = '0;
    for (int p = 0; p < SECTORS; p++) begin
      logic [1:0] bank;
      bank = compare_sector_bank[p*2 +: 2];
      request_fault[p] = compare_sector_valid[p] && compare_tlb_hit[bank] && compare_tlb_fault[bank];
      for (int l = 0; l < LANES; l++) begin
        request_sector_lanes[p][l] = compare_lane_valid[l] && compare_lane_sector[l*2 +: 2] == 2'(p);
      end
      if (compare_hit[p]) begin
        request_hit_lanes = request_hit_lanes | request_sector_lanes[p];
      end
      if (request_fault[p]) begin
        request_fault_lanes = request_fault_lanes | request_sector_lanes[p];
      end
      if (compare_sector_valid[p]) begin
        request_store_bank = bank;
      end
    end
    request_slot = 1'b0;
    slot_kind = RET_LOAD;
    slot_lanes = '0;
    compare_fault_replay = '0;
    case (compare_op)
      OP_LOAD: begin
        if (request_hit_lanes != '0) begin
          request_slot = 1'b1;
          slot_lanes = request_hit_lanes;
          compare_fault_replay = request_fault;
        end else if (request_fault_lanes != '0) begin
          request_slot = 1'b1;
          slot_kind = RET_FAULT;
          slot_lanes = request_fault_lanes;
        end
      end
      OP_STORE: begin
        request_slot = compare_tlb_hit[request_store_bank];
        slot_kind = compare_tlb_fault[request_store_bank] ? RET_FAULT : RET_STORE;
        slot_lanes = compare_lane_valid;
      end
      default: begin
        request_slot = 1'b1;
        slot_kind = RET_CONFIG;
        slot_lanes = compare_lane_valid;
      end
    endcase
    slot_id = compare_id;
    slot_config_read = compare_op == OP_CFG_READ;
    if (compare_fill) begin
      slot_id = fill_slot_id;
      slot_kind = RET_LOAD;
      slot_lanes = fill_slot_lanes;
      slot_config_read = 1'b0;
    end
    slot_valid = compare_fill || (compare_request && !compare_squashed && request_slot);
  end

  // way matches of probe and walk reads
  logic [BANKS*WAYS-1:0] match;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        match[b*WAYS+w] = compare_way_equal[b*WAYS+w] && compare_way_valid[(b*WAYS+w)*SECTORS +: SECTORS] != '0;
      end
    end
  end

  // a probe job reads up to three synonym sets, and at most one holds the line, so one clear follows its last read
  logic              held_valid;
  logic [4:0]        held_row;
  logic [WAYS-1:0]   held_ways;
  logic [WAYS-1:0]   probe_match;
  logic [4:0]        probe_row;

  always_comb begin
    probe_match = match[compare_probe_bank*WAYS +: WAYS];
    probe_row = compare_bank_row[compare_probe_bank*5 +: 5];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (compare_probe) begin
      if (compare_probe_last) begin
        held_valid <= 1'b0;
      end else if (probe_match != '0) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_probe && !compare_probe_last && probe_match != '0) begin
      held_row <= probe_row;
      held_ways <= probe_match;
    end
  end

  always_comb begin
    clear_valid = '0;
    clear_ways = '0;
    clear_row = '0;
    if (compare_walk) begin
      for (int b = 0; b < BANKS; b++) begin
        clear_valid[b] = compare_walk_banks[b] && match[b*WAYS +: WAYS] != '0;
        clear_ways[b*WAYS +: WAYS] = match[b*WAYS +: WAYS];
        clear_row[b*5 +: 5] = compare_bank_row[b*5 +: 5];
      end
    end else if (compare_probe && compare_probe_last) begin
      for (int b = 0; b < BANKS; b++) begin
        if (compare_probe_bank == 2'(b)) begin
          if (probe_match != '0) begin
            clear_valid[b] = 1'b1;
            clear_ways[b*WAYS +: WAYS] = probe_match;
            clear_row[b*5 +: 5] = probe_row;
          end else if (held_valid) begin
            clear_valid[b] = 1'b1;
            clear_ways[b*WAYS +: WAYS] = held_ways;
            clear_row[b*5 +: 5] = held_row;
          end
        end
      end
    end
  end

  assign probe_done = compare_probe && compare_probe_last;
  assign busy = lookup_request || lookup_fill || lookup_walk || lookup_probe || compare_request || compare_fill
             || compare_walk || compare_probe || held_valid;

endmodule
