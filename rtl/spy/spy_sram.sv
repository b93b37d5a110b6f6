// Spy SRAM controller and scrub

module spy_sram #(
  parameter int ADDR_WIDTH     = 21,
  parameter int SCRUB_INTERVAL = 430,
  parameter int WAKE_CYCLES    = 1024
) (
  input  logic         clk,
  input  logic [2:0]   rst_tmr,
  input  logic         rst,

  output logic         fifo_read,
  input  logic [143:0] fifo_entry,
  input  logic         fifo_empty,
  input  logic         fifo_blocked,
  input  logic [2:0]   side_tmr,

  input  logic [2:0]   request_copies,
  input  logic [21:0]  request_addr,
  input  logic [2:0]   clear_copies,
  output logic [2:0]   ack_copies,
  output logic [65:0]  response,

  output logic [20:0]  pin_addr,
  output logic         pin_ce_n,
  output logic         pin_we_n,
  output logic [1:0]   pin_bw_n,
  output logic [71:0]  pin_dq_out,
  output logic [1:0]   pin_dq_oe,
  input  logic [71:0]  pin_dq_in
);

  localparam int TIMER_WIDTH = $clog2(WAKE_CYCLES > SCRUB_INTERVAL ? WAKE_CYCLES : SCRUB_INTERVAL);

  typedef logic [ADDR_WIDTH-1:0] addr_t;

  localparam logic [1:0] WAKE = 2'd0, INIT = 2'd1, RUN = 2'd2;
  localparam logic [1:0] SCRUB_IDLE = 2'd0, SCRUB_WAIT = 2'd1, SCRUB_READ = 2'd2, SCRUB_BACK = 2'd3;
  localparam logic [1:0] HOST_IDLE = 2'd0, HOST_WAIT = 2'd1, HOST_READ = 2'd2, HOST_STATUS = 2'd3;

  function automatic logic vote3(logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  logic [1:0] phase, scrub_state, host_state;
  addr_t      write_pointer, committed, scrub_addr, cmd_addr;
  logic       record_open, cancel;
  logic       cmd_read, cmd_write, cmd_capture, write_stage1, write_stage2;
  logic [7:0] read_pipe;

  // Wake and scrub timer. An upset here only moves one scrub read, so it is not triplicated.
  logic [TIMER_WIDTH-1:0] timer;
  logic                   timer_done, scrub_tick;

  assign timer_done = phase == WAKE ? timer == TIMER_WIDTH'(WAKE_CYCLES - 1)
                                    : timer == TIMER_WIDTH'(SCRUB_INTERVAL - 1);
  assign scrub_tick = phase == RUN && timer_done;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                  timer <= '0;
    else if (timer_done || phase == INIT)     timer <= '0;
    else                                      timer <= timer + 1'b1;

  // Take the FIFO's reset a cycle late, off the paths from the far reset synchronizer. A
  // word written in that cycle belongs to the record that the reset rolls back, or
  // completes it.
  logic blocked;

  always_ff @(posedge clk or posedge rst)
    if (rst) blocked <= 1'b1;
    else     blocked <= fifo_blocked;

  // FIFO read pipeline: the block RAM register, then O and E holding whole entries
  logic         entry_free, take;
  logic         held_valid, outer_valid, entry_valid, need0, need1;
  logic [143:0] outer, entry;

  assign fifo_read = entry_free && !fifo_empty;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {held_valid, outer_valid, entry_valid, need0, need1} <= '0;
    end else if (blocked) begin
      {held_valid, outer_valid, entry_valid, need0, need1} <= '0;
    end else if (entry_free) begin
      held_valid  <= fifo_read;
      outer_valid <= held_valid;
      entry_valid <= outer_valid;
      need0       <= outer_valid && |outer[71:0];
      need1       <= outer_valid && |outer[143:72];
    end else if (take) begin
      if (need0) need0 <= 1'b0;
      else       need1 <= 1'b0;
    end

  always_ff @(posedge clk)
    if (entry_free) begin
      outer <= fifo_entry;
      entry <= outer;
    end

  // Word pipeline: S holds the syndrome, then the corrected codeword waits at the head.
  // A spare register behind the head takes one word when the head stalls, so the stall
  // reaching S and the entry stages is a register and not the arbiter's decision.
  logic        word_advance, word_in, word_consumed;
  logic [71:0] chosen, syndrome_word, decoded_word, decoded_fix, spare_word;
  logic [7:0]  chosen_syndrome, word_syndrome;
  logic        syndrome_valid, decoded_valid, spare_valid, fix_single, fix_double;
  logic        fifo_single_seen, fifo_double_seen;

  assign word_advance = !spare_valid;
  assign word_in      = syndrome_valid && word_advance;
  assign take         = entry_valid && (need0 || need1) && word_advance;
  assign entry_free   = !entry_valid || !(need0 || need1) || (take && !(need0 && need1));
  assign chosen       = need0 ? entry[71:0] : entry[143:72];

  ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b1)) u_fifo_syndrome (
    .data(chosen[63:0]), .check(chosen[71:64]), .result(chosen_syndrome));

  spy_ecc_fix u_fifo_fix (
    .word(syndrome_word), .syndrome(word_syndrome), .fixed(decoded_fix),
    .single_error(fix_single), .double_error(fix_double));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {syndrome_valid, decoded_valid, spare_valid, fifo_single_seen, fifo_double_seen} <= '0;
    end else if (blocked) begin
      {syndrome_valid, decoded_valid, spare_valid, fifo_single_seen, fifo_double_seen} <= '0;
    end else begin
      fifo_single_seen <= word_in && fix_single;
      fifo_double_seen <= word_in && fix_double;
      if (word_advance) syndrome_valid <= take;
      if (!decoded_valid || word_consumed) begin
        decoded_valid <= spare_valid || word_in;
        spare_valid   <= 1'b0;
      end else if (word_in) begin
        spare_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (word_advance) begin
      syndrome_word <= chosen;
      word_syndrome <= chosen_syndrome;
    end
    if (word_in) spare_word <= decoded_fix;
    if (!decoded_valid || word_consumed) decoded_word <= spare_valid ? spare_word : decoded_fix;
  end

  // Kind of the word at the head
  logic is_header, is_data, is_trailer, is_abort, store_word;

  assign is_header  = decoded_word[63:62] == 2'b10;
  assign is_data    = decoded_word[63:62] == 2'b01;
  assign is_trailer = decoded_word[63:62] == 2'b11 && !decoded_word[61];
  assign is_abort   = decoded_word[63:62] == 2'b11 && decoded_word[61];
  assign store_word = decoded_valid && (is_header || ((is_data || is_trailer) && record_open));

  // Read result: capture, syndrome, correction. The raw stage gathers the two devices'
  // pins, which lie on opposite sides of the die, ahead of the syndrome trees.
  logic [71:0] read_raw, read_word, result_fix, result_word;
  logic [7:0]  read_syndrome_now, read_syndrome;
  logic        result_single_now, result_double_now, result_single, result_double, result_valid;

  ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b1)) u_read_syndrome (
    .data(read_raw[63:0]), .check(read_raw[71:64]), .result(read_syndrome_now));

  spy_ecc_fix u_read_fix (
    .word(read_word), .syndrome(read_syndrome), .fixed(result_fix),
    .single_error(result_single_now), .double_error(result_double_now));

  // Load only for a read, so a scrub result stays put until its write-back
  always_ff @(posedge clk) begin
    if (read_pipe[4])
      read_raw <= pin_dq_in;
    if (read_pipe[5]) begin
      read_word     <= read_raw;
      read_syndrome <= read_syndrome_now;
    end
    if (read_pipe[6]) begin
      result_word   <= result_fix;
      result_single <= result_single_now;
      result_double <= result_double_now;
    end
  end

  assign result_valid = read_pipe[7];

  // Host requests
  logic        request_vote, request_seen, clear_vote, clear_seen, new_request, clear_pulse;
  logic [2:0]  request_synced, clear_synced;
  logic [20:0] host_addr;

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_request_sync (
    .clk, .rst(side_tmr), .d(request_copies), .q(request_synced));

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_clear_sync (
    .clk, .rst(side_tmr), .d(clear_copies), .q(clear_synced));

  assign request_vote = vote3(request_synced);
  assign clear_vote   = vote3(clear_synced);
  assign new_request  = request_vote != request_seen && host_state == HOST_IDLE;
  assign clear_pulse  = clear_vote != clear_seen;

  // The link side holds the address until the acknowledge, so it is sampled here as data
  always_ff @(posedge clk)
    if (new_request) host_addr <= request_addr[20:0];

  // Arbitration, one access per cycle
  logic write_back, write_back_any, read_wanted, read_free, issue_read, read_host, read_scrub;
  logic issue_init, issue_capture, issue_write, abort_now, scrub_hit, cancel_now;
  logic capture_open, capture_open_next;

  assign write_back_any = scrub_state == SCRUB_BACK;
  assign write_back     = write_back_any && !cancel_now;
  assign read_wanted    = host_state == HOST_WAIT || scrub_state == SCRUB_WAIT;
  assign read_free      = host_state != HOST_READ && scrub_state != SCRUB_READ && !cmd_write &&
                          !write_stage1 && phase != WAKE;
  assign issue_read     = !write_back_any && read_wanted && read_free;
  assign read_host      = issue_read && host_state == HOST_WAIT;
  assign read_scrub     = issue_read && host_state != HOST_WAIT;
  assign issue_init     = !write_back_any && !read_wanted && !cmd_read && phase == INIT;
  assign issue_capture  = !write_back_any && capture_open && store_word;
  assign issue_write    = write_back || issue_init || issue_capture;

  assign word_consumed = decoded_valid && (issue_capture || !store_word);
  assign abort_now     = word_consumed && is_abort;

  // Compare the write pointer with the scrub address a cycle ahead and match it with the
  // capture write then in the command stage. The write-back waits in SCRUB_BACK while
  // captures are held off, so a hit seen one cycle late still cancels it in time. A
  // step of the scrub address in between ends the scrub, so the stale compare is unused.
  logic address_equal;

  always_ff @(posedge clk or posedge rst)
    if (rst) address_equal <= 1'b0;
    else     address_equal <= write_pointer == scrub_addr;

  assign scrub_hit  = cmd_capture && address_equal;
  assign cancel_now = cancel || scrub_hit;

  // Command stage, one cycle ahead of the pin registers
  logic [71:0] write_data, write_data1, write_data2, write_data3;

  always_ff @(posedge clk) begin
    if (read_host)
      cmd_addr <= host_addr[ADDR_WIDTH-1:0];
    else if (issue_capture)
      cmd_addr <= write_pointer;
    else
      cmd_addr <= scrub_addr;

    write_data  <= ({72{write_back}} & result_word) | ({72{issue_capture}} & decoded_word);
    write_data1 <= write_data;
    write_data2 <= write_data1;
    write_data3 <= write_data2;
  end

  // Give every pin register a flop of its own, which the placer can put half way to the
  // pin. The command fans out to both sides and the bottom of the die, which takes more
  // than a cycle from one place. Each device gets its own copy of the drive enable.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pin_addr  <= '0;
      pin_ce_n  <= 1'b1;
      pin_we_n  <= 1'b1;
      pin_bw_n  <= 2'b11;
      pin_dq_oe <= 2'b00;
    end else begin
      pin_addr  <= 21'(cmd_addr);
      pin_ce_n  <= !(cmd_read || cmd_write);
      pin_we_n  <= !cmd_write;
      pin_bw_n  <= {2{!cmd_write}};
      pin_dq_oe <= {2{write_stage2}};
    end

  assign pin_dq_out = write_data3;

  // Pointers. A trailer moves the committed pointer in the next cycle, from the stepped
  // write pointer, which keeps the bus grant off the committed pointer's input. The
  // rollback takes the pending value.
  addr_t write_pointer_next, committed_now;
  logic  open_next, rolled_back_now, commit_pending;

  assign rolled_back_now = blocked && record_open;
  assign committed_now   = commit_pending ? write_pointer : committed;

  always_comb begin
    write_pointer_next = write_pointer;
    open_next          = record_open;
    if (blocked || abort_now) begin
      write_pointer_next = committed_now;
      open_next          = 1'b0;
    end else if (issue_capture) begin
      write_pointer_next = write_pointer + 1'b1;
      if (is_header) open_next = 1'b1;
      if (is_trailer) open_next = 1'b0;
    end
  end

  // Scrub and host sequences
  logic [1:0] scrub_next, host_next, phase_next;
  logic       scrub_step, ack_toggle, ack_next;
  logic [65:0] status_word;
  logic        drained;

  always_comb begin
    scrub_next = scrub_state;
    scrub_step = 1'b0;
    unique case (scrub_state)
      SCRUB_IDLE: if (scrub_tick) scrub_next = SCRUB_WAIT;
      SCRUB_WAIT: if (read_scrub) scrub_next = SCRUB_READ;
      SCRUB_READ:
        if (result_valid) begin
          if (result_single && !cancel_now) begin
            scrub_next = SCRUB_BACK;
          end else begin
            scrub_next = SCRUB_IDLE;
            scrub_step = 1'b1;
          end
        end
      default: begin
        scrub_next = SCRUB_IDLE;
        scrub_step = 1'b1;
      end
    endcase
  end

  always_comb begin
    host_next = host_state;
    ack_next  = ack_toggle;
    unique case (host_state)
      HOST_IDLE:   if (new_request) host_next = request_addr[21] ? HOST_STATUS : HOST_WAIT;
      HOST_WAIT:   if (read_host) host_next = HOST_READ;
      HOST_READ:
        if (result_valid) begin
          host_next = HOST_IDLE;
          ack_next  = !ack_toggle;
        end
      default: begin
        host_next = HOST_IDLE;
        ack_next  = !ack_toggle;
      end
    endcase
  end

  always_comb begin
    phase_next = phase;
    if (phase == WAKE && timer_done) phase_next = INIT;
    if (phase == INIT && issue_init && &scrub_addr) phase_next = RUN;
  end

  // Decide a cycle ahead whether captures may use the bus. The terms cover every way into
  // a waiting read and may close the bus one cycle longer than needed, never shorter. A
  // read leaves from a waiting state, so the cycle after it is closed as well, which
  // keeps the devices' read data clear of the next write data.
  assign capture_open_next = phase == RUN && host_state != HOST_WAIT && scrub_state != SCRUB_WAIT &&
                             !(host_state == HOST_IDLE && request_vote != request_seen) &&
                             !(scrub_state == SCRUB_IDLE && scrub_tick);

  // Response, loaded once per request and held until the next
  assign drained = fifo_empty && !held_valid && !outer_valid && !entry_valid && !syndrome_valid &&
                   !decoded_valid && !spare_valid && !record_open;

  logic [15:0] corrected_count, uncorrectable_count, rolled_back_count;

  always_comb begin
    if (host_addr[0])
      status_word = {2'b00, 16'd0, rolled_back_count, uncorrectable_count, corrected_count};
    else
      status_word = {2'b00, 19'd0, record_open, drained, phase == RUN, 21'(scrub_addr), 21'(committed_now)};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      response <= '0;
    else if (host_state == HOST_STATUS)
      response <= status_word;
    else if (host_state == HOST_READ && result_valid)
      response <= {result_double, result_single, result_word[63:0]};

  // Triplicated state
  logic [3*ADDR_WIDTH-1:0] unused_wp_copies, unused_committed_copies, unused_scrub_copies;
  logic [35:0]             unused_control_copies;
  logic [23:0]             unused_pipe_copies;
  logic [5:0]              unused_seen_copies;
  logic [143:0]            unused_counter_copies;
  logic [9:0]              unused_mismatch;

  tmr_reg #(.WIDTH(ADDR_WIDTH)) u_write_pointer (
    .clk, .rst(rst_tmr), .en(1'b1), .d(write_pointer_next), .q(write_pointer),
    .q_copies(unused_wp_copies), .mismatch(unused_mismatch[0]));

  tmr_reg #(.WIDTH(ADDR_WIDTH)) u_committed (
    .clk, .rst(rst_tmr), .en(1'b1), .d(committed_now), .q(committed),
    .q_copies(unused_committed_copies), .mismatch(unused_mismatch[1]));

  tmr_reg #(.WIDTH(ADDR_WIDTH)) u_scrub_addr (
    .clk, .rst(rst_tmr), .en(scrub_step || write_back_any || issue_init),
    .d(scrub_addr + 1'b1), .q(scrub_addr),
    .q_copies(unused_scrub_copies), .mismatch(unused_mismatch[2]));

  tmr_reg #(.WIDTH(12)) u_control (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({phase_next, scrub_next, open_next, cancel_now && scrub_state[1], capture_open_next,
        issue_capture && is_trailer && !blocked, issue_read, issue_write, issue_capture,
        cmd_write}),
    .q({phase, scrub_state, record_open, cancel, capture_open, commit_pending, cmd_read, cmd_write,
        cmd_capture, write_stage1}),
    .q_copies(unused_control_copies), .mismatch(unused_mismatch[3]));

  tmr_reg #(.WIDTH(8)) u_read_pipe (
    .clk, .rst(rst_tmr), .en(1'b1), .d({read_pipe[6:0], cmd_read}), .q(read_pipe),
    .q_copies(unused_pipe_copies), .mismatch(unused_mismatch[4]));

  logic [2:0] unused_stage_copies;

  tmr_reg #(.WIDTH(1)) u_write_stage2 (
    .clk, .rst(rst_tmr), .en(1'b1), .d(write_stage1), .q(write_stage2),
    .q_copies(unused_stage_copies), .mismatch(unused_mismatch[5]));

  // Window state clears with either side's reset, like the FIFO
  tmr_reg #(.WIDTH(2)) u_seen (
    .clk, .rst(side_tmr), .en(1'b1),
    .d({new_request ? request_vote : request_seen, clear_vote}),
    .q({request_seen, clear_seen}),
    .q_copies(unused_seen_copies), .mismatch(unused_mismatch[6]));

  logic [5:0] unused_host_copies;

  tmr_reg #(.WIDTH(2)) u_host (
    .clk, .rst(side_tmr), .en(1'b1), .d(host_next), .q(host_state),
    .q_copies(unused_host_copies), .mismatch(unused_mismatch[7]));

  tmr_reg #(.WIDTH(1)) u_ack (
    .clk, .rst(side_tmr), .en(1'b1), .d(ack_next), .q(ack_toggle),
    .q_copies(ack_copies), .mismatch(unused_mismatch[8]));

  // Monitoring counters
  logic count_single, count_double;

  assign count_single = fifo_single_seen || (result_valid && result_single);
  assign count_double = fifo_double_seen || (result_valid && result_double);

  tmr_reg #(.WIDTH(48)) u_counters (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d(clear_pulse ? 48'd0
                   : {rolled_back_count + 16'(rolled_back_now),
                      uncorrectable_count + 16'(count_double),
                      corrected_count + 16'(count_single)}),
    .q({rolled_back_count, uncorrectable_count, corrected_count}),
    .q_copies(unused_counter_copies), .mismatch(unused_mismatch[9]));

endmodule
