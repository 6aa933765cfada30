`timescale 1ns/1ps

module l1d_l2_model
  import erne_l1d_pkg::*;
  import l1d_ref_model::*;
(
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               rst_l2_n,

  input  logic               l2req_valid,
  input  logic               l2req_op,
  input  logic [42:0]        l2req_addr,
  input  logic [31:0]        l2req_mask,
  input  logic [255:0]       l2req_data,
  input  logic [2:0]         l2req_entry,
  output logic               l2req_credit,

  output logic               fill_valid,
  output logic [2:0]         fill_entry,
  output logic [1:0]         fill_sector,
  output logic [255:0]       fill_data,
  input  logic [SECTORS-1:0] fill_credit
);

  typedef struct {
    bit [2:0] entry;
    longint unsigned sector;
    sector_t data;
    longint due;
  } fill_t;

  int credits;
  longint credit_busy [$];
  fill_t pending [$];
  int fill_available [SECTORS];
  bit in_reset;
  longint released_edge;
  longint core_released_edge;
  int core_reset_edges;
  longint edge_number;
  int chosen;
  bit [SECTORS-1:0] columns_waiting;
  bit hold_active;

  initial begin
    l2req_credit = 0;
    fill_valid = 0;
    fill_entry = 0;
    fill_sector = 0;
    fill_data = 0;
    in_reset = 1;
    credits = 0;
    released_edge = 0;
    core_released_edge = 0;
    core_reset_edges = 0;
    for (int column = 0; column < SECTORS; column++) begin
      fill_available[column] = 0;
    end
  end

  function automatic void clear();
    credits = 0;
    credit_busy.delete();
    pending.delete();
    for (int column = 0; column < SECTORS; column++) begin
      fill_available[column] = 0;
    end
  endfunction

  function automatic int credit_pool_used();
    int used;
    used = credits;
    foreach (credit_busy[index]) begin
      if (credit_busy[index] > edge_number) begin
        used++;
      end
    end
    return used;
  endfunction

  always @(negedge rst_l2_n) begin
    l2req_credit = 0;
    fill_valid = 0;
  end

  always @(posedge clk_core) begin
    edge_number = env.cycle;
    while (credit_busy.size() > 0 && credit_busy[0] <= edge_number) begin
      void'(credit_busy.pop_front());
    end

    // the cache side's reset and its idle ports
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && (l2req_valid || fill_credit != 0)) begin
        env.board.fail($sformatf("edge %0d: l2req_valid %0d fill_credit %04b while clk_core is in reset", edge_number, l2req_valid, fill_credit));
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_released_edge = edge_number;
      end
      core_reset_edges = 0;
    end

    if (!rst_l2_n) begin
      in_reset = 1;
      clear();
    end else begin
      if (in_reset) begin
        released_edge = edge_number;
        in_reset = 0;
      end

      // a request uses a credit granted at an earlier edge
      if (l2req_valid && rst_core_n) begin
        if (credits == 0) begin
          env.board.fail($sformatf("edge %0d: l2req beat without a credit", edge_number));
        end else begin
          credits--;
        end
        credit_busy.push_back(edge_number + longint'(env.random.range(env.credit_delay_min, env.credit_delay_max)));
        if (l2req_op == L2_WRITE) begin
          env.l2_writes++;
          env.board.l2_write(longint'(l2req_addr), l2req_mask, l2req_data, l2req_entry, edge_number);
          env.l2_memory.write(longint'(l2req_addr), l2req_data, l2req_mask);
        end else begin
          fill_t item;
          env.l2_reads++;
          env.board.l2_read(longint'(l2req_addr), l2req_mask, l2req_data, l2req_entry, edge_number);
          if (env.reads_of.exists(longint'(l2req_addr))) begin
            env.reads_of[longint'(l2req_addr)]++;
          end else begin
            env.reads_of[longint'(l2req_addr)] = 1;
          end
          item.entry = l2req_entry;
          item.sector = longint'(l2req_addr);
          item.data = env.l2_memory.read(longint'(l2req_addr));
          item.due = edge_number + longint'(env.random.range(env.fill_latency_min, env.fill_latency_max));
          pending.push_back(item);
        end
      end
      if (l2req_credit) begin
        credits++;
      end

      // fill beat driven for this edge, then credits granted at it
      if (fill_valid) begin
        fill_available[fill_sector]--;
        env.l2_fills++;
        env.fill_edges.push_back(edge_number);
        env.board.fill(fill_entry, fill_sector);
      end
      for (int column = 0; column < SECTORS; column++) begin
        if (fill_credit[column] && rst_core_n) begin
          fill_available[column]++;
          if (column == 0) begin
            env.credit_edges.push_back(edge_number);
          end
          if (fill_available[column] > FILL_CREDITS) begin
            env.board.fail($sformatf("edge %0d: column %0d holds %0d fill credits, more than FILL_ENTRIES - 1", edge_number, column, fill_available[column]));
          end
          if (edge_number < core_released_edge + 7) begin
            env.board.fail($sformatf("edge %0d: fill credit %0d edges after the clk_core reset release", edge_number, edge_number - core_released_edge));
          end
        end
      end
    end
    if (rst_l2_n == 0 && rst_core_n && fill_credit != 0) begin
      env.board.fail($sformatf("edge %0d: fill credit while the L2 side is still in reset", edge_number));
    end
    env.l2_pending_fills = pending.size();

    // drive for the next edge
    #(env.drive_delay);
    l2req_credit = 0;
    fill_valid = 0;
    if (rst_l2_n && !in_reset) begin
      if (env.credit_resume_edge <= edge_number + 1 && edge_number >= released_edge + 8 && credit_pool_used() < env.l2_depth) begin
        l2req_credit = 1;
      end

      hold_active = env.fill_release_edge > edge_number + 1;

      columns_waiting = 0;
      chosen = -1;
      if (!hold_active) begin
        foreach (pending[index]) begin
          if (pending[index].due <= edge_number + 1) begin
            columns_waiting[pending[index].sector[1:0]] = 1;
          end
        end
        foreach (pending[index]) begin
          if (pending[index].due <= edge_number + 1 && fill_available[pending[index].sector[1:0]] > 0) begin
            if (chosen < 0 || (env.fill_random_order && env.random.chance(30))) begin
              chosen = index;
            end
          end
        end
      end
      if (env.fill_measure && columns_waiting == '1) begin
        env.fill_measure_cycles++;
        if (chosen >= 0) begin
          env.fill_measure_beats++;
        end
      end
      if (chosen >= 0) begin
        fill_valid = 1;
        fill_entry = pending[chosen].entry;
        fill_sector = pending[chosen].sector[1:0];
        fill_data = pending[chosen].data;
        pending.delete(chosen);
      end
    end
  end

endmodule
