`timescale 1ns / 1ps
module sg13g2_dfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 D;
    end
  end

endmodule
