// Gaylord-IRL link edge
module irl_edge
  import irl_pkg::*;
(
  // Clocks and resets
  input  logic                              core_clk,
  input  logic                              ring_clk,
  input  logic                              tck,
  input  logic                              scan_clk,
  input  logic                              core_rst_n,
  input  logic                              ring_rst_n,
  input  logic                              trst_n,

  // TAP
  input  logic                              tms,
  input  logic                              tdi,
  output logic                              tdo,

  // Scan
  input  logic                              scan_mode,
  input  logic                              scan_en,
  input  logic [31:0]                       scan_in,
  output logic [31:0]                       scan_out,

  // Seam
  output logic [LINKS*(FRAME_W+SPARES)-1:0] seam_tx_track,
  input  logic [LINKS*(FRAME_W+SPARES)-1:0] seam_rx_track,

  // Fabric
  input  logic [ROWS*BODY_W-1:0]            fab_tx_flit,
  input  logic [ROWS-1:0]                   fab_tx_valid,
  output logic [ROWS*CREDIT_W-1:0]          fab_tx_credit,
  output logic [ROWS*BODY_W-1:0]            fab_rx_flit,
  output logic [ROWS-1:0]                   fab_rx_valid,
  input  logic [ROWS*CREDIT_W-1:0]          fab_rx_credit,

  // Host
  input  logic                              ring_req_valid,
  output logic                              ring_req_ready,
  input  logic                              ring_req_write,
  input  logic [13:0]                       ring_req_addr,
  input  logic [31:0]                       ring_req_wdata,
  output logic                              ring_rsp_valid,
  output logic [31:0]                       ring_rsp_rdata,
  output logic                              ring_rsp_error
);

  // Clocks and resets
  logic                         core_clock;
  logic                         ring_clock;
  logic                         tap_clock;
  logic                         core_reset_n;
  logic                         ring_reset_n;

  // Fabric flops
  logic [ROWS*BODY_W-1:0]       tx_flit;
  logic [ROWS-1:0]              tx_valid;
  logic [ROWS*CREDIT_W-1:0]     tx_grant;
  logic [ROWS*BODY_W-1:0]       rx_flit;
  logic [ROWS-1:0]              rx_valid;
  logic [ROWS*CREDIT_W-1:0]     rx_credit;

  // Steering to links
  logic [LINKS*BODY_W-1:0]      link_flit;
  logic [LINKS-1:0]             link_valid;
  logic [LINKS-1:0]             link_has_row;
  logic [LINKS*3-1:0]           link_tx_row;
  logic [LINKS-1:0]             marker_request;
  logic [LINKS-1:0]             discard_request;
  logic [LINKS-1:0]             filler_stop;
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
  logic [LINKS-1:0]             link_mismatch;
  logic [LINKS-1:0]             lost_valid;
  logic [LINKS*SEQ_W-1:0]       lost_count;
  logic [2*LINKS-1:0]           link_state;

  // Tile frame interface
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
  logic [(LINKS+1)*RING_W-1:0]  ring_chain;

  // Configuration and status
  logic [2:0]                   cfg_skip;
  logic                         cfg_skip_valid;
  logic [LINKS-1:0]             cfg_dead;
  logic [LINKS-1:0]             cfg_link_up;
  logic                         retire_busy;
  logic                         skip_mismatch;
  logic [15:0]                  lost_flits;
  logic [15:0]                  fab_overrun;

  // Memory BIST
  logic                         bist_select;
  logic                         bist_start;
  logic                         bist_active;
  logic                         mem_select;
  logic                         mem_we;
  logic                         mem_re;
  logic [5:0]                   mem_addr;
  logic                         mem_data;
  logic                         mem_check;
  logic                         mem_clear;
  logic [4*LINKS-1:0]           mem_fail;
  logic                         bist_done;
  logic                         bist_running;
  logic [4*LINKS-1:0]           bist_fail;

  // Put the test clock on every domain in scan
  irl_clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .test_clk(scan_clk),
    .test_select(scan_mode),
    .clk_out(core_clock)
  );

  irl_clock_mux u_ring_clock_mux (
    .func_clk(ring_clk),
    .test_clk(scan_clk),
    .test_select(scan_mode),
    .clk_out(ring_clock)
  );

  irl_clock_mux u_tap_clock_mux (
    .func_clk(tck),
    .test_clk(scan_clk),
    .test_select(scan_mode),
    .clk_out(tap_clock)
  );

  // Synchronise the resets of the top's own logic
  irl_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_reset_n)
  );

  irl_reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n_async(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_reset_n)
  );

  // Fabric pins
  irl_fabric_io u_fabric_io (
    .clk(core_clock),
    .rst_n(core_reset_n),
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

  // Rows onto links
  irl_row_steer u_row_steer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_skip(cfg_skip),
    .cfg_skip_valid(cfg_skip_valid),
    .cfg_dead(cfg_dead),
    .bist_active(bist_active),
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
    .retiring(),
    .filler_stop(filler_stop),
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

  // One sender and one tile a link. Each sender stops its filler on its own copy of the retire
  // flag, which also covers a link that carries a row.
  for (genvar t = 0; t < LINKS; t++) begin : g_link
    irl_retry #(
      .LINK(t)
    ) u_retry (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .cfg_skip(cfg_skip),
      .cfg_skip_valid(cfg_skip_valid),
      .cfg_dead(cfg_dead[t]),
      .link_up(cfg_link_up[t]),
      .bist_active(bist_active),
      .new_flit(link_flit[BODY_W*t +: BODY_W]),
      .new_valid(link_valid[t]),
      .has_row(link_has_row[t]),
      .tx_row_in(link_tx_row[3*t +: 3]),
      .marker_request(marker_request[t]),
      .discard_request(discard_request[t]),
      .retiring(filler_stop[t]),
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
      .bist_select(mem_select),
      .bist_we(mem_we),
      .bist_re(mem_re),
      .bist_addr(mem_addr),
      .bist_data(mem_data),
      .bist_check(mem_check),
      .bist_clear(mem_clear),
      .bist_fail(mem_fail[4*t +: 4])
    );

    irl_tile u_tile (
      .core_clk(core_clock),
      .ring_clk(ring_clock),
      .core_rst_n(core_rst_n),
      .ring_rst_n(ring_rst_n),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[4*t +: 4]),
      .scan_out(scan_out[4*t +: 4]),
      .seam_tx_track(seam_tx_track[TRACKS*t +: TRACKS]),
      .seam_rx_track(seam_rx_track[TRACKS*t +: TRACKS]),
      .frm_tx_body(frm_tx_body[BODY_W*t +: BODY_W]),
      .frm_tx_data(frm_tx_data[t]),
      .frm_tx_seq(frm_tx_seq[SEQ_W*t +: SEQ_W]),
      .frm_rx_body(frm_rx_body[BODY_W*t +: BODY_W]),
      .frm_rx_data(frm_rx_data[t]),
      .frm_rx_seq(frm_rx_seq[SEQ_W*t +: SEQ_W]),
      .frm_rx_ctrl(frm_rx_ctrl[t]),
      .frm_rx_bad(frm_rx_bad[t]),
      .frm_rx_nak(frm_rx_nak[t]),
      .frm_rx_nak_seq(frm_rx_nak_seq[SEQ_W*t +: SEQ_W]),
      .frm_rx_ready(frm_rx_ready[t]),
      .frm_rx_run(frm_rx_run[t]),
      .frm_rx_restart(frm_rx_restart[t]),
      .ring_in(ring_chain[RING_W*t +: RING_W]),
      .ring_out(ring_chain[RING_W*(t+1) +: RING_W])
    );
  end

  // Ring master and top registers
  irl_ring_master #(
    .SPARES(SPARES)
  ) u_ring_master (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_reset_n),
    .ring_rst_async_n(ring_rst_n),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .ring_out(ring_chain[0 +: RING_W]),
    .ring_in(ring_chain[RING_W*LINKS +: RING_W]),
    .cfg_skip(cfg_skip),
    .cfg_skip_valid(cfg_skip_valid),
    .cfg_skip_load(),
    .cfg_dead(cfg_dead),
    .cfg_link_up(cfg_link_up),
    .sts_link_state(link_state),
    .sts_retire_busy(retire_busy),
    .sts_skip_mismatch(skip_mismatch),
    .sts_link_mismatch(link_mismatch),
    .sts_lost_flits(lost_flits),
    .sts_fab_overrun(fab_overrun)
  );

  // Test access port
  irl_tap u_tap (
    .tck(tap_clock),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .bist_done_core(bist_done),
    .bist_running_core(bist_running),
    .bist_fail_core(bist_fail)
  );

  // March C- on all retry memories
  irl_mbist u_mbist (
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .bist_select_tck(bist_select),
    .bist_start_tck(bist_start),
    .bist_active(bist_active),
    .mem_select(mem_select),
    .mem_we(mem_we),
    .mem_re(mem_re),
    .mem_addr(mem_addr),
    .mem_data(mem_data),
    .mem_check(mem_check),
    .mem_clear(mem_clear),
    .mem_fail(mem_fail),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail)
  );

endmodule
