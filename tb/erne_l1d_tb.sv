`timescale 1ns/1ps

module erne_l1d_tb;

  import erne_l1d_pkg::*;
  import l1d_ref_model::*;

  // address map
  localparam bit [47:0] LARGE_VIRTUAL = 48'h0000_1000_0000;
  localparam bit [47:0] LARGE_PHYSICAL = 48'h0000_4020_0000;
  localparam bit [47:0] SECOND_LARGE_VIRTUAL = 48'h0000_1100_0000;
  localparam bit [47:0] SECOND_LARGE_PHYSICAL = 48'h0000_4080_0000;
  localparam bit [47:0] MEDIUM_VIRTUAL = 48'h0000_2000_0000;
  localparam bit [47:0] MEDIUM_PHYSICAL = 48'h0000_5000_0000;
  localparam bit [47:0] SMALL_VIRTUAL = 48'h0000_3000_0000;
  localparam bit [47:0] SMALL_PHYSICAL = 48'h0000_6000_0000;
  localparam bit [47:0] FAULT_VIRTUAL = 48'h0000_7000_0000;
  localparam bit [47:0] SPARE_PHYSICAL = 48'h0000_9000_0000;
  localparam bit [47:0] ALIAS_STEP = 48'h0100_0000_0000;
  localparam int SMALL_PAGES = 32;
  localparam int MEDIUM_PAGES = 8;

  localparam longint WATCHDOG_CYCLES = 30000;
  localparam int CREDIT_LOOP = 9;
  localparam int HANG_CYCLES = 3000;
  localparam real MMU_OFFSET = 0.37;

  logic                       clk_core;
  logic                       rst_core_n;
  logic                       clk_mmu;
  logic                       rst_mmu_n;
  logic                       rst_l2_n;
  logic [CHAINS-1:0]          scan_out;

  logic                       req_valid;
  logic                       req_ready;
  logic [ID_BITS-1:0]         req_id;
  logic [1:0]                 req_op;
  logic [LANES-1:0]           req_lane_valid;
  logic [LANES*ADDR_BITS-1:0] req_addr;
  logic [LANES*32-1:0]        req_data;
  logic [LANES*4-1:0]         req_mask;

  logic                       ret_valid;
  logic [ID_BITS-1:0]         ret_id;
  logic [1:0]                 ret_kind;
  logic [LANES-1:0]           ret_lane_valid;
  logic [LANES*32-1:0]        ret_data;

  logic                       l2req_valid;
  logic                       l2req_op;
  logic [42:0]                l2req_addr;
  logic [31:0]                l2req_mask;
  logic [255:0]               l2req_data;
  logic [2:0]                 l2req_entry;
  logic                       l2req_credit;

  logic                       fill_valid;
  logic [2:0]                 fill_entry;
  logic [1:0]                 fill_sector;
  logic [255:0]               fill_data;
  logic [SECTORS-1:0]         fill_credit;

  logic                       tlb_req_valid;
  logic                       tlb_req_ready;
  logic [PPN_BITS-1:0]        tlb_req_vpn;
  logic                       tlb_resp_valid;
  logic                       tlb_resp_ready;
  logic [PPN_BITS-1:0]        tlb_resp_ppn;
  logic [1:0]                 tlb_resp_size;
  logic                       tlb_resp_fault;

  logic                       mmu_valid;
  logic                       mmu_ready;
  logic [PPN_BITS-1:0]        mmu_ppn;
  logic [1:0]                 mmu_size;
  logic                       mmu_ack;

  erne_l1d dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_mmu        (clk_mmu),
    .rst_mmu_n      (rst_mmu_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_id         (req_id),
    .req_op         (req_op),
    .req_lane_valid (req_lane_valid),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_kind       (ret_kind),
    .ret_lane_valid (ret_lane_valid),
    .ret_data       (ret_data),
    .l2req_valid    (l2req_valid),
    .l2req_op       (l2req_op),
    .l2req_addr     (l2req_addr),
    .l2req_mask     (l2req_mask),
    .l2req_data     (l2req_data),
    .l2req_entry    (l2req_entry),
    .l2req_credit   (l2req_credit),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_sector    (fill_sector),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (tlb_req_ready),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_resp_valid (tlb_resp_valid),
    .tlb_resp_ready (tlb_resp_ready),
    .tlb_resp_ppn   (tlb_resp_ppn),
    .tlb_resp_size  (tlb_resp_size),
    .tlb_resp_fault (tlb_resp_fault),
    .mmu_valid      (mmu_valid),
    .mmu_ready      (mmu_ready),
    .mmu_ppn        (mmu_ppn),
    .mmu_size       (mmu_size),
    .mmu_ack        (mmu_ack)
  );

  l1d_lsu_driver u_lsu (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_id         (req_id),
    .req_op         (req_op),
    .req_lane_valid (req_lane_valid),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_kind       (ret_kind),
    .ret_lane_valid (ret_lane_valid),
    .ret_data       (ret_data)
  );

  l1d_l2_model u_l2 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_l2_n     (rst_l2_n),
    .l2req_valid  (l2req_valid),
    .l2req_op     (l2req_op),
    .l2req_addr   (l2req_addr),
    .l2req_mask   (l2req_mask),
    .l2req_data   (l2req_data),
    .l2req_entry  (l2req_entry),
    .l2req_credit (l2req_credit),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .fill_sector  (fill_sector),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit)
  );

  l1d_tlb_model u_tlb (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_l2_n       (rst_l2_n),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (tlb_req_ready),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_resp_valid (tlb_resp_valid),
    .tlb_resp_ready (tlb_resp_ready),
    .tlb_resp_ppn   (tlb_resp_ppn),
    .tlb_resp_size  (tlb_resp_size),
    .tlb_resp_fault (tlb_resp_fault)
  );

  l1d_mmu_model u_mmu (
    .clk_mmu   (clk_mmu),
    .rst_mmu_n (rst_mmu_n),
    .mmu_valid (mmu_valid),
    .mmu_ready (mmu_ready),
    .mmu_ppn   (mmu_ppn),
    .mmu_size  (mmu_size),
    .mmu_ack   (mmu_ack)
  );

  real period;
  string test_name;
  int seed;
  longint watchdog_cycles;
  bit [47:0] spare_next;
  int fresh_pages;

  // clocks and supervision
  initial begin
    clk_core = 0;
    clk_mmu = 0;
    rst_core_n = 1;
    rst_mmu_n = 1;
    rst_l2_n = 1;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = WATCHDOG_CYCLES;
    end
    env = new(longint'(seed));
    env.period = period;
    env.drive_delay = 0.2 * period;
    env.mmu_period = 2.5;
    spare_next = SPARE_PHYSICAL;
    map_regions();
    $display("test %s seed %0d clk_core period %0.3f ns clk_mmu period %0.3f ns", test_name, seed, period, env.mmu_period);
    fork
      core_clock();
      mmu_clock();
      watchdog();
    join_none

    // lower every reset before the first clock edge, so that the synchronizers see a falling edge and assert
    #(0.05 * period);
    rst_core_n = 0;
    rst_mmu_n = 0;
    rst_l2_n = 0;
    start_up();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "rmw": test_rmw();
      "credits": test_credits();
      "shootdown": test_shootdown();
      "tlb": test_tlb();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_mmu": test_reset_mmu();
      "random": test_random();
      default: env.board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic core_clock();
    forever begin
      #(period / 2.0);
      env.cycle++;
      clk_core = 1;
      #(period / 2.0);
      clk_core = 0;
    end
  endtask

  task automatic mmu_clock();
    #(MMU_OFFSET);
    forever begin
      clk_mmu = 1;
      #(env.mmu_period / 2.0);
      clk_mmu = 0;
      #(env.mmu_period / 2.0);
    end
  endtask

  task automatic watchdog();
    longint progress;
    longint last_progress;
    longint last_change;
    last_progress = -1;
    last_change = 0;
    forever begin
      step();
      if (env.board.errors >= MAX_ERRORS) begin
        abort("too many errors");
      end
      if (env.cycle > watchdog_cycles) begin
        abort($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      end
      progress = env.board.accepted + env.board.beats;
      if (progress != last_progress) begin
        last_progress = progress;
        last_change = env.cycle;
      end else if (env.board.outstanding.size() > 0 && env.cycle - last_change > HANG_CYCLES) begin
        abort($sformatf("watchdog: no request accepted or answered for %0d cycles with %0d outstanding", HANG_CYCLES, env.board.outstanding.size()));
      end
    end
  endtask

  task automatic finish_run();
    env.board.final_check();
    $display("requests %0d beats %0d l2 reads %0d writes %0d fills %0d tlb requests %0d shootdowns acknowledged %0d",
             env.board.accepted, env.board.beats, env.l2_reads, env.l2_writes, env.l2_fills, env.tlb_requests, env.acks);
    $display("FIGURE cycles %0d", env.cycle);
    if (env.board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", env.board.errors, test_name);
    end
    $finish;
  endtask

  task automatic abort(string reason);
    env.board.fail(reason);
    finish_run();
  endtask

  // waiting
  task automatic step();
    @(posedge clk_core);
    #(0.1 * period);
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start;
    start = env.cycle;
    while (!env.idle()) begin
      step();
      if (env.cycle - start > limit) begin
        abort($sformatf("%0d requests still outstanding after %0d cycles", env.board.outstanding.size() + env.queue.size(), limit));
      end
    end
  endtask

  task automatic wait_accepted(request item, int limit = 2000);
    longint start;
    start = env.cycle;
    while (item.accept_edge == 0) begin
      step();
      if (env.cycle - start > limit) begin
        abort($sformatf("a request was not accepted within %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_reads(longint unsigned sector, longint count_before, int limit = 2000);
    longint start;
    start = env.cycle;
    while (reads_of(sector) <= count_before) begin
      step();
      if (env.cycle - start > limit) begin
        abort($sformatf("no L2 read of sector %011h within %0d cycles", sector, limit));
      end
    end
  endtask

  task automatic wait_pending_fills(int count, int limit);
    longint start;
    start = env.cycle;
    while (env.l2_pending_fills < count && env.cycle - start < limit) begin
      step();
    end
  endtask

  task automatic wait_transfer(shootdown item, int limit = 2000);
    longint start;
    start = env.cycle;
    while (!item.transferred) begin
      step();
      if (env.cycle - start > limit) begin
        abort($sformatf("shootdown of page %09h not taken within %0d cycles", item.ppn, limit));
      end
    end
  endtask

  task automatic wait_ack(shootdown item, int limit = 3000);
    longint start;
    start = env.cycle;
    while (!item.acknowledged) begin
      step();
      if (env.cycle - start > limit) begin
        abort($sformatf("shootdown of page %09h not acknowledged within %0d cycles", item.ppn, limit));
      end
    end
  endtask

  // address map and requests
  function automatic void map_regions();
    env.pages.map(LARGE_VIRTUAL, PAGE_2M, LARGE_PHYSICAL, 0);
    env.pages.map(SECOND_LARGE_VIRTUAL, PAGE_2M, SECOND_LARGE_PHYSICAL, 0);
    for (int page = 0; page < MEDIUM_PAGES; page++) begin
      env.pages.map(MEDIUM_VIRTUAL + 48'(page) * 48'h1_0000, PAGE_64K, MEDIUM_PHYSICAL + 48'((page * 5 + 3) % MEDIUM_PAGES) * 48'h1_0000, 0);
    end
    for (int page = 0; page < SMALL_PAGES; page++) begin
      env.pages.map(small_page(page), PAGE_4K, SMALL_PHYSICAL + 48'((page * 7 + 3) % SMALL_PAGES) * 48'h1000, 0);
    end
    env.pages.map(FAULT_VIRTUAL + 48'h1000, PAGE_4K, 0, 1);
  endfunction

  function automatic bit [47:0] small_page(int page);
    return SMALL_VIRTUAL + 48'(page) * 48'h1000;
  endfunction

  function automatic bit [47:0] medium_page(int page);
    return MEDIUM_VIRTUAL + 48'(page) * 48'h1_0000;
  endfunction

  function automatic bit [47:0] physical_of(bit [47:0] virtual_address);
    translation_t translation;
    translation = env.pages.translate(virtual_address);
    return translation.physical;
  endfunction

  function automatic longint unsigned sector_address(bit [47:0] virtual_address);
    return sector_of(physical_of(virtual_address));
  endfunction

  function automatic longint reads_of(longint unsigned sector);
    if (env.reads_of.exists(sector)) begin
      return env.reads_of[sector];
    end
    return 0;
  endfunction

  function automatic bit [47:0] fresh_physical(bit [1:0] size);
    bit [47:0] bytes;
    bit [47:0] base;
    bytes = 48'(page_bytes(size));
    spare_next = (spare_next + bytes - 1) & ~(bytes - 1);
    base = spare_next;
    spare_next = spare_next + bytes;
    return base;
  endfunction

  function automatic request load_line(bit [47:0] line, bit [3:0] sectors);
    request item;
    int list [4];
    int count;
    int sector;
    int word;
    item = new(OP_LOAD);
    count = 0;
    for (int index = 0; index < 4; index++) begin
      if (sectors[index]) begin
        list[count] = index;
        count++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sector = list[lane % count];
      word = (lane / count + 3 * lane) % 8;
      if (count == 1) begin
        word = (lane + lane / 8) % 8;
      end
      item.lanes[lane] = 1;
      item.address[lane] = (line & ~48'h7F) + 48'(32 * sector + 4 * word) + 48'(env.random.range(0, 3));
    end
    return item;
  endfunction

  function automatic request load_span(bit [47:0] address, int lanes);
    request item;
    item = new(OP_LOAD);
    for (int lane = 0; lane < lanes; lane++) begin
      item.lanes[lane] = 1;
      item.address[lane] = address + 48'(4 * lane);
    end
    return item;
  endfunction

  function automatic request load_list(bit [47:0] addresses [$]);
    request item;
    item = new(OP_LOAD);
    foreach (addresses[lane]) begin
      item.lanes[lane] = 1;
      item.address[lane] = addresses[lane];
    end
    return item;
  endfunction

  function automatic request store_span(bit [47:0] address, int lanes, bit partial);
    request item;
    item = new(OP_STORE);
    for (int lane = 0; lane < lanes; lane++) begin
      item.lanes[lane] = 1;
      item.address[lane] = address + 48'(4 * lane);
      item.data[lane] = env.random.next();
      item.mask[lane] = partial ? 4'(env.random.range(0, 15)) : 4'hF;
    end
    return item;
  endfunction

  function automatic request store_list(bit [47:0] addresses [$], bit [3:0] masks [$]);
    request item;
    item = new(OP_STORE);
    foreach (addresses[lane]) begin
      item.lanes[lane] = 1;
      item.address[lane] = addresses[lane];
      item.data[lane] = env.random.next();
      item.mask[lane] = masks[lane];
    end
    return item;
  endfunction

  function automatic request config_request(bit write, bit [5:0] offset, bit [31:0] value);
    request item;
    bit [47:0] noise;
    item = new(write ? OP_CFG_WRITE : OP_CFG_READ);
    noise = env.random.wide();
    item.lanes = 16'h0001;
    item.address[0] = {noise[47:8], offset, noise[1:0]};
    item.data[0] = value;
    item.mask[0] = 4'hF;
    return item;
  endfunction

  function automatic void push(request item);
    env.push(item);
  endfunction

  function automatic void push_after(request item, int delay);
    item.after_previous = delay;
    env.push(item);
  endfunction

  function automatic void push_at(request item, longint at_edge);
    item.earliest_edge = at_edge;
    env.push(item);
  endfunction

  // the L2 holds fills and credits for a bounded time only
  function automatic void hold_fills(int limit);
    env.fill_release_edge = env.cycle + longint'(limit);
  endfunction

  function automatic void release_fills();
    env.fill_release_edge = 0;
  endfunction

  function automatic void stop_credits(int limit);
    env.credit_resume_edge = env.cycle + longint'(limit);
  endfunction

  function automatic void resume_credits();
    env.credit_resume_edge = 0;
  endfunction

  // the MMU changes its tables, then offers the old physical page
  task automatic shoot(bit [47:0] virtual_page, bit [47:0] new_physical, bit change_memory, bit [47:0] alias_virtual, output shootdown item);
    translation_t old;
    bit [47:0] bases [$];
    bit [1:0] sizes [$];
    bit [47:0] noise;
    mapping_change_t change;
    longint start;
    old = env.pages.translate(virtual_page);
    env.pages.find_physical(old.physical_base, page_bytes(old.size), bases, sizes);
    start = env.cycle;
    foreach (bases[index]) begin
      while (env.board.store_pending_in(bases[index], page_bytes(sizes[index]))) begin
        step();
        if (env.cycle - start > 3000) begin
          abort("stores to a page never completed before its shootdown");
        end
      end
    end
    item = new();
    env.owners++;
    item.owner = env.owners;
    foreach (bases[index]) begin
      env.board.remap(item.owner, bases[index], sizes[index], bases[index] == old.virtual_base ? new_physical : fresh_physical(sizes[index]), 0);
    end
    noise = env.random.wide();
    item.ppn = old.physical_base[47:12];
    if (old.size == PAGE_64K) begin
      item.ppn[3:0] = noise[3:0];
    end else if (old.size == PAGE_2M) begin
      item.ppn[8:0] = noise[8:0];
    end
    item.size = old.size;
    item.change_memory = change_memory;
    if (alias_virtual != 0) begin
      change.virtual_address = alias_virtual;
      change.size = old.size;
      change.physical_address = old.physical_base;
      item.after.push_back(change);
    end
    env.shootdowns.push_back(item);
  endtask

  // reset release
  task automatic start_up();
    longint start;
    cycles(6);
    #(0.3 * period);
    rst_core_n = 1;
    cycles(2);
    rst_l2_n = 1;
    @(posedge clk_mmu);
    #(0.9);
    rst_mmu_n = 1;
    start = env.cycle;
    while (!env.ready_after_reset) begin
      step();
      if (env.cycle - start > 500) begin
        abort("req_ready did not rise within 500 cycles of the reset release");
      end
    end
  endtask

  function automatic void print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // sustained workload: throughput, latency and the activity for power
  task automatic test_workload();
    request items [$];
    request item;
    longint reads_before;
    longint request_rate;
    longint store_rate;
    longint fill_rate;
    realtime active_start;
    realtime active_end;
    realtime idle_start;
    realtime idle_end;

    env.fill_latency_min = 2;
    env.fill_latency_max = 12;
    for (int line = 0; line < 64; line++) begin
      push(load_line(LARGE_VIRTUAL + 48'(line) * 128, 4'hF));
    end
    wait_idle();

    // hits: one 64-byte load per cycle, two sectors of one line
    active_start = $realtime;
    reads_before = env.l2_reads;
    for (int index = 0; index < 512; index++) begin
      item = load_span(LARGE_VIRTUAL + 48'(index % 64) * 128 + 48'((index / 64) % 2) * 64, 16);
      item.measure = 1;
      items.push_back(item);
      push(item);
    end
    wait_idle();
    request_rate = 100 * longint'(items.size()) / (items[items.size() - 1].accept_edge - items[0].accept_edge + 1);
    if (env.l2_reads != reads_before) begin
      env.board.fail($sformatf("the hit phase sent %0d L2 reads to lines that were filled", env.l2_reads - reads_before));
    end
    if (env.board.latency_count != items.size()) begin
      env.board.fail("not every hit-phase load was measured");
    end

    // stores: 64 bytes each, written through one sector per slot
    items.delete();
    for (int index = 0; index < 128; index++) begin
      item = store_span(LARGE_VIRTUAL + 48'(index % 64) * 128 + 48'((index / 64) % 2) * 64, 16, index % 4 == 3);
      items.push_back(item);
      push(item);
    end
    wait_idle();
    store_rate = 100 * longint'(items.size()) / (items[items.size() - 1].accept_edge - items[0].accept_edge + 1);
    for (int index = 0; index < 128; index++) begin
      push(load_span(LARGE_VIRTUAL + 48'(index % 64) * 128 + 48'((index / 64) % 2) * 64, 16));
    end
    wait_idle();

    // line fills over the four sector columns
    env.fill_latency_min = 0;
    env.fill_latency_max = 0;
    env.fill_random_order = 0;
    hold_fills(400);
    for (int line = 0; line < 48; line++) begin
      push(load_line(LARGE_VIRTUAL + 48'h1_0000 + 48'(line) * 128, 4'hF));
    end
    wait_pending_fills(4 * MISS_ENTRIES, 400);
    env.fill_measure = 1;
    release_fills();
    wait_idle();
    env.fill_measure = 0;
    active_end = $realtime;
    fill_rate = env.fill_measure_cycles > 0 ? 100 * env.fill_measure_beats / env.fill_measure_cycles : 0;
    if (env.fill_measure_cycles < 24) begin
      env.board.fail($sformatf("the fill burst kept all four columns busy for only %0d cycles", env.fill_measure_cycles));
    end

    // idle with clocks running
    idle_start = $realtime;
    cycles(400);
    idle_end = $realtime;

    if (env.board.latency_max > 10) begin
      env.board.fail($sformatf("hit latency of %0d cycles exceeds the 10 of the specification", env.board.latency_max));
    end
    if (request_rate < 100) begin
      env.board.fail($sformatf("hit loads accepted at %0d%% of cycles, not one per cycle", request_rate));
    end
    if (fill_rate < 100) begin
      env.board.fail($sformatf("fills taken in %0d%% of the cycles with fills waiting for all four columns, not one per cycle", fill_rate));
    end
    $display("hit latency min %0d max %0d over %0d loads", env.board.latency_min, env.board.latency_max, env.board.latency_count);
    $display("fill burst: %0d beats in %0d cycles with reads waiting in all four columns", env.fill_measure_beats, env.fill_measure_cycles);
    print_figure("hit_latency_cycles", env.board.latency_max);
    print_figure("request_rate_pct", request_rate);
    print_figure("fill_rate_pct", fill_rate);
    print_figure("store_rate_pct", store_rate);
    print_figure("active_start_ns", longint'(active_start));
    print_figure("active_end_ns", longint'(active_end));
    print_figure("idle_start_ns", longint'(idle_start));
    print_figure("idle_end_ns", longint'(idle_end));
  endtask

  // misses, joins on one sector, table overflow and set conflicts
  task automatic test_misses();
    request item;
    request first;
    request second;
    request third;
    bit [47:0] addresses [$];
    bit [47:0] line;
    longint unsigned sector;
    longint release_edge;
    longint reads_before;
    int choice;

    env.fill_latency_min = 3;
    env.fill_latency_max = 40;

    // four lines in one empty set of each tag bank stay cached together
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 4; bank++) begin
        push(load_line(LARGE_VIRTUAL + 48'h1C_0000 + 48'(100 + bank) * 128 + 48'(way) * 48'h4000, 4'hF));
      end
    end
    wait_idle();
    reads_before = env.l2_reads;
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 4; bank++) begin
        push(load_line(LARGE_VIRTUAL + 48'h1C_0000 + 48'(100 + bank) * 128 + 48'(way) * 48'h4000, 4'hF));
      end
    end
    wait_idle();
    if (env.l2_reads != reads_before) begin
      env.board.fail($sformatf("%0d L2 reads for four lines of a set that were filled into its four empty ways", env.l2_reads - reads_before));
    end

    // assorted misses over the three page sizes
    for (int index = 0; index < 60; index++) begin
      choice = env.random.range(0, 4);
      case (index % 3)
        0: line = LARGE_VIRTUAL + 48'h2_0000 + 48'(env.random.range(0, 1023)) * 128;
        1: line = medium_page(env.random.range(0, MEDIUM_PAGES - 1)) + 48'(env.random.range(0, 511)) * 128;
        default: line = small_page(env.random.range(0, SMALL_PAGES - 1)) + 48'(env.random.range(0, 31)) * 128;
      endcase
      case (choice)
        0: item = load_line(line, 4'(env.random.range(1, 15)));
        1: item = load_span(line + 48'(4 * env.random.range(0, 15)), env.random.range(1, 16));
        2: begin
          addresses.delete();
          for (int lane = 0; lane < LANES; lane++) begin
            addresses.push_back(line + 48'(4 * (lane % 3) * 11 + env.random.range(0, 3)));
          end
          item = load_list(addresses);
        end
        3: begin
          addresses.delete();
          for (int lane = 0; lane < LANES; lane++) begin
            addresses.push_back(line + 48'h44);
          end
          item = load_list(addresses);
        end
        default: begin
          item = load_line(line, 4'hF);
          item.lanes = 16'(env.random.next()) | 16'h0100;
        end
      endcase
      push_after(item, env.random.range(0, 2));
    end
    wait_idle();

    // two and three requests on one missing sector, the third swept around the fill
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int offset = -3; offset <= 10; offset++) begin
      line = LARGE_VIRTUAL + 48'h4_0000 + 48'(offset + 3) * 48'h1080;
      sector = sector_address(line + 48'h20);
      hold_fills(400);
      first = load_list('{line + 48'h20, line + 48'h24, line + 48'h28, line + 48'h2C});
      push(first);
      wait_reads(sector, 0);
      second = load_list('{line + 48'h30, line + 48'h34, line + 48'h3C, line + 48'h20, line + 48'h30});
      push(second);
      wait_accepted(second);
      cycles(3);
      release_edge = env.cycle + 6;
      env.fill_release_edge = release_edge;
      third = load_list('{line + 48'h38, line + 48'h24, line + 48'h3C});
      push_at(third, release_edge + offset);
      wait_idle();
      if (third.accept_edge != release_edge + offset) begin
        $display("note: third load on one sector accepted at fill plus %0d instead of plus %0d", third.accept_edge - release_edge, offset);
      end
    end
    env.fill_release_edge = 0;

    // gathers over sixteen lines, more than the miss table holds
    env.fill_latency_min = 2;
    env.fill_latency_max = 30;
    for (int round = 0; round < 4; round++) begin
      addresses.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        addresses.push_back(LARGE_VIRTUAL + 48'h6_0000 + 48'(round) * 48'h1_0000 + 48'(lane) * 48'h80 * 48'(1 + round % 2) + 48'(4 * env.random.range(0, 31)));
      end
      push(load_list(addresses));
    end
    wait_idle();

    // five and then eight lines of one set
    hold_fills(400);
    for (int way = 0; way < 5; way++) begin
      push(load_line(LARGE_VIRTUAL + 48'h10_0000 + 48'(way) * 48'h4000 + 5 * 128, 4'b0011));
    end
    cycles(80);
    release_fills();
    wait_idle();
    for (int way = 0; way < 5; way++) begin
      push(load_line(LARGE_VIRTUAL + 48'h10_0000 + 48'(way) * 48'h4000 + 5 * 128, 4'hF));
    end
    wait_idle();
    for (int way = 0; way < 8; way++) begin
      push(load_line(LARGE_VIRTUAL + 48'h14_0000 + 48'(way) * 48'h4000 + 9 * 128, 4'(1 << (way % 4))));
    end
    for (int way = 0; way < 8; way++) begin
      push(load_line(LARGE_VIRTUAL + 48'h14_0000 + 48'(7 - way) * 48'h4000 + 9 * 128, 4'hF));
    end
    wait_idle();

    // a miss to a line that keeps its way, in each bank with 0 to 7 other entries in flight
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int round = 0; round < 32; round++) begin
      line = LARGE_VIRTUAL + 48'h18_0000 + 48'(round) * 128;
      for (int way = 0; way < 4; way++) begin
        push(load_line(line + 48'(way) * 48'h4000, 4'b0010));
        wait_idle();
      end
      hold_fills(400);
      for (int other = 0; other < round / 4; other++) begin
        push(load_line(SECOND_LARGE_VIRTUAL + 48'((8 * round + other) / 96) * 48'h4000 + 48'(32 + (8 * round + other) % 96) * 128, 4'b0100));
      end
      push(load_line(line + 48'(3 - round % 3) * 48'h4000, 4'b0001));
      push_after(load_line(line + 48'(3 - round % 3) * 48'h4000, 4'b0001), 1);
      push_after(load_line(line, 4'b0010), 1);
      push_after(load_line(line + 48'h2080, 4'b0010), 1);
      cycles(30);
      release_fills();
      wait_idle();
      for (int way = 0; way < 4; way++) begin
        push(load_line(line + 48'(way) * 48'h4000, 4'b0011));
      end
      wait_idle();
    end
  endtask

  // stores against loads, fills and other stores in one partition row
  task automatic test_rmw();
    bit [47:0] base;
    bit [47:0] line_x;
    bit [47:0] line_y;
    bit [47:0] line_z;
    bit [47:0] sector_x;
    request store;
    request item;
    longint store_edge;
    longint unsigned sector;
    int row_sets [3];
    int store_sector;

    base = LARGE_VIRTUAL + 48'h3_0000;
    line_x = base + 4 * 128;
    line_y = base + 6 * 128;
    env.fill_latency_min = 2;
    env.fill_latency_max = 10;
    push(load_line(line_x, 4'hF));
    push(load_line(line_y, 4'hF));
    push(load_line(base + 5 * 128, 4'hF));
    wait_idle();

    // loads one, two and three cycles after a store hit, same line and same row
    for (int sector_index = 0; sector_index < 4; sector_index++) begin
      sector_x = line_x + 48'(32 * sector_index);
      for (int gap = 1; gap <= 3; gap++) begin
        push(store_list('{sector_x + 4, sector_x + 24, sector_x + 4}, '{4'b0110, 4'b1000, 4'b0011}));
        push_after(load_line(line_x, 4'(1 << sector_index)), gap);
        push(store_list('{sector_x + 8}, '{4'b0001}));
        push_after(load_line(line_y, 4'(1 << sector_index)), gap);
        push_after(load_line(line_x, 4'hF), 1);
        wait_idle();
      end
    end

    // a fill into the same row around a store's write-back
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int offset = -3; offset <= 6; offset++) begin
      line_z = base + 48'(offset + 4) * 48'h4000 + 8 * 128;
      sector = sector_address(line_z + 48'h40);
      hold_fills(400);
      push(load_line(line_z, 4'b0100));
      wait_reads(sector, 0);
      cycles(2);
      store_edge = env.cycle + 6;
      store = store_list('{line_x + 48'h44, line_x + 48'h58}, '{4'b0101, 4'b1110});
      push_at(store, store_edge);
      push_after(load_line(line_x, 4'b0100), 1);
      env.fill_release_edge = store_edge + offset;
      wait_idle();
      push(load_line(line_z, 4'b0100));
      push(load_line(line_x, 4'b0100));
      wait_idle();
    end
    env.fill_release_edge = 0;

    // back-to-back partial stores to one slice, then loads
    for (int round = 0; round < 4; round++) begin
      sector_x = line_x + 48'(32 * round);
      push(store_list('{sector_x}, '{4'b0011}));
      push_after(store_list('{sector_x}, '{4'b1100}), 1);
      push_after(store_list('{sector_x + 4}, '{4'b0101}), 1);
      push_after(store_list('{sector_x + 4, sector_x}, '{4'b1000, 4'b0110}), 1);
      push_after(load_line(line_x, 4'(1 << round)), 1);
      push_after(load_line(line_x, 4'(1 << round)), 1);
      wait_idle();
    end

    // partial store, then a full-slice store to the same slice
    for (int gap = 1; gap <= 3; gap++) begin
      for (int slice = 0; slice < 4; slice++) begin
        sector_x = line_y + 48'(32 * (slice % 4)) + 48'(8 * slice);
        push(store_list('{sector_x + 1}, '{4'b0010}));
        push_after(store_list('{sector_x, sector_x + 4}, '{4'hF, 4'hF}), gap);
        push_after(load_line(line_y, 4'(1 << (slice % 4))), 1);
        push(store_list('{sector_x, sector_x + 4}, '{4'hF, 4'hF}));
        push_after(store_list('{sector_x + 6}, '{4'b1100}), gap);
        push_after(load_line(line_y, 4'hF), 1);
        wait_idle();
      end
    end

    // one store with overlapping and empty lanes
    push(store_list('{line_x, line_x, line_x + 4, line_x + 96, line_x + 96}, '{4'hF, 4'b0101, 4'h0, 4'b0011, 4'b0110}));
    push_after(load_line(line_x, 4'b1001), 1);
    wait_idle();

    // a store while the sector's fill is in flight, and a store miss
    line_z = base + 48'h2_0000 + 11 * 128;
    sector = sector_address(line_z);
    hold_fills(400);
    env.fill_latency_min = 2;
    env.fill_latency_max = 6;
    push(load_line(line_z, 4'b0001));
    wait_reads(sector, 0);
    push(store_list('{line_z + 4, line_z + 16}, '{4'hF, 4'b1001}));
    push_after(load_line(line_z, 4'b0001), 1);
    cycles(30);
    release_fills();
    wait_idle();
    push(load_line(line_z, 4'b0001));
    push(store_list('{line_z + 200}, '{4'b0110}));
    push_after(load_line(line_z + 128, 4'b0010), 1);
    push(load_line(line_z, 4'hF));
    wait_idle();

    // byte 0 of a slice, then all eight bytes of it in the next cycle, and the reverse
    for (int sector_index = 0; sector_index < 4; sector_index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        sector_x = line_y + 48'(32 * sector_index) + 48'(8 * slice);
        push(store_list('{sector_x}, '{4'b0001}));
        push_after(store_list('{sector_x, sector_x + 4}, '{4'hF, 4'hF}), 1);
        push_after(load_line(line_y, 4'(1 << sector_index)), 1);
        push(store_list('{sector_x, sector_x + 4}, '{4'hF, 4'hF}));
        push_after(store_list('{sector_x}, '{4'b0001}), 1);
        push_after(load_line(line_y, 4'(1 << sector_index)), 1);
        wait_idle();
      end
    end

    // a store to a sector whose fill arrives from three cycles before to eight cycles after it
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int offset = -3; offset <= 8; offset++) begin
      line_z = base + 48'h4_0000 + 48'(offset + 3) * 48'h4000 + 13 * 128;
      sector = sector_address(line_z + 48'h20);
      hold_fills(400);
      push(load_line(line_z, 4'b0010));
      wait_reads(sector, 0);
      cycles(2);
      store_edge = env.cycle + 6;
      store = store_list('{line_z + 48'h24, line_z + 48'h38}, '{4'b0110, 4'hF});
      push_at(store, store_edge);
      push_after(load_line(line_z, 4'b0010), 1);
      env.fill_release_edge = store_edge + offset;
      wait_idle();
      push(load_line(line_z, 4'b0010));
      push(load_line(line_z, 4'b0011));
      wait_idle();
    end
    env.fill_release_edge = 0;

    // store hit to each way, then loads of every way of the same data row
    env.fill_latency_min = 2;
    env.fill_latency_max = 10;
    row_sets = '{40, 42, 44};
    for (int index = 0; index < 3; index++) begin
      for (int way = 0; way < 4; way++) begin
        push(load_line(row_line(row_sets[index], way), 4'hF));
        wait_idle();
      end
    end
    for (int store_way = 0; store_way < 4; store_way++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        store_sector = (store_way + gap) % 4;
        for (int target = 0; target < 12; target++) begin
          sector_x = row_line(row_sets[0], store_way) + 48'(32 * store_sector);
          if (target % 2 == 0) begin
            push(store_list('{sector_x + 48'(8 * ((target / 2) % 4)), sector_x + 48'(8 * ((target / 2) % 4) + 4)}, '{4'hF, 4'hF}));
          end else begin
            push(store_list('{sector_x + 48'(4 * (target % 8)), sector_x + 48'(4 * ((target + 3) % 8))}, '{4'b0110, 4'b1001}));
          end
          push_after(load_line(row_line(row_sets[target / 4], target % 4), 4'(1 << store_sector)), gap);
          wait_idle();
        end
      end
    end
    for (int index = 0; index < 3; index++) begin
      for (int way = 0; way < 4; way++) begin
        push(load_line(row_line(row_sets[index], way), 4'b0011));
        push(load_line(row_line(row_sets[index], way), 4'b1100));
      end
    end
    wait_idle();
  endtask

  // line of a set and way in the 2 MB page
  function automatic bit [47:0] row_line(int set, int way);
    return LARGE_VIRTUAL + 48'h18_0000 + 48'(set) * 128 + 48'(way) * 48'h4000;
  endfunction

  // credit exhaustion, credits at full use, one sector column alone
  task automatic test_credits();
    bit [47:0] base;
    longint beats_before;
    int first;
    longint loop;
    longint rate;
    bit [47:0] addresses [$];

    base = LARGE_VIRTUAL + 48'h8_0000;
    env.fill_latency_min = 2;
    env.fill_latency_max = 20;
    for (int line = 0; line < 8; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
    end
    wait_idle();

    // no L2 request credit for a while: only banked credits may be used
    stop_credits(400);
    cycles(20);
    beats_before = env.l2_reads + env.l2_writes;
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 0) begin
        push(store_span(base + 48'(index % 8) * 128 + 48'(32 * (index % 4)), 4, 1));
      end else begin
        push(load_line(base + 48'h1000 + 48'(index) * 128, 4'hF));
      end
    end
    cycles(300);
    if (env.l2_reads + env.l2_writes - beats_before > env.l2_depth) begin
      env.board.fail($sformatf("%0d L2 requests sent against %0d credits", env.l2_reads + env.l2_writes - beats_before, env.l2_depth));
    end
    resume_credits();
    wait_idle();

    // full miss table with one slow credit
    env.l2_depth = 1;
    env.credit_delay_min = 5;
    env.credit_delay_max = 15;
    for (int round = 0; round < 3; round++) begin
      addresses.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        addresses.push_back(base + 48'h2_0000 + 48'(round) * 48'h800 + 48'(lane) * 128 + 48'(36 * (lane % 4)));
      end
      push(load_list(addresses));
      push(store_span(base + 48'(round) * 128, 16, 0));
      push(store_span(base + 48'h2_0000 + 48'(round) * 48'h800 + 48'h40, 8, 1));
    end
    wait_idle();

    // stores and fills sharing two credits
    env.l2_depth = 2;
    env.credit_delay_min = 1;
    env.credit_delay_max = 3;
    env.fill_latency_min = 0;
    env.fill_latency_max = 2;
    for (int index = 0; index < 40; index++) begin
      if (index % 2 == 0) begin
        push(store_span(base + 48'(index % 8) * 128 + 48'h20, 16, index % 4 == 0));
      end else begin
        push(load_line(base + 48'h3_0000 + 48'(index) * 128, 4'hF));
      end
    end
    wait_idle();

    // store hits while every fill entry holds a beat
    env.l2_depth = 8;
    env.credit_delay_min = 1;
    env.credit_delay_max = 1;
    env.fill_latency_min = 0;
    env.fill_latency_max = 0;
    env.fill_random_order = 0;
    for (int round = 0; round < 3; round++) begin
      hold_fills(400);
      for (int line = 0; line < MISS_ENTRIES; line++) begin
        push(load_line(base + 48'h6_0000 + 48'(round) * 48'h1000 + 48'(line) * 128, 4'hF));
        if (line < 4) begin
          push(load_line(base + 48'h6_0000 + 48'(round) * 48'h1000 + 48'(line) * 128 + 48'h10, 4'hF));
        end
      end
      wait_pending_fills(4 * MISS_ENTRIES, 400);
      env.fill_release_edge = env.cycle + 2 + longint'(round);
      for (int index = 0; index < 16; index++) begin
        addresses.delete();
        addresses.push_back(base + 48'(index % 8) * 128 + 48'(32 * (index % 4)) + 48'(8 * (index % 3)));
        addresses.push_back(base + 48'(index % 8) * 128 + 48'(32 * (index % 4)) + 48'(8 * (index % 3)) + 4);
        if (index % 2 == 0) begin
          push(store_list(addresses, '{4'b0110, 4'b1011}));
        end else begin
          push(store_list(addresses, '{4'hF, 4'hF}));
        end
      end
      wait_idle();
      for (int line = 0; line < 8; line++) begin
        push(load_line(base + 48'(line) * 128, 4'hF));
        push(load_line(base + 48'h6_0000 + 48'(round) * 48'h1000 + 48'(line) * 128, 4'b0011));
      end
      wait_idle();
    end

    // both L2 ports out of credits
    for (int round = 0; round < 2; round++) begin
      hold_fills(400);
      for (int line = 0; line < MISS_ENTRIES; line++) begin
        push(load_line(base + 48'h7_0000 + 48'(round) * 48'h2000 + 48'(line) * 128, 4'hF));
      end
      wait_pending_fills(4 * MISS_ENTRIES, 400);
      stop_credits(400);
      cycles(10);
      beats_before = env.l2_reads + env.l2_writes;
      for (int line = 0; line < MISS_ENTRIES; line++) begin
        push(load_line(base + 48'h7_1000 + 48'(round) * 48'h2000 + 48'(line) * 128, 4'(1 + line % 15)));
        push(store_span(base + 48'(line) * 128 + 48'(32 * (line % 4)), 4, round == 0));
      end
      cycles(20);
      release_fills();
      cycles(100);
      if (env.l2_reads + env.l2_writes - beats_before > env.l2_depth) begin
        env.board.fail($sformatf("%0d L2 requests sent against %0d credits", env.l2_reads + env.l2_writes - beats_before, env.l2_depth));
      end
      if (env.l2_pending_fills > 0) begin
        env.board.fail($sformatf("%0d fills still waiting in the L2 after 100 cycles without l2req credits", env.l2_pending_fills));
      end
      resume_credits();
      wait_idle();
    end

    // one sector column alone
    env.l2_depth = 8;
    env.credit_delay_min = 1;
    env.credit_delay_max = 1;
    env.fill_latency_min = 0;
    env.fill_latency_max = 0;
    env.fill_random_order = 0;
    cycles(20);
    hold_fills(400);
    for (int line = 0; line < 7; line++) begin
      push(load_line(base + 48'h5_0000 + 48'(line) * 48'h180, 4'b0001));
    end
    wait_pending_fills(7, 400);
    first = env.fill_edges.size();
    release_fills();
    wait_idle();
    if (env.fill_edges.size() < first + 7) begin
      env.board.fail("the single-column run got fewer than seven fills");
    end else begin
      loop = env.fill_edges[first + FILL_CREDITS] - env.fill_edges[first];
      rate = 100 * 6 / (env.fill_edges[first + 6] - env.fill_edges[first]);
      $display("single column fills at edges %0d %0d %0d %0d %0d %0d %0d", env.fill_edges[first], env.fill_edges[first + 1], env.fill_edges[first + 2],
               env.fill_edges[first + 3], env.fill_edges[first + 4], env.fill_edges[first + 5], env.fill_edges[first + 6]);
      print_figure("credit_loop_cycles", loop);
      print_figure("single_column_fill_rate_pct", rate);
      if (loop > 4 * FILL_CREDITS) begin
        env.board.fail($sformatf("credit loop of %0d cycles exceeds 4 x (FILL_ENTRIES - 1), so four columns cannot take a fill per cycle", loop));
      end
      if (rate < 100 * FILL_CREDITS / CREDIT_LOOP) begin
        env.board.fail($sformatf("single-column fill rate %0d%% is below (FILL_ENTRIES - 1) / L with L = %0d", rate, CREDIT_LOOP));
      end
    end
  endtask

  // shootdowns racing misses, buffered fills, unsent stores and a micro-TLB answer
  task automatic test_shootdown();
    shootdown item;
    request store;
    bit [47:0] page;
    bit [47:0] alias_page;
    longint unsigned sector;
    longint banked;
    longint writes_before;

    env.fill_latency_min = 2;
    env.fill_latency_max = 12;

    // misses in flight, then a load to the old line while its fenced fill waits
    page = small_page(2);
    alias_page = page + ALIAS_STEP;
    push(load_line(page + 1 * 128, 4'hF));
    push(load_line(page + 7 * 128, 4'hF));
    wait_idle();
    hold_fills(400);
    for (int line = 0; line < 4; line++) begin
      push(load_line(page + 48'(8 + 5 * line) * 128, 4'hF));
    end
    wait_pending_fills(16, 300);
    shoot(page, fresh_physical(PAGE_4K), 1, alias_page, item);
    push(load_line(page + 9 * 128, 4'hF));
    wait_ack(item);
    for (int line = 0; line < 4; line++) begin
      push(load_line(alias_page + 48'(8 + 5 * line) * 128, 4'hF));
      push(load_line(page + 48'(8 + 5 * line) * 128, 4'hF));
    end
    push(load_line(alias_page + 1 * 128, 4'hF));
    push(load_line(alias_page + 7 * 128, 4'hF));
    cycles(40);
    if (env.fill_release_edge <= env.cycle) begin
      $display("note: the fenced fills were released before the acknowledge, so no new load met them");
    end
    release_fills();
    wait_idle();
    for (int line = 0; line < 4; line++) begin
      push(load_line(alias_page + 48'(8 + 5 * line) * 128, 4'hF));
    end
    push(load_line(alias_page + 1 * 128, 4'hF));
    wait_idle();

    // fills released at points around the fence and the walk
    for (int offset = 0; offset <= 14; offset += 2) begin
      page = small_page(4 + offset / 2);
      alias_page = page + ALIAS_STEP;
      push(load_line(page + 3 * 128, 4'hF));
      wait_idle();
      hold_fills(400);
      env.fill_latency_min = 0;
      env.fill_latency_max = 0;
      push(load_line(page + 12 * 128, 4'hF));
      push(load_line(page + 21 * 128, 4'b0101));
      wait_pending_fills(6, 300);
      shoot(page, fresh_physical(PAGE_4K), 1, alias_page, item);
      wait_transfer(item);
      env.fill_release_edge = env.cycle + offset;
      wait_ack(item);
      push(load_line(alias_page + 3 * 128, 4'hF));
      push(load_line(alias_page + 12 * 128, 4'hF));
      push(load_line(alias_page + 21 * 128, 4'hF));
      push(load_line(page + 12 * 128, 4'hF));
      wait_idle();
      env.fill_release_edge = 0;
    end
    env.fill_latency_min = 2;
    env.fill_latency_max = 12;

    // stores to the page still in the L2 request queue at the transfer
    page = small_page(14);
    alias_page = page + ALIAS_STEP;
    push(load_line(page + 2 * 128, 4'hF));
    push(load_line(page + 3 * 128, 4'hF));
    wait_idle();
    stop_credits(800);
    cycles(30);
    banked = 0;
    for (int index = 0; index < 16; index++) begin
      writes_before = env.l2_writes;
      push(store_list('{LARGE_VIRTUAL + 48'h9_0000 + 48'(index) * 128}, '{4'hF}));
      wait_idle();
      cycles(6);
      if (env.l2_writes == writes_before) begin
        break;
      end
      banked++;
    end
    push(store_list('{page + 2 * 128 + 4}, '{4'b0011}));
    push(store_list('{page + 3 * 128 + 40, page + 3 * 128 + 44}, '{4'hF, 4'b1000}));
    push(store_list('{page + 9 * 128}, '{4'hF}));
    wait_idle();
    shoot(page, fresh_physical(PAGE_4K), 1, alias_page, item);
    wait_transfer(item);
    cycles(150);
    if (item.acknowledged) begin
      env.board.fail("shootdown acknowledged while stores accepted before it were waiting for credits");
    end
    resume_credits();
    wait_ack(item);
    push(load_line(alias_page + 2 * 128, 4'hF));
    push(load_line(alias_page + 3 * 128, 4'hF));
    push(load_line(page + 2 * 128, 4'hF));
    wait_idle();
    $display("stores sent on banked credits before the credit stop: %0d", banked);

    // a micro-TLB answer outstanding across the flush
    page = small_page(20);
    alias_page = page + ALIAS_STEP;
    env.tlb_slow_vpn = page[47:12];
    env.tlb_slow_latency = 80;
    push(load_line(page + 6 * 128, 4'hF));
    while (!env.tlb_requests_for.exists(page[47:12])) begin
      step();
    end
    shoot(page, fresh_physical(PAGE_4K), 1, alias_page, item);
    wait_ack(item);
    env.tlb_slow_vpn = '1;
    push(load_line(page + 6 * 128, 4'hF));
    push(load_line(page + 7 * 128, 4'hF));
    push(load_line(alias_page + 6 * 128, 4'hF));
    wait_idle();

    // a store accepted before the transfer that waits for its translation past the end of the walk
    for (int round = 0; round < 2; round++) begin
      page = small_page(3 + 18 * round);
      alias_page = small_page(21 - 18 * round);
      push(load_line(page + 48'(5 + round) * 128, 4'hF));
      wait_idle();
      push(config_request(1, 6'h01, 32'h2));
      wait_idle();
      env.tlb_slow_vpn = alias_page[47:12];
      env.tlb_slow_latency = 120;
      store = store_list('{alias_page + 48'h40}, '{4'hF});
      push(store);
      wait_accepted(store);
      shoot(page, fresh_physical(PAGE_4K), 1, 0, item);
      wait_ack(item);
      env.tlb_slow_vpn = '1;
      push(load_line(alias_page + 48'h40, 4'b0011));
      wait_idle();
    end

    // acknowledge inside a long stream of later stores
    // The stream hits, so it outruns the two credits and a write is always waiting. An
    // acknowledge that also waited for later stores would therefore come only after the stream.
    for (int line = 0; line < 64; line++) begin
      push(load_line(LARGE_VIRTUAL + 48'h5_0000 + 48'(line) * 128, 4'hF));
    end
    wait_idle();
    env.l2_depth = 2;
    env.credit_delay_min = 3;
    env.credit_delay_max = 5;
    page = small_page(22);
    push(load_line(page + 2 * 128, 4'hF));
    wait_idle();
    for (int index = 0; index < 400; index++) begin
      push(store_list('{LARGE_VIRTUAL + 48'h5_0000 + 48'(index % 64) * 128 + 48'(32 * (index % 4))}, '{4'b0110}));
    end
    cycles(60);
    shoot(page, fresh_physical(PAGE_4K), 1, 0, item);
    while (!item.acknowledged && env.queue.size() > 0) begin
      step();
    end
    if (!item.acknowledged) begin
      env.board.fail("the acknowledge waited for stores accepted after the shootdown's transfer");
    end
    wait_idle();
    wait_ack(item);
    env.l2_depth = 8;
    env.credit_delay_min = 1;
    env.credit_delay_max = 1;

    // the same at full credit, with a walk that visits one tag bank in every row
    page = medium_page(6);
    for (int set = 0; set < 128; set += 4) begin
      push(load_line(page + 48'(set) * 128, 4'b0001));
    end
    wait_idle();
    for (int index = 0; index < 300; index++) begin
      push(store_list('{LARGE_VIRTUAL + 48'h5_0000 + 48'(4 * (index % 16) + 1 + index % 3) * 128 + 48'(32 * (index % 4))}, '{4'b0110}));
    end
    cycles(40);
    shoot(page, fresh_physical(PAGE_64K), 1, 0, item);
    wait_ack(item);
    wait_idle();

    // the most writes that can leave before an acknowledge: a walk through all four tag banks of every row,
    // store hits of sixteen sectors at full credit, and held fills released during the walk
    page = medium_page(7);
    for (int set = 0; set < 128; set++) begin
      push(load_line(page + 48'(set) * 128, 4'b0001));
    end
    wait_idle();
    hold_fills(400);
    for (int line = 0; line < MISS_ENTRIES; line++) begin
      push(load_line(LARGE_VIRTUAL + 48'h9_0000 + 48'(line) * 128, 4'hF));
    end
    wait_pending_fills(4 * MISS_ENTRIES, 300);
    for (int index = 0; index < 120; index++) begin
      bit [47:0] addresses [$];
      bit [3:0] masks [$];
      for (int lane = 0; lane < 16; lane++) begin
        addresses.push_back(LARGE_VIRTUAL + 48'h5_0000 + 48'((4 * index + lane / 4) % 64) * 128 + 48'(32 * (lane % 4)));
        masks.push_back(4'hF);
      end
      push(store_list(addresses, masks));
    end
    cycles(30);
    shoot(page, fresh_physical(PAGE_64K), 1, 0, item);
    wait_transfer(item);
    cycles(20);
    release_fills();
    wait_ack(item);
    $display("%0d writes between the transfer and the acknowledge of the walk through every row", item.ack_writes);
    wait_idle();

    // a fenced read, then its page back with new contents
    page = small_page(24);
    env.fill_latency_min = 0;
    env.fill_latency_max = 2;
    for (int round = 0; round < 3; round++) begin
      push(load_line(page + 30 * 128, 4'hF));
      wait_idle();
      hold_fills(400);
      push(load_line(page + 48'(10 + round) * 128, 4'hF));
      wait_pending_fills(4, 300);
      shoot(page, physical_of(page), 1, 0, item);
      wait_ack(item);
      push(load_line(page + 48'(10 + round) * 128, 4'hF));
      push_after(load_line(page + 48'(10 + round) * 128, 4'b0101), round);
      push_after(load_line(page + 30 * 128, 4'hF), 1);
      cycles(40);
      if (env.fill_release_edge <= env.cycle) begin
        $display("note: the fenced fill was released before the acknowledge, so no new load met it");
      end
      release_fills();
      wait_idle();
      push(load_line(page + 48'(10 + round) * 128, 4'hF));
      wait_idle();
    end
    env.fill_latency_min = 2;
    env.fill_latency_max = 12;

    // a page that stays mapped, with a load of one of its lines translated again after the flush
    // The load's miss entry can be made after the fence cycle, with the way's valid sectors recorded before the
    // walk clears the way. Its fill waits past the acknowledge, after which the cleared sector must miss.
    for (int round = 0; round < 12; round++) begin
      bit [47:0] line_address;
      page = small_page(15 + 4 * (round % 5));
      line_address = page + 48'hE00 + 48'(round / 5) * 128;
      push(load_line(line_address, 4'b0001));
      wait_idle();
      hold_fills(600);
      shoot(page, physical_of(page), 1, 0, item);
      wait_transfer(item);
      cycles(3 * round);
      push(load_line(line_address, 4'b0010));
      wait_ack(item);
      release_fills();
      wait_idle();
      push(load_line(line_address, 4'b0001));
      wait_idle();
    end

    // a line in every set, then its old physical page with new contents
    page = medium_page(5);
    alias_page = page + ALIAS_STEP;
    for (int set = 0; set < 128; set++) begin
      push(load_line(page + 48'(set) * 128, 4'(1 << (set % 4))));
    end
    wait_idle();
    shoot(page, fresh_physical(PAGE_64K), 1, alias_page, item);
    wait_ack(item);
    for (int set = 0; set < 128; set++) begin
      push(load_line(alias_page + 48'(set) * 128, 4'(1 << (set % 4))));
    end
    wait_idle();

    // a 64 KB page and a 2 MB page
    page = medium_page(3);
    alias_page = page + ALIAS_STEP;
    for (int line = 0; line < 8; line++) begin
      push(load_line(page + 48'(line) * 48'h1100, 4'hF));
    end
    wait_idle();
    hold_fills(400);
    push(load_line(page + 48'h8000 + 48'h280, 4'hF));
    wait_pending_fills(4, 200);
    shoot(page, fresh_physical(PAGE_64K), 1, alias_page, item);
    wait_transfer(item);
    release_fills();
    wait_ack(item);
    for (int line = 0; line < 8; line++) begin
      push(load_line(alias_page + 48'(line) * 48'h1100, 4'hF));
    end
    push(load_line(alias_page + 48'h8000 + 48'h280, 4'hF));
    push(load_line(page + 48'h8000 + 48'h280, 4'hF));
    wait_idle();

    page = SECOND_LARGE_VIRTUAL;
    alias_page = page + ALIAS_STEP;
    for (int line = 0; line < 8; line++) begin
      push(load_line(page + 48'(line) * 48'h2_1080, 4'hF));
    end
    wait_idle();
    shoot(page, fresh_physical(PAGE_2M), 1, alias_page, item);
    for (int line = 0; line < 4; line++) begin
      push(load_line(page + 48'(line) * 48'h2_1080, 4'hF));
    end
    wait_ack(item);
    for (int line = 0; line < 8; line++) begin
      push(load_line(alias_page + 48'(line) * 48'h2_1080, 4'hF));
    end
    wait_idle();
    print_figure("ack_writes_max", env.ack_writes_max);
  endtask

  // micro-TLB misses, page sizes, faults and synonyms
  task automatic test_tlb();
    bit [47:0] page;
    bit [47:0] line;
    longint fills_before;
    longint reads_before;
    request other;
    bit [47:0] addresses [$];
    bit [47:0] first_alias;
    bit [47:0] second_alias;
    bit [47:0] physical;
    bit [47:0] alias_pages [4];
    bit [47:0] filter_page;
    bit [47:0] fill_page;
    bit [47:0] store_page;
    bit [47:0] home_page;
    longint store_edge;
    int own;
    int asked_twice;
    bit [47:0] slow_page;
    longint start_edge;
    longint requests_total;
    request item;

    env.tlb_ready_percent = 60;
    env.tlb_latency_min = 1;
    env.tlb_latency_max = 16;
    env.fill_latency_min = 2;
    env.fill_latency_max = 16;

    // more pages than the micro-TLB holds
    for (int round = 0; round < 3; round++) begin
      for (int page = 0; page < 24; page++) begin
        push(load_line(small_page(page) + 48'((page + round) % 32) * 128, 4'(1 + (page + round) % 15)));
      end
    end
    wait_idle();

    // 64 KB and 2 MB pages, alone and mixed in one request
    for (int page = 0; page < MEDIUM_PAGES; page++) begin
      push(load_line(medium_page(page) + 48'(page) * 48'h1F80, 4'hF));
      push(store_span(medium_page(page) + 48'(page) * 48'h1F80 + 48'h10, 6, 1));
      push(load_line(medium_page(page) + 48'(page) * 48'h1F80, 4'hF));
    end
    for (int index = 0; index < 8; index++) begin
      addresses.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        case (lane % 4)
          0: addresses.push_back(small_page((index + lane) % 24) + 48'(lane) * 128 + 48'(4 * index));
          1: addresses.push_back(medium_page((index + lane) % MEDIUM_PAGES) + 48'(lane) * 48'h880 + 48'(4 * index));
          2: addresses.push_back(LARGE_VIRTUAL + 48'h1_0000 * 48'(lane) + 48'(index) * 128);
          default: addresses.push_back(SECOND_LARGE_VIRTUAL + 48'h1_8000 * 48'(lane) + 48'(index) * 128 + 48'h20);
        endcase
      end
      push(load_list(addresses));
    end
    wait_idle();

    // faults: unmapped and marked pages, whole and in part
    push(load_line(FAULT_VIRTUAL + 5 * 128, 4'hF));
    push(load_line(FAULT_VIRTUAL + 48'h1000 + 5 * 128, 4'b0011));
    push(store_span(FAULT_VIRTUAL + 48'h1000 + 48'h40, 8, 0));
    addresses.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      addresses.push_back(lane % 2 == 0 ? FAULT_VIRTUAL + 48'(lane) * 128 : small_page(1) + 48'(lane) * 128);
    end
    push(load_list(addresses));
    item = store_list('{FAULT_VIRTUAL + 48'h1000, small_page(1) + 48'h100, FAULT_VIRTUAL + 48'h1004, small_page(1) + 48'h104}, '{4'hF, 4'hF, 4'hF, 4'b0110});
    push(item);
    push(load_line(small_page(1) + 48'h100, 4'b0001));
    push(load_line(FAULT_VIRTUAL + 5 * 128, 4'hF));
    wait_idle();

    // many missing pages at once against a slow L2 TLB
    env.tlb_latency_min = 20;
    env.tlb_latency_max = 30;
    addresses.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      addresses.push_back(small_page(8 + lane) + 48'(lane) * 128 + 48'h3C);
    end
    push(config_request(1, 6'h01, 32'h2));
    push(load_list(addresses));
    push(load_list(addresses));
    wait_idle();
    env.tlb_latency_min = 1;
    env.tlb_latency_max = 16;

    // a fault answer still owed at TLB_FLUSH, after which the page is mapped
    for (int round = 0; round < 3; round++) begin
      page = FAULT_VIRTUAL + 48'(9 + round) * 48'h1000;
      env.tlb_slow_vpn = page[47:12];
      env.tlb_slow_latency = 40 + 10 * round;
      push(load_line(page + 48'(round) * 128, 4'hF));
      while (!env.tlb_requests_for.exists(page[47:12])) begin
        step();
      end
      cycles(2 * round);
      env.board.remap(-1, page, PAGE_4K, fresh_physical(PAGE_4K), 0);
      push(config_request(1, 6'h01, 32'h2));
      push_after(load_line(page + 48'(round) * 128, 4'hF), round);
      push_after(load_line(page + 48'(round + 1) * 128, 4'b0011), 1);
      wait_idle();
      push(load_line(page + 48'(round) * 128, 4'hF));
      wait_idle();
    end
    env.tlb_slow_vpn = '1;

    // a store miss through one synonym while the other holds the line
    env.pages.map(48'h1_0000, PAGE_4K, 48'h4_0000, 0);
    env.pages.map(48'h2_1000, PAGE_4K, 48'h4_0000, 0);
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        push(load_line(48'h2_1800, 4'b0001));
      end
      push(load_line(48'h1_0080, 4'hF));
      wait_idle();
      push(store_list('{48'h2_1080, 48'h2_1084, 48'h2_10C0}, '{4'hF, 4'b0011, 4'b1000}));
      push_after(load_line(48'h1_0080, 4'b0001), 1 + round);
      push_after(load_line(48'h1_0080, 4'b0100), 1);
      push_after(load_line(48'h1_0080, 4'hF), 1);
      push_after(load_line(48'h2_1080, 4'hF), 1);
      push_after(load_line(48'h1_0080, 4'b0011), 1);
      wait_idle();
      push(load_line(48'h2_1080, 4'hF));
      push(store_list('{48'h1_0088}, '{4'b0110}));
      push_after(load_line(48'h2_1080, 4'b0001), 1);
      push(load_line(48'h1_0080, 4'b0001));
      wait_idle();
    end

    // store miss through a synonym while the copy waits for a fill
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int offset = 0; offset <= 12; offset += 3) begin
      push(load_line(48'h1_0080 + 48'(offset) * 48'h80, 4'b0001));
      wait_idle();
      hold_fills(400);
      push(load_line(48'h1_0080 + 48'(offset) * 48'h80, 4'b0010));
      wait_reads(sector_address(48'h1_00A0 + 48'(offset) * 48'h80), reads_of(sector_address(48'h1_00A0 + 48'(offset) * 48'h80)));
      push(store_list('{48'h2_1080 + 48'(offset) * 48'h80, 48'h2_1094 + 48'(offset) * 48'h80}, '{4'hF, 4'b1001}));
      push_after(load_line(48'h1_0080 + 48'(offset) * 48'h80, 4'b0001), 1);
      env.fill_release_edge = env.cycle + 4 + longint'(offset);
      wait_idle();
      push(load_line(48'h1_0080 + 48'(offset) * 48'h80, 4'b0011));
      push(load_line(48'h2_1080 + 48'(offset) * 48'h80, 4'b0011));
      push(load_line(48'h1_0080 + 48'(offset) * 48'h80, 4'b0001));
      wait_idle();
    end
    env.fill_release_edge = 0;
    env.fill_latency_min = 2;
    env.fill_latency_max = 16;

    // stale fill of a sector valid in its way
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int round = 0; round < 4; round++) begin
      line = 48'h800 + 48'(round) * 48'h80;
      push(load_line(48'h1_0000 + line, 4'b0001));
      wait_idle();
      push(load_line(48'h1_0000 + line, 4'b0001));
      wait_idle();
      hold_fills(400);
      push(load_line(48'h1_0000 + line, 4'b0010));
      other = load_line(48'h2_1000 + line, 4'b0001);
      push(other);
      wait_accepted(other, 200);
      cycles(8);
      item = store_list('{48'h1_0000 + line + 4}, '{4'b0110});
      push(item);
      wait_accepted(item, 200);
      env.fill_release_edge = item.accept_edge + 6 + longint'(2 * round);
      push_after(load_line(48'h1_0000 + line, 4'b0001), 1);
      wait_idle();
      push(load_line(48'h1_0000 + line, 4'b0011));
      push(load_line(48'h2_1000 + line, 4'b0001));
      wait_idle();
    end
    env.fill_release_edge = 0;

    // store after a synonym allocation's fill
    env.fill_latency_min = 0;
    env.fill_latency_max = 0;
    for (int delay = 0; delay < 6; delay++) begin
      line = 48'hC00 + 48'(delay) * 48'h80;
      push(load_line(48'h1_0000 + line, 4'b0001));
      wait_idle();
      fills_before = env.l2_fills;
      push(load_line(48'h2_1000 + line, 4'b0001));
      while (env.l2_fills == fills_before) begin
        step();
      end
      push_at(store_list('{48'h1_0000 + line + 8}, '{4'b1001}), env.cycle + longint'(delay));
      push_after(load_line(48'h2_1000 + line, 4'b0001), 1);
      push_after(load_line(48'h1_0000 + line, 4'b0001), 1);
      wait_idle();
      push(load_line(48'h2_1000 + line, 4'b0001));
      push(load_line(48'h1_0000 + line, 4'b0001));
      wait_idle();
    end

    // tag word left with no valid sector
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    for (int round = 0; round < 4; round++) begin
      line = 48'h400 + 48'(round) * 48'h80;
      push(load_line(48'h1_0000 + line, 4'b0001));
      wait_idle();
      hold_fills(400);
      item = load_line(48'h2_1000 + line, 4'b0001);
      push(item);
      push_after(store_list('{48'h1_0000 + line + 12}, '{4'b0011}), 1);
      wait_accepted(item, 200);
      env.fill_release_edge = item.accept_edge + 12 + longint'(round);
      wait_idle();
      push(load_line(48'h1_0000 + line, 4'b0001));
      wait_idle();
      push(load_line(48'h2_1000 + line, 4'b0001));
      wait_idle();
      push(store_list('{48'h1_0000 + line + 16}, '{4'b0101}));
      push_after(load_line(48'h2_1000 + line, 4'b0001), 1);
      wait_idle();
      push(store_list('{48'h2_1000 + line + 20}, '{4'b1010}));
      push_after(load_line(48'h1_0000 + line, 4'b0001), 1);
      wait_idle();
      push(load_line(48'h1_0000 + line, 4'b0001));
      push(load_line(48'h2_1000 + line, 4'b0001));
      wait_idle();
    end
    env.fill_release_edge = 0;
    env.fill_latency_min = 2;
    env.fill_latency_max = 16;

    // store misses through a synonym to four cached lines in consecutive cycles
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++) begin
        push(load_line(48'h1_0100 + 48'(index) * 48'h80 * 48'(1 + round), 4'b0001));
      end
      wait_idle();
      for (int index = 0; index < 4; index++) begin
        push(store_list('{48'h2_1100 + 48'(index) * 48'h80 * 48'(1 + round) + 48'(4 * round)}, '{4'b0110}));
      end
      for (int index = 0; index < 4; index++) begin
        push_after(load_line(48'h1_0100 + 48'(index) * 48'h80 * 48'(1 + round), 4'b0001), index % 2);
      end
      wait_idle();
    end

    // a load waiting for its translation, and a store to the same word one cycle later, and the reverse
    for (int round = 0; round < 4; round++) begin
      page = small_page(24 + 2 * round);
      push(load_line(page + 48'(round) * 128, 4'b0001));
      push_after(store_list('{page + 48'(round) * 128, page + 48'(round) * 128 + 4}, '{4'hF, 4'b0110}), 1);
      push_after(load_line(page + 48'(round) * 128, 4'b0001), 1);
      wait_idle();
      page = small_page(25 + 2 * round);
      push(store_list('{page + 48'(round) * 128 + 8}, '{4'b1100}));
      push_after(load_line(page + 48'(round) * 128, 4'b0001), 1);
      push_after(store_list('{page + 48'(round) * 128 + 8}, '{4'b0011}), 1);
      push_after(load_line(page + 48'(round) * 128, 4'b0001), 1);
      wait_idle();
    end

    // synonyms: one physical page under four virtual pages that differ in set[6:5]
    physical = fresh_physical(PAGE_4K);
    first_alias = SMALL_VIRTUAL + 48'h10_0000;
    second_alias = first_alias + 48'h1000;
    for (int index = 0; index < 4; index++) begin
      env.pages.map(first_alias + 48'(index) * 48'h1000, PAGE_4K, physical, 0);
    end
    for (int round = 0; round < 3; round++) begin
      push(load_line(first_alias + 9 * 128, 4'hF));
      wait_idle();
      push(load_line(second_alias + 9 * 128, 4'hF));
      wait_idle();
      push(store_list('{first_alias + 9 * 128 + 4, first_alias + 9 * 128 + 64}, '{4'b0110, 4'hF}));
      push_after(load_line(second_alias + 9 * 128, 4'hF), 1);
      push_after(load_line(first_alias + 9 * 128, 4'hF), 1);
      wait_idle();
      push(store_list('{second_alias + 9 * 128 + 8}, '{4'b1001}));
      push_after(load_line(first_alias + 9 * 128, 4'b0001), 1);
      push_after(load_line(second_alias + 9 * 128, 4'b0001), 2);
      wait_idle();
      for (int index = 0; index < 8; index++) begin
        push(load_line(first_alias + 48'(index % 4) * 48'h1000 + 9 * 128, 4'(1 << (index % 4))));
        if (index % 3 == round) begin
          push(store_list('{first_alias + 48'((index + 1) % 4) * 48'h1000 + 9 * 128 + 48'(32 * (index % 4))}, '{4'b0101}));
        end
      end
      wait_idle();
    end

    // two store misses to one line through different synonyms, the first where the line holds another sector
    for (int round = 0; round < 8; round++) begin
      line = first_alias + 48'(12 + round) * 128;
      push(load_line(line + 48'h1000, 4'b0010));
      wait_idle();
      push(load_line(line + 48'h2000, 4'b0010));
      wait_idle();
      push(load_line(line, 4'b0010));
      wait_idle();
      if (round >= 4) begin
        push(store_list('{first_alias + 48'h3000 + 9 * 128 + 64}, '{4'b0011}));
      end
      push(store_list('{line}, '{4'hF}));
      push_after(store_list('{line + 48'h2000 + 36}, '{4'b0110}), 1 + round % 4);
      push_after(load_line(line, 4'b0010), 1);
      wait_idle();
      push(load_line(line + 48'h1000, 4'b0011));
      push(load_line(line, 4'b0011));
      wait_idle();
    end

    // the same, with the first store's own set allocating and its fill released after that store
    for (int round = 0; round < 8; round++) begin
      line = first_alias + 48'(20 + round) * 128;
      push(load_line(line + 48'h2000, 4'b0010));
      wait_idle();
      push(load_line(line + 48'h1000, 4'b0010));
      wait_idle();
      hold_fills(400);
      reads_before = reads_of(sector_address(line + 48'h20));
      push(load_line(line, 4'b0010));
      wait_reads(sector_address(line + 48'h20), reads_before);
      push(store_list('{first_alias + 48'h3000 + 9 * 128 + 68}, '{4'b0011}));
      item = store_list('{line}, '{4'hF});
      push_after(item, 1);
      wait_accepted(item, 200);
      env.fill_release_edge = item.accept_edge + longint'(round % 4);
      push_at(store_list('{line + 48'h2000 + 36}, '{4'b0110}), item.accept_edge + 4 + longint'(round));
      push_after(load_line(line, 4'b0010), 1);
      wait_idle();
      env.fill_release_edge = 0;
      push(load_line(line + 48'h1000, 4'b0011));
      push(load_line(line, 4'b0011));
      wait_idle();
    end

    // A store miss waits for the probe engine behind three other store misses, and a fill then makes its line
    // valid in the store's own set. A second store miss writes the filled sector through another set, so its probe
    // alone clears that copy.
    physical = fresh_physical(PAGE_4K);
    own = int'(physical[13:12]);
    for (int index = 0; index < 4; index++) begin
      alias_pages[index] = SMALL_VIRTUAL + 48'h20_0000 + 48'(index) * 48'h1000;
      env.pages.map(alias_pages[index], PAGE_4K, physical, 0);
    end
    home_page = alias_pages[own];
    filter_page = alias_pages[(own + 1) % 4];
    fill_page = alias_pages[(own + 2) % 4];
    store_page = alias_pages[(own + 3) % 4];
    env.fill_latency_min = 1;
    env.fill_latency_max = 1;
    push(load_line(filter_page + 29 * 128, 4'b1000));
    push(load_line(filter_page + 30 * 128, 4'b0100));
    push(load_line(filter_page + 31 * 128, 4'b1000));
    wait_idle();
    for (int round = 0; round < 24; round++) begin
      line = 48'(round) * 128;
      push(load_line(filter_page + line, 4'b0010));
      wait_idle();
      hold_fills(400);
      reads_before = reads_of(sector_address(fill_page + line + 48'h20));
      push(load_line(fill_page + line, 4'b0010));
      wait_reads(sector_address(fill_page + line + 48'h20), reads_before);
      cycles(12);
      store_edge = env.cycle + 5;
      push_at(store_list('{home_page + 29 * 128 + 96}, '{4'b0011}), store_edge - 3);
      push_at(store_list('{home_page + 30 * 128 + 64}, '{4'b1100}), store_edge - 2);
      push_at(store_list('{home_page + 31 * 128 + 100}, '{4'b0110}), store_edge - 1);
      push_at(store_list('{fill_page + line + 4}, '{4'b0110}), store_edge);
      push_at(store_list('{store_page + line + 48'h28}, '{4'b1001}), store_edge + 1 + longint'(round / 8));
      push_after(load_line(fill_page + line, 4'b0010), 1);
      env.fill_release_edge = store_edge + longint'(round % 8) - 2;
      wait_idle();
      env.fill_release_edge = 0;
      push(load_line(fill_page + line, 4'hF));
      push(load_line(store_page + line, 4'hF));
      push(load_line(home_page + line, 4'b0011));
      wait_idle();
    end

    // two answers for one page that differ, the tables having changed between the requests
    // A replay's lookup that misses at the edge at which its page's answer is installed asks again. The slow
    // page's latency is stepped so that a replay after one of the other three answers meets that install.
    env.tlb_ready_percent = 100;
    env.tlb_latency_min = 1;
    env.tlb_latency_max = 1;
    env.fill_latency_min = 2;
    env.fill_latency_max = 12;
    asked_twice = 0;
    for (int round = 0; round < 16; round++) begin
      longint requests_before;
      addresses.delete();
      for (int bank = 0; bank < 4; bank++) begin
        addresses.push_back(small_page(24 + 4 * (round % 2) + bank) + 48'(bank) * 128 + 48'h10);
      end
      slow_page = small_page(27 + 4 * (round % 2));
      requests_before = env.tlb_requests_for.exists(slow_page[47:12]) ? env.tlb_requests_for[slow_page[47:12]] : 0;
      env.tlb_slow_vpn = slow_page[47:12];
      env.tlb_slow_latency = 2 + round;
      push(config_request(1, 6'h01, 32'h2));
      push(load_list(addresses));
      start_edge = env.cycle;
      while (!env.tlb_requests_for.exists(slow_page[47:12]) || env.tlb_requests_for[slow_page[47:12]] == requests_before) begin
        step();
        if (env.cycle - start_edge > 500) begin
          abort($sformatf("no L2 TLB request for page %09h within 500 cycles", slow_page[47:12]));
        end
      end
      env.board.remap(-1, slow_page, PAGE_4K, fresh_physical(PAGE_4K), 0);
      wait_idle();
      if (env.tlb_requests_for[slow_page[47:12]] - requests_before > 1) begin
        asked_twice++;
      end
      push(load_line(slow_page + 48'h6A0, 4'hF));
      wait_idle();
    end
    env.tlb_slow_vpn = '1;
    $display("rounds whose slow page was asked for twice: %0d of 16", asked_twice);
    if (asked_twice == 0) begin
      env.board.fail("no round asked the L2 TLB twice for one page, so an install over an entry of its page went untried");
    end

    // two misses in one 2 MB page, asked apart, with the tables changed between them
    env.tlb_latency_min = 4;
    env.tlb_latency_max = 4;
    push(config_request(1, 6'h01, 32'h2));
    wait_idle();
    requests_total = env.tlb_requests;
    push(load_list('{SECOND_LARGE_VIRTUAL + 48'h3_0010, SECOND_LARGE_VIRTUAL + 48'h5_10A0}));
    while (env.tlb_requests == requests_total) begin
      step();
    end
    env.board.remap(-1, SECOND_LARGE_VIRTUAL, PAGE_2M, fresh_physical(PAGE_2M), 0);
    wait_idle();
    push(load_list('{SECOND_LARGE_VIRTUAL + 48'h3_0044, SECOND_LARGE_VIRTUAL + 48'h5_10C8}));
    wait_idle();
    push(config_request(1, 6'h01, 32'h2));
    wait_idle();
  endtask

  // configuration registers during traffic
  task automatic test_config();
    bit [47:0] base;
    bit [47:0] page;
    request item;
    longint requests_before;
    longint reads_before [4];
    longint start;
    bit [31:0] value;
    bit busy;

    base = LARGE_VIRTUAL + 48'h5_0000;
    env.fill_latency_min = 2;
    env.fill_latency_max = 12;

    // ID, SCRATCH and unused offsets
    item = config_request(0, 6'h00, 0);
    push(item);
    wait_idle();
    print_figure("config_latency_cycles", env.board.config_latency);
    if (env.board.config_latency != 10) begin
      env.board.fail($sformatf("configuration read on an idle cache answered after %0d cycles, not ten", env.board.config_latency));
    end
    push(config_request(1, 6'h00, 32'hFFFF_FFFF));
    push(config_request(0, 6'h00, 0));
    push(config_request(1, 6'h04, 32'hA5A5_0F0F));
    push(config_request(0, 6'h04, 0));
    push(config_request(1, 6'h04, 32'h1234_5678));
    push(config_request(0, 6'h04, 0));
    for (int offset = 5; offset < 64; offset += 3) begin
      push(config_request(1, 6'(offset), env.random.next()));
      push(config_request(0, 6'(offset), 0));
    end
    push(config_request(0, 6'h04, 0));
    wait_idle();

    // SCRATCH in request order among loads and stores
    for (int index = 0; index < 40; index++) begin
      case (index % 5)
        0: push(config_request(1, 6'h04, env.random.next()));
        1: push(load_line(base + 48'(index) * 128, 4'hF));
        2: push(config_request(0, 6'h04, 0));
        3: push(store_span(base + 48'(index - 2) * 128 + 48'h20, 16, 1));
        default: push(config_request(0, 6'(env.random.range(0, 5)), 0));
      endcase
    end
    wait_idle();

    // hit and miss counters, exact on a quiet cache
    page = LARGE_VIRTUAL + 48'h7_0000;
    push(load_line(page, 4'b0001));
    wait_idle();
    push(config_request(1, 6'h02, 32'h5555));
    push(config_request(1, 6'h03, 0));
    wait_idle();
    env.board.counters_exact = 1;
    push(config_request(0, 6'h02, 0));
    push(config_request(0, 6'h03, 0));
    wait_idle();
    push(load_line(page + 128, 4'b0011));
    wait_idle();
    env.board.load_misses += 2;
    push(load_line(page + 128, 4'hF));
    wait_idle();
    env.board.load_hits += 2;
    env.board.load_misses += 2;
    push(load_line(page + 128, 4'hF));
    push(load_span(page + 128 + 48'h20, 16));
    wait_idle();
    env.board.load_hits += 6;
    push(config_request(0, 6'h02, 0));
    push(config_request(0, 6'h03, 0));
    wait_idle();
    push(config_request(1, 6'h02, 0));
    push(config_request(0, 6'h02, 0));
    push(config_request(0, 6'h03, 0));
    wait_idle();
    env.board.counters_exact = 0;

    // TLB_FLUSH: the next access asks the L2 TLB again
    page = small_page(3);
    push(load_line(page + 128, 4'hF));
    wait_idle();
    requests_before = env.tlb_requests_for.exists(page[47:12]) ? env.tlb_requests_for[page[47:12]] : 0;
    push(load_line(page + 256, 4'hF));
    wait_idle();
    push(config_request(1, 6'h01, 32'h2));
    push(load_line(page + 128, 4'hF));
    push(config_request(0, 6'h01, 0));
    wait_idle();
    if (env.tlb_requests_for[page[47:12]] <= requests_before) begin
      env.board.fail("TLB_FLUSH left the micro-TLB entry in place");
    end

    // a fault entry replaced by a mapping, seen after TLB_FLUSH
    page = FAULT_VIRTUAL + 48'h8000;
    push(load_line(page + 128, 4'hF));
    wait_idle();
    env.board.remap(-1, page, PAGE_4K, fresh_physical(PAGE_4K), 0);
    push(load_line(page + 128, 4'hF));
    push(config_request(1, 6'h01, 32'h2));
    push(load_line(page + 128, 4'hF));
    push(load_line(page + 256, 4'hF));
    wait_idle();

    // INVALIDATE: every line misses afterwards
    for (int line = 0; line < 4; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
    end
    wait_idle();
    for (int line = 0; line < 4; line++) begin
      reads_before[line] = reads_of(sector_address(base + 48'(line) * 128));
    end
    push(config_request(1, 6'h01, 32'h1));
    push(config_request(0, 6'h01, 0));
    wait_idle();
    start = env.cycle;
    busy = 1;
    while (busy) begin
      item = config_request(0, 6'h01, 0);
      push(item);
      wait_idle();
      busy = env.board.invalidate_uncertain;
      if (env.cycle - start > 1000) begin
        abort("CONTROL.INVALIDATE still reads 1 after 1000 cycles");
      end
    end
    for (int line = 0; line < 4; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
    end
    wait_idle();
    for (int line = 0; line < 4; line++) begin
      if (reads_of(sector_address(base + 48'(line) * 128)) <= reads_before[line]) begin
        env.board.fail($sformatf("line %012h hit after INVALIDATE", base + 48'(line) * 128));
      end
    end

    // INVALIDATE and TLB_FLUSH inside a stream of traffic
    for (int index = 0; index < 30; index++) begin
      if (index == 10) begin
        push(config_request(1, 6'h01, 32'h1));
      end else if (index == 20) begin
        push(config_request(1, 6'h01, 32'h3));
      end else if (index % 4 == 0) begin
        push(store_span(base + 48'(index % 8) * 128, 8, 1));
      end else begin
        push(load_line(base + 48'(index % 8) * 128, 4'(1 + index % 15)));
      end
    end
    wait_idle();
    value = 0;
    push(config_request(0, 6'h00, value));
    wait_idle();
  endtask

  // clk_core reset alone in mid-traffic, the L2 side's release apart from it
  task automatic assert_core_reset();
    foreach (env.board.outstanding[id]) begin
      env.id_blocked[id] = 1;
    end
    rst_core_n = 0;
    rst_l2_n = 0;
    env.board.reset_core();
    renew_read_pages();
    env.memory.copy_from(env.l2_memory);
    step();
  endtask

  // Every page that the cache has read gets new contents while the cache is in reset, as another agent of the L2
  // may write it then. A fill entry read after the reset with a beat from before it then fails the data check.
  function automatic void renew_read_pages();
    bit renewed [longint unsigned];
    foreach (env.reads_of[sector]) begin
      if (!renewed.exists(sector >> 7)) begin
        renewed[sector >> 7] = 1;
        env.l2_memory.change_page(48'(sector >> 7) << 12, 4096);
      end
    end
  endfunction

  task automatic release_core_reset(int l2_lag, real at = 0.35);
    cycles(4);
    #(at * period);
    if (l2_lag >= 0) begin
      rst_core_n = 1;
      cycles(l2_lag);
      rst_l2_n = 1;
    end else begin
      rst_l2_n = 1;
      cycles(-l2_lag);
      rst_core_n = 1;
    end
    env.memory.copy_from(env.l2_memory);
  endtask

  task automatic test_reset_core();
    bit [47:0] base;
    bit [47:0] page;
    shootdown item;
    request held;
    request late;
    request first;
    longint release_edge;
    longint start;
    longint beats_before;
    longint fill_rate;
    longint fill_rate_min;

    base = LARGE_VIRTUAL + 48'hC_0000;
    env.fill_latency_min = 4;
    env.fill_latency_max = 30;
    for (int line = 0; line < 8; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
    end
    wait_idle();

    // misses waiting on held fills, stores queued, a shootdown on its way
    page = small_page(6);
    push(load_line(page + 5 * 128, 4'hF));
    wait_idle();
    hold_fills(400);
    for (int index = 0; index < 40; index++) begin
      if (index % 4 == 1) begin
        push(store_span(base + 48'(index % 8) * 128 + 48'h10, 12, 1));
      end else begin
        push(load_line(base + 48'h1_0000 + 48'(index) * 128, 4'hF));
      end
    end
    cycles(40);
    shoot(page, fresh_physical(PAGE_4K), 0, 0, item);
    wait_transfer(item);
    cycles(3);
    step();
    #(0.27 * period);
    $display("clk_core reset at %0.3f ns with %0d requests outstanding, %0d queued and %0d fills owed",
             $realtime, env.board.outstanding.size(), env.queue.size(), env.l2_pending_fills);
    release_fills();
    assert_core_reset();
    held = env.offered;
    if (held == null) begin
      held = load_line(base + 3 * 128, 4'hF);
      env.queue.push_front(held);
    end
    release_core_reset(4);
    wait_accepted(held, 600);
    if (held.accept_edge != env.first_ready_edge) begin
      env.board.fail($sformatf("request offered through the reset was taken at edge %0d, req_ready first high at edge %0d", held.accept_edge, env.first_ready_edge));
    end
    wait_ack(item, 1000);
    wait_idle();
    for (int line = 0; line < 8; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
      push(load_line(base + 48'h1_0000 + 48'(line) * 128, 4'hF));
    end
    push(load_line(page + 5 * 128, 4'hF));
    wait_idle();

    // again, with the L2 side released first, and a request in the first cycle after req_ready
    hold_fills(400);
    for (int index = 0; index < 20; index++) begin
      push(load_line(base + 48'h2_0000 + 48'(index) * 128, 4'(1 + index % 15)));
      push(store_span(base + 48'(index % 8) * 128, 4, 1));
    end
    cycles(25);
    #(0.61 * period);
    release_fills();
    assert_core_reset();
    env.hold_requests = 1;
    if (env.offered != null) begin
      env.queue.push_front(env.offered);
      env.offered = null;
    end
    release_core_reset(-4);
    start = env.cycle;
    while (!env.ready_after_reset) begin
      step();
      if (env.cycle - start > 600) begin
        abort("req_ready did not rise after the clk_core reset");
      end
    end
    late = load_line(base + 5 * 128, 4'hF);
    push_at(late, env.cycle + 1);
    env.queue.push_front(env.queue.pop_back());
    env.hold_requests = 0;
    wait_accepted(late, 100);
    if (late.accept_edge != env.first_ready_edge + 1) begin
      env.board.fail($sformatf("request offered in the first cycle after req_ready rose (edge %0d) was taken at edge %0d", env.first_ready_edge, late.accept_edge));
    end
    wait_idle();
    for (int line = 0; line < 8; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
      push(load_line(base + 48'h2_0000 + 48'(line) * 128, 4'hF));
    end
    wait_idle();
    unblock_ids();

    // in mid-traffic again, with a load offered from the first cycle after the release, then a store and a load
    // of the same line
    page = small_page(7);
    push(load_line(page + 2 * 128, 4'hF));
    wait_idle();
    hold_fills(400);
    env.tlb_slow_vpn = 36'(small_page(8) >> 12);
    env.tlb_slow_latency = 60;
    push(load_line(small_page(8) + 128, 4'hF));
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 1) begin
        push(store_span(base + 48'(index % 8) * 128 + 48'h20, 6, 1));
      end else begin
        push(load_line(base + 48'h6_0000 + 48'(index) * 128, 4'hF));
      end
    end
    cycles(20);
    shoot(page, fresh_physical(PAGE_4K), 1, page + ALIAS_STEP, item);
    wait_transfer(item);
    cycles(6);
    release_fills();
    assert_core_reset();
    env.hold_requests = 1;
    if (env.offered != null) begin
      env.queue.push_front(env.offered);
      env.offered = null;
    end
    first = load_line(base + 6 * 128, 4'hF);
    env.queue.push_front(load_line(base + 6 * 128, 4'hF));
    env.queue.push_front(store_span(base + 6 * 128 + 48'h8, 5, 1));
    env.queue.push_front(first);
    release_core_reset(0, 0.0);
    release_edge = env.cycle;
    env.hold_requests = 0;
    env.tlb_slow_vpn = '1;
    wait_accepted(first, 600);
    if (first.offer_edge != release_edge + 1) begin
      env.board.fail($sformatf("load meant for the first cycle after the clk_core reset (edge %0d) was offered at edge %0d", release_edge + 1, first.offer_edge));
    end
    if (first.accept_edge != env.first_ready_edge) begin
      env.board.fail($sformatf("load offered from the first cycle after the clk_core reset was taken at edge %0d, req_ready first high at edge %0d", first.accept_edge, env.first_ready_edge));
    end
    wait_ack(item, 1000);
    wait_idle();
    push(load_line(page + ALIAS_STEP + 2 * 128, 4'hF));
    push(load_line(small_page(8) + 128, 4'hF));
    for (int line = 0; line < 8; line++) begin
      push(load_line(base + 48'(line) * 128, 4'hF));
    end
    wait_idle();
    unblock_ids();

    // L2 side released 4 cycles before to 4 cycles after the cache
    fill_rate_min = 100;
    for (int lag = -4; lag <= 4; lag++) begin
      env.fill_latency_min = 4;
      env.fill_latency_max = 30;
      env.fill_random_order = 1;
      env.tlb_latency_min = 30;
      env.tlb_latency_max = 40;
      hold_fills(400);
      push(load_line(small_page(10 + lag + 4) + 5 * 128, 4'hF));
      for (int index = 0; index < 12; index++) begin
        push(load_line(base + 48'h3_0000 + 48'(lag + 4) * 48'h1000 + 48'(index) * 128, 4'hF));
        if (index % 3 == 0) begin
          push(store_span(base + 48'(index % 8) * 128 + 48'h40, 8, 1));
        end
      end
      cycles(12 + 2 * (lag + 4));
      release_fills();
      assert_core_reset();
      env.hold_requests = 1;
      if (env.offered != null) begin
        env.queue.push_front(env.offered);
        env.offered = null;
      end
      release_core_reset(lag);
      start = env.cycle;
      while (!env.ready_after_reset) begin
        step();
        if (env.cycle - start > 600) begin
          abort("req_ready did not rise after the clk_core reset");
        end
      end

      // every granted l2req credit used
      env.tlb_latency_min = 2;
      env.tlb_latency_max = 8;
      stop_credits(300);
      push(load_line(small_page(10 + lag + 4) + 5 * 128, 4'hF));
      for (int index = 0; index < 12; index++) begin
        push(load_line(base + 48'h4_0000 + 48'(lag + 4) * 48'h1000 + 48'(index) * 128, 4'hF));
      end
      beats_before = env.l2_reads + env.l2_writes;
      env.hold_requests = 0;
      cycles(80);
      if (env.l2_reads + env.l2_writes - beats_before != env.l2_depth) begin
        env.board.fail($sformatf("L2 side released %0d cycles after the cache: %0d of %0d l2req credits used", lag, env.l2_reads + env.l2_writes - beats_before, env.l2_depth));
      end
      resume_credits();
      wait_idle();
      cycles(10);
      for (int column = 0; column < SECTORS; column++) begin
        if (u_l2.fill_available[column] != FILL_CREDITS) begin
          env.board.fail($sformatf("L2 side released %0d cycles after the cache: column %0d holds %0d fill credits when idle, not %0d", lag, column, u_l2.fill_available[column], FILL_CREDITS));
        end
      end

      // a fill burst over the four columns
      env.fill_latency_min = 0;
      env.fill_latency_max = 0;
      env.fill_random_order = 0;
      hold_fills(400);
      for (int line = 0; line < MISS_ENTRIES; line++) begin
        push(load_line(base + 48'h5_0000 + 48'(lag + 4) * 48'h1000 + 48'(line) * 128, 4'hF));
      end
      wait_pending_fills(4 * MISS_ENTRIES, 400);
      env.fill_measure_cycles = 0;
      env.fill_measure_beats = 0;
      env.fill_measure = 1;
      release_fills();
      wait_idle();
      env.fill_measure = 0;
      fill_rate = env.fill_measure_cycles > 0 ? 100 * env.fill_measure_beats / env.fill_measure_cycles : 0;
      $display("L2 side released %0d cycles after the cache: fill burst of %0d beats in %0d cycles with all four columns waiting", lag, env.fill_measure_beats, env.fill_measure_cycles);
      if (fill_rate < fill_rate_min) begin
        fill_rate_min = fill_rate;
      end
      unblock_ids();
    end
    print_figure("reset_fill_rate_pct", fill_rate_min);
    if (fill_rate_min < 100) begin
      env.board.fail($sformatf("fill rate after a reset fell to %0d%%", fill_rate_min));
    end
  endtask

  function automatic void unblock_ids();
    for (int id = 0; id < 256; id++) begin
      env.id_blocked[id] = 0;
    end
  endfunction

  // clk_mmu reset alone during a shootdown walk
  task automatic test_reset_mmu();
    bit [47:0] first_page;
    bit [47:0] second_page;
    bit [47:0] alias_page;
    shootdown first;
    shootdown second;
    shootdown again;
    request probe;
    realtime release_time;
    longint release_edge;
    longint start;

    env.fill_latency_min = 0;
    env.fill_latency_max = 4;
    first_page = medium_page(1);
    second_page = medium_page(2);
    alias_page = second_page + ALIAS_STEP;
    for (int line = 0; line < 128; line++) begin
      push(load_line(first_page + 48'(line) * 128 + 48'(line % 4) * 48'h4000, 4'(1 << (line % 4))));
    end
    for (int line = 0; line < 64; line++) begin
      push(load_line(second_page + 48'(line) * 256 + 48'(line % 4) * 48'h4000, 4'hF));
    end
    wait_idle();

    shoot(first_page, fresh_physical(PAGE_64K), 0, 0, first);
    wait_transfer(first);
    cycles(14);
    #(0.43 * period);
    rst_mmu_n = 0;
    $display("clk_mmu reset at %0.3f ns, shootdown taken at %0.3f ns", $realtime, first.transfer_time);
    repeat (3) begin
      @(posedge clk_mmu);
    end
    #(0.7);
    shoot(second_page, fresh_physical(PAGE_64K), 1, alias_page, second);
    rst_mmu_n = 1;
    wait_ack(second, 3000);
    if (first.acknowledged) begin
      env.board.fail("the shootdown abandoned by the clk_mmu reset was acknowledged");
    end
    for (int line = 0; line < 64; line++) begin
      push(load_line(alias_page + 48'(line) * 256 + 48'(line % 4) * 48'h4000, 4'hF));
    end
    for (int line = 0; line < 16; line++) begin
      push(load_line(second_page + 48'(line) * 256 + 48'(line % 4) * 48'h4000, 4'hF));
    end
    wait_idle();

    // the MMU repeats the abandoned page after its reset
    again = new();
    again.owner = first.owner;
    again.ppn = first.ppn;
    again.size = first.size;
    again.change_memory = 0;
    env.shootdowns.push_back(again);
    wait_ack(again);
    for (int line = 0; line < 32; line++) begin
      push(load_line(first_page + 48'(line) * 128 + 48'(line % 4) * 48'h4000, 4'hF));
    end
    wait_idle();

    // reset with no shootdown in progress, and traffic on the core side meanwhile
    for (int line = 0; line < 16; line++) begin
      push(load_line(LARGE_VIRTUAL + 48'(line) * 128, 4'hF));
    end
    #(0.3);
    rst_mmu_n = 0;
    cycles(7);
    rst_mmu_n = 1;
    start = env.cycle;
    wait_idle();
    shoot(small_page(9), fresh_physical(PAGE_4K), 1, small_page(9) + ALIAS_STEP, second);
    wait_ack(second);
    push(load_line(small_page(9) + ALIAS_STEP, 4'hF));
    wait_idle();

    // reset after the walk, while the acknowledge waits for unsent stores, then for an owed micro-TLB answer
    for (int round = 0; round < 2; round++) begin
      first_page = small_page(12 + round);
      push(load_line(first_page + 3 * 128, 4'hF));
      wait_idle();
      if (round == 0) begin
        stop_credits(400);
        cycles(20);
        for (int index = 0; index < 12; index++) begin
          push(store_list('{LARGE_VIRTUAL + 48'h4_0000 + 48'(index) * 128}, '{4'hF}));
        end
        cycles(40);
      end else begin
        second_page = small_page(20);
        env.tlb_slow_vpn = second_page[47:12];
        env.tlb_slow_latency = 200;
        push(load_line(second_page + 128, 4'hF));
        while (!env.tlb_requests_for.exists(second_page[47:12])) begin
          step();
        end
      end
      shoot(first_page, fresh_physical(PAGE_4K), 0, 0, first);
      wait_transfer(first);
      cycles(90);
      if (first.acknowledged) begin
        $display("note: the shootdown was acknowledged before the clk_mmu reset");
      end
      #(0.43 * period);
      rst_mmu_n = 0;
      repeat (3) begin
        @(posedge clk_mmu);
      end
      #(0.7);
      rst_mmu_n = 1;
      cycles(30);
      resume_credits();
      env.tlb_slow_vpn = '1;
      wait_idle();
      cycles(200);
      if (first.acknowledged) begin
        env.board.fail("a shootdown abandoned by a clk_mmu reset after its walk was acknowledged");
      end
      again = new();
      again.owner = first.owner;
      again.ppn = first.ppn;
      again.size = first.size;
      again.change_memory = 0;
      env.shootdowns.push_back(again);
      wait_ack(again);
      push(load_line(first_page + 3 * 128, 4'hF));
      push(load_line(first_page + 4 * 128, 4'hF));
      wait_idle();
    end

    // reset from 0 to 6 clk_mmu cycles after a transfer, and a new page at the first edge with mmu_ready
    for (int delay = 0; delay <= 6; delay++) begin
      first_page = fresh_page();
      second_page = fresh_page();
      push(load_line(first_page + 3 * 128, 4'hF));
      push(load_line(second_page + 48'(delay) * 128, 4'hF));
      push(load_line(second_page + 48'h800, 4'hF));
      wait_idle();
      shoot(first_page, fresh_physical(PAGE_4K), 0, 0, first);
      wait_transfer(first);
      repeat (delay) begin
        @(posedge clk_mmu);
      end
      #(0.1 + 0.3 * real'(delay));
      rst_mmu_n = 0;
      repeat (2) begin
        @(posedge clk_mmu);
      end
      shoot(second_page, fresh_physical(PAGE_4K), 1, 0, second);
      #(0.5);
      rst_mmu_n = 1;
      wait_ack(second);
      push(load_line(second_page + 48'(delay) * 128, 4'hF));
      push(load_line(second_page + 48'h800, 4'hF));
      wait_idle();
      cycles(60);
      if (first.acknowledged) begin
        env.board.fail($sformatf("a shootdown abandoned by a clk_mmu reset %0d clk_mmu cycles after its transfer was acknowledged", delay));
      end
      again = new();
      again.owner = first.owner;
      again.ppn = first.ppn;
      again.size = first.size;
      again.change_memory = 0;
      env.shootdowns.push_back(again);
      wait_ack(again);
    end

    // a shootdown pending through a clk_core reset, and a clk_mmu reset during the tag clear that follows
    for (int delay = 4; delay <= 20; delay += 8) begin
      first_page = fresh_page();
      second_page = fresh_page();
      push(load_line(first_page + 3 * 128, 4'hF));
      push(load_line(second_page + 3 * 128, 4'hF));
      wait_idle();
      shoot(first_page, fresh_physical(PAGE_4K), 0, 0, first);
      wait_transfer(first);
      cycles(2);
      assert_core_reset();
      release_core_reset(0);
      cycles(delay);
      rst_mmu_n = 0;
      repeat (2) begin
        @(posedge clk_mmu);
      end
      shoot(second_page, fresh_physical(PAGE_4K), 1, 0, second);
      push(load_line(second_page + 3 * 128, 4'hF));
      #(0.5);
      rst_mmu_n = 1;
      wait_ack(second);
      push(load_line(second_page + 3 * 128, 4'hF));
      wait_idle();
      cycles(60);
      if (first.acknowledged) begin
        env.board.fail("a shootdown abandoned by a clk_mmu reset during the tag clear was acknowledged");
      end
      again = new();
      again.owner = first.owner;
      again.ppn = first.ppn;
      again.size = first.size;
      again.change_memory = 0;
      env.shootdowns.push_back(again);
      wait_ack(again);
      unblock_ids();
    end

    // rst_mmu_n alone in mid-traffic, with a new page offered from the first clk_mmu cycle after the release and
    // a load offered from the first clk_core cycle after it
    env.fill_latency_min = 10;
    env.fill_latency_max = 40;
    for (int point = 0; point < 3; point++) begin
      first_page = fresh_page();
      second_page = fresh_page();
      alias_page = second_page + ALIAS_STEP;
      push(load_line(first_page + 3 * 128, 4'hF));
      push(load_line(second_page + 5 * 128, 4'hF));
      wait_idle();
      for (int index = 0; index < 48; index++) begin
        if (index % 4 == 1) begin
          push(store_span(LARGE_VIRTUAL + 48'h6_0000 + 48'((index / 4) % 8) * 128 + 48'h10, 6, 1));
        end else begin
          push(load_line(LARGE_VIRTUAL + 48'h7_0000 + 48'(point) * 48'h2000 + 48'(index) * 128, 4'hF));
        end
      end
      cycles(8);
      shoot(first_page, fresh_physical(PAGE_4K), 0, 0, first);
      wait_transfer(first);
      cycles(2 + 12 * point);
      #(0.43 * period);
      rst_mmu_n = 0;
      if (first.acknowledged) begin
        $display("note: the shootdown was acknowledged before the clk_mmu reset");
      end
      shoot(second_page, fresh_physical(PAGE_4K), 1, alias_page, second);
      env.hold_requests = 1;
      repeat (3) begin
        @(posedge clk_mmu);
      end

      // release 0.1 of a clk_core period after an edge, less than 0.2 of a clk_mmu period after a clk_mmu edge
      start = env.cycle;
      do begin
        step();
        if (env.cycle - start > 100) begin
          abort("no release point for the clk_mmu reset");
        end
      end while (env.offered != null || !just_after_mmu_edge());
      probe = load_line(LARGE_VIRTUAL + 48'h6_0000 + 2 * 128, 4'hF);
      env.queue.push_front(probe);
      rst_mmu_n = 1;
      release_time = $realtime;
      release_edge = env.cycle;
      env.hold_requests = 0;
      wait_accepted(probe, 600);
      if (probe.offer_edge != release_edge + 1) begin
        env.board.fail($sformatf("load meant for the first clk_core cycle after the clk_mmu reset (edge %0d) was offered at edge %0d", release_edge + 1, probe.offer_edge));
      end
      wait_ack(second, 3000);
      if (second.offer_time < release_time || second.offer_time > release_time + 0.2 * env.mmu_period) begin
        env.board.fail($sformatf("page meant for the first clk_mmu cycle after the clk_mmu reset at %0.3f ns was offered at %0.3f ns", release_time, second.offer_time));
      end
      for (int line = 0; line < 8; line++) begin
        push(load_line(alias_page + 48'(line) * 128, 4'hF));
        push(load_line(LARGE_VIRTUAL + 48'h6_0000 + 48'(line) * 128, 4'hF));
      end
      push(load_line(second_page + 5 * 128, 4'hF));
      wait_idle();
      cycles(60);
      if (first.acknowledged) begin
        env.board.fail($sformatf("a shootdown abandoned by a clk_mmu reset in mid-traffic, %0d cycles after its transfer, was acknowledged", 2 + 12 * point));
      end
      again = new();
      again.owner = first.owner;
      again.ppn = first.ppn;
      again.size = first.size;
      again.change_memory = 0;
      env.shootdowns.push_back(again);
      wait_ack(again);
      push(load_line(first_page + 3 * 128, 4'hF));
      wait_idle();
    end
  endtask

  // true within the first 0.2 of a clk_mmu period after its edge, before the MMU drives for the next one
  function automatic bit just_after_mmu_edge();
    real since;
    since = $realtime - MMU_OFFSET;
    since = since - env.mmu_period * $floor(since / env.mmu_period);
    return since < 0.2 * env.mmu_period;
  endfunction

  // new 4 KB page on a new physical page
  function automatic bit [47:0] fresh_page();
    bit [47:0] page;
    page = SMALL_VIRTUAL + 48'h40_0000 + 48'(fresh_pages) * 48'h1000;
    fresh_pages++;
    env.pages.map(page, PAGE_4K, fresh_physical(PAGE_4K), 0);
    return page;
  endfunction

  // constrained-random mix
  function automatic bit in_remap_window(bit [47:0] virtual_address);
    foreach (env.board.windows[index]) begin
      if (env.board.in_window(env.board.windows[index], virtual_address)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic test_random();
    bit [47:0] hot [$];
    bit [47:0] addresses [$];
    bit [3:0] masks [$];
    bit [47:0] line;
    bit [47:0] target;
    bit [47:0] synonym_physical;
    request item;
    shootdown shot;
    shootdown shots [$];
    bit [47:0] aliases [$];
    int choice;
    int lanes;
    int batches;
    bit blocked;

    env.fill_latency_min = 1;
    env.fill_latency_max = 40;
    env.tlb_ready_percent = 70;
    env.tlb_latency_min = 1;
    env.tlb_latency_max = 20;
    env.credit_delay_min = 1;
    env.credit_delay_max = 4;

    synonym_physical = fresh_physical(PAGE_4K);
    env.pages.map(SMALL_VIRTUAL + 48'h20_0000, PAGE_4K, synonym_physical, 0);
    env.pages.map(SMALL_VIRTUAL + 48'h20_3000, PAGE_4K, synonym_physical, 0);
    for (int index = 0; index < 8; index++) begin
      hot.push_back(LARGE_VIRTUAL + 48'(index) * 48'h1_0080);
      hot.push_back(medium_page(index) + 48'(index) * 48'h1100);
      hot.push_back(small_page(index + 16) + 48'(index % 4) * 128);
    end
    for (int index = 0; index < 4; index++) begin
      hot.push_back(SMALL_VIRTUAL + 48'h20_0000 + 48'(index) * 128);
      hot.push_back(SMALL_VIRTUAL + 48'h20_3000 + 48'(index) * 128);
    end

    if (!$value$plusargs("batches=%d", batches)) begin
      batches = 30;
    end
    for (int batch = 0; batch < batches; batch++) begin
      if (env.random.chance(10)) begin
        stop_credits(env.random.range(20, 100));
      end
      env.fill_random_order = env.random.chance(70);

      // a shootdown now and then, on a page that the hot lines use
      if (batch % 6 == 3) begin
        while (env.queue.size() > 0 || env.offered != null) begin
          step();
        end
        target = small_page(16 + (batch / 6) % 8);
        shoot(target, fresh_physical(PAGE_4K), 1, target + ALIAS_STEP * 48'(1 + batch), shot);
        shots.push_back(shot);
        aliases.push_back(target + ALIAS_STEP * 48'(1 + batch) + 48'(batch % 32) * 128);
      end

      // an alias of an old page is used only once its mapping exists
      foreach (shots[index]) begin
        if (shots[index].acknowledged && aliases[index] != 0) begin
          hot.push_back(aliases[index]);
          aliases[index] = 0;
        end
      end

      for (int index = 0; index < 20; index++) begin
        line = hot[env.random.range(0, hot.size() - 1)];
        if (env.random.chance(20)) begin
          line = LARGE_VIRTUAL + 48'h8_0000 + 48'(env.random.range(0, 4095)) * 128;
        end
        choice = env.random.range(0, 99);
        if (choice < 20) begin
          item = load_line(line, 4'(env.random.range(1, 15)));
        end else if (choice < 32) begin
          item = load_span(line + 48'(4 * env.random.range(0, 31)), env.random.range(1, 16));
        end else if (choice < 44) begin
          addresses.delete();
          for (int lane = 0; lane < LANES; lane++) begin
            addresses.push_back(hot[env.random.range(0, hot.size() - 1)] + 48'(4 * env.random.range(0, 31)));
          end
          item = load_list(addresses);
        end else if (choice < 52) begin
          addresses.delete();
          lanes = env.random.range(1, 16);
          for (int lane = 0; lane < lanes; lane++) begin
            addresses.push_back(line + 48'h14);
          end
          item = load_list(addresses);
        end else if (choice < 80) begin
          addresses.delete();
          masks.delete();
          lanes = env.random.range(1, 16);
          for (int lane = 0; lane < lanes; lane++) begin
            addresses.push_back(env.random.chance(50) ? line + 48'(4 * lane) : line + 48'(4 * env.random.range(0, 31)));
            masks.push_back(4'(env.random.range(0, 15)));
          end
          blocked = 0;
          foreach (addresses[lane]) begin
            blocked = blocked | in_remap_window(addresses[lane]);
          end
          if (blocked) begin
            item = load_list(addresses);
          end else begin
            item = store_list(addresses, masks);
          end
        end else if (choice < 86) begin
          item = config_request(env.random.chance(50), env.random.chance(70) ? 6'h04 : 6'(env.random.range(0, 63)), env.random.next());
          if (item.op == OP_CFG_WRITE && item.address[0][7:2] == 6'h01) begin
            item.data[0][0] = env.random.chance(30);
          end
        end else if (choice < 92) begin
          item = load_line(FAULT_VIRTUAL + 48'(env.random.range(0, 1)) * 48'h1000 + 48'(env.random.range(0, 31)) * 128, 4'(env.random.range(1, 15)));
          if (env.random.chance(30)) begin
            item.op = OP_STORE;
          end
        end else begin
          item = load_line(line, 4'hF);
          item.lanes = 16'(env.random.next()) | 16'h0001;
        end
        push_after(item, env.random.chance(60) ? 0 : env.random.range(1, 4));
      end
      while (env.queue.size() > 6) begin
        step();
      end
    end
    resume_credits();
    wait_idle();
    foreach (shots[index]) begin
      wait_ack(shots[index]);
    end
    $display("random: %0d shootdowns acknowledged", env.acks);
  endtask

endmodule
