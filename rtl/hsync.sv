module hsync (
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
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [63:0] bist_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // placeholder: ports and memories only, logic follows
  logic rst_n_sync;

  hsync_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  logic [2:0]  bist_sel_q;
  logic [7:0]  bist_addr_q;
  logic [63:0] bist_wdata_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [6:0]  capture_q;
  logic [63:0] read_data [7];

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bist_sel_q   <= '0;
      bist_addr_q  <= '0;
      bist_wdata_q <= '0;
      bist_we_q    <= 1'b0;
      bist_re_q    <= 1'b0;
      capture_q    <= '0;
      bist_rdata   <= '0;
      bist_ready   <= 1'b0;
    end else begin
      bist_sel_q   <= bist_sel;
      bist_addr_q  <= bist_addr;
      bist_wdata_q <= bist_wdata;
      bist_we_q    <= bist_we & bist_en;
      bist_re_q    <= bist_re & bist_en;
      capture_q    <= '0;
      for (int k = 0; k < 7; k++) begin
        capture_q[k] <= bist_re_q & ((bist_sel_q == 3'(k)) | (bist_sel_q == 3'd7));
      end
      bist_rdata   <= read_data[bist_sel_q == 3'd7 ? 0 : bist_sel_q];
      bist_ready   <= bist_en;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_sram
    hsync_sram u_sram (
      .clk        (clk),
      .rst_n      (rst_n_sync),
      .scan_en    (scan_en),
      .enable     ((bist_we_q | bist_re_q) & ((bist_sel_q == 3'(k)) | (bist_sel_q == 3'd7))),
      .write      (bist_we_q),
      .address    (bist_addr_q),
      .write_data (bist_wdata_q),
      .capture    (capture_q[k]),
      .read_data  (read_data[k])
    );
  end

  assign s_axis_tready = 1'b0;
  assign m_axis_tdata  = '0;
  assign m_axis_tvalid = 1'b0;
  assign scan_out      = '0;

endmodule
