// Receive CRC check and sequence tracking
module irl_rx_crc
  import irl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [FRAME_W-1:0] frame,
  input  logic               frame_valid,
  input  logic               ready,
  input  logic               run,
  input  logic               restart,
  output logic [BODY_W-1:0]  body,
  output logic               data,
  output logic [SEQ_W-1:0]   seq,
  output logic               ctrl,
  output logic               bad,
  output logic               nak,
  output logic [SEQ_W-1:0]   nak_seq
);

  localparam int SEQS = 1 << SEQ_W;

  logic [CRC_W-1:0] remainder;
  logic [CRC_W-1:0] syndrome;
  logic [SEQS-1:0] match;

  logic [BODY_W-1:0] frame_body;
  logic [SEQS-1:0] match_q;
  logic control_q;
  logic valid_q;

  logic [SEQ_W-1:0] check_seq;
  logic [SEQ_W-1:0] deliver_seq;
  logic drop;
  logic [1:0] miss;
  logic lost;
  logic [4:0] nak_timer;

  logic [SEQS-1:0] window;
  logic [SEQS-1:0] next_window;
  logic control_good;
  logic [3:0][SEQ_W-1:0] following_seq;
  logic [3:0][SEQS-1:0] following_window;
  logic [3:0] hit;
  logic [3:0] first;
  logic in_order;
  logic data_good;
  logic current;
  logic replay;
  logic deliver;
  logic refuse;
  logic frame_bad;
  logic enter_drop;
  logic repeat_nak;
  logic [SEQ_W-1:0] next_check_seq;
  logic [SEQ_W-1:0] deliver_next;

  // Match the syndrome against CONTROL and every seed
  irl_crc_remainder u_remainder (
    .bits(frame[BODY_W-1:0]),
    .remainder(remainder)
  );

  assign syndrome = remainder ^ frame[FRAME_W-1:BODY_W];

  for (genvar j = 0; j < SEQS; j++) begin : g_seed
    localparam logic [CRC_W-1:0] SEED = irl_seed_pkg::seed(SEQ_W'(j));
    assign match[j] = syndrome == SEED;
  end

  always_ff @(posedge clk) begin
    frame_body <= frame[BODY_W-1:0];
    match_q <= match;
    control_q <= syndrome == CTRL_MASK;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= frame_valid;
    end
  end

  // Pick the matches inside the window of sequences the stream may have reached.
  // The window is check_seq held once more as a one-hot register, to keep a decode off the judgement.
  assign control_good = valid_q & control_q;

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    logic in_window;
    logic [SEQS-1:0] rotated;
    assign following_seq[k] = check_seq + SEQ_W'(k + 1);
    if (k == 0) begin : g_first
      assign in_window = ~lost;
      assign rotated = window;
    end else begin : g_later
      assign in_window = ~lost & (miss >= 2'(k));
      assign rotated = {window[SEQS-1-k:0], window[SEQS-1:SEQS-k]};
    end
    assign following_window[k] = {rotated[SEQS-2:0], rotated[SEQS-1]};
    assign hit[k] = valid_q & in_window & |(match_q & rotated);
  end

  // Take the nearest matching sequence
  assign first[0] = hit[0];
  assign first[1] = hit[1] & ~hit[0];
  assign first[2] = hit[2] & ~hit[1] & ~hit[0];
  assign first[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];
  assign data_good = |hit;

  always_comb begin
    next_check_seq = '0;
    next_window = '0;
    for (int k = 0; k < 4; k++) begin
      next_check_seq = next_check_seq | (following_seq[k] & {SEQ_W{first[k]}});
      next_window = next_window | (following_window[k] & {SEQS{first[k]}});
    end
  end

  assign deliver_next = deliver_seq + 1'b1;

  // Judge the frame. Without the drop flag miss is 0, so only the first candidate can be delivered.
  assign in_order = check_seq == deliver_seq;
  assign current = ~drop & in_order;
  assign replay = control_good & (frame_body[CF_TYPE_LO +: 4] == TYPE_REPLAY);
  assign deliver = hit[0] & current & ready;
  assign refuse = hit[0] & current & ~ready;
  assign frame_bad = ~control_good & ~data_good;
  assign enter_drop = ~drop & (frame_bad | refuse);
  // Repeat the NAK on every bad frame while dropping, so a corrupted REPLAY is answered within RT_ACK
  assign repeat_nak = drop & ~replay & (frame_bad | (nak_timer == 5'd23));

  // Update the receiver state, held outside RUN
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      check_seq <= '0;
      window <= SEQS'(1);
      deliver_seq <= '0;
      drop <= 1'b0;
      miss <= '0;
      lost <= 1'b0;
      nak_timer <= '0;
    end else if (run) begin
      if (replay) begin
        check_seq <= frame_body[CF_SEQ_LO +: SEQ_W];
        window <= SEQS'(1) << frame_body[CF_SEQ_LO +: SEQ_W];
        drop <= 1'b0;
        miss <= '0;
        lost <= 1'b0;
      end else if (data_good) begin
        check_seq <= next_check_seq;
        window <= next_window;
        miss <= '0;
      end else if (frame_bad) begin
        if (miss == 2'd3) begin
          lost <= 1'b1;
        end else begin
          miss <= miss + 1'b1;
        end
      end

      if (deliver) begin
        deliver_seq <= deliver_next;
      end

      if (enter_drop) begin
        drop <= 1'b1;
      end

      if (enter_drop || repeat_nak || !drop) begin
        nak_timer <= '0;
      end else begin
        nak_timer <= nak_timer + 1'b1;
      end
    end
  end

  // Register the frame interface
  always_ff @(posedge clk) begin
    body <= frame_body;
    seq <= check_seq;
    nak_seq <= deliver_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= 1'b0;
      ctrl <= 1'b0;
      bad <= 1'b0;
      nak <= 1'b0;
    end else begin
      data <= run & ~restart & deliver;
      ctrl <= control_good;
      bad <= run ? frame_bad : ~control_good;
      nak <= run & ~restart & (enter_drop | repeat_nak);
    end
  end

endmodule
