module det_out #(
  parameter int GROUP = 0
) (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic        detection_valid,
  input  logic [31:0] detection,
  output logic [31:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready,
  output logic [3:0]  occupancy
);

  localparam int DEPTH = 8;

  logic        clk;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        empty;
  logic        load;
  logic        bypass;
  logic        push;
  logic        pop;
  logic [31:0] data [DEPTH];

  assign clk = clk_group[GROUP];

  // the entry at the tail is written with every arriving beat and kept only when the pointer
  // moves, so the storage enables do not depend on the ready input
  assign empty = (count == 4'd0);
  assign load = !det_tvalid || det_tready;
  assign bypass = load && empty && detection_valid;
  assign push = detection_valid && !bypass;
  assign pop = load && !empty;

  // every detection is a packet of its own
  assign det_tlast = det_tvalid;
  assign occupancy = count + {3'd0, det_tvalid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      det_tvalid <= 1'b0;
      det_tdata <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
      if (load) begin
        det_tvalid <= pop || bypass;
      end
      if (pop) begin
        det_tdata <= data[head];
      end else if (bypass) begin
        det_tdata <= detection;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data[e] <= '0;
      end else if (detection_valid && tail == e) begin
        data[e] <= detection;
      end
    end
  end

endmodule
