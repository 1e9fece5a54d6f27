module test_clocking (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  output logic       clk_core_root,
  output logic       clk_reg_root,
  output logic       clk_bank,
  output logic [3:0] clk_group,
  output logic       clk_reg_group,
  output logic       scan_phase
);

  logic       shift;
  logic [1:0] phase;
  logic [3:0] group_enable;

  assign shift = test_mode && scan_en;

  // root muxes
  clock_mux core_root (
    .clock0    (clk_core),
    .clock1    (clk_test),
    .select    (shift),
    .clock_out (clk_core_root)
  );

  clock_mux reg_root (
    .clock0    (clk_reg),
    .clock1    (clk_test),
    .select    (shift),
    .clock_out (clk_reg_root)
  );

  // phase counter, cleared outside shift so it is clocked and known in every mode
  always_ff @(posedge clk_core_root) begin
    if (!shift) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : group
    assign group_enable[g] = !shift || (phase == g);

    clock_gate gate (
      .clk         (clk_core_root),
      .enable      (group_enable[g]),
      .gated_clock (clk_group[g])
    );
  end

  clock_gate reg_gate (
    .clk         (clk_reg_root),
    .enable      (group_enable[3]),
    .gated_clock (clk_reg_group)
  );

  clock_gate bank_gate (
    .clk         (clk_core_root),
    .enable      (!test_mode),
    .gated_clock (clk_bank)
  );

  // group-0 marker for the tester
  always_ff @(posedge clk_group[0] or negedge rst_n) begin
    if (!rst_n) begin
      scan_phase <= 1'b0;
    end else if (shift) begin
      scan_phase <= !scan_phase;
    end
  end

endmodule
