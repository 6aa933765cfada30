package erne_l1d_pkg;

  // geometry
  localparam int LANES = 16;
  localparam int ADDR_BITS = 48;
  localparam int ID_BITS = 8;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int SECTORS = 4;
  localparam int SECTOR_BITS = 256;
  localparam int SLICES = 4;
  localparam int PPN_BITS = 36;
  localparam int LINE_BITS = 41;
  localparam int TAG_WORD_BITS = 46;

  // sizing
  localparam int FILL_ENTRIES = 4;
  localparam int ENTRY_BITS = $clog2(FILL_ENTRIES);
  localparam int MISS_ENTRIES = 8;
  localparam int TLB_ENTRIES = 16;

  // scan chains
  localparam int PART_CHAINS = 2;
  localparam int CHAINS = 12;

  // request operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_CFG_READ = 2'd2;
  localparam logic [1:0] OP_CFG_WRITE = 2'd3;

  // return kinds
  localparam logic [1:0] RET_LOAD = 2'd0;
  localparam logic [1:0] RET_STORE = 2'd1;
  localparam logic [1:0] RET_CONFIG = 2'd2;
  localparam logic [1:0] RET_FAULT = 2'd3;

  // L2 request operations
  localparam logic L2_READ = 1'b0;
  localparam logic L2_WRITE = 1'b1;

  // page sizes
  localparam logic [1:0] PAGE_4K = 2'd0;
  localparam logic [1:0] PAGE_64K = 2'd1;
  localparam logic [1:0] PAGE_2M = 2'd2;

  // partition commands
  localparam logic [1:0] PART_LOAD = 2'd0;
  localparam logic [1:0] PART_STORE = 2'd1;
  localparam logic [1:0] PART_FILL = 2'd2;
  localparam logic [1:0] PART_FILL_RETURN = 2'd3;

endpackage
