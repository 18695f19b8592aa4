// One side of the seam without tiles: fabric flops, steering, eight senders and tile models
module tb_side
  import irl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Fabric pins
  input  logic [ROWS*BODY_W-1:0]      fab_tx_flit,
  input  logic [ROWS-1:0]             fab_tx_valid,
  output logic [ROWS*CREDIT_W-1:0]    fab_tx_credit,
  output logic [ROWS*BODY_W-1:0]      fab_rx_flit,
  output logic [ROWS-1:0]             fab_rx_valid,
  input  logic [ROWS*CREDIT_W-1:0]    fab_rx_credit,

  // Seam, one frame a link
  output logic [LINKS*FRAME_W-1:0]    seam_out,
  input  logic [LINKS*FRAME_W-1:0]    seam_in,

  // Configuration
  input  logic [2:0]                  cfg_skip,
  input  logic                        cfg_skip_valid,
  input  logic [LINKS-1:0]            cfg_dead,
  input  logic [LINKS-1:0]            cfg_link_up,

  // Status
  output logic                        retire_busy,
  output logic                        skip_mismatch,
  output logic [15:0]                 lost_flits,
  output logic [15:0]                 fab_overrun,
  output logic [2*LINKS-1:0]          link_state,
  output logic [LINKS-1:0]            link_mismatch,
  output int unsigned                 bad_frames [LINKS]
);

  logic [ROWS*BODY_W-1:0]       tx_flit;
  logic [ROWS-1:0]              tx_valid;
  logic [ROWS*CREDIT_W-1:0]     tx_grant;
  logic [ROWS*BODY_W-1:0]       rx_flit;
  logic [ROWS-1:0]              rx_valid;
  logic [ROWS*CREDIT_W-1:0]     rx_credit;
  logic [LINKS*BODY_W-1:0]      link_flit;
  logic [LINKS-1:0]             link_valid;
  logic [LINKS-1:0]             link_has_row;
  logic [LINKS*3-1:0]           link_tx_row;
  logic [LINKS-1:0]             marker_request;
  logic [LINKS-1:0]             discard_request;
  logic                         retiring;
  logic [LINKS*32-1:0]          filler_word;
  logic [LINKS*SEQ_W-1:0]       wr_seq;
  logic [LINKS*SEQ_W-1:0]       ack_seq;
  logic [LINKS-1:0]             marker_wait;
  logic [LINKS*3-1:0]           rx_row_now;
  logic [LINKS*3-1:0]           rx_row_next;
  logic [LINKS-1:0]             rx_row_unsure;
  logic [LINKS-1:0]             rx_dropping;
  logic [LINKS-1:0]             far_update;
  logic [LINKS*3-1:0]           far_skip;
  logic [LINKS-1:0]             far_skip_valid;
  logic [LINKS-1:0]             lost_valid;
  logic [LINKS*SEQ_W-1:0]       lost_count;
  logic [LINKS*BODY_W-1:0]      frm_tx_body;
  logic [LINKS-1:0]             frm_tx_data;
  logic [LINKS*SEQ_W-1:0]       frm_tx_seq;
  logic [LINKS*BODY_W-1:0]      frm_rx_body;
  logic [LINKS-1:0]             frm_rx_data;
  logic [LINKS*SEQ_W-1:0]       frm_rx_seq;
  logic [LINKS-1:0]             frm_rx_ctrl;
  logic [LINKS-1:0]             frm_rx_bad;
  logic [LINKS-1:0]             frm_rx_nak;
  logic [LINKS*SEQ_W-1:0]       frm_rx_nak_seq;
  logic [LINKS-1:0]             frm_rx_ready;
  logic [LINKS-1:0]             frm_rx_run;
  logic [LINKS-1:0]             frm_rx_restart;

  irl_fabric_io u_fabric_io (
    .clk(clk),
    .rst_n(rst_n),
    .fab_tx_flit(fab_tx_flit),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_credit(fab_tx_credit),
    .fab_rx_flit(fab_rx_flit),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_credit(fab_rx_credit),
    .tx_flit(tx_flit),
    .tx_valid(tx_valid),
    .tx_grant(tx_grant),
    .rx_flit(rx_flit),
    .rx_valid(rx_valid),
    .rx_credit(rx_credit)
  );

  irl_row_steer u_row_steer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_skip(cfg_skip),
    .cfg_skip_valid(cfg_skip_valid),
    .cfg_dead(cfg_dead),
    .bist_active(1'b0),
    .tx_flit(tx_flit),
    .tx_valid(tx_valid),
    .tx_grant(tx_grant),
    .rx_flit(rx_flit),
    .rx_valid(rx_valid),
    .rx_credit(rx_credit),
    .link_flit(link_flit),
    .link_valid(link_valid),
    .link_has_row(link_has_row),
    .link_tx_row(link_tx_row),
    .marker_request(marker_request),
    .discard_request(discard_request),
    .retiring(retiring),
    .filler_word(filler_word),
    .wr_seq(wr_seq),
    .ack_seq(ack_seq),
    .marker_wait(marker_wait),
    .frm_rx_body(frm_rx_body),
    .frm_rx_data(frm_rx_data),
    .rx_row_now(rx_row_now),
    .rx_row_next(rx_row_next),
    .rx_row_unsure(rx_row_unsure),
    .rx_dropping(rx_dropping),
    .frm_rx_ready(frm_rx_ready),
    .far_update(far_update),
    .far_skip(far_skip),
    .far_skip_valid(far_skip_valid),
    .lost_valid(lost_valid),
    .lost_count(lost_count),
    .retire_busy(retire_busy),
    .skip_mismatch(skip_mismatch),
    .lost_flits(lost_flits),
    .fab_overrun(fab_overrun)
  );

  for (genvar t = 0; t < LINKS; t++) begin : g_link
    logic [3:0] bist_fail;

    irl_retry #(.LINK(t)) u_retry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .cfg_skip(cfg_skip),
      .cfg_skip_valid(cfg_skip_valid),
      .cfg_dead(cfg_dead[t]),
      .link_up(cfg_link_up[t]),
      .bist_active(1'b0),
      .new_flit(link_flit[BODY_W*t +: BODY_W]),
      .new_valid(link_valid[t]),
      .has_row(link_has_row[t]),
      .tx_row_in(link_tx_row[3*t +: 3]),
      .marker_request(marker_request[t]),
      .discard_request(discard_request[t]),
      .retiring(retiring),
      .filler_word(filler_word[32*t +: 32]),
      .frm_tx_body(frm_tx_body[BODY_W*t +: BODY_W]),
      .frm_tx_data(frm_tx_data[t]),
      .frm_tx_seq(frm_tx_seq[SEQ_W*t +: SEQ_W]),
      .frm_rx_fields(frm_rx_body[BODY_W*t +: CF_DEAD + 1]),
      .frm_rx_data(frm_rx_data[t]),
      .frm_rx_seq(frm_rx_seq[SEQ_W*t +: SEQ_W]),
      .frm_rx_ctrl(frm_rx_ctrl[t]),
      .frm_rx_bad(frm_rx_bad[t]),
      .frm_rx_nak(frm_rx_nak[t]),
      .frm_rx_nak_seq(frm_rx_nak_seq[SEQ_W*t +: SEQ_W]),
      .frm_rx_ready(frm_rx_ready[t]),
      .frm_rx_run(frm_rx_run[t]),
      .frm_rx_restart(frm_rx_restart[t]),
      .link_state(link_state[2*t +: 2]),
      .wr_seq(wr_seq[SEQ_W*t +: SEQ_W]),
      .ack_seq(ack_seq[SEQ_W*t +: SEQ_W]),
      .marker_wait(marker_wait[t]),
      .rx_row_now(rx_row_now[3*t +: 3]),
      .rx_row_next(rx_row_next[3*t +: 3]),
      .rx_row_unsure(rx_row_unsure[t]),
      .rx_dropping(rx_dropping[t]),
      .far_update(far_update[t]),
      .far_skip(far_skip[3*t +: 3]),
      .far_skip_valid(far_skip_valid[t]),
      .link_mismatch(link_mismatch[t]),
      .lost_valid(lost_valid[t]),
      .lost_count(lost_count[SEQ_W*t +: SEQ_W]),
      .bist_we(1'b0),
      .bist_re(1'b0),
      .bist_addr(6'd0),
      .bist_data(1'b0),
      .bist_check(1'b0),
      .bist_clear(1'b0),
      .bist_fail(bist_fail)
    );

    tb_tile_model u_tile (
      .clk(clk),
      .rst_n(rst_n),
      .frm_tx_body(frm_tx_body[BODY_W*t +: BODY_W]),
      .frm_tx_data(frm_tx_data[t]),
      .frm_tx_seq(frm_tx_seq[SEQ_W*t +: SEQ_W]),
      .seam_out(seam_out[FRAME_W*t +: FRAME_W]),
      .seam_in(seam_in[FRAME_W*t +: FRAME_W]),
      .rx_body(frm_rx_body[BODY_W*t +: BODY_W]),
      .rx_data(frm_rx_data[t]),
      .rx_seq(frm_rx_seq[SEQ_W*t +: SEQ_W]),
      .rx_ctrl(frm_rx_ctrl[t]),
      .rx_bad(frm_rx_bad[t]),
      .rx_nak(frm_rx_nak[t]),
      .rx_nak_seq(frm_rx_nak_seq[SEQ_W*t +: SEQ_W]),
      .rx_ready(frm_rx_ready[t]),
      .rx_run(frm_rx_run[t]),
      .rx_restart(frm_rx_restart[t]),
      .bad_frames(bad_frames[t])
    );
  end

endmodule
