// Link restart races
module tb_restart;
  import irl_pkg::*;

  localparam int MAX_DELAY = 16;
  localparam int ROW = 3;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Test controls, end 0 near and end 1 far
  logic rst_n [2];
  logic link_up [2];
  logic dead [2];
  logic assign_row [2];
  int   percent [2];
  logic gap_allowed [2];
  int   corrupt_until [2];
  int   delay = 13;
  string scenario = "linkup";
  bit   wrong = 1'b0;
  int   failures = 0;

  // Results
  int unsigned sent [2];
  int unsigned delivered [2];
  int unsigned gaps [2];
  int unsigned errors [2];
  int unsigned bad [2];
  int unsigned naks [2];
  int unsigned replays [2];
  int unsigned slow [2];
  int unsigned lost [2];
  int unsigned held [2];
  logic [1:0]  state [2];
  int unsigned corrupted [2];

  // Seam with a delay line each way
  logic [FRAME_W-1:0] seam_out [2];
  logic [FRAME_W-1:0] seam_in [2];
  logic [FRAME_W-1:0] line [2][MAX_DELAY];

  // Flag a good CONTROL frame that carries state DOWN
  function automatic bit down_frame(input logic [FRAME_W-1:0] frame);
    logic [15:0] syndrome;
    syndrome = crc_remainder(frame[BODY_W-1:0]) ^ frame[FRAME_W-1:BODY_W];
    return syndrome == 16'hFFFF && frame[CF_STATE_LO +: 2] == LINK_DOWN;
  endfunction

  // Corrupt the DOWN frames that an end sends while its window is open
  for (genvar s = 0; s < 2; s++) begin : g_seam
    logic hit;
    assign hit = cycle <= corrupt_until[s] && down_frame(seam_out[s]);

    always @(posedge clk) begin
      line[s][0] <= seam_out[s] ^ {{(FRAME_W - 1){1'b0}}, hit};
      for (int i = 1; i < MAX_DELAY; i++) begin
        line[s][i] <= line[s][i-1];
      end
      if (hit) begin
        corrupted[s] <= corrupted[s] + 1;
      end
    end

    assign seam_in[1-s] = line[s][delay - 2];
  end

  for (genvar s = 0; s < 2; s++) begin : g_end
    tb_link_end #(.LINK(s == 0 ? 3 : 4), .ROW(ROW), .SIDE(s)) u_end (
      .clk(clk),
      .rst_n(rst_n[s]),
      .cycle(cycle),
      .seam_out(seam_out[s]),
      .seam_in(seam_in[s]),
      .assign_row(assign_row[s]),
      .send_percent(percent[s]),
      .rx_stall(1'b0),
      .gap_allowed(gap_allowed[s]),
      .wrong_expectation(1'b0),
      .link_up(link_up[s]),
      .dead(dead[s]),
      .sent(sent[s]),
      .delivered(delivered[s]),
      .gaps(gaps[s]),
      .errors(errors[s]),
      .bad_frames(bad[s]),
      .naks_sent(naks[s]),
      .replays_sent(replays[s]),
      .not_bypassed(slow[s]),
      .last_delivery(),
      .max_delivery_gap(),
      .lost(lost[s]),
      .state(state[s])
    );

    assign held[s] = u_end.held;
  end

  // Note every entry to DOWN after the event
  int   event_cycle = -1;
  int   down_entries [2];
  logic [1:0] state_d1 [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      state_d1[s] <= state[s];
      if (event_cycle >= 0 && cycle > event_cycle && state[s] == LINK_DOWN && state_d1[s] != LINK_DOWN) begin
        down_entries[s] <= down_entries[s] + 1;
      end
    end
  end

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

  task automatic report(input string phase);
    $display("[%0d] %s: state %0d/%0d sent %0d/%0d delivered-at-other %0d/%0d gaps %0d/%0d lost %0d/%0d corrupted %0d/%0d",
             cycle, phase, state[0], state[1], sent[0], sent[1], delivered[1], delivered[0], gaps[1], gaps[0],
             lost[0], lost[1], corrupted[0], corrupted[1]);
  endtask

  // Release the near end first, so that one end runs while the other is still in SYNC
  task automatic start_ends();
    run_cycles(20);
    @(negedge clk);
    rst_n[0] = 1'b1;
    run_cycles(5);
    @(negedge clk);
    rst_n[1] = 1'b1;
  endtask

  // Wait for the race and return the end that runs first
  task automatic wait_race(output int runner);
    int waited;
    waited = 0;
    runner = -1;
    while (runner < 0 && waited < 500) begin
      @(posedge clk);
      waited++;
      if (state[0] == LINK_RUN && state[1] == LINK_SYNC) begin
        runner = 0;
      end else if (state[1] == LINK_RUN && state[0] == LINK_SYNC) begin
        runner = 1;
      end
    end
    check(runner >= 0, "one end runs while the other is in SYNC");
    if (runner < 0) begin
      runner = 0;
    end
    $display("[%0d] end %0d runs, end %0d is in SYNC with its SYNC frames on the way", cycle, runner, 1 - runner);
  endtask

  // Traffic both ways after the restart must flow without loss
  task automatic check_traffic();
    int unsigned base [2];
    run_cycles(600);
    check(state[0] == LINK_RUN && state[1] == LINK_RUN, "both ends run again");
    assign_row[0] = 1'b1;
    assign_row[1] = 1'b1;
    run_cycles(200);
    base[0] = delivered[0];
    base[1] = delivered[1];
    percent[0] = 100;
    percent[1] = 100;
    run_cycles(3000);
    percent[0] = 0;
    percent[1] = 0;
    run_cycles(400);
    report("traffic after the restart");
    check(errors[0] == 0 && errors[1] == 0 && gaps[0] == 0 && gaps[1] == 0, "traffic: in order, nothing lost");
    check(delivered[1] == sent[0] && delivered[0] == sent[1], "traffic: every sent flit delivered");
    check(delivered[0] - base[0] > 2500 && delivered[1] - base[1] > 2500, "traffic: about one flit a cycle each way");
  endtask

  int runner;
  int other;

  initial begin
    for (int s = 0; s < 2; s++) begin
      rst_n[s] = 1'b0;
      link_up[s] = 1'b0;
      dead[s] = 1'b0;
      assign_row[s] = 1'b0;
      percent[s] = 0;
      gap_allowed[s] = 1'b0;
      corrupt_until[s] = -1;
      down_entries[s] = 0;
      corrupted[s] = 0;
    end
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("scenario=%s", scenario));
    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
      $display("deliberately wrong expectation: LOST_FLITS must cover a full buffer more than was lost");
    end
    $display("scenario %s, seam delay %0d cycles, round trip %0d", scenario, delay, 2 * delay + 2);

    case (scenario)
      // Link-up request on the end that runs first; its first DOWN frames are corrupted
      "linkup": begin
        start_ends();
        wait_race(runner);
        other = 1 - runner;
        @(negedge clk);
        event_cycle = cycle;
        link_up[runner] = 1'b1;
        corrupt_until[runner] = cycle + 4;
        @(negedge clk);
        link_up[runner] = 1'b0;
        run_cycles(400);
        report("link-up during the race");
        check(corrupted[runner] > 0, "a DOWN frame of the restarting end was corrupted");
        check(down_entries[other] > 0, "the far end went through DOWN after the link-up");
        check_traffic();
      end

      // Core reset of the end that runs first, with the same corruption after it
      "reset": begin
        start_ends();
        wait_race(runner);
        other = 1 - runner;
        @(negedge clk);
        event_cycle = cycle;
        rst_n[runner] = 1'b0;
        run_cycles(16);
        @(negedge clk);
        rst_n[runner] = 1'b1;
        corrupt_until[runner] = cycle + 4;
        run_cycles(400);
        report("core reset during the race");
        check(corrupted[runner] > 0, "a DOWN frame of the reset end was corrupted");
        check(down_entries[other] > 0, "the far end went through DOWN after the reset");
        check_traffic();
      end

      // DEAD set on the far side first while the link still works
      "dead": begin
        start_ends();
        run_cycles(300);
        check(state[0] == LINK_RUN && state[1] == LINK_RUN, "both ends run");
        assign_row[0] = 1'b1;
        assign_row[1] = 1'b1;
        run_cycles(200);
        percent[0] = 100;
        percent[1] = 100;
        run_cycles(1000);
        report("before DEAD");
        @(negedge clk);
        event_cycle = cycle;
        dead[1] = 1'b1;
        run_cycles(300);
        report("DEAD on the far end");
        check(down_entries[0] > 0, "the near end went DOWN on the far DOWN frames");
        check(lost[0] > 0, "the near end counted the frames it threw away");
        percent[0] = 0;
        percent[1] = 0;
        run_cycles(100);
        @(negedge clk);
        dead[0] = 1'b1;
        run_cycles(100);
        report("DEAD on both ends");
        $display("  near flits not delivered %0d, counted %0d; far flits not delivered %0d, counted %0d, held by the dead link %0d",
                 sent[0] - delivered[1], lost[0], sent[1] - delivered[0], lost[1], held[1]);
        check(errors[0] == 0 && errors[1] == 0 && gaps[0] == 0 && gaps[1] == 0, "dead: delivered flits in order");
        check(sent[0] - delivered[1] + (wrong ? 64 : 0) <= lost[0], "dead: every near flit not delivered is counted");
        check(lost[0] <= sent[0] - delivered[1] + RT_ACK + 2, "dead: near count exceeds the loss by no more than a round trip of delivered flits");
        check(sent[1] - delivered[0] <= lost[1] + held[1], "dead: every far flit not delivered is counted or held by the dead link");
      end

      default: begin
        check(1'b0, $sformatf("scenario %s is known", scenario));
      end
    endcase

    if (failures == 0) begin
      $display("tb_restart PASS");
    end else begin
      $display("tb_restart FAIL (%0d checks)", failures);
    end
    $finish;
  end

  // Give up if the test hangs
  initial begin
    #100000;
    $display("tb_restart FAIL (time-out)");
    $finish;
  end

endmodule
