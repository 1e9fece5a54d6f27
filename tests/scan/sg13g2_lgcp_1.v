`timescale 1ns / 1ps
module sg13g2_lgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
