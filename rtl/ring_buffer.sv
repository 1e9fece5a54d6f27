module ring_buffer #(
  parameter logic [15:0] PAIR_GROUP = 16'h0000,
  parameter int          MERGE_GROUP = 0
) (
  input  logic [3:0]   clk_group,
  input  logic         clk_bank,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [10:0]  read_word,
  input  logic [15:0]  read_enable_mask,
  input  logic [15:0]  read_mask_own,
  input  logic [15:0]  read_mask_prev,
  input  logic [15:0]  read_mask_next,
  input  logic         write_valid,
  input  logic [3:0]   write_bank,
  input  logic [8:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         tag_open,
  input  logic         tag_close,
  input  logic [3:0]   tag_bank,
  input  logic [11:0]  tag_azimuth,
  input  logic         tag_clear,
  output logic [15:0]  tag_valid,
  output logic [191:0] tag_azimuths,
  input  logic         bist_enable,
  input  logic         bist_memory_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [8:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic [15:0]  bist_mismatch,
  output logic         reduced_valid,
  output logic [79:0]  reduced_word
);

  logic         clk_merge;
  logic         read_request;
  logic [15:0]  write_select;
  logic [2:0]   valid_pipe;
  logic [639:0] pair_reduced;

  assign clk_merge = clk_group[MERGE_GROUP];

  // word indices outside 0..511 enable no bank and read as zero
  assign read_request = read_valid && (read_word[10:9] == 2'b00);

  always_comb begin
    write_select = '0;
    write_select[write_bank] = write_valid;
  end

  // bank tags
  for (genvar b = 0; b < 16; b++) begin : tag
    logic        valid_q;
    logic [11:0] azimuth_q;

    always_ff @(posedge clk_merge or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        azimuth_q <= '0;
      end else if (tag_clear) begin
        valid_q <= 1'b0;
      end else if (tag_open && tag_bank == b) begin
        valid_q <= 1'b0;
        azimuth_q <= tag_azimuth;
      end else if (tag_close && tag_bank == b) begin
        valid_q <= 1'b1;
      end
    end

    assign tag_valid[b] = valid_q;
    assign tag_azimuths[12*b+11:12*b] = azimuth_q;
  end

  // read valid to the lane input register
  always_ff @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], read_valid};
    end
  end

  for (genvar p = 0; p < 8; p++) begin : pair
    bank_pair channel (
      .clk                (clk_group[PAIR_GROUP[2*p+1:2*p]]),
      .clk_bank           (clk_bank),
      .rst_n              (rst_n),
      .read_request       (read_request),
      .read_address       (read_word[8:0]),
      .read_enable        (read_enable_mask[2*p+1:2*p]),
      .mask_own           (read_mask_own[2*p+1:2*p]),
      .mask_prev          (read_mask_prev[2*p+1:2*p]),
      .mask_next          (read_mask_next[2*p+1:2*p]),
      .write_valid        (write_valid),
      .write_select       (write_select[2*p+1:2*p]),
      .write_address      (write_address),
      .write_data         (write_data),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_background    (bist_background),
      .bist_compare       (bist_compare),
      .bist_expect        (bist_expect),
      .bist_mismatch      (bist_mismatch[2*p+1:2*p]),
      .reduced            (pair_reduced[80*p+79:80*p])
    );
  end

  bank_merge merge (
    .clk           (clk_merge),
    .rst_n         (rst_n),
    .pair_valid    (valid_pipe[2]),
    .pair_reduced  (pair_reduced),
    .reduced_valid (reduced_valid),
    .reduced_word  (reduced_word)
  );

endmodule
