`timescale 1ns / 1ps
module four_state_tb;

  localparam real HALF = 4.3475;
  localparam integer CORE_RESET_CYCLES = 4;
  localparam integer REG_RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES = 64;

  reg         clk_core = 1'b0;
  reg         clk_reg = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_reg_n = 1'b0;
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
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;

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
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1)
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

  wire [11:0] controls = {
    video_tready, refill_tready, score_tvalid, score_tlast, det_tvalid, det_tlast,
    s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, scan_phase
  };
  reg [16*8-1:0] names [0:11];
  integer unknown [0:11];
  integer index;
  integer cycle;

  task clear_counts;
    for (index = 0; index < 12; index = index + 1) begin
      unknown[index] = 0;
    end
  endtask

  task count_unknown;
    for (index = 0; index < 12; index = index + 1) begin
      if (controls[11 - index] !== 1'b0 && controls[11 - index] !== 1'b1) begin
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  task report(input [8*12-1:0] phase);
    for (index = 0; index < 12; index = index + 1) begin
      if (unknown[index] == 0) begin
        $display("CHECK %0s %0s PASS", phase, names[index]);
      end else begin
        $display("CHECK %0s %0s FAIL unknown in %0d cycles", phase, names[index], unknown[index]);
      end
    end
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
  end

  // the self-test lets the register reset go before its first clock edge
  initial begin
    if ($test$plusargs("early_reg_release")) begin
      #1 rst_reg_n = 1'b1;
    end else begin
      repeat (REG_RESET_CYCLES) @(posedge clk_reg);
      #1 rst_reg_n = 1'b1;
    end
  end

  initial begin
    names[0] = "video_tready";
    names[1] = "refill_tready";
    names[2] = "score_tvalid";
    names[3] = "score_tlast";
    names[4] = "det_tvalid";
    names[5] = "det_tlast";
    names[6] = "s_axil_awready";
    names[7] = "s_axil_wready";
    names[8] = "s_axil_arready";
    names[9] = "s_axil_bvalid";
    names[10] = "s_axil_rvalid";
    names[11] = "scan_phase";

    // both resets from time zero, for their minimum length
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.5;
    clear_counts;
    count_unknown;
    report("in_reset");
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);

    // after the synchronizers have released both reset nets
    repeat (3) @(posedge clk_reg);
    clear_counts;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      count_unknown;
    end
    report("after_reset");
    $finish;
  end

endmodule
