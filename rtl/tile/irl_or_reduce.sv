// Pipelined OR over the tracks
module irl_or_reduce #(
  parameter int WIDTH = 288,
  parameter int GROUP = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bits,
  output logic             any
);

  localparam int PARTS = (WIDTH + GROUP - 1) / GROUP;

  logic [PARTS*GROUP-1:0] padded;
  logic [PARTS-1:0] partial;

  assign padded = (PARTS*GROUP)'(bits);

  // Reduce each group, then the groups, a register stage each
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      partial[p] <= |padded[p*GROUP +: GROUP];
    end
    any <= |partial;
  end

endmodule
