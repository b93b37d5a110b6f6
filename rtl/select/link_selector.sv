// Link selector

module link_selector #(
  parameter int READ_LATENCY = 3
) (
  input  logic                         clk,
  input  logic [2:0]                   rst_tmr,
  input  logic                         rst,

  input  logic                         event_valid,
  input  logic [23:0]                  event_l1id,
  input  logic [23:0]                  event_window,
  input  logic                         event_timeout,
  input  logic                         skew_tick,
  input  logic [2:0]                   skew_timeout,
  input  logic                         resync,

  output logic [1:0][9:0]              ring_raddr,
  input  logic [1:0][31:0]             ring_rdata,
  input  logic [1:0][9:0]              ring_commit,
  input  logic [1:0]                   ring_clear,
  output logic [1:0][9:0]              ring_release,
  input  logic [1:0]                   lane_aligned,
  input  logic [1:0]                   lane_mask,

  output logic                         entry_valid,
  input  logic                         entry_ready,
  output pf_pkg::commit_entry_t        entry,

  input  logic                         rd_req,
  input  logic                         rd_copy,
  input  logic [9:0]                   rd_addr,
  output logic [25:0]                  rd_data,
  output logic                         rd_double,
  input  logic                         release_event,

  output logic [9:0]                   count_pulse,
  output logic [1:0]                   sticky_copy,
  output logic                         sticky_link,
  output logic                         ram_single,
  output logic                         ram_double
);

  import pf_pkg::*;

  if (READ_LATENCY != 3) begin : gen_bad_latency
    $error("link_selector: READ_LATENCY must be 3");
  end

  typedef enum logic [1:0] {
    NOTHING           = 2'd0,
    CANDIDATE         = 2'd1,
    DAMAGED_CANDIDATE = 2'd2,
    NEWER             = 2'd3
  } hold_t;

  // Protected state
  logic [1:0][9:0] head, head_next;
  logic [1:0][9:0] release_q, release_next;
  hold_t [1:0]     hold, hold_next;
  logic [1:0]      pass, pass_next;
  logic            offered, offered_next;
  logic            placing, placing_next;
  logic [2:0]      skew_count, skew_next;
  logic            fetch_busy, fetch_busy_next;
  logic            fetch_r1, fetch_r1_next;
  logic [2:0]      fetch_age, fetch_age_next;
  logic            fetch_copy, fetch_copy_next;
  logic            placed_copy, placed_copy_next;

  // Ring state of each copy
  (* keep *) logic [1:0] present, drain, candidate, down, answered;

  for (genvar c = 0; c < 2; c++) begin : gen_copy
    assign present[c]   = ring_commit[c] != head[c];
    assign drain[c]     = lane_mask[c] || resync;
    assign candidate[c] = hold[c] == CANDIDATE || hold[c] == DAMAGED_CANDIDATE;
    assign down[c]      = hold[c] == NOTHING
                          && (ring_clear[c] || ((lane_mask[c] || !lane_aligned[c]) && !present[c]));
    assign answered[c]  = hold[c] != NOTHING || down[c];
  end

  // Choose the next record read, passes first
  logic       may_classify;
  logic [1:0] wants;
  logic       choose, chosen_copy;

  assign may_classify = event_valid && !offered && !resync;

  for (genvar c = 0; c < 2; c++) begin : gen_want
    assign wants[c] = present[c] && !ring_clear[c]
                      && (pass[c] || (hold[c] == NOTHING && (drain[c] || may_classify)));
  end

  // Take the other copy than last time when both want a read, so that a frame whose
  // follower lags cannot hold off the other copy
  assign choose      = !fetch_busy && |wants;
  assign chosen_copy = (pass[0] && wants[0]) ? 1'b0
                     : (pass[1] && wants[1]) ? 1'b1
                     : &wants ? !fetch_copy : wants[1];

  // Issue a record read when the router leaves the port free
  (* keep *) logic       data_here, own_issue, abandon;
  logic [9:0] head_sel, commit_sel, own_addr;

  assign data_here = fetch_busy && fetch_age == 3'd3;
  assign own_issue = !rd_req && fetch_busy && (fetch_age == 3'd0 || (data_here && !fetch_r1));
  assign abandon   = fetch_busy && ring_clear[fetch_copy];
  assign head_sel   = head[fetch_copy];
  assign commit_sel = ring_commit[fetch_copy];
  assign own_addr   = head_sel + 10'(fetch_r1 || data_here);

  assign ring_raddr[0] = rd_req ? rd_addr : own_addr;
  assign ring_raddr[1] = ring_raddr[0];

  // The router reads only the kept copy of the event it places, so rd_copy is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copy;
  assign unused_copy = rd_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Select the copy of the read two cycles back and decode it. The router reads only
  // the kept copy of the event it places, so a read that is not the selector's own is
  // of that copy.
  logic [31:0] codeword;
  logic        own_word_due;
  logic [25:0] decoded;
  logic        decoded_single, decoded_double;
  logic [2:0]  read_valid;

  assign own_word_due = fetch_busy && fetch_age == 3'd2;
  assign codeword = ring_rdata[own_word_due ? fetch_copy : placed_copy];

  ring_decoder u_decoder (
    .codeword    (codeword),
    .data        (decoded),
    .single_error(decoded_single),
    .double_error(decoded_double)
  );

  logic word_single, word_double;

  always_ff @(posedge clk) begin
    rd_data     <= decoded;
    word_single <= decoded_single;
    word_double <= decoded_double;
    read_valid  <= {read_valid[1:0], rd_req || own_issue};
    if (rst) begin
      word_single <= 1'b0;
      word_double <= 1'b0;
      read_valid  <= '0;
    end
  end

  // Count every word read, the router's and the selector's own
  always_ff @(posedge clk) begin
    ram_single <= word_single && read_valid[2];
    ram_double <= word_double && read_valid[2];
    if (rst) begin
      ram_single <= 1'b0;
      ram_double <= 1'b0;
    end
  end

  // Record fields
  record0_t r0;
  record1_t r1;

  assign r0 = rd_data;
  assign r1 = rd_data;

  // Compare R0 with E when it arrives, and keep the result for R1
  logic [23:0] distance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] window_left;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        captured, id_equal, id_newer, id_lost, id_cut;

  assign distance    = r0.l1id - event_l1id;
  assign window_left = {1'b0, event_window} - {1'b0, distance};

  always_ff @(posedge clk) begin
    if (data_here && !fetch_r1) begin
      captured <= may_classify;
      id_equal <= distance == '0;
      id_newer <= distance != '0 && !window_left[24];
      id_lost  <= r0.lost;
      id_cut   <= r0.cut;
    end
    if (rst || (offered && entry_ready)) captured <= 1'b0;
  end

  // Register what R1 tells, and act on it in the next cycle
  logic       r1_here, frame_bad, no_id, stays, length_fits;
  logic [9:0] beyond_r1, frame_pos;
  hold_t      found;

  // At R1, own_addr is the base plus one, so the frame is complete when the commit
  // follower lies more than L entries past it
  assign r1_here     = data_here && fetch_r1;
  assign beyond_r1   = commit_sel - own_addr;
  assign length_fits = beyond_r1[7:0] > r1.length;
  assign no_id       = r1.length == '0;
  assign frame_bad   = r1.crc_error || r1.code_error || r1.size_error || id_lost || id_cut || no_id;

  // Never take a frame with L = 0 for E, because it ended before H0 and carries no ID
  always_comb begin
    found = NOTHING;
    if (id_equal && !no_id)
      found = hold_t'(frame_bad ? DAMAGED_CANDIDATE : CANDIDATE);
    else if (id_newer && !frame_bad)
      found = NEWER;
  end

  // A candidate keeps its base and needs the address of H0, every other frame is
  // passed, so one adder gives either
  assign stays     = (found == CANDIDATE || found == DAMAGED_CANDIDATE)
                     && !pass[fetch_copy] && !drain[fetch_copy];
  assign frame_pos = own_addr + (stays ? 10'd0 : 10'(r1.length)) + 10'd1;

  logic          complete, stays_q, bad, crc_seen, size_seen, cut_seen, truncated;
  hold_t         found_q;
  logic [9:0]    frame_start;
  logic [6:0]    clusters, tracks;
  copy_outcome_t damaged_kind;

  always_ff @(posedge clk)
    if (r1_here) begin
      complete     <= |beyond_r1[9:8] || length_fits;
      found_q      <= found;
      stays_q      <= stays;
      bad          <= frame_bad;
      crc_seen     <= r1.crc_error || r1.code_error;
      size_seen    <= r1.size_error;
      cut_seen     <= id_lost || id_cut;
      frame_start  <= frame_pos;
      clusters     <= r1.clusters;
      tracks       <= r1.tracks;
      truncated    <= r1.truncated;
      if (r1.crc_error || r1.code_error) damaged_kind <= OUTCOME_CRC;
      else if (r1.size_error)            damaged_kind <= OUTCOME_SIZE;
      else                               damaged_kind <= OUTCOME_CUT;
    end

  // Act only as R1 foresaw, because the adder took the base of a candidate and the end
  // of any other frame. A mask that changes in between sends the frame round again.
  (* keep *) logic apply, classify, move_head;
  logic found_candidate;

  assign found_candidate = found_q == CANDIDATE || found_q == DAMAGED_CANDIDATE;
  assign apply    = fetch_busy && fetch_age == 3'd4 && !abandon && complete;
  assign classify = apply && !pass[fetch_copy] && hold[fetch_copy] == NOTHING
                    && !drain[fetch_copy] && may_classify && captured
                    && stays_q == found_candidate;
  assign move_head = apply && !stays_q
                     && (pass[fetch_copy]
                         || (hold[fetch_copy] == NOTHING && drain[fetch_copy])
                         || (classify && found_q == NOTHING));

  // Decide E, never in a cycle in which a classification changes the holdings
  (* keep *) logic skew_run, skew_expired, decide, take;

  assign skew_run     = (candidate[0] && !answered[1]) || (candidate[1] && !answered[0]);
  assign skew_expired = skew_run && skew_count >= skew_timeout;
  assign decide = may_classify && !pass[0] && !pass[1] && !classify
                  && ((answered[0] && answered[1]) || skew_expired || event_timeout);
  assign take   = offered && entry_ready && !resync;

  // Next protected state
  always_comb begin
    head_next    = head;
    hold_next    = hold;
    pass_next    = pass;
    offered_next = offered;
    placing_next = placing;

    if (move_head) head_next[fetch_copy] = frame_start;
    if (move_head && pass[fetch_copy]) pass_next[fetch_copy] = 1'b0;
    if (classify) hold_next[fetch_copy] = found_q;

    if (decide) offered_next = 1'b1;
    if (release_event) placing_next = 1'b0;
    if (take) begin
      offered_next = 1'b0;
      placing_next = 1'b1;
      for (int c = 0; c < 2; c++) begin
        pass_next[c] = candidate[c];
        hold_next[c] = NOTHING;
      end
    end

    if (resync) begin
      offered_next = 1'b0;
      placing_next = 1'b0;
      pass_next    = '0;
      hold_next    = {NOTHING, NOTHING};
    end

    // A cleared copy may hold the kept fields, so both copies read their frames again
    for (int c = 0; c < 2; c++)
      if (ring_clear[c] && candidate[c] && !offered) hold_next = {NOTHING, NOTHING};

    for (int c = 0; c < 2; c++) begin
      release_next[c] = placing ? release_q[c] : head[c];
      if (ring_clear[c]) begin
        head_next[c]    = '0;
        release_next[c] = '0;
        hold_next[c]    = NOTHING;
        pass_next[c]    = 1'b0;
      end
    end
  end

  always_comb begin
    skew_next = skew_count;
    if (!skew_run || offered)
      skew_next = '0;
    else if (skew_tick && skew_count != 3'd7)
      skew_next = skew_count + 1'b1;
  end

  // Record read state
  always_comb begin
    fetch_busy_next = fetch_busy;
    fetch_r1_next   = fetch_r1;
    fetch_age_next  = fetch_age;
    fetch_copy_next = fetch_copy;

    if (!fetch_busy) begin
      fetch_busy_next = choose;
      fetch_r1_next   = 1'b0;
      fetch_age_next  = '0;
      fetch_copy_next = chosen_copy;
    end else if (abandon || fetch_age == 3'd4) begin
      fetch_busy_next = 1'b0;
    end else if (data_here && !fetch_r1) begin
      fetch_r1_next  = 1'b1;
      fetch_age_next = own_issue ? 3'd1 : 3'd0;
    end else if (fetch_age == 3'd0) begin
      if (own_issue) fetch_age_next = 3'd1;
    end else begin
      fetch_age_next = fetch_age + 1'b1;
    end

    placed_copy_next = take ? entry.copy : placed_copy;
  end

  localparam int STATE_BITS = 58;

  logic [STATE_BITS-1:0]   state_next, state_vote, unused_vote;
  logic [3*STATE_BITS-1:0] state_copies;
  logic                    unused_mismatch;

  assign state_next = {head_next, release_next, hold_next, pass_next, offered_next, placing_next,
                       skew_next, fetch_busy_next, fetch_r1_next, fetch_age_next,
                       fetch_copy_next, placed_copy_next};

  tmr_reg #(.WIDTH(STATE_BITS)) u_state (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        (state_next),
    .q        (unused_vote),
    .q_copies (state_copies),
    .mismatch (unused_mismatch)
  );

  // Vote each bit in a cell of its own. ABC otherwise folds the majority into every
  // consumer of the bit and builds wide LUTs from the three copies.
  localparam logic [15:0] VOTE_INIT = 16'h00E8;

  for (genvar position = 0; position < STATE_BITS; position++) begin : gen_vote
    logic [3:0] pins;

    assign pins = {1'b0, state_copies[2*STATE_BITS + position], state_copies[STATE_BITS + position],
                   state_copies[position]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(VOTE_INIT)) u_vote (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]),
                                     .Z(state_vote[position]));
`else
    assign state_vote[position] = VOTE_INIT[pins];
`endif
  end

  assign {head, release_q, hold, pass, offered, placing, skew_count, fetch_busy, fetch_r1,
          fetch_age, fetch_copy, placed_copy} = state_vote;

  assign ring_release = release_q;

  // Kept fields, loaded when the better candidate is classified
  (* keep *) logic load_kept;

  assign load_kept = classify && (found_q == CANDIDATE || found_q == DAMAGED_CANDIDATE)
                     && (fetch_copy == 1'b0
                         ? (found_q == CANDIDATE || hold[1] != CANDIDATE)
                         : (found_q == CANDIDATE ? hold[0] != CANDIDATE : !candidate[0]));


  // Damaged kind of each copy, for its outcome
  copy_outcome_t [1:0] kind;

  always_ff @(posedge clk)
    if (classify) kind[fetch_copy] <= damaged_kind;

  // Outcomes and the rest of the entry at the decision
  copy_outcome_t [1:0] outcome;
  logic                kept_copy, kept_none;

  always_comb begin
    for (int c = 0; c < 2; c++)
      case (hold[c])
        CANDIDATE:         outcome[c] = OUTCOME_GOOD;
        DAMAGED_CANDIDATE: outcome[c] = kind[c];
        NEWER:             outcome[c] = OUTCOME_NEWER;
        default:           outcome[c] = (lane_mask[c] || !lane_aligned[c] || ring_clear[c])
                                        ? OUTCOME_DOWN : OUTCOME_LATE;
      endcase
    kept_none = !candidate[0] && !candidate[1];
    kept_copy = hold[0] != CANDIDATE && (hold[1] == CANDIDATE || !candidate[0]);
  end

  always_ff @(posedge clk) begin
    if (load_kept) begin
      entry.start     <= frame_start;
      entry.clusters  <= clusters;
      entry.tracks    <= tracks;
      entry.truncated <= truncated;
    end
    if (decide) begin
      entry.event_low <= event_l1id[3:0];
      entry.missing   <= kept_none;
      entry.copy      <= kept_copy && !kept_none;
      entry.damaged   <= !kept_none && hold[kept_copy] == DAMAGED_CANDIDATE;
      entry.outcome_a <= copy_outcome_t'(outcome[0]);
      entry.outcome_b <= copy_outcome_t'(outcome[1]);
      if (kept_none) begin
        entry.start     <= '0;
        entry.clusters  <= '0;
        entry.tracks    <= '0;
        entry.truncated <= 1'b0;
      end
    end
  end

  assign entry_valid = offered && !resync;

  // A cleared ring spoils the reads of the event that keeps it
  logic spoiled_offer, spoiled_place, placed_kept;

  always_ff @(posedge clk) begin
    if (release_event) spoiled_place <= 1'b0;
    if (take) begin
      spoiled_place <= spoiled_offer;
      placed_kept   <= !entry.missing;
      spoiled_offer <= 1'b0;
    end else if (offered && !entry.missing && ring_clear[entry.copy]) begin
      spoiled_offer <= 1'b1;
    end
    if (placing && !release_event && placed_kept && ring_clear[placed_copy]) spoiled_place <= 1'b1;
    if (rst || resync) begin
      spoiled_offer <= 1'b0;
      spoiled_place <= 1'b0;
    end
  end

  assign rd_double = word_double || spoiled_place;

  // Event pulses
  logic       skipped, no_good, any_candidate, both_answered;
  logic [1:0] copy_bad;

  assign skipped       = classify && found_q == NOTHING;
  assign no_good       = hold[0] != CANDIDATE && hold[1] != CANDIDATE;
  assign any_candidate = candidate[0] || candidate[1];
  assign both_answered = answered[0] && answered[1];

  for (genvar c = 0; c < 2; c++) begin : gen_sticky
    assign copy_bad[c] = (decide && hold[c] != CANDIDATE && !(hold[c] == NOTHING && lane_mask[c]))
                         || (skipped && fetch_copy == c);
  end

  always_ff @(posedge clk) begin
    count_pulse <= {
      decide && no_good && any_candidate,
      decide && !any_candidate,
      decide && !both_answered && !skew_expired,
      decide && !both_answered && skew_expired,
      decide && (hold[0] == NEWER || hold[1] == NEWER),
      classify && cut_seen,
      classify && size_seen,
      classify && crc_seen,
      skipped && bad,
      skipped && !bad
    };
    sticky_copy <= copy_bad;
    sticky_link <= decide && no_good;
    if (rst) begin
      count_pulse <= '0;
      sticky_copy <= '0;
      sticky_link <= 1'b0;
    end
  end

endmodule
