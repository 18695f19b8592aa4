// Seam wires of one direction, with skew, stuck tracks and bit errors
module irl_seam_channel
  import irl_pkg::*;
  import irl_bench_pkg::*;
(
  input  logic                      clk,
  input  logic [LINKS*TRACKS-1:0]   wire_in,
  output logic [LINKS*TRACKS-1:0]   wire_out
);

  // Settings by link, in this block's link numbering
  tracks_t delay_one [LINKS];
  tracks_t delay_two [LINKS];
  tracks_t stuck_mask [LINKS];
  tracks_t stuck_value [LINKS];
  tracks_t noise_mask [LINKS];
  tracks_t glitch [LINKS];
  int error_rate = 0;
  int flips = 0;
  int unsigned random_state = 32'h9E37_79B9;

  tracks_t history_one [LINKS];
  tracks_t history_two [LINKS];
  tracks_t noise [LINKS];
  tracks_t flip [LINKS];

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      delay_one[link] = '0;
      delay_two[link] = '0;
      stuck_mask[link] = '0;
      stuck_value[link] = '0;
      noise_mask[link] = '0;
      glitch[link] = '0;
      history_one[link] = '0;
      history_two[link] = '0;
      noise[link] = '0;
      flip[link] = '0;
    end
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Set the delay of one track
  function automatic void set_delay(input int link, input int track, input int cycles);
    delay_one[link][track] = cycles == 1;
    delay_two[link][track] = cycles == 2;
  endfunction

  function automatic int delay_of(input int link, input int track);
    return delay_two[link][track] ? 2 : (delay_one[link][track] ? 1 : 0);
  endfunction

  // Record history and draw this cycle's noise and flips
  always @(negedge clk) begin
    tracks_t word;
    for (int link = 0; link < LINKS; link++) begin
      history_two[link] <= history_one[link];
      history_one[link] <= wire_in[TRACKS*link +: TRACKS];
      if (noise_mask[link] != '0) begin
        for (int w = 0; w < TRACKS; w += 32) begin
          word[w +: 32] = next_random();
        end
        noise[link] <= word;
      end
      word = '0;
      if (error_rate > 0 && int'(next_random() % 65536) < error_rate) begin
        word[next_random() % TRACKS] = 1'b1;
        flips++;
      end
      // Invert the tracks of a glitch for one cycle
      flip[link] <= word | glitch[link];
      glitch[link] = '0;
    end
  end

  always_comb begin
    tracks_t now;
    tracks_t late;
    for (int link = 0; link < LINKS; link++) begin
      now = wire_in[TRACKS*link +: TRACKS];
      late = (now & ~(delay_one[link] | delay_two[link])) | (history_one[link] & delay_one[link]) | (history_two[link] & delay_two[link]);
      late = (late & ~stuck_mask[link]) | (stuck_value[link] & stuck_mask[link]);
      late = (late & ~noise_mask[link]) | (noise[link] & noise_mask[link]);
      wire_out[TRACKS*link +: TRACKS] = late ^ flip[link];
    end
  end

endmodule
