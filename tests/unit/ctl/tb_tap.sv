// TAP unit bench
module tb_tap;

  localparam logic [31:0] IDCODE = 32'h0E1D_0001;

  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic        tck = 1'b0;
  bit          tck_run = 1'b0;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        bist_select;
  logic        bist_start;
  logic        bist_done_core = 1'b0;
  logic        bist_running_core = 1'b0;
  logic [31:0] bist_fail_core = 32'd0;

  // A run with +wrong expects an IR capture of 0001 and must fail
  bit          wrong = 1'b0;
  int          errors = 0;
  logic [3:0]  model_state = TEST_LOGIC_RESET;
  time         last_fall = 0;
  bit          checking = 1'b0;

  // Run TCK at 25 MHz when enabled
  initial begin
    forever begin
      #20ns;
      if (tck_run) begin
        tck = !tck;
      end
    end
  end

  irl_tap u_dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .bist_done_core(bist_done_core),
    .bist_running_core(bist_running_core),
    .bist_fail_core(bist_fail_core)
  );

  task automatic fail(input string message);
    $display("ERROR: %s at %0t", message, $time);
    errors++;
  endtask

  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE: return tms_value ? SELECT_DR : RUN_IDLE;
      SELECT_DR: return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms_value ? SELECT_DR : RUN_IDLE;
      SELECT_IR: return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPDATE_IR : SHIFT_IR;
      default: return tms_value ? SELECT_DR : RUN_IDLE;
    endcase
  endfunction

  // Follow the controller with the bench's own copy and check TDO between shifts
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model_state <= TEST_LOGIC_RESET;
    end else begin
      if (checking && model_state != SHIFT_IR && model_state != SHIFT_DR && tdo !== 1'b0) begin
        fail($sformatf("tdo %b in state %0h", tdo, model_state));
      end
      if (checking && u_dut.state != model_state) begin
        fail($sformatf("controller in %0h, expected %0h", u_dut.state, model_state));
      end
      model_state <= next_state(model_state, tms);
    end
  end

  // TDO may change only on a falling edge of TCK or on trst_n
  always @(negedge tck) begin
    last_fall = $time;
  end

  always @(tdo) begin
    if (trst_n && $time != last_fall) begin
      fail("tdo changed away from a falling edge of tck");
    end
  end

  // The BIST select and start feed the core's synchronisers, so each may change only on a falling
  // edge of TCK or as trst_n asserts. A change at a rising edge means a gate with the controller state.
  time         last_reset = 0;

  always @(negedge trst_n) begin
    last_reset = $time;
  end

  always @(bist_select) begin
    if ($time != last_fall && $time != last_reset) begin
      fail($sformatf("bist_select changed to %b away from a falling edge of tck or the assertion of trst_n (tck %b, state %0h)",
                     bist_select, tck, u_dut.state));
    end
  end

  always @(bist_start) begin
    if ($time != last_fall && $time != last_reset) begin
      fail($sformatf("bist_start changed to %b away from a falling edge of tck or the assertion of trst_n (tck %b, state %0h)",
                     bist_start, tck, u_dut.state));
    end
  end

  // Drive TMS and TDI after the falling edge; sample TDO at the rising edge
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

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Shift the IR from Run-Test/Idle and return to it; gives the captured bits
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shift a DR of up to 64 bits from Run-Test/Idle and return to it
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

  // Shift from Run-Test/Idle and stop in Update-IR or Update-DR, after its falling edge
  task automatic shift_ir_to_update(input logic [3:0] value);
    logic bit_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], bit_out);
    end
    move(1'b1);
  endtask

  task automatic shift_dr_to_update(input int length, input logic [63:0] value);
    logic bit_out;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], bit_out);
    end
    move(1'b1);
  endtask

  // Hold TCK low after the falling edge just passed, then start it with TMS at tms_value for the first rising edge
  task automatic stop_tck();
    tck_run = 1'b0;
    #200ns;
  endtask

  task automatic start_tck(input logic tms_value);
    tms = tms_value;
    tck_run = 1'b1;
    @(negedge tck);
  endtask

  // Measure the DR length: flush with zeros, then count the cycles a single 1 takes to come out
  task automatic dr_length(output int length);
    logic bit_out;
    length = 0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    repeat (40) clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b1, bit_out);
    for (int i = 1; i <= 40; i++) begin
      clock(1'b0, 1'b0, bit_out);
      if (bit_out === 1'b1 && length == 0) begin
        length = i;
      end
    end
    clock(1'b1, 1'b0, bit_out);
    move(1'b1);
    move(1'b0);
  endtask

  logic [3:0]  captured_ir;
  logic [63:0] captured_dr;
  int          length;
  logic        start_before;
  logic        ignored;

  initial begin
    #1ms;
    $fatal(1, "FAIL tb_tap: bench timed out");
  end

  initial begin
    $display("tb_tap: trst_n at power-up with tck stopped");
    trst_n = 1'b1;
    #3ns;
    trst_n = 1'b0;
    #83ns;
    if (bist_select !== 1'b0 || bist_start !== 1'b0 || tdo !== 1'b0 || u_dut.ir !== 4'b0001 || u_dut.state !== TEST_LOGIC_RESET) begin
      fail($sformatf("after trst_n: select %b start %b tdo %b ir %b", bist_select, bist_start, tdo, u_dut.ir));
    end
    trst_n = 1'b1;
    #7ns;
    tck_run = 1'b1;
    @(negedge tck);
    checking = 1'b1;

    $display("tb_tap: IDCODE after reset");
    move(1'b0);
    shift_dr(32, 64'd0, captured_dr);
    if (captured_dr[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %08h", captured_dr[31:0]));
    end

    $display("tb_tap: IR capture pattern");
    wrong = $test$plusargs("wrong");
    shift_ir(4'b1111, captured_ir);
    if (captured_ir !== (wrong ? 4'b0001 : 4'b0101)) begin
      fail($sformatf("IR captured %b, expected %b", captured_ir, wrong ? 4'b0001 : 4'b0101));
    end

    $display("tb_tap: BYPASS");
    shift_dr(17, 64'h1_A5C3, captured_dr);
    if (captured_dr[16:0] !== {16'hA5C3, 1'b0}) begin
      fail($sformatf("BYPASS gave %05h", captured_dr[16:0]));
    end

    $display("tb_tap: data register length of every instruction");
    for (int code = 0; code < 16; code++) begin
      shift_ir(4'(code), captured_ir);
      if (captured_ir !== 4'b0101) begin
        fail($sformatf("IR captured %b", captured_ir));
      end
      dr_length(length);
      if (length != (code == 1 ? 32 : code == 9 ? 34 : 1)) begin
        fail($sformatf("instruction %b has a %0d-bit data register", 4'(code), length));
      end
      if (bist_select !== (code == 8 || code == 9)) begin
        fail($sformatf("instruction %b gives bist_select %b", 4'(code), bist_select));
      end
    end

    $display("tb_tap: BIST_CTRL start toggles");
    shift_ir(4'b1000, captured_ir);
    start_before = bist_start;
    shift_dr(1, 64'd1, captured_dr);
    if (bist_start === start_before || captured_dr[0] !== 1'b0) begin
      fail("a 1 at Update-DR did not toggle bist_start");
    end
    start_before = bist_start;
    shift_dr(1, 64'd0, captured_dr);
    if (bist_start !== start_before) begin
      fail("a 0 at Update-DR toggled bist_start");
    end
    shift_dr(1, 64'd1, captured_dr);
    if (bist_start === start_before) begin
      fail("a second start did not toggle bist_start");
    end

    $display("tb_tap: BIST_STATUS capture");
    shift_ir(4'b1001, captured_ir);
    bist_running_core = 1'b1;
    bist_fail_core = 32'hDEAD_BEEF;
    repeat (3) move(1'b0);
    shift_dr(34, 64'd0, captured_dr);
    if (captured_dr[33:0] !== {32'd0, 1'b1, 1'b0}) begin
      fail($sformatf("status while running %09h", captured_dr[33:0]));
    end
    bist_running_core = 1'b0;
    bist_done_core = 1'b1;
    bist_fail_core = 32'h1234_5678;
    repeat (3) move(1'b0);
    shift_dr(34, 64'd0, captured_dr);
    if (captured_dr[33:0] !== {32'h1234_5678, 1'b0, 1'b1}) begin
      fail($sformatf("status when done %09h", captured_dr[33:0]));
    end
    if (!bist_select) begin
      fail("bist_select dropped between BIST instructions");
    end

    $display("tb_tap: Test-Logic-Reset by TMS");
    reset_by_tms();
    if (bist_select !== 1'b0 || u_dut.ir !== 4'b0001) begin
      fail("TMS reset left the BIST instruction");
    end
    shift_dr(32, 64'd0, captured_dr);
    if (captured_dr[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after TMS reset %08h", captured_dr[31:0]));
    end

    $display("tb_tap: trst_n with tck stopped in Shift-DR");
    shift_ir(4'b1000, captured_ir);
    shift_dr(1, 64'd1, captured_dr);
    shift_ir(4'b1001, captured_ir);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    clock(1'b0, 1'b0, ignored);
    if (tdo !== 1'b1 || bist_select !== 1'b1 || bist_start !== 1'b1) begin
      fail("setup for the trst_n check did not reach Shift-DR with done shifting out");
    end
    tck_run = 1'b0;
    checking = 1'b0;
    #13ns;
    trst_n = 1'b0;
    #83ns;
    if (bist_select !== 1'b0 || bist_start !== 1'b0 || tdo !== 1'b0 || u_dut.ir !== 4'b0001 || u_dut.state !== TEST_LOGIC_RESET) begin
      fail($sformatf("trst_n with tck stopped: select %b start %b tdo %b ir %b state %h", bist_select, bist_start, tdo, u_dut.ir, u_dut.state));
    end
    trst_n = 1'b1;
    tms = 1'b0;
    #11ns;
    tck_run = 1'b1;
    @(negedge tck);
    checking = 1'b1;
    shift_dr(32, 64'd0, captured_dr);
    if (captured_dr[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after trst_n %08h", captured_dr[31:0]));
    end

    // IEEE 1149.1 acts on the falling edge of TCK in Update-IR, Update-DR and Test-Logic-Reset
    $display("tb_tap: instruction update on the falling edge of TCK in Update-IR");
    shift_ir_to_update(4'b1000);
    stop_tck();
    if (bist_select !== 1'b1 || u_dut.ir !== 4'b1000) begin
      fail($sformatf("BIST_CTRL shifted in and TCK stopped low in Update-IR: bist_select %b ir %b", bist_select, u_dut.ir));
    end
    start_tck(1'b0);
    shift_ir_to_update(4'b0001);
    stop_tck();
    if (bist_select !== 1'b0 || u_dut.ir !== 4'b0001) begin
      fail($sformatf("IDCODE shifted in after BIST_CTRL and TCK stopped low in Update-IR: bist_select %b ir %b", bist_select, u_dut.ir));
    end
    start_tck(1'b0);

    $display("tb_tap: BIST start on the falling edge of TCK in Update-DR");
    shift_ir(4'b1000, captured_ir);
    start_before = bist_start;
    shift_dr_to_update(1, 64'd1);
    stop_tck();
    if (bist_start === start_before) begin
      fail("a 1 shifted into BIST_CTRL and TCK stopped low in Update-DR: bist_start did not toggle");
    end
    start_tck(1'b0);

    $display("tb_tap: IDCODE in Test-Logic-Reset, reached by TMS ones and TCK stopped there");
    move(1'b1);
    move(1'b0);
    move(1'b0);
    repeat (5) move(1'b1);
    stop_tck();
    if (bist_select !== 1'b0 || bist_start !== 1'b0 || u_dut.ir !== 4'b0001) begin
      fail($sformatf("five TMS ones from Shift-DR of BIST_CTRL and TCK stopped low in Test-Logic-Reset: bist_select %b bist_start %b ir %b",
                     bist_select, bist_start, u_dut.ir));
    end
    start_tck(1'b0);
    shift_ir(4'b1001, captured_ir);
    repeat (3) move(1'b1);
    stop_tck();
    if (bist_select !== 1'b0 || u_dut.ir !== 4'b0001) begin
      fail($sformatf("three TMS ones from Run-Test/Idle with BIST_STATUS and TCK stopped low in Test-Logic-Reset: bist_select %b ir %b",
                     bist_select, u_dut.ir));
    end
    start_tck(1'b0);
    shift_dr(32, 64'd0, captured_dr);
    if (captured_dr[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset with TCK stopped %08h", captured_dr[31:0]));
    end

    $display("tb_tap: random TMS walk against the bench's controller");
    for (int i = 0; i < 4000; i++) begin
      clock(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), ignored);
    end
    reset_by_tms();
    shift_dr(32, 64'd0, captured_dr);
    if (captured_dr[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after the walk %08h", captured_dr[31:0]));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_tap: %0d errors", errors);
    end
    $display("PASS tb_tap");
    $finish;
  end

endmodule
