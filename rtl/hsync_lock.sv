// The lock tracker applies its rules to the two samples of a beat in order (S7) and keeps
// its state in working registers that change over with the context. The beat's report,
// for its detected sample with the larger metric, is formed in the same cycle and goes
// straight into the report buffer, so report_valid and report_word are not registered here.
module hsync_lock
  import hsync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // scan_en is a common port of the pipeline units, and this one has no clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   advance,
  input  logic                   in_valid,
  input  logic [1:0]             detected,
  input  logic [METRIC_BITS-1:0] metric0,
  input  logic [METRIC_BITS-1:0] metric1,
  input  logic [COUNT_BITS-1:0]  index,
  input  logic [5:0]             carrier,
  input  logic [FRAME_BITS-1:0]  frame_length,
  input  logic                   changeover,
  input  logic [1:0]             changeover_source,
  // state_in[6] is the top bit of the miss count, always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [57:0]            state_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [57:0]            state_out,
  output logic                   report_valid,
  output logic [63:0]            report_word
);

  localparam logic [1:0] SOURCE_LOAD  = 2'd0;
  localparam logic [1:0] SOURCE_CLEAR = 2'd1;
  localparam logic [4:0] REFINE_START = 5'(REFINE_SAMPLES);

  // The miss count never holds 4, because the fourth miss returns to SEARCH, so the top
  // bit of its context field is always zero.
  typedef struct packed {
    logic [4:0]             refine;
    logic [METRIC_BITS-1:0] anchor;
    logic [COUNT_BITS-1:0]  expected;
    logic [1:0]             misses;
    logic [1:0]             hits;
    logic [1:0]             state;
  } tracker_t;

  tracker_t current;
  tracker_t after_first;
  tracker_t after_beat;

  logic [COUNT_BITS-1:0] index1;
  logic [COUNT_BITS-1:0] distance0;
  logic [COUNT_BITS-1:0] distance1;
  logic [COUNT_BITS-1:0] anchor0;
  logic [COUNT_BITS-1:0] anchor1;
  logic [COUNT_BITS-1:0] expected_plus_frame;
  logic                  window0;
  logic                  window1;
  logic                  past0;
  logic                  past1;
  logic                  closed0;
  logic                  report_second;

  // One sample of the tracker rules. The window flags come from d = n - E.
  function automatic tracker_t track(
    input tracker_t               now,
    input logic                   sample_detected,
    input logic [METRIC_BITS-1:0] metric,
    input logic [COUNT_BITS-1:0]  anchor_index,
    input logic [COUNT_BITS-1:0]  next_expected,
    input logic                   in_window,
    input logic                   window_passed
  );
    tracker_t next;
    next = now;
    if (now.state == LOCK_SEARCH) begin
      if (sample_detected) begin
        next.state    = LOCK_VERIFY;
        next.hits     = 2'd1;
        next.expected = anchor_index;
        next.anchor   = metric;
        next.refine   = REFINE_START;
      end
    end else if (now.refine != '0) begin
      next.refine = now.refine - 5'd1;
      if (sample_detected && metric > now.anchor) begin
        next.expected = anchor_index;
        next.anchor   = metric;
      end
    end else if (sample_detected && in_window) begin
      next.expected = anchor_index;
      next.anchor   = metric;
      next.refine   = REFINE_START;
      next.misses   = 2'd0;
      if (now.hits != 2'd3) begin
        next.hits = now.hits + 2'd1;
      end
      // only VERIFY holds two hits
      if (now.hits == 2'd2) begin
        next.state = LOCK_LOCKED;
      end
    end else if (window_passed) begin
      if (now.state == LOCK_VERIFY || now.misses == 2'd3) begin
        next.state  = LOCK_SEARCH;
        next.hits   = 2'd0;
        next.misses = 2'd0;
      end else begin
        next.misses   = now.misses + 2'd1;
        next.expected = next_expected;
      end
    end
    return next;
  endfunction

  // Indices and distances. A beat's first index is even, because a turn starts at a
  // multiple of 64.
  assign index1      = {index[COUNT_BITS-1:1], 1'b1};
  assign distance0   = index - current.expected;
  assign distance1   = index1 - current.expected;
  assign anchor0     = index + COUNT_BITS'(frame_length);
  assign anchor1     = index1 + COUNT_BITS'(frame_length);
  assign expected_plus_frame = current.expected + COUNT_BITS'(frame_length);

  assign window0 = ($signed(distance0) >= -WINDOW) && ($signed(distance0) <= WINDOW);
  assign window1 = ($signed(distance1) >= -WINDOW) && ($signed(distance1) <= WINDOW);
  assign past0   = $signed(distance0) > WINDOW;
  assign past1   = $signed(distance1) > WINDOW;

  // Both samples are judged against E as it stood at the start of the beat, which saves a
  // subtractor after the first sample's update. The result is the sample-by-sample one
  // because L >= 64: E runs at least L - 16 ahead during a refine period and a window
  // closes at d = 3, so once the first sample moves E, the second is far outside the new
  // window. Only a miss on the first sample is masked, since the old E would show the
  // second sample past the window as well.
  assign closed0 = (current.state != LOCK_SEARCH) && (current.refine == '0) && past0;

  assign after_first = track(current, detected[0], metric0, anchor0, expected_plus_frame,
                             window0, past0);
  assign after_beat  = track(after_first, detected[1], metric1, anchor1, expected_plus_frame,
                             window1 && !closed0, past1 && !closed0);

  // premises of the shortcut
  always_ff @(posedge clk) begin
    if (advance && in_valid && current.state != LOCK_SEARCH) begin
      assert (current.refine == '0 || $signed(distance1) < -WINDOW);
      assert (!closed0 || distance0 == COUNT_BITS'(WINDOW + 1));
    end
  end

  // working state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (advance && changeover) begin
      case (changeover_source)
        SOURCE_LOAD: begin
          current.state    <= state_in[1:0];
          current.hits     <= state_in[3:2];
          current.misses   <= state_in[5:4];
          current.expected <= state_in[38:7];
          current.anchor   <= state_in[52:39];
          current.refine   <= state_in[57:53];
        end
        SOURCE_CLEAR: begin
          current <= '0;
        end
        default: begin
        end
      endcase
    end else if (advance && in_valid) begin
      current <= after_beat;
    end
  end

  assign state_out = {current.refine, current.anchor, current.expected, 1'b0, current.misses,
                      current.hits, current.state};

  // report of the beat
  assign report_second = detected[1] && (!detected[0] || metric1 > metric0);
  assign report_valid  = in_valid && (detected != 2'b00);
  assign report_word   = {REPORT_DETECTION, carrier,
                          report_second ? index1 : index,
                          report_second ? metric1 : metric0,
                          after_beat.state, 8'd0};

endmodule
