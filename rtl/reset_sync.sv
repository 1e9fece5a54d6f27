module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic synchronized_n;

  // assertion is synchronous too, so the stages have no clear of their own
  sync_cell stages (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_in_n),
    .q     (synchronized_n)
  );

  assign reset_out_n = test_mode ? reset_in_n : synchronized_n;

endmodule
