// Memory BIST bench on four wrapped memories, run through the TAP
module tb_mbist;

  import irl_mem_fault_pkg::*;

  localparam int MEMORIES = 4;
  localparam int OPERATIONS = 640;

  logic        tck = 1'b0;
  logic        core_clk = 1'b0;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        core_rst_pin = 1'b0;
  logic        core_rst_n;

  logic        bist_select;
  logic        bist_start;
  logic        bist_active;
  logic        mem_select;
  logic        mem_we;
  logic        mem_re;
  logic [5:0]  mem_addr;
  logic        mem_data;
  logic        mem_check;
  logic        mem_clear;
  logic [31:0] mem_fail;
  logic        bist_done;
  logic        bist_running;
  logic [31:0] bist_fail;
  logic [MEMORIES-1:0] fail_bits;

  logic        func_we = 1'b0;
  logic [5:0]  func_waddr = '0;
  logic [63:0] func_wdata = '0;
  logic        func_re = 1'b0;
  logic [5:0]  func_raddr = '0;
  logic [63:0] rdata [MEMORIES];

  // A run with +wrong expects no fail bit from the faulty memory and must fail
  bit          wrong = 1'b0;
  int          errors = 0;
  int          clears = 0;
  int          operation = 0;
  int          late_fault = 0;
  logic        expect_we [OPERATIONS];
  logic [5:0]  expect_addr [OPERATIONS];
  logic        expect_data [OPERATIONS];

  logic [63:0] status;
  logic [31:0] fail_word;
  bit          saw_running;
  int          clears_before;
  logic [63:0] sample_next;
  logic [63:0] sample_later;

  // Clocks: TCK at 25 MHz, core at about 1.1 GHz
  bit tck_run = 1'b1;

  initial begin
    forever begin
      #20ns;
      if (tck_run) begin
        tck = !tck;
      end
    end
  end
  initial forever #454ps core_clk = !core_clk;

  irl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_pin),
    .scan_mode(1'b0),
    .rst_n_sync(core_rst_n)
  );

  irl_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .bist_done_core(bist_done),
    .bist_running_core(bist_running),
    .bist_fail_core(bist_fail)
  );

  irl_mbist u_mbist (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bist_select_tck(bist_select),
    .bist_start_tck(bist_start),
    .bist_active(bist_active),
    .mem_select(mem_select),
    .mem_we(mem_we),
    .mem_re(mem_re),
    .mem_addr(mem_addr),
    .mem_data(mem_data),
    .mem_check(mem_check),
    .mem_clear(mem_clear),
    .mem_fail(mem_fail),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail)
  );

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    irl_retry_ram u_ram (
      .clk(core_clk),
      .func_we(func_we),
      .func_waddr(func_waddr),
      .func_wdata(func_wdata ^ 64'(memory)),
      .func_re(func_re),
      .func_raddr(func_raddr),
      .bist_sel(mem_select),
      .bist_we(mem_we),
      .bist_re(mem_re),
      .bist_addr(mem_addr),
      .bist_data(mem_data),
      .bist_check(mem_check),
      .bist_clear(mem_clear),
      .bist_fail(fail_bits[memory]),
      .rdata(rdata[memory])
    );
  end

  assign mem_fail = {28'd0, fail_bits};

  task automatic fail(input string message);
    $display("ERROR: %s at %0t", message, $time);
    errors++;
  endtask

  // Build the March C- access list: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), down (r0)
  initial begin
    int index;
    index = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 64; step++) begin
        logic [5:0] address;
        address = element < 3 ? 6'(step) : 6'(63 - step);
        if (element != 0) begin
          expect_we[index] = 1'b0;
          expect_addr[index] = address;
          expect_data[index] = element == 2 || element == 4;
          index++;
        end
        if (element != 5) begin
          expect_we[index] = 1'b1;
          expect_addr[index] = address;
          expect_data[index] = element == 1 || element == 3;
          index++;
        end
      end
    end
  end

  // Check every broadcast access against the list, restarting it on each clear
  always @(posedge core_clk) begin
    if (mem_clear && core_rst_n) begin
      clears++;
      operation = 0;
    end
    if (mem_we && mem_re) begin
      fail("write and read in one cycle");
    end
    if (mem_re != mem_check) begin
      fail("mem_check differs from mem_re");
    end
    if ((mem_we || mem_re) && !bist_active) begin
      fail("BIST access while inactive");
    end
    if (mem_we || mem_re) begin
      if (operation >= OPERATIONS) begin
        fail("more accesses than March C- has");
      end else if (mem_we != expect_we[operation] || mem_addr != expect_addr[operation] || mem_data != expect_data[operation]) begin
        fail($sformatf("access %0d: we %b addr %0d data %b, expected we %b addr %0d data %b", operation, mem_we, mem_addr, mem_data,
                       expect_we[operation], expect_addr[operation], expect_data[operation]));
      end
      operation++;
    end
  end

  // Turn the fault on in the cycle of the last read, half a cycle before the memory reads
  always @(negedge core_clk) begin
    if (late_fault != 0 && mem_re && operation == OPERATIONS - 1) begin
      enable = 1'b1;
    end
  end

  // Check that no control output is unknown once the core domain has been reset
  int core_reset_cycles = 0;
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_cycles++;
    end
    if (core_reset_cycles > 2 && (^{bist_active, mem_we, mem_re, mem_addr, mem_data, mem_check, mem_clear, bist_done, bist_running, bist_fail}) === 1'bx) begin
      fail("unknown BIST output");
    end
    if (core_reset_cycles > 2 && (^fail_bits) === 1'bx) begin
      fail("unknown memory fail bit after reset");
    end
  end

  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    clock(tms_value, 1'b0, ignored);
  endtask

  task automatic shift_ir(input logic [3:0] value);
    logic ignored;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], ignored);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic start_run();
    shift_ir(4'b1000);
    shift_dr(1, 64'd1, status);
  endtask

  // Poll BIST_STATUS until done; returns the fail bits
  task automatic wait_done(output logic [31:0] fail_word, output bit saw_running);
    saw_running = 1'b0;
    shift_ir(4'b1001);
    for (int poll = 0; poll < 20; poll++) begin
      shift_dr(34, 64'd0, status);
      if (status[1]) begin
        saw_running = 1'b1;
      end
      if (status[0]) begin
        if (status[1]) begin
          fail("done and running together");
        end
        fail_word = status[33:2];
        return;
      end
      if (status[33:2] != 32'd0) begin
        fail("fail bits shown before done");
      end
    end
    fail("BIST never finished");
    fail_word = '1;
  endtask

  function automatic int ones(input logic [31:0] word);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(word[i]);
    end
    return count;
  endfunction

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_mbist: bench timed out");
  end

  initial begin
    $display("tb_mbist: reset");
    trst_n = 1'b1;
    #3ns;
    trst_n = 1'b0;
    #83ns;
    trst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_pin = 1'b1;
    @(negedge tck);
    move(1'b0);
    if (bist_active || bist_running || bist_done || mem_we || mem_re) begin
      fail("BIST not idle after reset");
    end

    $display("tb_mbist: passing run on %0d memories", MEMORIES);
    clears_before = clears;
    start_run();
    if (!bist_active) begin
      fail("memories not on BIST with BIST_CTRL loaded");
    end
    wait_done(fail_word, saw_running);
    if (fail_word != 32'd0 || !saw_running || operation != OPERATIONS || clears != clears_before + 1) begin
      fail($sformatf("pass run: fail %08h, running seen %0b, %0d accesses, %0d clears", fail_word, saw_running, operation, clears - clears_before));
    end
    if (!bist_done || bist_running || bist_fail != 32'd0) begin
      fail("core-side status after the passing run");
    end

    $display("tb_mbist: stuck-at-1 on one memory");
    wrong = $test$plusargs("wrong");
    enable = 1'b1;
    target = 2;
    address = 5;
    bit_index = 17;
    start_run();
    wait_done(fail_word, saw_running);
    if (ones(fail_word) != (wrong ? 0 : 1) || fail_word[31:MEMORIES] != '0) begin
      fail($sformatf("fault run: fail %08h, expected %0d of the low %0d bits", fail_word, wrong ? 0 : 1, MEMORIES));
    end
    $display("tb_mbist: fail bits %08h", fail_word);

    $display("tb_mbist: fault that only the last read sees");
    enable = 1'b0;
    target = 0;
    address = 0;
    bit_index = 63;
    late_fault = 1;
    start_run();
    wait_done(fail_word, saw_running);
    if (ones(fail_word) != 1 || fail_word[31:MEMORIES] != '0) begin
      fail($sformatf("late fault run: fail %08h", fail_word));
    end
    late_fault = 0;
    enable = 1'b0;

    $display("tb_mbist: a start during a run restarts it");
    start_run();
    repeat (300) @(posedge core_clk);
    if (!bist_running) begin
      fail("not running 300 cycles after a start");
    end
    @(negedge tck);
    shift_dr(1, 64'd1, status);
    wait_done(fail_word, saw_running);
    if (fail_word != 32'd0 || operation != OPERATIONS) begin
      fail($sformatf("restarted run: fail %08h, %0d accesses", fail_word, operation));
    end

    $display("tb_mbist: core reset during a run");
    start_run();
    repeat (200) @(posedge core_clk);
    core_rst_pin = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_pin = 1'b1;
    repeat (4) @(posedge core_clk);
    if (bist_running || bist_done || mem_we || mem_re) begin
      fail("engine still running after the core reset");
    end
    @(negedge tck);
    shift_dr(1, 64'd1, status);
    wait_done(fail_word, saw_running);
    if (fail_word != 32'd0 || operation != OPERATIONS) begin
      fail($sformatf("run after core reset: fail %08h, %0d accesses", fail_word, operation));
    end

    $display("tb_mbist: TAP reset with tck stopped ends a run");
    start_run();
    repeat (250) @(posedge core_clk);
    tck_run = 1'b0;
    repeat (8) @(posedge core_clk);
    trst_n = 1'b0;
    repeat (90) @(posedge core_clk);
    trst_n = 1'b1;
    if (bist_active || bist_running || bist_done) begin
      fail("BIST still active after trst_n");
    end
    repeat (15) @(posedge core_clk);
    tck_run = 1'b1;
    @(negedge tck);
    move(1'b0);
    start_run();
    wait_done(fail_word, saw_running);
    if (fail_word != 32'd0 || operation != OPERATIONS) begin
      fail($sformatf("run after trst_n: fail %08h, %0d accesses", fail_word, operation));
    end

    $display("tb_mbist: functional writes are ignored while a run holds the memories");
    fork
      begin
        wait (bist_running);
        repeat (100) @(posedge core_clk);
        func_we <= 1'b1;
        func_waddr <= 6'd7;
        func_wdata <= 64'hFFFF_FFFF_FFFF_FFF0;
        @(posedge core_clk);
        func_we <= 1'b0;
      end
    join_none
    start_run();
    wait_done(fail_word, saw_running);
    if (fail_word != 32'd0 || !saw_running) begin
      fail($sformatf("run with a functional write in it: fail %08h, running seen %0d", fail_word, saw_running));
    end

    $display("tb_mbist: the memories return to their links when a run is done");
    @(posedge core_clk);
    func_we <= 1'b1;
    func_waddr <= 6'd9;
    func_wdata <= 64'h0F0F_0F0F_1234_5678;
    @(posedge core_clk);
    func_we <= 1'b0;
    repeat (2) @(posedge core_clk);
    func_re <= 1'b1;
    func_raddr <= 6'd9;
    @(posedge core_clk);
    func_re <= 1'b0;
    @(posedge core_clk);
    if (!bist_active || rdata[0] != 64'h0F0F_0F0F_1234_5678) begin
      fail($sformatf("word 9 holds %016h after a run with the instruction loaded (select %0d)", rdata[0], bist_active));
    end

    $display("tb_mbist: leaving the instruction returns the memories");
    shift_ir(4'b1111);
    repeat (4) @(posedge core_clk);
    if (bist_active || bist_done) begin
      fail("BIST still active after BYPASS");
    end
    @(posedge core_clk);
    func_re <= 1'b1;
    func_raddr <= 6'd7;
    @(posedge core_clk);
    func_re <= 1'b0;
    @(posedge core_clk);
    if (rdata[0] != 64'd0) begin
      fail($sformatf("word 7 holds %016h, the functional write reached a memory during a run", rdata[0]));
    end

    $display("tb_mbist: functional read timing");
    @(posedge core_clk);
    func_we <= 1'b1;
    func_waddr <= 6'd20;
    func_wdata <= 64'h0123_4567_89AB_CDEF;
    @(posedge core_clk);
    func_waddr <= 6'd21;
    func_wdata <= 64'hFEDC_BA98_7654_3210;
    @(posedge core_clk);
    func_we <= 1'b0;
    func_re <= 1'b1;
    func_raddr <= 6'd20;
    @(posedge core_clk);
    func_raddr <= 6'd21;
    @(posedge core_clk);
    func_re <= 1'b0;
    sample_next = rdata[1];
    @(posedge core_clk);
    sample_later = rdata[1];
    if (sample_next != (64'h0123_4567_89AB_CDEF ^ 64'd1) || sample_later != (64'hFEDC_BA98_7654_3210 ^ 64'd1)) begin
      fail($sformatf("reads gave %016h then %016h", sample_next, sample_later));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_mbist: %0d errors", errors);
    end
    $display("PASS tb_mbist");
    $finish;
  end

endmodule
