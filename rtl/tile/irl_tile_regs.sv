// Ring node and tile registers
module irl_tile_regs
  import irl_pkg::*;
#(
  parameter int SPARES = 16
) (
  input  logic                              ring_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [RING_W-1:0]                 ring_in,
  output logic [RING_W-1:0]                 ring_out,
  output logic                              train,
  output logic                              check,
  output logic                              override,
  output logic                              request,
  output logic                              command_apply,
  output logic                              command_clear,
  output logic                              command_marker,
  output logic                              command_trained,
  output logic [FRAME_W+SPARES-1:0]         tx_map,
  output logic [FRAME_W+SPARES-1:0]         rx_map,
  output logic [2*(FRAME_W+SPARES)-1:0]     override_delay,
  output logic                              hold_echo,
  input  logic                              acknowledge_core,
  input  logic                              applying_core,
  input  logic                              checking_core,
  input  logic                              hold_core,
  input  logic                              marker_seen_core,
  input  logic                              late_core,
  input  logic [7:0]                        apply_count_core,
  input  logic [FRAME_W+SPARES-1:0]         fault_core,
  input  logic [2*(FRAME_W+SPARES)-1:0]     deskew_core
);

  localparam int TRACKS = FRAME_W + SPARES;
  localparam int MAP_WORDS = (TRACKS + 31) / 32;
  localparam int DESKEW_WORDS = (TRACKS + 15) / 16;

  function automatic logic [5:0] ones(input logic [31:0] word);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < 32; i++) begin
      count = count + 6'(word[i]);
    end
    return count;
  endfunction

  // Packet fields
  logic packet_valid;
  logic packet_write;
  logic packet_done;
  logic [2:0] packet_hop;
  logic [9:0] address;
  logic [31:0] write_data;
  logic serve;
  logic write_strobe;
  logic [31:0] read_value;
  logic [RING_W-1:0] ring_next;

  // Address decode
  logic select_ctrl;
  logic select_status;
  logic select_tx_map;
  logic select_rx_map;
  logic select_fault;
  logic select_deskew;

  // Status from the core
  logic acknowledge;
  logic applying;
  logic checking;
  logic hold;
  logic marker_seen;
  logic marker_seen_prev;
  logic late;
  logic [7:0] apply_count;

  logic want_apply;
  logic want_clear;
  logic want_marker;
  logic deskew_override;
  logic trained;
  logic map_error;
  logic apply_busy;
  logic fault_readable;
  logic channel_idle;
  logic issue;
  logic counts_legal;
  logic copy_free;
  logic copy_maps;
  logic copy_clk;
  logic snap;
  logic snapped;
  logic snap_legal;
  logic snap_override;
  logic snap_clk;
  logic apply_copied;
  logic apply_accepted;
  logic apply_ready;
  logic apply_legal;
  logic [7:0] apply_count_read;
  logic [8:0] tx_dead;
  logic [8:0] rx_dead;
  logic [31:0] map_word;
  logic [8:0] dead_change;
  logic [31:0] stored_data;

  logic [TRACKS-1:0] tx_written;
  logic [TRACKS-1:0] rx_written;
  logic [16*32-1:0] tx_words;
  logic [16*32-1:0] rx_words;
  logic [16*32-1:0] fault_words;
  logic [32*32-1:0] deskew_words;

  assign packet_valid = ring_in[RING_VALID];
  assign packet_write = ring_in[RING_WRITE];
  assign packet_done = ring_in[RING_DONE];
  assign packet_hop = ring_in[RING_HOP_LO +: 3];
  assign address = ring_in[RING_ADDR_LO +: 10];
  assign write_data = ring_in[31:0];

  assign serve = packet_valid & ~packet_done & (packet_hop == 3'd0);
  assign write_strobe = serve & packet_write;

  assign select_ctrl = address == 10'h000;
  assign select_status = address == 10'h001;
  assign select_tx_map = (address[9:4] == 6'h01) && (address[3:0] < 4'(MAP_WORDS));
  assign select_rx_map = (address[9:4] == 6'h02) && (address[3:0] < 4'(MAP_WORDS));
  assign select_fault = (address[9:4] == 6'h03) && (address[3:0] < 4'(MAP_WORDS));
  assign select_deskew = (address[9:5] == 5'h02) && (address[4:0] < 5'(DESKEW_WORDS));

  // Serve the packet at hop 0, count down the hop of any other
  always_comb begin
    ring_next = ring_in;
    if (serve) begin
      ring_next[RING_DONE] = 1'b1;
      if (!packet_write) begin
        ring_next[31:0] = read_value;
      end
    end else if (packet_valid && !packet_done) begin
      ring_next[RING_HOP_LO +: 3] = packet_hop - 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out <= ring_next;
    if (!rst_n) begin
      ring_out[RING_VALID] <= 1'b0;
    end
  end

  // Synchronise the core's levels
  irl_sync u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge_core),
    .sync_out(acknowledge)
  );

  irl_sync u_applying_sync (
    .clk(ring_clk),
    .async_in(applying_core),
    .sync_out(applying)
  );

  irl_sync u_checking_sync (
    .clk(ring_clk),
    .async_in(checking_core),
    .sync_out(checking)
  );

  irl_sync u_hold_sync (
    .clk(ring_clk),
    .async_in(hold_core),
    .sync_out(hold)
  );

  irl_sync u_marker_sync (
    .clk(ring_clk),
    .async_in(marker_seen_core),
    .sync_out(marker_seen)
  );

  irl_sync u_late_sync (
    .clk(ring_clk),
    .async_in(late_core),
    .sync_out(late)
  );

  // Echo the hold so the core knows reads have stopped
  assign hold_echo = hold;

  // Write the control bits
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      train <= 1'b0;
      check <= 1'b0;
      deskew_override <= 1'b0;
    end else if (write_strobe && select_ctrl) begin
      train <= write_data[0];
      check <= write_data[1];
      deskew_override <= write_data[5];
    end
  end

  // Snapshot the maps for an APPLY at the first edge after its write, and
  // make the spares check on the same words, so a map write from that edge
  // on goes to the next apply. The snapshot moves to the copy that the core
  // reads once the core has taken the earlier apply's copy, which with
  // core_clk stopped can be any time later. An APPLY written while another
  // still waits in the snapshot replaces it.
  assign counts_legal = (tx_dead <= 9'(SPARES)) & (rx_dead <= 9'(SPARES));
  assign snap = want_apply;
  assign copy_free = ~(request & command_apply);
  assign copy_maps = snapped & ~apply_copied & copy_free;

  assign apply_ready = apply_copied;
  assign apply_legal = apply_accepted;

  // Queue commands written while one is in flight or an apply walks
  assign channel_idle = ~request & ~acknowledge & ~applying;
  assign issue = channel_idle & (apply_ready | want_clear | want_marker);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      want_apply <= 1'b0;
      want_clear <= 1'b0;
      want_marker <= 1'b0;
      snapped <= 1'b0;
      snap_legal <= 1'b0;
      snap_override <= 1'b0;
      apply_copied <= 1'b0;
      apply_accepted <= 1'b0;
      override <= 1'b0;
      request <= 1'b0;
      command_apply <= 1'b0;
      command_clear <= 1'b0;
      command_marker <= 1'b0;
      command_trained <= 1'b0;
      map_error <= 1'b0;
    end else begin
      if (copy_maps) begin
        snapped <= 1'b0;
        apply_copied <= 1'b1;
        apply_accepted <= snap_legal;
        override <= snap_override;
      end

      if (snap) begin
        want_apply <= 1'b0;
        snapped <= 1'b1;
        snap_legal <= counts_legal;
        snap_override <= deskew_override;
      end

      if (issue) begin
        want_clear <= 1'b0;
        want_marker <= 1'b0;
        command_apply <= apply_ready & apply_legal;
        command_clear <= want_clear;
        command_marker <= want_marker;
        command_trained <= trained;
        request <= (apply_ready & apply_legal) | want_clear | want_marker;
        if (apply_ready) begin
          apply_copied <= 1'b0;
          map_error <= ~apply_legal;
        end
      end else if (request && acknowledge) begin
        request <= 1'b0;
      end

      if (write_strobe && select_ctrl) begin
        if (write_data[2]) begin
          want_marker <= 1'b1;
        end
        if (write_data[3]) begin
          want_apply <= 1'b1;
        end
        if (write_data[4]) begin
          want_clear <= 1'b1;
        end
      end
    end
  end

  // Remember a finished training across core resets
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      marker_seen_prev <= 1'b0;
      trained <= 1'b0;
    end else begin
      marker_seen_prev <= marker_seen;
      if (marker_seen && !marker_seen_prev) begin
        trained <= 1'b1;
      end
    end
  end

  // Show an apply as busy from its write until its walk has ended
  assign apply_busy = want_apply | snapped | apply_copied | ((request | acknowledge) & command_apply)
                      | applying;

  // Read the core's count while the synchronised applying is 0, and hold the
  // last such value while it is 1. The core changes the count only as applying
  // falls, two ring cycles before this copy of it does, so a queued APPLY hides
  // no finished one and APPLY_BUSY never reads 0 ahead of the count.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      apply_count <= '0;
    end else if (!applying) begin
      apply_count <= apply_count_core;
    end
  end

  assign apply_count_read = applying ? apply_count : apply_count_core;

  // Count dead tracks on every map write
  // The old bits come from the addressed map word, not from the read mux, so
  // that no core-domain readback reaches the counters.
  assign map_word = address[5] ? rx_words[32*address[3:0] +: 32] : tx_words[32*address[3:0] +: 32];
  assign dead_change = 9'(ones(stored_data)) - 9'(ones(map_word));

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      tx_dead <= '0;
      rx_dead <= '0;
    end else if (write_strobe) begin
      if (select_tx_map) begin
        tx_dead <= tx_dead + dead_change;
      end
      if (select_rx_map) begin
        rx_dead <= rx_dead + dead_change;
      end
    end
  end

  // Gate the clocks of the snapshot and of the copy that the core takes
  irl_clock_gate u_snap_gate (
    .clk(ring_clk),
    .enable(snap),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  irl_clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable(copy_maps),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  // Gate the clock of each map word, and load zeros in reset
  assign stored_data = rst_n ? write_data : '0;

  for (genvar w = 0; w < MAP_WORDS; w++) begin : g_map_word
    localparam int LOW = 32 * w;
    localparam int SIZE = TRACKS - LOW < 32 ? TRACKS - LOW : 32;
    logic tx_clk;
    logic rx_clk;
    logic [SIZE-1:0] tx_word;
    logic [SIZE-1:0] rx_word;
    logic [SIZE-1:0] tx_snap;
    logic [SIZE-1:0] rx_snap;
    logic [SIZE-1:0] tx_copy;
    logic [SIZE-1:0] rx_copy;

    irl_clock_gate u_tx_gate (
      .clk(ring_clk),
      .enable(~rst_n | (write_strobe & select_tx_map & (address[3:0] == 4'(w)))),
      .test_enable(scan_en),
      .gated_clk(tx_clk)
    );

    irl_clock_gate u_rx_gate (
      .clk(ring_clk),
      .enable(~rst_n | (write_strobe & select_rx_map & (address[3:0] == 4'(w)))),
      .test_enable(scan_en),
      .gated_clk(rx_clk)
    );

    always_ff @(posedge tx_clk) begin
      tx_word <= stored_data[SIZE-1:0];
    end

    always_ff @(posedge rx_clk) begin
      rx_word <= stored_data[SIZE-1:0];
    end

    always_ff @(posedge snap_clk) begin
      tx_snap <= tx_word;
      rx_snap <= rx_word;
    end

    always_ff @(posedge copy_clk) begin
      tx_copy <= tx_snap;
      rx_copy <= rx_snap;
    end

    assign tx_written[LOW +: SIZE] = tx_word;
    assign rx_written[LOW +: SIZE] = rx_word;
    assign tx_map[LOW +: SIZE] = tx_copy;
    assign rx_map[LOW +: SIZE] = rx_copy;
  end

  // Store overrides as thermometer pairs, the form the core loads
  for (genvar w = 0; w < DESKEW_WORDS; w++) begin : g_deskew_word
    localparam int LOW = 16 * w;
    localparam int SIZE = TRACKS - LOW < 16 ? TRACKS - LOW : 16;
    logic word_clk;
    logic [2*SIZE-1:0] word;
    logic [2*SIZE-1:0] word_snap;
    logic [2*SIZE-1:0] word_copy;

    irl_clock_gate u_gate (
      .clk(ring_clk),
      .enable(~rst_n | (write_strobe & select_deskew & (address[4:0] == 5'(w)))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int k = 0; k < SIZE; k++) begin
        word[2*k] <= stored_data[2*k+1] | stored_data[2*k];
        word[2*k+1] <= stored_data[2*k+1];
      end
    end

    always_ff @(posedge snap_clk) begin
      word_snap <= word;
    end

    always_ff @(posedge copy_clk) begin
      word_copy <= word_snap;
    end

    assign override_delay[2*LOW +: 2*SIZE] = word_copy;
  end

  // Pad the banks to whole words for reading
  assign tx_words = (16*32)'(tx_written);
  assign rx_words = (16*32)'(rx_written);
  assign fault_words = (16*32)'(fault_core);

  // Convert the core's deskew settings to delays
  for (genvar i = 0; i < 32 * 16; i++) begin : g_deskew_read
    if (i < TRACKS) begin : g_track
      assign deskew_words[2*i] = deskew_core[2*i] & ~deskew_core[2*i+1];
      assign deskew_words[2*i+1] = deskew_core[2*i+1];
    end else begin : g_pad
      assign deskew_words[2*i] = 1'b0;
      assign deskew_words[2*i+1] = 1'b0;
    end
  end

  // Read core banks only while nothing in the core can change them.
  // Faults change only while CHECK runs, a merge holds, a command is in flight or an apply runs.
  assign fault_readable = ~check & ~checking & ~hold & ~request & ~acknowledge & ~applying;

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value = {26'd0, deskew_override, 3'd0, check, train};
    end else if (select_status) begin
      read_value = {16'd0, apply_count_read, 4'd0, marker_seen, late, map_error, apply_busy};
    end else if (select_tx_map || select_rx_map) begin
      read_value = map_word;
    end else if (select_fault) begin
      read_value = fault_words[32*address[3:0] +: 32] & {32{fault_readable}};
    end else if (select_deskew) begin
      read_value = deskew_words[32*address[4:0] +: 32] & {32{~apply_busy}};
    end
  end

endmodule
