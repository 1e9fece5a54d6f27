`timescale 1ns / 1ps
module scan_shift_tb;

  localparam integer POSITIONS = 512;
  localparam real CORE_HALF = 4.3475;

  reg         clk_core = 1'b0;
  reg         clk_reg = 1'b0;
  reg         clk_test = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_reg_n = 1'b1;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'h0000;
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
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  integer chain_length [0:15];
  reg flop_q [0:16 * POSITIONS - 1];
  reg capture_expect [0:16 * POSITIONS - 1];

  `include "chains.svh"

  reg [15:0] flush_pattern [0:FLUSH_CYCLES - 1];
  reg [15:0] load_pattern [0:LONGEST - 1];
  reg [15:0] observed [0:FLUSH_CYCLES - 1];
  reg        marker [0:FLUSH_CYCLES - 1];

  integer chain;
  integer cycle;
  integer position;
  integer errors;
  integer unknown;
  integer index;

  // one shift cycle: four clk_test periods, one rising edge for each group
  task shift_cycle(input [15:0] data);
    integer period;
    begin
      scan_in = data;
      for (period = 0; period < 4; period = period + 1) begin
        #5 clk_test = 1'b1;
        #5 clk_test = 1'b0;
      end
    end
  endtask

  task core_pulse(input with_register_clock);
    begin
      #CORE_HALF;
      clk_core = 1'b1;
      clk_reg = with_register_clock;
      #CORE_HALF;
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end
  endtask

  // scan_en changes only while every clock is low, with 20 ns on either side
  task set_scan_enable(input value);
    begin
      #20 scan_en = value;
      #20;
    end
  endtask

  task report(input [8*24-1:0] name, input integer number, input integer count);
    begin
      if (count == 0) begin
        $display("CHECK %0s chain %0d PASS", name, number);
      end else begin
        $display("CHECK %0s chain %0d FAIL %0d bits", name, number, count);
      end
    end
  endtask

  initial begin
    $readmemh("flush.hex", flush_pattern);
    $readmemh("load.hex", load_pattern);
    set_lengths;

    // reset, then clear the phase counter in capture mode
    test_mode = 1'b1;
    #10 rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #20 rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_pulse(1'b0);
    core_pulse(1'b0);

    // flush
    set_scan_enable(1'b1);
    for (cycle = 0; cycle < FLUSH_CYCLES; cycle = cycle + 1) begin
      observed[cycle] = scan_out;
      marker[cycle] = scan_phase;
      shift_cycle(flush_pattern[cycle]);
    end
    for (chain = 0; chain < 16; chain = chain + 1) begin
      errors = 0;
      for (cycle = chain_length[chain]; cycle < FLUSH_CYCLES; cycle = cycle + 1) begin
        if (observed[cycle][chain] !== flush_pattern[cycle - chain_length[chain]][chain]) begin
          errors = errors + 1;
        end
      end
      report("flush", chain, errors);
    end
    errors = 0;
    for (cycle = 2; cycle < FLUSH_CYCLES; cycle = cycle + 1) begin
      if (marker[cycle] !== !marker[cycle - 1]) begin
        errors = errors + 1;
      end
    end
    report("scan_phase", 0, errors);

    // load, then compare every flop with the listing
    for (cycle = 0; cycle < LONGEST; cycle = cycle + 1) begin
      shift_cycle(load_pattern[cycle]);
    end
    #1 sample_q;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      errors = 0;
      for (position = 1; position <= chain_length[chain]; position = position + 1) begin
        if (flop_q[chain * POSITIONS + position] !== load_pattern[LONGEST - position][chain]) begin
          errors = errors + 1;
        end
      end
      report("listing", chain, errors);
    end

    // launch and capture, the register clock on the capture edge
    set_scan_enable(1'b0);
    core_pulse(1'b0);
    #CORE_HALF;
    sample_capture;
    clk_core = 1'b1;
    clk_reg = 1'b1;
    #CORE_HALF;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    sample_q;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      errors = 0;
      unknown = 0;
      for (position = 1; position <= chain_length[chain]; position = position + 1) begin
        index = chain * POSITIONS + position;
        if (flop_q[index] !== capture_expect[index]) begin
          errors = errors + 1;
        end
        if (flop_q[index] !== 1'b0 && flop_q[index] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      if (unknown > 0) begin
        $display("NOTE chain %0d captured %0d unknown bits", chain, unknown);
      end
      report("capture", chain, errors);
    end

    // unload
    set_scan_enable(1'b1);
    for (cycle = 0; cycle < LONGEST; cycle = cycle + 1) begin
      observed[cycle] = scan_out;
      shift_cycle(16'h0000);
    end
    for (chain = 0; chain < 16; chain = chain + 1) begin
      errors = 0;
      for (cycle = 0; cycle < chain_length[chain]; cycle = cycle + 1) begin
        if (observed[cycle][chain] !== flop_q[chain * POSITIONS + chain_length[chain] - cycle]) begin
          errors = errors + 1;
        end
      end
      report("unload", chain, errors);
    end
    $finish;
  end

endmodule
