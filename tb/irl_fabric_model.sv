// Fabric rows on one side of the seam
module irl_fabric_model
  import irl_pkg::*;
  import irl_bench_pkg::*;
#(
  parameter bit SIDE = 1'b0,
  parameter string NAME = "near fabric"
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  int                         cycle,
  output logic [ROWS*BODY_W-1:0]     tx_flit,
  output logic [ROWS-1:0]            tx_valid,
  input  logic [ROWS*CREDIT_W-1:0]   tx_credit,
  input  logic [ROWS*BODY_W-1:0]     rx_flit,
  input  logic [ROWS-1:0]            rx_valid,
  output logic [ROWS*CREDIT_W-1:0]   rx_credit
);

  // Controls, set by the test
  bit send_enable [ROWS];
  int send_percent = 100;
  bit drain_enable [ROWS];
  bit credit_stall [ROWS];
  bit probe_request [ROWS];
  bit expect_stopped = 1'b0;
  int gaps_allowed [ROWS];
  bit check_grants = 1'b1;
  int depth = FAB_DEPTH;

  // Results
  int unsigned sent [ROWS];
  int unsigned expected [ROWS];
  int unsigned delivered [ROWS];
  int unsigned lost [ROWS];
  int gaps [ROWS];
  int unsigned delivered_total = 0;
  int errors = 0;
  int max_latency = 0;
  int latency_samples = 0;

  // Credit state
  int held [ROWS];
  int edge_held [ROWS];
  int occupancy [ROWS];
  int returnable [ROWS];
  int reset_age = 0;
  int awake_age = 0;
  int unsigned random_state = 32'h1234_5678 ^ 32'(SIDE);

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      send_enable[r] = 1'b0;
      drain_enable[r] = 1'b1;
      credit_stall[r] = 1'b0;
      probe_request[r] = 1'b0;
      gaps_allowed[r] = 0;
      sent[r] = 0;
      expected[r] = 0;
      delivered[r] = 0;
      lost[r] = 0;
      gaps[r] = 0;
      held[r] = 0;
      edge_held[r] = 0;
      occupancy[r] = 0;
      returnable[r] = depth;
    end
    tx_flit = '0;
    tx_valid = '0;
    rx_credit = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0d ns cycle %0d: %s: %s", $time, cycle, NAME, text);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Check one delivered flit against the far side's stream for the row
  function automatic void take_flit(input int r, input body_t flit);
    int unsigned index;
    bit side;
    int source_row;
    int slot;
    if (!flit_index(flit, index, side, source_row)) begin
      if (flit[BODY_W-1 -: 4] == PROBE_MAGIC) begin
        fail($sformatf("row %0d took a probe flit that was sent without a credit", r));
      end else begin
        fail($sformatf("row %0d took a corrupted flit %h", r, flit));
      end
      return;
    end
    if (side == SIDE || source_row != ROWS - 1 - r) begin
      fail($sformatf("row %0d took flit %0d of side %0d row %0d; expected row %0d of the other side", r, index, side, source_row, ROWS - 1 - r));
      return;
    end
    if (index < expected[r]) begin
      fail($sformatf("row %0d took flit %0d again or out of order; next expected %0d", r, index, expected[r]));
      return;
    end
    if (index > expected[r]) begin
      if (gaps_allowed[r] > 0) begin
        gaps_allowed[r]--;
        gaps[r]++;
        lost[r] += index - expected[r];
        $display("%0d ns: %s row %0d lost flits %0d to %0d, as allowed", $time, NAME, r, expected[r], index - 1);
      end else begin
        fail($sformatf("row %0d lost flits %0d to %0d", r, expected[r], index - 1));
      end
    end
    expected[r] = index + 1;
    delivered[r]++;
    delivered_total++;
    slot = int'(index % STAMPS);
    if (latency_window && SIDE == 1'b0 && !stamp_replayed[1][source_row][slot]) begin
      latency_samples++;
      if (cycle - stamp[1][source_row][slot] > max_latency) begin
        max_latency = cycle - stamp[1][source_row][slot];
      end
    end
  endfunction

  always @(negedge clk) begin
    int grant;
    int give;
    if (!rst_n) begin
      reset_age++;
      awake_age = 0;
      for (int r = 0; r < ROWS; r++) begin
        held[r] = 0;
        edge_held[r] = 0;
        occupancy[r] = 0;
        returnable[r] = depth;
        probe_request[r] = 1'b0;
        if (reset_age > 4 && tx_credit[CREDIT_W*r +: CREDIT_W] != '0) begin
          fail($sformatf("row %0d granted a credit during core reset", r));
        end
        if (reset_age > 4 && rx_valid[r]) begin
          fail($sformatf("row %0d delivered a flit during core reset", r));
        end
      end
      tx_valid <= '0;
      tx_flit <= '0;
      rx_credit <= '0;
    end else begin
      reset_age = 0;
      awake_age++;
      for (int r = 0; r < ROWS; r++) begin

        // Take the edge's grants
        grant = int'(tx_credit[CREDIT_W*r +: CREDIT_W]);
        if (grant != 0 && expect_stopped) begin
          fail($sformatf("row %0d granted %0d credits while the rows are stopped", r, grant));
        end
        held[r] += grant;
        if (check_grants && held[r] > HELD_MAX) begin
          fail($sformatf("row %0d holds %0d credits, over the %0d free retry slots", r, held[r], HELD_MAX));
        end

        // Send a flit against a credit, or a probe without one
        if (send_enable[r] && held[r] > 0 && int'(next_random() % 100) < send_percent) begin
          tx_flit[BODY_W*r +: BODY_W] <= make_flit(SIDE, r, sent[r]);
          tx_valid[r] <= 1'b1;
          if (SIDE == 1'b0) begin
            stamp[0][r][sent[r] % STAMPS] = cycle;
          end
          sent[r]++;
          held[r]--;
        end else if (probe_request[r]) begin
          tx_flit[BODY_W*r +: BODY_W] <= make_probe(SIDE, r);
          tx_valid[r] <= 1'b1;
          probe_request[r] = 1'b0;
        end else begin
          tx_valid[r] <= 1'b0;
        end

        // Take a delivered flit
        if (rx_valid[r]) begin
          if (expect_stopped) begin
            fail($sformatf("row %0d delivered a flit while the rows are stopped", r));
          end
          if (edge_held[r] == 0) begin
            fail($sformatf("row %0d delivered a flit without a credit", r));
          end else begin
            edge_held[r]--;
          end
          occupancy[r]++;
          take_flit(r, rx_flit[BODY_W*r +: BODY_W]);
        end

        // Drain the buffer and return its slots
        if (drain_enable[r] && occupancy[r] > 0) begin
          occupancy[r]--;
          returnable[r]++;
        end
        // Return slots from the fifth cycle after reset, as the edge ignores them before
        give = credit_stall[r] || awake_age <= 4 ? 0 : (returnable[r] > 15 ? 15 : returnable[r]);
        returnable[r] -= give;
        edge_held[r] += give;
        rx_credit[CREDIT_W*r +: CREDIT_W] <= CREDIT_W'(give);
      end
    end
  end

endmodule
