// Transmit shift network
module irl_tx_shift
  import irl_pkg::*;
#(
  parameter int SPARES = 16
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [FRAME_W-1:0]         frame,
  input  logic                       select_shift,
  input  logic                       select_write,
  input  logic [4:0]                 dead_count,
  output logic [FRAME_W+SPARES-1:0]  tracks
);

  localparam int TRACKS = FRAME_W + SPARES;

  logic [TRACKS-1:0] level [6];

  assign level[0] = TRACKS'(frame);

  // Move up by 16, 8, 4, 2 and 1, largest first
  for (genvar k = 0; k < 5; k++) begin : g_level
    localparam int BIT = 4 - k;
    localparam int STEP = 1 << BIT;
    localparam int WINDOW = STEP < SPARES + 1 ? STEP : SPARES + 1;
    logic [TRACKS-1:0] select;
    logic [TRACKS-1:0] moved;

    irl_select_bank #(
      .WIDTH(TRACKS),
      .LOW(STEP),
      .WINDOW(WINDOW)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .shift(select_shift),
      .write(select_write),
      .lag(dead_count & 5'(STEP - 1)),
      .value(dead_count[BIT]),
      .select(select)
    );

    assign moved = level[k] << STEP;
    assign level[k+1] = (moved & select) | (level[k] & ~select);
  end

  always_ff @(posedge clk) begin
    tracks <= level[5];
  end

endmodule
