// Serial walk of a track map for select derivation
module irl_select_derive #(
  parameter int TRACKS = 288,
  parameter int FRAME = 272
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic              start,
  input  logic              step,
  input  logic              identity,
  input  logic [8:0]        track,
  input  logic [TRACKS-1:0] map,
  output logic [TRACKS-1:0] held,
  output logic [4:0]        dead_count,
  output logic              carry
);

  logic held_clk;
  logic live;

  // Hold a copy of the map and walk it from track 0
  irl_clock_gate u_gate (
    .clk(clk),
    .enable(load | step),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (load) begin
      held <= map;
    end else begin
      held <= {1'b0, held[TRACKS-1:1]};
    end
  end

  assign live = identity | ~held[0];

  // Count dead tracks below the current one
  always_ff @(posedge clk) begin
    if (start) begin
      dead_count <= '0;
    end else if (step && !live) begin
      dead_count <= dead_count + 1'b1;
    end
  end

  // A live track carries frame bit track - dead_count while that bit exists
  assign carry = step & live & (track < 9'(FRAME) + 9'(dead_count));

endmodule
