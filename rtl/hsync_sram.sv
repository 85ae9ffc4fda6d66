// SRAM macro with the capture register beside its pins
module hsync_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [hsync_pkg::ROW_BITS-1:0] address,
  input  logic [63:0] write_data,
  input  logic        capture,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic [63:0] dout;
  logic        capture_clk;

  // no access while scan shifts through the registers that drive the pins
  assign memory_enable = (read | write) & ~scan_en;

  // A read together with a write returns the written word, which BIST uses.
`ifdef HSYNC64
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
`else
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // capture register
  hsync_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

endmodule
