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

  localparam int SEQS = 1 << SEQ_W;

  // Gather one bit of every seed, indexed by sequence
  function automatic logic [SEQS-1:0] seed_column(input int position);
    logic [SEQS-1:0] column;
    logic [CRC_W-1:0] value;
    for (int j = 0; j < SEQS; j++) begin
      value = irl_seed_pkg::seed(SEQ_W'(j));
      column[j] = value[position];
    end
    return column;
  endfunction

  logic [BODY_W-1:0] body_q;
  logic data_q;
  logic [SEQ_W-1:0] seq_q;
  logic [CRC_W-1:0] remainder;
  logic [SEQS-1:0] seq_decoded;
  logic [CRC_W-1:0] seed;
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

  // Look up the seed behind the input register
  // Synthesis takes an indexed constant table for a ROM and moves the register
  // from its address to its data, which would put the lookup on the input port,
  // so the table is written as a decode and an OR.
  for (genvar j = 0; j < SEQS; j++) begin : g_decode
    assign seq_decoded[j] = seq_q == SEQ_W'(j);
  end

  for (genvar c = 0; c < CRC_W; c++) begin : g_seed
    localparam logic [SEQS-1:0] COLUMN = seed_column(c);
    assign seed[c] = |(seq_decoded & COLUMN);
  end

  // Seed DATA by sequence, invert CONTROL
  assign mask = data_q ? seed : CTRL_MASK;

  always_ff @(posedge clk) begin
    frame <= {remainder ^ mask, body_q};
  end

endmodule
