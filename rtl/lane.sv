module lane #(
  parameter int LANE = 0,
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [239:0]          window_live,
  input  logic [239:0]          window_held,
  input  logic                  select_half,
  input  logic [2:0]            select_offset,
  input  logic [4:0]            amplitude_index,
  input  logic [7:0]            decay,
  output logic [4:0]            llr_index,
  input  logic [7:0]            llr_entry,
  input  logic                  score_load,
  input  logic                  score_half,
  output logic [64/LANES-1:0]   score
);

  localparam int HALVES = 8 / LANES;

  logic [7:0] left_choice [16];
  logic [7:0] centre_choice [16];
  logic [7:0] right_choice [16];
  logic [3:0] select;
  logic [7:0] left_q;
  logic [7:0] centre_q;
  logic [7:0] right_q;
  logic [4:0] index_aligned_q;
  logic [7:0] left_centre;
  logic [7:0] range_max;
  logic [7:0] range_max_q;
  logic [4:0] index_max_q;
  logic [15:0] product;
  logic [7:0] decayed_q;
  logic [7:0] llr_q;
  logic [9:0]  sum;
  logic [7:0] saturated;

  // candidate bytes for every offset and half
  // the window holds words W0, W0+1, W0+2 in 80-bit slots, own bytes first, then the prev and next bytes
  for (genvar h = 0; h < 2; h++) begin : half_choice
    for (genvar o = 0; o < 8; o++) begin : offset_choice
      localparam int Q = LANE + h * LANES + o + 1;
      localparam int LEFT = (Q % 8 == 0) ? 80 * (Q / 8 - 1) + 72 : 80 * ((Q - 1) / 8) + 8 * ((Q - 1) % 8);
      localparam int CENTRE = 80 * (Q / 8) + 8 * (Q % 8);
      localparam int RIGHT = (Q % 8 == 7) ? 80 * (Q / 8 + 1) + 64 : 80 * ((Q + 1) / 8) + 8 * ((Q + 1) % 8);

      if (h == 0) begin : live
        assign left_choice[o] = window_live[LEFT +: 8];
        assign centre_choice[o] = window_live[CENTRE +: 8];
        assign right_choice[o] = window_live[RIGHT +: 8];
      end else if (HALVES == 2) begin : held
        assign left_choice[8+o] = window_held[LEFT +: 8];
        assign centre_choice[8+o] = window_held[CENTRE +: 8];
        assign right_choice[8+o] = window_held[RIGHT +: 8];
      end else begin : unused
        assign left_choice[8*h+o] = '0;
        assign centre_choice[8*h+o] = '0;
        assign right_choice[8*h+o] = '0;
      end
    end
  end

  assign select = {select_half && (HALVES == 2), select_offset};

  // aligned bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= '0;
      centre_q <= '0;
      right_q <= '0;
      index_aligned_q <= '0;
    end else begin
      left_q <= left_choice[select];
      centre_q <= centre_choice[select];
      right_q <= right_choice[select];
      index_aligned_q <= amplitude_index;
    end
  end

  // range maximum
  assign left_centre = (centre_q > left_q) ? centre_q : left_q;
  assign range_max = (right_q > left_centre) ? right_q : left_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_max_q <= '0;
      index_max_q <= '0;
    end else begin
      range_max_q <= range_max;
      index_max_q <= index_aligned_q;
    end
  end

  // decay and likelihood lookup
  assign product = range_max_q * decay;
  assign llr_index = index_max_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decayed_q <= '0;
      llr_q <= '0;
    end else begin
      decayed_q <= product[15:8];
      llr_q <= llr_entry;
    end
  end

  // likelihood add and saturation
  assign sum = {2'b00, decayed_q} + {{2{llr_q[7]}}, llr_q};
  assign saturated = sum[9] ? 8'd0 : (sum[8] ? 8'd255 : sum[7:0]);

  for (genvar h = 0; h < HALVES; h++) begin : result
    logic [7:0] score_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        score_q <= '0;
      end else if (score_load && (score_half == (h == 1))) begin
        score_q <= saturated;
      end
    end

    assign score[8*h+7:8*h] = score_q;
  end

endmodule
