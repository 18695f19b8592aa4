// Behavioural tile: CRC on transmit, the receiver rules on receive
module tb_tile_model
  import irl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Transmit
  input  logic [BODY_W-1:0]     frm_tx_body,
  input  logic                  frm_tx_data,
  input  logic [SEQ_W-1:0]      frm_tx_seq,
  output logic [FRAME_W-1:0]    seam_out,

  // Receive
  input  logic [FRAME_W-1:0]    seam_in,
  output logic [BODY_W-1:0]     rx_body,
  output logic                  rx_data,
  output logic [SEQ_W-1:0]      rx_seq,
  output logic                  rx_ctrl,
  output logic                  rx_bad,
  output logic                  rx_nak,
  output logic [SEQ_W-1:0]      rx_nak_seq,
  input  logic                  rx_ready,
  input  logic                  rx_run,
  input  logic                  rx_restart,
  output int unsigned           bad_frames
);

  // Tile input register and CRC
  logic [FRAME_W-1:0] tile_in;
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_in <= '0;
    end else begin
      tile_in <= {crc_remainder(frm_tx_body) ^ (frm_tx_data ? irl_seed_pkg::seed(frm_tx_seq) : 16'hFFFF), frm_tx_body};
    end
  end
  assign seam_out = tile_in;

  // Receiver model of the tile
  int unsigned check_seq;
  int unsigned deliver_seq;
  int unsigned miss;
  bit          dropping;
  bit          lost;
  int          nak_timer;
  bit          rx_nak_now;
  logic [15:0] syndrome;
  bit          found;
  int unsigned q;

  initial bad_frames = 0;

  always @(posedge clk) begin
    rx_data <= 1'b0;
    rx_ctrl <= 1'b0;
    rx_bad <= 1'b0;
    rx_nak <= 1'b0;
    rx_nak_now = 0;
    if (!rst_n || rx_restart) begin
      check_seq = 0;
      deliver_seq = 0;
      miss = 0;
      dropping = 0;
      lost = 0;
      nak_timer = 0;
    end
    if (rst_n) begin
      syndrome = crc_remainder(seam_in[BODY_W-1:0]) ^ seam_in[FRAME_W-1:BODY_W];
      rx_body <= seam_in[BODY_W-1:0];
      if (syndrome == 16'hFFFF) begin
        rx_ctrl <= 1'b1;
        if (rx_run && seam_in[3:0] == TYPE_REPLAY) begin
          check_seq = 32'(seam_in[CF_SEQ_LO +: SEQ_W]);
          dropping = 0;
          miss = 0;
          lost = 0;
        end
      end else if (!rx_run) begin
        rx_bad <= 1'b1;
      end else begin
        found = 0;
        q = 0;
        if (!lost) begin
          for (int k = 0; k <= 3; k++) begin
            if (!found && k <= int'(miss) && syndrome == irl_seed_pkg::seed(6'(check_seq + k))) begin
              found = 1;
              q = (check_seq + k) % 64;
            end
          end
        end
        if (found) begin
          check_seq = (q + 1) % 64;
          miss = 0;
          if (!dropping && q == deliver_seq) begin
            if (rx_ready) begin
              rx_data <= 1'b1;
              rx_seq <= 6'(q);
              deliver_seq = (deliver_seq + 1) % 64;
            end else begin
              dropping = 1;
              rx_nak <= 1'b1;
              rx_nak_now = 1;
              rx_nak_seq <= 6'(deliver_seq);
              nak_timer = 32;
            end
          end
        end else begin
          rx_bad <= 1'b1;
          bad_frames <= bad_frames + 1;
          if (!dropping) begin
            dropping = 1;
            rx_nak <= 1'b1;
            rx_nak_now = 1;
            rx_nak_seq <= 6'(deliver_seq);
            nak_timer = 32;
          end
          if (miss == 3) begin
            lost = 1;
          end else begin
            miss = miss + 1;
          end
        end
      end
      if (dropping && !rx_nak_now) begin
        nak_timer = nak_timer - 1;
        if (nak_timer == 0) begin
          rx_nak <= 1'b1;
          rx_nak_seq <= 6'(deliver_seq);
          nak_timer = 32;
        end
      end
    end
  end

endmodule
