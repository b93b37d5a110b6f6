// Timing, trigger and busy

/* verilator lint_off PINCONNECTEMPTY */

module ttc_timing
  import pf_pkg::*;
#(
  parameter int BUSY_SOURCES = 18
) (
  input  logic                    bunch_clk,
  input  logic [2:0]              bunch_rst_tmr,
  input  logic                    bunch_rst,

  input  logic                    l1a,
  input  logic                    ecr,
  input  logic                    bcr,
  input  logic [7:0]              ttype,
  input  logic                    ttype_stb,
  input  logic                    ready,
  output logic                    busy_pin,

  input  logic                    clk,
  input  logic [2:0]              rst_tmr,
  input  logic                    rst,

  input  logic                    busy_force,
  input  logic [11:0]             type_window,
  input  logic [15:0]             realign_timeout,
  input  logic                    ext_l1id_write,
  input  logic [31:0]             ext_l1id_data,
  output logic [31:0]             ext_l1id_next,

  input  logic                    bunch_clock_good,
  input  logic [1:0]              lane_pll_locked,
  input  logic                    links_aligned,
  input  logic [BUSY_SOURCES-1:0] busy_levels,

  output logic                    accept_strobe,
  output accept_desc_t            accept_desc,

  output logic                    queued_valid,
  output accept_desc_t            queued_desc,
  input  logic                    queued_pop,
  output logic                    type_valid,
  output type_entry_t             type_entry,
  input  logic                    type_pop,

  output logic                    resync,
  output logic                    waiting_for_ecr,
  output logic                    ecr_missed,
  output logic                    ttc_ready,

  input  logic                    counters_clear,
  output logic [31:0]             busy_cycles,
  output logic [31:0]             strobes_discarded,
  output logic [31:0]             types_missing,
  output logic [31:0]             accepts_discarded,
  output logic [31:0]             resyncs,
  output logic                    ram_single,
  output logic                    ram_double
);

  localparam int OPEN_DEPTH = 16;
  localparam int L1A_DEPTH = 512;
  localparam int TYPE_DEPTH = 1024;
  localparam int QUEUE_DEPTH = 512;

  typedef struct packed {
    logic        stray;
    logic        accept;
    logic        ecr;
    logic        bcr;
    logic [11:0] bcid;
  } l1a_entry_t;

  logic        link_busy;
  logic        l1a_empty, l1a_read, l1a_rvalid_raw;
  logic        type_empty, type_read, type_rvalid_raw;
  logic [15:0] l1a_rdata_raw;
  logic [8:0]  type_rdata_raw;

  // ==========================================================================
  // Bunch domain

  // Trigger FIFO write ports
  logic         l1a_we, l1a_write_ready, l1a_full;
  l1a_entry_t   l1a_wdata;
  logic [9:0]   l1a_wlevel;
  logic         type_we, type_write_ready, type_full;
  type_entry_t  type_wdata;
  logic [10:0]  type_wlevel;
  logic         l1a_w_blocked, type_w_blocked;

  assign l1a_write_ready  = !l1a_full;
  assign type_write_ready = !type_full;

  // Bunch counter, reset by BCR. The counter cell reads zero in the BCR cycle and
  // counts on from there, which is the BCID of that crossing.
  logic [11:0] bcid_now;

  event_counter #(.WIDTH(12)) bcid_counter (
    .clk(bunch_clk), .rst_tmr(bunch_rst_tmr), .clear(bcr), .increment(1'b1), .count(bcid_now));

  // Free-running time stamp for the type window
  logic [11:0] now;

  event_counter #(.WIDTH(12)) now_counter (
    .clk(bunch_clk), .rst_tmr(bunch_rst_tmr), .clear(1'b0), .increment(1'b1), .count(now));

  // Take the window setting once two synchronized samples agree
  logic [11:0] window_sync, window_seen, window;

  sync_level #(.WIDTH(12), .COPIES(1), .RESET_VALUE(12'd400)) window_sync_cells (
    .clk(bunch_clk), .rst(bunch_rst), .d(type_window), .q(window_sync));

  // Keep the previous sample in one copy. An upset in it only makes the two samples
  // differ, which delays the load by a cycle.
  always_ff @(posedge bunch_clk or posedge bunch_rst)
    if (bunch_rst) window_seen <= 12'd400;
    else           window_seen <= window_sync;

  tmr_reg #(.WIDTH(12), .RESET_VALUE(12'd400)) window_reg (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .en(window_sync == window_seen), .d(window_seen),
    .q(window), .q_copies(), .mismatch());

  // Open accepts, oldest at the head
  logic [12:0] stamps [OPEN_DEPTH];
  logic [4:0]  open_head, open_tail, open_head_d, open_tail_d;
  logic [4:0]  open_count;
  logic [12:0] head_stamp;
  logic [11:0] head_age;
  logic        open_full, head_present, head_expired;

  tmr_reg #(.WIDTH(10)) open_pointer_reg (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .en(1'b1), .d({open_head_d, open_tail_d}),
    .q({open_head, open_tail}), .q_copies(), .mismatch());

  assign open_count   = open_tail - open_head;
  assign open_full    = open_count == 5'(OPEN_DEPTH);
  assign head_present = open_count != '0;
  assign head_stamp   = stamps[open_head[3:0]];
  assign head_age     = now - head_stamp[11:0];

  // A stamp with bad parity closes its accept at once as missing
  assign head_expired = head_present && (head_age >= window || ^head_stamp);

  // Pair strobes with the oldest open accept, close expired accepts
  logic pair, expire, stray, take_accept, lost_accept, lost_strobe;
  logic trigger_path_ready, marker;

  assign trigger_path_ready = l1a_write_ready && type_write_ready;

  assign pair   = ttype_stb && head_present && type_write_ready;
  assign expire = !ttype_stb && head_expired && type_write_ready;
  assign stray  = ttype_stb && !pair;

  assign take_accept = l1a && trigger_path_ready && !open_full;
  assign lost_accept = l1a && !take_accept;
  assign marker      = take_accept || ecr || bcr || stray;
  assign lost_strobe = ttype_stb && head_present && !type_write_ready;

  assign l1a_we    = marker && l1a_write_ready;
  assign l1a_wdata = {stray, take_accept, ecr, bcr, bcid_now};

  assign type_we    = pair || expire;
  assign type_wdata = {pair ? ttype : 8'd0, !pair};

  // Empty the queue while either FIFO is held in a pair reset
  logic pair_held;

  assign pair_held = l1a_w_blocked || type_w_blocked;

  // The blocked level is used rather than the w_pair_reset pulse, because the
  // pulse comes through two more synchronizer stages and can land after the
  // port has reopened, where it would clear accepts that were already queued.
  assign open_head_d = pair_held ? open_tail : open_head + 5'(type_we);
  assign open_tail_d = open_tail + 5'(take_accept);

  always_ff @(posedge bunch_clk)
    if (take_accept) stamps[open_tail[3:0]] <= {^now, now};

  // Hold a lost accept, marker or strobe until the link domain has entered its hold
  logic       overflow, overflow_d, link_holding;
  logic [2:0] holding_copies;

  sync_level #(.WIDTH(1), .COPIES(3), .RESET_VALUE(1'b1)) holding_sync (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .d({3{resync}}), .q(holding_copies));

  assign link_holding = (holding_copies[0] & holding_copies[1])
                      | (holding_copies[0] & holding_copies[2])
                      | (holding_copies[1] & holding_copies[2]);

  assign overflow_d = lost_accept || lost_strobe || (marker && !l1a_write_ready)
                   || (overflow && !link_holding);

  tmr_reg #(.WIDTH(1)) overflow_reg (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .en(1'b1), .d(overflow_d), .q(overflow),
    .q_copies(), .mismatch());

  // Trigger FIFOs to the link domain
  logic         l1a_re, l1a_rvalid, l1a_read_ready;
  l1a_entry_t   l1a_rdata;
  logic         type_re, type_rvalid, type_read_ready;
  type_entry_t  type_rdata;

  logic l1a_r_blocked, type_r_blocked;
  logic l1a_single, l1a_double, type_single, type_double;
  logic l1a_held_single, l1a_held_double;

  // Read the L1A FIFO with a latency of two. A waiting head entry stays as a
  // codeword in the EBR output and the decode register is loaded from it in
  // every cycle, so an upset in the codeword is corrected and an upset in the
  // register lasts one cycle.
  async_fifo_tmr #(.DEPTH(L1A_DEPTH), .DATA_WIDTH($bits(l1a_entry_t)), .STYLE("block"),
                   .READ_LATENCY(2)) l1a_fifo (
    .wclk(bunch_clk), .wrst_tmr(bunch_rst_tmr), .wrst(bunch_rst), .w_en(l1a_we),
    .w_data(l1a_wdata), .w_full(l1a_full), .w_level(l1a_wlevel), .w_blocked(l1a_w_blocked),
    .w_pair_reset(),
    .rclk(clk), .rrst_tmr(rst_tmr), .rrst(rst), .r_en(l1a_read), .r_empty(l1a_empty),
    .r_level(), .r_valid(l1a_rvalid_raw), .r_data(l1a_rdata_raw), .r_single(l1a_held_single),
    .r_double(l1a_held_double), .r_blocked(l1a_r_blocked), .r_pair_reset(), .err_single(),
    .err_double());

  async_fifo_tmr #(.DEPTH(TYPE_DEPTH), .DATA_WIDTH($bits(type_entry_t)), .STYLE("block"),
                   .READ_LATENCY(3)) type_fifo (
    .wclk(bunch_clk), .wrst_tmr(bunch_rst_tmr), .wrst(bunch_rst), .w_en(type_we),
    .w_data(type_wdata), .w_full(type_full), .w_level(type_wlevel), .w_blocked(type_w_blocked),
    .w_pair_reset(),
    .rclk(clk), .rrst_tmr(rst_tmr), .rrst(rst), .r_en(type_read), .r_empty(type_empty),
    .r_level(), .r_valid(type_rvalid_raw), .r_data(type_rdata_raw), .r_single(), .r_double(),
    .r_blocked(type_r_blocked), .r_pair_reset(), .err_single(type_single), .err_double(type_double));

  // Combine busy and drive the pin from an output register
  logic [2:0] link_busy_copies;
  logic       link_busy_sync, bunch_busy, busy_level_bunch;

  sync_level #(.WIDTH(1), .COPIES(3), .RESET_VALUE(1'b1)) busy_sync (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .d({3{link_busy}}), .q(link_busy_copies));

  assign link_busy_sync = (link_busy_copies[0] & link_busy_copies[1])
                        | (link_busy_copies[0] & link_busy_copies[2])
                        | (link_busy_copies[1] & link_busy_copies[2]);

  assign busy_level_bunch = l1a_wlevel >= 10'(L1A_DEPTH * 3 / 4)
                         || type_wlevel >= 11'(TYPE_DEPTH * 3 / 4)
                         || open_count >= 5'(OPEN_DEPTH * 3 / 4);

  assign bunch_busy = link_busy_sync || busy_level_bunch || overflow
                   || l1a_w_blocked || type_w_blocked;

  // The pin register stays single so that it packs into the I/O cell
  always_ff @(posedge bunch_clk or posedge bunch_rst)
    if (bunch_rst) busy_pin <= 1'b1;
    else           busy_pin <= bunch_busy;

  // ==========================================================================
  // Link domain

  typedef enum logic [1:0] {
    HOLD_CLOCK = 2'd0,
    HOLD_ALIGN = 2'd1,
    WAIT_ECR   = 2'd2,
    RUN        = 2'd3
  } resync_t;

  // Synchronize the asynchronous levels
  logic [4:0] level_sync;
  logic       clock_good, plls_locked, overflow_seen, ready_seen, busy_pin_seen;

  sync_level #(.WIDTH(5), .COPIES(1), .RESET_VALUE(5'b00000)) level_sync_cells (
    .clk, .rst(rst), .d({busy_pin, ready, overflow, &lane_pll_locked, bunch_clock_good}),
    .q(level_sync));

  assign {busy_pin_seen, ready_seen, overflow_seen, plls_locked, clock_good} = level_sync;
  assign ttc_ready = ready_seen;

  // Resync state
  resync_t    state, state_d;
  logic [1:0] state_bits;
  logic       fifos_ready, hold_request;

  tmr_reg #(.WIDTH(2), .RESET_VALUE(2'(HOLD_CLOCK))) state_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(2'(state_d)), .q(state_bits), .q_copies(),
    .mismatch());
  assign state = resync_t'(state_bits);

  assign l1a_read_ready  = !l1a_r_blocked;
  assign type_read_ready = !type_r_blocked;
  assign fifos_ready     = l1a_read_ready && type_read_ready;

  // Present both FIFO heads one cycle ahead
  fifo_head #(.WIDTH($bits(l1a_entry_t)), .LATENCY(2)) l1a_head (
    .clk, .rst_tmr, .blocked(l1a_r_blocked), .fifo_empty(l1a_empty), .fifo_read(l1a_read),
    .fifo_valid(l1a_rvalid_raw), .fifo_data(l1a_rdata_raw),
    .valid(l1a_rvalid), .data(l1a_rdata), .pop(l1a_re));

  fifo_head #(.WIDTH($bits(type_entry_t)), .LATENCY(3)) type_head (
    .clk, .rst_tmr, .blocked(type_r_blocked), .fifo_empty(type_empty), .fifo_read(type_read),
    .fifo_valid(type_rvalid_raw), .fifo_data(type_rdata_raw),
    .valid(type_rvalid), .data(type_rdata), .pop(type_re));
  assign hold_request = !clock_good || !fifos_ready || overflow_seen;

  // Count the realignment time in microseconds of 72 link cycles
  logic [6:0]  prescale;
  logic [15:0] microseconds;
  logic        realign_expired;

  tmr_reg #(.WIDTH(7)) prescale_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d(state != HOLD_ALIGN || prescale == 7'd71 ? 7'd0 : prescale + 7'd1), .q(prescale),
    .q_copies(), .mismatch());

  // Count without saturation, because the count expires at 0xFFFF at the latest and the
  // state then leaves HOLD_ALIGN, which clears it. The count reads zero outside
  // HOLD_ALIGN, where nothing looks at it.
  event_counter #(.WIDTH(16)) microsecond_counter (
    .clk, .rst_tmr, .clear(state != HOLD_ALIGN), .increment(state == HOLD_ALIGN && prescale == 7'd71),
    .count(microseconds));

  assign realign_expired = microseconds >= realign_timeout;

  // Read the L1A FIFO, one entry per cycle
  logic        queue_full, entry_ready, take_entry;
  logic        resume, accept_live;
  logic [7:0]  ecr_count, ecr_count_d;
  logic [23:0] l1id, l1id_d, l1id_plus;
  logic [31:0] orbit, orbit_d;
  logic        missed_d;

  assign entry_ready = state != RUN || !queue_full;
  assign take_entry  = l1a_rvalid && entry_ready;
  assign l1a_re      = take_entry;

  // Outside RUN every valid entry is taken, so the resume needs no queue check
  assign resume      = l1a_rvalid && l1a_rdata.ecr && state == WAIT_ECR;
  assign accept_live = take_entry && l1a_rdata.accept && (state == RUN || resume) && !hold_request;

  always_comb begin
    state_d = state;
    unique case (state)
      HOLD_CLOCK: if (clock_good && plls_locked && fifos_ready && !overflow_seen) state_d = HOLD_ALIGN;
      HOLD_ALIGN: if (links_aligned || realign_expired) state_d = WAIT_ECR;
      WAIT_ECR:   if (resume) state_d = RUN;
      default:    ;
    endcase
    if (hold_request) state_d = HOLD_CLOCK;
  end

  // Apply BCR, then ECR, then the accept of one entry
  //
  // The increment is formed ahead of accept_live and only selected by it,
  // because accept_live arrives late through the FIFO and hold checks.
  logic [7:0]  ecr_plus;
  logic [31:0] orbit_plus;

  assign l1id_plus  = l1id + 24'd1;
  assign ecr_plus   = ecr_count + 8'd1;
  assign orbit_plus = orbit + 32'd1;

  always_comb begin
    ecr_count_d = ecr_count;
    l1id_d      = l1id;
    orbit_d     = orbit;
    missed_d    = ecr_missed;

    if (take_entry && l1a_rdata.bcr) orbit_d = orbit_plus;
    if (accept_live) l1id_d = l1id_plus;
    if (take_entry && l1a_rdata.ecr) begin
      ecr_count_d = ecr_plus;
      l1id_d      = 24'(accept_live);
      orbit_d     = '0;
      if (state == RUN) missed_d = 1'b0;
    end

    if (state == RUN && state_d != RUN) missed_d = 1'b1;

    if (ext_l1id_write) begin
      {ecr_count_d, l1id_d} = ext_l1id_data;
      missed_d = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(8 + 24 + 32)) counters_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({ecr_count_d, l1id_d, orbit_d}),
    .q({ecr_count, l1id, orbit}), .q_copies(), .mismatch());

  // Until the host sets the count, any ECR before this reset may be missing
  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) missed_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(missed_d), .q(ecr_missed), .q_copies(),
    .mismatch());

  assign ext_l1id_next = {ecr_count, l1id};

  // Broadcast each accept with the counters after its ECR and BCR
  accept_desc_t live_desc;

  always_comb begin
    live_desc.ecr_count  = l1a_rdata.ecr ? ecr_plus : ecr_count;
    live_desc.l1id       = l1a_rdata.ecr ? 24'd0 : l1id;
    live_desc.bcid       = l1a_rdata.bcid;
    live_desc.orbit      = l1a_rdata.ecr ? 32'd0 : l1a_rdata.bcr ? orbit_plus : orbit;
    live_desc.ecr_missed = l1a_rdata.ecr ? state != RUN : ecr_missed;
  end

  logic strobe_q;

  tmr_reg #(.WIDTH(1)) strobe_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(accept_live), .q(strobe_q), .q_copies(),
    .mismatch());

  always_ff @(posedge clk)
    if (accept_live) accept_desc <= live_desc;

  assign accept_strobe = strobe_q;

  // Queue the descriptors for the builder
  //
  // The queue is written from the registered broadcast, one cycle after the
  // accept, to keep accept_live off the pointer adders. The full level of 508
  // leaves room for the accept in flight.
  logic [9:0] queue_write, queue_read, queue_write_d, queue_read_d;
  logic [9:0] queue_count, queue_count_d;
  logic       head_loaded, head_loaded_d, read_pending, read_pending_d;
  logic       queue_rvalid, flush_queue;
  logic       queue_single, queue_double, unused_scrub_ack;

  assign flush_queue = !(state == RUN || resume) || hold_request;
  assign queue_full  = queue_count >= 10'(QUEUE_DEPTH - 4);

  always_comb begin
    queue_write_d  = queue_write + 10'(strobe_q);
    queue_read_d   = queue_read;
    queue_count_d  = queue_count + 10'(strobe_q) - 10'(queued_pop && queued_valid);
    head_loaded_d  = head_loaded;
    read_pending_d = read_pending;

    if (queued_pop && queued_valid) head_loaded_d = 1'b0;
    if (queue_rvalid) begin
      head_loaded_d  = 1'b1;
      read_pending_d = 1'b0;
    end
    if (!head_loaded_d && !read_pending && queue_read != queue_write) begin
      queue_read_d   = queue_read + 10'd1;
      read_pending_d = 1'b1;
    end

    // A flush lasts at least three cycles, longer than a read in flight
    if (flush_queue) begin
      queue_read_d   = queue_write_d;
      queue_count_d  = '0;
      head_loaded_d  = 1'b0;
      read_pending_d = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(10 + 10 + 10 + 1 + 1)) queue_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({queue_write_d, queue_read_d, queue_count_d, head_loaded_d, read_pending_d}),
    .q({queue_write, queue_read, queue_count, head_loaded, read_pending}),
    .q_copies(), .mismatch());

  ecc_ram #(.DEPTH(QUEUE_DEPTH), .DATA_WIDTH($bits(accept_desc_t)), .STYLE("block"),
            .READ_LATENCY(3)) queue_ram (
    .wclk(clk), .we(strobe_q), .waddr(queue_write[8:0]), .wdata(accept_desc),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(queue_read_d != queue_read && !flush_queue),
    .raddr(queue_read[8:0]), .rvalid(queue_rvalid), .rdata(queued_desc),
    .rsingle(), .rdouble(),
    .scrub_req(1'b0), .scrub_addr('0), .scrub_ack(unused_scrub_ack),
    .err_single(queue_single), .err_double(queue_double));

  assign queued_valid = head_loaded && !flush_queue;

  // Discard the types of accepts that were discarded or flushed
  logic [10:0] types_owed, types_owed_d;
  logic        discard_type, entry_accept;

  // Count owed types one cycle late, in step with the queue count
  tmr_reg #(.WIDTH(1)) entry_accept_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(take_entry && l1a_rdata.accept), .q(entry_accept),
    .q_copies(), .mismatch());

  assign discard_type = type_rvalid && types_owed > 11'(queue_count);
  assign type_valid   = type_rvalid && !discard_type && !flush_queue;
  assign type_entry   = type_rdata;
  assign type_re      = discard_type || (type_pop && type_valid);

  assign types_owed_d = !fifos_ready ? '0
                      : types_owed + 11'(entry_accept) - 11'(type_re);

  tmr_reg #(.WIDTH(11)) types_owed_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(types_owed_d), .q(types_owed), .q_copies(),
    .mismatch());

  // Busy sources in the link domain
  assign resync          = state != RUN;
  assign waiting_for_ecr = state == WAIT_ECR;
  assign link_busy       = resync || busy_force || |busy_levels
                        || queue_count >= 10'(QUEUE_DEPTH * 3 / 4);

  // Counters
  logic holding_last;

  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) holding_last_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(resync), .q(holding_last), .q_copies(),
    .mismatch());

  event_counter busy_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(busy_pin_seen),
    .count(busy_cycles));

  event_counter stray_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(take_entry && l1a_rdata.stray),
    .count(strobes_discarded));

  event_counter missing_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(type_pop && type_valid && type_rdata.missing),
    .count(types_missing));

  event_counter discarded_counter (
    .clk, .rst_tmr, .clear(counters_clear),
    .increment(take_entry && l1a_rdata.accept && !accept_live),
    .count(accepts_discarded));

  event_counter resync_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(resync && !holding_last),
    .count(resyncs));


  // Report RAM errors, every read side is in this domain
  //
  // The L1A head can wait behind a full descriptor queue, so its flags are
  // taken as the entry is used, once per entry, and not as it is read.
  assign l1a_single = take_entry && l1a_held_single;
  assign l1a_double = take_entry && l1a_held_double;

  assign ram_single = queue_single || l1a_single || type_single;
  assign ram_double = queue_double || l1a_double || type_double;

endmodule
