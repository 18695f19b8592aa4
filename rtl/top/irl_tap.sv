// IEEE 1149.1 test access port
module irl_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_select,
  output logic        bist_start,
  input  logic        bist_done_core,
  input  logic        bist_running_core,
  input  logic [31:0] bist_fail_core
);

  // Standard controller encoding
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

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h0E1D_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_held;
  logic        bist_select_held;
  logic        bist_start_held;
  logic        tdo_held;
  logic        left_reset;
  logic        in_reset;
  logic [3:0]  ir_shift;
  logic [33:0] dr_shift;
  logic        done_sync;
  logic        running_sync;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;

  // Advance the controller on TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      left_reset <= 1'b1;
    end else begin
      state <= state_next;
      left_reset <= state == TEST_LOGIC_RESET;
    end
  end

  // Hold the falling-edge registers' reset values from trst_n, through
  // Test-Logic-Reset, until the falling edge after the controller leaves it
  assign in_reset = state == TEST_LOGIC_RESET || left_reset;

  // Shift the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge, which lies inside Update-IR or Test-Logic-Reset,
  // so the new instruction holds while TCK stays low
  always_ff @(negedge tck) begin
    if (in_reset) begin
      ir_held <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir_held <= ir_shift;
    end
  end

  assign ir = in_reset ? IR_IDCODE : ir_held;

  // Drive the core's BIST select and start synchronisers straight from falling-edge registers,
  // which trst_n clears without TCK. A gate with the controller state ahead of a synchroniser
  // could pulse while the state bits settle.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select_held <= 1'b0;
    end else if (in_reset) begin
      bist_select_held <= 1'b0;
    end else if (state == UPDATE_IR) begin
      bist_select_held <= ir_shift == IR_BIST_CTRL || ir_shift == IR_BIST_STATUS;
    end
  end

  assign bist_select = bist_select_held;

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl = ir == IR_BIST_CTRL;
  assign select_status = ir == IR_BIST_STATUS;

  // Synchronise the BIST status
  irl_sync u_done_sync (
    .clk(tck),
    .async_in(bist_done_core),
    .sync_out(done_sync)
  );

  irl_sync u_running_sync (
    .clk(tck),
    .async_in(bist_running_core),
    .sync_out(running_sync)
  );

  // Capture and shift the data register. Fail bits are taken only while done is 1, when they are stable.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= {2'b00, IDCODE};
      end else if (select_status) begin
        dr_shift <= {done_sync ? bist_fail_core : 32'd0, running_sync, done_sync};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift[31:0] <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift <= {tdi, dr_shift[33:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // Toggle the start request on a 1, on the falling edge in Update-DR of BIST_CTRL
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_held <= 1'b0;
    end else if (in_reset) begin
      bist_start_held <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl && dr_shift[0]) begin
      bist_start_held <= !bist_start_held;
    end
  end

  assign bist_start = bist_start_held;

  // Drive TDO from the falling edge, 0 outside the shift states
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo_held <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_held <= dr_shift[0];
    end else begin
      tdo_held <= 1'b0;
    end
  end

  assign tdo = tdo_held && !in_reset;

endmodule
