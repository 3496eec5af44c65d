// Kit cell models for two-state simulation

module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);
  logic enable;

  // Latch the enable while the clock is low
  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (
  output X,
  input A0,
  input A1,
  input S
);
  assign X = S ? A1 : A0;
endmodule
