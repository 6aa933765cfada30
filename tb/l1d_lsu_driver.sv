`timescale 1ns/1ps

module l1d_lsu_driver
  import erne_l1d_pkg::*;
  import l1d_ref_model::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,

  output logic                       req_valid,
  input  logic                       req_ready,
  output logic [ID_BITS-1:0]         req_id,
  output logic [1:0]                 req_op,
  output logic [LANES-1:0]           req_lane_valid,
  output logic [LANES*ADDR_BITS-1:0] req_addr,
  output logic [LANES*32-1:0]        req_data,
  output logic [LANES*4-1:0]         req_mask,

  input  logic                       ret_valid,
  input  logic [ID_BITS-1:0]         ret_id,
  input  logic [1:0]                 ret_kind,
  input  logic [LANES-1:0]           ret_lane_valid,
  input  logic [LANES*32-1:0]        ret_data
);

  int reset_edges;
  longint edge_number;

  initial begin
    req_valid = 0;
    req_id = 0;
    req_op = 0;
    req_lane_valid = 0;
    req_addr = 0;
    req_data = 0;
    req_mask = 0;
    reset_edges = 0;
  end

  function automatic int free_id();
    int id;
    for (int attempt = 0; attempt < 256; attempt++) begin
      id = (env.next_id + attempt) % 256;
      if (!env.board.outstanding.exists(id) && !env.id_blocked[id]) begin
        env.next_id = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    edge_number = env.cycle;

    // sample at the edge
    if (!rst_core_n) begin
      reset_edges++;
      env.ready_after_reset = 0;
      if (reset_edges >= 2 && (req_ready || ret_valid)) begin
        env.board.fail($sformatf("edge %0d: req_ready %0d ret_valid %0d while clk_core is in reset", edge_number, req_ready, ret_valid));
      end
      if (req_valid && req_ready && env.offered != null) begin
        env.offered = null;
      end
    end else begin
      reset_edges = 0;
      if (req_ready && !env.ready_after_reset) begin
        env.ready_after_reset = 1;
        env.first_ready_edge = edge_number;
      end
      if (ret_valid) begin
        env.board.return_beat(int'(ret_id), ret_kind, ret_lane_valid, ret_data, edge_number);
      end
      if (req_valid && req_ready) begin
        env.board.accept(env.offered, edge_number, $realtime);
        env.last_accept_edge = edge_number;
        env.offered = null;
      end
    end

    // drive for the next edge
    #(env.drive_delay);
    if (env.offered == null && env.queue.size() > 0 && !env.hold_requests) begin
      if (env.queue[0].after_previous > 0) begin
        env.queue[0].earliest_edge = env.last_accept_edge + env.queue[0].after_previous;
        env.queue[0].after_previous = 0;
      end
      if (env.queue[0].earliest_edge <= env.cycle + 1) begin
        env.offered = env.queue[0];
        env.offered.id = free_id();
        if (env.offered.id < 0) begin
          env.offered = null;
        end else begin
          env.offered.offer_edge = env.cycle + 1;
          void'(env.queue.pop_front());
        end
      end
    end
    if (env.offered != null) begin
      req_valid = 1;
      req_id = ID_BITS'(env.offered.id);
      req_op = env.offered.op;
      req_lane_valid = env.offered.lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        req_addr[ADDR_BITS*lane +: ADDR_BITS] = env.offered.address[lane];
        req_data[32*lane +: 32] = env.offered.data[lane];
        req_mask[4*lane +: 4] = env.offered.mask[lane];
      end
    end else begin
      req_valid = 0;
    end
  end

endmodule
