// Seam output flops with training patterns
module irl_tx_seam #(
  parameter int TRACKS = 288
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [TRACKS-1:0] tracks,
  input  logic              send_pattern,
  input  logic              marker_active,
  input  logic              marker_bit,
  input  logic              carry_shift,
  input  logic              carry_write,
  output logic [TRACKS-1:0] seam_tx_track
);

  // State bits of PRBS-7 (x^7 + x^6 + 1) that give one track's next bit.
  // Every track runs its own sequence seeded with (index mod 127) + 1, and all
  // of them are phases of one register, so each is a fixed XOR of its bits.
  function automatic logic [6:0] prbs_mask(input int track);
    logic [6:0] state;
    logic [6:0] rows [7];
    logic [6:0] mask;
    logic [6:0] seed;
    logic [6:0] feedback;
    seed = 7'((track % 127) + 1);
    state = 7'd1;
    mask = '0;
    for (int j = 0; j < 7; j++) begin
      rows[j] = 7'(1 << j);
    end
    for (int m = 0; m < 127; m++) begin
      if (state == seed) begin
        mask = rows[6] ^ rows[5];
      end
      state = {state[5:0], state[6] ^ state[5]};
      feedback = rows[6] ^ rows[5];
      for (int j = 6; j > 0; j--) begin
        rows[j] = rows[j-1];
      end
      rows[0] = feedback;
    end
    return mask;
  endfunction

  logic [6:0] prbs_state;
  logic pattern_q;
  logic [TRACKS-1:0] carry;
  logic [TRACKS-1:0] prbs;
  logic [TRACKS-1:0] pattern;
  logic [TRACKS-1:0] data_select;

  // Step the shared register, seeded as track 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prbs_state <= 7'd1;
    end else begin
      prbs_state <= {prbs_state[5:0], prbs_state[6] ^ prbs_state[5]};
    end
  end

  // Register the pattern select near the tracks it steers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_q <= 1'b1;
    end else begin
      pattern_q <= send_pattern;
    end
  end

  // Mark the tracks that carry a frame bit
  irl_select_bank #(
    .WIDTH(TRACKS),
    .LOW(0),
    .WINDOW(1)
  ) u_carry (
    .clk(clk),
    .scan_en(scan_en),
    .shift(carry_shift),
    .write(carry_write),
    .lag(5'd0),
    .value(1'b1),
    .select(carry)
  );

  for (genvar i = 0; i < TRACKS; i++) begin : g_track
    localparam logic [6:0] MASK = prbs_mask(i);
    assign prbs[i] = ^(prbs_state & MASK);
  end

  // Send frame bits on carrying tracks, else PRBS or the marker
  assign data_select = carry & {TRACKS{~pattern_q}};
  assign pattern = marker_active ? {TRACKS{marker_bit}} : prbs;

  always_ff @(posedge clk) begin
    seam_tx_track <= (tracks & data_select) | (pattern & ~data_select);
  end

endmodule
