module score_out #(
  parameter logic [7:0] SLICE_GROUP = 8'h00,
  parameter int         CONTROL_GROUP = 0
) (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic        score_valid,
  input  logic [63:0] score,
  input  logic [8:0]  score_index,
  output logic [63:0] score_tdata,
  output logic        score_tvalid,
  output logic        score_tlast,
  input  logic        score_tready,
  output logic        transfer
);

  localparam int DEPTH = 16;

  logic       clk;
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic       empty;
  logic       load;
  logic       bypass;
  logic       push;
  logic       pop;
  logic       last [DEPTH];

  assign clk = clk_group[CONTROL_GROUP];

  // an empty queue hands the beat straight to the output register
  // the entry at the tail is written with every arriving beat and kept only when the pointer
  // moves, so the storage enables do not depend on the ready input
  assign empty = (count == 5'd0);
  assign load = !score_tvalid || score_tready;
  assign bypass = load && empty && score_valid;
  assign push = score_valid && !bypass;
  assign pop = load && !empty;
  assign transfer = score_tvalid && score_tready;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      score_tvalid <= 1'b0;
      score_tlast <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
      if (load) begin
        score_tvalid <= pop || bypass;
        score_tlast <= pop ? last[head] : (score_index == 9'd511);
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last[e] <= 1'b0;
      end else if (score_valid && tail == e) begin
        last[e] <= (score_index == 9'd511);
      end
    end
  end

  // storage by 16-bit slice, each on its own group clock
  for (genvar s = 0; s < 4; s++) begin : slice
    logic        slice_clk;
    logic [15:0] data [DEPTH];
    logic [15:0] out_data;

    assign slice_clk = clk_group[SLICE_GROUP[2*s+1:2*s]];

    for (genvar e = 0; e < DEPTH; e++) begin : entry
      always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
          data[e] <= '0;
        end else if (score_valid && tail == e) begin
          data[e] <= score[16*s+15:16*s];
        end
      end
    end

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (pop) begin
        out_data <= data[head];
      end else if (bypass) begin
        out_data <= score[16*s+15:16*s];
      end
    end

    assign score_tdata[16*s+15:16*s] = out_data;
  end

endmodule
