// Row steering, credits and retire
module irl_row_steer
  import irl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Configuration
  input  logic [2:0]                cfg_skip,
  input  logic                      cfg_skip_valid,
  input  logic [LINKS-1:0]          cfg_dead,
  input  logic                      bist_active,

  // Fabric flops
  input  logic [ROWS*BODY_W-1:0]    tx_flit,
  input  logic [ROWS-1:0]           tx_valid,
  output logic [ROWS*CREDIT_W-1:0]  tx_grant,
  output logic [ROWS*BODY_W-1:0]    rx_flit,
  output logic [ROWS-1:0]           rx_valid,
  input  logic [ROWS*CREDIT_W-1:0]  rx_credit,

  // Link transmit
  output logic [LINKS*BODY_W-1:0]   link_flit,
  output logic [LINKS-1:0]          link_valid,
  output logic [LINKS-1:0]          link_has_row,
  output logic [LINKS*3-1:0]        link_tx_row,
  output logic [LINKS-1:0]          marker_request,
  output logic [LINKS-1:0]          discard_request,
  output logic                      retiring,
  output logic [LINKS-1:0]          filler_stop,
  input  logic [LINKS*32-1:0]       filler_word,
  input  logic [LINKS*SEQ_W-1:0]    wr_seq,
  input  logic [LINKS*SEQ_W-1:0]    ack_seq,
  input  logic [LINKS-1:0]          marker_wait,

  // Link receive
  input  logic [LINKS*BODY_W-1:0]   frm_rx_body,
  input  logic [LINKS-1:0]          frm_rx_data,
  input  logic [LINKS*3-1:0]        rx_row_now,
  input  logic [LINKS*3-1:0]        rx_row_next,
  input  logic [LINKS-1:0]          rx_row_unsure,
  input  logic [LINKS-1:0]          rx_dropping,
  output logic [LINKS-1:0]          frm_rx_ready,
  input  logic [LINKS-1:0]          far_update,
  input  logic [LINKS*3-1:0]        far_skip,
  input  logic [LINKS-1:0]          far_skip_valid,
  input  logic [LINKS-1:0]          lost_valid,
  input  logic [LINKS*SEQ_W-1:0]    lost_count,

  // Status
  output logic                      retire_busy,
  output logic                      skip_mismatch,
  output logic [15:0]               lost_flits,
  output logic [15:0]               fab_overrun
);

  typedef enum logic [2:0] {
    R_IDLE,
    R_DRAIN,
    R_SWITCH,
    R_GAP,
    R_WAIT
  } retire_t;

  // Configuration copies
  logic [2:0]              skip_q;
  logic                    skip_valid_q;
  logic [LINKS-1:0]        dead_q;
  logic [2:0]              far_skip_q;
  logic                    far_valid_q;
  logic [LINKS-1:0]        far_seen;
  logic [LINKS*3-1:0]      far_seen_skip;
  logic [LINKS-1:0]        far_seen_valid;
  logic                    pick_seen [2*LINKS-1];
  logic [2:0]              pick_skip [2*LINKS-1];
  logic                    pick_valid [2*LINKS-1];
  logic                    run_rows;
  logic                    run_rows_next;

  // Row map and retire
  retire_t                 phase;
  retire_t                 phase_next;
  logic                    assigned;
  logic                    assigned_next;
  logic [2:0]              empty_link;
  logic [2:0]              empty_next;
  logic [2:0]              link_a;
  logic [2:0]              link_b;
  logic [2:0]              link_a_next;
  logic [2:0]              link_b_next;
  logic [LINKS-1:0]        marker_next;
  logic [LINKS-1:0]        discard_next;
  logic [LINKS-1:0]        link_empty;
  logic [LINKS-1:0]        take_same;
  logic [LINKS-1:0]        take_below;
  logic [LINKS-1:0]        has_row_next;
  logic                    step_done;
  logic                    link_a_shown;
  logic                    wait_done;
  logic                    busy_next;

  // Transmit credits
  logic                    grant_phase;
  logic [ROWS-1:0]         spend;
  logic [ROWS-1:0]         credit_held;
  logic [ROWS-1:0]         overrun;
  logic [5:0]              granted [ROWS];
  logic [5:0]              room [ROWS];
  logic [3:0]              grant [ROWS];

  // Receive credits and ready
  logic [7:0]              credit [ROWS];
  logic [ROWS-1:0]         owner_valid;
  logic [ROWS-1:0]         owner_upper;
  logic [ROWS-1:0]         credit_ok;
  logic [LINKS-1:0]        ready_next;
  logic [LINKS-1:0]        to_same_q;
  logic [LINKS-1:0]        to_below_q;
  logic [LINKS-1:0]        to_same_d1;
  logic [LINKS-1:0]        to_below_d1;
  logic [ROWS-1:0]         from_lower;
  logic [ROWS-1:0]         from_upper;
  logic [ROWS-1:0]         arrive;
  logic [ROWS-1:0]         held_valid;

  // Counters
  logic [6:0]              lost_pair [LINKS/2];
  logic [8:0]              lost_sum;
  logic [8:0]              lost_sum_q;
  logic [2:0]              overrun_sum;
  logic [2:0]              overrun_sum_q;
  logic [16:0]             lost_total;
  logic [16:0]             overrun_total;

  // Register the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_q <= '0;
      skip_valid_q <= 1'b0;
      dead_q <= '0;
    end else begin
      skip_q <= cfg_skip;
      skip_valid_q <= cfg_skip_valid;
      dead_q <= cfg_dead;
    end
  end

  // Register each link's report of the far skip link beside the link, since the links span the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_seen <= '0;
    end else begin
      far_seen <= far_update;
    end
  end

  always_ff @(posedge clk) begin
    far_seen_skip <= far_skip;
    far_seen_valid <= far_skip_valid;
  end

  // Take the far skip link from the lowest link that reported one, through a tree of pairs
  // whose leaves LINKS - 1 onwards are the links in order
  for (genvar t = 0; t < LINKS; t++) begin : g_pick_leaf
    assign pick_seen[LINKS-1+t] = far_seen[t];
    assign pick_skip[LINKS-1+t] = far_seen_skip[3*t +: 3];
    assign pick_valid[LINKS-1+t] = far_seen_valid[t];
  end

  for (genvar n = 0; n < LINKS - 1; n++) begin : g_pick_node
    assign pick_seen[n] = pick_seen[2*n+1] || pick_seen[2*n+2];
    assign pick_skip[n] = pick_seen[2*n+1] ? pick_skip[2*n+1] : pick_skip[2*n+2];
    assign pick_valid[n] = pick_seen[2*n+1] ? pick_valid[2*n+1] : pick_valid[2*n+2];
  end

  assign run_rows_next = assigned && skip_valid_q && far_valid_q && far_skip_q == 3'd7 - skip_q && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_skip_q <= '0;
      far_valid_q <= 1'b0;
      skip_mismatch <= 1'b0;
      run_rows <= 1'b0;
    end else begin
      if (pick_seen[0]) begin
        far_skip_q <= pick_skip[0];
        far_valid_q <= pick_valid[0];
      end
      skip_mismatch <= skip_valid_q && far_valid_q && far_skip_q != 3'd7 - skip_q;
      run_rows <= run_rows_next;
    end
  end

  // Sequence the retire one row at a time
  for (genvar t = 0; t < LINKS; t++) begin : g_empty
    assign link_empty[t] = wr_seq[SEQ_W*t +: SEQ_W] == ack_seq[SEQ_W*t +: SEQ_W];
  end

  always_comb begin
    phase_next = phase;
    assigned_next = assigned;
    empty_next = empty_link;
    link_a_next = link_a;
    link_b_next = link_b;
    marker_next = '0;
    discard_next = '0;
    case (phase)
      R_IDLE: begin
        if (!assigned && skip_valid_q) begin
          assigned_next = 1'b1;
          empty_next = skip_q;
          marker_next = '1;
        end else if (assigned && skip_valid_q && skip_q != empty_link) begin
          phase_next = R_DRAIN;
          link_b_next = empty_link;
          link_a_next = skip_q < empty_link ? empty_link - 3'd1 : empty_link + 3'd1;
        end
      end
      // Move a row only once the far side has been shown its link's MARKER. A link that entered
      // DOWN has a MARKER of the row at sequence 0 waiting, and a switch before it is shown would
      // let the far side take the row from B ahead of the flits that A took after the DOWN.
      R_DRAIN: begin
        if ((link_empty[link_b] || dead_q[link_b]) && link_a_shown) begin
          phase_next = R_SWITCH;
        end
      end
      R_SWITCH: begin
        if (link_a_shown) begin
          empty_next = link_a;
          marker_next[link_b] = 1'b1;
          marker_next[link_a] = !dead_q[link_a];
          discard_next[link_a] = dead_q[link_a];
          phase_next = R_GAP;
        end else begin
          phase_next = R_DRAIN;
        end
      end
      R_GAP: begin
        phase_next = R_WAIT;
      end
      R_WAIT: begin
        if (wait_done) begin
          phase_next = R_IDLE;
        end
      end
      default: begin
        phase_next = R_IDLE;
      end
    endcase
  end

  // End a step a cycle after both links are seen ready. The check is registered, because it
  // selects among links across the die, and the busy flag, which each link copies beside it,
  // then depends on the phase alone.
  assign link_a_shown = dead_q[link_a] || !marker_wait[link_a];
  assign step_done = (dead_q[link_a] || (!marker_wait[link_a] && link_empty[link_a])) && (dead_q[link_b] || !marker_wait[link_b]);
  assign busy_next = phase == R_DRAIN || phase == R_SWITCH || phase == R_GAP || (phase == R_WAIT && !wait_done) || (assigned_next && skip_valid_q && skip_q != empty_next);

  for (genvar t = 0; t < LINKS; t++) begin : g_has_row
    assign has_row_next[t] = assigned_next && 3'(t) != empty_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= R_IDLE;
      wait_done <= 1'b0;
      assigned <= 1'b0;
      empty_link <= '0;
      link_a <= '0;
      link_b <= '0;
      marker_request <= '0;
      discard_request <= '0;
      retiring <= 1'b0;
      filler_stop <= '0;
      take_same <= '0;
      take_below <= '0;
    end else begin
      phase <= phase_next;
      wait_done <= phase == R_WAIT && !wait_done && step_done;
      assigned <= assigned_next;
      empty_link <= empty_next;
      link_a <= link_a_next;
      link_b <= link_b_next;
      marker_request <= marker_next;
      discard_request <= discard_next;
      retiring <= busy_next;
      filler_stop <= {LINKS{busy_next}} | has_row_next;
      for (int t = 0; t < LINKS; t++) begin
        take_same[t] <= assigned_next && 3'(t) < empty_next;
        take_below[t] <= assigned_next && 3'(t) > empty_next;
      end
    end
  end

  assign retire_busy = retiring;

  // Steer each row onto its link, or the link's filler word turned through the body
  for (genvar t = 0; t < LINKS; t++) begin : g_link
    logic [BODY_W-1:0] filler;
    logic [63:0]       doubled;
    logic [BODY_W-1:0] same_row;
    logic [BODY_W-1:0] below_row;
    logic              same_valid;
    logic              below_valid;
    logic [2:0]        same_index;
    logic [2:0]        below_index;

    assign doubled = {filler_word[32*t +: 32], filler_word[32*t +: 32]};

    for (genvar w = 0; w < BODY_W / 32; w++) begin : g_word
      assign filler[32*w +: 32] = doubled[32 - 4 * w +: 32];
    end

    if (t < ROWS) begin : g_same
      assign same_row = tx_flit[BODY_W*t +: BODY_W];
      assign same_valid = spend[t];
      assign same_index = 3'(t);
    end else begin : g_no_same
      assign same_row = '0;
      assign same_valid = 1'b0;
      assign same_index = ROW_NONE;
    end

    if (t > 0) begin : g_below
      assign below_row = tx_flit[BODY_W*(t-1) +: BODY_W];
      assign below_valid = spend[t-1];
      assign below_index = 3'(t - 1);
    end else begin : g_no_below
      assign below_row = '0;
      assign below_valid = 1'b0;
      assign below_index = ROW_NONE;
    end

    assign link_flit[BODY_W*t +: BODY_W] = ({BODY_W{take_same[t]}} & same_row) | ({BODY_W{take_below[t]}} & below_row) | ({BODY_W{!link_has_row[t]}} & filler);
    assign link_valid[t] = (take_same[t] && same_valid) || (take_below[t] && below_valid);
    assign link_tx_row[3*t +: 3] = take_same[t] ? same_index : take_below[t] ? below_index : ROW_NONE;
    assign link_has_row[t] = take_same[t] || take_below[t];
  end

  // Spend a credit for every flit, count flits without one
  for (genvar r = 0; r < ROWS; r++) begin : g_spend
    assign spend[r] = tx_valid[r] && credit_held[r];
    assign overrun[r] = tx_valid[r] && !credit_held[r];
  end

  // Work out the free slots of each row's link on even cycles, grant on odd ones.
  // Grant nothing while the link waits for its MARKER to be shown, because a flit taken
  // then would queue in the buffer and every later flit at full rate would leave late.
  // The grant is registered at the end of the even cycle, so the odd cycle starts from a flop
  // of the row rather than from the phase and run flags that every row shares.
  for (genvar r = 0; r < ROWS; r++) begin : g_grant
    logic [5:0] held;
    logic [6:0] spare;
    logic       waiting;
    assign held = take_same[r] ? wr_seq[SEQ_W*r +: SEQ_W] - ack_seq[SEQ_W*r +: SEQ_W] : wr_seq[SEQ_W*(r+1) +: SEQ_W] - ack_seq[SEQ_W*(r+1) +: SEQ_W];
    assign waiting = take_same[r] ? marker_wait[r] : marker_wait[r+1];
    assign spare = 7'd63 - {1'b0, held} - {1'b0, granted[r]};
    assign room[r] = spare[6] || waiting ? 6'd0 : spare[5:0];
    assign tx_grant[CREDIT_W*r +: CREDIT_W] = grant[r];

    logic [5:0] granted_next;
    assign granted_next = granted[r] + 6'(grant[r]) - 6'(spend[r]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant[r] <= '0;
        granted[r] <= '0;
        credit_held[r] <= 1'b0;
      end else begin
        if (!grant_phase && run_rows_next) begin
          grant[r] <= room[r] > 6'd15 ? 4'd15 : room[r][3:0];
        end else begin
          grant[r] <= '0;
        end
        granted[r] <= granted_next;
        credit_held[r] <= granted_next != 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_phase <= 1'b0;
    end else begin
      grant_phase <= !grant_phase;
    end
  end

  // Follow which link delivers each row; keep the old one while both carry it
  for (genvar r = 0; r < ROWS; r++) begin : g_owner
    logic lower_has;
    logic upper_has;
    assign lower_has = rx_row_now[3*r +: 3] == 3'(r);
    assign upper_has = rx_row_now[3*(r+1) +: 3] == 3'(r);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_valid[r] <= 1'b0;
        owner_upper[r] <= 1'b0;
      end else if (lower_has && !upper_has) begin
        owner_valid[r] <= 1'b1;
        owner_upper[r] <= 1'b0;
      end else if (upper_has && !lower_has) begin
        owner_valid[r] <= 1'b1;
        owner_upper[r] <= 1'b1;
      end else if (!lower_has && !upper_has) begin
        owner_valid[r] <= 1'b0;
      end
    end
  end

  // Room for a frame judged next is a credit or the row's empty holding slot, less every frame
  // that may still reach the row: the flit delivered now, whose room the count takes at the next
  // edge, and a frame judged now against a ready. Whether that frame is DATA is known only a
  // cycle later, so the holding slot lets a row with one credit stay ready in every cycle. A ready
  // for a frame that the tile judges while it drops is void.
  for (genvar r = 0; r < ROWS; r++) begin : g_credit_ok
    logic [1:0] inflight;
    logic [8:0] room_now;
    assign inflight = 2'(to_same_q[r] && !rx_dropping[r]) + 2'(to_below_q[r+1] && !rx_dropping[r+1]) + 2'(arrive[r]);
    assign room_now = {1'b0, credit[r]} + 9'(!held_valid[r]);
    assign credit_ok[r] = room_now > 9'(inflight);
  end

  // Decide ready for the frame each link judges next
  for (genvar t = 0; t < LINKS; t++) begin : g_ready
    logic [2:0] row;
    logic       same_ok;
    logic       below_ok;
    assign row = rx_row_next[3*t +: 3];
    if (t < ROWS) begin : g_same
      assign same_ok = row == 3'(t) && run_rows && owner_valid[t] && !owner_upper[t] && credit_ok[t];
    end else begin : g_no_same
      assign same_ok = 1'b0;
    end
    if (t > 0) begin : g_below
      assign below_ok = row == 3'(t - 1) && run_rows && owner_valid[t-1] && owner_upper[t-1] && credit_ok[t-1];
    end else begin : g_no_below
      assign below_ok = 1'b0;
    end
    assign ready_next[t] = !rx_row_unsure[t] && (row == ROW_NONE || same_ok || below_ok);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frm_rx_ready[t] <= 1'b0;
        to_same_q[t] <= 1'b0;
        to_below_q[t] <= 1'b0;
        to_same_d1[t] <= 1'b0;
        to_below_d1[t] <= 1'b0;
      end else begin
        frm_rx_ready[t] <= ready_next[t];
        to_same_q[t] <= same_ok && !rx_row_unsure[t];
        to_below_q[t] <= below_ok && !rx_row_unsure[t];
        to_same_d1[t] <= to_same_q[t];
        to_below_d1[t] <= to_below_q[t];
      end
    end
  end

  // Deliver each row from the link that was ready for it, through the holding slot while the
  // row has no credit or the slot is full
  for (genvar r = 0; r < ROWS; r++) begin : g_deliver
    logic [BODY_W-1:0] arrive_flit;
    logic              has_credit;
    logic              hold_clock;
    logic [BODY_W-1:0] held_flit;
    assign from_lower[r] = frm_rx_data[r] && to_same_d1[r];
    assign from_upper[r] = frm_rx_data[r+1] && to_below_d1[r+1];
    assign arrive[r] = from_lower[r] || from_upper[r];
    assign arrive_flit = to_below_d1[r+1] ? frm_rx_body[BODY_W*(r+1) +: BODY_W] : frm_rx_body[BODY_W*r +: BODY_W];
    assign has_credit = credit[r] != 8'd0;
    assign rx_valid[r] = (held_valid[r] || arrive[r]) && has_credit;
    assign rx_flit[BODY_W*r +: BODY_W] = held_valid[r] ? held_flit : arrive_flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[r] <= 1'b0;
      end else if (held_valid[r] ? has_credit : arrive[r] && !has_credit) begin
        held_valid[r] <= arrive[r];
      end
    end

    // Gate the holding register's clock rather than give each bit a load mux
    irl_clock_gate u_hold_gate (
      .clk(clk),
      .enable(arrive[r] && (held_valid[r] || !has_credit)),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      held_flit <= arrive_flit;
    end

    logic [8:0] total;
    assign total = {1'b0, credit[r]} + 9'(rx_credit[CREDIT_W*r +: CREDIT_W]) - 9'(rx_valid[r]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[r] <= '0;
      end else begin
        credit[r] <= total[8] ? 8'd255 : total[7:0];
      end
    end
  end

  // Count flits lost on dead links and flits sent without credit. Lost counts are first summed
  // in pairs of neighbouring links and registered, because the links span the die.
  for (genvar p = 0; p < LINKS / 2; p++) begin : g_lost_pair
    logic [6:0] lower;
    logic [6:0] upper;
    assign lower = lost_valid[2*p] ? 7'(lost_count[SEQ_W*2*p +: SEQ_W]) : 7'd0;
    assign upper = lost_valid[2*p+1] ? 7'(lost_count[SEQ_W*(2*p+1) +: SEQ_W]) : 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost_pair[p] <= '0;
      end else begin
        lost_pair[p] <= lower + upper;
      end
    end
  end

  assign lost_sum = (9'(lost_pair[0]) + 9'(lost_pair[1])) + (9'(lost_pair[2]) + 9'(lost_pair[3]));

  always_comb begin
    overrun_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      overrun_sum = overrun_sum + 3'(overrun[r]);
    end
  end

  assign lost_total = {1'b0, lost_flits} + 17'(lost_sum_q);
  assign overrun_total = {1'b0, fab_overrun} + 17'(overrun_sum_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_sum_q <= '0;
      overrun_sum_q <= '0;
      lost_flits <= '0;
      fab_overrun <= '0;
    end else begin
      lost_sum_q <= lost_sum;
      overrun_sum_q <= overrun_sum;
      lost_flits <= lost_total[16] ? 16'hFFFF : lost_total[15:0];
      fab_overrun <= overrun_total[16] ? 16'hFFFF : overrun_total[15:0];
    end
  end

endmodule
