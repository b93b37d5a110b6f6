// Link selector and event sequencer testbench

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
module tb_select;
  import pf_pkg::*;

  parameter int READ_LATENCY = 3;
  parameter int TICK_BITS = 6;

  localparam int SELECTORS = 2;
  localparam int RINGS = 2 * SELECTORS;
  localparam int TICK = 1 << TICK_BITS;
  localparam int MAX_FRAMES = 1 << 15;

  // Frame flags
  localparam int F_LOST = 1;
  localparam int F_CUT = 2;
  localparam int F_CRC = 4;
  localparam int F_CODE = 8;
  localparam int F_SIZE = 16;
  localparam int F_TRUNCATED = 32;

  // What a copy holds
  localparam int HOLD_NOTHING = 0;
  localparam int HOLD_CANDIDATE = 1;
  localparam int HOLD_DAMAGED = 2;
  localparam int HOLD_NEWER = 3;

  // Decision rules
  localparam int RULE_ANSWERED = 1;
  localparam int RULE_SKEW = 2;
  localparam int RULE_TIMEOUT = 3;

  // Results
  int    cycle;
  int    passed, failed, errors, checks;
  string test_name;
  string selected;
  string plant;

  function automatic void error(string what);
    errors++;
    if (errors <= 6) $display("tb_select: %s: %s (cycle %0d)", test_name, what, cycle);
    if (errors == 7) $display("tb_select: %s: further errors not shown", test_name);
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) error(what);
  endfunction

  // Report a disagreement with the reference, or only note it while a case file rules
  bit reference_on = 1'b1;
  int reference_notes;

  function automatic void disagree(string what);
    if (reference_on) begin
      error(what);
    end else begin
      reference_notes++;
      if (reference_notes <= 4) $display("tb_select: %s: note, the reference differs: %s (cycle %0d)",
                                          test_name, what, cycle);
    end
  endfunction

  function automatic bit wanted(string name);
    if (selected == "") return 1'b1;
    for (int i = 0; i + name.len() <= selected.len(); i++)
      if (selected.substr(i, i + name.len() - 1) == name
          && (i == 0 || selected.getc(i - 1) == ",")
          && (i + name.len() == selected.len() || selected.getc(i + name.len()) == ","))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit planted(string name);
    return plant == name;
  endfunction

  // Clock and resets
  logic clk;

  initial clk = 1'b0;
  always #7 clk = ~clk;

  logic       rst = 1'b1;
  logic [2:0] rst_tmr;

  assign rst_tmr = {3{rst}};

  // Sequencer ports
  logic         queue_valid = 1'b0;
  accept_desc_t queue_head = '0;
  logic         event_pop;
  logic [23:0]  newest_l1id;
  logic         entry_take;
  logic [7:0]   event_timeout_ticks = 8'd64;
  logic         resync = 1'b0;
  logic         select_valid;
  logic [23:0]  select_l1id, select_window;
  logic         event_timeout, skew_tick;

  // Selector ports, indexed by selector then copy
  logic [2:0]           skew_timeout = 3'd5;
  logic [23:0]          link_l1id [SELECTORS];
  logic [1:0][9:0]      ring_raddr [SELECTORS];
  logic [1:0][31:0]     ring_rdata [SELECTORS];
  logic [1:0][9:0]      ring_commit [SELECTORS];
  logic [1:0]           ring_clear [SELECTORS];
  logic [1:0][9:0]      ring_release [SELECTORS];
  logic [1:0]           lane_aligned [SELECTORS];
  logic [1:0]           lane_mask [SELECTORS];
  logic [SELECTORS-1:0] entry_valid, entry_ready;
  commit_entry_t        entry [SELECTORS];
  logic [SELECTORS-1:0] rd_req, rd_copy, rd_double;
  logic [9:0]           rd_addr [SELECTORS];
  logic [25:0]          rd_data [SELECTORS];
  logic                 release_event = 1'b0;
  logic [9:0]           count_pulse [SELECTORS];
  logic [1:0]           sticky_copy [SELECTORS];
  logic [SELECTORS-1:0] sticky_link, ram_single, ram_double;

  // Bench side of every ring, indexed by 2 x selector + copy
  logic [9:0]  commit_view [RINGS];
  logic        clear_level [RINGS];
  logic        aligned_level [RINGS];
  logic        mask_level [RINGS];
  logic [31:0] rdata_stage [RINGS];
  logic [23:0] l1id_offset [SELECTORS];
  logic        router_open = 1'b0;

  assign entry_take = router_open && &entry_valid;
  assign entry_ready = {SELECTORS{entry_take}};

  for (genvar s = 0; s < SELECTORS; s++) begin : gen_wire
    assign link_l1id[s] = select_l1id + l1id_offset[s];
    assign ring_commit[s] = {commit_view[2*s+1], commit_view[2*s]};
    assign ring_clear[s] = {clear_level[2*s+1], clear_level[2*s]};
    assign lane_aligned[s] = {aligned_level[2*s+1], aligned_level[2*s]};
    assign lane_mask[s] = {mask_level[2*s+1], mask_level[2*s]};
    assign ring_rdata[s] = {rdata_stage[2*s+1], rdata_stage[2*s]};
  end

  // Devices under test
  event_sequencer #(.TICK_BITS(TICK_BITS)) sequencer (
    .clk, .rst_tmr, .rst,
    .event_valid(queue_valid), .event_desc(queue_head), .event_pop,
    .newest_l1id, .entry_take, .event_timeout_ticks, .resync,
    .select_valid, .select_l1id, .select_window,
    .event_timeout, .skew_tick);

  for (genvar s = 0; s < SELECTORS; s++) begin : gen_link
    link_selector #(.READ_LATENCY(READ_LATENCY)) selector (
      .clk, .rst_tmr, .rst,
      .event_valid(select_valid), .event_l1id(link_l1id[s]), .event_window(select_window),
      .event_timeout, .skew_tick, .skew_timeout, .resync,
      .ring_raddr(ring_raddr[s]), .ring_rdata(ring_rdata[s]),
      .ring_commit(ring_commit[s]), .ring_clear(ring_clear[s]),
      .ring_release(ring_release[s]),
      .lane_aligned(lane_aligned[s]), .lane_mask(lane_mask[s]),
      .entry_valid(entry_valid[s]), .entry_ready(entry_ready[s]), .entry(entry[s]),
      .rd_req(rd_req[s]), .rd_copy(rd_copy[s]), .rd_addr(rd_addr[s]),
      .rd_data(rd_data[s]), .rd_double(rd_double[s]),
      .release_event,
      .count_pulse(count_pulse[s]), .sticky_copy(sticky_copy[s]), .sticky_link(sticky_link[s]),
      .ram_single(ram_single[s]), .ram_double(ram_double[s]));
  end

  // Ring codewords
  ecc_pkg::table_t ring_columns;

  function automatic logic [31:0] codeword(logic [25:0] data);
    ecc_pkg::check_t check_bits;
    check_bits = ecc_pkg::encode_with(ecc_pkg::data_t'(data), RING_WORD_BITS, ring_columns);
    return {check_bits[5:0], data};
  endfunction

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic int distance(int from, int to);
    return (to - from) & (RING_DEPTH - 1);
  endfunction

  function automatic logic [9:0] to_gray(int value);
    logic [9:0] binary = value[9:0];
    return binary ^ (binary >> 1);
  endfunction

  function automatic int from_gray(logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return int'(binary);
  endfunction

  function automatic string outcome_name(copy_outcome_t outcome);
    case (outcome)
      OUTCOME_GOOD:  return "GOOD";
      OUTCOME_CRC:   return "CRC";
      OUTCOME_SIZE:  return "SIZE";
      OUTCOME_CUT:   return "CUT";
      OUTCOME_NEWER: return "NEWER";
      OUTCOME_DOWN:  return "DOWN";
      OUTCOME_LATE:  return "LATE";
      default:       return $sformatf("code%0d", outcome);
    endcase
  endfunction

  function automatic string entry_text(commit_entry_t e);
    string text;
    if (e.missing) text = $sformatf("low %h missing", e.event_low);
    else text = $sformatf("low %h kept %s start %0d clusters %0d tracks %0d", e.event_low,
                          string'(e.copy ? "B" : "A"), e.start, e.clusters, e.tracks);
    if (e.missing && (e.copy || e.start != 0 || e.clusters != 0 || e.tracks != 0))
      text = {text, $sformatf(" copy %0d start %0d clusters %0d tracks %0d", e.copy, e.start,
                              e.clusters, e.tracks)};
    if (e.truncated) text = {text, " truncated"};
    if (e.damaged) text = {text, " damaged"};
    return {text, ", ", outcome_name(e.outcome_a), "/", outcome_name(e.outcome_b)};
  endfunction

  // Frames, in one table for every ring
  typedef struct {
    int          ring;
    logic [23:0] id;
    int          flags;
    int          objects;
    int          kept;
    int          due;
    int          fault_offset [2];
    int          fault_kind [2];
    int          base;
    int          length;
    int          clusters;
    int          tracks;
    int          written;
    int          complete;
    bit          drainable;
    int          set_clusters;
    int          set_tracks;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int     frame_count;

  function automatic bit frame_good(int f);
    return (frames[f].flags & (F_LOST | F_CUT | F_CRC | F_CODE | F_SIZE | F_TRUNCATED)) == 0;
  endfunction

  function automatic int frame_end(int f);
    return (frames[f].base + 2 + frames[f].length) & (RING_DEPTH - 1);
  endfunction

  // Ring contents and the lane's pointers
  logic [31:0] ring_mem [RINGS][RING_DEPTH];
  logic [25:0] ring_expect [RINGS][RING_DEPTH];
  int          ring_fault [RINGS][RING_DEPTH];
  int          write_pointer [RINGS];
  int          commit_target [RINGS];
  int          follower [RINGS];
  logic [9:0]  gray_first [RINGS], gray_second [RINGS], gray_third [RINGS];
  int          release_follower [RINGS];
  logic [9:0]  release_first [RINGS], release_second [RINGS];
  int          lane_queue [RINGS][$];
  int          ring_seq [RINGS][$];
  int          complete_index [RINGS];
  int          release_index [RINGS];
  int          last_release [RINGS];
  bit          gray_skew;
  bit          follower_pause;
  int          follower_rate [RINGS];
  int          frames_dropped;

  // Accept queue of the timing unit
  accept_desc_t accept_queue [$];
  int           head_cycle;
  bit           pop_pending;
  logic [23:0]  newest_before [4];
  bit           valid_before;
  int           valid_since;
  int           last_tick;

  // Router
  typedef struct {
    int          sel;
    int          copy;
    int          address;
    int          issue;
    int          due;
    logic [25:0] data;
    int          fault;
    bit          cleared;
    bit          skip;
  } read_t;

  read_t         reads [$];
  int            router_state;
  bit            take_seen;
  bit            router_hold;
  int            router_gap;
  int            router_delay;
  int            router_place;
  int            router_open_after;
  int            take_cycle;
  logic [23:0]   taken_l1id;
  commit_entry_t taken_entry [SELECTORS];
  int            kept_frame [SELECTORS];
  int            read_position [SELECTORS];
  int            read_total [SELECTORS];
  int            cleared_since [SELECTORS];
  bit            spoiled_offer [SELECTORS];
  bit            freeze [SELECTORS];
  int            events_taken;
  int            id_mismatches;
  bit            id_mismatch_expected;
  commit_entry_t last_mismatch;
  int            reads_checked;
  int            reads_issued;
  int            router_singles [SELECTORS];
  int            router_doubles [SELECTORS];
  commit_entry_t entry_log [$];
  bit            spoil_log [$];
  string         case_list;

  // Reference of every selector
  int            ref_hold [RINGS];
  int            ref_kind [RINGS];
  int            ref_index [RINGS];
  bit            ref_offered [SELECTORS];
  bit            ref_taken [SELECTORS];
  commit_entry_t ref_entry [SELECTORS];
  int            ref_rule [SELECTORS];
  int            ref_offer_cycle [SELECTORS];
  bit            ref_skew_run [SELECTORS];
  int            ref_skew_ticks [SELECTORS];
  int            ref_count [SELECTORS][10];
  int            ref_sticky_copy [RINGS];
  int            ref_sticky_link [SELECTORS];
  int            rtl_count [SELECTORS][10];
  int            rtl_sticky_copy [RINGS];
  int            rtl_sticky_link [SELECTORS];
  int            rtl_ram_single [SELECTORS];
  int            rtl_ram_double [SELECTORS];
  bit            offered_before [SELECTORS];
  int            offer_slack;
  int            offer_lag_max;
  int            rule_seen [4];

  typedef struct {
    int sel;
    int due;
    int kind;
  } pulse_t;

  pulse_t expected_pulses [$];
  int     faults_planted;
  int     record_faults;
  int     prev_take;
  int     clear_age [RINGS];
  int     quiet_since [RINGS];
  int     resync_end;
  int     accept_serial [$];
  int     serial_next;
  int     head_serial;
  logic [7:0] ecr_count;
  logic [23:0] next_l1id;
  commit_entry_t offered_entry [SELECTORS];
  bit     late_reported [SELECTORS];
  int     elapsed_first_timeout;
  bit     timeout_late_reported;
  int     resync_start;
  bit     resync_before;
  int     offer_delay_max [SELECTORS];
  int     partial_cycles;

  // Lane side
  function automatic logic [23:0] object_word(int s, logic [23:0] id, int index);
    logic [31:0] x = {id, 8'h5a} ^ (index * 32'h9e3779b1) ^ (s * 32'h85ebca6b);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x[23:0];
  endfunction

  function automatic int frame_length(int f);
    if (frames[f].set_clusters >= 0) return 4 + 2 * (frames[f].set_clusters + frames[f].set_tracks);
    if (frames[f].flags & (F_LOST | F_CUT | F_CODE | F_TRUNCATED))
      return frames[f].kept < 0 ? 0 : 3 + 2 * frames[f].kept;
    return 4 + 2 * frames[f].objects;
  endfunction

  function automatic void flip_bits(int r, int address, int kind);
    int first = $urandom_range(0, RING_CODE_BITS - 1);
    int second = (first + $urandom_range(1, RING_CODE_BITS - 1)) % RING_CODE_BITS;
    ring_mem[r][address][first] ^= 1'b1;
    if (kind == 2) ring_mem[r][address][second] ^= 1'b1;
    ring_fault[r][address] = kind;
    faults_planted++;
  endfunction

  // Write a frame, its record, then the commit target
  function automatic void lane_write(int f);
    int          r = frames[f].ring;
    int          s = r / 2;
    int          base = write_pointer[r];
    int          flags = frames[f].flags;
    int          sent = frames[f].objects;
    bit          fixed = frames[f].set_clusters >= 0;
    int          sent_clusters = fixed ? frames[f].set_clusters : sent - sent / 4;
    int          sent_tracks = fixed ? frames[f].set_tracks : sent / 4;
    bit          early = !fixed && (flags & (F_LOST | F_CUT | F_CODE | F_TRUNCATED)) != 0;
    int          kept = early ? frames[f].kept : sent;
    int          kept_clusters, kept_tracks, count;
    logic [15:0] crc = 16'hFFFF;
    logic [23:0] words [$];
    logic [23:0] id = kept < 0 ? 24'h0 : frames[f].id;
    record0_t    record0;
    record1_t    record1;

    kept_clusters = kept < 0 ? 0 : (kept < sent_clusters ? kept : sent_clusters);
    kept_tracks = kept < 0 ? 0 : kept - kept_clusters;
    if (kept >= 0) begin
      words.push_back(id);
      words.push_back({s[3:0], id[11:0], FRAME_FORMAT});
      words.push_back({8'h00, sent_clusters[7:0], sent_tracks[7:0]});
      for (int i = 0; i < kept; i++) begin
        logic [23:0] upper = object_word(s, id, 2 * i);
        upper[23] = i >= sent_clusters;
        words.push_back(upper);
        words.push_back(object_word(s, id, 2 * i + 1));
      end
      if (!early) begin
        foreach (words[i]) begin
          crc = crc_byte(crc, words[i][23:16]);
          crc = crc_byte(crc, words[i][15:8]);
          crc = crc_byte(crc, words[i][7:0]);
        end
        count = words.size() + 1;
        if (flags & F_SIZE) count ^= 2;
        if (flags & F_CRC) crc ^= 16'h0100;
        words.push_back({count[7:0], crc});
      end
    end

    record0.lost = (flags & F_LOST) != 0;
    record0.cut = (flags & (F_CUT | F_TRUNCATED)) != 0;
    record0.l1id = id;
    record1.crc_error = (flags & F_CRC) != 0;
    record1.code_error = (flags & F_CODE) != 0;
    record1.size_error = (flags & F_SIZE) != 0;
    record1.truncated = (flags & F_TRUNCATED) != 0;
    record1.tracks = kept_tracks[6:0];
    record1.clusters = kept_clusters[6:0];
    record1.length = words.size();

    // Store the words first and the record last, as the lane does
    foreach (words[i]) begin
      int address = (base + 2 + i) & (RING_DEPTH - 1);
      ring_expect[r][address] = {2'b00, words[i]};
      ring_mem[r][address] = codeword({2'b00, words[i]});
      ring_fault[r][address] = 0;
    end
    ring_expect[r][base] = record0;
    ring_mem[r][base] = codeword(record0);
    ring_fault[r][base] = 0;
    ring_expect[r][(base + 1) & (RING_DEPTH - 1)] = record1;
    ring_mem[r][(base + 1) & (RING_DEPTH - 1)] = codeword(record1);
    ring_fault[r][(base + 1) & (RING_DEPTH - 1)] = 0;

    // Plant the requested upsets in the stored codewords
    for (int j = 0; j < 2; j++)
      if (frames[f].fault_kind[j] != 0 && frames[f].fault_offset[j] < 2 + words.size()) begin
        flip_bits(r, (base + frames[f].fault_offset[j]) & (RING_DEPTH - 1), frames[f].fault_kind[j]);
        if (frames[f].fault_offset[j] < 2) record_faults++;
      end

    frames[f].id = id;
    frames[f].base = base;
    frames[f].length = words.size();
    frames[f].clusters = kept_clusters;
    frames[f].tracks = kept_tracks;
    frames[f].written = cycle;
    frames[f].complete = -1;
    write_pointer[r] = (base + 2 + words.size()) & (RING_DEPTH - 1);
    commit_target[r] = write_pointer[r];
    ring_seq[r].push_back(f);
  endfunction

  // Write the next due frame of a ring when it fits
  function automatic void lane_service(int r);
    while (lane_queue[r].size() > 0) begin
      int f = lane_queue[r][0];
      int used = distance(from_gray(release_second[r]), write_pointer[r]);
      if (frames[f].due > cycle) break;
      if (rst || clear_level[r]) begin
        void'(lane_queue[r].pop_front());
        frames_dropped++;
        continue;
      end
      if (RING_DEPTH - 1 - used < 2 + frame_length(f)) break;
      void'(lane_queue[r].pop_front());
      lane_write(f);
      break;
    end
  endfunction

  // Step the commit follower through the synchronizer
  function automatic void lane_pointers(int r);
    int s = r / 2;
    int c = r % 2;
    if (rst || clear_level[r]) begin
      write_pointer[r] = 0;
      commit_target[r] = 0;
      follower[r] = 0;
      gray_first[r] = '0;
      gray_second[r] = '0;
      gray_third[r] = '0;
      commit_view[r] = '0;
      release_follower[r] = 0;
      release_first[r] = '0;
      release_second[r] = '0;
      return;
    end

    if (!(follower_pause && $urandom_range(0, 3) == 0))
      for (int i = 0; i < follower_rate[r] && follower[r] != commit_target[r]; i++)
        follower[r] = (follower[r] + 1) & (RING_DEPTH - 1);
    gray_third[r] = gray_second[r];
    gray_second[r] = gray_first[r];
    gray_first[r] = to_gray(follower[r]);
    if (gray_skew) begin
      logic [9:0] late = 10'($urandom());
      commit_view[r] = from_gray((gray_second[r] & ~late) | (gray_third[r] & late));
    end else begin
      commit_view[r] = from_gray(gray_second[r]);
    end

    if (release_follower[r] != int'(ring_release[s][c]))
      release_follower[r] = (release_follower[r] + 1) & (RING_DEPTH - 1);
    release_second[r] = release_first[r];
    release_first[r] = to_gray(release_follower[r]);
  endfunction

  // Accept queue
  function automatic void queue_signals();
    bit valid = accept_queue.size() > 0;
    int serial = valid ? accept_serial[0] : -1;
    if (valid && serial != head_serial) head_cycle = cycle;
    head_serial = serial;
    queue_valid = valid;
    queue_head = valid ? accept_queue[0] : '0;
  endfunction

  function automatic void push_accept(logic [23:0] l1id);
    accept_desc_t desc;
    if (rst || resync) return;
    desc = '0;
    desc.l1id = l1id;
    desc.ecr_count = ecr_count;
    desc.bcid = l1id[11:0];
    accept_queue.push_back(desc);
    accept_serial.push_back(serial_next++);
    newest_l1id = l1id;
    queue_signals();
  endfunction

  // Router
  function automatic void router_drive();
    if (rst || resync) begin
      router_state = 0;
      reads.delete();
      take_seen = 1'b0;
      router_open = 1'b0;
      release_event = 1'b0;
      rd_req = '0;
      return;
    end

    release_event = 1'b0;
    rd_req = '0;
    if (router_state == 0) begin
      if (take_seen) begin
        take_seen = 1'b0;
        router_open = 1'b0;
        router_state = 1;
        for (int s = 0; s < SELECTORS; s++)
          read_total[s] = taken_entry[s].missing ? 0
                          : 3 + 2 * (int'(taken_entry[s].clusters) + int'(taken_entry[s].tracks));
        read_position = '{default: 0};
      end else begin
        router_open = !router_hold && cycle >= router_open_after;
      end
    end

    if (router_state == 1) begin
      bit done = 1'b1;
      for (int s = 0; s < SELECTORS; s++) begin
        if (router_place > 0 && cycle + READ_LATENCY >= take_cycle + router_place)
          read_total[s] = read_position[s];
        if (read_position[s] < read_total[s]) begin
          done = 1'b0;
          if (router_gap == 0 || $urandom_range(0, 99) >= router_gap) begin
            read_t request;
            int r = 2 * s + taken_entry[s].copy;
            request.sel = s;
            request.copy = taken_entry[s].copy;
            request.address = (int'(taken_entry[s].start) + read_position[s]) & (RING_DEPTH - 1);
            request.issue = cycle;
            request.due = cycle + READ_LATENCY;
            request.data = ring_expect[r][request.address];
            request.fault = ring_fault[r][request.address];
            request.cleared = cleared_since[s] >= 0;
            request.skip = 1'b0;
            if (planted("data") && reads_issued == 40) request.data ^= 26'h1;
            reads_issued++;
            reads.push_back(request);
            rd_req[s] = 1'b1;
            rd_copy[s] = taken_entry[s].copy;
            rd_addr[s] = request.address;
            read_position[s]++;
          end
        end
      end
      if (router_place > 0 ? cycle >= take_cycle + router_place : done && reads.size() == 0) begin
        release_event = 1'b1;
        router_state = 0;
        router_open_after = cycle + (router_delay > 0 ? 2 + $urandom_range(0, router_delay) : 0);
        router_open = !router_hold && cycle >= router_open_after;
      end
    end
  endfunction

  // Drive every bench input on the falling edge
  always @(negedge clk) begin
    if (pop_pending) begin
      pop_pending = 1'b0;
      if (accept_queue.size() > 0) begin
        void'(accept_queue.pop_front());
        void'(accept_serial.pop_front());
      end
    end
    if (resync || rst) begin
      accept_queue.delete();
      accept_serial.delete();
    end
    if (rst) newest_l1id = '0;
    queue_signals();

    for (int r = 0; r < RINGS; r++) begin
      lane_pointers(r);
      lane_service(r);
    end
    router_drive();
  end

  // Ring read ports, two cycles from address to codeword
  logic [9:0]  raddr_stage [RINGS];

  always @(posedge clk)
    for (int r = 0; r < RINGS; r++) begin
      rdata_stage[r] <= ring_mem[r][raddr_stage[r]];
      raddr_stage[r] <= ring_raddr[r / 2][r % 2];
    end

  // Reference selector
  function automatic int ref_head(int r);
    int count = ring_seq[r].size();
    if (ref_index[r] < count) return frames[ring_seq[r][ref_index[r]]].base;
    if (count == 0) return 0;
    return frame_end(ring_seq[r][count - 1]);
  endfunction

  function automatic bit ref_complete(int r);
    return ref_index[r] < complete_index[r];
  endfunction

  function automatic bit ref_down(int r);
    return clear_level[r]
           || ((mask_level[r] || !aligned_level[r]) && int'(commit_view[r]) == ref_head(r));
  endfunction

  function automatic bit ref_answered(int r);
    return ref_hold[r] != HOLD_NOTHING || ref_down(r);
  endfunction

  function automatic void ref_reset(int s);
    for (int c = 0; c < 2; c++) begin
      ref_hold[2*s+c] = HOLD_NOTHING;
      ref_index[2*s+c] = 0;
    end
    ref_offered[s] = 1'b0;
    ref_taken[s] = 1'b0;
    ref_skew_run[s] = 1'b0;
    ref_skew_ticks[s] = 0;
  endfunction

  // Classify complete head frames of one copy against E
  function automatic void ref_classify(int r, logic [23:0] e, logic [23:0] w);
    int s = r / 2;
    while (ref_hold[r] == HOLD_NOTHING && ref_complete(r)) begin
      int          f = ring_seq[r][ref_index[r]];
      logic [23:0] d = frames[f].id - e;
      int          flags = frames[f].flags;
      bit          no_id = frames[f].length == 0;
      if (flags & (F_CRC | F_CODE)) ref_count[s][2]++;
      if (flags & F_SIZE) ref_count[s][3]++;
      if (flags & (F_CUT | F_LOST | F_TRUNCATED)) ref_count[s][4]++;
      if (frame_good(f) && !no_id) begin
        if (d == 0) ref_hold[r] = HOLD_CANDIDATE;
        else if (d <= w) ref_hold[r] = HOLD_NEWER;
        else begin
          ref_index[r]++;
          ref_count[s][0] += planted("count") ? 2 : 1;
          ref_sticky_copy[r]++;
        end
      end else if (d == 0 && !no_id) begin
        ref_hold[r] = HOLD_DAMAGED;
        ref_kind[r] = (flags & (F_CRC | F_CODE)) ? OUTCOME_CRC
                      : (flags & F_SIZE) ? OUTCOME_SIZE : OUTCOME_CUT;
      end else begin
        ref_index[r]++;
        ref_count[s][1]++;
        ref_sticky_copy[r]++;
      end
      if ((ref_hold[r] == HOLD_CANDIDATE || ref_hold[r] == HOLD_DAMAGED)
          && !ref_skew_run[s] && !ref_answered(r ^ 1)) begin
        ref_skew_run[s] = 1'b1;
        ref_skew_ticks[s] = 0;
      end
    end
  endfunction

  function automatic void ref_decide(int s);
    bit            answered [2], candidate [2];
    bit            by_answers, by_skew, by_timeout;
    copy_outcome_t outcome [2];
    int            kept = -1;
    commit_entry_t result;

    for (int c = 0; c < 2; c++) begin
      answered[c] = ref_answered(2*s+c);
      candidate[c] = ref_hold[2*s+c] == HOLD_CANDIDATE || ref_hold[2*s+c] == HOLD_DAMAGED;
    end
    by_answers = answered[0] && answered[1];
    by_skew = ref_skew_run[s] && ref_skew_ticks[s] >= int'(skew_timeout)
              && ((candidate[0] && !answered[1]) || (candidate[1] && !answered[0]));
    by_timeout = event_timeout;
    if (!(by_answers || by_skew || by_timeout)) return;

    for (int c = 0; c < 2; c++) begin
      int r = 2*s+c;
      case (ref_hold[r])
        HOLD_CANDIDATE: outcome[c] = OUTCOME_GOOD;
        HOLD_DAMAGED:   outcome[c] = copy_outcome_t'(ref_kind[r]);
        HOLD_NEWER:     outcome[c] = OUTCOME_NEWER;
        default:        outcome[c] = (mask_level[r] || !aligned_level[r] || clear_level[r])
                                     ? OUTCOME_DOWN : OUTCOME_LATE;
      endcase
    end
    if (outcome[0] == OUTCOME_GOOD) kept = 0;
    else if (outcome[1] == OUTCOME_GOOD) kept = 1;
    else if (ref_hold[2*s] == HOLD_DAMAGED) kept = 0;
    else if (ref_hold[2*s+1] == HOLD_DAMAGED) kept = 1;

    result = '0;
    result.event_low = link_l1id[s][3:0];
    result.outcome_a = outcome[0];
    result.outcome_b = outcome[1];
    if (kept < 0) begin
      result.missing = 1'b1;
    end else begin
      int f = ring_seq[2*s+kept][ref_index[2*s+kept]];
      result.copy = kept[0];
      result.start = 10'(frames[f].base + 2);
      result.clusters = frames[f].clusters[6:0];
      result.tracks = frames[f].tracks[6:0];
      result.truncated = (frames[f].flags & F_TRUNCATED) != 0;
      result.damaged = ref_hold[2*s+kept] == HOLD_DAMAGED;
    end

    if (outcome[0] == OUTCOME_NEWER || outcome[1] == OUTCOME_NEWER) ref_count[s][5]++;
    if (by_skew && !by_answers) ref_count[s][6]++;
    if (by_timeout && !by_answers && !by_skew) ref_count[s][7]++;
    if (result.missing) ref_count[s][8]++;
    if (result.damaged) ref_count[s][9]++;
    for (int c = 0; c < 2; c++)
      if (outcome[c] != OUTCOME_GOOD && !(outcome[c] == OUTCOME_DOWN && mask_level[2*s+c]))
        ref_sticky_copy[2*s+c]++;
    if (result.missing || result.damaged) ref_sticky_link[s]++;

    ref_entry[s] = result;
    ref_offered[s] = 1'b1;
    ref_rule[s] = by_answers ? RULE_ANSWERED : by_skew ? RULE_SKEW : RULE_TIMEOUT;
    ref_offer_cycle[s] = cycle + 1;
    rule_seen[ref_rule[s]]++;
  endfunction

  function automatic void reference_step(int s, bit take);
    if (rst) begin
      ref_reset(s);
      return;
    end

    for (int c = 0; c < 2; c++)
      if (clear_level[2*s+c]) begin
        ref_hold[2*s+c] = HOLD_NOTHING;
        ref_index[2*s+c] = 0;
      end

    if (resync) begin
      ref_offered[s] = 1'b0;
      ref_taken[s] = 1'b0;
      ref_skew_run[s] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        ref_hold[2*s+c] = HOLD_NOTHING;
        while (ref_complete(2*s+c)) ref_index[2*s+c]++;
      end
      return;
    end

    // Release before take, so that a take in the cycle of a release starts the new event
    if (release_event && ref_taken[s]) ref_taken[s] = 1'b0;

    // Take: pass every candidate and drop what each copy holds
    if (take) begin
      for (int c = 0; c < 2; c++) begin
        int r = 2*s+c;
        if (ref_hold[r] == HOLD_CANDIDATE || ref_hold[r] == HOLD_DAMAGED) ref_index[r]++;
        ref_hold[r] = HOLD_NOTHING;
      end
      ref_offered[s] = 1'b0;
      ref_taken[s] = 1'b1;
      ref_skew_run[s] = 1'b0;
    end
    if (ref_skew_run[s] && skew_tick) ref_skew_ticks[s]++;

    // Drain masked copies that hold nothing
    for (int c = 0; c < 2; c++) begin
      int r = 2*s+c;
      if (mask_level[r] && ref_hold[r] == HOLD_NOTHING)
        while (ref_complete(r)) ref_index[r]++;
    end

    if (take || !select_valid || ref_offered[s]) return;
    for (int c = 0; c < 2; c++) begin
      int r = 2*s+c;
      if (!mask_level[r] && !clear_level[r]) ref_classify(r, link_l1id[s], select_window);
    end
    ref_decide(s);
  endfunction

  // Frames that the router reads or that can still serve an accept
  function automatic bit needed(int f);
    int          s = frames[f].ring / 2;
    logic [23:0] e, w, d;
    if (planted("release")) return 1'b1;
    if (!reference_on) return 1'b0;
    if (router_state == 1 && !taken_entry[s].missing && kept_frame[s] == f) return 1'b1;
    if (frames[f].drainable || accept_queue.size() == 0) return 1'b0;
    e = accept_queue[0].l1id;
    w = newest_l1id - e;
    d = frames[f].id - e;
    if (frames[f].length == 0) return 1'b0;
    return frame_good(f) ? d <= w : d == 0;
  endfunction

  function automatic void observe_sequencer();
    bit expect_valid;
    int elapsed;
    int ticks = int'(event_timeout_ticks);

    if (rst) begin
      valid_before = 1'b0;
      last_tick = -1;
      valid_since = -1;
      return;
    end

    checks++;
    if (event_pop != (entry_take && queue_valid && !resync))
      error($sformatf("event_pop %0d with entry_take %0d, queue valid %0d, resync %0d",
                      event_pop, entry_take, queue_valid, resync));
    if (event_pop && queue_valid) pop_pending = 1'b1;

    if (skew_tick) begin
      if (last_tick >= 0) check(cycle - last_tick == TICK,
                                $sformatf("skew_tick %0d cycles after the last, not %0d",
                                          cycle - last_tick, TICK));
      last_tick = cycle;
    end

    // Expect E from the cycle after the queue shows its accept
    if (!resync && cycle > resync_end + 2) begin
      expect_valid = queue_valid && cycle >= head_cycle + (planted("sequencer") ? 0 : 1);
      if (select_valid != expect_valid)
        error($sformatf("select_valid %0d, expected %0d (head in cycle %0d, queue valid %0d)",
                        select_valid, expect_valid, head_cycle, queue_valid));
      checks++;
      if (select_valid && queue_valid) begin
        check(select_l1id == queue_head.l1id,
              $sformatf("select_l1id %h, queue head %h", select_l1id, queue_head.l1id));
        if (newest_before[0] == newest_before[1])
          check(select_window == 24'(newest_before[0] - queue_head.l1id),
                $sformatf("select_window %h, expected %h", select_window,
                          24'(newest_before[0] - queue_head.l1id)));
      end
    end

    // Event timeout from the first valid cycle of E
    if (select_valid && !valid_before) valid_since = cycle;
    if (!select_valid) valid_since = -1;
    if (select_valid && valid_since >= 0 && !resync) begin
      elapsed = cycle - valid_since;
      if (planted("timeout")) elapsed += TICK;
      if (event_timeout && elapsed_first_timeout < 0) begin
        elapsed_first_timeout = elapsed;
        if (ticks == 0) check(elapsed <= 1, $sformatf("event timeout of 0 ticks rose after %0d cycles",
                                                      elapsed));
        else check(elapsed >= (ticks - 1) * TICK + 1 && elapsed <= ticks * TICK + 1,
                   $sformatf("event timeout of %0d ticks rose %0d cycles after E became valid",
                             ticks, elapsed));
      end
      if (!event_timeout && elapsed > (ticks == 0 ? 1 : ticks * TICK + 1)) begin
        if (!timeout_late_reported) error($sformatf("event timeout of %0d ticks still low after %0d cycles",
                                                    ticks, elapsed));
        timeout_late_reported = 1'b1;
      end
    end
    if (!select_valid) begin
      elapsed_first_timeout = -1;
      timeout_late_reported = 1'b0;
    end
    valid_before = select_valid;
  endfunction

  function automatic void observe_ring(int r);
    int         s = r / 2;
    int         c = r % 2;
    int         release_now = int'(ring_release[s][c]);
    int         index, position;

    if (rst || clear_level[r]) begin
      quiet_since[r] = cycle;
      if (clear_age[r] >= 1 || rst)
        check(release_now == 0, $sformatf("ring_release[%0d] of selector %0d is %0d in reset",
                                          c, s, release_now));
      clear_age[r]++;
      ring_seq[r].delete();
      complete_index[r] = 0;
      release_index[r] = 0;
      last_release[r] = 0;
      return;
    end
    clear_age[r] = 0;

    // Mark frames that the view of ring_commit now covers
    while (complete_index[r] < ring_seq[r].size()) begin
      int f = ring_seq[r][complete_index[r]];
      int need = 2 + frames[f].length;
      if (distance(frames[f].base, int'(commit_view[r])) < need) break;
      frames[f].complete = cycle;
      complete_index[r]++;
    end

    if (complete_index[r] < ring_seq[r].size()) begin
      int f = ring_seq[r][complete_index[r]];
      if (distance(frames[f].base, int'(commit_view[r])) >= 1) partial_cycles++;
    end

    if (mask_level[r] || resync)
      for (int i = release_index[r]; i < ring_seq[r].size(); i++)
        frames[ring_seq[r][i]].drainable = 1'b1;

    if (release_now == last_release[r]) return;

    // Walk the frames that the release pointer passed
    checks++;
    if (freeze[s] && cycle > take_cycle + 1) error($sformatf("ring_release[%0d] of selector %0d moved from %0d to %0d before release_event",
                                   c, s, last_release[r], release_now));
    index = release_index[r];
    position = last_release[r];
    while (position != release_now && index < ring_seq[r].size()) begin
      int f = ring_seq[r][index];
      if (frames[f].base != position) break;
      if (index >= complete_index[r] - (planted("commit") ? 1 : 0))
        error($sformatf("ring_release[%0d] of selector %0d passed the frame at %0d before ring_commit covered it",
                        c, s, position));
      else if (needed(f))
        error($sformatf("ring_release[%0d] of selector %0d passed frame %h at %0d, still needed",
                        c, s, frames[f].id, position));
      position = frame_end(f);
      index++;
    end
    if (position != release_now)
      error($sformatf("ring_release[%0d] of selector %0d moved to %0d, not a frame boundary (last %0d)",
                      c, s, release_now, last_release[r]));
    release_index[r] = index;
    last_release[r] = release_now;
  endfunction

  function automatic void observe_reads();
    read_t kept [$];

    for (int s = 0; s < SELECTORS; s++) begin
      if (rd_req[s]) check(ring_raddr[s][0] == rd_addr[s] && ring_raddr[s][1] == rd_addr[s],
                           $sformatf("selector %0d put %0d and %0d on the rings for router address %0d",
                                     s, ring_raddr[s][0], ring_raddr[s][1], rd_addr[s]));

      // Keep the selector's own address on a record that ring_commit shows
      if (!rd_req[s] && cycle > quiet_since[2*s] + 2 && cycle > quiet_since[2*s+1] + 2) begin
        bit covered = 1'b0;
        for (int c = 0; c < 2; c++)
          if (distance(int'(ring_release[s][c]), int'(ring_raddr[s][c]))
              <= distance(int'(ring_release[s][c]), int'(commit_view[2*s+c]))
                 + (planted("address") ? -1 : 1)) covered = 1'b1;
        check(covered, $sformatf("selector %0d reads %0d and %0d beyond ring_commit", s,
                                ring_raddr[s][0], ring_raddr[s][1]));
      end
      if (rst || resync) spoiled_offer[s] = 1'b0;
      else if (entry_valid[s] && !entry[s].missing && ring_clear[s][entry[s].copy]) spoiled_offer[s] = 1'b1;
      if (router_state == 1 && !taken_entry[s].missing && cleared_since[s] < 0
          && ring_clear[s][taken_entry[s].copy]) begin
        cleared_since[s] = cycle;
        if (spoil_log.size() >= SELECTORS) spoil_log[spoil_log.size() - SELECTORS + s] = 1'b1;
        foreach (reads[i])
          if (reads[i].sel == s) reads[i].skip = 1'b1;
      end
    end

    foreach (reads[i]) begin
      read_t request = reads[i];
      if (request.due != cycle) begin
        kept.push_back(request);
        continue;
      end
      if (request.skip) continue;
      reads_checked++;
      if (request.cleared) begin
        check(rd_double[request.sel], $sformatf("selector %0d read %0d of a cleared copy without rd_double",
                                                request.sel, request.address));
      end else if (request.fault == 2) begin
        check(rd_double[request.sel], $sformatf("selector %0d read %0d with two errors, rd_double low",
                                                request.sel, request.address));
        expected_pulses.push_back('{request.sel, cycle + 1, 2});
        router_doubles[request.sel]++;
      end else begin
        check(!rd_double[request.sel] && rd_data[request.sel] == request.data,
              $sformatf("selector %0d copy %0d read %0d gave %h with rd_double %0d, expected %h",
                        request.sel, request.copy, request.address, rd_data[request.sel],
                        rd_double[request.sel], request.data));
        if (request.fault == 1) begin
          expected_pulses.push_back('{request.sel, cycle + 1 + (planted("ram") ? 1 : 0), 1});
          router_singles[request.sel]++;
        end
      end
    end
    reads = kept;

    // RAM error pulses one cycle after the word
    for (int i = expected_pulses.size() - 1; i >= 0; i--)
      if (expected_pulses[i].due == cycle) begin
        int s = expected_pulses[i].sel;
        if (expected_pulses[i].kind == 1) check(ram_single[s], $sformatf("selector %0d: no ram_single pulse", s));
        else check(ram_double[s], $sformatf("selector %0d: no ram_double pulse", s));
        expected_pulses.delete(i);
      end
  endfunction

  function automatic void observe_offers();
    for (int s = 0; s < SELECTORS; s++) begin
      if (rst || resync) begin
        if (rst) check(!entry_valid[s], $sformatf("selector %0d offers an entry in reset", s));
        else if (cycle > resync_start + 1)
          check(!entry_valid[s], $sformatf("selector %0d offers an entry during resync", s));
        offered_before[s] = entry_valid[s];
        continue;
      end

      if (entry_valid[s] && !offered_before[s]) begin
        int lag = cycle - ref_offer_cycle[s];
        checks++;
        late_reported[s] = 1'b0;
        offered_entry[s] = entry[s];
        if (valid_since >= 0 && cycle - valid_since > offer_delay_max[s])
          offer_delay_max[s] = cycle - valid_since;
        if (!ref_offered[s]) begin
          disagree($sformatf("selector %0d offered %s before the reference decided", s, entry_text(entry[s])));
        end else begin
          if (lag > offer_lag_max) offer_lag_max = lag;
          if (lag > offer_slack)
            disagree($sformatf("selector %0d offered %0d cycles after the reference decided", s, lag));
        end
      end else if (entry_valid[s]) begin
        if (entry[s] != offered_entry[s])
          error($sformatf("selector %0d changed its offered entry from %s to %s", s,
                          entry_text(offered_entry[s]), entry_text(entry[s])));
      end else if (offered_before[s] && prev_take != cycle - 1) begin
        error($sformatf("selector %0d withdrew its entry without a take", s));
      end

      if (ref_offered[s] && !entry_valid[s] && !late_reported[s]
          && cycle - ref_offer_cycle[s] > offer_slack) begin
        disagree($sformatf("selector %0d has not offered %0d cycles after the reference decided %s",
                           s, cycle - ref_offer_cycle[s], entry_text(ref_entry[s])));
        late_reported[s] = 1'b1;
      end
      offered_before[s] = entry_valid[s];
    end
  endfunction

  function automatic int find_frame(int r, int start);
    for (int i = release_index[r]; i < ring_seq[r].size(); i++)
      if (frames[ring_seq[r][i]].base == ((start - 2) & (RING_DEPTH - 1))) return ring_seq[r][i];
    return -1;
  endfunction

  function automatic void observe_take();
    if (!entry_take || rst || resync) return;
    take_seen = 1'b1;
    take_cycle = cycle;
    prev_take = cycle;
    events_taken++;
    taken_l1id = queue_head.l1id;
    for (int s = 0; s < SELECTORS; s++) begin
      commit_entry_t expect_entry = ref_entry[s];
      taken_entry[s] = entry[s];
      cleared_since[s] = spoiled_offer[s] ? cycle : -1;
      spoiled_offer[s] = 1'b0;
      freeze[s] = 1'b1;
      entry_log.push_back(entry[s]);
      spoil_log.push_back(cleared_since[s] >= 0);

      // Router check of the entry's event
      if (entry[s].event_low != taken_l1id[3:0]) begin
        id_mismatches++;
        last_mismatch = entry[s];
        $display("tb_select: %s: router entry check: selector %0d offered %s for event %h",
                 test_name, s, entry_text(entry[s]), taken_l1id);
        if (!id_mismatch_expected) error("event_low differs from the router's event");
      end

      if (ref_offered[s]) begin
        if (planted("entry") && events_taken == 3) expect_entry.copy ^= 1'b1;
        checks++;
        if (entry[s] != expect_entry)
          disagree($sformatf("selector %0d entry %s, reference %s", s, entry_text(entry[s]),
                             entry_text(expect_entry)));
      end

      kept_frame[s] = -1;
      if (!entry[s].missing && cleared_since[s] < 0) begin
        int r = 2 * s + entry[s].copy;
        kept_frame[s] = find_frame(r, int'(entry[s].start));
        check(kept_frame[s] >= 0 && frames[kept_frame[s] >= 0 ? kept_frame[s] : 0].complete >= 0
              && frames[kept_frame[s] >= 0 ? kept_frame[s] : 0].complete < cycle,
              $sformatf("selector %0d kept start %0d of copy %0d, not a complete frame in the ring",
                        s, entry[s].start, entry[s].copy));
      end
    end
  endfunction

  function automatic void observe_release();
    if (release_event || rst || resync)
      for (int s = 0; s < SELECTORS; s++) freeze[s] = 1'b0;
  endfunction

  function automatic void observe_pulses();
    for (int s = 0; s < SELECTORS; s++) begin
      for (int b = 0; b < 10; b++) if (count_pulse[s][b]) rtl_count[s][b]++;
      for (int c = 0; c < 2; c++) if (sticky_copy[s][c]) rtl_sticky_copy[2*s+c]++;
      if (sticky_link[s]) rtl_sticky_link[s]++;
      if (ram_single[s]) rtl_ram_single[s]++;
      if (ram_double[s]) rtl_ram_double[s]++;
    end
  endfunction

  always @(posedge clk) begin
    automatic bit take = entry_take && !rst && !resync;
    if (resync && !resync_before) resync_start = cycle;
    resync_before = resync;
    observe_sequencer();
    for (int r = 0; r < RINGS; r++) observe_ring(r);
    observe_reads();
    observe_offers();
    observe_release();
    observe_take();
    for (int s = 0; s < SELECTORS; s++) reference_step(s, take);
    observe_pulses();
    if (resync) resync_end = cycle;
    newest_before[1] = newest_before[0];
    newest_before[0] = newest_l1id;
    cycle++;
  end

  // Test helpers
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int send(int r, logic [23:0] id, int objects, int flags = 0, int delay = 0,
                              int kept = 0);
    int f = frame_count;
    frame_count++;
    frames[f].ring = r;
    frames[f].id = id;
    frames[f].flags = flags;
    frames[f].objects = objects;
    frames[f].kept = kept;
    frames[f].due = cycle + delay;
    frames[f].fault_offset = '{0, 0};
    frames[f].fault_kind = '{0, 0};
    frames[f].base = -1;
    frames[f].length = 0;
    frames[f].complete = -1;
    frames[f].written = -1;
    frames[f].drainable = 1'b0;
    frames[f].set_clusters = -1;
    frames[f].set_tracks = 0;
    lane_queue[r].push_back(f);
    return f;
  endfunction

  function automatic void send_link(int s, logic [23:0] id, int objects, int delay_a, int delay_b);
    void'(send(2 * s, id, objects, 0, delay_a));
    void'(send(2 * s + 1, id, objects, 0, delay_b));
  endfunction

  function automatic void send_normal(int s, logic [23:0] id);
    send_link(s, id, $urandom_range(0, 24), $urandom_range(0, 12), $urandom_range(0, 12));
  endfunction

  function automatic logic [23:0] take_id();
    logic [23:0] id = next_l1id;
    next_l1id++;
    return id;
  endfunction

  // Push one accept and send both copies of every link
  function automatic logic [23:0] normal_event();
    logic [23:0] id = take_id();
    push_accept(id);
    for (int s = 0; s < SELECTORS; s++) send_normal(s, id);
    return id;
  endfunction

  function automatic bit bench_idle();
    if (accept_queue.size() != 0 || router_state != 0 || take_seen || reads.size() != 0) return 1'b0;
    for (int s = 0; s < SELECTORS; s++) if (ref_offered[s] || entry_valid[s]) return 1'b0;
    for (int r = 0; r < RINGS; r++)
      if (lane_queue[r].size() != 0 || follower[r] != commit_target[r]
          || int'(commit_view[r]) != commit_target[r]) return 1'b0;
    return 1'b1;
  endfunction

  // Wait for an idle bench and compare pointers
  task automatic wait_idle(int limit = 60000);
    int start = cycle;
    while (!bench_idle()) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("bench not idle after %0d cycles (%0d accepts queued, router state %0d)",
                        limit, accept_queue.size(), router_state));
        return;
      end
    end
    step(3 * TICK);
    for (int r = 0; r < RINGS; r++)
      if (!clear_level[r] && int'(ring_release[r / 2][r % 2]) != ref_head(r))
        disagree($sformatf("ring_release[%0d] of selector %0d at %0d when idle, reference head %0d",
                           r % 2, r / 2, ring_release[r / 2][r % 2], ref_head(r)));
  endtask

  task automatic wait_for(int taken, int limit = 60000);
    int start = cycle;
    while (events_taken < taken) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("event %0d not taken after %0d cycles", taken, limit));
        return;
      end
    end
  endtask

  task automatic wait_complete(int f, int limit = 5000);
    int start = cycle;
    while (frames[f].complete < 0) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("frame %h never became complete", frames[f].id));
        return;
      end
    end
  endtask

  task automatic link_reset();
    step();
    rst = 1'b1;
    for (int r = 0; r < RINGS; r++) lane_queue[r].delete();
    step(4);
    rst = 1'b0;
  endtask

  task automatic begin_test(string name);
    test_name = name;
    errors = 0;
    checks = 0;
    $display("tb_select: %s ...", name);

    skew_timeout = 3'd5;
    event_timeout_ticks = 8'd64;
    resync = 1'b0;
    gray_skew = 1'b0;
    follower_pause = 1'b0;
    router_hold = 1'b0;
    router_gap = 20;
    router_delay = 8;
    router_place = 0;
    reference_on = 1'b1;
    reference_notes = 0;
    offer_slack = 2 * TICK + 48;
    id_mismatch_expected = 1'b0;
    for (int s = 0; s < SELECTORS; s++) l1id_offset[s] = '0;
    for (int r = 0; r < RINGS; r++) begin
      aligned_level[r] = 1'b1;
      mask_level[r] = 1'b0;
      clear_level[r] = 1'b0;
      follower_rate[r] = 1;
    end
    link_reset();

    frame_count = 0;
    faults_planted = 0;
    record_faults = 0;
    events_taken = 0;
    id_mismatches = 0;
    offer_lag_max = 0;
    partial_cycles = 0;
    reads_checked = 0;
    reads_issued = 0;
    frames_dropped = 0;
    entry_log.delete();
    spoil_log.delete();
    expected_pulses.delete();
    rule_seen = '{default: 0};
    for (int s = 0; s < SELECTORS; s++) begin
      for (int b = 0; b < 10; b++) begin
        ref_count[s][b] = 0;
        rtl_count[s][b] = 0;
      end
      ref_sticky_link[s] = 0;
      rtl_sticky_link[s] = 0;
      rtl_ram_single[s] = 0;
      rtl_ram_double[s] = 0;
      router_singles[s] = 0;
      router_doubles[s] = 0;
      offer_delay_max[s] = 0;
    end
    for (int r = 0; r < RINGS; r++) begin
      ref_sticky_copy[r] = 0;
      rtl_sticky_copy[r] = 0;
    end
    ecr_count = '0;
  endtask

  // Compare pulse tallies and close the test
  task automatic end_test(string note = "");
    for (int s = 0; s < SELECTORS; s++) begin
      for (int b = 0; b < 10; b++)
        if (rtl_count[s][b] != ref_count[s][b])
          disagree($sformatf("selector %0d count_pulse[%0d] pulsed %0d times, reference %0d",
                             s, b, rtl_count[s][b], ref_count[s][b]));
      for (int c = 0; c < 2; c++)
        if (rtl_sticky_copy[2*s+c] > ref_sticky_copy[2*s+c]
            || (rtl_sticky_copy[2*s+c] == 0) != (ref_sticky_copy[2*s+c] == 0))
          disagree($sformatf("selector %0d sticky_copy[%0d] pulsed %0d times for %0d events",
                             s, c, rtl_sticky_copy[2*s+c], ref_sticky_copy[2*s+c]));
      if (rtl_sticky_link[s] > ref_sticky_link[s]
          || (rtl_sticky_link[s] == 0) != (ref_sticky_link[s] == 0))
        disagree($sformatf("selector %0d sticky_link pulsed %0d times for %0d events",
                           s, rtl_sticky_link[s], ref_sticky_link[s]));
      checks += 13;
      if (faults_planted == 0)
        check(rtl_ram_single[s] == 0 && rtl_ram_double[s] == 0,
              $sformatf("selector %0d pulsed ram_single %0d and ram_double %0d times with no upset",
                        s, rtl_ram_single[s], rtl_ram_double[s]));
    end
    if (!id_mismatch_expected) check(id_mismatches == 0, "router entry check failed");
    check(expected_pulses.size() == 0, "RAM error pulses still expected at the end");

    if (checks == 0) error("no check ran");
    if (errors == 0) begin
      passed++;
      $display("tb_select: %s pass, %0d checks, %0d events%s", test_name, checks, events_taken, note);
    end else begin
      failed++;
      $display("tb_select: %s FAIL, %0d of %0d checks wrong, %0d events%s", test_name, errors, checks,
               events_taken, note);
    end
  endtask

  // Check one logged entry by hand
  function automatic void expect_entry(int event_number, int s, int kept, copy_outcome_t outcome_a,
                                       copy_outcome_t outcome_b, bit damaged = 1'b0);
    int            index = event_number * SELECTORS + s;
    commit_entry_t e;
    string         want;
    if (kept < 0) want = "missing";
    else if (kept == 0) want = "kept A";
    else want = "kept B";
    if (damaged) want = {want, " damaged"};
    want = {want, ", ", outcome_name(outcome_a), "/", outcome_name(outcome_b)};
    if (index >= entry_log.size()) begin
      error($sformatf("event %0d of selector %0d was never taken (wanted %s)", event_number, s, want));
      return;
    end
    e = entry_log[index];
    check(e.missing == (kept < 0) && (kept < 0 || e.copy == kept[0]) && e.outcome_a == outcome_a
          && e.outcome_b == outcome_b && e.damaged == damaged,
          $sformatf("event %0d of selector %0d is %s, wanted %s", event_number, s, entry_text(e), want));
  endfunction

  // Both copies good on every link
  task automatic test_both_good();
    begin_test("both_good");
    next_l1id = 24'h000100;
    for (int n = 0; n < 48; n++) begin
      void'(normal_event());
      step($urandom_range(30, 160));
    end
    wait_idle();
    for (int n = 0; n < 48; n++)
      for (int s = 0; s < SELECTORS; s++) expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rule_seen[RULE_SKEW] == 0 && rule_seen[RULE_TIMEOUT] == 0, "a decision waited for a timeout");
    end_test($sformatf(", %0d reads checked", reads_checked));
  endtask

  // Copy skew inside the skew timeout
  task automatic test_skew_inside();
    int            skews [] = '{0, 60, 120, 180, -60, -120, -180};
    commit_entry_t first;
    begin_test("skew_inside");
    next_l1id = 24'h000400;
    foreach (skews[n]) begin
      logic [23:0] id = take_id();
      int          skew = skews[n];
      push_accept(id);
      for (int s = 0; s < SELECTORS; s++)
        send_link(s, id, 12, skew < 0 ? -skew : 0, skew > 0 ? skew : 0);
      step(600);
    end
    wait_idle();
    foreach (skews[n])
      for (int s = 0; s < SELECTORS; s++) begin
        commit_entry_t e = entry_log[n * SELECTORS + s];
        expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
        if (n == 0 && s == 0) first = e;
        check(e.missing == first.missing && e.copy == first.copy && e.clusters == first.clusters
              && e.tracks == first.tracks && e.damaged == first.damaged
              && e.outcome_a == first.outcome_a && e.outcome_b == first.outcome_b,
              $sformatf("skew %0d gave %s, skew 0 gave %s", skews[n], entry_text(e), entry_text(first)));
      end
    check(rule_seen[RULE_SKEW] == 0, "the skew timeout decided an event inside it");
    end_test($sformatf(", skews up to 180 cycles against %0d", 4 * TICK + 1));
  endtask

  // Copy skew beyond the skew timeout
  task automatic test_skew_beyond();
    logic [23:0] id;
    begin_test("skew_beyond");
    next_l1id = 24'h000800;
    offer_slack = 3 * TICK + 48;

    // A first, then B first, both 520 cycles apart
    for (int order = 0; order < 2; order++) begin
      id = take_id();
      push_accept(id);
      for (int s = 0; s < SELECTORS; s++) send_link(s, id, 10, order ? 520 : 0, order ? 0 : 520);
      step(900);
      void'(normal_event());
      step(400);
    end

    // SKEW_TIMEOUT 0 and 1
    for (int timeout = 0; timeout < 2; timeout++) begin
      wait_idle();
      skew_timeout = 3'(timeout);
      id = take_id();
      push_accept(id);
      for (int s = 0; s < SELECTORS; s++) send_link(s, id, 10, 0, 200);
      step(500);
      skew_timeout = 3'd5;
      void'(normal_event());
      step(400);
    end
    wait_idle();

    for (int s = 0; s < SELECTORS; s++) begin
      expect_entry(0, s, 0, OUTCOME_GOOD, OUTCOME_LATE);
      expect_entry(1, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
      expect_entry(2, s, 1, OUTCOME_LATE, OUTCOME_GOOD);
      expect_entry(3, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
      expect_entry(4, s, 0, OUTCOME_GOOD, OUTCOME_LATE);
      expect_entry(5, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
      expect_entry(6, s, 0, OUTCOME_GOOD, OUTCOME_LATE);
      expect_entry(7, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
      check(rtl_count[s][6] == 4 && rtl_count[s][0] == 4,
            $sformatf("selector %0d counted %0d skew decisions and %0d stale frames, wanted 4 and 4",
                      s, rtl_count[s][6], rtl_count[s][0]));
    end
    end_test($sformatf(", largest offer lag %0d cycles", offer_lag_max));
  endtask

  // Event timeout
  task automatic test_event_timeout();
    logic [23:0] id;
    begin_test("event_timeout");
    next_l1id = 24'h000A00;
    event_timeout_ticks = 8'd8;

    // Nothing from link 0
    id = take_id();
    push_accept(id);
    send_normal(1, id);
    wait_idle();

    // Copy A holds the next event, copy B sends nothing
    id = next_l1id;
    push_accept(id);
    push_accept(id + 1);
    void'(send(0, id + 1, 6, 0, 0));
    send_normal(1, id);
    step(700);
    send_normal(1, id + 1);
    void'(send(1, id + 1, 6, 0, 0));
    next_l1id += 2;
    wait_idle();

    // No wait at all
    event_timeout_ticks = 8'd0;
    id = take_id();
    push_accept(id);
    wait_idle();

    // The default of 64 ticks
    event_timeout_ticks = 8'd64;
    id = take_id();
    push_accept(id);
    send_normal(1, id);
    wait_idle(10000);
    void'(normal_event());
    wait_idle();

    expect_entry(0, 0, -1, OUTCOME_LATE, OUTCOME_LATE);
    expect_entry(0, 1, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(1, 0, -1, OUTCOME_NEWER, OUTCOME_LATE);
    expect_entry(2, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(3, 0, -1, OUTCOME_LATE, OUTCOME_LATE);
    expect_entry(3, 1, -1, OUTCOME_LATE, OUTCOME_LATE);
    expect_entry(4, 0, -1, OUTCOME_LATE, OUTCOME_LATE);
    expect_entry(5, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rtl_count[0][7] == 4 && rtl_count[0][8] == 4 && rtl_count[0][5] == 1,
          $sformatf("selector 0 counted %0d timeouts, %0d missing, %0d NEWER, wanted 4, 4, 1",
                    rtl_count[0][7], rtl_count[0][8], rtl_count[0][5]));
    end_test();
  endtask

  // One damaged candidate, the other copy good
  task automatic test_damaged_one();
    int            flags [] = '{F_CRC, F_CODE, F_SIZE, F_CUT, F_LOST, F_CRC | F_SIZE};
    copy_outcome_t kinds [] = '{OUTCOME_CRC, OUTCOME_CRC, OUTCOME_SIZE, OUTCOME_CUT, OUTCOME_CUT,
                                OUTCOME_CRC};
    begin_test("damaged_one");
    next_l1id = 24'h000C00;
    for (int copy = 0; copy < 2; copy++)
      foreach (flags[n]) begin
        logic [23:0] id = take_id();
        push_accept(id);
        void'(send(copy, id, 10, flags[n], $urandom_range(0, 10), 4));
        void'(send(copy ^ 1, id, 10, 0, $urandom_range(0, 10)));
        send_normal(1, id);
        step(250);
      end
    wait_idle();
    foreach (flags[n]) begin
      expect_entry(n, 0, 1, kinds[n], OUTCOME_GOOD);
      expect_entry(flags.size() + n, 0, 0, OUTCOME_GOOD, kinds[n]);
    end
    end_test();
  endtask

  // Both copies damaged
  task automatic test_damaged_both();
    logic [23:0] id;
    int          pairs [][2] = '{'{F_SIZE, F_CRC}, '{F_CRC, F_CUT}, '{F_LOST, F_SIZE}, '{F_CODE, F_CODE},
                                 '{F_TRUNCATED, F_TRUNCATED}};
    begin_test("damaged_both");
    next_l1id = 24'h000E00;
    foreach (pairs[n]) begin
      bit truncated = pairs[n][0] == F_TRUNCATED;
      id = take_id();
      push_accept(id);
      void'(send(0, id, truncated ? 130 : 10, pairs[n][0], $urandom_range(0, 10), truncated ? 120 : 3));
      void'(send(1, id, truncated ? 130 : 10, pairs[n][1], $urandom_range(0, 10), truncated ? 120 : 5));
      send_normal(1, id);
      step(truncated ? 900 : 250);
    end
    wait_idle(100000);
    expect_entry(0, 0, 0, OUTCOME_SIZE, OUTCOME_CRC, 1'b1);
    expect_entry(1, 0, 0, OUTCOME_CRC, OUTCOME_CUT, 1'b1);
    expect_entry(2, 0, 0, OUTCOME_CUT, OUTCOME_SIZE, 1'b1);
    expect_entry(3, 0, 0, OUTCOME_CRC, OUTCOME_CRC, 1'b1);
    expect_entry(4, 0, 0, OUTCOME_CUT, OUTCOME_CUT, 1'b1);
    if (entry_log.size() > 8)
      check(entry_log[8].truncated && entry_log[8].clusters == 98 && entry_log[8].tracks == 22,
            $sformatf("truncated frame kept as %s", entry_text(entry_log[8])));
    check(rtl_count[0][9] == 5 && rtl_sticky_link[0] > 0, "damaged entries not counted");
    end_test();
  endtask

  // Damaged frames with a wrong ID
  task automatic test_damaged_id();
    logic [23:0] id;
    begin_test("damaged_id");
    next_l1id = 24'h123450;
    id = next_l1id;
    for (int n = 0; n < 4; n++) push_accept(id + n);
    next_l1id += 4;

    // Level-1 ID bit 20 flipped, then an ID flipped into the window
    void'(send(0, id ^ 24'h100000, 10, F_CRC, 0));
    void'(send(1, id, 10, 0, 5));
    send_normal(1, id);
    step(700);
    void'(send(0, id + 2, 10, F_CRC, 0));
    void'(send(1, id + 1, 10, 0, 5));
    send_normal(1, id + 1);
    step(700);
    for (int n = 2; n < 4; n++) begin
      for (int s = 0; s < SELECTORS; s++) send_normal(s, id + n);
      step(200);
    end
    wait_idle();

    expect_entry(0, 0, 1, OUTCOME_LATE, OUTCOME_GOOD);
    expect_entry(1, 0, 1, OUTCOME_LATE, OUTCOME_GOOD);
    expect_entry(2, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(3, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rtl_count[0][1] == 2 && rtl_count[0][5] == 0,
          $sformatf("selector 0 skipped %0d damaged frames and saw %0d NEWER, wanted 2 and 0",
                    rtl_count[0][1], rtl_count[0][5]));
    end_test();
  endtask

  // Good frames with a newer ID
  task automatic test_newer();
    logic [23:0] id;
    begin_test("newer");
    next_l1id = 24'h001000;
    id = next_l1id;
    for (int n = 0; n < 5; n++) push_accept(id + n);
    next_l1id += 5;

    void'(send(0, id + 1, 8, 0, 0));
    void'(send(1, id, 8, 0, 80));
    send_normal(1, id);
    step(300);
    void'(send(1, id + 1, 8, 0, 0));
    send_normal(1, id + 1);
    step(300);

    // Both copies lost the third event
    void'(send(0, id + 3, 8, 0, 0));
    void'(send(1, id + 3, 8, 0, 20));
    send_normal(1, id + 2);
    step(300);
    send_normal(1, id + 3);
    step(300);
    for (int s = 0; s < SELECTORS; s++) send_normal(s, id + 4);
    wait_idle();

    expect_entry(0, 0, 1, OUTCOME_NEWER, OUTCOME_GOOD);
    expect_entry(1, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(2, 0, -1, OUTCOME_NEWER, OUTCOME_NEWER);
    expect_entry(3, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(4, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rule_seen[RULE_SKEW] == 0 && rule_seen[RULE_TIMEOUT] == 0, "a NEWER copy did not answer");
    end_test();
  endtask

  // Stale frames ahead of the candidate
  task automatic test_stale();
    logic [23:0] id;
    begin_test("stale");
    next_l1id = 24'h000200;
    id = take_id();
    push_accept(id);
    void'(send(0, 24'h0001F0, 6, 0, 0));
    void'(send(0, 24'h0001F8, 6, 0, 0));
    void'(send(0, id, 6, 0, 0));
    void'(send(1, 24'h000150, 6, F_CRC, 0));
    void'(send(1, id, 6, 0, 0));
    send_normal(1, id);
    step(300);
    for (int n = 0; n < 4; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();
    expect_entry(0, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rtl_count[0][0] == 2 && rtl_count[0][1] == 1 && rtl_count[0][2] == 1,
          $sformatf("selector 0 counted %0d stale, %0d damaged skips, %0d CRC, wanted 2, 1, 1",
                    rtl_count[0][0], rtl_count[0][1], rtl_count[0][2]));
    end_test();
  endtask

  // Frames from before an ECR arriving after it
  task automatic test_pre_ecr();
    logic [23:0] id;
    begin_test("pre_ecr");
    event_timeout_ticks = 8'd8;
    next_l1id = 24'h00A000;
    for (int n = 0; n < 4; n++) begin
      void'(normal_event());
      step(150);
    end

    // The last accept of the period loses its frames on link 0
    id = take_id();
    push_accept(id);
    send_normal(1, id);
    wait_idle();

    ecr_count++;
    next_l1id = 24'h000000;
    void'(send(0, id, 8, 0, 0));
    void'(send(1, id, 8, F_CRC, 0));
    for (int n = 0; n < 4; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();
    expect_entry(4, 0, -1, OUTCOME_LATE, OUTCOME_LATE);
    expect_entry(5, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rtl_count[0][0] == 1 && rtl_count[0][1] == 1,
          $sformatf("selector 0 counted %0d stale and %0d damaged skips, wanted 1 and 1",
                    rtl_count[0][0], rtl_count[0][1]));
    end_test();
  endtask

  // Lane down at the decision
  task automatic test_lane_down();
    logic [23:0] id;
    int          f;
    begin_test("lane_down");
    next_l1id = 24'h002000;
    aligned_level[0] = 1'b0;
    for (int n = 0; n < 3; n++) begin
      id = take_id();
      push_accept(id);
      void'(send(1, id, 8, 0, 60));
      send_normal(1, id);
      step(250);
    end
    wait_idle();

    // Two frames in ring A before the loss
    aligned_level[0] = 1'b1;
    id = next_l1id;
    push_accept(id);
    void'(send(0, id, 8, 0, 0));
    f = send(0, id + 1, 8, 0, 0);
    send_normal(1, id);
    wait_complete(f);
    step(10);
    aligned_level[0] = 1'b0;
    step(100);
    void'(send(1, id, 8, 0, 0));
    step(300);
    push_accept(id + 1);
    void'(send(1, id + 1, 8, 0, 100));
    send_normal(1, id + 1);
    step(300);
    push_accept(id + 2);
    void'(send(1, id + 2, 8, 0, 100));
    send_normal(1, id + 2);
    next_l1id += 3;
    wait_idle();
    aligned_level[0] = 1'b1;
    void'(normal_event());
    wait_idle();

    for (int n = 0; n < 3; n++) expect_entry(n, 0, 1, OUTCOME_DOWN, OUTCOME_GOOD);
    expect_entry(3, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(4, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(5, 0, 1, OUTCOME_DOWN, OUTCOME_GOOD);
    expect_entry(6, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rtl_sticky_copy[0] > 0, "copy A DOWN while unmasked did not pulse sticky_copy");
    end_test();
  endtask

  // Both lanes down, then both masked with frames arriving
  task automatic test_both_down_masked();
    int sticky_before [2];
    begin_test("both_down_masked");
    next_l1id = 24'h003000;
    aligned_level[0] = 1'b0;
    aligned_level[1] = 1'b0;
    for (int n = 0; n < 30; n++) begin
      logic [23:0] id = take_id();
      push_accept(id);
      send_normal(1, id);
      step($urandom_range(20, 120));
    end
    wait_idle();
    check(offer_delay_max[0] <= 4, $sformatf("both lanes down, missing offered %0d cycles after E",
                                             offer_delay_max[0]));
    aligned_level[0] = 1'b1;
    aligned_level[1] = 1'b1;
    for (int n = 0; n < 5; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    // Mask both live lanes
    offer_delay_max[0] = 0;
    sticky_before[0] = rtl_sticky_copy[0];
    sticky_before[1] = rtl_sticky_copy[1];
    mask_level[0] = 1'b1;
    mask_level[1] = 1'b1;
    for (int n = 0; n < 20; n++) begin
      void'(normal_event());
      step($urandom_range(20, 120));
    end
    wait_idle();
    for (int c = 0; c < 2; c++)
      check(int'(ring_release[0][c]) == write_pointer[c],
            $sformatf("masked ring %0d not drained: release %0d, written to %0d", c,
                      ring_release[0][c], write_pointer[c]));
    check(rtl_sticky_copy[0] == sticky_before[0] && rtl_sticky_copy[1] == sticky_before[1],
          "a masked DOWN pulsed sticky_copy");
    mask_level[0] = 1'b0;
    mask_level[1] = 1'b0;
    step(10);
    for (int n = 0; n < 5; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    for (int n = 0; n < 30; n++) expect_entry(n, 0, -1, OUTCOME_DOWN, OUTCOME_DOWN);
    for (int n = 30; n < 35; n++) expect_entry(n, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    for (int n = 35; n < 55; n++) expect_entry(n, 0, -1, OUTCOME_DOWN, OUTCOME_DOWN);
    for (int n = 55; n < 60; n++) expect_entry(n, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    end_test();
  endtask

  // Mask while a copy holds a candidate
  task automatic test_mask_candidate();
    logic [23:0] id;
    begin_test("mask_candidate");
    next_l1id = 24'h004000;

    // Mask B while A waits for it
    id = take_id();
    push_accept(id);
    void'(send(0, id, 8, 0, 0));
    void'(send(1, id, 8, 0, 250));
    send_normal(1, id);
    step(120);
    mask_level[1] = 1'b1;
    step(400);
    mask_level[1] = 1'b0;
    void'(normal_event());
    wait_idle();

    // Mask A while it holds the candidate
    id = take_id();
    push_accept(id);
    void'(send(0, id, 8, 0, 0));
    void'(send(1, id, 8, 0, 200));
    send_normal(1, id);
    step(100);
    mask_level[0] = 1'b1;
    step(400);
    void'(normal_event());
    wait_idle();
    mask_level[0] = 1'b0;
    step(10);
    void'(normal_event());
    wait_idle();

    expect_entry(0, 0, 0, OUTCOME_GOOD, OUTCOME_DOWN);
    expect_entry(1, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(2, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(3, 0, 1, OUTCOME_DOWN, OUTCOME_GOOD);
    expect_entry(4, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(rtl_sticky_copy[0] == 0 && rtl_sticky_copy[1] == 0, "a masked DOWN pulsed sticky_copy");
    end_test();
  endtask

  // Resync in mid-traffic
  task automatic test_resync();
    begin_test("resync");
    next_l1id = 24'h005000;
    router_gap = 60;
    for (int n = 0; n < 10; n++) begin
      void'(normal_event());
      step($urandom_range(20, 60));
    end
    while (router_state != 1) step();
    step(5);
    resync = 1'b1;
    for (int n = 0; n < 3; n++) begin
      for (int s = 0; s < SELECTORS; s++) send_normal(s, next_l1id);
      next_l1id++;
      step(60);
    end
    step(200);
    for (int r = 0; r < RINGS; r++)
      check(int'(ring_release[r / 2][r % 2]) == write_pointer[r],
            $sformatf("ring %0d not drained by resync: release %0d, written to %0d", r,
                      ring_release[r / 2][r % 2], write_pointer[r]));
    resync = 1'b0;
    ecr_count++;
    next_l1id = 24'h000000;
    begin
      int first_event = events_taken;
      for (int n = 0; n < 8; n++) begin
        void'(normal_event());
        step(150);
      end
      wait_idle();
      for (int n = first_event; n < first_event + 8; n++)
        for (int s = 0; s < SELECTORS; s++) begin
          expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
          if (n * SELECTORS + s < entry_log.size())
            check(entry_log[n * SELECTORS + s].event_low == 4'(n - first_event),
                  $sformatf("entry %0d after resync has event_low %h", n - first_event,
                            entry_log[n * SELECTORS + s].event_low));
        end
    end
    end_test();
  endtask

  // Link-domain reset in mid-traffic
  task automatic test_link_reset();
    logic [23:0] id;
    begin_test("link_reset");
    next_l1id = 24'h006000;
    router_gap = 60;
    for (int n = 0; n < 10; n++) begin
      void'(normal_event());
      step($urandom_range(20, 60));
    end
    while (router_state != 1) step();
    step(7);
    rst = 1'b1;
    for (int r = 0; r < RINGS; r++) lane_queue[r].delete();
    step(5);

    rst = 1'b0;
    begin
      int first_event = events_taken;
      id = take_id();
      push_accept(id);
      for (int r = 0; r < RINGS; r++) begin
        void'(send(r, id, 6, 0, 0));
        lane_service(r);
      end
      for (int n = 0; n < 6; n++) begin
        step(150);
        void'(normal_event());
      end
      wait_idle();
      for (int n = first_event; n < first_event + 7; n++)
        for (int s = 0; s < SELECTORS; s++) expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
      if (first_event * SELECTORS < entry_log.size())
        check(entry_log[first_event * SELECTORS].start == 10'd2,
              $sformatf("first frame after the reset kept at %0d", entry_log[first_event * SELECTORS].start));
    end
    end_test();
  endtask

  // Ring clear of one copy
  task automatic test_ring_clear();
    logic [23:0] id;
    int          f, first_event;
    begin_test("ring_clear");
    next_l1id = 24'h007000;
    for (int n = 0; n < 3; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    // Clear A holding a candidate, then write at entry 0 at once
    id = next_l1id;
    push_accept(id);
    push_accept(id + 1);
    f = send(0, id, 8, 0, 0);
    void'(send(1, id, 8, 0, 300));
    void'(send(1, id + 1, 8, 0, 320));
    send_normal(1, id);
    send_normal(1, id + 1);
    wait_complete(f);
    step(20);
    clear_level[0] = 1'b1;
    step(30);
    clear_level[0] = 1'b0;
    void'(send(0, id + 1, 8, 0, 0));
    lane_service(0);
    next_l1id += 2;
    wait_idle();

    // Clear the kept copy while the router reads it
    router_gap = 85;
    first_event = events_taken;
    id = take_id();
    push_accept(id);
    send_link(0, id, 60, 0, 10);
    send_normal(1, id);
    wait_for(first_event + 1);
    step(40);
    clear_level[0] = 1'b1;
    step(20);
    clear_level[0] = 1'b0;
    check(cleared_since[0] >= 0 && router_state == 1, "the clear did not meet the router's reads");
    wait_idle();

    // Clear the kept copy while its entry waits for the router
    router_hold = 1'b1;
    id = take_id();
    push_accept(id);
    send_link(0, id, 20, 0, 10);
    send_normal(1, id);
    while (!entry_valid[0] || !entry_valid[1]) step();
    step(10);
    clear_level[0] = 1'b1;
    step(20);
    clear_level[0] = 1'b0;
    step(10);
    router_hold = 1'b0;
    wait_idle();
    check(cleared_since[0] >= 0, "the clear of an offered entry's copy was not seen");
    router_gap = 20;
    for (int n = 0; n < 3; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    expect_entry(3, 0, 1, OUTCOME_NEWER, OUTCOME_GOOD);
    expect_entry(4, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    if (4 * SELECTORS < entry_log.size())
      check(entry_log[4 * SELECTORS].start == 10'd2,
            $sformatf("first frame after the clear kept at %0d", entry_log[4 * SELECTORS].start));
    expect_entry(5, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    for (int n = 6; n < 10; n++) expect_entry(n, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    end_test();
  endtask

  // Router read priority
  task automatic test_router_priority();
    begin_test("router_priority");
    next_l1id = 24'h008000;
    router_gap = 0;
    router_delay = 0;
    offer_slack = 1200;
    for (int n = 0; n < 12; n++) begin
      logic [23:0] id = take_id();
      push_accept(id);
      for (int s = 0; s < SELECTORS; s++) send_link(s, id, 100, 0, $urandom_range(0, 30));
      step(60);
    end
    wait_idle(100000);
    for (int n = 0; n < 12; n++)
      for (int s = 0; s < SELECTORS; s++) expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(reads_checked >= 12 * SELECTORS * 203, $sformatf("only %0d router reads checked", reads_checked));
    end_test($sformatf(", %0d reads, largest offer lag %0d cycles", reads_checked, offer_lag_max));
  endtask

  // Single and double errors in ring words
  task automatic test_ram_errors();
    begin_test("ram_errors");
    next_l1id = 24'h009000;
    for (int n = 0; n < 12; n++) begin
      logic [23:0] id = take_id();
      int          a, b;
      push_accept(id);
      a = send(0, id, 12, 0, $urandom_range(0, 10));
      b = send(1, id, 12, 0, $urandom_range(0, 10));
      frames[a].fault_kind[0] = 1;
      frames[a].fault_offset[0] = $urandom_range(2, 2 + 4 + 2 * 12 - 1);
      frames[b].fault_kind[0] = 1;
      frames[b].fault_offset[0] = $urandom_range(2, 2 + 4 + 2 * 12 - 1);
      if (n == 3 || n == 7) begin
        frames[a].fault_kind[1] = 2;
        frames[a].fault_offset[1] = 2 + 3 + n;
        if (frames[a].fault_offset[0] == frames[a].fault_offset[1]) frames[a].fault_offset[0]++;
      end
      if (n == 5 || n == 9) begin
        frames[a].fault_kind[1] = 1;
        frames[a].fault_offset[1] = 0;
        frames[b].fault_kind[1] = 1;
        frames[b].fault_offset[1] = 1;
      end
      send_normal(1, id);
      step(200);
    end
    wait_idle();
    for (int n = 0; n < 12; n++) expect_entry(n, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(router_doubles[0] == 2 && rtl_ram_double[0] == 2,
          $sformatf("%0d double reads, %0d ram_double pulses, wanted 2 and 2", router_doubles[0],
                    rtl_ram_double[0]));
    check(rtl_ram_single[0] >= router_singles[0] + record_faults,
          $sformatf("%0d ram_single pulses for %0d router reads and %0d records with one error",
                    rtl_ram_single[0], router_singles[0], record_faults));
    end_test($sformatf(", %0d single and %0d double router reads, %0d record upsets, %0d ram_single pulses",
                       router_singles[0], router_doubles[0], record_faults, rtl_ram_single[0]));
  endtask

  // Back-to-back largest frames around the ring
  task automatic test_largest_frames();
    int wraps = 0;
    begin_test("largest_frames");
    next_l1id = 24'h00B000;
    offer_slack = 2000;
    for (int pass = 0; pass < 2; pass++) begin
      router_gap = pass ? 30 : 0;
      for (int n = 0; n < 10; n++) begin
        logic [23:0] id = take_id();
        push_accept(id);
        for (int s = 0; s < SELECTORS; s++) send_link(s, id, 120, 0, 0);
      end
      wait_idle(200000);
    end
    for (int n = 0; n < 20; n++)
      for (int s = 0; s < SELECTORS; s++) begin
        expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
        if (n > 0 && n * SELECTORS + s < entry_log.size()
            && entry_log[n * SELECTORS + s].start < entry_log[(n - 1) * SELECTORS + s].start) wraps++;
      end
    check(wraps >= 6, $sformatf("only %0d wraps of the ring", wraps));
    end_test($sformatf(", %0d ring wraps", wraps));
  endtask

  // Level-1 ID wrap, with a NEWER frame across it
  task automatic test_l1id_wrap();
    logic [23:0] id;
    begin_test("l1id_wrap");
    next_l1id = 24'hFFFFFB;
    for (int n = 0; n < 4; n++) begin
      void'(normal_event());
      step(150);
    end
    id = next_l1id;
    push_accept(id);
    push_accept(id + 1);
    void'(send(0, id + 1, 8, 0, 0));
    void'(send(1, id, 8, 0, 60));
    send_normal(1, id);
    step(300);
    void'(send(1, id + 1, 8, 0, 0));
    send_normal(1, id + 1);
    next_l1id += 2;
    step(300);
    for (int n = 0; n < 4; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();
    check(id == 24'hFFFFFF, "wrap test lost its IDs");
    expect_entry(4, 0, 1, OUTCOME_NEWER, OUTCOME_GOOD);
    expect_entry(5, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    for (int n = 0; n < 10; n++) expect_entry(n, 1, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    end_test();
  endtask

  // Per-bit skew on the commit pointer's Gray code
  task automatic test_gray_skew();
    begin_test("gray_skew");
    next_l1id = 24'h00C000;
    gray_skew = 1'b1;
    follower_pause = 1'b1;
    skew_timeout = 3'd7;
    offer_slack = 2000;
    for (int n = 0; n < 24; n++) begin
      logic [23:0] id = take_id();
      push_accept(id);
      for (int s = 0; s < SELECTORS; s++)
        case (n % 4)
          0: send_link(s, id, 120, 0, 30);
          1: send_link(s, id, 2, 0, 0);
          default: begin
            void'(send(2 * s + n % 2, id, 100, 0, 0));
            void'(send(2 * s + 1 - n % 2, id, 4, 0, 0));
          end
        endcase
      step($urandom_range(0, 200));
    end
    wait_idle(200000);
    for (int n = 0; n < 24; n++)
      for (int s = 0; s < SELECTORS; s++) expect_entry(n, s, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    check(partial_cycles > 1000, $sformatf("a partly visible frame seen in only %0d cycles", partial_cycles));
    end_test($sformatf(", %0d ring cycles with a partly visible frame", partial_cycles));
  endtask

  // Router entry check on a skewed entry
  task automatic test_entry_id();
    logic [23:0] id;
    int          first_event;
    begin_test("entry_id");
    next_l1id = 24'h00D000;
    event_timeout_ticks = 8'd8;
    for (int n = 0; n < 3; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    // Selector 1 sees E + 1 for one event
    id = next_l1id;
    push_accept(id);
    push_accept(id + 1);
    next_l1id += 2;
    send_normal(0, id);
    for (int r = 2; r < 4; r++) begin
      frames[send(r, id, 8, 0, 0)].drainable = 1'b1;
      frames[send(r, id + 1, 8, 0, 0)].drainable = 1'b1;
    end
    first_event = events_taken;
    id_mismatch_expected = 1'b1;
    l1id_offset[1] = 24'd1;
    wait_for(first_event + 1);
    l1id_offset[1] = 24'd0;
    send_normal(0, id + 1);
    wait_idle();
    for (int n = 0; n < 3; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    check(id_mismatches == 1 && last_mismatch.event_low == 4'(id + 1),
          $sformatf("%0d entry check failures, last %s", id_mismatches, entry_text(last_mismatch)));
    expect_entry(3, 1, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(4, 1, -1, OUTCOME_LATE, OUTCOME_LATE);
    for (int n = 5; n < 8; n++) expect_entry(n, 1, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    end_test($sformatf(", skewed entry %s for event %h", entry_text(last_mismatch), id));
  endtask

  // Frame lost before H0 after an ECR
  task automatic test_lost_before_h0();
    logic [23:0] id;
    begin_test("lost_before_h0");
    next_l1id = 24'h000000;
    id = take_id();
    push_accept(id);
    void'(send(0, 24'h0, 10, F_LOST, 0, -1));
    void'(send(1, 24'h0, 10, F_LOST, 0, -1));
    void'(send(0, id, 8, 0, 20));
    void'(send(1, id, 8, 0, 60));
    send_normal(1, id);
    step(300);
    for (int n = 0; n < 3; n++) begin
      void'(normal_event());
      step(150);
    end
    wait_idle();

    // Repeat after the next ECR with lane B down
    ecr_count++;
    next_l1id = 24'h000000;
    aligned_level[1] = 1'b0;
    id = take_id();
    push_accept(id);
    void'(send(0, 24'h0, 10, F_LOST, 0, -1));
    void'(send(0, id, 8, 0, 20));
    send_normal(1, id);
    step(300);
    aligned_level[1] = 1'b1;
    void'(normal_event());
    wait_idle();

    // Check the kept frames and the skipped ones
    expect_entry(0, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(1, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    expect_entry(4, 0, 0, OUTCOME_GOOD, OUTCOME_DOWN);
    expect_entry(5, 0, 0, OUTCOME_GOOD, OUTCOME_GOOD);
    foreach (entry_log[k])
      if (k == 0 || k == 8)
        check(entry_log[k].clusters == 6 && entry_log[k].tracks == 2,
              $sformatf("event %0d kept as %s", k / SELECTORS, entry_text(entry_log[k])));
    check(rtl_count[0][0] == 0 && rtl_count[0][1] == 3,
          $sformatf("selector 0 skipped %0d stale and %0d damaged frames, wanted 0 and 3",
                    rtl_count[0][0], rtl_count[0][1]));
    end_test($sformatf(", %0d frames without an ID skipped", rtl_count[0][1]));
  endtask

  // Counterexample cases of the protocol models
  typedef struct {
    int          at;
    string       kind;
    int          copy;
    int          value;
    logic [23:0] id;
    int          clusters;
    int          tracks;
    int          flags;
  } case_step_t;

  function automatic int flag_bits(string list);
    int    flags = 0;
    string word = "";
    if (list == "-") return 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        case (word)
          "crc":       flags |= F_CRC;
          "code":      flags |= F_CODE;
          "size":      flags |= F_SIZE;
          "cut":       flags |= F_CUT;
          "lost":      flags |= F_LOST;
          "truncated": flags |= F_TRUNCATED;
          default:     return -1;
        endcase
        word = "";
      end else begin
        word = {word, list.substr(i, i)};
      end
    return flags;
  endfunction

  function automatic int count_bit(string name);
    string names [10] = '{"stale", "damaged", "crc", "size", "cut", "newer", "skew", "timeout",
                          "missing", "damaged_entry"};
    foreach (names[b]) if (names[b] == name) return b;
    return -1;
  endfunction

  function automatic int copy_index(string name);
    return name == "a" ? 0 : name == "b" ? 1 : -1;
  endfunction

  // Replay one case file on both selectors alike
  task automatic replay_case(string path);
    int            fd, count, at, value, nc, nt, line_number;
    int            tick_value = 64, skew_value = 5, event_value = 64, place_value = 20;
    int            run_length = -1, first;
    string         line, word, kind, text, copy_name, flags_text, name, problem;
    logic [23:0]   id;
    case_step_t    steps [$];
    case_step_t    item;
    logic [23:0]   expect_id [$];
    string         expect_kept [$], expect_a [$], expect_b [$];
    bit            expect_spoiled [$];
    int            count_kind [$], count_value [$], release_copy [$], release_value [$];

    name = path;
    problem = "";
    fd = $fopen(path, "r");
    if (fd == 0) problem = "cannot open the file";
    line_number = 0;
    while (fd != 0 && !$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      word = "";
      void'($sscanf(line, "%s", word));
      if (word == "case") begin
        void'($sscanf(line, "case %s", name));
      end else if (word == "tick" || word == "skew" || word == "event" || word == "place"
                   || word == "run") begin
        if ($sscanf(line, "%s %d", word, value) != 2) problem = $sformatf("line %0d: %s", line_number, line);
        case (word)
          "tick":  tick_value = value;
          "skew":  skew_value = value;
          "event": event_value = value;
          "place": place_value = value;
          default: run_length = value;
        endcase
      end else if (word == "expect") begin
        count = $sscanf(line, "expect %h %s %s %s", id, copy_name, kind, word);
        text = line.len() > 8 ? line.substr(line.len() - 8, line.len() - 1) : "";
        if (count != 4 || (word == "spoiled"))
          problem = $sformatf("line %0d: %s", line_number, line);
        expect_id.push_back(id);
        expect_kept.push_back(copy_name);
        expect_a.push_back(kind);
        expect_b.push_back(word);
        expect_spoiled.push_back(text == " spoiled");
      end else if (word == "count") begin
        if ($sscanf(line, "count %s %d", kind, value) != 2 || count_bit(kind) < 0)
          problem = $sformatf("line %0d: %s", line_number, line);
        count_kind.push_back(count_bit(kind));
        count_value.push_back(value);
      end else if (word == "release") begin
        if ($sscanf(line, "release %s %d", copy_name, value) != 2 || copy_index(copy_name) < 0)
          problem = $sformatf("line %0d: %s", line_number, line);
        release_copy.push_back(copy_index(copy_name));
        release_value.push_back(value);
      end else if ($sscanf(line, "%d %s", at, kind) == 2) begin
        item.at = at;
        item.kind = kind;
        item.copy = 0;
        item.value = 0;
        item.id = '0;
        item.clusters = 0;
        item.tracks = 0;
        item.flags = 0;
        count = 0;
        case (kind)
          "accept": count = $sscanf(line, "%d %s %h", at, kind, item.id) == 3;
          "frame": begin
            count = $sscanf(line, "%d %s %s %h %d %d %s", at, kind, copy_name, item.id, nc, nt,
                            flags_text) == 7;
            item.copy = copy_index(copy_name);
            item.clusters = nc;
            item.tracks = nt;
            item.flags = flag_bits(flags_text);
            count = count && item.copy >= 0 && item.flags >= 0;
          end
          "follower", "mask", "aligned", "clear": begin
            count = $sscanf(line, "%d %s %s %d", at, kind, copy_name, item.value) == 4;
            item.copy = copy_index(copy_name);
            count = count && item.copy >= 0;
          end
          "resync": count = $sscanf(line, "%d %s %d", at, kind, item.value) == 3;
          default: count = 0;
        endcase
        if (!count) problem = $sformatf("line %0d: %s", line_number, line);
        steps.push_back(item);
      end else begin
        problem = $sformatf("line %0d: %s", line_number, line);
      end
    end
    if (fd != 0) $fclose(fd);
    if (problem == "" && run_length < 0) problem = "no run line";
    if (problem == "" && tick_value != TICK)
      problem = $sformatf("tick %0d, and the bench is built with %0d", tick_value, TICK);

    begin_test({"case ", name});
    if (problem != "") begin
      error($sformatf("%s: %s", path, problem));
      end_test();
      return;
    end
    skew_timeout = 3'(skew_value);
    event_timeout_ticks = 8'(event_value);
    router_place = place_value;
    router_gap = 0;
    router_delay = 0;
    reference_on = 1'b0;
    spoil_log.delete();

    // Apply each line in its cycle, counted from the first cycle after reset
    first = cycle + 1;
    for (int c = 0; c < run_length; c++) begin
      step();
      while (cycle < first + c) step();
      foreach (steps[i]) begin
        if (steps[i].at != c) continue;
        for (int s = 0; s < SELECTORS; s++) begin
          int r = 2 * s + steps[i].copy;
          case (steps[i].kind)
            "accept":   if (s == 0) push_accept(steps[i].id);
            "frame": begin
              int f = send(r, steps[i].id, steps[i].clusters + steps[i].tracks, steps[i].flags, 0);
              frames[f].set_clusters = steps[i].clusters;
              frames[f].set_tracks = steps[i].tracks;
              lane_service(r);
            end
            "follower": follower_rate[r] = steps[i].value;
            "mask":     mask_level[r] = steps[i].value != 0;
            "aligned":  aligned_level[r] = steps[i].value != 0;
            "clear":    clear_level[r] = steps[i].value != 0;
            "resync":   resync = steps[i].value != 0;
            default: ;
          endcase
        end
      end
    end
    step();

    // Entries, counts and release pointers of both selectors
    check(events_taken == expect_id.size(),
          $sformatf("%0d entries taken, the case expects %0d", events_taken, expect_id.size()));
    foreach (expect_id[k])
      for (int s = 0; s < SELECTORS; s++) begin
        commit_entry_t e;
        int            index = k * SELECTORS + s;
        int            kept = copy_index(expect_kept[k]);
        if (index >= entry_log.size()) break;
        e = entry_log[index];
        check(e.event_low == expect_id[k][3:0] && e.missing == (kept < 0)
              && (kept < 0 || e.copy == kept[0]) && outcome_name(e.outcome_a) == expect_a[k]
              && outcome_name(e.outcome_b) == expect_b[k] && spoil_log[index] == expect_spoiled[k],
              $sformatf("selector %0d entry %0d is %s, spoiled %0d, expected %h %s %s %s, spoiled %0d",
                        s, k, entry_text(e), spoil_log[index], expect_id[k], expect_kept[k],
                        expect_a[k], expect_b[k], expect_spoiled[k]));
      end
    foreach (count_kind[i])
      for (int s = 0; s < SELECTORS; s++)
        check(rtl_count[s][count_kind[i]] == count_value[i],
              $sformatf("selector %0d count_pulse[%0d] pulsed %0d times, the case expects %0d", s,
                        count_kind[i], rtl_count[s][count_kind[i]], count_value[i]));
    foreach (release_copy[i])
      for (int s = 0; s < SELECTORS; s++)
        check(int'(ring_release[s][release_copy[i]]) == release_value[i],
              $sformatf("selector %0d ring_release[%0d] is %0d, the case expects %0d", s,
                        release_copy[i], ring_release[s][release_copy[i]], release_value[i]));
    end_test(reference_notes > 0 ? $sformatf(", %0d notes from the reference", reference_notes) : "");
  endtask

  task automatic test_cases();
    int    fd;
    string path;
    int    count = 0;
    fd = 0;
    if (case_list != "") fd = $fopen(case_list, "r");
    while (fd != 0 && !$feof(fd)) begin
      path = "";
      if ($fgets(path, fd) == 0) break;
      while (path.len() > 0 && path.getc(path.len() - 1) == "\n") path = path.substr(0, path.len() - 2);
      if (path.len() == 0) continue;
      replay_case(path);
      count++;
    end
    if (fd != 0) $fclose(fd);
    if (count == 0) begin
      begin_test("cases");
      error($sformatf("no case file listed in '%s'", case_list));
      end_test();
    end
  endtask

  // Run the selected tests
  initial begin
    if (!$value$plusargs("tests=%s", selected)) selected = "";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("case_list=%s", case_list)) case_list = "";
    if (plant != "") $display("tb_select: planted fault %s in the bench's view", plant);

    ring_columns = ecc_pkg::column_table(6);
    newest_l1id = '0;
    cycle = 0;
    head_serial = -1;
    resync_end = -100;
    resync_start = -100;
    prev_take = -100;
    valid_since = -1;
    last_tick = -1;
    elapsed_first_timeout = -1;
    router_open_after = 0;
    for (int s = 0; s < SELECTORS; s++) l1id_offset[s] = '0;
    for (int r = 0; r < RINGS; r++) begin
      aligned_level[r] = 1'b1;
      mask_level[r] = 1'b0;
      clear_level[r] = 1'b0;
      raddr_stage[r] = '0;

      // Unwritten entries hold uncorrectable words
      for (int a = 0; a < RING_DEPTH; a++) begin
        ring_mem[r][a] = codeword(26'(a)) ^ 32'h0000_0003;
        ring_expect[r][a] = '0;
        ring_fault[r][a] = 2;
      end
    end
    test_name = "setup";
    if (ecc_pkg::check_width(RING_WORD_BITS) != 6) error("ring words do not take 6 check bits");
    step(4);

    if (wanted("both_good")) test_both_good();
    if (wanted("skew_inside")) test_skew_inside();
    if (wanted("skew_beyond")) test_skew_beyond();
    if (wanted("event_timeout")) test_event_timeout();
    if (wanted("damaged_one")) test_damaged_one();
    if (wanted("damaged_both")) test_damaged_both();
    if (wanted("damaged_id")) test_damaged_id();
    if (wanted("newer")) test_newer();
    if (wanted("stale")) test_stale();
    if (wanted("pre_ecr")) test_pre_ecr();
    if (wanted("lane_down")) test_lane_down();
    if (wanted("both_down_masked")) test_both_down_masked();
    if (wanted("mask_candidate")) test_mask_candidate();
    if (wanted("resync")) test_resync();
    if (wanted("link_reset")) test_link_reset();
    if (wanted("ring_clear")) test_ring_clear();
    if (wanted("router_priority")) test_router_priority();
    if (wanted("ram_errors")) test_ram_errors();
    if (wanted("largest_frames")) test_largest_frames();
    if (wanted("l1id_wrap")) test_l1id_wrap();
    if (wanted("gray_skew")) test_gray_skew();
    if (wanted("entry_id")) test_entry_id();
    if (wanted("lost_before_h0")) test_lost_before_h0();
    if (case_list != "" && wanted("cases")) test_cases();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
