module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clock
);

  sg13g2_lgcp_1 latch_gate (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clock)
  );

endmodule
