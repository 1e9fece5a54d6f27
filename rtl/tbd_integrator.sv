module tbd_integrator #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        scan_phase,
  input  logic [63:0] video_tdata,
  input  logic        video_tvalid,
  input  logic        video_tuser,
  input  logic        video_tlast,
  output logic        video_tready,
  input  logic [63:0] refill_tdata,
  input  logic        refill_tvalid,
  input  logic        refill_tuser,
  input  logic        refill_tlast,
  output logic        refill_tready,
  output logic [63:0] score_tdata,
  output logic        score_tvalid,
  output logic        score_tlast,
  input  logic        score_tready,
  output logic [31:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  // scan groups, two bits per pair, lane or slice; the register domain is group 3.
  // The single units are placed to hold every group within 1.04 times the smallest, so the
  // table differs with the lane count.
  localparam bit          EIGHT = (LANES == 8);
  localparam logic [15:0] PAIR_GROUP = 16'b11_10_01_00_11_10_01_00;
  localparam logic [15:0] LANE_GROUP = 16'b11_10_01_00_11_10_01_00;
  localparam logic [7:0]  SCORE_SLICE_GROUP = 8'b11_10_01_00;
  localparam int          MERGE_GROUP = EIGHT ? 2 : 1;
  localparam int          ARRAY_GROUP = EIGHT ? 0 : 1;
  localparam int          PEAK_GROUP = 3;
  localparam int          SCORE_GROUP = 1;
  localparam int          DET_GROUP = EIGHT ? 0 : 3;
  localparam int          VIDEO_GROUP = EIGHT ? 3 : 2;
  localparam int          REFILL_GROUP = EIGHT ? 1 : 2;
  localparam int          WARP_GROUP = EIGHT ? 2 : 0;
  localparam int          CONTROL_GROUP = 0;
  localparam int          SLOT_GROUP = EIGHT ? 1 : 2;
  localparam int          SIDEBAND_GROUP = EIGHT ? 3 : 1;
  localparam int          MBIST_GROUP = EIGHT ? 1 : 0;

  logic               clk_core_root;
  logic               clk_reg_root;
  logic               clk_bank;
  logic [3:0]         clk_group;
  logic               clk_reg_group;
  logic               rst_n;
  logic               rst_reg_sync_n;

  logic               header_allowed;
  logic               data_allowed;
  logic               header_transfer;
  logic               data_transfer;
  logic [8:0]         port_index;
  logic               in_spoke;
  logic               header_valid;
  logic               data_valid;
  logic [63:0]        beat_data;
  logic [8:0]         beat_index;
  logic               video_framing_error;

  logic               refill_hold;
  logic               stream_restart;
  logic [15:0]        lock_mask;
  logic               write_valid;
  logic [3:0]         write_bank;
  logic [8:0]         write_address;
  logic [63:0]        write_data;
  logic               tag_open;
  logic               tag_close;
  logic [3:0]         tag_bank;
  logic [11:0]        tag_azimuth;
  logic               refill_framing_error;

  logic               warp_idle;
  logic               range_ready;
  logic signed [9:0]  range_shift;
  logic [6:0]         bands_ready;
  logic [255:0]       azimuth_shift;

  logic               read_valid;
  logic [10:0]        read_word;
  logic [15:0]        read_enable_mask;
  logic [15:0]        read_mask_own;
  logic [15:0]        read_mask_prev;
  logic [15:0]        read_mask_next;
  logic               tag_clear;
  logic [15:0]        tag_valid;
  logic [191:0]       tag_azimuths;
  logic               reduced_valid;
  logic [79:0]        reduced_word;

  logic               bist_enable;
  logic               bist_memory_enable;
  logic               bist_write;
  logic               bist_read;
  logic [8:0]         bist_address;
  logic               bist_background;
  logic               bist_compare;
  logic               bist_expect;
  logic [15:0]        bist_mismatch;
  logic               bist_start;
  logic               bist_finish;
  logic [15:0]        bist_fail;

  logic               word_preread;
  logic [8:0]         word_beat_index;
  logic               word_slot;
  logic [63:0]        word_amplitude;
  logic [5:0]         slot_offset;
  logic [15:0]        slot_decay;
  logic [511:0]       slot_llr;
  logic [15:0]        slot_threshold;
  logic [23:0]        slot_azimuth;

  logic               score_valid;
  logic [63:0]        score;
  logic [8:0]         score_index;
  logic               score_slot;
  logic               score_transfer;
  logic               detection_valid;
  logic [31:0]        detection;
  logic [3:0]         det_occupancy;

  logic [7:0]         decay;
  logic [7:0]         threshold;
  logic [255:0]       llr;
  logic               bist_request;
  logic               core_ready;
  logic [31:0]        spoke_count;
  logic [31:0]        status_word;
  logic [31:0]        bist_status;

  // chains are stitched by the flow
  assign scan_out = '0;

  // clocks and resets
  test_clocking clocks (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .clk_test      (clk_test),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .clk_core_root (clk_core_root),
    .clk_reg_root  (clk_reg_root),
    .clk_bank      (clk_bank),
    .clk_group     (clk_group),
    .clk_reg_group (clk_reg_group),
    .scan_phase    (scan_phase)
  );

  reset_sync core_reset (
    .clk         (clk_core_root),
    .test_mode   (test_mode),
    .reset_in_n  (rst_core_n),
    .reset_out_n (rst_n)
  );

  reset_sync reg_reset (
    .clk         (clk_reg_root),
    .test_mode   (test_mode),
    .reset_in_n  (rst_reg_n),
    .reset_out_n (rst_reg_sync_n)
  );

  // stream inputs
  video_in #(
    .GROUP (VIDEO_GROUP)
  ) video (
    .clk_group       (clk_group),
    .rst_n           (rst_n),
    .video_tdata     (video_tdata),
    .video_tvalid    (video_tvalid),
    .video_tuser     (video_tuser),
    .video_tready    (video_tready),
    .header_allowed  (header_allowed),
    .data_allowed    (data_allowed),
    .header_transfer (header_transfer),
    .data_transfer   (data_transfer),
    .port_index      (port_index),
    .in_spoke        (in_spoke),
    .header_valid    (header_valid),
    .data_valid      (data_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .framing_error   (video_framing_error)
  );

  refill_in #(
    .GROUP (REFILL_GROUP)
  ) refill (
    .clk_group     (clk_group),
    .rst_n         (rst_n),
    .refill_tdata  (refill_tdata),
    .refill_tvalid (refill_tvalid),
    .refill_tuser  (refill_tuser),
    .refill_tready (refill_tready),
    .hold          (refill_hold),
    .restart       (stream_restart),
    .lock_mask     (lock_mask),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .tag_open      (tag_open),
    .tag_close     (tag_close),
    .tag_bank      (tag_bank),
    .tag_azimuth   (tag_azimuth),
    .framing_error (refill_framing_error)
  );

  // spoke geometry
  warp #(
    .GROUP (WARP_GROUP)
  ) geometry (
    .clk_group     (clk_group),
    .rst_n         (rst_n),
    .start         (header_valid),
    .theta         (beat_data[11:0]),
    .psi           (beat_data[27:16]),
    .displacement  (beat_data[43:32]),
    .idle          (warp_idle),
    .range_ready   (range_ready),
    .range_shift   (range_shift),
    .bands_ready   (bands_ready),
    .azimuth_shift (azimuth_shift)
  );

  spoke_ctrl #(
    .LANES          (LANES),
    .GROUP          (CONTROL_GROUP),
    .SLOT_GROUP     (SLOT_GROUP),
    .SIDEBAND_GROUP (SIDEBAND_GROUP)
  ) control (
    .clk_group            (clk_group),
    .rst_n                (rst_n),
    .header_transfer      (header_transfer),
    .data_transfer        (data_transfer),
    .port_index           (port_index),
    .in_spoke             (in_spoke),
    .header_valid         (header_valid),
    .data_valid           (data_valid),
    .beat_data            (beat_data),
    .beat_index           (beat_index),
    .video_framing_error  (video_framing_error),
    .header_allowed       (header_allowed),
    .data_allowed         (data_allowed),
    .decay                (decay),
    .threshold            (threshold),
    .llr                  (llr),
    .bist_request         (bist_request),
    .warp_idle            (warp_idle),
    .range_ready          (range_ready),
    .range_shift          (range_shift),
    .bands_ready          (bands_ready),
    .azimuth_shift        (azimuth_shift),
    .tag_valid            (tag_valid),
    .tag_azimuths         (tag_azimuths),
    .read_valid           (read_valid),
    .read_word            (read_word),
    .read_enable_mask     (read_enable_mask),
    .read_mask_own        (read_mask_own),
    .read_mask_prev       (read_mask_prev),
    .read_mask_next       (read_mask_next),
    .tag_clear            (tag_clear),
    .tag_open             (tag_open),
    .refill_framing_error (refill_framing_error),
    .lock_mask            (lock_mask),
    .refill_hold          (refill_hold),
    .stream_restart       (stream_restart),
    .word_preread         (word_preread),
    .word_beat_index      (word_beat_index),
    .word_slot            (word_slot),
    .word_amplitude       (word_amplitude),
    .slot_offset          (slot_offset),
    .slot_decay           (slot_decay),
    .slot_llr             (slot_llr),
    .slot_threshold       (slot_threshold),
    .slot_azimuth         (slot_azimuth),
    .score_transfer       (score_transfer),
    .det_occupancy        (det_occupancy),
    .bist_start           (bist_start),
    .bist_finish          (bist_finish),
    .bist_fail            (bist_fail),
    .core_ready           (core_ready),
    .spoke_count          (spoke_count),
    .status_word          (status_word),
    .bist_status          (bist_status)
  );

  // banks and bank mux
  ring_buffer #(
    .PAIR_GROUP  (PAIR_GROUP),
    .MERGE_GROUP (MERGE_GROUP)
  ) ring (
    .clk_group          (clk_group),
    .clk_bank           (clk_bank),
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

  mbist memory_test (
    .clk                (clk_group[MBIST_GROUP]),
    .rst_n              (rst_n),
    .start              (bist_start),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch),
    .running            (),
    .finish             (bist_finish),
    .fail               (bist_fail)
  );

  // lanes and detection
  lane_array #(
    .LANES       (LANES),
    .LANE_GROUP  (LANE_GROUP),
    .ARRAY_GROUP (ARRAY_GROUP)
  ) lanes (
    .clk_group    (clk_group),
    .rst_n        (rst_n),
    .word_valid   (reduced_valid),
    .word         (reduced_word),
    .word_preread (word_preread),
    .beat_index   (word_beat_index),
    .beat_slot    (word_slot),
    .amplitude    (word_amplitude),
    .slot_offset  (slot_offset),
    .slot_decay   (slot_decay),
    .slot_llr     (slot_llr),
    .score_valid  (score_valid),
    .score        (score),
    .score_index  (score_index),
    .score_slot   (score_slot)
  );

  peak_detect #(
    .GROUP (PEAK_GROUP)
  ) peaks (
    .clk_group       (clk_group),
    .rst_n           (rst_n),
    .score_valid     (score_valid),
    .score           (score),
    .score_index     (score_index),
    .score_slot      (score_slot),
    .slot_threshold  (slot_threshold),
    .slot_azimuth    (slot_azimuth),
    .detection_valid (detection_valid),
    .detection       (detection)
  );

  // stream outputs
  score_out #(
    .SLICE_GROUP   (SCORE_SLICE_GROUP),
    .CONTROL_GROUP (SCORE_GROUP)
  ) scores (
    .clk_group    (clk_group),
    .rst_n        (rst_n),
    .score_valid  (score_valid),
    .score        (score),
    .score_index  (score_index),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tlast  (score_tlast),
    .score_tready (score_tready),
    .transfer     (score_transfer)
  );

  det_out #(
    .GROUP (DET_GROUP)
  ) detections (
    .clk_group       (clk_group),
    .rst_n           (rst_n),
    .detection_valid (detection_valid),
    .detection       (detection),
    .det_tdata       (det_tdata),
    .det_tvalid      (det_tvalid),
    .det_tlast       (det_tlast),
    .det_tready      (det_tready),
    .occupancy       (det_occupancy)
  );

  // register file
  axil_regs registers (
    .clk            (clk_reg_group),
    .rst_n          (rst_reg_sync_n),
    .s_axil_awaddr  (s_axil_awaddr),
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
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_ready     (core_ready),
    .bist_status    (bist_status),
    .spoke_count    (spoke_count),
    .status         (status_word),
    .decay          (decay),
    .threshold      (threshold),
    .llr            (llr),
    .bist_request   (bist_request)
  );

endmodule
