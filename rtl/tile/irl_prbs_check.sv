// Track checkers and marker capture
module irl_prbs_check #(
  parameter int TRACKS = 288
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              train,
  input  logic              check,
  input  logic              clear,
  input  logic              hold_ack,
  input  logic [TRACKS-1:0] tracks,
  input  logic [TRACKS-1:0] delay_one,
  input  logic [TRACKS-1:0] delay_two,
  input  logic [TRACKS-1:0] live,
  output logic [TRACKS-1:0] fault,
  output logic [TRACKS-1:0] arrival_behind,
  output logic [TRACKS-1:0] arrival_behind_two,
  output logic              latest_one,
  output logic              latest_two,
  output logic              hold,
  output logic              marker_seen,
  output logic              late
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    RELEASE,
    WAIT,
    MERGE,
    SETTLE,
    REPORT
  } marker_state_t;

  // Keep bits n-3 to n-7, since the seam and delay flops hold bits n to n-2
  logic history_clk;
  logic [TRACKS-1:0] seen_3;
  logic [TRACKS-1:0] seen_4;
  logic [TRACKS-1:0] seen_5;
  logic [TRACKS-1:0] seen_6;
  logic [TRACKS-1:0] seen_7;

  logic [3:0] judge_count;
  logic judging;
  logic [TRACKS-1:0] quiet;
  logic [TRACKS-1:0] mismatch;
  logic [TRACKS-1:0] marker;
  logic [TRACKS-1:0] late_track;
  logic [TRACKS-1:0] late_new;
  logic any_marker;
  logic any_late;

  logic check_prev;
  logic armed;
  logic [1:0] armed_pipe;
  marker_state_t state;
  logic merge;

  logic fault_clk;
  logic fault_enable;
  logic arrival_clk;

  irl_clock_gate u_history_gate (
    .clk(clk),
    .enable(train | check),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    seen_3 <= delay_two;
    seen_4 <= seen_3;
    seen_5 <= seen_4;
    seen_6 <= seen_5;
    seen_7 <= seen_6;
  end

  // Judge once the history is full
  always_ff @(posedge clk) begin
    if (!rst_n || !check) begin
      judge_count <= '0;
    end else if (judge_count != 4'd8) begin
      judge_count <= judge_count + 1'b1;
    end
  end

  assign judging = check & (judge_count == 4'd8);

  // Predict each bit from bits n-6 and n-7, and fail seven zeros, which PRBS-7 never sends
  assign quiet = ~(delay_one | delay_two | seen_3 | seen_4 | seen_5 | seen_6);
  assign mismatch = (tracks ^ seen_6 ^ seen_7) | (quiet & ~tracks);

  // Take a one after seven zeros as a marker, except on a faulty track
  assign marker = tracks & quiet & ~seen_7 & ~fault;

  irl_or_reduce #(
    .WIDTH(TRACKS)
  ) u_marker_any (
    .clk(clk),
    .bits(marker),
    .any(any_marker)
  );

  // Arm after a check ends in training, so frames before TRAIN cannot look like a marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_prev <= 1'b0;
      armed <= 1'b0;
      armed_pipe <= '0;
    end else begin
      check_prev <= check;
      armed_pipe <= {armed_pipe[0], armed};
      if (!train || check || state == CAPTURE) begin
        armed <= 1'b0;
      end else if (check_prev) begin
        armed <= 1'b1;
      end
    end
  end

  // Capture arrivals, then merge late tracks once the ring has stopped reading faults
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (any_marker && armed && armed_pipe[1]) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= RELEASE;
        end
        RELEASE: begin
          if (!hold_ack) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (hold_ack) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign merge = state == MERGE;
  // Register the hold request, since it crosses into the ring domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= state == WAIT || state == MERGE || state == SETTLE || state == REPORT;
    end
  end

  // Store where the marker is three cycles after the earliest one
  irl_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(state == CAPTURE),
    .test_enable(scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_behind <= ~seen_3 & (delay_two | delay_one);
    arrival_behind_two <= ~seen_3 & ~delay_two;
  end

  assign late_track = arrival_behind_two & ~arrival_behind;
  assign late_new = late_track & ~fault;

  irl_or_reduce #(
    .WIDTH(TRACKS)
  ) u_late_any (
    .clk(clk),
    .bits(late_new),
    .any(any_late)
  );

  // Report the last marker
  always_ff @(posedge clk) begin
    if (!rst_n || clear || (check && !check_prev)) begin
      marker_seen <= 1'b0;
      late <= 1'b0;
    end else if (state == REPORT) begin
      marker_seen <= 1'b1;
      late <= any_late;
    end
  end

  // Set sticky fault bits. A core reset clears them through clear at the end
  // of its identity walk, not as it asserts, since the ring may still be
  // reading them then.
  assign fault_enable = judging | merge | clear;

  irl_clock_gate u_fault_gate (
    .clk(clk),
    .enable(fault_enable),
    .test_enable(scan_en),
    .gated_clk(fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    if (clear) begin
      fault <= '0;
    end else begin
      fault <= fault | (mismatch & {TRACKS{judging}}) | (late_track & {TRACKS{merge}});
    end
  end

  // Find the latest arrival over the live tracks
  irl_or_reduce #(
    .WIDTH(TRACKS)
  ) u_latest_one (
    .clk(clk),
    .bits(live & arrival_behind),
    .any(latest_one)
  );

  irl_or_reduce #(
    .WIDTH(TRACKS)
  ) u_latest_two (
    .clk(clk),
    .bits(live & arrival_behind & arrival_behind_two),
    .any(latest_two)
  );

endmodule
