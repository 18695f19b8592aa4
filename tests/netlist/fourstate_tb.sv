// Four-state reset check of the link edge
`timescale 1ns/1ps
module fourstate_tb;
  import irl_pkg::*;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 8.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam real TRST_NS = 80.0;
  localparam real CHECK_NS = 1000.0;

  // Ports checked, by number
  localparam int SEAM = 0;
  localparam int TX_CREDIT = 1;
  localparam int RX_VALID = 2;
  localparam int RX_FLIT = 3;
  localparam int REQ_READY = 4;
  localparam int RSP_VALID = 5;
  localparam int RSP_RDATA = 6;
  localparam int RSP_ERROR = 7;
  localparam int TDO = 8;
  localparam int SCAN_OUT = 9;
  localparam int PORTS = 10;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;
  bit tck_running = 1'b0;

  // Make 0.909 ns from two half periods, since the time step is 1 ps
  initial begin
    forever begin
      #0.455 core_clk = 1'b1;
      #0.454 core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #20.0 tck = tck_running ? ~tck : 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // Pins, every one unknown until driven
  logic core_rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [LINKS*TRACKS-1:0] seam_tx_track;
  logic [LINKS*TRACKS-1:0] seam_rx_track;
  logic [ROWS*BODY_W-1:0] fab_tx_flit;
  logic [ROWS-1:0] fab_tx_valid;
  logic [ROWS*CREDIT_W-1:0] fab_tx_credit;
  logic [ROWS*BODY_W-1:0] fab_rx_flit;
  logic [ROWS-1:0] fab_rx_valid;
  logic [ROWS*CREDIT_W-1:0] fab_rx_credit;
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

  // Random data on the seam and fabric inputs, new in every core cycle
  bit driving = 1'b0;
  integer seed = 1;

  always @(negedge core_clk) begin
    if (driving) begin
      for (int k = 0; k < LINKS * TRACKS; k += 32) begin
        seam_rx_track[k +: 32] = $random(seed);
      end
      for (int k = 0; k < ROWS * BODY_W; k += 32) begin
        fab_tx_flit[k +: 32] = $random(seed);
      end
    end
  end

  // Sample every output in the middle of each core cycle, each port from the release of its own reset
  string names [PORTS];
  int samples [PORTS];
  int misses [PORTS];
  real first_miss [PORTS];
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  bit tap_checked = 1'b0;

  function automatic int unknown_bits(input logic [LINKS*TRACKS-1:0] value, input int width);
    int count;
    count = 0;
    for (int k = 0; k < width; k++) begin
      count += $isunknown(value[k]);
    end
    return count;
  endfunction

  task automatic sample(input int port, input bit unknown, input string detail);
    samples[port] = samples[port] + 1;
    if (unknown) begin
      if (misses[port] == 0) begin
        first_miss[port] = $realtime;
        $display("fourstate_tb: %0.3f ns: %s is unknown (%s)", $realtime, names[port], detail);
      end
      misses[port] = misses[port] + 1;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      sample(SEAM, $isunknown(seam_tx_track),
             $sformatf("%0d of %0d tracks", unknown_bits(seam_tx_track, LINKS * TRACKS), LINKS * TRACKS));
      sample(TX_CREDIT, $isunknown(fab_tx_credit), $sformatf("%b", fab_tx_credit));
      sample(RX_VALID, $isunknown(fab_rx_valid), $sformatf("%b", fab_rx_valid));
      for (int row = 0; row < ROWS; row++) begin
        if (fab_rx_valid[row] === 1'b1) begin
          sample(RX_FLIT, $isunknown(fab_rx_flit[BODY_W*row +: BODY_W]), $sformatf("row %0d", row));
        end
      end
    end
    if (ring_checked) begin
      sample(REQ_READY, $isunknown(ring_req_ready), $sformatf("%b", ring_req_ready));
      sample(RSP_VALID, $isunknown(ring_rsp_valid), $sformatf("%b", ring_rsp_valid));
      sample(RSP_RDATA, $isunknown(ring_rsp_rdata), $sformatf("%h", ring_rsp_rdata));
      sample(RSP_ERROR, $isunknown(ring_rsp_error), $sformatf("%b", ring_rsp_error));
    end
    if (tap_checked) begin
      sample(TDO, $isunknown(tdo), $sformatf("%b", tdo));
    end
    if (core_checked && ring_checked && tap_checked) begin
      sample(SCAN_OUT, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  // Step TMS at the falling edge of TCK
  task automatic tap_step(input bit mode);
    @(negedge tck);
    tms = mode;
  endtask

  initial begin
    bit skip_core_reset;
    int core_reset_cycles;
    int failed;
    skip_core_reset = $test$plusargs("skip_core_reset");
    core_reset_cycles = CORE_RESET_CYCLES;
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    names[SEAM] = "seam_tx_track";
    names[TX_CREDIT] = "fab_tx_credit";
    names[RX_VALID] = "fab_rx_valid";
    names[RX_FLIT] = "fab_rx_flit while fab_rx_valid is 1";
    names[REQ_READY] = "ring_req_ready";
    names[RSP_VALID] = "ring_rsp_valid";
    names[RSP_RDATA] = "ring_rsp_rdata";
    names[RSP_ERROR] = "ring_rsp_error";
    names[TDO] = "tdo";
    names[SCAN_OUT] = "scan_out";

    // Assert every reset at the pins with TCK held low
    #1.0;
    core_rst_n = skip_core_reset;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_tx_valid = '0;
    fab_rx_credit = '0;
    ring_req_valid = 1'b0;
    ring_req_write = 1'b0;
    ring_req_addr = '0;
    ring_req_wdata = '0;
    seam_rx_track = '0;
    fab_tx_flit = '0;
    driving = 1'b1;
    if (skip_core_reset) begin
      $display("fourstate_tb: core_rst_n is never asserted in this run");
    end
    $display("fourstate_tb: %0.3f ns: resets asserted, TCK stopped", $realtime);

    // Release each reset after its minimum low time
    fork
      begin
        #(core_reset_cycles * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_checked = 1'b1;
        $display("fourstate_tb: %0.3f ns: core_rst_n released after %0d core cycles", $realtime,
                 core_reset_cycles);
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
        $display("fourstate_tb: %0.3f ns: ring_rst_n released after %0d ring cycles", $realtime,
                 RING_RESET_CYCLES);
      end
      begin
        #(TRST_NS);
        trst_n = 1'b1;
        tap_checked = 1'b1;
        $display("fourstate_tb: %0.3f ns: trst_n released after %0.0f ns", $realtime, TRST_NS);
      end
    join

    // Start TCK and walk the TAP to Run-Test/Idle
    #10.0;
    tck_running = 1'b1;
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
    $display("fourstate_tb: %0.3f ns: TCK running, TAP in Run-Test/Idle", $realtime);

    // Watch the outputs, then report each port
    #(CHECK_NS);
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (misses[port] != 0) begin
        $display("fourstate_tb: %s unknown in %0d of %0d samples, first at %0.3f ns", names[port],
                 misses[port], samples[port], first_miss[port]);
        failed++;
      end else if (samples[port] == 0 && port != RX_FLIT) begin
        $display("fourstate_tb: %s never sampled", names[port]);
        failed++;
      end else begin
        $display("fourstate_tb: %s known in %0d samples", names[port], samples[port]);
      end
    end
    if (failed != 0) begin
      $display("fourstate_tb: FAIL: %0d of %0d ports unknown or unchecked after reset", failed, PORTS);
    end else begin
      $display("fourstate_tb: PASS: every control output known for %0.0f ns after reset", CHECK_NS);
    end
    $finish;
  end

endmodule
