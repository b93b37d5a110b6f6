// Spy capture and register block

module spy_capture #(
  parameter int FIFO_ADDR_WIDTH = 9
) (
  input  logic                     clk,
  input  logic [2:0]               rst_tmr,
  input  logic                     rst,

  input  logic                     spy_enable,
  input  logic                     spy_freeze,
  input  logic                     counters_clear,
  input  logic [2:0]               freeze_event,
  output logic                     spy_frozen,

  input  logic                     resync,
  input  logic                     tap_start,
  input  logic [23:0]              tap_l1id,
  input  logic [7:0]               tap_ecr,
  input  logic [11:0]              tap_bcid,
  input  logic                     tap_end,
  input  logic [1:0]               tap_valid,
  input  logic [47:0]              tap_word,
  input  logic [1:0]               tap_pair,
  input  logic [47:0]              tap_word_next,
  input  logic [7:0]               tap_link,
  input  logic [15:0]              tap_position,

  input  logic [2:0]               reg_offset,
  input  logic                     reg_write,
  input  logic [31:0]              reg_write_data,
  input  logic                     reg_read,
  output logic [31:0]              reg_read_data,

  output logic                     fifo_write,
  output logic [143:0]             fifo_entry,
  input  logic [FIFO_ADDR_WIDTH:0] fifo_level,
  input  logic                     fifo_blocked,
  input  logic [2:0]               side_tmr,

  output logic [2:0]               request_copies,
  output logic [21:0]              request_addr,
  output logic [2:0]               clear_copies,
  input  logic [2:0]               ack_copies,
  input  logic [65:0]              response
);

  localparam logic [1:0] IDLE = 2'd0, OPEN = 2'd1, TRAIL = 2'd2;
  localparam int ROOM_LIMIT = (1 << FIFO_ADDR_WIDTH) - 4;
  localparam logic [63:0] ABORT_WORD = {3'b111, 61'd0};

  logic [1:0]  state, state_next;
  logic [15:0] sequence_number, records_written, records_dropped;
  logic [3:0]  freeze_select;
  logic        frozen_by_error;

  // Register block decode
  logic write_status, write_select, write_address, read_high;

  assign write_status  = reg_write && reg_offset == 3'd0;
  assign write_select  = reg_write && reg_offset == 3'd1;
  assign write_address = reg_write && reg_offset == 3'd2;
  assign read_high     = reg_read && reg_offset == 3'd4;

  logic unused_write_bits;

  assign unused_write_bits = ^reg_write_data[30:21];

  // Event selection
  logic selected, room, frozen;

  assign frozen   = spy_freeze || frozen_by_error;
  assign selected = tap_start && sequence_number[1:0] == 2'd0 && spy_enable && !frozen;

  // Take the room from the level one cycle old. Two entries may be in flight beyond it and
  // one is kept for the trailer or abort. The FIFO does not check for full, so the flag is
  // triplicated.
  logic       room_level, unused_room_mismatch;
  logic [2:0] unused_room_copies;

  tmr_reg #(.WIDTH(1)) u_room (
    .clk, .rst(rst_tmr), .en(1'b1), .d(fifo_level <= (FIFO_ADDR_WIDTH+1)'(ROOM_LIMIT)),
    .q(room_level), .q_copies(unused_room_copies), .mismatch(unused_room_mismatch));

  assign room = room_level && !fifo_blocked;

  // Packers, one word held per bus
  logic [1:0]       hold_valid;
  logic [1:0][3:0]  hold_link;
  logic [1:0][7:0]  hold_position;
  logic [1:0][23:0] hold_word;
  logic [1:0]       consecutive, emit;
  logic [1:0][63:0] emit_word;

  for (genvar bus = 0; bus < 2; bus++) begin : gen_bus
    logic [3:0]  in_link;
    logic [7:0]  in_position;
    logic [23:0] in_word;

    assign in_link     = tap_link[4*bus +: 4];
    assign in_position = tap_position[8*bus +: 8];
    assign in_word     = tap_word[24*bus +: 24];

    // Pack a word pair that arrives in one cycle at once. Pairs and single words never
    // mix on one bus, so nothing is held beside a pair.
    assign consecutive[bus] = hold_valid[bus] && tap_valid[bus] && in_link == hold_link[bus] &&
                              in_position == hold_position[bus] + 8'd1;
    assign emit[bus]        = (tap_valid[bus] && tap_pair[bus]) || (hold_valid[bus] && (tap_valid[bus] || tap_end));
    assign emit_word[bus]   = tap_pair[bus]
                            ? {2'b01, 1'b1, 1'b0, in_link, in_position, tap_word_next[24*bus +: 24], in_word}
                            : {2'b01, consecutive[bus], 1'b0, hold_link[bus], hold_position[bus],
                               consecutive[bus] ? in_word : 24'd0, hold_word[bus]};
  end

  // Record sizes
  logic [15:0] record_sequence, link_mask, link_mask_next;
  logic [11:0] record_length, record_words;
  logic [11:0] length_sum, words_sum;
  logic [1:0]  emit_count;
  logic [2:0]  word_count;
  logic        overflow;

  // Stop a record two words short of the 12-bit fields, judged from the registered sizes
  assign emit_count = {1'b0, emit[0]} + {1'b0, emit[1]};
  assign word_count = 3'(tap_valid[0]) + 3'(tap_valid[1]) + 3'(tap_valid[0] && tap_pair[0]) +
                      3'(tap_valid[1] && tap_pair[1]);
  assign length_sum = record_length + 12'(emit_count);
  assign words_sum  = record_words + 12'(word_count);
  assign overflow   = record_length >= 12'd4093 || record_words >= 12'd4094;

  always_comb begin
    link_mask_next = link_mask;
    for (int bus = 0; bus < 2; bus++)
      if (tap_valid[bus]) link_mask_next[tap_link[4*bus +: 4]] = 1'b1;
  end

  // Record sequence
  logic        header_now, trailer_now, abort_now, emit_now, drop_now, written_now;
  logic [63:0] lane0, lane1;

  always_comb begin
    state_next  = state;
    header_now  = 1'b0;
    trailer_now = 1'b0;
    abort_now   = 1'b0;
    emit_now    = 1'b0;
    drop_now    = 1'b0;
    written_now = 1'b0;

    unique case (state)
      OPEN: begin
        if (fifo_blocked) begin
          drop_now   = 1'b1;
          state_next = IDLE;
        end else if (tap_start || resync || ((|emit) && !room) || overflow) begin
          abort_now  = 1'b1;
          drop_now   = 1'b1;
          state_next = IDLE;
        end else begin
          emit_now = |emit;
          if (tap_end) state_next = TRAIL;
        end
      end
      TRAIL: begin
        trailer_now = !fifo_blocked;
        written_now = !fifo_blocked;
        drop_now    = fifo_blocked || selected;
        state_next  = IDLE;
      end
      default: begin
        if (selected && room) begin
          header_now = 1'b1;
          state_next = OPEN;
        end else begin
          drop_now = selected;
        end
      end
    endcase
  end

  // Fill the two lanes of an entry
  always_comb begin
    lane0 = '0;
    lane1 = '0;
    if (header_now)
      lane0 = {2'b10, 2'b00, sequence_number, tap_bcid, tap_ecr, tap_l1id};
    else if (trailer_now)
      lane0 = {2'b11, 1'b0, 5'd0, record_sequence, length_sum + 12'd1, record_words, link_mask};
    else if (abort_now)
      lane0 = ABORT_WORD;
    else if (emit_now && emit[0])
      lane0 = emit_word[0];
    if (emit_now && emit[1])
      lane1 = emit_word[1];
  end

  // Register the lanes, then encode them on the way into the FIFO
  logic [63:0] lane0_q, lane1_q;
  logic [7:0]  check0, check1;
  logic        entry_valid;
  logic [2:0] unused_entry_copies;
  logic       unused_entry_mismatch;

  tmr_reg #(.WIDTH(1)) u_entry_valid (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d        (header_now || trailer_now || abort_now || emit_now),
    .q        (entry_valid),
    .q_copies (unused_entry_copies),
    .mismatch (unused_entry_mismatch)
  );

  always_ff @(posedge clk) begin
    lane0_q <= lane0;
    lane1_q <= lane1;
  end

  ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b0)) u_encode0 (
    .data(lane0_q), .check('0), .result(check0));

  ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b0)) u_encode1 (
    .data(lane1_q), .check('0), .result(check1));

  assign fifo_entry = {check1, lane1_q, check0, lane0_q};
  assign fifo_write = entry_valid;

  // Step the packers and the record sizes
  logic record_active;

  assign record_active = state == OPEN && state_next != IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_valid <= '0;
    end else begin
      for (int bus = 0; bus < 2; bus++)
        if (!record_active || tap_end || consecutive[bus]) hold_valid[bus] <= 1'b0;
        else if (tap_valid[bus] && !tap_pair[bus]) hold_valid[bus] <= 1'b1;
    end

  always_ff @(posedge clk)
    for (int bus = 0; bus < 2; bus++)
      if (tap_valid[bus]) begin
        hold_link[bus]     <= tap_link[4*bus +: 4];
        hold_position[bus] <= tap_position[8*bus +: 8];
        hold_word[bus]     <= tap_word[24*bus +: 24];
      end

  always_ff @(posedge clk)
    if (header_now) begin
      record_sequence <= sequence_number;
      record_length   <= 12'd1;
      record_words    <= '0;
      link_mask       <= '0;
    end else if (record_active) begin
      record_length <= length_sum;
      record_words  <= words_sum;
      link_mask     <= link_mask_next;
    end

  // Control state and counters
  logic [5:0]  unused_state_copies;
  logic [47:0] unused_sequence_copies, unused_written_copies, unused_dropped_copies;
  logic [3:0]  unused_mismatch;

  tmr_reg #(.WIDTH(2)) u_state (
    .clk, .rst(rst_tmr), .en(1'b1), .d(state_next), .q(state),
    .q_copies(unused_state_copies), .mismatch(unused_mismatch[0]));

  tmr_reg #(.WIDTH(16)) u_sequence (
    .clk, .rst(rst_tmr), .en(tap_start), .d(sequence_number + 16'd1), .q(sequence_number),
    .q_copies(unused_sequence_copies), .mismatch(unused_mismatch[1]));

  tmr_reg #(.WIDTH(16)) u_written (
    .clk, .rst(rst_tmr), .en(written_now || counters_clear),
    .d(counters_clear ? 16'd0 : records_written + 16'd1), .q(records_written),
    .q_copies(unused_written_copies), .mismatch(unused_mismatch[2]));

  tmr_reg #(.WIDTH(16)) u_dropped (
    .clk, .rst(rst_tmr), .en(drop_now || counters_clear),
    .d(counters_clear ? 16'd0 : records_dropped + 16'd1), .q(records_dropped),
    .q_copies(unused_dropped_copies), .mismatch(unused_mismatch[3]));

  // Freeze
  logic        freeze_now;
  logic [14:0] unused_freeze_copies;
  logic        unused_freeze_mismatch;

  assign freeze_now = |(freeze_select & {drop_now, freeze_event});
  assign spy_frozen = frozen;

  tmr_reg #(.WIDTH(5)) u_freeze (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({write_select ? reg_write_data[3:0] : freeze_select,
        freeze_now || (frozen_by_error && !(write_status && reg_write_data[1]))}),
    .q({freeze_select, frozen_by_error}),
    .q_copies(unused_freeze_copies), .mismatch(unused_freeze_mismatch));

  // Read window address
  logic [21:0] read_addr, read_addr_next;
  logic [65:0] unused_addr_copies;
  logic        unused_addr_mismatch;

  always_comb begin
    read_addr_next = read_addr;
    if (write_address)  read_addr_next = {reg_write_data[31], reg_write_data[20:0]};
    else if (read_high) read_addr_next = {read_addr[21], read_addr[20:0] + 21'd1};
  end

  tmr_reg #(.WIDTH(22)) u_read_addr (
    .clk, .rst(rst_tmr), .en(write_address || read_high), .d(read_addr_next), .q(read_addr),
    .q_copies(unused_addr_copies), .mismatch(unused_addr_mismatch));

  // Fetch handshake. Either side's reset clears both toggles.
  logic       request_toggle, ack_toggle, fetch_wanted, fetch_started, busy, send, fetch_done;
  logic [2:0] ack_synced;
  logic [5:0] unused_fetch_copies;
  logic [1:0] unused_fetch_mismatch;

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_ack_sync (
    .clk, .rst(side_tmr), .d(ack_copies), .q(ack_synced));

  assign ack_toggle = (ack_synced[0] & ack_synced[1]) | (ack_synced[0] & ack_synced[2]) |
                      (ack_synced[1] & ack_synced[2]);
  assign busy       = request_toggle != ack_toggle;
  assign send       = (write_address || read_high || fetch_wanted) && !busy;
  assign fetch_done = fetch_started && !busy && !fetch_wanted;

  tmr_reg #(.WIDTH(1)) u_request (
    .clk, .rst(side_tmr), .en(send), .d(!request_toggle), .q(request_toggle),
    .q_copies(request_copies), .mismatch(unused_fetch_mismatch[0]));

  tmr_reg #(.WIDTH(2)) u_fetch (
    .clk, .rst(side_tmr), .en(1'b1),
    .d({(fetch_wanted || write_address || read_high) && !send, fetch_started || send}),
    .q({fetch_wanted, fetch_started}),
    .q_copies(unused_fetch_copies), .mismatch(unused_fetch_mismatch[1]));

  // Hold the address of the fetch in flight, which the SRAM side samples
  always_ff @(posedge clk)
    if (send) request_addr <= read_addr_next;

  // Carry the counter clear across as a toggle
  logic clear_toggle, unused_clear_mismatch;

  tmr_reg #(.WIDTH(1)) u_clear (
    .clk, .rst(side_tmr), .en(counters_clear), .d(!clear_toggle), .q(clear_toggle),
    .q_copies(clear_copies), .mismatch(unused_clear_mismatch));

  // Register read selection
  always_comb begin
    unique case (reg_offset)
      3'd0:    reg_read_data = {24'd0, fifo_level == '0, response[65], response[64], fetch_done,
                                fifo_blocked, state != IDLE, frozen_by_error, frozen};
      3'd1:    reg_read_data = {28'd0, freeze_select};
      3'd2:    reg_read_data = {read_addr[21], 10'd0, read_addr[20:0]};
      3'd3:    reg_read_data = response[31:0];
      3'd4:    reg_read_data = response[63:32];
      3'd5:    reg_read_data = {records_dropped, records_written};
      3'd6:    reg_read_data = {16'd0, sequence_number};
      default: reg_read_data = '0;
    endcase
  end

endmodule
