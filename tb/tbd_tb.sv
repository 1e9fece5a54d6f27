`timescale 1ns/1ps

module tbd_tb;

  localparam int SPOKE_BEATS = 513;
  localparam int DATA_BEATS = 512;
  localparam int MAX_VIDEO = 16384;
  localparam int MAX_REFILL = 32768;
  localparam int MAX_SCORES = 16384;
  localparam int MAX_DETS = 4096;
  localparam int MAX_SPOKES = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_DECAY = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h00C;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SPOKE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_LLR = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5442_4401;
  localparam logic [31:0] DECAY_DEFAULT = 32'h0000_00E0;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0000_00C0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk_core;
  logic clk_reg;
  logic clk_test;
  logic rst_core_n;
  logic rst_reg_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_phase;
  logic [63:0] video_tdata;
  logic video_tvalid;
  logic video_tuser;
  logic video_tlast;
  logic video_tready;
  logic [63:0] refill_tdata;
  logic refill_tvalid;
  logic refill_tuser;
  logic refill_tlast;
  logic refill_tready;
  logic [63:0] score_tdata;
  logic score_tvalid;
  logic score_tlast;
  logic score_tready;
  logic [31:0] det_tdata;
  logic det_tvalid;
  logic det_tlast;
  logic det_tready;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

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
    .video_tdata    (video_tdata),
    .video_tvalid   (video_tvalid),
    .video_tuser    (video_tuser),
    .video_tlast    (video_tlast),
    .video_tready   (video_tready),
    .refill_tdata   (refill_tdata),
    .refill_tvalid  (refill_tvalid),
    .refill_tuser   (refill_tuser),
    .refill_tlast   (refill_tlast),
    .refill_tready  (refill_tready),
    .score_tdata    (score_tdata),
    .score_tvalid   (score_tvalid),
    .score_tlast    (score_tlast),
    .score_tready   (score_tready),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tlast      (det_tlast),
    .det_tready     (det_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // bookkeeping
  string test_name;
  int errors;
  int group_errors;
  longint core_cycle;
  longint reg_cycle;
  longint watchdog_cycles;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic group_start();
    group_errors = errors;
  endtask

  task automatic group_end(input string name);
    if (errors == group_errors)
      $display("check %s: ok", name);
    else
      $display("check %s: %0d errors", name, errors - group_errors);
  endtask

  task automatic finish_run();
    foreach (rule_breaks[i])
      if (rule_breaks[i] > 0)
        $display("rule broken in %0d cycles: %s", rule_breaks[i], rule_names[i]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // clocks
  real period_ns;
  bit functional_clocks_on;
  int test_clock_rises;

  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    functional_clocks_on = 1'b1;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (functional_clocks_on) begin
        clk_core = 1'b1;
        clk_reg = !clk_reg;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  task automatic run_test_clock(input int rises);
    repeat (rises) begin
      #5.0;
      test_clock_rises++;
      clk_test = 1'b1;
      #5.0;
      clk_test = 1'b0;
    end
  endtask

  // the bench's picture of each reset net, two edges behind its port
  bit core_stage1;
  bit core_stage2;
  bit reg_stage1;
  bit reg_stage2;
  longint core_release_cycle;
  longint core_assert_cycle;

  always @(posedge clk_core) begin
    if (!core_stage2 && !test_mode) begin
      if (video_tready)
        fail("video_tready is high during a core reset");
      if (refill_tready)
        fail("refill_tready is high during a core reset");
      if (score_tvalid)
        fail("score_tvalid is high during a core reset");
      if (det_tvalid)
        fail("det_tvalid is high during a core reset");
    end
    if (core_stage1 && !core_stage2)
      core_release_cycle <= core_cycle;
    if (!core_stage1 && core_stage2)
      core_assert_cycle <= core_cycle;
    core_stage1 <= rst_core_n;
    core_stage2 <= core_stage1;
  end

  always @(posedge clk_reg) begin
    if (!reg_stage2 && !test_mode) begin
      if (s_axil_awready)
        fail("s_axil_awready is high during a register reset");
      if (s_axil_wready)
        fail("s_axil_wready is high during a register reset");
      if (s_axil_arready)
        fail("s_axil_arready is high during a register reset");
      if (s_axil_bvalid)
        fail("s_axil_bvalid is high during a register reset");
      if (s_axil_rvalid)
        fail("s_axil_rvalid is high during a register reset");
    end
    reg_stage1 <= rst_reg_n;
    reg_stage2 <= reg_stage1;
  end

  // A core-domain word is read only while the core reset net is high: a read that
  // completed at a clk_reg edge at which the net was low would load s_axil_rdata from
  // core registers that the reset is clearing. scripts/reset_clear_timing.tcl leaves the
  // clear arcs of the core registers into s_axil_rdata out of its timing on this ground.
  // The read that completes at an edge is seen at the next one, as s_axil_rvalid's rise.
  logic [11:0] read_address_q;
  bit core_net_low_at_edge;
  bit rvalid_before_edge;
  always @(posedge clk_reg) begin
    if (s_axil_rvalid && !rvalid_before_edge && core_net_low_at_edge && !test_mode &&
        read_address_q inside {ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_SPOKE_COUNT, ADDR_STATUS})
      fail($sformatf("a read of core-domain word 0x%03h completed while the core reset net was low", read_address_q));
    if (s_axil_arvalid && s_axil_arready)
      read_address_q <= s_axil_araddr;
    core_net_low_at_edge <= !core_stage2;
    rvalid_before_edge <= s_axil_rvalid;
  end

  // port rules that hold outside resets and memory BIST
  bit ready_rules_on;
  int core_quiet;
  logic [64:0] score_held;
  logic [31:0] det_held;
  bit score_waiting;
  bit det_waiting;
  int rule_breaks [4];
  string rule_names [4] = '{"video_tready low for a beat outside a spoke",
                            "refill_tready low for a beat after the first data beat of a refill spoke or a data beat outside one",
                            "score beat changed before it was taken",
                            "detection changed before it was taken"};

  // a broken rule is reported at its first cycle and counted after that
  function automatic void break_rule(input int rule);
    if (rule_breaks[rule] == 0)
      fail(rule_names[rule]);
    rule_breaks[rule]++;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n || !core_stage2 || test_mode)
      core_quiet <= 0;
    else if (core_quiet < 3)
      core_quiet <= core_quiet + 1;
    if (!core_stage1 && core_stage2)
      refill_live = 0;
    if (core_quiet >= 3 && ready_rules_on) begin
      if (video_tvalid && video_live == 0 && !video_tready)
        break_rule(0);
      if (refill_tvalid && ((refill_live > 0 && refill_live < DATA_BEATS) || (refill_live == 0 && !refill_tuser)) && !refill_tready)
        break_rule(1);
    end
    if (core_quiet >= 3) begin
      if (score_waiting && (!score_tvalid || {score_tlast, score_tdata} !== score_held))
        break_rule(2);
      if (det_waiting && (!det_tvalid || {det_tlast, det_tdata} !== {1'b1, det_held}))
        break_rule(3);
    end
    score_waiting <= score_tvalid && !score_tready;
    score_held <= {score_tlast, score_tdata};
    det_waiting <= det_tvalid && !det_tready;
    det_held <= det_tdata;
  end

  // case files
  logic [67:0] video_mem [MAX_VIDEO];
  logic [67:0] refill_mem [MAX_REFILL];
  logic [67:0] score_mem [MAX_SCORES];
  logic [31:0] det_mem [MAX_DETS];
  logic [31:0] config_mem [MAX_SPOKES];
  logic [31:0] llr_mem [MAX_SPOKES * 8];
  logic [31:0] meta_mem [8];
  string case_name;
  int n_video;
  int n_refill;
  int n_scores;
  int n_dets;
  int n_spokes;
  int first_azimuth;
  int det_first [MAX_SPOKES + 1];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string names [7];
    int spoke;
    int det_count [MAX_SPOKES];
    folder = {"tests/cases/", name, "/"};
    names = '{"meta.hex", "video.hex", "refill.hex", "scores.hex", "dets.hex", "config.hex", "llr.hex"};
    foreach (names[i]) begin
      if (!file_exists({folder, names[i]})) begin
        fail($sformatf("case file %s%s is missing", folder, names[i]));
        finish_run();
      end
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    n_video = meta_mem[0];
    n_refill = meta_mem[1];
    n_scores = meta_mem[2];
    n_dets = meta_mem[3];
    n_spokes = meta_mem[4];
    first_azimuth = meta_mem[5];
    if (n_spokes < 1 || n_spokes > MAX_SPOKES || n_video != n_spokes * SPOKE_BEATS || n_scores != n_spokes * DATA_BEATS
        || n_refill != (n_spokes + 15) * SPOKE_BEATS || n_dets > MAX_DETS || n_refill > MAX_REFILL) begin
      fail($sformatf("case %s has sizes the bench cannot use (%0d spokes, %0d video, %0d refill, %0d score beats)",
                     name, n_spokes, n_video, n_refill, n_scores));
      finish_run();
    end
    $readmemh({folder, "video.hex"}, video_mem, 0, n_video - 1);
    $readmemh({folder, "refill.hex"}, refill_mem, 0, n_refill - 1);
    $readmemh({folder, "scores.hex"}, score_mem, 0, n_scores - 1);
    if (n_dets > 0)
      $readmemh({folder, "dets.hex"}, det_mem, 0, n_dets - 1);
    $readmemh({folder, "config.hex"}, config_mem, 0, n_spokes - 1);
    $readmemh({folder, "llr.hex"}, llr_mem, 0, n_spokes * 8 - 1);
    case_name = name;

    // framing and detection order
    for (int s = 0; s < n_spokes; s++) begin
      det_count[s] = 0;
      if (video_mem[s * SPOKE_BEATS][64] !== 1'b1 || video_mem[s * SPOKE_BEATS][11:0] != 12'((first_azimuth + s) % 4096))
        fail($sformatf("case %s: video spoke %0d does not start with the header of azimuth %0d", name, s, (first_azimuth + s) % 4096));
    end
    for (int s = 0; s < n_spokes + 15; s++) begin
      if (refill_mem[s * SPOKE_BEATS][64] !== 1'b1 || refill_mem[s * SPOKE_BEATS][11:0] != 12'((first_azimuth - 7 + s + 4096) % 4096))
        fail($sformatf("case %s: refill spoke %0d does not carry azimuth %0d", name, s, (first_azimuth - 7 + s + 4096) % 4096));
    end
    for (int i = 0; i < n_dets; i++) begin
      spoke = (int'(det_mem[i][11:0]) - first_azimuth + 4096) % 4096;
      if (spoke >= n_spokes || (i > 0 && spoke < (int'(det_mem[i - 1][11:0]) - first_azimuth + 4096) % 4096)) begin
        fail($sformatf("case %s: detection %0d is out of spoke order", name, i));
        finish_run();
      end
      det_count[spoke]++;
    end
    det_first[0] = 0;
    for (int s = 0; s < n_spokes; s++)
      det_first[s + 1] = det_first[s] + det_count[s];
  endtask

  // video source
  bit video_on;
  int video_index;
  int video_stop;
  int video_header_limit;
  int video_gap_percent;
  int video_headers;
  int video_live;
  bit video_took;
  int video_insert_at;
  bit video_inserting;
  longint header_cycle [MAX_SPOKES];
  longint data_cycles [$];
  longint last_data_cycle;
  longint last_video_cycle;
  // the first and last video data beats of a case, in ns: the power window of the workload
  realtime first_data_ns;
  realtime last_data_ns;
  longint min_data_interval;
  int config_done;

  initial begin
    video_tvalid = 1'b0;
    video_tdata = '0;
    video_tuser = 1'b0;
    video_tlast = 1'b0;
    forever begin
      @(posedge clk_core);
      video_took = video_tvalid && video_tready;
      if (video_took)
        last_video_cycle = core_cycle;
      if (video_took && video_inserting) begin
        video_inserting = 1'b0;
        video_insert_at = -1;
      end else if (video_took) begin
        if (video_tuser) begin
          if (video_headers < MAX_SPOKES)
            header_cycle[video_headers] = core_cycle;
          video_headers++;
          video_live = DATA_BEATS;
          last_data_cycle = -1;
        end else if (video_live > 0) begin
          if (first_data_ns < 0.0)
            first_data_ns = $realtime;
          last_data_ns = $realtime;
          data_cycles.push_back(core_cycle);
          if (last_data_cycle >= 0 && core_cycle - last_data_cycle < min_data_interval)
            min_data_interval = core_cycle - last_data_cycle;
          last_data_cycle = core_cycle;
          video_live--;
        end
        video_index++;
      end
      @(negedge clk_core);
      if (!video_on) begin
        video_tvalid = 1'b0;
      end else if (!(video_tvalid && !video_took)) begin
        // a header of the next spoke pushed into the middle of this one
        if (video_index == video_insert_at) begin
          video_inserting = 1'b1;
          video_tvalid = 1'b1;
          video_tuser = 1'b1;
          video_tdata = video_mem[(video_index / SPOKE_BEATS + 1) * SPOKE_BEATS][63:0];
          video_tlast = 1'b0;
        end else if (video_index < video_stop && video_index < n_video
            && (!video_mem[video_index][64] || (video_index / SPOKE_BEATS < config_done && video_index / SPOKE_BEATS < video_header_limit))
            && $urandom_range(99) >= video_gap_percent) begin
          video_tvalid = 1'b1;
          video_tuser = video_mem[video_index][64];
          video_tdata = video_mem[video_index][63:0];
          video_tlast = video_index % SPOKE_BEATS == DATA_BEATS;
        end else begin
          video_tvalid = 1'b0;
        end
      end
    end
  end

  // refill source
  bit refill_on;
  bit refill_restart;
  int refill_index;
  int refill_stop;
  int refill_jump_from;
  int refill_jump_to;
  int refill_gap_percent;
  int refill_pause;
  int refill_pause_from;
  int refill_pause_count;
  bit refill_took;
  int refill_insert_at;
  bit refill_inserting;
  int refill_live;

  initial begin
    refill_tvalid = 1'b0;
    refill_tdata = '0;
    refill_tuser = 1'b0;
    refill_tlast = 1'b0;
    forever begin
      @(posedge clk_core);
      refill_took = refill_tvalid && refill_tready;
      if (refill_took && refill_inserting) begin
        refill_inserting = 1'b0;
        refill_insert_at = -1;
      end else if (refill_took) begin
        if (refill_tuser) begin
          refill_pause_count = 0;
          if (refill_live == 0)
            refill_live = DATA_BEATS;
        end else if (refill_live > 0) begin
          refill_live--;
        end
        refill_index++;
      end
      @(negedge clk_core);
      if (refill_index == refill_jump_from) begin
        refill_index = refill_jump_to;
        refill_jump_from = -1;
      end
      if (!refill_on) begin
        refill_tvalid = 1'b0;
      end else if (refill_restart || !(refill_tvalid && !refill_took)) begin
        refill_restart = 1'b0;
        if (refill_index == refill_insert_at) begin
          refill_inserting = 1'b1;
          refill_tvalid = 1'b1;
          refill_tuser = 1'b1;
          refill_tdata = refill_mem[(refill_index / SPOKE_BEATS + 3) * SPOKE_BEATS][63:0];
          refill_tlast = 1'b0;
        end else if (refill_index < refill_stop && refill_index < n_refill && $urandom_range(99) >= refill_gap_percent
            && (!refill_mem[refill_index][64] || refill_index < refill_pause_from || refill_pause_count >= refill_pause)) begin
          refill_tvalid = 1'b1;
          refill_tuser = refill_mem[refill_index][64];
          refill_tdata = refill_mem[refill_index][63:0];
          refill_tlast = refill_index % SPOKE_BEATS == DATA_BEATS;
        end else begin
          refill_tvalid = 1'b0;
          if (refill_index < n_refill && refill_mem[refill_index][64])
            refill_pause_count++;
        end
      end
    end
  end

  // output readiness
  int score_ready_percent;
  int det_ready_percent;
  longint score_stall_until;
  longint det_stall_until;
  longint last_score_ready_low;

  // after a detection stall the port is ready for 16 cycles, so that the stored detections leave back to back
  initial begin
    score_tready = 1'b0;
    det_tready = 1'b0;
    forever begin
      @(negedge clk_core);
      score_tready = $urandom_range(99) < score_ready_percent && core_cycle >= score_stall_until;
      det_tready = $urandom_range(99) < det_ready_percent;
      if (core_cycle < det_stall_until)
        det_tready = 1'b0;
      else if (core_cycle < det_stall_until + 16)
        det_tready = 1'b1;
    end
  end

  // output checkers
  bit checking;
  int score_next;
  int score_end;
  int det_next;
  int det_end;
  longint max_latency;

  always @(posedge clk_core) begin
    if (!score_tready)
      last_score_ready_low <= core_cycle;
    if (checking && score_tvalid && score_tready) begin
      if (score_next >= score_end) begin
        fail($sformatf("case %s: unexpected score beat %017h after the %0d expected", case_name, {score_tlast, score_tdata}, score_end));
      end else if ({score_tlast, score_tdata} !== score_mem[score_next][64:0]) begin
        fail($sformatf("case %s: score mismatch at spoke %0d beat %0d: expected %017h, got %017h", case_name,
                       score_next / DATA_BEATS, score_next % DATA_BEATS, score_mem[score_next][64:0], {score_tlast, score_tdata}));
      end
      score_next++;
      if (data_cycles.size() > 0) begin
        if (data_cycles[0] > last_score_ready_low && core_cycle - data_cycles[0] > max_latency)
          max_latency = core_cycle - data_cycles[0];
        void'(data_cycles.pop_front());
      end
    end
    if (checking && det_tvalid && det_tready) begin
      if (det_next >= det_end) begin
        fail($sformatf("case %s: unexpected detection %08h after the %0d expected", case_name, det_tdata, det_end));
      end else if (det_tdata !== det_mem[det_next] || det_tlast !== 1'b1) begin
        fail($sformatf("case %s: detection mismatch at spoke %0d detection %0d: expected %08h, got %08h last %0b", case_name,
                       (int'(det_mem[det_next][11:0]) - first_azimuth + 4096) % 4096, det_next, det_mem[det_next], det_tdata, det_tlast));
      end
      det_next++;
    end
    if (errors > 60) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // AXI4-Lite master
  bit write_busy;
  bit read_busy;
  bit axil_aborted;
  longint write_effect_edge;
  longint read_accept_edge;
  longint read_done_cycle;
  longint write_done_cycle;

  task automatic to_reg_drive_point();
    @(negedge clk_core);
    if (!clk_reg)
      @(negedge clk_core);
  endtask

  // order 0 sends address and data together, 1 the address first and 2 the data first
  task automatic write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0);
    bit address_done;
    bit data_done;
    bit address_hit;
    bit data_hit;
    bit response_hit;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'b11;
    write_effect_edge = -1;
    s_axil_awaddr = address;
    s_axil_awprot = 3'($urandom_range(7));
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    s_axil_bready = 1'b1;
    forever begin
      @(posedge clk_reg);
      address_hit = s_axil_awvalid && s_axil_awready;
      data_hit = s_axil_wvalid && s_axil_wready;
      response_hit = s_axil_bvalid && s_axil_bready;
      if (response_hit) begin
        response = s_axil_bresp;
        write_effect_edge = reg_cycle - 1;
        write_done_cycle = core_cycle;
      end
      @(negedge clk_core);
      if (address_hit) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_hit) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_hit) begin
        if (!address_done || !data_done)
          fail($sformatf("write response to 0x%03h came before its address and data were taken", address));
        s_axil_bready = 1'b0;
        break;
      end
      if (!rst_reg_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        axil_aborted = 1'b1;
        break;
      end
      waited++;
      if (order == 1 && address_done && !data_done && waited >= 2)
        s_axil_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done && waited >= 2)
        s_axil_awvalid = 1'b1;
      if (waited > 4000) begin
        fail($sformatf("write to 0x%03h got no response", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_hit;
    bit data_hit;
    int waited;
    waited = 0;
    data = '0;
    response = 2'b11;
    s_axil_araddr = address;
    s_axil_arprot = 3'($urandom_range(7));
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge clk_reg);
      address_hit = s_axil_arvalid && s_axil_arready;
      data_hit = s_axil_rvalid && s_axil_rready;
      if (address_hit)
        read_accept_edge = reg_cycle;
      if (data_hit) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        read_done_cycle = core_cycle;
      end
      @(negedge clk_core);
      if (address_hit)
        s_axil_arvalid = 1'b0;
      if (data_hit) begin
        s_axil_rready = 1'b0;
        break;
      end
      if (!rst_reg_n) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        axil_aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of 0x%03h got no data", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int order = 0);
    while (write_busy)
      @(posedge clk_reg);
    write_busy = 1'b1;
    to_reg_drive_point();
    write_now(address, data, strobe, response, order);
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    while (read_busy)
      @(posedge clk_reg);
    read_busy = 1'b1;
    to_reg_drive_point();
    read_now(address, data, response);
    read_busy = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== expected_response)
      fail($sformatf("write of %08h to 0x%03h: response %0d, expected %0d", data, address, response, expected_response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF,
                             input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h: %08h response %0d, expected %08h (mask %08h) response %0d",
                     address, data, response, expected, mask, expected_response));
  endtask

  function automatic logic [31:0] llr_default(input int index);
    logic [31:0] word;
    for (int j = 0; j < 4; j++)
      word[8 * j +: 8] = 8'(4 * (4 * index + j) - 48);
    return word;
  endfunction

  // spoke values, written before each header is let through
  bit config_on;
  int config_epoch;
  int poison_spoke;

  task automatic write_spoke_values(input int spoke, output bit ok);
    logic [1:0] response;
    logic [31:0] decay;
    logic [31:0] threshold;
    logic [31:0] llr [8];
    decay = {24'b0, config_mem[spoke][7:0]};
    threshold = {24'b0, config_mem[spoke][15:8]};
    for (int i = 0; i < 8; i++)
      llr[i] = llr_mem[8 * spoke + i];
    // a spoke whose values a register reset must replace by the defaults
    if (spoke == poison_spoke) begin
      decay = 32'h40;
      threshold = 32'h10;
      for (int i = 0; i < 8; i++)
        llr[i] = 32'h7F7F_7F7F;
    end
    ok = 1'b1;
    axil_aborted = 1'b0;
    for (int i = -2; i < 8 && ok; i++) begin
      if (i == -2)
        axil_write(ADDR_DECAY, decay, 4'hF, response);
      else if (i == -1)
        axil_write(ADDR_THRESHOLD, threshold, 4'hF, response);
      else
        axil_write(ADDR_LLR + 12'(4 * i), llr[i], 4'hF, response);
      ok = response == OKAY && !axil_aborted;
    end
  endtask

  initial begin
    int spoke;
    int epoch;
    bit ok;
    forever begin
      @(posedge clk_reg);
      if (config_on && config_done < n_spokes && config_done <= video_headers && reg_stage2 && rst_reg_n) begin
        spoke = config_done;
        epoch = config_epoch;
        write_spoke_values(spoke, ok);
        // a register reset abandons the writes, and the spoke's values are then written again
        if (!ok && epoch == config_epoch)
          fail($sformatf("writing the values of spoke %0d failed", spoke));
        if (ok && epoch == config_epoch)
          config_done = spoke + 1;
      end
    end
  end

  // scan phase marker
  int scan_phase_changes;
  int scan_phase_last_rise;
  int scan_phase_gaps_wrong;
  int scan_phase_edges_wrong;
  int shift_first_rise;
  bit scan_phase_seen;

  always @(scan_phase) begin
    if (scan_phase_seen) begin
      if (!(test_mode && scan_en)) begin
        if (rst_core_n && rst_reg_n && core_stage2 && reg_stage2)
          fail("scan_phase changed outside shift");
      end else begin
        if (scan_phase_changes > 0 && test_clock_rises - scan_phase_last_rise != 4)
          scan_phase_gaps_wrong++;
        if ((test_clock_rises - shift_first_rise) % 4 != 0)
          scan_phase_edges_wrong++;
        scan_phase_changes++;
        scan_phase_last_rise = test_clock_rises;
      end
    end
  end

  // port registers by shift group
  // the score FIFO's output slices are clocked by groups 0 to 3 from the low bits up and its
  // control by group 1, and every AXI4-Lite output comes from group 3
  bit group_watch_on;
  int group_changes [4];
  int group_changes_off [4];
  logic [65:0] score_port_last;
  logic [40:0] axil_port_last;

  function automatic logic [40:0] axil_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp};
  endfunction

  function automatic logic [159:0] all_outputs();
    return {scan_phase, scan_out, video_tready, refill_tready, score_tlast, score_tvalid, score_tdata,
            det_tlast, det_tvalid, det_tdata, axil_outputs()};
  endfunction

  function automatic void group_port_changed(input int group);
    int edge_index;
    edge_index = test_clock_rises - shift_first_rise;
    group_changes[group]++;
    if (edge_index < 0 || edge_index % 4 != group)
      group_changes_off[group]++;
  endfunction

  always @(score_tdata or score_tvalid or score_tlast) begin
    if (group_watch_on) begin
      if (score_tdata[15:0] !== score_port_last[15:0])
        group_port_changed(0);
      if ({score_tlast, score_tvalid, score_tdata[31:16]} !== {score_port_last[65:64], score_port_last[31:16]})
        group_port_changed(1);
      if (score_tdata[47:32] !== score_port_last[47:32])
        group_port_changed(2);
      if (score_tdata[63:48] !== score_port_last[63:48])
        group_port_changed(3);
    end
    score_port_last = {score_tlast, score_tvalid, score_tdata};
  end

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready
           or s_axil_rvalid or s_axil_rdata or s_axil_rresp) begin
    if (group_watch_on && axil_port_last !== axil_outputs())
      group_port_changed(3);
    axil_port_last = axil_outputs();
  end

  // sequencing
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic stop_traffic();
    @(negedge clk_core);
    video_on = 1'b0;
    refill_on = 1'b0;
    config_on = 1'b0;
    checking = 1'b0;
    while (write_busy)
      @(posedge clk_reg);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(input int length);
    to_reg_drive_point();
    rst_reg_n = 1'b0;
    config_epoch++;
    repeat (length) to_reg_drive_point();
    rst_reg_n = 1'b1;
  endtask

  task automatic both_resets();
    to_reg_drive_point();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    config_epoch++;
    repeat (6) to_reg_drive_point();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    cycles(4);
  endtask

  task automatic start_case(input string name, input int gap_percent = 0, input int ready_percent = 100);
    load_case(name);
    video_index = 0;
    video_stop = n_video;
    video_header_limit = n_spokes;
    video_headers = 0;
    video_live = 0;
    video_gap_percent = gap_percent;
    data_cycles.delete();
    last_data_cycle = -1;
    first_data_ns = -1.0;
    last_data_ns = -1.0;
    config_done = 0;
    config_epoch++;
    refill_index = 0;
    refill_stop = n_refill;
    refill_jump_from = -1;
    refill_gap_percent = gap_percent;
    refill_pause = 0;
    refill_pause_from = 0;
    refill_insert_at = -1;
    refill_inserting = 1'b0;
    refill_live = 0;
    video_insert_at = -1;
    video_inserting = 1'b0;
    score_next = 0;
    score_end = n_scores;
    det_next = 0;
    det_end = n_dets;
    score_ready_percent = ready_percent;
    det_ready_percent = ready_percent;
    checking = 1'b1;
    config_on = 1'b1;
    refill_restart = 1'b1;
    video_on = 1'b1;
    refill_on = 1'b1;
  endtask

  task automatic wait_outputs(input int timeout);
    longint start;
    start = core_cycle;
    while (score_next < score_end || det_next < det_end) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("case %s: outputs stopped at score beat %0d of %0d and detection %0d of %0d (video beat %0d, %0d headers, refill beat %0d)",
                       case_name, score_next, score_end, det_next, det_end, video_index, video_headers, refill_index));
        return;
      end
    end
    cycles(48);
  endtask

  task automatic check_count(input int expected);
    read_expect(ADDR_SPOKE_COUNT, expected);
  endtask

  // core reset in mid-traffic, resuming at spoke resume, with the release on a clk_reg edge
  task automatic core_reset_resume(input int resume, input int length);
    logic [31:0] data;
    logic [1:0] response;
    if (score_next < (resume - 1) * DATA_BEATS || det_next < det_first[resume - 1])
      fail($sformatf("outputs of spoke %0d were still owed when the core reset began", resume - 2));
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length - 1) @(negedge clk_core);
    to_reg_drive_point();
    rst_core_n = 1'b1;
    refill_index = resume * SPOKE_BEATS;
    refill_jump_from = -1;
    refill_restart = 1'b1;
    video_live = 0;
    @(posedge clk_core);
    @(posedge clk_core);
    data_cycles.delete();
    if (score_next > resume * DATA_BEATS)
      fail("scores of the interrupted spoke ran past its end");
    score_next = resume * DATA_BEATS;
    det_next = det_first[resume];
    @(negedge clk_core);
    if (read_busy)
      fail("the register read channel was busy at the end of the core reset");
    read_busy = 1'b1;
    read_now(ADDR_SPOKE_COUNT, data, response);
    read_busy = 1'b0;
    if (data !== 32'd0 || response !== OKAY)
      fail($sformatf("SPOKE_COUNT read in the first cycle after the core reset gave %08h response %0d", data, response));
  endtask

  // tests
  task automatic test_workload();
    real spoke_cycles;
    int lanes;
    group_start();
    start_case("workload");
    min_data_interval = 1000;
    max_latency = 0;
    wait_outputs(60000);
    group_end("workload scores and detections");
    group_start();
    check_count(n_spokes);
    read_expect(ADDR_STATUS, 32'((first_azimuth + n_spokes - 1) % 4096));
    group_end("workload spoke count and status");
    if (n_spokes > 2 && video_headers == n_spokes) begin
      spoke_cycles = real'(header_cycle[n_spokes - 1] - header_cycle[1]) / real'(n_spokes - 2);
      lanes = min_data_interval > 0 && min_data_interval <= 8 ? 8 / int'(min_data_interval) : 0;
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE spoke_cycles %0.1f", spoke_cycles);
      $display("FIGURE latency_cycles %0d", max_latency);
      // the sustained workload: from the first data beat, once the refill has primed the
      // ring buffer, to the last
      $display("FIGURE window_start_ns %0.3f", first_data_ns);
      $display("FIGURE window_end_ns %0.3f", last_data_ns);
    end else begin
      fail("the workload did not finish, so it gives no figures");
    end
  endtask

  // a detection stall lasts until the credits have stopped the video port for 400 cycles, by
  // which time the detection FIFO is full, and the backlog is counted as it drains
  task automatic detection_stall(output int backlog);
    longint stall_start;
    stall_start = core_cycle;
    det_stall_until = core_cycle + 30000;
    while (core_cycle - stall_start < 1500 || (core_cycle - last_video_cycle < 400 && core_cycle - stall_start < 20000))
      @(posedge clk_core);
    det_stall_until = core_cycle + 1;
    backlog = 0;
    repeat (16) begin
      @(posedge clk_core);
      if (det_tvalid && det_tready)
        backlog++;
      else if (backlog > 0)
        break;
    end
  endtask

  task automatic test_backpressure();
    int backlog;
    int backlog_most;
    group_start();
    start_case("workload", 15, 65);
    // a stray header inside a video spoke and inside a refill spoke, both to be dropped
    video_insert_at = 5 * SPOKE_BEATS + 300;
    refill_insert_at = 20 * SPOKE_BEATS + 100;
    backlog_most = 0;
    fork
      begin
        while (checking) begin
          cycles($urandom_range(300, 900));
          score_stall_until = core_cycle + $urandom_range(20, 120);
        end
      end
      begin
        while (checking) begin
          cycles($urandom_range(1000, 3000));
          detection_stall(backlog);
          if (backlog > backlog_most)
            backlog_most = backlog;
        end
      end
    join_none
    wait_outputs(160000);
    stop_traffic();
    $display("at most %0d detections left back to back after a detection stall", backlog_most);
    if (backlog_most < 9)
      fail("the detection FIFO and its output register were never seen full");
    group_end("backpressure scores and detections");
    group_start();
    if (video_insert_at >= 0 || refill_insert_at >= 0)
      fail("a stray header was never taken");
    read_expect(ADDR_STATUS, 32'h0004_0000, 32'h0007_0000);
    check_count(n_spokes);
    group_end("stray headers dropped and flagged");
  endtask

  task automatic test_late_refill();
    logic [31:0] data;
    logic [1:0] response;
    group_start();
    start_case("short");
    refill_on = 1'b0;
    while (video_headers == 0)
      @(posedge clk_core);
    axil_read(ADDR_STATUS, data, response);
    $display("STATUS %08h read %0d cycles after the header", data, read_done_cycle - header_cycle[0]);
    if (data[17:16] !== 2'b01)
      fail($sformatf("STATUS %08h just after the header with no refill: expected waiting for window and no spoke active", data));
    cycles(600);
    axil_read(ADDR_STATUS, data, response);
    if (data[17:16] !== 2'b01 || video_live != DATA_BEATS)
      fail($sformatf("STATUS %08h with the header taken and no refill: expected waiting for window, no spoke active, no data beat taken", data));
    refill_pause = 700;
    refill_pause_from = 16 * SPOKE_BEATS;
    refill_on = 1'b1;
    while (!(video_headers == 1 && video_live == DATA_BEATS / 2))
      @(posedge clk_core);
    axil_read(ADDR_STATUS, data, response);
    if (data[17:16] !== 2'b10)
      fail($sformatf("STATUS %08h in mid-spoke: expected spoke active and not waiting", data));
    wait_outputs(60000);
    stop_traffic();
    group_end("late refill");
  endtask

  task automatic test_directed();
    string names [4];
    names = '{"band_edge", "range_ends", "config_switch", "geometry"};
    foreach (names[i]) begin
      group_start();
      if (i > 0) begin
        stop_traffic();
        core_reset(6);
        cycles(4);
      end
      start_case(names[i]);
      wait_outputs(40000);
      group_end(names[i]);
    end
    stop_traffic();
  endtask

  task automatic test_reset_core();
    int reset_spoke;
    int backlog;
    group_start();
    start_case("workload");
    // first reset while a refill spoke is half written
    reset_spoke = 2;
    while (!(video_headers == reset_spoke + 1 && video_live < 400 && refill_index % SPOKE_BEATS >= 300 && refill_index % SPOKE_BEATS < 480))
      @(posedge clk_core);
    $display("core reset at refill beat %0d of refill spoke %0d, video spoke %0d beat %0d",
             refill_index % SPOKE_BEATS - 1, refill_index / SPOKE_BEATS, reset_spoke, DATA_BEATS - video_live);
    core_reset_resume(reset_spoke + 1, 5);
    group_end("core reset in mid-refill");

    // second reset at data beat 200
    group_start();
    reset_spoke = 5;
    video_stop = (reset_spoke + 3) * SPOKE_BEATS;
    while (!(video_headers == reset_spoke + 1 && video_live == DATA_BEATS - 200))
      @(posedge clk_core);
    $display("core reset at video spoke %0d beat 200", reset_spoke);
    core_reset_resume(reset_spoke + 1, 4);
    score_end = (reset_spoke + 3) * DATA_BEATS;
    det_end = det_first[reset_spoke + 3];

    // The reset came while bands of the spoke were in flight. The detection credits start
    // again from none reserved, so a detection stall fills the detection FIFO and its
    // output register, all nine places, before the video port stops. The stall begins once
    // data beats of the resumed spoke flow, after the refill has primed its window.
    while (!(video_live > 0 && video_live < DATA_BEATS - 8))
      @(posedge clk_core);
    detection_stall(backlog);
    $display("after the core reset, %0d detections left back to back after a detection stall (video beat %0d of %0d, cycle %0d)",
             backlog, video_index, video_stop, core_cycle);
    if (backlog < 9)
      fail($sformatf("after the core reset the detection FIFO and its output register held %0d detections, not 9, when the credits stopped the video port",
                     backlog));
    wait_outputs(30000);
    check_count(2);
    stop_traffic();
    group_end("core reset at a data beat, resume after the dropped beats, full detection FIFO after a stall");
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [1:0] response;
    int reset_spoke;
    reset_spoke = -1;
    load_case("short");
    for (int s = 1; s < n_spokes && reset_spoke < 0; s++) begin
      if (config_mem[s][15:0] == {THRESHOLD_DEFAULT[7:0], DECAY_DEFAULT[7:0]}) begin
        reset_spoke = s - 1;
        for (int i = 0; i < 8; i++)
          if (llr_mem[8 * s + i] != llr_default(i))
            reset_spoke = -1;
      end
    end
    if (reset_spoke < 0) begin
      fail("case short has no spoke with the default values, so the register reset cannot be checked");
      return;
    end
    group_start();
    poison_spoke = reset_spoke + 1;
    start_case("short");
    while (!(video_headers == reset_spoke + 1 && config_done == reset_spoke + 2 && video_live <= DATA_BEATS - 200))
      @(posedge clk_core);
    video_header_limit = reset_spoke + 1;
    $display("register reset at video spoke %0d beat %0d, after spoke %0d's values were written", reset_spoke,
             DATA_BEATS - video_live, reset_spoke + 1);
    reg_reset(4);
    poison_spoke = -1;

    // first cycle after the release
    @(posedge clk_reg);
    @(posedge clk_reg);
    @(negedge clk_core);
    read_busy = 1'b1;
    read_now(ADDR_DECAY, data, response);
    read_busy = 1'b0;
    if (data !== DECAY_DEFAULT || response !== OKAY)
      fail($sformatf("DECAY read in the first cycle after the register reset gave %08h response %0d", data, response));
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
    for (int i = 0; i < 8; i++)
      read_expect(ADDR_LLR + 12'(4 * i), llr_default(i));
    if (video_headers != reset_spoke + 1)
      fail("the next header went before the defaults were read back");
    video_header_limit = n_spokes;
    wait_outputs(40000);
    check_count(n_spokes);
    stop_traffic();
    group_end("register reset in mid-traffic, defaults at the next header");
  endtask

  // one reset of the given kind (0 core, 1 register, 2 both, 3 both with the register domain released first) at minimum length
  task automatic minimum_reset(input int kind);
    logic [31:0] data;
    logic [1:0] response;
    int last_step;
    last_step = kind == 0 ? 2 : kind == 3 ? 6 : 4;
    to_reg_drive_point();
    if (kind != 1)
      rst_core_n = 1'b0;
    if (kind != 0)
      rst_reg_n = 1'b0;
    config_epoch++;
    for (int step = 1; step <= last_step; step++) begin
      to_reg_drive_point();
      if (step == 2 && kind != 3)
        rst_core_n = 1'b1;
      if (step == 4)
        rst_reg_n = 1'b1;
      if (step == 6)
        rst_core_n = 1'b1;
    end

    // first cycle after the last release
    if (kind == 0 || kind == 3) begin
      @(posedge clk_core);
      @(posedge clk_core);
    end else begin
      @(posedge clk_reg);
      @(posedge clk_reg);
    end
    @(negedge clk_core);
    if (read_busy)
      fail("the register read channel was busy at the end of the reset");
    read_busy = 1'b1;
    read_now(kind == 0 || kind == 3 ? ADDR_SPOKE_COUNT : ADDR_DECAY, data, response);
    read_busy = 1'b0;
    if (response !== OKAY || data !== (kind == 0 || kind == 3 ? 32'd0 : DECAY_DEFAULT))
      fail($sformatf("first read after reset kind %0d gave %08h response %0d", kind, data, response));
  endtask

  task automatic test_reset_both();
    logic [1:0] response;
    int stop_point;
    string kinds [4];
    kinds = '{"core", "register", "both", "both, register first"};

    // random start states
    for (int kind = 0; kind < 4; kind++) begin
      group_start();
      stop_point = $urandom_range(50, 9000);
      start_case("short", 10, 80);
      cycles(stop_point);
      checking = 1'b0;
      minimum_reset(kind);
      stop_traffic();
      both_resets();
      group_end($sformatf("minimum %s reset after %0d cycles of traffic", kinds[kind], stop_point));
    end

    // a DECAY write and a header transfer in each relative cycle, with the resets arriving there too
    group_start();
    load_case("short");
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        video_index = 0;
        video_stop = 1;
        video_headers = 0;
        video_header_limit = 1;
        config_done = 1;
        to_reg_drive_point();
        fork
          begin
            write_busy = 1'b1;
            write_now(ADDR_DECAY, 32'h55, 4'hF, response);
            write_busy = 1'b0;
          end
          begin
            repeat (offset) @(negedge clk_core);
            video_on = 1'b1;
            @(negedge clk_core);
            if (kind != 1)
              rst_core_n = 1'b0;
            if (kind != 0)
              rst_reg_n = 1'b0;
            repeat (4) @(negedge clk_core);
            rst_core_n = 1'b1;
            repeat (4) @(negedge clk_core);
            rst_reg_n = 1'b1;
          end
        join
        video_on = 1'b0;
        cycles(4);
        $display("reset kind %0d, offset %0d: header taken at cycle %0d, DECAY write taken at cycle %0d, core reset net from cycle %0d",
                 kind, offset, video_headers > 0 ? header_cycle[0] : -1, write_effect_edge < 0 ? -1 : 2 * write_effect_edge,
                 kind == 1 ? -1 : core_assert_cycle);
        if (kind == 0) begin
          read_expect(ADDR_STATUS, 32'h0, 32'h0007_0000);
          read_expect(ADDR_DECAY, 32'h55);
        end else begin
          read_expect(ADDR_DECAY, DECAY_DEFAULT);
        end
        both_resets();
      end
    end
    group_end("resets across a register write and a header transfer");

    // afterwards a case must come out right
    group_start();
    start_case("short");
    wait_outputs(40000);
    check_count(n_spokes);
    stop_traffic();
    group_end("short case after the resets");
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] llr [8];
    logic [1:0] response;
    logic [1:0] write_response;
    logic [11:0] unmapped [5];

    group_start();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_DECAY, DECAY_DEFAULT);
    read_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
    read_expect(ADDR_BIST_CTRL, 32'h0);
    read_expect(ADDR_BIST_STATUS, 32'h0);
    read_expect(ADDR_SPOKE_COUNT, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    for (int i = 0; i < 8; i++)
      read_expect(ADDR_LLR + 12'(4 * i), llr_default(i));
    group_end("register reset values");

    group_start();
    write_expect(ADDR_DECAY, 32'hFFFF_FF5A, 4'hF, OKAY);
    read_expect(ADDR_DECAY, 32'h5A);
    write_expect(ADDR_THRESHOLD, 32'h1234_5678, 4'hF, OKAY);
    read_expect(ADDR_THRESHOLD, 32'h78);
    write_expect(ADDR_DECAY, 32'h0000_0011, 4'hE, OKAY);
    read_expect(ADDR_DECAY, 32'h5A);
    write_expect(ADDR_DECAY, 32'h0000_0011, 4'h0, OKAY);
    read_expect(ADDR_DECAY, 32'h5A);
    for (int i = 0; i < 8; i++) begin
      llr[i] = $urandom();
      write_expect(ADDR_LLR + 12'(4 * i), llr[i], 4'hF, OKAY);
    end
    for (int i = 0; i < 8; i++)
      read_expect(ADDR_LLR + 12'(4 * i), llr[i]);
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = $urandom();
      write_expect(ADDR_LLR + 12'(4 * (strobe % 8)), data, 4'(strobe), OKAY);
      for (int j = 0; j < 4; j++)
        if (strobe[j])
          llr[strobe % 8][8 * j +: 8] = data[8 * j +: 8];
      read_expect(ADDR_LLR + 12'(4 * (strobe % 8)), llr[strobe % 8]);
    end
    read_expect(ADDR_DECAY | 12'h3, 32'h5A);
    write_expect(ADDR_THRESHOLD | 12'h2, 32'h33, 4'hF, OKAY);
    read_expect(ADDR_THRESHOLD, 32'h33);
    group_end("write and read back with strobes");

    group_start();
    axil_write(ADDR_LLR + 12'h4, 32'hA1B2_C3D4, 4'hF, response, 1);
    llr[1] = 32'hA1B2_C3D4;
    if (response !== OKAY)
      fail("write with the address first was not OKAY");
    axil_write(ADDR_LLR + 12'h8, 32'h0102_0304, 4'hF, response, 2);
    llr[2] = 32'h0102_0304;
    if (response !== OKAY)
      fail("write with the data first was not OKAY");
    read_expect(ADDR_LLR + 12'h4, llr[1]);
    read_expect(ADDR_LLR + 12'h8, llr[2]);
    group_end("address and data in either order");

    group_start();
    write_expect(ADDR_ID, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(ADDR_SPOKE_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_BIST_STATUS, 32'h0);
    read_expect(ADDR_SPOKE_COUNT, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    write_expect(ADDR_BIST_CTRL, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_BIST_CTRL, 32'h1, 4'hE, OKAY);
    read_expect(ADDR_BIST_CTRL, 32'h0);
    read_expect(ADDR_BIST_STATUS, 32'h0);
    group_end("read-only registers");

    group_start();
    unmapped = '{12'h01C, 12'h03C, 12'h060, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
    end
    read_expect(ADDR_DECAY, 32'h5A);
    read_expect(ADDR_THRESHOLD, 32'h33);
    for (int i = 0; i < 8; i++)
      read_expect(ADDR_LLR + 12'(4 * i), llr[i]);
    group_end("unmapped addresses");

    // read and write of one register in one cycle
    group_start();
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = trial == 0 ? 32'h33 : 32'(8'(trial * 17 + 1));
      new_value = 32'(8'(trial * 17 + 2 + 8'h40));
      write_expect(ADDR_THRESHOLD, old_value, 4'hF, OKAY);
      while (read_busy || write_busy)
        @(posedge clk_reg);
      read_busy = 1'b1;
      write_busy = 1'b1;
      to_reg_drive_point();
      fork
        write_now(ADDR_THRESHOLD, new_value, 4'hF, write_response);
        read_now(ADDR_THRESHOLD, data, response);
      join
      read_busy = 1'b0;
      write_busy = 1'b0;
      expected = write_effect_edge < read_accept_edge ? new_value : old_value;
      $display("read accepted at clk_reg edge %0d, write taken at edge %0d", read_accept_edge, write_effect_edge);
      if (data !== expected || response !== OKAY || write_response !== OKAY)
        fail($sformatf("read of THRESHOLD during its write gave %08h, expected %08h", data, expected));
      read_expect(ADDR_THRESHOLD, new_value);
    end
    group_end("read and write of one register in one cycle");

    // core-domain accesses during a core reset
    group_start();
    fork
      core_reset(40);
      begin
        cycles(8);
        axil_read(ADDR_DECAY, data, response);
        if (data !== 32'h5A || response !== OKAY || core_stage2)
          fail("a register-domain read during a core reset did not complete within the reset");
        axil_read(ADDR_SPOKE_COUNT, data, response);
        if (data !== 32'h0 || response !== OKAY)
          fail($sformatf("SPOKE_COUNT read during a core reset gave %08h response %0d", data, response));
        if (read_done_cycle <= core_release_cycle || core_release_cycle < core_assert_cycle)
          fail("SPOKE_COUNT read during a core reset completed before the reset ended");
      end
    join
    cycles(8);
    fork
      core_reset(40);
      begin
        cycles(8);
        axil_write(ADDR_BIST_CTRL, 32'h1, 4'hF, response);
        if (response !== OKAY)
          fail("BIST start during a core reset was not OKAY");
        if (write_done_cycle <= core_release_cycle || core_release_cycle < core_assert_cycle)
          fail("BIST start during a core reset completed before the reset ended");
      end
    join
    read_expect(ADDR_BIST_STATUS, 32'h0002_0000, 32'h0003_0000);
    wait_bist_done(20000, data);
    if (data !== 32'h0001_0000)
      fail($sformatf("BIST requested during a core reset ended with BIST_STATUS %08h", data));
    group_end("core-domain access and BIST start during a core reset");

    // core-domain reads that meet the assertion of the core reset net, at each offset in
    // core cycles between the read's start and the reset's, both clock phases included
    group_start();
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          repeat (offset) @(negedge clk_core);
          core_reset(8);
        end
        axil_read(ADDR_SPOKE_COUNT, data, response);
      join
      if (response !== OKAY)
        fail($sformatf("SPOKE_COUNT read meeting a core reset at offset %0d: response %0d", offset, response));
      cycles(8);
    end
    group_end("core-domain reads meeting the assertion of a core reset");
  endtask

  longint bist_done_cycle;

  task automatic wait_bist_done(input int timeout, output logic [31:0] status);
    logic [1:0] response;
    longint start;
    start = core_cycle;
    status = '0;
    forever begin
      axil_read(ADDR_BIST_STATUS, status, response);
      if (status[16] && !status[17])
        break;
      if (core_cycle - start > timeout) begin
        fail($sformatf("BIST did not end, BIST_STATUS %08h", status));
        break;
      end
      repeat (16) @(posedge clk_reg);
    end
    bist_done_cycle = core_cycle;
  endtask

  task automatic test_bist();
    logic [31:0] status;
    longint start;
    longint idle_length;
    longint busy_length;
    longint spoke_end;
    longint ready_seen;
    int header_count;
    string banks;
    logic [1:0] response;
    int reset_offsets [6] = '{260, 1030, 2050, 3070, 4100, 4870};

    // idle BIST
    group_start();
    start = core_cycle;
    write_expect(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h0002_0000, 32'h0003_0000);
    wait_bist_done(20000, status);
    idle_length = bist_done_cycle - start;
    banks = "";
    for (int b = 0; b < 16; b++)
      banks = {banks, status[b] ? " fail" : " pass"};
    $display("BIST banks 0 to 15:%s, done %0b, busy %0b, %0d cycles", banks, status[16], status[17], idle_length);
    if (status !== 32'h0001_0000)
      fail($sformatf("BIST on good banks ended with BIST_STATUS %08h", status));
    group_end("memory BIST, every bank");

    // a second request while busy is ignored
    group_start();
    start = core_cycle;
    write_expect(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
    cycles(int'(idle_length / 2));
    write_expect(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
    wait_bist_done(20000, status);
    busy_length = bist_done_cycle - start;
    if (status !== 32'h0001_0000 || busy_length > idle_length + idle_length / 8)
      fail($sformatf("BIST with a second request took %0d cycles against %0d, BIST_STATUS %08h", busy_length, idle_length, status));
    group_end("BIST request while busy");

    // BIST requested in mid-spoke
    group_start();
    start_case("short");
    while (!(video_headers == 2 && video_live == DATA_BEATS - 100))
      @(posedge clk_core);
    ready_rules_on = 1'b0;
    write_expect(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
    header_count = video_headers;
    start = core_cycle;
    while (score_next < 2 * DATA_BEATS) begin
      @(posedge clk_core);
      if (core_cycle - start > 60000) begin
        fail("the spoke in progress did not complete after the BIST request");
        break;
      end
    end
    spoke_end = core_cycle;
    ready_seen = -1;

    // the restart is set up while BIST holds the refill source still, since the core takes
    // the held beat as soon as BIST ends
    cycles(32);
    if (refill_index % SPOKE_BEATS == 0)
      refill_jump_from = refill_index + SPOKE_BEATS;
    else if (refill_index % SPOKE_BEATS < SPOKE_BEATS - 20)
      refill_jump_from = refill_index + 20;
    else
      refill_jump_from = (refill_index / SPOKE_BEATS + 1) * SPOKE_BEATS;
    refill_jump_to = 2 * SPOKE_BEATS;
    refill_live = 0;
    $display("refill source at beat %0d of refill spoke %0d during BIST, restarting after %0d beats",
             refill_index % SPOKE_BEATS, refill_index / SPOKE_BEATS, refill_jump_from - refill_index);
    fork
      wait_bist_done(30000, status);
      begin
        while (bist_done_cycle < spoke_end) begin
          @(posedge clk_core);
          if ((video_tready || refill_tready) && ready_seen < 0 && core_cycle > spoke_end + 16)
            ready_seen = core_cycle;
        end
      end
    join
    if (ready_seen >= 0 && ready_seen < bist_done_cycle - 200)
      fail($sformatf("a stream was ready at cycle %0d while BIST ran (it ended by cycle %0d)", ready_seen, bist_done_cycle));
    // the BIST took idle_length cycles when idle, less the polling and request time
    if (video_headers > header_count && header_cycle[header_count] < spoke_end + idle_length - 200)
      fail($sformatf("a video header was taken at cycle %0d while BIST was pending or running (spoke end %0d, BIST %0d cycles)",
                     header_cycle[header_count], spoke_end, idle_length));
    if (status !== 32'h0001_0000)
      fail($sformatf("BIST in mid-traffic ended with BIST_STATUS %08h", status));
    if (det_next != det_first[2])
      fail("detections of the spoke in progress did not all come out before the BIST result");

    ready_rules_on = 1'b1;
    data_cycles.delete();
    wait_outputs(60000);
    check_count(n_spokes);
    stop_traffic();
    group_end("BIST requested in mid-spoke, traffic resumed");

    // A core reset in the middle of each March C- element, counted from the request: the
    // reset clears the BIST state and status, so BIST_STATUS reads zero after the release,
    // also once any compare that was under way would have reached the fail bits, and the
    // next BIST passes. The banks keep the word of their last read through the reset; in
    // the r1 elements that is the all-one word.
    group_start();
    foreach (reset_offsets[i]) begin
      write_expect(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
      cycles(reset_offsets[i]);
      axil_read(ADDR_BIST_STATUS, status, response);
      if (status[17:16] !== 2'b10)
        fail($sformatf("BIST_STATUS %08h %0d cycles after the request, before the core reset: expected busy", status,
                       reset_offsets[i]));
      core_reset(4);
      cycles(4);
      read_expect(ADDR_BIST_STATUS, 32'h0);
      cycles(32);
      read_expect(ADDR_BIST_STATUS, 32'h0);
    end
    write_expect(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
    wait_bist_done(20000, status);
    if (status !== 32'h0001_0000)
      fail($sformatf("BIST after the core resets ended with BIST_STATUS %08h", status));
    group_end("core reset in each March C- element: BIST status cleared, next BIST passes");
  endtask

  // stop both functional clocks low, change a test pin, and run them again
  task automatic set_test_pins(input bit mode, input bit enable);
    @(negedge clk_reg);
    functional_clocks_on = 1'b0;
    @(negedge clk_core);
    #20.0;
    test_mode = mode;
    #20.0;
    scan_en = enable;
    #20.0;
    functional_clocks_on = 1'b1;
  endtask

  task automatic test_shift();
    int toggles;
    longint start;
    logic [159:0] held;
    group_start();

    // a full score FIFO with score_tready low, so that its registers move in shift
    start_case("short");
    start = core_cycle;
    while (score_next < 64 && core_cycle - start < 20000)
      @(posedge clk_core);
    if (score_next < 64)
      fail("no score beats left before shift");
    score_stall_until = core_cycle + 1000000;
    cycles(64);
    stop_traffic();

    // group 0 takes clk_test edges 1, 5, 9 and so on after scan_en rises
    @(negedge clk_reg);
    functional_clocks_on = 1'b0;
    @(negedge clk_core);
    #20.0;
    test_mode = 1'b1;
    #20.0;
    scan_en = 1'b1;
    shift_first_rise = test_clock_rises + 1;
    score_tready = 1'b1;
    #20.0;
    scan_phase_seen = 1'b1;
    scan_phase_changes = 0;
    scan_phase_gaps_wrong = 0;
    scan_phase_edges_wrong = 0;
    group_changes = '{default: 0};
    group_changes_off = '{default: 0};
    group_watch_on = 1'b1;
    run_test_clock(48);
    #20.0;
    group_watch_on = 1'b0;

    // with test_mode low the root muxes select the functional clocks whatever scan_en is
    test_mode = 1'b0;
    #20.0;
    held = all_outputs();
    toggles = scan_phase_changes;
    run_test_clock(8);
    #20.0;
    if (all_outputs() !== held || scan_phase_changes != toggles)
      fail("an output changed on clk_test with test_mode low and scan_en high");
    scan_en = 1'b0;
    #20.0;

    // the port registers were shifted, so a beat held before shift is not owed
    score_stall_until = 0;
    score_waiting = 1'b0;
    det_waiting = 1'b0;
    toggles = scan_phase_changes;
    $display("scan_phase changed %0d times in 48 clk_test cycles", toggles);
    if (toggles != 12 || scan_phase_gaps_wrong != 0 || scan_phase_edges_wrong != 0)
      fail($sformatf("scan_phase changed %0d times in 48 clk_test cycles, %0d times not four cycles after the last, %0d times off edges 1, 5, 9 and so on",
                     toggles, scan_phase_gaps_wrong, scan_phase_edges_wrong));
    $display("score and AXI4-Lite outputs changed in shift %0d, %0d, %0d and %0d times for groups 0 to 3",
             group_changes[0], group_changes[1], group_changes[2], group_changes[3]);
    for (int group = 0; group < 4; group++) begin
      if (group_changes[group] == 0)
        fail($sformatf("outputs of group %0d never changed in shift", group));
      if (group_changes_off[group] != 0)
        fail($sformatf("outputs of group %0d changed %0d times off edges %0d, %0d, %0d and so on",
                       group, group_changes_off[group], group + 1, group + 5, group + 9));
    end
    functional_clocks_on = 1'b1;
    group_end("shift clocks, scan_phase and group order");

    // back to functional mode; the register domain shifted as well, so both domains are reset
    group_start();
    cycles(4);
    both_resets();
    start_case("short");
    wait_outputs(40000);
    start = core_cycle;
    while (refill_index < n_refill && core_cycle - start < 20000)
      @(posedge clk_core);
    stop_traffic();
    if (refill_index < n_refill)
      fail("the refill source did not finish the short case");
    group_end("short case after shift");

    // a refill of spokes first + 2 to first + 4 in capture carries all-one words that the banks
    // must not take, so a repeat of video spoke first + 3 in func still scores as in the short case
    group_start();
    for (int spoke = 9; spoke <= 11; spoke++)
      for (int beat = 1; beat < SPOKE_BEATS; beat++)
        refill_mem[spoke * SPOKE_BEATS + beat] = {4'b0, 64'hFFFF_FFFF_FFFF_FFFF};
    set_test_pins(1'b1, 1'b0);
    cycles(4);
    refill_index = 9 * SPOKE_BEATS;
    refill_stop = 12 * SPOKE_BEATS;
    refill_live = 0;
    refill_restart = 1'b1;
    refill_on = 1'b1;
    start = core_cycle;
    while (refill_index < refill_stop && core_cycle - start < 4000)
      @(posedge clk_core);
    if (refill_index < refill_stop)
      fail($sformatf("the refill in capture stopped at beat %0d of spoke %0d", refill_index % SPOKE_BEATS, refill_index / SPOKE_BEATS));
    cycles(16);
    @(negedge clk_core);
    refill_on = 1'b0;
    set_test_pins(1'b0, 1'b0);
    cycles(4);
    video_index = 3 * SPOKE_BEATS;
    video_stop = 4 * SPOKE_BEATS;
    video_headers = 3;
    video_header_limit = n_spokes;
    video_live = 0;
    config_done = 3;
    config_epoch++;
    data_cycles.delete();
    score_next = 3 * DATA_BEATS;
    score_end = 4 * DATA_BEATS;
    det_next = det_first[3];
    det_end = det_first[4];
    checking = 1'b1;
    config_on = 1'b1;
    video_on = 1'b1;
    wait_outputs(20000);
    stop_traffic();
    group_end("banks unchanged by a refill in capture");
  endtask

  // Two loads of pseudo-random bits into every chain, all four groups shifting at 25 MHz
  // from clk_test at 100 MHz with the functional clocks stopped low and both resets held
  // high. The first load replaces the chains' reset values; the second, one full load of
  // the longest chain (402 flops) and more, is the power window of the shift case.
  localparam int LOAD_EDGES = 410;

  task automatic test_scan_load();
    int edge_index;
    int group;
    realtime window_start_ns;
    realtime window_end_ns;
    group_start();
    @(negedge clk_reg);
    functional_clocks_on = 1'b0;
    @(negedge clk_core);
    #20.0;
    test_mode = 1'b1;
    #20.0;
    scan_en = 1'b1;
    shift_first_rise = test_clock_rises + 1;
    #20.0;
    scan_phase_changes = 0;
    scan_phase_gaps_wrong = 0;
    scan_phase_edges_wrong = 0;
    group_changes = '{default: 0};
    group_changes_off = '{default: 0};
    group_watch_on = 1'b1;
    for (int load = 0; load < 2; load++) begin
      if (load == 1)
        window_start_ns = $realtime;
      for (int rise = 0; rise < 4 * LOAD_EDGES; rise++) begin
        // the group that takes the next rise gets new bits on its four chains, 5 ns ahead
        edge_index = test_clock_rises + 1 - shift_first_rise;
        group = edge_index % 4;
        scan_in[4 * group +: 4] = 4'($urandom);
        run_test_clock(1);
      end
    end
    window_end_ns = $realtime;
    #20.0;
    group_watch_on = 1'b0;
    $display("scan_phase changed %0d times in %0d clk_test cycles", scan_phase_changes, 8 * LOAD_EDGES);
    if (scan_phase_changes != 2 * LOAD_EDGES || scan_phase_gaps_wrong != 0 || scan_phase_edges_wrong != 0)
      fail($sformatf("scan_phase changed %0d times in %0d clk_test cycles, %0d times not four cycles after the last, %0d times off edges 1, 5, 9 and so on",
                     scan_phase_changes, 8 * LOAD_EDGES, scan_phase_gaps_wrong, scan_phase_edges_wrong));
    $display("score and AXI4-Lite outputs changed in shift %0d, %0d, %0d and %0d times for groups 0 to 3",
             group_changes[0], group_changes[1], group_changes[2], group_changes[3]);
    for (int group_index = 0; group_index < 4; group_index++)
      if (group_changes_off[group_index] != 0)
        fail($sformatf("outputs of group %0d changed %0d times off edges %0d, %0d, %0d and so on",
                       group_index, group_changes_off[group_index], group_index + 1, group_index + 5, group_index + 9));
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
    group_end("two scan loads of random bits, four groups staggered");
  endtask

  task automatic test_powerup_refill();
    logic [31:0] data;
    logic [1:0] response;
    logic [67:0] right_header;
    longint start;
    group_start();
    start_case("short");
    // the source starts inside a spoke it will never finish
    refill_index = 5 * SPOKE_BEATS + 213;
    refill_jump_from = 6 * SPOKE_BEATS;
    refill_jump_to = 0;
    refill_restart = 1'b1;
    wait_outputs(40000);
    read_expect(ADDR_STATUS, 32'h0, 32'h0007_0000);
    check_count(n_spokes);
    stop_traffic();
    group_end("refill out of phase after power-up");

    // the bank of spoke first - 7 first gets the spoke 16 before it, with the right data
    group_start();
    core_reset(6);
    cycles(4);
    @(posedge clk_core);
    start_case("short");
    right_header = refill_mem[0];
    refill_mem[0][11:0] = 12'(first_azimuth - 7 - 16);
    refill_stop = 15 * SPOKE_BEATS;
    start = core_cycle;
    while (refill_index < refill_stop && core_cycle - start < 20000)
      @(posedge clk_core);
    if (refill_index < refill_stop)
      fail($sformatf("the refill stopped at beat %0d of spoke %0d before the window was written", refill_index % SPOKE_BEATS, refill_index / SPOKE_BEATS));
    cycles(200);
    axil_read(ADDR_STATUS, data, response);
    if (data[17:16] !== 2'b01 || video_headers != 1 || video_live != DATA_BEATS)
      fail($sformatf("STATUS %08h with a window bank 16 spokes off: expected waiting for window, no spoke active, no data beat taken", data));

    // then the right spoke, and the refill goes on after the window
    @(posedge clk_core);
    refill_mem[0] = right_header;
    refill_index = 0;
    refill_jump_from = SPOKE_BEATS;
    refill_jump_to = 15 * SPOKE_BEATS;
    refill_stop = n_refill;
    refill_live = 0;
    refill_restart = 1'b1;
    wait_outputs(40000);
    check_count(n_spokes);
    stop_traffic();
    group_end("window bank 16 spokes off");
  endtask

  // watchdog
  initial begin
    #1.0;
    while (watchdog_cycles == 0 || core_cycle < watchdog_cycles)
      #1000.0;
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin
    int seed;
    errors = 0;
    core_cycle = 0;
    reg_cycle = 0;
    watchdog_cycles = 0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_stage1 = 1'b1;
    core_stage2 = 1'b1;
    reg_stage1 = 1'b1;
    reg_stage2 = 1'b1;
    core_release_cycle = 0;
    core_assert_cycle = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_test = 1'b0;
    test_clock_rises = 0;
    scan_phase_seen = 1'b0;
    scan_phase_changes = 0;
    group_watch_on = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    video_on = 1'b0;
    refill_on = 1'b0;
    config_on = 1'b0;
    checking = 1'b0;
    config_done = 0;
    config_epoch = 0;
    poison_spoke = -1;
    video_headers = 0;
    video_index = 0;
    video_live = 0;
    refill_index = 0;
    refill_jump_from = -1;
    refill_restart = 1'b0;
    refill_pause_count = 0;
    score_ready_percent = 100;
    det_ready_percent = 100;
    score_stall_until = 0;
    det_stall_until = -100;
    last_score_ready_low = 0;
    last_video_cycle = 0;
    min_data_interval = 1000;
    max_latency = 0;
    n_spokes = 0;
    n_video = 0;
    n_refill = 0;
    bist_done_cycle = 0;
    ready_rules_on = 1'b1;
    core_quiet = 0;
    score_waiting = 1'b0;
    det_waiting = 1'b0;
    refill_live = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // power-up reset of both domains
    repeat (6) @(negedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    cycles(4);
    scan_phase_seen = 1'b1;

    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "backpressure": begin
        watchdog_cycles = 160000;
        test_backpressure();
      end
      "late_refill": begin
        watchdog_cycles = 60000;
        test_late_refill();
      end
      "directed": begin
        watchdog_cycles = 120000;
        test_directed();
      end
      "reset_core": begin
        watchdog_cycles = 80000;
        test_reset_core();
      end
      "reset_reg": begin
        watchdog_cycles = 40000;
        test_reset_reg();
      end
      "reset_both": begin
        watchdog_cycles = 120000;
        test_reset_both();
      end
      "axil": begin
        watchdog_cycles = 40000;
        test_axil();
      end
      "bist": begin
        watchdog_cycles = 100000;
        test_bist();
      end
      "shift": begin
        watchdog_cycles = 40000;
        test_shift();
      end
      "powerup_refill": begin
        watchdog_cycles = 60000;
        test_powerup_refill();
      end
      // the functional clocks stop, so the watchdog, which counts clk_core cycles, cannot
      // end this run; its loops are of fixed length
      "scan_load": begin
        watchdog_cycles = 1000;
        test_scan_load();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
