// Link DOWN just before a retire step
module tb_down_step;
  import irl_pkg::*;

  localparam int DELAY = 12;

  // Retire of one row: near skip 7 to 6, far skip 0 to 1. Near row 6 moves from near link 6 to 7,
  // far row 0 from far link 1 to 0, and near link 6 meets far link 1.
  localparam int NEAR_A = 6;
  localparam int FAR_A = 1;
  localparam int NEAR_ROW = 6;
  localparam int FAR_ROW = 0;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic                        near_rst_n = 1'b0;
  logic                        far_rst_n = 1'b0;
  logic [2:0]                  near_skip = 3'd7;
  logic [2:0]                  far_skip = 3'd0;
  logic                        near_skip_valid = 1'b0;
  logic                        far_skip_valid = 1'b0;
  logic [LINKS-1:0]            near_link_up = '0;
  logic [LINKS-1:0]            far_link_up = '0;
  int                          lead = 4;
  int                          percent = 100;
  string                       side = "near";
  bit                          wrong = 1'b0;
  int                          failures = 0;

  // Fabric pins
  logic [ROWS*BODY_W-1:0]      near_tx_flit, far_tx_flit, near_rx_flit, far_rx_flit;
  logic [ROWS-1:0]             near_tx_valid, far_tx_valid, near_rx_valid, far_rx_valid;
  logic [ROWS*CREDIT_W-1:0]    near_tx_credit, far_tx_credit, near_rx_credit, far_rx_credit;

  // Status
  logic                        near_busy, far_busy, near_mismatch, far_mismatch;
  logic [15:0]                 near_lost, far_lost, near_overrun, far_overrun;
  logic [2*LINKS-1:0]          near_state, far_state;
  logic [LINKS-1:0]            near_link_mismatch, far_link_mismatch;
  int unsigned                 near_bad [LINKS];
  int unsigned                 far_bad [LINKS];

  // Seam: our link t meets far link 7 - t
  logic [LINKS*FRAME_W-1:0]    near_out, far_out, near_in, far_in;
  logic [LINKS*FRAME_W-1:0]    to_far [DELAY];
  logic [LINKS*FRAME_W-1:0]    to_near [DELAY];

  always @(posedge clk) begin
    for (int t = 0; t < LINKS; t++) begin
      to_far[0][FRAME_W*(7-t) +: FRAME_W] <= near_out[FRAME_W*t +: FRAME_W];
      to_near[0][FRAME_W*(7-t) +: FRAME_W] <= far_out[FRAME_W*t +: FRAME_W];
    end
    for (int i = 1; i < DELAY; i++) begin
      to_far[i] <= to_far[i-1];
      to_near[i] <= to_near[i-1];
    end
  end

  assign far_in = to_far[DELAY-2];
  assign near_in = to_near[DELAY-2];

  tb_side u_near (
    .clk(clk),
    .rst_n(near_rst_n),
    .fab_tx_flit(near_tx_flit),
    .fab_tx_valid(near_tx_valid),
    .fab_tx_credit(near_tx_credit),
    .fab_rx_flit(near_rx_flit),
    .fab_rx_valid(near_rx_valid),
    .fab_rx_credit(near_rx_credit),
    .seam_out(near_out),
    .seam_in(near_in),
    .cfg_skip(near_skip),
    .cfg_skip_valid(near_skip_valid),
    .cfg_dead('0),
    .cfg_link_up(near_link_up),
    .retire_busy(near_busy),
    .skip_mismatch(near_mismatch),
    .lost_flits(near_lost),
    .fab_overrun(near_overrun),
    .link_state(near_state),
    .link_mismatch(near_link_mismatch),
    .bad_frames(near_bad)
  );

  tb_side u_far (
    .clk(clk),
    .rst_n(far_rst_n),
    .fab_tx_flit(far_tx_flit),
    .fab_tx_valid(far_tx_valid),
    .fab_tx_credit(far_tx_credit),
    .fab_rx_flit(far_rx_flit),
    .fab_rx_valid(far_rx_valid),
    .fab_rx_credit(far_rx_credit),
    .seam_out(far_out),
    .seam_in(far_in),
    .cfg_skip(far_skip),
    .cfg_skip_valid(far_skip_valid),
    .cfg_dead('0),
    .cfg_link_up(far_link_up),
    .retire_busy(far_busy),
    .skip_mismatch(far_mismatch),
    .lost_flits(far_lost),
    .fab_overrun(far_overrun),
    .link_state(far_state),
    .link_mismatch(far_link_mismatch),
    .bad_frames(far_bad)
  );

  tb_fabric #(.SIDE(0)) u_near_fabric (
    .clk(clk),
    .rst_n(near_rst_n),
    .cycle(cycle),
    .tx_flit(near_tx_flit),
    .tx_valid(near_tx_valid),
    .tx_credit(near_tx_credit),
    .rx_flit(near_rx_flit),
    .rx_valid(near_rx_valid),
    .rx_credit(near_rx_credit)
  );

  tb_fabric #(.SIDE(1)) u_far_fabric (
    .clk(clk),
    .rst_n(far_rst_n),
    .cycle(cycle),
    .tx_flit(far_tx_flit),
    .tx_valid(far_tx_valid),
    .tx_credit(far_tx_credit),
    .rx_flit(far_rx_flit),
    .rx_valid(far_rx_valid),
    .rx_credit(far_rx_credit)
  );

  // Watch link A on each side (0 near, 1 far) from the link-up on
  bit          watching = 1'b0;
  logic        a_marker_request [2];
  logic        a_marker_wait [2];
  logic        a_new_valid [2];
  logic [31:0] a_new_count [2];
  logic [SEQ_W-1:0] a_wr_seq [2];
  logic [1:0]  a_state [2];
  logic        a_marker_sent [2];

  assign a_marker_request[0] = u_near.g_link[NEAR_A].u_retry.marker_request;
  assign a_marker_wait[0] = u_near.g_link[NEAR_A].u_retry.marker_wait;
  assign a_new_valid[0] = u_near.g_link[NEAR_A].u_retry.new_valid;
  assign a_new_count[0] = u_near.g_link[NEAR_A].u_retry.new_flit[31:0];
  assign a_wr_seq[0] = u_near.g_link[NEAR_A].u_retry.wr_seq;
  assign a_state[0] = u_near.g_link[NEAR_A].u_retry.link_state;
  assign a_marker_sent[0] = !u_near.g_link[NEAR_A].u_retry.frm_tx_data && u_near.g_link[NEAR_A].u_retry.frm_tx_body[3:0] == TYPE_MARKER;
  assign a_marker_request[1] = u_far.g_link[FAR_A].u_retry.marker_request;
  assign a_marker_wait[1] = u_far.g_link[FAR_A].u_retry.marker_wait;
  assign a_new_valid[1] = u_far.g_link[FAR_A].u_retry.new_valid;
  assign a_new_count[1] = u_far.g_link[FAR_A].u_retry.new_flit[31:0];
  assign a_wr_seq[1] = u_far.g_link[FAR_A].u_retry.wr_seq;
  assign a_state[1] = u_far.g_link[FAR_A].u_retry.link_state;
  assign a_marker_sent[1] = !u_far.g_link[FAR_A].u_retry.frm_tx_data && u_far.g_link[FAR_A].u_retry.frm_tx_body[3:0] == TYPE_MARKER;

  // Results per side: the entry to DOWN, the flits taken after it, and whether the retire ran
  // while link A held such flits and had not sent its DOWN MARKER
  int          down_cycle [2];
  int          down_entries [2];
  bit          down_open [2];
  bit          down_marker_sent [2];
  int          taken_after [2];
  int          first_after [2];
  int          request_cycle [2];
  int          request_wr_seq [2];
  bit          case_reached [2];
  logic [1:0]  state_d1 [2];
  logic        marker_wait_d1 [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      state_d1[s] <= a_state[s];
      marker_wait_d1[s] <= a_marker_wait[s];
      if (watching) begin
        if (a_state[s] == LINK_DOWN && state_d1[s] != LINK_DOWN) begin
          down_entries[s]++;
          down_open[s] = 1'b1;
          down_marker_sent[s] = 1'b0;
          if (down_cycle[s] < 0) begin
            down_cycle[s] = cycle;
            $display("[%0d] %s link A enters DOWN", cycle, side_name(s));
          end
        end
        if (down_open[s] && a_new_valid[s] && request_cycle[s] < 0) begin
          if (first_after[s] < 0) begin
            first_after[s] = int'(a_new_count[s]);
          end
          taken_after[s]++;
        end
        if ((s == 0 ? near_busy : far_busy) && down_open[s] && !down_marker_sent[s] && a_wr_seq[s] != '0) begin
          case_reached[s] = 1'b1;
        end
        if (a_marker_request[s] && request_cycle[s] < 0) begin
          request_cycle[s] = cycle;
          request_wr_seq[s] = int'(a_wr_seq[s]);
          $display("[%0d] %s link A: step MARKER request in state %0d with %0d flits taken since the DOWN, wr_seq %0d, DOWN MARKER sent %0d shown %0d",
                   cycle, side_name(s), a_state[s], taken_after[s], a_wr_seq[s], down_marker_sent[s], !down_open[s]);
        end
        if (down_open[s] && a_marker_sent[s] && !down_marker_sent[s]) begin
          down_marker_sent[s] = 1'b1;
          $display("[%0d] %s link A: first MARKER since the DOWN sent", cycle, side_name(s));
        end
        if (down_open[s] && marker_wait_d1[s] && !a_marker_wait[s]) begin
          down_open[s] = 1'b0;
          $display("[%0d] %s link A: MARKER shown by the far side", cycle, side_name(s));
        end
      end
    end
  end

  // Follow the moving row at each receiving fabric: near row 6 arrives at far row 0, far row 0 at
  // near row 6. Note every gap and the end of the latest one.
  int unsigned sink_expected [2];
  int          gap_end [2];
  int unsigned gap_total [2];

  always @(posedge clk) begin
    logic        valid [2];
    int unsigned got [2];
    valid[0] = far_rx_valid[FAR_ROW];
    got[0] = far_rx_flit[BODY_W*FAR_ROW +: 32];
    valid[1] = near_rx_valid[NEAR_ROW];
    got[1] = near_rx_flit[BODY_W*NEAR_ROW +: 32];
    for (int s = 0; s < 2; s++) begin
      if (valid[s] && (s == 0 ? far_rst_n : near_rst_n)) begin
        if (watching && got[s] > sink_expected[s]) begin
          $display("[%0d] flits %0d to %0d of %s row %0d missing at the far fabric", cycle, sink_expected[s], got[s] - 1,
                   side_name(s), s == 0 ? NEAR_ROW : FAR_ROW);
          gap_total[s] += got[s] - sink_expected[s];
          if (int'(got[s]) > gap_end[s]) begin
            gap_end[s] = int'(got[s]);
          end
        end
        if (got[s] >= sink_expected[s]) begin
          sink_expected[s] = got[s] + 1;
        end
      end
    end
  end

  function automatic string side_name(input int s);
    if (s == 0) begin
      return "near";
    end
    return "far";
  endfunction

  task automatic run_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  pass: %s", what);
    end else begin
      $display("  FAIL: %s", what);
      failures++;
    end
  endtask

  function automatic int unsigned total(input int unsigned counts [ROWS]);
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += counts[r];
    end
    return sum;
  endfunction

  function automatic bit all_arrived();
    bit ok = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      if (u_far_fabric.delivered[6-r] + u_far_fabric.gaps[6-r] != u_near_fabric.sent[r]) ok = 1'b0;
      if (u_near_fabric.delivered[6-r] + u_near_fabric.gaps[6-r] != u_far_fabric.sent[r]) ok = 1'b0;
    end
    return ok;
  endfunction

  function automatic bit all_run();
    for (int t = 0; t < LINKS; t++) begin
      if (near_state[2*t +: 2] != LINK_RUN || far_state[2*t +: 2] != LINK_RUN) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report(input string phase);
    $display("[%0d] %s: near sent %0d, far delivered %0d | far sent %0d, near delivered %0d | gaps %0d/%0d | lost %0d/%0d | busy %0d/%0d",
             cycle, phase, total(u_near_fabric.sent), total(u_far_fabric.delivered), total(u_far_fabric.sent), total(u_near_fabric.delivered),
             total(u_near_fabric.gaps), total(u_far_fabric.gaps), near_lost, far_lost, near_busy, far_busy);
  endtask

  task automatic all_rows(input int value);
    for (int r = 0; r < ROWS; r++) begin
      u_near_fabric.send_percent[r] = value;
      u_far_fabric.send_percent[r] = value;
    end
  endtask

  // Write LINK_UP on link A of the chosen side for one cycle
  task automatic write_link_up();
    @(negedge clk);
    $display("[%0d] LINK_UP written on %s link %0d", cycle, side, side == "near" ? NEAR_A : FAR_A);
    if (side == "near") begin
      near_link_up[NEAR_A] = 1'b1;
    end else begin
      far_link_up[FAR_A] = 1'b1;
    end
    @(negedge clk);
    near_link_up = '0;
    far_link_up = '0;
  endtask

  task automatic write_skips();
    @(negedge clk);
    $display("[%0d] new skip written on both sides: near 6, far 1", cycle);
    near_skip = 3'd6;
    far_skip = 3'd1;
  endtask

  logic [15:0] lost_before [2];
  int          waited;
  int unsigned allowed_gap [2];

  initial begin
    for (int s = 0; s < 2; s++) begin
      down_cycle[s] = -1;
      down_entries[s] = 0;
      down_open[s] = 1'b0;
      down_marker_sent[s] = 1'b0;
      taken_after[s] = 0;
      first_after[s] = -1;
      request_cycle[s] = -1;
      request_wr_seq[s] = -1;
      case_reached[s] = 1'b0;
      sink_expected[s] = 0;
      gap_end[s] = -1;
      gap_total[s] = 0;
    end
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("percent=%d", percent));
    void'($value$plusargs("side=%s", side));
    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
      $display("deliberately wrong expectation: no flit lost at the DOWN");
    end
    $display("LINK_UP on the %s link A, %0d cycles %s the skip write, load %0d%%", side, lead < 0 ? -lead : lead,
             lead < 0 ? "after" : "before", percent);

    // Bring both sides up on skip links 7 and 0 under load
    run_cycles(20);
    near_rst_n = 1'b1;
    far_rst_n = 1'b1;
    run_cycles(300);
    check(all_run(), "every link reaches RUN on both sides");
    near_skip_valid = 1'b1;
    far_skip_valid = 1'b1;
    run_cycles(200);
    all_rows(percent);
    run_cycles(1500);
    report("load");
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0 && total(u_near_fabric.gaps) == 0 && total(u_far_fabric.gaps) == 0,
          "load: nothing lost before the link-up");

    // Take link A down and start the step that moves its row
    u_far_fabric.gap_allowed[FAR_ROW] = 1'b1;
    u_near_fabric.gap_allowed[NEAR_ROW] = 1'b1;
    lost_before[0] = near_lost;
    lost_before[1] = far_lost;
    watching = 1'b1;
    if (lead >= 0) begin
      write_link_up();
      run_cycles(lead);
      write_skips();
    end else begin
      write_skips();
      run_cycles(-lead);
      write_link_up();
    end

    // Wait for the retire on both sides
    run_cycles(20);
    waited = 0;
    while ((near_busy || far_busy) && waited < 5000) begin
      run_cycles(10);
      waited += 10;
    end
    check(!near_busy && !far_busy, "the retire ends on both sides");
    check(u_near.u_row_steer.empty_link == 3'd6 && u_far.u_row_steer.empty_link == 3'd1, "the rows sit on the new links");
    run_cycles(300);
    check(all_run(), "every link runs again");
    run_cycles(1000);
    all_rows(0);
    run_cycles(600);
    watching = 1'b0;
    report("drained");

    // Check each direction of the moving row
    for (int s = 0; s < 2; s++) begin
      string name;
      int unsigned lost_now;
      name = side_name(s);
      lost_now = 32'(s == 0 ? near_lost - lost_before[0] : far_lost - lost_before[1]);
      allowed_gap[s] = wrong ? 0 : lost_now;
      $display("%s link A: DOWN at %0d, %0d flits taken after it from flit %0d, step request at %0d with wr_seq %0d",
               name, down_cycle[s], taken_after[s], first_after[s], request_cycle[s], request_wr_seq[s]);
      $display("%s row: %0d flits missing at the far fabric, the last before flit %0d; LOST_FLITS of the DOWN %0d",
               name, gap_total[s], gap_end[s], lost_now);
      check(down_cycle[s] >= 0 && request_cycle[s] > down_cycle[s], $sformatf("%s: link A entered DOWN before the step's MARKER request", name));
      check(case_reached[s] && taken_after[s] > 0,
            $sformatf("%s: the retire ran while link A held flits taken after the DOWN and had not sent its DOWN MARKER", name));
      check(first_after[s] >= 0 && gap_end[s] <= first_after[s],
            $sformatf("%s: every flit taken after the DOWN is delivered, the first at %0d", name, first_after[s]));
      check(gap_total[s] <= allowed_gap[s], $sformatf("%s: every flit lost is counted in LOST_FLITS", name));
    end
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0, "no flit duplicated or reordered");
    check(total(u_far_fabric.gaps) == u_far_fabric.gaps[FAR_ROW] && total(u_near_fabric.gaps) == u_near_fabric.gaps[NEAR_ROW],
          "only the moving row lost flits");
    check(all_arrived(), "every other flit arrived");

    if (failures == 0) begin
      $display("tb_down_step PASS");
    end else begin
      $display("tb_down_step FAIL (%0d checks)", failures);
    end
    $finish;
  end

  initial begin
    #40000;
    $display("tb_down_step FAIL (time-out)");
    $finish;
  end

endmodule
