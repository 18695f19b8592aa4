// Resent frames against the receive ready pattern
module tb_resend;
  import irl_pkg::*;

  localparam int MAX_HOPS = 24;
  localparam int WATCH = 1500;
  localparam int HANG = 600;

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

  assign far_in = to_far[hops];
  assign near_in = to_near[hops];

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

  // Reset both sides with a fresh seam and fabric, then write the skip links
  task automatic start(input int seam_hops, input int depth);
    rst_n = 1'b0;
    hops = seam_hops;
    u_near_fabric.depth = depth;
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
  task automatic drain();
    int waited = 0;
    traffic(0);
    while (!all_arrived() && waited < 2000) begin
      run_cycles(10);
      waited += 10;
    end
  endtask

  int unsigned errors_before;

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      stalled[r] = 0;
      longest_stall[r] = 0;
    end

    // Shallow receive fabric on our side, at a seam length of each phase modulo three
    for (int depth = 1; depth <= 2; depth++) begin
      for (int seam_hops = 9; seam_hops <= 11; seam_hops++) begin
        $display("tb_resend: our fabric %0d slots a row, seam of %0d cycles", depth, seam_hops + 2);
        errors_before = u_near_fabric.errors + u_far_fabric.errors;
        start(seam_hops, depth);
        check(all_run() && !near_mismatch && !far_mismatch, "links run with the skip links agreed");
        traffic(100);
        watching = 1'b1;
        run_cycles(WATCH);
        watching = 1'b0;
        $display("  our rows took %0d flits in %0d cycles; longest wait of a row with flits outstanding %0d cycles",
                 delivered_here(), WATCH, worst_stall());
        check(worst_stall() < HANG, $sformatf("shallow fabric: no row of ours waits %0d cycles while it has flits outstanding", HANG));
        drain();
        $display("  %0d flits of the far rows still outstanding after the drain", outstanding());
        check(all_arrived() && u_near_fabric.errors + u_far_fabric.errors == errors_before,
              "shallow fabric: every flit sent either way arrived in order once the rows stop");
      end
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
