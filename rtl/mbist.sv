module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic        bist_background,
  output logic        bist_compare,
  output logic        bist_expect,
  input  logic [15:0] bist_mismatch,
  output logic        running,
  output logic        finish,
  output logic [15:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } state_t;

  state_t      state_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  address_q;
  logic [1:0]  wait_q;
  logic [2:0]  compare_q;
  logic [2:0]  expect_q;
  logic        write_op;
  logic        read_value;
  logic        write_value;
  logic        descending;
  logic        element_end;
  logic [2:0]  next_element;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign write_op = (element_q == 3'd0) || (element_q != 3'd5 && phase_q);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_end = (write_op || element_q == 3'd5) && (address_q == (descending ? 9'd0 : 9'd511));
  assign next_element = element_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
      wait_q <= '0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETTLE;
            wait_q <= '0;
          end
        end
        SETTLE: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd1) begin
            state_q <= ENTER;
            wait_q <= '0;
          end
        end
        ENTER: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd1) begin
            state_q <= MARCH;
            element_q <= 3'd0;
            phase_q <= 1'b1;
            address_q <= 9'd0;
          end
        end
        MARCH: begin
          if (element_end && element_q == 3'd5) begin
            state_q <= LEAVE;
            wait_q <= '0;
          end else if (element_end) begin
            element_q <= next_element;
            phase_q <= 1'b0;
            address_q <= (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
          end else if (write_op || element_q == 3'd5) begin
            phase_q <= (element_q == 3'd0);
            address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
          end else begin
            phase_q <= 1'b1;
          end
        end
        LEAVE: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd1) begin
            state_q <= DRAIN;
            wait_q <= '0;
          end
        end
        DRAIN: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= IDLE;
            finish <= 1'b1;
          end
        end
      endcase
    end
  end

  // banks idle for two cycles on each side of a change of bist_enable, one more than the datasheet asks
  assign bist_enable = (state_q == ENTER) || (state_q == MARCH) || (state_q == LEAVE);
  assign bist_memory_enable = (state_q == MARCH);
  assign bist_write = (state_q == MARCH) && write_op;
  assign bist_read = (state_q == MARCH) && !write_op;
  assign bist_address = address_q;
  assign bist_background = write_value;
  assign running = (state_q != IDLE);

  // a read reaches the read registers three cycles after it leaves here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= '0;
      expect_q <= '0;
    end else begin
      compare_q <= {compare_q[1:0], bist_read};
      expect_q <= {expect_q[1:0], read_value};
    end
  end

  assign bist_compare = compare_q[2];
  assign bist_expect = expect_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && state_q == IDLE) begin
      fail <= '0;
    end else begin
      fail <= fail | bist_mismatch;
    end
  end

endmodule
