module l1d_fill_input
  import erne_l1d_pkg::*;
#(
  localparam int RECORD_SLOTS = 8,
  localparam int CREDITED = FILL_ENTRIES - 1,
  localparam int RELEASE_DELAY = 4
)
(
  input  logic                              clk,
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              grant_enable,

  // fill port
  input  logic                              fill_valid,
  input  logic [2:0]                        fill_entry,
  input  logic [1:0]                        fill_sector,
  input  logic [SECTOR_BITS-1:0]            fill_data,
  output logic [SECTORS-1:0]                fill_credit,

  // broadcast to the partitions
  output logic [SECTORS-1:0]                part_fill_valid,
  output logic [ENTRY_BITS-1:0]             part_fill_entry,
  output logic [SECTOR_BITS-1:0]            part_fill_data,

  // miss table
  input  logic [MISS_ENTRIES-1:0]           entry_valid,
  input  logic [MISS_ENTRIES-1:0]           entry_ready,
  input  logic [MISS_ENTRIES*LINE_BITS-1:0] entry_line,
  input  logic [MISS_ENTRIES*7-1:0]         entry_set,
  input  logic [MISS_ENTRIES*2-1:0]         entry_way,
  input  logic [MISS_ENTRIES*SECTORS-1:0]   entry_valid_mask,
  input  logic [MISS_ENTRIES*SECTORS-1:0]   entry_stale,
  input  logic [MISS_ENTRIES-1:0]           entry_fenced,
  output logic [2:0]                        record_query_miss,
  output logic [1:0]                        record_query_sector,
  input  logic [RECORD_SLOTS-1:0]           record_match,

  // hazards of the issue stage for the next slot
  input  logic [3:0]                        bank_reserved_next,
  input  logic                              issue_store,
  input  logic [1:0]                        issue_store_partition,
  input  logic                              issue_store_row,
  input  logic                              lookup_store,
  input  logic [1:0]                        lookup_store_partition,
  input  logic [6:0]                        lookup_store_set,
  input  logic [1:0]                        offered_store_partition,
  input  logic [6:0]                        offered_store_set,

  // fill operation for the issue stage
  output logic                              fill_op_valid,
  output logic                              fill_op_first,
  output logic                              fill_op_write,
  output logic [1:0]                        fill_op_partition,
  output logic [ENTRY_BITS-1:0]             fill_op_buffer,
  output logic [2:0]                        fill_op_miss,
  output logic [6:0]                        fill_op_set,
  output logic [1:0]                        fill_op_way,
  output logic [4:0]                        fill_op_record,
  output logic                              fill_op_release,

  // tag word of the fill operation in the issue register, for the tag write at edge 3
  input  logic [2:0]                        issue_fill_miss,
  input  logic [1:0]                        issue_fill_partition,
  output logic [TAG_WORD_BITS-1:0]          fill_tag,

  // first waiting request, one cycle after the first operation of a fill
  output logic [4:0]                        first_record,
  output logic                              first_release,

  output logic                              busy
);

  // pin registers
  // They run on the free clock, because the L2 sends a fill against a credit that it
  // may have held for any time, also while the unit's own clock is stopped.
  logic                   beat_valid;
  logic [2:0]             beat_miss;
  logic [1:0]             beat_sector;
  logic [SECTOR_BITS-1:0] beat_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill_valid) begin
      beat_miss <= fill_entry;
      beat_sector <= fill_sector;
      beat_data <= fill_data;
    end
  end

  // buffer entries of each column
  logic [SECTORS-1:0][CREDITED-1:0]       buffer_free;
  logic [SECTORS-1:0][CREDITED-1:0]       buffer_pending;
  logic [SECTORS-1:0][CREDITED-1:0][2:0]  buffer_miss;
  logic [ENTRY_BITS-1:0]                  beat_buffer;

  always_comb begin
    beat_buffer = '0;
    for (int k = CREDITED - 1; k >= 0; k--) begin
      if (buffer_free[beat_sector][k]) begin
        beat_buffer = ENTRY_BITS'(k);
      end
    end
    for (int s = 0; s < SECTORS; s++) begin
      part_fill_valid[s] = beat_valid && beat_sector == 2'(s);
    end
  end

  assign part_fill_entry = beat_buffer;
  assign part_fill_data = beat_data;

  // fill sequence: the first operation writes the row and answers one request, each further request gets a slot
  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_FIRST,
    SEQUENCE_RETURN
  } sequence_state_t;

  sequence_state_t       state;
  logic [2:0]            active_miss;
  logic [1:0]            active_sector;
  logic [ENTRY_BITS-1:0] active_buffer;
  logic [RECORD_SLOTS-1:0]    remaining;

  assign record_query_miss = active_miss;
  assign record_query_sector = active_sector;

  // lowest set bit from a prefix OR rather than an increment, which would map to a carry chain
  function automatic logic [RECORD_SLOTS-1:0] lowest(input logic [RECORD_SLOTS-1:0] mask);
    logic [RECORD_SLOTS-1:0] below;
    below[0] = 1'b0;
    for (int r = 1; r < RECORD_SLOTS; r++) begin
      below[r] = below[r-1] | mask[r-1];
    end
    return mask & ~below;
  endfunction

  function automatic logic [2:0] index_of(input logic [RECORD_SLOTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int r = 0; r < RECORD_SLOTS; r++) begin
      if (onehot[r]) begin
        index = 3'(r);
      end
    end
    return index;
  endfunction

  logic [RECORD_SLOTS-1:0] first_onehot;
  logic [RECORD_SLOTS-1:0] rest;
  logic [RECORD_SLOTS-1:0] return_mask;
  logic [RECORD_SLOTS-1:0] return_onehot;
  logic               return_valid;

  always_comb begin
    first_onehot = lowest(record_match);
    rest = record_match & ~first_onehot;
    first_record = {active_sector, index_of(first_onehot)};
    first_release = rest == '0;
    return_mask = state == SEQUENCE_FIRST ? rest : remaining;
    return_onehot = lowest(return_mask);
    return_valid = (state == SEQUENCE_FIRST || state == SEQUENCE_RETURN) && return_mask != '0;
  end

  // choice of the next fill among the buffered beats. Each buffer keeps the set and way of its miss entry from
  // the beat's arrival and a registered copy of the entry's ready bit, so the choice needs no lookup of the miss
  // table. The slot holds apply to every fill, also to one that will not write, to keep them off that lookup.
  logic [SECTORS-1:0][CREDITED-1:0][6:0] buffer_set;
  logic [SECTORS-1:0][CREDITED-1:0][1:0] buffer_way;
  logic [SECTORS-1:0][CREDITED-1:0]      buffer_ready;
  logic [SECTORS-1:0][CREDITED-1:0]      buffer_write;
  logic [SECTORS-1:0][CREDITED-1:0]      eligible;

  // The slot holds are registered one edge ahead, against the set that each buffer will hold: the compare-stage
  // write and write-back reservations, the store then at edge 4, and the store then at edge 3, whose write-back
  // hold covers its set. The store that enters the issue register at that edge is matched from the offered
  // group or replay head, and its match counts only while that store is in the issue register.
  logic [SECTORS-1:0][CREDITED-1:0]      slot_hold;
  logic [SECTORS-1:0][CREDITED-1:0]      offered_match;
  logic [SECTORS-1:0][CREDITED-1:0]      slot_hold_next;
  logic [SECTORS-1:0][CREDITED-1:0]      offered_match_next;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      for (int k = 0; k < CREDITED; k++) begin
        logic [6:0] set;
        set = buffer_set[s][k];
        if (beat_valid && beat_sector == 2'(s) && beat_buffer == ENTRY_BITS'(k)) begin
          set = entry_set[beat_miss*7 +: 7];
        end
        slot_hold_next[s][k] = bank_reserved_next[set[1:0]]
                            || (issue_store && issue_store_partition == 2'(s) && issue_store_row == set[0])
                            || (lookup_store && lookup_store_partition == 2'(s) && lookup_store_set == set);
        offered_match_next[s][k] = offered_store_partition == 2'(s) && offered_store_set == set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_hold <= '0;
      offered_match <= '0;
    end else begin
      slot_hold <= slot_hold_next;
      offered_match <= offered_match_next;
    end
  end

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      for (int k = 0; k < CREDITED; k++) begin
        buffer_write[s][k] = !entry_stale[buffer_miss[s][k]*SECTORS+s] && !entry_fenced[buffer_miss[s][k]];
        eligible[s][k] = buffer_pending[s][k] && buffer_ready[s][k] && !slot_hold[s][k]
                      && !(issue_store && offered_match[s][k]);
      end
    end
  end

  logic [1:0]                     rotate;
  logic                           candidate_valid;
  logic [1:0]                     candidate_sector;
  logic [ENTRY_BITS-1:0]          candidate_buffer;
  logic [2:0]                     candidate_miss;
  logic [6:0]                     candidate_set;
  logic [1:0]                     candidate_way;
  logic                           candidate_write;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_sector = '0;
    candidate_buffer = '0;
    for (int c = SECTORS - 1; c >= 0; c--) begin
      logic [1:0] s;
      s = rotate + 2'(c);
      for (int k = CREDITED - 1; k >= 0; k--) begin
        if (eligible[s][k]) begin
          candidate_valid = 1'b1;
          candidate_sector = s;
          candidate_buffer = ENTRY_BITS'(k);
        end
      end
    end
    candidate_miss = buffer_miss[candidate_sector][candidate_buffer];
    candidate_set = buffer_set[candidate_sector][candidate_buffer];
    candidate_way = buffer_way[candidate_sector][candidate_buffer];
    candidate_write = buffer_write[candidate_sector][candidate_buffer];
  end

  // fill operation offered to the issue stage
  logic start;

  always_comb begin
    start = candidate_valid && !return_valid && state != SEQUENCE_RETURN;
    fill_op_valid = start || return_valid;
    fill_op_first = !return_valid;
    fill_op_write = !return_valid && candidate_write;
    fill_op_partition = return_valid ? active_sector : candidate_sector;
    fill_op_buffer = return_valid ? active_buffer : candidate_buffer;
    fill_op_miss = return_valid ? active_miss : candidate_miss;
    fill_op_set = candidate_set;
    fill_op_way = candidate_way;
    fill_op_record = {active_sector, index_of(return_onehot)};
    fill_op_release = (return_mask & ~return_onehot) == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQUENCE_IDLE;
      remaining <= '0;
      rotate <= '0;
    end else begin
      if (return_valid) begin
        remaining <= return_mask & ~return_onehot;
        state <= (return_mask & ~return_onehot) != '0 ? SEQUENCE_RETURN : SEQUENCE_IDLE;
      end else if (start) begin
        state <= SEQUENCE_FIRST;
        rotate <= candidate_sector + 2'd1;
      end else begin
        state <= SEQUENCE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_miss <= candidate_miss;
      active_sector <= candidate_sector;
      active_buffer <= candidate_buffer;
    end
  end

  // the tag word is formed after the issue register, where the entry's line and valid bits are stable
  always_comb begin
    fill_tag = '0;
    fill_tag[PPN_BITS-1:0] = entry_line[issue_fill_miss*LINE_BITS+5 +: PPN_BITS];
    fill_tag[PPN_BITS +: SECTORS] = entry_valid_mask[issue_fill_miss*SECTORS +: SECTORS]
                                  | (SECTORS'(1) << issue_fill_partition);
  end

  // an entry is free again at edge 6 of its last use: the partition captures it at edge 7, and a new beat reaches
  // the entry two edges after the fill input register
  logic [RELEASE_DELAY-1:0]                 release_valid;
  logic [RELEASE_DELAY-1:0][1:0]            release_sector;
  logic [RELEASE_DELAY-1:0][ENTRY_BITS-1:0] release_buffer;
  logic                                     return_release;
  logic                                     first_done_release;

  assign return_release = return_valid && fill_op_release;
  assign first_done_release = state == SEQUENCE_FIRST && first_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid[0] <= return_release;
      release_valid[1] <= release_valid[0] || first_done_release;
      for (int d = 2; d < RELEASE_DELAY; d++) begin
        release_valid[d] <= release_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    release_sector[0] <= active_sector;
    release_buffer[0] <= active_buffer;
    if (release_valid[0]) begin
      release_sector[1] <= release_sector[0];
      release_buffer[1] <= release_buffer[0];
    end else begin
      release_sector[1] <= active_sector;
      release_buffer[1] <= active_buffer;
    end
    for (int d = 2; d < RELEASE_DELAY; d++) begin
      release_sector[d] <= release_sector[d-1];
      release_buffer[d] <= release_buffer[d-1];
    end
  end

  logic       freed;
  logic [1:0] freed_sector;
  logic [ENTRY_BITS-1:0] freed_buffer;

  assign freed = release_valid[RELEASE_DELAY-1];
  assign freed_sector = release_sector[RELEASE_DELAY-1];
  assign freed_buffer = release_buffer[RELEASE_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= '1;
      buffer_pending <= '0;
    end else begin
      if (beat_valid) begin
        buffer_free[beat_sector][beat_buffer] <= 1'b0;
        buffer_pending[beat_sector][beat_buffer] <= 1'b1;
      end
      if (start) begin
        buffer_pending[candidate_sector][candidate_buffer] <= 1'b0;
      end
      if (freed) begin
        buffer_free[freed_sector][freed_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer_miss[beat_sector][beat_buffer] <= beat_miss;
      buffer_set[beat_sector][beat_buffer] <= entry_set[beat_miss*7 +: 7];
      buffer_way[beat_sector][beat_buffer] <= entry_way[beat_miss*2 +: 2];
    end
  end

  // an entry's ready bit only rises while the entry lives, so the copy is late by one cycle at most
  always_ff @(posedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      for (int k = 0; k < CREDITED; k++) begin
        if (beat_valid && beat_sector == 2'(s) && beat_buffer == ENTRY_BITS'(k)) begin
          buffer_ready[s][k] <= entry_valid[beat_miss] && entry_ready[beat_miss];
        end else begin
          buffer_ready[s][k] <= entry_valid[buffer_miss[s][k]] && entry_ready[buffer_miss[s][k]];
        end
      end
    end
  end

  // credits: every credited entry once after the tag clear, then one per freed entry
  logic                                granted;
  logic [SECTORS-1:0][ENTRY_BITS:0]    owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      owed <= '0;
      fill_credit <= '0;
    end else begin
      for (int s = 0; s < SECTORS; s++) begin
        logic [ENTRY_BITS:0] next;
        next = owed[s];
        if (grant_enable && !granted) begin
          next = (ENTRY_BITS+1)'(CREDITED);
        end
        if (freed && freed_sector == 2'(s)) begin
          next = next + 1'b1;
        end
        fill_credit[s] <= next != '0;
        owed[s] <= next != '0 ? next - 1'b1 : next;
      end
      if (grant_enable) begin
        granted <= 1'b1;
      end
    end
  end

  assign busy = beat_valid || buffer_pending != '0 || state != SEQUENCE_IDLE || release_valid != '0
             || owed != '0 || fill_credit != '0 || (grant_enable && !granted);

endmodule
