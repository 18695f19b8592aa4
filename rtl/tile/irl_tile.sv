// Seam link tile
module irl_tile
  import irl_pkg::*;
#(
  parameter int SPARES = 16
) (
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,
  output logic [FRAME_W+SPARES-1:0]  seam_tx_track,
  input  logic [FRAME_W+SPARES-1:0]  seam_rx_track,
  input  logic [BODY_W-1:0]          frm_tx_body,
  input  logic                       frm_tx_data,
  input  logic [SEQ_W-1:0]           frm_tx_seq,
  output logic [BODY_W-1:0]          frm_rx_body,
  output logic                       frm_rx_data,
  output logic [SEQ_W-1:0]           frm_rx_seq,
  output logic                       frm_rx_ctrl,
  output logic                       frm_rx_bad,
  output logic                       frm_rx_nak,
  output logic [SEQ_W-1:0]           frm_rx_nak_seq,
  input  logic                       frm_rx_ready,
  input  logic                       frm_rx_run,
  input  logic                       frm_rx_restart,
  input  logic [RING_W-1:0]          ring_in,
  output logic [RING_W-1:0]          ring_out
);

  localparam int TRACKS = FRAME_W + SPARES;

  logic core_reset_n;
  logic ring_reset_n;

  // Ring-domain configuration
  logic train_ring;
  logic check_ring;
  logic override_ring;
  logic request_ring;
  logic command_apply;
  logic command_clear;
  logic command_marker;
  logic command_trained;
  logic hold_echo_ring;
  logic [TRACKS-1:0] tx_map_ring;
  logic [TRACKS-1:0] rx_map_ring;
  logic [2*TRACKS-1:0] override_delay_ring;

  // Core-domain control
  logic acknowledge;
  logic applying;
  logic [7:0] apply_count;
  logic train;
  logic check;
  logic check_echo;
  logic hold_ack;
  logic clear;
  logic marker_active;
  logic marker_bit;
  logic map_load;
  logic derive_start;
  logic derive_step;
  logic identity;
  logic [8:0] track;
  logic deskew_load;
  logic deskew_override;
  logic deskew_trained;
  logic frames_valid;

  // Select derivation
  logic [TRACKS-1:0] tx_held;
  logic [TRACKS-1:0] rx_held;
  logic [4:0] tx_dead_count;
  logic [4:0] rx_dead_count;
  logic tx_carry;
  logic rx_carry;

  // Datapath
  logic [FRAME_W-1:0] tx_frame;
  logic [TRACKS-1:0] tx_tracks;
  logic [TRACKS-1:0] rx_tracks;
  logic [TRACKS-1:0] rx_delay_one;
  logic [TRACKS-1:0] rx_delay_two;
  logic [TRACKS-1:0] rx_aligned;
  logic [FRAME_W-1:0] rx_frame;

  // Training
  logic [TRACKS-1:0] fault;
  logic [TRACKS-1:0] arrival_behind;
  logic [TRACKS-1:0] arrival_behind_two;
  logic latest_one;
  logic latest_two;
  logic hold;
  logic marker_seen;
  logic late;
  logic [2*TRACKS-1:0] deskew_setting;

  // Leave the chains to the flow, which stitches them
  assign scan_out = '0;

  // Resets
  irl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_reset_n)
  );

  irl_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_reset_n)
  );

  // Ring node and registers
  irl_tile_regs #(
    .SPARES(SPARES)
  ) u_regs (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .train(train_ring),
    .check(check_ring),
    .override(override_ring),
    .request(request_ring),
    .command_apply(command_apply),
    .command_clear(command_clear),
    .command_marker(command_marker),
    .command_trained(command_trained),
    .tx_map(tx_map_ring),
    .rx_map(rx_map_ring),
    .override_delay(override_delay_ring),
    .hold_echo(hold_echo_ring),
    .acknowledge_core(acknowledge),
    .applying_core(applying),
    .checking_core(check_echo),
    .hold_core(hold),
    .marker_seen_core(marker_seen),
    .late_core(late),
    .apply_count_core(apply_count),
    .fault_core(fault),
    .deskew_core(deskew_setting)
  );

  // Core-side control
  irl_tile_control #(
    .TRACKS(TRACKS)
  ) u_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ring_rst_async_n(ring_rst_n),
    .request_ring(request_ring),
    .train_ring(train_ring),
    .check_ring(check_ring),
    .hold_echo_ring(hold_echo_ring),
    .command_apply(command_apply),
    .command_clear(command_clear),
    .command_marker(command_marker),
    .command_trained(command_trained),
    .override_ring(override_ring),
    .acknowledge(acknowledge),
    .applying(applying),
    .apply_count(apply_count),
    .train(train),
    .check(check),
    .check_echo(check_echo),
    .hold_ack(hold_ack),
    .clear(clear),
    .marker_active(marker_active),
    .marker_bit(marker_bit),
    .map_load(map_load),
    .derive_start(derive_start),
    .derive_step(derive_step),
    .identity(identity),
    .track(track),
    .deskew_load(deskew_load),
    .deskew_override(deskew_override),
    .deskew_trained(deskew_trained),
    .frames_valid(frames_valid)
  );

  // Walk both maps together
  irl_select_derive #(
    .TRACKS(TRACKS),
    .FRAME(FRAME_W)
  ) u_tx_derive (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(map_load),
    .start(derive_start),
    .step(derive_step),
    .identity(identity),
    .track(track),
    .map(tx_map_ring),
    .held(tx_held),
    .dead_count(tx_dead_count),
    .carry(tx_carry)
  );

  irl_select_derive #(
    .TRACKS(TRACKS),
    .FRAME(FRAME_W)
  ) u_rx_derive (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(map_load),
    .start(derive_start),
    .step(derive_step),
    .identity(identity),
    .track(track),
    .map(rx_map_ring),
    .held(rx_held),
    .dead_count(rx_dead_count),
    .carry(rx_carry)
  );

  // Transmit
  irl_tx_crc u_tx_crc (
    .clk(core_clk),
    .body(frm_tx_body),
    .data(frm_tx_data),
    .seq(frm_tx_seq),
    .frame(tx_frame)
  );

  irl_tx_shift #(
    .SPARES(SPARES)
  ) u_tx_shift (
    .clk(core_clk),
    .scan_en(scan_en),
    .frame(tx_frame),
    .select_shift(derive_step),
    .select_write(tx_carry),
    .dead_count(tx_dead_count),
    .tracks(tx_tracks)
  );

  irl_tx_seam #(
    .TRACKS(TRACKS)
  ) u_tx_seam (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tracks(tx_tracks),
    .send_pattern(train | applying),
    .marker_active(marker_active),
    .marker_bit(marker_bit),
    .carry_shift(derive_step),
    .carry_write(tx_carry),
    .seam_tx_track(seam_tx_track)
  );

  // Receive
  irl_rx_seam #(
    .TRACKS(TRACKS)
  ) u_rx_seam (
    .clk(core_clk),
    .seam_rx_track(seam_rx_track),
    .tracks(rx_tracks)
  );

  irl_rx_deskew #(
    .TRACKS(TRACKS)
  ) u_rx_deskew (
    .clk(core_clk),
    .scan_en(scan_en),
    .tracks(rx_tracks),
    .delay_one(rx_delay_one),
    .delay_two(rx_delay_two),
    .aligned(rx_aligned),
    .load(deskew_load),
    .override(deskew_override),
    .override_delay(override_delay_ring),
    .trained(deskew_trained),
    .latest_one(latest_one),
    .latest_two(latest_two),
    .arrival_behind(arrival_behind),
    .arrival_behind_two(arrival_behind_two),
    .setting(deskew_setting)
  );

  irl_rx_unshift #(
    .SPARES(SPARES)
  ) u_rx_unshift (
    .clk(core_clk),
    .scan_en(scan_en),
    .tracks(rx_aligned),
    .select_shift(derive_step),
    .select_write(rx_carry),
    .dead_count(rx_dead_count),
    .frame(rx_frame)
  );

  irl_rx_crc u_rx_crc (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .frame(rx_frame),
    .frame_valid(frames_valid),
    .ready(frm_rx_ready),
    .run(frm_rx_run),
    .restart(frm_rx_restart),
    .body(frm_rx_body),
    .data(frm_rx_data),
    .seq(frm_rx_seq),
    .ctrl(frm_rx_ctrl),
    .bad(frm_rx_bad),
    .nak(frm_rx_nak),
    .nak_seq(frm_rx_nak_seq)
  );

  // Track checkers
  irl_prbs_check #(
    .TRACKS(TRACKS)
  ) u_prbs_check (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .train(train),
    .check(check),
    .clear(clear),
    .hold_ack(hold_ack),
    .tracks(rx_tracks),
    .delay_one(rx_delay_one),
    .delay_two(rx_delay_two),
    .live(~rx_held),
    .fault(fault),
    .arrival_behind(arrival_behind),
    .arrival_behind_two(arrival_behind_two),
    .latest_one(latest_one),
    .latest_two(latest_two),
    .hold(hold),
    .marker_seen(marker_seen),
    .late(late)
  );

endmodule
