// One segment correlator: eight pattern terms summed over S1 and S2, then the magnitude
module hsync_correlator
  import hsync_pkg::*;
(
  input  logic                          rst_n,
  input  logic                          stage1_clk,
  input  logic                          stage2_clk,
  input  logic                          stage3_clk,
  input  logic                          stage4_clk,
  input  logic signed [SAMPLE_BITS:0]   tap_real [TAPS],
  input  logic signed [SAMPLE_BITS:0]   tap_imag [TAPS],
  input  logic signed [SAMPLE_BITS:0]   tap_real_negated [TAPS],
  input  logic signed [SAMPLE_BITS:0]   tap_imag_negated [TAPS],
  input  logic [2*TAPS-1:0]             pattern,
  output logic [MAG_BITS-1:0]           magnitude
);

  localparam int PAIRS     = TAPS / 2;
  localparam int PAIR_BITS = SAMPLE_BITS + 2;

  logic signed [SAMPLE_BITS:0]   term_real [TAPS];
  logic signed [SAMPLE_BITS:0]   term_imag [TAPS];
  logic signed [PAIR_BITS-1:0]   pair_real_q [PAIRS];
  logic signed [PAIR_BITS-1:0]   pair_imag_q [PAIRS];
  logic signed [SUM_BITS-1:0]    sum_real;
  logic signed [SUM_BITS-1:0]    sum_imag;
  logic signed [SUM_BITS-1:0]    sum_real_q;
  logic signed [SUM_BITS-1:0]    sum_imag_q;

  // S1: x times the conjugate of j^q
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      case (pattern[2*k +: 2])
        2'd0: begin
          term_real[k] = tap_real[k];
          term_imag[k] = tap_imag[k];
        end
        2'd1: begin
          term_real[k] = tap_imag[k];
          term_imag[k] = tap_real_negated[k];
        end
        2'd2: begin
          term_real[k] = tap_real_negated[k];
          term_imag[k] = tap_imag_negated[k];
        end
        default: begin
          term_real[k] = tap_imag_negated[k];
          term_imag[k] = tap_real[k];
        end
      endcase
    end
  end

  // S1: first adder level
  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_real_q[p] <= '0;
        pair_imag_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_real_q[p] <= PAIR_BITS'(term_real[2*p]) + PAIR_BITS'(term_real[2*p+1]);
        pair_imag_q[p] <= PAIR_BITS'(term_imag[2*p]) + PAIR_BITS'(term_imag[2*p+1]);
      end
    end
  end

  // S2: complete sums
  always_comb begin
    sum_real = '0;
    sum_imag = '0;
    for (int p = 0; p < PAIRS; p++) begin
      sum_real = sum_real + SUM_BITS'(pair_real_q[p]);
      sum_imag = sum_imag + SUM_BITS'(pair_imag_q[p]);
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real_q <= '0;
      sum_imag_q <= '0;
    end else begin
      sum_real_q <= sum_real;
      sum_imag_q <= sum_imag;
    end
  end

  // S3 and S4
  hsync_magnitude u_magnitude (
    .rst_n      (rst_n),
    .stage3_clk (stage3_clk),
    .stage4_clk (stage4_clk),
    .sum_real   (sum_real_q),
    .sum_imag   (sum_imag_q),
    .magnitude  (magnitude)
  );

endmodule
