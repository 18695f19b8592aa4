// Receiver decisions
module tb_rx_crc;

  import irl_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic [FRAME_W-1:0] frame;
  logic frame_valid;
  logic ready;
  logic run;
  logic restart;
  logic [BODY_W-1:0] body;
  logic data;
  logic [SEQ_W-1:0] seq;
  logic ctrl;
  logic bad;
  logic nak;
  logic [SEQ_W-1:0] nak_seq;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always #5 clk = ~clk;

  irl_rx_crc u_dut (
    .clk(clk), .rst_n(rst_n), .frame(frame), .frame_valid(frame_valid), .ready(ready), .run(run),
    .restart(restart), .body(body), .data(data), .seq(seq), .ctrl(ctrl), .bad(bad), .nak(nak),
    .nak_seq(nak_seq)
  );

  function automatic logic [BODY_W-1:0] flit(input int q);
    return {8{32'(q) ^ 32'hA5C3_0F1E}} ^ {BODY_W{q[0]}};
  endfunction

  function automatic logic [FRAME_W-1:0] data_frame(input int q);
    logic [BODY_W-1:0] b;
    b = flit(q);
    return {crc_remainder(b) ^ irl_seed_pkg::seed(6'(q)), b};
  endfunction

  function automatic logic [FRAME_W-1:0] control_frame(input logic [3:0] kind, input int q);
    logic [BODY_W-1:0] b;
    b = '0;
    b[CF_TYPE_LO +: 4] = kind;
    b[CF_SEQ_LO +: SEQ_W] = 6'(q);
    return {crc_remainder(b) ^ CTRL_MASK, b};
  endfunction

  // Two flipped bits fail both checks
  function automatic logic [FRAME_W-1:0] damaged(input logic [FRAME_W-1:0] f);
    return f ^ (FRAME_W'(1) << 7) ^ (FRAME_W'(1) << 200);
  endfunction

  // Each frame carries its own ready, run and restart, applied in the cycle it is judged
  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic valid;
    logic ready;
    logic run;
    logic restart;
    logic check;
    int what;
    logic data;
    int seq;
    logic ctrl;
    logic bad;
    logic nak;
    int nak_seq;
  } item_t;

  string names [$];
  item_t presented;
  item_t judged;
  item_t reported;
  logic frame_ready = 1'b1;
  logic frame_run = 1'b0;
  logic frame_restart = 1'b0;
  logic frame_valid_flag = 1'b1;

  function automatic item_t idle_item();
    item_t item;
    item.frame = '0;
    item.valid = 1'b0;
    item.ready = 1'b0;
    item.run = 1'b0;
    item.restart = 1'b0;
    item.check = 1'b0;
    item.what = 0;
    item.data = 1'b0;
    item.seq = 0;
    item.ctrl = 1'b0;
    item.bad = 1'b0;
    item.nak = 1'b0;
    item.nak_seq = 0;
    return item;
  endfunction

  // Frame in one cycle, judged in the next, verdict registered after that
  always @(posedge clk) begin
    #1;
    reported = judged;
    judged = presented;
    presented = idle_item();
    ready = judged.ready;
    run = judged.run;
    restart = judged.restart;
    if (reported.check) begin
      checks++;
      if (data !== reported.data || ctrl !== reported.ctrl || bad !== reported.bad || nak !== reported.nak ||
          (reported.data && seq !== 6'(reported.seq)) || (reported.nak && nak_seq !== 6'(reported.nak_seq)) ||
          ((reported.data || reported.ctrl) && body !== reported.frame[BODY_W-1:0])) begin
        errors++;
        $display("tb_rx_crc: FAIL %s: data %b seq %0d ctrl %b bad %b nak %b nak_seq %0d", names[reported.what], data, seq,
                 ctrl, bad, nak, nak_seq);
        $display("tb_rx_crc:      wanted data %b seq %0d ctrl %b bad %b nak %b nak_seq %0d", reported.data,
                 reported.seq, reported.ctrl, reported.bad, reported.nak, reported.nak_seq);
      end
    end
  end

  task automatic send(input logic [FRAME_W-1:0] f, input string what, input logic want_data, input int want_seq,
                      input logic want_ctrl, input logic want_bad, input logic want_nak, input int want_nak_seq);
    item_t item;
    item.frame = f;
    item.valid = frame_valid_flag;
    item.ready = frame_ready;
    item.run = frame_run;
    item.restart = frame_restart;
    item.check = 1'b1;
    item.what = names.size();
    names.push_back(what);
    item.data = want_data;
    item.seq = want_seq;
    item.ctrl = want_ctrl;
    item.bad = want_bad;
    item.nak = want_nak;
    item.nak_seq = want_nak_seq;
    presented = item;
    frame = f;
    frame_valid = frame_valid_flag;
    @(posedge clk);
    #2;
  endtask

  task automatic deliver(input int q, input string what);
    send(data_frame(q), what, 1'b1, q, 1'b0, 1'b0, 1'b0, 0);
  endtask

  task automatic silent(input logic [FRAME_W-1:0] f, input string what);
    send(f, what, 1'b0, 0, 1'b0, 1'b0, 1'b0, 0);
  endtask

  task automatic control(input logic [3:0] kind, input int q, input string what);
    send(control_frame(kind, q), what, 1'b0, 0, 1'b1, 1'b0, 1'b0, 0);
  endtask

  initial begin
    rst_n = 1'b0;
    frame = '0;
    frame_valid = 1'b0;
    presented = idle_item();
    judged = idle_item();
    reported = idle_item();
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // Outside RUN only CONTROL passes, and DATA reads as bad
    control(TYPE_IDLE, 0, "control before run");
    send(data_frame(0), "data before run", 1'b0, 0, 1'b0, 1'b1, 1'b0, 0);
    $display("tb_rx_crc: outside RUN checked");

    frame_restart = 1'b1;
    control(TYPE_IDLE, 0, "restart");
    frame_restart = 1'b0;
    frame_run = 1'b1;

    // In-order DATA
    for (int q = 0; q < 3; q++) begin
      deliver(q, $sformatf("good data %0d", q));
    end
    $display("tb_rx_crc: good DATA checked");

    // A bad frame drops it and what follows; the window keeps track of missed sequences
    send(damaged(data_frame(3)), "bad frame 3", 1'b0, 0, 1'b0, 1'b1, 1'b1, 3);
    send(damaged(data_frame(4)), "bad frame 4", 1'b0, 0, 1'b0, 1'b1, 1'b1, 3);
    control(TYPE_IDLE, 0, "idle keeps the window");
    silent(data_frame(5), "data 5 in window while dropping");
    silent(data_frame(6), "data 6 while dropping");
    $display("tb_rx_crc: bad frame and miss window checked");

    // The NAK repeats on every bad frame, and every 24 cycles without one, while the drop flag stays set
    for (int c = 4; c < 24; c++) begin
      control(TYPE_IDLE, 0, $sformatf("idle %0d cycles after the NAK", c));
    end
    send(control_frame(TYPE_IDLE, 0), "repeated NAK", 1'b0, 0, 1'b1, 1'b0, 1'b1, 3);
    for (int c = 1; c < 24; c++) begin
      control(TYPE_IDLE, 0, $sformatf("idle %0d cycles after the repeat", c));
    end
    send(control_frame(TYPE_IDLE, 0), "second repeated NAK", 1'b0, 0, 1'b1, 1'b0, 1'b1, 3);
    $display("tb_rx_crc: NAK repeat checked");

    // Replay from the NAK
    control(TYPE_REPLAY, 3, "replay 3");
    for (int q = 3; q < 7; q++) begin
      deliver(q, $sformatf("replayed data %0d", q));
    end
    $display("tb_rx_crc: replay checked");

    // A replay to an earlier sequence discards what was delivered, without a NAK
    control(TYPE_REPLAY, 4, "replay 4");
    silent(data_frame(4), "old data 4");
    silent(data_frame(5), "old data 5");
    silent(data_frame(6), "old data 6");
    deliver(7, "data 7 after the old ones");
    $display("tb_rx_crc: replay of delivered frames checked");

    // Not ready drops the frame and asks for it again
    frame_ready = 1'b0;
    send(data_frame(8), "data 8 not ready", 1'b0, 0, 1'b0, 1'b0, 1'b1, 8);
    frame_ready = 1'b1;
    silent(data_frame(9), "data 9 dropped");
    control(TYPE_REPLAY, 8, "replay 8");
    deliver(8, "data 8 again");
    deliver(9, "data 9 again");
    $display("tb_rx_crc: not-ready drop checked");

    // Past the window a frame is bad
    send(damaged(data_frame(10)), "bad frame 10", 1'b0, 0, 1'b0, 1'b1, 1'b1, 10);
    silent(data_frame(11), "data 11 in window");
    send(data_frame(13), "data 13 past the window", 1'b0, 0, 1'b0, 1'b1, 1'b1, 10);
    silent(data_frame(13), "data 13 in window after a miss");
    control(TYPE_REPLAY, 10, "replay 10");
    deliver(10, "data 10 again");
    $display("tb_rx_crc: window limit checked");

    // Four bad frames in a row lose the stream until a replay
    send(damaged(data_frame(11)), "bad 1 of 4", 1'b0, 0, 1'b0, 1'b1, 1'b1, 11);
    send(damaged(data_frame(12)), "bad 2 of 4", 1'b0, 0, 1'b0, 1'b1, 1'b1, 11);
    send(damaged(data_frame(13)), "bad 3 of 4", 1'b0, 0, 1'b0, 1'b1, 1'b1, 11);
    send(damaged(data_frame(14)), "bad 4 of 4", 1'b0, 0, 1'b0, 1'b1, 1'b1, 11);
    send(data_frame(15), "good data 15 while lost", 1'b0, 0, 1'b0, 1'b1, 1'b1, 11);
    control(TYPE_IDLE, 0, "control while lost");
    send(data_frame(11), "good data 11 while lost", 1'b0, 0, 1'b0, 1'b1, 1'b1, 11);
    control(TYPE_REPLAY, 11, "replay 11");
    deliver(11, "data 11 after lost");
    $display("tb_rx_crc: lost after four bad frames checked");

    // Frames judged while selects move are bad
    frame_valid_flag = 1'b0;
    send(data_frame(12), "frame while applying", 1'b0, 0, 1'b0, 1'b1, 1'b1, 12);
    frame_valid_flag = 1'b1;
    control(TYPE_REPLAY, 12, "replay 12");
    deliver(12, "data 12 after apply");

    repeat (3) @(posedge clk);
    #2;
    if (errors == 0 && checks > 0) begin
      $display("tb_rx_crc: PASS (%0d checks)", checks);
    end else begin
      $fatal(1, "tb_rx_crc: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
