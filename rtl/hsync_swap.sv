// Swap engine: packet sequencing, the context swap, the carrier flags and the SRAM interface.
// A sample turn of a configured carrier loads its context before its first beat and writes
// it back after its last, on a fixed schedule of engine cycles, so that one turn's write-back
// and the next turn's load share the SRAMs without meeting. Configuration, readback and
// dropped packets run only while no turn is in flight. A hold stops every register here and
// keeps the SRAMs disabled, so the schedule resumes where it stood.
module hsync_swap
  import hsync_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               advance,

  // input unit
  input  logic                               head_valid,
  input  logic [7:0]                         head_tuser,
  input  logic                               beat_valid,
  input  logic [39:0]                        beat_data,
  input  logic [1:0]                         beat_number,
  input  logic                               beat_last,
  input  logic                               beat_early,
  input  logic [6:0]                         packet_beats,
  input  logic                               packet_length_error,
  input  logic                               packet_untouched,
  output logic                               packet_start,
  output logic                               packet_abort,
  output logic                               accept_enable,
  output logic                               consume_enable,

  // lanes
  output logic                               lane_valid,
  output logic [SEGMENTS*2*TAPS-1:0]         patterns,
  output logic                               tail_load,
  output logic [LANES-1:0][TAIL_BITS-1:0]    tail_in,
  input  logic [LANES-1:0][TAIL_BITS-1:0]    tail_out,

  // history file
  output logic                               history_start,
  output logic [1:0]                         history_phase,
  output logic [1:0]                         history_read_word,
  input  logic [SWAP_BITS-1:0]               history_read_data,
  output logic                               history_write,
  output logic                               history_keep,
  output logic [1:0]                         history_write_word,
  output logic [SWAP_BITS-1:0]               history_write_data,

  // detector and lock tracker
  input  logic                               metric_valid,
  output logic                               warm,
  output logic [FACTOR_BITS-1:0]             factor,
  output logic [FRAME_BITS-1:0]              frame_length,
  output logic [COUNT_BITS-1:0]              index,
  output logic [5:0]                         carrier,
  output logic                               changeover,
  output logic [1:0]                         changeover_source,
  output logic [DETECTOR_STATE_BITS-1:0]     detector_state_in,
  input  logic [DETECTOR_STATE_BITS-1:0]     detector_state_out,
  output logic [LOCK_STATE_BITS-1:0]         lock_state_in,
  input  logic [LOCK_STATE_BITS-1:0]         lock_state_out,

  // report buffer
  output logic                               engine_write,
  output logic [63:0]                        engine_word,

  // SRAM pins and capture registers
  output logic [SRAMS-1:0]                   sram_read,
  output logic [SRAMS-1:0]                   sram_write,
  output logic [SRAMS-1:0][ROW_BITS-1:0]     sram_address,
  output logic [SRAMS-1:0][63:0]             sram_write_data,
  output logic [SRAMS-1:0]                   sram_capture,
  // bit 63 of SRAM 6 holds no field of any row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SRAMS-1:0][63:0]             sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // BIST bus
  input  logic                               bist_request,
  input  logic                               bist_clear,
  input  logic                               bist_pins,
  input  logic [SRAMS-1:0]                   bist_read,
  input  logic [SRAMS-1:0]                   bist_write,
  input  logic [SRAMS-1:0]                   bist_capture,
  input  logic [ROW_BITS-1:0]                bist_address,
  input  logic [63:0]                        bist_write_data,
  output logic                               idle
);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_LOAD,
    FRONT_TURN,
    FRONT_CONSUME,
    FRONT_DECIDE,
    FRONT_READBACK,
    FRONT_REPORT
  } front_t;

  // SRAM groups: state and tail in 0 to 4, detector state and configuration in 5 and 6
  localparam int LOW_SRAMS   = 5;
  localparam int STATE_BITS  = DETECTOR_STATE_BITS + LOCK_STATE_BITS;
  localparam int TURNS_BITS  = COUNT_BITS - 6;
  localparam int TURNS_LOW   = TURNS_BITS / 2;
  localparam int START_BITS  = 26;

  // write-back phases, cycle t + phase for a last beat taken in cycle t
  localparam logic [3:0] WB_TAIL    = 4'd2;
  localparam logic [3:0] WB_STATE   = 4'd14;
  localparam logic [3:0] WB_ERROR   = 4'd10;
  localparam logic [3:0] WB_FINAL   = 4'd8;

  // load steps, cycle s + step for a load started in cycle s
  localparam logic [3:0] LOAD_INCOMING = 4'd2;
  localparam logic [3:0] LOAD_WORKING  = 4'd3;
  localparam logic [3:0] LOAD_CHANGE   = 4'd4;
  localparam logic [3:0] LOAD_ACCEPT   = 4'd6;
  localparam logic [3:0] LOAD_FLOW     = 4'd7;
  localparam logic [3:0] LOAD_CLEAR    = 4'd9;
  localparam logic [3:0] LOAD_LAST     = 4'd11;

  localparam logic [1:0] SOURCE_LOAD  = 2'd0;
  localparam logic [1:0] SOURCE_CLEAR = 2'd1;
  localparam logic [1:0] SOURCE_KEEP  = 2'd2;

  localparam logic [2:0] WARM_FULL = 3'(WARMUP_TURNS);

  front_t front;

  // head of the next packet
  logic [5:0]  head_carrier;
  logic [1:0]  head_type;
  logic        head_live;
  logic        start_live;
  logic        start_other;
  logic        quiet;

  // carrier flags
  logic [CARRIERS-1:0] config_valid;
  logic [CARRIERS-1:0] context_valid;
  logic [63:0]         config_padded;
  logic [63:0]         context_padded;

  // packet in front
  logic [5:0]  front_carrier;
  logic [1:0]  front_type;
  logic        turn_end;
  logic [4:0]  causes;
  logic        config_write;
  logic        readback_start;
  logic [2:0]  readback_step;

  // load sequencer
  logic        load_active;
  logic [3:0]  load_step;
  logic        load_context;
  logic        load_keep;
  logic        load_next_active;
  logic [3:0]  load_next_step;

  // write-back sequencer
  logic        wb_pending;
  logic [3:0]  wb_phase;
  logic [3:0]  wb_phase_next;
  logic        wb_start;
  logic [5:0]  wb_carrier;
  logic [5:0]  wb_beats;
  logic        wb_error;

  // working registers of the turn in the lanes
  logic [5:0]            working_carrier;
  logic [TURNS_BITS-1:0] turns;
  logic [TURNS_BITS-1:0] turns_next;
  logic                  turns_carry;
  logic [1:0]            ring_phase;
  logic [2:0]            warmup;
  logic [4:0]            s6_beat;
  logic [STATE_BITS-1:0] incoming;
  logic [STATE_BITS-1:0] outgoing;

  // state row written after a turn
  logic [1:0]                         phase_next;
  logic [2:0]                         warmup_next;
  logic [LANES-1:0][TAIL_BITS-1:0]    tail_final;
  logic [LOW_SRAMS*64-1:0]            state_row;

  // SRAM interface
  logic [SRAMS-1:0]      read_q;
  logic [SRAMS-1:0]      write_q;
  logic [SRAMS-1:0][ROW_BITS-1:0] address_q;
  logic [SRAMS-1:0]      read_flight;
  logic [SRAMS-2:0][63:0] data_low;
  logic [62:0]           data_top;
  logic [SRAMS-1:0]      read_next;
  logic [SRAMS-1:0]      write_next;
  logic [ROW_BITS-1:0]     row_low;
  logic [ROW_BITS-1:0]     row_high;
  logic                  plan_wb_tail;
  logic                  plan_wb_word;
  logic                  plan_wb_state;
  logic                  plan_load_state;
  logic                  plan_load_config;
  logic                  plan_load_word;
  logic                  plan_readback_state;
  logic [1:0]            wb_word_next;
  logic [1:0]            load_word_next;
  logic [ROW_BITS-1:0]     wb_word_row;
  logic [ROW_BITS-1:0]     load_word_row;
  logic [ROW_BITS-1:0]     wb_state_row;
  logic [ROW_BITS-1:0]     head_state_row;
  logic [ROW_BITS-1:0]     front_state_row;
  logic [ROW_BITS-1:0]     front_config_row;
  logic [SWAP_BITS-1:0]  read_row;
  logic [63:0]           config_row_low;
  logic [62:0]           config_row_high;
  logic [CARRIERS-1:0]   head_select;
  logic [CARRIERS-1:0]   front_select;

  // clock gates
  logic                  flags_enable;
  logic                  flags_clk;
  logic                  context_enable;
  logic                  context_clk;
  logic                  data_enable;
  logic                  data_clk;

  // readback payloads
  logic                  readback_config;
  logic                  readback_context;
  logic [47:0]           readback_payload;
  logic [47:0]           readback_shown;
  logic [1:0]            readback_word;

  // row of a carrier
  function automatic logic [ROW_BITS-1:0] row(input logic [ROW_BITS-1:0] base, input logic [5:0] carrier_number);
    return base + ROW_BITS'(carrier_number);
  endfunction

  // first row of history word v
  function automatic logic [ROW_BITS-1:0] word_row(input logic [1:0] word);
    return ROW_BITS'(HISTORY_ROW) + ROW_BITS'(CARRIERS) * ROW_BITS'(word);
  endfunction

  // History word v moves in phase or step 5 + 2v, so v is bits [2:1] less two.
  function automatic logic [1:0] swap_word(input logic [1:0] step_half);
    return step_half - 2'd2;
  endfunction

  assign head_carrier   = head_tuser[5:0];
  assign head_select    = CARRIERS'(1) << head_carrier;
  assign front_select   = CARRIERS'(1) << front_carrier;
  assign head_type      = head_tuser[7:6];
  assign config_padded  = 64'(config_valid);
  assign context_padded = 64'(context_valid);
  assign head_live      = (head_type == PACKET_TURN) && (7'(head_carrier) < 7'(CARRIERS))
                        && config_padded[head_carrier];

  // Nothing in flight but the packet in front.
  assign quiet = (wb_phase == '0) && !wb_pending && !load_active;
  assign idle  = (front == FRONT_IDLE) && quiet;

  // A live turn loads at phase 4 of the write-back before it, whose accesses it fits
  // between, or once everything is quiet. Every other packet waits for quiet.
  assign start_live   = (front == FRONT_IDLE) && head_valid && !bist_request && head_live
                      && ((wb_phase == 4'd3) || quiet);
  assign start_other  = (front == FRONT_IDLE) && head_valid && !bist_request && !head_live && quiet;
  assign packet_start = start_live || start_other;

  // BIST calls off a packet that the engine has started but whose first beat has not come,
  // and the engine decides on it again afterwards. A load already under way runs to its end.
  assign packet_abort = bist_request && packet_untouched
                      && ((front == FRONT_LOAD) || (front == FRONT_TURN) || (front == FRONT_CONSUME));

  assign accept_enable  = ((front == FRONT_LOAD) && (load_step >= LOAD_ACCEPT))
                        || (front == FRONT_TURN) || (front == FRONT_CONSUME);
  assign consume_enable = (front == FRONT_TURN) || (front == FRONT_CONSUME);
  assign lane_valid     = beat_valid && (front == FRONT_TURN);
  assign turn_end       = lane_valid && beat_last;

  // error causes of a packet that is not a live turn
  assign causes[ERROR_CARRIER]      = 7'(front_carrier) >= 7'(CARRIERS);
  assign causes[ERROR_TYPE]         = front_type == PACKET_RESERVED;
  assign causes[ERROR_LENGTH]       = packet_length_error;
  assign causes[ERROR_UNCONFIGURED] = (front_type == PACKET_TURN) && (7'(front_carrier) < 7'(CARRIERS))
                                    && !config_padded[front_carrier];
  assign causes[ERROR_FRAME]        = (front_type == PACKET_CONFIG)
                                    && (packet_beats == 7'(CONFIG_BEATS))
                                    && data_top[36] && (data_low[5][FRAME_BITS-1:0] < FRAME_BITS'(MIN_FRAME));

  // Only the carrier, length and frame causes apply to these two, which keeps the flag
  // lookup of the unconfigured cause off the path to the flags.
  assign config_write   = (front == FRONT_DECIDE) && (front_type == PACKET_CONFIG) && !causes[ERROR_CARRIER]
                        && !packet_length_error && !causes[ERROR_FRAME];
  assign readback_start = (front == FRONT_DECIDE) && (front_type == PACKET_READBACK) && !causes[ERROR_CARRIER]
                        && !packet_length_error;

  // front of the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front         <= FRONT_IDLE;
      front_carrier <= '0;
      front_type    <= '0;
      readback_step <= '0;
    end else if (advance) begin
      if (packet_start) begin
        front_carrier <= head_carrier;
        front_type    <= head_type;
      end
      if (packet_abort) begin
        front <= FRONT_IDLE;
      end else begin
        case (front)
          FRONT_IDLE: begin
            if (start_live) begin
              front <= FRONT_LOAD;
            end else if (start_other) begin
              front <= FRONT_CONSUME;
            end
          end
          FRONT_LOAD: begin
            if (load_step == LOAD_FLOW) begin
              front <= FRONT_TURN;
            end
          end
          FRONT_TURN: begin
            if (turn_end) begin
              front <= FRONT_IDLE;
            end
          end
          FRONT_CONSUME: begin
            if (beat_valid && beat_last) begin
              front <= FRONT_DECIDE;
            end
          end
          FRONT_DECIDE: begin
            readback_step <= '0;
            if (causes != '0) begin
              front <= FRONT_REPORT;
            end else if (front_type == PACKET_READBACK) begin
              front <= FRONT_READBACK;
            end else begin
              front <= FRONT_IDLE;
            end
          end
          FRONT_READBACK: begin
            readback_step <= readback_step + 3'd1;
            if (readback_step == 3'd5) begin
              front <= FRONT_IDLE;
            end
          end
          default: begin
            front <= FRONT_IDLE;
          end
        endcase
      end
    end
  end

  // Flags. The context flag is set as a turn's load starts, so a later clear always wins
  // over that turn's write-back. Entering BIST clears both, hold or not.
  // The gate opens on a cheap cover of the update conditions below: an idle front with a
  // packet waiting stands for start_live, and the decide state for config_write, which keeps
  // the flag lookup and the frame check off the enable.
  assign flags_enable = bist_clear
                      | (advance & (((front == FRONT_IDLE) & head_valid) | turn_end
                                    | (front == FRONT_DECIDE) | packet_abort));

  hsync_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (flags_enable),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid  <= '0;
      context_valid <= '0;
    end else if (bist_clear) begin
      config_valid  <= '0;
      context_valid <= '0;
    end else begin
      if (start_live) begin
        context_valid <= context_valid | head_select;
      end
      if ((turn_end && beat_early) || config_write) begin
        context_valid <= context_valid & ~front_select;
      end
      // a turn called off before its first beat leaves the flag as it found it
      if (packet_abort && (front != FRONT_CONSUME)) begin
        context_valid <= load_context ? (context_valid | front_select) : (context_valid & ~front_select);
      end
      if (config_write) begin
        config_valid <= data_top[36] ? (config_valid | front_select) : (config_valid & ~front_select);
      end
    end
  end

  // load sequencer
  assign load_next_active = start_live || (load_active && (load_step != LOAD_LAST));
  assign load_next_step   = start_live ? '0 : load_step + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      load_step    <= '0;
      load_context <= 1'b0;
      load_keep    <= 1'b0;
    end else if (advance) begin
      load_active <= load_next_active;
      if (load_next_active) begin
        load_step <= load_next_step;
      end
      if (start_live) begin
        load_context <= context_padded[head_carrier];
        load_keep    <= context_padded[head_carrier] && (head_carrier == working_carrier);
      end
    end
  end

  // Write-back sequencer. It starts after the turn's last beat, after the previous
  // write-back's last access and after the turn's own load has made its last read.
  assign wb_start      = (wb_pending || turn_end)
                       && ((wb_phase == '0) || (wb_phase == WB_STATE))
                       && (!load_active || (load_step >= LOAD_CLEAR));
  assign wb_phase_next = wb_start ? WB_TAIL
                       : ((wb_phase == '0) || (wb_phase == WB_STATE)) ? 4'd0
                       : wb_phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
      wb_phase   <= '0;
      wb_carrier <= '0;
      wb_beats   <= '0;
      wb_error   <= 1'b0;
    end else if (advance) begin
      wb_pending <= (wb_pending || turn_end) && !wb_start;
      wb_phase   <= wb_phase_next;
      if (wb_start) begin
        wb_carrier <= working_carrier;
      end
      // the parser keeps the turn's length until the next packet starts, at phase 3
      if (wb_phase == WB_TAIL) begin
        wb_beats <= packet_beats[5:0];
        wb_error <= packet_length_error;
      end
    end
  end

  // working registers, taken from the state and configuration rows at load step 3
  assign read_row        = SWAP_BITS'(sram_read_data);
  assign config_row_low  = sram_read_data[5];
  assign config_row_high = sram_read_data[6][62:0];

  // Working and state registers load at load steps 2 to 5 and in write-back phase 8 only.
  // Like the other gates here, it takes advance, so a hold stops these registers too.
  assign context_enable = advance
                        & ((load_active & (load_step >= LOAD_INCOMING) & (load_step <= LOAD_CHANGE + 4'd1))
                           | (wb_phase == WB_FINAL));

  hsync_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      working_carrier <= '0;
      turns           <= '0;
      turns_next      <= '0;
      turns_carry     <= 1'b0;
      ring_phase      <= '0;
      warmup          <= '0;
      frame_length    <= '0;
      factor          <= '0;
      patterns        <= '0;
      incoming        <= '0;
      outgoing        <= '0;
    end else begin
      if (load_active && (load_step == LOAD_INCOMING)) begin
        incoming <= read_row[5*64 +: STATE_BITS];
      end
      if (load_active && (load_step == LOAD_WORKING)) begin
        working_carrier <= front_carrier;
        frame_length    <= config_row_low[FRAME_BITS-1:0];
        factor          <= config_row_low[FRAME_BITS +: FACTOR_BITS];
        patterns        <= {config_row_high[35:0], config_row_low[63:36]};
        if (load_context) begin
          turns      <= sram_read_data[4][55:30];
          ring_phase <= sram_read_data[4][57:56];
          warmup     <= sram_read_data[4][60:58];
        end else begin
          turns      <= config_row_high[37 +: START_BITS];
          ring_phase <= '0;
          warmup     <= '0;
        end
      end
      if (wb_phase == WB_FINAL) begin
        outgoing <= {lock_state_out, detector_state_out};
      end
      // The next turn's count is formed in two halves, at load steps 4 and 5, so that no carry
      // chain runs the full 26 bits or reaches the state row.
      if (changeover) begin
        turns_next[TURNS_LOW-1:0] <= turns[TURNS_LOW-1:0] + TURNS_LOW'(1);
        turns_carry               <= &turns[TURNS_LOW-1:0];
      end
      if (load_active && (load_step == LOAD_CHANGE + 4'd1)) begin
        turns_next[TURNS_BITS-1:TURNS_LOW] <= turns[TURNS_BITS-1:TURNS_LOW]
                                            + (TURNS_BITS-TURNS_LOW)'(turns_carry);
      end
    end
  end

  // beat of the metric in S6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_beat <= '0;
    end else if (advance) begin
      if (changeover) begin
        s6_beat <= '1;
      end else if (metric_valid) begin
        s6_beat <= s6_beat + 5'd1;
      end
    end
  end

  // lanes, history file, detector and lock tracker
  assign tail_load      = load_active && (load_step == LOAD_WORKING);
  assign tail_in        = {LANES*TAIL_BITS{load_context}} & read_row[LANES*TAIL_BITS-1:0];

  assign changeover        = load_active && (load_step == LOAD_CHANGE);
  assign changeover_source = !load_context ? SOURCE_CLEAR : load_keep ? SOURCE_KEEP : SOURCE_LOAD;
  assign detector_state_in = incoming[DETECTOR_STATE_BITS-1:0];
  assign lock_state_in     = incoming[STATE_BITS-1:DETECTOR_STATE_BITS];

  assign history_start      = changeover;
  assign history_phase      = ring_phase;
  assign history_write      = load_active && load_step[0] && (load_step >= 4'd5);
  assign history_write_word = swap_word(load_step[2:1]);
  assign history_keep       = load_context;
  assign history_write_data = read_row[SWAP_BITS-1:0];
  assign history_read_word  = swap_word(wb_phase[2:1]);

  assign warm   = warmup == WARM_FULL;
  assign index  = {turns, s6_beat, 1'b0};
  assign carrier = working_carrier;

  // state row of the finished turn: the tail after its last beat, the next turn's count,
  // ring phase and warm-up count
  assign phase_next  = (ring_phase == 2'd2) ? 2'd0 : ring_phase + 2'd1;
  assign warmup_next = (warmup == WARM_FULL) ? WARM_FULL : warmup + 3'd1;

  for (genvar l = 0; l < LANES; l++) begin : g_tail
    assign tail_final[l] = {tail_out[l][TAIL_BITS-21:0], beat_data[20*l +: 20]};
  end

  assign state_row = {3'b000, warmup_next, phase_next, turns_next, 6'b000000,
                      tail_final[1], tail_final[0]};

  // SRAM accesses of the next cycle. A write-back writes history word v in phase 6 + 2v,
  // after reading it in phase 5 + 2v, and a load reads word v in step 3 + 2v.
  assign plan_wb_tail        = wb_start;
  assign plan_wb_word        = wb_phase[0] && (wb_phase >= 4'd5) && (wb_phase <= 4'd11);
  assign plan_wb_state       = wb_phase == WB_STATE - 4'd1;
  assign wb_word_next        = swap_word(wb_phase[2:1]);
  assign plan_load_state     = start_live;
  assign plan_load_config    = load_active && (load_step == 4'd0);
  assign plan_load_word      = load_active && !load_step[0] && (load_step >= 4'd2) && (load_step <= 4'd8);
  assign load_word_next      = load_step[2:1] - 2'd1;
  assign plan_readback_state = (front == FRONT_READBACK) && (readback_step == 3'd1);

  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      if (k < LOW_SRAMS) begin
        write_next[k] = plan_wb_tail || plan_wb_word;
        read_next[k]  = plan_load_config || plan_load_word || ((k == 4) && plan_readback_state);
      end else begin
        write_next[k] = plan_wb_word || plan_wb_state || config_write;
        read_next[k]  = plan_load_state || plan_load_config || plan_load_word || readback_start
                      || ((k == 5) && plan_readback_state);
      end
    end
  end

  // Rows. SRAMs 0 to 4 and SRAMs 5 and 6 differ only in a load's second read and in readback.
  // The accesses never meet, and a row is loaded even when no access follows, so the rows
  // are chosen from registers alone and stay off the path of the engine's decisions. A
  // write-back starts while the front still holds its carrier, and in the idle front the
  // only access to SRAMs 5 and 6 not already planned is the next load's first read.
  assign wb_word_row      = row(word_row(wb_word_next), wb_carrier);
  assign load_word_row    = row(word_row(load_word_next), front_carrier);
  assign wb_state_row     = row(ROW_BITS'(STATE_ROW), wb_carrier);
  assign head_state_row   = row(ROW_BITS'(STATE_ROW), head_carrier);
  assign front_state_row  = row(ROW_BITS'(STATE_ROW), front_carrier);
  assign front_config_row = row(ROW_BITS'(CONFIG_ROW), front_carrier);

  always_comb begin
    row_low = front_state_row;
    if (plan_wb_word) begin
      row_low = wb_word_row;
    end else if (plan_load_word) begin
      row_low = load_word_row;
    end
  end

  always_comb begin
    row_high = front_config_row;
    if (plan_wb_word) begin
      row_high = wb_word_row;
    end else if (plan_wb_state) begin
      row_high = wb_state_row;
    end else if (plan_load_word) begin
      row_high = load_word_row;
    end else if (plan_load_config) begin
      row_high = front_config_row;
    end else if (front == FRONT_IDLE) begin
      row_high = head_state_row;
    end else if (plan_readback_state) begin
      row_high = front_state_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q      <= '0;
      write_q     <= '0;
      address_q   <= '0;
      read_flight <= '0;
    end else if (advance) begin
      read_q      <= read_next;
      write_q     <= write_next;
      read_flight <= read_q;
      for (int k = 0; k < SRAMS; k++) begin
        address_q[k] <= (k < LOW_SRAMS) ? row_low : row_high;
      end
    end
  end

  // Write data. SRAMs 0 to 4 take the state row in the cycle of the turn's last beat, which
  // is never earlier than the previous write-back's last use of them (its phase 12).
  assign data_enable = advance & (turn_end | plan_wb_word | plan_wb_state
                                  | ((front == FRONT_CONSUME) & beat_valid));

  hsync_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_low <= '0;
      data_top <= '0;
    end else begin
      if (turn_end) begin
        for (int k = 0; k < LOW_SRAMS; k++) begin
          data_low[k] <= state_row[64*k +: 64];
        end
      end
      if (wb_phase[0] && (wb_phase >= 4'd5) && (wb_phase <= 4'd11)) begin
        for (int k = 0; k < SRAMS - 1; k++) begin
          data_low[k] <= history_read_data[64*k +: 64];
        end
        data_top[SWAP_BITS-6*64-1:0] <= history_read_data[SWAP_BITS-1:6*64];
      end
      if (wb_phase == WB_STATE - 4'd1) begin
        data_low[5]               <= outgoing[63:0];
        data_top[STATE_BITS-65:0] <= outgoing[STATE_BITS-1:64];
      end
      // a configuration packet's four beats, C[126:0] over SRAMs 5 and 6
      if ((front == FRONT_CONSUME) && beat_valid) begin
        case (beat_number[1:0])
          2'd0: begin
            data_low[5][39:0] <= beat_data;
          end
          2'd1: begin
            data_low[5][63:40] <= beat_data[23:0];
            data_top[15:0]     <= beat_data[39:24];
          end
          2'd2: begin
            data_top[55:16] <= beat_data;
          end
          default: begin
            data_top[62:56] <= beat_data[6:0];
          end
        endcase
      end
    end
  end

  // SRAM pins, handed to the BIST bus once it is granted
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      sram_read[k]    = bist_pins ? bist_read[k] : (read_q[k] & advance);
      sram_write[k]   = bist_pins ? bist_write[k] : (write_q[k] & advance);
      sram_address[k] = bist_pins ? bist_address : address_q[k];
      sram_capture[k] = (read_flight[k] & advance) | bist_capture[k];
    end
    for (int k = 0; k < SRAMS - 1; k++) begin
      sram_write_data[k] = bist_pins ? bist_write_data : data_low[k];
    end
    sram_write_data[SRAMS-1] = bist_pins ? bist_write_data : {1'b0, data_top};
  end

  // reports: readback words, the error of a packet in front, the length error of a turn
  assign readback_config  = config_padded[front_carrier];
  assign readback_context = context_padded[front_carrier];
  assign readback_word    = 2'(readback_step - 3'd2);

  always_comb begin
    case (readback_word)
      2'd0: readback_payload = {9'd0, readback_context, readback_config, config_row_high[36],
                                config_row_low[35:0]};
      2'd1: readback_payload = {config_row_high[19:0], config_row_low[63:36]};
      2'd2: readback_payload = {10'd0,
                                readback_context ? sram_read_data[5][41:40] : LOCK_SEARCH,
                                readback_context ? sram_read_data[5][19:0] : 20'd0,
                                config_row_high[35:20]};
      default: readback_payload = {16'd0, readback_context ? sram_read_data[4][55:24]
                                                            : {config_row_high[37 +: START_BITS], 6'd0}};
    endcase
  end

  // The configuration row of an unconfigured carrier holds old SRAM contents, from before the
  // reset or from the last BIST pattern, so its readback payload is forced to zero.
  assign readback_shown = readback_config ? readback_payload : 48'd0;

  always_comb begin
    engine_write = 1'b0;
    engine_word  = {REPORT_ERROR, wb_carrier, PACKET_TURN, wb_beats, 43'd0, 5'(1 << ERROR_LENGTH)};
    if (front == FRONT_REPORT) begin
      engine_write = advance;
      engine_word  = {REPORT_ERROR, front_carrier, front_type, packet_beats[5:0], 43'd0, causes};
    end else if ((front == FRONT_READBACK) && (readback_step >= 3'd2)) begin
      engine_write = advance;
      engine_word  = {REPORT_READBACK, front_carrier, readback_word, 6'd0, readback_shown};
    end else if (wb_phase == WB_ERROR) begin
      engine_write = advance && wb_error;
    end
  end

  // schedule checks
  for (genvar k = 0; k < SRAMS; k++) begin : g_check
    one_access : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({plan_wb_tail && (k < LOW_SRAMS), plan_wb_word, plan_wb_state && (k >= LOW_SRAMS),
                config_write && (k >= LOW_SRAMS), plan_load_state && (k >= LOW_SRAMS),
                plan_load_config, plan_load_word, readback_start && (k >= LOW_SRAMS),
                plan_readback_state && (k == 4 || k == 5)}));
  end

  // A history word goes out before the next context's word lands in its place. At the last
  // word the write-back running can only be that of the turn being loaded, after a one-beat turn.
  word_out_before_in : assert property (@(posedge clk) disable iff (!rst_n)
    history_write && advance |-> (wb_phase == '0) || (wb_phase > 4'd5 + {1'b0, history_write_word, 1'b0})
                                 || ((load_step == LOAD_LAST) && (wb_phase <= 4'd3)));

  // The tail and state row goes to the front's carrier.
  tail_row_of_turn : assert property (@(posedge clk) disable iff (!rst_n)
    wb_start && advance |-> front_carrier == working_carrier);

  // Turn beats reach the lanes only once the context is in: the tail lands at step 3 and the
  // last history word at step 11, which a beat in S1 at step 8 first reads in S5 at step 12.
  beats_after_load : assert property (@(posedge clk) disable iff (!rst_n)
    lane_valid |-> !load_active || (load_step >= 4'd8));

endmodule
