module mbist_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         read_valid = 1'b0;
  logic [10:0]  read_word = '0;
  logic         write_valid = 1'b0;
  logic [3:0]   write_bank = '0;
  logic [8:0]   write_address = '0;
  logic         bist_enable;
  logic         bist_memory_enable;
  logic         bist_write;
  logic         bist_read;
  logic [8:0]   bist_address;
  logic         bist_background;
  logic         bist_compare;
  logic         bist_expect;
  logic [15:0]  bist_mismatch;
  logic         running;
  logic         finish;
  logic [15:0]  fail;
  logic [15:0]  tag_valid;
  logic [191:0] tag_azimuths;
  logic         reduced_valid;
  logic [79:0]  reduced_word;

  int errors = 0;
  int operations = 0;
  int finishes = 0;
  int idle_run = 0;
  int changes = 0;
  int since_change = 100;
  logic enable_seen = 1'b0;

  always #5 clk = !clk;

  mbist bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch),
    .running            (running),
    .finish             (finish),
    .fail               (fail)
  );

  ring_buffer #(
    .PAIR_GROUP  (16'h0000),
    .MERGE_GROUP (0)
  ) dut (
    .clk_group          ({4{clk}}),
    .clk_bank           (clk),
    .rst_n              (rst_n),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_enable_mask   (16'hffff),
    .read_mask_own      (16'hffff),
    .read_mask_prev     (16'hffff),
    .read_mask_next     (16'hffff),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         ({64{1'b1}}),
    .tag_open           (1'b0),
    .tag_close          (1'b0),
    .tag_bank           (4'd0),
    .tag_azimuth        (12'd0),
    .tag_clear          (1'b0),
    .tag_valid          (tag_valid),
    .tag_azimuths       (tag_azimuths),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch),
    .reduced_valid      (reduced_valid),
    .reduced_word       (reduced_word)
  );

  // macro pins of bank 0: operations counted, and no access within two cycles of an A_BIST_EN change
  logic pin_enable;
  logic pin_memory_enable;
  logic pin_bist_memory_enable;
  logic pin_enable_last = 1'b0;

  assign pin_enable = dut.pair[0].channel.bank[0].memory.macro.A_BIST_EN;
  assign pin_memory_enable = dut.pair[0].channel.bank[0].memory.macro.A_MEN;
  assign pin_bist_memory_enable = dut.pair[0].channel.bank[0].memory.macro.A_BIST_MEN;

  always @(posedge clk) begin
    logic access;
    access = pin_memory_enable || pin_bist_memory_enable;
    pin_enable_last <= pin_enable;
    if (pin_enable && pin_bist_memory_enable) begin
      operations++;
    end
    if (pin_enable !== pin_enable_last) begin
      changes++;
      if (idle_run < 2 || access) begin
        $display("FAIL: access near an A_BIST_EN change at %0t", $time);
        errors++;
      end
      since_change = 0;
    end else if (since_change < 2 && access) begin
      $display("FAIL: access right after an A_BIST_EN change at %0t", $time);
      errors++;
    end
    idle_run = access ? 0 : idle_run + 1;
    since_change = (since_change < 100) ? since_change + 1 : since_change;
    if (finish) begin
      finishes++;
    end
  end

  task automatic run_bist(logic [15:0] want, string name);
    int finishes_before = finishes;
    operations = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!running || fail !== 16'h0000) begin
      $display("FAIL %s: running %b fail %h after start", name, running, fail);
      errors++;
    end
    while (!finish) begin
      @(negedge clk);
    end
    if (running || fail !== want || operations != 5120) begin
      $display("FAIL %s: fail %h, expected %h, %0d operations", name, fail, want, operations);
      errors++;
    end
    repeat (4) @(negedge clk);
    if (finishes != finishes_before + 1 || fail !== want) begin
      $display("FAIL %s: %0d finish pulses, fail %h", name, finishes - finishes_before, fail);
      errors++;
    end
    $display("mbist_tb %s: fail %h after %0d operations", name, fail, operations);
  endtask

  task automatic check_words(logic [79:0] want, string name);
    for (int w = 0; w < 512; w += 73) begin
      @(negedge clk);
      read_valid = 1'b1;
      read_word = w[10:0];
      @(negedge clk);
      read_valid = 1'b0;
      repeat (3) @(negedge clk);
      if (!reduced_valid || reduced_word !== want) begin
        $display("FAIL: word %0d reads %h %s", w, reduced_word, name);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // ones in one bank at the words that are checked afterwards
    for (int w = 0; w < 512; w += 73) begin
      @(negedge clk);
      write_valid = 1'b1;
      write_bank = w[3:0];
      write_address = w[8:0];
    end
    @(negedge clk);
    write_valid = 1'b0;
    check_words({80{1'b1}}, "before bist");

    run_bist(16'h0000, "clean");

    force dut.pair[2].channel.bank[1].dout[17] = 1'b1;
    run_bist(16'h0020, "bank 5 bit 17 stuck at 1");
    release dut.pair[2].channel.bank[1].dout[17];

    force dut.pair[6].channel.bank[0].dout[63] = 1'b0;
    run_bist(16'h1000, "bank 12 bit 63 stuck at 0");
    release dut.pair[6].channel.bank[0].dout[63];

    run_bist(16'h0000, "clean again");

    // march c- leaves zeros behind
    check_words(80'd0, "after bist");

    if (changes != 8) begin
      $display("FAIL: %0d A_BIST_EN changes", changes);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL mbist_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
