module lane_array #(
  parameter int          LANES = 8,
  parameter logic [15:0] LANE_GROUP = 16'h0000,
  parameter int          ARRAY_GROUP = 0
) (
  input  logic [3:0]   clk_group,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [79:0]  word,
  input  logic         word_preread,
  input  logic [8:0]   beat_index,
  input  logic         beat_slot,
  input  logic [63:0]  amplitude,
  input  logic [5:0]   slot_offset,
  input  logic [15:0]  slot_decay,
  input  logic [511:0] slot_llr,
  output logic         score_valid,
  output logic [63:0]  score,
  output logic [8:0]   score_index,
  output logic         score_slot
);

  // any other lane count leaves half_scores without elements, which fails elaboration
  localparam int HALVES = (LANES == 8) ? 1 : ((LANES == 4) ? 2 : 0);

  logic                 clk_array;
  logic                 beat_start;
  logic [2:0]           live_offset;
  logic [79:0]          recent_q;
  logic [79:0]          older_q;
  logic [239:0]         window_live;
  logic [239:0]         window_held;
  logic                 half;
  logic                 select_valid;
  logic [2:0]           select_offset;
  logic                 select_slot;
  logic [8:0]           select_index;
  logic [5*LANES-1:0]   select_amplitude;
  logic                 valid_aligned_q;
  logic                 half_aligned_q;
  logic                 slot_aligned_q;
  logic [8:0]           index_aligned_q;
  logic                 valid_max_q;
  logic                 half_max_q;
  logic                 slot_max_q;
  logic [8:0]           index_max_q;
  logic [7:0]           decay_max_q;
  logic                 valid_decayed_q;
  logic                 half_decayed_q;
  logic                 slot_decayed_q;
  logic [8:0]           index_decayed_q;
  logic [5*LANES-1:0]   llr_index;
  logic [8*LANES-1:0]   llr_entry;
  logic [8*LANES-1:0]   half_scores [HALVES];

  assign clk_array = clk_group[ARRAY_GROUP];
  assign beat_start = word_valid && !word_preread;
  assign live_offset = slot_offset[3*beat_slot +: 3];

  // last two reduced words, pre-reads included
  always_ff @(posedge clk_array or negedge rst_n) begin
    if (!rst_n) begin
      recent_q <= '0;
      older_q <= '0;
    end else if (word_valid) begin
      recent_q <= word;
      older_q <= recent_q;
    end
  end

  assign window_live = {word, recent_q, older_q};

  if (HALVES == 1) begin : full_beat
    assign half = 1'b0;
    assign window_held = '0;
    assign select_valid = beat_start;
    assign select_offset = live_offset;
    assign select_slot = beat_slot;
    assign select_index = beat_index;

    for (genvar j = 0; j < LANES; j++) begin : amplitude_index
      assign select_amplitude[5*j+4:5*j] = amplitude[8*j+7:8*j+3];
    end
  end else begin : half_beat
    logic        second_q;
    logic [2:0]  second_offset_q;
    logic        second_slot_q;
    logic [8:0]  second_index_q;
    logic [19:0] second_amplitude_q;
    logic [79:0] oldest_q;

    // cells 4..7 of a beat run one cycle after cells 0..3, on the words as shifted by then
    always_ff @(posedge clk_array or negedge rst_n) begin
      if (!rst_n) begin
        oldest_q <= '0;
      end else if (word_valid) begin
        oldest_q <= older_q;
      end
    end

    always_ff @(posedge clk_array or negedge rst_n) begin
      if (!rst_n) begin
        second_q <= 1'b0;
        second_offset_q <= '0;
        second_slot_q <= 1'b0;
        second_index_q <= '0;
        second_amplitude_q <= '0;
      end else begin
        second_q <= beat_start;
        second_offset_q <= live_offset;
        second_slot_q <= beat_slot;
        second_index_q <= beat_index;
        for (int j = 0; j < 4; j++) begin
          second_amplitude_q[5*j +: 5] <= amplitude[8*(j+4)+3 +: 5];
        end
      end
    end

    assign half = second_q;
    assign window_held = {recent_q, older_q, oldest_q};
    assign select_valid = beat_start || second_q;
    assign select_offset = second_q ? second_offset_q : live_offset;
    assign select_slot = second_q ? second_slot_q : beat_slot;
    assign select_index = second_q ? second_index_q : beat_index;

    for (genvar j = 0; j < LANES; j++) begin : amplitude_index
      assign select_amplitude[5*j+4:5*j] = second_q ? second_amplitude_q[5*j+4:5*j] : amplitude[8*j+7:8*j+3];
    end
  end

  // beat control along the lanes
  always_ff @(posedge clk_array or negedge rst_n) begin
    if (!rst_n) begin
      valid_aligned_q <= 1'b0;
      half_aligned_q <= 1'b0;
      slot_aligned_q <= 1'b0;
      index_aligned_q <= '0;
      valid_max_q <= 1'b0;
      half_max_q <= 1'b0;
      slot_max_q <= 1'b0;
      index_max_q <= '0;
      decay_max_q <= '0;
      valid_decayed_q <= 1'b0;
      half_decayed_q <= 1'b0;
      slot_decayed_q <= 1'b0;
      index_decayed_q <= '0;
      score_valid <= 1'b0;
      score_index <= '0;
      score_slot <= 1'b0;
    end else begin
      valid_aligned_q <= select_valid;
      half_aligned_q <= half;
      slot_aligned_q <= select_slot;
      index_aligned_q <= select_index;
      valid_max_q <= valid_aligned_q;
      half_max_q <= half_aligned_q;
      slot_max_q <= slot_aligned_q;
      index_max_q <= index_aligned_q;
      decay_max_q <= slot_decay[8*slot_aligned_q +: 8];
      valid_decayed_q <= valid_max_q;
      half_decayed_q <= half_max_q;
      slot_decayed_q <= slot_max_q;
      index_decayed_q <= index_max_q;
      score_valid <= valid_decayed_q && (HALVES == 1 || half_decayed_q);
      score_index <= index_decayed_q;
      score_slot <= slot_decayed_q;
    end
  end

  llr_table #(
    .LANES (LANES)
  ) likelihood (
    .slot_llr    (slot_llr),
    .slot        (slot_max_q),
    .entry_index (llr_index),
    .entry       (llr_entry)
  );

  for (genvar j = 0; j < LANES; j++) begin : slice
    logic [8*HALVES-1:0] lane_score;

    lane #(
      .LANE  (j),
      .LANES (LANES)
    ) datapath (
      .clk             (clk_group[LANE_GROUP[2*j+1:2*j]]),
      .rst_n           (rst_n),
      .window_live     (window_live),
      .window_held     (window_held),
      .select_half     (half),
      .select_offset   (select_offset),
      .amplitude_index (select_amplitude[5*j+4:5*j]),
      .decay           (decay_max_q),
      .llr_index       (llr_index[5*j+4:5*j]),
      .llr_entry       (llr_entry[8*j+7:8*j]),
      .score_load      (valid_decayed_q),
      .score_half      (half_decayed_q),
      .score           (lane_score)
    );

    for (genvar h = 0; h < HALVES; h++) begin : part
      assign half_scores[h][8*j+7:8*j] = lane_score[8*h+7:8*h];
    end
  end

  // cells 0..LANES-1 of the beat come from the first half
  for (genvar h = 0; h < HALVES; h++) begin : assemble
    assign score[8*LANES*h +: 8*LANES] = half_scores[h];
  end

endmodule
