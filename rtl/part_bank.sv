module part_bank
  import erne_l1d_pkg::*;
(
  input  logic                           clk,

  input  logic [1:0][SLICES-1:0]         enable,
  input  logic [1:0][SLICES-1:0]         write,
  input  logic [1:0][SLICES-1:0]         write_back,
  input  logic [7:0]                     read_address,
  input  logic [7:0]                     write_address,
  input  logic [SECTOR_BITS-1:0]         fill_data,
  input  logic [SECTOR_BITS-1:0]         merge_data,

  input  logic [1:0][SLICES-1:0]         select_row,
  input  logic [SECTOR_BITS-1:0]         return_data,
  output logic [SECTOR_BITS-1:0]         capture_data
);

  localparam int SLICE_BITS = SECTOR_BITS / SLICES;

  logic [1:0][SLICES-1:0][SLICE_BITS-1:0] read_data;
  logic [SLICES-1:0][SLICE_BITS-1:0] return_slices;
  logic [SLICES-1:0][SLICE_BITS-1:0] capture_next;

  // macro rows
  // A store write-back owns its row for that cycle, and the other row may read or
  // fill. Each touched slice has a select of its own, which keeps the mux selects
  // local to the macro's column.
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [7:0]            address;
      logic [SLICE_BITS-1:0] write_data;

      assign address = write_back[row][slice] ? write_address : read_address;
      assign write_data = write_back[row][slice] ? merge_data[SLICE_BITS*slice +: SLICE_BITS]
                                                 : fill_data[SLICE_BITS*slice +: SLICE_BITS];

      sram_256x64 u_sram (
        .clk(clk),
        .enable(enable[row][slice]),
        .write(write[row][slice]),
        .address(address),
        .write_data(write_data),
        .read_data(read_data[row][slice])
      );
    end
  end

  // row mux and capture, where the entry data is zero unless a fill command selects it
  assign return_slices = return_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_capture
    assign capture_next[slice] = ({SLICE_BITS{select_row[0][slice]}} & read_data[0][slice])
                               | ({SLICE_BITS{select_row[1][slice]}} & read_data[1][slice])
                               | return_slices[slice];
  end

  always_ff @(posedge clk) begin
    capture_data <= capture_next;
  end

endmodule
