module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  sg13g2_dfrbpq_1 stage0 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (first)
  );

  sg13g2_dfrbpq_1 stage1 (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
