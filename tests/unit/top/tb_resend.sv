// Resent frames against the receive ready pattern
module tb_resend;
  import irl_pkg::*;

  localparam int MAX_HOPS = 24;
  localparam int WATCH = 1500;
  localparam int HANG = 600;

  // A row that holds a free credit while a far flit is outstanding is served within a few round trips of RT_ACK:
  // one for the NAK and REPLAY of a refused frame, one more for a bit error on that REPLAY or for a retire's
  // switch, two for a lost receiver, and 33 cycles for a MARKER sent again. 400 cycles leaves a wide margin.
  localparam int CREDIT_WAIT = 400;
  localparam int SLOT_RETURN = 30;
  localparam int ERRORS_PER_10000 = 2;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic                        rst_n = 1'b0;
  logic [2:0]                  near_skip = 3'd7;
  logic [2:0]                  far_skip = 3'd0;
  logic                        skip_valid = 1'b0;
  int                          hops = 10;
  int                          failures = 0;
  int                          errors_per_10000 = 0;
  int unsigned                 flips = 0;
  bit                          wrong = 1'b0;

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

  // Seam of a chosen length: our link t meets far link 7 - t
  logic [LINKS*FRAME_W-1:0]    near_out, far_out, near_in, far_in;
  logic [LINKS*FRAME_W-1:0]    to_far [MAX_HOPS];
  logic [LINKS*FRAME_W-1:0]    to_near [MAX_HOPS];

  always @(posedge clk) begin
    for (int t = 0; t < LINKS; t++) begin
      to_far[0][FRAME_W*(7-t) +: FRAME_W] <= near_out[FRAME_W*t +: FRAME_W];
      to_near[0][FRAME_W*(7-t) +: FRAME_W] <= far_out[FRAME_W*t +: FRAME_W];
    end
    for (int i = 1; i < MAX_HOPS; i++) begin
      to_far[i] <= to_far[i-1];
      to_near[i] <= to_near[i-1];
    end
  end

  // Flip one bit of a frame now and then, each way
  logic [LINKS*FRAME_W-1:0]    far_error, near_error;

  always @(negedge clk) begin
    far_error = '0;
    near_error = '0;
    for (int t = 0; t < LINKS; t++) begin
      if (errors_per_10000 > 0 && $urandom_range(9999) < errors_per_10000) begin
        far_error[FRAME_W*t + $urandom_range(FRAME_W - 1)] = 1'b1;
        flips++;
      end
      if (errors_per_10000 > 0 && $urandom_range(9999) < errors_per_10000) begin
        near_error[FRAME_W*t + $urandom_range(FRAME_W - 1)] = 1'b1;
        flips++;
      end
    end
  end

  assign far_in = to_far[hops] ^ far_error;
  assign near_in = to_near[hops] ^ near_error;

  tb_side u_near (
    .clk(clk),
    .rst_n(rst_n),
    .fab_tx_flit(near_tx_flit),
    .fab_tx_valid(near_tx_valid),
    .fab_tx_credit(near_tx_credit),
    .fab_rx_flit(near_rx_flit),
    .fab_rx_valid(near_rx_valid),
    .fab_rx_credit(near_rx_credit),
    .seam_out(near_out),
    .seam_in(near_in),
    .cfg_skip(near_skip),
    .cfg_skip_valid(skip_valid),
    .cfg_dead('0),
    .cfg_link_up('0),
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
    .rst_n(rst_n),
    .fab_tx_flit(far_tx_flit),
    .fab_tx_valid(far_tx_valid),
    .fab_tx_credit(far_tx_credit),
    .fab_rx_flit(far_rx_flit),
    .fab_rx_valid(far_rx_valid),
    .fab_rx_credit(far_rx_credit),
    .seam_out(far_out),
    .seam_in(far_in),
    .cfg_skip(far_skip),
    .cfg_skip_valid(skip_valid),
    .cfg_dead('0),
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
    .rst_n(rst_n),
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
    .rst_n(rst_n),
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

  // Longest time each of our rows went without a delivery while the far row had flits outstanding
  int stalled [ROWS];
  int longest_stall [ROWS];
  bit watching = 1'b0;

  always @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!watching || near_rx_valid[r] || u_far_fabric.sent[6-r] == u_near_fabric.expected[r]) begin
        stalled[r] = 0;
      end else begin
        stalled[r]++;
        if (stalled[r] > longest_stall[r]) begin
          longest_stall[r] = stalled[r];
        end
      end
    end
  end

  // Longest time a row of each side went without a delivery while it held a free credit and the far row had a
  // flit outstanding; side 0 is ours
  int credit_waited [2][ROWS];
  int longest_credit_wait [2][ROWS];

  always @(negedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (watching && !near_rx_valid[r] && u_near_fabric.edge_held[r] > 0 && u_far_fabric.sent[6-r] > u_near_fabric.expected[r]) begin
        credit_waited[0][r]++;
      end else begin
        credit_waited[0][r] = 0;
      end
      if (watching && !far_rx_valid[r] && u_far_fabric.edge_held[r] > 0 && u_near_fabric.sent[6-r] > u_far_fabric.expected[r]) begin
        credit_waited[1][r]++;
      end else begin
        credit_waited[1][r] = 0;
      end
      for (int side = 0; side < 2; side++) begin
        if (credit_waited[side][r] > longest_credit_wait[side][r]) begin
          longest_credit_wait[side][r] = credit_waited[side][r];
        end
      end
    end
  end

  function automatic int worst_credit_wait(input int side);
    int worst = 0;
    for (int r = 0; r < ROWS; r++) begin
      worst = longest_credit_wait[side][r] > worst ? longest_credit_wait[side][r] : worst;
    end
    return worst;
  endfunction

  function automatic bit all_run();
    for (int t = 0; t < LINKS; t++) begin
      if (near_state[2*t +: 2] != LINK_RUN || far_state[2*t +: 2] != LINK_RUN) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every flit sent either way arrived, in order and without a gap
  function automatic bit all_arrived();
    for (int r = 0; r < ROWS; r++) begin
      if (u_far_fabric.delivered[6-r] != u_near_fabric.sent[r] || u_near_fabric.delivered[6-r] != u_far_fabric.sent[r]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int worst_stall();
    int worst = 0;
    for (int r = 0; r < ROWS; r++) begin
      worst = longest_stall[r] > worst ? longest_stall[r] : worst;
    end
    return worst;
  endfunction

  function automatic int unsigned outstanding();
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += u_far_fabric.sent[6-r] - u_near_fabric.delivered[r];
    end
    return sum;
  endfunction

  function automatic int unsigned delivered_here();
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += u_near_fabric.delivered[r];
    end
    return sum;
  endfunction

  function automatic int unsigned delivered_there();
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += u_far_fabric.delivered[r];
    end
    return sum;
  endfunction

  function automatic int unsigned outstanding_there();
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += u_near_fabric.sent[6-r] - u_far_fabric.delivered[r];
    end
    return sum;
  endfunction

  // Reset both sides with a fresh seam and fabric, then write the skip links
  task automatic start(input int seam_hops, input int depth, input int far_depth, input int slot_return);
    rst_n = 1'b0;
    hops = seam_hops;
    u_near_fabric.depth = depth;
    u_far_fabric.depth = far_depth;
    u_near_fabric.return_delay = slot_return;
    u_far_fabric.return_delay = slot_return;
    near_skip = 3'd7;
    far_skip = 3'd0;
    skip_valid = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      u_near_fabric.send_percent[r] = 0;
      u_far_fabric.send_percent[r] = 0;
      u_near_fabric.sent[r] = 0;
      u_near_fabric.delivered[r] = 0;
      u_near_fabric.expected[r] = 0;
      u_far_fabric.sent[r] = 0;
      u_far_fabric.delivered[r] = 0;
      u_far_fabric.expected[r] = 0;
      longest_stall[r] = 0;
      longest_credit_wait[0][r] = 0;
      longest_credit_wait[1][r] = 0;
    end
    run_cycles(20);
    rst_n = 1'b1;
    run_cycles(300);
    skip_valid = 1'b1;
    run_cycles(100);
  endtask

  task automatic traffic(input int percent);
    for (int r = 0; r < ROWS; r++) begin
      u_near_fabric.send_percent[r] = percent;
      u_far_fabric.send_percent[r] = percent;
    end
  endtask

  // Stop sending and give every flit time to arrive
  task automatic drain(input int limit);
    int waited = 0;
    traffic(0);
    while (!all_arrived() && waited < limit) begin
      run_cycles(10);
      waited += 10;
    end
  endtask

  // Move the skip link on both sides while the rows run and wait for the steps to end
  task automatic retire(input logic [2:0] skip, input int limit, output int waited);
    near_skip = skip;
    far_skip = 3'd7 - skip;
    waited = 0;
    run_cycles(10);
    while ((near_busy || far_busy) && waited < limit) begin
      run_cycles(10);
      waited += 10;
    end
    waited += 10;
  endtask

  int unsigned errors_before;
  int unsigned flips_before;
  int unsigned bad_before;
  int retire_cycles;
  int wait_bound;

  function automatic int unsigned bad_seen();
    int unsigned sum = 0;
    for (int t = 0; t < LINKS; t++) begin
      sum += near_bad[t] + far_bad[t];
    end
    return sum;
  endfunction

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      stalled[r] = 0;
      longest_stall[r] = 0;
      credit_waited[0][r] = 0;
      credit_waited[1][r] = 0;
    end

    wait_bound = CREDIT_WAIT;
    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
      wait_bound = 8;
      $display("deliberately wrong expectation: a row with a free credit waits at most %0d cycles", wait_bound);
    end

    // Shallow receive fabric on our side, at a seam length of each phase modulo three
    for (int depth = 1; depth <= 2; depth++) begin
      for (int seam_hops = 9; seam_hops <= 11; seam_hops++) begin
        $display("tb_resend: our fabric %0d slots a row, seam of %0d cycles", depth, seam_hops + 2);
        errors_before = u_near_fabric.errors + u_far_fabric.errors;
        start(seam_hops, depth, 40, 0);
        check(all_run() && !near_mismatch && !far_mismatch, "links run with the skip links agreed");
        traffic(100);
        watching = 1'b1;
        run_cycles(WATCH);
        watching = 1'b0;
        $display("  our rows took %0d flits in %0d cycles; longest wait of a row with flits outstanding %0d cycles",
                 delivered_here(), WATCH, worst_stall());
        check(worst_stall() < HANG, $sformatf("shallow fabric: no row of ours waits %0d cycles while it has flits outstanding", HANG));
        drain(2000);
        $display("  %0d flits of the far rows still outstanding after the drain", outstanding());
        check(all_arrived() && u_near_fabric.errors + u_far_fabric.errors == errors_before,
              "shallow fabric: every flit sent either way arrived in order once the rows stop");
      end
    end

    // One slot each way, given back 1 to 30 cycles after each delivery, with bit errors and a retire. A seam of
    // 13 cycles is the seam of 12 and a stitched wire one cycle longer, the longest that RT_ACK covers.
    for (int seam_hops = 9; seam_hops <= 11; seam_hops++) begin
      $display("tb_resend: one slot a row both ways, slots back after 1 to %0d cycles, seam of %0d cycles, %0d bit errors in 10000 frames",
               SLOT_RETURN, seam_hops + 2, ERRORS_PER_10000);
      errors_before = u_near_fabric.errors + u_far_fabric.errors;
      start(seam_hops, 1, 1, SLOT_RETURN);
      check(all_run() && !near_mismatch && !far_mismatch, "links run with the skip links agreed");
      flips_before = flips;
      bad_before = bad_seen();
      errors_per_10000 = ERRORS_PER_10000;
      traffic(90);
      watching = 1'b1;
      run_cycles(1000);

      // Retire link 6 here and link 1 there while the rows run
      retire(3'd6, 6000, retire_cycles);
      $display("  [%0d] retire to skip link 6: RETIRE_BUSY %0d/%0d after %0d cycles", cycle, near_busy, far_busy, retire_cycles);
      check(!near_busy && !far_busy && !near_mismatch && !far_mismatch, "one-slot fabric: the retire ends on both sides during traffic");
      run_cycles(1000);
      $display("  [%0d] took %0d flits here and %0d there; %0d frames hit by a bit error, %0d judged bad",
               cycle, delivered_here(), delivered_there(), flips - flips_before, bad_seen() - bad_before);

      drain(8000);
      watching = 1'b0;
      errors_per_10000 = 0;
      $display("  [%0d] after the drain %0d far flits outstanding here, %0d of ours there", cycle, outstanding(), outstanding_there());
      $display("  longest wait of a row with a free credit and a far flit outstanding: %0d cycles here, %0d there",
               worst_credit_wait(0), worst_credit_wait(1));
      for (int r = 0; r < ROWS; r++) begin
        if (longest_credit_wait[0][r] >= wait_bound || longest_credit_wait[1][r] >= wait_bound) begin
          $display("    row %0d: %0d cycles here, %0d there; %0d far flits outstanding here, %0d of ours there", r,
                   longest_credit_wait[0][r], longest_credit_wait[1][r],
                   u_far_fabric.sent[6-r] - u_near_fabric.delivered[r], u_near_fabric.sent[6-r] - u_far_fabric.delivered[r]);
        end
      end
      check(worst_credit_wait(0) < wait_bound && worst_credit_wait(1) < wait_bound,
            $sformatf("one-slot fabric: no row waits %0d cycles while it holds a free credit and a far flit is outstanding", wait_bound));
      check(all_arrived() && u_near_fabric.errors + u_far_fabric.errors == errors_before,
            "one-slot fabric: every flit sent either way arrived in order once the rows stop");
    end

    if (failures == 0) begin
      $display("tb_resend PASS");
    end else begin
      $display("tb_resend FAIL (%0d checks)", failures);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("tb_resend FAIL (time-out)");
    $finish;
  end

endmodule
