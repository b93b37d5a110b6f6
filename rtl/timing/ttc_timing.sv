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
  output logic [23:0]             newest_l1id,

  output logic                    event_valid,
  output accept_desc_t            event_desc,
  input  logic                    event_pop,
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
  output logic                    strobe_discarded,
  output logic                    type_missing,
  output logic                    accept_discarded,
  output logic                    resync_entered,

  input  logic                    scrub_tick,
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
  logic [2:0] holding_copies, holding_last_copies;

  sync_level #(.WIDTH(1), .COPIES(3), .RESET_VALUE(1'b1)) holding_sync (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .d(holding_last_copies), .q(holding_copies));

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

  // Read the L1A FIFO with a latency of three, so that the decode starts at the
  // EBR's output register. A waiting head entry stays in the array latch and is
  // decoded again in every cycle, so an upset in the output or decode register
  // lasts one cycle.
  async_fifo_tmr #(.DEPTH(L1A_DEPTH), .DATA_WIDTH($bits(l1a_entry_t)), .STYLE("block"),
                   .READ_LATENCY(3)) l1a_fifo (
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
  logic [2:0] link_busy_copies, link_busy_held;
  logic       link_busy_sync, bunch_busy, busy_level_bunch;

  sync_level #(.WIDTH(1), .COPIES(3), .RESET_VALUE(1'b1)) busy_sync (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .d(link_busy_held), .q(link_busy_copies));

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
  fifo_head #(.WIDTH($bits(l1a_entry_t)), .LATENCY(3)) l1a_head (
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
  logic [23:0] newest, newest_d, next_l1id;
  logic        restart, restart_d, written, written_d;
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
  // The register keeps the Level-1 ID of the newest accept and two flags for the
  // next one: an ECR gives it ID 0, and a host write gives it the written ID,
  // which is kept in the same register. The sums are formed ahead of accept_live
  // and only selected by it, because accept_live arrives late through the FIFO
  // and hold checks.
  logic [7:0]  ecr_plus;
  logic [23:0] newest_plus;
  logic [31:0] orbit_plus;

  assign newest_plus = newest + 24'(!written);
  assign next_l1id   = restart ? 24'd0 : newest_plus;
  assign ecr_plus    = ecr_count + 8'd1;
  assign orbit_plus  = orbit + 32'd1;

  always_comb begin
    ecr_count_d = ecr_count;
    newest_d    = newest;
    restart_d   = restart;
    written_d   = written;
    orbit_d     = orbit;
    missed_d    = ecr_missed;

    if (take_entry && l1a_rdata.bcr) orbit_d = orbit_plus;
    if (take_entry && l1a_rdata.ecr) begin
      ecr_count_d = ecr_plus;
      restart_d   = 1'b1;
      written_d   = 1'b0;
      orbit_d     = '0;
      if (state == RUN) missed_d = 1'b0;
    end
    if (accept_live) begin
      newest_d  = l1a_rdata.ecr ? 24'd0 : next_l1id;
      restart_d = 1'b0;
      written_d = 1'b0;
    end

    if (state == RUN && state_d != RUN) missed_d = 1'b1;

    if (ext_l1id_write) begin
      ecr_count_d = ext_l1id_data[31:24];
      newest_d    = ext_l1id_data[23:0];
      restart_d   = 1'b0;
      written_d   = 1'b1;
      missed_d    = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(8 + 24 + 2 + 32), .RESET_VALUE({8'd0, 24'd0, 2'b10, 32'd0})) counters_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({ecr_count_d, newest_d, restart_d, written_d, orbit_d}),
    .q({ecr_count, newest, restart, written, orbit}), .q_copies(), .mismatch());

  // Until the host sets the count, any ECR before this reset may be missing
  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) missed_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(missed_d), .q(ecr_missed), .q_copies(),
    .mismatch());

  assign ext_l1id_next = {ecr_count, next_l1id};
  assign newest_l1id   = newest;

  // Broadcast each accept with the counters after its ECR and BCR
  accept_desc_t live_desc;

  always_comb begin
    live_desc.ecr_count  = l1a_rdata.ecr ? ecr_plus : ecr_count;
    live_desc.l1id       = l1a_rdata.ecr ? 24'd0 : next_l1id;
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

  // Queue the descriptors for two heads
  //
  // The selectors' head (event_*) holds the oldest accept that the router has
  // not taken, and the builder's head (queued_*) the oldest accept without a
  // fragment. The builder's head never passes the selectors', so it is the older
  // of the two and the fill counts from it. The queue is written from the
  // registered broadcast, one cycle after the accept, to keep accept_live off
  // the pointer adders. The full level of 508 leaves room for the accept in
  // flight.
  localparam logic [1:0] SLOT_SELECT = 2'd0;
  localparam logic [1:0] SLOT_BUILD  = 2'd1;

  logic [9:0] queue_write, select_read, build_read, build_count;
  logic [9:0] queue_write_d, select_read_d, build_read_d, build_count_d;
  logic [1:0] slot;
  logic       select_loaded, select_fresh, build_loaded, build_fresh;
  logic       select_loaded_d, select_fresh_d, build_loaded_d, build_fresh_d;
  logic       select_issue, build_issue, select_issue_d, build_issue_d;
  logic       select_return, build_return, select_first, build_first;
  logic       select_take, build_take, flush_queue;
  logic       queue_rvalid, queue_rsingle, queue_rdouble;
  logic       queue_single, queue_double;
  logic       scrub_pending, scrub_ack;
  logic [8:0] scrub_address;
  accept_desc_t queue_rdata;

  assign queue_full = build_count >= 10'(QUEUE_DEPTH - 4);

  // Flush both heads from the cycle after a hold starts, in step with resync, so
  // that the far side's reset and the FIFO checks stay off the pointer adders
  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) flush_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(!(state == RUN || resume) || hold_request),
    .q(flush_queue), .q_copies(), .mismatch());

  // Share the read port in a fixed round of four cycles: the selectors' head,
  // the builder's head and two cycles left for the scrub. A read returns three
  // cycles after it is issued, when the round has moved on by three.
  //
  // Each read is decided a cycle ahead and issued from a register, so that the
  // pointer compares stay off the RAM's read enable and its scrub slot. A head
  // that pops in the deciding cycle waits for the next round.
  assign select_issue_d = slot == SLOT_SELECT - 2'd1 && select_read != queue_write
                          && !select_take && !flush_queue;
  assign build_issue_d  = slot == SLOT_BUILD - 2'd1 && build_read != select_read
                          && !build_take && !flush_queue;
  assign select_return  = queue_rvalid && slot == SLOT_SELECT + 2'd3;
  assign build_return   = queue_rvalid && slot == SLOT_BUILD + 2'd3;

  assign select_take = event_pop && event_valid;
  assign build_take  = queued_pop && queued_valid;

  // A head is loaded by the first read issued for its entry, and reloaded from the
  // RAM on every later round, which repairs an upset in its register. A pop drops
  // the read in flight, which belongs to the entry before.
  assign select_fresh_d  = !flush_queue && !select_take && (select_issue || select_fresh);
  assign build_fresh_d   = !flush_queue && !build_take && (build_issue || build_fresh);
  assign select_loaded_d = !flush_queue && !select_take
                           && (select_loaded || (select_return && select_fresh));
  assign build_loaded_d  = !flush_queue && !build_take
                           && (build_loaded || (build_return && build_fresh));
  assign select_first    = select_return && select_fresh && !select_loaded && !select_take;
  assign build_first     = build_return && build_fresh && !build_loaded && !build_take;

  // Form the sums ahead of the pops, which arrive late from the consumers
  logic [9:0] select_next, build_next, count_kept, count_taken;

  assign select_next = select_read + 10'd1;
  assign build_next  = build_read + 10'd1;
  assign count_kept  = build_count + 10'(strobe_q);
  assign count_taken = build_count - 10'(!strobe_q);

  always_comb begin
    queue_write_d = queue_write + 10'(strobe_q);
    select_read_d = select_take ? select_next : select_read;
    build_read_d  = build_take ? build_next : build_read;
    build_count_d = build_take ? count_taken : count_kept;

    // A flush lasts at least three cycles, longer than a read in flight
    if (flush_queue) begin
      select_read_d = queue_write_d;
      build_read_d  = queue_write_d;
      build_count_d = '0;
    end
  end

  tmr_reg #(.WIDTH(4 * 10 + 2 + 6)) queue_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({queue_write_d, select_read_d, build_read_d, build_count_d, slot + 2'd1,
        select_issue_d, build_issue_d, select_fresh_d, select_loaded_d, build_fresh_d,
        build_loaded_d}),
    .q({queue_write, select_read, build_read, build_count, slot,
        select_issue, build_issue, select_fresh, select_loaded, build_fresh, build_loaded}),
    .q_copies(), .mismatch());

  // Take one scrub step per tick in a free cycle of the round
  tmr_reg #(.WIDTH(1 + 9)) scrub_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({scrub_tick || (scrub_pending && !scrub_ack), scrub_address + 9'(scrub_ack)}),
    .q({scrub_pending, scrub_address}), .q_copies(), .mismatch());

  ecc_ram #(.DEPTH(QUEUE_DEPTH), .DATA_WIDTH($bits(accept_desc_t)), .STYLE("block"),
            .READ_LATENCY(3), .SCRUB(1'b1)) queue_ram (
    .wclk(clk), .we(strobe_q), .waddr(queue_write[8:0]), .wdata(accept_desc),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(select_issue || build_issue),
    .raddr(select_issue ? select_read[8:0] : build_read[8:0]),
    .rvalid(queue_rvalid), .rdata(queue_rdata), .rsingle(queue_rsingle), .rdouble(queue_rdouble),
    .scrub_req(scrub_pending), .scrub_addr(scrub_address), .scrub_ack,
    .err_single(queue_single), .err_double(queue_double));

  always_ff @(posedge clk) begin
    if (select_return) event_desc <= queue_rdata;
    if (build_return)  queued_desc <= queue_rdata;
  end

  assign event_valid  = select_loaded && !flush_queue;
  assign queued_valid = build_loaded && !flush_queue;

  // Discard the types of accepts that were discarded or flushed
  logic [10:0] types_owed, types_owed_d;
  logic        discard_type, entry_accept;

  // Count owed types one cycle late, in step with the builder's count
  tmr_reg #(.WIDTH(1)) entry_accept_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(take_entry && l1a_rdata.accept), .q(entry_accept),
    .q_copies(), .mismatch());

  assign discard_type = type_rvalid && types_owed > 11'(build_count);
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
                        || build_count >= 10'(QUEUE_DEPTH * 3 / 4);

  // Register busy before its crossing, because the level compares can glitch
  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) link_busy_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(link_busy), .q(), .q_copies(link_busy_held),
    .mismatch());

  // Count busy time here and send every other event to the board counters
  //
  // Busy time keeps 32 bits, because it counts every link cycle and 16 bits
  // would wrap after 0.9 ms.
  logic holding_last;

  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) holding_last_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(resync), .q(holding_last), .q_copies(holding_last_copies),
    .mismatch());

  event_counter busy_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(busy_pin_seen),
    .count(busy_cycles));

  always_ff @(posedge clk or posedge rst)
    if (rst) {strobe_discarded, type_missing, accept_discarded, resync_entered} <= '0;
    else     {strobe_discarded, type_missing, accept_discarded, resync_entered} <= {
               take_entry && l1a_rdata.stray,
               type_pop && type_valid && type_rdata.missing,
               take_entry && l1a_rdata.accept && !accept_live,
               resync && !holding_last};

  // Report RAM errors, every read side is in this domain
  //
  // A head entry is reported on its first load and the L1A head as it is taken,
  // once per entry, because an entry can wait at a head for many cycles and is
  // read again meanwhile. Scrub reads report every error they find.
  logic user_single, user_double;

  assign l1a_single  = take_entry && l1a_held_single;
  assign l1a_double  = take_entry && l1a_held_double;
  assign user_single = (select_first || build_first) && queue_rsingle;
  assign user_double = (select_first || build_first) && queue_rdouble;

  assign ram_single = (queue_single && !queue_rvalid) || user_single || l1a_single || type_single;
  assign ram_double = (queue_double && !queue_rvalid) || user_double || l1a_double || type_double;

endmodule
