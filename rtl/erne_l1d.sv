module erne_l1d
  import erne_l1d_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_mmu,
  input  logic                       rst_mmu_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [CHAINS-1:0]          scan_in,
  output logic [CHAINS-1:0]          scan_out,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [ID_BITS-1:0]         req_id,
  input  logic [1:0]                 req_op,
  input  logic [LANES-1:0]           req_lane_valid,
  input  logic [LANES*ADDR_BITS-1:0] req_addr,
  input  logic [LANES*32-1:0]        req_data,
  input  logic [LANES*4-1:0]         req_mask,

  output logic                       ret_valid,
  output logic [ID_BITS-1:0]         ret_id,
  output logic [1:0]                 ret_kind,
  output logic [LANES-1:0]           ret_lane_valid,
  output logic [LANES*32-1:0]        ret_data,

  output logic                       l2req_valid,
  output logic                       l2req_op,
  output logic [42:0]                l2req_addr,
  output logic [31:0]                l2req_mask,
  output logic [255:0]               l2req_data,
  output logic [2:0]                 l2req_entry,
  input  logic                       l2req_credit,

  input  logic                       fill_valid,
  input  logic [2:0]                 fill_entry,
  input  logic [1:0]                 fill_sector,
  input  logic [255:0]               fill_data,
  output logic [SECTORS-1:0]         fill_credit,

  output logic                       tlb_req_valid,
  input  logic                       tlb_req_ready,
  output logic [PPN_BITS-1:0]        tlb_req_vpn,
  input  logic                       tlb_resp_valid,
  output logic                       tlb_resp_ready,
  input  logic [PPN_BITS-1:0]        tlb_resp_ppn,
  input  logic [1:0]                 tlb_resp_size,
  input  logic                       tlb_resp_fault,

  input  logic                       mmu_valid,
  output logic                       mmu_ready,
  input  logic [PPN_BITS-1:0]        mmu_ppn,
  input  logic [1:0]                 mmu_size,
  output logic                       mmu_ack
);

  localparam int BANKS = 4;
  localparam int VLINE_BITS = 39;
  localparam int RECORD_SLOTS = 8;
  localparam int PART_HOLD = 6;

  // resets
  logic rst_n;
  logic mmu_rst_n;

  reset_sync u_reset_core (
    .clk(clk_core),
    .arst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  reset_sync u_reset_mmu (
    .clk(clk_mmu),
    .arst_n(rst_mmu_n),
    .test_mode(test_mode),
    .rst_n(mmu_rst_n)
  );

  // root clock gates, open during reset and a few cycles after it so that registered resets inside a gated unit
  // (the partitions register theirs) are released too
  logic [3:0] reset_tail;
  logic       gate_reset;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_tail <= '1;
    end else begin
      reset_tail <= {reset_tail[2:0], 1'b0};
    end
  end

  assign gate_reset = !rst_n || reset_tail != '0;

  logic clk_pipeline;
  logic clk_miss;
  logic clk_store;
  logic clk_fill;
  logic clk_coalescer;
  logic clk_utlb;
  logic clk_l2req;
  logic clk_return;
  logic pipeline_enable;
  logic miss_enable;
  logic store_enable;
  logic fill_enable;
  logic coalescer_enable;
  logic utlb_enable;
  logic l2req_enable;
  logic return_enable;

  clock_gate u_gate_pipeline (
    .clk(clk_core),
    .enable(pipeline_enable),
    .test_mode(test_mode),
    .gated_clk(clk_pipeline)
  );

  clock_gate u_gate_miss (
    .clk(clk_core),
    .enable(miss_enable),
    .test_mode(test_mode),
    .gated_clk(clk_miss)
  );

  clock_gate u_gate_store (
    .clk(clk_core),
    .enable(store_enable),
    .test_mode(test_mode),
    .gated_clk(clk_store)
  );

  clock_gate u_gate_fill (
    .clk(clk_core),
    .enable(fill_enable),
    .test_mode(test_mode),
    .gated_clk(clk_fill)
  );

  clock_gate u_gate_coalescer (
    .clk(clk_core),
    .enable(coalescer_enable),
    .test_mode(test_mode),
    .gated_clk(clk_coalescer)
  );

  clock_gate u_gate_utlb (
    .clk(clk_core),
    .enable(utlb_enable),
    .test_mode(test_mode),
    .gated_clk(clk_utlb)
  );

  clock_gate u_gate_l2req (
    .clk(clk_core),
    .enable(l2req_enable),
    .test_mode(test_mode),
    .gated_clk(clk_l2req)
  );

  clock_gate u_gate_return (
    .clk(clk_core),
    .enable(return_enable),
    .test_mode(test_mode),
    .gated_clk(clk_return)
  );

  // coalescer
  logic                         accept_enable;
  logic                         store_accepted;
  logic                         grp_valid;
  logic                         grp_ready;
  logic [ID_BITS-1:0]           grp_id;
  logic [1:0]                   grp_op;
  logic                         grp_last;
  logic [LANES-1:0]             grp_lane_valid;
  logic [LANES*2-1:0]           grp_lane_sector;
  logic [LANES*3-1:0]           grp_lane_word;
  logic [SECTORS-1:0]           grp_sector_valid;
  logic [SECTORS*LINE_BITS-1:0] grp_sector_line;
  logic [SECTOR_BITS-1:0]       grp_store_data;
  logic [SECTOR_BITS/8-1:0]     grp_store_mask;
  logic [5:0]                   grp_cfg_offset;
  logic [31:0]                  grp_cfg_data;

  l1d_coalescer u_coalescer (
    .clk(clk_coalescer),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .accept_enable(accept_enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_id(req_id),
    .req_op(req_op),
    .req_lane_valid(req_lane_valid),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_mask(req_mask),
    .store_accepted(store_accepted),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_id(grp_id),
    .grp_op(grp_op),
    .grp_last(grp_last),
    .grp_lane_valid(grp_lane_valid),
    .grp_lane_sector(grp_lane_sector),
    .grp_lane_word(grp_lane_word),
    .grp_sector_valid(grp_sector_valid),
    .grp_sector_line(grp_sector_line),
    .grp_store_data(grp_store_data),
    .grp_store_mask(grp_store_mask),
    .grp_cfg_offset(grp_cfg_offset),
    .grp_cfg_data(grp_cfg_data)
  );

  // issue stage
  logic                         replay_head_valid;
  logic                         replay_pending;
  logic [ID_BITS-1:0]           replay_id;
  logic [1:0]                   replay_op;
  logic                         replay_last;
  logic [LANES-1:0]             replay_lane_valid;
  logic [LANES*2-1:0]           replay_lane_sector;
  logic [LANES*3-1:0]           replay_lane_word;
  logic [SECTORS-1:0]           replay_sector_valid;
  logic [SECTORS*2-1:0]         replay_sector_bank;
  logic [BANKS-1:0]             replay_line_valid;
  logic [BANKS*VLINE_BITS-1:0]  replay_line_address;
  logic [1:0]                   replay_store_slot;
  logic                         replay_issue;

  logic                         store_slot_free;
  logic [1:0]                   store_slot_next;
  logic                         store_slot_take;
  logic [2:0]                   store_job_free;
  logic [BANKS-1:0]             store_job_busy;

  logic                         fill_op_valid;
  logic                         fill_op_first;
  logic                         fill_op_write;
  logic [1:0]                   fill_op_partition;
  logic [ENTRY_BITS-1:0]        fill_op_buffer;
  logic [2:0]                   fill_op_miss;
  logic [6:0]                   fill_op_set;
  logic [1:0]                   fill_op_way;
  logic [TAG_WORD_BITS-1:0]     fill_tag;
  logic [4:0]                   fill_op_record;
  logic                         fill_op_release;

  logic                         clear_valid;
  logic [4:0]                   clear_row;
  logic                         clear_take;
  logic                         walk_valid;
  logic                         walk_ready;
  logic [4:0]                   walk_row;
  logic [BANKS-1:0]             walk_banks;
  logic [PPN_BITS-1:0]          walk_ppn;
  logic [1:0]                   walk_size;
  logic                         walk_idle;

  logic                         probe_valid;
  logic [1:0]                   probe_bank;
  logic [4:0]                   probe_row;
  logic [PPN_BITS-1:0]          probe_page;
  logic                         probe_last;
  logic                         probe_take;

  logic                         request_block;
  logic                         squash;

  logic                         issue_request;
  logic                         issue_squashed;
  logic                         issue_from_replay;
  logic [ID_BITS-1:0]           issue_id;
  logic [1:0]                   issue_op;
  logic                         issue_last;
  logic [LANES-1:0]             issue_lane_valid;
  logic [LANES*2-1:0]           issue_lane_sector;
  logic [LANES*3-1:0]           issue_lane_word;
  logic [SECTORS-1:0]           issue_sector_valid;
  logic [SECTORS*2-1:0]         issue_sector_bank;
  logic [BANKS-1:0]             issue_line_valid;
  logic [BANKS*VLINE_BITS-1:0]  issue_line_address;
  logic [1:0]                   issue_store_slot;
  logic                         issue_fill;
  logic                         issue_fill_first;
  logic                         issue_fill_write;
  logic [1:0]                   issue_fill_partition;
  logic [ENTRY_BITS-1:0]        issue_fill_buffer;
  logic [2:0]                   issue_fill_miss;
  logic [6:0]                   issue_fill_set;
  logic [1:0]                   issue_fill_way;
  logic [4:0]                   issue_fill_record;
  logic                         issue_fill_release;
  logic                         issue_walk;
  logic [BANKS-1:0]             issue_walk_banks;
  logic                         issue_probe;
  logic [1:0]                   issue_probe_bank;
  logic                         issue_probe_last;
  logic [PPN_BITS-1:0]          issue_page;
  logic [1:0]                   issue_page_size;
  logic [BANKS*5-1:0]           issue_bank_row;
  logic [BANKS-1:0]             bank_read;
  logic [BANKS*WAYS-1:0]        bank_write;
  logic [TAG_WORD_BITS-1:0]     bank_data;
  logic [BANKS-1:0]             lookup_valid;
  logic [BANKS*PPN_BITS-1:0]    lookup_vpn;
  logic                         cfg_valid;
  logic                         cfg_write;
  logic [5:0]                   cfg_offset;
  logic [31:0]                  cfg_write_data;
  logic [BANKS-1:0]             bank_reserved_next;
  logic                         issue_store;
  logic [1:0]                   issue_store_partition;
  logic                         issue_store_row;
  logic                         lookup_store;
  logic [1:0]                   lookup_store_partition;
  logic [6:0]                   lookup_store_set;
  logic [1:0]                   offered_store_partition;
  logic [6:0]                   offered_store_set;
  logic                         request_busy;
  logic                         issue_busy;

  l1d_issue u_issue (
    .clk(clk_pipeline),
    .rst_n(rst_n),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_id(grp_id),
    .grp_op(grp_op),
    .grp_last(grp_last),
    .grp_lane_valid(grp_lane_valid),
    .grp_lane_sector(grp_lane_sector),
    .grp_lane_word(grp_lane_word),
    .grp_sector_valid(grp_sector_valid),
    .grp_sector_line(grp_sector_line),
    .grp_cfg_offset(grp_cfg_offset),
    .grp_cfg_data(grp_cfg_data),
    .replay_valid(replay_head_valid),
    .replay_pending(replay_pending),
    .replay_id(replay_id),
    .replay_op(replay_op),
    .replay_last(replay_last),
    .replay_lane_valid(replay_lane_valid),
    .replay_lane_sector(replay_lane_sector),
    .replay_lane_word(replay_lane_word),
    .replay_sector_valid(replay_sector_valid),
    .replay_sector_bank(replay_sector_bank),
    .replay_line_valid(replay_line_valid),
    .replay_line_address(replay_line_address),
    .replay_store_slot(replay_store_slot),
    .replay_issue(replay_issue),
    .store_slot_free(store_slot_free),
    .store_slot_next(store_slot_next),
    .store_slot_take(store_slot_take),
    .store_job_free(store_job_free),
    .store_job_busy(store_job_busy),
    .fill_op_valid(fill_op_valid),
    .fill_op_first(fill_op_first),
    .fill_op_write(fill_op_write),
    .fill_op_partition(fill_op_partition),
    .fill_op_buffer(fill_op_buffer),
    .fill_op_miss(fill_op_miss),
    .fill_op_set(fill_op_set),
    .fill_op_way(fill_op_way),
    .fill_tag(fill_tag),
    .fill_op_record(fill_op_record),
    .fill_op_release(fill_op_release),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_take(clear_take),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_row(walk_row),
    .walk_banks(walk_banks),
    .walk_ppn(walk_ppn),
    .walk_size(walk_size),
    .walk_idle(walk_idle),
    .probe_valid(probe_valid),
    .probe_bank(probe_bank),
    .probe_row(probe_row),
    .probe_page(probe_page),
    .probe_last(probe_last),
    .probe_take(probe_take),
    .request_block(request_block),
    .squash(squash),
    .issue_request(issue_request),
    .issue_squashed(issue_squashed),
    .issue_from_replay(issue_from_replay),
    .issue_id(issue_id),
    .issue_op(issue_op),
    .issue_last(issue_last),
    .issue_lane_valid(issue_lane_valid),
    .issue_lane_sector(issue_lane_sector),
    .issue_lane_word(issue_lane_word),
    .issue_sector_valid(issue_sector_valid),
    .issue_sector_bank(issue_sector_bank),
    .issue_line_valid(issue_line_valid),
    .issue_line_address(issue_line_address),
    .issue_store_slot(issue_store_slot),
    .issue_fill(issue_fill),
    .issue_fill_first(issue_fill_first),
    .issue_fill_write(issue_fill_write),
    .issue_fill_partition(issue_fill_partition),
    .issue_fill_buffer(issue_fill_buffer),
    .issue_fill_miss(issue_fill_miss),
    .issue_fill_set(issue_fill_set),
    .issue_fill_way(issue_fill_way),
    .issue_fill_record(issue_fill_record),
    .issue_fill_release(issue_fill_release),
    .issue_walk(issue_walk),
    .issue_walk_banks(issue_walk_banks),
    .issue_probe(issue_probe),
    .issue_probe_bank(issue_probe_bank),
    .issue_probe_last(issue_probe_last),
    .issue_page(issue_page),
    .issue_page_size(issue_page_size),
    .issue_bank_row(issue_bank_row),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_data(bank_data),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_vpn),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_offset(cfg_offset),
    .cfg_write_data(cfg_write_data),
    .bank_reserved_next(bank_reserved_next),
    .issue_store(issue_store),
    .issue_store_partition(issue_store_partition),
    .issue_store_row(issue_store_row),
    .lookup_store(lookup_store),
    .lookup_store_partition(lookup_store_partition),
    .lookup_store_set(lookup_store_set),
    .offered_store_partition(offered_store_partition),
    .offered_store_set(offered_store_set),
    .request_busy(request_busy),
    .busy(issue_busy)
  );

  // tag banks
  logic [BANKS-1:0]                  tag_clear_valid;
  logic [BANKS*WAYS-1:0]             tag_clear_ways;
  logic [BANKS*5-1:0]                tag_clear_row;
  logic [BANKS*WAYS*TAG_WORD_BITS-1:0] tag_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    l1d_tag_bank u_tag_bank (
      .clk(clk_pipeline),
      .access_read(bank_read[b]),
      .access_write(bank_write[b*WAYS +: WAYS]),
      .access_row(issue_bank_row[b*5 +: 5]),
      .access_data(bank_data),
      .clear_valid(tag_clear_valid[b]),
      .clear_ways(tag_clear_ways[b*WAYS +: WAYS]),
      .clear_row(tag_clear_row[b*5 +: 5]),
      .read_data(tag_data[b*WAYS*TAG_WORD_BITS +: WAYS*TAG_WORD_BITS])
    );
  end

  // micro-TLB
  logic [BANKS-1:0]          tlb_hit;
  logic [BANKS-1:0]          tlb_fault;
  logic [BANKS*PPN_BITS-1:0] tlb_ppn;
  logic [BANKS-1:0]          tlb_miss_valid;
  logic [BANKS*PPN_BITS-1:0] tlb_miss_vpn;
  logic                      refill_done;
  logic                      tlb_flush;
  logic                      tlb_flush_request;
  logic                      shootdown_flush;
  logic                      tlb_answers_pending;
  logic                      tlb_slots_busy;

  assign tlb_flush = shootdown_flush || tlb_flush_request;

  l1d_utlb u_utlb (
    .clk(clk_utlb),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_vpn),
    .lookup_hit(tlb_hit),
    .lookup_fault(tlb_fault),
    .lookup_ppn(tlb_ppn),
    .miss_valid(tlb_miss_valid),
    .miss_vpn(tlb_miss_vpn),
    .refill_done(refill_done),
    .flush(tlb_flush),
    .answers_pending(tlb_answers_pending),
    .slots_busy(tlb_slots_busy),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_ready(tlb_req_ready),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_ready(tlb_resp_ready),
    .tlb_resp_ppn(tlb_resp_ppn),
    .tlb_resp_size(tlb_resp_size),
    .tlb_resp_fault(tlb_resp_fault)
  );

  // lookup and compare
  logic [4:0]                    first_record;
  logic                          first_release;
  logic [4:0]                    record_index;
  logic [ID_BITS-1:0]            record_id;
  logic [LANES-1:0]              record_lanes;
  logic [LANES*3-1:0]            record_words;

  logic                          lookup_request;
  logic [BANKS*VLINE_BITS-1:0]   lookup_line_address;
  logic                          compare_request;
  logic                          compare_squashed;
  logic                          compare_from_replay;
  logic [ID_BITS-1:0]            compare_id;
  logic [1:0]                    compare_op;
  logic                          compare_last;
  logic [LANES-1:0]              compare_lane_valid;
  logic [LANES*2-1:0]            compare_lane_sector;
  logic [LANES*3-1:0]            compare_lane_word;
  logic [SECTORS-1:0]            compare_sector_valid;
  logic [SECTORS*2-1:0]          compare_sector_bank;
  logic [BANKS*VLINE_BITS-1:0]   compare_line_address;
  logic [1:0]                    compare_store_slot;
  logic [BANKS-1:0]              compare_tlb_hit;
  logic [BANKS-1:0]              compare_tlb_fault;
  logic [BANKS*PPN_BITS-1:0]     compare_ppn;
  logic [BANKS*WAYS-1:0]         compare_way_equal;
  logic [BANKS*WAYS*SECTORS-1:0] compare_way_valid;
  logic [SECTORS-1:0]            compare_hit;
  logic [SECTORS-1:0]            compare_fault_replay;
  logic                          compare_fill;
  logic                          compare_fill_last;
  logic [2:0]                    compare_fill_miss;
  logic [1:0]                    compare_fill_partition;
  logic [4:0]                    compare_record;
  logic                          probe_done;
  logic                          compare_busy;

  logic [SECTORS-1:0]            cmd_possible;
  logic [SECTORS-1:0]            cmd_valid;
  logic [SECTORS*2-1:0]          cmd_op;
  logic [SECTORS-1:0]            cmd_row;
  logic [SECTORS*8-1:0]          cmd_addr;
  logic [SECTORS*ENTRY_BITS-1:0] cmd_entry;
  logic [SECTORS*LANES-1:0]      cmd_lane_valid;
  logic [LANES*3-1:0]            cmd_lane_word;
  logic [SECTOR_BITS-1:0]        cmd_store_data;
  logic [SECTOR_BITS/8-1:0]      cmd_store_mask;

  logic                          compare_slot_valid;
  logic [ID_BITS-1:0]            compare_slot_id;
  logic [1:0]                    compare_slot_kind;
  logic [LANES-1:0]              compare_slot_lanes;
  logic                          compare_slot_config_read;

  l1d_compare u_compare (
    .clk(clk_pipeline),
    .rst_n(rst_n),
    .issue_request(issue_request),
    .issue_squashed(issue_squashed),
    .issue_from_replay(issue_from_replay),
    .issue_id(issue_id),
    .issue_op(issue_op),
    .issue_last(issue_last),
    .issue_lane_valid(issue_lane_valid),
    .issue_lane_sector(issue_lane_sector),
    .issue_lane_word(issue_lane_word),
    .issue_sector_valid(issue_sector_valid),
    .issue_sector_bank(issue_sector_bank),
    .issue_line_valid(issue_line_valid),
    .issue_line_address(issue_line_address),
    .issue_store_slot(issue_store_slot),
    .issue_fill(issue_fill),
    .issue_fill_first(issue_fill_first),
    .issue_fill_write(issue_fill_write),
    .issue_fill_partition(issue_fill_partition),
    .issue_fill_buffer(issue_fill_buffer),
    .issue_fill_miss(issue_fill_miss),
    .issue_fill_set(issue_fill_set),
    .issue_fill_way(issue_fill_way),
    .issue_fill_record(issue_fill_record),
    .issue_fill_release(issue_fill_release),
    .issue_walk(issue_walk),
    .issue_walk_banks(issue_walk_banks),
    .issue_probe(issue_probe),
    .issue_probe_bank(issue_probe_bank),
    .issue_probe_last(issue_probe_last),
    .issue_page(issue_page),
    .issue_page_size(issue_page_size),
    .issue_bank_row(issue_bank_row),
    .first_record(first_record),
    .first_release(first_release),
    .squash(squash),
    .tlb_hit(tlb_hit),
    .tlb_fault(tlb_fault),
    .tlb_ppn(tlb_ppn),
    .tlb_miss_valid(tlb_miss_valid),
    .tlb_miss_vpn(tlb_miss_vpn),
    .tag_data(tag_data),
    .record_index(record_index),
    .record_id(record_id),
    .record_lanes(record_lanes),
    .record_words(record_words),
    .lookup_request(lookup_request),
    .lookup_line_address(lookup_line_address),
    .compare_request(compare_request),
    .compare_squashed(compare_squashed),
    .compare_from_replay(compare_from_replay),
    .compare_id(compare_id),
    .compare_op(compare_op),
    .compare_last(compare_last),
    .compare_lane_valid(compare_lane_valid),
    .compare_lane_sector(compare_lane_sector),
    .compare_lane_word(compare_lane_word),
    .compare_sector_valid(compare_sector_valid),
    .compare_sector_bank(compare_sector_bank),
    .compare_line_address(compare_line_address),
    .compare_store_slot(compare_store_slot),
    .compare_tlb_hit(compare_tlb_hit),
    .compare_tlb_fault(compare_tlb_fault),
    .compare_ppn(compare_ppn),
    .compare_way_equal(compare_way_equal),
    .compare_way_valid(compare_way_valid),
    .compare_hit(compare_hit),
    .compare_fault_replay(compare_fault_replay),
    .compare_fill(compare_fill),
    .compare_fill_last(compare_fill_last),
    .compare_fill_miss(compare_fill_miss),
    .compare_fill_partition(compare_fill_partition),
    .compare_record(compare_record),
    .clear_valid(tag_clear_valid),
    .clear_ways(tag_clear_ways),
    .clear_row(tag_clear_row),
    .probe_done(probe_done),
    .busy(compare_busy),
    .cmd_possible(cmd_possible),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_row(cmd_row),
    .cmd_addr(cmd_addr),
    .cmd_entry(cmd_entry),
    .cmd_lane_valid(cmd_lane_valid),
    .cmd_lane_word(cmd_lane_word),
    .slot_valid(compare_slot_valid),
    .slot_id(compare_slot_id),
    .slot_kind(compare_slot_kind),
    .slot_lanes(compare_slot_lanes),
    .slot_config_read(compare_slot_config_read)
  );

  // miss table
  logic [31:0]                   synonym_filter;
  logic [31:0]                   synonym_filter_set;
  logic [MISS_ENTRIES-1:0]       job_valid;
  logic [MISS_ENTRIES*SECTORS-1:0] job_mask;
  logic                          job_take;
  logic [2:0]                    job_take_entry;
  logic                          job_done;
  logic [2:0]                    job_done_entry;
  logic                          store_job_valid;
  logic [LINE_BITS-1:0]          store_job_line;
  logic [SECTORS-1:0]            store_job_mask;
  logic                          store_done_valid;
  logic [1:0]                    store_done_slot;
  logic                          store_done_send;
  logic [42:0]                   store_done_address;
  logic                          store_done_last;
  logic [3:0]                    write_pending;
  logic [MISS_ENTRIES*SECTORS-1:0] read_pending;
  logic [MISS_ENTRIES*SECTORS-1:0] read_sendable;
  logic                          read_send;
  logic [4:0]                    read_send_index;
  logic [MISS_ENTRIES-1:0]       entry_valid;
  logic [MISS_ENTRIES-1:0]       entry_ready;
  logic [MISS_ENTRIES*LINE_BITS-1:0] entry_line;
  logic [MISS_ENTRIES*7-1:0]     entry_set;
  logic [MISS_ENTRIES*2-1:0]     entry_way;
  logic [MISS_ENTRIES*SECTORS-1:0] entry_valid_mask;
  logic [MISS_ENTRIES*SECTORS-1:0] entry_stale;
  logic [MISS_ENTRIES-1:0]       entry_fenced;
  logic [2:0]                    record_query_miss;
  logic [1:0]                    record_query_sector;
  logic [RECORD_SLOTS-1:0]       record_match;
  logic                          replay_valid;
  logic [SECTORS-1:0]            replay_sectors;
  logic                          replay_wait_tlb;
  logic                          replay_wait_free;
  logic                          entry_freed;
  logic [2:0]                    load_hit_sectors;
  logic [2:0]                    load_miss_sectors;
  logic                          miss_busy;
  logic                          fence_valid;
  logic [PPN_BITS-1:0]           fence_ppn;
  logic [1:0]                    fence_size;
  logic                          fence_all;

  l1d_miss_table u_miss_table (
    .clk(clk_miss),
    .rst_n(rst_n),
    .lookup_request(lookup_request),
    .lookup_line_address(lookup_line_address),
    .lookup_ppn(tlb_ppn),
    .compare_request(compare_request),
    .compare_squashed(compare_squashed),
    .compare_id(compare_id),
    .compare_op(compare_op),
    .compare_last(compare_last),
    .compare_lane_valid(compare_lane_valid),
    .compare_lane_sector(compare_lane_sector),
    .compare_lane_word(compare_lane_word),
    .compare_sector_valid(compare_sector_valid),
    .compare_sector_bank(compare_sector_bank),
    .compare_line_address(compare_line_address),
    .compare_store_slot(compare_store_slot),
    .compare_tlb_hit(compare_tlb_hit),
    .compare_tlb_fault(compare_tlb_fault),
    .compare_ppn(compare_ppn),
    .compare_way_equal(compare_way_equal),
    .compare_way_valid(compare_way_valid),
    .compare_hit(compare_hit),
    .compare_fault_replay(compare_fault_replay),
    .compare_fill(compare_fill),
    .compare_fill_last(compare_fill_last),
    .compare_fill_miss(compare_fill_miss),
    .compare_fill_partition(compare_fill_partition),
    .compare_record(compare_record),
    .fill_start(fill_op_valid && fill_op_first),
    .fill_start_miss(fill_op_miss),
    .fill_start_sector(fill_op_partition),
    .fill_start_write(fill_op_write),
    .fence_valid(fence_valid),
    .fence_ppn(fence_ppn),
    .fence_size(fence_size),
    .fence_all(fence_all),
    .synonym_filter(synonym_filter),
    .synonym_filter_set(synonym_filter_set),
    .job_valid(job_valid),
    .job_mask(job_mask),
    .job_take(job_take),
    .job_take_entry(job_take_entry),
    .job_done(job_done),
    .job_done_entry(job_done_entry),
    .store_job_valid(store_job_valid),
    .store_job_line(store_job_line),
    .store_job_mask(store_job_mask),
    .store_done_valid(store_done_valid),
    .store_done_slot(store_done_slot),
    .store_done_send(store_done_send),
    .store_done_address(store_done_address),
    .store_done_last(store_done_last),
    .write_pending(write_pending),
    .read_pending(read_pending),
    .read_sendable(read_sendable),
    .read_send(read_send),
    .read_send_index(read_send_index),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_line(entry_line),
    .entry_set(entry_set),
    .entry_way(entry_way),
    .entry_valid_mask(entry_valid_mask),
    .entry_stale(entry_stale),
    .entry_fenced(entry_fenced),
    .record_index(record_index),
    .record_id(record_id),
    .record_lanes(record_lanes),
    .record_words(record_words),
    .record_query_miss(record_query_miss),
    .record_query_sector(record_query_sector),
    .record_match(record_match),
    .replay_valid(replay_valid),
    .replay_sectors(replay_sectors),
    .replay_wait_tlb(replay_wait_tlb),
    .replay_wait_free(replay_wait_free),
    .squash(squash),
    .entry_freed(entry_freed),
    .load_hit_sectors(load_hit_sectors),
    .load_miss_sectors(load_miss_sectors),
    .busy(miss_busy)
  );

  // replay queue
  l1d_replay_queue u_replay_queue (
    .clk(clk_miss),
    .rst_n(rst_n),
    .compare_request(compare_request),
    .compare_from_replay(compare_from_replay),
    .compare_id(compare_id),
    .compare_op(compare_op),
    .compare_last(compare_last),
    .compare_lane_valid(compare_lane_valid),
    .compare_lane_sector(compare_lane_sector),
    .compare_lane_word(compare_lane_word),
    .compare_sector_bank(compare_sector_bank),
    .compare_line_address(compare_line_address),
    .compare_store_slot(compare_store_slot),
    .replay_valid(replay_valid),
    .replay_sectors(replay_sectors),
    .replay_wait_tlb(replay_wait_tlb),
    .replay_wait_free(replay_wait_free),
    .refill_done(refill_done),
    .space_freed(entry_freed || compare_fill),
    .head_valid(replay_head_valid),
    .pending(replay_pending),
    .head_id(replay_id),
    .head_op(replay_op),
    .head_last(replay_last),
    .head_lane_valid(replay_lane_valid),
    .head_lane_sector(replay_lane_sector),
    .head_lane_word(replay_lane_word),
    .head_sector_valid(replay_sector_valid),
    .head_sector_bank(replay_sector_bank),
    .head_line_valid(replay_line_valid),
    .head_line_address(replay_line_address),
    .head_store_slot(replay_store_slot),
    .head_issue(replay_issue)
  );

  // synonym probes
  logic                probe_busy;
  logic                filter_clear;
  logic                alloc_valid;
  logic [6:0]          alloc_set;
  logic [PPN_BITS-1:0] alloc_ppn;

  l1d_probe u_probe (
    .clk(clk_miss),
    .rst_n(rst_n),
    .filter_clear(filter_clear),
    .job_valid(job_valid),
    .job_mask(job_mask),
    .entry_line(entry_line),
    .entry_set(entry_set),
    .job_take(job_take),
    .job_take_entry(job_take_entry),
    .job_done(job_done),
    .job_done_entry(job_done_entry),
    .store_job_valid(store_job_valid),
    .store_job_line(store_job_line),
    .store_job_mask(store_job_mask),
    .store_job_free(store_job_free),
    .store_job_busy(store_job_busy),
    .filter_set(synonym_filter_set),
    .filter(synonym_filter),
    .alloc_valid(alloc_valid),
    .alloc_set(alloc_set),
    .alloc_ppn(alloc_ppn),
    .probe_valid(probe_valid),
    .probe_bank(probe_bank),
    .probe_row(probe_row),
    .probe_page(probe_page),
    .probe_last(probe_last),
    .probe_take(probe_take),
    .probe_done(probe_done),
    .busy(probe_busy)
  );

  // store buffer and L2 request order
  logic         push_valid;
  logic         push_op;
  logic [42:0]  push_addr;
  logic [31:0]  push_mask;
  logic [255:0] push_data;
  logic [2:0]   push_entry;
  logic [3:0]   free_slots;
  logic         write_sent;
  logic         store_busy;

  l1d_store_buffer u_store_buffer (
    .clk(clk_store),
    .rst_n(rst_n),
    .grp_store(grp_valid && grp_op == OP_STORE),
    .grp_store_data(grp_store_data),
    .grp_store_mask(grp_store_mask),
    .slot_free(store_slot_free),
    .slot_next(store_slot_next),
    .slot_take(store_slot_take),
    .compare_slot(compare_store_slot),
    .cmd_store_data(cmd_store_data),
    .cmd_store_mask(cmd_store_mask),
    .done_valid(store_done_valid),
    .done_slot(store_done_slot),
    .done_send(store_done_send),
    .done_address(store_done_address),
    .read_pending(read_pending),
    .read_sendable(read_sendable),
    .entry_line(entry_line),
    .read_send(read_send),
    .read_send_index(read_send_index),
    .write_pending(write_pending),
    .push_valid(push_valid),
    .push_op(push_op),
    .push_addr(push_addr),
    .push_mask(push_mask),
    .push_data(push_data),
    .push_entry(push_entry),
    .free_slots(free_slots),
    .busy(store_busy)
  );

  l1d_l2req_queue u_l2req_queue (
    .clk(clk_l2req),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_op(push_op),
    .push_addr(push_addr),
    .push_mask(push_mask),
    .push_data(push_data),
    .push_entry(push_entry),
    .free_slots(free_slots),
    .l2req_valid(l2req_valid),
    .l2req_op(l2req_op),
    .l2req_addr(l2req_addr),
    .l2req_mask(l2req_mask),
    .l2req_data(l2req_data),
    .l2req_entry(l2req_entry),
    .l2req_credit(l2req_credit),
    .write_sent(write_sent)
  );

  // fill input
  logic [SECTORS-1:0]     part_fill_valid;
  logic [ENTRY_BITS-1:0]  part_fill_entry;
  logic [SECTOR_BITS-1:0] part_fill_data;
  logic                   reset_done;
  logic                   fill_busy;

  l1d_fill_input u_fill_input (
    .clk(clk_fill),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .grant_enable(reset_done),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .part_fill_valid(part_fill_valid),
    .part_fill_entry(part_fill_entry),
    .part_fill_data(part_fill_data),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_line(entry_line),
    .entry_set(entry_set),
    .entry_way(entry_way),
    .entry_valid_mask(entry_valid_mask),
    .entry_stale(entry_stale),
    .entry_fenced(entry_fenced),
    .record_query_miss(record_query_miss),
    .record_query_sector(record_query_sector),
    .record_match(record_match),
    .bank_reserved_next(bank_reserved_next),
    .issue_store(issue_store),
    .issue_store_partition(issue_store_partition),
    .issue_store_row(issue_store_row),
    .lookup_store(lookup_store),
    .lookup_store_partition(lookup_store_partition),
    .lookup_store_set(lookup_store_set),
    .offered_store_partition(offered_store_partition),
    .offered_store_set(offered_store_set),
    .fill_op_valid(fill_op_valid),
    .fill_op_first(fill_op_first),
    .fill_op_write(fill_op_write),
    .fill_op_partition(fill_op_partition),
    .fill_op_buffer(fill_op_buffer),
    .fill_op_miss(fill_op_miss),
    .fill_op_set(fill_op_set),
    .fill_op_way(fill_op_way),
    .issue_fill_miss(issue_fill_miss),
    .issue_fill_partition(issue_fill_partition),
    .fill_tag(fill_tag),
    .fill_op_record(fill_op_record),
    .fill_op_release(fill_op_release),
    .first_record(first_record),
    .first_release(first_release),
    .busy(fill_busy)
  );

  // tag clear, INVALIDATE and configuration
  logic invalidate_request;
  logic invalidate_busy;
  logic clear_busy;
  logic [31:0] cfg_read_data;

  l1d_clear u_clear (
    .clk(clk_pipeline),
    .rst_n(rst_n),
    .invalidate_request(invalidate_request),
    .request_busy(request_busy),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_take(clear_take),
    .request_block(request_block),
    .fence_all(fence_all),
    .filter_clear(filter_clear),
    .clear_busy(clear_busy),
    .invalidate_busy(invalidate_busy),
    .accept_enable(accept_enable),
    .reset_done(reset_done)
  );

  l1d_config u_config (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_offset(cfg_offset),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .load_hit_sectors(load_hit_sectors),
    .load_miss_sectors(load_miss_sectors),
    .invalidate_busy(invalidate_busy),
    .invalidate_request(invalidate_request),
    .tlb_flush_request(tlb_flush_request)
  );

  // shootdown
  logic                shootdown_request;
  logic [PPN_BITS-1:0] shootdown_ppn;
  logic [1:0]          shootdown_size;
  logic                core_acknowledge;
  logic                core_busy;
  logic                shootdown_busy_next;

  l1d_mmu_port u_mmu_port (
    .clk_mmu(clk_mmu),
    .rst_mmu_n(mmu_rst_n),
    .mmu_valid(mmu_valid),
    .mmu_ready(mmu_ready),
    .mmu_ppn(mmu_ppn),
    .mmu_size(mmu_size),
    .mmu_ack(mmu_ack),
    .shootdown_request(shootdown_request),
    .shootdown_ppn(shootdown_ppn),
    .shootdown_size(shootdown_size),
    .core_acknowledge(core_acknowledge),
    .core_busy(core_busy)
  );

  l1d_shootdown u_shootdown (
    .clk(clk_core),
    .rst_n(rst_n),
    .shootdown_request(shootdown_request),
    .shootdown_ppn(shootdown_ppn),
    .shootdown_size(shootdown_size),
    .core_acknowledge(core_acknowledge),
    .core_busy(core_busy),
    .busy_next(shootdown_busy_next),
    .clear_busy(clear_busy),
    .tlb_flush(shootdown_flush),
    .tlb_answers_pending(tlb_answers_pending),
    .store_accepted(store_accepted),
    .store_decided(store_done_valid && store_done_last),
    .write_decided(store_done_valid && store_done_send),
    .write_sent(write_sent),
    .alloc_valid(alloc_valid),
    .alloc_set(alloc_set),
    .alloc_ppn(alloc_ppn),
    .fence_valid(fence_valid),
    .fence_ppn(fence_ppn),
    .fence_size(fence_size),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_row(walk_row),
    .walk_banks(walk_banks),
    .walk_ppn(walk_ppn),
    .walk_size(walk_size),
    .walk_idle(walk_idle)
  );

  // data partitions, each clocked while a command or fill beat for it is in flight
  logic [SECTORS-1:0]            part_clk;
  logic [SECTORS-1:0]            part_enable;
  logic [SECTORS-1:0][PART_HOLD-1:0] part_hold;
  logic [SECTORS*LANES*32-1:0]   part_ret_data;
  logic [SECTORS*LANES-1:0]      unused_ret_lane_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      part_hold <= '0;
    end else begin
      for (int p = 0; p < SECTORS; p++) begin
        part_hold[p] <= {part_hold[p][PART_HOLD-2:0], cmd_valid[p] || part_fill_valid[p]};
      end
    end
  end

  // A partition's enable register is set one edge ahead from the lookup stage and the fill pins, and holds
  // through the last edge of part_hold.
  logic [SECTORS-1:0] part_activity;

  for (genvar p = 0; p < SECTORS; p++) begin : g_part_gate
    assign part_activity[p] = cmd_valid[p] || part_fill_valid[p] || part_hold[p] != '0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        part_enable[p] <= 1'b1;
      end else begin
        part_enable[p] <= gate_reset || cmd_valid[p] || part_fill_valid[p] || part_hold[p][PART_HOLD-2:0] != '0
                       || cmd_possible[p] || (fill_valid && fill_sector == 2'(p));
      end
    end

    clock_gate u_gate_part (
      .clk(clk_core),
      .enable(part_enable[p]),
      .test_mode(test_mode),
      .gated_clk(part_clk[p])
    );
  end

  erne_l1d_part u_part0 (
    .clk_core(part_clk[0]),
    .rst_core_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[1:0]),
    .cmd_row(cmd_row[0]),
    .cmd_addr(cmd_addr[7:0]),
    .cmd_entry(cmd_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .cmd_lane_valid(cmd_lane_valid[0*LANES +: LANES]),
    .cmd_lane_word(cmd_lane_word),
    .cmd_store_data(cmd_store_data),
    .cmd_store_mask(cmd_store_mask),
    .fill_valid(part_fill_valid[0]),
    .fill_entry(part_fill_entry),
    .fill_data(part_fill_data),
    .ret_lane_valid(unused_ret_lane_valid[0*LANES +: LANES]),
    .ret_data(part_ret_data[0*LANES*32 +: LANES*32])
  );

  erne_l1d_part u_part1 (
    .clk_core(part_clk[1]),
    .rst_core_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[3:2]),
    .cmd_row(cmd_row[1]),
    .cmd_addr(cmd_addr[15:8]),
    .cmd_entry(cmd_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .cmd_lane_valid(cmd_lane_valid[1*LANES +: LANES]),
    .cmd_lane_word(cmd_lane_word),
    .cmd_store_data(cmd_store_data),
    .cmd_store_mask(cmd_store_mask),
    .fill_valid(part_fill_valid[1]),
    .fill_entry(part_fill_entry),
    .fill_data(part_fill_data),
    .ret_lane_valid(unused_ret_lane_valid[1*LANES +: LANES]),
    .ret_data(part_ret_data[1*LANES*32 +: LANES*32])
  );

  erne_l1d_part u_part2 (
    .clk_core(part_clk[2]),
    .rst_core_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[5:4]),
    .cmd_row(cmd_row[2]),
    .cmd_addr(cmd_addr[23:16]),
    .cmd_entry(cmd_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .cmd_lane_valid(cmd_lane_valid[2*LANES +: LANES]),
    .cmd_lane_word(cmd_lane_word),
    .cmd_store_data(cmd_store_data),
    .cmd_store_mask(cmd_store_mask),
    .fill_valid(part_fill_valid[2]),
    .fill_entry(part_fill_entry),
    .fill_data(part_fill_data),
    .ret_lane_valid(unused_ret_lane_valid[2*LANES +: LANES]),
    .ret_data(part_ret_data[2*LANES*32 +: LANES*32])
  );

  erne_l1d_part u_part3 (
    .clk_core(part_clk[3]),
    .rst_core_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[7:6]),
    .cmd_row(cmd_row[3]),
    .cmd_addr(cmd_addr[31:24]),
    .cmd_entry(cmd_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .cmd_lane_valid(cmd_lane_valid[3*LANES +: LANES]),
    .cmd_lane_word(cmd_lane_word),
    .cmd_store_data(cmd_store_data),
    .cmd_store_mask(cmd_store_mask),
    .fill_valid(part_fill_valid[3]),
    .fill_entry(part_fill_entry),
    .fill_data(part_fill_data),
    .ret_lane_valid(unused_ret_lane_valid[3*LANES +: LANES]),
    .ret_data(part_ret_data[3*LANES*32 +: LANES*32])
  );

  // the top's own chains are stitched by the flow
  logic [CHAINS-9:0] unused_scan_in;

  assign scan_out[CHAINS-1:8] = '0;
  assign unused_scan_in = scan_in[CHAINS-1:8];

  // return merge
  logic [LANES*32-1:0] north_data;
  logic                slot_valid;
  logic [ID_BITS-1:0]  slot_id;
  logic [1:0]          slot_kind;
  logic [LANES-1:0]    slot_lanes;
  logic                slot_config_read;
  logic                slot_busy;

  l1d_return_north u_return_north (
    .west_data(part_ret_data[0*LANES*32 +: LANES*32]),
    .east_data(part_ret_data[1*LANES*32 +: LANES*32]),
    .merged_data(north_data)
  );

  l1d_return_slot u_return_slot (
    .clk(clk_pipeline),
    .rst_n(rst_n),
    .compare_valid(compare_slot_valid),
    .compare_id(compare_slot_id),
    .compare_kind(compare_slot_kind),
    .compare_lanes(compare_slot_lanes),
    .compare_config_read(compare_slot_config_read),
    .slot_valid(slot_valid),
    .slot_id(slot_id),
    .slot_kind(slot_kind),
    .slot_lanes(slot_lanes),
    .slot_config_read(slot_config_read),
    .busy(slot_busy)
  );

  l1d_return u_return (
    .clk(clk_return),
    .rst_n(rst_n),
    .north_data(north_data),
    .south_west_data(part_ret_data[2*LANES*32 +: LANES*32]),
    .south_east_data(part_ret_data[3*LANES*32 +: LANES*32]),
    .slot_valid(slot_valid),
    .slot_id(slot_id),
    .slot_kind(slot_kind),
    .slot_lanes(slot_lanes),
    .slot_config_data(slot_config_read ? cfg_read_data : 32'd0),
    .ret_valid(ret_valid),
    .ret_id(ret_id),
    .ret_kind(ret_kind),
    .ret_lane_valid(ret_lane_valid),
    .ret_data(ret_data)
  );

  // activity seen at the ports of units whose state is not visible here: the coalescer moves an accepted request
  // in the cycle after acceptance, and the micro-TLB takes up to three cycles from a miss, an answer or a lookup to
  // its next visible step
  logic       accepted_last;
  logic       credit_last;
  logic [3:0] utlb_window;
  logic       utlb_event;

  assign utlb_event = lookup_valid != '0 || tlb_miss_valid != '0 || tlb_req_valid || tlb_resp_valid || refill_done
                      || tlb_flush;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
      credit_last <= 1'b0;
      utlb_window <= '0;
    end else begin
      accepted_last <= req_valid && req_ready;
      credit_last <= l2req_credit;
      utlb_window <= {utlb_window[2:0], utlb_event};
    end
  end

  // unit activity in this cycle
  logic pipeline_activity;
  logic miss_activity;
  logic store_activity;
  logic fill_activity;
  logic coalescer_activity;
  logic utlb_activity;
  logic l2req_activity;
  logic return_activity;

  // A fill operation is offered only while the fill input is busy, so the enables take fill_busy in place of the
  // late fill_op_valid.
  logic pipeline_work;
  logic miss_work;

  assign pipeline_work = grp_valid || replay_pending || clear_valid || walk_valid || probe_valid
                      || issue_busy || compare_busy || slot_busy || invalidate_request || request_block;
  assign miss_work = miss_busy || probe_busy || replay_pending || lookup_request || compare_request || compare_fill
                  || fence_valid || fence_all || filter_clear || refill_done || read_send;
  assign pipeline_activity = pipeline_work || fill_op_valid;
  assign miss_activity = miss_work || fill_op_valid;
  assign store_activity = store_busy || grp_valid || compare_request;
  assign fill_activity = fill_busy;
  assign coalescer_activity = accepted_last || grp_valid;
  assign utlb_activity = utlb_event || utlb_window != '0 || tlb_answers_pending || !tlb_resp_ready;
  assign l2req_activity = push_valid || credit_last || free_slots != 4'd8 || l2req_valid || write_sent;
  assign return_activity = slot_valid || ret_valid;

  // gate enable registers
  // A root gate takes the clock ahead of the leaves, so its enable comes straight from a register on the free
  // clock. The register takes this cycle's activity, which closes the gate one edge late, and the terms that start
  // the unit's activity at the next edge. The answers of the L2 TLB arrive only while a request holds a slot.
  // rst_core_n sets the registers at once, so that a reset opens every gate before its first edge. The release
  // needs no synchronizer here, because gate_reset keeps them set for the cycles after it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pipeline_enable <= 1'b1;
      miss_enable <= 1'b1;
      store_enable <= 1'b1;
      fill_enable <= 1'b1;
      coalescer_enable <= 1'b1;
      utlb_enable <= 1'b1;
      l2req_enable <= 1'b1;
      return_enable <= 1'b1;
    end else begin
      pipeline_enable <= gate_reset || pipeline_work || accepted_last || fill_busy || probe_busy
                      || shootdown_busy_next;
      miss_enable <= gate_reset || miss_work || issue_busy || compare_busy || request_block || invalidate_request
                  || fill_busy || shootdown_busy_next || utlb_window[0];
      store_enable <= gate_reset || store_activity || accepted_last || issue_busy || compare_busy;
      fill_enable <= gate_reset || fill_activity || fill_valid || request_block;
      coalescer_enable <= gate_reset || coalescer_activity || (req_valid && req_ready);
      utlb_enable <= gate_reset || utlb_activity || tlb_slots_busy || grp_valid || replay_pending || issue_busy
                  || shootdown_busy_next;
      l2req_enable <= gate_reset || l2req_activity || l2req_credit || write_pending != '0 || read_sendable != '0
                   || compare_request || store_done_valid;
      return_enable <= gate_reset || return_activity || slot_busy;
    end
  end


  // every cycle with activity has its gate open
  always_ff @(posedge clk_core) begin
    if (!gate_reset) begin
      assert (!pipeline_activity || pipeline_enable);
      assert (!miss_activity || miss_enable);
      assert (!store_activity || store_enable);
      assert (!fill_activity || fill_enable);
      assert (!coalescer_activity || coalescer_enable);
      assert (!utlb_activity || utlb_enable);
      assert (!l2req_activity || l2req_enable);
      assert (!return_activity || return_enable);
      assert ((part_activity & ~part_enable) == '0);
    end
  end

endmodule
