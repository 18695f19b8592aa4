// Retry memory wrapper
module irl_retry_ram (
  input  logic        clk,
  input  logic        func_we,
  input  logic [5:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_re,
  input  logic [5:0]  func_raddr,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [63:0] rdata
);

  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        check_pending;
  logic        check_value;
  logic        mismatch;

  // Launch every macro input from the falling edge, so hold at the macro is met by half a period
  always_ff @(negedge clk) begin
    if (bist_sel) begin
      write_enable <= bist_we;
      write_address <= bist_addr;
      write_data <= {64{bist_data}};
      read_enable <= bist_re;
      read_address <= bist_addr;
    end else begin
      write_enable <= func_we;
      write_address <= func_waddr;
      write_data <= func_wdata;
      read_enable <= func_re;
      read_address <= func_raddr;
    end
  end

  // Drive the mask from the write enable, since a constant would take a tie cell for each of its 64 pins
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{write_enable}}),
    .rdata_out(rdata)
  );

  // Hold the expected value until the read data arrives
  always_ff @(posedge clk) begin
    check_pending <= bist_check;
    check_value <= bist_data;
  end

  // Compare every bit with the expected value. The word is reduced first, so the expected value
  // drives one gate rather than 64.
  assign mismatch = check_value ? !(&rdata) : |rdata;

  // Keep the fail bit until cleared
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
