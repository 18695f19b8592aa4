// Ring master and top registers
module irl_ring_master #(
  parameter int SPARES = 16
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_async_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [13:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_rsp_error,
  output logic [47:0] ring_out,
  input  logic [47:0] ring_in,
  output logic [2:0]  cfg_skip,
  output logic        cfg_skip_valid,
  output logic        cfg_skip_load,
  output logic [7:0]  cfg_dead,
  output logic [7:0]  cfg_link_up,
  input  logic [15:0] sts_link_state,
  input  logic        sts_retire_busy,
  input  logic        sts_skip_mismatch,
  input  logic [7:0]  sts_link_mismatch,
  input  logic [15:0] sts_lost_flits,
  input  logic [15:0] sts_fab_overrun
);

  // Answer with an error if a request is still open after this many ring cycles
  localparam logic [4:0] TIMEOUT_LAST = 5'd31;

  localparam logic [31:0] ID_VALUE = {16'h1E1D, 8'h00, 8'(SPARES)};

  // Tile register map
  localparam int TRACKS = irl_pkg::FRAME_W + SPARES;
  localparam int MAP_WORDS = (TRACKS + 31) / 32;
  localparam int DESKEW_WORDS = (TRACKS + 15) / 16;

  localparam logic [2:0] REG_SKIP = 3'd0;
  localparam logic [2:0] REG_DEAD = 3'd1;
  localparam logic [2:0] REG_LINK_UP = 3'd2;
  localparam logic [2:0] REG_LINK_STATE = 3'd3;
  localparam logic [2:0] REG_STATUS = 3'd4;
  localparam logic [2:0] REG_LOST_FLITS = 3'd5;
  localparam logic [2:0] REG_FAB_OVERRUN = 3'd6;
  localparam logic [2:0] REG_ID = 3'd7;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SKIP = 2'd1;
  localparam logic [1:0] KIND_DEAD = 2'd2;
  localparam logic [1:0] KIND_LINK_UP = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    RING_WAIT,
    CFG_FREE,
    CFG_ACK,
    SNAP_FREE,
    SNAP_ACK,
    RESPOND
  } master_state_t;

  master_state_t state;
  logic [4:0]    wait_count;
  logic          timed_out;
  logic          request_write;
  logic [2:0]    request_reg;
  logic [7:0]    request_data;

  logic [3:0]    target;
  logic [2:0]    word_reg;
  logic          tile_target;
  logic          tile_decoded;
  logic          top_decoded;
  logic          cfg_write;
  logic          snap_read;
  logic [31:0]   local_rdata;

  logic [3:0]    skip_reg;
  logic [7:0]    dead_reg;

  logic          cfg_req;
  logic [1:0]    cfg_kind;
  logic [7:0]    cfg_data;
  logic          cfg_ack_sync;
  logic          cfg_busy;
  logic          cfg_req_sync;
  logic          cfg_seen;
  logic          cfg_take;
  logic          ring_rst_core_n;

  logic          snap_req;
  logic          snap_ack_sync;
  logic          snap_busy;
  logic          snap_req_sync;
  logic          snap_seen;
  logic [47:0]   snap_hold;
  logic [31:0]   snap_rdata;

  logic          retire_busy_sync;
  logic          skip_mismatch_sync;
  logic [7:0]    link_mismatch_sync;

  // Take a request only in IDLE and never during reset
  assign ring_req_ready = ring_rst_n && state == IDLE;

  // Decode the request
  assign target = ring_req_addr[13:10];
  assign word_reg = ring_req_addr[2:0];
  assign tile_target = !target[3];
  assign tile_decoded = ring_req_addr[9:1] == 9'd0 ||
                        (ring_req_addr[9:6] == 4'd0 && ring_req_addr[5:4] != 2'd0 && ring_req_addr[3:0] < 4'(MAP_WORDS)) ||
                        (ring_req_addr[9:5] == 5'd2 && ring_req_addr[4:0] < 5'(DESKEW_WORDS));
  assign top_decoded = target == 4'd8 && ring_req_addr[9:3] == 7'd0;
  assign cfg_write = ring_req_write && (word_reg == REG_SKIP || word_reg == REG_DEAD || word_reg == REG_LINK_UP);
  assign snap_read = !ring_req_write && (word_reg == REG_LINK_STATE || word_reg == REG_LOST_FLITS || word_reg == REG_FAB_OVERRUN);

  // Select the registers held in the ring domain
  always_comb begin
    case (word_reg)
      REG_SKIP: local_rdata = {28'd0, skip_reg};
      REG_DEAD: local_rdata = {24'd0, dead_reg};
      REG_STATUS: local_rdata = {16'd0, link_mismatch_sync, 6'd0, skip_mismatch_sync, retire_busy_sync};
      REG_ID: local_rdata = ID_VALUE;
      default: local_rdata = 32'd0;
    endcase
  end

  // Select the snapshot field
  always_comb begin
    case (request_reg)
      REG_LINK_STATE: snap_rdata = {16'd0, snap_hold[15:0]};
      REG_LOST_FLITS: snap_rdata = {16'd0, snap_hold[31:16]};
      default: snap_rdata = {16'd0, snap_hold[47:32]};
    endcase
  end

  assign timed_out = wait_count == TIMEOUT_LAST;
  assign cfg_busy = cfg_req != cfg_ack_sync;
  assign snap_busy = snap_req != snap_ack_sync;

  // Serve one request at a time
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      wait_count <= 5'd0;
      ring_out <= '0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_error <= 1'b0;
      ring_rsp_rdata <= 32'd0;
      skip_reg <= 4'd0;
      dead_reg <= 8'd0;
      // A ring reset can itself toggle the request seen by the core domain, so the held kind must be a no-op
      cfg_req <= 1'b0;
      cfg_kind <= KIND_NONE;
      cfg_data <= 8'd0;
      snap_req <= 1'b0;
    end else begin
      ring_out <= '0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_error <= 1'b0;
      ring_rsp_rdata <= 32'd0;
      wait_count <= wait_count + 5'd1;
      case (state)
        IDLE: begin
          wait_count <= 5'd0;
          if (ring_req_valid) begin
            request_write <= ring_req_write;
            request_reg <= word_reg;
            request_data <= ring_req_wdata[7:0];
            if (tile_target && tile_decoded) begin
              ring_out[irl_pkg::RING_VALID] <= 1'b1;
              ring_out[irl_pkg::RING_WRITE] <= ring_req_write;
              ring_out[irl_pkg::RING_HOP_LO +: 3] <= target[2:0];
              ring_out[irl_pkg::RING_ADDR_LO +: 10] <= ring_req_addr[9:0];
              ring_out[31:0] <= ring_req_wdata;
              state <= RING_WAIT;
            end else if (tile_target || !top_decoded) begin
              ring_rsp_valid <= 1'b1;
              ring_rsp_error <= 1'b1;
              state <= RESPOND;
            end else if (cfg_write) begin
              state <= CFG_FREE;
            end else if (snap_read) begin
              state <= SNAP_FREE;
            end else begin
              ring_rsp_valid <= 1'b1;
              ring_rsp_rdata <= ring_req_write ? 32'd0 : local_rdata;
              state <= RESPOND;
            end
          end
        end
        RING_WAIT: begin
          if (ring_in[irl_pkg::RING_VALID]) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= !ring_in[irl_pkg::RING_DONE];
            ring_rsp_rdata <= request_write || !ring_in[irl_pkg::RING_DONE] ? 32'd0 : ring_in[31:0];
            state <= RESPOND;
          end else if (timed_out) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= 1'b1;
            state <= RESPOND;
          end
        end
        CFG_FREE: begin
          if (!cfg_busy) begin
            cfg_req <= !cfg_req;
            cfg_data <= request_data;
            if (request_reg == REG_SKIP) begin
              cfg_kind <= KIND_SKIP;
              skip_reg <= request_data[3:0];
            end else if (request_reg == REG_DEAD) begin
              cfg_kind <= KIND_DEAD;
              dead_reg <= request_data;
            end else begin
              cfg_kind <= KIND_LINK_UP;
            end
            state <= CFG_ACK;
          end else if (timed_out) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= 1'b1;
            state <= RESPOND;
          end
        end
        CFG_ACK: begin
          if (!cfg_busy || timed_out) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= cfg_busy;
            state <= RESPOND;
          end
        end
        SNAP_FREE: begin
          if (!snap_busy) begin
            snap_req <= !snap_req;
            state <= SNAP_ACK;
          end else if (timed_out) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= 1'b1;
            state <= RESPOND;
          end
        end
        SNAP_ACK: begin
          if (!snap_busy) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_rdata <= snap_rdata;
            state <= RESPOND;
          end else if (timed_out) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Carry configuration to the core domain as held data qualified by a request toggle
  irl_sync u_cfg_req_sync (
    .clk(core_clk),
    .async_in(cfg_req),
    .sync_out(cfg_req_sync)
  );

  // Follow the toggle in reset too, so a transfer seen during a core reset is acknowledged and dropped
  always_ff @(posedge core_clk) begin
    cfg_seen <= cfg_req_sync;
  end

  // Copy the ring reset pin into the core domain
  irl_sync u_ring_reset_sync (
    .clk(core_clk),
    .async_in(ring_rst_async_n),
    .sync_out(ring_rst_core_n)
  );

  // Take nothing while the ring reset pin is low. After power-up the core
  // reset can end before the ring domain has cleared its request flags, and
  // the pin, unlike the ring domain's own synchronised reset, needs no ring
  // clock edge to reach the core.
  assign cfg_take = ring_rst_core_n && cfg_req_sync != cfg_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_skip <= 3'd0;
      cfg_skip_valid <= 1'b0;
      cfg_skip_load <= 1'b0;
      cfg_dead <= 8'd0;
      cfg_link_up <= 8'd0;
    end else begin
      cfg_skip_load <= cfg_take && cfg_kind == KIND_SKIP;
      cfg_link_up <= cfg_take && cfg_kind == KIND_LINK_UP ? cfg_data : 8'd0;
      if (cfg_take && cfg_kind == KIND_SKIP) begin
        cfg_skip <= cfg_data[2:0];
        cfg_skip_valid <= cfg_data[3];
      end
      if (cfg_take && cfg_kind == KIND_DEAD) begin
        cfg_dead <= cfg_data;
      end
    end
  end

  irl_sync u_cfg_ack_sync (
    .clk(ring_clk),
    .async_in(cfg_seen),
    .sync_out(cfg_ack_sync)
  );

  // Snapshot the multi-bit status in the core domain on each request toggle
  irl_sync u_snap_req_sync (
    .clk(core_clk),
    .async_in(snap_req),
    .sync_out(snap_req_sync)
  );

  always_ff @(posedge core_clk) begin
    snap_seen <= snap_req_sync;
    if (snap_req_sync != snap_seen) begin
      snap_hold <= {sts_fab_overrun, sts_lost_flits, sts_link_state};
    end
  end

  irl_sync u_snap_ack_sync (
    .clk(ring_clk),
    .async_in(snap_seen),
    .sync_out(snap_ack_sync)
  );

  // Synchronise the single-bit status
  irl_sync u_retire_busy_sync (
    .clk(ring_clk),
    .async_in(sts_retire_busy),
    .sync_out(retire_busy_sync)
  );

  irl_sync u_skip_mismatch_sync (
    .clk(ring_clk),
    .async_in(sts_skip_mismatch),
    .sync_out(skip_mismatch_sync)
  );

  for (genvar link = 0; link < 8; link++) begin : g_link_mismatch
    irl_sync u_sync (
      .clk(ring_clk),
      .async_in(sts_link_mismatch[link]),
      .sync_out(link_mismatch_sync[link])
    );
  end

endmodule
