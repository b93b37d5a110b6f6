// Lane receiver

module lane_receiver #(
  parameter int TAPS           = 128,
  parameter int COUNT_WIDTH    = 8,
  parameter int FIFO_DEPTH     = 16,
  parameter     FIFO_STYLE     = "distributed"
) (
  input  logic                   sclk,
  input  logic [2:0]             sclk_rst_tmr,
  input  logic                   sclk_rst,
  input  logic                   scan_step,
  input  logic                   scan_walk,
  input  logic                   scan_walk_end,
  input  logic                   scan_pulse,
  input  logic                   scan_tick_end,
  input  logic                   scan_measure,
  input  logic                   scan_slot_end,
  output logic [6:0]             scan_tap,
  output logic                   scan_bad,
  output logic                   scan_record,
  input  logic [6:0]             scan_centre,
  input  logic                   scan_found,
  input  logic [2:0]             link_rst_in_sclk,
  input  logic [3:0]             rx_bits,
  output logic                   delay_loadn,
  output logic                   delay_move,
  output logic                   delay_direction,
  input  logic                   delay_cflag,
  output logic                   sclk_mismatch,
  output logic                   fifo_write_valid,
  output logic [$clog2(FIFO_DEPTH)-1:0] fifo_write_address,
  output logic [25:0]            fifo_write_word,

  input  logic                   link_clk,
  input  logic [2:0]             link_rst_tmr,
  input  logic                   link_rst,
  input  logic [2:0]             sclk_rst_in_link,
  input  logic                   mask,
  input  logic                   clear_counters,
  input  logic                   rd_en,
  output logic [25:0]            rd_word,
  output logic                   rd_valid,
  output logic                   aligned,
  output logic [6:0]             tap,
  output logic [COUNT_WIDTH-1:0] code_errors,
  output logic [COUNT_WIDTH-1:0] crc_errors,
  output logic [COUNT_WIDTH-1:0] lock_losses,
  output logic                   fifo_corrected,
  output logic                   fifo_uncorrectable,
  output logic                   fifo_read_request,
  output logic [$clog2(FIFO_DEPTH)-1:0] fifo_read_address,
  input  logic                   fifo_read_turn,
  input  logic                   fifo_read_valid,
  input  logic [25:0]            fifo_read_word,
  input  logic                   fifo_read_single,
  input  logic                   fifo_read_double,
  output logic                   link_mismatch
);

  localparam int BLANK_SYMBOLS = 2;
  localparam int PW = $clog2(FIFO_DEPTH);
  localparam bit BLOCK_FIFO = FIFO_STYLE == "block";
  localparam bit SHARED_FIFO = FIFO_STYLE == "shared";

  localparam logic [9:0] K28_5_NEG = 10'b001111_1010;
  localparam logic [9:0] K28_5_POS = 10'b110000_0101;
  localparam logic [9:0] K27_7_NEG = 10'b110110_1000;
  localparam logic [9:0] K27_7_POS = 10'b001001_0111;
  localparam logic [9:0] K29_7_NEG = 10'b101110_1000;
  localparam logic [9:0] K29_7_POS = 10'b010001_0111;

  if (FIFO_DEPTH != (1 << PW) || PW < 2) begin : gen_bad_depth
    $error("lane_receiver: FIFO_DEPTH must be a power of two of 4 or more");
  end

  typedef enum logic [2:0] {
    SCAN_WAIT = 3'd0,
    SCAN_LOAD = 3'd1,
    SCAN      = 3'd2,
    CENTRE    = 3'd3,
    CONFIRM   = 3'd4,
    TRACK     = 3'd5
  } phase_t;

  typedef struct packed {
    logic [3:0] fill;
    logic       disparity;
    logic       locked;
    logic [1:0] lock_count;
    logic [3:0] good_count;
    phase_t     phase;
    logic [6:0] tap;
    logic       in_frame;
    logic [1:0] word_pos;
    logic       have_pending;
    logic       frame_open;
    logic       cut_owed;
    logic       aligned;
  } lane_state_t;

  typedef struct packed {
    logic [1:0] code_gray;
    logic       crc_toggle;
  } lane_events_t;

  typedef struct packed {
    logic       error;
    logic       control;
    logic [7:0] value;
    logic       comma;
    logic       frame_start;
    logic       frame_end;
  } decoded_t;

  // 8b/10b decoding, code bit 9 is a (first on the line) and bit 0 is j
  function automatic logic [4:0] decode_6b(logic [5:0] code);
    logic [4:0] value;
    case (code)
      6'b100111, 6'b011000: value = 5'd0;
      6'b011101, 6'b100010: value = 5'd1;
      6'b101101, 6'b010010: value = 5'd2;
      6'b110001:            value = 5'd3;
      6'b110101, 6'b001010: value = 5'd4;
      6'b101001:            value = 5'd5;
      6'b011001:            value = 5'd6;
      6'b111000, 6'b000111: value = 5'd7;
      6'b111001, 6'b000110: value = 5'd8;
      6'b100101:            value = 5'd9;
      6'b010101:            value = 5'd10;
      6'b110100:            value = 5'd11;
      6'b001101:            value = 5'd12;
      6'b101100:            value = 5'd13;
      6'b011100:            value = 5'd14;
      6'b010111, 6'b101000: value = 5'd15;
      6'b011011, 6'b100100: value = 5'd16;
      6'b100011:            value = 5'd17;
      6'b010011:            value = 5'd18;
      6'b110010:            value = 5'd19;
      6'b001011:            value = 5'd20;
      6'b101010:            value = 5'd21;
      6'b011010:            value = 5'd22;
      6'b111010, 6'b000101: value = 5'd23;
      6'b110011, 6'b001100: value = 5'd24;
      6'b100110:            value = 5'd25;
      6'b010110:            value = 5'd26;
      6'b110110, 6'b001001: value = 5'd27;
      6'b001110, 6'b001111, 6'b110000: value = 5'd28;
      6'b101110, 6'b010001: value = 5'd29;
      6'b011110, 6'b100001: value = 5'd30;
      6'b101011, 6'b010100: value = 5'd31;
      default:              value = 5'd0;
    endcase
    return value;
  endfunction

  function automatic logic [2:0] decode_4b(logic [3:0] code);
    logic [2:0] value;
    case (code)
      4'b1011, 4'b0100: value = 3'd0;
      4'b1001:          value = 3'd1;
      4'b0101:          value = 3'd2;
      4'b1100, 4'b0011: value = 3'd3;
      4'b1101, 4'b0010: value = 3'd4;
      4'b1010:          value = 3'd5;
      4'b0110:          value = 3'd6;
      default:          value = 3'd7;
    endcase
    return value;
  endfunction

  // CRC-16, polynomial 0x1021, most significant bit first
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value = crc;
    for (int position = 7; position >= 0; position--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[position]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  function automatic logic [1:0] gray2_next(logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  function automatic logic [PW-1:0] gray_to_binary(logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int position = PW - 2; position >= 0; position--)
      value[position] = value[position+1] ^ gray[position];
    return value;
  endfunction

  function automatic logic [PW-1:0] gray_increment(logic [PW-1:0] gray);
    logic [PW-1:0] value = gray_to_binary(gray) + 1'b1;
    return value ^ (value >> 1);
  endfunction

  function automatic logic majority(logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] saturate_add(logic [COUNT_WIDTH-1:0] count,
                                                          logic [1:0] increment);
    logic [COUNT_WIDTH:0] sum = {1'b0, count} + {{(COUNT_WIDTH - 1){1'b0}}, increment};
    return sum[COUNT_WIDTH] ? '1 : sum[COUNT_WIDTH-1:0];
  endfunction

  // Either reset clears the FIFO, through the other side's reset as seen from this clock
  logic [2:0] write_side_tmr, read_side_tmr;
  logic       write_blocked, read_blocked;

  assign write_side_tmr = sclk_rst_tmr | link_rst_in_sclk;
  assign read_side_tmr  = link_rst_tmr | sclk_rst_in_link;
  assign write_blocked  = sclk_rst || majority(link_rst_in_sclk);
  assign read_blocked   = link_rst || majority(sclk_rst_in_link);

  // Lane clock state
  lane_state_t  state, state_next;
  lane_events_t events, events_next;
  logic [3*$bits(lane_state_t)-1:0]  state_copies;
  logic [3*$bits(lane_events_t)-1:0] events_copies;
  logic [1:0] unused_sclk_mismatch;

  localparam int SW = $bits(lane_state_t);

  tmr_reg #(.WIDTH(SW)) u_state (
    .clk      (sclk),
    .rst      (sclk_rst_tmr),
    .en       (1'b1),
    .d        (state_next),
    .q        (state),
    .q_copies (state_copies),
    .mismatch (unused_sclk_mismatch[0])
  );

  // Clear the event counts only with the link reset, so that a lane reset never looks like an event
  tmr_reg #(.WIDTH($bits(lane_events_t))) u_events (
    .clk      (sclk),
    .rst      (link_rst_in_sclk),
    .en       (1'b1),
    .d        (events_next),
    .q        (events),
    .q_copies (events_copies),
    .mismatch (unused_sclk_mismatch[1])
  );

  assign sclk_mismatch = 1'b0;

  // Gearbox steps, indexed by {slip, fill}: {emit, offset, next fill}
  function automatic logic [7*32-1:0] gear_steps();
    logic [7*32-1:0] steps = '0;
    for (int index = 0; index < 32; index++) begin
      int total = (index % 16) + 4 - index / 16;
      if (total >= 10) steps[index*7 +: 7] = {1'b1, 2'(total - 10), 4'(total - 10)};
      else             steps[index*7 +: 7] = {1'b0, 2'b00, 4'(total)};
    end
    return steps;
  endfunction

  localparam logic [7*32-1:0] GEAR_STEPS = gear_steps();

  // Gearbox, newest bit at the bottom of the history
  logic [8:0]  history;
  logic [12:0] history_next;
  logic [6:0]  gear_step;
  logic        emit, emit_q, slip, slip_q;

  assign gear_step = GEAR_STEPS[{slip_q, state.fill}*7 +: 7];
  assign emit = gear_step[6];
  assign history_next = {history[8:0], rx_bits[0], rx_bits[1], rx_bits[2], rx_bits[3]};

  always_ff @(posedge sclk)
    history <= history_next[8:0];

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      emit_q <= 1'b0;
      slip_q <= 1'b0;
    end else begin
      emit_q <= emit;
      slip_q <= slip;
    end

  // Take the code word out of the incoming bits one cycle early, so that the decoder
  // reads a register and never merges with the offset multiplexer
  logic [9:0] code;
  logic [5:0] code_6b;
  logic [3:0] code_4b;
  logic [2:0] ones_6b, ones_4b;
  logic       k28, k7, legal, middle_disparity, symbol_disparity;
  logic [1:0] disparity_error;
  decoded_t   symbol_decoded, decoded;
  logic       decoded_valid;

  always_ff @(posedge sclk)
    if (emit) code <= history_next[{2'b00, gear_step[5:4]} +: 10];

  // Decode against the running disparity held before this symbol
  always_comb begin
    code_6b = code[9:4];
    code_4b = code[3:0];
    ones_6b = 3'($countones(code_6b));
    ones_4b = 3'($countones(code_4b));
    k28 = code_6b == 6'b001111 || code_6b == 6'b110000;
    k7 = code_6b == 6'b111010 || code_6b == 6'b000101 || code_6b == 6'b110110 ||
         code_6b == 6'b001001 || code_6b == 6'b101110 || code_6b == 6'b010001 ||
         code_6b == 6'b011110 || code_6b == 6'b100001;

    legal = ones_6b >= 3'd2 && ones_6b <= 3'd4 && code_6b != 6'b111100 && code_6b != 6'b000011 &&
            ones_4b >= 3'd1 && ones_4b <= 3'd3;

    // Reject D.x.P7 and D.x.A7 where the other one is required
    if (code_4b == 4'b0111 && !(code[5:4] == 2'b11 || k7 || k28)) legal = 1'b0;
    if (code_4b == 4'b1000 && !(code[5:4] == 2'b00 || k7 || k28)) legal = 1'b0;
    if (code_4b == 4'b1110 && (code[5:4] == 2'b11 || k28)) legal = 1'b0;
    if (code_4b == 4'b0001 && (code[5:4] == 2'b00 || k28)) legal = 1'b0;

    middle_disparity = ones_6b == 3'd3 ? state.disparity : ones_6b > 3'd3;
    symbol_disparity = ones_4b == 3'd2 ? middle_disparity : ones_4b > 3'd2;

    // Judge the symbol at both running disparities and pick one last, which keeps the
    // voted disparity off the deep end of the decoder. The balanced 111000 and 1100 need a
    // negative disparity, 000111 and 0011 a positive one.
    for (int disparity = 0; disparity < 2; disparity++) begin
      logic middle;

      middle = ones_6b == 3'd3 ? 1'(disparity) : ones_6b > 3'd3;
      disparity_error[disparity] = ((ones_6b == 3'd4 || code_6b == 6'b111000) && disparity == 1) ||
                                   ((ones_6b == 3'd2 || code_6b == 6'b000111) && disparity == 0) ||
                                   ((ones_4b == 3'd3 || code_4b == 4'b1100) && middle) ||
                                   ((ones_4b == 3'd1 || code_4b == 4'b0011) && !middle);
    end
    symbol_decoded.error = !legal || disparity_error[state.disparity];
    symbol_decoded.control = k28 || (k7 && (code_4b == 4'b0111 || code_4b == 4'b1000));
    symbol_decoded.value = {decode_4b(code_4b), decode_6b(code_6b)};
    symbol_decoded.comma = code == K28_5_NEG || code == K28_5_POS;
    symbol_decoded.frame_start = code == K27_7_NEG || code == K27_7_POS;
    symbol_decoded.frame_end = code == K29_7_NEG || code == K29_7_POS;
  end

  always_ff @(posedge sclk)
    if (emit_q) decoded <= symbol_decoded;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) decoded_valid <= 1'b0;
    else          decoded_valid <= emit_q;

  // Mask and delay flag into this clock
  logic       mask_sync, cflag_sync;
  logic [1:0] mask_chain, cflag_chain;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      mask_chain <= 2'b11;
      cflag_chain <= 2'b00;
    end else begin
      mask_chain <= {mask_chain[0], mask};
      cflag_chain <= {cflag_chain[0], delay_cflag};
    end

  assign mask_sync = mask_chain[1];
  assign cflag_sync = cflag_chain[1];

  // Window result, held for the side's bookkeeping walk
  logic window_error, window_error_next;
  logic record_tap, record_held, centre_reached;

  assign window_error_next = window_error || (decoded_valid && decoded.error);

  assign centre_reached = state.tap == scan_centre;

  // FIFO write side
  logic [PW-1:0] write_gray, read_gray_far;
  logic [PW-1:0] write_level;
  logic [3*PW-1:0] write_gray_copies, read_gray_copies, read_gray_in_sclk;
  logic        fifo_write, fifo_write_next, fifo_full, write_accept;
  logic [1:0]  write_tag, write_tag_next;
  logic        write_zero, write_zero_next;
  logic [23:0] word_shift;
  logic [15:0] crc;
  logic        shift_word, shift_q, fold_crc, fold_q, start_crc;

  // Next lane state
  logic enable, framing_error, crc_error, cut, side_slot;
  logic code_event, crc_event, code_event_q, crc_event_q;
  logic [1:0] write_kind;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_WORD = 2'd1;
  localparam logic [1:0] WRITE_END  = 2'd2;
  localparam logic [1:0] WRITE_CUT  = 2'd3;

  always_comb begin
    state_next = state;
    events_next = events;
    slip = 1'b0;
    record_tap = 1'b0;
    framing_error = 1'b0;
    crc_error = 1'b0;
    cut = 1'b0;
    shift_word = 1'b0;
    fold_crc = 1'b0;
    start_crc = 1'b0;
    write_kind = WRITE_NONE;
    fifo_write_next = 1'b0;
    write_tag_next = pf_pkg::TAG_EOF_BAD;
    write_zero_next = 1'b1;

    // Gearbox fill and running disparity
    state_next.fill = gear_step[3:0];
    if (emit_q)
      state_next.disparity = symbol_disparity;

    // Word alignment on K28.5
    if (!state.locked) begin
      if (decoded_valid) begin
        if (state.good_count != 4'd0) begin
          state_next.good_count = state.good_count - 4'd1;
        end else if (decoded.error) begin
          state_next.lock_count = 2'd0;
          state_next.good_count = 4'(BLANK_SYMBOLS);
          slip = 1'b1;
        end else if (decoded.comma) begin
          state_next.lock_count = state.lock_count + 2'd1;
          if (state.lock_count == 2'd3) begin
            state_next.locked = 1'b1;
            state_next.good_count = 4'd0;
          end
        end
      end
    end else if (decoded_valid) begin
      if (decoded.error) begin
        state_next.good_count = 4'd0;
        state_next.lock_count = state.lock_count + 2'd1;
        if (state.lock_count == 2'd3) begin
          state_next.locked = 1'b0;
          state_next.lock_count = 2'd0;
        end
      end else begin
        state_next.good_count = state.good_count + 4'd1;
        if (state.good_count == 4'd15 && state.lock_count != 2'd0)
          state_next.lock_count = state.lock_count - 2'd1;
      end
    end

    // Phase alignment on the side's slot timing
    case (state.phase)
      SCAN_WAIT:
        if (scan_slot_end) state_next.phase = SCAN_LOAD;
      SCAN_LOAD:
        if (scan_walk_end) begin
          state_next.tap = 7'd0;
          state_next.phase = SCAN;
        end
      SCAN: begin
        // Count the move only after the walk, which reads the tap of the last window
        if (scan_walk_end) state_next.tap = state.tap + 7'd1;
        if (scan_slot_end) begin
          record_tap = 1'b1;
          if (&state.tap[$clog2(TAPS)-1:0] || cflag_sync) state_next.phase = CENTRE;
        end
      end
      CENTRE: begin
        // The reload also serves as the reload of a new scan when no tap was good
        if (scan_walk_end) begin
          state_next.tap = 7'd0;
          if (!scan_found) state_next.phase = SCAN;
        end else if (!scan_walk && scan_tick_end && !centre_reached) begin
          state_next.tap = state.tap + 7'd1;
        end
        if (scan_slot_end) state_next.phase = CONFIRM;
      end
      CONFIRM:
        if (scan_slot_end) begin
          if (window_error_next || !state.locked) begin
            state_next.phase = SCAN_LOAD;
          end else begin
            state_next.phase = TRACK;
            state_next.aligned = 1'b1;
          end
        end
      TRACK:
        if (!state.locked) begin
          state_next.phase = SCAN_WAIT;
          state_next.aligned = 1'b0;
        end
      default:
        state_next.phase = SCAN_WAIT;
    endcase

    // Frames are taken only from an aligned, unmasked lane
    enable = state.aligned && !mask_sync;
    side_slot = !decoded_valid && !emit_q && !fifo_write;

    if (write_blocked) begin
      // The FIFO was cleared under this frame, so the read side ends it
      state_next.in_frame = 1'b0;
      state_next.frame_open = 1'b0;
      state_next.cut_owed = 1'b0;
    end else if (state.cut_owed) begin
      if (side_slot && !fifo_full) begin
        write_kind = WRITE_CUT;
        state_next.cut_owed = 1'b0;
      end
      if (decoded_valid && !enable) state_next.in_frame = 1'b0;
    end else if (!enable) begin
      state_next.in_frame = 1'b0;
      if (state.frame_open) begin
        state_next.frame_open = 1'b0;
        if (side_slot && !fifo_full) write_kind = WRITE_CUT;
        else state_next.cut_owed = 1'b1;
      end
    end

    // Frame parse
    if (decoded_valid && enable && !write_blocked) begin
      if (decoded.error) begin
        cut = state.in_frame;
      end else if (decoded.control) begin
        if (decoded.frame_start) begin
          cut = state.in_frame;
          framing_error = state.in_frame;
          state_next.in_frame = 1'b1;
          state_next.word_pos = 2'd0;
          state_next.have_pending = 1'b0;
          start_crc = 1'b1;
        end else if (decoded.frame_end && state.in_frame) begin
          state_next.in_frame = 1'b0;
          if (state.word_pos == 2'd0 && state.have_pending && state.frame_open) begin
            write_kind = WRITE_END;
            crc_error = crc != word_shift[15:0];
          end else begin
            cut = 1'b1;
            framing_error = 1'b1;
          end
        end else if (!decoded.comma || state.in_frame) begin
          cut = state.in_frame;
          framing_error = 1'b1;
        end
      end else if (state.in_frame) begin
        shift_word = 1'b1;
        fold_crc = state.have_pending;
        if (state.word_pos == 2'd0 && state.have_pending) write_kind = WRITE_WORD;
        state_next.word_pos = state.word_pos == 2'd2 ? 2'd0 : state.word_pos + 2'd1;
        if (state.word_pos == 2'd2) state_next.have_pending = 1'b1;
      end

      if (cut) begin
        if (!decoded.frame_start) state_next.in_frame = 1'b0;
        if (state.frame_open) write_kind = WRITE_CUT;
      end
    end

    // Write, or settle what is owed when the FIFO is full
    case (write_kind)
      WRITE_WORD: begin
        write_tag_next = state.frame_open ? pf_pkg::TAG_DATA : pf_pkg::TAG_SOF;
        write_zero_next = 1'b0;
        if (state.cut_owed || fifo_full) begin
          state_next.in_frame = 1'b0;
          if (state.frame_open) state_next.cut_owed = 1'b1;
          state_next.frame_open = 1'b0;
        end else begin
          fifo_write_next = 1'b1;
          state_next.frame_open = 1'b1;
        end
      end
      WRITE_END: begin
        write_tag_next = crc_error ? pf_pkg::TAG_EOF_BAD : pf_pkg::TAG_EOF_GOOD;
        write_zero_next = 1'b0;
        state_next.frame_open = 1'b0;
        if (fifo_full) state_next.cut_owed = 1'b1;
        else fifo_write_next = 1'b1;
      end
      WRITE_CUT: begin
        state_next.frame_open = 1'b0;
        if (fifo_full) state_next.cut_owed = 1'b1;
        else fifo_write_next = 1'b1;
      end
      default: ;
    endcase

    // Count errors only while aligned
    code_event = state.aligned && decoded_valid && (decoded.error || (enable && framing_error));
    crc_event = state.aligned && crc_error;
    if (code_event_q) events_next.code_gray = gray2_next(events.code_gray);
    if (crc_event_q) events_next.crc_toggle = !events.crc_toggle;
  end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      code_event_q <= 1'b0;
      crc_event_q <= 1'b0;
    end else begin
      code_event_q <= code_event;
      crc_event_q <= crc_event;
    end

  // Window result and delay controls
  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      window_error <= 1'b0;
      record_held <= 1'b0;
      delay_loadn <= 1'b1;
      delay_move <= 1'b0;
    end else begin
      if (scan_measure) window_error <= window_error_next;
      else if (!scan_walk) window_error <= 1'b0;

      if (record_tap) record_held <= 1'b1;
      else if (scan_walk_end) record_held <= 1'b0;

      delay_loadn <= !((state.phase == SCAN_LOAD || state.phase == CENTRE) && scan_step);
      delay_move <= scan_pulse && ((state.phase == SCAN && scan_step) ||
                                   (state.phase == CENTRE && !scan_walk && !centre_reached));
    end

  assign scan_tap = state.tap;
  assign scan_bad = window_error;
  assign scan_record = record_held;

  assign delay_direction = 1'b0;

  // Shift the word one cycle after the decision, so the write still sees the held word
  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      shift_q <= 1'b0;
      fold_q <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      shift_q <= shift_word;
      fold_q <= fold_crc;
      fifo_write <= fifo_write_next;
    end

  always_ff @(posedge sclk) begin
    if (shift_q) word_shift <= {word_shift[15:0], decoded.value};
    if (start_crc) crc <= 16'hFFFF;
    else if (fold_q) crc <= crc_byte(crc, word_shift[23:16]);
    write_tag <= write_tag_next;
    write_zero <= write_zero_next;
  end

  // Hold the word for the shared FIFO over four cycles, one of which is the lane's
  // turn, or present it to the lane's own FIFO in the next cycle
  logic       write_pending, commit;

  if (SHARED_FIFO) begin : gen_write_shared
    logic [25:0] write_buffer;
    logic [2:0]  write_age;
    logic [8:0]  unused_age_copies;
    logic        unused_age_mismatch;

    // Clear the data of an end word with the flip-flops' own reset
    always_ff @(posedge sclk) begin
      if (fifo_write) write_buffer[25:24] <= write_tag;
      if (fifo_write && write_zero) write_buffer[23:0] <= 24'h0;
      else if (fifo_write)          write_buffer[23:0] <= word_shift;
    end

    // Move the pointer at the end of the fourth cycle whatever the turn, so that the
    // write latency of the lane does not depend on its turn
    tmr_reg #(.WIDTH(3)) u_write_age (
      .clk      (sclk),
      .rst      (write_side_tmr),
      .en       (1'b1),
      .d        (write_blocked ? 3'd0 :
                 fifo_write ? 3'd1 : (write_pending && !commit) ? write_age + 3'd1 : 3'd0),
      .q        (write_age),
      .q_copies (unused_age_copies),
      .mismatch (unused_age_mismatch)
    );

    assign write_pending = write_age != 3'd0;
    assign commit = write_age == 3'd4 && !write_blocked;
    assign fifo_write_valid = write_pending && !write_blocked;
    assign fifo_write_word = write_buffer;
  end else begin : gen_write_local
    assign write_pending = 1'b0;
    assign commit = fifo_write && !write_blocked;
    assign fifo_write_valid = 1'b0;
    assign fifo_write_word = '0;
  end

  assign fifo_write_address = write_gray;

  // Crossing FIFO write pointer
  logic [1:0] unused_pointer_mismatch;

  tmr_reg #(.WIDTH(PW)) u_write_pointer (
    .clk      (sclk),
    .rst      (write_side_tmr),
    .en       (write_accept),
    .d        (gray_increment(write_gray)),
    .q        (write_gray),
    .q_copies (write_gray_copies),
    .mismatch (unused_pointer_mismatch[0])
  );

  sync_level #(.WIDTH(PW), .STAGES(2), .COPIES(3)) u_read_pointer_sync (
    .clk (sclk),
    .rst (write_side_tmr),
    .d   (read_gray_copies),
    .q   (read_gray_in_sclk)
  );

  always_comb
    for (int position = 0; position < PW; position++)
      read_gray_far[position] = majority({read_gray_in_sclk[2*PW + position],
                                          read_gray_in_sclk[PW + position],
                                          read_gray_in_sclk[position]});

  // Use one entry fewer than the depth, because the pointers carry no wrap bit. The full
  // flag already counts the write under way, and the frame logic never decides two writes
  // in consecutive cycles, so a write that the flag allowed always finds room. A word held
  // for the shared FIFO also counts as full, so that the holding register is never
  // overwritten.
  logic       full_next;
  logic [2:0] unused_full_copies;
  logic       unused_full_mismatch;

  // Compare the level both ways and let the write pick one, which keeps the write off
  // the subtractor
  assign write_level = gray_to_binary(write_gray) - gray_to_binary(read_gray_far);
  assign write_accept = commit;
  assign full_next = write_blocked ||
                     (write_accept ? write_level == PW'(FIFO_DEPTH - 2)
                                   : write_level == PW'(FIFO_DEPTH - 1)) ||
                     (SHARED_FIFO && (fifo_write || (write_pending && !commit)));

  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) u_full (
    .clk      (sclk),
    .rst      (sclk_rst_tmr),
    .en       (1'b1),
    .d        (full_next),
    .q        (fifo_full),
    .q_copies (unused_full_copies),
    .mismatch (unused_full_mismatch)
  );

  // Crossing FIFO storage, addressed by the Gray pointers themselves
  logic        fetch, fetched, fetched_double, read_accept, read_empty;
  logic [25:0] fetched_word, head_word;
  logic [PW-1:0] read_gray, write_gray_far;
  logic [3*PW-1:0] write_gray_in_link;

  if (SHARED_FIFO) begin : gen_storage_shared
    logic unused_write;

    assign unused_write = ^fetched_word[23:0];
    assign fetched_word = fifo_read_word;
    assign fetched_double = fifo_read_double;
    assign fifo_corrected = fifo_read_valid && fifo_read_single;
    assign fifo_uncorrectable = fifo_read_valid && fifo_read_double;
  end else begin : gen_storage_local
    logic unused_fetched_single, unused_scrub_ack, unused_shared;

    assign unused_shared = ^{fifo_read_turn, fifo_read_valid, fifo_read_word, fifo_read_single,
                             fifo_read_double};

    ecc_ram #(
      .DEPTH        (FIFO_DEPTH),
      .DATA_WIDTH   (26),
      .STYLE        (FIFO_STYLE),
      .READ_LATENCY (BLOCK_FIFO ? 2 : 1),
      .SCRUB        (1'b0)
    ) u_fifo_ram (
      .wclk       (sclk),
      .we         (write_accept),
      .waddr      (write_gray),
      .wdata      ({write_tag, write_zero ? 24'h0 : word_shift}),
      .rclk       (link_clk),
      .rrst_tmr   (read_side_tmr),
      .re         (read_accept),
      .raddr      (read_gray),
      .rvalid     (fetched),
      .rdata      (fetched_word),
      .rsingle    (unused_fetched_single),
      .rdouble    (fetched_double),
      .scrub_req  (1'b0),
      .scrub_addr ('0),
      .scrub_ack  (unused_scrub_ack),
      .err_single (fifo_corrected),
      .err_double (fifo_uncorrectable)
    );

    assign head_word = fetched_word;
  end

  // Crossing FIFO read pointer
  tmr_reg #(.WIDTH(PW)) u_read_pointer (
    .clk      (link_clk),
    .rst      (read_side_tmr),
    .en       (read_accept),
    .d        (gray_increment(read_gray)),
    .q        (read_gray),
    .q_copies (read_gray_copies),
    .mismatch (unused_pointer_mismatch[1])
  );

  sync_level #(.WIDTH(PW), .STAGES(2), .COPIES(3)) u_write_pointer_sync (
    .clk (link_clk),
    .rst (read_side_tmr),
    .d   (write_gray_copies),
    .q   (write_gray_in_link)
  );

  always_comb
    for (int position = 0; position < PW; position++)
      write_gray_far[position] = majority({write_gray_in_link[2*PW + position],
                                           write_gray_in_link[PW + position],
                                           write_gray_in_link[position]});

  assign read_empty = read_blocked || write_gray_far == read_gray;

  // Link clock state
  typedef struct packed {
    logic                   head_full;
    logic                   head_cut;
    logic                   in_frame;
    logic                   skip;
    logic                   aligned_seen;
    logic [COUNT_WIDTH-1:0] code_errors;
    logic [COUNT_WIDTH-1:0] crc_errors;
    logic [COUNT_WIDTH-1:0] lock_losses;
  } link_state_t;

  link_state_t  link, link_next;
  lane_events_t events_link, events_seen;
  logic [3*$bits(link_state_t)-1:0]  unused_link_copies;
  logic [3*$bits(lane_events_t)-1:0] events_in_link, unused_seen_copies;
  logic [2:0]   aligned_in_link;
  logic [1:0]   unused_link_mismatch;

  tmr_reg #(.WIDTH($bits(link_state_t))) u_link (
    .clk      (link_clk),
    .rst      (link_rst_tmr),
    .en       (1'b1),
    .d        (link_next),
    .q        (link),
    .q_copies (unused_link_copies),
    .mismatch (unused_link_mismatch[0])
  );

  assign link_mismatch = 1'b0;

  // Bring each copy of the events and of aligned across on its own chain
  localparam int EW = $bits(lane_events_t);

  sync_level #(.WIDTH(EW), .STAGES(2), .COPIES(3)) u_events_sync (
    .clk (link_clk),
    .rst (link_rst_tmr),
    .d   (events_copies),
    .q   (events_in_link)
  );

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_aligned_sync (
    .clk (link_clk),
    .rst (link_rst_tmr),
    .d   ({state_copies[2*SW], state_copies[SW], state_copies[0]}),
    .q   (aligned_in_link)
  );

  always_comb
    for (int position = 0; position < EW; position++)
      events_link[position] = majority({events_in_link[2*EW + position],
                                        events_in_link[EW + position],
                                        events_in_link[position]});

  tmr_reg #(.WIDTH(EW)) u_events_seen (
    .clk      (link_clk),
    .rst      (link_rst_tmr),
    .en       (1'b1),
    .d        (events_link),
    .q        (events_seen),
    .q_copies (unused_seen_copies),
    .mismatch (unused_link_mismatch[1])
  );

  // Take the tap across as held data while aligned. The lane side keeps it still
  // for eighteen cycles after aligned falls, so this path needs only a maximum delay
  // below one link period.
  logic       aligned_link, lock_lost;
  logic [6:0] tap_held;
  logic [1:0] code_delta;

  assign aligned_link = majority(aligned_in_link);

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) tap_held <= '0;
    else if (aligned_link) tap_held <= state.tap;

  // Count a lock loss where aligned falls, unless a lane reset took it down. The reset
  // is seen here at once, and aligned only after its synchronizer.
  assign lock_lost = link.aligned_seen && !aligned_link && !read_blocked;

  // Fetch one word at a time, once the previous one has been handed over. A block RAM
  // answers a cycle later, so its fetch goes out in the cycle that hands the head over,
  // which keeps a word every third cycle. The decoded word stays until two cycles after
  // the next read.
  logic fetch_pending;

  if (SHARED_FIFO) begin : gen_fetch_shared
    logic       fetch_stale;
    logic [5:0] unused_pending_copies;
    logic       unused_pending_mismatch;

    // Drop a word that was fetched before a reset cleared the FIFO, because the side
    // still delivers it after the reset may have ended
    tmr_reg #(.WIDTH(2)) u_fetch_pending (
      .clk      (link_clk),
      .rst      (link_rst_tmr),
      .en       (1'b1),
      .d        ({fetch_pending && !fifo_read_valid && (fetch_stale || read_blocked),
                  read_accept || (fetch_pending && !fifo_read_valid)}),
      .q        ({fetch_stale, fetch_pending}),
      .q_copies (unused_pending_copies),
      .mismatch (unused_pending_mismatch)
    );

    assign fetched = fifo_read_valid && fetch_pending && !fetch_stale;
    assign fetch = !read_empty && !link.head_cut && !fetch_pending &&
                   (!link.head_full || rd_en);
    assign read_accept = fetch && fifo_read_turn;

    // Load the end word of a cut frame into the head register itself, which needs no
    // multiplexer on the read port
    always_ff @(posedge link_clk)
      if (link_next.head_cut && !link.head_cut) head_word <= {pf_pkg::TAG_EOF_BAD, 24'h0};
      else if (fetched && !read_blocked)        head_word <= fifo_read_word;

    assign rd_word = head_word;
  end else begin : gen_fetch_local
    assign rd_word = link.head_cut ? {pf_pkg::TAG_EOF_BAD, 24'h0} : head_word;

    if (BLOCK_FIFO) begin : gen_fetch_pending
      logic [2:0] unused_pending_copies;
      logic       unused_pending_mismatch;

      tmr_reg #(.WIDTH(1)) u_fetch_pending (
        .clk      (link_clk),
        .rst      (link_rst_tmr),
        .en       (1'b1),
        .d        (read_accept),
        .q        (fetch_pending),
        .q_copies (unused_pending_copies),
        .mismatch (unused_pending_mismatch)
      );
    end else begin : gen_no_pending
      assign fetch_pending = 1'b0;
    end

    assign fetch = !read_empty && !link.head_cut && !fetch_pending && !fetched &&
                   (!link.head_full || (BLOCK_FIFO && rd_en));
    assign read_accept = fetch && !read_empty;
  end

  assign fifo_read_request = SHARED_FIFO && fetch;
  assign fifo_read_address = read_gray;
  assign code_delta = {events_link.code_gray[1], ^events_link.code_gray} -
                      {events_seen.code_gray[1], ^events_seen.code_gray};

  always_comb begin
    link_next = link;
    link_next.aligned_seen = aligned_link;

    // Counters
    if (clear_counters) begin
      link_next.code_errors = '0;
      link_next.crc_errors = '0;
      link_next.lock_losses = '0;
    end else begin
      link_next.code_errors = saturate_add(link.code_errors, code_delta);
      link_next.crc_errors = saturate_add(link.crc_errors,
                                          {1'b0, events_link.crc_toggle ^ events_seen.crc_toggle});
      link_next.lock_losses = saturate_add(link.lock_losses, {1'b0, lock_lost});
    end

    // Hand the head word over
    if (rd_en && rd_valid) begin
      if (link.head_cut) begin
        link_next.head_cut = 1'b0;
        link_next.in_frame = 1'b0;
      end else begin
        link_next.head_full = 1'b0;
        if (head_word[25:24] == pf_pkg::TAG_SOF) link_next.in_frame = 1'b1;
        else if (head_word[25]) link_next.in_frame = 1'b0;
      end
    end

    if (read_blocked) begin
      // A reset on either side cleared the FIFO, so end a delivered frame here
      link_next.skip = 1'b0;
      if (!(link_next.head_full && head_word[25])) begin
        link_next.head_full = 1'b0;
        link_next.head_cut = link_next.in_frame;
      end
    end else if (fetched) begin
      if (fetched_double) begin
        link_next.skip = 1'b1;
        if (link.in_frame) link_next.head_cut = 1'b1;
      end else if (!link.skip || fetched_word[25:24] == pf_pkg::TAG_SOF) begin
        link_next.skip = 1'b0;
        link_next.head_full = 1'b1;
      end
    end
  end

  assign rd_valid = link.head_full || link.head_cut;
  // Report aligned one cycle late, once the tap register has been loaded
  assign aligned = aligned_link && link.aligned_seen;
  assign tap = tap_held;
  assign code_errors = link.code_errors;
  assign crc_errors = link.crc_errors;
  assign lock_losses = link.lock_losses;

endmodule
