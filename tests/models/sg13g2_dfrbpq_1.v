    if (!RESET_B) Q <= 1'b0; else Q <= D;
endmodule
