`timescale 1ns / 1ps
module mbist_tb;

  localparam real HALF = 4.3475;
  localparam integer POLL_LIMIT = 100;

  reg         clk_core = 1'b0;
  reg         clk_reg = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_reg_n = 1'b0;
  reg  [11:0] s_axil_awaddr = 12'd0;
  reg         s_axil_awvalid = 1'b0;
  wire        s_axil_awready;
  reg  [31:0] s_axil_wdata = 32'd0;
  reg  [3:0]  s_axil_wstrb = 4'd0;
  reg         s_axil_wvalid = 1'b0;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  reg         s_axil_bready = 1'b0;
  reg  [11:0] s_axil_araddr = 12'd0;
  reg         s_axil_arvalid = 1'b0;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  reg         s_axil_rready = 1'b0;
  wire [15:0] scan_out;
  wire        scan_phase;
  wire        video_tready;
  wire        refill_tready;
  wire [63:0] score_tdata;
  wire        score_tvalid;
  wire        score_tlast;
  wire [31:0] det_tdata;
  wire        det_tvalid;
  wire        det_tlast;

  tbd_integrator dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .clk_test       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase),
    .video_tdata    (64'd0),
    .video_tvalid   (1'b0),
    .video_tuser    (1'b0),
    .video_tlast    (1'b0),
    .video_tready   (video_tready),
    .refill_tdata   (64'd0),
    .refill_tvalid  (1'b0),
    .refill_tuser   (1'b0),
    .refill_tlast   (1'b0),
    .refill_tready  (refill_tready),
    .score_tdata    (score_tdata),
    .score_tvalid   (score_tvalid),
    .score_tlast    (score_tlast),
    .score_tready   (1'b1),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tlast      (det_tlast),
    .det_tready     (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // clk_reg rises with every second clk_core rise
  initial begin
    forever begin
      #HALF clk_core = 1'b1;
      clk_reg = 1'b1;
      #HALF clk_core = 1'b0;
      #HALF clk_core = 1'b1;
      #HALF clk_core = 1'b0;
      clk_reg = 1'b0;
    end
  end

  // Bank 9 (pair 4, bank 1) reads bit 17 stuck at 1, so March C- must fail that bank alone.
`ifdef FAULTY_BANK
  initial force dut.\ring.pair[4].channel.bank[1].memory.macro .A_DOUT[17] = 1'b1;
`endif

  // the self-test judges the faulty run against the sound result
`ifdef EXPECT_SOUND
  localparam [15:0] EXPECTED_FAIL = 16'h0000;
`elsif FAULTY_BANK
  localparam [15:0] EXPECTED_FAIL = 16'h0200;
`else
  localparam [15:0] EXPECTED_FAIL = 16'h0000;
`endif

  // AXI4-Lite, inputs change on the falling edge of clk_reg
  task axil_write(input [11:0] address, input [31:0] data, output [1:0] response);
    integer waited;
    begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      response = 2'bxx;
      waited = 0;
      while (s_axil_bready && waited < 1000) begin
        @(posedge clk_reg);
        if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
        if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
        if (s_axil_bvalid === 1'b1) begin
          response = s_axil_bresp;
          s_axil_bready <= 1'b0;
        end
        @(negedge clk_reg);
        waited = waited + 1;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
    end
  endtask

  task axil_read(input [11:0] address, output [31:0] data, output [1:0] response);
    integer waited;
    begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      data = 32'hxxxxxxxx;
      response = 2'bxx;
      waited = 0;
      while (s_axil_rready && waited < 1000) begin
        @(posedge clk_reg);
        if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
        if (s_axil_rvalid === 1'b1) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          s_axil_rready <= 1'b0;
        end
        @(negedge clk_reg);
        waited = waited + 1;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
  endtask

  task check(input [8*24-1:0] name, input ok);
    begin
      if (ok) begin
        $display("CHECK %0s PASS", name);
      end else begin
        $display("CHECK %0s FAIL", name);
      end
    end
  endtask

  reg [31:0] data;
  reg [1:0]  response;
  integer    polls;
  integer    bank;

  initial begin
    repeat (8) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(negedge clk_reg);

    axil_read(12'h000, data, response);
    $display("ID %08h response %0d", data, response);
    check("id", data === 32'h5442_4401 && response === 2'b00);

    // start, then poll BIST_STATUS until done
    axil_write(12'h00c, 32'h1, response);
    check("start", response === 2'b00);
    polls = 0;
    data = 32'h0;
    while (data[16] !== 1'b1 && polls < POLL_LIMIT) begin
      repeat (64) @(negedge clk_reg);
      axil_read(12'h010, data, response);
      polls = polls + 1;
    end
    $display("BIST_STATUS %08h after %0d polls, %.1f us", data, polls, $realtime / 1000.0);
    check("done", data[17:16] === 2'b01);
    for (bank = 0; bank < 16; bank = bank + 1) begin
      $display("CHECK bank %0d %0s, expected %0s %0s", bank,
               data[bank] === 1'b1 ? "fail" : data[bank] === 1'b0 ? "pass" : "unknown",
               EXPECTED_FAIL[bank] ? "fail" : "pass",
               data[bank] === EXPECTED_FAIL[bank] ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule
