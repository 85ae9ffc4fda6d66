// Segment magnitude max(|re|, |im|) + min(|re|, |im|)/4, saturated to 12 bits
module hsync_magnitude
  import hsync_pkg::*;
(
  input  logic                       rst_n,
  input  logic                       stage3_clk,
  input  logic                       stage4_clk,
  input  logic signed [SUM_BITS-1:0] sum_real,
  input  logic signed [SUM_BITS-1:0] sum_imag,
  output logic [MAG_BITS-1:0]        magnitude
);

  // |sum| reaches 4096, one bit above the magnitude
  localparam int ABS_BITS = SUM_BITS - 1;

  logic [ABS_BITS-1:0] abs_real;
  logic [ABS_BITS-1:0] abs_imag;
  logic                real_larger;
  logic [ABS_BITS-1:0] larger_q;
  logic [ABS_BITS-3:0] quarter_q;
  logic [ABS_BITS:0]   total;

  // S3: absolute values and order
  // Negating the low 13 bits is enough, since -4096 gives 4096 there.
  assign abs_real    = sum_real[SUM_BITS-1] ? -sum_real[ABS_BITS-1:0] : sum_real[ABS_BITS-1:0];
  assign abs_imag    = sum_imag[SUM_BITS-1] ? -sum_imag[ABS_BITS-1:0] : sum_imag[ABS_BITS-1:0];
  assign real_larger = abs_real > abs_imag;

  // Only the bits of the smaller value that survive the shift by two are kept.
  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      larger_q  <= '0;
      quarter_q <= '0;
    end else begin
      larger_q  <= real_larger ? abs_real : abs_imag;
      quarter_q <= real_larger ? abs_imag[ABS_BITS-1:2] : abs_real[ABS_BITS-1:2];
    end
  end

  // S4: sum and saturation
  assign total = {1'b0, larger_q} + {3'b000, quarter_q};

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= (total[ABS_BITS:MAG_BITS] != '0) ? '1 : total[MAG_BITS-1:0];
    end
  end

endmodule
