module l1d_store_buffer
  import erne_l1d_pkg::*;
#(
  localparam int SLOTS = 4,
  localparam int READS = MISS_ENTRIES * SECTORS
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  // store bytes of the group offered at issue
  input  logic                              grp_store,
  input  logic [SECTOR_BITS-1:0]            grp_store_data,
  input  logic [SECTOR_BITS/8-1:0]          grp_store_mask,
  output logic                              slot_free,
  output logic [1:0]                        slot_next,
  input  logic                              slot_take,

  // store bytes for the partition command
  input  logic [1:0]                        compare_slot,
  output logic [SECTOR_BITS-1:0]            cmd_store_data,
  output logic [SECTOR_BITS/8-1:0]          cmd_store_mask,

  // write-through decided at compare
  input  logic                              done_valid,
  input  logic [1:0]                        done_slot,
  input  logic                              done_send,
  input  logic [42:0]                       done_address,

  // reads of the miss table
  input  logic [READS-1:0]                  read_pending,
  input  logic [READS-1:0]                  read_sendable,
  input  logic [MISS_ENTRIES*LINE_BITS-1:0] entry_line,
  output logic                              read_send,
  output logic [4:0]                        read_send_index,
  output logic [SLOTS-1:0]                  write_pending,

  // L2 request queue
  output logic                              push_valid,
  output logic                              push_op,
  output logic [42:0]                       push_addr,
  output logic [31:0]                       push_mask,
  output logic [255:0]                      push_data,
  output logic [2:0]                        push_entry,
  input  logic [3:0]                        free_slots,

  output logic                              busy
);

  logic [SLOTS-1:0]                    allocated;
  logic [SLOTS-1:0]                    waiting;
  logic [SLOTS-1:0][SECTOR_BITS-1:0]   data;
  logic [SLOTS-1:0][SECTOR_BITS/8-1:0] mask;
  logic [SLOTS-1:0][42:0]              address;
  logic [SLOTS-1:0][SLOTS-1:0]         after_writes;
  logic [SLOTS-1:0][READS-1:0]         after_reads;

  // a taken store gets the lowest free slot
  always_comb begin
    slot_free = allocated != '1;
    slot_next = '0;
    for (int w = SLOTS - 1; w >= 0; w--) begin
      if (!allocated[w]) begin
        slot_next = 2'(w);
      end
    end
  end

  // The offered bytes are registered at issue and written into the slot one edge later, at edge 3, from
  // registers alone, because the coalescer's head select reaches them late. The slot is read first at edge 4.
  logic                     group_staged;
  logic [1:0]               group_staged_slot;
  logic [SECTOR_BITS-1:0]   group_staged_data;
  logic [SECTOR_BITS/8-1:0] group_staged_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_staged <= 1'b0;
      group_staged_slot <= '0;
    end else begin
      group_staged <= slot_take;
      group_staged_slot <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    group_staged_data <= grp_store_data;
    group_staged_mask <= grp_store_mask;
  end

  always_ff @(posedge clk) begin
    if (group_staged) begin
      data[group_staged_slot] <= group_staged_data;
      mask[group_staged_slot] <= group_staged_mask;
    end
  end

  assign cmd_store_data = data[compare_slot];
  assign cmd_store_mask = mask[compare_slot];

  // reads and writes leave in the order in which the pipeline decided them
  logic [SLOTS-1:0] write_ready;
  logic             write_go;
  logic [1:0]       write_index;
  logic             read_go;
  logic [4:0]       read_index;
  logic             room;

  // push decision registered ahead of the queue's slot write
  logic             push_staged;
  logic             push_staged_write;
  logic [1:0]       push_staged_slot;
  logic [4:0]       push_staged_read;

  // the staged push holds a queue place that free_slots does not count yet
  assign room = free_slots > 4'(push_staged);

  always_comb begin
    for (int w = 0; w < SLOTS; w++) begin
      write_ready[w] = waiting[w] && (after_writes[w] & waiting) == '0 && (after_reads[w] & read_pending) == '0;
    end
    write_go = write_ready != '0 && room;
    write_index = '0;
    for (int w = SLOTS - 1; w >= 0; w--) begin
      if (write_ready[w]) begin
        write_index = 2'(w);
      end
    end
    read_index = '0;
    for (int r = READS - 1; r >= 0; r--) begin
      if (read_sendable[r]) begin
        read_index = 5'(r);
      end
    end
    read_go = !write_go && read_sendable != '0 && room;
  end

  assign read_send = read_go;
  assign read_send_index = read_index;
  assign write_pending = waiting;

  // The queue takes the push one edge after the decision, through selects from these registers. The slot's bytes
  // and the entry's line hold for that cycle, because a freed slot is written again at that edge at the earliest
  // and an entry lives until its fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_staged <= 1'b0;
      push_staged_write <= 1'b0;
      push_staged_slot <= '0;
      push_staged_read <= '0;
    end else begin
      push_staged <= write_go || read_go;
      push_staged_write <= write_go;
      push_staged_slot <= write_index;
      push_staged_read <= read_index;
    end
  end

  always_comb begin
    push_valid = push_staged;
    push_op = push_staged_write ? L2_WRITE : L2_READ;
    push_addr = push_staged_write ? address[push_staged_slot]
                                  : {entry_line[push_staged_read[4:2]*LINE_BITS +: LINE_BITS], push_staged_read[1:0]};
    push_mask = push_staged_write ? mask[push_staged_slot] : '0;
    push_data = push_staged_write ? data[push_staged_slot] : '0;
    push_entry = push_staged_write ? 3'd0 : push_staged_read[4:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      waiting <= '0;
    end else begin
      if (slot_take) begin
        allocated[slot_next] <= 1'b1;
      end
      if (done_valid) begin
        if (done_send) begin
          waiting[done_slot] <= 1'b1;
        end else begin
          allocated[done_slot] <= 1'b0;
        end
      end
      if (write_go) begin
        waiting[write_index] <= 1'b0;
        allocated[write_index] <= 1'b0;
      end
    end
  end

  // a read or write that has left is forgotten before its place is used again
  always_ff @(posedge clk) begin
    for (int w = 0; w < SLOTS; w++) begin
      after_writes[w] <= after_writes[w] & waiting;
      after_reads[w] <= after_reads[w] & read_pending;
    end
    if (done_valid && done_send) begin
      address[done_slot] <= done_address;
      after_writes[done_slot] <= waiting;
      after_reads[done_slot] <= read_pending;
    end
  end

  assign busy = allocated != '0 || grp_store || read_pending != '0 || push_staged || group_staged;

endmodule
