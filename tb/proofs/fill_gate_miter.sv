module fill_gate_miter
  import erne_l1d_pkg::*;
#(
  localparam int RECORD_SLOTS = 8
)
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              reset_tail,

  input  logic                              invalidate_request,
  input  logic                              request_busy,
  input  logic                              clear_take,

  input  logic                              fill_valid,
  input  logic [2:0]                        fill_entry,
  input  logic [1:0]                        fill_sector,
  input  logic [SECTOR_BITS-1:0]            fill_data,
  input  logic [MISS_ENTRIES-1:0]           entry_valid,
  input  logic [MISS_ENTRIES-1:0]           entry_ready,
  input  logic [MISS_ENTRIES*LINE_BITS-1:0] entry_line,
  input  logic [MISS_ENTRIES*7-1:0]         entry_set,
  input  logic [MISS_ENTRIES*2-1:0]         entry_way,
  input  logic [MISS_ENTRIES*SECTORS-1:0]   entry_valid_mask,
  input  logic [MISS_ENTRIES*SECTORS-1:0]   entry_stale,
  input  logic [MISS_ENTRIES-1:0]           entry_fenced,
  input  logic [RECORD_SLOTS-1:0]           record_match,
  input  logic [3:0]                        bank_reserved_next,
  input  logic                              issue_store,
  input  logic [1:0]                        issue_store_partition,
  input  logic                              issue_store_row,
  input  logic                              lookup_store,
  input  logic [1:0]                        lookup_store_partition,
  input  logic [6:0]                        lookup_store_set,
  input  logic [1:0]                        offered_store_partition,
  input  logic [6:0]                        offered_store_set,
  input  logic [2:0]                        issue_fill_miss,
  input  logic [1:0]                        issue_fill_partition,

  output logic                              same,
  output logic                              held
);

  // the tag clear gives the credit grant and holds the gate open while it runs
  logic clear_valid;
  logic [4:0] clear_row;
  logic request_block;
  logic fence_all;
  logic filter_clear;
  logic clear_busy;
  logic invalidate_busy;
  logic accept_enable;
  logic reset_done;

  l1d_clear u_clear (
    .clk(clk_core),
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

  // gate enable register of the top; the raw reset sets it before rst_n falls
  logic fill_enable;
  logic gate_open [2];
  logic busy [2];

  always_ff @(posedge clk_core) begin
    fill_enable <= !rst_n || reset_tail || busy[0] || fill_valid || request_block;
  end

  assign gate_open[0] = fill_enable || !rst_n;
  assign gate_open[1] = 1'b1;

  // copy 0 behind the gate as written, copy 1 with the gate always open
  logic [SECTORS-1:0]        fill_credit [2];
  logic [SECTORS-1:0]        part_fill_valid [2];
  logic [ENTRY_BITS-1:0]     part_fill_entry [2];
  logic [SECTOR_BITS-1:0]    part_fill_data [2];
  logic [2:0]                record_query_miss [2];
  logic [1:0]                record_query_sector [2];
  logic                      fill_op_valid [2];
  logic                      fill_op_first [2];
  logic                      fill_op_write [2];
  logic [1:0]                fill_op_partition [2];
  logic [ENTRY_BITS-1:0]     fill_op_buffer [2];
  logic [2:0]                fill_op_miss [2];
  logic [6:0]                fill_op_set [2];
  logic [1:0]                fill_op_way [2];
  logic [4:0]                fill_op_record [2];
  logic                      fill_op_release [2];
  logic [TAG_WORD_BITS-1:0]  fill_tag [2];
  logic [4:0]                first_record [2];
  logic                      first_release [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    l1d_fill_input_enabled u_fill (
      .clk(clk_core),
      .clk_core(clk_core),
      .gate_open(gate_open[copy]),
      .rst_n(rst_n),
      .grant_enable(reset_done),
      .fill_valid(fill_valid),
      .fill_entry(fill_entry),
      .fill_sector(fill_sector),
      .fill_data(fill_data),
      .fill_credit(fill_credit[copy]),
      .part_fill_valid(part_fill_valid[copy]),
      .part_fill_entry(part_fill_entry[copy]),
      .part_fill_data(part_fill_data[copy]),
      .entry_valid(entry_valid),
      .entry_ready(entry_ready),
      .entry_line(entry_line),
      .entry_set(entry_set),
      .entry_way(entry_way),
      .entry_valid_mask(entry_valid_mask),
      .entry_stale(entry_stale),
      .entry_fenced(entry_fenced),
      .record_query_miss(record_query_miss[copy]),
      .record_query_sector(record_query_sector[copy]),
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
      .fill_op_valid(fill_op_valid[copy]),
      .fill_op_first(fill_op_first[copy]),
      .fill_op_write(fill_op_write[copy]),
      .fill_op_partition(fill_op_partition[copy]),
      .fill_op_buffer(fill_op_buffer[copy]),
      .fill_op_miss(fill_op_miss[copy]),
      .fill_op_set(fill_op_set[copy]),
      .fill_op_way(fill_op_way[copy]),
      .issue_fill_miss(issue_fill_miss),
      .issue_fill_partition(issue_fill_partition),
      .fill_tag(fill_tag[copy]),
      .fill_op_record(fill_op_record[copy]),
      .fill_op_release(fill_op_release[copy]),
      .first_record(first_record[copy]),
      .first_release(first_release[copy]),
      .busy(busy[copy])
    );
  end

  // state that the two copies share; the release stages and the ready copies are compared only where they are used
  logic release_same;
  logic ready_same;

  always_comb begin
    release_same = 1'b1;
    for (int d = 0; d < 4; d++) begin
      if (g_copy[0].u_fill.release_valid[d]
          && (g_copy[0].u_fill.release_sector[d] != g_copy[1].u_fill.release_sector[d]
              || g_copy[0].u_fill.release_buffer[d] != g_copy[1].u_fill.release_buffer[d])) begin
        release_same = 1'b0;
      end
    end
    ready_same = 1'b1;
    for (int s = 0; s < SECTORS; s++) begin
      for (int k = 0; k < FILL_ENTRIES - 1; k++) begin
        if (g_copy[0].u_fill.buffer_pending[s][k]
            && g_copy[0].u_fill.buffer_ready[s][k] != g_copy[1].u_fill.buffer_ready[s][k]) begin
          ready_same = 1'b0;
        end
      end
    end
  end

  assign held = g_copy[0].u_fill.beat_valid == g_copy[1].u_fill.beat_valid
             && g_copy[0].u_fill.beat_miss == g_copy[1].u_fill.beat_miss
             && g_copy[0].u_fill.beat_sector == g_copy[1].u_fill.beat_sector
             && g_copy[0].u_fill.beat_data == g_copy[1].u_fill.beat_data
             && g_copy[0].u_fill.state == g_copy[1].u_fill.state
             && g_copy[0].u_fill.remaining == g_copy[1].u_fill.remaining
             && g_copy[0].u_fill.rotate == g_copy[1].u_fill.rotate
             && g_copy[0].u_fill.active_miss == g_copy[1].u_fill.active_miss
             && g_copy[0].u_fill.active_sector == g_copy[1].u_fill.active_sector
             && g_copy[0].u_fill.active_buffer == g_copy[1].u_fill.active_buffer
             && g_copy[0].u_fill.release_valid == g_copy[1].u_fill.release_valid
             && release_same
             && g_copy[0].u_fill.buffer_free == g_copy[1].u_fill.buffer_free
             && g_copy[0].u_fill.buffer_pending == g_copy[1].u_fill.buffer_pending
             && g_copy[0].u_fill.buffer_miss == g_copy[1].u_fill.buffer_miss
             && g_copy[0].u_fill.buffer_set == g_copy[1].u_fill.buffer_set
             && g_copy[0].u_fill.buffer_way == g_copy[1].u_fill.buffer_way
             && ready_same
             && g_copy[0].u_fill.granted == g_copy[1].u_fill.granted
             && g_copy[0].u_fill.owed == g_copy[1].u_fill.owed
             && g_copy[0].u_fill.fill_credit == g_copy[1].u_fill.fill_credit
             && (gate_open[0] || !busy[0]);

  // every output in every cycle
  assign same = fill_credit[0] == fill_credit[1]
             && part_fill_valid[0] == part_fill_valid[1]
             && part_fill_entry[0] == part_fill_entry[1]
             && part_fill_data[0] == part_fill_data[1]
             && record_query_miss[0] == record_query_miss[1]
             && record_query_sector[0] == record_query_sector[1]
             && fill_op_valid[0] == fill_op_valid[1]
             && fill_op_first[0] == fill_op_first[1]
             && fill_op_write[0] == fill_op_write[1]
             && fill_op_partition[0] == fill_op_partition[1]
             && fill_op_buffer[0] == fill_op_buffer[1]
             && fill_op_miss[0] == fill_op_miss[1]
             && fill_op_set[0] == fill_op_set[1]
             && fill_op_way[0] == fill_op_way[1]
             && fill_op_record[0] == fill_op_record[1]
             && fill_op_release[0] == fill_op_release[1]
             && fill_tag[0] == fill_tag[1]
             && first_record[0] == first_record[1]
             && first_release[0] == first_release[1]
             && busy[0] == busy[1];

endmodule
