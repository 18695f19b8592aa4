// Link edge constants
package irl_pkg;

  // Frame sizes
  localparam int BODY_W = 256;
  localparam int CRC_W = 16;
  localparam int FRAME_W = BODY_W + CRC_W;
  localparam int SEQ_W = 6;
  localparam int ROWS = 7;
  localparam int LINKS = 8;
  localparam int CREDIT_W = 4;

  // Spare tracks a tile, from 8 to 24
  localparam int SPARES = 16;
  localparam int TRACKS = FRAME_W + SPARES;

  // Ring packets
  localparam int RING_W = 48;
  localparam int RING_VALID = 47;
  localparam int RING_WRITE = 46;
  localparam int RING_DONE = 45;
  localparam int RING_HOP_LO = 42;
  localparam int RING_ADDR_LO = 32;

  // CRC polynomial x^16 + x^15 + x^2 + 1
  localparam logic [15:0] CRC_POLY = 16'h8005;
  localparam logic [15:0] CTRL_MASK = 16'hFFFF;

  // Implicit acknowledgement delay
  localparam int RT_ACK = 28;

  // CONTROL frame types
  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_NAK = 4'd1;
  localparam logic [3:0] TYPE_REPLAY = 4'd2;
  localparam logic [3:0] TYPE_MARKER = 4'd3;
  localparam logic [3:0] TYPE_ECHO = 4'd4;

  // Link states
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_SYNC = 2'd1;
  localparam logic [1:0] LINK_RUN = 2'd2;

  // No row on a link
  localparam logic [2:0] ROW_NONE = 3'd7;

  // CONTROL body fields
  localparam int CF_TYPE_LO = 0;
  localparam int CF_SEQ_LO = 4;
  localparam int CF_STATE_LO = 10;
  localparam int CF_LINK_LO = 12;
  localparam int CF_SKIP_LO = 15;
  localparam int CF_SKIP_VALID = 18;
  localparam int CF_TX_ROW_LO = 19;
  localparam int CF_TX_ROW_SEQ_LO = 22;
  localparam int CF_RX_ROW_LO = 28;
  localparam int CF_RX_ROW_SEQ_LO = 31;
  localparam int CF_DEAD = 37;

  // CRC remainder of a body, MSB first, zero start
  function automatic logic [15:0] crc_remainder(input logic [BODY_W-1:0] body);
    logic [15:0] r;
    r = '0;
    for (int i = BODY_W - 1; i >= 0; i--) begin
      if (r[15] ^ body[i]) begin
        r = {r[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        r = {r[14:0], 1'b0};
      end
    end
    return r;
  endfunction

endpackage
