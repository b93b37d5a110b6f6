// Lane receiver

module lane_receiver #(
  parameter int TAPS = 128,
  parameter int LINK = 0
) (
  input  logic        sclk,
  input  logic [2:0]  sclk_rst_tmr,
  input  logic        sclk_rst,
  input  logic        scan_step,
  input  logic        scan_walk,
  input  logic        scan_walk_end,
  input  logic        scan_pulse,
  input  logic        scan_tick_end,
  input  logic        scan_measure,
  input  logic        scan_slot_end,
  output logic [6:0]  scan_tap,
  output logic        scan_bad,
  output logic        scan_record,
  input  logic [6:0]  scan_centre,
  input  logic        scan_found,
  input  logic [2:0]  link_rst_in_sclk,
  input  logic [3:0]  rx_bits,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        delay_cflag,

  input  logic        link_clk,
  input  logic [2:0]  link_rst_tmr,
  input  logic        link_rst,
  input  logic [2:0]  sclk_rst_in_link,
  input  logic        mask,
  input  logic [9:0]  ring_raddr,
  output logic [31:0] ring_rdata,
  output logic [9:0]  ring_commit,
  input  logic [9:0]  ring_release,
  output logic        ring_busy,
  output logic        ring_reset,
  output logic        aligned,
  output logic [6:0]  tap,
  output logic        lock_lost,
  output logic        frame_dropped
);

  localparam int BLANK_SYMBOLS = 2;

  // Largest frame: 120 objects, so 243 words before T0
  localparam logic [7:0] WORDS_BEFORE_T0 = 8'd243;

  typedef enum logic [2:0] {
    SCAN_WAIT = 3'd0,
    SCAN_LOAD = 3'd1,
    SCAN      = 3'd2,
    CENTRE    = 3'd3,
    CONFIRM   = 3'd4,
    TRACK     = 3'd5
  } phase_t;

  // Ring frame states. The record entries are reserved one per cycle in IDLE and
  // RESERVE. LAST writes T0, and SWAP exchanges the write pointer and the frame base, so
  // that the record entries are written through the write pointer itself. SETTLE gives
  // the fill levels a cycle with the write pointer back in place.
  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    RESERVE = 3'd1,
    OPEN    = 3'd2,
    LAST    = 3'd3,
    SWAP    = 3'd4,
    HEAD    = 3'd5,
    TAIL    = 3'd6,
    SETTLE  = 3'd7
  } ring_state_t;

  typedef struct packed {
    phase_t phase;
    logic   aligned;
    logic   locked;
  } control_t;

  // The pointer flags repeat the decode of SWAP to TAIL and of HEAD to TAIL a cycle
  // early, because the follower step and the fill levels cannot wait for the decode of the
  // voted state.
  typedef struct packed {
    ring_state_t state;
    logic        start_pending;
    logic        swapped;
    logic        hold;
  } ring_control_t;

  typedef struct packed {
    logic       error;
    logic       control;
    logic       comma;
    logic       frame_start;
    logic       frame_end;
    logic [7:0] value;
  } decoded_t;

  // CRC-16, polynomial 0x1021, one nibble, most significant bit first
  function automatic logic [15:0] crc_nibble(logic [15:0] crc, logic [3:0] data);
    logic [15:0] value = crc;
    for (int position = 3; position >= 0; position--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[position]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  function automatic logic majority(logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // Either reset clears the ring crossing, through the other side's reset as seen from this clock
  logic [2:0] write_side_tmr, read_side_tmr;
  logic       read_blocked;

  assign write_side_tmr = sclk_rst_tmr | link_rst_in_sclk;
  assign read_side_tmr  = link_rst_tmr | sclk_rst_in_link;
  assign read_blocked   = link_rst || majority(sclk_rst_in_link);

  // Protected alignment and ring frame state. Only the lane reset clears the alignment,
  // and either reset clears the ring.
  control_t      control, control_next;
  ring_control_t ring, ring_next;
  logic [3*$bits(control_t)-1:0] unused_control_copies;
  logic [3*$bits(ring_control_t)-1:0] unused_ring_copies;
  logic [1:0]    unused_control_mismatch;

  tmr_reg #(.WIDTH($bits(control_t))) u_control (
    .clk      (sclk),
    .rst      (sclk_rst_tmr),
    .en       (1'b1),
    .d        (control_next),
    .q        (control),
    .q_copies (unused_control_copies),
    .mismatch (unused_control_mismatch[0])
  );

  tmr_reg #(.WIDTH($bits(ring_control_t))) u_ring (
    .clk      (sclk),
    .rst      (write_side_tmr),
    .en       (1'b1),
    .d        (ring_next),
    .q        (ring),
    .q_copies (unused_ring_copies),
    .mismatch (unused_control_mismatch[1])
  );

  // Gearbox. A slip while the input is taken as it comes delays it by one bit and
  // drops two held bits, and a slip while it is delayed takes the delay out again, so
  // every slip moves the symbol boundary back by exactly one bit. The held count then
  // stays even, and the symbol sits at one of two offsets.
  logic [2:0]  half_fill, half_fill_next;
  logic        gear_delay, last_bit, emit, emit_q, slip, slip_q;
  logic [3:0]  nibble;
  logic [7:0]  history;
  logic [11:0] history_next;

  assign nibble = gear_delay ? {last_bit, rx_bits[0], rx_bits[1], rx_bits[2]}
                             : {rx_bits[0], rx_bits[1], rx_bits[2], rx_bits[3]};
  assign history_next = {history, nibble};
  assign emit = half_fill >= 3'd3;

  always_comb begin
    half_fill_next = emit ? half_fill - 3'd3 : half_fill + 3'd2;
    if (slip_q && !gear_delay) half_fill_next = half_fill_next == 3'd0 ? 3'd4 : half_fill_next - 3'd1;
  end

  always_ff @(posedge sclk) begin
    history <= history_next[7:0];
    last_bit <= rx_bits[3];
  end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      half_fill <= 3'd0;
      gear_delay <= 1'b0;
      emit_q <= 1'b0;
      slip_q <= 1'b0;
    end else begin
      half_fill <= half_fill_next;
      if (slip_q) gear_delay <= !gear_delay;
      emit_q <= emit;
      slip_q <= slip;
    end

  // Code word register, so that the decoder reads a register
  logic [9:0] code;

  always_ff @(posedge sclk)
    if (emit) code <= half_fill[2] ? history_next[11:2] : history_next[9:0];

  // Decode against the running disparity held before this symbol
  logic     disparity, symbol_disparity;
  decoded_t symbol_decoded, decoded;
  logic     decoded_valid;

  lane_symbol_decoder u_decoder (
    .code             (code),
    .disparity        (disparity),
    .error            (symbol_decoded.error),
    .control          (symbol_decoded.control),
    .comma            (symbol_decoded.comma),
    .frame_start      (symbol_decoded.frame_start),
    .frame_end        (symbol_decoded.frame_end),
    .value            (symbol_decoded.value),
    .disparity_after  (symbol_disparity)
  );

  always_ff @(posedge sclk)
    if (emit_q) decoded <= symbol_decoded;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      decoded_valid <= 1'b0;
      disparity <= 1'b0;
    end else begin
      decoded_valid <= emit_q;
      if (emit_q) disparity <= symbol_disparity;
    end

  logic frame_start_symbol, frame_end_symbol;

  assign frame_start_symbol = decoded.frame_start;
  assign frame_end_symbol = decoded.frame_end;

  // Mask and delay flag into this clock
  logic       mask_sync, cflag_sync;
  logic [1:0] cflag_chain;

  sync_level #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_mask_sync (
    .clk (sclk),
    .rst (sclk_rst),
    .d   (mask),
    .q   (mask_sync)
  );

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) cflag_chain <= 2'b00;
    else          cflag_chain <= {cflag_chain[0], delay_cflag};

  assign cflag_sync = cflag_chain[1];

  // Word lock counts and tap counter
  logic [1:0] lock_count, lock_count_next;
  logic [3:0] good_count, good_count_next;
  logic [6:0] tap_count, tap_count_next;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      lock_count <= 2'd0;
      good_count <= 4'd0;
      tap_count <= 7'd0;
    end else begin
      lock_count <= lock_count_next;
      good_count <= good_count_next;
      tap_count <= tap_count_next;
    end

  // Window result, held for the side's bookkeeping walk
  logic window_error, window_error_next;
  logic record_tap, record_held, centre_reached;

  assign window_error_next = window_error || (decoded_valid && decoded.error);
  assign centre_reached = tap_count == scan_centre;

  // Ring pointers on SCLK: write pointer, frame base, and the fill against the release
  logic [9:0] write_pointer, frame_base, release_far, ring_fill;
  logic [9:0] pointer_next;
  logic [7:0] frame_words;
  logic       pointer_step, pointer_load, base_load;
  logic [59:0] unused_pointer_copies;
  logic [1:0]  unused_pointer_mismatch;

  // Step or reload the write pointer
  lane_pointer_next u_pointer_next (
    .pointer (write_pointer),
    .base    (frame_base),
    .load    (pointer_load),
    .step    (pointer_step),
    .next    (pointer_next)
  );

  tmr_reg #(.WIDTH(10)) u_write_pointer (
    .clk      (sclk),
    .rst      (write_side_tmr),
    .en       (1'b1),
    .d        (pointer_next),
    .q        (write_pointer),
    .q_copies (unused_pointer_copies[29:0]),
    .mismatch (unused_pointer_mismatch[0])
  );

  tmr_reg #(.WIDTH(10)) u_frame_base (
    .clk      (sclk),
    .rst      (write_side_tmr),
    .en       (base_load),
    .d        (write_pointer),
    .q        (frame_base),
    .q_copies (unused_pointer_copies[59:30]),
    .mismatch (unused_pointer_mismatch[1])
  );

  // Hold the release follower as seen on SCLK, which takes the vote and the Gray decoding
  // out of the path into the levels. It is triplicated, because the levels must never
  // see a wrong release.
  logic [9:0]  release_seen;
  logic [29:0] unused_release_copies;
  logic        unused_release_mismatch;

  tmr_reg #(.WIDTH(10)) u_release_seen (
    .clk      (sclk),
    .rst      (write_side_tmr),
    .en       (1'b1),
    .d        (release_far),
    .q        (release_seen),
    .q_copies (unused_release_copies),
    .mismatch (unused_release_mismatch)
  );

  // Words of the open frame up to and including the one being written
  assign frame_words = write_pointer[7:0] + ~frame_base[7:0];
  assign ring_fill = write_pointer - release_seen;

  // Register room and full, which takes the subtractor out of the frame decisions. A level
  // is one cycle old when it is used, and the write pointer never moves in the cycle before
  // a decision that reads it, so no write can pass the release. Both stay triplicated,
  // because one wrong cycle of either could let a write reach the release.
  logic [1:0] levels, levels_next;
  logic       ring_room, ring_full, fill_busy, unused_levels_mismatch, pointers_swapped;
  logic [5:0] unused_levels_copies;

  assign pointers_swapped = ring.swapped;
  assign levels_next = {!(&ring_fill[9:2] && |ring_fill[1:0]), &ring_fill};
  assign {ring_room, ring_full} = levels;

  tmr_reg #(.WIDTH(2)) u_levels (
    .clk      (sclk),
    .rst      (write_side_tmr),
    .en       (1'b1),
    .d        (levels_next),
    .q        (levels),
    .q_copies (unused_levels_copies),
    .mismatch (unused_levels_mismatch)
  );

  // Keep busy in a plain register, since a wrong cycle only raises busy for a cycle. It
  // holds while the write pointer is swapped out.
  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst)               fill_busy <= 1'b0;
    else if (!pointers_swapped) fill_busy <= &ring_fill[9:8];

  // Frame parse
  logic        enable, in_frame, have_word, stopped, release_q, shift_q;
  logic [1:0]  word_pos;
  logic [23:0] word_shift;
  logic [7:0]  received_words;
  logic        frame_end, end_lost, end_code, end_no_t0, end_t0, write_t0, write_q;
  logic        release_word, write_word_now, stop_cut, stop_truncated, start_frame, drop_event;

  // Record fields
  logic        rec_lost, rec_cut, rec_code, rec_truncated, rec_no_t0, rec_t0;
  logic        cut_seen, truncated_seen;
  logic        crc_bad, size_bad, link_bad, extra_object, header_seen;
  logic [23:0] level1_id;
  logic [7:0]  clusters_sent, tracks_sent, record_length;
  logic [6:0]  clusters_count, tracks_count, clusters_kept, tracks_kept;
  logic        clusters_done, tracks_done;

  // CRC, one nibble per cycle from the byte that leaves the word window
  logic [15:0] crc;
  logic [7:0]  crc_feed;
  logic [1:0]  crc_steps;

  // Take frames only from an aligned, unmasked lane. The enable is registered, which
  // delays a change of either by one cycle.
  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) enable <= 1'b0;
    else          enable <= control.aligned && !mask_sync;

  always_comb begin
    control_next = control;
    slip = 1'b0;
    record_tap = 1'b0;
    lock_count_next = lock_count;
    good_count_next = good_count;
    tap_count_next = tap_count;

    // Word alignment on K28.5
    if (!control.locked) begin
      if (decoded_valid) begin
        if (good_count != 4'd0) begin
          good_count_next = good_count - 4'd1;
        end else if (decoded.error) begin
          lock_count_next = 2'd0;
          good_count_next = 4'(BLANK_SYMBOLS);
          slip = 1'b1;
        end else if (decoded.comma) begin
          lock_count_next = lock_count + 2'd1;
          if (lock_count == 2'd3) begin
            control_next.locked = 1'b1;
            good_count_next = 4'd0;
          end
        end
      end
    end else if (decoded_valid) begin
      if (decoded.error) begin
        good_count_next = 4'd0;
        lock_count_next = lock_count + 2'd1;
        if (lock_count == 2'd3) begin
          control_next.locked = 1'b0;
          lock_count_next = 2'd0;
        end
      end else begin
        good_count_next = good_count + 4'd1;
        if (good_count == 4'd15 && lock_count != 2'd0)
          lock_count_next = lock_count - 2'd1;
      end
    end

    // Phase alignment on the side's slot timing
    case (control.phase)
      SCAN_WAIT:
        if (scan_slot_end) control_next.phase = SCAN_LOAD;
      SCAN_LOAD:
        if (scan_walk_end) begin
          tap_count_next = 7'd0;
          control_next.phase = SCAN;
        end
      SCAN: begin
        // Count the move only after the walk, which reads the tap of the last window
        if (scan_walk_end) tap_count_next = tap_count + 7'd1;
        if (scan_slot_end) begin
          record_tap = 1'b1;
          if (&tap_count[$clog2(TAPS)-1:0] || cflag_sync) control_next.phase = CENTRE;
        end
      end
      CENTRE: begin
        // The reload also serves as the reload of a new scan when no tap was good
        if (scan_walk_end) begin
          tap_count_next = 7'd0;
          if (!scan_found) control_next.phase = SCAN;
        end else if (!scan_walk && scan_tick_end && !centre_reached) begin
          tap_count_next = tap_count + 7'd1;
        end
        if (scan_slot_end) control_next.phase = CONFIRM;
      end
      CONFIRM:
        if (scan_slot_end) begin
          if (window_error_next || !control.locked) begin
            control_next.phase = SCAN_LOAD;
          end else begin
            control_next.phase = TRACK;
            control_next.aligned = 1'b1;
          end
        end
      TRACK:
        if (!control.locked) begin
          control_next.phase = SCAN_WAIT;
          control_next.aligned = 1'b0;
        end
      default:
        control_next.phase = SCAN_WAIT;
    endcase
  end

  // Frame decisions on each decoded symbol. After a cut the frame is still parsed to
  // its end, because its checks cover the frame as received.
  always_comb begin
    frame_end = 1'b0;
    end_lost = 1'b0;
    end_code = 1'b0;
    end_no_t0 = 1'b0;
    end_t0 = 1'b0;
    write_t0 = 1'b0;
    release_word = 1'b0;
    write_word_now = 1'b0;
    stop_cut = 1'b0;
    stop_truncated = 1'b0;
    start_frame = 1'b0;

    if (in_frame && !enable) begin
      frame_end = 1'b1;
      end_lost = 1'b1;
    end else if (decoded_valid && enable) begin
      if (decoded.error) begin
        frame_end = in_frame;
        end_code = 1'b1;
      end else if (frame_start_symbol) begin
        frame_end = in_frame;
        end_lost = 1'b1;
        start_frame = 1'b1;
      end else if (frame_end_symbol) begin
        frame_end = in_frame;
        if (word_pos != 2'd0 || !have_word) begin
          end_no_t0 = 1'b1;
        end else begin
          end_t0 = 1'b1;
          write_t0 = !stopped && !ring_full;
          stop_cut = !stopped && ring_full;
        end
      end else if (decoded.control) begin
        frame_end = in_frame;
        end_code = 1'b1;
      end else if (in_frame && word_pos == 2'd0 && have_word) begin
        // The held word is not T0, so it is written unless the frame is at a limit
        release_word = 1'b1;
        if (!stopped) begin
          if (received_words == WORDS_BEFORE_T0 + 8'd1) begin
            stop_cut = 1'b1;
            stop_truncated = 1'b1;
          end else if (ring_full) begin
            stop_cut = 1'b1;
          end else begin
            write_word_now = 1'b1;
          end
        end
      end
    end
  end

  // Parse state and word window
  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      in_frame <= 1'b0;
      have_word <= 1'b0;
      word_pos <= 2'd0;
      write_q <= 1'b0;
      release_q <= 1'b0;
      shift_q <= 1'b0;
      crc_steps <= 2'b00;
    end else begin
      write_q <= write_word_now && ring.state == OPEN;
      release_q <= release_word;
      shift_q <= decoded_valid && enable && in_frame && !decoded.error && !decoded.control;

      // Drop the last nibbles of a frame that a K27.7 ends
      crc_steps <= start_frame ? 2'b00 : {crc_steps[0], shift_q && have_word};
      if (start_frame) begin
        in_frame <= 1'b1;
        have_word <= 1'b0;
        word_pos <= 2'd0;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end else if (shift_q) begin
        word_pos <= word_pos == 2'd2 ? 2'd0 : word_pos + 2'd1;
        if (word_pos == 2'd2) have_word <= 1'b1;
      end
    end

  // Shift one cycle after the decision, so that the write still sees the held word
  always_ff @(posedge sclk) begin
    if (shift_q) word_shift <= {word_shift[15:0], decoded.value};
    if (shift_q && have_word) crc_feed <= word_shift[23:16];
    if (start_frame) crc <= 16'hFFFF;
    else if (crc_steps != 2'b00) crc <= crc_nibble(crc, crc_steps[0] ? crc_feed[7:4] : crc_feed[3:0]);
  end

  // Received words and objects, counted as each held word is released. The word count
  // starts at one, so that it equals the words up to T0 when T0 arrives. It wraps at 256
  // in a frame of more than 126 objects, so H0 to H2 are recognized only until H2 has been
  // seen, and objects are counted from then on.
  logic [6:0] clusters_next, tracks_next;
  logic       object_done;

  assign object_done = release_q && received_words[0] && header_seen;
  assign clusters_next = clusters_count + 7'(object_done && !clusters_done);
  assign tracks_next = tracks_count + 7'(object_done && clusters_done && !tracks_done);

  always_ff @(posedge sclk) begin
    if (start_frame) begin
      received_words <= 8'd1;
      clusters_count <= 7'd0;
      tracks_count <= 7'd0;
      extra_object <= 1'b0;
      header_seen <= 1'b0;
      link_bad <= 1'b0;
      stopped <= 1'b0;
      cut_seen <= 1'b0;
      truncated_seen <= 1'b0;
    end else begin
      clusters_count <= clusters_next;
      tracks_count <= tracks_next;
      if (object_done && clusters_done && tracks_done) extra_object <= 1'b1;
      if (release_q) received_words <= received_words + 8'd1;
      if (release_q && received_words == 8'd2 && !header_seen) link_bad <= word_shift[23:20] != 4'(LINK);
      if (release_q && received_words == 8'd3 && !header_seen) begin
        {clusters_sent, tracks_sent} <= word_shift[15:0];
        header_seen <= 1'b1;
      end
      if (stop_cut) begin
        stopped <= 1'b1;
        cut_seen <= 1'b1;
        truncated_seen <= stop_truncated;
      end
    end

    // Keep the counts of the objects written, taken where writing stops. Leave them while
    // a record is written, because a frame that ends then is not the frame of that record.
    if (!stopped && (stop_cut || frame_end) && ring.state != LAST && !pointers_swapped) begin
      clusters_kept <= clusters_next;
      tracks_kept <= tracks_next;
    end
  end

  assign clusters_done = {1'b0, clusters_count} == clusters_sent;
  assign tracks_done = {1'b0, tracks_count} == tracks_sent;

  // Ring frame control
  logic start_room, hold_follower, opening, t0_written, ring_end;

  // A frame that the lane left in the cycle that the ring opened it ends at once as lost
  assign ring_end = frame_end || !in_frame;

  assign start_room = ring_room;
  assign opening = ring.state == IDLE && ring.start_pending && in_frame && start_room;

  always_comb begin
    ring_next = ring;
    pointer_step = 1'b0;
    pointer_load = 1'b0;
    base_load = 1'b0;
    drop_event = 1'b0;

    case (ring.state)
      IDLE:
        if (ring.start_pending) begin
          ring_next.start_pending = 1'b0;
          if (opening) begin
            ring_next.state = RESERVE;
            pointer_step = 1'b1;
          end else begin
            drop_event = 1'b1;
          end
        end
      RESERVE: begin
        pointer_step = 1'b1;
        ring_next.state = ring_state_t'(ring_end ? LAST : OPEN);
      end
      OPEN: begin
        if (write_q) pointer_step = 1'b1;
        if (ring_end) ring_next.state = LAST;
      end
      LAST: begin
        if (t0_written) pointer_step = 1'b1;
        ring_next.state = SWAP;
      end
      SWAP: begin
        pointer_load = 1'b1;
        base_load = 1'b1;
        ring_next.state = HEAD;
      end
      HEAD: begin
        pointer_step = 1'b1;
        ring_next.state = TAIL;
      end
      TAIL: begin
        pointer_load = 1'b1;
        ring_next.state = SETTLE;
      end
      default:
        ring_next.state = IDLE;
    endcase

    // Drop a waiting frame that a K27.7 replaces before the check above. A frame that ends
    // otherwise before the ring takes it finds the lane idle there.
    if (start_frame) ring_next.start_pending = 1'b1;
    if (start_frame && ring.start_pending) drop_event = 1'b1;

    // Follow LAST, SWAP and HEAD, which always lead to SWAP, HEAD and TAIL
    ring_next.swapped = ring.state == LAST || ring.state == SWAP || ring.state == HEAD;
    ring_next.hold = ring.state == SWAP || ring.state == HEAD;
  end

  assign hold_follower = ring.hold;

`ifndef SYNTHESIS
  // Check the early flags against the state they stand for
  always @(posedge sclk)
    if (ring.swapped != (ring.state == SWAP || ring.state == HEAD || ring.state == TAIL) ||
        ring.hold != (ring.state == HEAD || ring.state == TAIL))
      $error("lane_receiver: pointer flags disagree with ring state %0d", ring.state);
`endif

  // Record fields of the open frame
  always_ff @(posedge sclk) begin
    if (opening) begin
      record_length <= 8'd0;
    end else if ((ring.state == OPEN && write_q) || (ring.state == LAST && t0_written)) begin
      record_length <= frame_words;
    end

    // An opened frame always has room for H0, so H0 is taken as it is released or ends
    // the frame as T0. The clear at the opening never meets the load, because H0 comes at
    // least four characters after K27.7.
    if (opening)
      level1_id <= 24'd0;
    else if ((release_q || (ring.state == LAST && t0_written)) && received_words == 8'd1 && !header_seen)
      level1_id <= word_shift;

    if ((ring.state == RESERVE || ring.state == OPEN) && ring_end) begin
      t0_written <= write_t0;
      {rec_lost, rec_cut, rec_code, rec_truncated, rec_no_t0, rec_t0} <=
        {end_lost || !in_frame, cut_seen || stop_cut, end_code, truncated_seen, end_no_t0, end_t0};
    end

    // Judge the sizes before a new frame can clear the counts, and the CRC once its last
    // nibble is in
    if (ring.state == LAST)
      size_bad <= rec_t0 && (word_shift[23:16] != received_words || link_bad || extra_object ||
                             !clusters_done || !tracks_done || received_words[0] || !header_seen);
    if (ring.state == HEAD) crc_bad <= rec_no_t0 || (rec_t0 && crc != word_shift[15:0]);
  end

  // Ring write port, one cycle behind the pointer decisions
  logic        write_enable;
  logic [9:0]  write_address;
  logic [25:0] write_word;
  logic [5:0]  write_check;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) write_enable <= 1'b0;
    else          write_enable <= (ring.state == OPEN && write_q) || (ring.state == LAST && t0_written) ||
                                  ring.state == HEAD || ring.state == TAIL;

  always_ff @(posedge sclk) begin
    write_address <= write_pointer;
    case (ring.state)
      HEAD:    write_word <= {rec_lost, rec_cut, level1_id};
      TAIL:    write_word <= {crc_bad, rec_code, size_bad, rec_truncated, tracks_kept, clusters_kept,
                              record_length};
      default: write_word <= {2'b00, word_shift};
    endcase
  end

  ecc_check_tree #(.DATA_WIDTH(26)) u_encode (
    .data   (write_word),
    .check  (6'd0),
    .result (write_check)
  );

  // Ring storage, written on SCLK and read on the link clock through the array output register
  logic [31:0] ring_word;

  assign ring_word = {write_check, write_word};

`ifdef SYNTHESIS
  for (genvar half = 0; half < 2; half++) begin : gen_ring
    logic [17:0] data_in, data_out;
    logic [13:0] address_a, address_b;

    assign data_in = {2'b00, ring_word[16*half +: 16]};
    assign address_a = {write_address, 2'b00, {2{write_enable}}};
    assign address_b = {ring_raddr, 4'b0000};
    assign ring_rdata[16*half +: 16] = data_out[15:0];

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
    ) u_ebr (
      .CLKA(sclk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .CLKB(link_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
      .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
      .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
      .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
      .DIA16(data_in[16]), .DIA17(data_in[17]),
      .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
      .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
      .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
      .ADA12(address_a[12]), .ADA13(address_a[13]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
      .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
      .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
      .ADB12(address_b[12]), .ADB13(address_b[13]),
      .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
      .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
      .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
      .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
      .DOB16(data_out[16]), .DOB17(data_out[17]));
  end
`else
  logic [31:0] ring_memory [1024];
  logic [31:0] ring_array_q, ring_output_q;
  int          ring_hook = -1;

  initial ring_hook = tmr_pkg::register_ram($sformatf("%m.ring_memory"), "block", 1024, 32);

  // Apply a registry upset on top of a write to the same word
  always_ff @(posedge sclk) begin
    int          flip_word, flip_bit;
    logic [31:0] flip_base;

    if (write_enable) ring_memory[write_address] <= ring_word;

    flip_word = tmr_pkg::ram_flip_word_of(ring_hook);
    flip_bit = tmr_pkg::take_ram_flip(ring_hook);
    if (flip_bit >= 0) begin
      flip_base = (write_enable && flip_word == int'(write_address)) ? ring_word : ring_memory[flip_word];
      flip_base[flip_bit] = ~flip_base[flip_bit];
      ring_memory[flip_word] <= flip_base;
    end
  end

  always_ff @(posedge link_clk) begin
    ring_array_q <= ring_memory[ring_raddr];
    ring_output_q <= ring_array_q;
  end

  assign ring_rdata = ring_output_q;
`endif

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

      delay_loadn <= !((control.phase == SCAN_LOAD || control.phase == CENTRE) && scan_step);
      delay_move <= scan_pulse && ((control.phase == SCAN && scan_step) ||
                                   (control.phase == CENTRE && !scan_walk && !centre_reached));
    end

  assign scan_tap = tap_count;
  assign scan_bad = window_error;
  assign scan_record = record_held;
  assign delay_direction = 1'b0;

  // Busy level into the link clock
  sync_level #(.WIDTH(1), .STAGES(2)) u_busy_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (fill_busy),
    .q   (ring_busy)
  );

  // Frame drop events, counted by a toggle that only the link reset clears. A frame
  // still open or waiting when the lane reset arrives is counted in the first cycle of
  // the reset, from the state of the cycle before.
  logic [1:0] events, events_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] events_copies;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       unused_events_mismatch;

  always_comb begin
    events_next[1] = (ring.state != IDLE && ring.state != SETTLE) || ring.start_pending;
    events_next[0] = events[0] ^ (drop_event || (events[1] && sclk_rst));
  end

  tmr_reg #(.WIDTH(2)) u_events (
    .clk      (sclk),
    .rst      (link_rst_in_sclk),
    .en       (1'b1),
    .d        (events_next),
    .q        (events),
    .q_copies (events_copies),
    .mismatch (unused_events_mismatch)
  );

  // Commit follower toward the frame base, and its crossing to the link clock
  lane_ring_follower u_commit (
    .clk          (sclk),
    .rst_tmr      (write_side_tmr),
    .hold         (hold_follower),
    .target       (frame_base),
    .far_clk      (link_clk),
    .far_rst_tmr  (read_side_tmr),
    .far_position (ring_commit)
  );

  // Release follower on the link clock, and its crossing back to SCLK
  lane_ring_follower u_release (
    .clk          (link_clk),
    .rst_tmr      (read_side_tmr),
    .hold         (1'b0),
    .target       (ring_release),
    .far_clk      (sclk),
    .far_rst_tmr  (write_side_tmr),
    .far_position (release_far)
  );

  // Take aligned across on a plain chain, where an upset spoils at most one event and
  // shows as a lock loss. The drop toggle feeds a counter, so it stays triplicated.
  logic       aligned_link, aligned_seen, dropped_link, dropped_seen, unused_seen_mismatch;
  logic [2:0] dropped_in_link, unused_seen_copies;

  sync_level #(.WIDTH(1), .STAGES(2)) u_aligned_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (control.aligned),
    .q   (aligned_link)
  );

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_dropped_sync (
    .clk (link_clk),
    .rst (link_rst_tmr),
    .d   ({events_copies[4], events_copies[2], events_copies[0]}),
    .q   (dropped_in_link)
  );

  assign dropped_link = majority(dropped_in_link);

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) aligned_seen <= 1'b0;
    else          aligned_seen <= aligned_link;

  tmr_reg #(.WIDTH(1)) u_dropped_seen (
    .clk      (link_clk),
    .rst      (link_rst_tmr),
    .en       (1'b1),
    .d        (dropped_link),
    .q        (dropped_seen),
    .q_copies (unused_seen_copies),
    .mismatch (unused_seen_mismatch)
  );

  // Take the tap across as held data while aligned. The lane side keeps it still
  // for eighteen cycles after aligned falls, so this path needs only a maximum delay
  // below one link period.
  logic [6:0] tap_held;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) tap_held <= '0;
    else if (aligned_link) tap_held <= tap_count;

  // Count a lock loss where aligned falls on an unmasked lane, unless a lane reset took
  // it down. The reset is seen here at once, and aligned only after its synchronizer.
  assign lock_lost = aligned_seen && !aligned_link && !mask && !read_blocked;
  assign frame_dropped = dropped_seen ^ dropped_link;
  assign aligned = aligned_link && aligned_seen;
  assign tap = tap_held;
  assign ring_reset = read_blocked;

endmodule

// 8b/10b symbol decoder
/* verilator lint_off DECLFILENAME */
module lane_symbol_decoder (
  input  logic [9:0] code,
  input  logic       disparity,
  output logic       error,
  output logic       control,
  output logic       comma,
  output logic       frame_start,
  output logic       frame_end,
  output logic [7:0] value,
  output logic       disparity_after
);

  // Code bit 9 is a, the first on the line, and bit 0 is j
  function automatic logic [4:0] decode_6b(logic [5:0] block);
    logic [4:0] result;
    case (block)
      6'b100111, 6'b011000: result = 5'd0;
      6'b011101, 6'b100010: result = 5'd1;
      6'b101101, 6'b010010: result = 5'd2;
      6'b110001:            result = 5'd3;
      6'b110101, 6'b001010: result = 5'd4;
      6'b101001:            result = 5'd5;
      6'b011001:            result = 5'd6;
      6'b111000, 6'b000111: result = 5'd7;
      6'b111001, 6'b000110: result = 5'd8;
      6'b100101:            result = 5'd9;
      6'b010101:            result = 5'd10;
      6'b110100:            result = 5'd11;
      6'b001101:            result = 5'd12;
      6'b101100:            result = 5'd13;
      6'b011100:            result = 5'd14;
      6'b010111, 6'b101000: result = 5'd15;
      6'b011011, 6'b100100: result = 5'd16;
      6'b100011:            result = 5'd17;
      6'b010011:            result = 5'd18;
      6'b110010:            result = 5'd19;
      6'b001011:            result = 5'd20;
      6'b101010:            result = 5'd21;
      6'b011010:            result = 5'd22;
      6'b111010, 6'b000101: result = 5'd23;
      6'b110011, 6'b001100: result = 5'd24;
      6'b100110:            result = 5'd25;
      6'b010110:            result = 5'd26;
      6'b110110, 6'b001001: result = 5'd27;
      6'b001110, 6'b001111, 6'b110000: result = 5'd28;
      6'b101110, 6'b010001: result = 5'd29;
      6'b011110, 6'b100001: result = 5'd30;
      6'b101011, 6'b010100: result = 5'd31;
      default:              result = 5'd0;
    endcase
    return result;
  endfunction

  function automatic logic [2:0] decode_4b(logic [3:0] block);
    logic [2:0] result;
    case (block)
      4'b1011, 4'b0100: result = 3'd0;
      4'b1001:          result = 3'd1;
      4'b0101:          result = 3'd2;
      4'b1100, 4'b0011: result = 3'd3;
      4'b1101, 4'b0010: result = 3'd4;
      4'b1010:          result = 3'd5;
      4'b0110:          result = 3'd6;
      default:          result = 3'd7;
    endcase
    return result;
  endfunction

  // Ones in each half of the 6b block, kept as cells so that the block's properties are
  // mapped from the two counts instead of as six-input functions
  logic [1:0] ones_low, ones_high;

`ifdef SYNTHESIS
  LUT4 #(.INIT(16'h0096)) u_ones_low0 (.A(code[4]), .B(code[5]), .C(code[6]), .D(1'b0), .Z(ones_low[0]));
  LUT4 #(.INIT(16'h00E8)) u_ones_low1 (.A(code[4]), .B(code[5]), .C(code[6]), .D(1'b0), .Z(ones_low[1]));
  LUT4 #(.INIT(16'h0096)) u_ones_high0 (.A(code[7]), .B(code[8]), .C(code[9]), .D(1'b0), .Z(ones_high[0]));
  LUT4 #(.INIT(16'h00E8)) u_ones_high1 (.A(code[7]), .B(code[8]), .C(code[9]), .D(1'b0), .Z(ones_high[1]));
`else
  assign ones_low = 2'(code[4]) + 2'(code[5]) + 2'(code[6]);
  assign ones_high = 2'(code[7]) + 2'(code[8]) + 2'(code[9]);
`endif

  // Build each bit of the 5b decode as a six-input LUT from four LUT4 cells and the slice
  // multiplexers. ABC spread the table over about 34 cells, and this takes 20.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] table_6b(int position);
    logic [63:0] bits;
    for (int block = 0; block < 64; block++) begin
      logic [4:0] decoded = decode_6b(6'(block));
      bits[block] = decoded[position];
    end
    return bits;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [4:0] value_6b;

`ifdef SYNTHESIS
  for (genvar position = 0; position < 5; position++) begin : gen_value
    localparam logic [63:0] TABLE = table_6b(position);
    logic [3:0] quarter;
    logic [1:0] half;

    for (genvar part = 0; part < 4; part++) begin : gen_quarter
      LUT4 #(.INIT(TABLE[16*part +: 16])) u_lut (
        .A(code[4]), .B(code[5]), .C(code[6]), .D(code[7]), .Z(quarter[part]));
    end

    PFUMX u_low (.ALUT(quarter[1]), .BLUT(quarter[0]), .C0(code[8]), .Z(half[0]));
    PFUMX u_high (.ALUT(quarter[3]), .BLUT(quarter[2]), .C0(code[8]), .Z(half[1]));
    L6MUX21 u_top (.D0(half[0]), .D1(half[1]), .SD(code[9]), .Z(value_6b[position]));
  end
`else
  assign value_6b = decode_6b(code[9:4]);
`endif

  logic [2:0] ones_6b, ones_4b;
  logic       bad_after_negative, bad_after_positive, k28, k_family, middle;
  logic       alternate_error, block4_error;

  always_comb begin
    ones_6b = 3'(ones_low) + 3'(ones_high);
    ones_4b = 3'($countones(code[3:0]));

    // 111100 and 000011 are the only codes of their counts with d = 1 and d = 0
    bad_after_negative = ones_6b < 3'd3 || ones_6b > 3'd4 ||
                         (ones_high == 2'd3 && ones_low == 2'd1 && code[6]) ||
                         (ones_high == 2'd0 && ones_low == 2'd3);
    bad_after_positive = ones_6b < 3'd2 || ones_6b > 3'd3 ||
                         (ones_high == 2'd0 && ones_low == 2'd2 && !code[6]) ||
                         (ones_high == 2'd3 && ones_low == 2'd0);
    k28 = code[9:4] == 6'b001111 || code[9:4] == 6'b110000;
    k_family = k28 || code[9:4] == 6'b111010 || code[9:4] == 6'b000101 ||
               code[9:4] == 6'b110110 || code[9:4] == 6'b001001 || code[9:4] == 6'b101110 ||
               code[9:4] == 6'b010001 || code[9:4] == 6'b011110 || code[9:4] == 6'b100001;
    middle = ones_6b == 3'd3 ? disparity : ones_6b > 3'd3;

    // The balanced 1100 needs a negative disparity before it and 0011 a positive one
    block4_error = ones_4b == 3'd0 || ones_4b == 3'd4 ||
                   (middle ? ones_4b == 3'd3 || code[3:0] == 4'b1100
                           : ones_4b == 3'd1 || code[3:0] == 4'b0011);

    // D.x.P7 and D.x.A7 where the code requires the other
    alternate_error = (code[3:0] == 4'b0111 && !(code[5:4] == 2'b11 || k_family)) ||
                      (code[3:0] == 4'b1000 && !(code[5:4] == 2'b00 || k_family)) ||
                      (code[3:0] == 4'b1110 && (code[5:4] == 2'b11 || k28)) ||
                      (code[3:0] == 4'b0001 && (code[5:4] == 2'b00 || k28));

    disparity_after = ones_4b == 3'd2 ? middle : ones_4b > 3'd2;
    error = (disparity ? bad_after_positive : bad_after_negative) || block4_error ||
            alternate_error;
    control = k28 || (k_family && (code[3:0] == 4'b0111 || code[3:0] == 4'b1000));
    comma = k28 && (code[3:0] == 4'b1010 || code[3:0] == 4'b0101) && code[3] == code[4];
    frame_start = code == 10'b110110_1000 || code == 10'b001001_0111;
    frame_end = code == 10'b101110_1000 || code == 10'b010001_0111;
    value = {decode_4b(code[3:0]), value_6b};
  end

endmodule
/* verilator lint_on DECLFILENAME */

// Ring pointer follower and its crossing
/* verilator lint_off DECLFILENAME */
module lane_ring_follower (
  input  logic       clk,
  input  logic [2:0] rst_tmr,
  input  logic       hold,
  input  logic [9:0] target,
  input  logic       far_clk,
  input  logic [2:0] far_rst_tmr,
  output logic [9:0] far_position
);

  // Keep only the Gray count, which is what crosses, and step it in Gray
  logic [9:0]  gray, next;
  logic [29:0] gray_copies, far_copies;
  logic        unused_mismatch;

  lane_gray_step u_step (
    .gray   (gray),
    .target (target),
    .hold   (hold),
    .next   (next)
  );

  tmr_reg #(.WIDTH(10)) u_gray (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        (next),
    .q        (gray),
    .q_copies (gray_copies),
    .mismatch (unused_mismatch)
  );

  sync_level #(.WIDTH(10), .STAGES(2), .COPIES(3)) u_sync (
    .clk (far_clk),
    .rst (far_rst_tmr),
    .d   (gray_copies),
    .q   (far_copies)
  );

  lane_gray_vote u_vote (
    .copies   (far_copies),
    .position (far_position)
  );

endmodule
/* verilator lint_on DECLFILENAME */

// Follower vote and Gray decoding
/* verilator lint_off DECLFILENAME */
module lane_gray_vote (
  input  logic [29:0] copies,
  output logic [9:0]  position
);

  // Vote each bit, then undo the Gray code with a prefix parity three cells deep. The cells
  // are placed by hand, which takes six fewer than the mapping that ABC chose.
  logic [9:0] gray;

  function automatic logic [15:0] cell_table(bit vote_cell);
    logic [15:0] bits;
    for (int index = 0; index < 16; index++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(index);
      bits[index] = vote_cell ? (a & b) | (a & c) | (b & c) : a ^ b ^ c ^ d;
    end
    return bits;
  endfunction

`ifdef SYNTHESIS
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : gen_vote
    LUT4 #(.INIT(cell_table(1'b1))) u_vote (
      .A(copies[bit_index]), .B(copies[10 + bit_index]), .C(copies[20 + bit_index]),
      .D(1'b0), .Z(gray[bit_index]));
  end

  assign position[9] = gray[9];

  LUT4 #(.INIT(cell_table(1'b0))) u_binary8 (.A(gray[9]), .B(gray[8]), .C(1'b0), .D(1'b0),
                                             .Z(position[8]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary7 (.A(gray[9]), .B(gray[8]), .C(gray[7]),
                                             .D(1'b0), .Z(position[7]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary6 (.A(gray[9]), .B(gray[8]), .C(gray[7]),
                                             .D(gray[6]), .Z(position[6]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary5 (.A(position[6]), .B(gray[5]), .C(1'b0),
                                             .D(1'b0), .Z(position[5]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary4 (.A(position[6]), .B(gray[5]), .C(gray[4]),
                                             .D(1'b0), .Z(position[4]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary3 (.A(position[6]), .B(gray[5]), .C(gray[4]),
                                             .D(gray[3]), .Z(position[3]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary2 (.A(position[3]), .B(gray[2]), .C(1'b0),
                                             .D(1'b0), .Z(position[2]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary1 (.A(position[3]), .B(gray[2]), .C(gray[1]),
                                             .D(1'b0), .Z(position[1]));
  LUT4 #(.INIT(cell_table(1'b0))) u_binary0 (.A(position[3]), .B(gray[2]), .C(gray[1]),
                                             .D(gray[0]), .Z(position[0]));
`else
  always_comb
    for (int bit_index = 0; bit_index < 10; bit_index++)
      gray[bit_index] = (copies[bit_index] & copies[10 + bit_index]) |
                        (copies[bit_index] & copies[20 + bit_index]) |
                        (copies[10 + bit_index] & copies[20 + bit_index]);

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : gen_binary
    assign position[bit_index] = ^gray[9:bit_index];
  end
`endif

endmodule
/* verilator lint_on DECLFILENAME */

// Gray follower step
/* verilator lint_off DECLFILENAME */
module lane_gray_step (
  input  logic [9:0] gray,
  input  logic [9:0] target,
  input  logic       hold,
  output logic [9:0] next
);

  localparam int XOR3       = 0;
  localparam int XOR4       = 1;
  localparam int ANY3       = 2;
  localparam int ANY4       = 3;
  localparam int ANY_FREE   = 4;
  localparam int AND2       = 5;
  localparam int NONE_BELOW = 6;
  localparam int STEP_EVEN  = 7;
  localparam int STEP       = 8;
  localparam int STEP_FIRST = 9;
  localparam int STEP_TOP   = 10;

  // Step a Gray count by flipping bit 0 on even parity, otherwise the bit above the lowest
  // one (the top bit at the wrap from 1,023 to 0). The 35 cells are placed by hand, because
  // ABC took about 55 for the same step. Each table is computed from its kind.
  function automatic logic [15:0] cell_table(int kind);
    logic [15:0] bits;
    for (int index = 0; index < 16; index++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(index);
      case (kind)
        XOR3:       bits[index] = a ^ b ^ c;
        ANY3:       bits[index] = a | b | c;
        XOR4:       bits[index] = a ^ b ^ c ^ d;
        AND2:       bits[index] = a && b;
        NONE_BELOW: bits[index] = a && !(b | c | d);
        STEP_EVEN:  bits[index] = a ^ (b && !c);
        STEP:       bits[index] = a ^ (b && c && d);
        STEP_FIRST: bits[index] = a ^ (b && c && !d);
        STEP_TOP:   bits[index] = a ^ (b && c && (d || a));
        ANY4:       bits[index] = a | b | c | d;
        ANY_FREE:   bits[index] = (a | b | c) && !d;
        default:    bits[index] = 1'b0;
      endcase
    end
    return bits;
  endfunction

  // Bits that differ from the target's Gray code, and whether to step
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] target_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  differ;
  logic [2:0]  differ_any;
  logic        advance;

  // Parity of the count and the zeros below each bit
  logic [1:0] parity_part;
  logic       parity, step_odd;
  logic [7:1] zero_below;

  assign target_wide = {1'b0, target};

`ifdef SYNTHESIS
  for (genvar position = 0; position < 10; position++) begin : gen_differ
    LUT4 #(.INIT(cell_table(XOR3))) u_differ (
      .A(gray[position]), .B(target[position]), .C(target_wide[position + 1]),
      .D(1'b0), .Z(differ[position]));
  end

  LUT4 #(.INIT(cell_table(ANY4))) u_any_low (.A(differ[0]), .B(differ[1]), .C(differ[2]),
                                             .D(differ[3]), .Z(differ_any[0]));
  LUT4 #(.INIT(cell_table(ANY4))) u_any_mid (.A(differ[4]), .B(differ[5]), .C(differ[6]),
                                             .D(differ[7]), .Z(differ_any[1]));
  LUT4 #(.INIT(cell_table(ANY3))) u_any_top (.A(differ[8]), .B(differ[9]), .C(1'b0), .D(1'b0),
                                             .Z(differ_any[2]));
  LUT4 #(.INIT(cell_table(ANY_FREE))) u_advance (.A(differ_any[0]), .B(differ_any[1]),
                                                 .C(differ_any[2]), .D(hold), .Z(advance));

  LUT4 #(.INIT(cell_table(XOR4))) u_parity_low (.A(gray[0]), .B(gray[1]), .C(gray[2]),
                                                .D(gray[3]), .Z(parity_part[0]));
  LUT4 #(.INIT(cell_table(XOR4))) u_parity_mid (.A(gray[4]), .B(gray[5]), .C(gray[6]),
                                                .D(gray[7]), .Z(parity_part[1]));
  LUT4 #(.INIT(cell_table(XOR4))) u_parity (.A(parity_part[0]), .B(parity_part[1]), .C(gray[8]),
                                            .D(gray[9]), .Z(parity));
  LUT4 #(.INIT(cell_table(AND2))) u_step_odd (.A(advance), .B(parity), .C(1'b0), .D(1'b0),
                                              .Z(step_odd));

  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero1 (.A(1'b1), .B(gray[0]), .C(gray[1]), .D(1'b0),
                                                 .Z(zero_below[1]));
  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero2 (.A(1'b1), .B(gray[0]), .C(gray[1]), .D(gray[2]),
                                                 .Z(zero_below[2]));
  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero3 (.A(zero_below[2]), .B(gray[3]), .C(1'b0),
                                                 .D(1'b0), .Z(zero_below[3]));
  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero4 (.A(zero_below[2]), .B(gray[3]), .C(gray[4]),
                                                 .D(1'b0), .Z(zero_below[4]));
  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero5 (.A(zero_below[2]), .B(gray[3]), .C(gray[4]),
                                                 .D(gray[5]), .Z(zero_below[5]));
  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero6 (.A(zero_below[5]), .B(gray[6]), .C(1'b0),
                                                 .D(1'b0), .Z(zero_below[6]));
  LUT4 #(.INIT(cell_table(NONE_BELOW))) u_zero7 (.A(zero_below[5]), .B(gray[6]), .C(gray[7]),
                                                 .D(1'b0), .Z(zero_below[7]));

  LUT4 #(.INIT(cell_table(STEP_EVEN))) u_next0 (.A(gray[0]), .B(advance), .C(parity), .D(1'b0),
                                                .Z(next[0]));
  LUT4 #(.INIT(cell_table(STEP))) u_next1 (.A(gray[1]), .B(step_odd), .C(gray[0]), .D(1'b1),
                                           .Z(next[1]));
  LUT4 #(.INIT(cell_table(STEP_FIRST))) u_next2 (.A(gray[2]), .B(step_odd), .C(gray[1]),
                                                 .D(gray[0]), .Z(next[2]));
  for (genvar position = 3; position < 9; position++) begin : gen_next
    LUT4 #(.INIT(cell_table(STEP))) u_next (.A(gray[position]), .B(step_odd),
                                            .C(gray[position - 1]), .D(zero_below[position - 2]),
                                            .Z(next[position]));
  end
  LUT4 #(.INIT(cell_table(STEP_TOP))) u_next9 (.A(gray[9]), .B(step_odd), .C(zero_below[7]),
                                               .D(gray[8]), .Z(next[9]));
`else
  assign differ = gray ^ target ^ (target >> 1);
  assign differ_any = {|differ[9:8], |differ[7:4], |differ[3:0]};
  assign advance = differ_any != 3'b000 && !hold;
  assign parity_part = {^gray[7:4], ^gray[3:0]};
  assign parity = ^{parity_part, gray[9:8]};
  assign step_odd = advance && parity;

  for (genvar position = 1; position < 8; position++) begin : gen_zero
    assign zero_below[position] = gray[position:0] == '0;
  end

  assign next[0] = gray[0] ^ (advance && !parity);
  assign next[1] = gray[1] ^ (step_odd && gray[0]);
  assign next[2] = gray[2] ^ (step_odd && gray[1] && !gray[0]);

  for (genvar position = 3; position < 9; position++) begin : gen_next
    assign next[position] = gray[position] ^ (step_odd && gray[position - 1] && zero_below[position - 2]);
  end

  assign next[9] = gray[9] ^ (step_odd && zero_below[7] && (gray[8] || gray[9]));
`endif

endmodule
/* verilator lint_on DECLFILENAME */

// Write pointer step and load
/* verilator lint_off DECLFILENAME */
module lane_pointer_next (
  input  logic [9:0] pointer,
  input  logic [9:0] base,
  input  logic       load,
  input  logic       step,
  output logic [9:0] next
);

`ifdef SYNTHESIS
  // Select the base or the pointer in each carry cell and enter the step as the carry, so
  // that the load needs no multiplexer after the incrementer. The upper half of each table
  // (D high) is the sum term, load ? base : pointer, and the lower half never generates.
  localparam logic [15:0] SELECT = 16'hE400;

  logic [5:0] carry;

  // Enter the step as the first carry, cut when the base is loaded. With D high the sum
  // term is 0, so the half passes on its two-input term, step and not load.
  CCU2C #(.INIT0(16'h0000), .INIT1(16'h0002), .INJECT1_0("NO"), .INJECT1_1("NO")) u_enter (
    .CIN(1'b0), .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b0),
    .A1(step), .B1(load), .C1(1'b0), .D1(1'b1), .S0(), .S1(), .COUT(carry[0]));

  for (genvar pair = 0; pair < 5; pair++) begin : gen_pair
    CCU2C #(.INIT0(SELECT), .INIT1(SELECT), .INJECT1_0("NO"), .INJECT1_1("NO")) u_count (
      .CIN(carry[pair]),
      .A0(load), .B0(pointer[2*pair]), .C0(base[2*pair]), .D0(1'b1),
      .A1(load), .B1(pointer[2*pair + 1]), .C1(base[2*pair + 1]), .D1(1'b1),
      .S0(next[2*pair]), .S1(next[2*pair + 1]), .COUT(carry[pair + 1]));
  end
`else
  assign next = load ? base : pointer + 10'(step);
`endif

endmodule
/* verilator lint_on DECLFILENAME */
