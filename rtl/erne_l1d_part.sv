module erne_l1d_part
  import erne_l1d_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PART_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_CHAINS-1:0]     scan_out,

  input  logic                       cmd_valid,
  input  logic [1:0]                 cmd_op,
  // verilator lint_off UNUSEDSIGNAL
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       cmd_row,
  input  logic [7:0]                 cmd_addr,
  input  logic [ENTRY_BITS-1:0]      cmd_entry,
  input  logic [LANES-1:0]           cmd_lane_valid,
  input  logic [LANES*3-1:0]         cmd_lane_word,
  input  logic [SECTOR_BITS-1:0]     cmd_store_data,
  input  logic [SECTOR_BITS/8-1:0]   cmd_store_mask,

  input  logic                       fill_valid,
  input  logic [ENTRY_BITS-1:0]      fill_entry,
  input  logic [SECTOR_BITS-1:0]     fill_data,

  output logic [LANES-1:0]           ret_lane_valid,
  output logic [LANES*32-1:0]        ret_data
);

  localparam int SLICE_BYTES = SECTOR_BITS / 8 / SLICES;

  // chains are stitched by the flow
  assign scan_out = '0;

  // reset
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // command and fill registers
  logic                     command_valid;
  logic [1:0]               command_op;
  logic                     command_row;
  logic [7:0]               command_address;
  logic [ENTRY_BITS-1:0]    command_entry;
  logic [LANES-1:0]         command_lanes;
  logic [LANES*3-1:0]       command_words;
  logic [SECTOR_BITS-1:0]   command_store_data;
  logic [SECTOR_BITS/8-1:0] command_store_mask;
  logic                     fill_write;
  logic [ENTRY_BITS-1:0]    fill_write_entry;
  logic [SECTOR_BITS-1:0]   fill_write_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      fill_write <= fill_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    command_op <= cmd_op;
    command_row <= cmd_row;
    command_address <= cmd_addr;
    command_entry <= cmd_entry;
    command_lanes <= cmd_lane_valid;
    command_words <= cmd_lane_word;
    command_store_data <= cmd_store_data;
    command_store_mask <= cmd_store_mask;
    fill_write_entry <= fill_entry;
    fill_write_data <= fill_data;
  end

  // command decode
  logic command_load;
  logic command_store;
  logic command_fill;
  logic command_fill_return;
  logic [SLICES-1:0] command_touched;
  logic [SLICES-1:0] command_partial;

  assign command_load = command_valid && command_op == PART_LOAD;
  assign command_store = command_valid && command_op == PART_STORE;
  assign command_fill = command_valid && command_op == PART_FILL;
  assign command_fill_return = command_valid && command_op == PART_FILL_RETURN;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_mask
    logic [SLICE_BYTES-1:0] bytes;

    assign bytes = command_store_mask[SLICE_BYTES*slice +: SLICE_BYTES];
    assign command_touched[slice] = |bytes;
    assign command_partial[slice] = |bytes && !(&bytes);
  end

  // read stage registers (edge 6)
  logic                     read_store;
  logic                     read_row;
  logic [7:0]               read_address;
  logic [SLICES-1:0]        read_touched;
  logic [LANES-1:0]         read_lanes;
  logic [LANES*3-1:0]       read_words;
  logic [1:0][SLICES-1:0]   read_select_row;
  logic [FILL_ENTRIES-2:0]  read_return_select;

  // a store reads only its partial slices
  logic [SLICES-1:0] command_read;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read
    assign command_read[slice] = command_load || (command_store && command_partial[slice]);
  end

  // capture stage registers (edge 7)
  logic [1:0][SLICES-1:0]   capture_write_back;
  logic [7:0]               capture_address;
  logic [SLICES-1:0]        capture_touched;
  logic [LANES-1:0]         capture_lanes;
  logic [LANES*3-1:0]       capture_words;
  logic [SECTOR_BITS-1:0]   capture_data;

  // macro enables
  logic [1:0][SLICES-1:0]   macro_enable;
  logic [1:0][SLICES-1:0]   macro_write;

  for (genvar row = 0; row < 2; row++) begin : g_enable
    logic command_here;

    assign command_here = command_row == 1'(row);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign macro_enable[row][slice] = (command_here && (command_read[slice] || command_fill)) || capture_write_back[row][slice];
      assign macro_write[row][slice] = (command_here && command_fill) || capture_write_back[row][slice];
    end
  end

  // read stage
  logic [FILL_ENTRIES-2:0] write_select;
  logic [FILL_ENTRIES-2:0] return_select;

  for (genvar entry = 0; entry < FILL_ENTRIES - 1; entry++) begin : g_select
    logic entry_here;

    assign entry_here = command_entry == ENTRY_BITS'(entry);
    assign write_select[entry] = command_fill && entry_here;
    assign return_select[entry] = (command_fill || command_fill_return) && entry_here;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_store <= 1'b0;
      read_lanes <= '0;
    end else begin
      read_store <= command_store;
      read_lanes <= (command_load || command_fill || command_fill_return) ? command_lanes : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    read_row <= command_row;
    read_address <= command_address;
    read_touched <= command_touched;
    read_words <= command_words;
    read_select_row[0] <= !command_row ? command_read : '0;
    read_select_row[1] <= command_row ? command_read : '0;
    read_return_select <= return_select;
  end

  // capture stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_write_back <= '0;
      capture_lanes <= '0;
    end else begin
      capture_write_back[0] <= read_store && !read_row ? read_touched : '0;
      capture_write_back[1] <= read_store && read_row ? read_touched : '0;
      capture_lanes <= read_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_address <= read_address;
    capture_touched <= read_touched;
    capture_words <= read_words;
  end

  // fill and merge buffer
  logic [SECTOR_BITS-1:0] entry_write_data;
  logic [SECTOR_BITS-1:0] merge_data;
  logic [SECTOR_BITS-1:0] return_data;

  part_buffer u_buffer (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .fill_write(fill_write),
    .fill_entry(fill_write_entry),
    .fill_data(fill_write_data),
    .store_write(command_store),
    .store_data(command_store_data),
    .store_mask(command_store_mask),
    .write_select(write_select),
    .return_select(read_return_select),
    .capture_data(capture_data),
    .entry_write_data(entry_write_data),
    .merge_data(merge_data),
    .return_data(return_data)
  );

  // data macros and capture
  part_bank u_bank (
    .clk(clk_core),
    .enable(macro_enable),
    .write(macro_write),
    .write_back(capture_write_back),
    .read_address(command_address),
    .write_address(capture_address),
    .fill_data(entry_write_data),
    .merge_data(merge_data),
    .select_row(read_select_row),
    .return_data(return_data),
    .capture_data(capture_data)
  );

  // crossbar and return registers (edge 8)
  logic [LANES*32-1:0] lane_data;

  part_crossbar u_crossbar (
    .sector_data(capture_data),
    .lane_valid(capture_lanes),
    .lane_word(capture_words),
    .lane_data(lane_data)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ret_lane_valid <= '0;
    end else begin
      ret_lane_valid <= capture_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    ret_data <= lane_data;
  end

endmodule
