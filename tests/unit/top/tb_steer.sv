// Row steering test: both sides of the seam with tile models, retire and dead links
module tb_steer;
  import irl_pkg::*;

  localparam int DELAY = 12;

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
  logic [LINKS-1:0]            near_dead = '0;
  logic [LINKS-1:0]            far_dead = '0;
  logic [LINKS-1:0]            near_link_up = '0;
  int                          error_rate = 0;
  int                          retire_rate = 2000;
  int                          seed = 1;
  int                          markers_to_corrupt [2];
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

  // Corrupt armed MARKER frames and random frames on the way
  function automatic bit is_marker(input logic [FRAME_W-1:0] frame);
    return frame[3:0] == TYPE_MARKER && (crc_remainder(frame[BODY_W-1:0]) ^ frame[FRAME_W-1:BODY_W]) == 16'hFFFF;
  endfunction

  logic [LINKS*FRAME_W-1:0] far_error, near_error;
  int unsigned markers_hit [2];

  always @(negedge clk) begin
    far_error = '0;
    near_error = '0;
    for (int t = 0; t < LINKS; t++) begin
      if (markers_to_corrupt[0] > 0 && is_marker(to_far[DELAY-2][FRAME_W*t +: FRAME_W])) begin
        far_error[FRAME_W*t + 5] = 1'b1;
        markers_to_corrupt[0]--;
        markers_hit[0]++;
      end else if (error_rate > 0 && $urandom_range(error_rate - 1) == 0) begin
        far_error[FRAME_W*t + $urandom_range(FRAME_W - 1)] = 1'b1;
      end
      if (markers_to_corrupt[1] > 0 && is_marker(to_near[DELAY-2][FRAME_W*t +: FRAME_W])) begin
        near_error[FRAME_W*t + 7] = 1'b1;
        markers_to_corrupt[1]--;
        markers_hit[1]++;
      end else if (error_rate > 0 && $urandom_range(error_rate - 1) == 0) begin
        near_error[FRAME_W*t + $urandom_range(FRAME_W - 1)] = 1'b1;
      end
    end
  end

  assign far_in = to_far[DELAY-2] ^ far_error;
  assign near_in = to_near[DELAY-2] ^ near_error;

  // Flits that the fabric sends without a credit
  logic [ROWS-1:0] overrun_force = '0;

  tb_side u_near (
    .clk(clk),
    .rst_n(near_rst_n),
    .fab_tx_flit(near_tx_flit),
    .fab_tx_valid(near_tx_valid | overrun_force),
    .fab_tx_credit(near_tx_credit),
    .fab_rx_flit(near_rx_flit),
    .fab_rx_valid(near_rx_valid),
    .fab_rx_credit(near_rx_credit),
    .seam_out(near_out),
    .seam_in(near_in),
    .cfg_skip(near_skip),
    .cfg_skip_valid(near_skip_valid),
    .cfg_dead(near_dead),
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
    .cfg_dead(far_dead),
    .cfg_link_up('0),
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

  // Every flit sent on one side arrived on the far row, less allowed gaps
  function automatic bit all_arrived();
    bit ok = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      if (u_far_fabric.delivered[6-r] + u_far_fabric.gaps[6-r] != u_near_fabric.sent[r]) ok = 1'b0;
      if (u_near_fabric.delivered[6-r] + u_near_fabric.gaps[6-r] != u_far_fabric.sent[r]) ok = 1'b0;
    end
    return ok;
  endfunction

  task automatic report(input string phase);
    $display("[%0d] %s: near sent %0d, far delivered %0d | far sent %0d, near delivered %0d | gaps %0d/%0d | lost %0d/%0d | busy %0d/%0d mismatch %0d/%0d",
             cycle, phase, total(u_near_fabric.sent), total(u_far_fabric.delivered), total(u_far_fabric.sent), total(u_near_fabric.delivered),
             total(u_near_fabric.gaps), total(u_far_fabric.gaps), near_lost, far_lost, near_busy, far_busy, near_mismatch, far_mismatch);
  endtask

  task automatic all_rows(input int percent);
    for (int r = 0; r < ROWS; r++) begin
      u_near_fabric.send_percent[r] = percent;
      u_far_fabric.send_percent[r] = percent;
    end
  endtask

  task automatic drain();
    all_rows(0);
    run_cycles(600);
  endtask

  task automatic wait_retire(input bit near_moves, input string what);
    int waited = 0;
    near_busy_seen = 1'b0;
    far_busy_seen = 1'b0;
    run_cycles(20);
    while ((near_busy || far_busy) && waited < 20000) begin
      run_cycles(10);
      waited += 10;
    end
    check(near_busy_seen == near_moves && far_busy_seen && !near_busy && !far_busy, what);
  endtask

  function automatic bit all_run();
    for (int t = 0; t < LINKS; t++) begin
      if (near_state[2*t +: 2] != LINK_RUN || far_state[2*t +: 2] != LINK_RUN) return 1'b0;
    end
    return 1'b1;
  endfunction

  int unsigned before_near, before_far, base, gap_row;
  logic [15:0] lost_near_before, lost_far_before;
  int unsigned credit_seen;
  logic near_busy_seen = 1'b0;
  logic far_busy_seen = 1'b0;
  logic wrong = 1'b0;

  // Note which side ran a retire
  always @(posedge clk) begin
    if (near_busy) begin
      near_busy_seen <= 1'b1;
    end
    if (far_busy) begin
      far_busy_seen <= 1'b1;
    end
  end

  // Count credits granted while rows must be stopped
  always @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      credit_seen += near_tx_credit[CREDIT_W*r +: CREDIT_W] + far_tx_credit[CREDIT_W*r +: CREDIT_W];
    end
  end

  initial begin
    markers_to_corrupt[0] = 0;
    markers_to_corrupt[1] = 0;
    markers_hit[0] = 0;
    markers_hit[1] = 0;
    credit_seen = 0;

    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
      $display("deliberately wrong expectation: credits before the skip link is written");
    end
    if ($value$plusargs("rate=%d", retire_rate)) begin
      $display("one frame in %0d a link has a bit error during the retire", retire_rate);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Links up, rows stopped until the skip link is written
    run_cycles(20);
    near_rst_n = 1'b1;
    far_rst_n = 1'b1;
    run_cycles(300);
    check(all_run(), "every link reaches RUN on both sides");
    check((credit_seen == 0) != wrong, "no credit before the skip link is written");

    // Skip link 7 here, 0 on the far side
    near_skip = 3'd7;
    near_skip_valid = 1'b1;
    run_cycles(100);
    check(credit_seen == 0, "no credit while only one side has its skip link");
    @(negedge clk);
    overrun_force = 7'b100_0001;
    run_cycles(10);
    @(negedge clk);
    overrun_force = '0;
    run_cycles(10);
    check(near_overrun == 16'd20 && far_overrun == 16'd0, "flits without credit are counted in FAB_OVERRUN");
    far_skip = 3'd0;
    far_skip_valid = 1'b1;
    run_cycles(200);
    check(credit_seen > 0, "credits granted once both sides agree");
    check(!near_mismatch && !far_mismatch, "no skip mismatch");

    // Full load on every row
    all_rows(100);
    before_near = total(u_far_fabric.delivered);
    before_far = total(u_near_fabric.delivered);
    run_cycles(3000);
    report("full load");
    check(total(u_far_fabric.delivered) - before_near > 7 * 2950, "near to far: about one flit a row a cycle");
    check(total(u_near_fabric.delivered) - before_far > 7 * 2950, "far to near: about one flit a row a cycle");

    // Retire to skip link 3 with row 5 idle and corrupted markers
    u_near_fabric.send_percent[5] = 0;
    u_far_fabric.send_percent[1] = 0;
    markers_to_corrupt[0] = 2;
    markers_to_corrupt[1] = 1;
    error_rate = retire_rate;
    near_skip = 3'd3;
    run_cycles(150);
    far_skip = 3'd4;
    wait_retire(1'b1, "retire to skip link 3 ends on both sides");
    check(u_near.u_row_steer.empty_link == 3'd3 && u_far.u_row_steer.empty_link == 3'd4, "retire: the rows sit on the new links");
    error_rate = 0;
    $display("  corrupted markers: %0d toward far, %0d toward near", markers_hit[0], markers_hit[1]);
    check(markers_hit[0] == 2 && markers_hit[1] == 1, "markers were corrupted on the way");
    u_near_fabric.send_percent[5] = 100;
    u_far_fabric.send_percent[1] = 100;
    before_near = total(u_far_fabric.delivered);
    before_far = total(u_near_fabric.delivered);
    run_cycles(2000);
    report("after retire");
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0, "retire: no flit lost, duplicated or reordered");
    check(total(u_far_fabric.delivered) - before_near > 7 * 1950, "retire: full rate on the new links");
    check(total(u_near_fabric.delivered) - before_far > 7 * 1950, "retire: full rate back");
    drain();
    check(all_arrived(), "retire: every flit arrived");

    // Send one link through link-up in mid-traffic; only its row may lose flits
    all_rows(100);
    run_cycles(500);
    u_far_fabric.gap_allowed[3] = 1'b1;
    u_near_fabric.gap_allowed[3] = 1'b1;
    lost_near_before = near_lost;
    lost_far_before = far_lost;
    @(negedge clk);
    near_link_up = 8'b0001_0000;
    @(negedge clk);
    near_link_up = '0;
    run_cycles(300);
    check(all_run(), "link-up: the link runs again");
    u_far_fabric.gap_allowed[3] = 1'b0;
    u_near_fabric.gap_allowed[3] = 1'b0;
    before_near = total(u_far_fabric.delivered);
    run_cycles(1000);
    check(total(u_far_fabric.delivered) - before_near > 7 * 950, "link-up: full rate again");
    drain();
    report("after link-up");
    $display("  flits lost in the link-up: %0d toward far, %0d toward near", u_far_fabric.gaps[3], u_near_fabric.gaps[3]);
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0 && all_arrived(), "link-up: no duplicate or reorder, other rows lose nothing");
    check(total(u_far_fabric.gaps) == u_far_fabric.gaps[3] && total(u_near_fabric.gaps) == u_near_fabric.gaps[3], "link-up: only the link's row lost flits");
    $display("  LOST_FLITS of the link-up: %0d here, %0d far", near_lost - lost_near_before, far_lost - lost_far_before);
    check(u_near_fabric.gaps[3] <= far_lost - lost_far_before && u_far_fabric.gaps[3] <= near_lost - lost_near_before,
          "link-up: every flit lost is counted in LOST_FLITS of its sender, none taken after the DOWN is lost");

    // Skip mismatch stops the rows
    all_rows(100);
    far_skip = 3'd5;
    run_cycles(300);
    check(near_mismatch && far_mismatch, "mismatch reported on both sides");
    before_near = total(u_far_fabric.delivered);
    before_far = total(u_near_fabric.delivered);
    run_cycles(500);
    check(total(u_far_fabric.delivered) == before_near && total(u_near_fabric.delivered) == before_far, "mismatch: nothing delivered");
    far_skip = 3'd4;
    wait_retire(1'b0, "mismatch cleared and the far side back at its skip link");
    check(!near_mismatch && !far_mismatch, "mismatch cleared");
    run_cycles(1000);
    drain();
    report("after mismatch");
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0 && all_arrived(), "mismatch: nothing lost");

    // Declare link 1 dead and retire it
    all_rows(100);
    run_cycles(300);
    u_far_fabric.gap_allowed[5] = 1'b1;
    u_near_fabric.gap_allowed[1] = 1'b1;
    before_near = total(u_far_fabric.gaps) - u_far_fabric.gaps[5];
    before_far = total(u_near_fabric.gaps) - u_near_fabric.gaps[1];
    gap_row = u_far_fabric.gaps[5];
    base = u_near_fabric.gaps[1];
    near_dead = 8'b0000_0010;
    far_dead = 8'b0100_0000;
    run_cycles(50);
    near_skip = 3'd1;
    far_skip = 3'd6;
    wait_retire(1'b1, "retire of the dead link ends");
    check(u_near.u_row_steer.empty_link == 3'd1 && u_far.u_row_steer.empty_link == 3'd6, "dead link: no row on it");
    run_cycles(1000);
    drain();
    report("dead link");
    $display("  gaps on the dead link's rows: %0d at far row 5, %0d at near row 1; LOST_FLITS %0d here, %0d far",
             u_far_fabric.gaps[5] - gap_row, u_near_fabric.gaps[1] - base, near_lost, far_lost);
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0, "dead link: no duplicate or reorder");
    check(near_lost > 0 && far_lost > 0, "dead link: lost flits counted");
    check(u_far_fabric.gaps[5] - gap_row <= near_lost && u_near_fabric.gaps[1] - base <= far_lost, "dead link: gaps no more than the counted loss");
    check(total(u_far_fabric.gaps) - u_far_fabric.gaps[5] == before_near && total(u_near_fabric.gaps) - u_near_fabric.gaps[1] == before_far, "dead link: other rows lose nothing");
    check(all_arrived(), "dead link: everything else arrived");
    check(near_overrun == 16'd20 && far_overrun == 16'd0, "no further fabric overrun");

    // Reset the near side alone in mid-traffic
    all_rows(100);
    run_cycles(500);
    for (int r = 0; r < ROWS; r++) begin
      u_near_fabric.gap_allowed[r] = 1'b1;
      u_far_fabric.gap_allowed[r] = 1'b1;
    end
    base = total(u_near_fabric.gaps) + total(u_far_fabric.gaps);
    near_rst_n = 1'b0;
    run_cycles(16);
    near_rst_n = 1'b1;
    run_cycles(600);
    for (int r = 0; r < ROWS; r++) begin
      u_near_fabric.gap_allowed[r] = 1'b0;
      u_far_fabric.gap_allowed[r] = 1'b0;
    end
    base = total(u_near_fabric.gaps) + total(u_far_fabric.gaps);
    before_near = total(u_far_fabric.delivered);
    before_far = total(u_near_fabric.delivered);
    run_cycles(2000);
    drain();
    report("after a reset of the near side");
    check(u_near_fabric.errors == 0 && u_far_fabric.errors == 0, "reset: no duplicate or reorder");
    check(total(u_near_fabric.gaps) + total(u_far_fabric.gaps) == base, "reset: nothing lost after link-up");
    check(total(u_far_fabric.delivered) - before_near > 7 * 1900 && total(u_near_fabric.delivered) - before_far > 7 * 1900, "reset: full rate both ways");
    check(all_arrived(), "reset: every flit sent after it arrived");

    if (failures == 0) begin
      $display("tb_steer PASS");
    end else begin
      $display("tb_steer FAIL (%0d checks)", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("tb_steer FAIL (time-out)");
    $finish;
  end

endmodule
