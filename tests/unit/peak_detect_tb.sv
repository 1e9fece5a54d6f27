module peak_detect_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        score_valid = 1'b0;
  logic [63:0] score = '0;
  logic [8:0]  score_index = '0;
  logic        score_slot = 1'b0;
  logic [15:0] slot_threshold = {8'd200, 8'd7};
  logic [23:0] slot_azimuth = {12'd4095, 12'd1241};
  logic        detection_valid;
  logic [31:0] detection;

  logic [31:0] expected [$];
  int          errors = 0;
  int          checked = 0;
  int          bands = 0;

  always #5 clk = !clk;

  peak_detect #(
    .GROUP (1)
  ) dut (
    .clk_group       ({4{clk}}),
    .rst_n           (rst_n),
    .score_valid     (score_valid),
    .score           (score),
    .score_index     (score_index),
    .score_slot      (score_slot),
    .slot_threshold  (slot_threshold),
    .slot_azimuth    (slot_azimuth),
    .detection_valid (detection_valid),
    .detection       (detection)
  );

  always @(posedge clk) begin
    if (detection_valid) begin
      logic [31:0] want;
      want = expected.pop_front();
      checked++;
      if (detection !== want) begin
        $display("FAIL: detection %h, expected %h", detection, want);
        errors++;
      end
    end
  end

  // one spoke of beats, scores drawn from a narrow range so that ties are common
  task automatic run_spoke(logic slot, int beats, int bottom, int top, int gap);
    int peak = -1;
    int range = 0;
    for (int k = 0; k < beats; k++) begin
      @(negedge clk);
      score_valid = 1'b1;
      score_index = k[8:0];
      score_slot = slot;
      for (int c = 0; c < 8; c++) begin
        score[8*c +: 8] = 8'($urandom_range(bottom, top));
        if (k % 8 == 0 && c == 0 || score[8*c +: 8] > peak) begin
          peak = score[8*c +: 8];
          range = 8 * k + c;
        end
      end
      if (k % 8 == 7) begin
        bands++;
        if (peak >= slot_threshold[8*slot +: 8]) begin
          expected.push_back({8'(peak), 12'(range), slot_azimuth[12*slot +: 12]});
        end
      end
      if (gap != 0) begin
        @(negedge clk);
        score_valid = 1'b0;
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_spoke(1'b0, 64, 0, 9, 0);
    run_spoke(1'b0, 64, 7, 8, 0);
    run_spoke(1'b1, 16, 200, 200, 0);
    run_spoke(1'b1, 512, 0, 210, 0);
    run_spoke(1'b0, 32, 0, 7, 1);
    @(negedge clk);
    score_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (expected.size() != 0 || checked == 0) begin
      $display("FAIL: %0d detections checked, %0d left", checked, expected.size());
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL peak_detect_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("peak_detect_tb: %0d detections checked over %0d bands", checked, bands);
    $display("PASS");
    $finish;
  end

endmodule
