module bank_pair (
  input  logic        clk,
  input  logic        clk_bank,
  input  logic        rst_n,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  input  logic [1:0]  read_enable,
  input  logic [1:0]  mask_own,
  input  logic [1:0]  mask_prev,
  input  logic [1:0]  mask_next,
  input  logic        write_valid,
  input  logic [1:0]  write_select,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch,
  output logic [79:0] reduced
);

  logic [63:0] write_data_q;
  logic        bist_enable_q;
  logic        bist_memory_enable_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [8:0]  bist_address_q;
  logic        bist_background_q;
  logic [63:0] read_word [2];
  logic [2:0]  mask_word [2];
  logic [7:0]  lower_greater;

  // write data and bist controls, shared by both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else if (write_valid && write_select != 2'b00) begin
      write_data_q <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_memory_enable_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_address_q <= '0;
      bist_background_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_memory_enable_q <= bist_memory_enable;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_address_q <= bist_address;
      bist_background_q <= bist_background;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    logic        write_hit;
    logic        read_hit;
    logic [8:0]  address_q;
    logic        memory_enable_q;
    logic        write_enable_q;
    logic        read_enable_q;
    logic [2:0]  mask_access;
    logic [2:0]  mask_data;
    logic [2:0]  mask_read;
    logic [63:0] dout;
    logic [63:0] read_data_q;
    logic        mismatch_q;

    assign write_hit = write_valid && write_select[b];
    assign read_hit = read_request && read_enable[b] && !write_hit;

    // own address and enables, so a refill write can run beside a read of the partner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q <= '0;
        memory_enable_q <= 1'b0;
        write_enable_q <= 1'b0;
        read_enable_q <= 1'b0;
      end else begin
        memory_enable_q <= write_hit || read_hit;
        write_enable_q <= write_hit;
        read_enable_q <= read_hit;
        if (write_hit) begin
          address_q <= write_address;
        end else if (read_hit) begin
          address_q <= read_address;
        end
      end
    end

    sram_bank memory (
      .clk_bank           (clk_bank),
      .memory_enable      (memory_enable_q),
      .write_enable       (write_enable_q),
      .read_enable        (read_enable_q),
      .address            (address_q),
      .write_data         (write_data_q),
      .read_data          (dout),
      .bist_enable        (bist_enable_q),
      .bist_memory_enable (bist_memory_enable_q),
      .bist_write         (bist_write_q),
      .bist_read          (bist_read_q),
      .bist_address       (bist_address_q),
      .bist_write_data    ({64{bist_background_q}})
    );

    // masks follow the access to the read register, and are zero for an idle or out-of-range word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_access <= '0;
        mask_data <= '0;
        mask_read <= '0;
      end else begin
        mask_access <= {mask_next[b], mask_prev[b], mask_own[b]} & {3{read_request}};
        mask_data <= mask_access;
        mask_read <= mask_data;
      end
    end

    // read register at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data_q <= '0;
      end else begin
        read_data_q <= dout;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch_q <= 1'b0;
      end else begin
        mismatch_q <= bist_compare && (read_data_q != {64{bist_expect}});
      end
    end

    assign bist_mismatch[b] = mismatch_q;

    assign read_word[b] = read_data_q;
    assign mask_word[b] = mask_read;
  end

  // compare raw bytes first, so the wide mask fan-out only reaches the final select
  for (genvar j = 0; j < 8; j++) begin : compare
    assign lower_greater[j] = read_word[1][8*j+7:8*j] > read_word[0][8*j+7:8*j];
  end

  // byte-wise maximum of the pair under the own, previous and next band masks
  for (genvar j = 0; j < 10; j++) begin : byte_max
    localparam int SOURCE = (j < 8) ? j : ((j == 8) ? 0 : 7);
    localparam int FLAVOUR = (j < 8) ? 0 : ((j == 8) ? 1 : 2);
    logic [7:0] upper;
    logic [7:0] lower;
    logic       select_lower;
    logic       select_upper;

    assign upper = read_word[0][8*SOURCE+7:8*SOURCE];
    assign lower = read_word[1][8*SOURCE+7:8*SOURCE];
    assign select_lower = mask_word[1][FLAVOUR] && (lower_greater[SOURCE] || !mask_word[0][FLAVOUR]);
    assign select_upper = mask_word[0][FLAVOUR] && !select_lower;
    assign reduced[8*j+7:8*j] = ({8{select_lower}} & lower) | ({8{select_upper}} & upper);
  end

endmodule
