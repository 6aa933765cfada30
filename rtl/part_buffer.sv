module part_buffer
  import erne_l1d_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  input  logic                           fill_write,
  input  logic [ENTRY_BITS-1:0]          fill_entry,
  input  logic [SECTOR_BITS-1:0]         fill_data,

  input  logic                           store_write,
  input  logic [SECTOR_BITS-1:0]         store_data,
  input  logic [SECTOR_BITS/8-1:0]       store_mask,

  input  logic [FILL_ENTRIES-2:0]        write_select,
  input  logic [FILL_ENTRIES-2:0]        return_select,
  input  logic [SECTOR_BITS-1:0]         capture_data,

  output logic [SECTOR_BITS-1:0]         entry_write_data,
  output logic [SECTOR_BITS-1:0]         merge_data,
  output logic [SECTOR_BITS-1:0]         return_data
);

  logic [SECTOR_BITS-1:0] entry_data [FILL_ENTRIES-1];
  logic [SECTOR_BITS-1:0] merge_store_data;
  logic [SECTOR_BITS/8-1:0] merge_store_mask;

  // fill entries
  for (genvar entry = 0; entry < FILL_ENTRIES - 1; entry++) begin : g_entry
    logic enable;
    logic gated_clk;
    logic [SECTOR_BITS-1:0] data;

    assign enable = (fill_write && fill_entry == ENTRY_BITS'(entry)) || !rst_n;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(enable),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= fill_data;
    end

    assign entry_data[entry] = data;
  end

  // merge entry
  logic merge_enable;
  logic merge_clk;

  assign merge_enable = store_write || !rst_n;

  clock_gate u_merge_clock_gate (
    .clk(clk),
    .enable(merge_enable),
    .test_mode(test_mode),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_store_data <= store_data;
    merge_store_mask <= store_mask;
  end

  // byte merge
  for (genvar byte_index = 0; byte_index < SECTOR_BITS / 8; byte_index++) begin : g_merge
    assign merge_data[8*byte_index +: 8] = merge_store_mask[byte_index] ? merge_store_data[8*byte_index +: 8]
                                                                        : capture_data[8*byte_index +: 8];
  end

  // entry reads, zero when no entry is selected
  always_comb begin
    entry_write_data = '0;
    return_data = '0;
    for (int entry = 0; entry < FILL_ENTRIES - 1; entry++) begin
      entry_write_data = entry_write_data | ({SECTOR_BITS{write_select[entry]}} & entry_data[entry]);
      return_data = return_data | ({SECTOR_BITS{return_select[entry]}} & entry_data[entry]);
    end
  end

endmodule
