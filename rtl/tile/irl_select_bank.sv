// Shift-loaded mux select bank
module irl_select_bank #(
  parameter int WIDTH = 288,
  parameter int LOW = 0,
  parameter int WINDOW = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             shift,
  input  logic             write,
  input  logic [4:0]       lag,
  input  logic             value,
  output logic [WIDTH-1:0] select
);

  logic bank_clk;
  logic [WIDTH-1:LOW] bank;
  logic [WIDTH-1:LOW] bank_next;

  // Clock the bank only while selects are derived
  irl_clock_gate u_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // Shift toward position 0 and write a value lag steps behind the head
  for (genvar i = LOW; i < WIDTH; i++) begin : g_position
    localparam int HEAD = WIDTH - 1 - i;
    logic shifted;
    if (HEAD == 0) begin : g_head
      assign shifted = 1'b0;
    end else begin : g_chain
      assign shifted = bank[i+1];
    end
    if (HEAD < WINDOW) begin : g_window
      assign bank_next[i] = (write && lag == 5'(HEAD)) ? value : shifted;
    end else begin : g_plain
      assign bank_next[i] = shifted;
    end
  end

  always_ff @(posedge bank_clk) begin
    bank <= bank_next;
  end

  // Positions below LOW never take a moved bit
  assign select[WIDTH-1:LOW] = bank;
  if (LOW > 0) begin : g_low
    assign select[LOW-1:0] = '0;
  end

endmodule
