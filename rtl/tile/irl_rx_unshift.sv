// Receive shift network
module irl_rx_unshift
  import irl_pkg::*;
#(
  parameter int SPARES = 16
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [FRAME_W+SPARES-1:0]  tracks,
  input  logic                       select_shift,
  input  logic                       select_write,
  input  logic [4:0]                 dead_count,
  output logic [FRAME_W-1:0]         frame
);

  localparam int TRACKS = FRAME_W + SPARES;

  logic [TRACKS-1:0] level [6];

  assign level[0] = tracks;

  // Move down by 1, 2, 4, 8 and 16, smallest first
  for (genvar k = 0; k < 5; k++) begin : g_level
    localparam int STEP = 1 << k;
    localparam int WINDOW = 2 * STEP < SPARES + 1 ? 2 * STEP : SPARES + 1;
    logic [TRACKS-1:0] select;
    logic [TRACKS-1:0] moved;

    irl_select_bank #(
      .WIDTH(TRACKS),
      .LOW(0),
      .WINDOW(WINDOW)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .shift(select_shift),
      .write(select_write),
      .lag(dead_count & 5'(2 * STEP - 1)),
      .value(dead_count[k]),
      .select(select)
    );

    assign moved = level[k] >> STEP;
    assign level[k+1] = (moved & select) | (level[k] & ~select);
  end

  always_ff @(posedge clk) begin
    frame <= level[5][FRAME_W-1:0];
  end

endmodule
