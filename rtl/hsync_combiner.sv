// Metric of one lane: M3 of the new sample plus M2, M1 and M0 from the history file
module hsync_combiner
  import hsync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   in_valid,
  input  logic [MAG_BITS-1:0]    m3,
  input  logic [MAG_BITS-1:0]    m2_old,
  input  logic [MAG_BITS-1:0]    m1_old,
  input  logic [MAG_BITS-1:0]    m0_old,
  output logic                   out_valid,
  output logic [METRIC_BITS-1:0] metric
);

  logic metric_clk;

  hsync_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= METRIC_BITS'(m3) + METRIC_BITS'(m2_old) + METRIC_BITS'(m1_old) + METRIC_BITS'(m0_old);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

endmodule
