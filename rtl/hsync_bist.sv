// BIST bus: edge registers, SRAM strobes and the read-back multiplexer.
// The engine hands over the SRAM pins once it is idle. A strobe taken while bist_ready is
// high drives the pins in the next cycle, and a read comes back through the picked SRAM's
// capture register and the registered multiplexer, four cycles after the strobe.
module hsync_bist
  import hsync_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     bist_en,
  output logic                     bist_ready,
  input  logic [2:0]               bist_sel,
  input  logic [ROW_BITS-1:0]      bist_addr,
  input  logic [63:0]              bist_wdata,
  input  logic                     bist_we,
  input  logic                     bist_re,
  output logic [63:0]              bist_rdata,

  input  logic                     engine_idle,
  output logic                     request,
  output logic                     pins,
  output logic [SRAMS-1:0]         sram_read,
  output logic [SRAMS-1:0]         sram_write,
  output logic [SRAMS-1:0]         sram_capture,
  output logic [ROW_BITS-1:0]      address,
  output logic [63:0]              write_data,
  input  logic [SRAMS-1:0][63:0]   read_data
);

  localparam logic [2:0] SELECT_ALL = 3'd7;

  logic [2:0]       select;
  logic             write_strobe;
  logic             read_strobe;
  logic [SRAMS-1:0] picked;
  logic [2:0]       capture_pick;
  logic [2:0]       output_pick;
  logic             output_load;
  logic             bus_enable;
  logic             bus_clk;
  logic             output_clk;

  // bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      write_strobe <= 1'b0;
      read_strobe  <= 1'b0;
    end else begin
      request      <= bist_en;
      write_strobe <= bist_we & bist_ready;
      read_strobe  <= bist_re & bist_ready;
    end
  end

  // Select, address and write data follow the ports only while bist_en or request is high.
  // Every strobe is taken with one of them high, the grant's last cycle included, so the
  // values that a strobe uses are loaded as before.
  assign bus_enable = bist_en | request;

  hsync_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      select     <= '0;
      address    <= '0;
      write_data <= '0;
    end else begin
      select     <= bist_sel;
      address    <= bist_addr;
      write_data <= bist_wdata;
    end
  end

  // The grant falls in the cycle after bist_en does, so it follows the port directly. The
  // pins follow the grant a cycle later, which lets a strobe of the grant's last cycle through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
      pins       <= 1'b0;
    end else begin
      bist_ready <= bist_en && (bist_ready || (request && engine_idle));
      pins       <= bist_ready;
    end
  end

  // strobes
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      picked[k] = (select == 3'(k)) || (select == SELECT_ALL);
    end
  end

  assign sram_write = {SRAMS{write_strobe}} & picked;
  assign sram_read  = {SRAMS{read_strobe}} & picked;

  // read data: capture in the cycle after the access, output register in the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_capture <= '0;
      capture_pick <= '0;
      output_pick  <= '0;
      output_load  <= 1'b0;
    end else begin
      sram_capture <= sram_read;
      capture_pick <= (select == SELECT_ALL) ? 3'd0 : select;
      output_pick  <= capture_pick;
      output_load  <= |sram_capture;
    end
  end

  hsync_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The output register takes the capture only in the cycles of output_load, which the gate
  // alone selects.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else begin
      for (int k = 0; k < SRAMS; k++) begin
        if (output_pick == 3'(k)) begin
          bist_rdata <= read_data[k];
        end
      end
    end
  end

endmodule
