// Seam input flops
module irl_rx_seam #(
  parameter int TRACKS = 288
) (
  input  logic              clk,
  input  logic [TRACKS-1:0] seam_rx_track,
  output logic [TRACKS-1:0] tracks
);

  always_ff @(posedge clk) begin
    tracks <= seam_rx_track;
  end

endmodule
