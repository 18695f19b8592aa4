// Far edge behavioural model
module irl_far_edge
  import irl_pkg::*;
  import irl_bench_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  int                         cycle,
  input  logic [LINKS*TRACKS-1:0]    seam_rx,
  output logic [LINKS*TRACKS-1:0]    seam_tx,
  input  logic [ROWS*BODY_W-1:0]     fab_tx_flit,
  input  logic [ROWS-1:0]            fab_tx_valid,
  output logic [ROWS*CREDIT_W-1:0]   fab_tx_credit,
  output logic [ROWS*BODY_W-1:0]     fab_rx_flit,
  output logic [ROWS-1:0]            fab_rx_valid,
  input  logic [ROWS*CREDIT_W-1:0]   fab_rx_credit
);

  // The model judges a frame one cycle after its pin and drives one cycle after it decides,
  // so a frame decided in cycle n is answered by the frame judged RT_ACK - 7 cycles later.
  localparam int ACK_WINDOW = RT_ACK - 7;
  localparam int MARKER_REPEAT = RT_ACK + 4;
  localparam int NAK_REPEAT = 24;
  localparam int HOLDOFF = 8;

  // Host registers
  logic [2:0] skip = 3'd0;
  bit skip_valid = 1'b0;
  bit [7:0] dead = '0;
  bit [7:0] train = '0;
  bit [7:0] check = '0;
  tracks_t host_tx_map [LINKS];
  tracks_t host_rx_map [LINKS];
  logic [1:0] host_delay [LINKS][TRACKS];
  bit [7:0] wrong_link_number = '0;

  // What the near side is expected to send
  bit check_fields = 1'b1;
  bit [7:0] near_dead = '0;

  // Error injection, per 65536 frames or in percent of a kind
  int rx_error_rate = 0;
  int tx_error_rate = 0;
  int rx_nak_hit = 0;
  int tx_nak_hit = 0;
  int rx_replay_hit = 0;
  int tx_replay_hit = 0;
  int rx_alias_every = 0;
  int tx_alias_every = 0;
  bit [7:0] rx_marker_hit = '0;
  bit [7:0] tx_marker_hit = '0;
  // Slots left without DATA after each MARKER, as when the far receiver's NAK, ECHO and REPLAY frames take them,
  // and after each REPLAY, as the edge's own sender leaves one while its retry memory is read
  int marker_gap = 0;
  int replay_gap = 0;
  bit [7:0] rx_marker_block = '0;
  bit [7:0] rx_row_marker_block = '0;
  bit rx_follow_up = 1'b0;
  int rx_burst [LINKS];
  int tx_burst [LINKS];
  int unsigned random_state = 32'h2545_F491;

  // Counts
  int errors = 0;
  int bad_frames [LINKS];
  int data_taken [LINKS];
  int last_good [LINKS];
  int naks_taken = 0;
  int naks_on [LINKS];
  logic [5:0] nak_seq [LINKS];
  int replays_taken = 0;
  int naks_sent = 0;
  int replays_sent = 0;
  int markers_taken = 0;
  int echoes_taken = 0;
  int injected = 0;
  int down_events [LINKS];
  int link_mismatches [LINKS];
  int lost_frames = 0;
  int unsigned discarded [ROWS];
  int max_fabric_to_seam = 0;
  int latency_samples = 0;
  bit skip_mismatch = 1'b0;
  bit retire_busy = 1'b0;
  int near_skip_seen [LINKS];
  int near_skip_since [LINKS];
  int trace_link = -1;
  int replays_compared = 0;
  int follow_ups = 0;

  // Filler sent after a retire began must wait until every new row is shown
  bit retire_watch = 1'b0;
  int fillers_watched = 0;

  // Applied maps and deskew
  tracks_t tx_map [LINKS];
  tracks_t rx_map [LINKS];
  bit tx_identity [LINKS];
  bit rx_identity [LINKS];
  int tx_index [LINKS][FRAME_W];
  int rx_index [LINKS][FRAME_W];
  tracks_t delay_one [LINKS];
  tracks_t delay_two [LINKS];

  // Track history, PRBS and training
  tracks_t seen [LINKS][3];
  tracks_t prbs [LINKS][7];
  tracks_t heard [LINKS][7];
  tracks_t fault [LINKS];
  tracks_t heard_one [LINKS];
  tracks_t heard_zero [LINKS];
  tracks_t silent [LINKS];
  bit late [LINKS];
  int check_age [LINKS];
  int marker_count [LINKS];
  int zero_run [LINKS][TRACKS];
  int arrival [LINKS][TRACKS];
  tracks_t marker_short [LINKS];
  tracks_t marker_extra [LINKS];
  logic [1:0] trained_delay [LINKS][TRACKS];

  // Link and receiver state
  logic [1:0] link_state [LINKS];
  bit seen_run [LINKS];
  logic [5:0] check_seq [LINKS];
  logic [5:0] deliver_seq [LINKS];
  bit dropping [LINKS];
  bit lost [LINKS];
  int miss [LINKS];
  bit nak_request [LINKS];
  int nak_timer [LINKS];
  bit echo_request [LINKS];
  logic [5:0] echo_seq [LINKS];
  logic [2:0] rx_row [LINKS];
  logic [5:0] rx_row_seq [LINKS];
  int rx_row_order [LINKS];
  int assignments = 0;
  bit pending_valid [LINKS];
  logic [2:0] pending_row [LINKS];
  logic [5:0] pending_seq [LINKS];
  frame_t rx_stage [LINKS];
  logic [15:0] rx_stage_syndrome [LINKS];
  bit rx_stage_valid [LINKS];
  int unsigned highest_seen [ROWS];
  body_t taken_body [LINKS][64];
  bit taken_valid [LINKS][64];
  bit shown [LINKS];
  bit row_in_watch [LINKS];
  bit pending_in_watch [LINKS];
  int follow_due [LINKS];
  int follow_last [LINKS];
  int follow_delay = 1;

  // Sender state
  body_t retry [LINKS][64];
  bit sent_once [LINKS][64];
  int freed_at [LINKS][64];
  logic [5:0] ack_seq [LINKS];
  logic [5:0] wr_seq [LINKS];
  logic [5:0] snd_seq [LINKS];
  bit replay_request [LINKS];
  logic [5:0] replay_seq [LINKS];
  bit pipe_valid [LINKS][32];
  logic [5:0] pipe_seq [LINKS][32];
  int holdoff [LINKS];
  bit marker_active [LINKS];
  bit marker_send [LINKS];
  bit marker_shown [LINKS];
  logic [5:0] marker_seq [LINKS];
  logic [2:0] marker_row [LINKS];
  int marker_timer [LINKS];
  int blocked_copies [LINKS];
  int blocked_last [LINKS];
  int blocked_run [LINKS];
  ctrl_t blocked_marker [LINKS];
  int blocked_gap_min [LINKS];
  int blocked_gap_max [LINKS];
  logic [2:0] tx_row [LINKS];
  logic [5:0] tx_row_seq [LINKS];
  bit retiring [LINKS];
  logic [31:0] filler_state [LINKS];
  frame_t tx_stage [LINKS];
  bit tx_stage_marker [LINKS];
  int data_wait [LINKS];
  int data_sent [LINKS];

  // Rows
  int tx_link_of_row [ROWS];
  int granted [ROWS];
  int rx_credits [ROWS];

  // Retire steps
  int step_row [ROWS];
  int step_from [ROWS];
  int step_to [ROWS];
  int step_count = 0;
  int step_index = 0;
  int step_phase = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0d ns cycle %0d: far edge: %s", $time, cycle, text);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int distance(input logic [5:0] later, input logic [5:0] earlier);
    return int'(6'(later - earlier));
  endfunction

  function automatic int held(input int link);
    return distance(wr_seq[link], ack_seq[link]);
  endfunction

  // Maps
  function automatic void build_index(input tracks_t map, output bit identity, output int index [FRAME_W]);
    int b;
    b = 0;
    identity = map == '0;
    for (int i = 0; i < TRACKS; i++) begin
      if (!map[i] && b < FRAME_W) begin
        index[b] = i;
        b++;
      end
    end
    for (; b < FRAME_W; b++) begin
      index[b] = 0;
    end
  endfunction

  function automatic void apply(input int link);
    int count;
    count = $countones(host_tx_map[link]);
    if (count > SPARES || $countones(host_rx_map[link]) > SPARES) begin
      fail($sformatf("link %0d: map with more than %0d dead tracks", link, SPARES));
      return;
    end
    tx_map[link] = host_tx_map[link];
    rx_map[link] = host_rx_map[link];
    build_index(tx_map[link], tx_identity[link], tx_index[link]);
    build_index(rx_map[link], rx_identity[link], rx_index[link]);
    delay_one[link] = '0;
    delay_two[link] = '0;
    for (int i = 0; i < TRACKS; i++) begin
      delay_one[link][i] = host_delay[link][i] == 2'd1;
      delay_two[link][i] = host_delay[link][i] == 2'd2;
    end
  endfunction

  function automatic tracks_t map_frame(input int link, input frame_t frame, input tracks_t filler);
    tracks_t tracks;
    if (tx_identity[link]) begin
      return {filler[TRACKS-1:FRAME_W], frame};
    end
    tracks = filler;
    for (int b = 0; b < FRAME_W; b++) begin
      tracks[tx_index[link][b]] = frame[b];
    end
    return tracks;
  endfunction

  function automatic frame_t unmap_tracks(input int link, input tracks_t tracks);
    frame_t frame;
    if (rx_identity[link]) begin
      return tracks[FRAME_W-1:0];
    end
    for (int b = 0; b < FRAME_W; b++) begin
      frame[b] = tracks[rx_index[link][b]];
    end
    return frame;
  endfunction

  // Frames
  function automatic ctrl_t idle_control(input int link);
    ctrl_t c;
    c = '0;
    c.kind = TYPE_IDLE;
    c.state = link_state[link];
    c.link = wrong_link_number[link] ? 3'(link + 1) : 3'(link);
    c.skip = skip;
    c.skip_valid = skip_valid;
    c.tx_row = tx_row[link];
    c.tx_row_seq = tx_row_seq[link];
    c.rx_row = pending_valid[link] ? pending_row[link] : rx_row[link];
    c.rx_row_seq = pending_valid[link] ? pending_seq[link] : rx_row_seq[link];
    c.dead = dead[link];
    return c;
  endfunction

  function automatic frame_t flip_bits(input frame_t frame, input int count);
    frame_t result;
    int position;
    result = frame;
    for (int k = 0; k < count; k++) begin
      position = int'(next_random() % FRAME_W);
      result[position] = ~result[position];
    end
    injected++;
    return result;
  endfunction

  function automatic frame_t random_error(input frame_t frame);
    return flip_bits(frame, 1 + int'(next_random() % 3));
  endfunction

  // Count the row flits among the frames a link discards, as LOST_FLITS does, by far row
  function automatic void count_discarded(input int link);
    int unsigned index;
    bit side;
    int source_row;
    for (logic [5:0] s = ack_seq[link]; s != wr_seq[link]; s++) begin
      if (flit_index(retry[link][s], index, side, source_row) && side == 1'b1) begin
        discarded[source_row]++;
      end
    end
  endfunction

  // Link state
  function automatic void enter_down(input int link);
    count_discarded(link);
    if (held(link) != 0 && dead[link]) begin
      lost_frames += held(link);
    end
    if (link_state[link] != LINK_DOWN) begin
      down_events[link]++;
    end
    link_state[link] = LINK_DOWN;
    seen_run[link] = 1'b0;
    ack_seq[link] = '0;
    wr_seq[link] = '0;
    snd_seq[link] = '0;
    check_seq[link] = '0;
    deliver_seq[link] = '0;
    dropping[link] = 1'b0;
    lost[link] = 1'b0;
    miss[link] = 0;
    nak_request[link] = 1'b0;
    nak_timer[link] = 0;
    holdoff[link] = 0;
    echo_request[link] = 1'b0;
    replay_request[link] = 1'b0;
    rx_row[link] = ROW_NONE;
    rx_row_seq[link] = '0;
    pending_valid[link] = 1'b0;
    row_in_watch[link] = 1'b0;
    pending_in_watch[link] = 1'b0;
    shown[link] = 1'b1;
    follow_due[link] = -1;
    for (int s = 0; s < 64; s++) begin
      taken_valid[link][s] = 1'b0;
    end
    for (int k = 0; k < 32; k++) begin
      pipe_valid[link][k] = 1'b0;
    end
    for (int s = 0; s < 64; s++) begin
      sent_once[link][s] = 1'b0;
    end
    queue_marker(link, tx_row[link], '0);
  endfunction

  // Queue a MARKER that carries the link's new transmit row from sequence q
  function automatic void queue_marker(input int link, input logic [2:0] row, input logic [5:0] q);
    tx_row[link] = row;
    tx_row_seq[link] = q;
    marker_active[link] = 1'b1;
    marker_send[link] = 1'b1;
    marker_shown[link] = 1'b0;
    marker_seq[link] = q;
    marker_row[link] = row;
    marker_timer[link] = 0;
  endfunction

  function automatic void link_up(input int link);
    enter_down(link);
  endfunction

  function automatic void reset_model();
    skip_valid = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      tx_row[link] = ROW_NONE;
      enter_down(link);
      tx_map[link] = '0;
      rx_map[link] = '0;
      tx_identity[link] = 1'b1;
      rx_identity[link] = 1'b1;
      delay_one[link] = '0;
      delay_two[link] = '0;
      rx_stage_valid[link] = 1'b0;
      tx_stage[link] = '0;
      tx_stage_marker[link] = 1'b0;
      data_wait[link] = 0;
      retiring[link] = 1'b0;
      filler_state[link] = 32'hACE1_0000 | 32'(link + 1);
      for (int k = 0; k < 3; k++) begin
        seen[link][k] = '0;
      end
      for (int k = 0; k < 7; k++) begin
        prbs[link][k] = '0;
        heard[link][k] = '0;
      end
      for (int i = 0; i < TRACKS; i++) begin
        for (int k = 0; k < 7; k++) begin
          prbs[link][k][i] = prbs_seed(i)[k];
        end
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      granted[r] = 0;
      rx_credits[r] = 0;
    end
    step_count = 0;
    step_phase = 0;
    retire_busy = 1'b0;
    skip_mismatch = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      tx_link_of_row[r] = r;
    end
  endfunction

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      host_tx_map[link] = '0;
      host_rx_map[link] = '0;
      fault[link] = '0;
      late[link] = 1'b0;
      check_age[link] = 0;
      marker_count[link] = -1;
      marker_short[link] = '0;
      marker_extra[link] = '0;
      clear_blocked(link);
      follow_last[link] = -1000;
      rx_burst[link] = 0;
      tx_burst[link] = 0;
      bad_frames[link] = 0;
      data_taken[link] = 0;
      last_good[link] = -1000;
      heard_one[link] = '0;
      heard_zero[link] = '0;
      silent[link] = '0;
      down_events[link] = 0;
      link_mismatches[link] = 0;
      naks_on[link] = 0;
      nak_seq[link] = '0;
      data_sent[link] = 0;
      near_skip_seen[link] = -1;
      near_skip_since[link] = 0;
      link_state[link] = LINK_DOWN;
      for (int i = 0; i < TRACKS; i++) begin
        host_delay[link][i] = 2'd0;
        trained_delay[link][i] = 2'd0;
      end
      for (int k = 0; k < 64; k++) begin
        freed_at[link][k] = -1000;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      highest_seen[r] = 0;
      tx_link_of_row[r] = r;
      discarded[r] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      ack_seq[link] = '0;
      wr_seq[link] = '0;
    end
    reset_model();
    seam_tx = '0;
    fab_tx_credit = '0;
    fab_rx_flit = '0;
    fab_rx_valid = '0;
  end

  // Rows on links
  function automatic int link_of_row(input int row, input int skip_link);
    return row < skip_link ? row : row + 1;
  endfunction

  function automatic void assign_rows();
    logic [2:0] row [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      row[link] = ROW_NONE;
    end
    for (int r = 0; r < ROWS; r++) begin
      tx_link_of_row[r] = link_of_row(r, int'(skip));
      row[tx_link_of_row[r]] = 3'(r);
    end
    for (int link = 0; link < LINKS; link++) begin
      queue_marker(link, row[link], wr_seq[link]);
    end
  endfunction

  // Host writes the skip link; the first after a core reset assigns every link at once, a later change is a retire
  function automatic void write_skip(input int new_skip);
    int old_skip;
    if (!skip_valid) begin
      skip = 3'(new_skip);
      skip_valid = 1'b1;
      assign_rows();
      return;
    end
    old_skip = int'(skip);
    skip = 3'(new_skip);
    if (new_skip == old_skip) begin
      return;
    end
    step_count = 0;
    if (new_skip < old_skip) begin
      for (int r = old_skip - 1; r >= new_skip; r--) begin
        step_row[step_count] = r;
        step_from[step_count] = r;
        step_to[step_count] = r + 1;
        step_count++;
      end
    end else begin
      for (int r = old_skip; r < new_skip; r++) begin
        step_row[step_count] = r;
        step_from[step_count] = r + 1;
        step_to[step_count] = r;
        step_count++;
      end
    end
    step_index = 0;
    step_phase = 0;
    retire_busy = 1'b1;
    $display("%0d ns: far edge: retire from skip link %0d to %0d in %0d steps", $time, old_skip, new_skip, step_count);
  endfunction

  function automatic void write_dead(input bit [7:0] mask);
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link] && !dead[link]) begin
        dead[link] = 1'b1;
        enter_down(link);
        rx_row[link] = ROW_NONE;
        pending_valid[link] = 1'b0;
      end
    end
  endfunction

  function automatic void retire_step();
    int a;
    int b;
    int r;
    bit a_shown;
    if (!retire_busy) begin
      return;
    end
    r = step_row[step_index];
    a = step_from[step_index];
    b = step_to[step_index];
    a_shown = dead[a] || !marker_active[a] || marker_shown[a];
    case (step_phase)

      // Wait for an empty B and for A's MARKER, which after a DOWN names the row from sequence 0
      0: begin
        retiring[b] = 1'b1;
        retiring[a] = 1'b1;
        if (held(b) == 0 && a_shown) begin
          step_phase = 1;
        end
      end

      // Move the row, or wait again if A went DOWN since
      1: begin
        if (!a_shown) begin
          step_phase = 0;
          return;
        end
        tx_link_of_row[r] = b;
        queue_marker(b, 3'(r), wr_seq[b]);
        if (dead[a]) begin
          count_discarded(a);
          lost_frames += held(a);
          ack_seq[a] = wr_seq[a];
          snd_seq[a] = wr_seq[a];
          tx_row[a] = ROW_NONE;
          tx_row_seq[a] = wr_seq[a];
        end else begin
          queue_marker(a, ROW_NONE, wr_seq[a]);
        end
        step_phase = 2;
      end
      default: begin
        if (marker_shown[b] && (dead[a] || (marker_shown[a] && held(a) == 0))) begin
          step_index++;
          step_phase = 0;
          if (step_index == step_count) begin
            retire_busy = 1'b0;
            for (int link = 0; link < LINKS; link++) begin
              retiring[link] = 1'b0;
            end
          end
        end
      end
    endcase
  endfunction

  // Receiver readiness for the row of a link
  function automatic bit ready(input int link);
    int r;
    r = int'(rx_row[link]);
    if (!skip_valid || skip_mismatch) begin
      return 1'b0;
    end
    if (r == int'(ROW_NONE)) begin
      return 1'b1;
    end
    // The link that has carried the row longer delivers first
    for (int other = 0; other < LINKS; other++) begin
      if (other != link && int'(rx_row[other]) == r && rx_row_order[other] < rx_row_order[link]) begin
        return 1'b0;
      end
    end
    return rx_credits[r] > 0;
  endfunction

  // A dropping receiver asks again on every bad frame and after NAK_REPEAT cycles without a request
  function automatic void request_nak(input int link);
    nak_request[link] = 1'b1;
    nak_timer[link] = NAK_REPEAT;
  endfunction

  // Rows of the other block are turned: far row r is near row 6 - r
  function automatic logic [2:0] near_row(input logic [2:0] row);
    return row == ROW_NONE ? ROW_NONE : 3'(ROWS - 1 - int'(row));
  endfunction

  // Record a near MARKER as a pending receive assignment; a row that cannot run on this link is no row
  function automatic void take_marker(input int link, input ctrl_t c);
    logic [2:0] row;
    logic [2:0] latest_row;
    logic [5:0] latest_seq;
    row = near_row(c.tx_row);
    if (row != ROW_NONE && int'(row) != link && int'(row) != link - 1) begin
      row = ROW_NONE;
    end
    latest_row = pending_valid[link] ? pending_row[link] : rx_row[link];
    latest_seq = pending_valid[link] ? pending_seq[link] : rx_row_seq[link];
    if (dead[link] || (row == latest_row && c.seq == latest_seq)) begin
      return;
    end
    pending_valid[link] = 1'b1;
    pending_row[link] = row;
    pending_seq[link] = c.seq;
    pending_in_watch[link] = retire_watch;
    shown[link] = 1'b0;
  endfunction

  // The row that this block's skip link gives far link l, in far rows
  function automatic logic [2:0] final_row(input int link);
    int near_link;
    int near_skip;
    near_link = LINKS - 1 - link;
    near_skip = LINKS - 1 - int'(skip);
    if (near_link == near_skip) begin
      return ROW_NONE;
    end
    return near_row(3'(near_link < near_skip ? near_link : near_link - 1));
  endfunction

  // Check that every live link shows its new row before filler arrives after a retire's last switch
  function automatic void check_filler(input int link, input logic [5:0] q);
    logic [2:0] latest;
    fillers_watched++;
    for (int other = 0; other < LINKS; other++) begin
      latest = pending_valid[other] ? pending_row[other] : rx_row[other];
      if (!dead[other] && latest != final_row(other)) begin
        fail($sformatf("link %0d: filler DATA %0d from the near side while link %0d has row %0d, not row %0d: the retire ended early",
                       link, q, other, latest, final_row(other)));
        return;
      end
      if (!dead[other] && !shown[other]) begin
        fail($sformatf("link %0d: filler DATA %0d from the near side before link %0d showed its row %0d: the retire ended early",
                       link, q, other, latest));
        return;
      end
    end
  endfunction

  // Sender answers to the near receiver
  function automatic void take_nak(input int link, input logic [5:0] q);
    if (q != ack_seq[link] && cycle - freed_at[link][q] < 32) begin
      fail($sformatf("link %0d: NAK for sequence %0d, acknowledged %0d cycles ago: a frame was acknowledged that the near side never took",
                     link, q, cycle - freed_at[link][q]));
    end else if (distance(q, ack_seq[link]) > held(link)) begin
      fail($sformatf("link %0d: NAK for sequence %0d, never sent (held %0d to %0d)", link, q, ack_seq[link], wr_seq[link]));
      return;
    end
    while (ack_seq[link] != q && distance(q, ack_seq[link]) <= held(link)) begin
      freed_at[link][ack_seq[link]] = cycle;
      ack_seq[link] = ack_seq[link] + 6'd1;
    end
    replay_decision(link, q);
  endfunction

  function automatic void take_bad(input int link);
    replay_decision(link, ack_seq[link]);
  endfunction

  // A replay decision discards the pending acknowledgements; the next HOLDOFF slots are not recorded
  function automatic void replay_decision(input int link, input logic [5:0] q);
    replay_request[link] = 1'b1;
    replay_seq[link] = q;
    holdoff[link] = HOLDOFF;
    for (int k = 0; k < 32; k++) begin
      pipe_valid[link][k] = 1'b0;
    end
  endfunction

  // Check the fields of a near CONTROL frame
  function automatic void check_control(input int link, input body_t body, input ctrl_t c);
    int near_link;
    int near_skip;
    int expected_row;
    near_link = LINKS - 1 - link;
    if (body[BODY_W-1:CF_DEAD+1] != '0) begin
      fail($sformatf("link %0d: CONTROL frame with unused bits set: %h", link, body));
    end
    if (c.kind > TYPE_ECHO || c.state > LINK_RUN) begin
      fail($sformatf("link %0d: CONTROL frame with type %0d state %0d", link, c.kind, c.state));
    end
    if (!check_fields) begin
      return;
    end
    if (c.dead != near_dead[near_link]) begin
      fail($sformatf("link %0d: CONTROL frame says dead %0d; the host wrote %0d", link, c.dead, near_dead[near_link]));
    end
    if (int'({c.skip_valid, c.skip}) != near_skip_seen[link]) begin
      near_skip_seen[link] = int'({c.skip_valid, c.skip});
      near_skip_since[link] = cycle;
    end
    if (c.skip_valid && skip_valid && !skip_mismatch && !retire_busy && cycle - near_skip_since[link] > 16) begin
      near_skip = LINKS - 1 - int'(skip);
      expected_row = near_link == near_skip ? int'(ROW_NONE) : (near_link < near_skip ? near_link : near_link - 1);
      if (int'(c.tx_row) != expected_row && c.state == LINK_RUN) begin
        fail($sformatf("link %0d: near link %0d sends tx_row %0d; with skip %0d it carries row %0d", link, near_link, c.tx_row, near_skip, expected_row));
      end
    end
  endfunction

  // Judge one frame in the cycle after its pin
  function automatic void judge(input int link, input frame_t frame, input logic [15:0] s);
    body_t body;
    ctrl_t c;
    logic [5:0] q;
    bit good_data;
    bit good_control;
    bit nak;
    int r;
    int unsigned index;
    bit side;
    int source_row;
    int slot;
    body = frame[BODY_W-1:0];
    good_control = s == CTRL_MASK;
    if (link == trace_link) begin
      c = unpack_control(body);
      $display("TRACE %m %0d judge: %s kind %0d seq %0d | check %0d deliver %0d drop %0d miss %0d lost %0d ack %0d wr %0d snd %0d",
               cycle, good_control ? "CTRL" : (seq_of_syndrome[s] != 7'd64 ? $sformatf("DATA%0d", seq_of_syndrome[s]) : "BAD"),
               c.kind, c.seq, check_seq[link], deliver_seq[link], dropping[link], miss[link], lost[link], ack_seq[link], wr_seq[link], snd_seq[link]);
    end
    good_data = 1'b0;
    nak = 1'b0;
    q = '0;

    if (good_control) begin
      c = unpack_control(body);
      if (c.state == LINK_RUN) begin
        last_good[link] = cycle;
      end
      check_control(link, body, c);
      if (int'(c.link) != LINKS - 1 - link) begin
        link_mismatches[link]++;
        return;
      end
      if (skip_valid) begin
        skip_mismatch = !c.skip_valid || int'(c.skip) != LINKS - 1 - int'(skip);
      end
      case (link_state[link])
        LINK_DOWN: begin
          if ((c.state == LINK_DOWN || c.state == LINK_SYNC) && !dead[link] && !train[link]) begin
            link_state[link] = LINK_SYNC;
          end
        end
        LINK_SYNC: begin
          if (c.state == LINK_SYNC || c.state == LINK_RUN) begin
            link_state[link] = LINK_RUN;
          end
        end
        default: begin
          if (c.state == LINK_DOWN) begin
            enter_down(link);
          end
        end
      endcase
      if (link_state[link] == LINK_RUN) begin
        if (c.state == LINK_RUN) begin
          seen_run[link] = 1'b1;
        end
        case (c.kind)
          TYPE_NAK: begin
            naks_taken++;
            naks_on[link]++;
            nak_seq[link] = c.seq;
            nak = 1'b1;
            take_nak(link, c.seq);
          end
          TYPE_REPLAY: begin
            replays_taken++;
            if (rx_follow_up && follow_due[link] < 0 && cycle - follow_last[link] > 2 * RT_ACK) begin
              follow_due[link] = cycle + follow_delay;
              follow_delay = follow_delay % 48 + 1;
            end
            check_seq[link] = c.seq;
            dropping[link] = 1'b0;
            miss[link] = 0;
            lost[link] = 1'b0;
          end
          TYPE_MARKER: begin
            markers_taken++;
            take_marker(link, c);
            echo_request[link] = 1'b1;
            echo_seq[link] = c.seq;
          end
          TYPE_ECHO: begin
            echoes_taken++;
          end
          default: begin
          end
        endcase

        // The near receiver shows our marker in any CONTROL frame
        if (marker_active[link] && !marker_shown[link] && c.rx_row == near_row(marker_row[link]) && c.rx_row_seq == marker_seq[link]) begin
          marker_shown[link] = 1'b1;
        end
      end
    end else if (link_state[link] == LINK_RUN) begin
      if (!lost[link]) begin
        for (int k = 0; k <= miss[link] && !good_data; k++) begin
          if (s == seed_of(int'(check_seq[link]) + k)) begin
            good_data = 1'b1;
            q = 6'(int'(check_seq[link]) + k);
          end
        end
      end
      if (good_data) begin
        check_seq[link] = q + 6'd1;
        miss[link] = 0;
        data_taken[link]++;
        last_good[link] = cycle;
        seen_run[link] = 1'b1;
        if (q != deliver_seq[link] && taken_valid[link][q]) begin
          replays_compared++;
          if (taken_body[link][q] != body) begin
            fail($sformatf("link %0d: DATA %0d sent again with another body", link, q));
          end
        end
        if (dropping[link] || q != deliver_seq[link]) begin
        end else if (ready(link)) begin
          deliver_seq[link] = deliver_seq[link] + 6'd1;
          taken_body[link][q] = body;
          taken_valid[link][q] = 1'b1;
          taken_valid[link][q+6'd32] = 1'b0;
          if (retire_watch && row_in_watch[link] && rx_row[link] == ROW_NONE) begin
            check_filler(link, q);
          end
          r = int'(rx_row[link]);
          if (r != int'(ROW_NONE)) begin
            fab_rx_flit[BODY_W*r +: BODY_W] <= body;
            fab_rx_valid[r] <= 1'b1;
            rx_credits[r]--;
          end
        end else begin
          dropping[link] = 1'b1;
          request_nak(link);
        end
      end else begin
        bad_frames[link]++;
        dropping[link] = 1'b1;
        request_nak(link);
        if (miss[link] == 3) begin
          lost[link] = 1'b1;
        end else begin
          miss[link]++;
        end
        take_bad(link);
      end
    end

    // Implicit acknowledgement of every frame sent up to the slot decided ACK_WINDOW cycles ago
    slot = (cycle - ACK_WINDOW) & 31;
    if (pipe_valid[link][slot]) begin
      pipe_valid[link][slot] = 1'b0;
      if (link_state[link] == LINK_RUN && (good_data || (good_control && !nak)) && !replay_request[link]) begin
        if (distance(pipe_seq[link][slot], ack_seq[link]) > held(link)) begin
          fail($sformatf("link %0d: acknowledgement up to %0d beyond the frames held (%0d to %0d)", link, pipe_seq[link][slot], ack_seq[link], wr_seq[link]));
        end else begin
          while (ack_seq[link] != pipe_seq[link][slot]) begin
            freed_at[link][ack_seq[link]] = cycle;
            ack_seq[link] = ack_seq[link] + 6'd1;
          end
        end
      end
    end
  endfunction

  // Pick the frame for one slot and record it for acknowledgement, whatever its kind
  function automatic frame_t choose(input int link, output bit is_marker);
    frame_t frame;
    int slot;
    slot = cycle & 31;
    frame = pick(link, is_marker);
    if (is_marker) begin
      data_wait[link] = marker_gap;
    end else if (syndrome(frame) == CTRL_MASK && unpack_control(frame[BODY_W-1:0]).kind == TYPE_REPLAY) begin
      data_wait[link] = replay_gap;
    end else if (data_wait[link] > 0) begin
      data_wait[link]--;
    end
    pipe_valid[link][slot] = link_state[link] == LINK_RUN && holdoff[link] == 0;
    pipe_seq[link][slot] = snd_seq[link];
    if (holdoff[link] > 0) begin
      holdoff[link]--;
    end
    return frame;
  endfunction

  function automatic frame_t pick(input int link, output bit is_marker);
    ctrl_t c;
    body_t body;
    bit blocked;
    frame_t frame;
    int r;
    int unsigned index;
    bit side;
    int source_row;
    is_marker = 1'b0;
    c = idle_control(link);
    blocked = marker_active[link] && !marker_shown[link] && distance(snd_seq[link], marker_seq[link]) < distance(wr_seq[link], marker_seq[link]);
    if (link_state[link] != LINK_RUN) begin
      return control_frame(pack_control(c));
    end
    if (nak_request[link]) begin
      nak_request[link] = 1'b0;
      naks_sent++;
      c.kind = TYPE_NAK;
      c.seq = deliver_seq[link];
      return control_frame(pack_control(c));
    end
    if (echo_request[link]) begin
      echo_request[link] = 1'b0;
      c.kind = TYPE_ECHO;
      c.seq = echo_seq[link];
      return control_frame(pack_control(c));
    end
    if (replay_request[link]) begin
      replay_request[link] = 1'b0;
      replays_sent++;
      snd_seq[link] = replay_seq[link];
      c.kind = TYPE_REPLAY;
      c.seq = replay_seq[link];
      return control_frame(pack_control(c));
    end
    if (marker_send[link]) begin
      marker_send[link] = 1'b0;
      marker_timer[link] = MARKER_REPEAT;
      is_marker = 1'b1;
      c.kind = TYPE_MARKER;
      c.seq = marker_seq[link];
      c.tx_row = marker_row[link];
      c.tx_row_seq = marker_seq[link];
      return control_frame(pack_control(c));
    end
    if (!seen_run[link]) begin
      return control_frame(pack_control(c));
    end
    if (skip_valid && !skip_mismatch && snd_seq[link] == wr_seq[link] && tx_row[link] == ROW_NONE && !retiring[link] && held(link) < HELD_MAX) begin
      filler_state[link] = filler_state[link] ^ (filler_state[link] << 13);
      filler_state[link] = filler_state[link] ^ (filler_state[link] >> 17);
      filler_state[link] = filler_state[link] ^ (filler_state[link] << 5);
      for (int w = 0; w < 8; w++) begin
        body[32*w +: 32] = mix(filler_state[link] + 32'(w));
      end
      body[BODY_W-1 -: 4] = 4'h0;
      retry[link][wr_seq[link]] = body;
      sent_once[link][wr_seq[link]] = 1'b0;
      wr_seq[link] = wr_seq[link] + 6'd1;
    end
    if (snd_seq[link] != wr_seq[link] && !blocked && data_wait[link] == 0) begin
      body = retry[link][snd_seq[link]];
      frame = data_frame(body, int'(snd_seq[link]));
      if (flit_index(body, index, side, source_row)) begin
        r = source_row;
        if (sent_once[link][snd_seq[link]]) begin
          stamp_replayed[1][r][index % STAMPS] = 1'b1;
        end else begin
          stamp[1][r][index % STAMPS] = cycle + 1;
          stamp_replayed[1][r][index % STAMPS] = 1'b0;
        end
      end
      sent_once[link][snd_seq[link]] = 1'b1;
      snd_seq[link] = snd_seq[link] + 6'd1;
      data_sent[link]++;
      return frame;
    end
    return control_frame(pack_control(c));
  endfunction

  // Track sampling: history, deskew, training checkers
  function automatic tracks_t sample_tracks(input int link, input tracks_t raw);
    tracks_t aligned;
    tracks_t predicted;
    seen[link][2] = seen[link][1];
    seen[link][1] = seen[link][0];
    seen[link][0] = raw;
    aligned = (raw & ~(delay_one[link] | delay_two[link])) | (seen[link][1] & delay_one[link]) | (seen[link][2] & delay_two[link]);
    if (train[link]) begin
      predicted = heard[link][5] ^ heard[link][6];
      if (check[link]) begin
        check_age[link]++;
        if (check_age[link] >= 8) begin
          fault[link] = fault[link] | (raw ^ predicted);
          heard_one[link] = heard_one[link] | raw;
          heard_zero[link] = heard_zero[link] | ~raw;
          silent[link] = ~(heard_one[link] & heard_zero[link]);
        end
      end else begin
        check_age[link] = 0;
      end
      for (int k = 6; k > 0; k--) begin
        heard[link][k] = heard[link][k-1];
      end
      heard[link][0] = raw;
      for (int i = 0; i < TRACKS; i++) begin
        if (raw[i]) begin
          if (zero_run[link][i] >= 7 && arrival[link][i] < 0) begin
            arrival[link][i] = cycle;
            marker_short[link][i] = zero_run[link][i] < 16;
          end else if (zero_run[link][i] >= 7) begin
            marker_extra[link][i] = 1'b1;
          end
          zero_run[link][i] = 0;
        end else begin
          zero_run[link][i]++;
        end
      end
    end
    return aligned;
  endfunction

  // Marker arrivals give the delays; the latest counts over live tracks
  function automatic void learn_delays(input int link);
    int earliest;
    int latest;
    earliest = 1 << 30;
    latest = -1;
    for (int i = 0; i < TRACKS; i++) begin
      if (!host_rx_map[link][i] && arrival[link][i] >= 0) begin
        earliest = arrival[link][i] < earliest ? arrival[link][i] : earliest;
        latest = arrival[link][i] > latest ? arrival[link][i] : latest;
      end
    end
    for (int i = 0; i < TRACKS; i++) begin
      if (host_rx_map[link][i]) begin
        host_delay[link][i] = 2'd0;
      end else if (arrival[link][i] < 0 || arrival[link][i] - earliest > 2) begin
        fault[link][i] = 1'b1;
        late[link] = 1'b1;
        host_delay[link][i] = 2'd0;
      end else begin
        host_delay[link][i] = 2'(latest - arrival[link][i]);
      end
      trained_delay[link][i] = host_delay[link][i];
    end
  endfunction

  // Steps of a track's PRBS-7 from its seed, read from the last seven bits heard
  function automatic int prbs_steps(input int link, input int track);
    logic [6:0] state;
    for (int k = 0; k < 7; k++) begin
      state[k] = heard[link][k][track];
    end
    return prbs_distance(prbs_seed(track), state);
  endfunction

  function automatic void start_check(input int link);
    check[link] = 1'b1;
    check_age[link] = 0;
    heard_one[link] = '0;
    heard_zero[link] = '0;
  endfunction

  // Corrupt every copy of a near MARKER and time the copies of one marker
  function automatic void block_marker(input int link, input ctrl_t c);
    int gap;
    if (blocked_copies[link] > 0 && c.seq == blocked_marker[link].seq && c.tx_row == blocked_marker[link].tx_row) begin
      gap = cycle - blocked_last[link];
      blocked_gap_min[link] = gap < blocked_gap_min[link] ? gap : blocked_gap_min[link];
      blocked_gap_max[link] = gap > blocked_gap_max[link] ? gap : blocked_gap_max[link];
    end
    if (blocked_copies[link] > 0 && c.seq == blocked_marker[link].seq && c.tx_row == blocked_marker[link].tx_row) begin
      blocked_run[link]++;
    end else begin
      blocked_run[link] = 1;
    end
    blocked_copies[link]++;
    blocked_last[link] = cycle;
    blocked_marker[link] = c;

    // Let the marker through after three copies, so the retire goes on
    if (blocked_run[link] >= 3) begin
      rx_marker_block[link] = 1'b0;
      rx_row_marker_block[link] = 1'b0;
    end
    $display("%0d ns: far edge link %0d: corrupted near MARKER seq %0d row %0d, copy %0d", $time, link, c.seq, c.tx_row,
             blocked_copies[link]);
  endfunction

  function automatic void clear_blocked(input int link);
    blocked_copies[link] = 0;
    blocked_run[link] = 0;
    blocked_last[link] = 0;
    blocked_gap_min[link] = 1 << 30;
    blocked_gap_max[link] = 0;
  endfunction

  function automatic void start_marker(input int link);
    marker_count[link] = 0;
  endfunction

  function automatic void clear_arrivals(input int link);
    late[link] = 1'b0;
    marker_short[link] = '0;
    marker_extra[link] = '0;
    for (int i = 0; i < TRACKS; i++) begin
      arrival[link][i] = -1;
      zero_run[link][i] = 0;
    end
  endfunction

  function automatic void set_train(input int link, input bit on);
    if (on && !train[link]) begin
      enter_down(link);
      clear_arrivals(link);
    end
    if (!on) begin
      marker_count[link] = -1;
    end
    train[link] = on;
  endfunction

  // Advance every track's PRBS-7
  function automatic tracks_t step_prbs(input int link);
    tracks_t next;
    next = prbs[link][5] ^ prbs[link][6];
    for (int k = 6; k > 0; k--) begin
      prbs[link][k] = prbs[link][k-1];
    end
    prbs[link][0] = next;
    return next;
  endfunction

  always @(negedge clk) begin
    tracks_t raw;
    tracks_t aligned;
    tracks_t filler;
    tracks_t out;
    frame_t frame;
    frame_t decided;
    logic [15:0] s;
    bit is_marker;
    int link_of;
    int grant;
    int free;
    fab_rx_valid <= '0;
    if (!rst_n) begin
      reset_model();
      seam_tx <= '0;
      fab_tx_credit <= '0;
    end else begin

      // Sample and judge
      for (int link = 0; link < LINKS; link++) begin
        raw = seam_rx[TRACKS*link +: TRACKS];
        aligned = sample_tracks(link, raw);
        frame = unmap_tracks(link, aligned);
        s = syndrome(frame);
        if (rx_stage_valid[link]) begin
          if ((rx_marker_block[link] || (rx_row_marker_block[link] && unpack_control(frame[BODY_W-1:0]).tx_row != ROW_NONE)) &&
              s == CTRL_MASK && unpack_control(frame[BODY_W-1:0]).kind == TYPE_MARKER) begin
            block_marker(link, unpack_control(frame[BODY_W-1:0]));
            frame = flip_bits(frame, 1);
          end else if (rx_marker_hit[link] && s == CTRL_MASK && unpack_control(frame[BODY_W-1:0]).kind == TYPE_MARKER) begin
            rx_marker_hit[link] = 1'b0;
            frame = flip_bits(frame, 1);
            rx_stage[link] = flip_bits(rx_stage[link], 1);
            rx_stage_syndrome[link] = syndrome(rx_stage[link]);
            $display("%0d ns: far edge link %0d: corrupted the near MARKER and the frame before it", $time, link);
          end
          judge(link, rx_stage[link], rx_stage_syndrome[link]);
        end
        rx_stage_valid[link] = !train[link];
        if (follow_due[link] == cycle) begin
          follow_due[link] = -1;
          follow_last[link] = cycle;
          follow_ups++;
          frame = random_error(frame);
        end else if (rx_burst[link] > 0) begin
          rx_burst[link]--;
          frame = random_error(frame);
        end else if (rx_error_rate > 0 && int'(next_random() % 65536) < rx_error_rate) begin
          frame = random_error(frame);
        end else if (s == CTRL_MASK && rx_nak_hit > 0 && unpack_control(frame[BODY_W-1:0]).kind == TYPE_NAK && int'(next_random() % 100) < rx_nak_hit) begin
          frame = random_error(frame);
        end else if (s == CTRL_MASK && rx_replay_hit > 0 && unpack_control(frame[BODY_W-1:0]).kind == TYPE_REPLAY && int'(next_random() % 100) < rx_replay_hit) begin
          frame = random_error(frame);
        end else if (seq_of_syndrome[s] != 7'd64 && rx_alias_every > 0 && int'(next_random() % rx_alias_every) == 0) begin
          frame = frame ^ alias_pattern[seq_of_syndrome[s][5:0]];
          injected++;
        end
        rx_stage[link] = frame;
        rx_stage_syndrome[link] = syndrome(frame);
        if (latency_window && seq_of_syndrome[rx_stage_syndrome[link]] != 7'd64) begin
          measure(frame[BODY_W-1:0]);
        end
      end

      // Dropping receivers ask again
      for (int link = 0; link < LINKS; link++) begin
        if (dropping[link]) begin
          nak_timer[link]--;
          if (nak_timer[link] <= 0) begin
            request_nak(link);
          end
        end
        if (pending_valid[link] && deliver_seq[link] == pending_seq[link]) begin
          assignments++;
          rx_row_order[link] = assignments;
          rx_row[link] = pending_row[link];
          rx_row_seq[link] = pending_seq[link];
          row_in_watch[link] = pending_in_watch[link];
          pending_valid[link] = 1'b0;
        end
        if (marker_active[link] && !marker_shown[link] && !marker_send[link]) begin
          marker_timer[link]--;
          if (marker_timer[link] <= 0) begin
            marker_send[link] = 1'b1;
          end
        end
      end

      // Far fabric flits into the retry buffers, credits both ways
      for (int r = 0; r < ROWS; r++) begin
        rx_credits[r] += int'(fab_rx_credit[CREDIT_W*r +: CREDIT_W]);
        link_of = tx_link_of_row[r];
        if (fab_tx_valid[r]) begin
          if (granted[r] == 0) begin
            fail($sformatf("far fabric row %0d sent a flit without a credit", r));
          end else if (held(link_of) >= HELD_MAX) begin
            fail($sformatf("row %0d: retry buffer of link %0d full", r, link_of));
          end else begin
            granted[r]--;
            retry[link_of][wr_seq[link_of]] = fab_tx_flit[BODY_W*r +: BODY_W];
            sent_once[link_of][wr_seq[link_of]] = 1'b0;
            wr_seq[link_of] = wr_seq[link_of] + 6'd1;
          end
        end
        grant = 0;
        if (skip_valid && !skip_mismatch && (!marker_active[link_of] || marker_shown[link_of])) begin
          free = HELD_MAX - held(link_of) - granted[r];
          grant = free > 15 ? 15 : (free < 0 ? 0 : free);
        end
        granted[r] += grant;
        fab_tx_credit[CREDIT_W*r +: CREDIT_W] <= CREDIT_W'(grant);
      end

      retire_step();

      // Send
      for (int link = 0; link < LINKS; link++) begin
        filler = step_prbs(link);
        if (train[link]) begin
          out = filler;
          if (marker_count[link] >= 0) begin
            out = marker_count[link] == 16 ? '1 : '0;
            marker_count[link] = marker_count[link] < 17 ? marker_count[link] + 1 : 17;
          end
          seam_tx[TRACKS*link +: TRACKS] <= out;
          continue;
        end
        decided = choose(link, is_marker);
        if (link == trace_link) begin
          $display("TRACE %m %0d send: %s kind %0d seq %0d", cycle,
                   syndrome(decided) == CTRL_MASK ? "CTRL" : $sformatf("DATA%0d", seq_of_syndrome[syndrome(decided)]),
                   unpack_control(decided[BODY_W-1:0]).kind, unpack_control(decided[BODY_W-1:0]).seq);
        end
        if (is_marker && tx_marker_hit[link]) begin
          tx_marker_hit[link] = 1'b0;
          decided = flip_bits(decided, 1);
          tx_stage[link] = flip_bits(tx_stage[link], 1);
          $display("%0d ns: far edge link %0d: corrupted its MARKER and the frame before it", $time, link);
        end else if (tx_burst[link] > 0) begin
          tx_burst[link]--;
          decided = random_error(decided);
        end else if (tx_error_rate > 0 && int'(next_random() % 65536) < tx_error_rate) begin
          decided = random_error(decided);
        end else if (syndrome(decided) == CTRL_MASK && tx_nak_hit > 0 && unpack_control(decided[BODY_W-1:0]).kind == TYPE_NAK && int'(next_random() % 100) < tx_nak_hit) begin
          decided = random_error(decided);
        end else if (syndrome(decided) == CTRL_MASK && tx_replay_hit > 0 && unpack_control(decided[BODY_W-1:0]).kind == TYPE_REPLAY && int'(next_random() % 100) < tx_replay_hit) begin
          decided = random_error(decided);
        end else if (tx_alias_every > 0 && seq_of_syndrome[syndrome(decided)] != 7'd64 && int'(next_random() % tx_alias_every) == 0) begin
          decided = decided ^ alias_pattern[seq_of_syndrome[syndrome(decided)][5:0]];
          injected++;
        end
        seam_tx[TRACKS*link +: TRACKS] <= map_frame(link, tx_stage[link], filler);
        tx_stage[link] = decided;
        if (link_state[link] == LINK_RUN && syndrome(decided) == CTRL_MASK) begin
          shown[link] = 1'b1;
        end
      end
    end
  end

  // Pin to pin latency of near flits, at their first arrival
  function automatic void measure(input body_t body);
    int unsigned index;
    bit side;
    int source_row;
    if (flit_index(body, index, side, source_row) && side == 1'b0 && index >= highest_seen[source_row]) begin
      highest_seen[source_row] = index + 1;
      latency_samples++;
      if (cycle - stamp[0][source_row][index % STAMPS] > max_fabric_to_seam) begin
        max_fabric_to_seam = cycle - stamp[0][source_row][index % STAMPS];
      end
    end
  endfunction

endmodule
