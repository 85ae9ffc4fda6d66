// History file: segment magnitudes M0 to M2 of the carrier's last 48 samples.
// Lane l keeps its samples in bank l, whose entry i is file entry 2i + l. A one-hot
// pointer per bank marks the entry of the beat in S5, which reads M2, M1 and M0 at 8, 16
// and 24 entries back and writes the new magnitudes in the same place. The swap port
// reads and writes words of twelve file entries for the context swap.
module hsync_history
  import hsync_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     advance,

  // ring phase at a turn start
  input  logic                                     start,
  input  logic [1:0]                               phase,

  // lane ports
  input  logic                                     lane_write,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]         lane_entry,
  output logic [LANES-1:0][MAG_BITS-1:0]           m2_old,
  output logic [LANES-1:0][MAG_BITS-1:0]           m1_old,
  output logic [LANES-1:0][MAG_BITS-1:0]           m0_old,

  // swap port
  input  logic [1:0]                               read_word,
  output logic [SWAP_BITS-1:0]                     read_data,
  input  logic                                     swap_write,
  input  logic                                     swap_keep,
  input  logic [1:0]                               write_word,
  input  logic [SWAP_BITS-1:0]                     write_data
);

  localparam int WORDS       = 4;
  localparam int WORD_PLACES = WORD_ENTRIES / LANES;
  localparam int M1_BACK     = 16;
  localparam int M2_BACK     = 8;

  logic [LANES-1:0][BANK_ENTRIES-1:0]                 pointer;
  logic [LANES-1:0][BANK_ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [BANK_ENTRIES-1:0]                            start_pointer;
  logic [WORDS-1:0][SWAP_BITS-1:0]                    word_data;
  logic                                               take_swap;
  logic                                               take_lane;

  // 8p: entry 0, 8 or 16
  assign start_pointer = BANK_ENTRIES'(1) << (8 * phase);

  // one pointer for each bank, to keep the selects local
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        if (start) begin
          pointer[l] <= start_pointer;
        end else if (lane_write) begin
          pointer[l] <= {pointer[l][BANK_ENTRIES-2:0], pointer[l][BANK_ENTRIES-1]};
        end
      end
    end
  end

  // Every entry has its own clock gate, so its input is an AND-OR of the lane and swap
  // words with no hold path. A swap write for a cleared context selects neither and loads
  // zeros.
  assign take_swap = swap_write & swap_keep;
  assign take_lane = ~swap_write;

  for (genvar l = 0; l < LANES; l++) begin : g_bank
    for (genvar i = 0; i < BANK_ENTRIES; i++) begin : g_entry
      localparam int WORD  = i / WORD_PLACES;
      localparam int PLACE = LANES * (i % WORD_PLACES) + l;

      logic                  entry_clk;
      logic                  entry_enable;
      logic [ENTRY_BITS-1:0] value;

      assign entry_enable = advance
                          & ((lane_write & pointer[l][i]) | (swap_write & (write_word == 2'(WORD))));

      hsync_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= ({ENTRY_BITS{take_swap}} & write_data[PLACE*ENTRY_BITS +: ENTRY_BITS])
                 | ({ENTRY_BITS{take_lane}} & lane_entry[l]);
        end
      end

      assign entry[l][i] = value;
    end
  end

  // lane reads, AND-OR of the 24 entries
  always_comb begin
    m0_old = '0;
    m1_old = '0;
    m2_old = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        m0_old[l] |= {MAG_BITS{pointer[l][i]}}
                   & entry[l][i][0 +: MAG_BITS];
        m1_old[l] |= {MAG_BITS{pointer[l][(i + M1_BACK) % BANK_ENTRIES]}}
                   & entry[l][i][MAG_BITS +: MAG_BITS];
        m2_old[l] |= {MAG_BITS{pointer[l][(i + M2_BACK) % BANK_ENTRIES]}}
                   & entry[l][i][2*MAG_BITS +: MAG_BITS];
      end
    end
  end

  // swap reads: word v holds file entries 12v to 12v+11
  always_comb begin
    for (int v = 0; v < WORDS; v++) begin
      for (int i = 0; i < WORD_PLACES; i++) begin
        for (int l = 0; l < LANES; l++) begin
          word_data[v][(LANES*i + l)*ENTRY_BITS +: ENTRY_BITS] = entry[l][WORD_PLACES*v + i];
        end
      end
    end
  end

  assign read_data = word_data[read_word];

  // The schedule keeps swap writes and S5 writes apart.
  swap_apart_from_lanes : assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> !(swap_write && lane_write));

endmodule
