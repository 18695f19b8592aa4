// Receive deskew
module irl_rx_deskew #(
  parameter int TRACKS = 288
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [TRACKS-1:0]   tracks,
  output logic [TRACKS-1:0]   delay_one,
  output logic [TRACKS-1:0]   delay_two,
  output logic [TRACKS-1:0]   aligned,
  input  logic                load,
  input  logic                override,
  input  logic [2*TRACKS-1:0] override_delay,
  input  logic                trained,
  input  logic                latest_one,
  input  logic                latest_two,
  input  logic [TRACKS-1:0]   arrival_behind,
  input  logic [TRACKS-1:0]   arrival_behind_two,
  output logic [2*TRACKS-1:0] setting
);

  // Hold thermometer pairs, bit 2i for a delay of 1 or more and bit 2i+1 for 2
  logic setting_clk;
  logic [2*TRACKS-1:0] setting_next;
  logic latest_one_used;
  logic latest_two_used;

  assign latest_one_used = trained & latest_one;
  assign latest_two_used = trained & latest_two;

  // Delay each track by the latest arrival less its own
  for (genvar i = 0; i < TRACKS; i++) begin : g_track
    logic trained_one;
    logic trained_two;
    assign trained_one = (latest_one_used & ~arrival_behind[i]) | (latest_two_used & ~(arrival_behind[i] & arrival_behind_two[i]));
    assign trained_two = latest_two_used & ~arrival_behind[i];
    assign setting_next[2*i] = override ? override_delay[2*i] : trained_one;
    assign setting_next[2*i+1] = override ? override_delay[2*i+1] : trained_two;
  end

  irl_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    setting <= setting_next;
  end

  // Delay and align the tracks
  always_ff @(posedge clk) begin
    delay_one <= tracks;
    delay_two <= delay_one;
    for (int i = 0; i < TRACKS; i++) begin
      if (setting[2*i+1]) begin
        aligned[i] <= delay_two[i];
      end else if (setting[2*i]) begin
        aligned[i] <= delay_one[i];
      end else begin
        aligned[i] <= tracks[i];
      end
    end
  end

endmodule
