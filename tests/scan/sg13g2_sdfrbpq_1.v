`timescale 1ns / 1ps
module sg13g2_sdfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);

  // Q moves 100 ps after the edge, so a flop further down a zero-delay clock tree
  // still takes the old value of the flop before it.
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 SCE ? SCD : D;
    end
  end

endmodule
