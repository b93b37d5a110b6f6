// Link selector testbench

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
module tb_select;
  import pf_pkg::*;

  parameter int READ_LATENCY = 3;
  localparam int LINK = 5;
  localparam int KEPT_WORDS = 3 + 2 * MAX_FRAME_OBJECTS;

  // Copy faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ABSENT = 1;
  localparam int FAULT_CRC = 2;
  localparam int FAULT_CUT = 3;
  localparam int FAULT_SIZE = 4;
  localparam int FAULT_COUNT = 5;
  localparam int FAULT_LINK = 6;
  localparam int FAULT_FOREIGN = 7;

  // Flag bits in the order of the case files
  localparam int F_TRUNCATED = 32;
  localparam int F_A = 16;
  localparam int F_B = 8;
  localparam int F_L1ID = 4;
  localparam int F_SIZE = 2;
  localparam int F_CRC = 1;

  // Counter indices
  localparam int C_COMMITTED = 0;
  localparam int C_MISSING = 1;
  localparam int C_LATE = 2;
  localparam int C_MISMATCH = 3;
  localparam int C_OVERFLOW = 4;
  localparam int C_DISCARDED = 5;

  // Results
  int    now;
  int    passed, failed, errors, checks;
  string test_name;
  string selected;
  int    expect_latency;

  function automatic void error(string what);
    errors++;
    if (errors <= 4) $display("tb_select: %s: %s (cycle %0d)", test_name, what, now);
    if (errors == 5) $display("tb_select: %s: further errors not shown", test_name);
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) error(what);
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

  function automatic void begin_test(string name);
    test_name = name;
    errors = 0;
    checks = 0;
    $display("tb_select: %s ...", name);
  endfunction

  function automatic void end_test(string note);
    if (checks == 0) error("no check ran");
    if (errors == 0) begin
      passed++;
      $display("tb_select: %s pass, %0d checks%s", test_name, checks, note);
    end else begin
      failed++;
      $display("tb_select: %s FAIL, %0d of %0d checks wrong%s", test_name, errors, checks, note);
    end
  endfunction

  // Clock and device
  logic clk = 1'b0;

  always #7 clk = ~clk;

  logic [2:0]       rst_tmr;
  logic             rst;
  logic [15:0]      frame_timeout;
  logic             resync;
  logic             accept_strobe;
  accept_desc_t     accept_desc;
  logic             a_rd_en, b_rd_en;
  logic [25:0]      a_word, b_word;
  logic             a_valid, b_valid, a_aligned, b_aligned, a_mask, b_mask;
  logic             entry_valid, entry_ready;
  commit_entry_t    entry;
  logic             rd_req, rd_copy;
  logic [9:0]       rd_addr;
  logic [25:0]      rd_data;
  logic             rd_double;
  logic             release_event;
  logic             busy_level;
  logic [5:0][15:0] counters;
  logic             ram_single, ram_double;

  logic [15:0]      link_cycle, link_cycle_next;

  // Count link cycles as the top does for every selector
  always_ff @(posedge clk or posedge rst)
    if (rst) link_cycle <= '0;
    else     link_cycle <= link_cycle_next;

  assign link_cycle_next = link_cycle + 16'd1;

  // Step each accept from the one before it as the top does for every selector
  logic [5:0]  accept_step;
  logic        accept_jump, accept_step_parity;
  logic [23:0] last_l1id, step_full;
  logic [7:0]  last_ecr;
  logic        last_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      {last_l1id, last_ecr, last_parity} <= '0;
    else if (accept_strobe)
      {last_l1id, last_ecr, last_parity} <= {accept_desc.l1id, accept_desc.ecr_count,
                                             ^{accept_desc.l1id, accept_desc.ecr_count}};

  assign step_full = accept_desc.l1id - last_l1id;
  assign accept_step = step_full[5:0];
  assign accept_jump = accept_desc.ecr_count != last_ecr
                       || (step_full[23:5] != '0 && step_full[23:5] != '1);
  assign accept_step_parity = ^{accept_jump, accept_step} ^ ^{last_l1id, last_ecr, last_parity};

  logic accept_parity;

  assign accept_parity = ^{accept_desc.l1id, link_cycle};

  link_selector #(.LINK(LINK), .READ_LATENCY(READ_LATENCY)) dut (.*);

  // Fill of one copy, the only internal value the bench reads
  function automatic int fill_of(int c);
    return int'(11'(dut.copy_q[c].speculative - dut.copy_q[c].released));
  endfunction

  // Random numbers, independent of the simulator
  int unsigned seed_state;

  function automatic int unsigned rnd();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // CRC-16, polynomial 0x1021, initial 0xFFFF, no reflection
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
    crc ^= {value, 8'h00};
    for (int k = 0; k < 8; k++) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    return crc;
  endfunction

  // Lanes, plans and the monitor
  typedef struct {
    int          cycle;
    logic [25:0] word;
  } timed_word_t;

  typedef struct {
    int cycle;
    int lane;
    bit is_mask;
    bit value;
  } timed_level_t;

  typedef struct {
    int index;
    int words;
    bit open;
  } frame_log_t;

  logic [25:0]  lane_fifo [2][$];
  timed_word_t  lane_plan [2][$];
  timed_level_t level_plan [$];
  int           lane_free [2];
  logic [25:0]  history [2][$];
  int           open_sof [2];
  int           frame_at [longint];
  frame_log_t   frame_log [2][$];
  bit           pop [2];

  // Router side
  typedef struct {
    bit          copy;
    logic [9:0]  addr;
    logic [25:0] data;
  } read_t;

  read_t         reads [$];
  int            event_reads [$];
  bit            exp_valid [8];
  logic [25:0]   exp_data [8];
  bit            exp_copy [8];
  logic [9:0]    exp_addr [8];
  bit            auto_release, random_reads, router_hold;
  int            hold_mode, read_percent, ready_percent, release_percent;
  int            released_events;
  commit_entry_t taken [$];
  int            taken_cycle [$];
  bit            in_reset;
  int            reset_rd_en, reset_entries;

  // Stream plans
  typedef struct {
    int gap_before;
    int nc, nt;
    int fault [2];
    int delay [2];
    int cut_at [2];
    int lock_hold [2];
    int exp_missing;
    int exp_copy;
    int exp_flags;
    int max_latency;
    int exact_latency;
  } plan_t;

  plan_t      plans [$];
  int         issue_cycle [$];
  bit         stream_mode, fill_check;
  int         id_base, ecr_value, next_event, next_slot, expect_next;
  int         react_limit, react_left, skipped, busy_cycles, busy_first, max_fill [2];
  int         gap_min, gap_max, skip_cycle;
  bit         busy_seen;
  int         next_start [2];
  logic [9:0] last_start [2];

  function automatic plan_t good_plan(int gap_before, int nc, int nt, int delay_a, int delay_b);
    plan_t p;
    p.gap_before = gap_before;
    p.nc = nc;
    p.nt = nt;
    p.fault[0] = FAULT_NONE;
    p.fault[1] = FAULT_NONE;
    p.delay[0] = delay_a;
    p.delay[1] = delay_b;
    p.cut_at[0] = 0;
    p.cut_at[1] = 0;
    p.lock_hold[0] = 0;
    p.lock_hold[1] = 0;
    p.exp_missing = 0;
    p.exp_copy = -1;
    p.exp_flags = 0;
    p.max_latency = -1;
    p.exact_latency = -1;
    return p;
  endfunction

  // Frame words
  logic [25:0] base_frame [$];
  logic [25:0] copy_frame [$];

  function automatic logic [23:0] trailer(logic [25:0] words [$]);
    logic [15:0] crc = 16'hffff;
    foreach (words[w])
      for (int b = 2; b >= 0; b--) crc = crc_byte(crc, words[w][8*b +: 8]);
    return {8'(words.size() + 1), crc};
  endfunction

  function automatic logic [47:0] make_object(bit is_track);
    logic [9:0] eta = 10'(range(-407, 407));
    logic [9:0] phi = 10'(LINK * 64 + range(0, 63));
    return {is_track, 3'(rnd()), 1'(rnd()), 3'b000, 16'(rnd()), 4'h0, eta, phi};
  endfunction

  function automatic void build_base(int id, int nc, int nt);
    base_frame = {};
    base_frame.push_back({TAG_SOF, 24'(id)});
    base_frame.push_back({TAG_DATA, 4'(LINK), 12'(rnd()), FRAME_FORMAT});
    base_frame.push_back({TAG_DATA, 8'h00, 8'(nc), 8'(nt)});
    for (int o = 0; o < nc + nt; o++) begin
      logic [47:0] object = make_object(o >= nc);
      base_frame.push_back({TAG_DATA, object[47:24]});
      base_frame.push_back({TAG_DATA, object[23:0]});
    end
    base_frame.push_back({TAG_EOF_GOOD, trailer(base_frame)});
  endfunction

  function automatic void apply_fault(int fault, int cut_at);
    int last;
    logic [25:0] body [$];

    copy_frame = base_frame;
    last = copy_frame.size() - 1;
    body = copy_frame[0:last-1];
    case (fault)
      FAULT_CRC: copy_frame[last] = {TAG_EOF_BAD, copy_frame[last][23:0] ^ 24'h000001};
      FAULT_CUT: begin
        copy_frame = copy_frame[0:cut_at-1];
        copy_frame.push_back({TAG_EOF_BAD, 24'h0});
      end
      FAULT_SIZE: begin
        copy_frame = body[0:last-3];
        copy_frame.push_back({TAG_EOF_GOOD, trailer(copy_frame)});
      end
      FAULT_COUNT: copy_frame[last][23:16] = copy_frame[last][23:16] + 8'd1;
      FAULT_LINK: begin
        body[1][23:20] = 4'(LINK ^ 1);
        copy_frame = body;
        copy_frame.push_back({TAG_EOF_GOOD, trailer(body)});
      end
      FAULT_FOREIGN: begin
        body[0][23:0] = body[0][23:0] + 24'h000100;
        copy_frame = body;
        copy_frame.push_back({TAG_EOF_GOOD, trailer(body)});
      end
      default: ;
    endcase
  endfunction

  // Put the copy's words on its lane, paced like the link
  function automatic void schedule(int c, int delay, int lock_hold);
    int at = now + delay > lane_free[c] ? now + delay : lane_free[c];
    int last = at;

    foreach (copy_frame[i]) begin
      timed_word_t item;
      item.cycle = at;
      item.word = copy_frame[i];
      lane_plan[c].push_back(item);
      last = at;
      at += range(gap_min, gap_max);
    end
    if (lock_hold > 0) begin
      timed_level_t down, up;
      down.cycle = last;
      down.lane = c;
      down.is_mask = 1'b0;
      down.value = 1'b0;
      up = down;
      up.cycle = last + lock_hold;
      up.value = 1'b1;
      level_plan.push_back(down);
      level_plan.push_back(up);
      lane_free[c] = last + lock_hold;
    end else begin
      lane_free[c] = last + 2 * gap_max + 1;
    end
  endfunction

  function automatic void set_level(int c, bit is_mask, bit value);
    if (is_mask && c == 0) a_mask = value;
    if (is_mask && c == 1) b_mask = value;
    if (!is_mask && c == 0) a_aligned = value;
    if (!is_mask && c == 1) b_aligned = value;
  endfunction

  function automatic void plan_level(int cycle, int c, bit is_mask, bit value);
    timed_level_t item;
    item.cycle = cycle;
    item.lane = c;
    item.is_mask = is_mask;
    item.value = value;
    level_plan.push_back(item);
  endfunction

  // Issue one accept and send its frames
  function automatic void issue(int n);
    plan_t p = plans[n];
    int id = (id_base + n) & 24'hffffff;

    accept_strobe = 1'b1;
    accept_desc = '0;
    accept_desc.l1id = 24'(id);
    accept_desc.ecr_count = 8'(ecr_value);
    accept_desc.bcid = 12'(rnd());
    issue_cycle.push_back(now);
    build_base(id, p.nc, p.nt);
    for (int c = 0; c < 2; c++)
      if (p.fault[c] != FAULT_ABSENT) begin
        apply_fault(p.fault[c], p.cut_at[c]);
        schedule(c, p.delay[c], p.lock_hold[c]);
      end
  endfunction

  // Bench state between tests
  function automatic void clear_bench();
    for (int c = 0; c < 2; c++) begin
      lane_fifo[c] = {};
      lane_plan[c] = {};
      history[c] = {};
      frame_log[c] = {};
      open_sof[c] = -1;
      lane_free[c] = 0;
      next_start[c] = 0;
      max_fill[c] = 0;
      pop[c] = 1'b0;
    end
    level_plan = {};
    frame_at.delete();
    reads = {};
    event_reads = {};
    for (int i = 0; i < 8; i++) exp_valid[i] = 1'b0;
    taken = {};
    taken_cycle = {};
    plans = {};
    issue_cycle = {};
    auto_release = 1'b1;
    random_reads = 1'b1;
    router_hold = 1'b0;
    hold_mode = 0;
    read_percent = 100;
    ready_percent = 100;
    release_percent = 100;
    released_events = 0;
    stream_mode = 1'b0;
    fill_check = 1'b0;
    id_base = 0;
    ecr_value = 0;
    next_event = 0;
    next_slot = 0;
    expect_next = 0;
    react_limit = 0;
    react_left = 0;
    skipped = 0;
    skip_cycle = -1;
    busy_cycles = 0;
    busy_first = -1;
    busy_seen = 1'b0;
    gap_min = 4;
    gap_max = 5;
    reset_rd_en = 0;
    reset_entries = 0;
  endfunction

  function automatic void idle_inputs();
    accept_strobe = 1'b0;
    accept_desc = '0;
    a_valid = 1'b0;
    b_valid = 1'b0;
    a_word = '0;
    b_word = '0;
    a_aligned = 1'b1;
    b_aligned = 1'b1;
    a_mask = 1'b0;
    b_mask = 1'b0;
    resync = 1'b0;
    entry_ready = 1'b1;
    rd_req = 1'b0;
    rd_copy = 1'b0;
    rd_addr = '0;
    release_event = 1'b0;
  endfunction

  // Reset, then leave the bench just after the edge that starts cycle 0
  task automatic reset_dut(int timeout);
    idle_inputs();
    clear_bench();
    frame_timeout = 16'(timeout);
    rst_tmr = 3'b111;
    rst = 1'b1;
    in_reset = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_tmr = 3'b000;
    rst = 1'b0;
    in_reset = 1'b0;
    now = 0;
  endtask

  // Entries
  function automatic int flags_of(commit_entry_t e);
    return {e.truncated, e.copy_a_failed, e.copy_b_failed, e.l1id_error, e.size_error, e.crc_error};
  endfunction

  function automatic string flag_text(int flags);
    string names [6] = '{"truncated", "a_failed", "b_failed", "l1id", "size", "crc"};
    string text = "";
    for (int i = 0; i < 6; i++)
      if (flags[5 - i]) text = text == "" ? names[i] : {text, " ", names[i]};
    return text == "" ? "-" : text;
  endfunction

  function automatic string entry_text(commit_entry_t e);
    if (e.missing)
      return $sformatf("missing %06h %s (copy %0d start %0d nc %0d nt %0d)", e.l1id,
                       flag_text(flags_of(e)), e.copy, e.start, e.clusters, e.tracks);
    return $sformatf("commit %06h %s %0d %0d %0d %s", e.l1id, e.copy ? "b" : "a", e.start,
                     e.clusters, e.tracks, flag_text(flags_of(e)));
  endfunction

  // Queue reads of every stored word of a committed event
  function automatic void queue_reads(commit_entry_t e);
    longint key = {32'(e.copy), 8'h00, e.l1id};
    int kept = 3 + 2 * (int'(e.clusters) + int'(e.tracks));
    int first;
    read_t batch [$];

    if (!frame_at.exists(key)) begin
      error($sformatf("%s names a frame that lane %s never ended good", entry_text(e),
                      e.copy ? "b" : "a"));
      event_reads.push_back(0);
      return;
    end
    first = frame_at[key];
    for (int i = 0; i < kept; i++) begin
      read_t item;
      item.copy = e.copy;
      item.addr = 10'(int'(e.start) + i);
      item.data = history[e.copy][first + i];
      batch.push_back(item);
    end
    if (random_reads)
      for (int i = batch.size() - 1; i > 0; i--) begin
        int j = range(0, i);
        read_t swap = batch[i];
        batch[i] = batch[j];
        batch[j] = swap;
      end
    foreach (batch[i]) reads.push_back(batch[i]);
    event_reads.push_back(kept);
  endfunction

  function automatic void check_stream_entry(commit_entry_t e);
    int n = int'(24'(e.l1id - 24'(id_base)));
    plan_t p;
    int kept_nc, kept_nt, latency;

    if (n != expect_next || n >= plans.size()) begin
      error($sformatf("%s out of order, expected ID %06h", entry_text(e),
                      24'(id_base + expect_next)));
      expect_next = n + 1;
      return;
    end
    expect_next = n + 1;
    p = plans[n];
    latency = now - issue_cycle[n];
    check(e.missing == 1'(p.exp_missing),
          $sformatf("%s, expected %s", entry_text(e), p.exp_missing ? "missing" : "a commit"));
    check(flags_of(e) == p.exp_flags,
          $sformatf("%s, expected flags %s", entry_text(e), flag_text(p.exp_flags)));
    if (p.max_latency >= 0)
      check(latency <= p.max_latency,
            $sformatf("%s first offered %0d cycles after its accept, limit %0d", entry_text(e),
                      latency, p.max_latency));
    if (p.exact_latency >= 0)
      check(latency == p.exact_latency,
            $sformatf("%s first offered %0d cycles after its accept, expected %0d",
                      entry_text(e), latency, p.exact_latency));
    if (e.missing) begin
      check(e.copy == 1'b0 && e.start == '0 && e.clusters == '0 && e.tracks == '0,
            $sformatf("%s carries a copy, start or count", entry_text(e)));
      return;
    end
    if (p.exp_copy >= 0)
      check(e.copy == 1'(p.exp_copy),
            $sformatf("%s, expected copy %s", entry_text(e), p.exp_copy ? "b" : "a"));
    kept_nc = p.nc > MAX_FRAME_OBJECTS ? MAX_FRAME_OBJECTS : p.nc;
    kept_nt = p.nt > MAX_FRAME_OBJECTS - kept_nc ? MAX_FRAME_OBJECTS - kept_nc : p.nt;
    check(int'(e.clusters) == kept_nc && int'(e.tracks) == kept_nt,
          $sformatf("%s, expected counts %0d %0d", entry_text(e), kept_nc, kept_nt));

    // Rolled-back words take no space, so each copy's events are contiguous
    check(int'(e.start) == next_start[e.copy],
          $sformatf("%s, expected start %0d after the copy's previous event", entry_text(e),
                    next_start[e.copy]));
    next_start[e.copy] = (int'(e.start) + 3 + 2 * (kept_nc + kept_nt)) % EVENT_FIFO_DEPTH;
  endfunction

  function automatic void take_entry(commit_entry_t e);
    taken.push_back(e);
    taken_cycle.push_back(now);
    if (stream_mode) check_stream_entry(e);
    if (e.missing) event_reads.push_back(0);
    else queue_reads(e);
  endfunction

  // Router side inputs of one cycle
  function automatic void router_drive();
    int slot = now % 8;

    rd_req = 1'b0;
    exp_valid[slot] = 1'b0;
    if (auto_release && !router_hold && event_reads.size() != 0 && event_reads[0] == 0
        && range(1, 100) <= release_percent) begin
      release_event = 1'b1;
      void'(event_reads.pop_front());
    end
    if (reads.size() != 0 && range(1, 100) <= read_percent) begin
      read_t item = reads.pop_front();
      rd_req = 1'b1;
      rd_copy = item.copy;
      rd_addr = item.addr;
      exp_valid[slot] = 1'b1;
      exp_data[slot] = item.data;
      exp_copy[slot] = item.copy;
      exp_addr[slot] = item.addr;
    end
    entry_ready = ready_percent >= 100 || range(1, 100) <= ready_percent;
  endfunction

  // Words of frames the bench still allows a copy to hold
  function automatic int fill_bound(int c);
    int bound = 0;
    foreach (frame_log[c][i])
      if (frame_log[c][i].index >= released_events) bound += frame_log[c][i].words;
    return bound;
  endfunction

  function automatic void sample();
    int slot = (now - expect_latency) % 8;

    pop[0] = a_rd_en && a_valid;
    pop[1] = b_rd_en && b_valid;
    if (in_reset) begin
      if (a_rd_en || b_rd_en) reset_rd_en++;
      if (entry_valid) reset_entries++;
      return;
    end
    if (entry_valid && entry_ready) take_entry(entry);
    if (now >= expect_latency && exp_valid[slot]) begin
      checks++;
      if (rd_data != exp_data[slot] || rd_double) begin
        string note = rd_double ? " uncorrectable" : "";
        error($sformatf("copy %s address %0d read %07h%s, stored word %07h",
                        exp_copy[slot] ? "b" : "a", exp_addr[slot], rd_data, note,
                        exp_data[slot]));
      end
      exp_valid[slot] = 1'b0;
      foreach (event_reads[i])
        if (event_reads[i] > 0) begin
          event_reads[i]--;
          break;
        end
    end
    busy_seen = busy_level;
    if (busy_level) begin
      busy_cycles++;
      if (busy_first < 0) busy_first = now;
    end
    for (int c = 0; c < 2; c++) begin
      int fill = fill_of(c);
      if (fill > max_fill[c]) max_fill[c] = fill;
      if (fill_check) checks++;
      if (fill_check && fill > fill_bound(c))
        error($sformatf("copy %s holds %0d words with %0d events released, at most %0d expected",
                        c ? "b" : "a", fill, released_events, fill_bound(c)));
    end
  endfunction

  // Record what the selector read from a lane
  function automatic void monitor(int c, logic [25:0] word);
    history[c].push_back(word);
    case (word[25:24])
      TAG_SOF: begin
        frame_log_t item;
        open_sof[c] = history[c].size() - 1;
        item.index = int'(24'(word[23:0] - 24'(id_base)));
        item.words = 1;
        item.open = 1'b1;
        frame_log[c].push_back(item);
      end
      TAG_DATA:
        if (open_sof[c] >= 0 && frame_log[c].size() != 0
            && frame_log[c][frame_log[c].size() - 1].words < KEPT_WORDS)
          frame_log[c][frame_log[c].size() - 1].words++;
      default: begin
        if (word[25:24] == TAG_EOF_GOOD && open_sof[c] >= 0)
          frame_at[{32'(c), 8'h00, history[c][open_sof[c]][23:0]}] = open_sof[c];
        open_sof[c] = -1;
        if (frame_log[c].size() != 0) frame_log[c][frame_log[c].size() - 1].open = 1'b0;
      end
    endcase
    while (frame_log[c].size() != 0 && !frame_log[c][0].open
           && frame_log[c][0].index < released_events)
      void'(frame_log[c].pop_front());
  endfunction

  // Trigger, lanes and levels of one stream cycle
  function automatic void stream_inputs();
    if (!busy_seen) react_left = react_limit;
    if (next_event < plans.size() && now >= next_slot) begin
      if (!busy_seen || react_left > 0) begin
        if (busy_seen) react_left--;
        issue(next_event);
        next_event++;
        if (next_event < plans.size()) next_slot = now + plans[next_event].gap_before;
      end else begin
        skipped++;
        next_slot = now + plans[next_event].gap_before;
      end
    end
    // Hold releases until the trigger has stopped and the selector has resolved what it can
    if (skipped == 1 && skip_cycle < 0) skip_cycle = now;
    if (hold_mode == 1 && skipped > 0 && (expect_next == next_event || now > skip_cycle + 3000)) begin
      router_hold = 1'b0;
      hold_mode = 0;
    end
  endfunction

  function automatic void lane_inputs();
    for (int c = 0; c < 2; c++)
      while (lane_plan[c].size() != 0 && lane_plan[c][0].cycle <= now) begin
        timed_word_t item = lane_plan[c].pop_front();
        lane_fifo[c].push_back(item.word);
      end
    for (int i = level_plan.size() - 1; i >= 0; i--)
      if (level_plan[i].cycle <= now) begin
        set_level(level_plan[i].lane, level_plan[i].is_mask, level_plan[i].value);
        level_plan.delete(i);
      end
  endfunction

  // One link clock cycle, entered and left just after a rising edge
  task automatic cycle();
    if (stream_mode) stream_inputs();
    lane_inputs();
    a_valid = lane_fifo[0].size() != 0;
    a_word = a_valid ? lane_fifo[0][0] : '0;
    b_valid = lane_fifo[1].size() != 0;
    b_word = b_valid ? lane_fifo[1][0] : '0;
    router_drive();
    #1;
    sample();
    @(posedge clk);
    #1;
    for (int c = 0; c < 2; c++)
      if (pop[c]) monitor(c, lane_fifo[c].pop_front());

    // Count a release only once the selector has taken it
    if (release_event && auto_release) released_events++;
    accept_strobe = 1'b0;
    release_event = 1'b0;
    now++;
  endtask

  // Run every cycle from one process, so that the cycle body is elaborated once
  event step_request, step_done;

  initial forever begin
    @(step_request);
    cycle();
    ->step_done;
  end

  task automatic step();
    ->step_request;
    @(step_done);
  endtask

  function automatic bit stream_done();
    return next_event == plans.size() && expect_next == plans.size() && event_reads.size() == 0
           && reads.size() == 0 && lane_plan[0].size() == 0 && lane_plan[1].size() == 0
           && lane_fifo[0].size() == 0 && lane_fifo[1].size() == 0;
  endfunction

  // Run a planned stream to its end and check what every stream must show
  task automatic run_stream(int limit);
    stream_mode = 1'b1;
    fill_check = 1'b1;
    if (next_event == 0) next_slot = plans.size() != 0 ? plans[0].gap_before : 0;
    while (!stream_done() && now < limit) step();
    repeat (20) step();
    if (!stream_done())
      error($sformatf("time-out after %0d cycles, %0d of %0d accepts issued, %0d resolved",
                      now, next_event, plans.size(), expect_next));
    for (int c = 0; c < 2; c++)
      check(fill_of(c) == 0, $sformatf("copy %s holds %0d words after the last release",
                                        c ? "b" : "a", fill_of(c)));
    check(counters[C_OVERFLOW] == 0,
          $sformatf("overflow counter %0d", counters[C_OVERFLOW]));
  endtask

  function automatic int expected_commits();
    int total = 0;
    foreach (plans[n]) if (!plans[n].exp_missing) total++;
    return total;
  endfunction

  function automatic void check_counters(int committed, int missing, int late, int mismatch,
                                         int discarded);
    string text = $sformatf("counters committed %0d missing %0d late %0d mismatch %0d overflow %0d discarded %0d",
                            counters[0], counters[1], counters[2], counters[3], counters[4],
                            counters[5]);
    check(counters[C_COMMITTED] == 16'(committed), $sformatf("%s, expected committed %0d", text, committed));
    check(counters[C_MISSING] == 16'(missing), $sformatf("%s, expected missing %0d", text, missing));
    if (late >= 0)
      check(counters[C_LATE] == 16'(late), $sformatf("%s, expected late %0d", text, late));
    else
      check(int'(counters[C_LATE]) + int'(counters[C_DISCARDED]) == -late,
            $sformatf("%s, expected late and discarded together %0d", text, -late));
    check(counters[C_MISMATCH] == 16'(mismatch), $sformatf("%s, expected mismatch %0d", text, mismatch));
    if (late >= 0)
      check(counters[C_DISCARDED] == 16'(discarded), $sformatf("%s, expected discarded %0d", text, discarded));
  endfunction

  // ----------------------------------------------------------------------------------------
  // Directed cases
  // ----------------------------------------------------------------------------------------

  typedef struct {
    int          cycle;
    string       kind;
    int          lane;
    int          value;
    logic [25:0] word;
  } case_event_t;

  typedef struct {
    bit          missing;
    logic [23:0] id;
    int          copy;
    int          start, nc, nt;
    int          flags;
  } case_expect_t;

  string tokens [$];

  function automatic void tokenize(string line);
    string part = "";
    tokens = {};
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (part != "") tokens.push_back(part);
        part = "";
      end else begin
        part = {part, $sformatf("%c", character)};
      end
    end
    if (part != "") tokens.push_back(part);
  endfunction

  function automatic bit is_number(string text, bit hex);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (!(character >= "0" && character <= "9")
          && !(hex && ((character >= "a" && character <= "f") || (character >= "A" && character <= "F"))))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int lane_index(string text);
    return text == "a" ? 0 : text == "b" ? 1 : -1;
  endfunction

  function automatic int flag_bits(int first);
    string names [6] = '{"truncated", "a_failed", "b_failed", "l1id", "size", "crc"};
    int bits = 0;
    int position = 0;
    if (tokens.size() == first + 1 && tokens[first] == "-") return 0;
    if (tokens.size() <= first) return -1;
    for (int i = first; i < tokens.size(); i++) begin
      while (position < 6 && names[position] != tokens[i]) position++;
      if (position == 6) return -1;
      bits |= 1 << (5 - position);
      position++;
    end
    return bits;
  endfunction

  function automatic int counter_index(string name);
    string names [6] = '{"committed", "missing", "late", "mismatch", "overflow", "discarded"};
    for (int i = 0; i < 6; i++) if (names[i] == name) return i;
    return -1;
  endfunction

  task automatic run_case(string path);
    int           fd, run_cycles, timeout, link;
    string        line, name;
    case_event_t  events [$];
    case_expect_t expects [$];
    int           counter_checks [$][2];
    int           line_number = 0;
    bit           parse_error = 1'b0;
    commit_entry_t seen [$];
    logic [5:0][15:0] counts_at_end;

    name = path;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path.getc(i) == "/") begin
        name = path.substr(i + 1, path.len() - 1);
        break;
      end
    begin_test({"case ", name});
    run_cycles = -1;
    timeout = -1;
    link = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      end_test("");
      return;
    end

    // Parse every line, and fail the case on any line it cannot read
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      tokenize(line);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;
      if (tokens[0] == "case" && tokens.size() == 2) continue;
      if (tokens[0] == "link" && tokens.size() == 2 && is_number(tokens[1], 0)) begin
        link = tokens[1].atoi();
        continue;
      end
      if (tokens[0] == "timeout" && tokens.size() == 2 && is_number(tokens[1], 0)) begin
        timeout = tokens[1].atoi();
        continue;
      end
      if (tokens[0] == "run" && tokens.size() == 2 && is_number(tokens[1], 0)) begin
        run_cycles = tokens[1].atoi();
        continue;
      end
      if (tokens[0] == "counter" && tokens.size() == 3 && counter_index(tokens[1]) >= 0
          && is_number(tokens[2], 0)) begin
        counter_checks.push_back('{counter_index(tokens[1]), tokens[2].atoi()});
        continue;
      end
      if (tokens[0] == "expect" && tokens.size() >= 8 && tokens[1] == "commit"
          && is_number(tokens[2], 1) && lane_index(tokens[3]) >= 0 && is_number(tokens[4], 0)
          && is_number(tokens[5], 0) && is_number(tokens[6], 0) && flag_bits(7) >= 0) begin
        case_expect_t item;
        item.missing = 1'b0;
        item.id = 24'(tokens[2].atohex());
        item.copy = lane_index(tokens[3]);
        item.start = tokens[4].atoi();
        item.nc = tokens[5].atoi();
        item.nt = tokens[6].atoi();
        item.flags = flag_bits(7);
        expects.push_back(item);
        continue;
      end
      if (tokens[0] == "expect" && tokens.size() >= 4 && tokens[1] == "missing"
          && is_number(tokens[2], 1) && flag_bits(3) >= 0) begin
        case_expect_t item;
        item.missing = 1'b1;
        item.id = 24'(tokens[2].atohex());
        item.copy = 0;
        item.start = 0;
        item.nc = 0;
        item.nt = 0;
        item.flags = flag_bits(3);
        expects.push_back(item);
        continue;
      end
      if (is_number(tokens[0], 0) && tokens.size() >= 2) begin
        case_event_t item;
        item.cycle = tokens[0].atoi();
        item.kind = tokens[1];
        item.lane = 0;
        item.value = 0;
        item.word = '0;
        if (tokens[1] == "accept" && tokens.size() == 4 && is_number(tokens[2], 1)
            && is_number(tokens[3], 1)) begin
          item.value = tokens[2].atohex();
          item.lane = tokens[3].atohex();
          events.push_back(item);
          continue;
        end
        if (lane_index(tokens[1]) >= 0 && tokens.size() == 4 && is_number(tokens[3], 1)) begin
          logic [1:0] tag;
          bit known = 1'b1;
          case (tokens[2])
            "sof": tag = TAG_SOF;
            "dat": tag = TAG_DATA;
            "eg": tag = TAG_EOF_GOOD;
            "eb": tag = TAG_EOF_BAD;
            default: known = 1'b0;
          endcase
          if (known) begin
            item.kind = "word";
            item.lane = lane_index(tokens[1]);
            item.word = {tag, 24'(tokens[3].atohex())};
            events.push_back(item);
            continue;
          end
        end
        if ((tokens[1] == "mask" || tokens[1] == "lock") && tokens.size() == 4
            && lane_index(tokens[2]) >= 0 && (tokens[3] == "0" || tokens[3] == "1")) begin
          item.lane = lane_index(tokens[2]);
          item.value = tokens[3].atoi();
          events.push_back(item);
          continue;
        end
        if (tokens[1] == "release" && tokens.size() == 2) begin
          events.push_back(item);
          continue;
        end
        if (tokens[1] == "resync" && tokens.size() == 3 && (tokens[2] == "0" || tokens[2] == "1")) begin
          item.value = tokens[2].atoi();
          events.push_back(item);
          continue;
        end
      end
      error($sformatf("line %0d not understood: %s", line_number, line));
      parse_error = 1'b1;
    end
    $fclose(fd);
    if (run_cycles < 0 || timeout < 0 || link < 0) begin
      error("the case lacks a run, timeout or link line");
      parse_error = 1'b1;
    end
    if (link >= 0 && link != LINK) begin
      error($sformatf("the case needs link %0d, the bench instantiates link %0d", link, LINK));
      parse_error = 1'b1;
    end
    if (parse_error) begin
      end_test("");
      return;
    end

    // Drive the case cycle by cycle
    reset_dut(timeout);
    auto_release = 1'b0;
    random_reads = 1'b0;
    for (int cycle_index = 0; cycle_index < run_cycles; cycle_index++) begin
      foreach (events[i])
        if (events[i].cycle == cycle_index)
          case (events[i].kind)
            "accept": begin
              accept_strobe = 1'b1;
              accept_desc = '0;
              accept_desc.l1id = 24'(events[i].value);
              accept_desc.ecr_count = 8'(events[i].lane);
            end
            "word": lane_fifo[events[i].lane].push_back(events[i].word);
            "mask": set_level(events[i].lane, 1'b1, 1'(events[i].value));
            "lock": set_level(events[i].lane, 1'b0, 1'(events[i].value));
            "release": release_event = 1'b1;
            "resync": resync = 1'(events[i].value);
            default: ;
          endcase
      step();
    end
    seen = taken;
    counts_at_end = counters;

    // Let the read-back finish
    for (int extra = 0; extra < 2000 && reads.size() != 0; extra++) step();
    repeat (READ_LATENCY + 2) step();
    check(reads.size() == 0, "read-back did not finish");

    // Compare entries in number and order
    check(seen.size() == expects.size(),
          $sformatf("%0d entries, the case expects %0d", seen.size(), expects.size()));
    for (int i = 0; i < seen.size() || i < expects.size(); i++) begin
      string wanted_text;
      if (i < expects.size()) begin
        commit_entry_t model = '0;
        model.l1id = expects[i].id;
        model.missing = expects[i].missing;
        model.copy = 1'(expects[i].copy);
        model.start = 10'(expects[i].start);
        model.clusters = 7'(expects[i].nc);
        model.tracks = 7'(expects[i].nt);
        {model.truncated, model.copy_a_failed, model.copy_b_failed, model.l1id_error,
         model.size_error, model.crc_error} = 6'(expects[i].flags);
        wanted_text = entry_text(model);
        if (i < seen.size())
          check(seen[i] == model, $sformatf("entry %0d is %s, expected %s", i,
                                            entry_text(seen[i]), wanted_text));
      end
    end
    foreach (counter_checks[i])
      check(counts_at_end[counter_checks[i][0]] == 16'(counter_checks[i][1]),
            $sformatf("counter %0d is %0d, expected %0d", counter_checks[i][0],
                      counts_at_end[counter_checks[i][0]], counter_checks[i][1]));
    end_test($sformatf(", %0d entries", seen.size()));
  endtask

  // ----------------------------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------------------------

  // Both copies good, random skew within the window
  task automatic test_two_copies(int count);
    int skew_a, skew_b;

    begin_test("two_copies");
    reset_dut(8000);
    seed_state = 32'h1234_5678;
    id_base = 24'hffff00;
    read_percent = 80;
    ready_percent = 90;
    release_percent = 50;
    for (int n = 0; n < count; n++) begin
      if (n % 100 == 0) begin
        skew_a = range(40, 1500);
        skew_b = range(40, 1500);
      end
      plans.push_back(good_plan(range(400, 1040), range(0, 12), range(0, 4),
                                skew_a + range(0, 100), skew_b + range(0, 100)));
    end
    run_stream(count * 1200 + 20000);
    check(expect_next == count, $sformatf("%0d of %0d events resolved", expect_next, count));
    check(busy_cycles == 0, $sformatf("busy_level asserted for %0d cycles, first in cycle %0d",
                                      busy_cycles, busy_first));
    check_counters(count, 0, -count, 0, 0);
    end_test($sformatf(", %0d events over %0d cycles, largest fill %0d and %0d words",
                       count, now, max_fill[0], max_fill[1]));
  endtask

  // A copy lost inside the frame of the event being resolved
  task automatic test_lane_lost(bit for_good);
    plan_t p;

    begin_test(for_good ? "lane_lost_for_good" : "lane_lost_mid_event");
    reset_dut(8000);
    seed_state = 32'h0bad_cafe;
    for (int n = 0; n < 4; n++) plans.push_back(good_plan(800, 6, 3, 60, 300));
    p = good_plan(3000, 10, 4, 60, 600);
    p.fault[0] = FAULT_CUT;
    p.cut_at[0] = 12;
    p.lock_hold[0] = for_good ? 1000000 : 1500;
    p.exp_copy = 1;
    p.exp_flags = F_A | F_CRC;
    plans.push_back(p);
    for (int n = 0; n < 20; n++) begin
      p = good_plan(range(500, 900), range(1, 8), range(0, 3), 60, 300);
      if (for_good) begin
        p.fault[0] = FAULT_ABSENT;
        p.exp_copy = 1;
      end
      plans.push_back(p);
    end
    run_stream(200000);
    check_counters(25, 0, for_good ? -4 : -24, 0, 0);
    end_test("");
  endtask

  // Back-to-back maximum-occupancy frames while the router holds its releases
  task automatic test_max_occupancy(int reaction);
    plan_t p;

    begin_test($sformatf("max_occupancy_react%0d", reaction));
    reset_dut(60000);
    seed_state = 32'h5eed_0009 + 32'(reaction);
    react_limit = reaction;
    router_hold = 1'b1;
    hold_mode = 1;
    for (int n = 0; n < 24; n++) plans.push_back(good_plan(540, 36, 21, 30, 30 + range(0, 100)));
    run_stream(100000);
    check(busy_first >= 0, "busy_level never rose");
    check(skipped > 0, "the trigger never stopped");
    check(expect_next == plans.size(), $sformatf("%0d of %0d events resolved", expect_next,
                                                  plans.size()));
    check_counters(plans.size(), 0, -plans.size(), 0, 0);
    end_test($sformatf(", busy first in cycle %0d, largest fill %0d words, %0d slots skipped",
                       busy_first, max_fill[0], skipped));
  endtask

  // One error event between good ones
  task automatic test_error(string name, int fault_a, int fault_b, int missing, int copy,
                            int flags, int late, int mismatch);
    plan_t p;

    begin_test(name);
    reset_dut(8000);
    seed_state = 32'hfeed_0000 + 32'(name.len());
    for (int n = 0; n < 3; n++) plans.push_back(good_plan(800, 4, 2, 50, 300));
    p = good_plan(800, 5, 3, 50, 600);
    p.fault[0] = fault_a;
    p.fault[1] = fault_b;
    p.exp_missing = missing;
    p.exp_copy = copy;
    p.exp_flags = flags;
    plans.push_back(p);
    for (int n = 0; n < 3; n++) plans.push_back(good_plan(800, 4, 2, 50, 300));
    run_stream(100000);
    check_counters(plans.size() - missing, missing, -late, mismatch, 0);
    end_test("");
  endtask

  task automatic test_mask(bit both);
    plan_t p;
    int    at;

    begin_test(both ? "mask_both" : "mask_one");
    reset_dut(8000);
    seed_state = 32'h0000_3a5c;
    for (int n = 0; n < 3; n++) plans.push_back(good_plan(800, 4, 2, 50, 300));
    p = good_plan(800, 5, 3, 50, 300);
    p.exp_missing = both;
    p.exp_copy = 1;
    if (both) p.max_latency = 2;
    plans.push_back(p);
    for (int n = 0; n < 3; n++) plans.push_back(good_plan(800, 4, 2, 50, 300));

    // Mask between frames, 250 cycles before the accept, and clear it after both frames
    at = 800 * 4 - 250;
    plan_level(at, 0, 1'b1, 1'b1);
    if (both) plan_level(at, 1, 1'b1, 1'b1);
    plan_level(at + 750, 0, 1'b1, 1'b0);
    plan_level(at + 750, 1, 1'b1, 1'b0);
    run_stream(100000);
    check_counters(both ? 6 : 7, both ? 1 : 0, -6, 0, 0);
    end_test("");
  endtask

  // Lane B down, copy A of one event arrives after FRAME_TIMEOUT
  task automatic test_timeout();
    plan_t p;
    int    limit = 2000;

    begin_test("frame_timeout");
    reset_dut(limit);
    seed_state = 32'h7117_0000;
    plan_level(0, 1, 1'b0, 1'b0);
    for (int n = 0; n < 2; n++) plans.push_back(good_plan(800, 4, 2, 50, 50));
    p = good_plan(800, 5, 3, limit + 500, 50);
    p.exp_missing = 1;
    p.exact_latency = limit + 1;
    plans.push_back(p);
    p = good_plan(limit + 200, 3, 1, 50, 50);
    p.exp_copy = 0;
    plans.push_back(p);
    p = good_plan(800, 3, 1, 50, 50);
    plans.push_back(p);
    for (int n = 0; n < plans.size(); n++) plans[n].fault[1] = FAULT_ABSENT;
    run_stream(100000);
    check_counters(4, 1, 1, 0, 0);
    end_test("");
  endtask

  // Busy from the accept queue at 12 pending accepts
  task automatic test_busy_accepts();
    begin_test("busy_accepts");
    reset_dut(8000);
    seed_state = 32'h00ac_ce97;
    for (int n = 0; n < 16; n++) plans.push_back(good_plan(20, 2, 1, 1200, 1300));
    run_stream(100000);
    check(busy_first >= 0, "busy_level never rose");
    check(issue_cycle.size() >= 12 && busy_first > issue_cycle[10],
          $sformatf("busy_level rose in cycle %0d with fewer than 12 accepts pending", busy_first));
    check(issue_cycle.size() >= 12 && busy_first <= issue_cycle[11] + 2,
          $sformatf("busy_level rose in cycle %0d, the twelfth accept came in cycle %0d",
                    busy_first, issue_cycle.size() >= 12 ? issue_cycle[11] : -1));
    check(skipped > 0, "the trigger never stopped");
    check_counters(16, 0, -16, 0, 0);
    end_test("");
  endtask

  // Router reads at random addresses and release
  task automatic test_router_reads();
    begin_test("router_reads");
    reset_dut(8000);
    seed_state = 32'h0dea_d123;
    read_percent = 40;
    ready_percent = 60;
    release_percent = 20;
    for (int n = 0; n < 80; n++)
      plans.push_back(good_plan(range(150, 600), range(0, 30), range(0, 10), range(30, 600),
                                range(30, 600)));
    run_stream(200000);
    check_counters(80, 0, -80, 0, 0);
    end_test("");
  endtask

  task automatic test_release_frees();
    begin_test("release_frees");
    reset_dut(60000);
    seed_state = 32'h0f00_0001;
    gap_min = 1;
    gap_max = 2;
    plan_level(0, 1, 1'b0, 1'b0);
    router_hold = 1'b1;
    hold_mode = 1;
    for (int n = 0; n < 9; n++) begin
      plan_t p = good_plan(600, 80, 40, 30, 30);
      p.fault[1] = FAULT_ABSENT;
      p.exp_copy = 0;
      plans.push_back(p);
    end
    run_stream(100000);
    check(busy_first >= 0, "busy_level never rose with four largest frames held");
    check(skipped > 0, "the trigger never stopped");
    check(next_start[0] != 0 && released_events == 9,
          $sformatf("copy a ended at %0d with %0d events released", next_start[0],
                    released_events));
    check_counters(9, 0, 0, 0, 0);
    end_test($sformatf(", largest fill %0d words, next start %0d", max_fill[0], next_start[0]));
  endtask

  // Link-domain reset in mid-traffic and an access in the first cycle after it
  task automatic test_reset();
    int earlier;

    begin_test("reset_mid_traffic");
    reset_dut(8000);
    seed_state = 32'h0005_e7e7;
    for (int n = 0; n < 30; n++) plans.push_back(good_plan(range(150, 300), 6, 3, 300, 500));
    stream_mode = 1'b1;
    fill_check = 1'b1;
    next_slot = plans[0].gap_before;

    // Run until lane A is inside a frame with an accept pending
    while (now < 20000 && !(next_event >= 6 && open_sof[0] >= 0 && next_event > expect_next
                            && history[0].size() - open_sof[0] >= 5))
      step();
    earlier = taken.size();
    $display("tb_select: %s: reset in cycle %0d with %0d accepts pending, lane a at word %0d of a frame",
             test_name, now, next_event - expect_next, history[0].size() - open_sof[0]);
    check(now < 20000, "no mid-frame point found");

    // Assert the resets away from the clock edge and keep offering every transfer
    stream_mode = 1'b0;
    fill_check = 1'b0;
    lane_plan[0] = {};
    lane_plan[1] = {};
    for (int i = 0; i < 12; i++) begin
      read_t item;
      item.copy = 1'(i % 2);
      item.addr = 10'(i);
      item.data = '0;
      reads.push_back(item);
      lane_fifo[0].push_back({TAG_DATA, 24'(i)});
      lane_fifo[1].push_back({TAG_SOF, 24'(next_event + i)});
    end
    ready_percent = 100;
    #3;
    rst_tmr = 3'b111;
    rst = 1'b1;
    in_reset = 1'b1;
    for (int i = 0; i < 10; i++) begin
      accept_strobe = 1'(i % 2);
      accept_desc.l1id = 24'(next_event + i);
      release_event = 1'b1;
      step();
    end
    check(reset_rd_en == 0, $sformatf("a_rd_en or b_rd_en asserted in %0d of 10 reset cycles",
                                      reset_rd_en));
    check(reset_entries == 0, $sformatf("entry_valid asserted in %0d of 10 reset cycles",
                                        reset_entries));

    // Release after an edge, so that the next cycle is the first one out of reset
    idle_inputs();
    clear_bench();
    rst_tmr = 3'b000;
    rst = 1'b0;
    in_reset = 1'b0;
    now = 0;
    ecr_value = 1;
    check(counters == '0, $sformatf("counters %0d %0d %0d %0d %0d %0d in the first cycle after reset",
                                    counters[0], counters[1], counters[2], counters[3],
                                    counters[4], counters[5]));
    check(!busy_level && !entry_valid, "busy_level or entry_valid in the first cycle after reset");

    // Accept, start of frame and a release in cycle 0
    for (int n = 0; n < 6; n++) plans.push_back(good_plan(n == 0 ? 0 : 400, 5, 2, 0, 3));
    gap_min = 1;
    gap_max = 1;
    stream_mode = 1'b1;
    fill_check = 1'b1;
    next_slot = 0;
    release_event = 1'b1;
    step();
    released_events = 0;
    check(issue_cycle.size() == 1 && issue_cycle[0] == 0, "bench did not accept in cycle 0");
    check(history[0].size() == 1,
          "the start of frame offered in the first cycle after reset was not taken");
    gap_min = 4;
    gap_max = 5;
    run_stream(20000);
    check(taken.size() == 6 && taken[0].l1id == 24'd0 && !taken[0].missing && taken[0].start == '0,
          $sformatf("%0d entries after reset, first %s", taken.size(),
                    taken.size() != 0 ? entry_text(taken[0]) : "none"));
    check_counters(6, 0, -6, 0, 0);
    end_test($sformatf(", %0d entries taken before the reset", earlier));
  endtask

  // ----------------------------------------------------------------------------------------
  // Flip sweep
  // ----------------------------------------------------------------------------------------

  commit_entry_t golden [$];
  logic [5:0][15:0] golden_counters;

  task automatic flip_stream(int flip_cell, int flip_copy, int flip_bit, int flip_cycle,
                             output bit taken_flip);
    plan_t p;

    reset_dut(4000);
    seed_state = 32'h00f1_1b00;
    gap_min = 1;
    gap_max = 2;
    for (int n = 0; n < 8; n++) begin
      p = good_plan(range(120, 260), range(0, 5), range(0, 4), range(10, 300), range(10, 300));
      if (n == 4) begin
        p.fault[0] = FAULT_CRC;
        p.exp_copy = 1;
        p.exp_flags = F_A | F_CRC;
        p.delay[0] = 10;
        p.delay[1] = 200;
      end
      plans.push_back(p);
    end
    stream_mode = 1'b1;
    fill_check = 1'b1;
    next_slot = plans[0].gap_before;
    taken_flip = 1'b0;
    while (!stream_done() && now < 6000) begin
      if (flip_cell >= 0 && now == flip_cycle)
        void'(tmr_pkg::request_flip(flip_cell, flip_copy, flip_bit));
      step();
      if (flip_cell >= 0 && now == flip_cycle + 1) taken_flip = !tmr_pkg::flip_pending();
    end
    repeat (10) step();
    if (!stream_done()) error($sformatf("time-out, %0d of %0d resolved", expect_next, plans.size()));
  endtask

  task automatic test_flip_sweep();
    string prefix = "tb_select.dut.";
    int    cells = 0, flips = 0, bad = 0, untaken = 0;
    bit    taken_flip;
    string name;
    int    errors_before;

    begin_test("flip_sweep");
    flip_stream(-1, 0, 0, 0, taken_flip);
    golden = taken;
    golden_counters = counters;
    check(golden.size() == 8, $sformatf("golden stream gave %0d entries", golden.size()));
    for (int index = 0; index < tmr_pkg::cells(); index++) begin
      name = tmr_pkg::name_of(index);
      if (name.len() <= prefix.len() || name.substr(0, prefix.len() - 1) != prefix) continue;
      cells++;
      $display("tb_select: %s: %s, %0d bits", test_name, name, tmr_pkg::width_of(index));
      for (int copy = 0; copy < tmr_pkg::copies_of(index); copy++)
        for (int bit_index = 0; bit_index < tmr_pkg::width_of(index); bit_index++) begin
          int at = 40 + int'((32'(index) * 7919 + 32'(bit_index) * 104729 + 32'(copy) * 611) % 1200);
          errors_before = errors;
          flip_stream(index, copy, bit_index, at, taken_flip);
          flips++;
          if (!taken_flip) untaken++;
          check(taken_flip, $sformatf("flip of %s copy %0d bit %0d not taken", name, copy, bit_index));
          check(taken.size() == golden.size(),
                $sformatf("flip of %s copy %0d bit %0d in cycle %0d: %0d entries, golden %0d",
                          name, copy, bit_index, at, taken.size(), golden.size()));
          for (int i = 0; i < taken.size() && i < golden.size(); i++)
            check(taken[i] == golden[i],
                  $sformatf("flip of %s copy %0d bit %0d in cycle %0d: entry %0d is %s, golden %s",
                            name, copy, bit_index, at, i, entry_text(taken[i]), entry_text(golden[i])));
          check(counters == golden_counters,
                $sformatf("flip of %s copy %0d bit %0d in cycle %0d changed the counters",
                          name, copy, bit_index, at));
          if (errors != errors_before) bad++;
        end
    end
    check(cells > 0, "no upset hook found under tb_select.dut");
    end_test($sformatf(", %0d cells, %0d flips, %0d changed an entry or counter, %0d not taken",
                       cells, flips, bad, untaken));
  endtask

  // ----------------------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------------------

  initial begin
    string list_path, case_name;
    int    list, stream_events;

    idle_inputs();
    clear_bench();
    rst_tmr = 3'b111;
    rst = 1'b1;
    frame_timeout = 16'd2048;
    now = 0;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("tests=%s", selected)) selected = "";
    if (!$value$plusargs("latency=%d", expect_latency)) expect_latency = READ_LATENCY;
    if (!$value$plusargs("events=%d", stream_events)) stream_events = 2000;
    $display("tb_select: READ_LATENCY %0d, reads checked at latency %0d", READ_LATENCY,
             expect_latency);

    // Check the bench's own CRC on the standard check string
    begin
      string text = "123456789";
      logic [15:0] crc = 16'hffff;
      begin_test("bench_crc");
      for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text.getc(i));
      check(crc == 16'h29b1, $sformatf("CRC of 123456789 is %04h, expected 29b1", crc));
      end_test("");
    end

    // Directed cases, listed by run.sh
    if (wanted("cases")) begin
      if (!$value$plusargs("case_list=%s", list_path)) begin
        begin_test("cases");
        error("no +case_list file given");
        end_test("");
      end else begin
        list = $fopen(list_path, "r");
        if (list == 0) begin
          begin_test("cases");
          error($sformatf("cannot open %s", list_path));
          end_test("");
        end else begin
          while (!$feof(list)) begin
            case_name = "";
            if ($fgets(case_name, list) == 0) break;
            tokenize(case_name);
            if (tokens.size() == 1) run_case(tokens[0]);
          end
          $fclose(list);
        end
      end
    end

    if (wanted("two_copies")) test_two_copies(stream_events);
    if (wanted("lane_lost_mid_event")) test_lane_lost(1'b0);
    if (wanted("lane_lost_for_good")) test_lane_lost(1'b1);
    if (wanted("max_occupancy_react1")) test_max_occupancy(1);
    if (wanted("max_occupancy_react2")) test_max_occupancy(2);
    if (wanted("crc_one_copy")) test_error("crc_one_copy", FAULT_CRC, FAULT_NONE, 0, 1, F_A | F_CRC, 6, 0);
    if (wanted("crc_both_copies")) test_error("crc_both_copies", FAULT_CRC, FAULT_CRC, 1, 0, F_A | F_B | F_CRC, 6, 0);
    if (wanted("size_words")) test_error("size_words", FAULT_SIZE, FAULT_NONE, 0, 1, F_A | F_SIZE, 6, 0);
    if (wanted("size_count")) test_error("size_count", FAULT_COUNT, FAULT_NONE, 0, 1, F_A | F_SIZE, 6, 0);
    if (wanted("l1id_foreign")) test_error("l1id_foreign", FAULT_FOREIGN, FAULT_NONE, 0, 1, F_L1ID, 6, 1);
    if (wanted("wrong_link")) test_error("wrong_link", FAULT_LINK, FAULT_NONE, 0, 1, F_A, 6, 0);
    if (wanted("mask_one")) test_mask(1'b0);
    if (wanted("mask_both")) test_mask(1'b1);
    if (wanted("frame_timeout")) test_timeout();
    if (wanted("busy_accepts")) test_busy_accepts();
    if (wanted("router_reads")) test_router_reads();
    if (wanted("release_frees")) test_release_frees();
    if (wanted("reset_mid_traffic")) test_reset();
    if (wanted("flip_sweep")) test_flip_sweep();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
