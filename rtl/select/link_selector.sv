// Link selector

// Keep the types in a package so that every simulator binds them inside generate blocks
/* verilator lint_off DECLFILENAME */
package select_pkg;

  typedef enum logic [1:0] { IDLE = 2'd0, BODY = 2'd1, HELD = 2'd2, DROP = 2'd3 } parse_t;
  typedef enum logic [1:0] { CURRENT = 2'd0, AHEAD = 2'd1, LATE = 2'd2, FOREIGN = 2'd3 } class_t;

  // Triplicated
  typedef struct packed {
    parse_t      parse;
    class_t      place;
    logic [3:0]  distance;
    logic        finished;
    logic [10:0] speculative;
    logic [10:0] committed;
    logic [10:0] released;
  } copy_t;

  typedef struct packed {
    logic l1id_error;
    logic size_error;
    logic crc_error;
    logic a_failed;
    logic b_failed;
  } flags_t;

  // Under parity
  typedef struct packed {
    logic [10:0] words;
    logic        link_bad;
    logic        parity;
  } frame_t;

  typedef struct packed {
    logic [8:0] pairs;
    logic [6:0] kept_clusters;
    logic [6:0] kept_tracks;
    logic       truncated;
    logic       parity;
  } counts_t;

  typedef struct packed {
    logic              beyond;
    logic signed [6:0] sum;
    logic              parity;
  } lost_steps_t;

  typedef struct packed {
    logic        has_copy;
    logic        copy;
    logic [10:0] last;
    logic        parity;
  } release_t;

endpackage
/* verilator lint_on DECLFILENAME */

module link_selector
  import pf_pkg::*;
  import select_pkg::*;
#(
  parameter int LINK          = 0,
  parameter int WINDOW        = 8,
  parameter int ACCEPT_DEPTH  = 16,
  parameter int COMMIT_DEPTH  = 16,
  parameter int RELEASE_DEPTH = 16,
  parameter int READ_LATENCY  = 2
) (
  input  logic                clk,
  input  logic [2:0]          rst_tmr,
  input  logic                rst,

  input  logic [15:0]         link_cycle,
  input  logic [15:0]         link_cycle_next,
  input  logic [15:0]         frame_timeout,
  input  logic                resync,
  input  logic                accept_strobe,
  input  accept_desc_t        accept_desc,
  input  logic [5:0]          accept_step,
  input  logic                accept_jump,
  input  logic                accept_step_parity,
  input  logic                accept_parity,

  output logic                a_rd_en,
  input  logic [25:0]         a_word,
  input  logic                a_valid,
  input  logic                a_aligned,
  input  logic                a_mask,
  output logic                b_rd_en,
  input  logic [25:0]         b_word,
  input  logic                b_valid,
  input  logic                b_aligned,
  input  logic                b_mask,

  output logic                entry_valid,
  input  logic                entry_ready,
  output commit_entry_t       entry,

  input  logic                rd_req,
  input  logic                rd_copy,
  input  logic [9:0]          rd_addr,
  output logic [25:0]         rd_data,
  output logic                rd_double,
  input  logic                release_event,

  output logic                busy_level,
  output logic [5:0][15:0]    counters,
  output logic                ram_single,
  output logic                ram_double
);

  localparam int AW = $clog2(ACCEPT_DEPTH);
  localparam int CW = $clog2(COMMIT_DEPTH);
  localparam int RW = $clog2(RELEASE_DEPTH);
  localparam int KEPT_WORDS = 3 + 2 * MAX_FRAME_OBJECTS;

  // Width of an exact signed distance between two IDs that are near each other
  localparam int NEAR = $clog2(2 * WINDOW + 1) + 1;

  // Compare with a constant bit by bit, so that synthesis builds a few LUTs and no carry chain
  function automatic logic below(logic [15:0] value, int limit);
    logic result = 1'b0;
    for (int position = 0; position < 16; position++)
      result = limit[position] ? !value[position] || result : !value[position] && result;
    return result;
  endfunction

  // Check that one byte is one above another without an adder, because the count that it
  // checks sits at the end of the parse path
  function automatic logic one_above(logic [7:0] next, logic [7:0] value);
    logic carry = 1'b1;
    logic same = 1'b1;
    for (int position = 0; position < 8; position++) begin
      same = same && next[position] == (value[position] ^ carry);
      carry = carry && value[position];
    end
    return same;
  endfunction

  // A window of 15 keeps the near range inside the six-bit step that the top computes
  if (WINDOW < 1 || WINDOW > 15) begin : gen_bad_window
    $error("link_selector: WINDOW must be 1 to 15, because a kept distance has four bits");
  end

  // Accept queue word, under parity
  typedef struct packed {
    logic [23:0]     l1id;
    logic [15:0]     time_stamp;
    logic            jump;
    logic [NEAR-1:0] step;
    logic            parity;
  } pending_t;

  // Head accept, under parity. Its own step is no longer needed.
  typedef struct packed {
    logic [23:0] l1id;
    logic [15:0] time_stamp;
    logic        parity;
  } head_t;

  // Counter indices
  localparam int COUNT_COMMITTED = 0;
  localparam int COUNT_MISSING   = 1;
  localparam int COUNT_LATE      = 2;
  localparam int COUNT_MISMATCH  = 3;
  localparam int COUNT_OVERFLOW  = 4;
  localparam int COUNT_DISCARDED = 5;

  // ------------------------------------------------------------------
  // Triplicated registers
  // ------------------------------------------------------------------

  // Keep the voted copy state, queue pointers and head state as nets. ABC otherwise folds
  // the voters into every consumer and builds wide LUTs there, up to 290 LUT4 more.
  (* keep *) copy_t [1:0] copy_q;
  copy_t [1:0]      copy_d;
  (* keep *) logic [AW:0] accept_write_q, resolved_q;
  logic [AW:0]      accept_write_d, resolved_d;
  logic [CW:0]      commit_read_q, commit_read_d;
  logic [RW:0]      release_read_q, release_read_d;
  flags_t           flags_q, flags_d;
  logic [5:0][15:0] count_q, count_d;
  logic [1:0]       mask_q, aligned_q;
  (* keep *) logic only_one, timeout_q;
  logic             only_one_d, timeout_d;
  logic             commit_full, commit_full_d, release_full, release_full_d;
  logic             pending, pending_d;

  for (genvar c = 0; c < 2; c++) begin : gen_copy_reg
    tmr_reg #(.WIDTH($bits(copy_t)), .RESET_VALUE({IDLE, FOREIGN, 38'd0})) u_state (
      .clk, .rst(rst_tmr), .en(1'b1), .d(copy_d[c]), .q(copy_q[c]),
      .q_copies(), .mismatch());
  end

  // Share one pointer between the accept read, commit write and release write sides, because
  // each resolution moves all three and a resync clears them together
  if (ACCEPT_DEPTH != COMMIT_DEPTH || ACCEPT_DEPTH != RELEASE_DEPTH) begin : gen_bad_depth
    $error("link_selector: the accept, commit and release queues must be equally deep");
  end

  tmr_reg #(.WIDTH(2 * (AW + 1))) u_accept_ptr (
    .clk, .rst(rst_tmr), .en(1'b1), .d({accept_write_d, resolved_d}),
    .q({accept_write_q, resolved_q}), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(CW + RW + 2)) u_read_ptr (
    .clk, .rst(rst_tmr), .en(1'b1), .d({commit_read_d, release_read_d}),
    .q({commit_read_q, release_read_q}), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH($bits(flags_t))) u_flags (
    .clk, .rst(rst_tmr), .en(1'b1), .d(flags_d), .q(flags_q),
    .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(96)) u_counters (
    .clk, .rst(rst_tmr), .en(1'b1), .d(count_d), .q(count_q),
    .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(4)) u_lane_state (
    .clk, .rst(rst_tmr), .en(1'b1), .d({b_mask, a_mask, b_aligned, a_aligned}),
    .q({mask_q, aligned_q}), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(5)) u_head_state (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({pending_d, commit_full_d, release_full_d, only_one_d, timeout_d}),
    .q({pending, commit_full, release_full, only_one, timeout_q}),
    .q_copies(), .mismatch());

  assign counters = count_q;

  // Compute no mismatch, because the vote removes an upset on the next clock

  // ------------------------------------------------------------------
  // Accept queue
  // ------------------------------------------------------------------

  pending_t accept_queue [ACCEPT_DEPTH];
  pending_t second, queued, arriving;
  head_t    head, head_next;
  logic     accept_full, resolve, taking;
  logic [AW:0]   accept_level;
  logic [AW-1:0] write_slot;

  // Keep the pending state in a register, because the classification of every start of
  // frame waits for it
  assign pending_d = !resync && (taking || (accept_level != '0 && !(resolve && only_one)));
  assign accept_full = accept_write_q == {~resolved_q[AW], resolved_q[AW-1:0]};
  assign accept_level = accept_write_q - resolved_q;
  assign taking = accept_strobe && !accept_full;

  // Write each accept one slot early, so that the accept behind the head sits at the read
  // pointer and its read does not wait for an adder
  assign write_slot = accept_write_q[AW-1:0] - AW'(1);

  // Take a modular distance as an exact small signed value, or as far
  function automatic logic far_of(logic [24-NEAR:0] upper);
    return upper != '0 && upper != '1;
  endfunction

  function automatic logic signed [NEAR:0] near_of(logic [23:0] distance);
    return {distance[NEAR-1], distance[NEAR-1:0]};
  endfunction

  function automatic class_t class_of(logic signed [NEAR:0] distance);
    if (distance == '0) return CURRENT;
    if (distance > 0 && distance <= (NEAR + 1)'(WINDOW)) return AHEAD;
    if (distance < 0 && distance >= -(NEAR + 1)'(WINDOW)) return LATE;
    return FOREIGN;
  endfunction

  // Store each accept's step from the one taken before it, which is all that the
  // classification needs when the head moves on. A jump is a step beyond the near range or an
  // ECR in between. The top gives the step from the previous accept, so the steps of accepts
  // lost to a full queue are added up until the next one is taken.
  lost_steps_t       lost_q, lost_d;
  logic signed [7:0] step_sum;
  logic [24-NEAR:0]  step_upper;
  logic              step_far, step_parity_error;

  assign step_sum = 8'(lost_q.sum) + 8'($signed(accept_step));
  assign step_far = lost_q.beyond || accept_jump;
  assign step_upper = (25 - NEAR)'(step_sum >>> (NEAR - 1));

  always_comb begin
    lost_d.beyond = step_far || step_sum[7] != step_sum[6];
    lost_d.sum = step_sum[6:0];
    lost_d.parity = lost_d.beyond ^ ^lost_d.sum;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      lost_q <= '0;
    else if (taking)
      lost_q <= '0;
    else if (accept_strobe)
      lost_q <= lost_d;

  assign step_parity_error = accept_strobe
                             && (^{accept_step, accept_jump, accept_step_parity} || ^lost_q);

  always_comb begin
    arriving.l1id = accept_desc.l1id;
    arriving.time_stamp = link_cycle;
    arriving.jump = step_far || far_of(step_upper);
    arriving.step = step_sum[NEAR-1:0];
    arriving.parity = accept_parity ^ ^{arriving.jump, arriving.step};
  end

  always_ff @(posedge clk)
    if (taking) accept_queue[write_slot] <= arriving;

  // Keep a one-entry queue in a register, so the bypass does not wait for the pointer voters
  assign only_one_d = !resync && (resolve ? accept_level == (AW + 1)'(taking ? 1 : 2)
                                           : accept_level == (AW + 1)'(taking ? 0 : 1));

  // Drop the step of an accept that becomes the head and take it out of the parity
  function automatic head_t head_of(pending_t accept);
    return '{accept.l1id, accept.time_stamp, accept.parity ^ accept.jump ^ ^accept.step};
  endfunction

  // Hold the head in a register and read the accept behind it from the queue. A one-entry
  // queue is never full, so the bypass uses the strobe.
  always_comb begin
    queued = accept_queue[resolved_q[AW-1:0]];
    second = accept_strobe && only_one ? arriving : queued;
    head_next = resolve ? head_of(second) : pending ? head : head_of(arriving);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) head <= '0;
    else     head <= head_next;

  logic head_id_parity;

  assign head_id_parity = ^head.l1id;

  always_comb begin
    accept_write_d = accept_write_q;
    resolved_d = resolved_q;
    if (resync) begin
      accept_write_d = '0;
      resolved_d = '0;
    end else begin
      if (taking) accept_write_d = accept_write_q + 1'b1;
      if (resolve) resolved_d = resolved_q + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Classification
  // ------------------------------------------------------------------

  // Step from the head to the accept behind it, once for both copies
  logic signed [NEAR:0] step;
  logic                 second_valid, second_foreign;

  assign second_valid = !only_one || accept_strobe;
  assign step = {second.step[NEAR-1], second.step};
  assign second_foreign = !second_valid || second.jump;

  // ------------------------------------------------------------------
  // Copy parsers
  // ------------------------------------------------------------------

  logic [1:0]   take, fail_current, holds, late_drop, mismatch_seen;
  logic [1:0]   size_failed, crc_failed, overflow, discarded, late_seen, starting;
  logic [1:0]   held_current, cannot_deliver, roll_back, fifo_full;
  logic [25:0]  word [2];
  logic [10:0]  fill [2];
  logic [3:0]   start_distance [2];
  class_t       start_class [2];
  copy_t [1:0]  parsed;
  counts_t [1:0] counts_q;
  frame_t [1:0]  frame_q;
  logic [1:0]    frame_parity_error;

  assign word[0] = a_word;
  assign word[1] = b_word;
  // Read no lane word while the link domain is in reset
  assign take[0] = a_valid && !rst && (copy_q[0].parse != HELD || resync);
  assign take[1] = b_valid && !rst && (copy_q[1].parse != HELD || resync);
  assign a_rd_en = take[0];
  assign b_rd_en = take[1];

  for (genvar c = 0; c < 2; c++) begin : gen_parse
    copy_t       result;
    logic        local_store, local_fail_current, local_mismatch_seen, local_size_failed;
    logic        local_crc_failed, local_overflow, local_discarded, local_late_seen;
    logic [1:0]  tag;
    logic [23:0] data;
    logic [23:0] start_full;
    logic [10:0] words, words_next;
    frame_t      frame;
    logic        frame_good, size_good, current;

    assign tag = word[c][25:24];
    assign data = word[c][23:0];
    assign holds[c] = copy_q[c].parse == BODY || copy_q[c].parse == HELD;
    assign current = copy_q[c].place == CURRENT;
    assign fill[c] = copy_q[c].speculative - copy_q[c].released;
    assign fifo_full[c] = copy_q[c].speculative[9:0] == copy_q[c].released[9:0]
                          && copy_q[c].speculative[10] != copy_q[c].released[10];

    // Classify a start of frame against the head
    assign start_full = data - head.l1id;
    always_comb
      if (!pending || far_of(start_full[23:NEAR-1])) start_class[c] = FOREIGN;
      else                                           start_class[c] = class_of(near_of(start_full));

    assign start_distance[c] = start_full[3:0];

    // Count the words of the frame up to 1,024, beyond which every check fails alike
    assign words = frame_q[c].words;
    assign words_next = words + 11'd1;

    // Check the size on the end word, where a good frame has 2 (nc + nt) + 3 words before it
    // and a trailer count one above that. The counts held before the first H2 give 1,023
    // words, so a frame that ends before its own H2 still fails.
    assign size_good = words == {1'b0, counts_q[c].pairs, 1'b1}
                       && one_above(data[23:16], words[7:0]);
    assign frame_good = tag == TAG_EOF_GOOD && size_good && !frame_q[c].link_bad;

    // Take the header counts and the kept counts, under parity
    counts_t    counts;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] pairs_doubled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       clusters_over;

    // Form nc + nt + 1 in one adder by appending a set bit to both operands
    assign pairs_doubled = {data[15:8], 1'b1} + {data[7:0], 1'b1};

    // Both kept counts are at most MAX_FRAME_OBJECTS, so seven bits hold them
    assign clusters_over = !below(16'(data[15:8]), MAX_FRAME_OBJECTS + 1);

    always_comb begin
      counts.pairs = pairs_doubled[9:1];
      counts.kept_clusters = clusters_over ? 7'(MAX_FRAME_OBJECTS) : data[14:8];
      counts.truncated = !below(16'(counts.pairs), MAX_FRAME_OBJECTS + 2);
      counts.kept_tracks = counts.truncated ? 7'(MAX_FRAME_OBJECTS) - counts.kept_clusters
                                            : data[6:0];
      counts.parity = ^{counts.pairs, counts.kept_clusters, counts.kept_tracks, counts.truncated};
    end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        counts_q[c] <= {9'h1ff, 15'd0, 1'b1};
      else if (take[c] && copy_q[c].parse == BODY && tag == TAG_DATA && words == 11'd2)
        counts_q[c] <= counts;

    // Keep the word count and link check of the open frame under parity, and check it on
    // every word that the frame reads, before an update could hide an upset. Check the
    // header counts on the end word, where the size check uses them.
    always_ff @(posedge clk or posedge rst)
      if (rst) frame_q[c] <= '0;
      else     frame_q[c] <= frame;

    assign frame_parity_error[c] = take[c] && copy_q[c].parse == BODY
                                   && (^frame_q[c] || (tag[1] && ^counts_q[c]));

    // Count a data word apart from the parse decision, which then only selects it
    frame_t counted;

    always_comb begin
      counted.words = words[10] ? words : words_next;
      counted.link_bad = words == 11'd1 ? data[23:20] != 4'(LINK) : frame_q[c].link_bad;
      counted.parity = ^{counted.words, counted.link_bad};
    end

    always_comb begin
      result = copy_q[c];
      frame = frame_q[c];
      local_store = 1'b0;
      local_fail_current = 1'b0;
      local_mismatch_seen = 1'b0;
      local_size_failed = 1'b0;
      local_crc_failed = 1'b0;
      local_overflow = 1'b0;
      local_discarded = 1'b0;
      local_late_seen = 1'b0;

      if (take[c]) begin
        unique case (copy_q[c].parse)
          IDLE: begin
            if (tag == TAG_SOF) begin
              if (mask_q[c]) begin
                result.parse = DROP;
              end else if (start_class[c] == LATE) begin
                result.parse = DROP;
                local_late_seen = 1'b1;
              end else if (start_class[c] == FOREIGN) begin
                result.parse = DROP;
                local_mismatch_seen = pending;
                local_discarded = !pending;
              end else if (fifo_full[c]) begin
                result.parse = DROP;
                local_overflow = 1'b1;
                local_fail_current = start_class[c] == CURRENT;
              end else begin
                result.parse = BODY;
                frame = '{11'd1, 1'b0, 1'b1};
                local_store = 1'b1;
              end
            end
          end

          BODY: begin
            if (tag == TAG_DATA) begin
              frame = counted;
              if (below(16'(words), KEPT_WORDS)) begin
                if (fifo_full[c]) begin
                  local_overflow = 1'b1;
                  local_fail_current = current;
                  result.parse = DROP;
                  result.speculative = copy_q[c].committed;
                end else begin
                  local_store = 1'b1;
                end
              end
            end else if (tag == TAG_SOF) begin
              // A start inside a frame is taken as a cut frame, and the new frame is dropped
              local_fail_current = current;
              local_crc_failed = current;
              result.parse = DROP;
              result.speculative = copy_q[c].committed;
            end else if (frame_good) begin
              result.parse = HELD;
            end else begin
              local_fail_current = current;
              local_crc_failed = current && tag == TAG_EOF_BAD;
              local_size_failed = current && tag == TAG_EOF_GOOD && !size_good;
              result.parse = IDLE;
              result.speculative = copy_q[c].committed;
            end
          end

          DROP: begin
            if (tag == TAG_EOF_GOOD || tag == TAG_EOF_BAD) result.parse = IDLE;
          end

          default: ;
        endcase
      end

      if (local_store) result.speculative = copy_q[c].speculative + 11'd1;
    end

    assign fail_current[c] = local_fail_current;
    assign mismatch_seen[c] = local_mismatch_seen;
    assign size_failed[c] = local_size_failed;
    assign crc_failed[c] = local_crc_failed;
    assign overflow[c] = local_overflow;
    assign discarded[c] = local_discarded;
    assign late_seen[c] = local_late_seen;
    assign starting[c] = take[c] && copy_q[c].parse == IDLE && tag == TAG_SOF && !mask_q[c]
                         && !fifo_full[c];
    assign parsed[c] = result;
  end

  // ------------------------------------------------------------------
  // Resolution of the head accept
  // ------------------------------------------------------------------

  logic        commit_a, commit_b, missing, timeout, queue_space;
  logic [15:0] head_age, queued_age;
  logic        fresh_timeout, second_timeout, unresolved_timeout;

  // Compare the age of every possible next head a cycle early, then pick one. An accept that
  // arrives now is one cycle old by then.
  assign head_age = link_cycle_next - head.time_stamp;
  assign queued_age = link_cycle_next - queued.time_stamp;
  assign fresh_timeout = frame_timeout <= 16'd1;
  assign unresolved_timeout = pending ? head_age >= frame_timeout : fresh_timeout;
  assign second_timeout = accept_strobe && only_one ? fresh_timeout : queued_age >= frame_timeout;
  assign timeout_d = resolve ? second_timeout : unresolved_timeout;
  assign timeout = pending && timeout_q;

  for (genvar c = 0; c < 2; c++) begin : gen_resolve
    assign held_current[c] = copy_q[c].parse == HELD && copy_q[c].place == CURRENT && !mask_q[c];
    assign cannot_deliver[c] = !aligned_q[c] || mask_q[c] || copy_q[c].finished
                               || (copy_q[c].parse == HELD && copy_q[c].place == AHEAD);
  end

  // Keep the full state of both queues in registers, so that the resolution does not wait
  // for the pointer differences. A full queue takes no entry, so only a pop leaves it.
  assign queue_space = !commit_full && !release_full;

  always_comb begin
    commit_a = 1'b0;
    commit_b = 1'b0;
    missing = 1'b0;
    if (pending && queue_space && !resync) begin
      if (held_current[0]) commit_a = 1'b1;
      else if (held_current[1]) commit_b = 1'b1;
      else if (timeout || &cannot_deliver) missing = 1'b1;
    end
  end

  assign resolve = commit_a || commit_b || missing;

  // Roll back copies that lost their place
  for (genvar c = 0; c < 2; c++) begin : gen_roll
    logic committing;
    assign committing = c == 0 ? commit_a : commit_b;
    assign late_drop[c] = holds[c] && (copy_q[c].place == LATE || copy_q[c].place == FOREIGN);
    assign roll_back[c] = holds[c] && !committing
                          && (mask_q[c] || late_drop[c]
                              || (resolve && copy_q[c].place == CURRENT));
  end

  // Next copy state
  release_t release_queue [RELEASE_DEPTH];
  release_t release_head, release_new;
  logic     release_pop;

  for (genvar c = 0; c < 2; c++) begin : gen_next
    copy_t  result;
    logic   committing, end_taken;
    logic [10:0] release_next;
    logic signed [NEAR:0] moved;
    logic [3:0] kept_distance;
    class_t moved_class;
    logic [3:0] moved_distance;

    assign committing = c == 0 ? commit_a : commit_b;
    assign end_taken = take[c] && (word[c][25:24] == TAG_EOF_GOOD || word[c][25:24] == TAG_EOF_BAD);

    // Place the kept frame against the accept behind the head. A kept frame is current or
    // ahead, so its distance fits in four bits and the step from the head is enough. The place
    // of a copy that holds no frame is never used, so an idle copy takes the distance of the
    // lane word whatever it is, and the select waits neither for the parse nor for the class.
    assign kept_distance = copy_q[c].parse == IDLE ? start_distance[c] : copy_q[c].distance;
    assign moved = $signed({{(NEAR - 3){1'b0}}, kept_distance}) - step;

    always_comb begin
      moved_class = class_of(moved);
      if (second_foreign) moved_class = FOREIGN;
      moved_distance = moved[3:0];
    end

    always_comb begin
      result = parsed[c];

      if (resolve) begin
        result.place = moved_class;
        result.distance = moved_distance;
      end else if (starting[c]) begin
        result.place = start_class[c];
        result.distance = start_distance[c];
      end

      if (committing) begin
        result.parse = IDLE;
        result.committed = copy_q[c].speculative;
      end else if (roll_back[c]) begin
        // A copy rolled back in the cycle its end word is read has no words left to drop
        if (copy_q[c].parse == BODY && !end_taken) result.parse = DROP;
        else result.parse = IDLE;
        result.speculative = copy_q[c].committed;
      end

      if (resolve) result.finished = 1'b0;
      else if (fail_current[c] || (mask_q[c] && holds[c] && copy_q[c].place == CURRENT))
        result.finished = 1'b1;

      result.released = release_next;

      if (resync) begin
        result = '0;
        result.parse = IDLE;
        result.place = FOREIGN;
      end
    end

    // Free space up to the end of the released event
    always_comb begin
      release_next = copy_q[c].released;
      if (release_pop && release_head.has_copy && release_head.copy == 1'(c))
        release_next = release_head.last;
    end

    assign copy_d[c] = result;
  end

  // ------------------------------------------------------------------
  // Resolution flags
  // ------------------------------------------------------------------

  flags_t flags_seen;

  always_comb begin
    flags_seen.l1id_error = flags_q.l1id_error || |mismatch_seen;
    flags_seen.size_error = flags_q.size_error || |size_failed;
    flags_seen.crc_error = flags_q.crc_error || |crc_failed;
    flags_seen.a_failed = flags_q.a_failed || fail_current[0]
                          || (mask_q[0] && holds[0] && copy_q[0].place == CURRENT);
    flags_seen.b_failed = flags_q.b_failed || fail_current[1]
                          || (mask_q[1] && holds[1] && copy_q[1].place == CURRENT);
    flags_d = resolve || resync ? '0 : flags_seen;
  end

  // ------------------------------------------------------------------
  // Commit queue
  // ------------------------------------------------------------------

  logic [CW:0] commit_level;
  logic [RW:0] release_level;
  logic        commit_pop;

  assign commit_level = resolved_q - commit_read_q;
  assign release_level = resolved_q - release_read_q;
  assign commit_pop = entry_valid && entry_ready;

  assign commit_full_d = !resync && (commit_full ? !commit_pop
                                     : commit_level == (CW + 1)'(COMMIT_DEPTH - 1) && resolve
                                       && !commit_pop);
  assign release_full_d = !resync && (release_full ? !release_pop
                                      : release_level == (RW + 1)'(RELEASE_DEPTH - 1) && resolve
                                        && !release_pop);

  // Queue word: the entry, a second copy of its flags and the parity of the other fields.
  // The flags are duplicated rather than folded into the parity, because they settle
  // last in the cycle of the resolution.
  logic [$bits(commit_entry_t)+$bits(flags_t):0] commit_queue [COMMIT_DEPTH];
  flags_t        entry_flags;
  commit_entry_t new_entry;
  counts_t       winner_counts;
  // Keep the winner select as a net for the same reason
  (* keep *) logic winner, no_winner;
  logic          entry_parity, new_parity;
  logic [1:0]    copy_parity;

  // Build the entry from the held copies alone, so that the write data does not wait for the
  // resolution. It is written only when the head resolves, and then a copy that is held and
  // current is exactly the one that commits.
  assign winner = !held_current[0];
  assign no_winner = !held_current[0] && !held_current[1];
  assign winner_counts = counts_q[winner];

  // Carry the parity of the header counts into the entry, so that an upset there is caught
  // when the router takes the entry
  for (genvar c = 0; c < 2; c++) begin : gen_entry_parity
    assign copy_parity[c] = counts_q[c].parity ^ ^counts_q[c].pairs ^ ^copy_q[c].committed[9:0]
                            ^ 1'(c);
  end

  always_comb begin
    new_entry = '0;
    new_entry.l1id = head.l1id;
    new_entry.missing = no_winner;
    new_entry.copy_a_failed = flags_seen.a_failed;
    new_entry.copy_b_failed = flags_seen.b_failed;
    new_entry.l1id_error = flags_seen.l1id_error;
    new_entry.size_error = flags_seen.size_error;
    new_entry.crc_error = flags_seen.crc_error;
    if (!no_winner) begin
      new_entry.copy = winner;
      new_entry.start = copy_q[winner].committed[9:0];
      new_entry.clusters = winner_counts.kept_clusters;
      new_entry.tracks = winner_counts.kept_tracks;
      new_entry.truncated = winner_counts.truncated;
    end
    new_parity = head_id_parity ^ no_winner ^ (no_winner ? 1'b0 : copy_parity[winner]);
  end

  always_ff @(posedge clk)
    if (resolve) commit_queue[resolved_q[CW-1:0]] <= {new_entry, flags_seen, new_parity};

  assign entry_valid = resolved_q != commit_read_q && !resync;
  assign {entry, entry_flags, entry_parity} = commit_queue[commit_read_q[CW-1:0]];

  always_comb begin
    commit_read_d = commit_read_q;
    if (resync) commit_read_d = '0;
    else if (commit_pop) commit_read_d = commit_read_q + 1'b1;
  end

  // ------------------------------------------------------------------
  // Release queue, one entry per resolved accept
  // ------------------------------------------------------------------

  assign release_head = release_queue[release_read_q[RW-1:0]];
  assign release_pop = release_event && resolved_q != release_read_q && !resync;

  always_comb begin
    release_new.has_copy = !no_winner;
    release_new.copy = winner;
    release_new.last = copy_q[winner].speculative;
    release_new.parity = ^{release_new.has_copy, release_new.copy, release_new.last};
  end

  always_ff @(posedge clk)
    if (resolve) release_queue[resolved_q[RW-1:0]] <= release_new;

  always_comb begin
    release_read_d = release_read_q;
    if (resync) release_read_d = '0;
    else if (release_pop) release_read_d = release_read_q + 1'b1;
  end

  // ------------------------------------------------------------------
  // Parity checks where the words are used
  // ------------------------------------------------------------------

  logic parity_error, parity_error_q;

  assign parity_error = step_parity_error || |frame_parity_error
                        || (resolve && (head_id_parity ^ ^{head.time_stamp, head.parity}))
                        || (entry_valid && entry_ready
                            && (^{entry, entry_parity} ^ ^entry_flags
                                || entry_flags != {entry.l1id_error, entry.size_error,
                                                   entry.crc_error, entry.copy_a_failed,
                                                   entry.copy_b_failed}))
                        || (release_pop && ^release_head);

  always_ff @(posedge clk or posedge rst)
    if (rst) parity_error_q <= 1'b0;
    else     parity_error_q <= parity_error;

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  // Add none, one or two events. Near the top only bit 0 can still change, so hold the
  // increment there instead of widening the adder for the saturation.
  function automatic logic [15:0] bump(logic [15:0] value, logic [1:0] events);
    logic        top;
    logic [15:0] sum;

    top = &value[15:1];
    sum = value + 16'(top ? 2'd0 : events);
    sum[0] = top ? value[0] || events != 2'd0 : sum[0];
    return sum;
  endfunction

  // Count one cycle after the events to keep the adders off the resolution path. Committed
  // and missing events come once per resolution, the others once per copy.
  logic [1:0] events_single, events_single_q;
  logic [3:0][1:0] events_pair, events_pair_q;

  function automatic logic [1:0] both(logic [1:0] seen);
    return {seen[0] && seen[1], seen[0] ^ seen[1]};
  endfunction

  assign events_single = {missing, commit_a || commit_b};
  assign events_pair[0] = both(late_seen | (roll_back & ~mask_q));
  assign events_pair[1] = both(mismatch_seen);
  assign events_pair[2] = both({overflow[1], overflow[0] || (accept_strobe && accept_full)});
  assign events_pair[3] = both(discarded);

  tmr_reg #(.WIDTH(10)) u_events (
    .clk, .rst(rst_tmr), .en(1'b1), .d({events_pair, events_single}),
    .q({events_pair_q, events_single_q}), .q_copies(), .mismatch());

  always_comb begin
    count_d[COUNT_COMMITTED] = bump(count_q[COUNT_COMMITTED], {1'b0, events_single_q[0]});
    count_d[COUNT_MISSING] = bump(count_q[COUNT_MISSING], {1'b0, events_single_q[1]});
    for (int kind = 0; kind < 4; kind++)
      count_d[COUNT_LATE + kind] = bump(count_q[COUNT_LATE + kind], events_pair_q[kind]);
  end

  // ------------------------------------------------------------------
  // Event FIFOs and the router read port
  // ------------------------------------------------------------------

  localparam int CHECK_WIDTH = ecc_pkg::check_width(26);
  localparam int CODE_WIDTH = 26 + CHECK_WIDTH;
  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);
  localparam logic [(1 << ecc_pkg::MAX_CHECK)-1:0] SINGLES =
    ecc_pkg::single_syndromes(26, CHECK_WIDTH, COLUMNS);

  if (READ_LATENCY < 2 || READ_LATENCY > 4) begin : gen_bad_latency
    $error("link_selector: READ_LATENCY must be 2, 3 or 4");
  end

  typedef logic [CODE_WIDTH-1:0] code_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [CHECK_WIDTH-1:0] check_of(logic [25:0] value);
    ecc_pkg::check_t check = ecc_pkg::encode_with(ecc_pkg::data_t'(value), 26, COLUMNS);
    return check[CHECK_WIDTH-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  code_t [1:0] raw;

  for (genvar c = 0; c < 2; c++) begin : gen_ram
    logic       write, read;
    logic [9:0] write_address;
    code_t      stored;

    // Write every word the lane gives at the speculative pointer, kept or not, so that the
    // parse decision stays off the block RAM port. A word that is not kept lands in free space
    // and is overwritten by the next kept word. Only a full FIFO must not be written.
    assign write = take[c] && !fifo_full[c];
    assign write_address = copy_q[c].speculative[9:0];
    assign read = rd_req && rd_copy == 1'(c);
    assign stored = {check_of(word[c]), word[c]};

`ifdef SYNTHESIS
    if (READ_LATENCY >= 3) begin : gen_tiles
      logic [13:0] write_pins, read_pins;

      // Use the output register of the block RAM as the second read stage. The byte enables
      // sit on the two low address pins in the 18-bit mode.
      assign write_pins = {write_address, 2'b00, {2{write}}};
      assign read_pins = {rd_addr, 4'd0};

      for (genvar tile = 0; tile < 2; tile++) begin : gen_tile
        logic [17:0] tile_in;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [17:0] tile_out, unused_out;
        /* verilator lint_on UNUSEDSIGNAL */

        assign tile_in = 18'(stored >> (18 * tile));
        if (tile == 0) begin : gen_low
          assign raw[c][17:0] = tile_out;
        end else begin : gen_high
          assign raw[c][CODE_WIDTH-1:18] = tile_out[CODE_WIDTH-19:0];
        end

        DP16KD #(
          .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
          .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
          .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
          .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
          .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
        ) u_ebr (
          .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0), .CSA0(1'b0),
          .CSA1(1'b0), .CSA2(1'b0), .CLKB(clk), .CEB(read), .OCEB(1'b1), .WEB(1'b0),
          .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .DIA0(tile_in[0]),
          .DIA1(tile_in[1]), .DIA2(tile_in[2]), .DIA3(tile_in[3]), .DIA4(tile_in[4]),
          .DIA5(tile_in[5]), .DIA6(tile_in[6]), .DIA7(tile_in[7]), .DIA8(tile_in[8]),
          .DIA9(tile_in[9]), .DIA10(tile_in[10]), .DIA11(tile_in[11]), .DIA12(tile_in[12]),
          .DIA13(tile_in[13]), .DIA14(tile_in[14]), .DIA15(tile_in[15]), .DIA16(tile_in[16]),
          .DIA17(tile_in[17]), .ADA0(write_pins[0]), .ADA1(write_pins[1]), .ADA2(write_pins[2]),
          .ADA3(write_pins[3]), .ADA4(write_pins[4]), .ADA5(write_pins[5]),
          .ADA6(write_pins[6]), .ADA7(write_pins[7]), .ADA8(write_pins[8]),
          .ADA9(write_pins[9]), .ADA10(write_pins[10]), .ADA11(write_pins[11]),
          .ADA12(write_pins[12]), .ADA13(write_pins[13]), .DOA0(unused_out[0]),
          .DOA1(unused_out[1]), .DOA2(unused_out[2]), .DOA3(unused_out[3]),
          .DOA4(unused_out[4]), .DOA5(unused_out[5]), .DOA6(unused_out[6]),
          .DOA7(unused_out[7]), .DOA8(unused_out[8]), .DOA9(unused_out[9]),
          .DOA10(unused_out[10]), .DOA11(unused_out[11]), .DOA12(unused_out[12]),
          .DOA13(unused_out[13]), .DOA14(unused_out[14]), .DOA15(unused_out[15]),
          .DOA16(unused_out[16]), .DOA17(unused_out[17]), .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0),
          .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
          .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0),
          .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0), .ADB0(read_pins[0]), .ADB1(read_pins[1]),
          .ADB2(read_pins[2]), .ADB3(read_pins[3]), .ADB4(read_pins[4]), .ADB5(read_pins[5]),
          .ADB6(read_pins[6]), .ADB7(read_pins[7]), .ADB8(read_pins[8]), .ADB9(read_pins[9]),
          .ADB10(read_pins[10]), .ADB11(read_pins[11]), .ADB12(read_pins[12]),
          .ADB13(read_pins[13]), .DOB0(tile_out[0]), .DOB1(tile_out[1]), .DOB2(tile_out[2]),
          .DOB3(tile_out[3]), .DOB4(tile_out[4]), .DOB5(tile_out[5]), .DOB6(tile_out[6]),
          .DOB7(tile_out[7]), .DOB8(tile_out[8]), .DOB9(tile_out[9]), .DOB10(tile_out[10]),
          .DOB11(tile_out[11]), .DOB12(tile_out[12]), .DOB13(tile_out[13]),
          .DOB14(tile_out[14]), .DOB15(tile_out[15]), .DOB16(tile_out[16]), .DOB17(tile_out[17]));
      end
    end else begin : gen_array
      (* ram_style = "block", no_rw_check *)
      code_t fifo [EVENT_FIFO_DEPTH];

      always_ff @(posedge clk)
        if (write) fifo[write_address] <= stored;

      always_ff @(posedge clk)
        if (read) raw[c] <= fifo[rd_addr];
    end
`else
    code_t fifo [EVENT_FIFO_DEPTH];
    code_t fifo_out;

    // Register the array for the upset registry, so that a bench can flip a stored bit
    int hook = -1;

    initial hook = tmr_pkg::register_ram($sformatf("%m"), "block", EVENT_FIFO_DEPTH, CODE_WIDTH);

    always_ff @(posedge clk) begin
      int    flip_word, flip_bit;
      code_t flip_base;

      if (write) fifo[write_address] <= stored;

      flip_word = tmr_pkg::ram_flip_word_of(hook);
      flip_bit = tmr_pkg::take_ram_flip(hook);
      if (flip_bit >= 0) begin
        flip_base = write && flip_word == int'(write_address) ? stored : fifo[flip_word];
        flip_base[flip_bit] = ~flip_base[flip_bit];
        fifo[flip_word] <= flip_base;
      end
    end

    always_ff @(posedge clk)
      if (read) fifo_out <= fifo[rd_addr];

    // Model the output register of the block RAM when the latency has room for it
    if (READ_LATENCY >= 3) begin : gen_output_reg
      always_ff @(posedge clk) raw[c] <= fifo_out;
    end else begin : gen_output_direct
      assign raw[c] = fifo_out;
    end
`endif
  end

  // Track reads and the copy asked for. The raw words of both arrays meet at one mux, so a
  // single decoder serves both. Behind the output register the copy is needed a cycle later.
  localparam int COPY_STAGES = READ_LATENCY >= 3 ? 2 : 1;

  logic [READ_LATENCY-1:0] read_valid, read_valid_d;
  logic [COPY_STAGES-1:0]  read_copy, read_copy_d;

  assign read_valid_d = READ_LATENCY'({read_valid, rd_req});
  assign read_copy_d = COPY_STAGES'({read_copy, rd_req ? rd_copy : read_copy[0]});

  tmr_reg #(.WIDTH(READ_LATENCY + COPY_STAGES)) u_read_pipe (
    .clk, .rst(rst_tmr), .en(1'b1), .d({read_copy_d, read_valid_d}),
    .q({read_copy, read_valid}), .q_copies(), .mismatch());

  code_t decode_word;

  assign decode_word = raw[read_copy[COPY_STAGES-1]];

  // Fold every syndrome bit from four XOR groups of about equal size
  localparam int LOW_BITS = ecc_pkg::low_width(CHECK_WIDTH);
  localparam int LOW_LINES = 1 << LOW_BITS;
  localparam int LINES = LOW_LINES + (1 << (CHECK_WIDTH - LOW_BITS));

  function automatic int column_of(int position);
    if (position < 26) return int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK]);
    return 1 << (position - 26);
  endfunction

  function automatic code_t group_mask(int check, int group);
    code_t selected = '0;
    int    count = 0, total = 0;

    for (int position = 0; position < CODE_WIDTH; position++)
      if (((column_of(position) >> check) & 1) != 0) total++;
    for (int position = 0; position < CODE_WIDTH; position++)
      if (((column_of(position) >> check) & 1) != 0) begin
        if (count * 4 / total == group) selected[position] = 1'b1;
        count++;
      end
    return selected;
  endfunction

  logic [CHECK_WIDTH-1:0] syndrome;
  logic [LINES-1:0]       line;
  logic [25:0]            fixed;
  logic                   decoded_single, decoded_double;

  // Instantiate the last XOR of each syndrome bit, the line decoders and the correction
  // cells, because ABC otherwise folds the line decode into every data bit
  for (genvar check = 0; check < CHECK_WIDTH; check++) begin : gen_syndrome
    logic [3:0] pins;

    for (genvar group = 0; group < 4; group++) begin : gen_group
      assign pins[group] = ^(decode_word & group_mask(check, group));
    end
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'h6996)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]),
                                   .Z(syndrome[check]));
`else
    assign syndrome[check] = ^pins;
`endif
  end

  for (genvar index = 0; index < LINES; index++) begin : gen_line
    localparam int VALUE = index < LOW_LINES ? index : index - LOW_LINES;
    logic [3:0] pins;

    assign pins = 4'(index < LOW_LINES ? syndrome[LOW_BITS-1:0] : syndrome[CHECK_WIDTH-1:LOW_BITS]);
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'(1) << VALUE)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]),
                                          .Z(line[index]));
`else
    assign line[index] = pins == 4'(VALUE);
`endif
  end

  for (genvar position = 0; position < 26; position++) begin : gen_fix
    localparam int LOW = ecc_pkg::low_part(column_of(position), CHECK_WIDTH);
    localparam int HIGH = LOW_LINES + ecc_pkg::high_part(column_of(position), CHECK_WIDTH);
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'h6A6A)) u_lut (.A(decode_word[position]), .B(line[LOW]), .C(line[HIGH]),
                                   .D(1'b0), .Z(fixed[position]));
`else
    assign fixed[position] = decode_word[position] ^ (line[LOW] && line[HIGH]);
`endif
  end

  assign decoded_single = SINGLES[ecc_pkg::MAX_CHECK'(syndrome)];
  assign decoded_double = syndrome != '0 && !decoded_single;

  localparam int RESULT_STAGES = READ_LATENCY >= 3 ? READ_LATENCY - 2 : 1;

  logic [RESULT_STAGES-1:0][25:0] result_data;
  logic [RESULT_STAGES-1:0][1:0]  result_flags;

  always_ff @(posedge clk) begin
    result_data[0] <= fixed;
    result_flags[0] <= {decoded_double, decoded_single};
    for (int stage = 1; stage < RESULT_STAGES; stage++) begin
      result_data[stage] <= result_data[stage - 1];
      result_flags[stage] <= result_flags[stage - 1];
    end
  end

  assign rd_data = result_data[RESULT_STAGES-1];
  assign rd_double = result_flags[RESULT_STAGES-1][1];
  assign ram_single = read_valid[READ_LATENCY-1] && result_flags[RESULT_STAGES-1][0];
  assign ram_double = (read_valid[READ_LATENCY-1] && result_flags[RESULT_STAGES-1][1])
                      || parity_error_q;

  // ------------------------------------------------------------------
  // Busy at three-quarter fill
  // ------------------------------------------------------------------

  // The commit and release queues count too, because a full commit queue stops
  // the parsers, and the lane FIFOs then cut frames
  assign busy_level = fill[0] >= 11'd768 || fill[1] >= 11'd768
                      || !below(16'(accept_level), ACCEPT_DEPTH * 3 / 4)
                      || !below(16'(commit_level), COMMIT_DEPTH * 3 / 4)
                      || !below(16'(release_level), RELEASE_DEPTH * 3 / 4);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = |winner_counts.pairs ^ winner_counts.parity
                  ^ |accept_desc.bcid ^ |accept_desc.orbit ^ accept_desc.ecr_missed
                  ^ |accept_desc.ecr_count;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
