module peak_detect #(
  parameter int GROUP = 0
) (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic        score_valid,
  input  logic [63:0] score,
  input  logic [8:0]  score_index,
  input  logic        score_slot,
  input  logic [15:0] slot_threshold,
  input  logic [23:0] slot_azimuth,
  output logic        detection_valid,
  output logic [31:0] detection
);

  logic        clk;
  logic [7:0]  pair_peak [4];
  logic [1:0]  pair_cell [4];
  logic [7:0]  quad_peak [2];
  logic [2:0]  quad_cell [2];
  logic [7:0]  beat_peak;
  logic [2:0]  beat_cell;
  logic        beat_valid_q;
  logic [7:0]  beat_peak_q;
  logic [11:0] beat_range_q;
  logic        beat_slot_q;
  logic [7:0]  band_peak_q;
  logic [11:0] band_range_q;
  logic        band_first;
  logic        band_last;
  logic        take_beat;
  logic [7:0]  merged_peak;
  logic [11:0] merged_range;
  logic [7:0]  threshold;
  logic [11:0] azimuth;

  assign clk = clk_group[GROUP];

  // beat maximum, a later cell wins only when strictly greater
  for (genvar i = 0; i < 4; i++) begin : pair
    logic [7:0] even;
    logic [7:0] odd;

    assign even = score[16*i+7:16*i];
    assign odd = score[16*i+15:16*i+8];
    assign pair_peak[i] = (odd > even) ? odd : even;
    assign pair_cell[i] = {i[0], odd > even};
  end

  for (genvar i = 0; i < 2; i++) begin : quad
    logic upper;

    assign upper = pair_peak[2*i+1] > pair_peak[2*i];
    assign quad_peak[i] = upper ? pair_peak[2*i+1] : pair_peak[2*i];
    assign quad_cell[i] = upper ? {i[0], pair_cell[2*i+1]} : {i[0], pair_cell[2*i]};
  end

  assign beat_peak = (quad_peak[1] > quad_peak[0]) ? quad_peak[1] : quad_peak[0];
  assign beat_cell = (quad_peak[1] > quad_peak[0]) ? quad_cell[1] : quad_cell[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_peak_q <= '0;
      beat_range_q <= '0;
      beat_slot_q <= 1'b0;
    end else begin
      beat_valid_q <= score_valid;
      beat_peak_q <= beat_peak;
      beat_range_q <= {score_index, beat_cell};
      beat_slot_q <= score_slot;
    end
  end

  // band peak over eight beats
  assign band_first = beat_range_q[5:3] == 3'd0;
  assign band_last = beat_range_q[5:3] == 3'd7;
  assign take_beat = band_first || (beat_peak_q > band_peak_q);
  assign merged_peak = take_beat ? beat_peak_q : band_peak_q;
  assign merged_range = take_beat ? beat_range_q : band_range_q;
  assign threshold = slot_threshold[8*beat_slot_q +: 8];
  assign azimuth = slot_azimuth[12*beat_slot_q +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_peak_q <= '0;
      band_range_q <= '0;
    end else if (beat_valid_q) begin
      band_peak_q <= merged_peak;
      band_range_q <= merged_range;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_valid <= 1'b0;
      detection <= '0;
    end else begin
      detection_valid <= beat_valid_q && band_last && (merged_peak >= threshold);
      if (beat_valid_q && band_last) begin
        detection <= {merged_peak, merged_range, azimuth};
      end
    end
  end

endmodule
