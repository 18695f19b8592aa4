// Whole-tile loopback: training over the ring, then frames
module tb_tile;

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

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic [TRACKS-1:0] seam_tx;
  logic [TRACKS-1:0] seam_rx;
  logic [BODY_W-1:0] tx_body;
  logic tx_data;
  logic [SEQ_W-1:0] tx_seq;
  logic [BODY_W-1:0] rx_body;
  logic rx_data;
  logic [SEQ_W-1:0] rx_seq;
  logic rx_ctrl;
  logic rx_bad;
  logic rx_nak;
  logic [SEQ_W-1:0] rx_nak_seq;
  logic rx_run;
  logic rx_restart;
  logic [RING_W-1:0] ring_in;
  logic [RING_W-1:0] ring_out;
  logic [3:0] scan_out;

  // Channel: a delay of 0 to 3 cycles and a stuck value per track
  logic [1:0] delay [TRACKS];
  logic [TRACKS-1:0] stuck;
  logic [TRACKS-1:0] stuck_value;
  logic [TRACKS-1:0] wire_1;
  logic [TRACKS-1:0] wire_2;
  logic [TRACKS-1:0] wire_3;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always #5 core_clk = ~core_clk;
  always #41 ring_clk = ~ring_clk;

  irl_tile #(.SPARES(SPARES)) u_dut (
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .seam_tx_track(seam_tx), .seam_rx_track(seam_rx),
    .frm_tx_body(tx_body), .frm_tx_data(tx_data), .frm_tx_seq(tx_seq),
    .frm_rx_body(rx_body), .frm_rx_data(rx_data), .frm_rx_seq(rx_seq), .frm_rx_ctrl(rx_ctrl),
    .frm_rx_bad(rx_bad), .frm_rx_nak(rx_nak), .frm_rx_nak_seq(rx_nak_seq),
    .frm_rx_ready(1'b1), .frm_rx_run(rx_run), .frm_rx_restart(rx_restart),
    .ring_in(ring_in), .ring_out(ring_out)
  );

  always_ff @(posedge core_clk) begin
    wire_1 <= seam_tx;
    wire_2 <= wire_1;
    wire_3 <= wire_2;
    cycle <= cycle + 1;
  end

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      case (delay[i])
        2'd0: seam_rx[i] = seam_tx[i];
        2'd1: seam_rx[i] = wire_1[i];
        2'd2: seam_rx[i] = wire_2[i];
        default: seam_rx[i] = wire_3[i];
      endcase
      if (stuck[i]) begin
        seam_rx[i] = stuck_value[i];
      end
    end
  end

  task automatic expect_value(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("tb_tile: FAIL %s: %h, wanted %h", what, seen, wanted);
    end
  endtask

  // Ring master: one packet at hop 0, served by the only node
  task automatic ring_access(input logic write, input logic [9:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(negedge ring_clk);
    ring_in = {1'b1, write, 1'b0, 3'd0, address, wdata};
    @(negedge ring_clk);
    ring_in = '0;
    if (!(ring_out[RING_VALID] && ring_out[RING_DONE])) begin
      errors++;
      $display("tb_tile: FAIL ring packet to %h not served", address);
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

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < 200);
    checks++;
    if (status[bit_index] !== value) begin
      errors++;
      $display("tb_tile: FAIL %s: STATUS %h", what, status);
    end
  endtask

  task automatic write_map(input logic [9:0] base, input logic [TRACKS-1:0] dead);
    logic [MAP_WORDS*32-1:0] padded;
    padded = (MAP_WORDS*32)'(dead);
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_write(base + 10'(w), padded[32*w +: 32]);
    end
  endtask

  // No control output is unknown once reset has been seen, nor any track once the identity walk ends
  logic reset_seen = 1'b0;
  logic walk_done = 1'b0;
  int unknown_cycles = 0;

  always @(negedge core_clk) begin
    if (reset_seen && (^{rx_data, rx_ctrl, rx_bad, rx_nak, ring_out[RING_VALID]}) === 1'bx) begin
      unknown_cycles++;
    end
    if (walk_done && (^seam_tx) === 1'bx) begin
      unknown_cycles++;
    end
  end

  // Frame stream: DATA with sequences and CONTROL frames, checked in order at the receiver
  logic streaming = 1'b0;
  logic checking = 1'b0;
  int sent = 0;
  int received = 0;
  int next_seq = 0;
  logic [FRAME_W:0] pending [$];
  int sent_cycle [$];
  int latency = 0;

  function automatic logic [BODY_W-1:0] flit(input int n);
    logic [BODY_W-1:0] b;
    for (int w = 0; w < BODY_W / 32; w++) begin
      b[32*w +: 32] = 32'(n * 32'h9E37_79B9) ^ 32'(w * 32'h85EB_CA6B);
    end
    return b;
  endfunction

  always @(negedge core_clk) begin
    if (streaming && sent % 5 != 4) begin
      tx_body = flit(sent);
      tx_data = 1'b1;
      tx_seq = 6'(next_seq);
      pending.push_back({1'b1, tx_body});
      next_seq++;
    end else begin
      tx_body = '0;
      tx_body[CF_TYPE_LO +: 4] = TYPE_IDLE;
      tx_body[CF_SEQ_LO +: SEQ_W] = 6'(sent);
      tx_body[BODY_W-1] = ~streaming;
      tx_data = 1'b0;
      tx_seq = '0;
      if (streaming) begin
        pending.push_back({1'b0, tx_body});
      end
    end
    if (streaming) begin
      sent_cycle.push_back(cycle);
      sent++;
    end
  end

  always @(negedge core_clk) begin
    if (checking && (rx_data || rx_bad || rx_nak || (rx_ctrl && !rx_body[BODY_W-1]))) begin
      logic [FRAME_W:0] head;
      checks++;
      if (rx_bad || rx_nak || pending.size() == 0) begin
        errors++;
        $display("tb_tile: FAIL cycle %0d: bad %b nak %b with %0d frames pending", cycle, rx_bad, rx_nak, pending.size());
      end else begin
        head = pending.pop_front();
        latency = cycle - sent_cycle.pop_front();
        if (head[BODY_W] !== rx_data || head[BODY_W] === rx_ctrl || head[BODY_W-1:0] !== rx_body) begin
          errors++;
          $display("tb_tile: FAIL cycle %0d: frame %0d arrived wrong (data %b ctrl %b)", cycle, received, rx_data, rx_ctrl);
        end
        received++;
      end
    end
  end

  // Send a run of frames and check that every one arrives
  task automatic stream(input int count, input string what);
    repeat (16) @(negedge core_clk);
    rx_restart = 1'b1;
    @(negedge core_clk);
    rx_restart = 1'b0;
    rx_run = 1'b1;
    pending.delete();
    sent_cycle.delete();
    sent = 0;
    received = 0;
    next_seq = 0;
    @(negedge core_clk);
    streaming = 1'b1;
    checking = 1'b1;
    repeat (count) @(negedge core_clk);
    streaming = 1'b0;
    repeat (20) @(negedge core_clk);
    checking = 1'b0;
    rx_run = 1'b0;
    checks++;
    if (received != count || pending.size() != 0) begin
      errors++;
      $display("tb_tile: FAIL %s: %0d of %0d frames arrived", what, received, count);
    end else begin
      $display("tb_tile: %s: %0d frames passed, %0d cycles from frm_tx pins to frm_rx register", what, count, latency);
    end
  endtask

  // Every track sends its own PRBS-7, seeded with (index mod 127) + 1, all in step
  task automatic check_prbs();
    logic [TRACKS-1:0] seen [20];
    logic [6:0] state;
    logic [146:0] sequence_bits;
    int phase;
    int mismatches;
    for (int n = 0; n < 20; n++) begin
      @(negedge core_clk);
      seen[n] = seam_tx;
    end
    phase = -1;
    state = 7'd1;
    for (int n = 0; n < 147; n++) begin
      sequence_bits[n] = state[6] ^ state[5];
      state = {state[5:0], sequence_bits[n]};
    end
    for (int p = 0; p < 127 && phase < 0; p++) begin
      mismatches = 0;
      for (int n = 0; n < 20; n++) begin
        mismatches += int'(seen[n][0] != sequence_bits[p + n]);
      end
      if (mismatches == 0) begin
        phase = p;
      end
    end
    mismatches = int'(phase < 0);
    for (int i = 0; i < TRACKS && phase >= 0; i++) begin
      state = 7'((i % 127) + 1);
      for (int n = 0; n < phase + 20; n++) begin
        sequence_bits[n] = state[6] ^ state[5];
        state = {state[5:0], sequence_bits[n]};
      end
      for (int n = 0; n < 20; n++) begin
        mismatches += int'(seen[n][i] != sequence_bits[phase + n]);
      end
    end
    expect_value(32'(mismatches), 32'd0, "PRBS bits against per-track generators");
    $display("tb_tile: PRBS-7 of all %0d tracks matches per-track generators at phase %0d", TRACKS, phase);
  endtask

  initial begin
    logic [31:0] value;
    logic [TRACKS-1:0] dead;
    logic [TRACKS-1:0] fault;
    logic [TRACKS-1:0] many;
    logic [MAP_WORDS*32-1:0] words;
    logic [DESKEW_WORDS*32-1:0] deskew_words;
    int latest;
    int wanted;
    int random_state;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = '0;
    rx_run = 1'b0;
    rx_restart = 1'b0;
    tx_body = '0;
    tx_data = 1'b0;
    tx_seq = '0;
    stuck = '0;
    stuck_value = '0;
    for (int i = 0; i < TRACKS; i++) begin
      delay[i] = 2'd0;
    end
    repeat (4) @(negedge ring_clk);
    reset_seen = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // Identity selects after reset carry frames with no training
    wait_status(0, 1'b0, "identity walk after reset");
    walk_done = 1'b1;
    stream(60, "untrained link");

    // Skew every track and break some
    random_state = 7;
    for (int i = 0; i < TRACKS; i++) begin
      random_state = (random_state * 1103515245 + 12345) & 32'h7FFF_FFFF;
      delay[i] = 2'((random_state >> 16) % 3);
    end
    dead = '0;
    dead[3] = 1'b1;
    dead[100] = 1'b1;
    dead[201] = 1'b1;
    dead[287] = 1'b1;
    dead[50] = 1'b1;
    dead[150] = 1'b1;
    dead[271] = 1'b1;
    stuck = dead;
    stuck_value = '0;
    stuck_value[50] = 1'b1;
    stuck_value[150] = 1'b1;
    stuck_value[271] = 1'b1;
    latest = 0;
    for (int i = 0; i < TRACKS; i++) begin
      if (!dead[i] && delay[i] > latest) begin
        latest = delay[i];
      end
    end
    $display("tb_tile: channel skewed by 0 to %0d cycles, %0d tracks stuck", latest, $countones(dead));

    // PRBS check finds the stuck tracks
    ring_write(CTRL, 32'h1);
    repeat (4) @(negedge ring_clk);
    check_prbs();
    ring_write(CTRL, 32'h3);
    repeat (40) @(negedge ring_clk);
    ring_write(CTRL, 32'h1);
    repeat (4) @(negedge ring_clk);
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_read(FAULT + 10'(w), words[32*w +: 32]);
    end
    fault = words[TRACKS-1:0];
    checks++;
    if (fault !== dead) begin
      errors++;
      $display("tb_tile: FAIL fault bits %h, wanted %h", fault, dead);
    end
    $display("tb_tile: PRBS check found %0d faulty tracks", $countones(fault));

    // Marker and deskew
    write_map(TX_MAP, fault);
    write_map(RX_MAP, fault);
    ring_write(CTRL, 32'h5);
    wait_status(3, 1'b1, "marker seen");
    ring_read(STATUS, value);
    expect_value(32'(value[2]), 32'd0, "LATE after marker");
    ring_write(CTRL, 32'h0);
    ring_write(CTRL, 32'h8);
    wait_status(0, 1'b0, "apply finished");
    ring_read(STATUS, value);
    expect_value(value & 32'hFF07, 32'h0100, "STATUS after apply");
    for (int w = 0; w < DESKEW_WORDS; w++) begin
      ring_read(DESKEW + 10'(w), deskew_words[32*w +: 32]);
    end
    for (int i = 0; i < TRACKS; i++) begin
      if (!dead[i]) begin
        wanted = latest - delay[i];
        expect_value(32'(deskew_words[2*i +: 2]), 32'(wanted), $sformatf("deskew of track %0d", i));
      end
    end
    $display("tb_tile: trained deskew read back");
    stream(150, "trained link");

    // A track more than two cycles late is reported
    delay[77] = 2'd3;
    ring_write(CTRL, 32'h1);
    repeat (4) @(negedge ring_clk);
    ring_write(CTRL, 32'h3);
    repeat (30) @(negedge ring_clk);
    ring_write(CTRL, 32'h1);
    ring_write(CTRL, 32'h5);
    wait_status(3, 1'b1, "second marker seen");
    ring_read(STATUS, value);
    expect_value(32'(value[2]), 32'd1, "LATE with a slow track");
    ring_read(FAULT + 10'(77 / 32), value);
    expect_value(32'(value[77 % 32]), 32'd1, "fault bit of the slow track");
    ring_write(CTRL, 32'h0);
    delay[77] = 2'(latest - deskew_words[2*77 +: 2]);
    stream(40, "link after a training without apply");

    // Train again with the slow track repaired, so the stored arrivals are good
    ring_write(CTRL, 32'h11);
    ring_write(CTRL, 32'h3);
    repeat (30) @(negedge ring_clk);
    ring_write(CTRL, 32'h1);
    ring_write(CTRL, 32'h5);
    wait_status(3, 1'b1, "third marker seen");
    ring_read(STATUS, value);
    expect_value(32'(value[2]), 32'd0, "LATE after the repair");
    ring_write(CTRL, 32'h0);

    // A map with too many dead tracks is refused and the old selects stay
    many = dead;
    for (int i = 0; i < SPARES + 1 - $countones(dead); i++) begin
      many[10 + 7 * i] = 1'b1;
    end
    write_map(TX_MAP, many);
    ring_write(CTRL, 32'h8);
    wait_status(1, 1'b1, "map error");
    ring_read(STATUS, value);
    expect_value(value & 32'hFF01, 32'h0100, "count and busy after a refused apply");
    write_map(TX_MAP, dead);

    // The receive map is counted on its own
    write_map(RX_MAP, many);
    ring_write(CTRL, 32'h8);
    wait_status(0, 1'b0, "refused receive apply");
    ring_read(STATUS, value);
    expect_value(value & 32'hFF03, 32'h0102, "count, error and busy after a refused receive map");
    write_map(RX_MAP, dead);
    stream(40, "link after a refused map");

    // Override with the trained delays
    for (int w = 0; w < DESKEW_WORDS; w++) begin
      ring_write(DESKEW + 10'(w), deskew_words[32*w +: 32]);
    end
    ring_write(CTRL, 32'h28);
    wait_status(0, 1'b0, "override apply finished");
    ring_read(STATUS, value);
    expect_value(value & 32'hFF03, 32'h0200, "STATUS after override apply");
    ring_read(DESKEW + 10'(5), value);
    expect_value(value, deskew_words[32*5 +: 32], "deskew word 5 after override");
    stream(40, "overridden link");

    // A core reset alone returns to identity; APPLY again restores the trained link
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(0, 1'b0, "identity walk after core reset");
    ring_write(CTRL, 32'h8);
    wait_status(0, 1'b0, "apply after core reset");
    ring_read(STATUS, value);
    expect_value(value & 32'hFF03, 32'h0100, "STATUS after apply following a core reset");
    stream(40, "link after core reset and apply");

    // A ring reset alone leaves traffic running
    fork
      stream(120, "link through a ring reset");
      begin
        repeat (20) @(negedge core_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_read(TX_MAP, value);
    expect_value(value, 32'd0, "map word after ring reset");

    expect_value(32'(unknown_cycles), 32'd0, "cycles with an unknown output");
    if (errors == 0 && checks > 0) begin
      $display("tb_tile: PASS (%0d checks)", checks);
    end else begin
      $fatal(1, "tb_tile: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "tb_tile: FAIL time-out");
  end

endmodule
