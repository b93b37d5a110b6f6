// Region router

module region_router
  import pf_pkg::*;
  import router_pkg::*;
#(
  parameter int SEL_READ_LAT = 3
) (
  input  logic                             clk,
  input  logic [2:0]                       rst_tmr,
  input  logic                             rst,
  input  logic                             resync,

  // configuration
  input  logic                             run,
  input  logic [2:0][15:0]                 pt_link_copies,

  // link selectors and the accept head
  input  logic [NUM_LINKS-1:0]             entry_valid,
  output logic [NUM_LINKS-1:0]             entry_ready,
  input  commit_entry_t [NUM_LINKS-1:0]    entry,
  // Only the IDs and the BCID of the descriptor are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  accept_desc_t                     event_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_LINKS-1:0]             sel_rd_req,
  output logic [NUM_LINKS-1:0]             sel_rd_copy,
  output logic [NUM_LINKS-1:0][9:0]        sel_rd_addr,
  input  logic [NUM_LINKS-1:0][25:0]       sel_rd_data,
  input  logic [NUM_LINKS-1:0]             sel_rd_double,
  output logic [NUM_LINKS-1:0]             sel_release,

  // staging banks
  input  logic [NUM_REGIONS-1:0]           bank_free,
  output logic [NUM_REGIONS-1:0]           stage_wr_en,
  output logic [NUM_REGIONS-1:0][8:0]      stage_wr_addr,
  output logic [NUM_REGIONS-1:0][71:0]     stage_wr_data,
  output logic [NUM_REGIONS-1:0]           fill_valid,
  output staging_desc_t [NUM_REGIONS-1:0]  fill_desc,
  input  logic [NUM_REGIONS-1:0]           fill_ready,

  // fragment builder
  output logic                             status_valid,
  input  logic                             status_ready,
  output route_status_t                    status,

  // spy tap
  output logic                             tap_start,
  output logic [23:0]                      tap_l1id,
  output logic [7:0]                       tap_ecr,
  output logic [11:0]                      tap_bcid,
  output logic                             tap_end,
  output logic [1:0]                       tap_valid,
  output logic [95:0]                      tap_word,
  output logic [7:0]                       tap_link,
  output logic [15:0]                      tap_position,

  // bend table window
  input  logic                             bend_write,
  input  logic [9:0]                       bend_address,
  input  logic [9:0]                       bend_write_data,
  output logic [9:0]                       bend_read_data,
  output logic                             bend_err_single,
  output logic                             bend_err_double,

  // counters
  output logic                             datapath_error,
  output logic                             entry_mismatch
);

  localparam int LAT = SEL_READ_LAT;
  localparam int BEND_LAT = 3;
  localparam int STATUS_DEPTH = 2;
  localparam int BUS_STAGES = LAT + 2;
  localparam int TRACK_STAGES = LAT + BEND_LAT + 3;
  localparam int BLOCK_STAGE = 4;
  localparam int WALKERS = 4;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SETUP = 2'd1;
  localparam logic [1:0] STATE_PLACE = 2'd2;
  localparam logic [1:0] STATE_HANDOVER = 2'd3;

  localparam logic [1:0] STEP_A = 2'd0;
  localparam logic [1:0] STEP_B = 2'd1;
  localparam logic [1:0] STEP_GAP = 2'd2;

  // Check bits that the core flag (staging bit 62) flips
  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(8);
  localparam logic [7:0] CORE_COLUMN = COLUMNS[62*ecc_pkg::MAX_CHECK +: 8];

  // A walker must see its word A arrive before its next slot, four cycles after the read.
  // With a latency of 1 a scrub write-back of the bend table could meet the first lookup.
  if (SEL_READ_LAT < 2 || SEL_READ_LAT > 3) begin : gen_bad_latency
    $error("region_router: SEL_READ_LAT must be 2 or 3");
  end

  typedef struct packed {
    logic       copy;
    logic [9:0] start;
  } link_place_t;

  typedef struct packed {
    logic [6:0] clusters;
    logic [6:0] tracks;
  } link_count_t;

  // One staged object on its way to the banks: both words as read, the staged phi and the
  // regions it is written to
  typedef struct packed {
    logic        is_track;
    logic [10:0] key;
    logic [23:0] word_a;
    logic [23:0] word_b;
    logic [9:0]  phi;
    logic [8:0]  core_address;
    logic [7:0]  targets;
    logic [2:0]  core_region;
  } bus_object_t;

  typedef struct packed {
    logic [23:0] l1id;
    logic [15:0] links_missing;
    logic [15:0] links_truncated;
    logic [15:0] copy_a_bad;
    logic [15:0] copy_b_bad;
    logic        damaged_kept;
    logic        size_error;
    logic        crc_error;
  } status_head_t;

  typedef struct packed {
    logic [7:0] regions_overflowed;
    logic       datapath_error;
  } status_tail_t;

  // Index the bend table by exponent and six mantissa bits of pT
  function automatic logic [9:0] pt_index(input logic [15:0] pt);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int b = 1; b < 16; b++)
      if (pt[b]) exponent = 4'(b);
    return {exponent, 6'({pt, 6'd0} >> exponent)};
  endfunction

  function automatic logic [7:0] region_bit(input logic [2:0] region);
    return 8'd1 << region;
  endfunction

  function automatic logic word_bad(input logic [1:0] tag, input logic double);
    return double || tag != TAG_DATA;
  endfunction

  // Form the staging word with the core flag clear, since it depends on the region
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] staging_data(input bus_object_t item);
    return {item.is_track, 1'b0, item.key, item.word_a[22:19], 1'b0,
            item.is_track ? item.word_b[9:0] : 10'd0, item.word_a[15:0], item.word_b[19:10],
            item.phi};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */

  logic [15:0] pt_link;
  assign pt_link = (pt_link_copies[0] & pt_link_copies[1]) | (pt_link_copies[0] & pt_link_copies[2]) |
                   (pt_link_copies[1] & pt_link_copies[2]);

  // ---------------------------------------------------------------- event control

  logic [1:0]             state, state_next;
  logic [NUM_REGIONS-1:0] pending, pending_next;
  logic                   event_error, event_error_next, error_seen, error_now;
  logic                   mismatch_now, mismatch_seen;
  logic                   start, setup, in_place, place_done, handover_done, placed, placed_next;
  logic [1:0]             status_wptr, status_rptr, status_count;
  logic                   status_push, status_pop;
  logic                   phase;
  logic [NUM_REGIONS-1:0] overflow;

  assign status_count = status_wptr - status_rptr;
  assign start = state == STATE_IDLE && !rst && !resync && run && &entry_valid && &bank_free &&
                 status_count != 2'(STATUS_DEPTH);
  assign setup = state == STATE_SETUP;
  assign in_place = state == STATE_PLACE;
  assign entry_ready = {NUM_LINKS{start}};
  assign sel_release = {NUM_LINKS{place_done}};
  assign fill_valid = resync ? '0 : pending;
  assign handover_done = state == STATE_HANDOVER && (pending & ~fill_ready) == '0;

  // Compare every entry, a missing link's included, with the event of the accept head
  always_comb begin
    mismatch_now = 1'b0;
    for (int k = 0; k < NUM_LINKS; k++)
      mismatch_now |= entry[k].event_low != event_desc.l1id[3:0];
  end

  always_comb begin
    state_next = state;
    pending_next = pending & ~fill_ready;
    case (state)
      STATE_IDLE:  if (start) state_next = STATE_SETUP;
      STATE_SETUP: state_next = STATE_PLACE;
      STATE_PLACE:
        if (place_done) begin
          state_next = STATE_HANDOVER;
          pending_next = '1;
        end
      default:     if (handover_done) state_next = STATE_IDLE;
    endcase

    // Drop the event in progress and its hand-over
    if (resync) begin
      state_next = STATE_IDLE;
      pending_next = '0;
    end
    event_error_next = start ? mismatch_now : event_error || (state != STATE_IDLE && error_seen);
  end

  // Register the error sources once, because they gather both buses and the track reader
  tmr_reg #(.WIDTH(2 + NUM_REGIONS + 4)) u_event (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({state_next, pending_next, event_error_next, error_now, start && mismatch_now, placed_next}),
    .q({state, pending, event_error, error_seen, mismatch_seen, placed}),
    .q_copies(), .mismatch());

  // Walker slots and bend table turns follow one free-running count
  tmr_reg #(.WIDTH(1)) u_phase (
    .clk, .rst(rst_tmr), .en(1'b1), .d(!phase), .q(phase),
    .q_copies(), .mismatch());

  // ---------------------------------------------------------------- event entry

  link_place_t [NUM_LINKS-1:0] place;
  link_count_t [NUM_LINKS-1:0] info;
  status_head_t               head, fresh_head;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : gen_entry
    assign fresh_head.links_missing[k] = entry[k].missing;
    assign fresh_head.links_truncated[k] = entry[k].truncated;
    assign fresh_head.copy_a_bad[k] = entry[k].outcome_a != OUTCOME_GOOD;
    assign fresh_head.copy_b_bad[k] = entry[k].outcome_b != OUTCOME_GOOD;
    assign sel_rd_copy[k] = place[k].copy;
  end

  logic damaged_kept, size_error, crc_error;

  // Report the checks that a kept damaged copy failed. Its outcome is CRC (01), SIZE (10)
  // or CUT (11), so a clear bit 1 means CRC and a clear bit 0 means SIZE.
  always_comb begin
    logic [1:0] kept;
    damaged_kept = 1'b0;
    size_error = 1'b0;
    crc_error = 1'b0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      kept = entry[k].copy ? entry[k].outcome_b[1:0] : entry[k].outcome_a[1:0];
      damaged_kept |= entry[k].damaged;
      size_error |= entry[k].damaged && !kept[0];
      crc_error |= entry[k].damaged && !kept[1];
    end
  end

  assign fresh_head.damaged_kept = damaged_kept;
  assign fresh_head.size_error = size_error;
  assign fresh_head.crc_error = crc_error;
  assign fresh_head.l1id = event_desc.l1id;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      place <= '0;
      head <= '0;
    end else if (start) begin
      for (int k = 0; k < NUM_LINKS; k++) place[k] <= {entry[k].copy, entry[k].start};
      head <= fresh_head;
    end

  // Clear the counts of a missing link with the flip-flops' own synchronous reset
  always_ff @(posedge clk)
    for (int k = 0; k < NUM_LINKS; k++)
      if (start && entry[k].missing) info[k] <= '0;
      else if (start) info[k] <= {entry[k].clusters, entry[k].tracks};

  logic [NUM_REGIONS-1:0][7:0] core_count;
  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_core_count
    assign core_count[r] = {1'b0, info[2*r].clusters} + {1'b0, info[2*r+1].clusters};
  end

  // ---------------------------------------------------------------- track reader

  logic       track_active, track_active_next, track_moved, track_moved_next;
  link_count_t next_counts;
  logic [3:0] track_link, track_link_next, track_before, track_before_next;
  logic [6:0] track_pos, track_pos_next, track_pos_up, track_left, track_left_next;
  logic [1:0] track_step, track_step_next, track_owner, track_index;
  logic       track_issue, track_advance, track_blocked, track_load;
  logic [TRACK_STAGES:1] track_tag;
  logic [WALKERS-1:0] walk_mid, walk_claimed, walk_done, walk_issue;

  // Walker w owns links 4w+1 to 4w+4, so the link before the track reader's names its
  // owner and the owner's link index. It is kept beside the link number.
  assign track_owner = track_before[3:2];
  assign track_index = track_before[1:0];

  // Hold back while the owner of the link issues its word B, because the two share one
  // address adder
  assign track_blocked = |(walk_mid & walk_claimed);
  assign track_pos_up = track_pos + 7'd1;
  assign track_issue = track_active && track_step == STEP_A && track_left != 7'd0 && !track_blocked;
  assign track_advance = track_active && track_left == 7'd0 && track_step != STEP_B &&
                         track_tag[LAT:1] == '0 && !track_moved;
  assign track_load = track_tag[TRACK_STAGES-1];

  // Select the counts of the next link a cycle ahead, which is why the reader stays at
  // least two cycles on a link
  link_count_t counts_list [NUM_LINKS];
  logic [3:0]  track_next_link;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : gen_counts_list
    assign counts_list[k] = info[k];
  end

  assign track_next_link = track_link + 4'd1;

  link_count_t next_counts_now;

  page_mux #(.WIDTH($bits(link_count_t)), .SELECT(4)) u_next_counts (
    .select(track_next_link), .words(counts_list), .word(next_counts_now));

  always_ff @(posedge clk) next_counts <= next_counts_now;

  // Step through the links in order, one track every three cycles, so the track area
  // fills in key order and one holding stage covers the bend table. Leave a link only
  // when its last word has arrived, so the link number also names the arriving word.
  always_comb begin
    track_active_next = track_active;
    track_link_next = track_link;
    track_pos_next = track_step == STEP_B ? track_pos_up : track_pos;
    track_left_next = track_issue ? track_left - 7'd1 : track_left;
    track_step_next = track_issue ? STEP_B : track_step == STEP_B ? STEP_GAP : STEP_A;
    track_moved_next = setup || track_advance;
    track_before_next = track_before;
    if (setup) begin
      track_before_next = 4'd15;
      track_active_next = 1'b1;
      track_link_next = 4'd0;
      track_pos_next = info[0].clusters;
      track_left_next = info[0].tracks;
      track_step_next = STEP_A;
    end else if (track_advance) begin
      if (track_link == 4'd15) begin
        track_active_next = 1'b0;
      end else begin
        track_link_next = track_next_link;
        track_before_next = track_link;
        track_pos_next = next_counts.clusters;
        track_left_next = next_counts.tracks;
      end
    end
    if (resync) begin
      track_active_next = 1'b0;
      track_moved_next = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(26)) u_track (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({track_active_next, track_moved_next, track_link_next, track_before_next, track_pos_next,
        track_left_next, track_step_next}),
    .q({track_active, track_moved, track_link, track_before, track_pos, track_left, track_step}),
    .q_copies(), .mismatch());

  // Follow each word A through the selector and the bend table, and forget the reads in
  // flight on resync
  tmr_reg #(.WIDTH(TRACK_STAGES)) u_track_tag (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d(resync ? '0 : {track_tag[TRACK_STAGES-1:1], track_issue}), .q(track_tag),
    .q_copies(), .mismatch());

  // Hold both words of the track, and take the key as word A is registered, when the
  // position has moved past this track only. Word A and the key move to a second stage as
  // word B arrives, because the next track's word A comes before this track is written.
  logic [10:0] key_hold, track_key;
  logic [26:0] walk_word [WALKERS];
  logic [25:0] track_word;
  logic        track_double;
  logic [23:0] hold_a, hold_b, track_a;
  logic        hold_a_bad, hold_b_bad, track_a_bad;
  logic [9:0]  bend_index;

  // Register the word before anything else, because the select spans all walkers
  logic [26:0] owner_word;

  page_mux #(.WIDTH(27), .SELECT(2)) u_owner_word (
    .select(track_owner), .words(walk_word), .word(owner_word));

  always_ff @(posedge clk) {track_double, track_word} <= owner_word;

  always_ff @(posedge clk) begin
    if (track_tag[LAT+1]) begin
      key_hold <= {track_link, track_pos - 7'd1};
      hold_a <= track_word[23:0];
      hold_a_bad <= word_bad(track_word[25:24], track_double);
      bend_index <= pt_index(track_word[15:0]);
    end
    if (track_tag[LAT+2]) begin
      hold_b <= track_word[23:0];
      hold_b_bad <= word_bad(track_word[25:24], track_double);
      track_key <= key_hold;
      track_a <= hold_a;
      track_a_bad <= hold_a_bad;
    end
  end

  // Project to the calorimeter face
  logic [9:0]  bend_rdata, phi_face;
  logic        bend_rdouble, bend_rvalid, bend_re, host_poll, bend_we;
  logic [2:0]  track_region;
  logic        low_band, high_band, linkable;
  bus_object_t track_object;
  logic        track_error;

  assign phi_face = track_a[19] ? hold_b[9:0] + bend_rdata : hold_b[9:0] - bend_rdata;
  assign track_region = phi_face[9:7];
  assign low_band = phi_face[6:5] == 2'b00;
  assign high_band = phi_face[6:5] == 2'b11;
  assign linkable = track_a[15:0] >= pt_link;

  always_comb begin
    track_object.is_track = 1'b1;
    track_object.key = track_key;
    track_object.word_a = track_a;
    track_object.word_b = hold_b;
    track_object.phi = phi_face;
    track_object.core_address = '0;
    track_object.targets = region_bit(track_region) |
                           (linkable && low_band ? region_bit(track_region - 3'd1) : 8'd0) |
                           (linkable && high_band ? region_bit(track_region + 3'd1) : 8'd0);
    track_object.core_region = track_region;
  end

  assign track_error = track_load && (track_a_bad || hold_b_bad || bend_rdouble);

  // ---------------------------------------------------------------- bend table

  logic       scrub_ack, scrub_req, scrub_allowed, unused_bend_single, writeback_guard;
  logic       write_pending, write_pending_next;
  logic [9:0] scrub_address, host_address, write_address, write_data;

  // Hold a host write made while RUN is 0 until the port is free, in any router state. A
  // read must never meet a write of the same word in one clock, because the block RAM then
  // returns an undefined word and the decoder would count an upset that did not happen. The
  // held write therefore waits out track lookups and the cycle of a scrub write-back, and
  // host polls and scrub reads stand aside while it waits. Lookups take at most one cycle
  // in three, so the write lands within a few cycles, long before the SPI port can write
  // again. Scrub reads are issued only between events, so a write-back lands before any
  // lookup of the next event.
  assign bend_we = write_pending && !bend_re && !writeback_guard;
  assign write_pending_next = (bend_write && !run) || (write_pending && !bend_we);
  assign scrub_req = scrub_allowed && !rst;
  assign bend_re = track_tag[LAT+2] || host_poll;

  // Take the host window a cycle late, and decide the scrub and poll turns a cycle ahead,
  // so the gating above starts from registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address <= '0;
      write_data <= '0;
      host_address <= '0;
      scrub_allowed <= 1'b0;
      host_poll <= 1'b0;
    end else begin
      if (bend_write && !run) begin
        write_address <= bend_address;
        write_data <= bend_write_data;
      end
      host_address <= bend_address;
      scrub_allowed <= state_next == STATE_IDLE && !bend_write && !write_pending_next;
      host_poll <= !track_tag[LAT+1] && !phase && !bend_write && !write_pending_next &&
                   !bend_err_single;
    end

  tmr_reg #(.WIDTH(1)) u_write_pending (
    .clk, .rst(rst_tmr), .en(1'b1), .d(write_pending_next), .q(write_pending),
    .q_copies(), .mismatch());

  // A corrected scrub word is written back in the next cycle, which no host write takes
  always_ff @(posedge clk or posedge rst)
    if (rst) writeback_guard <= 1'b0;
    else     writeback_guard <= bend_err_single;

`ifndef SYNTHESIS
  // Check that the holding register is free when the next host write arrives
  always @(posedge clk)
    if (!rst && bend_write && !run && write_pending && !bend_we)
      $error("region_router: bend write arrived with the previous one still held");
`endif

  ecc_ram #(
    .DEPTH(BEND_DEPTH), .DATA_WIDTH(10), .STYLE("block"), .READ_LATENCY(BEND_LAT), .SCRUB(1'b1),
    .SCRUB_STEP(1'b1)
  ) u_bend (
    .wclk(clk), .we(bend_we), .waddr(write_address), .wdata(write_data),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(bend_re),
    .raddr(track_tag[LAT+2] ? bend_index : host_address),
    .rvalid(bend_rvalid), .rdata(bend_rdata), .rsingle(unused_bend_single), .rdouble(bend_rdouble),
    .scrub_req, .scrub_addr(scrub_address), .scrub_ack(scrub_ack),
    .err_single(bend_err_single), .err_double(bend_err_double));

  tmr_reg #(.WIDTH(10)) u_scrub (
    .clk, .rst(rst_tmr), .en(scrub_ack), .d(scrub_address + 10'd1), .q(scrub_address),
    .q_copies(), .mismatch());

  // Refresh the host's view of the addressed entry
  always_ff @(posedge clk or posedge rst)
    if (rst) bend_read_data <= '0;
    else if (bend_rvalid && !track_load) bend_read_data <= bend_rdata;

  // ---------------------------------------------------------------- cluster walkers

  // Walker w reads the clusters of links 4w+1 to 4w+4 in turn, which hold the core
  // clusters of regions 2w to 2w+2 between them, and writes only to those regions. Each
  // walker issues word A in its own cycle of two and word B in the other, so the two
  // walkers of a bus keep it busy without arbitration. The walkers that run in one cycle
  // on the two buses (0 and 2, 1 and 3) write to disjoint regions.
  typedef struct packed {
    logic [1:0] index;
    logic [3:0] link;
    logic [6:0] pos;
  } read_t;

  logic [WALKERS-1:0][3:0] walk_link;
  logic [WALKERS-1:0][6:0] walk_pos;
  logic [1:0][BUS_STAGES:1] bus_tag;
  logic [NUM_LINKS-1:0]     link_read;

  for (genvar w = 0; w < WALKERS; w++) begin : gen_walker
    localparam int BUS = w / 2;
    localparam logic SLOT = 1'(w % 2);

    logic [3:0][6:0]  counts;
    logic [3:0][9:0]  starts;
    logic [1:0]       index, index_next, read_index;
    logic [6:0]       pos, pos_up, pos_next, count, offset, b_offset;
    logic             mid, exhausted, last, track_here, carry, read_now;
    logic [10:0]      address;
    logic             unused_address;
    logic [26:0]      link_data [4];
    read_t            read_entry;
    read_t            read_line [1:LAT];
    /* verilator lint_off UNUSEDSIGNAL */
    read_t            read_first;
    /* verilator lint_on UNUSEDSIGNAL */
    read_t            read_last;

    for (genvar i = 0; i < 4; i++) begin : gen_link
      localparam int LINK = (4 * w + 1 + i) % NUM_LINKS;

      assign counts[i] = info[LINK].clusters;
      assign starts[i] = place[LINK].start;
      assign link_data[i] = {sel_rd_double[LINK], sel_rd_data[LINK]};
      assign sel_rd_addr[LINK] = address[10:1];
      assign link_read[LINK] = read_now && read_index == 2'(i);
    end

    assign count = counts[index];
    assign pos_up = pos + 7'd1;
    assign exhausted = pos == count;
    assign last = pos_up == count;
    assign walk_done[w] = index == 2'd3 && exhausted;
    assign walk_claimed[w] = track_active && track_owner == 2'(w);
    assign walk_mid[w] = mid;

    assign walk_issue[w] = in_place && phase == SLOT && !exhausted && !walk_claimed[w] &&
                           !track_tag[BLOCK_STAGE];

    // Step to the next link after its last object, or at once past an empty link
    always_comb begin
      index_next = index;
      pos_next = pos;
      if (setup) begin
        index_next = 2'd0;
        pos_next = 7'd0;
      end else if (walk_issue[w] ? last && index != 2'd3 : in_place && exhausted && index != 2'd3) begin
        index_next = index + 2'd1;
        pos_next = 7'd0;
      end else if (walk_issue[w]) begin
        pos_next = pos_up;
      end
    end

    tmr_reg #(.WIDTH(10)) u_state (
      .clk, .rst(rst_tmr), .en(1'b1),
      .d({index_next, pos_next, walk_issue[w] && !setup && !resync}), .q({index, pos, mid}),
      .q_copies(), .mismatch());

    // Keep the position of word A for word B in the next cycle
    always_ff @(posedge clk)
      if (walk_issue[w]) b_offset <= pos_up;

    // Lend the address adder to the track reader while it owns one of the links. Word A
    // of object i sits at start + 2i + 3 and word B one above, taken as the carry.
    assign track_here = walk_claimed[w] && !mid;
    assign read_index = track_here ? track_index : mid ? read_first.index : index;
    assign offset = track_here ? track_pos_up : mid ? b_offset : pos_up;
    assign carry = track_here ? track_step == STEP_B : mid;
    assign read_now = walk_issue[w] || mid || (track_here && (track_issue || track_step == STEP_B));
    assign address = {starts[read_index], 1'b1} + {2'b00, offset, 1'b1, carry};
    assign unused_address = address[0];

    // Carry the link index of every read to its word, and the key of a word A
    assign read_entry = {read_index, 4'(4 * w + 1) + 4'(index), pos};

    always_ff @(posedge clk) begin
      read_line[1] <= read_entry;
      for (int s = 2; s <= LAT; s++) read_line[s] <= read_line[s-1];
    end

    // Copy the first and last stages out whole before taking their fields, which Icarus needs
    assign read_first = read_line[1];
    assign read_last = read_line[LAT];

    // Build the word selects from cells, because the mapper spends far more on them
    page_mux #(.WIDTH(27), .SELECT(2)) u_word (
      .select(read_last.index), .words(link_data), .word(walk_word[w]));
    assign walk_link[w] = read_last.link;
    assign walk_pos[w] = read_last.pos;
  end

  assign sel_rd_req = link_read;

  // ---------------------------------------------------------------- buses

  // Each bus carries one object per cycle. A track takes both buses in a cycle that its
  // issue has kept free of walker objects.
  bus_object_t [1:0] bus;
  logic [1:0][63:0]  bus_data;
  logic [1:0][7:0]   bus_check;
  logic [1:0]        cluster_error;

  for (genvar b = 0; b < 2; b++) begin : gen_bus
    logic        a_walker, b_walker;
    logic [26:0] a_word, b_word, pair [2];
    logic [23:0] held_a;
    logic        held_a_bad, odd, band, arrive;
    logic [10:0] held_key;
    logic [6:0]  below;
    logic [8:0]  core_address;
    logic [2:0]  core_region, overlap_region;
    bus_object_t cluster_object;

    tmr_reg #(.WIDTH(BUS_STAGES)) u_tag (
      .clk, .rst(rst_tmr), .en(1'b1),
      .d(resync ? '0 : {bus_tag[b][BUS_STAGES-1:1], |walk_issue[2*b +: 2]}), .q(bus_tag[b]),
      .q_copies(), .mismatch());

    // Take word A of the walker whose turn was LAT cycles ago, with its key, and word B of
    // the other walker one cycle later
    assign a_walker = phase ^ 1'(LAT % 2);
    assign b_walker = !a_walker;
    assign pair[0] = walk_word[2*b];
    assign pair[1] = walk_word[2*b + 1];

    page_mux #(.WIDTH(27), .SELECT(1)) u_a_word (.select(a_walker), .words(pair), .word(a_word));
    page_mux #(.WIDTH(27), .SELECT(1)) u_b_word (.select(b_walker), .words(pair), .word(b_word));

    always_ff @(posedge clk) begin
      held_a <= a_word[23:0];
      held_a_bad <= bus_tag[b][LAT] && word_bad(a_word[25:24], a_word[26]);
      held_key <= {walk_link[2*b + int'(a_walker)], walk_pos[2*b + int'(a_walker)]};
    end

    // Place the cluster whose word B arrives. A cluster of an odd link lies in the upper
    // half of its region and follows the clusters of the even link below it.
    assign arrive = bus_tag[b][LAT+1];
    assign odd = held_key[7];
    assign core_region = held_key[10:8];
    assign overlap_region = odd ? core_region + 3'd1 : core_region - 3'd1;
    assign band = arrive && (odd ? b_word[6:5] == 2'b11 : b_word[6:5] == 2'b00);
    assign below = info[{1'(b), held_key[9:8], 1'b0}].clusters;
    assign core_address = odd ? {2'b00, below} + {2'b00, held_key[6:0]} : {2'b00, held_key[6:0]};

    always_comb begin
      cluster_object.is_track = 1'b0;
      cluster_object.key = held_key;
      cluster_object.word_a = held_a;
      cluster_object.word_b = b_word[23:0];
      cluster_object.phi = b_word[9:0];
      cluster_object.core_address = core_address;
      cluster_object.targets = arrive ? region_bit(core_region) | (band ? region_bit(overlap_region) : 8'd0)
                                      : 8'd0;
      cluster_object.core_region = core_region;
    end

    assign cluster_error[b] = arrive &&
                              (held_a_bad || word_bad(b_word[25:24], b_word[26]));

    // Load the track in its cycle, and a cluster or an empty object otherwise
    always_ff @(posedge clk or posedge rst)
      if (rst) bus[b] <= '0;
      else     bus[b] <= track_load ? track_object : cluster_object;

    // Encode once per bus, with the core flag clear
    assign bus_data[b] = staging_data(bus[b]);

    ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b0)) u_encode (
      .data(bus_data[b]), .check(8'd0), .result(bus_check[b]));

    // Show the words of the object on the tap, a track on bus 1 only
    assign tap_valid[b] = in_place && |bus[b].targets && (b == 1 || !bus[b].is_track);
    assign tap_word[48*b +: 48] = {bus[b].word_b, bus[b].word_a};
    assign tap_link[4*b +: 4] = bus[b].key[10:7];
    assign tap_position[8*b +: 8] = {bus[b].key[6:0] + 7'd1, 1'b1};
  end

  assign tap_start = start;
  assign tap_l1id = event_desc.l1id;
  assign tap_ecr = event_desc.ecr_count;
  assign tap_bcid = event_desc.bcid;
  assign tap_end = place_done;

  // ---------------------------------------------------------------- staging writes

  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_region
    logic [9:0]  clusters, overlap_clusters, tracks, core_tracks, used;
    logic        region_overflow, overflow_next, target, core, new_object, full, accept, added;
    /* verilator lint_off UNUSEDSIGNAL */
    bus_object_t source;
    logic [63:0] source_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  source_check;

    // Regions 0 and 4 sit where the two halves meet, and take whichever bus names them
    if (r >= 1 && r <= 3) begin : gen_low
      assign source = bus[0];
      assign source_data = bus_data[0];
      assign source_check = bus_check[0];
    end else if (r >= 5) begin : gen_high
      assign source = bus[1];
      assign source_data = bus_data[1];
      assign source_check = bus_check[1];
    end else begin : gen_shared
      assign source = bus[0].targets[r] ? bus[0] : bus[1];
      assign source_data = bus[0].targets[r] ? bus_data[0] : bus_data[1];
      assign source_check = bus[0].targets[r] ? bus_check[0] : bus_check[1];
    end

    // Stop writing once clusters and tracks would meet. Every object up to the overflow
    // was written, so the two counts give the words in use. Their sum is registered and the
    // bank is full when it reached 512, or 511 with a new object written in that cycle,
    // which keeps the counter carry chains off the write enable. The counts also take the
    // object that overflows, and the engine ignores the counts of an overflowed region.
    assign target = in_place && source.targets[r];
    assign core = source.core_region == 3'(r);
    assign new_object = source.is_track || !core;
    assign accept = target && !region_overflow;
    assign overflow[r] = region_overflow;

    always_ff @(posedge clk) begin
      used <= clusters + tracks;
      added <= accept && new_object;
    end

    assign full = used[9] || (used == 10'd511 && added);
    assign overflow_next = !setup && (region_overflow || (target && new_object && full));

    tmr_reg #(.WIDTH(1)) u_state (
      .clk, .rst(rst_tmr), .en(1'b1), .d(overflow_next), .q(region_overflow),
      .q_copies(), .mismatch());

    // Count with the counter cell, which votes inside its carry chain. Its output already
    // holds the previous cycle's object, and it reads zero in the setup cycle, when
    // nothing is written. Nothing is accepted in the cycle before setup, so the clear can
    // stay off the carry input. Overlap clusters follow the core clusters.
    event_counter #(.WIDTH(10), .CLEAR_HELD(1'b0)) u_overlap (
      .clk, .rst_tmr, .clear(setup), .increment(accept && !source.is_track && !core),
      .count(overlap_clusters));

    assign clusters = 10'(core_count[r]) + overlap_clusters;

    event_counter #(.WIDTH(10), .CLEAR_HELD(1'b0)) u_tracks (
      .clk, .rst_tmr, .clear(setup), .increment(accept && source.is_track), .count(tracks));

    event_counter #(.WIDTH(10), .CLEAR_HELD(1'b0)) u_core_tracks (
      .clk, .rst_tmr, .clear(setup), .increment(accept && source.is_track && core),
      .count(core_tracks));

    // Set the core flag of this region by the linearity of the code
    assign stage_wr_en[r] = accept && !(new_object && full);
    assign stage_wr_addr[r] = source.is_track ? ~tracks[8:0] : core ? source.core_address : clusters[8:0];
    assign stage_wr_data[r] = {source_check ^ (core ? CORE_COLUMN : 8'd0), source_data[63], core,
                               source_data[61:0]};

    assign fill_desc[r] = {head.l1id, {2'b00, core_count[r]}, clusters, tracks, core_tracks,
                           region_overflow, head.links_missing[2*r+1], head.links_missing[2*r]};
  end

  // ---------------------------------------------------------------- end of event

  // Register the end of placement once, because it gathers every walker. Nothing starts
  // again once all are idle, so the flag is still true a cycle later.
  assign placed_next = in_place && &walk_done && !track_active && track_tag == '0 && bus_tag == '0;
  assign place_done = in_place && placed && !resync;

  assign error_now = state != STATE_IDLE && (|cluster_error || track_error);

  // ---------------------------------------------------------------- status FIFO

  status_head_t [STATUS_DEPTH-1:0] slot_head;
  status_tail_t [STATUS_DEPTH-1:0] slot_tail;

  // Push the record once every engine has its descriptor
  assign status_push = handover_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_head <= '0;
      slot_tail <= '0;
    end else if (status_push) begin
      slot_head[status_wptr[0]] <= head;
      slot_tail[status_wptr[0]] <= {overflow, event_error || error_seen};
    end

  assign status_valid = status_count != 2'd0 && !rst && !resync;
  assign status_pop = status_valid && status_ready;
  assign status = {slot_head[status_rptr[0]], slot_tail[status_rptr[0]]};

  // Drop every record on resync
  tmr_reg #(.WIDTH(4)) u_status_pointer (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d(resync ? '0 : {status_wptr + 2'(status_push), status_rptr + 2'(status_pop)}),
    .q({status_wptr, status_rptr}),
    .q_copies(), .mismatch());

  assign datapath_error = error_seen;
  assign entry_mismatch = mismatch_seen;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
