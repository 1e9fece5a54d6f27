module ring_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         read_valid = 1'b0;
  logic [10:0]  read_word = '0;
  logic [15:0]  read_enable_mask = '0;
  logic [15:0]  read_mask_own = '0;
  logic [15:0]  read_mask_prev = '0;
  logic [15:0]  read_mask_next = '0;
  logic         write_valid = 1'b0;
  logic [3:0]   write_bank = '0;
  logic [8:0]   write_address = '0;
  logic [63:0]  write_data = '0;
  logic         tag_open = 1'b0;
  logic         tag_close = 1'b0;
  logic [3:0]   tag_bank = '0;
  logic [11:0]  tag_azimuth = '0;
  logic         tag_clear = 1'b0;
  logic [15:0]  tag_valid;
  logic [191:0] tag_azimuths;
  logic [15:0]  bist_mismatch;
  logic         reduced_valid;
  logic [79:0]  reduced_word;

  logic [63:0]  memory [16][512];
  logic [79:0]  expected [$];
  int           errors = 0;
  int           checked = 0;

  always #5 clk = !clk;

  ring_buffer #(
    .PAIR_GROUP  (16'he4e4),
    .MERGE_GROUP (2)
  ) dut (
    .clk_group          ({4{clk}}),
    .clk_bank           (clk),
    .rst_n              (rst_n),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_enable_mask   (read_enable_mask),
    .read_mask_own      (read_mask_own),
    .read_mask_prev     (read_mask_prev),
    .read_mask_next     (read_mask_next),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .tag_open           (tag_open),
    .tag_close          (tag_close),
    .tag_bank           (tag_bank),
    .tag_azimuth        (tag_azimuth),
    .tag_clear          (tag_clear),
    .tag_valid          (tag_valid),
    .tag_azimuths       (tag_azimuths),
    .bist_enable        (1'b0),
    .bist_memory_enable (1'b0),
    .bist_write         (1'b0),
    .bist_read          (1'b0),
    .bist_address       (9'd0),
    .bist_background    (1'b0),
    .bist_compare       (1'b0),
    .bist_expect        (1'b0),
    .bist_mismatch      (bist_mismatch),
    .reduced_valid      (reduced_valid),
    .reduced_word       (reduced_word)
  );

  function automatic logic [15:0] window_mask(int first);
    logic [15:0] mask = '0;
    for (int i = 0; i < 3; i++) begin
      mask[(first + i) % 16] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [79:0] reduce(int word, logic [15:0] own, logic [15:0] previous, logic [15:0] next);
    logic [79:0] result = '0;
    if (word < 0 || word > 511) begin
      return result;
    end
    for (int b = 0; b < 16; b++) begin
      for (int j = 0; j < 8; j++) begin
        if (own[b] && memory[b][word][8*j +: 8] > result[8*j +: 8]) begin
          result[8*j +: 8] = memory[b][word][8*j +: 8];
        end
      end
      if (previous[b] && memory[b][word][7:0] > result[71:64]) begin
        result[71:64] = memory[b][word][7:0];
      end
      if (next[b] && memory[b][word][63:56] > result[79:72]) begin
        result[79:72] = memory[b][word][63:56];
      end
    end
    return result;
  endfunction

  // reduced words arrive four cycles after their request
  logic [4:0] request_pipe = '0;

  always @(posedge clk) begin
    request_pipe <= {request_pipe[3:0], read_valid};
    if (reduced_valid !== request_pipe[3]) begin
      $display("FAIL: reduced_valid %b, expected %b at %0t", reduced_valid, request_pipe[3], $time);
      errors++;
    end
    if (reduced_valid) begin
      logic [79:0] want;
      want = expected.pop_front();
      checked++;
      if (reduced_word !== want) begin
        $display("FAIL: reduced %h, expected %h at %0t", reduced_word, want, $time);
        errors++;
      end
    end
  end

  task automatic write_word(int bank, int address, logic [63:0] data);
    write_valid = 1'b1;
    write_bank = bank[3:0];
    write_address = address[8:0];
    write_data = data;
    memory[bank][address] = data;
  endtask

  task automatic read(int word, int window_first, int own_first, int previous_first, int next_first);
    read_valid = 1'b1;
    read_word = word[10:0];
    read_enable_mask = ~(16'd1 << ((window_first + 15) % 16));
    read_mask_own = window_mask(own_first);
    read_mask_prev = window_mask(previous_first);
    read_mask_next = window_mask(next_first);
    expected.push_back(reduce(word, read_mask_own, read_mask_prev, read_mask_next));
  endtask

  initial begin
    for (int b = 0; b < 16; b++) begin
      for (int a = 0; a < 512; a++) begin
        memory[b][a] = '0;
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // fill words 0..15 and 511 of every bank
    for (int a = 0; a < 17; a++) begin
      for (int b = 0; b < 16; b++) begin
        @(negedge clk);
        write_word(b, (a == 16) ? 511 : a, {$urandom, $urandom});
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
    repeat (2) @(negedge clk);

    // masked reads, back to back
    for (int i = 0; i < 200; i++) begin
      int window_first = $urandom_range(0, 15);
      int own_first = (window_first + $urandom_range(2, 10)) % 16;
      int word = (i % 20 == 7) ? 511 : $urandom_range(0, 15);
      @(negedge clk);
      read(word, window_first, own_first, (own_first + $urandom_range(0, 2)) % 16, (own_first + 16 - $urandom_range(0, 2)) % 16);
    end

    // words outside the spoke read as zero
    @(negedge clk);
    read(-1, 0, 3, 3, 3);
    @(negedge clk);
    read(512, 0, 4, 4, 4);
    @(negedge clk);
    read(-256, 0, 5, 5, 5);
    @(negedge clk);
    read(1023, 0, 6, 6, 6);

    // refill write into the partner of a bank being read
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      read(i, 8, 4, 4, 4);
      write_word(7, i + 16, {$urandom, $urandom});
      @(negedge clk);
      read_valid = 1'b0;
      write_valid = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      read(i + 16, 0, 6, 6, 6);
    end
    @(negedge clk);
    read_valid = 1'b0;

    // tags
    tag_open = 1'b1;
    tag_bank = 4'd9;
    tag_azimuth = 12'd1241;
    @(negedge clk);
    tag_open = 1'b0;
    if (tag_valid[9] !== 1'b0 || tag_azimuths[108 +: 12] !== 12'd1241) begin
      $display("FAIL: tag after open");
      errors++;
    end
    tag_close = 1'b1;
    @(negedge clk);
    tag_close = 1'b0;
    if (tag_valid !== 16'h0200) begin
      $display("FAIL: tag after close %h", tag_valid);
      errors++;
    end
    tag_clear = 1'b1;
    @(negedge clk);
    tag_clear = 1'b0;
    if (tag_valid !== 16'h0000 || tag_azimuths[108 +: 12] !== 12'd1241) begin
      $display("FAIL: tag after clear");
      errors++;
    end

    repeat (8) @(negedge clk);
    if (expected.size() != 0 || checked != 236) begin
      $display("FAIL: %0d words checked, %0d left", checked, expected.size());
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL ring_buffer_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("ring_buffer_tb: %0d reduced words checked", checked);
    $display("PASS");
    $finish;
  end

endmodule
