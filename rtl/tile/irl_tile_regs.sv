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
  logic trained;
  logic map_error;
  logic apply_busy;
  logic fault_readable;
  logic channel_idle;
  logic issue;
  logic apply_accepted;
  logic [8:0] tx_dead;
  logic [8:0] rx_dead;
  logic [31:0] map_word;
  logic [8:0] dead_change;
  logic [31:0] stored_data;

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
      override <= 1'b0;
    end else if (write_strobe && select_ctrl) begin
      train <= write_data[0];
      check <= write_data[1];
      override <= write_data[5];
    end
  end

  // Queue commands written while one is in flight, and refuse a map with too many dead tracks
  assign channel_idle = ~request & ~acknowledge;
  assign issue = channel_idle & (want_apply | want_clear | want_marker);
  assign apply_accepted = want_apply & (tx_dead <= 9'(SPARES)) & (rx_dead <= 9'(SPARES));

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      want_apply <= 1'b0;
      want_clear <= 1'b0;
      want_marker <= 1'b0;
      request <= 1'b0;
      command_apply <= 1'b0;
      command_clear <= 1'b0;
      command_marker <= 1'b0;
      command_trained <= 1'b0;
      map_error <= 1'b0;
    end else begin
      if (issue) begin
        want_apply <= 1'b0;
        want_clear <= 1'b0;
        want_marker <= 1'b0;
        command_apply <= apply_accepted;
        command_clear <= want_clear;
        command_marker <= want_marker;
        command_trained <= trained;
        request <= apply_accepted | want_clear | want_marker;
        if (want_apply) begin
          map_error <= ~apply_accepted;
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

  // Sample the apply count only while no apply runs
  assign apply_busy = want_apply | ((request | acknowledge) & command_apply) | applying;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      apply_count <= '0;
    end else if (!apply_busy) begin
      apply_count <= apply_count_core;
    end
  end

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

  // Gate the clock of each map word, and load zeros in reset
  assign stored_data = rst_n ? write_data : '0;

  for (genvar w = 0; w < MAP_WORDS; w++) begin : g_map_word
    localparam int LOW = 32 * w;
    localparam int SIZE = TRACKS - LOW < 32 ? TRACKS - LOW : 32;
    logic tx_clk;
    logic rx_clk;
    logic [SIZE-1:0] tx_word;
    logic [SIZE-1:0] rx_word;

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

    assign tx_map[LOW +: SIZE] = tx_word;
    assign rx_map[LOW +: SIZE] = rx_word;
  end

  // Store overrides as thermometer pairs, the form the core loads
  for (genvar w = 0; w < DESKEW_WORDS; w++) begin : g_deskew_word
    localparam int LOW = 16 * w;
    localparam int SIZE = TRACKS - LOW < 16 ? TRACKS - LOW : 16;
    logic word_clk;
    logic [2*SIZE-1:0] word;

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

    assign override_delay[2*LOW +: 2*SIZE] = word;
  end

  // Pad the banks to whole words for reading
  assign tx_words = (16*32)'(tx_map);
  assign rx_words = (16*32)'(rx_map);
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
      read_value = {26'd0, override, 3'd0, check, train};
    end else if (select_status) begin
      read_value = {16'd0, apply_count, 4'd0, marker_seen, late, map_error, apply_busy};
    end else if (select_tx_map || select_rx_map) begin
      read_value = map_word;
    end else if (select_fault) begin
      read_value = fault_words[32*address[3:0] +: 32] & {32{fault_readable}};
    end else if (select_deskew) begin
      read_value = deskew_words[32*address[4:0] +: 32] & {32{~apply_busy}};
    end
  end

endmodule
