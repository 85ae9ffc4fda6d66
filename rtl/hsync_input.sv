// Input register and packet parser.
// Beats queue in two registers: S0, which feeds the lanes, and a second entry that takes
// the one beat a registered TREADY can still let in while S0 is stuck. The engine starts
// each packet after reading the TUSER of its first beat waiting on the port, and then lets
// the packet's beats in and out. A packet ends at TLAST or at its type's length, and the
// parser counts its beats and notes a length error.
module hsync_input
  import hsync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        bist_en,

  input  logic [39:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        packet_start,
  input  logic        packet_abort,
  input  logic        accept_enable,
  input  logic        consume_enable,

  output logic        head_valid,
  output logic [7:0]  head_tuser,
  output logic        packet_untouched,

  output logic        beat_valid,
  output logic [39:0] beat_data,
  output logic [1:0]  beat_number,
  output logic        beat_last,
  output logic        beat_early,
  output logic [6:0]  packet_beats,
  output logic        packet_length_error
);

  localparam logic [6:0] BEATS_SATURATED = 7'd64;

  logic        tready;
  logic        accept;
  logic        leave;
  logic        room;

  logic        s0_valid;
  logic [39:0] s0_data;
  logic        s0_tlast;
  logic        skid_valid;
  logic [39:0] skid_data;
  logic        skid_tlast;

  logic        peek_valid;
  logic [7:0]  peek_tuser;

  logic [5:0]  port_count;
  logic        newest_tlast;
  logic        port_full;

  logic        in_packet;
  logic [1:0]  packet_type;
  logic [6:0]  beats;
  logic [5:0]  length_last;
  logic        last_by_count;

  assign s_axis_tready = tready;
  assign accept        = s_axis_tvalid & tready;
  assign leave         = advance & beat_valid;

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s0_data    <= '0;
      s0_tlast   <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_tlast <= 1'b0;
    end else if (leave || !s0_valid) begin
      s0_valid   <= skid_valid | accept;
      skid_valid <= skid_valid & accept;
      if (skid_valid) begin
        s0_data  <= skid_data;
        s0_tlast <= skid_tlast;
      end else if (accept) begin
        s0_data  <= s_axis_tdata;
        s0_tlast <= s_axis_tlast;
      end
      if (skid_valid && accept) begin
        skid_data  <= s_axis_tdata;
        skid_tlast <= s_axis_tlast;
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_data  <= s_axis_tdata;
      skid_tlast <= s_axis_tlast;
    end
  end

  // TUSER of a waiting beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
      peek_tuser <= '0;
    end else if (advance) begin
      peek_valid <= s_axis_tvalid;
      peek_tuser <= s_axis_tuser;
    end
  end

  // Between packets TREADY is low, so the beat seen on the port is still waiting.
  assign head_valid = !in_packet && peek_valid;
  assign head_tuser = peek_tuser;

  // packet lengths less one, reserved packets have none
  always_comb begin
    case (packet_type)
      PACKET_TURN:   length_last = 6'(TURN_BEATS - 1);
      PACKET_CONFIG: length_last = 6'(CONFIG_BEATS - 1);
      default:       length_last = 6'(READBACK_BEATS - 1);
    endcase
  end

  // TREADY. Its input takes TVALID, TLAST and bist_en straight from the ports. So no beat after
  // an early TLAST is taken before the engine has read its TUSER, no packet takes its first beat
  // once BIST is asked for, and only an accepted beat counts toward the packet's length and the
  // queue's room: a cycle with TREADY high and TVALID low takes nothing and lowers nothing.
  // Once the TLAST beat is in the queue, its copy there keeps TREADY low until the beat leaves,
  // and the engine ends the packet as it does. The call-off keeps TREADY low in the cycle after
  // it, which the bist_en term misses once bist_en has fallen; it comes from registers alone.
  assign newest_tlast = skid_valid ? skid_tlast : (s0_valid & s0_tlast);
  assign port_full    = (packet_type != PACKET_RESERVED)
                      && (port_count > length_last || (accept && port_count == length_last));
  assign room         = !s0_valid || (skid_valid ? (leave && !accept) : (leave || !accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready     <= 1'b0;
      port_count <= '0;
    end else begin
      tready <= advance && accept_enable && !newest_tlast && !port_full && room
             && !(accept && s_axis_tlast) && !(bist_en && port_count == '0) && !packet_abort;
      if (advance && packet_start) begin
        port_count <= '0;
      end else if (accept && port_count != '1) begin
        port_count <= port_count + 6'd1;
      end
    end
  end

  // parser
  assign beat_valid    = s0_valid && in_packet && consume_enable;
  assign beat_data     = s0_data;
  assign beat_number   = beats[1:0];
  assign last_by_count = (packet_type != PACKET_RESERVED) && (beats[5:0] == length_last);
  assign beat_last     = s0_tlast || last_by_count;
  assign beat_early    = s0_tlast && !last_by_count && (packet_type != PACKET_RESERVED);
  assign packet_beats  = beats;

  // a started packet that has not taken a beat yet, which BIST may call off
  assign packet_untouched = in_packet && (port_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet           <= 1'b0;
      packet_type         <= '0;
      beats               <= '0;
      packet_length_error <= 1'b0;
    end else if (advance) begin
      if (packet_start) begin
        in_packet   <= 1'b1;
        packet_type <= head_tuser[7:6];
        beats       <= '0;
      end else if (packet_abort) begin
        in_packet <= 1'b0;
      end else if (beat_valid) begin
        if (beats != BEATS_SATURATED) begin
          beats <= beats + 7'd1;
        end
        if (beat_last) begin
          in_packet           <= 1'b0;
          packet_length_error <= (packet_type != PACKET_RESERVED) && (s0_tlast != last_by_count);
        end
      end
    end
  end

  // Between packets no beat waits in the queue.
  queue_empty_between : assert property (@(posedge clk) disable iff (!rst_n)
    !in_packet |-> !s0_valid);

endmodule
