// A lane keeps its seven previous samples in a delay line (its tail), which with the
// sample in the input register give the eight taps x(n-14) to x(n). Each beat shifts the
// line, and a context load replaces it. The negated taps are formed here once for all
// four segment correlators.
module hsync_lane
  import hsync_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    advance,
  input  logic                                    in_valid,
  input  logic [2*SAMPLE_BITS-1:0]                sample,
  input  logic [SEGMENTS*2*TAPS-1:0]              patterns,
  input  logic                                    tail_load,
  input  logic [(TAPS-1)*2*SAMPLE_BITS-1:0]       tail_in,
  output logic [(TAPS-1)*2*SAMPLE_BITS-1:0]       tail_out,
  output logic                                    out_valid,
  output logic [SEGMENTS*MAG_BITS-1:0]            magnitude
);

  localparam int TAIL_SAMPLES = TAPS - 1;
  localparam int STAGES       = 4;

  logic [TAIL_SAMPLES-1:0][2*SAMPLE_BITS-1:0] tail;
  logic                                       tail_clk;
  logic [STAGES:1]                            valid;
  logic [STAGES:1]                            stage_enable;
  logic [STAGES:1]                            stage_clk;

  logic [2*SAMPLE_BITS-1:0]     tap [TAPS];
  logic signed [SAMPLE_BITS:0]  tap_real [TAPS];
  logic signed [SAMPLE_BITS:0]  tap_imag [TAPS];
  logic signed [SAMPLE_BITS:0]  tap_real_negated [TAPS];
  logic signed [SAMPLE_BITS:0]  tap_imag_negated [TAPS];

  // delay line
  hsync_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (advance & (in_valid | tail_load)),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (tail_load) begin
      tail <= tail_in;
    end else begin
      tail <= {tail[TAIL_SAMPLES-2:0], sample};
    end
  end

  assign tail_out = tail;

  // taps, oldest first
  always_comb begin
    for (int k = 0; k < TAPS - 1; k++) begin
      tap[k] = tail[TAPS-2-k];
    end
    tap[TAPS-1] = sample;
    for (int k = 0; k < TAPS; k++) begin
      tap_real[k]         = {tap[k][SAMPLE_BITS-1], tap[k][SAMPLE_BITS-1:0]};
      tap_imag[k]         = {tap[k][2*SAMPLE_BITS-1], tap[k][2*SAMPLE_BITS-1:SAMPLE_BITS]};
      tap_real_negated[k] = -tap_real[k];
      tap_imag_negated[k] = -tap_imag[k];
    end
  end

  // valid pipeline and stage clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign stage_enable = {valid[STAGES-1:1], in_valid} & {STAGES{advance}};
  assign out_valid    = valid[STAGES];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    hsync_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // segment correlators
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    hsync_correlator u_correlator (
      .rst_n            (rst_n),
      .stage1_clk       (stage_clk[1]),
      .stage2_clk       (stage_clk[2]),
      .stage3_clk       (stage_clk[3]),
      .stage4_clk       (stage_clk[4]),
      .tap_real         (tap_real),
      .tap_imag         (tap_imag),
      .tap_real_negated (tap_real_negated),
      .tap_imag_negated (tap_imag_negated),
      .pattern          (patterns[segment*2*TAPS +: 2*TAPS]),
      .magnitude        (magnitude[segment*MAG_BITS +: MAG_BITS])
    );
  end

endmodule
