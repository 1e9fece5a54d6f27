module lane_array_tb #(
  parameter int LANES = 8
);

  localparam int STEP = 8 / LANES;
  localparam int LATENCY = 3 + STEP;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid = 1'b0;
  logic [79:0]  word = '0;
  logic         word_preread = 1'b0;
  logic [8:0]   beat_index = '0;
  logic         beat_slot = 1'b0;
  logic [63:0]  amplitude = '0;
  logic [5:0]   slot_offset;
  logic [15:0]  slot_decay;
  logic [511:0] slot_llr;
  logic         score_valid;
  logic [63:0]  score;
  logic [8:0]   score_index;
  logic         score_slot;

  typedef struct {
    logic [63:0] score;
    logic [8:0]  index;
    logic        slot;
  } beat_t;

  logic [79:0] words [$];
  beat_t       expected [$];
  int          errors = 0;
  int          checked = 0;
  int          hand_checked = 0;

  always #5 clk = !clk;

  lane_array #(
    .LANES       (LANES),
    .LANE_GROUP  (16'h1b1b),
    .ARRAY_GROUP (3)
  ) dut (
    .clk_group    ({4{clk}}),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word         (word),
    .word_preread (word_preread),
    .beat_index   (beat_index),
    .beat_slot    (beat_slot),
    .amplitude    (amplitude),
    .slot_offset  (slot_offset),
    .slot_decay   (slot_decay),
    .slot_llr     (slot_llr),
    .score_valid  (score_valid),
    .score        (score),
    .score_index  (score_index),
    .score_slot   (score_slot)
  );

  function automatic logic [7:0] own(int base, int position);
    return words[base + position / 8][8 * (position % 8) +: 8];
  endfunction

  // the lane rule, cell by cell, from the three words that start at word base
  function automatic logic [63:0] reference(int base, logic slot, logic [63:0] amplitudes);
    logic [63:0] result;
    int offset = slot_offset[3*slot +: 3];
    int decay = slot_decay[8*slot +: 8];
    for (int c = 0; c < 8; c++) begin
      int q = c + offset + 1;
      int left = (q % 8 == 0) ? words[base + q / 8 - 1][79:72] : own(base, q - 1);
      int centre = own(base, q);
      int right = (q % 8 == 7) ? words[base + q / 8 + 1][71:64] : own(base, q + 1);
      int peak = (left > centre) ? left : centre;
      int decayed;
      int llr;
      int sum;
      peak = (right > peak) ? right : peak;
      decayed = (peak * decay) >> 8;
      llr = int'(signed'(slot_llr[256*slot + 8*amplitudes[8*c+3 +: 5] +: 8]));
      sum = decayed + llr;
      result[8*c +: 8] = (sum < 0) ? 8'd0 : (sum > 255) ? 8'd255 : 8'(sum);
    end
    return result;
  endfunction

  task automatic present(logic [79:0] data, logic preread, int index, logic slot, logic [63:0] amplitudes);
    @(negedge clk);
    word_valid = 1'b1;
    word = data;
    word_preread = preread;
    beat_index = index[8:0];
    beat_slot = slot;
    amplitude = amplitudes;
    words.push_back(data);
    if (!preread) begin
      expected.push_back('{reference(words.size() - 3, slot, amplitudes), index[8:0], slot});
    end
    for (int i = 1; i < STEP; i++) begin
      @(negedge clk);
      word_valid = 1'b0;
    end
  endtask

  task automatic run_spoke(logic slot, int beats, int gap);
    words.delete();
    for (int n = 0; n < 2; n++) begin
      present({$urandom, $urandom, $urandom}, 1'b1, 0, slot, '0);
    end
    for (int k = 0; k < beats; k++) begin
      present({$urandom, $urandom, $urandom}, 1'b0, k, slot, {$urandom, $urandom});
      if (gap != 0 && k % 3 == 1) begin
        @(negedge clk);
        word_valid = 1'b0;
      end
    end
  endtask

  // beats leave in order, a fixed number of cycles after their word
  logic [7:0] beat_pipe = '0;

  always @(posedge clk) begin
    beat_pipe <= {beat_pipe[6:0], word_valid && !word_preread};
    if (score_valid !== beat_pipe[LATENCY-1]) begin
      $display("FAIL: score_valid %b, expected %b at %0t", score_valid, beat_pipe[LATENCY-1], $time);
      errors++;
    end
    if (score_valid) begin
      beat_t want;
      want = expected.pop_front();
      checked++;
      if (score !== want.score || score_index !== want.index || score_slot !== want.slot) begin
        $display("FAIL: beat %0d slot %0d score %h, expected beat %0d slot %0d score %h", score_index, score_slot, score, want.index, want.slot, want.score);
        errors++;
      end
      if (checked == 1) begin
        hand_checked++;
        if (score !== 64'h1978000a00002d3c) begin
          $display("FAIL: hand case score %h", score);
          errors++;
        end
      end
    end
  end

  initial begin
    // slot 0: offset 0 (dr = 1), decay one half, llr -5 at entry 0 and +10 at entry 31
    slot_offset = {3'd5, 3'd0};
    slot_decay = {8'd255, 8'h80};
    slot_llr = '0;
    slot_llr[7:0] = -8'sd5;
    slot_llr[255:248] = 8'sd10;
    for (int n = 0; n < 32; n++) begin
      slot_llr[256 + 8*n +: 8] = 8'(4 * n - 48);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // hand case: cell 0 sees 100 at its centre, cell 6 the previous-band byte, cell 7 the next-band byte
    words.delete();
    present({8'd30, 8'd0, 48'd0, 8'd100, 8'd0}, 1'b1, 0, 1'b0, '0);
    present({8'd0, 8'd240, 64'd0}, 1'b1, 0, 1'b0, '0);
    present(80'd0, 1'b0, 0, 1'b0, {8'd255, 8'd16, 8'd7, 8'd255, 8'd8, 8'd0, 8'd0, 8'd255});
    present(80'd0, 1'b0, 1, 1'b0, '0);

    // random spokes on both slots, back to back and with gaps
    run_spoke(1'b1, 24, 0);
    slot_offset[2:0] = 3'd7;
    run_spoke(1'b0, 24, 1);

    // a slot changes only while the other one is in flight
    @(negedge clk);
    word_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      slot_offset[3*(s % 2) +: 3] = s[2:0];
      slot_decay[8*(s % 2) +: 8] = 8'($urandom);
      for (int n = 0; n < 32; n++) begin
        slot_llr[256*(s % 2) + 8*n +: 8] = 8'($urandom);
      end
      run_spoke(s[0], 12, s % 3);
    end
    @(negedge clk);
    word_valid = 1'b0;

    repeat (12) @(negedge clk);
    if (expected.size() != 0 || checked != 2 + 48 + 96 || hand_checked != 1) begin
      $display("FAIL: %0d beats checked, %0d left", checked, expected.size());
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL lane_array_tb LANES=%0d: %0d errors", LANES, errors);
      $fatal(1);
    end
    $display("lane_array_tb LANES=%0d: %0d beats checked", LANES, checked);
    $display("PASS");
    $finish;
  end

endmodule
