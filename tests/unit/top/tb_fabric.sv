// Fabric rows on one side: credited sources and checking sinks
module tb_fabric
  import irl_pkg::*;
#(
  parameter int SIDE = 0,
  parameter int DEPTH = 40
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  int                          cycle,
  output logic [ROWS*BODY_W-1:0]      tx_flit,
  output logic [ROWS-1:0]             tx_valid,
  input  logic [ROWS*CREDIT_W-1:0]    tx_credit,
  input  logic [ROWS*BODY_W-1:0]      rx_flit,
  input  logic [ROWS-1:0]             rx_valid,
  output logic [ROWS*CREDIT_W-1:0]    rx_credit
);

  // Controls, set by the test; depth is taken at reset
  int  depth = DEPTH;
  int  return_delay = 0;
  int  send_percent [ROWS];
  bit  rx_stall [ROWS];
  bit  gap_allowed [ROWS];

  // Results
  int unsigned sent [ROWS];
  int unsigned delivered [ROWS];
  int unsigned gaps [ROWS];
  int unsigned expected [ROWS];
  int unsigned errors = 0;
  int          held [ROWS];
  int          edge_held [ROWS];
  int          occupancy [ROWS];
  int          returnable [ROWS];
  int          slot_due [ROWS][256];
  int          slots_pending [ROWS];

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      send_percent[r] = 0;
      rx_stall[r] = 1'b0;
      gap_allowed[r] = 1'b0;
      sent[r] = 0;
      delivered[r] = 0;
      gaps[r] = 0;
      expected[r] = 0;
    end
  end

  // Flit contents: count, source row and side, and a payload derived from them
  function automatic logic [BODY_W-1:0] flit(input int unsigned count, input int row, input int side);
    logic [BODY_W-1:0] body;
    body = '0;
    body[31:0] = count;
    body[34:32] = 3'(row);
    body[35] = 1'(side);
    for (int w = 2; w < BODY_W / 32; w++) begin
      body[32*w +: 32] = (count * 32'h9E37_79B1) ^ (32'(w + 8 * row) * 32'h85EB_CA6B) ^ 32'(side);
    end
    return body;
  endfunction

  // Send against the credits held
  always @(posedge clk) begin
    int after;
    for (int r = 0; r < ROWS; r++) begin
      if (!rst_n) begin
        held[r] = 0;
        tx_valid[r] <= 1'b0;
      end else begin
        after = held[r] + int'(tx_credit[CREDIT_W*r +: CREDIT_W]) - int'(tx_valid[r]);
        if (tx_valid[r]) begin
          sent[r] = sent[r] + 1;
        end
        held[r] = after;
        if (held[r] > 63) begin
          errors++;
          $display("[%0d] side %0d row %0d: fabric holds %0d credits", cycle, SIDE, r, held[r]);
        end
        tx_valid[r] <= held[r] > 0 && $urandom_range(99) < send_percent[r];
        tx_flit[BODY_W*r +: BODY_W] <= flit(sent[r], r, SIDE);
      end
    end
  end

  // Return buffer slots as the consumer drains them
  always @(posedge clk) begin
    int give;
    for (int r = 0; r < ROWS; r++) begin
      if (!rst_n) begin
        occupancy[r] = 0;
        returnable[r] = depth;
        slots_pending[r] = 0;
        edge_held[r] = 0;
        rx_credit[CREDIT_W*r +: CREDIT_W] <= '0;
      end else begin
        edge_held[r] = edge_held[r] + int'(rx_credit[CREDIT_W*r +: CREDIT_W]) - int'(rx_valid[r]);
        if (edge_held[r] < 0) begin
          errors++;
          $display("[%0d] side %0d row %0d: flit delivered without a credit", cycle, SIDE, r);
        end
        occupancy[r] = occupancy[r] + int'(rx_valid[r]);
        if (return_delay > 0) begin
          // Return each slot on the pins 1 to return_delay cycles after its delivery
          if (rx_valid[r] && slots_pending[r] < 256) begin
            slot_due[r][slots_pending[r]] = cycle + int'($urandom_range(return_delay, 1)) - 1;
            slots_pending[r] = slots_pending[r] + 1;
          end
          for (int i = slots_pending[r] - 1; i >= 0; i--) begin
            if (slot_due[r][i] <= cycle) begin
              slots_pending[r] = slots_pending[r] - 1;
              slot_due[r][i] = slot_due[r][slots_pending[r]];
              occupancy[r] = occupancy[r] - 1;
              returnable[r] = returnable[r] + 1;
            end
          end
        end else if (!rx_stall[r] && occupancy[r] > 0) begin
          occupancy[r] = occupancy[r] - 1;
          returnable[r] = returnable[r] + 1;
        end
        give = returnable[r] > 15 ? 15 : returnable[r];
        returnable[r] = returnable[r] - give;
        rx_credit[CREDIT_W*r +: CREDIT_W] <= 4'(give);
      end
    end
  end

  // Check every flit against the far row's stream
  always @(posedge clk) begin
    logic [BODY_W-1:0] want;
    int unsigned got;
    for (int r = 0; r < ROWS; r++) begin
      if (rst_n && rx_valid[r]) begin
        got = rx_flit[BODY_W*r +: 32];
        want = flit(got, 6 - r, 1 - SIDE);
        if (rx_flit[BODY_W*r +: BODY_W] != want) begin
          errors++;
          $display("[%0d] side %0d row %0d: flit %0d is not from far row %0d or is corrupted", cycle, SIDE, r, got, 6 - r);
        end else if (got == expected[r]) begin
          expected[r] = got + 1;
          delivered[r] = delivered[r] + 1;
        end else if (got > expected[r] && gap_allowed[r]) begin
          gaps[r] = gaps[r] + got - expected[r];
          expected[r] = got + 1;
          delivered[r] = delivered[r] + 1;
        end else begin
          errors++;
          $display("[%0d] side %0d row %0d: expected flit %0d, got %0d", cycle, SIDE, r, expected[r], got);
        end
      end
    end
  end

endmodule
