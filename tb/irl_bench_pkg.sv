// Link edge testbench package
package irl_bench_pkg;

  import irl_pkg::*;

  // Sizes at the planned spare count
  localparam int SPARES = 16;
  localparam int TRACKS = FRAME_W + SPARES;
  localparam int HELD_MAX = 63;
  localparam int FAB_DEPTH = 64;

  typedef logic [BODY_W-1:0] body_t;
  typedef logic [FRAME_W-1:0] frame_t;
  typedef logic [TRACKS-1:0] tracks_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] seq;
    logic [1:0] state;
    logic [2:0] link;
    logic [2:0] skip;
    logic skip_valid;
    logic [2:0] tx_row;
    logic [5:0] tx_row_seq;
    logic [2:0] rx_row;
    logic [5:0] rx_row_seq;
    logic dead;
  } ctrl_t;

  // Tables built once at time zero
  logic [15:0] crc_table [32][256];
  logic [15:0] column [FRAME_W];
  logic [15:0] seed_table [64];
  logic [6:0] seq_of_syndrome [65536];
  logic [8:0] bit_of_column [65536];
  frame_t alias_pattern [64];
  int alias_distance [64];
  bit tables_built = 1'b0;

  // Pin cycles of flits by side, source row and index, for latency
  localparam int STAMPS = 1024;
  int stamp [2][ROWS][STAMPS];
  bit stamp_replayed [2][ROWS][STAMPS];
  bit latency_window = 1'b0;

  // Remainder of body(x) * x^16 modulo x^16 + x^15 + x^2 + 1, bit 255 first
  function automatic logic [15:0] crc_slow(input body_t body);
    logic [15:0] r;
    logic feedback;
    r = '0;
    for (int i = BODY_W - 1; i >= 0; i--) begin
      feedback = r[15] ^ body[i];
      r = {r[14:0], 1'b0};
      if (feedback) begin
        r = r ^ 16'h8005;
      end
    end
    return r;
  endfunction

  function automatic logic [15:0] crc_of(input body_t body);
    logic [15:0] r;
    r = '0;
    for (int p = 0; p < 32; p++) begin
      r = r ^ crc_table[p][body[8*p +: 8]];
    end
    return r;
  endfunction

  function automatic logic [15:0] seed_of(input int q);
    return seed_table[q & 63];
  endfunction

  function automatic logic [15:0] syndrome(input frame_t frame);
    return crc_of(frame[BODY_W-1:0]) ^ frame[FRAME_W-1:BODY_W];
  endfunction

  function automatic frame_t data_frame(input body_t body, input int q);
    return {crc_of(body) ^ seed_of(q), body};
  endfunction

  function automatic frame_t control_frame(input body_t body);
    return {crc_of(body) ^ 16'hFFFF, body};
  endfunction

  // Seeds, syndromes and the closest weight-2 aliases
  function automatic void build_tables();
    body_t unit;
    logic [15:0] partner;
    logic [15:0] difference;
    int found;
    for (int i = 0; i < BODY_W; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column[i] = crc_slow(unit);
    end
    for (int j = 0; j < CRC_W; j++) begin
      column[BODY_W + j] = 16'(1) << j;
    end
    for (int p = 0; p < 32; p++) begin
      for (int v = 0; v < 256; v++) begin
        crc_table[p][v] = '0;
        for (int k = 0; k < 8; k++) begin
          if (v[k]) begin
            crc_table[p][v] = crc_table[p][v] ^ column[8*p + k];
          end
        end
      end
    end
    for (int s = 0; s < 65536; s++) begin
      seq_of_syndrome[s] = 7'd64;
      bit_of_column[s] = 9'h1FF;
    end
    for (int q = 0; q < 64; q++) begin
      seed_table[q] = irl_seed_pkg::seed(6'(q));
      seq_of_syndrome[seed_table[q]] = 7'(q);
    end
    for (int i = 0; i < FRAME_W; i++) begin
      bit_of_column[column[i]] = 9'(i);
    end
    for (int q = 0; q < 64; q++) begin
      alias_pattern[q] = '0;
      alias_distance[q] = 0;
      found = 0;
      for (int distance = 1; distance <= 32 && found == 0; distance++) begin
        for (int sign = 0; sign < 2 && found == 0; sign++) begin
          difference = seed_table[q] ^ seed_table[(q + (sign == 0 ? distance : 64 - distance)) & 63];
          for (int i = 0; i < FRAME_W && found == 0; i++) begin
            partner = column[i] ^ difference;
            if (bit_of_column[partner] != 9'h1FF && int'(bit_of_column[partner]) != i) begin
              alias_pattern[q][i] = 1'b1;
              alias_pattern[q][bit_of_column[partner]] = 1'b1;
              alias_distance[q] = sign == 0 ? distance : -distance;
              found = 1;
            end
          end
        end
      end
    end
    tables_built = 1'b1;
  endfunction

  // CONTROL body fields
  function automatic body_t pack_control(input ctrl_t c);
    body_t body;
    body = '0;
    body[CF_TYPE_LO +: 4] = c.kind;
    body[CF_SEQ_LO +: 6] = c.seq;
    body[CF_STATE_LO +: 2] = c.state;
    body[CF_LINK_LO +: 3] = c.link;
    body[CF_SKIP_LO +: 3] = c.skip;
    body[CF_SKIP_VALID] = c.skip_valid;
    body[CF_TX_ROW_LO +: 3] = c.tx_row;
    body[CF_TX_ROW_SEQ_LO +: 6] = c.tx_row_seq;
    body[CF_RX_ROW_LO +: 3] = c.rx_row;
    body[CF_RX_ROW_SEQ_LO +: 6] = c.rx_row_seq;
    body[CF_DEAD] = c.dead;
    return body;
  endfunction

  function automatic ctrl_t unpack_control(input body_t body);
    ctrl_t c;
    c.kind = body[CF_TYPE_LO +: 4];
    c.seq = body[CF_SEQ_LO +: 6];
    c.state = body[CF_STATE_LO +: 2];
    c.link = body[CF_LINK_LO +: 3];
    c.skip = body[CF_SKIP_LO +: 3];
    c.skip_valid = body[CF_SKIP_VALID];
    c.tx_row = body[CF_TX_ROW_LO +: 3];
    c.tx_row_seq = body[CF_TX_ROW_SEQ_LO +: 6];
    c.rx_row = body[CF_RX_ROW_LO +: 3];
    c.rx_row_seq = body[CF_RX_ROW_SEQ_LO +: 6];
    c.dead = body[CF_DEAD];
    return c;
  endfunction

  // Flit signature: magic, side, source row, index, hashed payload
  localparam logic [3:0] FLIT_MAGIC = 4'hA;
  localparam logic [3:0] PROBE_MAGIC = 4'h5;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic body_t make_flit(input bit side, input int row, input int unsigned index);
    body_t flit;
    logic [31:0] key;
    key = {index[27:0], side, 3'(row)};
    for (int w = 0; w < 6; w++) begin
      flit[32*w +: 32] = mix(key ^ (32'h9E3779B9 * 32'(w + 1)));
    end
    flit[192 +: 24] = 24'(mix(key ^ 32'h5BD1E995));
    flit[BODY_W-1 -: 4] = FLIT_MAGIC;
    flit[251] = side;
    flit[250:248] = 3'(row);
    flit[247:216] = index;
    return flit;
  endfunction

  // Probe flits are sent without a credit and must never arrive
  function automatic body_t make_probe(input bit side, input int row);
    body_t flit;
    flit = make_flit(side, row, 32'hFFFF_FFFF);
    flit[BODY_W-1 -: 4] = PROBE_MAGIC;
    return flit;
  endfunction

  function automatic bit flit_index(input body_t flit, output int unsigned index, output bit side, output int row);
    index = flit[247:216];
    side = flit[251];
    row = int'(flit[250:248]);
    return flit[BODY_W-1 -: 4] == FLIT_MAGIC && flit == make_flit(side, row, index);
  endfunction

  // PRBS-7, x^7 + x^6 + 1: bit n is bit n-6 xor bit n-7
  function automatic logic [6:0] prbs_seed(input int track);
    return 7'((track % 127) + 1);
  endfunction

  function automatic logic [6:0] prbs_step(input logic [6:0] state);
    return {state[5:0], state[6] ^ state[5]};
  endfunction

  // Count the steps from a seed to a state whose bit 0 is the newest, or give -1 for all zeros
  function automatic int prbs_distance(input logic [6:0] seed, input logic [6:0] state);
    logic [6:0] walk;
    walk = seed;
    for (int n = 0; n < 127; n++) begin
      if (walk == state) begin
        return n;
      end
      walk = prbs_step(walk);
    end
    return -1;
  endfunction

endpackage
