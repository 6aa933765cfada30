module l1d_issue
  import erne_l1d_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int VLINE_BITS = 39
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  // coalescer group
  input  logic                              grp_valid,
  output logic                              grp_ready,
  input  logic [ID_BITS-1:0]                grp_id,
  input  logic [1:0]                        grp_op,
  input  logic                              grp_last,
  input  logic [LANES-1:0]                  grp_lane_valid,
  input  logic [LANES*2-1:0]                grp_lane_sector,
  input  logic [LANES*3-1:0]                grp_lane_word,
  input  logic [SECTORS-1:0]                grp_sector_valid,
  input  logic [SECTORS*LINE_BITS-1:0]      grp_sector_line,
  input  logic [5:0]                        grp_cfg_offset,
  input  logic [31:0]                       grp_cfg_data,

  // replay queue head
  input  logic                              replay_valid,
  input  logic                              replay_pending,
  input  logic [ID_BITS-1:0]                replay_id,
  input  logic [1:0]                        replay_op,
  input  logic                              replay_last,
  input  logic [LANES-1:0]                  replay_lane_valid,
  input  logic [LANES*2-1:0]                replay_lane_sector,
  input  logic [LANES*3-1:0]                replay_lane_word,
  input  logic [SECTORS-1:0]                replay_sector_valid,
  input  logic [SECTORS*2-1:0]              replay_sector_bank,
  input  logic [BANKS-1:0]                  replay_line_valid,
  input  logic [BANKS*VLINE_BITS-1:0]       replay_line_address,
  input  logic [1:0]                        replay_store_slot,
  output logic                              replay_issue,

  // store buffer slot for a new store
  input  logic                              store_slot_free,
  input  logic [1:0]                        store_slot_next,
  output logic                              store_slot_take,
  input  logic [2:0]                        store_job_free,
  input  logic [BANKS-1:0]                  store_job_busy,

  // fill operation, taken whenever offered
  input  logic                              fill_op_valid,
  input  logic                              fill_op_first,
  input  logic                              fill_op_write,
  input  logic [1:0]                        fill_op_partition,
  input  logic [ENTRY_BITS-1:0]             fill_op_buffer,
  input  logic [2:0]                        fill_op_miss,
  input  logic [6:0]                        fill_op_set,
  input  logic [1:0]                        fill_op_way,
  input  logic [4:0]                        fill_op_record,
  input  logic                              fill_op_release,

  // tag clear and shootdown walk
  input  logic                              clear_valid,
  input  logic [4:0]                        clear_row,
  output logic                              clear_take,
  input  logic                              walk_valid,
  output logic                              walk_ready,
  input  logic [4:0]                        walk_row,
  input  logic [BANKS-1:0]                  walk_banks,
  input  logic [PPN_BITS-1:0]               walk_ppn,
  input  logic [1:0]                        walk_size,
  output logic                              walk_idle,

  // synonym probe reads
  input  logic                              probe_valid,
  input  logic [1:0]                        probe_bank,
  input  logic [4:0]                        probe_row,
  input  logic [PPN_BITS-1:0]               probe_page,
  input  logic                              probe_last,
  output logic                              probe_take,

  input  logic                              request_block,
  input  logic                              squash,

  // issue register
  output logic                              issue_request,
  output logic                              issue_squashed,
  output logic                              issue_from_replay,
  output logic [ID_BITS-1:0]                issue_id,
  output logic [1:0]                        issue_op,
  output logic                              issue_last,
  output logic [LANES-1:0]                  issue_lane_valid,
  output logic [LANES*2-1:0]                issue_lane_sector,
  output logic [LANES*3-1:0]                issue_lane_word,
  output logic [SECTORS-1:0]                issue_sector_valid,
  output logic [SECTORS*2-1:0]              issue_sector_bank,
  output logic [BANKS-1:0]                  issue_line_valid,
  output logic [BANKS*VLINE_BITS-1:0]       issue_line_address,
  output logic [1:0]                        issue_store_slot,

  output logic                              issue_fill,
  output logic                              issue_fill_first,
  output logic                              issue_fill_write,
  output logic [1:0]                        issue_fill_partition,
  output logic [ENTRY_BITS-1:0]             issue_fill_buffer,
  output logic [2:0]                        issue_fill_miss,
  output logic [6:0]                        issue_fill_set,
  output logic [1:0]                        issue_fill_way,
  output logic [4:0]                        issue_fill_record,
  output logic                              issue_fill_release,

  output logic                              issue_walk,
  output logic [BANKS-1:0]                  issue_walk_banks,
  output logic                              issue_probe,
  output logic [1:0]                        issue_probe_bank,
  output logic                              issue_probe_last,
  output logic [PPN_BITS-1:0]               issue_page,
  output logic [1:0]                        issue_page_size,
  output logic [BANKS*5-1:0]                issue_bank_row,

  // tag bank access of the issue register
  output logic [BANKS-1:0]                  bank_read,
  output logic [BANKS*WAYS-1:0]             bank_write,
  input  logic [TAG_WORD_BITS-1:0]          fill_tag,
  output logic [TAG_WORD_BITS-1:0]          bank_data,

  // micro-TLB lookup
  output logic [BANKS-1:0]                  lookup_valid,
  output logic [BANKS*PPN_BITS-1:0]         lookup_vpn,

  // configuration access
  output logic                              cfg_valid,
  output logic                              cfg_write,
  output logic [5:0]                        cfg_offset,
  output logic [31:0]                       cfg_write_data,

  // hazards of the next slot for the fill selection, which registers them
  output logic [BANKS-1:0]                  bank_reserved_next,
  output logic                              issue_store,
  output logic [1:0]                        issue_store_partition,
  output logic                              issue_store_row,
  output logic                              lookup_store,
  output logic [1:0]                        lookup_store_partition,
  output logic [6:0]                        lookup_store_set,
  output logic [1:0]                        offered_store_partition,
  output logic [6:0]                        offered_store_set,

  output logic                              request_busy,
  output logic                              busy
);

  // group as seen by the tag banks
  logic [SECTORS-1:0][1:0]     group_sector_bank;
  logic [BANKS-1:0]            group_line_valid;
  logic [BANKS*VLINE_BITS-1:0] group_line_address;
  logic [1:0]                  group_store_partition;
  logic [6:0]                  group_store_set;

  always_comb begin
    group_line_valid = '0;
    group_line_address = '0;
    for (int p = 0; p < SECTORS; p++) begin
      group_sector_bank[p] = grp_sector_line[p*LINE_BITS +: 2];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < SECTORS; p++) begin
        if (grp_sector_valid[p] && group_sector_bank[p] == 2'(b)) begin
          group_line_valid[b] = 1'b1;
          group_line_address[b*VLINE_BITS +: VLINE_BITS] = group_line_address[b*VLINE_BITS +: VLINE_BITS]
                                                         | grp_sector_line[p*LINE_BITS+2 +: VLINE_BITS];
        end
      end
    end
    // A store group holds one sector and a load group one line per bank, so the set is taken from the sector's own
    // line rather than from the merged line of its bank.
    group_store_partition = '0;
    group_store_set = '0;
    for (int p = 0; p < SECTORS; p++) begin
      if (grp_sector_valid[p]) begin
        group_store_partition = 2'(p);
        group_store_set = {grp_sector_line[p*LINE_BITS+2 +: 5], grp_sector_line[p*LINE_BITS +: 2]};
      end
    end
  end

  // history of issued operations
  logic                 lookup_request;
  logic                 compare_request;
  logic                 compare_store;
  logic [1:0]           compare_store_bank;
  logic                 lookup_probe_last;
  logic [1:0]           lookup_probe_bank;
  logic                 lookup_walk;
  logic [BANKS-1:0]     lookup_walk_banks;
  logic                 compare_walk;

  // store hazard values of the issue register, decoded before the edge
  logic [6:0]           issue_store_set;
  logic [3:0]           config_spacing;

  // bank write-back and compare-stage write reservations
  logic [BANKS-1:0]   bank_reserved;
  logic [SECTORS-1:0] writeback_valid;
  logic [SECTORS-1:0] writeback_row;

  always_comb begin
    bank_reserved = '0;
    if (lookup_probe_last) begin
      bank_reserved[lookup_probe_bank] = 1'b1;
    end
    if (lookup_walk) begin
      bank_reserved = bank_reserved | lookup_walk_banks;
    end
    writeback_valid = '0;
    writeback_row = '0;
    if (lookup_store) begin
      writeback_valid[lookup_store_partition] = 1'b1;
      writeback_row[lookup_store_partition] = lookup_store_set[0];
    end
  end

  // The fill selection holds a fill while a store to its set and sector is at edges 2 to 4, and keeps the
  // reservations above. It registers them against the history of the next slot, and matches the store that
  // enters the issue register at the edge from the offered group or replay head.
  always_comb begin
    bank_reserved_next = '0;
    if (issue_probe && issue_probe_last) begin
      bank_reserved_next[issue_probe_bank] = 1'b1;
    end
    if (issue_walk) begin
      bank_reserved_next = bank_reserved_next | issue_walk_banks;
    end
  end

  assign issue_store_row = issue_store_set[0];

  // loads wait behind a store in their bank until its synonym probe is done
  logic [BANKS-1:0] load_bank_block;
  logic [2:0]       stores_in_flight;

  always_comb begin
    load_bank_block = store_job_busy;
    if (issue_store) begin
      load_bank_block[issue_store_set[1:0]] = 1'b1;
    end
    if (lookup_store) begin
      load_bank_block[lookup_store_set[1:0]] = 1'b1;
    end
    if (compare_store) begin
      load_bank_block[compare_store_bank] = 1'b1;
    end
    stores_in_flight = 3'(issue_store) + 3'(lookup_store) + 3'(compare_store);
  end

  assign request_busy = issue_request | lookup_request | compare_request;

  // main operation choice
  logic             main_free;
  logic [BANKS-1:0] probe_bank_mask;
  logic [BANKS-1:0] request_bank_block;

  always_comb begin
    probe_bank_mask = '0;
    probe_bank_mask[probe_bank] = probe_valid;
    clear_take = !fill_op_valid && clear_valid && bank_reserved == '0;
    walk_ready = !fill_op_valid && !clear_take && walk_valid && (walk_banks & bank_reserved) == '0;
    main_free = !fill_op_valid && !clear_take && !walk_ready && !request_block;
    request_bank_block = bank_reserved | probe_bank_mask;
  end

  // replay queue head, checked from registers
  logic replay_ok;
  logic [1:0] replay_store_partition;
  logic [6:0] replay_store_set;

  always_comb begin
    replay_store_partition = '0;
    replay_store_set = '0;
    for (int p = 0; p < SECTORS; p++) begin
      if (replay_sector_valid[p]) begin
        replay_store_partition = 2'(p);
        replay_store_set = {replay_line_address[replay_sector_bank[p*2 +: 2]*VLINE_BITS +: 5], replay_sector_bank[p*2 +: 2]};
      end
    end
    replay_ok = main_free && replay_valid && (replay_line_valid & request_bank_block) == '0;
    if (replay_op == OP_LOAD && (replay_line_valid & load_bank_block) != '0) begin
      replay_ok = 1'b0;
    end
    for (int p = 0; p < SECTORS; p++) begin
      if (replay_sector_valid[p] && writeback_valid[p] && replay_sector_bank[p*2] == writeback_row[p]) begin
        replay_ok = 1'b0;
      end
    end
    if (replay_op == OP_STORE) begin
      if (issue_store && issue_store_partition == replay_store_partition) begin
        replay_ok = 1'b0;
      end
      if (store_job_free <= stores_in_flight) begin
        replay_ok = 1'b0;
      end
    end
  end

  assign replay_issue = replay_ok;
  assign offered_store_partition = replay_valid ? replay_store_partition : group_store_partition;
  assign offered_store_set = replay_valid ? replay_store_set : group_store_set;

  // coalescer group, whose lines arrive late in the cycle
  logic group_base_ok;
  logic group_ok;

  always_comb begin
    group_base_ok = main_free && !replay_pending && !replay_valid;
    group_ok = group_base_ok && (group_line_valid & request_bank_block) == '0;
    for (int p = 0; p < SECTORS; p++) begin
      if (grp_sector_valid[p] && writeback_valid[p] && grp_sector_line[p*LINE_BITS] == writeback_row[p]) begin
        group_ok = 1'b0;
      end
    end
    case (grp_op)
      OP_LOAD: begin
        if ((group_line_valid & load_bank_block) != '0) begin
          group_ok = 1'b0;
        end
      end
      OP_STORE: begin
        if (issue_store && issue_store_partition == group_store_partition) begin
          group_ok = 1'b0;
        end
        if (!store_slot_free || store_job_free <= stores_in_flight) begin
          group_ok = 1'b0;
        end
      end
      default: begin
        if (request_busy || config_spacing != '0) begin
          group_ok = 1'b0;
        end
      end
    endcase
  end

  assign grp_ready = group_ok;

  logic take_group;

  assign take_group = grp_valid && group_ok;
  assign store_slot_take = take_group && grp_op == OP_STORE;

  // synonym probe read shares the slot when its bank is free; the first operation of every fill keeps its bank,
  // written or not, so that the probe does not wait for the fill's stale and fence bits
  logic [BANKS-1:0] main_banks;

  always_comb begin
    main_banks = '0;
    if (fill_op_valid && fill_op_first) begin
      main_banks[fill_op_set[1:0]] = 1'b1;
    end
    probe_take = probe_valid && !clear_take && !walk_ready && !bank_reserved[probe_bank] && !main_banks[probe_bank];
  end

  // issue register
  logic load_payload;
  logic issue_clear;

  assign load_payload = grp_valid || replay_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_request <= 1'b0;
      issue_store <= 1'b0;
      issue_squashed <= 1'b0;
      issue_from_replay <= 1'b0;
      issue_fill <= 1'b0;
      issue_walk <= 1'b0;
      issue_probe <= 1'b0;
      bank_read <= '0;
      bank_write <= '0;
      issue_clear <= 1'b0;
      config_spacing <= '0;
    end else begin
      issue_request <= take_group || replay_issue;
      issue_store <= store_slot_take || (replay_issue && replay_op == OP_STORE);
      issue_squashed <= squash;
      issue_from_replay <= replay_issue;
      issue_fill <= fill_op_valid;
      issue_walk <= walk_ready;
      issue_probe <= probe_take;
      issue_clear <= clear_take;
      for (int b = 0; b < BANKS; b++) begin
        bank_read[b] <= (take_group && group_line_valid[b]) || (replay_issue && replay_line_valid[b])
                     || (walk_ready && walk_banks[b]) || (probe_take && probe_bank == 2'(b));
        for (int w = 0; w < WAYS; w++) begin
          bank_write[b*WAYS+w] <= clear_take
                               || (fill_op_valid && fill_op_write && fill_op_set[1:0] == 2'(b) && fill_op_way == 2'(w));
        end
      end
      if (take_group && grp_op[1]) begin
        config_spacing <= 4'd6;
      end else if (config_spacing != '0) begin
        config_spacing <= config_spacing - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_payload) begin
      if (replay_valid) begin
        issue_id <= replay_id;
        issue_op <= replay_op;
        issue_last <= replay_last;
        issue_lane_valid <= replay_lane_valid;
        issue_lane_sector <= replay_lane_sector;
        issue_lane_word <= replay_lane_word;
        issue_sector_valid <= replay_sector_valid;
        issue_sector_bank <= replay_sector_bank;
        issue_line_valid <= replay_line_valid;
        issue_line_address <= replay_line_address;
        issue_store_slot <= replay_store_slot;
      end else begin
        issue_id <= grp_id;
        issue_op <= grp_op;
        issue_last <= grp_last;
        issue_lane_valid <= grp_lane_valid;
        issue_lane_sector <= grp_lane_sector;
        issue_lane_word <= grp_lane_word;
        issue_sector_valid <= grp_sector_valid;
        issue_sector_bank <= group_sector_bank;
        issue_line_valid <= group_line_valid;
        issue_line_address <= group_line_address;
        issue_store_slot <= store_slot_next;
        cfg_offset <= grp_cfg_offset;
        cfg_write_data <= grp_cfg_data;
      end
    end
  end

  // The store hazard values are reset, although they are read only with issue_store, because the netlist
  // decodes the set together with its inverse ahead of that qualifier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_store_partition <= '0;
      issue_store_set <= '0;
    end else if (load_payload) begin
      issue_store_partition <= offered_store_partition;
      issue_store_set <= offered_store_set;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_op_valid) begin
      issue_fill_first <= fill_op_first;
      issue_fill_write <= fill_op_write;
      issue_fill_partition <= fill_op_partition;
      issue_fill_buffer <= fill_op_buffer;
      issue_fill_miss <= fill_op_miss;
      issue_fill_set <= fill_op_set;
      issue_fill_way <= fill_op_way;
      issue_fill_record <= fill_op_record;
      issue_fill_release <= fill_op_release;
    end
    if (walk_ready) begin
      issue_walk_banks <= walk_banks;
    end
    if (probe_take) begin
      issue_probe_bank <= probe_bank;
      issue_probe_last <= probe_last;
    end
  end

  // rows, tag word and compare page of the slot
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (fill_op_valid && fill_op_first && fill_op_set[1:0] == 2'(b)) begin
        issue_bank_row[b*5 +: 5] <= fill_op_set[6:2];
      end else if (probe_take && probe_bank == 2'(b)) begin
        issue_bank_row[b*5 +: 5] <= probe_row;
      end else if (clear_take) begin
        issue_bank_row[b*5 +: 5] <= clear_row;
      end else if (walk_ready) begin
        issue_bank_row[b*5 +: 5] <= walk_row;
      end else if (replay_valid) begin
        issue_bank_row[b*5 +: 5] <= replay_line_address[b*VLINE_BITS +: 5];
      end else begin
        issue_bank_row[b*5 +: 5] <= group_line_address[b*VLINE_BITS +: 5];
      end
    end
    if (walk_ready) begin
      issue_page <= walk_ppn;
      issue_page_size <= walk_size;
    end else if (probe_take) begin
      issue_page <= probe_page;
      issue_page_size <= PAGE_4K;
    end
  end

  // tag write data: zero for the clear, else the fill's tag word
  assign bank_data = issue_clear ? '0 : fill_tag;

  // history registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_request <= 1'b0;
      compare_request <= 1'b0;
      lookup_store <= 1'b0;
      compare_store <= 1'b0;
      lookup_probe_last <= 1'b0;
      lookup_walk <= 1'b0;
      compare_walk <= 1'b0;
    end else begin
      lookup_request <= issue_request;
      compare_request <= lookup_request;
      lookup_store <= issue_store;
      compare_store <= lookup_store;
      lookup_probe_last <= issue_probe && issue_probe_last;
      lookup_walk <= issue_walk;
      compare_walk <= lookup_walk;
    end
  end

  always_ff @(posedge clk) begin
    lookup_store_partition <= issue_store_partition;
    lookup_store_set <= issue_store_set;
    compare_store_bank <= lookup_store_set[1:0];
    lookup_probe_bank <= issue_probe_bank;
    lookup_walk_banks <= issue_walk_banks;
  end

  assign walk_idle = !issue_walk && !lookup_walk && !compare_walk;
  assign busy = issue_request || issue_fill || issue_walk || issue_probe || bank_read != '0 || bank_write != '0
             || lookup_request || compare_request || lookup_store || compare_store || lookup_probe_last
             || lookup_walk || compare_walk || config_spacing != '0;

  // micro-TLB lookup and configuration access from the issue register
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_valid[b] = issue_request && issue_line_valid[b];
      lookup_vpn[b*PPN_BITS +: PPN_BITS] = issue_line_address[b*VLINE_BITS+3 +: PPN_BITS];
    end
    cfg_valid = issue_request && issue_op[1];
    cfg_write = issue_op == OP_CFG_WRITE;
  end

endmodule
