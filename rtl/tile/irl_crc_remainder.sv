// CRC-16 remainder of part of a frame body
module irl_crc_remainder
  import irl_pkg::*;
#(
  parameter int WIDTH = BODY_W,
  parameter int OFFSET = 0
) (
  input  logic [WIDTH-1:0] bits,
  output logic [CRC_W-1:0] remainder
);

  // Select the bits of one remainder bit, where body bit j contributes x^(j+16) mod P
  function automatic logic [WIDTH-1:0] column_mask(input logic [3:0] position);
    logic [WIDTH-1:0] mask;
    logic [CRC_W-1:0] column;
    column = CRC_POLY;
    for (int j = 0; j < OFFSET + WIDTH; j++) begin
      if (j >= OFFSET) begin
        mask[j-OFFSET] = column[position];
      end
      if (column[CRC_W-1]) begin
        column = {column[CRC_W-2:0], 1'b0} ^ CRC_POLY;
      end else begin
        column = {column[CRC_W-2:0], 1'b0};
      end
    end
    return mask;
  endfunction

  for (genvar c = 0; c < CRC_W; c++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = column_mask(4'(c));
    assign remainder[c] = ^(bits & MASK);
  end

endmodule
