// Link sender and retry buffer
module irl_retry
  import irl_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Configuration
  input  logic [2:0]          cfg_skip,
  input  logic                cfg_skip_valid,
  input  logic                cfg_dead,
  input  logic                link_up,
  input  logic                bist_active,

  // Frames from the steering, with the filler on a link without a row
  input  logic [BODY_W-1:0]   new_flit,
  input  logic                new_valid,
  input  logic                has_row,
  input  logic [2:0]          tx_row_in,
  input  logic                marker_request,
  input  logic                discard_request,
  input  logic                retiring,
  output logic [31:0]         filler_word,

  // Tile transmit
  output logic [BODY_W-1:0]   frm_tx_body,
  output logic                frm_tx_data,
  output logic [SEQ_W-1:0]    frm_tx_seq,

  // Tile receive
  input  logic [CF_DEAD:0]    frm_rx_fields,
  input  logic                frm_rx_data,
  input  logic [SEQ_W-1:0]    frm_rx_seq,
  input  logic                frm_rx_ctrl,
  input  logic                frm_rx_bad,
  input  logic                frm_rx_nak,
  input  logic [SEQ_W-1:0]    frm_rx_nak_seq,
  input  logic                frm_rx_ready,
  output logic                frm_rx_run,
  output logic                frm_rx_restart,

  // Status to the steering
  output logic [1:0]          link_state,
  output logic [SEQ_W-1:0]    wr_seq,
  output logic [SEQ_W-1:0]    ack_seq,
  output logic                marker_wait,
  output logic [2:0]          rx_row_now,
  output logic [2:0]          rx_row_next,
  output logic                rx_row_unsure,
  output logic                rx_dropping,
  output logic                far_update,
  output logic [2:0]          far_skip,
  output logic                far_skip_valid,
  output logic                link_mismatch,
  output logic                lost_valid,
  output logic [SEQ_W-1:0]    lost_count,

  // Memory BIST
  input  logic                bist_select,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [5:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_check,
  input  logic                bist_clear,
  output logic [3:0]          bist_fail
);

  localparam int CF_W = CF_DEAD + 1;
  localparam int RECORD_DEPTH = RT_ACK + 2;
  localparam int WAIT_W = $clog2(RECORD_DEPTH + 1);
  localparam int MARKER_GAP = RT_ACK + 4;
  localparam int HOLDOFF = 8;
  localparam logic [2:0] FAR_LINK = 3'(7 - LINK);
  localparam logic [31:0] PRBS_TAPS = 32'h8020_0003;
  localparam logic [31:0] PRBS_SEED = 32'h1D0F_0001 + 32'(LINK);

  // Receive register
  logic              rx_ctrl_q;
  logic              rx_bad_q;
  logic              rx_nak_q;
  logic              rx_data_q;
  logic [SEQ_W-1:0]  rx_nak_seq_q;
  logic [CF_W-1:0]   rx_fields_q;

  // Far CONTROL fields
  logic [3:0]        rx_type;
  logic [SEQ_W-1:0]  rx_seq;
  logic [1:0]        rx_state;
  logic [2:0]        rx_link;
  logic [2:0]        rx_tx_row;
  logic [2:0]        rx_rx_row;
  logic [SEQ_W-1:0]  rx_rx_row_seq;
  logic              ctrl_good;
  logic              ctrl_foreign;
  logic              nak_frame;
  logic              marker_frame;

  // Link state
  logic [1:0]        state;
  logic              run;
  logic              far_run;
  logic              hold_down;
  logic              enter_down;
  logic [WAIT_W-1:0] down_wait;
  logic              clear;
  logic [1:0]        state_next;

  // Sequences
  logic [SEQ_W-1:0]  snd_seq;
  logic [SEQ_W-1:0]  fetch_seq;
  logic [SEQ_W-1:0]  held;
  logic              full;
  logic              row_held;

  // Newest frame and the read pipeline
  logic [BODY_W-1:0] last_frame;
  logic [BODY_W-1:0] read_frame;
  logic [BODY_W-1:0] read_data;
  logic              read_valid;
  logic              macro_valid;
  logic              pipe_empty;
  logic              macro_to_read;
  logic              macro_free;
  logic              fetch_ready;
  logic              issue;
  logic              unsent_none;
  logic              unsent_one;

  // Memory write stage
  logic              store;
  logic [SEQ_W-1:0]  store_seq;

  // BIST broadcast beside the memories
  logic              bist_selected;
  logic              bist_entered;
  logic              bist_testing;
  logic              ram_bist_select;
  logic              ram_bist_we;
  logic              ram_bist_re;
  logic [5:0]        ram_bist_addr;
  logic              ram_bist_data;
  logic              ram_bist_check;
  logic              ram_bist_clear;

  // Slot selection
  logic              nak_due;
  logic              echo_due;
  logic              replay_due;
  logic              marker_due;
  logic              ctrl_due;
  logic              data_ok;
  logic              blocked;
  logic              filler_ok;
  logic              send_read;
  logic              send_last;
  logic              send_new;
  logic              send_data;
  logic              send_filler;
  logic              send_nak;
  logic              send_echo;
  logic              send_replay;
  logic              send_marker;
  logic              write_new;
  logic [31:0]       prbs;
  logic              last_clock;
  logic              read_clock;
  logic              pick_read;
  logic              pick_last;
  logic              pick_new;

  // Requests
  logic              echo_request;
  logic [SEQ_W-1:0]  echo_seq;
  logic              replay_request;
  logic [2:0]        tx_row;
  logic [SEQ_W-1:0]  tx_row_seq;
  logic [5:0]        marker_timer;
  logic [3:0]        holdoff;
  logic [2:0]        expect_row;
  logic              echo_seen;

  // Acknowledgement
  logic [RECORD_DEPTH-1:0] record_data;
  logic [RECORD_DEPTH-1:0] record_keep;
  logic [SEQ_W-1:0]  record_seq;
  logic              at_marker;
  logic [SEQ_W-1:0]  wr_next;
  logic [SEQ_W-1:0]  snd_next;
  logic [SEQ_W-1:0]  ack_next;
  logic [SEQ_W-1:0]  fetch_next;
  logic [SEQ_W-1:0]  marker_seq_next;
  logic [5:0]        timer_next;
  logic              timer_done;
  logic              fetch_at_wr;
  logic              fetch_at_last;
  logic              replay_event;
  logic              nak_in_range;
  logic [SEQ_W-1:0]  restart_seq;
  logic [SEQ_W-1:0]  ack_target;
  logic              ack_advance;

  // Receive rows
  logic [SEQ_W-1:0]  deliver_seq;
  logic [2:0]        effective_row;
  logic [SEQ_W-1:0]  effective_seq;
  logic              pending_valid;
  logic [2:0]        pending_row;
  logic [SEQ_W-1:0]  pending_seq;
  logic [2:0]        marker_row;
  logic [2:0]        latest_row;
  logic [SEQ_W-1:0]  latest_seq;
  logic              marker_new;
  logic              pending_now;
  logic              pending_one;
  logic              pending_two;
  logic              rx_replay;
  logic              drop_q;
  logic              judged_ready;

  // CONTROL body
  logic [3:0]        ctrl_type;
  logic [SEQ_W-1:0]  ctrl_seq;
  logic [CF_W-1:0]   ctrl_fields;
  logic [BODY_W-1:0] data_body;

  // Register the tile's receive outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ctrl_q <= 1'b0;
      rx_bad_q <= 1'b0;
      rx_nak_q <= 1'b0;
      rx_data_q <= 1'b0;
    end else begin
      rx_ctrl_q <= frm_rx_ctrl;
      rx_bad_q <= frm_rx_bad;
      rx_nak_q <= frm_rx_nak;
      rx_data_q <= frm_rx_data;
    end
  end

  always_ff @(posedge clk) begin
    rx_nak_seq_q <= frm_rx_nak_seq;
    rx_fields_q <= frm_rx_fields;
  end

  // Decode the far CONTROL fields
  assign rx_type = rx_fields_q[CF_TYPE_LO +: 4];
  assign rx_seq = rx_fields_q[CF_SEQ_LO +: SEQ_W];
  assign rx_state = rx_fields_q[CF_STATE_LO +: 2];
  assign rx_link = rx_fields_q[CF_LINK_LO +: 3];
  assign rx_tx_row = rx_fields_q[CF_TX_ROW_LO +: 3];
  assign rx_rx_row = rx_fields_q[CF_RX_ROW_LO +: 3];
  assign rx_rx_row_seq = rx_fields_q[CF_RX_ROW_SEQ_LO +: SEQ_W];
  assign ctrl_good = rx_ctrl_q && rx_link == FAR_LINK;
  assign ctrl_foreign = rx_ctrl_q && rx_link != FAR_LINK;
  assign nak_frame = ctrl_good && rx_type == TYPE_NAK;
  assign marker_frame = ctrl_good && rx_type == TYPE_MARKER;

  // Decide the link state
  assign run = state == LINK_RUN;
  assign hold_down = bist_selected || cfg_dead;
  assign bist_entered = bist_selected && state != LINK_DOWN;
  assign enter_down = link_up || bist_entered || (cfg_dead && state != LINK_DOWN) || (run && ctrl_good && rx_state == LINK_DOWN);

  // Empty the buffer in every cycle that the BIST engine holds its memories, which a run overwrites
  assign bist_testing = ram_bist_select;
  assign clear = enter_down || discard_request || bist_testing;

  always_comb begin
    state_next = state;
    if (state == LINK_DOWN && down_wait == '0 && ctrl_good && (rx_state == LINK_DOWN || rx_state == LINK_SYNC)) begin
      state_next = LINK_SYNC;
    end
    if (state == LINK_SYNC && ctrl_good && (rx_state == LINK_SYNC || rx_state == LINK_RUN)) begin
      state_next = LINK_RUN;
    end
    if (enter_down || hold_down) begin
      state_next = LINK_DOWN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      far_run <= 1'b0;
      link_mismatch <= 1'b0;
    end else begin
      state <= state_next;
      if (clear) begin
        far_run <= 1'b0;
      end else if (state != LINK_DOWN && ctrl_good && rx_state == LINK_RUN) begin
        far_run <= 1'b1;
      end else if (run && rx_data_q) begin
        far_run <= 1'b1;
      end
      if (ctrl_foreign) begin
        link_mismatch <= 1'b1;
      end else if (state_next == LINK_RUN && !run) begin
        link_mismatch <= 1'b0;
      end
    end
  end

  // Hold DOWN until the answer to the first DOWN frame is due. An earlier SYNC frame can come
  // from a far side that has since gone to RUN without seeing this side's DOWN.
  always_ff @(posedge clk) begin
    if (!rst_n || enter_down) begin
      down_wait <= WAIT_W'(RECORD_DEPTH);
    end else if (down_wait != '0) begin
      down_wait <= down_wait - 1'b1;
    end
  end

  assign link_state = state;
  assign frm_rx_run = run;
  assign frm_rx_restart = !run;

  // Count the buffer
  assign held = wr_seq - ack_seq;

  // Choose the frame for this slot
  assign nak_due = run && rx_nak_q;
  assign echo_due = run && echo_request;
  assign replay_due = run && replay_request;
  assign marker_due = run && marker_wait && timer_done;
  assign ctrl_due = nak_due || echo_due || replay_due || marker_due;
  assign data_ok = run && far_run && !ctrl_due;
  assign blocked = marker_request || (marker_wait && at_marker);
  assign pipe_empty = !read_valid && !macro_valid;
  assign filler_ok = !has_row && !retiring && !full;
  assign send_read = data_ok && !blocked && read_valid;
  assign send_last = data_ok && !blocked && pipe_empty && unsent_one;
  assign send_new = data_ok && !blocked && pipe_empty && unsent_none && (new_valid || filler_ok);
  assign send_data = send_read || send_last || send_new;
  assign send_filler = send_new && !has_row;
  assign send_nak = nak_due;
  assign send_echo = !nak_due && echo_due;
  assign send_replay = !nak_due && !echo_due && replay_due;
  assign send_marker = !nak_due && !echo_due && !replay_due && marker_due;
  assign write_new = new_valid || send_filler;

  // Advance the filler word, which the steering spreads over the body
  assign filler_word = prbs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prbs <= PRBS_SEED;
    end else if (send_filler) begin
      prbs <= (prbs >> 1) ^ (prbs[0] ? PRBS_TAPS : 32'd0);
    end
  end

  // Build the CONTROL body
  always_comb begin
    ctrl_type = TYPE_IDLE;
    ctrl_seq = '0;
    if (send_nak) begin
      ctrl_type = TYPE_NAK;
      ctrl_seq = rx_nak_seq_q;
    end else if (send_echo) begin
      ctrl_type = TYPE_ECHO;
      ctrl_seq = echo_seq;
    end else if (send_replay) begin
      ctrl_type = TYPE_REPLAY;
      ctrl_seq = snd_seq;
    end else if (send_marker) begin
      ctrl_type = TYPE_MARKER;
      ctrl_seq = tx_row_seq;
    end
  end

  always_comb begin
    ctrl_fields = '0;
    ctrl_fields[CF_TYPE_LO +: 4] = ctrl_type;
    ctrl_fields[CF_SEQ_LO +: SEQ_W] = ctrl_seq;
    ctrl_fields[CF_STATE_LO +: 2] = state;
    ctrl_fields[CF_LINK_LO +: 3] = 3'(LINK);
    ctrl_fields[CF_SKIP_LO +: 3] = cfg_skip;
    ctrl_fields[CF_SKIP_VALID] = cfg_skip_valid;
    ctrl_fields[CF_TX_ROW_LO +: 3] = tx_row;
    ctrl_fields[CF_TX_ROW_SEQ_LO +: SEQ_W] = tx_row_seq;
    ctrl_fields[CF_RX_ROW_LO +: 3] = latest_row;
    ctrl_fields[CF_RX_ROW_SEQ_LO +: SEQ_W] = latest_seq;
    ctrl_fields[CF_DEAD] = cfg_dead;
  end

  // Drive the tile's input register through one AND-OR level
  assign pick_read = send_data && read_valid;
  assign pick_last = send_data && !read_valid && unsent_one;
  assign pick_new = send_data && !read_valid && !unsent_one;
  assign data_body = ({BODY_W{pick_read}} & read_frame) | ({BODY_W{pick_last}} & last_frame) | ({BODY_W{pick_new}} & new_flit);
  assign frm_tx_body = data_body | {{(BODY_W - CF_W){1'b0}}, send_data ? {CF_W{1'b0}} : ctrl_fields};
  assign frm_tx_data = send_data;
  assign frm_tx_seq = snd_seq;

  // Decide a replay
  assign nak_in_range = (rx_seq - ack_seq) <= held;
  assign replay_event = run && (rx_bad_q || nak_frame);
  assign restart_seq = nak_frame && nak_in_range ? rx_seq : ack_seq;

  // Record what each slot sent; frames are consecutive between replays, so one sequence suffices.
  // Every slot is recorded, CONTROL frames too, so that an idle tail after a replay is still acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n || replay_event || clear) begin
      record_data <= '0;
      record_keep <= '0;
    end else begin
      record_data <= {record_data[RECORD_DEPTH-2:0], send_data};
      record_keep <= {record_keep[RECORD_DEPTH-2:0], run && holdoff == 4'd0};
    end
  end

  // Acknowledge every frame sent up to the slot that the answer belongs to
  assign ack_target = record_seq + SEQ_W'(record_data[RECORD_DEPTH-1]);
  assign ack_advance = run && !replay_event && record_keep[RECORD_DEPTH-1] && ack_target != ack_seq && (ack_target - ack_seq) <= (snd_seq - ack_seq);

  // Read ahead of the slot; the macro keeps its output until the next read, so it is the first stage.
  // A frame written in the last cycle reaches the memory only at the next edge, so its read waits a cycle.
  assign macro_to_read = macro_valid && (send_read || !read_valid);
  assign macro_free = !macro_valid || macro_to_read;
  assign fetch_ready = !fetch_at_wr && !(fetch_at_last && (pipe_empty || store));
  assign issue = macro_free && fetch_ready && !bist_testing;

  // Advance the sequences
  assign wr_next = clear ? 6'd0 : wr_seq + SEQ_W'(write_new);
  assign snd_next = clear ? 6'd0 : replay_event ? restart_seq : snd_seq + SEQ_W'(send_data);
  assign fetch_next = clear ? 6'd0 : replay_event ? restart_seq : fetch_seq + SEQ_W'(issue) + SEQ_W'(send_last || send_new);
  assign marker_seq_next = clear ? 6'd0 : marker_request ? wr_seq : tx_row_seq;

  always_comb begin
    ack_next = ack_seq;
    if (clear) begin
      ack_next = '0;
    end else if (replay_event && nak_frame && nak_in_range) begin
      ack_next = rx_seq;
    end else if (ack_advance) begin
      ack_next = ack_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_seq <= '0;
      snd_seq <= '0;
      ack_seq <= '0;
      fetch_seq <= '0;
    end else begin
      wr_seq <= wr_next;
      snd_seq <= snd_next;
      ack_seq <= ack_next;
      fetch_seq <= fetch_next;
    end
  end

  // Compare the sequences a cycle ahead, so the memory inputs, launched half a cycle later, see flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent_none <= 1'b1;
      unsent_one <= 1'b0;
      fetch_at_wr <= 1'b1;
      fetch_at_last <= 1'b0;
      at_marker <= 1'b1;
      full <= 1'b0;
    end else begin
      unsent_none <= snd_next == wr_next;
      unsent_one <= snd_next + 6'd1 == wr_next;
      fetch_at_wr <= fetch_next == wr_next;
      fetch_at_last <= fetch_next + 6'd1 == wr_next;
      at_marker <= snd_next == marker_seq_next;
      full <= wr_next - ack_next == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_seq <= '0;
    end else if (replay_event) begin
      record_seq <= restart_seq;
    end else if (record_data[RECORD_DEPTH-1]) begin
      record_seq <= record_seq + 6'd1;
    end
  end

  // Move frames through the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || clear || replay_event) begin
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      read_valid <= macro_to_read || (read_valid && !send_read);
      macro_valid <= issue || (macro_valid && !macro_to_read);
    end
  end

  // Gate the clock of the wide registers rather than muxing 256 enables
  irl_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_to_read),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_frame <= read_data;
  end

  // Keep the newest frame, which the memory cannot return yet
  irl_clock_gate u_last_gate (
    .clk(clk),
    .enable(write_new),
    .test_enable(scan_en),
    .gated_clk(last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_frame <= new_flit;
  end

  // Write the memories a cycle late from the newest frame, so their falling-edge inputs are fed from nearby flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= write_new;
    end
  end

  always_ff @(posedge clk) begin
    store_seq <= wr_seq;
  end

  // Copy the BIST broadcast beside the memories, one cycle behind the engine. The buffer is
  // emptied from the same copy of the select, so it leaves and regains its memories in step with
  // them. Synthesis would merge the eight copies into one flop for the whole die, so they are kept.
  (* keep *)
  always_ff @(posedge clk) begin
    bist_selected <= bist_active;
    ram_bist_select <= bist_select;
    ram_bist_we <= bist_we;
    ram_bist_re <= bist_re;
    ram_bist_addr <= bist_addr;
    ram_bist_data <= bist_data;
    ram_bist_check <= bist_check;
    ram_bist_clear <= bist_clear;
  end

  // Hold the control requests
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      echo_request <= 1'b0;
      echo_seq <= '0;
      replay_request <= 1'b0;
      holdoff <= '0;
    end else begin
      if (run && marker_frame) begin
        echo_request <= 1'b1;
        echo_seq <= rx_seq;
      end else if (send_echo) begin
        echo_request <= 1'b0;
      end
      if (replay_event) begin
        replay_request <= 1'b1;
      end else if (send_replay) begin
        replay_request <= 1'b0;
      end
      if (replay_event) begin
        holdoff <= 4'(HOLDOFF);
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // Repeat the MARKER until the far receiver shows the assignment
  assign expect_row = tx_row == ROW_NONE ? ROW_NONE : 3'd6 - tx_row;
  assign echo_seen = run && ctrl_good && rx_rx_row == expect_row && rx_rx_row_seq == tx_row_seq;

  always_comb begin
    timer_next = marker_timer;
    if (clear || marker_request) begin
      timer_next = '0;
    end else if (send_marker) begin
      timer_next = 6'(MARKER_GAP);
    end else if (marker_timer != 6'd0) begin
      timer_next = marker_timer - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_row <= ROW_NONE;
      tx_row_seq <= '0;
      marker_wait <= 1'b1;
      marker_timer <= '0;
      timer_done <= 1'b1;
    end else begin
      marker_timer <= timer_next;
      timer_done <= timer_next == 6'd0;
      if (marker_request) begin
        tx_row <= tx_row_in;
      end
      if (clear || marker_request) begin
        tx_row_seq <= marker_seq_next;
        marker_wait <= 1'b1;
      end else if (echo_seen) begin
        marker_wait <= 1'b0;
      end
    end
  end

  // Track row flits in the buffer, which stay after a row move until they are acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_held <= 1'b0;
    end else if (new_valid) begin
      row_held <= 1'b1;
    end else if (held == '0) begin
      row_held <= 1'b0;
    end
  end

  // Count discarded frames that include row flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_count <= '0;
    end else begin
      lost_valid <= discard_request || ((enter_down || bist_testing) && (row_held || new_valid));
      lost_count <= held + SEQ_W'(new_valid);
    end
  end

  // Map a far MARKER to the row it carries here
  always_comb begin
    marker_row = ROW_NONE;
    if (rx_tx_row != ROW_NONE) begin
      marker_row = 3'd6 - rx_tx_row;
    end
    if (marker_row != ROW_NONE && marker_row != 3'(LINK) && marker_row != 3'(LINK - 1)) begin
      marker_row = ROW_NONE;
    end
  end

  assign latest_row = pending_valid ? pending_row : effective_row;
  assign latest_seq = pending_valid ? pending_seq : effective_seq;
  assign marker_new = run && marker_frame && (marker_row != latest_row || rx_seq != latest_seq);

  // Follow the far sender's row assignment
  assign pending_now = pending_valid && pending_seq == deliver_seq;
  assign pending_one = pending_valid && pending_seq == deliver_seq + 6'd1;
  assign pending_two = pending_valid && pending_seq == deliver_seq + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || enter_down) begin
      deliver_seq <= '0;
      effective_row <= ROW_NONE;
      effective_seq <= '0;
      pending_valid <= 1'b0;
      pending_row <= ROW_NONE;
      pending_seq <= '0;
    end else begin
      // Take a delivery only while the link runs. The tile's outputs trail its run input by a
      // cycle, so in the cycle after an entry to DOWN they still report the last frame of RUN.
      if (frm_rx_data && run) begin
        deliver_seq <= frm_rx_seq + 6'd1;
      end
      if (pending_now) begin
        effective_row <= pending_row;
        effective_seq <= pending_seq;
        pending_valid <= 1'b0;
      end
      if (marker_new) begin
        pending_valid <= 1'b1;
        pending_row <= marker_row;
        pending_seq <= rx_seq;
      end
    end
  end

  // Follow the tile's drop flag from its NAK requests and the REPLAY that clears it. A frame
  // judged while the flag is set is never delivered, so a ready given for it holds no credit.
  assign rx_replay = frm_rx_ctrl && frm_rx_fields[CF_TYPE_LO +: 4] == TYPE_REPLAY;
  assign rx_dropping = frm_rx_nak || (drop_q && !rx_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= run && rx_dropping;
    end
  end

  // Tell the steering which row the next judged frame belongs to. The frame judged last cycle is
  // known delivered or not, and only the one judged now is open, so a ready that cannot lead to
  // a delivery never holds the switch off.
  assign judged_ready = frm_rx_ready && !rx_dropping;
  assign rx_row_now = effective_row;
  assign rx_row_next = pending_now ? pending_row : effective_row;
  assign rx_row_unsure = (pending_one && (frm_rx_data || judged_ready)) || (pending_two && frm_rx_data && judged_ready);

  // Pass the far skip link to the steering
  assign far_update = ctrl_good;
  assign far_skip = rx_fields_q[CF_SKIP_LO +: 3];
  assign far_skip_valid = rx_fields_q[CF_SKIP_VALID];

  // Retry memories, one quarter of the frame each
  for (genvar m = 0; m < 4; m++) begin : g_ram
    irl_retry_ram u_ram (
      .clk(clk),
      .func_we(store),
      .func_waddr(store_seq),
      .func_wdata(last_frame[64*m +: 64]),
      .func_re(issue),
      .func_raddr(fetch_seq),
      .bist_sel(ram_bist_select),
      .bist_we(ram_bist_we),
      .bist_re(ram_bist_re),
      .bist_addr(ram_bist_addr),
      .bist_data(ram_bist_data),
      .bist_check(ram_bist_check),
      .bist_clear(ram_bist_clear),
      .bist_fail(bist_fail[m]),
      .rdata(read_data[64*m +: 64])
    );
  end

endmodule
