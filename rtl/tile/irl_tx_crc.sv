// Transmit input register and CRC
module irl_tx_crc
  import irl_pkg::*;
(
  input  logic               clk,
  input  logic [BODY_W-1:0]  body,
  input  logic               data,
  input  logic [SEQ_W-1:0]   seq,
  output logic [FRAME_W-1:0] frame
);

  logic [BODY_W-1:0] body_q;
  logic data_q;
  logic [SEQ_W-1:0] seq_q;
  logic [CRC_W-1:0] remainder;
  logic [CRC_W-1:0] mask;

  // Capture the slot at the pins
  always_ff @(posedge clk) begin
    body_q <= body;
    data_q <= data;
    seq_q <= seq;
  end

  irl_crc_remainder u_remainder (
    .bits(body_q),
    .remainder(remainder)
  );

  // Seed DATA by sequence, invert CONTROL
  assign mask = data_q ? irl_seed_pkg::seed(seq_q) : CTRL_MASK;

  always_ff @(posedge clk) begin
    frame <= {remainder ^ mask, body_q};
  end

endmodule
