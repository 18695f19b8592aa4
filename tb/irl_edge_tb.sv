// Link edge testbench
module irl_edge_tb;

  import irl_pkg::*;
  import irl_bench_pkg::*;

  // Register addresses
  localparam int TOP = 8;
  localparam int TOP_SKIP = 'h000;
  localparam int TOP_DEAD = 'h001;
  localparam int TOP_LINK_UP = 'h002;
  localparam int TOP_LINK_STATE = 'h003;
  localparam int TOP_STATUS = 'h004;
  localparam int TOP_LOST_FLITS = 'h005;
  localparam int TOP_FAB_OVERRUN = 'h006;
  localparam int TOP_ID = 'h007;
  localparam int TILE_CTRL = 'h000;
  localparam int TILE_STATUS = 'h001;
  localparam int TILE_TX_MAP = 'h010;
  localparam int TILE_RX_MAP = 'h020;
  localparam int TILE_FAULT = 'h030;
  localparam int TILE_DESKEW = 'h040;
  localparam int MAP_WORDS = (TRACKS + 31) / 32;
  localparam int DESKEW_WORDS = (2 * TRACKS + 31) / 32;
  localparam logic [31:0] CTRL_TRAIN = 32'h01;
  localparam logic [31:0] CTRL_CHECK = 32'h02;
  localparam logic [31:0] CTRL_MARKER = 32'h04;
  localparam logic [31:0] CTRL_APPLY = 32'h08;
  localparam logic [31:0] CTRL_CLEAR = 32'h10;
  localparam logic [31:0] CTRL_DESKEW_OVERRIDE = 32'h20;
  localparam logic [31:0] EDGE_ID = 32'h1E1D_0010;
  localparam logic [31:0] TAP_IDCODE = 32'h0E1D_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam real TRST_NS = 80.0;

  // Clocks, all taken from scan_clk in capture mode as the block's domains are
  real core_period = 0.909;
  logic core_source = 1'b0;
  logic ring_source = 1'b0;
  logic tck_source = 1'b0;
  logic scan_clk = 1'b0;
  bit tck_running = 1'b1;
  bit core_running = 1'b1;
  bit scan_clocks = 1'b0;
  wire core_clk = scan_clocks ? scan_clk : core_source;
  wire ring_clk = scan_clocks ? scan_clk : ring_source;
  wire tck = scan_clocks ? scan_clk : tck_source;
  int cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    forever begin
      #(core_period / 2.0) core_source = core_running ? ~core_source : 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #4.0 ring_source = ~ring_source;
    end
  end

  initial begin
    #3.7;
    forever begin
      #20.0 tck_source = tck_running ? ~tck_source : 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Resets and test inputs
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic far_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic tms;
  logic tdi;
  logic tdo;

  // Seam, both directions in this block's link numbering
  logic [LINKS*TRACKS-1:0] seam_tx_track;
  logic [LINKS*TRACKS-1:0] seam_rx_track;
  logic [LINKS*TRACKS-1:0] far_rx_track;
  logic [LINKS*TRACKS-1:0] far_tx_track;
  logic [LINKS*TRACKS-1:0] far_tx_here;

  // Fabric rows on both sides
  logic [ROWS*BODY_W-1:0] fab_tx_flit;
  logic [ROWS-1:0] fab_tx_valid;
  logic [ROWS*CREDIT_W-1:0] fab_tx_credit;
  logic [ROWS*BODY_W-1:0] fab_rx_flit;
  logic [ROWS-1:0] fab_rx_valid;
  logic [ROWS*CREDIT_W-1:0] fab_rx_credit;
  logic [ROWS*BODY_W-1:0] far_fab_tx_flit;
  logic [ROWS-1:0] far_fab_tx_valid;
  logic [ROWS*CREDIT_W-1:0] far_fab_tx_credit;
  logic [ROWS*BODY_W-1:0] far_fab_rx_flit;
  logic [ROWS-1:0] far_fab_rx_valid;
  logic [ROWS*CREDIT_W-1:0] far_fab_rx_credit;

  // Host port
  logic ring_req_valid;
  logic ring_req_ready;
  logic ring_req_write;
  logic [13:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;

  irl_edge dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .tck(tck),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seam_tx_track(seam_tx_track),
    .seam_rx_track(seam_rx_track),
    .fab_tx_flit(fab_tx_flit),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_credit(fab_tx_credit),
    .fab_rx_flit(fab_rx_flit),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_credit(fab_rx_credit),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error)
  );

  irl_fabric_model #(.SIDE(1'b0), .NAME("near fabric")) u_near (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(cycle),
    .tx_flit(fab_tx_flit),
    .tx_valid(fab_tx_valid),
    .tx_credit(fab_tx_credit),
    .rx_flit(fab_rx_flit),
    .rx_valid(fab_rx_valid),
    .rx_credit(fab_rx_credit)
  );

  // Our link t meets far link 7 - t
  irl_seam_channel u_to_far (
    .clk(core_clk),
    .wire_in(seam_tx_track),
    .wire_out(far_rx_track)
  );

  irl_seam_channel u_from_far (
    .clk(core_clk),
    .wire_in(far_tx_here),
    .wire_out(seam_rx_track)
  );

  logic [LINKS*TRACKS-1:0] far_rx_turned;

  for (genvar t = 0; t < LINKS; t++) begin : g_turn
    assign far_rx_turned[TRACKS*(LINKS-1-t) +: TRACKS] = far_rx_track[TRACKS*t +: TRACKS];
    assign far_tx_here[TRACKS*t +: TRACKS] = far_tx_track[TRACKS*(LINKS-1-t) +: TRACKS];
  end

  irl_far_edge u_far (
    .clk(core_clk),
    .rst_n(far_rst_n),
    .cycle(cycle),
    .seam_rx(far_rx_turned),
    .seam_tx(far_tx_track),
    .fab_tx_flit(far_fab_tx_flit),
    .fab_tx_valid(far_fab_tx_valid),
    .fab_tx_credit(far_fab_tx_credit),
    .fab_rx_flit(far_fab_rx_flit),
    .fab_rx_valid(far_fab_rx_valid),
    .fab_rx_credit(far_fab_rx_credit)
  );

  irl_fabric_model #(.SIDE(1'b1), .NAME("far fabric")) u_far_fabric (
    .clk(core_clk),
    .rst_n(far_rst_n),
    .cycle(cycle),
    .tx_flit(far_fab_tx_flit),
    .tx_valid(far_fab_tx_valid),
    .tx_credit(far_fab_tx_credit),
    .rx_flit(far_fab_rx_flit),
    .rx_valid(far_fab_rx_valid),
    .rx_credit(far_fab_rx_credit)
  );

  irl_ring_host u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .req_valid(ring_req_valid),
    .req_ready(ring_req_ready),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .rsp_valid(ring_rsp_valid),
    .rsp_rdata(ring_rsp_rdata),
    .rsp_error(ring_rsp_error)
  );

  irl_tap_host u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Bench results
  string test = "workload";
  int errors = 0;
  real watchdog_ns = 200000.0;
  int skip_link = 7;
  bit [7:0] dead_links = '0;

  // Run settings: slots of our receive fabric a row, and whole cycles added to the seam both ways
  int fabric_depth = FAB_DEPTH;
  int seam_delay = 0;

  // LOST_FLITS counts from its last clear, when our fabric's gaps stood at this
  bit lost_flits_known = 1'b0;
  int lost_flits_base = 0;

  always @(negedge core_rst_n) begin
    lost_flits_known = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR: %0d ns cycle %0d: %s", $time, cycle, text);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_near.errors + u_far_fabric.errors + u_far.errors + u_ring.errors + u_tap.errors;
  endfunction

  task automatic finish_run();
    $display("%0d ns: %s: %0d ring accesses, longest response %0d ring cycles, %0d core cycles",
             $time, test, u_ring.accesses, u_ring.longest, cycle);
    $display("%s: errors bench %0d, near fabric %0d, far fabric %0d, far edge %0d, ring %0d, TAP %0d", test, errors,
             u_near.errors, u_far_fabric.errors, u_far.errors, u_ring.errors, u_tap.errors);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test, watchdog_ns));
    finish_run();
  end

  // A row with flits outstanding that delivers none for ROW_HANG cycles has hung
  localparam int ROW_HANG = 600;
  bit row_watch = 1'b0;
  int row_moved [2][ROWS];
  int unsigned row_count [2][ROWS];
  bit row_hung [2][ROWS];

  initial begin
    for (int side = 0; side < 2; side++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_hung[side][r] = 1'b0;
        row_count[side][r] = 0;
        row_moved[side][r] = 0;
      end
    end
  end

  always @(negedge core_clk) begin
    int unsigned count;
    bit waiting;
    for (int side = 0; side < 2; side++) begin
      for (int r = 0; r < ROWS; r++) begin
        count = side == 0 ? u_near.delivered[r] : u_far_fabric.delivered[r];
        waiting = side == 0 ? u_far_fabric.sent[ROWS-1-r] > u_near.expected[r] : u_near.sent[ROWS-1-r] > u_far_fabric.expected[r];
        if (!row_watch) begin
          row_hung[side][r] = 1'b0;
        end
        if (!row_watch || !waiting || count != row_count[side][r]) begin
          row_moved[side][r] = cycle;
          row_count[side][r] = count;
        end else if (cycle - row_moved[side][r] > ROW_HANG && !row_hung[side][r]) begin
          row_hung[side][r] = 1'b1;
          fail($sformatf("%s row %0d hung: no flit delivered for %0d cycles with %0d sent to it and waiting",
                         side == 0 ? "our" : "far", r, ROW_HANG,
                         side == 0 ? u_far_fabric.sent[ROWS-1-r] - u_near.expected[r] : u_near.sent[ROWS-1-r] - u_far_fabric.expected[r]));
        end
      end
    end
  end

  // Waiting
  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // Live links run on both ends: the far end is in RUN and has just taken a good frame sent in RUN
  function automatic bit all_running();
    for (int t = 0; t < LINKS; t++) begin
      if (!dead_links[t] && (u_far.link_state[LINKS-1-t] != LINK_RUN || cycle - u_far.last_good[LINKS-1-t] > 8)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_running(input int limit, input string why);
    int waited;
    waited = 0;
    while (!all_running() && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (!all_running()) begin
      fail($sformatf("%s: links not all in RUN after %0d cycles", why, limit));
    end
  endtask

  // Traffic on every row both ways
  task automatic traffic(input bit on);
    for (int r = 0; r < ROWS; r++) begin
      u_near.send_enable[r] = on;
      u_far_fabric.send_enable[r] = on;
    end
  endtask

  task automatic allow_gaps(input bit on);
    for (int r = 0; r < ROWS; r++) begin
      u_near.gaps_allowed[r] = on ? 1000 : 0;
      u_far_fabric.gaps_allowed[r] = on ? 1000 : 0;
    end
  endtask

  // Stop sending and wait for every sent flit
  task automatic drain(input int limit);
    int waited;
    bit done;
    traffic(1'b0);
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      core_cycles(1);
      waited++;
      done = 1'b1;
      for (int r = 0; r < ROWS; r++) begin
        if (u_far_fabric.expected[r] != u_near.sent[ROWS-1-r] || u_near.expected[r] != u_far_fabric.sent[ROWS-1-r]) begin
          done = 1'b0;
        end
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (u_far_fabric.expected[r] != u_near.sent[ROWS-1-r]) begin
        fail($sformatf("our row %0d: %0d flits sent, far row %0d has %0d after %0d cycles of drain",
                       ROWS - 1 - r, u_near.sent[ROWS-1-r], r, u_far_fabric.expected[r], limit));
      end
      if (u_near.expected[r] != u_far_fabric.sent[ROWS-1-r]) begin
        fail($sformatf("far row %0d: %0d flits sent, our row %0d has %0d after %0d cycles of drain",
                       ROWS - 1 - r, u_far_fabric.sent[ROWS-1-r], r, u_near.expected[r], limit));
      end
    end
    $display("%0d ns: drained in %0d cycles; delivered here %0d, there %0d; lost here %0d, there %0d", $time, waited,
             u_near.delivered_total, u_far_fabric.delivered_total, lost_sum(1'b0), lost_sum(1'b1));
    check_lost("drain");
  endtask

  // Scoreboard: every flit lost on the way was discarded and counted by its sender, each way
  task automatic check_lost(input string why);
    logic [31:0] lost_flits;
    for (int r = 0; r < ROWS; r++) begin
      if (u_near.lost[r] > u_far.discarded[ROWS-1-r]) begin
        fail($sformatf("%s: our row %0d lost %0d flits of far row %0d, but the far side discarded only %0d at its entries to DOWN",
                       why, r, u_near.lost[r], ROWS - 1 - r, u_far.discarded[ROWS-1-r]));
      end
    end
    if (lost_flits_known) begin
      ring_read(TOP, TOP_LOST_FLITS, lost_flits);
      if (lost_sum(1'b1) - lost_flits_base > int'(lost_flits[15:0])) begin
        fail($sformatf("%s: the far fabric lost %0d of our flits since LOST_FLITS was cleared, which counts %0d",
                       why, lost_sum(1'b1) - lost_flits_base, lost_flits[15:0]));
      end
    end
  endtask

  function automatic int lost_sum(input bit far_side);
    int sum;
    sum = 0;
    for (int r = 0; r < ROWS; r++) begin
      sum += far_side ? int'(u_far_fabric.lost[r]) : int'(u_near.lost[r]);
    end
    return sum;
  endfunction

  // Ring shorthands
  task automatic ring_write(input int target, input int address, input logic [31:0] data);
    u_ring.write(target, address, data);
  endtask

  task automatic ring_read(input int target, input int address, output logic [31:0] data);
    u_ring.read(target, address, data);
  endtask

  task automatic expect_reg(input int target, input int address, input logic [31:0] mask, input logic [31:0] value, input string name);
    u_ring.expect_read(target, address, mask, value, name);
  endtask

  function automatic logic [15:0] running_state();
    logic [15:0] state;
    for (int t = 0; t < LINKS; t++) begin
      state[2*t +: 2] = dead_links[t] ? LINK_DOWN : LINK_RUN;
    end
    return state;
  endfunction

  // Power-on: every reset at once, long enough for each
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    far_rst_n = 1'b0;
    #100.0;
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    far_rst_n = 1'b1;
    lost_flits_known = 1'b1;
    lost_flits_base = lost_sum(1'b1);
    $display("%0d ns: resets released", $time);
  endtask

  // Take the maps into the core again after a core reset, as the host must
  task automatic apply_all(input bit wait_done);
    logic [31:0] status;
    int polls;
    for (int t = 0; t < LINKS; t++) begin
      ring_write(t, TILE_CTRL, CTRL_APPLY);
    end
    for (int t = 0; t < LINKS && wait_done; t++) begin
      polls = 0;
      do begin
        ring_read(t, TILE_STATUS, status);
        polls++;
      end while (status[0] && polls < 40);
      if (status[0] || status[1]) begin
        fail($sformatf("tile %0d: APPLY after core reset leaves STATUS %h", t, status));
      end
    end
  endtask

  // Write the skip link on both sides, this side first, so that a retire starts here while the rows run
  task automatic write_skip(input int u);
    skip_link = u;
    ring_write(TOP, TOP_SKIP, 32'h8 | 32'(u));
    u_far.write_skip(LINKS - 1 - u);
  endtask

  // Reset, check the rows stay stopped, then start them
  task automatic bring_up(input int u);
    power_on();
    start_rows(u);
  endtask

  task automatic start_rows(input int u);
    u_near.expect_stopped = 1'b1;
    expect_reg(TOP, TOP_ID, '1, EDGE_ID, "ID");
    u_far.write_skip(LINKS - 1 - u);
    traffic(1'b1);
    core_cycles(100);
    u_near.expect_stopped = 1'b0;
    skip_link = u;
    ring_write(TOP, TOP_SKIP, 32'h8 | 32'(u));
    wait_running(2000, "bring-up");
    expect_reg(TOP, TOP_LINK_STATE, 32'hFFFF, 32'(running_state()), "LINK_STATE");
    expect_reg(TOP, TOP_SKIP, 32'hF, 32'h8 | 32'(u), "SKIP");
    $display("%0d ns: links running with skip link %0d", $time, u);
  endtask

  // Core reset of this block at its minimum length, with a probe flit in the first cycle after
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    u_near.probe_request[0] = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
  endtask

  // A host request in the first cycle after ring reset is held off, then served
  task automatic first_request_after_ring_reset();
    logic [31:0] rdata;
    bit error;
    @(negedge ring_clk);
    u_ring.access(1'b0, TOP, TOP_ID, '0, rdata, error, 1'b1);
    if (error || rdata != EDGE_ID) begin
      fail($sformatf("first request after ring reset read ID %h error %0d", rdata, error));
    end
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] captured;
    logic [3:0] ir;
    u_tap.shift_ir(IR_IDCODE, ir);
    u_tap.shift_dr('0, 32, captured);
    if (captured[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE %s reads %h; expected %h", when, captured[31:0], TAP_IDCODE));
    end
  endtask

  // Sums of the far model's counters
  function automatic int far_bad();
    int sum;
    sum = 0;
    for (int link = 0; link < LINKS; link++) begin
      sum += u_far.bad_frames[link];
    end
    return sum;
  endfunction

  function automatic int far_downs();
    int sum;
    sum = 0;
    for (int link = 0; link < LINKS; link++) begin
      sum += u_far.down_events[link];
    end
    return sum;
  endfunction

  // Workload: every row busy both ways and the spare link carrying filler
  task automatic run_workload();
    int window;
    int unsigned near_start;
    int unsigned far_start;
    int filler_start;
    real toward_far;
    real from_far;
    real payload;
    int naks_taken;
    int replays_taken;
    int naks_sent;
    int replays_sent;
    int bad;
    bring_up(7);
    core_cycles(400);
    naks_taken = u_far.naks_taken;
    replays_taken = u_far.replays_taken;
    naks_sent = u_far.naks_sent;
    replays_sent = u_far.replays_sent;
    bad = far_bad();
    near_start = u_near.delivered_total;
    far_start = u_far_fabric.delivered_total;
    filler_start = u_far.data_taken[0];
    window = 2000;
    latency_window = 1'b1;
    $display("%0d ns: measuring over %0d cycles", $time, window);
    core_cycles(window);
    latency_window = 1'b0;
    toward_far = real'(u_far_fabric.delivered_total - far_start) * BODY_W / (window * core_period);
    from_far = real'(u_near.delivered_total - near_start) * BODY_W / (window * core_period);
    payload = toward_far < from_far ? toward_far : from_far;
    $display("payload toward the far side %0.1f Gb/s, from it %0.1f Gb/s", toward_far, from_far);
    $display("latency samples %0d fabric to seam, %0d seam to fabric", u_far.latency_samples, u_near.latency_samples);
    $display("FIGURE payload_gbps %0.1f", payload);
    $display("FIGURE fabric_to_seam_cycles %0d", u_far.max_fabric_to_seam);
    $display("FIGURE seam_to_fabric_cycles %0d", u_near.max_latency);
    if (u_far.latency_samples == 0 || u_near.latency_samples == 0) begin
      fail("no latency samples in the window");
    end
    if (u_far.max_fabric_to_seam > 7 || u_near.max_latency > 7) begin
      fail($sformatf("latency over 7 cycles: fabric to seam %0d, seam to fabric %0d", u_far.max_fabric_to_seam, u_near.max_latency));
    end
    if (u_far.data_taken[0] - filler_start < window / 2) begin
      fail($sformatf("spare link carried %0d filler frames in %0d cycles", u_far.data_taken[0] - filler_start, window));
    end
    if (u_far.naks_taken != naks_taken || u_far.replays_taken != replays_taken || far_bad() != bad) begin
      fail($sformatf("without an injected error the far side saw %0d NAKs, %0d REPLAYs, %0d bad frames",
                     u_far.naks_taken - naks_taken, u_far.replays_taken - replays_taken, far_bad() - bad));
    end
    if (u_far.naks_sent != naks_sent || u_far.replays_sent != replays_sent) begin
      fail($sformatf("without an injected error the far side sent %0d NAKs and %0d REPLAYs",
                     u_far.naks_sent - naks_sent, u_far.replays_sent - replays_sent));
    end
    link_up_in_traffic();
    drain(600);
  endtask

  // Send two row links through link-up at full load, one from our host and one from the far side. Only the frames
  // that the far side held at the DOWN may be lost, and it discards and counts them; every flit sent after is delivered.
  task automatic link_up_in_traffic();
    int unsigned lost_before;
    allow_gaps(1'b1);
    row_watch = 1'b1;
    $display("%0d ns: our host sends link 3, carrying our row 3, through link-up at full load", $time);
    lost_before = u_near.lost[3];
    ring_write(TOP, TOP_LINK_UP, 32'h08);
    wait_running(2000, "link-up of link 3 at full load");
    core_cycles(300);
    $display("%0d ns: our row 3 lost %0d flits; the far side has discarded %0d of its row 3", $time,
             u_near.lost[3] - lost_before, u_far.discarded[3]);
    check_lost("link-up of link 3 at full load");

    $display("%0d ns: the far side sends our link 5, carrying our row 5, through link-up at full load", $time);
    lost_before = u_near.lost[5];
    u_far.link_up(LINKS - 1 - 5);
    wait_running(2000, "far link-up of link 5 at full load");
    core_cycles(300);
    $display("%0d ns: our row 5 lost %0d flits; the far side has discarded %0d of its row 1", $time,
             u_near.lost[5] - lost_before, u_far.discarded[1]);
    check_lost("far link-up of link 5 at full load");
    row_watch = 1'b0;
    allow_gaps(1'b0);
  endtask

  // Every row loses its credits and fills its holding register, so each link refuses every frame, and the far side
  // resends from the refused one again and again, with DATA straight after each REPLAY. A slot that the fabric then
  // frees takes the held flit, which leaves room for one frame. The REPLAY is judged while the receiver drops, so it
  // takes no room, and the frame after it must be taken: the link's NAKs move on by exactly one sequence. Each row
  // frees a slot twice, one cycle apart against the NAK that the far side has just taken, so that the REPLAY meets
  // the free slot at both parities of the ready pattern.
  task automatic free_one_slot(input int r, input int delay);
    int naks;
    int waited;
    logic [5:0] first_seq;
    naks = u_far.naks_on[LINKS-1-r];
    waited = 0;
    while (u_far.naks_on[LINKS-1-r] == naks && waited < 100) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(delay);
    first_seq = u_far.nak_seq[LINKS-1-r];
    naks = u_far.naks_on[LINKS-1-r];
    u_near.credit_stall[r] = 1'b0;
    core_cycles(1);
    u_near.credit_stall[r] = 1'b1;
    core_cycles(70);
    if (u_far.naks_on[LINKS-1-r] - naks < 2 || u_far.nak_seq[LINKS-1-r] != first_seq + 6'd1) begin
      fail($sformatf("link %0d with room for one flit: NAKs moved from sequence %0d to %0d in %0d NAKs; one frame must be taken",
                     r, first_seq, u_far.nak_seq[LINKS-1-r], u_far.naks_on[LINKS-1-r] - naks));
    end
  endtask

  task automatic free_two_slots(input int r);
    free_one_slot(r, 2);
    free_one_slot(r, 3);
  endtask

  task automatic check_one_slot();
    for (int r = 0; r < ROWS; r++) begin
      u_near.credit_stall[r] = 1'b1;
    end
    core_cycles(100);
    fork
      free_two_slots(0);
      free_two_slots(1);
      free_two_slots(2);
      free_two_slots(3);
      free_two_slots(4);
      free_two_slots(5);
      free_two_slots(6);
    join
    for (int r = 0; r < ROWS; r++) begin
      u_near.credit_stall[r] = 1'b0;
    end
    $display("%0d ns: two single free slots checked on every row", $time);
  endtask

  // Behind a seam a whole cycle longer, a frame that our receiver refuses comes back after a round trip that is a
  // multiple of three cycles, the period of a ready pattern that repeats whether frames arrive or not. The frame
  // must still be taken: against the free slot of a shallow fabric, and after a retire's switch on a deep one.
  task automatic run_resend_phase();
    int naks;

    // Far rows at a tenth of full load, so that a working edge drains them through one slot. The far senders send
    // DATA straight after a REPLAY, then leave a slot between them as this edge's own sender does, which moves the
    // resent frame by a cycle against the ready pattern.
    for (int gap = 0; gap < 2; gap++) begin
      $display("%0d ns: our receive fabric has %0d slots a row, seam %0d cycles longer, %0d slots after a REPLAY", $time,
               fabric_depth, seam_delay, gap);
      u_far_fabric.send_percent = 10;
      u_far.replay_gap = gap;
      bring_up(7);
      row_watch = 1'b1;
      core_cycles(700);
      if (gap == 0) begin
        row_watch = 1'b0;
        check_one_slot();
        row_watch = 1'b1;
      end
      drain(1500);
      row_watch = 1'b0;
    end
    u_far.replay_gap = 0;

    // Far senders without a backlog, each leaving three slots after a MARKER, so that the last frame before a
    // step's marker arrives while our receiver has the switch pending
    $display("%0d ns: retire from skip link 0 to 7, far rows at three quarters load, %0d slots a row", $time, FAB_DEPTH);
    u_near.depth = FAB_DEPTH;
    u_far_fabric.send_percent = 75;
    bring_up(0);
    row_watch = 1'b1;
    core_cycles(200);
    naks = u_far.naks_taken;
    u_far.check_fields = 1'b0;
    u_far.marker_gap = 3;
    write_skip(7);
    wait_retire("retire from skip link 0 to 7");
    u_far.marker_gap = 0;
    core_cycles(200);
    u_far.check_fields = 1'b1;
    $display("%0d ns: our receivers asked for %0d replays in the retire's 7 steps", $time, u_far.naks_taken - naks);
    drain(1500);
    row_watch = 1'b0;
  endtask

  // Dead track sets and skew, by direction (0 toward the far side) and link
  tracks_t stuck_one [2][LINKS];
  tracks_t stuck_zero [2][LINKS];
  tracks_t noisy [2][LINKS];
  int base_dead [SPARES] = '{0, 1, 2, 37, 64, 100, 143, 144, 145, 146, 200, 255, 256, 271, 286, 287};

  function automatic int skew_of(input int direction, input int link, input int track);
    if (track == 3) begin
      return 2;
    end
    if (track == 4) begin
      return 0;
    end
    return int'(mix(32'(direction * 100000 + link * 1000 + track)) % 3);
  endfunction

  task automatic set_up_channels();
    int track;
    for (int direction = 0; direction < 2; direction++) begin
      for (int link = 0; link < LINKS; link++) begin
        stuck_one[direction][link] = '0;
        stuck_zero[direction][link] = '0;
        noisy[direction][link] = '0;
        if ((direction == 0 && (link == 2 || link == 5)) || (direction == 1 && (link == 1 || link == 6))) begin
          for (int k = 0; k < SPARES; k++) begin
            track = (base_dead[k] + 7 * link + 3 * direction) % TRACKS;
            if (k % 2 == 0) begin
              stuck_one[direction][link][track] = 1'b1;
            end else if (k % 4 == 1) begin
              stuck_zero[direction][link][track] = 1'b1;
            end else begin
              noisy[direction][link][track] = 1'b1;
            end
          end
        end
        for (int i = 0; i < TRACKS; i++) begin
          if (direction == 0) begin
            u_to_far.set_delay(link, i, skew_of(direction, link, i));
          end else begin
            u_from_far.set_delay(link, i, skew_of(direction, link, i));
          end
        end
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      u_to_far.stuck_mask[link] = stuck_one[0][link] | stuck_zero[0][link];
      u_to_far.stuck_value[link] = stuck_one[0][link];
      u_to_far.noise_mask[link] = noisy[0][link];
      u_from_far.stuck_mask[link] = stuck_one[1][link] | stuck_zero[1][link];
      u_from_far.stuck_value[link] = stuck_one[1][link];
      u_from_far.noise_mask[link] = noisy[1][link];
    end
  endtask

  task automatic read_words(input int target, input int first, input int count, output tracks_t bits);
    logic [31:0] word;
    logic [32*MAP_WORDS-1:0] all;
    all = '0;
    for (int w = 0; w < count; w++) begin
      ring_read(target, first + w, word);
      all[32*w +: 32] = word;
    end
    bits = all[TRACKS-1:0];
  endtask

  task automatic write_words(input int target, input int first, input tracks_t bits);
    logic [32*MAP_WORDS-1:0] all;
    all = '0;
    all[TRACKS-1:0] = bits;
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_write(target, first + w, all[32*w +: 32]);
    end
  endtask

  // After a ring reset the maps read 0, so only the words with a dead track are written
  task automatic write_nonzero_words(input int target, input int first, input tracks_t bits);
    logic [32*MAP_WORDS-1:0] all;
    all = '0;
    all[TRACKS-1:0] = bits;
    for (int w = 0; w < MAP_WORDS; w++) begin
      if (all[32*w +: 32] != '0) begin
        ring_write(target, first + w, all[32*w +: 32]);
      end
    end
  endtask

  task automatic wait_apply(input int t, input int count, input bit map_error);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(t, TILE_STATUS, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0]) begin
      fail($sformatf("tile %0d: APPLY_BUSY still 1", t));
    end
    if (status[1] != map_error) begin
      fail($sformatf("tile %0d: MAP_ERROR %0d, expected %0d", t, status[1], map_error));
    end
    if (count >= 0 && int'(status[15:8]) != count) begin
      fail($sformatf("tile %0d: APPLY_COUNT %0d, expected %0d", t, status[15:8], count));
    end
  endtask

  // Compare fault bits with what was injected; stuck-at-0 shows only at the marker
  function automatic void check_faults(input string who, input tracks_t found, input tracks_t one, input tracks_t zero,
                                       input tracks_t noise, input bit final_round);
    tracks_t must;
    tracks_t may;
    tracks_t missed;
    tracks_t extra;
    string names;
    must = one | noise | (final_round ? zero : '0);
    may = must | zero;
    missed = must & ~found;
    extra = found & ~may;
    if (missed != '0) begin
      names = "";
      for (int i = 0; i < TRACKS; i++) begin
        if (missed[i]) begin
          names = {names, $sformatf(" %0d (%s)", i, one[i] ? "stuck at 1" : (zero[i] ? "stuck at 0" : "noisy"))};
        end
      end
      fail($sformatf("%s: %0d faulty tracks without a fault bit:%s", who, $countones(missed), names));
    end
    if (extra != '0) begin
      names = "";
      for (int i = 0; i < TRACKS && $countones(extra & ((tracks_t'(1) << i) - 1)) < 8; i++) begin
        if (extra[i]) begin
          names = {names, $sformatf(" %0d", i)};
        end
      end
      fail($sformatf("%s: %0d working tracks with a fault bit, first:%s", who, $countones(extra), names));
    end
  endfunction

  // Our marker as the far receiver sees it: 16 zeros or more, one 1, then zeros while TRAIN holds
  function automatic void check_marker_shape(input int t, input tracks_t faulty);
    tracks_t wrong;
    wrong = u_far.marker_short[LINKS-1-t] & ~faulty;
    if (wrong != '0) begin
      fail($sformatf("link %0d: %0d transmit tracks sent their marker 1 after fewer than 16 zeros", t, $countones(wrong)));
    end
    wrong = u_far.marker_extra[LINKS-1-t] & ~faulty;
    if (wrong != '0) begin
      fail($sformatf("link %0d: %0d transmit tracks sent a second marker 1 while TRAIN was set", t, $countones(wrong)));
    end
  endfunction

  // Check that every live transmit track is the same number of steps from its own PRBS-7 seed
  function automatic void check_prbs_phase(input int t, input tracks_t faulty);
    int steps;
    int phase [TRACKS];
    int votes [127];
    int common;
    int wrong;
    string names;
    for (int n = 0; n < 127; n++) begin
      votes[n] = 0;
    end
    for (int i = 0; i < TRACKS; i++) begin
      steps = u_far.prbs_steps(LINKS - 1 - t, i);
      phase[i] = steps < 0 ? -1 : (steps + u_to_far.delay_of(t, i)) % 127;
      if (!faulty[i] && phase[i] >= 0) begin
        votes[phase[i]]++;
      end
    end
    common = 0;
    for (int n = 1; n < 127; n++) begin
      if (votes[n] > votes[common]) begin
        common = n;
      end
    end
    wrong = 0;
    names = "";
    for (int i = 0; i < TRACKS; i++) begin
      if (!faulty[i] && phase[i] != common) begin
        wrong++;
        if (wrong <= 4) begin
          names = {names, $sformatf(" track %0d at step %0d;", i, phase[i])};
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("link %0d: %0d transmit tracks out of phase with the others (step %0d from the seed):%s", t, wrong, common, names));
    end
  endfunction

  // DESKEW of every live receive track, and the far side's trained delays of our transmit tracks
  task automatic check_deskew(input int t, input tracks_t rx_map, input tracks_t tx_map);
    logic [31:0] word;
    int wrong;
    int latest;
    int expected;
    string names;
    wrong = 0;
    names = "";
    latest = 0;
    for (int i = 0; i < TRACKS; i++) begin
      if (!rx_map[i] && u_from_far.delay_of(t, i) > latest) begin
        latest = u_from_far.delay_of(t, i);
      end
    end
    for (int w = 0; w < DESKEW_WORDS; w++) begin
      ring_read(t, TILE_DESKEW + w, word);
      for (int k = 0; k < 16; k++) begin
        if (16 * w + k < TRACKS && !rx_map[16*w+k]) begin
          expected = latest - u_from_far.delay_of(t, 16 * w + k);
          if (int'(word[2*k +: 2]) != expected) begin
            wrong++;
            if (wrong <= 4) begin
              names = {names, $sformatf(" track %0d reads %0d, needs %0d;", 16 * w + k, word[2*k +: 2], expected)};
            end
          end
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("tile %0d: DESKEW wrong on %0d live tracks:%s", t, wrong, names));
    end
    wrong = 0;
    names = "";
    latest = 0;
    for (int i = 0; i < TRACKS; i++) begin
      if (!tx_map[i] && u_to_far.delay_of(t, i) > latest) begin
        latest = u_to_far.delay_of(t, i);
      end
    end
    for (int i = 0; i < TRACKS; i++) begin
      if (!tx_map[i] && int'(u_far.trained_delay[LINKS-1-t][i]) != latest - u_to_far.delay_of(t, i)) begin
        wrong++;
        if (wrong <= 4) begin
          names = {names, $sformatf(" track %0d %0d from the latest, skew gives %0d;", i, u_far.trained_delay[LINKS-1-t][i],
                                    latest - u_to_far.delay_of(t, i))};
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("link %0d: our markers arrived out of line on %0d live transmit tracks:%s", t, wrong, names));
    end
  endtask

  // Training both sides over the ring, then traffic over the repaired links
  task automatic run_training();
    tracks_t found;
    tracks_t near_rx_map [LINKS];
    tracks_t near_tx_map [LINKS];
    tracks_t map_check;
    tracks_t too_many;
    logic [31:0] status;
    int applies [LINKS];
    bit any_late;
    int round;
    int naks;
    set_up_channels();
    power_on();
    expect_reg(TOP, TOP_ID, '1, EDGE_ID, "ID");
    for (int t = 0; t < LINKS; t++) begin
      near_rx_map[t] = '0;
      near_tx_map[t] = '0;
      applies[t] = 0;
      expect_reg(t, TILE_CTRL, '1, 32'h0, $sformatf("tile %0d CTRL after reset", t));
    end

    // A map with one dead track too many is refused
    too_many = '0;
    for (int i = 0; i <= SPARES; i++) begin
      too_many[3 * i] = 1'b1;
    end
    write_words(0, TILE_TX_MAP, too_many);
    read_words(0, TILE_TX_MAP, MAP_WORDS, map_check);
    if (map_check != too_many) begin
      fail("tile 0 TX_MAP does not read back what was written");
    end
    ring_write(0, TILE_CTRL, CTRL_APPLY);
    wait_apply(0, -1, 1'b1);
    write_words(0, TILE_TX_MAP, '0);
    ring_read(0, TILE_STATUS, status);
    applies[0] = int'(status[15:8]);

    round = 0;
    do begin
      $display("%0d ns: training round %0d", $time, round);

      // Markers hold their tracks at 0 until TRAIN clears, so a new round clears it first
      for (int t = 0; t < LINKS; t++) begin
        if (round > 0) begin
          ring_write(t, TILE_CTRL, 32'h0);
        end
        ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CLEAR);
      end
      for (int link = 0; link < LINKS; link++) begin
        u_far.set_train(link, 1'b0);
        u_far.set_train(link, 1'b1);
        u_far.fault[link] = '0;
      end
      core_cycles(20);
      for (int t = 0; t < LINKS; t++) begin
        ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CHECK);
      end
      for (int link = 0; link < LINKS; link++) begin
        u_far.start_check(link);
      end
      core_cycles(300);
      for (int t = 0; t < LINKS; t++) begin
        check_prbs_phase(t, stuck_one[0][t] | stuck_zero[0][t] | noisy[0][t]);
        ring_write(t, TILE_CTRL, CTRL_TRAIN);
      end
      for (int link = 0; link < LINKS; link++) begin
        u_far.check[link] = 1'b0;
      end
      $display("%0d ns: checked the tracks and their PRBS phase, reading fault bits", $time);

      // Faults become dead tracks on both ends of each direction
      for (int t = 0; t < LINKS; t++) begin
        read_words(t, TILE_FAULT, MAP_WORDS, found);
        check_faults($sformatf("our receive tracks of link %0d after CHECK", t), found, stuck_one[1][t], stuck_zero[1][t], noisy[1][t], 1'b0);
        near_rx_map[t] = near_rx_map[t] | found;
        check_faults($sformatf("our transmit tracks of link %0d after CHECK", t), u_far.fault[LINKS-1-t], stuck_one[0][t], stuck_zero[0][t], noisy[0][t], 1'b0);
        found = u_far.silent[LINKS-1-t] & ~(stuck_one[0][t] | stuck_zero[0][t] | noisy[0][t]);
        if (found != '0) begin
          fail($sformatf("link %0d: %0d transmit tracks sent a constant during TRAIN, no PRBS-7", t, $countones(found)));
        end
        near_tx_map[t] = near_tx_map[t] | u_far.fault[LINKS-1-t];
        if (near_rx_map[t] != '0) begin
          write_words(t, TILE_RX_MAP, near_rx_map[t]);
        end
        if (near_tx_map[t] != '0) begin
          write_words(t, TILE_TX_MAP, near_tx_map[t]);
        end
        u_far.host_tx_map[LINKS-1-t] = near_rx_map[t];
        u_far.host_rx_map[LINKS-1-t] = near_tx_map[t];
      end

      // Markers both ways
      for (int link = 0; link < LINKS; link++) begin
        u_far.clear_arrivals(link);
        u_far.start_marker(link);
      end
      for (int t = 0; t < LINKS; t++) begin
        ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_MARKER);
      end
      core_cycles(60);
      any_late = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        u_far.learn_delays(link);
        check_marker_shape(LINKS - 1 - link, stuck_one[0][LINKS-1-link] | stuck_zero[0][LINKS-1-link] | noisy[0][LINKS-1-link]);
        if (u_far.late[link]) begin
          any_late = 1'b1;
          near_tx_map[LINKS-1-link] = near_tx_map[LINKS-1-link] | u_far.fault[link];
        end
      end
      for (int t = 0; t < LINKS; t++) begin
        ring_read(t, TILE_STATUS, status);
        if (!status[3]) begin
          fail($sformatf("tile %0d: MARKER_SEEN is 0 after the far markers", t));
        end
        if (status[2]) begin
          any_late = 1'b1;
          read_words(t, TILE_FAULT, MAP_WORDS, found);
          $display("%0d ns: tile %0d reports LATE; %0d tracks marked dead", $time, t, $countones(found | near_rx_map[t]));
          near_rx_map[t] = near_rx_map[t] | found;
        end
      end
      round++;
    end while (any_late && round < 3);

    // Every injected fault is now dead, and no working track
    for (int t = 0; t < LINKS; t++) begin
      check_faults($sformatf("our receive map of link %0d", t), near_rx_map[t], stuck_one[1][t], stuck_zero[1][t], noisy[1][t], 1'b1);
      check_faults($sformatf("our transmit map of link %0d", t), near_tx_map[t], stuck_one[0][t], stuck_zero[0][t], noisy[0][t], 1'b1);
    end

    $display("%0d ns: maps written; applying", $time);

    // Apply, start the links and run traffic over the repaired tracks
    for (int t = 0; t < LINKS; t++) begin
      ring_write(t, TILE_CTRL, CTRL_APPLY);
    end
    for (int link = 0; link < LINKS; link++) begin
      u_far.set_train(link, 1'b0);
      u_far.apply(link);
    end
    for (int t = 0; t < LINKS; t++) begin
      wait_apply(t, applies[t] + 1, 1'b0);
    end

    // Trained delays against the skew, over live tracks; DESKEW reads the delay in use, so only after APPLY
    for (int t = 0; t < LINKS; t++) begin
      check_deskew(t, near_rx_map[t], near_tx_map[t]);
    end
    $display("%0d ns: deskew checked", $time);
    ring_write(TOP, TOP_LINK_UP, 32'hFF);
    for (int link = 0; link < LINKS; link++) begin
      u_far.link_up(link);
    end
    write_skip(7);
    traffic(1'b1);
    wait_running(2000, "after training");
    core_cycles(200);
    for (int link = 0; link < LINKS; link++) begin
      u_far.bad_frames[link] = 0;
    end
    naks = u_far.naks_taken;
    core_cycles(600);
    if (far_bad() != 0 || u_far.naks_taken != naks) begin
      fail($sformatf("after training the far side saw %0d bad frames and %0d NAKs", far_bad(), u_far.naks_taken - naks));
    end
    drain(800);

    // New skew on the receive tracks of two links, set by the host as deskew overrides instead of training
    override_deskew(0, near_rx_map[0]);
    override_deskew(6, near_rx_map[6]);
  endtask

  // Write every DESKEW word of a tile, apply with DESKEW_OVERRIDE, read the delays back and run traffic over them.
  // Tracks that need 2 take 3 on every other track, which must count as 2.
  task automatic override_deskew(input int t, input tracks_t dead);
    logic [32*DESKEW_WORDS-1:0] words;
    logic [31:0] word;
    logic [31:0] status;
    int skew [TRACKS];
    int written [TRACKS];
    int latest;
    int wrong;
    int naks;
    string names;
    $display("%0d ns: deskew overrides on tile %0d", $time, t);
    latest = 0;
    for (int i = 0; i < TRACKS; i++) begin
      skew[i] = (skew_of(1, t, i) + 2) % 3;
      u_from_far.set_delay(t, i, skew[i]);
      if (!dead[i] && skew[i] > latest) begin
        latest = skew[i];
      end
    end
    words = '0;
    for (int i = 0; i < TRACKS; i++) begin
      written[i] = dead[i] ? i % 4 : latest - skew[i];
      if (written[i] == 2 && i % 2 == 1) begin
        written[i] = 3;
      end
      words[2*i +: 2] = 2'(written[i]);
    end
    for (int w = 0; w < DESKEW_WORDS; w++) begin
      ring_write(t, TILE_DESKEW + w, words[32*w +: 32]);
    end
    ring_read(t, TILE_STATUS, status);
    ring_write(t, TILE_CTRL, CTRL_DESKEW_OVERRIDE | CTRL_APPLY);
    wait_apply(t, int'(status[15:8]) + 1, 1'b0);

    // DESKEW reads the delay in use, which is the override
    wrong = 0;
    names = "";
    for (int w = 0; w < DESKEW_WORDS; w++) begin
      ring_read(t, TILE_DESKEW + w, word);
      for (int k = 0; k < 16 && 16 * w + k < TRACKS; k++) begin
        if (int'(word[2*k +: 2]) != (written[16*w+k] > 2 ? 2 : written[16*w+k])) begin
          wrong++;
          if (wrong <= 4) begin
            names = {names, $sformatf(" track %0d reads %0d, written %0d;", 16 * w + k, word[2*k +: 2], written[16*w+k])};
          end
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("tile %0d: DESKEW after an override APPLY wrong on %0d tracks:%s", t, wrong, names));
    end

    // Frames over the overridden delays
    ring_write(TOP, TOP_LINK_UP, 32'(1) << t);
    u_far.link_up(LINKS - 1 - t);
    traffic(1'b1);
    wait_running(2000, $sformatf("deskew override on tile %0d", t));
    core_cycles(100);
    naks = u_far.naks_taken;
    core_cycles(300);
    if (u_far.naks_taken != naks) begin
      fail($sformatf("tile %0d: %0d NAKs over the overridden delays", t, u_far.naks_taken - naks));
    end
    drain(800);
  endtask

  // Dead track places for the repair rounds: both ends, the last frame positions, above bit 271 and in pairs
  int repair_places [SPARES+1] = '{0, 287, 271, 272, 237, 1, 286, 270, 143, 144, 213, 255, 256, 2, 100, 285, 64};
  localparam int REPAIR_ROUNDS = 4;

  // Dead tracks of one direction of one tile: none in the first two rounds, SPARES in the third, 0 to 15 in the last.
  // The third round puts its dead tracks on alternate tracks low on the bus, so that the live tracks between them
  // meet every dead count from 1 to SPARES and every select position of every level is written.
  function automatic tracks_t repair_map(input int round, input int direction, input int t);
    tracks_t map;
    int count;
    int first;
    map = '0;
    if (round == 2) begin
      for (int k = 0; k < SPARES; k++) begin
        map[3 * t + direction + 2 * k] = 1'b1;
      end
      return map;
    end
    count = round < 2 ? 0 : (round == 2 ? SPARES : t + 8 * direction);
    first = (3 * t + 5 * direction + 7 * round) % (SPARES + 1);
    for (int k = 0; k < count; k++) begin
      map[repair_places[(first + k) % (SPARES + 1)]] = 1'b1;
    end
    return map;
  endfunction

  // The first three rounds and training give each track every skew with a latest arrival of 2; in the last the
  // dead tracks arrive latest, so the latest over live tracks is 1 on even tiles and 0 on odd ones
  function automatic int repair_skew(input int round, input int direction, input int link, input int track, input bit dead);
    if (round < 3) begin
      return (skew_of(direction, link, track) + 1 + round) % 3;
    end
    if (dead) begin
      return 2;
    end
    return link % 2 == 0 ? skew_of(direction, link, track) % 2 : 0;
  endfunction

  // Map words on both sides of every tile read back what was written
  task automatic check_map_words();
    logic [31:0] word;
    for (int t = 0; t < LINKS; t++) begin
      for (int w = 0; w < MAP_WORDS; w++) begin
        ring_write(t, TILE_TX_MAP + w, mix(32'(t * 64 + w)));
        ring_write(t, TILE_RX_MAP + w, mix(32'(t * 64 + w + 32)));
      end
    end
    for (int t = 0; t < LINKS; t++) begin
      for (int w = 0; w < MAP_WORDS; w++) begin
        ring_read(t, TILE_TX_MAP + w, word);
        if (word != mix(32'(t * 64 + w))) begin
          fail($sformatf("tile %0d TX_MAP word %0d reads %h, written %h", t, w, word, mix(32'(t * 64 + w))));
        end
        ring_read(t, TILE_RX_MAP + w, word);
        if (word != mix(32'(t * 64 + w + 32))) begin
          fail($sformatf("tile %0d RX_MAP word %0d reads %h, written %h", t, w, word, mix(32'(t * 64 + w + 32))));
        end
      end
    end
  endtask

  // Glitches before CHECK rises are not judged; every glitch once the checkers judge sets its fault bit
  localparam int EARLY_TRACK = 5;
  localparam int JUDGED_FIRST = 10;

  task automatic check_judge_start();
    tracks_t found;
    tracks_t judged;
    for (int t = 0; t < LINKS; t++) begin
      u_from_far.glitch[t][EARLY_TRACK] = 1'b1;
      ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CHECK);
    end
    for (int link = 0; link < LINKS; link++) begin
      u_far.start_check(link);
    end
    core_cycles(40);
    judged = '0;
    for (int k = 0; k < 16; k++) begin
      for (int t = 0; t < LINKS; t++) begin
        u_from_far.glitch[t][JUDGED_FIRST + k] = 1'b1;
      end
      judged[JUDGED_FIRST + k] = 1'b1;
      core_cycles(1);
    end
    core_cycles(20);
    for (int t = 0; t < LINKS; t++) begin
      ring_write(t, TILE_CTRL, CTRL_TRAIN);
    end
    for (int link = 0; link < LINKS; link++) begin
      u_far.check[link] = 1'b0;
    end
    for (int t = 0; t < LINKS; t++) begin
      read_words(t, TILE_FAULT, MAP_WORDS, found);
      if (found != judged) begin
        fail($sformatf("tile %0d: fault bits on %0d tracks after 16 glitches while judging and one before CHECK (track %0d %0d, first %0d)",
                       t, $countones(found), EARLY_TRACK, found[EARLY_TRACK], JUDGED_FIRST));
      end
      if (u_far.fault[LINKS-1-t] != '0) begin
        fail($sformatf("link %0d: the far checkers found %0d faulty transmit tracks on a clean seam", t, $countones(u_far.fault[LINKS-1-t])));
      end
      ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CLEAR);
    end

    // A clear written on its own empties the fault bits of the glitched tracks
    for (int t = 0; t < LINKS; t++) begin
      expect_reg(t, TILE_FAULT, '1, 32'h0, $sformatf("tile %0d FAULT word 0 after CLEAR", t));
    end
  endtask

  // A tile reports a far marker about 25 core cycles after it takes it, once a handshake with its ring node has
  // passed. A CHECK written in that time must not lose the arrivals that the marker recorded, so the APPLY that
  // follows, whose write also clears CHECK, still sets the trained delays. Each far marker starts at a falling ring
  // edge, and the CHECK write to its tile a ring cycle later, so that CHECK reaches the core about 13 cycles after
  // the tile takes the marker and 11 before it reports it. MARKER_SEEN then depends on the order of the two and is
  // not judged in this round.
  task automatic check_during_report();
    for (int t = 0; t < LINKS; t++) begin
      @(negedge ring_clk);
      fork
        begin
          ring_cycles(1);
          ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CHECK);
        end
        begin
          ring_cycles(t);
          u_far.start_marker(LINKS - 1 - t);
        end
      join
    end
  endtask

  // Repair rounds: maps of every size, skews, markers, APPLY, DESKEW and frames over the maps
  task automatic run_repair();
    tracks_t tx_dead [LINKS];
    tracks_t rx_dead [LINKS];
    logic [31:0] status;
    int naks;
    for (int round = 0; round < REPAIR_ROUNDS; round++) begin
      $display("%0d ns: repair round %0d", $time, round);
      power_on();
      dead_links = '0;
      for (int t = 0; t < LINKS; t++) begin
        tx_dead[t] = repair_map(round, 0, t);
        rx_dead[t] = repair_map(round, 1, t);
        for (int i = 0; i < TRACKS; i++) begin
          u_to_far.set_delay(t, i, repair_skew(round, 0, t, i, tx_dead[t][i]));
          u_from_far.set_delay(t, i, repair_skew(round, 1, t, i, rx_dead[t][i]));
        end
      end
      if (round == 0) begin
        check_map_words();
      end
      for (int t = 0; t < LINKS; t++) begin
        if (round == 0) begin
          write_words(t, TILE_TX_MAP, tx_dead[t]);
          write_words(t, TILE_RX_MAP, rx_dead[t]);
        end else begin
          write_nonzero_words(t, TILE_TX_MAP, tx_dead[t]);
          write_nonzero_words(t, TILE_RX_MAP, rx_dead[t]);
        end
        u_far.host_tx_map[LINKS-1-t] = rx_dead[t];
        u_far.host_rx_map[LINKS-1-t] = tx_dead[t];
      end

      // Train and arm the markers with a check
      for (int t = 0; t < LINKS; t++) begin
        ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CLEAR);
      end
      for (int link = 0; link < LINKS; link++) begin
        u_far.set_train(link, 1'b0);
        u_far.set_train(link, 1'b1);
        u_far.fault[link] = '0;
      end
      core_cycles(20);
      if (round == 0) begin
        check_judge_start();
      end else begin
        for (int t = 0; t < LINKS; t++) begin
          ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_CHECK);
        end
        core_cycles(30);
        for (int t = 0; t < LINKS; t++) begin
          check_prbs_phase(t, '0);
          ring_write(t, TILE_CTRL, CTRL_TRAIN);
        end
      end

      // Markers both ways; in round 1 the far markers wait for the CHECK writes below
      for (int link = 0; link < LINKS; link++) begin
        u_far.clear_arrivals(link);
        if (round != 1) begin
          u_far.start_marker(link);
        end
      end
      for (int t = 0; t < LINKS; t++) begin
        ring_write(t, TILE_CTRL, CTRL_TRAIN | CTRL_MARKER);
      end
      if (round == 1) begin
        check_during_report();
      end
      core_cycles(80);
      for (int link = 0; link < LINKS; link++) begin
        u_far.learn_delays(link);
        check_marker_shape(LINKS - 1 - link, '0);
        if (u_far.late[link]) begin
          fail($sformatf("far link %0d: a marker of ours arrived late with at most two cycles of skew", link));
        end
      end
      for (int t = 0; t < LINKS; t++) begin
        expect_reg(t, TILE_STATUS, round == 1 ? 32'h4 : 32'hC, round == 1 ? 32'h0 : 32'h8,
                   $sformatf("tile %0d MARKER_SEEN and LATE in repair round %0d", t, round));
      end

      // Apply both sides and check the delays in use
      for (int t = 0; t < LINKS; t++) begin
        ring_write(t, TILE_CTRL, CTRL_APPLY);
      end
      for (int link = 0; link < LINKS; link++) begin
        u_far.set_train(link, 1'b0);
        u_far.apply(link);
      end
      for (int t = 0; t < LINKS; t++) begin
        wait_apply(t, 1, 1'b0);
        check_deskew(t, rx_dead[t], tx_dead[t]);
      end

      // Frames over the new maps on every link both ways
      if (tx_dead[0] == '0 && rx_dead[0] == '0) begin
        continue;
      end
      ring_write(TOP, TOP_LINK_UP, 32'hFF);
      for (int link = 0; link < LINKS; link++) begin
        u_far.link_up(link);
      end
      write_skip(7);
      traffic(1'b1);
      wait_running(2000, $sformatf("repair round %0d", round));
      for (int link = 0; link < LINKS; link++) begin
        u_far.bad_frames[link] = 0;
      end
      naks = u_far.naks_taken;
      core_cycles(200);
      if (far_bad() != 0 || u_far.naks_taken != naks) begin
        fail($sformatf("repair round %0d: the far side saw %0d bad frames and %0d NAKs", round, far_bad(), u_far.naks_taken - naks));
      end
      drain(800);
    end
  endtask

  // Three bad frames in a row on every link. The receiver still finds the fourth frame at its sequence, so it asks
  // for a NAK on each bad frame and on no later one; a fourth NAK is allowed for the 24-cycle repeat, although the
  // far REPLAY comes back within RT_ACK.
  task automatic check_three_bad();
    int naks [LINKS];
    for (int t = 0; t < LINKS; t++) begin
      naks[t] = u_far.naks_on[LINKS-1-t];
      u_far.tx_burst[LINKS-1-t] = 3;
    end
    core_cycles(80);
    for (int t = 0; t < LINKS; t++) begin
      if (u_far.naks_on[LINKS-1-t] - naks[t] < 3 || u_far.naks_on[LINKS-1-t] - naks[t] > 4) begin
        fail($sformatf("link %0d: three bad frames in a row gave %0d NAKs from this block, not 3 or 4", t, u_far.naks_on[LINKS-1-t] - naks[t]));
      end
    end
    $display("%0d ns: three bad frames in a row on every link, %0d NAKs taken by the far side", $time, u_far.naks_taken);
  endtask

  // Bit errors both ways under full load
  task automatic run_errors();
    int downs;
    bring_up(7);
    core_cycles(200);
    downs = far_downs();
    u_far.rx_error_rate = 160;
    u_far.tx_error_rate = 160;
    u_far.rx_nak_hit = 50;
    u_far.tx_nak_hit = 50;
    u_far.rx_replay_hit = 20;
    u_far.tx_replay_hit = 20;
    u_far.rx_alias_every = 300;
    u_far.tx_alias_every = 300;
    u_to_far.error_rate = 40;
    u_from_far.error_rate = 40;
    for (int burst = 0; burst < 6; burst++) begin

      // Sparse flits in the second half, so that a replay catches up with the newest frame
      if (burst == 3) begin
        u_near.send_percent = 40;
        u_far_fabric.send_percent = 40;
      end
      core_cycles(500);
      u_far.rx_burst[burst % LINKS] = 5;
      u_far.tx_burst[(burst + 3) % LINKS] = 5;
      $display("%0d ns: %0d errors injected; far side took %0d NAKs %0d REPLAYs, sent %0d NAKs %0d REPLAYs", $time,
               u_far.injected, u_far.naks_taken, u_far.replays_taken, u_far.naks_sent, u_far.replays_sent);
    end
    u_far.rx_error_rate = 0;
    u_far.tx_error_rate = 0;
    u_far.rx_nak_hit = 0;
    u_far.tx_nak_hit = 0;
    u_far.rx_replay_hit = 0;
    u_far.tx_replay_hit = 0;
    u_far.rx_alias_every = 0;
    u_far.tx_alias_every = 0;
    u_to_far.error_rate = 0;
    u_from_far.error_rate = 0;

    // Rare single errors toward the far side, each followed by a second one 1 to 48 cycles after its REPLAY
    $display("%0d ns: second errors after each REPLAY", $time);
    u_far.rx_error_rate = 40;
    u_far.rx_follow_up = 1'b1;
    core_cycles(2500);
    u_far.rx_error_rate = 0;
    u_far.rx_follow_up = 1'b0;
    u_near.send_percent = 100;
    u_far_fabric.send_percent = 100;
    core_cycles(300);
    $display("%0d ns: %0d second errors after a REPLAY, %0d frames sent again compared with their first copy", $time,
             u_far.follow_ups, u_far.replays_compared);
    if (u_far.naks_taken == 0 || u_far.replays_taken == 0) begin
      fail("errors toward the far side started no NAK or REPLAY from this block");
    end
    if (u_far.follow_ups < 10 || u_far.replays_compared == 0) begin
      fail($sformatf("%0d second errors after a REPLAY and %0d frames compared when sent again", u_far.follow_ups, u_far.replays_compared));
    end
    if (far_downs() != downs) begin
      fail($sformatf("bit errors took links down %0d times", far_downs() - downs));
    end
    check_three_bad();
    drain(1500);
  endtask

  // Credits withheld on each side for a while
  task automatic run_credits();
    int waited;
    int naks;
    logic [31:0] value;
    bring_up(7);
    core_cycles(200);

    // Far fabric keeps its buffer slots; our rows fill their retry buffers
    $display("%0d ns: far fabric withholds credits", $time);
    for (int r = 0; r < ROWS; r++) begin
      u_far_fabric.credit_stall[r] = 1'b1;
    end
    waited = 0;
    while (u_near.held[2] != 0 && waited < 600) begin
      core_cycles(1);
      waited++;
    end
    if (u_near.held[2] != 0) begin
      fail("row 2 still holds credits with the far fabric stalled");
    end
    u_near.probe_request[2] = 1'b1;
    core_cycles(300);
    for (int r = 0; r < ROWS; r++) begin
      u_far_fabric.credit_stall[r] = 1'b0;
    end
    if (u_far.naks_sent == 0) begin
      fail("the far side dropped nothing while its fabric held no credit");
    end
    core_cycles(300);

    // Our fabric keeps its slots and stops draining some rows
    $display("%0d ns: near fabric withholds credits", $time);
    naks = u_far.naks_taken;
    for (int r = 0; r < ROWS; r++) begin
      u_near.credit_stall[r] = 1'b1;
      u_near.drain_enable[r] = r % 2 == 0;
    end
    core_cycles(400);
    for (int r = 0; r < ROWS; r++) begin
      u_near.credit_stall[r] = 1'b0;
      u_near.drain_enable[r] = 1'b1;
    end
    if (u_far.naks_taken == naks) begin
      fail("this block sent no NAK while its fabric held no credit");
    end
    core_cycles(300);

    // Both fabrics stop sending while holding credits
    for (int r = 0; r < ROWS; r++) begin
      u_near.send_enable[r] = r % 3 != 0;
      u_far_fabric.send_enable[r] = r % 3 != 1;
    end
    core_cycles(200);
    traffic(1'b1);
    core_cycles(200);
    drain(1500);
    expect_reg(TOP, TOP_FAB_OVERRUN, 32'hFFFF, 32'd1, "FAB_OVERRUN after one flit without a credit");
  endtask

  task automatic wait_retire(input string why);
    logic [31:0] status;
    int polls;
    bit seen_busy;
    polls = 0;
    seen_busy = 1'b0;
    do begin
      ring_read(TOP, TOP_STATUS, status);
      seen_busy = seen_busy | status[0];
      polls++;
    end while ((status[0] || u_far.retire_busy) && polls < 200);
    if (status[0] || u_far.retire_busy) begin
      fail($sformatf("%s: retire not finished (RETIRE_BUSY %0d, far %0d)", why, status[0], u_far.retire_busy));
    end
    if (!seen_busy) begin
      fail($sformatf("%s: RETIRE_BUSY never read 1", why));
    end
    $display("%0d ns: %s finished after %0d polls", $time, why, polls);
  endtask

  // Retire a link that goes DOWN as its step begins, a live link, then a dead one
  // While every copy of a marker is corrupted, it is sent again every RT_ACK + 4 cycles. The edge's registered
  // timer adds one cycle to the gap, which is allowed, since a later copy still waits for the far side to answer.
  function automatic void check_marker_repeat();
    int timed;
    timed = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (u_far.blocked_gap_max[link] > 0) begin
        timed++;
        if (u_far.blocked_gap_min[link] < RT_ACK + 4 || u_far.blocked_gap_max[link] > RT_ACK + 5) begin
          fail($sformatf("link %0d: copies of a corrupted MARKER %0d to %0d cycles apart, not %0d", LINKS - 1 - link,
                         u_far.blocked_gap_min[link], u_far.blocked_gap_max[link], RT_ACK + 4));
        end
      end
    end
    if (timed < 5) begin
      fail($sformatf("markers sent again on %0d links while their copies were corrupted; the retire moves 5", timed));
    end
  endfunction

  task automatic run_retire();
    logic [31:0] lost_flits;
    logic [31:0] lost_before;
    logic [31:0] state;
    int unsigned sent_at_dead;
    int unsigned delivered_moved;
    int undelivered;
    int lost_down;
    int lost_total;
    int polls;
    int filler_start;
    int watched;
    int downs;

    // Start with a link that goes DOWN as the step that moves its row begins
    run_retire_down();

    // Power on again for the retires of a live link and a dead one
    bring_up(7);
    u_near.send_enable[5] = 1'b0;
    u_far_fabric.send_enable[1] = 1'b0;
    u_near.send_enable[4] = 1'b0;
    u_far_fabric.send_enable[2] = 1'b0;
    core_cycles(300);

    // Restart link 4 with both of its rows idle, so that its buffer is empty at sequence 0 when the retire first
    // waits for it, as the old link of row 4 and then as the new link of row 3
    downs = u_far.down_events[LINKS-1-4];
    ring_write(TOP, TOP_LINK_UP, 32'h10);
    polls = 0;
    while (u_far.down_events[LINKS-1-4] == downs && polls < 200) begin
      core_cycles(1);
      polls++;
    end
    wait_running(2000, "link-up of the idle link 4");
    u_far_fabric.send_enable[2] = 1'b1;

    // Skip 7 to 3: rows 3 to 6 move, rows 4 and 5 idle, first markers corrupted each way
    $display("%0d ns: retire of link 3", $time);
    u_far.retire_watch = 1'b1;
    u_far.check_fields = 1'b0;
    u_far.rx_marker_hit = '1;
    u_far.tx_marker_hit = '1;
    for (int link = 0; link < LINKS; link++) begin
      u_far.clear_blocked(link);
    end
    u_far.rx_marker_block = '1;
    write_skip(3);
    wait_retire("retire of link 3");
    u_far.rx_marker_block = '0;
    check_marker_repeat();
    u_far.rx_marker_hit = '0;
    u_far.tx_marker_hit = '0;
    core_cycles(200);
    u_far.check_fields = 1'b1;
    u_near.send_enable[5] = 1'b1;
    u_near.send_enable[4] = 1'b1;
    u_far_fabric.send_enable[1] = 1'b1;
    filler_start = u_far.data_taken[LINKS-1-3];
    core_cycles(300);
    if (u_far.data_taken[LINKS-1-3] - filler_start < 150) begin
      fail($sformatf("spare link 3 carried %0d filler frames in 300 cycles after the retire", u_far.data_taken[LINKS-1-3] - filler_start));
    end
    expect_reg(TOP, TOP_SKIP, 32'hF, 32'h8 | 32'd3, "SKIP after retire");

    // Skip 3 to 2: row 2 moves to link 3, whose MARKER is corrupted three times while link 2's passes at once
    $display("%0d ns: retire of link 2 with the new link's marker held back", $time);
    u_far.clear_blocked(LINKS - 1 - 3);
    u_far.rx_row_marker_block[LINKS-1-3] = 1'b1;
    u_far.check_fields = 1'b0;
    watched = u_far.fillers_watched;
    write_skip(2);
    wait_retire("retire of link 2");
    if (u_far.blocked_copies[LINKS-1-3] < 3) begin
      fail($sformatf("the MARKER of link 3 was corrupted %0d times, not 3", u_far.blocked_copies[LINKS-1-3]));
    end
    core_cycles(200);
    u_far.check_fields = 1'b1;
    filler_start = u_far.data_taken[LINKS-1-2];
    core_cycles(300);
    if (u_far.data_taken[LINKS-1-2] - filler_start < 150) begin
      fail($sformatf("spare link 2 carried %0d filler frames in 300 cycles after the retire", u_far.data_taken[LINKS-1-2] - filler_start));
    end
    if (u_far.fillers_watched == watched) begin
      fail("no filler frame of the new spare link 2 reached the far side");
    end
    expect_reg(TOP, TOP_SKIP, 32'hF, 32'h8 | 32'd2, "SKIP after the second retire");

    // Set DEAD on the far side first, while link 6 still works and carries our row 5
    $display("%0d ns: far side sets DEAD on link 6 first", $time);
    ring_read(TOP, TOP_LOST_FLITS, lost_before);
    u_near.gaps_allowed[5] = 1;
    u_far_fabric.gaps_allowed[1] = 1;
    u_far.check_fields = 1'b0;
    dead_links = 8'h40;
    sent_at_dead = u_near.sent[5];
    u_far.write_dead(8'h02);
    core_cycles(4);
    undelivered = int'(sent_at_dead - u_far_fabric.expected[1]);

    // Expect the far DOWN frames to take our link 6 down and its held flits to be counted
    polls = 0;
    do begin
      ring_read(TOP, TOP_LINK_STATE, state);
      polls++;
    end while (state[13:12] == LINK_RUN && polls < 10);
    if (state[13:12] == LINK_RUN) begin
      fail("link 6 still in RUN here with the far side's link 6 dead");
    end
    ring_read(TOP, TOP_LOST_FLITS, lost_flits);
    lost_down = int'(lost_flits[15:0]) - int'(lost_before[15:0]);
    $display("%0d ns: our link 6 left RUN with DEAD written on the far side alone; LOST_FLITS grew by %0d, %0d flits of our row 5 undelivered",
             $time, lost_down, undelivered);
    if (undelivered == 0 || lost_down < undelivered) begin
      fail($sformatf("our link 6 went DOWN on the far side's DEAD: LOST_FLITS grew by %0d with %0d flits of our row 5 undelivered",
                     lost_down, undelivered));
    end

    // Fail link 6 both ways, then set DEAD here and retire it
    u_to_far.stuck_mask[6] = '1;
    u_from_far.stuck_mask[6] = '1;
    core_cycles(100);
    u_far.near_dead = 8'h40;
    ring_write(TOP, TOP_DEAD, 32'h40);
    write_skip(6);
    wait_retire("retire of dead link 6");
    delivered_moved = u_far_fabric.delivered[1];
    core_cycles(300);
    u_far.check_fields = 1'b1;
    if (u_far_fabric.delivered[1] - delivered_moved < 150) begin
      fail($sformatf("our row 5 delivered %0d flits in 300 cycles on its new link 5", u_far_fabric.delivered[1] - delivered_moved));
    end
    expect_reg(TOP, TOP_LINK_STATE, 32'hFFFF, 32'(running_state()), "LINK_STATE with link 6 dead");
    drain(1500);

    // Check one gap, covered by LOST_FLITS and exceeded by a round trip at most
    ring_read(TOP, TOP_LOST_FLITS, lost_flits);
    lost_total = int'(lost_flits[15:0]) - int'(lost_before[15:0]);
    $display("LOST_FLITS %0d from %0d; far fabric row 1 lost %0d in %0d gaps; far model discarded %0d, our row 5 lost %0d",
             lost_flits, lost_before, u_far_fabric.lost[1], u_far_fabric.gaps[1], u_far.lost_frames, u_near.lost[5]);
    if (u_far_fabric.gaps[1] != 1 || int'(u_far_fabric.lost[1]) < undelivered) begin
      fail($sformatf("far fabric row 1 lost %0d flits in %0d gaps; the %0d undelivered at DEAD must be lost, not sent again",
                     u_far_fabric.lost[1], u_far_fabric.gaps[1], undelivered));
    end
    if (int'(u_far_fabric.lost[1]) > lost_total || lost_total > int'(u_far_fabric.lost[1]) + RT_ACK + 2) begin
      fail($sformatf("far fabric lost %0d flits of our row 5, LOST_FLITS counts %0d", u_far_fabric.lost[1], lost_total));
    end
    if (u_near.lost[5] > u_far.lost_frames) begin
      fail($sformatf("our row 5 lost %0d flits, the far side discarded %0d", u_near.lost[5], u_far.lost_frames));
    end
  endtask

  // Our link 6 sent to DOWN by the far side as a retire starts to move our row 6 onto link 7, so
  // that the link takes flits of the row while DOWN and while its DOWN MARKER is unsent, with the
  // step running. Far fabric row 0 receives our row 6. The far model's own DOWN and step on far
  // link 1 do the same to far row 0, which our row 6 receives.
  bit down_step_watch = 1'b0;
  bit skip_taken = 1'b0;
  bit spare_stopped = 1'b0;
  int spare_last_filler = -1;
  int down_step_stop = -1;
  int down_step_entry = -1;
  int down_step_marker = -1;
  int down_step_switch = -1;
  int down_step_first = -1;
  int down_step_latency = -1;
  int unsigned down_step_highest = 0;
  int taken_at [int unsigned];
  int down_step_gap_end = -1;
  int down_step_previous = -1;
  int seam_bad = 0;
  bit far_step_open = 1'b0;
  bit far_step_held = 1'b0;
  int far_step_first = -1;
  int far_step_gap_end = -1;
  int far_step_previous = -1;

  // Note the skip write taken at the host port
  always @(posedge ring_clk) begin
    if (down_step_watch && ring_req_valid && ring_req_ready && ring_req_write && ring_req_addr == {4'(TOP), 10'(TOP_SKIP)}) begin
      skip_taken = 1'b1;
    end
  end

  // Our side is seen at the pins alone. Frames of links 6 and 7 are decoded as they leave the seam
  // pins (the maps are zero after power-on), so the DOWN, each MARKER and the end of filler all
  // show the same number of stages after the top decides them, and are compared in pin cycles.
  always @(posedge core_clk) begin
    frame_t frame;
    logic [15:0] s;
    ctrl_t c;
    int unsigned index;
    bit side;
    int row;
    if (down_step_watch) begin

      // Record when each flit of our row 6 is taken at the fabric pins
      if (fab_tx_valid[6] && flit_index(fab_tx_flit[6*BODY_W +: BODY_W], index, side, row)) begin
        taken_at[index] = cycle;
      end

      // Follow filler on spare link 7 until the step's MARKER moves row 6 onto it. The spare link
      // sends filler in every free slot and a retire stops it at once, so the cycle after the last
      // filler is the retire's first at the pins.
      frame = seam_tx_track[TRACKS*7 +: FRAME_W];
      s = syndrome(frame);
      c = unpack_control(frame[BODY_W-1:0]);
      if (s != CTRL_MASK && seq_of_syndrome[s] == 7'd64) begin
        seam_bad++;
      end else if (s != CTRL_MASK && !flit_index(frame[BODY_W-1:0], index, side, row)) begin
        if (down_step_switch < 0) begin
          spare_last_filler = cycle;
        end
      end else if (skip_taken && spare_last_filler >= 0 && !spare_stopped) begin
        spare_stopped = 1'b1;
        $display("%0d ns: spare link 7 stops its filler", $time);
      end
      if (s == CTRL_MASK && c.kind == TYPE_MARKER && c.tx_row == 3'd6 && skip_taken && down_step_switch < 0) begin
        down_step_switch = cycle;
        down_step_stop = spare_last_filler + 1;
        $display("%0d ns: link 7 sends the step's MARKER of row 6 at sequence %0d", $time, c.seq);
      end

      // Follow our link 6: its DOWN, its first MARKER since, and the flit it sends at sequence 0
      frame = seam_tx_track[TRACKS*6 +: FRAME_W];
      s = syndrome(frame);
      c = unpack_control(frame[BODY_W-1:0]);
      if (s == CTRL_MASK) begin
        if (c.state == LINK_DOWN && down_step_entry < 0) begin
          down_step_entry = cycle;
          $display("%0d ns: our link 6 sends its first DOWN frame", $time);
        end
        if (c.kind == TYPE_MARKER && down_step_entry >= 0 && down_step_marker < 0) begin
          down_step_marker = cycle;
          $display("%0d ns: our link 6 sends its first MARKER since the DOWN, row %0d at sequence %0d", $time, c.tx_row, c.seq);
        end
      end else if (seq_of_syndrome[s] == 7'd64) begin
        seam_bad++;
      end else if (flit_index(frame[BODY_W-1:0], index, side, row)) begin
        if (down_step_entry < 0 && index >= down_step_highest && taken_at.exists(index)) begin
          down_step_highest = index + 1;
          if (down_step_latency < 0 || cycle - taken_at[index] < down_step_latency) begin
            down_step_latency = cycle - taken_at[index];
          end
        end
        if (down_step_entry >= 0 && down_step_first < 0 && seq_of_syndrome[s] == 7'd0) begin
          down_step_first = int'(index);
        end
      end

      // Gaps of far fabric row 0, which receives our row 6
      if (far_fab_rx_valid[0] && flit_index(far_fab_rx_flit[0 +: BODY_W], index, side, row)) begin
        if (down_step_previous >= 0 && int'(index) > down_step_previous + 1 && int'(index) > down_step_gap_end) begin
          down_step_gap_end = int'(index);
        end
        down_step_previous = int'(index);
      end

      // Far link 1 after its DOWN, and our row 6, which receives far row 0
      if (far_step_open && far_step_first < 0 && u_far.wr_seq[1] != '0 && flit_index(u_far.retry[1][0], index, side, row)) begin
        far_step_first = int'(index);
      end
      if (far_step_open && u_far.retire_busy && u_far.step_phase == 0 && u_far.step_from[u_far.step_index] == 1
          && !u_far.marker_shown[1] && u_far.wr_seq[1] != '0) begin
        far_step_held = 1'b1;
      end
      if (fab_rx_valid[6] && flit_index(fab_rx_flit[6*BODY_W +: BODY_W], index, side, row)) begin
        if (far_step_previous >= 0 && int'(index) > far_step_previous + 1 && int'(index) > far_step_gap_end) begin
          far_step_gap_end = int'(index);
        end
        far_step_previous = int'(index);
      end
    end
  end

  // Judge the window in seam pin cycles, taking the late side of each pin view, so that a window
  // missed by a cycle or two is never counted as reached. The DOWN dates from its first DOWN frame.
  // A flit counts as held one cycle after the earliest cycle in which it could have reached the
  // seam pins, since the sender can send a flit in the cycle that writes it.
  function automatic bit down_step_reached(output int opened, output int closed);
    int held;
    opened = -1;
    closed = -1;
    if (down_step_entry < 0 || down_step_marker < 0 || down_step_switch < 0 || down_step_first < 0 || down_step_latency < 0
        || !taken_at.exists(down_step_first)) begin
      return 1'b0;
    end
    opened = down_step_entry;
    opened = down_step_stop > opened ? down_step_stop : opened;
    held = taken_at[down_step_first] + down_step_latency + 1;
    opened = held > opened ? held : opened;
    closed = down_step_marker - 1 < down_step_switch ? down_step_marker - 1 : down_step_switch;
    return opened <= closed;
  endfunction

  task automatic run_retire_down();
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    int lost_far_row;
    int lost_our_row;
    int discarded_before;
    int opened;
    int closed;
    bring_up(7);
    ring_read(TOP, TOP_LOST_FLITS, lost_before);
    core_cycles(500);

    // Skip 7 to 6 here and 0 to 1 there; take far link 1 down once our spare link stops its filler
    $display("%0d ns: retire of link 6 with its far end going DOWN as the retire starts", $time);
    u_far_fabric.gaps_allowed[0] = 1;
    u_near.gaps_allowed[6] = 1;
    u_far.check_fields = 1'b0;
    down_step_previous = int'(u_far_fabric.expected[0]) - 1;
    far_step_previous = int'(u_near.expected[6]) - 1;
    discarded_before = int'(u_far.discarded[0]);
    taken_at.delete();
    down_step_watch = 1'b1;
    fork
      begin
        wait (spare_stopped);
        u_far.link_up(LINKS - 1 - 6);
        far_step_open = 1'b1;
        $display("%0d ns: far link 1 taken DOWN, %0d flits of far row 0 discarded", $time, int'(u_far.discarded[0]) - discarded_before);
      end
    join_none
    write_skip(6);
    wait_retire("retire of link 6");
    wait_running(2000, "after the retire");
    core_cycles(300);
    u_far.check_fields = 1'b1;
    core_cycles(300);
    drain(1500);
    down_step_watch = 1'b0;
    far_step_open = 1'b0;
    u_far_fabric.gaps_allowed[0] = 0;
    u_near.gaps_allowed[6] = 0;

    // Prove the window: our link 6 held flits taken after its DOWN, with its DOWN MARKER unsent, while the step ran
    $display("our link 6 at its seam pins: filler of link 7 stopped at cycle %0d, DOWN at %0d, first MARKER since at %0d, row 6 on link 7 at %0d",
             down_step_stop, down_step_entry, down_step_marker, down_step_switch);
    $display("our row 6: first flit taken after the DOWN %0d, at the fabric pins in cycle %0d, seam pins at least %0d cycles later",
             down_step_first, taken_at.exists(down_step_first) ? taken_at[down_step_first] : -1, down_step_latency);
    if (seam_bad != 0) begin
      fail($sformatf("%0d frames at the seam pins of links 6 and 7 were neither CONTROL nor DATA", seam_bad));
    end
    if (!down_step_reached(opened, closed)) begin
      fail($sformatf("the retire did not run while our link 6 held flits taken after its DOWN with its DOWN MARKER unsent (window %0d to %0d)",
                     opened, closed));
    end else begin
      $display("window reached from cycle %0d to %0d", opened, closed);
    end

    // Only the frames held at the DOWN may be lost, and LOST_FLITS counts them
    ring_read(TOP, TOP_LOST_FLITS, lost_after);
    lost_far_row = int'(u_far_fabric.lost[0]);
    $display("far row 0 lost %0d flits, the last gap ending at %0d; LOST_FLITS grew by %0d",
             lost_far_row, down_step_gap_end, int'(lost_after[15:0]) - int'(lost_before[15:0]));
    if (down_step_first < 0 || down_step_gap_end > down_step_first) begin
      fail($sformatf("far row 0 lost flits up to %0d; our link 6 took flit %0d and later ones after its DOWN", down_step_gap_end - 1, down_step_first));
    end
    if (lost_far_row > int'(lost_after[15:0]) - int'(lost_before[15:0])) begin
      fail($sformatf("far row 0 lost %0d flits of our row 6, LOST_FLITS counts %0d", lost_far_row, int'(lost_after[15:0]) - int'(lost_before[15:0])));
    end

    // The same of far row 0, lost only as far as the far model discarded it at its DOWN
    lost_our_row = int'(u_near.lost[6]);
    $display("far link 1: first flit of far row 0 taken after its DOWN %0d; our row 6 lost %0d flits, the last gap ending at %0d; the far model discarded %0d",
             far_step_first, lost_our_row, far_step_gap_end, int'(u_far.discarded[0]) - discarded_before);
    if (!far_step_held) begin
      fail("the far step did not wait while far link 1 held flits taken after its DOWN with its DOWN MARKER not shown");
    end
    if (far_step_first < 0 || far_step_gap_end > far_step_first) begin
      fail($sformatf("our row 6 lost flits up to %0d; far link 1 took flit %0d and later ones after its DOWN", far_step_gap_end - 1, far_step_first));
    end
    if (lost_our_row > int'(u_far.discarded[0]) - discarded_before) begin
      fail($sformatf("our row 6 lost %0d flits of far row 0, the far model discarded %0d", lost_our_row, int'(u_far.discarded[0]) - discarded_before));
    end
  endtask

  // Mismatched skip links and a wrong link number
  task automatic run_skip_mismatch();
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    int downs [LINKS];
    power_on();
    u_near.expect_stopped = 1'b1;
    u_far.wrong_link_number[3] = 1'b1;
    u_far.write_skip(2);
    traffic(1'b1);
    ring_write(TOP, TOP_SKIP, 32'h8 | 32'd7);
    core_cycles(600);
    ring_read(TOP, TOP_STATUS, status);
    if (!status[1]) begin
      fail("SKIP_MISMATCH is 0 with the far skip link 2 against our 7");
    end
    if (!status[8 + 4]) begin
      fail($sformatf("LINK_MISMATCH bit 4 is 0 with a wrong link number on link 4 (STATUS %h)", status));
    end
    ring_read(TOP, TOP_LINK_STATE, rdata);
    if (rdata[9:8] != LINK_DOWN) begin
      fail($sformatf("link 4 left DOWN with a wrong link number (LINK_STATE %h)", rdata));
    end
    if (u_near.delivered_total != 0 || u_far_fabric.delivered_total != 0) begin
      fail("flits delivered with mismatched skip links");
    end

    // Target and address errors
    u_ring.access(1'b0, 9, 0, '0, rdata, error);
    if (!error) begin
      fail("read of target 9 answered without an error");
    end
    u_ring.access(1'b0, 3, 'h3FF, '0, rdata, error);
    if (!error) begin
      fail("read of an undecoded tile address answered without an error");
    end
    u_ring.access(1'b1, TOP, 'h3FF, 32'h1, rdata, error);
    if (!error) begin
      fail("write to an undecoded top address answered without an error");
    end

    // Both sides written again
    $display("%0d ns: skip links written again", $time);
    u_far.wrong_link_number = '0;
    u_near.expect_stopped = 1'b0;
    write_skip(7);
    wait_running(2000, "after the mismatch");
    core_cycles(300);
    ring_read(TOP, TOP_STATUS, status);
    if (status[1] || status[8 + 4]) begin
      fail($sformatf("STATUS %h: mismatch bits still set with the links running", status));
    end
    drain(800);

    // Write a read-only register, which is ignored without an error
    u_ring.access(1'b1, TOP, TOP_ID, 32'hFFFF_FFFF, rdata, error);
    if (error) begin
      fail("write to the read-only ID answered with an error");
    end
    expect_reg(TOP, TOP_ID, '1, EDGE_ID, "ID after a write");

    // Stop the core clock: core writes and reads end in errors, and only the write that reached the core acts later
    $display("%0d ns: core clock stopped", $time);
    ring_read(0, TILE_STATUS, status);
    for (int link = 0; link < LINKS; link++) begin
      downs[link] = u_far.down_events[link];
    end
    core_running = 1'b0;

    // Check that an APPLY shows busy from its write, although the core cannot start its walk
    ring_write(0, TILE_CTRL, CTRL_APPLY);
    expect_reg(0, TILE_STATUS, 32'h1, 32'h1, "tile 0 APPLY_BUSY after an APPLY with the core clock stopped");
    u_ring.access(1'b1, TOP, TOP_LINK_UP, 32'h80, rdata, error);
    if (!error) begin
      fail("LINK_UP with the core clock stopped answered without an error");
    end
    u_ring.access(1'b1, TOP, TOP_LINK_UP, 32'h01, rdata, error);
    if (!error) begin
      fail("a second LINK_UP with the core clock stopped answered without an error");
    end
    for (int k = 0; k < 2; k++) begin
      u_ring.access(1'b0, TOP, TOP_LINK_STATE, '0, rdata, error);
      if (!error) begin
        fail($sformatf("LINK_STATE read %0d with the core clock stopped answered without an error", k));
      end
    end
    core_running = 1'b1;
    core_cycles(150);
    wait_running(1000, "after the core clock ran again");
    wait_apply(0, int'(status[15:8]) + 1, 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      if (u_far.down_events[link] - downs[link] != (link == 0 ? 1 : 0)) begin
        fail($sformatf("after LINK_UP writes with the core clock stopped, far link %0d went down %0d times", link,
                       u_far.down_events[link] - downs[link]));
      end
    end
  endtask

  // One LINK_UP of the spare link, with a reset at an offset from the request's take
  task automatic link_up_across_reset(input bit core, input int offset);
    fork
      ring_write(TOP, TOP_LINK_UP, 32'h80);
      begin
        do begin
          @(negedge ring_clk);
        end while (!(ring_req_valid && ring_req_ready));
        @(posedge ring_clk);
        if (core) begin
          repeat (offset) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b1;
        end else begin
          repeat (offset) @(posedge ring_clk);
          #0.1;
          ring_rst_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #0.1;
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  // A LINK_UP after the crossing must act exactly once, on the spare link alone
  task automatic link_up_once(input string why);
    int downs [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      downs[link] = u_far.down_events[link];
    end
    ring_write(TOP, TOP_LINK_UP, 32'h80);
    core_cycles(150);
    wait_running(1000, why);
    for (int link = 0; link < LINKS; link++) begin
      if (u_far.down_events[link] - downs[link] != (link == 0 ? 1 : 0)) begin
        fail($sformatf("%s: LINK_UP of our link 7 took far link %0d down %0d times", why, link, u_far.down_events[link] - downs[link]));
      end
    end
  endtask

  // A core reset clears APPLY_COUNT as its identity walk ends, so a read while the walk still shows APPLY_BUSY gives
  // the count from before the reset
  int walk_reads;

  task automatic check_count_in_walk(input int count, input string why);
    logic [31:0] status;
    ring_read(0, TILE_STATUS, status);
    if (status[0]) begin
      walk_reads++;
    end
    if (status[0] && int'(status[15:8]) != count) begin
      fail($sformatf("%s: tile 0 STATUS %h during the identity walk; APPLY_COUNT must stay %0d until the walk ends", why, status, count));
    end
    if (!status[0] && status[15:8] != 8'd0) begin
      fail($sformatf("%s: tile 0 STATUS %h after the identity walk; APPLY_COUNT must be 0", why, status));
    end
  endtask

  // Core resets: ours and the far one in mid-traffic, then across a LINK_UP crossing
  task automatic run_reset_core();
    int start;
    int span;
    int downs;
    int applies;
    logic [31:0] status;
    bring_up(7);
    core_cycles(300);

    $display("%0d ns: our core reset in mid-traffic", $time);
    allow_gaps(1'b1);
    pulse_core_reset();
    core_cycles(40);
    apply_all(1'b1);
    write_skip(7);
    wait_running(2000, "after our core reset");
    core_cycles(300);
    allow_gaps(1'b0);

    $display("%0d ns: far core reset in mid-traffic", $time);
    allow_gaps(1'b1);
    @(posedge core_clk);
    #0.1;
    far_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    far_rst_n = 1'b1;

    // The far core lost its skip link with the reset, so its host writes it again
    core_cycles(4);
    u_far.write_skip(LINKS - 1 - skip_link);
    wait_running(2000, "after the far core reset");
    core_cycles(300);
    allow_gaps(1'b0);
    drain(800);

    // Time the crossing of a LINK_UP into the core domain
    downs = u_far.down_events[0];
    start = cycle;
    fork
      ring_write(TOP, TOP_LINK_UP, 32'h80);
      begin
        do begin
          @(negedge ring_clk);
        end while (!(ring_req_valid && ring_req_ready));
        start = cycle;
        while (u_far.down_events[0] == downs) begin
          core_cycles(1);
        end
      end
    join
    span = cycle - start;
    $display("%0d ns: LINK_UP reaches the far side %0d core cycles after its take", $time, span);
    wait_running(1000, "after the timed LINK_UP");
    ring_read(0, TILE_STATUS, status);
    applies = int'(status[15:8]);
    walk_reads = 0;
    for (int offset = 0; offset <= span; offset++) begin
      link_up_across_reset(1'b1, offset);
      check_count_in_walk(applies, $sformatf("core reset %0d cycles into a LINK_UP", offset));

      // The one APPLY below is the tile's only one since the reset, so the next walk starts from a count of 1
      applies = 1;
      core_cycles(20);
      apply_all(1'b0);
      write_skip(7);
      wait_running(2000, $sformatf("core reset %0d cycles into a LINK_UP", offset));
      link_up_once($sformatf("after a core reset %0d cycles into a LINK_UP", offset));
    end
    if (walk_reads <= span / 2) begin
      fail($sformatf("only %0d of %0d reads of STATUS fell in the identity walk after a core reset", walk_reads, span + 1));
    end
    for (int t = 0; t < LINKS; t++) begin
      expect_reg(t, TILE_STATUS, 32'h3, 32'h0, $sformatf("tile %0d APPLY_BUSY and MAP_ERROR after the sweep", t));
    end
    traffic(1'b1);
    core_cycles(300);
    drain(800);
  endtask

  // Ring reset and TAP reset alone in mid-traffic
  task automatic run_reset_ring();
    int downs;
    int applies;
    logic [31:0] status;
    bring_up(7);
    core_cycles(200);
    downs = far_downs();

    $display("%0d ns: ring reset in mid-traffic", $time);
    ring_write(0, TILE_CTRL, CTRL_DESKEW_OVERRIDE);
    pulse_ring_reset();
    first_request_after_ring_reset();
    expect_reg(0, TILE_CTRL, '1, 32'h0, "tile 0 CTRL after ring reset");
    expect_reg(TOP, TOP_SKIP, 32'h8, 32'h0, "SKIP valid after ring reset");
    core_cycles(300);
    if (far_downs() != downs) begin
      fail("a ring reset took links down");
    end

    // Ring reset at each ring cycle of a LINK_UP crossing into the core
    for (int offset = 0; offset <= 8; offset++) begin
      link_up_across_reset(1'b0, offset);
      core_cycles(150);
      wait_running(1000, $sformatf("ring reset %0d cycles into a LINK_UP", offset));
      link_up_once($sformatf("after a ring reset %0d cycles into a LINK_UP", offset));
    end
    downs = far_downs();

    // Ring reset at each ring cycle of an APPLY on the spare link's tile
    ring_read(7, TILE_STATUS, status);
    applies = int'(status[15:8]);
    for (int offset = 0; offset <= 6; offset++) begin
      fork
        ring_write(7, TILE_CTRL, CTRL_APPLY);
        begin
          do begin
            @(negedge ring_clk);
          end while (!(ring_req_valid && ring_req_ready));
          @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          #0.1;
          ring_rst_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #0.1;
          ring_rst_n = 1'b1;
        end
      join
      ring_cycles(4);
      ring_read(7, TILE_STATUS, status);
      applies = int'(status[15:8]);
      ring_write(7, TILE_CTRL, CTRL_APPLY);
      wait_apply(7, applies + 1, 1'b0);
      wait_running(2000, $sformatf("ring reset %0d cycles into an APPLY", offset));
    end

    // TAP reset at its minimum with TCK running, IDCODE in the first cycle after
    $display("%0d ns: TAP reset in mid-traffic", $time);
    downs = far_downs();
    @(posedge tck);
    #0.1;
    trst_n = 1'b0;
    #(TRST_NS);
    trst_n = 1'b1;
    u_tap.idle(1);
    u_tap.shift_dr('0, 32, tap_bits);
    if (tap_bits[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE after TAP reset reads %h", tap_bits[31:0]));
    end
    core_cycles(200);
    if (far_downs() != downs) begin
      fail("a TAP reset took links down");
    end
    drain(800);
  endtask

  logic [63:0] tap_bits;

  // Every reset at once, from a random start and again in mid-traffic
  task automatic run_reset_all();
    bring_up(7);
    core_cycles(300);
    $display("%0d ns: every reset at once in mid-traffic", $time);
    allow_gaps(1'b1);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    far_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    far_rst_n = 1'b1;
    u_near.probe_request[0] = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    fork
      first_request_after_ring_reset();
      begin
        #(TRST_NS);
        @(posedge tck);
        #0.1;
        trst_n = 1'b1;
        u_tap.idle(1);
        u_tap.shift_dr('0, 32, tap_bits);
        if (tap_bits[31:0] != TAP_IDCODE) begin
          fail($sformatf("IDCODE after every reset reads %h", tap_bits[31:0]));
        end
      end
    join
    apply_all(1'b1);
    write_skip(7);
    wait_running(2000, "after every reset");
    core_cycles(300);
    allow_gaps(1'b0);
    expect_reg(TOP, TOP_FAB_OVERRUN, 32'hFFFE, 32'h0, "FAB_OVERRUN after the probe");
    drain(800);

    // Run in capture mode, with scan_clk on every domain and the reset synchronisers bypassed
    $display("%0d ns: capture mode, every domain on scan_clk", $time);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    far_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    scan_mode = 1'b1;
    scan_clocks = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge scan_clk);
    #0.1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    far_rst_n = 1'b1;
    u_tap.idle(1);
    read_idcode("in capture mode");
    start_rows(7);
    core_cycles(300);
    drain(800);
  endtask

  // BIST status: done, running, 32 fail bits
  task automatic bist_status(output logic [33:0] status);
    logic [3:0] ir;
    u_tap.shift_ir(IR_BIST_STATUS, ir);
    u_tap.shift_dr('0, 34, tap_bits);
    status = tap_bits[33:0];
  endtask

  task automatic run_march(input string why, input bit faulty, output logic [31:0] fails);
    logic [33:0] status;
    logic [3:0] ir;
    int polls;
    u_tap.shift_ir(IR_BIST_CTRL, ir);
    irl_mem_fault_pkg::enable = faulty;
    u_tap.shift_dr(64'h1, 1, tap_bits);
    polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0] || status[1]) begin
      fail($sformatf("%s: March C- not done (status %h)", why, status));
    end
    fails = status[33:2];
    irl_mem_fault_pkg::enable = 1'b0;
    $display("%0d ns: %s: March C- done, fail bits %h", $time, why, fails);
  endtask

  // TAP instructions and March C- on every retry memory
  task automatic run_tap_bist();
    logic [3:0] ir;
    logic [31:0] fails;
    logic [33:0] status;
    bring_up(7);
    core_cycles(100);

    // IDCODE straight after reset, then BYPASS
    u_tap.reset_by_tms();
    u_tap.shift_dr('0, 32, tap_bits);
    if (tap_bits[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE after reset reads %h", tap_bits[31:0]));
    end
    u_tap.shift_ir(IR_BYPASS, ir);
    u_tap.shift_dr(64'hB5, 8, tap_bits);
    if (tap_bits[7:0] != 8'h6A) begin
      fail($sformatf("BYPASS shifts %h out for B5 in; expected 6A", tap_bits[7:0]));
    end
    u_tap.shift_ir(4'b0110, ir);
    u_tap.shift_dr(64'h3, 4, tap_bits);
    if (tap_bits[3:0] != 4'h6) begin
      fail($sformatf("an unknown instruction shifts %h out for 3 in; expected BYPASS", tap_bits[3:0]));
    end
    read_idcode("after BYPASS");

    // Scans that pass through Pause-IR and Pause-DR, and a DR scan that shifts no bit
    u_tap.shift_paused(1'b1, 64'(IR_BYPASS), 4, 0, tap_bits);
    if (tap_bits[1:0] != 2'b01) begin
      fail($sformatf("IR captured %b in a scan through Pause-IR", tap_bits[3:0]));
    end
    u_tap.shift_paused(1'b0, 64'hB5, 8, 3, tap_bits);
    if (tap_bits[7:0] != 8'h6A) begin
      fail($sformatf("BYPASS through Pause-DR shifts %h out for B5 in; expected 6A", tap_bits[7:0]));
    end
    u_tap.shift_ir(IR_IDCODE, ir);
    u_tap.empty_dr_scan();
    u_tap.shift_paused(1'b0, '0, 32, 13, tap_bits);
    if (tap_bits[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE through Pause-DR, after a scan of no bits, reads %h", tap_bits[31:0]));
    end

    // An IR scan of no bits loads the captured value, which may hold the links down, so IDCODE follows at once
    allow_gaps(1'b1);
    u_tap.empty_ir_scan();
    read_idcode("after an IR scan of no bits");
    wait_running(2000, "after an IR scan of no bits");
    allow_gaps(1'b0);

    // March C- passes on all 32 memories; the links are held down meanwhile
    allow_gaps(1'b1);
    run_march("fault-free", 1'b0, fails);
    if (fails != '0) begin
      fail($sformatf("March C- failed memories %h without a fault", fails));
    end
    if (all_running()) begin
      fail("links still in RUN under the BIST instruction");
    end
    read_idcode("after BIST");
    wait_running(2000, "after BIST");
    core_cycles(300);
    allow_gaps(1'b0);

    // A TAP reset with TCK stopped ends a BIST run and frees the links
    allow_gaps(1'b1);
    u_tap.shift_ir(IR_BIST_CTRL, ir);
    u_tap.shift_dr(64'h1, 1, tap_bits);
    core_cycles(200);
    tck_running = 1'b0;
    #(50.0);
    trst_n = 1'b0;
    #(TRST_NS);
    trst_n = 1'b1;
    #(10.0);
    tck_running = 1'b1;
    u_tap.idle(1);
    wait_running(2000, "after a TAP reset during BIST");
    read_idcode("after a TAP reset during BIST");
    core_cycles(300);
    allow_gaps(1'b0);

    // One stuck bit in one memory, present only while the memories are on the BIST engine
    allow_gaps(1'b1);
    run_march("one memory fault", 1'b1, fails);
    if ($countones(fails) != 1) begin
      fail($sformatf("March C- with one faulty memory reports fail bits %h", fails));
    end
    read_idcode("after the faulty BIST");
    wait_running(2000, "after the faulty BIST");
    core_cycles(300);
    allow_gaps(1'b0);
    tap_with_tck_stopped();
    drain(800);
  endtask

  // Stop TCK low after its next falling edge, or start it again with TMS at m for the first rising edge
  task automatic stop_tck();
    @(negedge tck);
    tck_running = 1'b0;
  endtask

  task automatic start_tck(input bit m);
    u_tap.hold_tms(m);
    tck_running = 1'b1;
  endtask

  // IEEE 1149.1 updates the instruction on the falling edge of TCK in Update-IR and the BIST start in Update-DR,
  // and selects IDCODE in Test-Logic-Reset, so each action must take effect with TCK stopped low after that edge
  task automatic tap_with_tck_stopped();
    logic [3:0] ir;
    logic [63:0] status;
    int downs;
    allow_gaps(1'b1);

    $display("%0d ns: TAP: BIST_CTRL shifted in, TCK stopped in Update-IR", $time);
    downs = far_downs();
    u_tap.shift_to_update(1'b1, 64'(IR_BIST_CTRL), 4);
    stop_tck();
    core_cycles(300);
    if (far_downs() == downs) begin
      fail("BIST_CTRL shifted in and TCK stopped low in Update-IR: no link went DOWN in 300 cycles");
    end
    start_tck(1'b0);

    $display("%0d ns: TAP: BIST_CTRL left by five TMS ones from Shift-DR, TCK stopped in Test-Logic-Reset", $time);
    u_tap.enter_shift_dr();
    u_tap.tms_ones(5);
    stop_tck();
    wait_running(1500, "TCK stopped low in Test-Logic-Reset, entered by five TMS ones from Shift-DR of BIST_CTRL");
    start_tck(1'b0);
    wait_running(2000, "TCK running again after Test-Logic-Reset");

    // Only done and running are shifted out of BIST_STATUS, to keep the scan short
    $display("%0d ns: TAP: a 1 into BIST_CTRL, TCK stopped in Update-DR for longer than March C-", $time);
    u_tap.shift_ir(IR_BIST_CTRL, ir);
    u_tap.shift_to_update(1'b0, 64'h1, 1);
    stop_tck();
    core_cycles(800);
    start_tck(1'b0);
    u_tap.shift_ir(IR_BIST_STATUS, ir);
    u_tap.shift_dr('0, 2, status);
    if (status[1:0] != 2'b01) begin
      fail($sformatf("a 1 into BIST_CTRL and TCK stopped low in Update-DR for 800 cycles: March C- not done at the next status (done %0d, running %0d)",
                     status[0], status[1]));
    end

    $display("%0d ns: TAP: IDCODE shifted in after BIST_STATUS, TCK stopped in Update-IR", $time);
    u_tap.shift_to_update(1'b1, 64'(IR_IDCODE), 4);
    stop_tck();
    wait_running(1500, "IDCODE shifted in after BIST_STATUS and TCK stopped low in Update-IR");
    start_tck(1'b0);
    wait_running(2000, "TCK running again after Update-IR");
    core_cycles(100);
    allow_gaps(1'b0);
  endtask

  initial begin
    int trace;
    build_tables();
    if ($value$plusargs("trace=%d", trace)) begin
      u_far.trace_link = trace;
    end
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("fabric_depth=%d", fabric_depth)) begin
      u_near.depth = fabric_depth;
    end
    if ($value$plusargs("seam_delay=%d", seam_delay)) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int i = 0; i < TRACKS; i++) begin
          u_to_far.set_delay(link, i, seam_delay);
          u_from_far.set_delay(link, i, seam_delay);
        end
      end
    end
    $display("%0d ns: test %s, core period %0.3f ns", $time, test, core_period);
    case (test)
      "workload": run_workload();
      "training": run_training();
      "repair": run_repair();
      "errors": run_errors();
      "credits": run_credits();
      "retire": run_retire();
      "retire_down": run_retire_down();
      "skip_mismatch": run_skip_mismatch();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_all": run_reset_all();
      "tap_bist": run_tap_bist();
      "resend_phase": run_resend_phase();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
