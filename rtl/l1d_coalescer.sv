module l1d_coalescer
  import erne_l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       accept_enable,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [ID_BITS-1:0]         req_id,
  input  logic [1:0]                 req_op,
  input  logic [LANES-1:0]           req_lane_valid,
  input  logic [LANES*ADDR_BITS-1:0] req_addr,
  input  logic [LANES*32-1:0]        req_data,
  input  logic [LANES*4-1:0]         req_mask,
  output logic                       store_accepted,

  output logic                       grp_valid,
  input  logic                       grp_ready,
  output logic [ID_BITS-1:0]         grp_id,
  output logic [1:0]                 grp_op,
  output logic                       grp_last,
  output logic [LANES-1:0]           grp_lane_valid,
  output logic [LANES*2-1:0]         grp_lane_sector,
  output logic [LANES*3-1:0]         grp_lane_word,
  output logic [SECTORS-1:0]         grp_sector_valid,
  output logic [SECTORS*LINE_BITS-1:0] grp_sector_line,
  output logic [SECTOR_BITS-1:0]     grp_store_data,
  output logic [SECTOR_BITS/8-1:0]   grp_store_mask,
  output logic [5:0]                 grp_cfg_offset,
  output logic [31:0]                grp_cfg_data
);

  logic [LANES-1:0][45:0]               request_address;
  logic                                 accept_taken;
  logic                                 accept_valid;
  logic                                 accept_valid_next;
  logic [ID_BITS-1:0]                   accept_id;
  logic [1:0]                           accept_op;
  logic [LANES-1:0]                     accept_lanes;
  logic [LANES-1:0][45:0]               accept_address;
  logic [LANES-1:0][31:0]               accept_data;
  logic [LANES-1:0][3:0]                accept_mask;
  logic [3:0][LANES*(LANES-1)/2-1:0]    request_pair_parts;
  logic [3:0][LANES*(LANES-1)/2-1:0]    accept_pair_parts;
  logic [LANES*(LANES-1)/2-1:0]         accept_line_pairs;
  logic [LANES*(LANES-1)/2-1:0]         accept_sector_pairs;
  logic [LANES-1:0][6:0]                accept_low_address;

  logic [LANES-1:0][LANES-1:0]          match_conflict;
  logic [LANES-1:0][3:0]                match_win;
  logic [LANES-1:0]                     first_remaining;
  logic [LANES-1:0]                     first_group;
  logic [LANES-1:0][45:0]               first_address;

  logic                                 move;
  logic                                 target;
  logic [1:0]                           load;
  logic                                 head;
  logic                                 head_valid;
  logic                                 done;
  logic [1:0]                           entry_valid;
  logic [1:0]                           entry_valid_next;
  logic [1:0]                           entry_step;
  logic [1:0][ID_BITS-1:0]              entry_id;
  logic [1:0][1:0]                      entry_op;
  logic [1:0][LANES-1:0]                entry_remaining;
  logic [1:0][LANES-1:0]                entry_group;
  logic [1:0][LANES-1:0]                entry_after;
  logic [1:0][SECTORS-1:0]              entry_after_sectors;
  logic [1:0][SECTORS-1:0][1:0]         entry_after_banks;
  logic [1:0]                           entry_after_last;
  logic [1:0][LANES-1:0][LANES-1:0]     entry_conflict;
  logic [1:0][LANES-1:0][45:0]          entry_address;
  logic [1:0][LANES-1:0][3:0]           entry_win;
  logic [1:0][LANES-1:0][31:0]          entry_data;

  logic [1:0][LANES-1:0]                current_remaining;
  logic [1:0][LANES-1:0]                current_group;
  logic [1:0]                           current_last;
  logic [1:0]                           entry_access;
  logic [1:0][SECTORS-1:0][LANES-1:0]   current_select;
  logic [1:0][SECTORS-1:0]              held_sectors;
  logic [1:0][SECTORS-1:0][1:0]         held_banks;
  logic [1:0]                           held_last;
  logic [1:0][SECTORS-1:0]              current_sectors;
  logic [1:0][SECTORS-1:0][1:0]         current_banks;
  logic [1:0][LANES-1:0]                later_group;
  logic [1:0][SECTORS-1:0]              later_sectors;
  logic [1:0][SECTORS-1:0][1:0]         later_banks;
  logic [1:0]                           later_last;

  logic [LANES-1:0]                     head_group;
  logic [LANES-1:0][45:0]               head_address;
  logic [LANES-1:0][2:0]                head_word;

  logic [1:0][SECTORS-1:0][LINE_BITS-3:0] offer_line;
  logic [1:0][SECTOR_BITS-1:0]          offer_data;
  logic [1:0][SECTOR_BITS/8-1:0]        offer_mask;

  // partitions that a group of lanes reads or writes, and the tag bank of each
  function automatic logic [SECTORS-1:0] group_sectors(logic [LANES-1:0] group, logic [LANES-1:0][45:0] address);
    group_sectors = '0;
    for (int i = 0; i < LANES; i++) begin
      group_sectors[address[i][4:3]] |= group[i];
    end
  endfunction

  function automatic logic [SECTORS-1:0][1:0] group_banks(logic [LANES-1:0] group, logic [LANES-1:0][45:0] address);
    group_banks = '0;
    for (int i = 0; i < LANES; i++) begin
      group_banks[address[i][4:3]] |= group[i] ? address[i][6:5] : 2'b00;
    end
  endfunction

  // accept stage
  // The accept stage runs on the free clock, because a request can arrive in any
  // cycle in which the coalescer's own clock is stopped. Its register loads only
  // on a taken request, so that it does not toggle while the port is idle.
  // bits [1:0] of a lane address select a byte of the word, which the cache does not use
  logic [LANES*2-1:0] unused_byte_address;

  for (genvar i = 0; i < LANES; i++) begin : g_request
    assign request_address[i] = req_addr[ADDR_BITS*i+2 +: 46];
    assign unused_byte_address[2*i +: 2] = req_addr[ADDR_BITS*i +: 2];
  end

  // lane pairs on one line or sector
  // The address compares of the 120 lane pairs run in the request's own cycle, from
  // the pins, and are registered with the request, because the match stage has no
  // time for them ahead of the group choice. Each compare is registered in four
  // parts, the line address bits [45:32], [31:18] and [17:5] and the sector bits
  // [4:3], so that the input cycle holds an XNOR and two levels of AND behind the
  // pins' fan-out, and the match stage joins the parts with one AND.
  for (genvar i = 1; i < LANES; i++) begin : g_pair_row
    for (genvar j = 0; j < i; j++) begin : g_pair
      assign request_pair_parts[0][i * (i - 1) / 2 + j] = request_address[i][45:32] == request_address[j][45:32];
      assign request_pair_parts[1][i * (i - 1) / 2 + j] = request_address[i][31:18] == request_address[j][31:18];
      assign request_pair_parts[2][i * (i - 1) / 2 + j] = request_address[i][17:5] == request_address[j][17:5];
      assign request_pair_parts[3][i * (i - 1) / 2 + j] = request_address[i][4:3] == request_address[j][4:3];
    end
  end

  assign accept_line_pairs = accept_pair_parts[0] & accept_pair_parts[1] & accept_pair_parts[2];
  assign accept_sector_pairs = accept_line_pairs & accept_pair_parts[3];

  assign accept_taken = req_valid & req_ready;
  assign accept_valid_next = accept_taken | (accept_valid & ~move);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= accept_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept_taken) begin
      accept_id <= req_id;
      accept_op <= req_op;
      accept_lanes <= req_lane_valid;
      accept_address <= request_address;
      accept_data <= req_data;
      accept_mask <= req_mask;
      accept_pair_parts <= request_pair_parts;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      store_accepted <= 1'b0;
    end else begin
      store_accepted <= accept_taken & (req_op == OP_STORE);
    end
  end

  // match stage
  for (genvar i = 0; i < LANES; i++) begin : g_low_address
    assign accept_low_address[i] = accept_address[i][6:0];
  end

  l1d_coalescer_match u_match (
    .op           (accept_op),
    .lanes        (accept_lanes),
    .line_pairs   (accept_line_pairs),
    .sector_pairs (accept_sector_pairs),
    .low_address  (accept_low_address),
    .mask         (accept_mask),
    .conflict     (match_conflict),
    .win          (match_win)
  );

  assign first_remaining = (accept_op == OP_CFG_READ || accept_op == OP_CFG_WRITE) ? LANES'(1) : accept_lanes;

  l1d_coalescer_choice u_first_choice (
    .remaining (first_remaining),
    .conflict  (match_conflict),
    .lanes     (first_group)
  );

  // An unused lane's sector bits are loaded as zero. The netlist decodes them into the partition selects
  // ahead of the lane's group bit, so the unknown address of an idle lane would reach the issue decision.
  for (genvar i = 0; i < LANES; i++) begin : g_first_address
    assign first_address[i] = {accept_address[i][45:5], first_remaining[i] ? accept_address[i][4:3] : 2'b00,
                               accept_address[i][2:0]};
  end

  // two match entries, the head one issuing
  // An entry is loaded only while it is empty, so no wide register waits for grp_ready.
  assign move = accept_valid & ~(entry_valid[0] & entry_valid[1]);
  assign head_valid = head ? entry_valid[1] : entry_valid[0];
  assign target = head_valid ? ~head : head;
  assign load[0] = move & ~target;
  assign load[1] = move & target;

  assign done = grp_ready & head_valid & grp_last;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_valid_next[k] = load[k] | (entry_valid[k] & ~(done & (head == 1'(k))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      head <= head ^ done;
    end
  end

  // A taken group that is not the last sets entry_step, and in the next cycle the
  // entry offers the group that it chose a cycle ahead in entry_after. grp_ready thus
  // steers only the entry flags, the head, entry_step and req_ready.
  // The partitions, tag banks and last flag of the following group are registered
  // with it, and those of the held group are decoded from entry_group alone, so that
  // entry_step only selects between the two at the end of the path into the issue
  // decision. Only the crossbar, the lines and the store bytes need the lanes.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (load[k]) begin
        entry_id[k] <= accept_id;
        entry_op[k] <= accept_op;
        entry_conflict[k] <= match_conflict;
        entry_address[k] <= first_address;
        entry_win[k] <= match_win;
        entry_data[k] <= accept_data;
      end
    end

    assign entry_access[k] = (entry_op[k] == OP_LOAD) | (entry_op[k] == OP_STORE);
    assign current_remaining[k] = entry_step[k] ? entry_remaining[k] & ~entry_group[k] : entry_remaining[k];
    assign current_group[k] = entry_step[k] ? entry_after[k] : entry_group[k];
    assign held_sectors[k] = entry_access[k] ? group_sectors(entry_group[k], entry_address[k]) : '0;
    assign held_banks[k] = entry_access[k] ? group_banks(entry_group[k], entry_address[k]) : '0;
    assign held_last[k] = ~|(entry_remaining[k] & ~entry_group[k]);
    assign current_sectors[k] = entry_step[k] ? entry_after_sectors[k] : held_sectors[k];
    assign current_banks[k] = entry_step[k] ? entry_after_banks[k] : held_banks[k];
    assign current_last[k] = entry_step[k] ? entry_after_last[k] : held_last[k];

    l1d_coalescer_choice u_later_choice (
      .remaining (current_remaining[k] & ~current_group[k]),
      .conflict  (entry_conflict[k]),
      .lanes     (later_group[k])
    );

    assign later_sectors[k] = entry_access[k] ? group_sectors(later_group[k], entry_address[k]) : '0;
    assign later_banks[k] = entry_access[k] ? group_banks(later_group[k], entry_address[k]) : '0;
    assign later_last[k] = ~|(current_remaining[k] & ~current_group[k] & ~later_group[k]);

    always_ff @(posedge clk) begin
      if (load[k]) begin
        entry_remaining[k] <= first_remaining;
        entry_group[k] <= first_group;
      end else begin
        entry_remaining[k] <= current_remaining[k];
        entry_group[k] <= current_group[k];
      end
      entry_after[k] <= later_group[k];
      entry_after_sectors[k] <= later_sectors[k];
      entry_after_banks[k] <= later_banks[k];
      entry_after_last[k] <= later_last[k];
      entry_step[k] <= grp_ready & entry_valid[k] & (head == 1'(k)) & ~current_last[k];
    end

    // lanes of the offered group by partition, none for configuration
    for (genvar p = 0; p < SECTORS; p++) begin : g_partition
      for (genvar i = 0; i < LANES; i++) begin : g_lane
        assign current_select[k][p][i] = current_group[k][i] & (entry_address[k][i][4:3] == 2'(p)) & entry_access[k];
      end
    end
  end

  // request port
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_enable & ~(accept_valid_next & entry_valid_next[0] & entry_valid_next[1]);
    end
  end

  // offered group
  assign head_group = head ? current_group[1] : current_group[0];
  assign head_address = head ? entry_address[1] : entry_address[0];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign head_word[i] = head_address[i][2:0];
    assign grp_lane_sector[2*i +: 2] = head_address[i][4:3];
  end

  // The lines and store bytes are merged in each entry and the head selects the
  // merged fields last, so that the head register drives one select per output bit
  // at the end of the path.
  for (genvar k = 0; k < 2; k++) begin : g_offer
    logic [LANES-1:0][2:0]           word;
    logic [LANES-1:0][LINE_BITS-3:0] line;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign word[i] = entry_address[k][i][2:0];
      assign line[i] = entry_address[k][i][45:7];
    end

    l1d_coalescer_group #(
      .LINE_WIDTH (LINE_BITS - 2)
    ) u_group (
      .select      (current_select[k]),
      .lanes       (current_group[k]),
      .word        (word),
      .line        (line),
      .win         (entry_win[k]),
      .data        (entry_data[k]),
      .sector_line (offer_line[k]),
      .store_data  (offer_data[k]),
      .store_mask  (offer_mask[k])
    );
  end

  for (genvar p = 0; p < SECTORS; p++) begin : g_line
    assign grp_sector_line[p*LINE_BITS+2 +: LINE_BITS-2] = head ? offer_line[1][p] : offer_line[0][p];
    assign grp_sector_line[p*LINE_BITS +: 2] = head ? current_banks[1][p] : current_banks[0][p];
  end
  assign grp_store_data = head ? offer_data[1] : offer_data[0];
  assign grp_store_mask = head ? offer_mask[1] : offer_mask[0];

  assign grp_valid = head_valid;
  assign grp_id = head ? entry_id[1] : entry_id[0];
  assign grp_op = head ? entry_op[1] : entry_op[0];
  assign grp_last = head ? current_last[1] : current_last[0];
  assign grp_lane_valid = head_group;
  assign grp_lane_word = head_word;
  assign grp_sector_valid = head ? current_sectors[1] : current_sectors[0];
  assign grp_cfg_offset = head_address[0][5:0];
  assign grp_cfg_data = head ? entry_data[1][0] : entry_data[0][0];

endmodule
