module l1d_replay_queue
  import erne_l1d_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int VLINE_BITS = 39,
  localparam int DEPTH = 4
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  // compare register and what the miss table could not take
  input  logic                              compare_request,
  input  logic                              compare_from_replay,
  input  logic [ID_BITS-1:0]                compare_id,
  input  logic [1:0]                        compare_op,
  input  logic                              compare_last,
  input  logic [LANES-1:0]                  compare_lane_valid,
  input  logic [LANES*2-1:0]                compare_lane_sector,
  input  logic [LANES*3-1:0]                compare_lane_word,
  input  logic [SECTORS*2-1:0]              compare_sector_bank,
  input  logic [BANKS*VLINE_BITS-1:0]       compare_line_address,
  input  logic [1:0]                        compare_store_slot,
  input  logic                              replay_valid,
  input  logic [SECTORS-1:0]                replay_sectors,
  input  logic                              replay_wait_tlb,
  input  logic                              replay_wait_free,

  // events that let the head go again
  input  logic                              refill_done,
  input  logic                              space_freed,

  // head towards the issue stage
  output logic                              head_valid,
  output logic                              pending,
  output logic [ID_BITS-1:0]                head_id,
  output logic [1:0]                        head_op,
  output logic                              head_last,
  output logic [LANES-1:0]                  head_lane_valid,
  output logic [LANES*2-1:0]                head_lane_sector,
  output logic [LANES*3-1:0]                head_lane_word,
  output logic [SECTORS-1:0]                head_sector_valid,
  output logic [SECTORS*2-1:0]              head_sector_bank,
  output logic [BANKS-1:0]                  head_line_valid,
  output logic [BANKS*VLINE_BITS-1:0]       head_line_address,
  output logic [1:0]                        head_store_slot,
  input  logic                              head_issue
);

  logic [DEPTH-1:0][ID_BITS-1:0]          entry_id;
  logic [DEPTH-1:0][1:0]                  entry_op;
  logic [DEPTH-1:0]                       entry_last;
  logic [DEPTH-1:0][LANES-1:0]            entry_lane_valid;
  logic [DEPTH-1:0][LANES*2-1:0]          entry_lane_sector;
  logic [DEPTH-1:0][LANES*3-1:0]          entry_lane_word;
  logic [DEPTH-1:0][SECTORS-1:0]          entry_sector_valid;
  logic [DEPTH-1:0][SECTORS*2-1:0]        entry_sector_bank;
  logic [DEPTH-1:0][BANKS*VLINE_BITS-1:0] entry_line_address;
  logic [DEPTH-1:0][1:0]                  entry_store_slot;
  logic [DEPTH-1:0]                       entry_wait_tlb;
  logic [DEPTH-1:0]                       entry_wait_free;

  logic [1:0] head;
  logic [2:0] count;
  logic       in_flight;
  logic       refill_seen;
  logic       free_seen;

  // the head keeps its place while it is in flight, so stores never pass older loads
  logic       push;
  logic       update;
  logic       pop;
  logic [1:0] write_index;

  always_comb begin
    push = compare_request && !compare_from_replay && replay_valid;
    update = compare_request && compare_from_replay && replay_valid;
    pop = compare_request && compare_from_replay && !replay_valid;
    write_index = compare_from_replay ? head : head + count[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      in_flight <= 1'b0;
      refill_seen <= 1'b0;
      free_seen <= 1'b0;
    end else begin
      if (push) begin
        count <= count + 3'd1;
      end else if (pop) begin
        count <= count - 3'd1;
        head <= head + 2'd1;
      end
      if (head_issue) begin
        in_flight <= 1'b1;
      end else if (update || pop) begin
        in_flight <= 1'b0;
      end
      if (head_issue) begin
        refill_seen <= refill_done;
        free_seen <= space_freed;
      end else begin
        refill_seen <= refill_seen || refill_done;
        free_seen <= free_seen || space_freed;
      end
    end
  end

  // Every request at the compare stage is written into the place that it would take, so that the wide write
  // enables do not wait for the replay decision. A place written without a push or an update is free or is the
  // head being removed, and nobody reads it, because a fifth request is never in flight. Only the sector mask
  // waits for the decision, and the remaining lanes and lines are formed from it at the head.
  always_ff @(posedge clk) begin
    if (compare_request) begin
      entry_id[write_index] <= compare_id;
      entry_op[write_index] <= compare_op;
      entry_last[write_index] <= compare_last;
      entry_lane_valid[write_index] <= compare_lane_valid;
      entry_lane_sector[write_index] <= compare_lane_sector;
      entry_lane_word[write_index] <= compare_lane_word;
      entry_sector_valid[write_index] <= replay_sectors;
      entry_sector_bank[write_index] <= compare_sector_bank;
      entry_line_address[write_index] <= compare_line_address;
      entry_store_slot[write_index] <= compare_store_slot;
      entry_wait_tlb[write_index] <= replay_wait_tlb;
      entry_wait_free[write_index] <= replay_wait_free;
    end
  end

  always_comb begin
    pending = count != '0;
    head_valid = pending && !in_flight && (!entry_wait_tlb[head] || refill_seen) && (!entry_wait_free[head] || free_seen);
    head_id = entry_id[head];
    head_op = entry_op[head];
    head_last = entry_last[head];
    for (int l = 0; l < LANES; l++) begin
      head_lane_valid[l] = entry_lane_valid[head][l] && entry_sector_valid[head][entry_lane_sector[head][l*2 +: 2]];
    end
    head_lane_sector = entry_lane_sector[head];
    head_lane_word = entry_lane_word[head];
    head_sector_valid = entry_sector_valid[head];
    head_sector_bank = entry_sector_bank[head];
    for (int b = 0; b < BANKS; b++) begin
      head_line_valid[b] = 1'b0;
      for (int p = 0; p < SECTORS; p++) begin
        if (entry_sector_valid[head][p] && entry_sector_bank[head][p*2 +: 2] == 2'(b)) begin
          head_line_valid[b] = 1'b1;
        end
      end
    end
    head_line_address = entry_line_address[head];
    head_store_slot = entry_store_slot[head];
  end

endmodule
