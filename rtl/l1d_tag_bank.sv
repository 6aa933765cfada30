module l1d_tag_bank
  import erne_l1d_pkg::*;
(
  input  logic                              clk,

  input  logic                              access_read,
  input  logic [WAYS-1:0]                   access_write,
  input  logic [4:0]                        access_row,
  input  logic [TAG_WORD_BITS-1:0]          access_data,

  input  logic                              clear_valid,
  input  logic [WAYS-1:0]                   clear_ways,
  input  logic [4:0]                        clear_row,

  output logic [WAYS*TAG_WORD_BITS-1:0]     read_data
);

  // a way clear from the compare stage owns the bank in its cycle, the issue stage keeps that slot free
  logic [WAYS-1:0] enable;
  logic [WAYS-1:0] write;
  logic [4:0]      row;
  logic [TAG_WORD_BITS-1:0] data;

  always_comb begin
    if (clear_valid) begin
      enable = clear_ways;
      write = clear_ways;
      row = clear_row;
      data = '0;
    end else begin
      enable = {WAYS{access_read}} | access_write;
      write = access_write;
      row = access_row;
      data = access_data;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_32x46 u_macro (
      .clk(clk),
      .enable(enable[w]),
      .write(write[w]),
      .address(row),
      .write_data(data),
      .read_data(read_data[w*TAG_WORD_BITS +: TAG_WORD_BITS])
    );
  end

endmodule
