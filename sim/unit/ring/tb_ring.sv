// Ring crossing testbench

module tb_ring;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int LINK = 5;
  localparam int RING = 1024;
  localparam int LARGEST_ENTRIES = 246;
  localparam int BUSY_LEVEL = 768;
  localparam int ID_BASE = 'h100000;
  localparam real SCLK_HALF = 4.158346;
  localparam real LINK_HALF = 6.930578;
  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;
  localparam int ALIGN_LIMIT = 400000;

  typedef enum int { WHOLE, MAYBE, DROPPED, RESET } mode_t;
  typedef enum int { SYMBOLS, IDLE, ALIGN, HOLD, GO, SLOW, RESET_LINK, RESET_FIRST, RESET_SCLK,
                     MARK } kind_t;
  typedef enum int { COMMIT_AHEAD, COMMIT_BACK, RELEASE_AHEAD, RELEASE_BACK, COMMIT_GRAY,
                     RELEASE_GRAY, COMMIT_STEP, RELEASE_STEP, RELEASE_PAST, FOLLOWER_LAG,
                     FOLLOWER_BEHIND, EARLY_COMMIT, OVERWRITE, STALE_ACT, COMMIT_IN_RESET,
                     BAD_RELEASE, VIOLATION_KINDS } violation_t;
  typedef enum byte { FREE, WRITTEN, COMMITTED } entry_t;

  int passed, failed;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("tb_ring: FAIL %s", what);
    end
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
    wait (1'b0);
  endtask

  // Rule breaches
  int violations [VIOLATION_KINDS];

  function automatic void breach(violation_t kind, string what);
    violations[kind]++;
    if (violations[kind] <= 4) $display("tb_ring: %s", what);
  endfunction

  function automatic int ahead(logic [9:0] to, logic [9:0] from);
    return int'(10'(to - from));
  endfunction

  // Follower counts from their voted Gray registers
  function automatic logic [9:0] from_gray(logic [9:0] gray);
    logic [9:0] count;
    for (int position = 0; position < 10; position++) count[position] = ^(gray >> position);
    return count;
  endfunction

  function automatic logic [9:0] commit_follower();
    return from_gray(dut.u_commit.gray);
  endfunction

  function automatic logic [9:0] release_follower();
    return from_gray(dut.u_release.gray);
  endfunction

  // Bench random numbers
  int unsigned random_state = 32'h1F123BB5;

  function automatic int pick(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // Clocks
  logic   sclk, link_clk;
  longint sclk_cycles, link_cycles;
  real    drift_ppm = 400.0;
  real    drift_cycles = 40000.0;

  initial begin
    sclk = 1'b0;
    link_clk = 1'b0;
  end

  always #(SCLK_HALF) sclk = ~sclk;

  // Drift the link period so that its phase against SCLK sweeps through every value
  always begin
    real half;
    half = LINK_HALF * (1.0 + drift_ppm * 1.0e-6 * $sin(6.283185307 * real'(link_cycles) / drift_cycles));
    #(half) link_clk = ~link_clk;
    if (link_clk) link_cycles++;
  end

  always @(posedge sclk) sclk_cycles++;

  // Device
  logic [2:0]  sclk_rst_tmr, link_rst_tmr;
  logic        sclk_rst, link_rst;
  logic [3:0]  rx_bits;
  logic        delay_loadn, delay_move, delay_direction, delay_cflag;
  logic        mask, aligned, lock_lost, frame_dropped, ring_busy, ring_reset;
  logic [9:0]  ring_raddr, ring_commit, ring_release;
  logic [31:0] ring_rdata;
  logic [6:0]  tap;

  logic        scan_step, scan_walk, scan_walk_end, scan_pulse, scan_tick_end, scan_measure;
  logic        scan_slot_end, scan_bad, scan_record;
  logic [6:0]  scan_tap;
  logic [2:0]  link_rst_in_sclk, sclk_rst_in_link;
  logic [6:0]  side_taps [2];
  logic [6:0]  side_centres [2];
  logic [1:0]  side_bad, side_record, side_found;

  assign side_taps[0] = scan_tap;
  assign side_taps[1] = 7'd0;
  assign side_bad = {1'b0, scan_bad};
  assign side_record = {1'b0, scan_record};
  assign mask = 1'b0;

  lane_side #(.LANES(2)) side (
    .sclk, .sclk_rst_tmr, .link_clk, .link_rst_tmr, .scan_step, .scan_walk, .scan_walk_end,
    .scan_pulse, .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap(side_taps),
    .scan_bad(side_bad), .scan_record(side_record), .scan_centre(side_centres),
    .scan_found(side_found), .link_rst_in_sclk, .sclk_rst_in_link);

  lane_receiver #(.LINK(LINK)) dut (
    .sclk, .sclk_rst_tmr, .sclk_rst, .scan_step, .scan_walk, .scan_walk_end, .scan_pulse,
    .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap, .scan_bad, .scan_record,
    .scan_centre(side_centres[0]), .scan_found(side_found[0]), .link_rst_in_sclk, .rx_bits,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag, .link_clk, .link_rst_tmr,
    .link_rst, .sclk_rst_in_link, .mask, .ring_raddr, .ring_rdata, .ring_commit, .ring_release,
    .ring_busy, .ring_reset, .aligned, .tap, .lock_lost, .frame_dropped);

  // Delay line with an open eye
  int   setting;
  logic move_last;

  assign delay_cflag = setting == 127;

  always @(posedge sclk) begin
    if (!delay_loadn) setting = 0;
    else if (move_last && !delay_move && setting < 127)
      setting = delay_direction ? setting - 1 : setting + 1;
    move_last = delay_move;
  end

  // Stream and expected frames
  typedef struct {
    kind_t kind;
    int    frame;
    int    count;
    int    first;
    string name;
    int    drops;
  } item_t;

  item_t      items [$];
  logic [9:0] symbols [$];
  mode_t      frame_mode [$];
  logic [25:0] frame_r0 [$], frame_r1 [$];
  int         frame_clusters [$], frame_tracks [$], frame_length [$], frame_first [$];
  int         expected_words [$];

  task automatic read_wire(string path);
    string word, name;
    int file, frame, count, value, last_frame;
    item_t entry;

    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(word, file));
    last_frame = -1;
    forever begin
      if ($fscanf(file, "%s", word) != 1 || word == "end") break;
      entry.frame = last_frame;
      entry.count = 0;
      entry.first = 0;
      entry.name = "";
      entry.drops = 0;
      case (word)
        "symbols": begin
          void'($fscanf(file, "%d %d", frame, count));
          entry.kind = SYMBOLS;
          entry.frame = frame;
          entry.count = count;
          entry.first = symbols.size();
          last_frame = frame;
          for (int k = 0; k < count; k++) begin
            void'($fscanf(file, "%h", value));
            symbols.push_back(10'(value));
          end
        end
        "idle": begin
          entry.kind = IDLE;
          void'($fscanf(file, "%d", entry.count));
        end
        "align": begin
          entry.kind = ALIGN;
          void'($fscanf(file, "%d", entry.count));
        end
        "hold": entry.kind = HOLD;
        "go": entry.kind = GO;
        "slow": entry.kind = SLOW;
        "reset": begin
          void'($fscanf(file, "%s %d", name, frame));
          entry.kind = name == "link" ? RESET_LINK : name == "first" ? RESET_FIRST : RESET_SCLK;
          entry.frame = frame;
          if (name == "first") void'($fscanf(file, "%d", entry.count));
          entry.name = name;
        end
        "mark": begin
          entry.kind = MARK;
          void'($fscanf(file, "%s %d", entry.name, entry.drops));
        end
        default: begin
          check(1'b0, $sformatf("%s: unknown item '%s'", path, word));
          break;
        end
      endcase
      items.push_back(entry);
    end
    $fclose(file);
    check(word == "end", $sformatf("%s has no end line", path));
  endtask

  task automatic read_frames(string path);
    string word;
    int file, index, mode, clusters, tracks, length, value;
    logic [25:0] r0, r1;

    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(word, file));
    forever begin
      if ($fscanf(file, "%s", word) != 1 || word == "end") break;
      if (word != "frame") begin
        check(1'b0, $sformatf("%s: unknown line '%s'", path, word));
        break;
      end
      void'($fscanf(file, "%d %d %h %h %d %d %d", index, mode, r0, r1, clusters, tracks, length));
      void'($fscanf(file, "%s", word));
      if (index != frame_mode.size() || word != "words") begin
        check(1'b0, $sformatf("%s: frame %0d out of order", path, index));
        break;
      end
      frame_mode.push_back(mode_t'(mode));
      frame_r0.push_back(r0);
      frame_r1.push_back(r1);
      frame_clusters.push_back(clusters);
      frame_tracks.push_back(tracks);
      frame_length.push_back(length);
      frame_first.push_back(expected_words.size());
      for (int k = 0; k < length; k++) begin
        void'($fscanf(file, "%h", value));
        expected_words.push_back(value);
      end
    end
    $fclose(file);
    check(word == "end", $sformatf("%s has no end line", path));
  endtask

  // Stream requests
  bit hold_request, slow_request, go_request;
  bit sclk_reset_request;
  int link_reset_countdown;
  int reset_frame_request;
  int marks [$];

  // Wire driver
  int         item, item_pos, align_state, disparity, stall_cycles;
  bit         stream_done;
  logic [9:0] shift;
  int         shift_left;

  function automatic logic [9:0] idle_symbol();
    return disparity < 0 ? K28_5_NEG : K28_5_POS;
  endfunction

  function automatic void begin_item();
    item_pos = 0;
    align_state = 0;
    stall_cycles = 0;
    if (item >= items.size()) return;
    case (items[item].kind)
      HOLD: hold_request = 1'b1;
      GO: begin
        hold_request = 1'b0;
        slow_request = 1'b0;
        go_request = 1'b1;
      end
      SLOW: slow_request = 1'b1;
      RESET_LINK: begin
        link_reset_countdown = 0;
        reset_frame_request = items[item].frame;
      end
      RESET_FIRST: begin
        link_reset_countdown = items[item].count;
        reset_frame_request = items[item].frame;
        first_frame = items[item].frame;
        first_watch = 1'b1;
        first_released = 1'b0;
        first_started = 1'b0;
        first_resets++;
      end
      RESET_SCLK: begin
        sclk_reset_request = 1'b1;
        reset_frame_request = items[item].frame;
      end
      MARK: marks.push_back(item);
      default: ;
    endcase
  endfunction

  function automatic logic [9:0] next_symbol();
    forever begin
      if (item >= items.size()) begin
        stream_done = 1'b1;
        return idle_symbol();
      end
      case (items[item].kind)
        SYMBOLS:
          if (item_pos < items[item].count) begin
            item_pos++;
            return symbols[items[item].first + item_pos - 1];
          end
        IDLE:
          if (item_pos < items[item].count) begin
            item_pos++;
            return idle_symbol();
          end
        ALIGN: begin
          // Send idles in pairs, which keep the disparity, until the lane is aligned
          stall_cycles++;
          if (align_state == 0 && !aligned) align_state = 1;
          if (align_state == 1 && aligned && item_pos % 2 == 0) begin
            align_state = 2;
            item_pos = 0;
          end
          if ((align_state < 2 || item_pos < 2 * items[item].count) && stall_cycles < ALIGN_LIMIT) begin
            item_pos++;
            return idle_symbol();
          end
          check(stall_cycles < ALIGN_LIMIT, "time-out: the lane did not align");
        end
        default: ;
      endcase
      item++;
      begin_item();
    end
  endfunction

  always @(posedge sclk) begin
    logic [3:0] bits;
    for (int k = 0; k < 4; k++) begin
      if (shift_left == 0) begin
        shift = next_symbol();
        shift_left = 10;
        disparity = $countones(shift) > 5 ? 1 : $countones(shift) < 5 ? -1 : disparity;
      end
      bits[k] = shift[shift_left - 1];
      shift_left--;
    end
    rx_bits <= bits;
  end

  // Time the K27.7 after a link reset against the lane side's release. A K27.7 decided
  // before the release must not start a frame, and the frame after it is then the first.
  int     first_frame, first_resets, first_gaps [$];
  bit     first_watch, first_released, first_started;
  longint first_release_cycle, first_start_cycle;

  always @(negedge sclk)
    if (first_watch) begin
      if (!first_released && link_rst_tmr == 3'b000 && dut.write_side_tmr == 3'b000 && link_resets > 0 &&
          link_reset_countdown < 0) begin
        first_released = 1'b1;
        first_release_cycle = sclk_cycles;
      end
      if (!first_started && dut.start_frame && link_reset_countdown < 0) begin
        first_started = 1'b1;
        first_start_cycle = sclk_cycles;
        if (!first_released) begin
          lost_limit = first_frame + 1;
          expect_first = first_frame + 2;
        end
      end
      if (first_released && first_started) begin
        first_watch = 1'b0;
        first_gaps.push_back(int'(first_start_cycle - first_release_cycle));
        $display("tb_ring: K27.7 of frame %0d decided %0d SCLK cycles after the lane side left the link reset",
                 first_frame + 1, first_start_cycle - first_release_cycle);
      end
    end

  // Ring shadow
  entry_t shadow [RING];

  function automatic void shadow_clear();
    for (int entry = 0; entry < RING; entry++) shadow[entry] = FREE;
  endfunction

  always @(posedge sclk)
    if (dut.write_enable) begin
      if (shadow[dut.write_address] == COMMITTED)
        breach(OVERWRITE, $sformatf("the lane writes entry %0d, which the link side holds",
                                    dut.write_address));
      shadow[dut.write_address] = WRITTEN;
    end

  // Resets of one side
  int  link_resets, sclk_resets, lost_limit, expect_first, epoch, lost_before_reset;
  bit  awaiting_first;

  function automatic void reset_begins(string which);
    shadow_clear();
    epoch++;
    lost_before_reset = lost_to_reset;
    lost_limit = reset_frame_request;
    expect_first = reset_frame_request + 1;
    awaiting_first = 1'b1;
    $display("tb_ring: %s reset at SCLK cycle %0d, frame %0d on the wire", which, sclk_cycles,
             reset_frame_request);
  endfunction

  // Assert the link reset at an SCLK edge chosen by the stream
  bit link_reset_armed;

  always @(posedge sclk)
    if (link_reset_countdown >= 0) begin
      if (link_reset_countdown == 0) begin
        #1;
        link_rst_tmr = 3'b111;
        link_rst = 1'b1;
        link_resets++;
        reset_begins("link");
        link_reset_armed = 1'b1;
      end
      link_reset_countdown--;
    end

  always @(posedge link_clk)
    if (link_reset_armed) begin
      link_reset_armed = 1'b0;
      repeat (5) @(posedge link_clk);
      #1;
      link_rst_tmr = 3'b000;
      link_rst = 1'b0;
    end

  always @(posedge sclk)
    if (sclk_reset_request) begin
      sclk_reset_request = 1'b0;
      #1;
      sclk_rst_tmr = 3'b111;
      sclk_rst = 1'b1;
      sclk_resets++;
      reset_begins("lane");
      repeat (8) @(posedge sclk);
      #1;
      sclk_rst_tmr = 3'b000;
      sclk_rst = 1'b0;
    end

  // Commit follower rules
  logic [9:0]  commit_last;
  logic [29:0] commit_gray_last;
  int          commit_lag_max, commit_steps, commit_steps_max, commits, commits_reading;
  int          last_frame_entries;
  bit          reading;

  always @(negedge sclk) begin
    logic [9:0] position;
    logic [29:0] gray;
    int step, lag;
    position = commit_follower();
    gray = dut.u_commit.gray_copies;
    if (dut.write_side_tmr != 3'b000) begin
      if (position != 10'd0 || dut.frame_base != 10'd0)
        breach(COMMIT_IN_RESET, $sformatf("commit follower %0d, frame base %0d during a ring reset",
                                          position, dut.frame_base));
      commit_last = 10'd0;
      commit_gray_last = '0;
      last_frame_entries = 0;
      commit_steps = 0;
    end else begin
      step = ahead(position, commit_last);
      if (step > 1)
        breach(COMMIT_STEP, $sformatf("commit follower moved from %0d to %0d in one SCLK cycle",
                                      commit_last, position));
      for (int copy = 0; copy < 3; copy++)
        if ($countones(gray[10*copy +: 10] ^ commit_gray_last[10*copy +: 10]) > 1)
          breach(COMMIT_GRAY, $sformatf("commit Gray copy %0d changed %0d bits in one SCLK cycle",
                                        copy, $countones(gray[10*copy +: 10] ^ commit_gray_last[10*copy +: 10])));
      while (commit_last != position) begin
        if (shadow[commit_last] != WRITTEN)
          breach(EARLY_COMMIT, $sformatf("commit follower passes entry %0d before it is written",
                                         commit_last));
        shadow[commit_last] = COMMITTED;
        commit_last++;
        commit_steps++;
      end
      lag = ahead(dut.frame_base, position);
      if (dut.ring.state != 3'd4 && lag > LARGEST_ENTRIES)
        breach(FOLLOWER_LAG, $sformatf("commit follower %0d entries behind the committed end", lag));
      if (lag > commit_lag_max && dut.ring.state != 3'd4) commit_lag_max = lag;

      // In SWAP the frame base still holds the previous end
      if (dut.ring.state == 3'd4) begin
        if (lag > last_frame_entries)
          breach(FOLLOWER_BEHIND, $sformatf("commit follower %0d entries behind at a commit, last frame %0d",
                                            lag, last_frame_entries));
        last_frame_entries = ahead(dut.write_pointer, dut.frame_base);
        if (commit_steps > commit_steps_max) commit_steps_max = commit_steps;
        commit_steps = 0;
        commits++;
        if (reading) commits_reading++;
      end
    end
    commit_gray_last = gray;
  end

  // Release seen on SCLK
  logic [9:0] release_far_last;

  always @(negedge sclk)
    if (dut.write_side_tmr != 3'b000) begin
      release_far_last = 10'd0;
    end else begin
      if (ahead(dut.release_far, release_far_last) >= 512)
        breach(RELEASE_BACK, $sformatf("release seen on SCLK went back from %0d to %0d",
                                       release_far_last, dut.release_far));
      if (ahead(release_follower(), dut.release_far) >= 512)
        breach(RELEASE_AHEAD, $sformatf("release seen on SCLK %0d is ahead of the link side's follower %0d",
                                        dut.release_far, release_follower()));
      release_far_last = dut.release_far;
    end

  // Link side pointer rules
  logic [9:0]  commit_seen_last, release_last;
  logic [29:0] release_gray_last;
  int          commit_move_max, commit_moves [4];

  always @(negedge link_clk) begin
    logic [9:0] position;
    logic [29:0] gray;
    int move;
    position = release_follower();
    gray = dut.u_release.gray_copies;
    if (ring_reset || link_rst) begin
      if (ring_commit != 10'd0)
        breach(COMMIT_IN_RESET, $sformatf("ring_commit %0d while ring_reset is high", ring_commit));
      commit_seen_last = 10'd0;
      release_last = 10'd0;
      release_gray_last = '0;
    end else begin
      move = ahead(ring_commit, commit_seen_last);
      if (move >= 512)
        breach(COMMIT_BACK, $sformatf("ring_commit went back from %0d to %0d at link cycle %0d",
                                      commit_seen_last, ring_commit, link_cycles));
      else begin
        if (move > commit_move_max) commit_move_max = move;
        commit_moves[move > 3 ? 3 : move]++;
      end
      if (ahead(commit_follower(), ring_commit) >= 512)
        breach(COMMIT_AHEAD, $sformatf("ring_commit %0d is ahead of the commit follower %0d (committed end %0d) at link cycle %0d",
                                       ring_commit, commit_follower(), dut.frame_base, link_cycles));
      commit_seen_last = ring_commit;

      if (ahead(position, release_last) > 1)
        breach(RELEASE_STEP, $sformatf("release follower moved from %0d to %0d in one link cycle",
                                       release_last, position));
      for (int copy = 0; copy < 3; copy++)
        if ($countones(gray[10*copy +: 10] ^ release_gray_last[10*copy +: 10]) > 1)
          breach(RELEASE_GRAY, $sformatf("release Gray copy %0d changed several bits in one link cycle",
                                         copy));
      release_last = position;
      release_gray_last = gray;
    end
  end

  // The release follower steps only while it is short of the ring_release that it saw.
  // Both are taken before the rising edge, where the follower compares them.
  logic [9:0] release_position_seen;
  int         release_gap_seen;

  always @(posedge link_clk)
    if (ring_reset || link_rst) begin
      release_position_seen = 10'd0;
      release_gap_seen = 0;
    end else begin
      if (release_follower() != release_position_seen && release_gap_seen == 0)
        breach(RELEASE_PAST, $sformatf("release follower stepped from %0d past ring_release",
                                       release_position_seen));
      release_position_seen = release_follower();
      release_gap_seen = ahead(ring_release, release_follower());
    end

  // Link side as the selector
  typedef struct {
    int     end_pointer;
    longint due;
  } release_t;

  release_t    pending [$];
  int          head, next_expected, frames_read, record_reads, incomplete_reads;
  int          maybe_missing, maybe_cut, lost_to_reset, first_accesses;
  longint      last_due;
  logic [31:0] entries [$];

  function automatic bit blocked();
    return ring_reset || link_rst;
  endfunction

  function automatic bit codeword_ok(logic [31:0] word);
    return word[31:26] == 6'(ecc_pkg::encode(ecc_pkg::data_t'(word[25:0]), 26));
  endfunction

  // Read one entry per link cycle, two cycles behind its address
  task automatic read_entries(int first, int count, int start_epoch, output bit aborted);
    entries.delete();
    aborted = 1'b0;
    for (int cycle = 0; cycle < count + 2; cycle++) begin
      @(negedge link_clk);
      if (blocked() || epoch != start_epoch) begin
        aborted = 1'b1;
        return;
      end
      if (cycle >= 2) entries.push_back(ring_rdata);
      if (cycle < count) ring_raddr = 10'((first + cycle) % RING);
    end
  endtask

  // Account for frames that never arrived
  function automatic void skip_to(int index);
    for (int frame = next_expected; frame < index; frame++)
      case (frame_mode[frame])
        DROPPED: ;
        MAYBE: maybe_missing++;
        default:
          if (frame <= lost_limit) lost_to_reset++;
          else check(1'b0, $sformatf("frame %0d never arrived", frame));
      endcase
    if (index > next_expected) next_expected = index;
  endfunction

  // Record of a cut frame
  function automatic logic [25:0] cut_r1(int index, int length);
    int kept, clusters, limit;
    kept = length > 3 ? (length - 3) / 2 : 0;
    limit = frame_clusters[index] + frame_tracks[index];
    if (limit > 120) limit = 120;
    if (kept > limit) kept = limit;
    clusters = kept < frame_clusters[index] ? kept : frame_clusters[index];
    return {frame_r1[index][25:22], 7'(kept - clusters), 7'(clusters), 8'(length)};
  endfunction

  task automatic act(logic [31:0] r0, logic [31:0] r1, int length, int start_epoch);
    int index, end_pointer, first_wrong;
    longint due;
    release_t release_entry;
    bit aborted, stale, cut;
    logic [25:0] want_r0, want_r1;
    string where;

    // Check that the whole frame is committed
    stale = 1'b0;
    for (int k = 0; k < 2 + length; k++)
      if (shadow[(head + k) % RING] != COMMITTED) stale = 1'b1;
    if (stale)
      breach(STALE_ACT, $sformatf("record at entry %0d (ID %06x, length %0d) taken while ring_commit is %0d, but the frame is not committed",
                                  head, r0[23:0], length, ring_commit));

    reading = 1'b1;
    read_entries((head + 2) % RING, length, start_epoch, aborted);
    reading = 1'b0;
    if (aborted) return;

    index = int'(r0[23:0]) - ID_BASE;
    where = $sformatf("frame at entry %0d with ID %06x", head, r0[23:0]);
    if (!codeword_ok(r0) || !codeword_ok(r1)) begin
      check(1'b0, $sformatf("%s: a record codeword is wrong", where));
    end else if (index < 0 || index >= frame_mode.size()) begin
      check(1'b0, $sformatf("%s: no frame of the stream has this ID", where));
    end else if (index < next_expected) begin
      check(1'b0, $sformatf("%s: frame %0d arrives a second time or out of order", where, index));
    end else begin
      skip_to(index);
      if (awaiting_first) begin
        check(index == expect_first, $sformatf("%s: first frame after the reset is %0d, expected %0d",
                                               where, index, expect_first));
        check(lost_to_reset - lost_before_reset <= 5,
              $sformatf("%s: %0d frames lost to one reset", where, lost_to_reset - lost_before_reset));
        awaiting_first = 1'b0;
      end
      want_r0 = frame_r0[index];
      want_r1 = frame_r1[index];
      cut = frame_mode[index] == MAYBE && length < frame_length[index];
      if (cut) begin
        want_r0[24] = 1'b1;
        want_r1 = cut_r1(index, length);
        maybe_cut++;
      end
      first_wrong = -1;
      for (int k = 0; k < length; k++)
        if (first_wrong < 0 && (!codeword_ok(entries[k]) || entries[k][25:24] != 2'b00 ||
            k >= frame_length[index] || entries[k][23:0] != 24'(expected_words[frame_first[index] + k])))
          first_wrong = k;
      check((frame_mode[index] == WHOLE || frame_mode[index] == MAYBE) && r0[25:0] == want_r0 &&
            r1[25:0] == want_r1 && first_wrong < 0,
            $sformatf("%s: frame %0d mode %0d, R0 %07x R1 %07x, expected %07x %07x, first wrong word %0d",
                      where, index, frame_mode[index], r0[25:0], r1[25:0], want_r0, want_r1, first_wrong));
      next_expected = index + 1;
    end

    // Release by whole frames after a random wait, in order
    end_pointer = (head + 2 + length) % RING;
    if (slow_request) begin
      last_due = (last_due > link_cycles ? last_due : link_cycles) + longint'(pick(2500, 4000));
    end else begin
      due = link_cycles + longint'(pick(0, 600));
      if (due > last_due) last_due = due;
    end
    release_entry.end_pointer = end_pointer;
    release_entry.due = last_due;
    pending.push_back(release_entry);
    head = end_pointer;
    frames_read++;
    if (frames_read % 2000 == 0)
      $display("tb_ring: %0d frames read, frame %0d, SCLK cycle %0d", frames_read, index, sclk_cycles);
  endtask

  int selector_epoch, missed_resets;

  function automatic void check_always(bit condition, string what);
    if (!condition) begin
      missed_resets++;
      if (missed_resets <= 4) $display("tb_ring: %s", what);
    end
  endfunction

  task automatic selector();
    logic [31:0] r0, r1;
    int length, start_epoch, wait_cycles;
    bit aborted, fresh;

    fresh = 1'b1;
    forever begin
      @(negedge link_clk);
      if (blocked()) begin
        head = 0;
        fresh = 1'b1;
        continue;
      end
      check_always(epoch == selector_epoch || fresh, "the link side missed a reset");

      // Access the ring in the first cycle after a reset
      if (fresh) begin
        fresh = 1'b0;
        selector_epoch = epoch;
        ring_raddr = 10'd0;
        first_accesses++;
        check(ring_commit == 10'd0 && !ring_busy,
              $sformatf("first link cycle after reset: ring_commit %0d ring_busy %0d", ring_commit,
                        ring_busy));
        continue;
      end
      if (ring_commit == 10'(head)) continue;

      start_epoch = epoch;
      wait_cycles = pick(0, 3) == 0 ? pick(0, 40) : 0;
      aborted = 1'b0;
      repeat (wait_cycles) begin
        @(negedge link_clk);
        if (blocked() || epoch != start_epoch) aborted = 1'b1;
        if (aborted) break;
      end
      if (aborted) continue;

      read_entries(head, 2, start_epoch, aborted);
      if (aborted) continue;
      r0 = entries[0];
      r1 = entries[1];
      length = int'(r1[7:0]);
      record_reads++;

      // Take the frame only when complete
      if (ahead(ring_commit, 10'(head)) < 2 + length) begin
        incomplete_reads++;
        continue;
      end
      act(r0, r1, length, start_epoch);
    end
  endtask

  // Release pointer
  always @(negedge link_clk)
    if (blocked()) begin
      pending.delete();
      ring_release = 10'd0;
      last_due = link_cycles;
    end else begin
      logic [9:0] target;
      target = ring_release;
      if (go_request) begin
        go_request = 1'b0;
        last_due = link_cycles;
        foreach (pending[k]) begin
          last_due += longint'(pick(0, 100));
          pending[k].due = last_due;
        end
      end
      while (!hold_request && pending.size() > 0 && pending[0].due <= link_cycles) begin
        release_t next;
        next = pending.pop_front();
        target = 10'(next.end_pointer);
      end
      for (logic [9:0] entry = ring_release; entry != target; entry++) begin
        if (shadow[entry] != COMMITTED)
          breach(BAD_RELEASE, $sformatf("entry %0d released while it is not committed", entry));
        shadow[entry] = FREE;
      end
      ring_release = target;
    end

  // Busy level
  int  busy_rises, busy_falls, frames_dropped_seen;
  bit  busy_last;

  always @(posedge link_clk)
    if (frame_dropped) frames_dropped_seen++;

  function automatic int entries_held(logic [9:0] release_pointer);
    int by_pointer, by_base;
    by_pointer = ahead(dut.write_pointer, release_pointer);
    by_base = ahead(dut.frame_base, release_pointer);
    return by_pointer > by_base ? by_pointer : by_base;
  endfunction

  always @(negedge link_clk) begin
    if (!blocked() && ring_busy && !busy_last) begin
      int held;
      held = entries_held(ring_release);
      busy_rises++;
      $display("tb_ring: ring_busy rose with %0d entries written", held);
      if (hold_request && dut.release_far == ring_release)
        check(held >= BUSY_LEVEL && held <= BUSY_LEVEL + 3,
              $sformatf("ring_busy rose with %0d entries written, level %0d", held, BUSY_LEVEL));
    end
    if (!blocked() && !ring_busy && busy_last) begin
      int held;
      held = entries_held(dut.release_far);
      busy_falls++;
      check(held < BUSY_LEVEL + 2, $sformatf("ring_busy fell with %0d entries held", held));
    end
    busy_last = ring_busy && !blocked();
  end

  // Mark checks
  int marks_done;

  task automatic watch_marks();
    int settled, waited;
    forever begin
      @(negedge link_clk);
      if (marks.size() <= marks_done) continue;
      settled = 0;
      waited = 0;
      while (settled < 100 && waited < 400000) begin
        @(negedge link_clk);
        waited++;
        if (!blocked() && ring_commit == 10'(head) && (hold_request || pending.size() == 0)) settled++;
        else settled = 0;
      end
      begin
        item_t entry;
        entry = items[marks[marks_done]];
        check(waited < 400000, $sformatf("time-out: the link side did not catch up at mark %s",
                                         entry.name));
        skip_to(entry.frame + 1);
        $display("tb_ring: mark %s: %0d frames read, %0d dropped (%0d planned, %0d of the slow frames), %0d cut, %0d lost to resets, busy %0d",
                 entry.name, frames_read, frames_dropped_seen, entry.drops, maybe_missing, maybe_cut,
                 lost_to_reset, ring_busy);
        check(frames_dropped_seen == entry.drops + maybe_missing,
              $sformatf("mark %s: %0d frames dropped, expected %0d", entry.name, frames_dropped_seen,
                        entry.drops + maybe_missing));
        check(ring_busy == (hold_request && entries_held(ring_release) >= BUSY_LEVEL),
              $sformatf("mark %s: ring_busy %0d with %0d entries held", entry.name, ring_busy,
                        entries_held(ring_release)));
      end
      marks_done++;
    end
  endtask

  // Sequence
  initial begin
    string folder;
    real commit_skew, release_skew;
    longint limit;
    int seed, waited;

    shadow_clear();
    sclk_rst_tmr = 3'b111;
    sclk_rst = 1'b1;
    link_rst_tmr = 3'b111;
    link_rst = 1'b1;
    ring_raddr = '0;
    ring_release = '0;
    disparity = -1;
    setting = 0;
    lost_limit = -1;
    expect_first = -1;
    link_reset_countdown = -1;

    // Default skew is one destination period
    commit_skew = 2.0 * LINK_HALF;
    release_skew = 2.0 * SCLK_HALF;
    void'($value$plusargs("commit_skew=%f", commit_skew));
    void'($value$plusargs("release_skew=%f", release_skew));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E3779B9;
    ring_skew_pkg::seed(32'(seed) * 32'h85EBCA6B);
    ring_skew_pkg::max_skew[ring_skew_pkg::COMMIT] = commit_skew;
    ring_skew_pkg::max_skew[ring_skew_pkg::RELEASE] = release_skew;
    $display("tb_ring: skew up to %.3f ns on the commit crossing and %.3f ns on the release crossing, link drift %.0f ppm, seed %0d, fault '%s'",
             commit_skew, release_skew, drift_ppm, seed, ring_skew_pkg::fault);

    if (!$value$plusargs("stream=%s", folder)) begin
      check(1'b0, "no +stream=FOLDER given");
      finish();
    end
    read_wire({folder, "/wire.txt"});
    read_frames({folder, "/frames.txt"});
    $display("tb_ring: %0d wire items, %0d symbols, %0d frames expected", items.size(), symbols.size(),
             frame_mode.size());
    if (failed > 0 || items.size() == 0 || frame_mode.size() == 0) finish();
    item = 0;
    begin_item();

    repeat (4) @(posedge link_clk);
    #1;
    link_rst_tmr = 3'b000;
    link_rst = 1'b0;
    @(posedge sclk);
    #1;
    sclk_rst_tmr = 3'b000;
    sclk_rst = 1'b0;
    check(ring_skew_pkg::attached[0] == 1 && ring_skew_pkg::attached[1] == 1,
          $sformatf("skewed synchronizers attached: %0d commit, %0d release", ring_skew_pkg::attached[0],
                    ring_skew_pkg::attached[1]));

    fork
      selector();
      watch_marks();
    join_none

    // Run the stream and drain
    limit = 40000000;
    void'($value$plusargs("limit=%d", limit));
    while (!stream_done && sclk_cycles < limit) @(posedge sclk);
    check(stream_done, $sformatf("time-out: the stream did not finish in %0d SCLK cycles", limit));
    waited = 0;
    while (marks_done < marks.size() && waited < 2000000) begin
      @(posedge link_clk);
      waited++;
    end
    check(marks_done == marks.size(), $sformatf("%0d marks of %0d checked", marks_done, marks.size()));
    repeat (2000) @(posedge link_clk);

    // Account for every frame
    skip_to(frame_mode.size());
    $display("tb_ring: %0d frames read of %0d, %0d record reads, %0d of them before the frame was complete",
             frames_read, frame_mode.size(), record_reads, incomplete_reads);
    $display("tb_ring: %0d commits, %0d of them while the link side was reading, largest follower lag %0d, most follower steps between commits %0d",
             commits, commits_reading, commit_lag_max, commit_steps_max);
    $display("tb_ring: ring_commit moves per link cycle: %0d of 0, %0d of 1, %0d of 2, %0d of 3 or more (largest %0d)",
             commit_moves[0], commit_moves[1], commit_moves[2], commit_moves[3], commit_move_max);
    $display("tb_ring: skewed changes: %0d on the commit crossing (longest %.3f ns), %0d on the release crossing (longest %.3f ns)",
             ring_skew_pkg::changes[0], ring_skew_pkg::longest[0], ring_skew_pkg::changes[1],
             ring_skew_pkg::longest[1]);
    begin
      string gaps;
      foreach (first_gaps[k]) gaps = {gaps, $sformatf(" %0d", first_gaps[k])};
      $display("tb_ring: resets %0d link and %0d lane, %0d first-cycle accesses on the link side, K27.7 decided%s SCLK cycles after the lane side left the link reset",
               link_resets, sclk_resets, first_accesses, gaps);
    end

    check(next_expected == frame_mode.size(), $sformatf("%0d frames accounted for of %0d", next_expected,
                                                         frame_mode.size()));
    check(frames_read > 0, "no frame read");
    check(commits_reading >= 10, $sformatf("only %0d commits while the link side was reading",
                                           commits_reading));
    check(commit_steps_max <= LARGEST_ENTRIES,
          $sformatf("%0d follower steps between two commits", commit_steps_max));
    check(missed_resets == 0, $sformatf("the link side missed %0d resets", missed_resets));
    check(first_accesses == 1 + link_resets + sclk_resets,
          $sformatf("%0d first-cycle accesses for %0d resets", first_accesses, link_resets + sclk_resets));
    begin
      bit first_cycle, inside_reset;
      foreach (first_gaps[k]) begin
        if (first_gaps[k] == 0) first_cycle = 1'b1;
        if (first_gaps[k] < 0) inside_reset = 1'b1;
      end
      check(first_gaps.size() == first_resets && first_cycle && inside_reset,
            $sformatf("K27.7 after %0d of %0d link resets, none in the first cycle or none inside the reset",
                      first_gaps.size(), first_resets));
    end
    check(busy_rises > 0 && busy_falls > 0, $sformatf("ring_busy rose %0d and fell %0d times",
                                                      busy_rises, busy_falls));
    if (commit_skew > 0.0 || release_skew > 0.0)
      check(ring_skew_pkg::changes[0] > 0 && ring_skew_pkg::changes[1] > 0, "no skewed change");
    for (int kind = 0; kind < VIOLATION_KINDS; kind++) begin
      violation_t name;
      name = violation_t'(kind);
      check(violations[kind] == 0, $sformatf("%s: %0d times", name.name(), violations[kind]));
    end
    finish();
  end

endmodule
