`timescale 1ns / 1ps
module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always @* begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else if (!GATE_N) begin
      Q <= #0.1 D;
    end
  end

endmodule
