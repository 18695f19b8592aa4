// Tile commands against resets and clock stops
module tb_tile_commands;

  import irl_pkg::*;

  localparam int SPARES = 16;
  localparam int TRACKS = FRAME_W + SPARES;
  localparam int MAP_WORDS = (TRACKS + 31) / 32;
  localparam int DESKEW_WORDS = (TRACKS + 15) / 16;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] TX_MAP = 10'h010;
  localparam logic [9:0] RX_MAP = 10'h020;
  localparam logic [9:0] FAULT = 10'h030;
  localparam logic [9:0] DESKEW = 10'h040;

  localparam logic [31:0] APPLY = 32'h8;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_running = 1'b1;
  logic ring_running = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [TRACKS-1:0] seam_tx;
  logic [BODY_W-1:0] tx_body = '0;
  logic [BODY_W-1:0] rx_body;
  logic rx_data;
  logic [SEQ_W-1:0] rx_seq;
  logic rx_ctrl;
  logic rx_bad;
  logic rx_nak;
  logic [SEQ_W-1:0] rx_nak_seq;
  logic [RING_W-1:0] ring_in = '0;
  logic [RING_W-1:0] ring_out;
  logic [3:0] scan_out;

  string test = "";
  string label = "";
  int errors = 0;
  int checks = 0;
  int core_cycle = 0;
  int ring_cycle = 0;

  // Clocks that stop low
  always begin
    #5;
    if (core_running || core_clk) begin
      core_clk = ~core_clk;
    end
  end

  always begin
    #41;
    if (ring_running || ring_clk) begin
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Tile with its seam looped back and CONTROL frames only
  irl_tile #(.SPARES(SPARES)) u_dut (
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .seam_tx_track(seam_tx), .seam_rx_track(seam_tx),
    .frm_tx_body(tx_body), .frm_tx_data(1'b0), .frm_tx_seq(6'd0),
    .frm_rx_body(rx_body), .frm_rx_data(rx_data), .frm_rx_seq(rx_seq), .frm_rx_ctrl(rx_ctrl),
    .frm_rx_bad(rx_bad), .frm_rx_nak(rx_nak), .frm_rx_nak_seq(rx_nak_seq),
    .frm_rx_ready(1'b1), .frm_rx_run(1'b0), .frm_rx_restart(1'b0),
    .ring_in(ring_in), .ring_out(ring_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("tb_tile_commands: FAIL %s: %s", label, message);
  endtask

  task automatic expect_value(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s reads %0h, wanted %0h", what, seen, wanted));
    end
  endtask

  // Ring master: one packet a ring cycle when accesses follow each other
  longint ring_free_at = -1;

  task automatic ring_access(input logic write, input logic [9:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    if ($time != ring_free_at) begin
      @(negedge ring_clk);
    end
    ring_in = {1'b1, write, 1'b0, 3'd0, address, wdata};
    @(negedge ring_clk);
    ring_in = '0;
    ring_free_at = $time;
    if (!(ring_out[RING_VALID] && ring_out[RING_DONE])) begin
      fail($sformatf("ring packet to %h not served", address));
    end
    rdata = ring_out[31:0];
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ring_access(1'b1, address, wdata, unused);
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] rdata);
    ring_access(1'b0, address, '0, rdata);
  endtask

  task automatic write_map(input logic [9:0] base, input logic [TRACKS-1:0] dead);
    logic [MAP_WORDS*32-1:0] padded;
    padded = (MAP_WORDS*32)'(dead);
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_write(base + 10'(w), padded[32*w +: 32]);
    end
  endtask

  task automatic wait_idle(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ring_read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 400);
    checks++;
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: APPLY_BUSY still 1 after %0d reads (STATUS %h)", what, polls, status));
    end
  endtask

  // Read STATUS again a few ring cycles after APPLY_BUSY reads 0, so the count has settled
  task automatic wait_settled(input string what, output logic [31:0] status);
    wait_idle(what, status);
    repeat (4) @(negedge ring_clk);
    ring_read(STATUS, status);
  endtask

  // Frame steering: logical bit b on the b-th live track
  logic [BODY_W-1:0] probe_body;

  function automatic logic [FRAME_W-1:0] control_frame(input logic [BODY_W-1:0] body);
    return {crc_remainder(body) ^ CTRL_MASK, body};
  endfunction

  function automatic logic [2*TRACKS-1:0] steering(input logic [TRACKS-1:0] dead);
    logic [FRAME_W-1:0] frame;
    logic [TRACKS-1:0] value;
    logic [TRACKS-1:0] mask;
    int b;
    frame = control_frame(probe_body);
    value = '0;
    mask = '0;
    b = 0;
    for (int t = 0; t < TRACKS; t++) begin
      if (!dead[t] && b < FRAME_W) begin
        value[t] = frame[b];
        mask[t] = 1'b1;
        b++;
      end
    end
    return {mask, value};
  endfunction

  function automatic logic steered_by(input logic [TRACKS-1:0] dead);
    logic [2*TRACKS-1:0] expected;
    expected = steering(dead);
    return ((seam_tx ^ expected[TRACKS-1:0]) & expected[2*TRACKS-1:TRACKS]) == '0;
  endfunction

  // Seam monitor: count the cycles in which a watched map starts steering the probe frame
  logic [TRACKS-1:0] watched = '0;
  logic watching = 1'b0;
  logic steered = 1'b0;
  int walk_ends = 0;
  int walk_end_cycle = 0;
  int walk_end_cycles [$];

  always @(negedge core_clk) begin
    logic now;
    if (watching) begin
      now = steered_by(watched);
      if (now && !steered) begin
        walk_ends++;
        walk_end_cycle = core_cycle;
        walk_end_cycles.push_back(core_cycle);
      end
      steered = now;
    end
  end

  task automatic watch(input logic [TRACKS-1:0] dead);
    watched = dead;
    watching = 1'b1;
    repeat (2) @(negedge core_clk);
  endtask

  // Expect the probe frame on the seam as the wanted map steers it, and name the map that does
  task automatic expect_steering(input logic [TRACKS-1:0] wanted, input string wanted_name,
                                 input logic [TRACKS-1:0] other, input string other_name,
                                 input string what);
    int hits_wanted;
    int hits_other;
    hits_wanted = 0;
    hits_other = 0;
    repeat (8) @(negedge core_clk);
    for (int n = 0; n < 8; n++) begin
      @(negedge core_clk);
      hits_wanted += int'(steered_by(wanted));
      hits_other += int'(steered_by(other));
    end
    checks++;
    if (hits_wanted != 8) begin
      fail($sformatf("%s: the seam carries the frame steered by %s, wanted %s", what,
                     hits_other == 8 ? other_name : "neither map", wanted_name));
    end else begin
      $display("tb_tile_commands: %s, %s: %s steers the frame on the seam", label, what, wanted_name);
    end
  endtask

  // Loopback: CONTROL frames with random bodies come back whole through both maps and the deskew
  logic loop_checking = 1'b0;
  logic [BODY_W-1:0] loop_sent [$];
  int loop_received = 0;
  int loop_wrong = 0;
  int loop_bad = 0;

  always @(negedge core_clk) begin
    if (loop_checking) begin
      if (rx_bad) begin
        loop_bad++;
      end
      if (rx_ctrl && rx_body !== probe_body) begin
        if (loop_sent.size() != 0 && loop_sent[0] === rx_body) begin
          void'(loop_sent.pop_front());
          loop_received++;
        end else begin
          loop_wrong++;
        end
      end
    end
  end

  task automatic expect_loopback(input int count, input string what);
    logic [BODY_W-1:0] body;
    loop_sent.delete();
    loop_received = 0;
    loop_wrong = 0;
    loop_bad = 0;
    @(negedge core_clk);
    loop_checking = 1'b1;
    for (int n = 0; n < count; n++) begin
      for (int w = 0; w < BODY_W / 32; w++) begin
        body[32*w +: 32] = $urandom();
      end
      loop_sent.push_back(body);
      tx_body = body;
      @(negedge core_clk);
    end
    tx_body = probe_body;
    repeat (24) @(negedge core_clk);
    loop_checking = 1'b0;
    checks++;
    if (loop_received != count || loop_wrong != 0 || loop_bad != 0) begin
      fail($sformatf("%s: %0d of %0d frames came back through the loop, %0d wrong, %0d bad", what,
                     loop_received, count, loop_wrong, loop_bad));
    end else begin
      $display("tb_tile_commands: %s, %s: %0d frames came back through the loop", label, what, count);
    end
  endtask

  // Named maps
  function automatic logic [TRACKS-1:0] tracks_dead(input int first, input int step, input int count);
    logic [TRACKS-1:0] dead;
    dead = '0;
    for (int i = 0; i < count; i++) begin
      dead[first + step * i] = 1'b1;
    end
    return dead;
  endfunction

  localparam logic [TRACKS-1:0] EMPTY = '0;

  // Case 4: power-up with ring_clk stopped until long after the core reset
  task automatic power_up();
    int core_wait;
    int ring_wait;
    logic [31:0] value;
    label = "case 4, power-up from random state";
    core_wait = $urandom_range(1000, 400);
    ring_wait = $urandom_range(11, 8);
    $display("tb_tile_commands: %s: ring_clk starts %0d core cycles after core_rst_n, ring_rst_n %0d ring cycles later",
             label, core_wait, ring_wait);

    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (core_wait) @(negedge core_clk);
    ring_running = 1'b1;
    repeat (ring_wait) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    $display("tb_tile_commands: %s: resets released at core cycle %0d", label, core_cycle);

    // Nothing taken: no apply, no error, no fault, no deskew
    wait_settled("identity walk after power-up", value);
    $display("tb_tile_commands: %s: STATUS %h", label, value);
    expect_value(32'(value[15:8]), 32'd0, "APPLY_COUNT after power-up");
    expect_value(32'(value[1]), 32'd0, "MAP_ERROR after power-up");
    expect_value(32'(value[2]), 32'd0, "LATE after power-up");
    expect_value(32'(value[3]), 32'd0, "MARKER_SEEN after power-up");
    ring_read(CTRL, value);
    expect_value(value, 32'd0, "CTRL after power-up");
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_read(FAULT + 10'(w), value);
      expect_value(value, 32'd0, $sformatf("FAULT word %0d after power-up", w));
    end
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_read(TX_MAP + 10'(w), value);
      expect_value(value, 32'd0, $sformatf("TX_MAP word %0d after power-up", w));
      ring_read(RX_MAP + 10'(w), value);
      expect_value(value, 32'd0, $sformatf("RX_MAP word %0d after power-up", w));
    end
    for (int w = 0; w < DESKEW_WORDS; w++) begin
      ring_read(DESKEW + 10'(w), value);
      expect_value(value, 32'd0, $sformatf("DESKEW word %0d after power-up", w));
    end
    $display("tb_tile_commands: %s: registers read back", label);

    // Empty map in use both ways
    expect_steering(EMPTY, "the empty map", EMPTY, "the empty map", "after power-up");
    expect_loopback(64, "after power-up");
  endtask

  // Case 5: APPLY answered with core_clk stopped, then a map written while APPLY_BUSY is 1
  task automatic apply_core_stopped(input logic [TRACKS-1:0] previous, input logic [TRACKS-1:0] first,
                                    input logic [TRACKS-1:0] second, input logic second_legal);
    logic [31:0] value;
    int count;
    string kind;
    kind = second_legal ? "legal" : "with 17 dead tracks";
    label = $sformatf("case 5, core_clk stopped, M2 %s", kind);

    write_map(TX_MAP, first);
    write_map(RX_MAP, first);
    wait_settled("before the APPLY", value);
    count = int'(value[15:8]);
    watch(first);
    expect_steering(previous, "the old selects", first, "M1", "before the APPLY");

    // Stop core_clk low, then APPLY and the second map
    core_running = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_write(CTRL, APPLY);
    ring_read(STATUS, value);
    expect_value(32'(value[0]), 32'd1, "APPLY_BUSY after the APPLY with core_clk stopped");
    write_map(TX_MAP, second);
    ring_read(STATUS, value);
    expect_value(32'(value[0]), 32'd1, "APPLY_BUSY after the TX_MAP write with core_clk stopped");
    $display("tb_tile_commands: %s: APPLY and TX_MAP M2 written with core_clk stopped, STATUS %h", label, value);
    repeat (3) @(negedge ring_clk);
    core_running = 1'b1;

    // This apply takes M1
    wait_settled("first apply", value);
    expect_value(32'(value[1]), 32'd0, "MAP_ERROR after the first apply");
    expect_value(32'(value[15:8]), 32'((count + 1) % 256), "APPLY_COUNT after the first apply");
    expect_steering(first, "M1", second, "M2 (written while APPLY_BUSY was 1)", "first apply");
    expect_loopback(32, "first apply");

    // The next one takes M2 or refuses it
    count = int'(value[15:8]);
    ring_write(CTRL, APPLY);
    wait_settled("second apply", value);
    if (second_legal) begin
      expect_value(32'(value[1]), 32'd0, "MAP_ERROR after the second apply");
      expect_value(32'(value[15:8]), 32'((count + 1) % 256), "APPLY_COUNT after the second apply");
      expect_steering(second, "M2", first, "M1", "second apply");
    end else begin
      expect_value(32'(value[1]), 32'd1, "MAP_ERROR after the second apply of 17 dead tracks");
      expect_value(32'(value[15:8]), 32'(count % 256), "APPLY_COUNT after the refused apply");
      expect_steering(first, "M1", second, "M2", "refused apply");
    end
  endtask

  // Case 5: a TX_MAP word written at one ring edge of a sweep from the write of a queued APPLY past its issue
  task automatic apply_queued_race(input logic [TRACKS-1:0] first, input logic [TRACKS-1:0] second,
                                   input logic second_legal, input logic rewrite, input int word, input int offset);
    logic [31:0] value;
    logic [MAP_WORDS*32-1:0] first_words;
    logic [MAP_WORDS*32-1:0] second_words;
    int count;
    int ends;
    int written_cycle;
    int first_end;
    string kind;
    string other;
    kind = second_legal ? "legal" : "with 17 dead tracks";
    other = second_legal ? "M2 (written while APPLY_BUSY was 1)" : "M2 with 17 dead tracks, past the SPARES check";
    label = $sformatf("case 5, clock running, M2 %s, word written %0d ring cycles after the queued APPLY", kind, offset);
    if (rewrite) begin
      label = {label, ", M1 written again between the APPLYs"};
    end
    first_words = (MAP_WORDS*32)'(first);
    second_words = (MAP_WORDS*32)'(second);

    ring_write(TX_MAP + 10'(word), first_words[32*word +: 32]);
    wait_settled("before the race", value);
    count = int'(value[15:8]);
    watch(first);
    ends = walk_ends;

    // Two APPLY writes, the second queued behind the first, then the word
    ring_write(CTRL, APPLY);
    if (rewrite) begin
      ring_write(TX_MAP + 10'(word), first_words[32*word +: 32]);
    end
    ring_write(CTRL, APPLY);
    repeat (offset) @(negedge ring_clk);
    ring_write(TX_MAP + 10'(word), second_words[32*word +: 32]);
    written_cycle = core_cycle;

    // The queued apply takes M1
    wait_settled("queued apply", value);
    first_end = walk_ends > ends ? walk_end_cycles[ends] : written_cycle;
    expect_value(32'(value[1]), 32'd0, "MAP_ERROR after the queued apply");
    expect_value(32'(value[15:8]), 32'((count + 2) % 256), "APPLY_COUNT after both applies");
    expect_steering(first, "M1", second, other,
                    $sformatf("queued apply (word written %0d core cycles from the end of the first walk)", written_cycle - first_end));

    // The next apply takes M2 or refuses it
    count = int'(value[15:8]);
    ring_write(CTRL, APPLY);
    wait_settled("third apply", value);
    if (second_legal) begin
      expect_value(32'(value[1]), 32'd0, "MAP_ERROR after the third apply");
      expect_value(32'(value[15:8]), 32'((count + 1) % 256), "APPLY_COUNT after the third apply");
      expect_steering(second, "M2", first, "M1", "third apply");
    end else begin
      expect_value(32'(value[1]), 32'd1, "MAP_ERROR after the third apply of 17 dead tracks");
      expect_value(32'(value[15:8]), 32'(count % 256), "APPLY_COUNT after the refused apply");
      expect_steering(first, "M1", second, "M2", "refused apply");
    end
  endtask

  task automatic apply_race();
    logic [TRACKS-1:0] first;
    logic [TRACKS-1:0] legal;
    logic [TRACKS-1:0] full;
    first = tracks_dead(7, 63, 5);
    legal = tracks_dead(30, 50, 6);
    full = tracks_dead(3, 17, 17);
    $display("tb_tile_commands: M1 %0d dead tracks, legal M2 %0d, full M2 %0d", $countones(first),
             $countones(legal), $countones(full));
    apply_core_stopped(EMPTY, first, legal, 1'b1);
    apply_core_stopped(legal, first, full, 1'b0);

    // Change one word of M1 (tracks 64 to 95) at each edge from the queued APPLY until after it issues
    write_map(TX_MAP, first);
    write_map(RX_MAP, first);
    legal = first;
    legal[90] = 1'b1;
    full = first;
    for (int i = 0; i < 12; i++) begin
      full[65 + 2 * i] = 1'b1;
    end
    for (int offset = 0; offset < 48; offset++) begin
      apply_queued_race(first, legal, 1'b1, 1'b0, 2, offset);
    end
    for (int offset = 0; offset < 48; offset++) begin
      apply_queued_race(first, full, 1'b0, 1'b0, 2, offset);
    end

    // Write the unchanged word between the two APPLY writes, as a host that sends the whole map would
    for (int offset = 0; offset < 48; offset++) begin
      apply_queued_race(first, legal, 1'b1, 1'b1, 2, offset);
    end
    for (int offset = 0; offset < 48; offset++) begin
      apply_queued_race(first, full, 1'b0, 1'b1, 2, offset);
    end
  endtask

  // Case 6: a second APPLY queued once the first walk has ended, then single applies
  task automatic apply_count();
    logic [TRACKS-1:0] map;
    logic [31:0] value;
    logic [31:0] last;
    int count;
    int ends;
    int first_end;
    int counted_cycle;
    int reads;
    logic counted_early;
    logic ahead;

    label = "case 6, APPLY_COUNT with a queued APPLY";
    map = tracks_dead(11, 94, 3);
    write_map(TX_MAP, map);
    write_map(RX_MAP, map);
    wait_settled("before the first apply", value);
    count = int'(value[15:8]);
    watch(map);
    ends = walk_ends;

    // Poll every ring cycle until the first walk ends on the seam, then queue a second APPLY
    ring_write(CTRL, APPLY);
    do begin
      ring_read(STATUS, last);
    end while (walk_ends == ends);
    first_end = walk_end_cycle;
    ring_write(CTRL, APPLY);
    ring_read(STATUS, value);
    $display("tb_tile_commands: %s: second APPLY written %0d core cycles after the first walk ended, STATUS %h before, %h after",
             label, core_cycle - first_end, last, value);
    expect_value(32'(last[0]), 32'd1, "APPLY_BUSY before the second APPLY");
    expect_value(32'(value[0]), 32'd1, "APPLY_BUSY after the second APPLY");

    // Read STATUS every ring cycle while the second apply runs
    counted_early = 1'b0;
    counted_cycle = 0;
    ahead = 1'b0;
    reads = 0;
    while (value[0] === 1'b1 && reads < 400) begin
      last = value;
      ring_read(STATUS, value);
      reads++;
      if (int'(value[15:8]) > count + walk_ends - ends) begin
        ahead = 1'b1;
      end
      if (!counted_early && value[0] === 1'b1 && int'(value[15:8]) == count + 1 && walk_ends - ends == 1) begin
        counted_early = 1'b1;
        counted_cycle = core_cycle;
      end
    end
    checks++;
    if (!counted_early) begin
      fail($sformatf("APPLY_COUNT left out the first apply while the second ran (STATUS %h until the second walk ended, %0d core cycles after the first)",
                     last, walk_end_cycle - first_end));
    end else begin
      $display("tb_tile_commands: %s: first apply counted %0d core cycles after its walk ended, while the second ran",
               label, counted_cycle - first_end);
    end
    checks++;
    if (ahead) begin
      fail("APPLY_COUNT counted an apply before its walk ended on the seam");
    end
    expect_value(32'(walk_ends - ends), 32'd2, "walks ended on the seam");
    expect_value(32'(value[15:8]), 32'((count + 2) % 256), "APPLY_COUNT in the first STATUS with APPLY_BUSY 0 after two applies");

    // Every single apply is counted in the first STATUS that shows APPLY_BUSY 0
    label = "case 6, APPLY_COUNT when APPLY_BUSY falls";
    count = count + 2;
    for (int n = 0; n < 6; n++) begin
      repeat (n % 3) @(negedge ring_clk);
      ring_write(CTRL, APPLY);
      reads = 0;
      do begin
        ring_read(STATUS, value);
        reads++;
      end while (value[0] !== 1'b0 && reads < 400);
      count++;
      expect_value(32'(value[15:8]), 32'(count % 256), $sformatf("APPLY_COUNT of apply %0d in the first STATUS with APPLY_BUSY 0", n + 1));
      $display("tb_tile_commands: %s: apply %0d, first STATUS with APPLY_BUSY 0 is %h", label, n + 1, value);
    end
  endtask

  // Release both resets with both clocks running, ring first
  task automatic start();
    logic [31:0] value;
    ring_running = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    wait_idle("identity walk after reset", value);
    watch(EMPTY);
    $display("tb_tile_commands: resets released, STATUS %h", value);
  endtask

  initial begin
    for (int w = 0; w < BODY_W / 32; w++) begin
      probe_body[32*w +: 32] = $urandom();
    end
    tx_body = probe_body;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    $display("tb_tile_commands: test %s", test);

    if (test == "power_up") begin
      power_up();
    end else if (test == "apply_race") begin
      start();
      apply_race();
    end else if (test == "apply_count") begin
      start();
      apply_count();
    end else begin
      label = "setup";
      fail($sformatf("unknown test '%s'", test));
    end

    if (errors == 0 && checks > 0) begin
      $display("tb_tile_commands: %s PASS (%0d checks)", test, checks);
    end else begin
      $display("tb_tile_commands: %s FAIL (%0d of %0d checks)", test, errors, checks);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("tb_tile_commands: %s FAIL time-out in %s", test, label);
    $finish;
  end

endmodule
