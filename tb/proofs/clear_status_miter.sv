module clear_status_miter
  import erne_l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_busy,
  input  logic        clear_take,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_offset,
  input  logic [31:0] cfg_write_data,
  input  logic [2:0]  load_hit_sectors,
  input  logic [2:0]  load_miss_sectors,

  output logic        same,
  output logic        held
);

  logic        invalidate_request [2];
  logic        invalidate_busy [2];
  logic        tlb_flush_request [2];
  logic [31:0] cfg_read_data [2];
  logic        clear_valid [2];
  logic [4:0]  clear_row [2];
  logic        request_block [2];
  logic        fence_all [2];
  logic        filter_clear [2];
  logic        clear_busy [2];
  logic        accept_enable [2];
  logic        reset_done [2];

  // copy 0 as written, copy 1 with the change
  l1d_clear u_clear_written (
    .clk(clk),
    .rst_n(rst_n),
    .invalidate_request(invalidate_request[0]),
    .request_busy(request_busy),
    .clear_valid(clear_valid[0]),
    .clear_row(clear_row[0]),
    .clear_take(clear_take),
    .request_block(request_block[0]),
    .fence_all(fence_all[0]),
    .filter_clear(filter_clear[0]),
    .clear_busy(clear_busy[0]),
    .invalidate_busy(invalidate_busy[0]),
    .accept_enable(accept_enable[0]),
    .reset_done(reset_done[0])
  );

  l1d_clear_changed u_clear_changed (
    .clk(clk),
    .rst_n(rst_n),
    .invalidate_request(invalidate_request[1]),
    .request_busy(request_busy),
    .clear_valid(clear_valid[1]),
    .clear_row(clear_row[1]),
    .clear_take(clear_take),
    .request_block(request_block[1]),
    .fence_all(fence_all[1]),
    .filter_clear(filter_clear[1]),
    .clear_busy(clear_busy[1]),
    .invalidate_busy(invalidate_busy[1]),
    .accept_enable(accept_enable[1]),
    .reset_done(reset_done[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    l1d_config u_config (
      .clk(clk),
      .rst_n(rst_n),
      .cfg_valid(cfg_valid),
      .cfg_write(cfg_write),
      .cfg_offset(cfg_offset),
      .cfg_write_data(cfg_write_data),
      .cfg_read_data(cfg_read_data[copy]),
      .load_hit_sectors(load_hit_sectors),
      .load_miss_sectors(load_miss_sectors),
      .invalidate_busy(invalidate_busy[copy]),
      .invalidate_request(invalidate_request[copy]),
      .tlb_flush_request(tlb_flush_request[copy])
    );
  end

  // state that the two copies share, and the pending bit of the changed copy, which is cleared later
  logic draining;
  logic clearing;
  logic pending [2];

  assign draining = u_clear_written.state == 2'd2;
  assign clearing = u_clear_written.state == 2'd3;
  assign pending[0] = g_copy[0].u_config.invalidate_pending;
  assign pending[1] = g_copy[1].u_config.invalidate_pending;

  assign held = u_clear_written.state == u_clear_changed.state
             && u_clear_written.row == u_clear_changed.row
             && reset_done[0] == reset_done[1]
             && invalidate_request[0] == invalidate_request[1]
             && tlb_flush_request[0] == tlb_flush_request[1]
             && g_copy[0].u_config.hit_count == g_copy[1].u_config.hit_count
             && g_copy[0].u_config.miss_count == g_copy[1].u_config.miss_count
             && g_copy[0].u_config.load_hits == g_copy[1].u_config.load_hits
             && g_copy[0].u_config.load_misses == g_copy[1].u_config.load_misses
             && g_copy[0].u_config.scratch == g_copy[1].u_config.scratch
             && cfg_read_data[0] == cfg_read_data[1]
             && (!pending[0] || pending[1])
             && (pending[0] == pending[1] || draining || clearing)
             && (!draining || pending[1])
             && (!invalidate_request[0] || u_clear_written.state != 2'd1 || pending[1]);

  // every output of both units in every cycle
  assign same = cfg_read_data[0] == cfg_read_data[1]
             && invalidate_request[0] == invalidate_request[1]
             && tlb_flush_request[0] == tlb_flush_request[1]
             && clear_valid[0] == clear_valid[1]
             && clear_row[0] == clear_row[1]
             && request_block[0] == request_block[1]
             && fence_all[0] == fence_all[1]
             && filter_clear[0] == filter_clear[1]
             && clear_busy[0] == clear_busy[1]
             && accept_enable[0] == accept_enable[1]
             && reset_done[0] == reset_done[1];

endmodule
