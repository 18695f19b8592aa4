// TAP driver
module irl_tap_host (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = RESET;
  int errors = 0;
  bit fell = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0d ns: TAP: %s", $time, text);
    end
  endfunction

  function automatic tap_state_t next_state(input tap_state_t s, input bit m);
    case (s)
      RESET: return m ? RESET : IDLE;
      IDLE: return m ? SELECT_DR : IDLE;
      SELECT_DR: return m ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return m ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return m ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return m ? SELECT_DR : IDLE;
      SELECT_IR: return m ? RESET : CAPTURE_IR;
      CAPTURE_IR: return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return m ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return m ? UPDATE_IR : SHIFT_IR;
      default: return m ? SELECT_DR : IDLE;
    endcase
  endfunction

  // Follow the controller and hold TDO to 0 outside the shift states
  always @(negedge tck or negedge trst_n) begin
    fell <= trst_n;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      if (fell && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("TDO is %b outside a shift state", tdo));
      end
      state <= next_state(state, tms);
    end
  end

  // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic clock(input bit m, input bit d, output bit out);
    @(negedge tck);
    tms <= m;
    tdi <= d;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    bit out;
    for (int k = 0; k < cycles; k++) begin
      clock(1'b0, 1'b0, out);
    end
  endtask

  task automatic reset_by_tms();
    bit out;
    for (int k = 0; k < 5; k++) begin
      clock(1'b1, 1'b0, out);
    end
    clock(1'b0, 1'b0, out);
  endtask

  // Shift n bits through IR or DR from Run-Test/Idle back to Run-Test/Idle
  task automatic shift(input bit ir, input logic [63:0] value, input int n, output logic [63:0] captured);
    bit out;
    captured = '0;
    clock(1'b1, 1'b0, out);
    if (ir) begin
      clock(1'b1, 1'b0, out);
    end
    clock(1'b0, 1'b0, out);
    clock(1'b0, 1'b0, out);
    for (int k = 0; k < n; k++) begin
      clock(k == n - 1, value[k], out);
      captured[k] = out;
    end
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
  endtask

  // Scan through Pause twice, after bit pause_after - 1 and after the last bit; at 0 the first pause comes from Capture
  task automatic shift_paused(input bit ir, input logic [63:0] value, input int n, input int pause_after,
                              output logic [63:0] captured);
    bit out;
    captured = '0;
    clock(1'b1, 1'b0, out);
    if (ir) begin
      clock(1'b1, 1'b0, out);
    end
    clock(1'b0, 1'b0, out);
    if (pause_after == 0) begin
      clock(1'b1, 1'b0, out);
      clock(1'b0, 1'b0, out);
      clock(1'b0, 1'b0, out);
      clock(1'b1, 1'b0, out);
    end
    clock(1'b0, 1'b0, out);
    for (int k = 0; k < n; k++) begin
      clock(k == n - 1 || k == pause_after - 1, value[k], out);
      captured[k] = out;
      if (k == pause_after - 1 && k != n - 1) begin
        clock(1'b0, 1'b0, out);
        clock(1'b0, 1'b0, out);
        clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
      end
    end
    clock(1'b0, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
  endtask

  // Shift n bits from Run-Test/Idle and stop at the rising edge into Update-IR or Update-DR
  task automatic shift_to_update(input bit ir, input logic [63:0] value, input int n);
    bit out;
    clock(1'b1, 1'b0, out);
    if (ir) begin
      clock(1'b1, 1'b0, out);
    end
    clock(1'b0, 1'b0, out);
    clock(1'b0, 1'b0, out);
    for (int k = 0; k < n; k++) begin
      clock(k == n - 1, value[k], out);
    end
    clock(1'b1, 1'b0, out);
  endtask

  // Run-Test/Idle to Shift-DR
  task automatic enter_shift_dr();
    bit out;
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
    clock(1'b0, 1'b0, out);
  endtask

  task automatic tms_ones(input int n);
    bit out;
    for (int k = 0; k < n; k++) begin
      clock(1'b1, 1'b0, out);
    end
  endtask

  // Set TMS for the first rising edge of a TCK that starts again
  task automatic hold_tms(input bit m);
    tms <= m;
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, with no bit shifted
  task automatic empty_dr_scan();
    bit out;
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
  endtask

  // Capture-IR straight to Exit1-IR and Update-IR, which loads the captured value as the instruction
  task automatic empty_ir_scan();
    bit out;
    clock(1'b1, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic [63:0] bits;
    shift(1'b1, 64'(value), 4, bits);
    captured = bits[3:0];
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("IR captured %b; IEEE 1149.1 asks for 01 in the two lowest bits", captured));
    end
  endtask

  task automatic shift_dr(input logic [63:0] value, input int n, output logic [63:0] captured);
    shift(1'b0, value, n, captured);
  endtask

endmodule
