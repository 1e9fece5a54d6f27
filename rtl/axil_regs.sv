module axil_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         core_ready,
  input  logic [31:0]  bist_status,
  input  logic [31:0]  spoke_count,
  input  logic [31:0]  status,
  output logic [7:0]   decay,
  output logic [7:0]   threshold,
  output logic [255:0] llr,
  output logic         bist_request
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] DECAY = 10'h001;
  localparam logic [9:0] THRESHOLD = 10'h002;
  localparam logic [9:0] BIST_CTRL = 10'h003;
  localparam logic [9:0] BIST_STATUS = 10'h004;
  localparam logic [9:0] SPOKE_COUNT = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] LLR_FIRST = 10'h010;

  logic        active;
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        write_go;
  logic        read_go;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  function automatic logic core_word(input logic [9:0] word);
    return word == BIST_CTRL || word == BIST_STATUS || word == SPOKE_COUNT || word == STATUS;
  endfunction

  function automatic logic mapped_word(input logic [9:0] word);
    return word <= STATUS || (word >= LLR_FIRST && word <= LLR_FIRST + 10'd7);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  assign s_axil_awready = active && !aw_held && !s_axil_bvalid;
  assign s_axil_wready = active && !w_held && !s_axil_bvalid;
  assign s_axil_arready = active && !ar_held && !s_axil_rvalid;

  // core-domain registers wait until the core is out of reset
  assign write_go = aw_held && w_held && (!core_word(aw_word) || core_ready);
  assign read_go = ar_held && (!core_word(ar_word) || core_ready);
  assign write_mapped = mapped_word(aw_word);
  assign read_mapped = mapped_word(ar_word);

  // write address and data in either order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      aw_word <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strobe <= '0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
        aw_word <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
        w_data <= s_axil_wdata;
        w_strobe <= s_axil_wstrb;
      end
      if (write_go) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_mapped ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay <= 8'he0;
      threshold <= 8'hc0;
      bist_request <= 1'b0;
      for (int n = 0; n < 32; n++) begin
        llr[8*n +: 8] <= 8'(4 * n - 48);
      end
    end else begin
      bist_request <= write_go && aw_word == BIST_CTRL && w_strobe[0] && w_data[0];
      if (write_go && aw_word == DECAY && w_strobe[0]) begin
        decay <= w_data[7:0];
      end
      if (write_go && aw_word == THRESHOLD && w_strobe[0]) begin
        threshold <= w_data[7:0];
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (write_go && aw_word == LLR_FIRST + 10'(i) && w_strobe[j]) begin
            llr[32*i+8*j +: 8] <= w_data[8*j +: 8];
          end
        end
      end
    end
  end

  // read
  always_comb begin
    read_value = '0;
    case (ar_word)
      ID: read_value = 32'h5442_4401;
      DECAY: read_value = {24'd0, decay};
      THRESHOLD: read_value = {24'd0, threshold};
      BIST_STATUS: read_value = bist_status;
      SPOKE_COUNT: read_value = spoke_count;
      STATUS: read_value = status;
      default: begin
        if (ar_word >= LLR_FIRST && ar_word <= LLR_FIRST + 10'd7) begin
          read_value = llr[32*ar_word[2:0] +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      ar_word <= '0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held <= 1'b1;
        ar_word <= s_axil_araddr[11:2];
      end
      if (read_go) begin
        ar_held <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
