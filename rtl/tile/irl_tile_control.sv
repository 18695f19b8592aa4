// Core-side command, apply and marker control
module irl_tile_control #(
  parameter int TRACKS = 288
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_rst_async_n,
  input  logic       request_ring,
  input  logic       train_ring,
  input  logic       check_ring,
  input  logic       hold_echo_ring,
  input  logic       command_apply,
  input  logic       command_clear,
  input  logic       command_marker,
  input  logic       command_trained,
  input  logic       override_ring,
  output logic       acknowledge,
  output logic       applying,
  output logic [7:0] apply_count,
  output logic       train,
  output logic       check,
  output logic       check_echo,
  output logic       hold_ack,
  output logic       clear,
  output logic       marker_active,
  output logic       marker_bit,
  output logic       map_load,
  output logic       derive_start,
  output logic       derive_step,
  output logic       identity,
  output logic [8:0] track,
  output logic       deskew_load,
  output logic       deskew_override,
  output logic       deskew_trained,
  output logic       frames_valid
);

  logic ring_live;
  logic request_sync;
  logic train_sync;
  logic check_sync;
  logic request;
  logic begin_command;
  logic last_track;
  logic identity_done;
  logic clear_command;
  logic [2:0] measure_pipe;
  logic [3:0] quiet_pipe;
  logic [4:0] marker_count;

  // Synchronise the ring's levels
  irl_sync u_request_sync (
    .clk(clk),
    .async_in(request_ring),
    .sync_out(request_sync)
  );

  irl_sync u_train_sync (
    .clk(clk),
    .async_in(train_ring),
    .sync_out(train_sync)
  );

  irl_sync u_check_sync (
    .clk(clk),
    .async_in(check_ring),
    .sync_out(check_sync)
  );

  irl_sync u_hold_sync (
    .clk(clk),
    .async_in(hold_echo_ring),
    .sync_out(hold_ack)
  );

  // Copy the ring reset pin into the core domain
  irl_sync u_ring_reset_sync (
    .clk(clk),
    .async_in(ring_rst_async_n),
    .sync_out(ring_live)
  );

  // Take nothing from the ring while its reset pin is low. At power-up the core
  // reset can end before the ring clock runs and clears the ring's flags, and
  // the pin, unlike the ring's own synchronised reset, needs no ring clock edge
  // to reach the core.
  assign request = request_sync & ring_live;

  // Register TRAIN and CHECK behind the same gate, so the gate adds no logic
  // ahead of the checkers. CHECK also waits for the identity walk, whose end
  // clears the fault bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train <= 1'b0;
      check <= 1'b0;
    end else begin
      train <= train_sync & ring_live;
      check <= check_sync & ring_live & ~identity;
    end
  end

  // Echo CHECK to the ring as synchronised. It falls a core cycle ahead of the
  // gated copy, far less than the ring's synchroniser adds.
  assign check_echo = check_sync;

  // Take a command once per request. The ring holds the command fields, and its
  // copy of the maps and overrides, from issue until the acknowledge.
  assign begin_command = request & ~acknowledge & ~applying;
  assign last_track = track == 9'(TRACKS - 1);

  assign map_load = begin_command & command_apply;
  assign derive_start = ~rst_n | map_load;
  assign derive_step = applying;

  // A core reset derives identity selects, one track a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applying <= 1'b1;
      identity <= 1'b1;
      track <= '0;
      acknowledge <= 1'b0;
      deskew_override <= 1'b0;
      deskew_trained <= 1'b0;
    end else begin
      if (map_load) begin
        applying <= 1'b1;
        track <= '0;
        deskew_override <= override_ring;
        deskew_trained <= command_trained;
      end else if (applying) begin
        track <= track + 1'b1;
        if (last_track) begin
          applying <= 1'b0;
          identity <= 1'b0;
        end
      end

      // Acknowledge an apply once its maps and overrides are taken, so the ring
      // can copy the maps for a queued APPLY while this one walks
      if (begin_command && !command_apply) begin
        acknowledge <= 1'b1;
      end else if (measure_pipe[2]) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Mark the end of the identity walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_done <= 1'b0;
    end else begin
      identity_done <= applying & identity & last_track;
    end
  end

  // Count finished applies. A core reset clears the count, fault bits and
  // deskew settings only as its identity walk ends, not as it asserts: the
  // ring sees the reset through the walk's applying two ring cycles late, and
  // must not read these while they change.
  always_ff @(posedge clk) begin
    if (identity_done) begin
      apply_count <= '0;
    end else if (rst_n && applying && last_track && !identity) begin
      apply_count <= apply_count + 1'b1;
    end
  end

  // Load deskew settings when the latest arrival over the new map is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_pipe <= '0;
    end else begin
      measure_pipe <= {measure_pipe[1:0], map_load};
    end
  end

  assign deskew_load = measure_pipe[2] | identity_done;

  // Judge no frame while selects or settings move
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_pipe <= '0;
    end else begin
      quiet_pipe <= {quiet_pipe[2:0], ~applying};
    end
  end

  assign frames_valid = &quiet_pipe & ~applying;

  // Clear the fault bits on the command or at the end of the identity walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_command <= 1'b0;
    end else begin
      clear_command <= begin_command & command_clear;
    end
  end

  assign clear = clear_command | identity_done;

  // Send 16 zeros, a one, then zeros until TRAIN clears
  always_ff @(posedge clk) begin
    if (!rst_n || !train) begin
      marker_active <= 1'b0;
      marker_count <= '0;
      marker_bit <= 1'b0;
    end else if (begin_command && command_marker) begin
      marker_active <= 1'b1;
      marker_count <= '0;
      marker_bit <= 1'b0;
    end else if (marker_active) begin
      if (marker_count != 5'd17) begin
        marker_count <= marker_count + 1'b1;
      end
      marker_bit <= marker_count == 5'd15;
    end
  end

endmodule
