`timescale 1ns/1ps

package l1d_ref_model;

  import erne_l1d_pkg::*;

  localparam int FILL_CREDITS = FILL_ENTRIES - 1;
  localparam int TLB_OUTSTANDING = 4;
  localparam int MAX_ERRORS = 12;

  typedef bit [255:0] sector_t;

  typedef struct {
    bit mapped;
    bit fault;
    bit [1:0] size;
    bit [47:0] virtual_base;
    bit [47:0] physical_base;
    bit [47:0] physical;
  } translation_t;

  typedef struct {
    longint unsigned sector;
    bit [31:0] mask;
    sector_t data;
    realtime accept_time;
    bit optional;
    int id;
  } write_t;

  typedef struct {
    bit [47:0] physical_base;
    bit fault;
  } mapping_t;

  // deterministic generator, independent of the simulator's seeding
  class random_source;

    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [47:0] wide();
      bit [63:0] value;
      value = {next(), next()};
      return value[47:0];
    endfunction

  endclass

  function automatic bit [31:0] pattern_word(longint unsigned sector, int word, int unsigned generation);
    bit [63:0] value;
    value = 64'(sector) * 8 + 64'(word);
    value = value ^ (64'(generation) * 64'h9E37_79B9_7F4A_7C15);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 31);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 29);
    return value[31:0];
  endfunction

  function automatic longint unsigned sector_of(bit [47:0] physical);
    return longint'(physical[47:5]);
  endfunction

  class memory_image;

    sector_t written [longint unsigned];
    int unsigned generation [longint unsigned];

    function sector_t read(longint unsigned sector);
      sector_t value;
      int unsigned page_generation;
      if (written.exists(sector)) begin
        return written[sector];
      end
      page_generation = 0;
      if (generation.exists(sector >> 7)) begin
        page_generation = generation[sector >> 7];
      end
      for (int word = 0; word < 8; word++) begin
        value[32*word +: 32] = pattern_word(sector, word, page_generation);
      end
      return value;
    endfunction

    function bit [31:0] read_word(bit [47:0] physical);
      sector_t value;
      value = read(sector_of(physical));
      return value[32*physical[4:2] +: 32];
    endfunction

    function void write(longint unsigned sector, sector_t data, bit [31:0] mask);
      sector_t value;
      value = read(sector);
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (mask[byte_index]) begin
          value[8*byte_index +: 8] = data[8*byte_index +: 8];
        end
      end
      written[sector] = value;
    endfunction

    // new contents for a physical page, as the MMU writes them after a shootdown
    function void change_page(bit [47:0] physical_base, longint unsigned bytes);
      longint unsigned first_page;
      longint unsigned last_page;
      longint unsigned stale [$];
      first_page = longint'(physical_base[47:12]);
      last_page = first_page + (bytes >> 12) - 1;
      for (longint unsigned page = first_page; page <= last_page; page++) begin
        if (generation.exists(page)) begin
          generation[page] = generation[page] + 1;
        end else begin
          generation[page] = 1;
        end
      end
      foreach (written[sector]) begin
        if ((sector >> 7) >= first_page && (sector >> 7) <= last_page) begin
          stale.push_back(sector);
        end
      end
      foreach (stale[index]) begin
        written.delete(stale[index]);
      end
    endfunction

    function void copy_from(memory_image other);
      written = other.written;
      generation = other.generation;
    endfunction

  endclass

  function automatic longint unsigned page_bytes(bit [1:0] size);
    case (size)
      PAGE_64K: return 64'h1_0000;
      PAGE_2M: return 64'h20_0000;
      default: return 64'h1000;
    endcase
  endfunction

  class page_table;

    mapping_t small_pages [bit [35:0]];
    mapping_t medium_pages [bit [31:0]];
    mapping_t large_pages [bit [26:0]];

    function void map(bit [47:0] virtual_address, bit [1:0] size, bit [47:0] physical_address, bit fault);
      mapping_t entry;
      entry.fault = fault;
      entry.physical_base = physical_address & ~(48'(page_bytes(size)) - 1);
      case (size)
        PAGE_64K: medium_pages[virtual_address[47:16]] = entry;
        PAGE_2M: large_pages[virtual_address[47:21]] = entry;
        default: small_pages[virtual_address[47:12]] = entry;
      endcase
    endfunction

    function void unmap(bit [47:0] virtual_address, bit [1:0] size);
      case (size)
        PAGE_64K: medium_pages.delete(virtual_address[47:16]);
        PAGE_2M: large_pages.delete(virtual_address[47:21]);
        default: small_pages.delete(virtual_address[47:12]);
      endcase
    endfunction

    function translation_t translate(bit [47:0] virtual_address);
      translation_t result;
      mapping_t entry;
      result = '{default: 0};
      if (small_pages.exists(virtual_address[47:12])) begin
        entry = small_pages[virtual_address[47:12]];
        result.size = PAGE_4K;
        result.mapped = 1;
      end else if (medium_pages.exists(virtual_address[47:16])) begin
        entry = medium_pages[virtual_address[47:16]];
        result.size = PAGE_64K;
        result.mapped = 1;
      end else if (large_pages.exists(virtual_address[47:21])) begin
        entry = large_pages[virtual_address[47:21]];
        result.size = PAGE_2M;
        result.mapped = 1;
      end
      if (!result.mapped) begin
        result.fault = 1;
        return result;
      end
      result.fault = entry.fault;
      result.virtual_base = virtual_address & ~(48'(page_bytes(result.size)) - 1);
      result.physical_base = entry.physical_base;
      result.physical = entry.physical_base | (virtual_address & (48'(page_bytes(result.size)) - 1));
      return result;
    endfunction

    // virtual pages (base and size) that map into a physical range
    function void find_physical(bit [47:0] physical_base, longint unsigned bytes, ref bit [47:0] bases [$], ref bit [1:0] sizes [$]);
      foreach (small_pages[page]) begin
        if (!small_pages[page].fault && small_pages[page].physical_base >= physical_base && small_pages[page].physical_base < physical_base + 48'(bytes)) begin
          bases.push_back({page, 12'h000});
          sizes.push_back(PAGE_4K);
        end
      end
      foreach (medium_pages[page]) begin
        if (!medium_pages[page].fault && medium_pages[page].physical_base >= physical_base && medium_pages[page].physical_base < physical_base + 48'(bytes)) begin
          bases.push_back({page, 16'h0000});
          sizes.push_back(PAGE_64K);
        end
      end
      foreach (large_pages[page]) begin
        if (!large_pages[page].fault && large_pages[page].physical_base == physical_base) begin
          bases.push_back({page, 21'h0});
          sizes.push_back(PAGE_2M);
        end
      end
    endfunction

  endclass

  class request;

    int id;
    bit [1:0] op;
    bit [15:0] lanes;
    bit [47:0] address [16];
    bit [31:0] data [16];
    bit [3:0] mask [16];

    // offer timing: earliest edge, absolute or after the previous acceptance
    longint earliest_edge;
    int after_previous;
    bit measure;

    bit [15:0] pending;
    bit [1:0] kind [16];
    bit [31:0] word [16];
    bit check_word [16];
    bit has_alternative [16];
    bit [1:0] alternative_kind [16];
    bit [31:0] alternative_word [16];
    bit has_current [16];
    bit [47:0] current_address [16];
    bit control_read;
    bit [5:0] config_offset;
    longint offer_edge;
    longint accept_edge;
    realtime accept_time;
    longint last_edge;
    int beats;

    function new(bit [1:0] operation);
      op = operation;
      lanes = 0;
      earliest_edge = 0;
      after_previous = 0;
      measure = 0;
      accept_edge = 0;
      pending = 0;
      beats = 0;
      control_read = 0;
      config_offset = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        address[lane] = 0;
        data[lane] = 0;
        mask[lane] = 4'hF;
        has_alternative[lane] = 0;
        has_current[lane] = 0;
        current_address[lane] = 0;
        check_word[lane] = 1;
        kind[lane] = 0;
        word[lane] = 0;
        alternative_kind[lane] = 0;
        alternative_word[lane] = 0;
      end
    endfunction

  endclass

  // a virtual page whose mapping changed, seen either way until it closes
  class remap_window;
    int owner;
    bit [47:0] virtual_base;
    longint unsigned bytes;
    bit old_fault;
    bit [47:0] old_physical_base;
  endclass

  class scoreboard;

    memory_image memory;
    page_table pages;

    request outstanding [int];
    write_t writes [$];
    longint unsigned read_sector [int];
    bit load_sectors [longint unsigned];
    bit accessed_pages [bit [35:0]];
    remap_window windows [$];

    int errors;
    longint accepted;
    longint completed;
    longint beats;
    longint last_return_edge;
    int latency_max;
    int latency_min;
    int latency_count;
    int config_latency;

    // configuration state
    bit [31:0] scratch;
    bit counters_exact;
    int unsigned load_hits;
    int unsigned load_misses;
    bit invalidate_uncertain;
    longint flush_events;

    function new(memory_image reference_memory, page_table table_pointer);
      memory = reference_memory;
      pages = table_pointer;
      errors = 0;
      accepted = 0;
      completed = 0;
      beats = 0;
      latency_max = 0;
      latency_min = 1 << 30;
      latency_count = 0;
      config_latency = -1;
      scratch = 0;
      counters_exact = 0;
      load_hits = 0;
      load_misses = 0;
      invalidate_uncertain = 0;
      flush_events = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("BENCH FAIL t=%0.3f ns %s", $realtime, text);
      end
    endfunction

    function void note_load_sector(bit [47:0] physical);
      load_sectors[sector_of(physical)] = 1;
    endfunction

    function bit in_window(remap_window window, bit [47:0] virtual_address);
      return virtual_address >= window.virtual_base && virtual_address < window.virtual_base + 48'(window.bytes);
    endfunction

    // expectations of one accepted request
    function void accept(request item, longint at_edge, realtime now);
      translation_t translation;
      bit [31:0] merged_mask [longint unsigned];
      sector_t merged_data [longint unsigned];
      bit touched [longint unsigned];
      longint unsigned sector;
      write_t write;

      if (outstanding.exists(item.id)) begin
        fail($sformatf("bench: id %0d offered while outstanding", item.id));
      end
      item.accept_edge = at_edge;
      item.accept_time = now;
      item.pending = item.lanes;
      item.beats = 0;
      accepted++;

      if (item.op == OP_CFG_READ || item.op == OP_CFG_WRITE) begin
        item.pending = 16'h0001;
        item.kind[0] = RET_CONFIG;
        item.config_offset = item.address[0][7:2];
        item.word[0] = 0;
        item.check_word[0] = 1;
        item.control_read = 0;
        if (item.op == OP_CFG_READ) begin
          case (item.config_offset)
            6'h00: item.word[0] = 32'h454C_3144;
            6'h01: item.control_read = 1;
            6'h02: begin
              item.word[0] = load_hits;
              item.check_word[0] = counters_exact;
            end
            6'h03: begin
              item.word[0] = load_misses;
              item.check_word[0] = counters_exact;
            end
            6'h04: item.word[0] = scratch;
            default: item.word[0] = 0;
          endcase
        end else begin
          case (item.config_offset)
            6'h01: begin
              if (item.data[0][1]) begin
                close_windows(-1);
                flush_events++;
              end
              if (item.data[0][0]) begin
                invalidate_uncertain = 1;
              end
            end
            6'h02: load_hits = 0;
            6'h03: load_misses = 0;
            6'h04: scratch = item.data[0];
            default: ;
          endcase
        end
        outstanding[item.id] = item;
        return;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (!item.lanes[lane]) begin
          continue;
        end
        accessed_pages[item.address[lane][47:12]] = 1;
        translation = pages.translate(item.address[lane]);
        item.check_word[lane] = 1;
        item.has_alternative[lane] = 0;
        item.has_current[lane] = 0;
        if (translation.fault) begin
          item.kind[lane] = RET_FAULT;
          item.word[lane] = 0;
        end else if (item.op == OP_LOAD) begin
          item.kind[lane] = RET_LOAD;
          item.word[lane] = memory.read_word(translation.physical);
          note_load_sector(translation.physical);
        end else begin
          item.kind[lane] = RET_STORE;
          item.word[lane] = 0;
        end
        foreach (windows[index]) begin
          if (in_window(windows[index], item.address[lane])) begin
            if (item.op != OP_LOAD) begin
              fail($sformatf("bench: store id %0d lane %0d inside a remapped page", item.id, lane));
            end
            item.has_alternative[lane] = 1;
            if (windows[index].old_fault) begin
              item.alternative_kind[lane] = RET_FAULT;
              item.alternative_word[lane] = 0;
            end else begin
              item.alternative_kind[lane] = RET_LOAD;
              item.has_current[lane] = 1;
              item.current_address[lane] = windows[index].old_physical_base | (item.address[lane] - windows[index].virtual_base);
              item.alternative_word[lane] = memory.read_word(item.current_address[lane]);
              note_load_sector(item.current_address[lane]);
            end
          end
        end
      end

      // store bytes in lane order, so that the higher lane wins
      if (item.op == OP_STORE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!item.lanes[lane] || item.kind[lane] == RET_FAULT) begin
            continue;
          end
          translation = pages.translate(item.address[lane]);
          sector = sector_of(translation.physical);
          if (!touched.exists(sector)) begin
            touched[sector] = 1;
            merged_mask[sector] = 0;
            merged_data[sector] = 0;
          end
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            if (item.mask[lane][byte_index]) begin
              merged_mask[sector][4*translation.physical[4:2] + byte_index] = 1;
              merged_data[sector][32*translation.physical[4:2] + 8*byte_index +: 8] = item.data[lane][8*byte_index +: 8];
            end
          end
        end
        foreach (touched[key]) begin
          memory.write(key, merged_data[key], merged_mask[key]);
          write.sector = key;
          write.mask = merged_mask[key];
          write.data = merged_data[key];
          write.accept_time = now;
          write.optional = merged_mask[key] == 0;
          write.id = item.id;
          writes.push_back(write);
        end
      end

      outstanding[item.id] = item;
    endfunction

    function bit lane_matches(request item, int lane, bit [1:0] kind, bit [31:0] word);
      if (kind == item.kind[lane] && (kind != RET_LOAD || !item.check_word[lane] || word == item.word[lane])) begin
        return 1;
      end
      if (item.has_alternative[lane] && kind == item.alternative_kind[lane] && (kind != RET_LOAD || word == item.alternative_word[lane])) begin
        return 1;
      end
      if (item.has_current[lane] && kind == RET_LOAD && word == memory.read_word(item.current_address[lane])) begin
        return 1;
      end
      return 0;
    endfunction

    function void return_beat(int id, bit [1:0] kind, bit [15:0] lanes, bit [LANES*32-1:0] data, longint at_edge);
      request item;
      bit [31:0] word;
      int latency;
      beats++;
      last_return_edge = at_edge;
      if (!outstanding.exists(id)) begin
        fail($sformatf("edge %0d: return beat for id %0d, which is not outstanding (kind %0d lanes %04h)", at_edge, id, kind, lanes));
        return;
      end
      item = outstanding[id];
      if (lanes == 0) begin
        fail($sformatf("edge %0d: return beat for id %0d completes no lane", at_edge, id));
      end
      if ((lanes & ~item.pending) != 0) begin
        fail($sformatf("edge %0d: id %0d lanes %04h completed again or never active (pending %04h)", at_edge, id, lanes & ~item.pending, item.pending));
      end
      if (kind != RET_LOAD && kind != RET_CONFIG && data != 0) begin
        fail($sformatf("edge %0d: id %0d beat of kind %0d carries data", at_edge, id, kind));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane] && data[32*lane +: 32] != 0) begin
          fail($sformatf("edge %0d: id %0d beat of kind %0d carries data %08h on lane %0d, which it does not complete", at_edge, id, kind, data[32*lane +: 32], lane));
          break;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane] || !item.pending[lane]) begin
          continue;
        end
        word = data[32*lane +: 32];
        if (kind == RET_CONFIG && item.kind[lane] == RET_CONFIG) begin
          if (item.control_read) begin
            if (word[31:1] != 0 || (word[0] && !invalidate_uncertain)) begin
              fail($sformatf("edge %0d: id %0d CONTROL reads %08h", at_edge, id, word));
            end
            if (!word[0]) begin
              invalidate_uncertain = 0;
            end
          end else if (item.check_word[lane] && word != item.word[lane]) begin
            fail($sformatf("edge %0d: id %0d configuration offset %02h: expected %08h, got %08h", at_edge, id, 4 * item.config_offset, item.word[lane], word));
          end
        end else if (!lane_matches(item, lane, kind, word)) begin
          fail($sformatf("edge %0d: id %0d (op %0d, accepted at edge %0d) lane %0d address %012h: expected kind %0d data %08h, got kind %0d data %08h",
                         at_edge, id, item.op, item.accept_edge, lane, item.address[lane], item.kind[lane], item.word[lane], kind, word));
        end
      end
      item.pending = item.pending & ~lanes;
      item.beats++;
      item.last_edge = at_edge;
      if (item.pending == 0) begin
        latency = int'(at_edge - item.accept_edge);
        if (item.measure) begin
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
        end
        if (item.op == OP_CFG_READ || item.op == OP_CFG_WRITE) begin
          config_latency = latency;
        end
        completed++;
        outstanding.delete(id);
      end
    endfunction

    // one write on l2req_; the L2 applies it in arrival order
    function void l2_write(longint unsigned sector, bit [31:0] mask, sector_t data, bit [2:0] entry, longint at_edge);
      int found;
      found = -1;
      if (entry != 0) begin
        fail($sformatf("edge %0d: L2 write to sector %011h carries entry %0d", at_edge, sector, entry));
      end
      foreach (writes[index]) begin
        if (writes[index].sector != sector) begin
          continue;
        end
        if (writes[index].mask == mask && ((writes[index].data ^ data) & expand(mask)) == 0) begin
          found = index;
          break;
        end
        if ((writes[index].mask & mask) != 0) begin
          fail($sformatf("edge %0d: L2 write to sector %011h mask %08h passes an older write of id %0d (mask %08h) to the same bytes",
                         at_edge, sector, mask, writes[index].id, writes[index].mask));
          return;
        end
      end
      if (found < 0) begin
        fail($sformatf("edge %0d: unexpected L2 write to sector %011h mask %08h; %0d writes expected, %0d stores outstanding%s",
                       at_edge, sector, mask, writes.size(), stores_outstanding(), describe_stores()));
        return;
      end
      writes.delete(found);
    endfunction

    function int stores_outstanding();
      int count;
      count = 0;
      foreach (outstanding[id]) begin
        if (outstanding[id].op == OP_STORE) begin
          count++;
        end
      end
      return count;
    endfunction

    function string describe_stores();
      string text;
      text = "";
      foreach (outstanding[id]) begin
        if (outstanding[id].op == OP_STORE) begin
          text = {text, $sformatf(" (id %0d accepted at edge %0d, lanes %04h, lane 0 address %012h)", id, outstanding[id].accept_edge, outstanding[id].lanes, outstanding[id].address[0])};
        end
      end
      return text;
    endfunction

    function sector_t expand(bit [31:0] mask);
      sector_t result;
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        result[8*byte_index +: 8] = {8{mask[byte_index]}};
      end
      return result;
    endfunction

    function void l2_read(longint unsigned sector, bit [31:0] mask, sector_t data, bit [2:0] entry, longint at_edge);
      int key;
      key = 4 * int'(entry) + int'(sector[1:0]);
      if (mask != 0 || data != 0) begin
        fail($sformatf("edge %0d: L2 read of sector %011h carries mask or data", at_edge, sector));
      end
      if (!load_sectors.exists(sector)) begin
        fail($sformatf("edge %0d: unexpected L2 read of sector %011h, which no load asked for", at_edge, sector));
      end
      if (read_sector.exists(key)) begin
        fail($sformatf("edge %0d: L2 read of sector %011h with entry %0d while entry %0d sector %0d still waits for sector %011h",
                       at_edge, sector, entry, entry, sector[1:0], read_sector[key]));
      end
      read_sector[key] = sector;
    endfunction

    function void fill(bit [2:0] entry, bit [1:0] sector_column);
      read_sector.delete(4 * int'(entry) + int'(sector_column));
    endfunction

    function int stores_unsent_before(realtime transfer_time);
      int count;
      count = 0;
      foreach (writes[index]) begin
        if (!writes[index].optional && writes[index].accept_time < transfer_time) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit store_pending_in(bit [47:0] virtual_base, longint unsigned bytes);
      foreach (outstanding[id]) begin
        if (outstanding[id].op != OP_STORE) begin
          continue;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (outstanding[id].pending[lane] && outstanding[id].address[lane] >= virtual_base && outstanding[id].address[lane] < virtual_base + 48'(bytes)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // the page table changes; loads in flight there may see either mapping
    function void remap(int owner, bit [47:0] virtual_address, bit [1:0] size, bit [47:0] physical_address, bit fault);
      remap_window window;
      translation_t old_translation;
      translation_t new_translation;
      bit [47:0] base;
      base = virtual_address & ~(48'(page_bytes(size)) - 1);
      old_translation = pages.translate(base);
      window = new();
      window.owner = owner;
      window.virtual_base = base;
      window.bytes = page_bytes(size);
      window.old_fault = old_translation.fault;
      window.old_physical_base = old_translation.physical;
      if (store_pending_in(base, window.bytes)) begin
        fail($sformatf("bench: page %012h remapped with a store in flight", base));
      end
      pages.map(base, size, physical_address, fault);
      foreach (outstanding[id]) begin
        if (outstanding[id].op != OP_LOAD) begin
          continue;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (!outstanding[id].pending[lane] || !in_window(window, outstanding[id].address[lane])) begin
            continue;
          end
          new_translation = pages.translate(outstanding[id].address[lane]);
          outstanding[id].has_alternative[lane] = 1;
          if (new_translation.fault) begin
            outstanding[id].alternative_kind[lane] = RET_FAULT;
            outstanding[id].alternative_word[lane] = 0;
          end else begin
            outstanding[id].alternative_kind[lane] = RET_LOAD;
            outstanding[id].alternative_word[lane] = memory.read_word(new_translation.physical);
            note_load_sector(new_translation.physical);
          end
          if (!old_translation.fault) begin
            outstanding[id].has_current[lane] = 1;
            outstanding[id].current_address[lane] = window.old_physical_base | (outstanding[id].address[lane] - base);
          end
        end
      end
      windows.push_back(window);
    endfunction

    // owner -1 closes the windows that only a micro-TLB flush ends
    function void close_windows(int owner);
      remap_window kept [$];
      foreach (windows[index]) begin
        if (windows[index].owner != owner && !(owner == -1 && windows[index].owner < 0)) begin
          kept.push_back(windows[index]);
        end
      end
      windows = kept;
    endfunction

    // a clk_core reset drops everything in flight
    function void reset_core();
      outstanding.delete();
      writes.delete();
      read_sector.delete();
      invalidate_uncertain = 0;
      load_hits = 0;
      load_misses = 0;
      scratch = 0;
    endfunction

    function void final_check();
      foreach (outstanding[id]) begin
        fail($sformatf("id %0d (op %0d, accepted at edge %0d) never completed lanes %04h", id, outstanding[id].op, outstanding[id].accept_edge, outstanding[id].pending));
      end
      foreach (writes[index]) begin
        if (!writes[index].optional) begin
          fail($sformatf("store id %0d never wrote sector %011h mask %08h to the L2", writes[index].id, writes[index].sector, writes[index].mask));
        end
      end
    endfunction

  endclass

  typedef struct {
    bit [47:0] virtual_address;
    bit [1:0] size;
    bit [47:0] physical_address;
  } mapping_change_t;

  class shootdown;
    int owner;
    bit [35:0] ppn;
    bit [1:0] size;
    bit change_memory;
    mapping_change_t after [$];
    realtime offer_time;
    realtime transfer_time;
    realtime ack_time;
    longint transfer_writes;
    longint ack_writes;
    bit transferred;
    bit acknowledged;
    bit abandoned;
  endclass

  class environment;

    random_source random;
    memory_image memory;
    memory_image l2_memory;
    page_table pages;
    scoreboard board;

    real period;
    real mmu_period;
    real drive_delay;
    longint cycle;

    // load-store unit
    request queue [$];
    request offered;
    int next_id;
    bit id_blocked [256];
    bit hold_requests;
    longint last_accept_edge;

    // L2: credit pool size, credit return delay, fill latency
    int l2_depth;
    longint credit_resume_edge;
    int credit_delay_min;
    int credit_delay_max;
    int fill_latency_min;
    int fill_latency_max;
    bit fill_random_order;
    longint fill_release_edge;
    bit fill_measure;
    longint fill_measure_cycles;
    longint fill_measure_beats;
    longint fill_edges [$];
    longint credit_edges [$];
    int l2_pending_fills;
    longint l2_reads;
    longint l2_writes;
    longint l2_fills;
    longint reads_of [longint unsigned];

    // L2 TLB
    int tlb_ready_percent;
    int tlb_latency_min;
    int tlb_latency_max;
    bit [35:0] tlb_slow_vpn;
    int tlb_slow_latency;
    longint tlb_requests;
    longint tlb_requests_for [bit [35:0]];

    // MMU
    shootdown shootdowns [$];
    int acks;
    int owners;
    longint ack_writes_max;

    // reset release
    bit ready_after_reset;
    longint first_ready_edge;

    function new(longint unsigned seed);
      random = new(seed);
      memory = new();
      l2_memory = new();
      pages = new();
      board = new(memory, pages);
      period = 1.0;
      mmu_period = 2.5;
      drive_delay = 0.2;
      cycle = 0;
      next_id = 0;
      offered = null;
      hold_requests = 0;
      l2_depth = 8;
      credit_resume_edge = 0;
      credit_delay_min = 1;
      credit_delay_max = 1;
      fill_latency_min = 4;
      fill_latency_max = 20;
      fill_random_order = 1;
      fill_release_edge = 0;
      fill_measure = 0;
      fill_measure_cycles = 0;
      fill_measure_beats = 0;
      l2_pending_fills = 0;
      l2_reads = 0;
      l2_writes = 0;
      l2_fills = 0;
      tlb_ready_percent = 100;
      tlb_latency_min = 2;
      tlb_latency_max = 8;
      tlb_slow_vpn = '1;
      tlb_slow_latency = 0;
      tlb_requests = 0;
      acks = 0;
      owners = 0;
      ack_writes_max = 0;
      ready_after_reset = 0;
      first_ready_edge = 0;
      last_accept_edge = 0;
      for (int id = 0; id < 256; id++) begin
        id_blocked[id] = 0;
      end
    endfunction

    function void push(request item);
      queue.push_back(item);
    endfunction

    function bit idle();
      return queue.size() == 0 && offered == null && board.outstanding.size() == 0;
    endfunction

  endclass

  environment env;

endpackage
