module l1d_probe
  import erne_l1d_pkg::*;
#(
  localparam int QUEUE = 4,
  localparam int WAITING = 4
)
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              filter_clear,

  // line allocations of the miss table
  input  logic [MISS_ENTRIES-1:0]           job_valid,
  input  logic [MISS_ENTRIES*SECTORS-1:0]   job_mask,
  input  logic [MISS_ENTRIES*LINE_BITS-1:0] entry_line,
  input  logic [MISS_ENTRIES*7-1:0]         entry_set,
  output logic                              job_take,
  output logic [2:0]                        job_take_entry,
  output logic                              job_done,
  output logic [2:0]                        job_done_entry,

  // store misses
  input  logic                              store_job_valid,
  input  logic [LINE_BITS-1:0]              store_job_line,
  input  logic [SECTORS-1:0]                store_job_mask,
  output logic [2:0]                        store_job_free,
  output logic [3:0]                        store_job_busy,

  // synonym filter, one bit per group of synonym sets
  input  logic [31:0]                       filter_set,
  output logic [31:0]                       filter,

  // shootdown filter bit of each allocation
  output logic                              alloc_valid,
  output logic [6:0]                        alloc_set,
  output logic [PPN_BITS-1:0]               alloc_ppn,

  // reads of synonym sets through the issue stage
  output logic                              probe_valid,
  output logic [1:0]                        probe_bank,
  output logic [4:0]                        probe_row,
  output logic [PPN_BITS-1:0]               probe_page,
  output logic                              probe_last,
  input  logic                              probe_take,
  input  logic                              probe_done,

  output logic                              busy
);

  // synonym filter: a group is marked once a line was placed away from the set of its physical index
  always_ff @(posedge clk) begin
    if (!rst_n || filter_clear) begin
      filter <= '0;
    end else begin
      filter <= filter | filter_set;
    end
  end

  // store jobs
  // A new store job is registered first and checked against the queue in the next cycle, because it comes late
  // from the compare. It takes a place of the queue while registered, and starts from the register when the queue
  // is empty.
  logic                            staged_valid;
  logic [LINE_BITS-1:0]            staged_line;
  logic [SECTORS-1:0]              staged_mask;
  logic [QUEUE-1:0]                queue_valid;
  logic [QUEUE-1:0][LINE_BITS-1:0] queue_line;
  logic [QUEUE-1:0][SECTORS-1:0]   queue_mask;
  logic                            queue_push;
  logic                            queue_pop;
  logic                            duplicate;
  logic                            take_store;
  logic                            take_staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= store_job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_job_valid) begin
      staged_line <= store_job_line;
      staged_mask <= store_job_mask;
    end
  end

  always_comb begin
    duplicate = 1'b0;
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_valid[q] && queue_line[q] == staged_line && (staged_mask & ~queue_mask[q]) == '0) begin
        duplicate = 1'b1;
      end
    end
    take_staged = take_store && !queue_valid[0];
    queue_push = staged_valid && !duplicate && !take_staged;
  end

  // active job
  logic                 active_valid;
  logic                 active_store;
  logic [2:0]           active_entry;
  logic [LINE_BITS-1:0] active_line;
  logic [SECTORS-1:0]   active_remaining;

  // jobs whose last read is still in the pipeline
  logic [WAITING-1:0]      wait_valid;
  logic [WAITING-1:0]      wait_store;
  logic [WAITING-1:0][2:0] wait_entry;
  logic [WAITING-1:0][1:0] wait_bank;

  logic                    alloc_pick;
  logic [2:0]              alloc_entry;
  logic [SECTORS-1:0]      alloc_mask;

  always_comb begin
    alloc_pick = 1'b0;
    alloc_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (job_valid[e]) begin
        alloc_pick = 1'b1;
        alloc_entry = 3'(e);
      end
    end
    alloc_mask = job_mask[alloc_entry*SECTORS +: SECTORS];
  end

  // a store job goes first because loads of its bank wait for it
  logic take_alloc;
  logic wait_full;

  always_comb begin
    wait_full = wait_valid[WAITING-1];
    take_store = !active_valid && (queue_valid[0] || staged_valid) && !wait_full;
    take_alloc = !active_valid && !queue_valid[0] && !staged_valid && alloc_pick && !wait_full && !probe_done;
    queue_pop = take_store && queue_valid[0];
    job_take = take_alloc;
    job_take_entry = alloc_entry;
    alloc_valid = take_alloc;
    alloc_set = entry_set[alloc_entry*7 +: 7];
    alloc_ppn = entry_line[alloc_entry*LINE_BITS+5 +: PPN_BITS];
  end

  logic [SECTORS-1:0] read_onehot;
  logic [1:0]         read_set;
  logic               read_last;

  always_comb begin
    read_onehot = active_remaining & (~active_remaining + SECTORS'(1));
    read_set = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (read_onehot[s]) begin
        read_set = 2'(s);
      end
    end
    read_last = (active_remaining & ~read_onehot) == '0;
    probe_valid = active_valid;
    probe_bank = active_line[1:0];
    probe_row = {read_set, active_line[4:2]};
    probe_page = active_line[LINE_BITS-1 -: PPN_BITS];
    probe_last = read_last;
  end

  // completion: a job without reads is done at once, others when their last read reaches compare
  logic finished;

  assign finished = probe_take && read_last;

  always_comb begin
    job_done = 1'b0;
    job_done_entry = '0;
    if (take_alloc && alloc_mask == '0) begin
      job_done = 1'b1;
      job_done_entry = alloc_entry;
    end else if (probe_done && wait_valid[0] && !wait_store[0]) begin
      job_done = 1'b1;
      job_done_entry = wait_entry[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      active_valid <= 1'b0;
      wait_valid <= '0;
    end else begin
      // store job queue
      begin
        logic [QUEUE-1:0] next_valid;
        next_valid = queue_pop ? queue_valid >> 1 : queue_valid;
        if (queue_push) begin
          next_valid = {next_valid[QUEUE-2:0], 1'b1};
        end
        queue_valid <= next_valid;
      end
      if (take_store || (take_alloc && alloc_mask != '0)) begin
        active_valid <= 1'b1;
      end else if (finished) begin
        active_valid <= 1'b0;
      end
      begin
        logic [WAITING-1:0] next_wait;
        next_wait = probe_done ? wait_valid >> 1 : wait_valid;
        if (finished) begin
          next_wait = {next_wait[WAITING-2:0], 1'b1};
        end
        wait_valid <= next_wait;
      end
    end
  end

  always_ff @(posedge clk) begin
    begin
      logic [QUEUE-1:0][LINE_BITS-1:0] line_next;
      logic [QUEUE-1:0][SECTORS-1:0]   mask_next;
      logic [QUEUE-1:0]                valid_next;
      line_next = queue_line;
      mask_next = queue_mask;
      valid_next = queue_valid;
      if (queue_pop) begin
        for (int q = 0; q < QUEUE - 1; q++) begin
          line_next[q] = queue_line[q+1];
          mask_next[q] = queue_mask[q+1];
        end
        valid_next = valid_next >> 1;
      end
      for (int q = 0; q < QUEUE; q++) begin
        if (queue_push && !valid_next[q] && (q == 0 || valid_next[q-1])) begin
          line_next[q] = staged_line;
          mask_next[q] = staged_mask;
        end
      end
      queue_line <= line_next;
      queue_mask <= mask_next;
    end
    if (take_staged) begin
      active_store <= 1'b1;
      active_line <= staged_line;
    end else if (take_store) begin
      active_store <= 1'b1;
      active_line <= queue_line[0];
    end else if (take_alloc) begin
      active_store <= 1'b0;
      active_entry <= alloc_entry;
      active_line <= entry_line[alloc_entry*LINE_BITS +: LINE_BITS];
    end
    // probe_take comes late and only while a job runs, when no job is taken
    if (probe_take) begin
      active_remaining <= active_remaining & ~read_onehot;
    end else if (take_staged) begin
      active_remaining <= staged_mask;
    end else if (take_store) begin
      active_remaining <= queue_mask[0];
    end else if (take_alloc) begin
      active_remaining <= alloc_mask;
    end
    begin
      logic [WAITING-1:0]      valid_next;
      logic [WAITING-1:0]      store_next;
      logic [WAITING-1:0][2:0] entry_next;
      logic [WAITING-1:0][1:0] bank_next;
      valid_next = wait_valid;
      store_next = wait_store;
      entry_next = wait_entry;
      bank_next = wait_bank;
      if (probe_done) begin
        for (int w = 0; w < WAITING - 1; w++) begin
          store_next[w] = wait_store[w+1];
          entry_next[w] = wait_entry[w+1];
          bank_next[w] = wait_bank[w+1];
        end
        valid_next = valid_next >> 1;
      end
      for (int w = 0; w < WAITING; w++) begin
        if (finished && !valid_next[w] && (w == 0 || valid_next[w-1])) begin
          store_next[w] = active_store;
          entry_next[w] = active_entry;
          bank_next[w] = active_line[1:0];
        end
      end
      wait_store <= store_next;
      wait_entry <= entry_next;
      wait_bank <= bank_next;
    end
  end

  // loads of a bank wait while a store job of that bank is queued, running or in the pipeline
  always_comb begin
    store_job_busy = '0;
    if (staged_valid) begin
      store_job_busy[staged_line[1:0]] = 1'b1;
    end
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_valid[q]) begin
        store_job_busy[queue_line[q][1:0]] = 1'b1;
      end
    end
    if (active_valid && active_store) begin
      store_job_busy[active_line[1:0]] = 1'b1;
    end
    for (int w = 0; w < WAITING; w++) begin
      if (wait_valid[w] && wait_store[w]) begin
        store_job_busy[wait_bank[w]] = 1'b1;
      end
    end
    store_job_free = 3'(QUEUE) - 3'(staged_valid);
    for (int q = 0; q < QUEUE; q++) begin
      store_job_free = store_job_free - 3'(queue_valid[q]);
    end
  end

  assign busy = staged_valid || queue_valid != '0 || active_valid || wait_valid != '0 || job_valid != '0 || store_job_valid;

endmodule
