// Behavioural stand-ins of three ASAP7 cells for local Verilator runs
module INVx2_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, A2, B1, B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx1_ASAP7_75t_R (input CLK, ENA, SE, output GCLK);
  logic latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
