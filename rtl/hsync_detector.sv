// The detector keeps the carrier's noise average and compares both metrics of a beat
// against the factor times the average of two beats earlier (S6). The product for the
// next beat is formed as a beat passes: the average register, which is about to become
// the previous average, goes through the multiplier into the product register. After a
// change-over the product is taken once from the loaded previous average. A factor below 1.0
// (F < 256) turns detection off for the carrier (release 1.2): its threshold would lie under its
// own mean metric, and its reports would hold back every carrier.
module hsync_detector
  import hsync_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // scan_en is a common port of the pipeline units, and this one has no clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      advance,
  input  logic                      in_valid,
  input  logic [METRIC_BITS-1:0]    metric0,
  input  logic [METRIC_BITS-1:0]    metric1,
  input  logic                      warm,
  input  logic [FACTOR_BITS-1:0]    factor,
  input  logic                      changeover,
  input  logic [1:0]                changeover_source,
  input  logic [2*AVERAGE_BITS-1:0] state_in,
  output logic [2*AVERAGE_BITS-1:0] state_out,
  output logic                      out_valid,
  output logic [1:0]                detected,
  output logic [METRIC_BITS-1:0]    metric0_q,
  output logic [METRIC_BITS-1:0]    metric1_q
);

  localparam logic [1:0] SOURCE_LOAD  = 2'd0;
  localparam logic [1:0] SOURCE_CLEAR = 2'd1;

  // The average has 6 fraction bits, and the compare m x 2^14 > F x A needs only the
  // product's bits above 2^14.
  localparam int FRACTION_BITS = 6;
  localparam int PRODUCT_SHIFT = 14;
  localparam int PRODUCT_BITS  = AVERAGE_BITS + FACTOR_BITS - PRODUCT_SHIFT;

  logic [AVERAGE_BITS-1:0] average;
  logic [AVERAGE_BITS-1:0] previous;
  logic [AVERAGE_BITS-1:0] average_middle;
  logic [AVERAGE_BITS-1:0] average_next;
  logic [AVERAGE_BITS-1:0] multiplicand;
  logic [PRODUCT_BITS-1:0] product_next;
  logic [PRODUCT_BITS-1:0] product;
  logic                    reload;
  logic                    beat;
  logic                    detect_on;

  // One step is a three-input sum: the average, the metric, and -ceil(a/64) as the
  // complement of a[19:6] with a carry-in when a[5:0] is zero. It is built as one
  // carry-save level and one adder, so that two steps close in a cycle.
  function automatic logic [AVERAGE_BITS-1:0] average_step(
    input logic [AVERAGE_BITS-1:0] value,
    input logic [METRIC_BITS-1:0]  metric
  );
    logic [AVERAGE_BITS-1:0] addend;
    logic [AVERAGE_BITS-1:0] decay;
    logic [AVERAGE_BITS-1:0] sum_bits;
    logic [AVERAGE_BITS-2:0] carry_bits;
    addend     = AVERAGE_BITS'(metric);
    decay      = {{FRACTION_BITS{1'b1}}, ~value[AVERAGE_BITS-1:FRACTION_BITS]};
    sum_bits   = value ^ addend ^ decay;
    // the carry out of the top bit falls outside the 20 bits
    carry_bits = value[AVERAGE_BITS-2:0] & addend[AVERAGE_BITS-2:0]
               | value[AVERAGE_BITS-2:0] & decay[AVERAGE_BITS-2:0]
               | addend[AVERAGE_BITS-2:0] & decay[AVERAGE_BITS-2:0];
    return sum_bits + {carry_bits, value[FRACTION_BITS-1:0] == '0};
  endfunction

  assign beat           = advance & in_valid;
  assign average_middle = average_step(average, metric0);
  assign average_next   = average_step(average_middle, metric1);

  // average after the last beat and the beat before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average  <= '0;
      previous <= '0;
    end else if (advance && changeover) begin
      case (changeover_source)
        SOURCE_LOAD: begin
          average  <= state_in[AVERAGE_BITS-1:0];
          previous <= state_in[2*AVERAGE_BITS-1:AVERAGE_BITS];
        end
        SOURCE_CLEAR: begin
          average  <= '0;
          previous <= '0;
        end
        default: begin
        end
      endcase
    end else if (beat) begin
      average  <= average_next;
      previous <= average;
    end
  end

  assign state_out = {previous, average};

  // product register, a cycle of its own
  assign multiplicand = reload ? previous : average;
  assign product_next = PRODUCT_BITS'(((AVERAGE_BITS + FACTOR_BITS)'(factor)
                                       * (AVERAGE_BITS + FACTOR_BITS)'(multiplicand)) >> PRODUCT_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload  <= 1'b0;
      product <= '0;
    end else if (advance) begin
      reload <= changeover;
      if (in_valid || reload) begin
        product <= product_next;
      end
    end
  end

  // F >= 256: the factor's integer part is not zero
  assign detect_on = |factor[FACTOR_BITS-1:8];

  // S6 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      detected  <= '0;
      metric0_q <= '0;
      metric1_q <= '0;
    end else if (advance) begin
      out_valid <= in_valid;
      if (in_valid) begin
        detected[0] <= warm & detect_on & (PRODUCT_BITS'(metric0) > product);
        detected[1] <= warm & detect_on & (PRODUCT_BITS'(metric1) > product);
        metric0_q   <= metric0;
        metric1_q   <= metric1;
      end
    end
  end

endmodule
