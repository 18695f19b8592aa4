// Fabric pin flops
module irl_fabric_io
  import irl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Fabric pins
  input  logic [ROWS*BODY_W-1:0]    fab_tx_flit,
  input  logic [ROWS-1:0]           fab_tx_valid,
  output logic [ROWS*CREDIT_W-1:0]  fab_tx_credit,
  output logic [ROWS*BODY_W-1:0]    fab_rx_flit,
  output logic [ROWS-1:0]           fab_rx_valid,
  input  logic [ROWS*CREDIT_W-1:0]  fab_rx_credit,

  // Core side
  output logic [ROWS*BODY_W-1:0]    tx_flit,
  output logic [ROWS-1:0]           tx_valid,
  input  logic [ROWS*CREDIT_W-1:0]  tx_grant,
  input  logic [ROWS*BODY_W-1:0]    rx_flit,
  input  logic [ROWS-1:0]           rx_valid,
  output logic [ROWS*CREDIT_W-1:0]  rx_credit
);

  // Register the controls, which are ignored and driven low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      rx_credit <= '0;
      fab_tx_credit <= '0;
      fab_rx_valid <= '0;
    end else begin
      tx_valid <= fab_tx_valid;
      rx_credit <= fab_rx_credit;
      fab_tx_credit <= tx_grant;
      fab_rx_valid <= rx_valid;
    end
  end

  // Register the flits
  always_ff @(posedge clk) begin
    tx_flit <= fab_tx_flit;
    fab_rx_flit <= rx_flit;
  end

endmodule
