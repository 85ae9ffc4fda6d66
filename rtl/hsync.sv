// HSYNC top: units, SRAMs and ports
`ifdef HSYNC64
module hsync64
`else
module hsync
`endif
  import hsync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [39:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        bist_en,
  output logic        bist_ready,
  input  logic [2:0]  bist_sel,
  input  logic [ROW_BITS-1:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [63:0] bist_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // scan_in reaches the chains only once they are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The assertions sample the reset synchronously to stay quiet while it is low.
  /* verilator lint_off SYNCASYNCNET */
  logic                              rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic                              hold;
  logic                              advance;

  // input unit
  logic                              packet_start;
  logic                              packet_abort;
  logic                              packet_untouched;
  logic                              accept_enable;
  logic                              consume_enable;
  logic                              head_valid;
  logic [7:0]                        head_tuser;
  logic                              beat_valid;
  logic [39:0]                       beat_data;
  logic [1:0]                        beat_number;
  logic                              beat_last;
  logic                              beat_early;
  logic [6:0]                        packet_beats;
  logic                              packet_length_error;

  // lanes, history file and combiners
  logic                              lane_valid;
  logic [SEGMENTS*2*TAPS-1:0]        patterns;
  logic                              tail_load;
  logic [LANES-1:0][TAIL_BITS-1:0]   tail_in;
  logic [LANES-1:0][TAIL_BITS-1:0]   tail_out;
  logic [LANES-1:0]                  magnitude_valid;
  logic [LANES-1:0][SEGMENTS*MAG_BITS-1:0] magnitude;
  logic [LANES-1:0][ENTRY_BITS-1:0]  lane_entry;
  logic [LANES-1:0][MAG_BITS-1:0]    m2_old;
  logic [LANES-1:0][MAG_BITS-1:0]    m1_old;
  logic [LANES-1:0][MAG_BITS-1:0]    m0_old;
  logic [LANES-1:0]                  metric_valid;
  logic [LANES-1:0][METRIC_BITS-1:0] metric;
  logic                              history_start;
  logic [1:0]                        history_phase;
  logic [1:0]                        history_read_word;
  logic [SWAP_BITS-1:0]              history_read_data;
  logic                              history_write;
  logic                              history_keep;
  logic [1:0]                        history_write_word;
  logic [SWAP_BITS-1:0]              history_write_data;

  // detector, lock tracker and reports
  logic                              warm;
  logic [FACTOR_BITS-1:0]            factor;
  logic [FRAME_BITS-1:0]             frame_length;
  logic [COUNT_BITS-1:0]             index;
  logic [5:0]                        carrier;
  logic                              changeover;
  logic [1:0]                        changeover_source;
  logic [DETECTOR_STATE_BITS-1:0]    detector_state_in;
  logic [DETECTOR_STATE_BITS-1:0]    detector_state_out;
  logic [LOCK_STATE_BITS-1:0]        lock_state_in;
  logic [LOCK_STATE_BITS-1:0]        lock_state_out;
  logic                              detected_valid;
  logic [1:0]                        detected;
  logic [METRIC_BITS-1:0]            detected_metric0;
  logic [METRIC_BITS-1:0]            detected_metric1;
  logic                              report_valid;
  logic [63:0]                       report_word;
  logic                              engine_write;
  logic [63:0]                       engine_word;

  // SRAMs and BIST
  logic [SRAMS-1:0]                  sram_read;
  logic [SRAMS-1:0]                  sram_write;
  logic [SRAMS-1:0][ROW_BITS-1:0]    sram_address;
  logic [SRAMS-1:0][63:0]            sram_write_data;
  logic [SRAMS-1:0]                  sram_capture;
  logic [SRAMS-1:0][63:0]            sram_read_data;
  logic                              engine_idle;
  logic                              bist_request;
  logic                              bist_pins;
  logic [SRAMS-1:0]                  bist_read;
  logic [SRAMS-1:0]                  bist_write;
  logic [SRAMS-1:0]                  bist_capture;
  logic [ROW_BITS-1:0]               bist_address;
  logic [63:0]                       bist_write_data;

  hsync_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // every stage and the engine stop together while the report buffer is nearly full
  assign advance = ~hold;

  hsync_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .advance             (advance),
    .bist_en             (bist_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .packet_start        (packet_start),
    .packet_abort        (packet_abort),
    .accept_enable       (accept_enable),
    .consume_enable      (consume_enable),
    .head_valid          (head_valid),
    .head_tuser          (head_tuser),
    .packet_untouched    (packet_untouched),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_number         (beat_number),
    .beat_last           (beat_last),
    .beat_early          (beat_early),
    .packet_beats        (packet_beats),
    .packet_length_error (packet_length_error)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hsync_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n_sync),
      .scan_en   (scan_en),
      .advance   (advance),
      .in_valid  (lane_valid),
      .sample    (beat_data[2*SAMPLE_BITS*l +: 2*SAMPLE_BITS]),
      .patterns  (patterns),
      .tail_load (tail_load),
      .tail_in   (tail_in[l]),
      .tail_out  (tail_out[l]),
      .out_valid (magnitude_valid[l]),
      .magnitude (magnitude[l])
    );

    assign lane_entry[l] = magnitude[l][ENTRY_BITS-1:0];

    hsync_combiner u_combiner (
      .clk       (clk),
      .rst_n     (rst_n_sync),
      .scan_en   (scan_en),
      .advance   (advance),
      .in_valid  (magnitude_valid[l]),
      .m3        (magnitude[l][ENTRY_BITS +: MAG_BITS]),
      .m2_old    (m2_old[l]),
      .m1_old    (m1_old[l]),
      .m0_old    (m0_old[l]),
      .out_valid (metric_valid[l]),
      .metric    (metric[l])
    );
  end

  hsync_history u_history (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .advance    (advance),
    .start      (history_start),
    .phase      (history_phase),
    .lane_write (magnitude_valid[0]),
    .lane_entry (lane_entry),
    .m2_old     (m2_old),
    .m1_old     (m1_old),
    .m0_old     (m0_old),
    .read_word  (history_read_word),
    .read_data  (history_read_data),
    .swap_write (history_write),
    .swap_keep  (history_keep),
    .write_word (history_write_word),
    .write_data (history_write_data)
  );

  hsync_detector u_detector (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_valid          (metric_valid[0]),
    .metric0           (metric[0]),
    .metric1           (metric[1]),
    .warm              (warm),
    .factor            (factor),
    .changeover        (changeover),
    .changeover_source (changeover_source),
    .state_in          (detector_state_in),
    .state_out         (detector_state_out),
    .out_valid         (detected_valid),
    .detected          (detected),
    .metric0_q         (detected_metric0),
    .metric1_q         (detected_metric1)
  );

  hsync_lock u_lock (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_valid          (detected_valid),
    .detected          (detected),
    .metric0           (detected_metric0),
    .metric1           (detected_metric1),
    .index             (index),
    .carrier           (carrier),
    .frame_length      (frame_length),
    .changeover        (changeover),
    .changeover_source (changeover_source),
    .state_in          (lock_state_in),
    .state_out         (lock_state_out),
    .report_valid      (report_valid),
    .report_word       (report_word)
  );

  hsync_report u_report (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .advance         (advance),
    .detection_valid (report_valid),
    .detection_word  (report_word),
    .engine_write    (engine_write),
    .engine_word     (engine_word),
    .hold            (hold),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  hsync_swap u_swap (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .advance             (advance),
    .head_valid          (head_valid),
    .head_tuser          (head_tuser),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_number         (beat_number),
    .beat_last           (beat_last),
    .beat_early          (beat_early),
    .packet_beats        (packet_beats),
    .packet_length_error (packet_length_error),
    .packet_untouched    (packet_untouched),
    .packet_start        (packet_start),
    .packet_abort        (packet_abort),
    .accept_enable       (accept_enable),
    .consume_enable      (consume_enable),
    .lane_valid          (lane_valid),
    .patterns            (patterns),
    .tail_load           (tail_load),
    .tail_in             (tail_in),
    .tail_out            (tail_out),
    .history_start       (history_start),
    .history_phase       (history_phase),
    .history_read_word   (history_read_word),
    .history_read_data   (history_read_data),
    .history_write       (history_write),
    .history_keep        (history_keep),
    .history_write_word  (history_write_word),
    .history_write_data  (history_write_data),
    .metric_valid        (metric_valid[1]),
    .warm                (warm),
    .factor              (factor),
    .frame_length        (frame_length),
    .index               (index),
    .carrier             (carrier),
    .changeover          (changeover),
    .changeover_source   (changeover_source),
    .detector_state_in   (detector_state_in),
    .detector_state_out  (detector_state_out),
    .lock_state_in       (lock_state_in),
    .lock_state_out      (lock_state_out),
    .engine_write        (engine_write),
    .engine_word         (engine_word),
    .sram_read           (sram_read),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_write_data     (sram_write_data),
    .sram_capture        (sram_capture),
    .sram_read_data      (sram_read_data),
    .bist_request        (bist_request),
    .bist_clear          (bist_ready),
    .bist_pins           (bist_pins),
    .bist_read           (bist_read),
    .bist_write          (bist_write),
    .bist_capture        (bist_capture),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .idle                (engine_idle)
  );

  hsync_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .bist_en      (bist_en),
    .bist_ready   (bist_ready),
    .bist_sel     (bist_sel),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_rdata   (bist_rdata),
    .engine_idle  (engine_idle),
    .request      (bist_request),
    .pins         (bist_pins),
    .sram_read    (bist_read),
    .sram_write   (bist_write),
    .sram_capture (bist_capture),
    .address      (bist_address),
    .write_data   (bist_write_data),
    .read_data    (sram_read_data)
  );

  // SRAMs, found by these names in the floorplan
  hsync_sram u_sram0 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .capture    (sram_capture[0]),
    .read_data  (sram_read_data[0])
  );

  hsync_sram u_sram1 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .capture    (sram_capture[1]),
    .read_data  (sram_read_data[1])
  );

  hsync_sram u_sram2 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .capture    (sram_capture[2]),
    .read_data  (sram_read_data[2])
  );

  hsync_sram u_sram3 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .capture    (sram_capture[3]),
    .read_data  (sram_read_data[3])
  );

  hsync_sram u_sram4 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .capture    (sram_capture[4]),
    .read_data  (sram_read_data[4])
  );

  hsync_sram u_sram5 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .capture    (sram_capture[5]),
    .read_data  (sram_read_data[5])
  );

  hsync_sram u_sram6 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (sram_read[6]),
    .write      (sram_write[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[6]),
    .capture    (sram_capture[6]),
    .read_data  (sram_read_data[6])
  );

  // The chains are stitched in layout, which replaces this tie.
  assign scan_out = '0;

endmodule
