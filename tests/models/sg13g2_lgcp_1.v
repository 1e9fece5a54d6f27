module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
