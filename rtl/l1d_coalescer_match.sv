module l1d_coalescer_match
  import erne_l1d_pkg::*;
(
  input  logic [1:0]                   op,
  input  logic [LANES-1:0]             lanes,
  input  logic [LANES*(LANES-1)/2-1:0] line_pairs,
  input  logic [LANES*(LANES-1)/2-1:0] sector_pairs,
  input  logic [LANES-1:0][6:0]        low_address,
  input  logic [LANES-1:0][3:0]        mask,
  output logic [LANES-1:0][LANES-1:0]  conflict,
  output logic [LANES-1:0][3:0]        win
);

  logic [LANES-1:0][LANES-1:0] same_sector;
  logic [LANES-1:0][LANES-1:0] same_offset;
  logic [LANES-1:0][LANES-1:0] same_word;
  logic [LANES-2:0]            leader;
  logic [3:0][LANES-1:0]       byte_enable;
  logic                        is_store;

  assign is_store = op == OP_STORE;

  // pairs compared at the request pins, lower triangle mirrored
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (j < i) begin : g_lower
        assign same_sector[i][j] = sector_pairs[i * (i - 1) / 2 + j];
        assign same_offset[i][j] = low_address[i][2:0] == low_address[j][2:0];
      end else if (j > i) begin : g_upper
        assign same_sector[i][j] = same_sector[j][i];
        assign same_offset[i][j] = same_offset[j][i];
      end else begin : g_diagonal
        assign same_sector[i][j] = 1'b0;
        assign same_offset[i][j] = 1'b0;
      end
    end
  end

  assign same_word = same_sector & same_offset;

  // first lane of each sector, of interest below the top lane only
  for (genvar j = 0; j < LANES - 1; j++) begin : g_leader
    assign leader[j] = lanes[j] & ~|(lanes & same_sector[j] & LANES'((32'd1 << j) - 32'd1));
  end

  // sectors that a lane's sector must wait for
  // Lane j counts against lane i only when j leads a sector whose lanes all lie below
  // the first lane of i's sector, so every lane of one sector gets the same answer.
  for (genvar i = 0; i < LANES; i++) begin : g_conflict
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (j < i) begin : g_lower
        logic same_line;
        logic same_partition;
        logic same_bank;

        assign same_line = line_pairs[i * (i - 1) / 2 + j];
        assign same_partition = low_address[i][4:3] == low_address[j][4:3];
        assign same_bank = low_address[i][6:5] == low_address[j][6:5];
        assign conflict[i][j] = leader[j]
                              & ~|(lanes & same_sector[i] & LANES'((32'd2 << j) - 32'd1))
                              & (is_store | same_partition | (same_bank & ~same_line));
      end else begin : g_upper
        assign conflict[i][j] = 1'b0;
      end
    end
  end

  // store bytes left to each lane after higher lanes
  for (genvar i = 0; i < LANES; i++) begin : g_win
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign byte_enable[b][i] = lanes[i] & mask[i][b];
      assign win[i][b] = is_store
                       & byte_enable[b][i]
                       & ~|(byte_enable[b] & same_word[i] & ~LANES'((32'd2 << i) - 32'd1));
    end
  end

endmodule
