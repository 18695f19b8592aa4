// Flits across a BIST hold of the links
module tb_bist_hold;
  import irl_pkg::*;

  // Core 2 units, ring 16, TCK 80
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  always #1 core_clk = ~core_clk;
  always #8 ring_clk = ~ring_clk;
  always #40 tck = ~tck;

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  logic core_rst_n [2];
  logic ring_rst_n [2];
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo [2];
  int   failures = 0;
  bit   wrong = 1'b0;
  bit   march = 1'b0;

  // Host ports
  logic        req_valid [2];
  logic        req_ready [2];
  logic        req_write [2];
  logic [13:0] req_addr [2];
  logic [31:0] req_wdata [2];
  logic        rsp_valid [2];
  logic [31:0] rsp_rdata [2];
  logic        rsp_error [2];

  // Fabric pins
  logic [ROWS*BODY_W-1:0]   tx_flit [2];
  logic [ROWS-1:0]          tx_valid [2];
  logic [ROWS*CREDIT_W-1:0] tx_credit [2];
  logic [ROWS*BODY_W-1:0]   rx_flit [2];
  logic [ROWS-1:0]          rx_valid [2];
  logic [ROWS*CREDIT_W-1:0] rx_credit [2];

  // Seam: link t meets far link 7 - t, one cycle across
  logic [LINKS*TRACKS-1:0]  seam_tx [2];
  logic [LINKS*TRACKS-1:0]  seam_rx [2];

  always @(posedge core_clk) begin
    for (int t = 0; t < LINKS; t++) begin
      seam_rx[1][TRACKS*(7-t) +: TRACKS] <= seam_tx[0][TRACKS*t +: TRACKS];
      seam_rx[0][TRACKS*(7-t) +: TRACKS] <= seam_tx[1][TRACKS*t +: TRACKS];
    end
  end

  // Entry of each link to DOWN, with the frames its retry buffer held and the flit it took in its last RUN cycle
  bit  watch_entry = 1'b0;
  int  entry_cycle [2][LINKS];
  int  entry_held [2][LINKS];
  int  entry_taken [2][LINKS];
  int  entries [2][LINKS];
  bit  running [2][LINKS];

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [31:0] scan_out;

    irl_edge u_edge (
      .core_clk(core_clk),
      .ring_clk(ring_clk),
      .tck(tck),
      .scan_clk(1'b0),
      .core_rst_n(core_rst_n[s]),
      .ring_rst_n(ring_rst_n[s]),
      .trst_n(trst_n),
      .tms(s == 0 ? tms : 1'b1),
      .tdi(s == 0 ? tdi : 1'b0),
      .tdo(tdo[s]),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out),
      .seam_tx_track(seam_tx[s]),
      .seam_rx_track(seam_rx[s]),
      .fab_tx_flit(tx_flit[s]),
      .fab_tx_valid(tx_valid[s]),
      .fab_tx_credit(tx_credit[s]),
      .fab_rx_flit(rx_flit[s]),
      .fab_rx_valid(rx_valid[s]),
      .fab_rx_credit(rx_credit[s]),
      .ring_req_valid(req_valid[s]),
      .ring_req_ready(req_ready[s]),
      .ring_req_write(req_write[s]),
      .ring_req_addr(req_addr[s]),
      .ring_req_wdata(req_wdata[s]),
      .ring_rsp_valid(rsp_valid[s]),
      .ring_rsp_rdata(rsp_rdata[s]),
      .ring_rsp_error(rsp_error[s])
    );

    tb_fabric #(.SIDE(s)) u_fabric (
      .clk(core_clk),
      .rst_n(core_rst_n[s]),
      .cycle(cycle),
      .tx_flit(tx_flit[s]),
      .tx_valid(tx_valid[s]),
      .tx_credit(tx_credit[s]),
      .rx_flit(rx_flit[s]),
      .rx_valid(rx_valid[s]),
      .rx_credit(rx_credit[s])
    );

    // Sample each link at the falling edge, so that the values of its last RUN cycle are at hand
    for (genvar t = 0; t < LINKS; t++) begin : g_watch
      logic [1:0] state_before = LINK_DOWN;
      int         held_before = 0;
      int         taken_before = 0;

      always @(negedge core_clk) begin
        if (watch_entry && state_before == LINK_RUN && u_edge.g_link[t].u_retry.link_state != LINK_RUN) begin
          if (entries[s][t] == 0) begin
            entry_cycle[s][t] = cycle;
            entry_held[s][t] = held_before;
            entry_taken[s][t] = taken_before;
          end
          entries[s][t]++;
        end
        state_before = u_edge.g_link[t].u_retry.link_state;
        running[s][t] = state_before == LINK_RUN;
        held_before = int'(6'(u_edge.g_link[t].u_retry.wr_seq - u_edge.g_link[t].u_retry.ack_seq));
        taken_before = int'(u_edge.g_link[t].u_retry.new_valid);
      end
    end
  end

  // Host access through the ring port
  task automatic host(input int side, input bit write, input int target, input int word, input logic [31:0] data, output logic [31:0] result);
    @(posedge ring_clk);
    while (!req_ready[side]) @(posedge ring_clk);
    req_valid[side] = 1'b1;
    req_write[side] = write;
    req_addr[side] = {4'(target), 10'(word)};
    req_wdata[side] = data;
    @(posedge ring_clk);
    req_valid[side] = 1'b0;
    while (!rsp_valid[side]) @(posedge ring_clk);
    result = rsp_rdata[side];
    if (rsp_error[side]) begin
      $display("  host: error response from side %0d target %0d word %0d", side, target, word);
      failures++;
    end
  endtask

  task automatic write_top(input int side, input int word, input logic [31:0] data);
    logic [31:0] unused;
    host(side, 1'b1, 8, word, data, unused);
  endtask

  task automatic read_top(input int side, input int word, output logic [31:0] data);
    host(side, 1'b0, 8, word, 32'd0, data);
  endtask

  // TAP of the near edge: drive on the falling edge, sample TDO before the rising one
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo[0];
  endtask

  // Shift an instruction or data register from Run-Test/Idle and return there through Update
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    tap_step(1'b1, 1'b0, out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  pass: %s", what);
    end else begin
      $display("  FAIL: %s", what);
      failures++;
    end
  endtask

  task automatic run_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic all_rows(input int percent);
    for (int r = 0; r < ROWS; r++) begin
      g_side[0].u_fabric.send_percent[r] = percent;
      g_side[1].u_fabric.send_percent[r] = percent;
    end
  endtask

  function automatic string side_name(input int side);
    return side == 0 ? "near" : "far";
  endfunction

  // Link that carries row r, with skip link 7 here and 0 on the far edge
  function automatic int row_link(input int side, input int r);
    return side == 0 ? r : r + 1;
  endfunction

  // First flit of each row that the fabric put on its pins two cycles or more after its link entered DOWN.
  // The two cycles cover the fabric flop and the steering ahead of the retry buffer.
  int unsigned first_after [2][ROWS];
  bit          first_known [2][ROWS];
  int unsigned hold_sent [2];
  int unsigned entry_credits [2];

  always @(negedge core_clk) begin
    int link;
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        link = row_link(s, r);
        if (entries[s][link] > 0 && !first_known[s][r] && cycle >= entry_cycle[s][link] + 2) begin
          first_after[s][r] = s == 0 ? g_side[0].u_fabric.sent[r] : g_side[1].u_fabric.sent[r];
          first_known[s][r] = 1'b1;
          entry_credits[s] += s == 0 ? g_side[0].u_fabric.held[r] : g_side[1].u_fabric.held[r];
        end
        if (watch_entry && entries[s][link] > 0 && !running[s][link] && tx_valid[s][r]) begin
          hold_sent[s]++;
        end
      end
    end
  end

  // Missing flits seen by each receiving fabric: gaps, the last flit missing, and those sent after the entry
  int unsigned next_flit [2][ROWS];
  int unsigned gap_count [2][ROWS];
  int unsigned missing [2][ROWS];
  int unsigned missing_late [2][ROWS];
  bit          watch_gaps = 1'b0;

  always @(negedge core_clk) begin
    int unsigned got;
    int unsigned first;
    int sender_row;
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (rx_valid[s][r]) begin
          got = rx_flit[s][BODY_W*r +: 32];
          sender_row = 6 - r;
          if (watch_gaps && got > next_flit[s][r]) begin
            gap_count[s][r]++;
            missing[s][r] += got - next_flit[s][r];
            first = next_flit[s][r];
            if (first_known[1-s][sender_row] && first_after[1-s][sender_row] > first) begin
              first = first_after[1-s][sender_row];
            end
            if (got > first) begin
              missing_late[s][r] += got - first;
            end
            $display("[%0d] side %0d row %0d: flits %0d to %0d of far row %0d missing", cycle, s, r,
                     next_flit[s][r], got - 1, sender_row);
          end
          if (got >= next_flit[s][r]) begin
            next_flit[s][r] = got + 1;
          end
        end
      end
    end
  end

  function automatic int unsigned total(input int unsigned counts [ROWS]);
    int unsigned sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += counts[r];
    end
    return sum;
  endfunction

  // Frames held at each link's entry to DOWN, with the flit of that cycle, on the links that carry rows
  function automatic int expected_lost(input int side);
    int sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += entry_held[side][row_link(side, r)] + entry_taken[side][row_link(side, r)];
    end
    return sum;
  endfunction

  function automatic int unsigned sent_total(input int side);
    return side == 0 ? total(g_side[0].u_fabric.sent) : total(g_side[1].u_fabric.sent);
  endfunction

  function automatic int unsigned delivered_total(input int side);
    return side == 0 ? total(g_side[0].u_fabric.delivered) : total(g_side[1].u_fabric.delivered);
  endfunction

  function automatic int link_count(input int side);
    int sum = 0;
    for (int t = 0; t < LINKS; t++) begin
      sum += entries[side][t] > 0;
    end
    return sum;
  endfunction

  function automatic int entry_count(input int side);
    int sum = 0;
    for (int t = 0; t < LINKS; t++) begin
      sum += entries[side][t];
    end
    return sum;
  endfunction

  function automatic bit drained();
    for (int r = 0; r < ROWS; r++) begin
      if (g_side[0].u_fabric.sent[r] != g_side[1].u_fabric.delivered[6-r] + g_side[1].u_fabric.gaps[6-r]) return 1'b0;
      if (g_side[1].u_fabric.sent[r] != g_side[0].u_fabric.delivered[6-r] + g_side[0].u_fabric.gaps[6-r]) return 1'b0;
    end
    return 1'b1;
  endfunction

  logic [31:0] value [2];
  logic [31:0] lost_before [2];
  logic [31:0] lost_after [2];
  logic [63:0] shifted;
  bit          bit_out;
  int unsigned start_count [2];
  int          waited;
  int          lost [2];
  int          split_rows;

  initial begin
    for (int s = 0; s < 2; s++) begin
      core_rst_n[s] = 1'b0;
      ring_rst_n[s] = 1'b0;
      req_valid[s] = 1'b0;
      req_write[s] = 1'b0;
      req_addr[s] = '0;
      req_wdata[s] = '0;
      hold_sent[s] = 0;
      entry_credits[s] = 0;
      for (int t = 0; t < LINKS; t++) begin
        entries[s][t] = 0;
        running[s][t] = 1'b0;
        entry_cycle[s][t] = -1;
        entry_held[s][t] = 0;
        entry_taken[s][t] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        next_flit[s][r] = 0;
        gap_count[s][r] = 0;
        missing[s][r] = 0;
        missing_late[s][r] = 0;
        first_after[s][r] = 0;
        first_known[s][r] = 1'b0;
      end
    end

    march = $test$plusargs("march");
    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
      $display("deliberately wrong expectation: no flit of a row is lost at the DOWN");
    end

    // Release the resets and let the tiles derive their selects
    run_cycles(200);
    trst_n = 1'b1;
    for (int s = 0; s < 2; s++) begin
      core_rst_n[s] = 1'b1;
      ring_rst_n[s] = 1'b1;
    end
    run_cycles(1500);
    read_top(0, 3, value[0]);
    read_top(1, 3, value[1]);
    check(value[0][15:0] == 16'hAAAA && value[1][15:0] == 16'hAAAA, "every link in RUN on both edges");

    // Skip link 7 here, 0 on the far edge, then full load into deep fabrics both ways
    write_top(0, 0, 32'h0000_000F);
    write_top(1, 0, 32'h0000_0008);
    run_cycles(300);
    for (int r = 0; r < ROWS; r++) begin
      g_side[0].u_fabric.gap_allowed[r] = 1'b1;
      g_side[1].u_fabric.gap_allowed[r] = 1'b1;
    end
    all_rows(100);
    run_cycles(600);
    read_top(0, 5, lost_before[0]);
    read_top(1, 5, lost_before[1]);
    $display("[%0d] full load, LOST_FLITS %0d / %0d", cycle, lost_before[0], lost_before[1]);

    // Load BIST_CTRL through the TAP and hold the links
    watch_entry = 1'b1;
    watch_gaps = 1'b1;
    for (int i = 0; i < 6; i++) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_shift(1'b1, 4, 64'b1000, shifted);
    $display("[%0d] BIST_CTRL loaded; links here entered DOWN at cycle %0d", cycle, entry_cycle[0][0]);
    if (march) begin
      $display("[%0d] March C- started at Update-DR", cycle);
      tap_shift(1'b0, 1, 64'b1, shifted);
      run_cycles(100);
      read_top(0, 3, value[0]);
      check(value[0][15:0] == 16'h0000, "links held in DOWN during the March run");
      tap_shift(1'b1, 4, 64'b1001, shifted);
      waited = 0;
      shifted = '0;
      while (!shifted[0] && waited < 20) begin
        tap_shift(1'b0, 34, 64'd0, shifted);
        waited++;
      end
      $display("[%0d] BIST_STATUS done %0d running %0d fail %08h", cycle, shifted[0], shifted[1], shifted[33:2]);
      check(shifted[0] && !shifted[1] && shifted[33:2] == '0, "March C- ends with no memory failing");
    end else begin
      run_cycles(1000);
      read_top(0, 3, value[0]);
      check(value[0][15:0] == 16'h0000, "links held in DOWN while BIST_CTRL is the instruction");
    end
    $display("[%0d] since the DOWN the fabric sent %0d flits here and %0d there; it held %0d / %0d credits two cycles after the DOWN",
             cycle, hold_sent[0], hold_sent[1], entry_credits[0], entry_credits[1]);

    // Leave the instruction and let the links come up
    tap_shift(1'b1, 4, 64'b0001, shifted);
    waited = 0;
    value[0] = '0;
    value[1] = '0;
    while ((value[0][15:0] != 16'hAAAA || value[1][15:0] != 16'hAAAA) && waited < 40) begin
      run_cycles(100);
      read_top(0, 3, value[0]);
      read_top(1, 3, value[1]);
      waited++;
    end
    $display("[%0d] LINK_STATE %h / %h after leaving the instruction", cycle, value[0][15:0], value[1][15:0]);
    check(value[0][15:0] == 16'hAAAA && value[1][15:0] == 16'hAAAA, "links run again on both edges");

    // Run on, then stop and drain
    start_count[0] = total(g_side[1].u_fabric.delivered);
    start_count[1] = total(g_side[0].u_fabric.delivered);
    run_cycles(1000);
    $display("[%0d] %0d flits across and %0d back in 1000 cycles after the link-up", cycle,
             total(g_side[1].u_fabric.delivered) - start_count[0], total(g_side[0].u_fabric.delivered) - start_count[1]);
    check(total(g_side[1].u_fabric.delivered) - start_count[0] > 7 * 900 &&
          total(g_side[0].u_fabric.delivered) - start_count[1] > 7 * 900, "traffic runs at full rate after the hold");
    all_rows(0);
    waited = 0;
    while (!drained() && waited < 2000) begin
      run_cycles(10);
      waited += 10;
    end
    watch_entry = 1'b0;
    watch_gaps = 1'b0;
    read_top(0, 5, lost_after[0]);
    read_top(1, 5, lost_after[1]);
    lost[0] = int'(lost_after[0] - lost_before[0]);
    lost[1] = int'(lost_after[1] - lost_before[1]);
    read_top(0, 6, value[0]);
    read_top(1, 6, value[1]);

    // Report each side as a sender
    for (int s = 0; s < 2; s++) begin
      $display("%s edge: %0d links entered DOWN, %0d entries in all; frames held at the entry on the rows' links and flits taken then %0d; LOST_FLITS rose by %0d",
               side_name(s), link_count(s), entry_count(s), expected_lost(s), lost[s]);
      $display("  its rows: %0d flits sent, %0d arrived, %0d missing at the far fabric, %0d of them sent after the DOWN",
               sent_total(s), delivered_total(1 - s), total(missing[1-s]), total(missing_late[1-s]));
      for (int t = 0; t < LINKS; t++) begin
        if (entries[s][t] > 0) begin
          $display("    link %0d: DOWN at cycle %0d, held %0d, took %0d", t, entry_cycle[s][t], entry_held[s][t], entry_taken[s][t]);
        end
      end
    end

    // Check the rules of the hold
    check(drained(), "every flit sent either way arrived or fell in a gap once the rows stop");
    check(g_side[0].u_fabric.errors == 0 && g_side[1].u_fabric.errors == 0, "no flit corrupted, duplicated or reordered");
    check(value[0] == 32'd0 && value[1] == 32'd0, "FAB_OVERRUN reads 0");
    for (int s = 0; s < 2; s++) begin
      check(link_count(s) == LINKS, $sformatf("every link of the %s edge entered DOWN", side_name(s)));
      check(lost[s] >= expected_lost(s) - ROWS,
            $sformatf("%s edge: LOST_FLITS counts the frames held at the entry to DOWN", side_name(s)));
    end
    if (wrong) begin
      check(total(missing[0]) + total(missing[1]) == 0, "no flit lost at the DOWN");
    end
    if (march) begin
      $display("March run: what becomes of flits taken while the memories are on the BIST engine is left open");
    end else begin
      for (int s = 0; s < 2; s++) begin
        check(total(missing_late[1-s]) == 0,
              $sformatf("%s rows: every flit sent after the entry to DOWN reached the far fabric", side_name(s)));

        // The cycle in which an acknowledgement or a flit lands at the entry is left to the pipeline, so allow one a row
        check(lost[s] <= expected_lost(s) + ROWS && lost[s] >= expected_lost(s) - ROWS,
              $sformatf("%s edge: LOST_FLITS counts the frames held at the entry and the flit of that cycle, within one a row",
                        side_name(s)));
        check(lost[s] >= int'(total(missing[1-s])),
              $sformatf("%s edge: LOST_FLITS covers the gap that the far fabric sees", side_name(s)));
        split_rows = 0;
        for (int r = 0; r < ROWS; r++) begin
          split_rows += gap_count[1-s][r] > 1;
        end
        check(split_rows == 0, $sformatf("%s rows: one gap a row at most", side_name(s)));
      end
    end

    if (failures == 0) begin
      $display("tb_bist_hold PASS");
    end else begin
      $display("tb_bist_hold FAIL (%0d checks)", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("tb_bist_hold FAIL (time-out)");
    $finish;
  end

endmodule
