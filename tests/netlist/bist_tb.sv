// Memory BIST through the TAP
`timescale 1ns/1ps
module bist_tb;
  import irl_pkg::*;
  import netlist_fault_pkg::*;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 8.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam real TRST_NS = 80.0;
  localparam int MEMORIES = 4 * LINKS;
  localparam int POLLS = 8;

  // Idle this long after loading BIST_STATUS, so that a run of about 650 core cycles is done at the
  // first status scan
  localparam int WAIT_TCK = 12;
  localparam logic [31:0] IDCODE = 32'h0E1D_0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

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

  // Quiet seam and fabric pins, so every link stays down
  logic core_rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic [31:0] scan_out;
  logic [LINKS*TRACKS-1:0] seam_tx_track;
  logic [ROWS*CREDIT_W-1:0] fab_tx_credit;
  logic [ROWS*BODY_W-1:0] fab_rx_flit;
  logic [ROWS-1:0] fab_rx_valid;
  logic ring_req_ready;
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
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .seam_tx_track(seam_tx_track),
    .seam_rx_track({(LINKS*TRACKS){1'b0}}),
    .fab_tx_flit({(ROWS*BODY_W){1'b0}}),
    .fab_tx_valid({ROWS{1'b0}}),
    .fab_tx_credit(fab_tx_credit),
    .fab_rx_flit(fab_rx_flit),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_credit({(ROWS*CREDIT_W){1'b0}}),
    .ring_req_valid(1'b0),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(1'b0),
    .ring_req_addr(14'd0),
    .ring_req_wdata(32'd0),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("bist_tb: %0.3f ns: ERROR: %s", $realtime, text);
  endtask

  // One TCK cycle: drive TMS and TDI at the falling edge, sample TDO at the rising edge
  task automatic tap_cycle(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // Scan the instruction or data register, from Run-Test/Idle back to it, LSB first
  task automatic tap_scan(input bit instruction, input logic [63:0] value, input int length,
                          output logic [63:0] captured);
    logic out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, out);
    end
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == length - 1, value[k], out);
      captured[k] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 64'(code), 4, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("Capture-IR gave %b, not 01 in its two low bits", captured[3:0]));
    end
  endtask

  // Start March C-, wait about as long as it takes, then poll BIST_STATUS until done
  task automatic run_march(input string why, output logic [MEMORIES-1:0] fails);
    logic [63:0] captured;
    logic [33:0] status;
    logic out;
    int polls;
    load_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 64'd1, 1, captured);
    $display("bist_tb: %0.3f ns: %s: March C- started", $realtime, why);
    load_instruction(IR_BIST_STATUS);
    repeat (WAIT_TCK) tap_cycle(1'b0, 1'b0, out);
    polls = 0;
    do begin
      tap_scan(1'b0, '0, 34, captured);
      status = captured[33:0];
      polls++;
      $display("bist_tb: %0.3f ns: %s: status done %b running %b fail %h", $realtime, why, status[0],
               status[1], status[33:2]);
    end while (status[0] !== 1'b1 && polls < POLLS);
    fails = status[33:2];
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: March C- not done after %0d polls", why, polls));
    end
    if (status[1] !== 1'b0) begin
      fail($sformatf("%s: running reads %b after done", why, status[1]));
    end
    if ($isunknown(fails)) begin
      fail($sformatf("%s: fail bits unknown (%b)", why, fails));
    end
  endtask

  initial begin
    logic [MEMORIES-1:0] fails;
    logic [MEMORIES-1:0] expected;
    bit fault_in_clean_run;
    int models;

    // Take the fault from the plusargs
    fault_in_clean_run = $test$plusargs("fault_in_clean_run");
    if ($value$plusargs("fault_memory=%d", fault_memory)) begin
    end
    if ($value$plusargs("fault_address=%d", fault_address)) begin
    end
    if ($value$plusargs("fault_bit=%d", fault_bit)) begin
    end
    if ($value$plusargs("fault_value=%d", fault_value)) begin
    end

    // Reset every domain at the pins with TCK held low
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
      #(TRST_NS) trst_n = 1'b1;
    join
    #10.0;
    tck_running = 1'b1;
    $display("bist_tb: %0.3f ns: resets released, TCK running", $realtime);

    // Check that every memory model knows its number
    models = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      if (models_found[m] == 1) begin
        models++;
      end
    end
    if (models != MEMORIES) begin
      fail($sformatf("%0d of %0d memory models found their number", models, MEMORIES));
    end

    // Leave Test-Logic-Reset with IDCODE selected by trst_n
    begin
      logic [63:0] captured;
      logic out;
      tap_cycle(1'b0, 1'b0, out);
      tap_scan(1'b0, '0, 32, captured);
      $display("bist_tb: %0.3f ns: IDCODE after trst_n reads %h", $realtime, captured[31:0]);
      if (captured[31:0] !== IDCODE) begin
        fail($sformatf("IDCODE after trst_n reads %h, not %h", captured[31:0], IDCODE));
      end
    end

    // Run March C- on fault-free memories
    fault_enable = fault_in_clean_run;
    if (fault_in_clean_run) begin
      $display("bist_tb: the stuck bit is present in the fault-free run");
    end
    run_march("fault-free", fails);
    if (fails !== '0) begin
      fail($sformatf("fault-free run reports failing memories %h", fails));
    end

    // Run it again with one stuck bit
    fault_enable = 1'b1;
    expected = '0;
    expected[fault_memory] = 1'b1;
    $display("bist_tb: memory %0d (link %0d, memory %0d) bit %0d of word %0d stuck at %0d", fault_memory,
             fault_memory / 4, fault_memory % 4, fault_bit, fault_address, fault_value);
    run_march("stuck bit", fails);
    if (fails !== expected) begin
      fail($sformatf("stuck-bit run reports failing memories %h, expected %h", fails, expected));
    end
    fault_enable = 1'b0;

    if (errors != 0) begin
      $display("bist_tb: FAIL: %0d errors", errors);
    end else begin
      $display("bist_tb: PASS: all %0d memories pass March C-, and only memory %0d fails with its stuck bit",
               MEMORIES, fault_memory);
    end
    $finish;
  end

endmodule
