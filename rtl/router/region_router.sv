// Region router

module region_router
  import pf_pkg::*;
  import router_pkg::*;
#(
  parameter int SEL_READ_LAT = 2
) (
  input  logic                             clk,
  input  logic [2:0]                       rst_tmr,
  input  logic                             rst,

  // configuration
  input  logic                             run,
  input  logic [2:0][15:0]                 pt_link_copies,

  // link selectors
  input  logic [NUM_LINKS-1:0]             entry_valid,
  output logic [NUM_LINKS-1:0]             entry_ready,
  input  commit_entry_t [NUM_LINKS-1:0]    entry,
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
  output logic [NUM_REGIONS-1:0][63:0]     stage_wr_data,
  output logic [NUM_REGIONS-1:0]           stage_wr_parity,
  output logic [NUM_REGIONS-1:0]           fill_valid,
  output staging_desc_t [NUM_REGIONS-1:0]  fill_desc,
  input  logic [NUM_REGIONS-1:0]           fill_ready,

  // fragment builder
  output logic                             status_valid,
  input  logic                             status_ready,
  output route_status_t                    status,
  output logic                             busy,

  // bend table window
  input  logic                             bend_write,
  input  logic [9:0]                       bend_address,
  input  logic [9:0]                       bend_write_data,
  output logic [9:0]                       bend_read_data,
  output logic                             bend_err_single,
  output logic                             bend_err_double,

  // counters
  output logic                             datapath_error
);

  localparam int LAT = SEL_READ_LAT;
  localparam int BEND_LAT = 3;
  localparam int STATUS_DEPTH = 4;
  localparam int BUS_STAGES = LAT + 2;
  localparam int TRACK_STAGES = LAT + BEND_LAT + 2;
  localparam int BLOCK_STAGE = 3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SETUP = 2'd1;
  localparam logic [1:0] STATE_PLACE = 2'd2;
  localparam logic [1:0] STATE_HANDOVER = 2'd3;

  localparam logic [1:0] STEP_A = 2'd0;
  localparam logic [1:0] STEP_B = 2'd1;
  localparam logic [1:0] STEP_GAP = 2'd2;

  // A walker must see its word A arrive before its next slot, four cycles after the read
  if (SEL_READ_LAT < 1 || SEL_READ_LAT > 3) begin : gen_bad_latency
    $error("region_router: SEL_READ_LAT must be 1, 2 or 3");
  end

  typedef struct packed {
    logic       copy;
    logic [9:0] start;
  } link_place_t;

  typedef struct packed {
    logic [6:0] clusters;
    logic [6:0] tracks;
  } link_count_t;

  // object word A fields, EM tag or charge in flag, E or pT in energy
  typedef struct packed {
    logic [2:0]  quality;
    logic        flag;
    logic [15:0] energy;
  } word_a_t;

  // one staged object on its way to the banks, with the regions it is written to
  typedef struct packed {
    logic        is_track;
    logic [10:0] key;
    word_a_t     a;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [8:0]  core_address;
    logic [7:0]  targets;
    logic [2:0]  core_region;
    logic        parity;
  } bus_object_t;

  typedef struct packed {
    logic [10:0] key;
    logic        parity;
  } track_key_t;

  typedef struct packed {
    logic [23:0] l1id;
    logic [15:0] links_missing;
    logic [15:0] links_truncated;
    logic [15:0] copy_a_failed;
    logic [15:0] copy_b_failed;
    logic        l1id_error;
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

  /* verilator lint_off PINCONNECTEMPTY */

  logic [15:0] pt_link;
  assign pt_link = (pt_link_copies[0] & pt_link_copies[1]) | (pt_link_copies[0] & pt_link_copies[2]) |
                   (pt_link_copies[1] & pt_link_copies[2]);

  // ---------------------------------------------------------------- event control

  logic [1:0]             state, state_next;
  logic [NUM_REGIONS-1:0] pending, pending_next;
  logic                   event_error, event_error_next, error_seen, error_now;
  logic                   start, setup, in_place, place_done, handover_done, placed, placed_next;
  logic [2:0]             status_wptr, status_rptr, status_count;
  logic                   status_push, status_pop;
  logic [1:0]             phase;
  logic [NUM_REGIONS-1:0] overflow;

  status_head_t [STATUS_DEPTH-1:0] status_slot_head;
  status_tail_t [STATUS_DEPTH-1:0] status_slot_tail;
  logic [STATUS_DEPTH-1:0]         status_head_parity, status_tail_parity;
  status_tail_t                    pushed;
  logic                            head_status_bad;

  assign status_count = status_wptr - status_rptr;
  assign start = state == STATE_IDLE && !rst && run && &entry_valid && &bank_free &&
                 status_count < 3'(STATUS_DEPTH);
  assign setup = state == STATE_SETUP;
  assign in_place = state == STATE_PLACE;
  assign entry_ready = {NUM_LINKS{start}};
  assign sel_release = {NUM_LINKS{place_done}};
  assign fill_valid = pending;
  assign handover_done = state == STATE_HANDOVER && (pending & ~fill_ready) == '0;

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
    event_error_next = start ? 1'b0 : event_error || (state != STATE_IDLE && error_seen);
  end

  // Register the error sources once, because the bus checks are wide XORs
  tmr_reg #(.WIDTH(2 + NUM_REGIONS + 3)) u_event (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({state_next, pending_next, event_error_next, error_now, placed_next}),
    .q({state, pending, event_error, error_seen, placed}),
    .q_copies(), .mismatch());

  // Walker slots and bend table turns follow one free-running count
  tmr_reg #(.WIDTH(2)) u_phase (
    .clk, .rst(rst_tmr), .en(1'b1), .d(phase + 2'd1), .q(phase),
    .q_copies(), .mismatch());

  // ---------------------------------------------------------------- event entry

  link_place_t [NUM_LINKS-1:0] place;
  link_count_t [NUM_LINKS-1:0] info;
  logic [NUM_LINKS/2-1:0]     info_parity, info_bad;
  status_head_t               fresh_head;
  logic                       info_error;

  // Take a missing link as empty, whatever its counts say
  for (genvar k = 0; k < NUM_LINKS; k++) begin : gen_entry
    assign fresh_head.links_missing[k] = entry[k].missing;
    assign fresh_head.links_truncated[k] = entry[k].truncated;
    assign fresh_head.copy_a_failed[k] = entry[k].copy_a_failed;
    assign fresh_head.copy_b_failed[k] = entry[k].copy_b_failed;
    assign sel_rd_copy[k] = place[k].copy;
  end

  // Report a failed check only where it cost the link its event
  logic l1id_failed, size_failed, crc_failed;

  always_comb begin
    l1id_failed = 1'b0;
    size_failed = 1'b0;
    crc_failed = 1'b0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      l1id_failed |= entry[k].missing && entry[k].l1id_error;
      size_failed |= entry[k].missing && entry[k].size_error;
      crc_failed |= entry[k].missing && entry[k].crc_error;
    end
  end

  assign fresh_head.l1id = entry[0].l1id;
  assign fresh_head.l1id_error = l1id_failed;
  assign fresh_head.size_error = size_failed;
  assign fresh_head.crc_error = crc_failed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      place <= '0;
    end else if (start) begin
      for (int k = 0; k < NUM_LINKS; k++) place[k] <= {entry[k].copy, entry[k].start};
    end

  // Clear the counts of a missing link with the flip-flops' own synchronous reset
  always_ff @(posedge clk)
    for (int k = 0; k < NUM_LINKS; k++)
      if (start && entry[k].missing) info[k] <= '0;
      else if (start) info[k] <= {entry[k].clusters, entry[k].tracks};

  always_ff @(posedge clk)
    if (setup)
      for (int k = 0; k < NUM_LINKS / 2; k++)
        info_parity[k] <= ^{place[2*k+1], place[2*k], info[2*k+1], info[2*k]};

  // Check the held counts and addresses every cycle, because every read depends on them.
  // The parity is taken from the held entry in the setup cycle, so one tree serves both.
  for (genvar k = 0; k < NUM_LINKS / 2; k++) begin : gen_info_check
    assign info_bad[k] = ^{place[2*k+1], place[2*k], info[2*k+1], info[2*k], info_parity[k]};
  end
  assign info_error = (in_place || state == STATE_HANDOVER) && |info_bad;

  logic [NUM_REGIONS-1:0][7:0] core_count;
  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_core_count
    assign core_count[r] = {1'b0, info[2*r].clusters} + {1'b0, info[2*r+1].clusters};
  end

  // ---------------------------------------------------------------- track reader

  logic       track_active, track_active_next;
  logic [3:0] track_link, track_link_next;
  logic [6:0] track_pos, track_pos_next, track_pos_up, track_left, track_left_next;
  logic [1:0] track_step, track_step_next;
  logic       track_issue, track_advance, track_blocked;
  logic [TRACK_STAGES:1] track_tag;
  logic [NUM_REGIONS-1:0] walk_mid, walk_claimed;

  // Hold back while the owner of the link issues its word B, because the two share one
  // address adder
  assign track_blocked = |(walk_mid & walk_claimed);
  assign track_pos_up = track_pos + 7'd1;
  assign track_issue = track_active && track_step == STEP_A && track_left != 7'd0 && !track_blocked;
  assign track_advance = track_active && track_left == 7'd0 && track_step != STEP_B &&
                         track_tag[LAT:1] == '0;

  // Step through the links in order, one track every three cycles, so the track area
  // fills in key order and one holding stage covers the bend table. Leave a link only
  // when its last word has arrived, so the link number also selects the arriving word.
  always_comb begin
    track_active_next = track_active;
    track_link_next = track_link;
    track_pos_next = track_step == STEP_B ? track_pos_up : track_pos;
    track_left_next = track_issue ? track_left - 7'd1 : track_left;
    track_step_next = track_issue ? STEP_B : track_step == STEP_B ? STEP_GAP : STEP_A;
    if (setup) begin
      track_active_next = 1'b1;
      track_link_next = 4'd0;
      track_pos_next = info[0].clusters;
      track_left_next = info[0].tracks;
      track_step_next = STEP_A;
    end else if (track_advance) begin
      if (track_link == 4'd15) begin
        track_active_next = 1'b0;
      end else begin
        track_link_next = track_link + 4'd1;
        track_pos_next = info[track_link + 4'd1].clusters;
        track_left_next = info[track_link + 4'd1].tracks;
      end
    end
  end

  tmr_reg #(.WIDTH(21)) u_track (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({track_active_next, track_link_next, track_pos_next, track_left_next, track_step_next}),
    .q({track_active, track_link, track_pos, track_left, track_step}),
    .q_copies(), .mismatch());

  // Follow each word A through the selector and the bend table
  tmr_reg #(.WIDTH(TRACK_STAGES)) u_track_tag (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({track_tag[TRACK_STAGES-1:1], track_issue}), .q(track_tag),
    .q_copies(), .mismatch());

  // Take the key as word B arrives, when the position has moved past this track only
  track_key_t  key_hold;
  logic [2:0]  track_owner;
  logic [NUM_REGIONS-1:0][25:0] walk_word;
  logic [NUM_REGIONS-1:0]       walk_double;
  logic [6:0]  track_key_position;
  logic [25:0] track_word;
  logic        track_double, unused_track_type;
  word_a_t     hold_a;
  logic [19:0] hold_b;
  logic        hold_a_parity, hold_b_parity;

  assign track_key_position = track_pos - 7'd1;

  always_ff @(posedge clk)
    if (track_tag[LAT+1]) key_hold <= {track_link, track_key_position, ^{track_link, track_key_position}};

  // Register the word before anything else, because the select spans all walkers
  assign track_owner = track_link[3:1] - 3'(!track_link[0]);

  always_ff @(posedge clk) begin
    track_word <= walk_word[track_owner];
    track_double <= walk_double[track_owner];
  end

  assign unused_track_type = track_word[23];

  always_ff @(posedge clk) begin
    if (track_tag[LAT+1]) begin
      hold_a <= {track_word[22:19], track_word[15:0]};
      hold_a_parity <= ^{track_word[22:19], track_word[15:0]} ^ word_bad(track_word[25:24], track_double);
    end
    if (track_tag[LAT+2]) begin
      hold_b <= track_word[19:0];
      hold_b_parity <= ^track_word[19:0] ^ word_bad(track_word[25:24], track_double);
    end
  end

  // Project to the calorimeter face
  logic [9:0]  bend_rdata, phi_face;
  logic        bend_rdouble, bend_rvalid, bend_re, host_poll, bend_we;
  logic [2:0]  track_region;
  logic        low_band, high_band, linkable;
  bus_object_t track_object;
  logic        track_bad;

  assign phi_face = hold_a.flag ? hold_b[9:0] + bend_rdata : hold_b[9:0] - bend_rdata;
  assign track_region = phi_face[9:7];
  assign low_band = phi_face[6:5] == 2'b00;
  assign high_band = phi_face[6:5] == 2'b11;
  assign linkable = hold_a.energy >= pt_link;

  always_comb begin
    track_object.is_track = 1'b1;
    track_object.key = key_hold.key;
    track_object.a = hold_a;
    track_object.eta = hold_b[19:10];
    track_object.phi = phi_face;
    track_object.core_address = '0;
    track_object.targets = region_bit(track_region) |
                           (linkable && low_band ? region_bit(track_region - 3'd1) : 8'd0) |
                           (linkable && high_band ? region_bit(track_region + 3'd1) : 8'd0);
    track_object.core_region = track_region;
    track_object.parity = key_hold.parity ^ hold_a_parity ^ ^phi_face ^ ^hold_b[19:10] ^ ^track_region ^
                          (linkable && (low_band || high_band)) ^ track_bad;
  end

  // Take the parity of the projected track from the held words, and spoil it for a bad
  // word. Check the held word B again as the track is written, because the staging word
  // takes its vertex phi from it.
  assign track_bad = bend_rdouble || ^{hold_b, hold_b_parity};

  // ---------------------------------------------------------------- bend table

  logic       scrub_ack, unused_bend_single;
  logic [9:0] scrub_address;

  // Give the host poll every other free cycle and the scrubber the rest
  assign bend_we = bend_write && !run && !rst;
  assign host_poll = !track_tag[LAT+1] && phase[0] && !rst;
  assign bend_re = track_tag[LAT+1] || host_poll;

  ecc_ram #(
    .DEPTH(BEND_DEPTH), .DATA_WIDTH(10), .STYLE("block"), .READ_LATENCY(BEND_LAT), .SCRUB(1'b1),
    .SCRUB_STEP(1'b1)
  ) u_bend (
    .wclk(clk), .we(bend_we), .waddr(bend_address), .wdata(bend_write_data),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(bend_re),
    .raddr(track_tag[LAT+1] ? pt_index(track_word[15:0]) : bend_address),
    .rvalid(bend_rvalid), .rdata(bend_rdata), .rsingle(unused_bend_single), .rdouble(bend_rdouble),
    .scrub_req(!rst), .scrub_addr(scrub_address), .scrub_ack(scrub_ack),
    .err_single(bend_err_single), .err_double(bend_err_double));

  tmr_reg #(.WIDTH(10)) u_scrub (
    .clk, .rst(rst_tmr), .en(scrub_ack), .d(scrub_address + 10'd1), .q(scrub_address),
    .q_copies(), .mismatch());

  // Refresh the host's view of the addressed entry
  always_ff @(posedge clk or posedge rst)
    if (rst) bend_read_data <= '0;
    else if (bend_rvalid && !track_tag[LAT+4]) bend_read_data <= bend_rdata;

  // ---------------------------------------------------------------- cluster walkers

  // Walker w reads links 2w+1 and 2w+2, which hold the clusters of regions w and w+1
  // between them. It issues word A in its own slot of four cycles, so the four walkers of
  // each half share one bus without arbitration.
  logic [NUM_REGIONS-1:0]       walk_cur, walk_done;
  logic [NUM_REGIONS-1:0][6:0]  walk_pos;
  logic [NUM_REGIONS-1:0]       walk_issue;
  logic [1:0][BUS_STAGES:1]     bus_tag;
  logic [NUM_LINKS-1:0]         walk_req_link;

  for (genvar w = 0; w < NUM_REGIONS; w++) begin : gen_walker
    localparam int LOW = 2 * w + 1;
    localparam int HIGH = (2 * w + 2) % NUM_LINKS;
    localparam int BUS = w / 4;
    localparam logic [1:0] SLOT = 2'(w % 4);

    logic       cur, fly, arrive, mid, track_here, use_high, track_word_next, word_high, word_high_next;
    logic       next_cur, carry;
    logic [6:0] pos, pos_up, next_pos, low_count, high_count, half_offset;
    logic [10:0] address;
    logic        unused_address;

    assign low_count = info[LOW].clusters;
    assign high_count = info[HIGH].clusters;
    assign arrive = bus_tag[BUS][LAT] && phase - 2'(LAT) == SLOT;
    assign mid = bus_tag[BUS][1] && phase - 2'd1 == SLOT;
    assign walk_mid[w] = mid;
    assign walk_claimed[w] = track_active && (track_link == 4'(LOW) || track_link == 4'(HIGH));

    // Step past the object as its word A arrives, which is before the next slot, and
    // let the bus take the key from the old state in that cycle
    assign pos_up = pos + 7'd1;
    always_comb begin
      next_cur = cur;
      next_pos = pos_up;
      if (!cur && pos_up == low_count) begin
        next_cur = 1'b1;
        next_pos = 7'd0;
      end
    end
    assign walk_done[w] = cur && pos == high_count;

    assign walk_issue[w] = in_place && phase == SLOT && !walk_done[w] && !walk_claimed[w] &&
                           !track_tag[BLOCK_STAGE] && !fly;

    tmr_reg #(.WIDTH(10)) u_state (
      .clk, .rst(rst_tmr), .en(1'b1),
      .d(setup ? {low_count == 7'd0, 7'd0, 1'b0, 1'b0}
               : {arrive ? next_cur : cur, arrive ? next_pos : pos, walk_issue[w] || (fly && !arrive),
                  word_high_next}),
      .q({cur, pos, fly, word_high}),
      .q_copies(), .mismatch());

    // Lend the address adder to the track reader while it owns one of the two links. Word A
    // of object i sits at start + 2i + 3 and word B one above, taken as the carry.
    assign track_here = walk_claimed[w] && !mid;
    assign use_high = track_here ? track_link == 4'(HIGH) : cur;
    assign half_offset = track_here ? track_pos_up : pos_up;
    assign carry = track_here ? track_step == STEP_B : mid;
    assign address = {use_high ? place[HIGH].start : place[LOW].start, 1'b1} +
                     {2'b00, half_offset, 1'b1, carry};
    assign sel_rd_addr[LOW] = address[10:1];
    assign sel_rd_addr[HIGH] = sel_rd_addr[LOW];
    assign unused_address = address[0];
    assign walk_req_link[LOW] = (walk_issue[w] || mid) && !cur;
    assign walk_req_link[HIGH] = (walk_issue[w] || mid) && cur;

    // Select the link of the word arriving in the next cycle: the track reader's while it
    // owns one of the two links, else the walker's own. Word B follows the step to the
    // next cluster, so it keeps the link of its word A.
    if (LAT == 1) begin : gen_track_next_one
      assign track_word_next = walk_claimed[w] && (track_issue || track_tag[1]);
    end else begin : gen_track_next
      assign track_word_next = walk_claimed[w] && (track_tag[LAT-1] || track_tag[LAT]);
    end
    assign word_high_next = track_word_next && !arrive ? track_link == 4'(HIGH) : cur;

    assign walk_word[w] = word_high ? sel_rd_data[HIGH] : sel_rd_data[LOW];
    assign walk_double[w] = word_high ? sel_rd_double[HIGH] : sel_rd_double[LOW];
    assign walk_cur[w] = cur;
    assign walk_pos[w] = pos;
  end

  for (genvar k = 0; k < NUM_LINKS; k++) begin : gen_request
    assign sel_rd_req[k] = walk_req_link[k] ||
                           (track_link == 4'(k) && (track_issue || track_step == STEP_B));
  end

  // ---------------------------------------------------------------- buses

  // Each bus carries one object per cycle. A track takes both buses in a cycle that its
  // issue has kept free of walker objects.
  bus_object_t [1:0] bus;
  logic [1:0]  bus_error, bus_carry;

  for (genvar b = 0; b < 2; b++) begin : gen_bus
    logic [1:0]  a_slot, b_slot;
    logic [2:0]  a_walker, walker;
    logic [3:0]  a_link;
    logic [25:0] a_word, b_word;
    word_a_t     held_a;
    logic        held_a_parity, held_cur, band, arrive;
    logic [10:0] a_key, held_key;
    logic [8:0]  core_address;
    logic [2:0]  core_region, overlap_region;
    bus_object_t cluster_object;
    logic [7:0]  unused_bits;

    // Objects are read by position, so the type bit is left to the selector
    assign unused_bits = {a_word[23], a_word[18:16], b_word[23:20]};

    tmr_reg #(.WIDTH(BUS_STAGES)) u_tag (
      .clk, .rst(rst_tmr), .en(1'b1),
      .d({bus_tag[b][BUS_STAGES-1:1], |walk_issue[4*b +: 4]}), .q(bus_tag[b]),
      .q_copies(), .mismatch());

    // Take word A of the walker whose slot was LAT cycles ago, with the key from the state
    // it leaves behind, and word B of the one before it one cycle later
    assign a_slot = phase - 2'(LAT);
    assign b_slot = phase - 2'(LAT + 1);
    assign a_walker = 3'(4 * b) | {1'b0, a_slot};
    assign walker = 3'(4 * b) | {1'b0, b_slot};
    assign a_link = {a_walker, 1'b0} + 4'd1 + 4'(walk_cur[a_walker]);
    // The low bit of the held link number tells which of the two links word B came from
    assign held_cur = !held_key[7];
    assign a_word = walk_word[a_walker];
    assign b_word = walk_word[walker];
    assign a_key = {a_link, walk_pos[a_walker]};

    always_ff @(posedge clk) begin
      held_a <= {a_word[22:19], a_word[15:0]};
      held_a_parity <= ^{a_word[22:19], a_word[15:0], a_key} ^
                       (bus_tag[b][LAT] && word_bad(a_word[25:24], walk_double[a_walker]));
      held_key <= a_key;
    end

    // Place the cluster whose word B arrives
    assign arrive = bus_tag[b][LAT+1];
    assign core_region = walker + 3'(held_cur);
    assign overlap_region = held_cur ? walker : walker + 3'd1;
    assign band = arrive && (held_cur ? b_word[6:5] == 2'b00 : b_word[6:5] == 2'b11);
    assign core_address = held_cur ? {2'b00, held_key[6:0]}
                                   : {2'b00, info[{walker, 1'b0}].clusters} + {2'b00, held_key[6:0]};

    // Spoil the parity of a cluster built from a bad word, so the check below catches it
    always_comb begin
      cluster_object.is_track = 1'b0;
      cluster_object.key = held_key;
      cluster_object.a = held_a;
      cluster_object.eta = b_word[19:10];
      cluster_object.phi = b_word[9:0];
      cluster_object.core_address = core_address;
      cluster_object.targets = arrive ? region_bit(core_region) | (band ? region_bit(overlap_region) : 8'd0)
                                      : 8'd0;
      cluster_object.core_region = core_region;
      cluster_object.parity = held_a_parity ^ ^b_word[19:0] ^ ^core_address ^ (arrive && !band) ^
                              ^core_region ^ (arrive && word_bad(b_word[25:24], walk_double[walker]));
    end

    // Load the track in its cycle, and a cluster or an empty object otherwise
    always_ff @(posedge clk or posedge rst)
      if (rst) bus[b] <= '0;
      else     bus[b] <= track_tag[TRACK_STAGES-1] ? track_object : cluster_object;

    // Check every object on its way out, because the engine encodes it as it stands
    assign bus_error[b] = ^bus[b] || (bus[b].is_track && ^{hold_b, hold_b_parity});

    // Strip the routing fields from the object parity, leaving that of the fields the engine keeps
    assign bus_carry[b] = ^{bus[b].parity, bus[b].is_track, bus[b].core_address, bus[b].targets,
                            bus[b].core_region};
  end

  // ---------------------------------------------------------------- staging writes

  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_region
    logic [9:0]  clusters, clusters_next, tracks, core_tracks;
    logic        region_overflow, overflow_next, target, core, new_object, full, accept;
    bus_object_t source;
    logic        source_carry, unused_parity;

    // Regions 0 and 4 sit where the two halves meet, and take whichever bus names them
    if (r >= 1 && r <= 3) begin : gen_low
      assign source = bus[0];
      assign source_carry = bus_carry[0];
    end else if (r >= 5) begin : gen_high
      assign source = bus[1];
      assign source_carry = bus_carry[1];
    end else begin : gen_shared
      assign source = bus[0].targets[r] ? bus[0] : bus[1];
      assign source_carry = bus[0].targets[r] ? bus_carry[0] : bus_carry[1];
    end

    // Stop writing once clusters and tracks would meet. Every object up to the overflow
    // was written, so the two counts give the words in use. The counts also take the object
    // that overflows, which keeps the full check off the counter carry chains, and the
    // engine ignores the counts of an overflowed region.
    assign unused_parity = source.parity;
    assign target = in_place && source.targets[r];
    assign core = source.core_region == 3'(r);
    assign new_object = source.is_track || !core;
    assign full = 11'(clusters) + 11'(tracks) >= 11'd512;
    assign accept = target && !region_overflow;
    assign overflow[r] = region_overflow;

    assign clusters_next = setup ? 10'(core_count[r]) : clusters + 10'(accept && !source.is_track && !core);
    assign overflow_next = !setup && (region_overflow || (target && new_object && full));

    tmr_reg #(.WIDTH(11)) u_state (
      .clk, .rst(rst_tmr), .en(1'b1),
      .d({clusters_next, overflow_next}), .q({clusters, region_overflow}),
      .q_copies(), .mismatch());

    // Count the tracks with the counter cell, which votes inside its carry chain. Its
    // output already holds the previous cycle's track, and it reads zero in the setup
    // cycle, when nothing is written. Nothing is accepted in the cycle before setup, so
    // the clear can stay off the carry input.
    event_counter #(.WIDTH(10), .CLEAR_HELD(1'b0)) u_tracks (
      .clk, .rst_tmr, .clear(setup), .increment(accept && source.is_track), .count(tracks));

    event_counter #(.WIDTH(10), .CLEAR_HELD(1'b0)) u_core_tracks (
      .clk, .rst_tmr, .clear(setup), .increment(accept && source.is_track && core),
      .count(core_tracks));

    assign stage_wr_en[r] = accept && !(new_object && full);
    assign stage_wr_addr[r] = source.is_track ? ~tracks[8:0] : core ? source.core_address : clusters[8:0];
    assign stage_wr_data[r] = {source.is_track, core, source.key, source.a.quality, source.a.flag, 1'b0,
                               source.is_track ? hold_b[9:0] : 10'd0, source.a.energy, source.eta,
                               source.phi};

    // Send the carried parity with the write, over the enable, the address and the bits the
    // engine stores. The track bit, the zero bit and phi at the vertex are left out.
    assign stage_wr_parity[r] = source_carry ^ core ^ stage_wr_en[r] ^
                                (source.is_track ? !(^tracks[8:0]) :
                                 core            ? ^source.core_address : ^clusters[8:0]);

    assign fill_desc[r] = {status_slot_head[status_wptr[1:0]].l1id, {2'b00, core_count[r]}, clusters,
                           tracks, core_tracks, region_overflow,
                           status_slot_head[status_wptr[1:0]].links_missing[2*r+1],
                           status_slot_head[status_wptr[1:0]].links_missing[2*r]};
  end

  // ---------------------------------------------------------------- end of event

  // Register the end of placement once, because it gathers every walker. Nothing starts
  // again once all are idle, so the flag is still true a cycle later.
  assign placed_next = in_place && &walk_done && !track_active && track_tag == '0 && bus_tag == '0;
  assign place_done = in_place && placed;

  assign error_now = info_error || (state != STATE_IDLE && |bus_error);

  // ---------------------------------------------------------------- status FIFO

  // Write the entry fields at the start of the event and the results at its end
  assign status_push = handover_done;
  assign pushed = {overflow, event_error || error_seen || info_error};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_slot_head <= '0;
      status_slot_tail <= '0;
      status_head_parity <= '0;
      status_tail_parity <= '0;
    end else begin
      if (start) begin
        status_slot_head[status_wptr[1:0]] <= fresh_head;
        status_head_parity[status_wptr[1:0]] <= ^fresh_head;
      end
      if (status_push) begin
        status_slot_tail[status_wptr[1:0]] <= pushed;
        status_tail_parity[status_wptr[1:0]] <= ^pushed;
      end
    end

  assign head_status_bad = ^{status_slot_head[status_rptr[1:0]], status_head_parity[status_rptr[1:0]]} ||
                           ^{status_slot_tail[status_rptr[1:0]], status_tail_parity[status_rptr[1:0]]};
  assign status_valid = status_count != 3'd0 && !rst;
  assign status_pop = status_valid && status_ready;
  assign status = {status_slot_head[status_rptr[1:0]],
                   status_slot_tail[status_rptr[1:0]].regions_overflowed,
                   status_slot_tail[status_rptr[1:0]].datapath_error || head_status_bad};

  tmr_reg #(.WIDTH(6)) u_status_pointer (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({status_wptr + 3'(status_push), status_rptr + 3'(status_pop)}),
    .q({status_wptr, status_rptr}),
    .q_copies(), .mismatch());

  assign busy = status_count >= 3'(3 * STATUS_DEPTH / 4);
  assign datapath_error = error_seen || (status_pop && head_status_bad);

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
