module l1d_l2req_queue
  import erne_l1d_pkg::*;
(
  input  logic         clk,
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic         push_op,
  input  logic [42:0]  push_addr,
  input  logic [31:0]  push_mask,
  input  logic [255:0] push_data,
  input  logic [2:0]   push_entry,
  output logic [3:0]   free_slots,

  output logic         l2req_valid,
  output logic         l2req_op,
  output logic [42:0]  l2req_addr,
  output logic [31:0]  l2req_mask,
  output logic [255:0] l2req_data,
  output logic [2:0]   l2req_entry,
  input  logic         l2req_credit,
  output logic         write_sent
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // the L2 grants at most 16 credits that are not yet used
  localparam int CREDIT_BITS = 5;

  // storage
  logic                  queue_op [DEPTH];
  logic [42:0]           queue_addr [DEPTH];
  logic [31:0]           queue_mask [DEPTH];
  logic [255:0]          queue_data [DEPTH];
  logic [2:0]            queue_entry [DEPTH];

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [3:0]            free_next;

  // credits
  logic                  credit_taken;
  logic [CREDIT_BITS-1:0] credit_count;

  logic                  push;
  logic                  send;

  assign push = push_valid & (free_slots != '0);
  assign send = (free_slots != 4'(DEPTH)) & (credit_count != '0);
  assign free_next = free_slots - 4'(push) + 4'(send);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_op[write_index] <= push_op;
      queue_addr[write_index] <= push_addr;
      queue_mask[write_index] <= push_mask;
      queue_data[write_index] <= push_data;
      queue_entry[write_index] <= push_entry;
    end
  end

  // pointers, credits and free slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      free_slots <= 4'(DEPTH);
      credit_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (send) begin
        read_index <= read_index + 1'b1;
      end
      free_slots <= free_next;
      credit_count <= credit_count + CREDIT_BITS'(credit_taken) - CREDIT_BITS'(send);
    end
  end

  // The credit pin register runs on the free clock, because the L2 grants credits
  // in any cycle, also while the queue's own clock is stopped.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_taken <= 1'b0;
    end else begin
      credit_taken <= l2req_credit;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2req_valid <= 1'b0;
      l2req_op <= L2_READ;
      write_sent <= 1'b0;
    end else begin
      l2req_valid <= send;
      if (send) begin
        l2req_op <= queue_op[read_index];
      end
      write_sent <= send & (queue_op[read_index] == L2_WRITE);
    end
  end

  // the head is loaded in every cycle, with no hold, because l2req_valid qualifies it
  always_ff @(posedge clk) begin
    l2req_addr <= queue_addr[read_index];
    l2req_mask <= queue_mask[read_index];
    l2req_data <= queue_data[read_index];
    l2req_entry <= queue_entry[read_index];
  end

endmodule
