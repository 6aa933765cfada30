module l1d_config
  import erne_l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_offset,
  input  logic [31:0] cfg_write_data,
  output logic [31:0] cfg_read_data,

  input  logic [2:0]  load_hit_sectors,
  input  logic [2:0]  load_miss_sectors,
  input  logic        invalidate_busy,
  output logic        invalidate_request,
  output logic        tlb_flush_request
);

  localparam logic [31:0] BLOCK_ID = 32'h454C_3144;

  // register offsets in 32-bit words
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_LOAD_HITS = 6'h02;
  localparam logic [5:0] REG_LOAD_MISSES = 6'h03;
  localparam logic [5:0] REG_SCRATCH = 6'h04;

  logic        write;
  logic        control_write;
  logic        invalidate_pending;
  logic [2:0]  hit_count;
  logic [2:0]  miss_count;
  logic [31:0] load_hits;
  logic [31:0] load_misses;
  logic [31:0] scratch;
  logic [31:0] read_value;

  assign write = cfg_valid & cfg_write;
  assign control_write = write & (cfg_offset == REG_CONTROL);

  // control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_request <= 1'b0;
      tlb_flush_request <= 1'b0;
    end else begin
      invalidate_request <= control_write & cfg_write_data[0];
      tlb_flush_request <= control_write & cfg_write_data[1];
    end
  end

  // INVALIDATE reads 1 from its write until the clear has been seen busy, so that a
  // read issued right behind the write cannot find the bit low before the clear starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
    end else if (control_write & cfg_write_data[0]) begin
      invalidate_pending <= 1'b1;
    end else if (invalidate_busy) begin
      invalidate_pending <= 1'b0;
    end
  end

  // counters
  // The sector counts are registered before the adders, so a load reaches its counter one cycle after its compare.
  // No access can see that cycle, because a configuration access issues only behind an empty pipeline. A write
  // clears a counter, and the sectors registered in the same cycle count after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      load_hits <= '0;
      load_misses <= '0;
    end else begin
      hit_count <= load_hit_sectors;
      miss_count <= load_miss_sectors;
      if (write && cfg_offset == REG_LOAD_HITS) begin
        load_hits <= 32'(hit_count);
      end else begin
        load_hits <= load_hits + 32'(hit_count);
      end
      if (write && cfg_offset == REG_LOAD_MISSES) begin
        load_misses <= 32'(miss_count);
      end else begin
        load_misses <= load_misses + 32'(miss_count);
      end
    end
  end

  // scratch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write && cfg_offset == REG_SCRATCH) begin
      scratch <= cfg_write_data;
    end
  end

  // read data, zero for a write
  always_comb begin
    case (cfg_offset)
      REG_ID: read_value = BLOCK_ID;
      REG_CONTROL: read_value = {31'b0, invalidate_busy | invalidate_pending};
      REG_LOAD_HITS: read_value = load_hits;
      REG_LOAD_MISSES: read_value = load_misses;
      REG_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_read_data <= cfg_write ? '0 : read_value;
    end
  end

endmodule
