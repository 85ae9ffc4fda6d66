// The report buffer holds eight words: the output register and a ring of seven stored
// entries. A report goes straight to the output register when nothing is stored and the
// register is free or being read. Detection reports come from the S7 logic, so they are
// valid on the port in the cycle after S7. Hold rises when fewer than two entries will be
// free after this cycle.
module hsync_report
  import hsync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        detection_valid,
  input  logic [63:0] detection_word,
  input  logic        engine_write,
  input  logic [63:0] engine_word,
  output logic        hold,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int STORE_ENTRIES = FIFO_DEPTH - 1;
  localparam int POINTER_BITS  = $clog2(STORE_ENTRIES);
  localparam int COUNT_WIDTH   = $clog2(FIFO_DEPTH + 1);

  logic [63:0]              entry [STORE_ENTRIES];
  logic [STORE_ENTRIES-1:0] entry_clk;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic [COUNT_WIDTH-1:0]   stored_next;
  logic [COUNT_WIDTH-1:0]   occupancy_next;
  logic                     write;
  logic [63:0]              word;
  logic [63:0]              head;
  logic                     output_free;
  logic                     take_stored;
  logic                     take_direct;
  logic                     store;
  logic                     output_load;
  logic                     output_valid_next;
  logic                     output_clk;

  // A write is taken in a cycle with advance high. The swap engine never writes while a
  // detection can arrive.
  assign write = advance && (detection_valid || engine_write);
  assign word  = detection_valid ? detection_word : engine_word;

  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign take_stored = output_free && (stored != '0);
  assign take_direct = output_free && (stored == '0) && write;
  assign store       = write && !take_direct;
  assign output_load = take_stored || take_direct;

  // stored entries
  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_entry
    hsync_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= word;
      end
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored_next;
    end
  end

  assign stored_next = stored + COUNT_WIDTH'(store) - COUNT_WIDTH'(take_stored);

  // oldest stored word
  always_comb begin
    head = '0;
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      head = head | (entry[i] & {64{read_pointer == POINTER_BITS'(i)}});
    end
  end

  // output register
  hsync_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
    end else begin
      m_axis_tdata <= take_stored ? head : word;
    end
  end

  assign output_valid_next = output_load || (m_axis_tvalid && !m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= output_valid_next;
    end
  end

  // hold
  assign occupancy_next = stored_next + COUNT_WIDTH'(output_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= occupancy_next > COUNT_WIDTH'(FIFO_DEPTH - 2);
    end
  end

endmodule
