module l1d_coalescer_group
  import erne_l1d_pkg::*;
#(
  parameter int SOURCES = LANES,
  parameter int LINE_WIDTH = LINE_BITS
)
(
  input  logic [SECTORS-1:0][SOURCES-1:0]    select,
  input  logic [SOURCES-1:0]                 lanes,
  input  logic [SOURCES-1:0][2:0]            word,
  input  logic [SOURCES-1:0][LINE_WIDTH-1:0] line,
  input  logic [SOURCES-1:0][3:0]            win,
  input  logic [SOURCES-1:0][31:0]           data,
  output logic [SECTORS-1:0][LINE_WIDTH-1:0] sector_line,
  output logic [SECTOR_BITS-1:0]             store_data,
  output logic [SECTOR_BITS/8-1:0]           store_mask
);

  logic [SECTORS-1:0][LINE_WIDTH-1:0][SOURCES-1:0] line_column;
  logic [SECTOR_BITS/8-1:0][SOURCES-1:0]           byte_select;
  logic [SECTOR_BITS-1:0][SOURCES-1:0]             data_column;

  // every selected lane of a partition holds the same line, so an OR picks it
  for (genvar p = 0; p < SECTORS; p++) begin : g_line
    for (genvar b = 0; b < LINE_WIDTH; b++) begin : g_bit
      for (genvar i = 0; i < SOURCES; i++) begin : g_lane
        assign line_column[p][b][i] = select[p][i] & line[i][b];
      end
      assign sector_line[p][b] = |line_column[p][b];
    end
  end

  // store bytes of the one sector, at most one lane per byte
  for (genvar k = 0; k < SECTOR_BITS / 8; k++) begin : g_byte
    for (genvar i = 0; i < SOURCES; i++) begin : g_lane
      assign byte_select[k][i] = lanes[i] & (word[i] == 3'(k / 4)) & win[i][k % 4];
    end
    assign store_mask[k] = |byte_select[k];
  end

  for (genvar b = 0; b < SECTOR_BITS; b++) begin : g_data
    for (genvar i = 0; i < SOURCES; i++) begin : g_lane
      assign data_column[b][i] = byte_select[b / 8][i] & data[i][b % 32];
    end
    assign store_data[b] = |data_column[b];
  end

endmodule
