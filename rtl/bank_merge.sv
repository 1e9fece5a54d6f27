module bank_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [639:0] pair_reduced,
  output logic         reduced_valid,
  output logic [79:0]  reduced_word
);

  logic [79:0] west;
  logic [79:0] east;
  logic [79:0] merged;

  // at most one pair per column passes a nonzero byte under any mask, so an or is enough
  always_comb begin
    west = '0;
    east = '0;
    for (int p = 0; p < 8; p += 2) begin
      west = west | pair_reduced[80*p +: 80];
      east = east | pair_reduced[80*(p+1) +: 80];
    end
  end

  for (genvar j = 0; j < 10; j++) begin : byte_max
    assign merged[8*j+7:8*j] = (east[8*j+7:8*j] > west[8*j+7:8*j]) ? east[8*j+7:8*j] : west[8*j+7:8*j];
  end

  // lane input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduced_valid <= 1'b0;
      reduced_word <= '0;
    end else begin
      reduced_valid <= pair_valid;
      reduced_word <= merged;
    end
  end

endmodule
