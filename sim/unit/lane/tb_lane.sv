// Lane receiver testbench

module tb_lane;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int LINK = 5;
  localparam int EYE_LOW = 37;
  localparam int EYE_HIGH = 70;
  localparam int CENTRE = EYE_LOW + (EYE_HIGH - EYE_LOW) / 2;
  localparam int DOC_ALIGN_CYCLES = 1 + 130 * 1274;
  localparam int ALIGN_TOLERANCE = 16;
  localparam int BUSY_LEVEL = 768;
  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;

  int passed, failed;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("tb_lane: FAIL %s", what);
    end
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;

    // Park the caller so that nothing runs after the closing line
    wait (1'b0);
  endtask

  logic sclk, link_clk;

  initial begin
    sclk = 1'b0;
    link_clk = 1'b0;
  end
  always #4.1585 sclk = ~sclk;
  always #6.9305 link_clk = ~link_clk;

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
  logic [6:0]  side_taps [16];
  logic [6:0]  side_centres [16];
  logic [15:0] side_bad, side_record, side_found;

  // The lane sits in slot 0 of its side, and the other slots stay idle
  always_comb begin
    for (int slot = 0; slot < 16; slot++) side_taps[slot] = slot == 0 ? scan_tap : 7'd0;
    side_bad = {15'd0, scan_bad};
    side_record = {15'd0, scan_record};
  end

  lane_side side (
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

  // Delay line: reload to tap 0, step up on the falling edge of MOVE
  int   setting;
  logic move_last;

  assign delay_cflag = setting == 127;

  always @(posedge sclk) begin
    if (!delay_loadn) setting = 0;
    else if (move_last && !delay_move && setting < 127)
      setting = delay_direction ? setting - 1 : setting + 1;
    move_last = delay_move;
  end

  // Stream items
  string folder, items [$];
  int    item, item_pos, item_count, align_extra, align_state;
  int    disparity;
  logic [9:0] item_symbols [$];
  bit    stream_done;
  int unsigned seed = 32'd777;

  // Marks, release control and reset requests from the stream
  string mark_name [$];
  bit    mask_request, hold_request, link_reset_request, sclk_reset_request, flip_request;
  int    sclk_cycles;

  logic [9:0] shift;
  int         shift_left;
  bit         aligned_sclk;

  function automatic logic [9:0] idle_symbol();
    return disparity < 0 ? K28_5_NEG : K28_5_POS;
  endfunction

  function automatic void start_item();
    string kind;
    int count, value;
    int position;
    string text;
    item_symbols.delete();
    item_pos = 0;
    if (item >= items.size()) begin
      stream_done = 1'b1;
      return;
    end
    text = items[item];
    void'($sscanf(text, "%s", kind));
    if (kind == "symbols") begin
      int fields;
      string rest;
      position = 8;
      void'($sscanf(text, "%s %d", kind, count));
      while (position < text.len() && text[position] != " ") position++;
      for (int k = 0; k < count; k++) begin
        position++;
        rest = text.substr(position, position + 2);
        fields = $sscanf(rest, "%h", value);
        if (fields != 1) check(1'b0, $sformatf("unparsed symbol in '%s'", text.substr(0, 40)));
        item_symbols.push_back(10'(value));
        position += 3;
      end
      item_count = count;
    end else if (kind == "idle") begin
      void'($sscanf(text, "%s %d", kind, item_count));
    end else if (kind == "align") begin
      void'($sscanf(text, "%s %d", kind, align_extra));
      align_state = 0;
      item_count = -1;
    end else begin
      item_count = 0;
    end
  endfunction

  // Next symbol on the wire, with the side effects of zero-length items
  function automatic logic [9:0] next_symbol(bit lane_aligned);
    string kind, name;
    int value;
    logic [9:0] symbol;
    forever begin
      if (stream_done) return idle_symbol();
      void'($sscanf(items[item], "%s", kind));
      if (kind == "symbols" && item_pos < item_count) begin
        symbol = item_symbols[item_pos];
        item_pos++;
        return symbol;
      end
      if (kind == "idle" && item_pos < item_count) begin
        item_pos++;
        return idle_symbol();
      end
      if (kind == "align") begin
        // Send idles in pairs until the lane has been down and is aligned again, so the disparity is kept
        if (align_state == 0 && !lane_aligned) align_state = 1;
        if (align_state < 2 || item_pos % 2 == 1) begin
          if (align_state == 1 && lane_aligned && item_pos % 2 == 0) begin
            align_state = 2;
            item_pos = 0;
            continue;
          end
          item_pos++;
          return idle_symbol();
        end
        if (item_pos < 2 * align_extra) begin
          item_pos++;
          return idle_symbol();
        end
      end
      if (kind == "mask") begin
        void'($sscanf(items[item], "%s %d", kind, value));
        mask_request = value != 0;
      end
      if (kind == "flips") begin
        void'($sscanf(items[item], "%s %s", kind, name));
        flip_request = name == "on";
      end
      if (kind == "hold") hold_request = 1'b1;
      if (kind == "go") hold_request = 1'b0;
      if (kind == "reset") begin
        void'($sscanf(items[item], "%s %s", kind, name));
        if (name == "link") link_reset_request = 1'b1;
        else sclk_reset_request = 1'b1;
      end
      if (kind == "mark") begin
        void'($sscanf(items[item], "%s %s", kind, name));
        mark_name.push_back(name);
      end
      item++;
      start_item();
    end
  endfunction

  // Serial eye: bits are right only while the delay sits inside the eye
  always @(posedge sclk) begin
    logic [3:0] bits;
    sclk_cycles++;
    aligned_sclk = aligned;
    for (int k = 0; k < 4; k++) begin
      if (shift_left == 0) begin
        shift = next_symbol(aligned_sclk);
        shift_left = 10;
        disparity = $countones(shift) > 5 ? 1 : $countones(shift) < 5 ? -1 : disparity;
      end
      bits[k] = shift[shift_left - 1];
      shift_left--;
      if (setting < EYE_LOW || setting > EYE_HIGH) bits[k] = 1'($urandom(seed));
    end
    rx_bits <= bits;
  end

  always @(posedge link_clk) mask <= mask_request;

  // Resets asked for by the stream, each side alone
  int link_resets, sclk_resets;

  always @(posedge link_clk)
    if (link_reset_request) begin
      link_reset_request = 1'b0;
      link_resets++;
      $display("tb_lane: link reset at SCLK cycle %0d", sclk_cycles);
      #1;
      link_rst_tmr = 3'b111;
      link_rst = 1'b1;
      repeat (6) @(posedge link_clk);
      #1;
      link_rst_tmr = 3'b000;
      link_rst = 1'b0;

      // The first link cycle after the reset sees an empty ring
      @(posedge link_clk);
      check(!ring_reset && ring_commit == 10'd0 && !ring_busy,
            $sformatf("first link cycle after the link reset: ring_reset %0d ring_commit %0d ring_busy %0d",
                      ring_reset, ring_commit, ring_busy));
    end

  always @(posedge sclk)
    if (sclk_reset_request) begin
      sclk_reset_request = 1'b0;
      sclk_resets++;
      $display("tb_lane: lane reset at SCLK cycle %0d", sclk_cycles);
      #1;
      sclk_rst_tmr = 3'b111;
      sclk_rst = 1'b1;
      repeat (8) @(posedge sclk);
      #1;
      sclk_rst_tmr = 3'b000;
      sclk_rst = 1'b0;

      // The first link cycle after the lane reset is seen there sees an empty ring
      @(negedge ring_reset);
      @(posedge link_clk);
      check(ring_commit == 10'd0 && !ring_busy && !aligned,
            $sformatf("first link cycle after the lane reset: ring_commit %0d ring_busy %0d aligned %0d",
                      ring_commit, ring_busy, aligned));
    end

  // Flip sweep: one bit of one copy of every triplicated cell in turn, one every 150 SCLK
  // cycles while the stream asks for it. Single chains are left alone.
  int flip_cell, flip_bit, flips_requested, flips_applied, cells_hit;

  always @(posedge sclk) begin
    int wait_cycles;
    if (flip_request && flip_cell < tmr_pkg::cells()) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (!tmr_pkg::flip_pending()) begin
        if (tmr_pkg::copies_of(flip_cell) == 3) begin
          void'(tmr_pkg::request_flip(flip_cell, flips_requested % 3, flip_bit));
          flips_requested++;
          if (flip_bit == 0) cells_hit++;
        end
        flip_bit++;
        if (flip_bit >= tmr_pkg::width_of(flip_cell) || tmr_pkg::copies_of(flip_cell) != 3) begin
          flip_bit = 0;
          flip_cell++;
        end
        wait_cycles = 150;
      end
    end
  end

  // Expected ring frames
  typedef struct {
    bit      prefix;
    int      shortest, longest, clusters_sent, tracks_sent;
    bit      lost, cut, crc, code, size, truncated;
    int      l1id, tracks, clusters, length;
    int      words [$];
  } frame_t;

  frame_t expected [$];
  string  expect_mark [$];
  int     expect_dropped [$], expect_lock_lost [$], expect_busy [$];

  task automatic read_expect(string path);
    string line, kind, name;
    int file, fields, value;
    frame_t frame;
    bit open_frame;

    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(line, file));
    open_frame = 1'b0;
    forever begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1 || kind == "end") break;
      if (kind == "frame" || kind == "frame_prefix") begin
        if (open_frame) expected.push_back(frame);
        frame.words.delete();
        frame.shortest = 0;
        frame.longest = 0;
        frame.clusters_sent = 0;
        frame.tracks_sent = 0;
        frame.prefix = kind == "frame_prefix";
        if (frame.prefix)
          void'($fscanf(file, "%d %d %d %d", frame.shortest, frame.longest, frame.clusters_sent,
                        frame.tracks_sent));
        fields = $fscanf(file, "%d %d %h %d %d %d %d %d %d %d", frame.lost, frame.cut, frame.l1id,
                         frame.crc, frame.code, frame.size, frame.truncated, frame.tracks,
                         frame.clusters, frame.length);
        if (fields != 10) check(1'b0, $sformatf("%s: unparsed frame line", path));
        open_frame = 1'b1;
      end else if (kind == "word") begin
        void'($fscanf(file, "%h", value));
        frame.words.push_back(value);
      end else if (kind == "mark") begin
        int dropped, lost, busy;
        string label_a, label_b, label_c;
        fields = $fscanf(file, "%s %s %d %s %d %s %d", name, label_a, dropped, label_b, lost,
                         label_c, busy);
        if (fields != 7) check(1'b0, $sformatf("%s: unparsed mark line", path));
        expect_mark.push_back(name);
        expect_dropped.push_back(dropped);
        expect_lock_lost.push_back(lost);
        expect_busy.push_back(busy);
      end else begin
        check(1'b0, $sformatf("%s: unparsed line '%s'", path, kind));
        break;
      end
    end
    if (open_frame) expected.push_back(frame);
    $fclose(file);
    check(kind == "end", $sformatf("%s: no end line", path));
    $display("tb_lane: %0d ring frames and %0d marks expected", expected.size(), expect_mark.size());
  endtask

  // Events seen on the link side
  int lock_lost_count, dropped_count, busy_rises;

  always @(posedge link_clk) begin
    if (lock_lost) lock_lost_count++;
    if (frame_dropped) dropped_count++;
  end

  // Ring reader in the place of the link selector. It waits for the committed pointer to
  // cover a record, then the whole frame, reads it word by word, checks the codewords and
  // the record, and moves the release pointer past the frame unless the stream holds it.
  int          read_position, frames_read, frame_index;
  bit          reader_reset;
  logic [9:0]  last_commit;
  int          commit_faults;

  initial begin
    ring_raddr = '0;
    ring_release = '0;
    read_position = 0;
  end

  always @(posedge link_clk) begin
    if (ring_reset) begin
      reader_reset = 1'b1;
      last_commit = 10'd0;
    end else begin
      // The committed pointer moves forward by at most two entries per link cycle
      if (ring_commit - last_commit > 10'd2) begin
        commit_faults++;
        if (commit_faults <= 4)
          $display("tb_lane: ring_commit moved from %0d to %0d in one link cycle", last_commit,
                   ring_commit);
      end
      last_commit = ring_commit;
    end
  end

  always @(posedge link_clk) begin
    if (ring_reset || reader_reset) ring_release <= '0;
    else if (!hold_request) ring_release <= 10'(read_position);
  end

  function automatic bit codeword_ok(logic [31:0] word);
    return word[31:26] == 6'(ecc_pkg::encode(ecc_pkg::data_t'(word[25:0]), 26));
  endfunction

  // Read entries one per link cycle. The address is set on the falling edge, and the
  // data is taken two falling edges later, after the array and output registers.
  logic [31:0] entries [$];

  task automatic read_entries(int first, int count, output bit aborted);
    entries.delete();
    for (int cycle = 0; cycle < count + 2; cycle++) begin
      @(negedge link_clk);
      if (cycle >= 2) entries.push_back(ring_rdata);
      if (cycle < count) ring_raddr = 10'((first + cycle) % 1024);
    end
    aborted = reader_reset;
  endtask

  // Committed entries ahead of the read position
  function automatic int committed();
    logic [9:0] ahead = ring_commit - 10'(read_position);
    return int'(ahead);
  endfunction

  task automatic compare_frame(logic [31:0] r0, logic [31:0] r1, int length, int words [$]);
    frame_t e;
    int clusters, tracks, objects, first_wrong;
    string where;

    where = $sformatf("ring frame %0d at entry %0d", frames_read, read_position);
    if (frame_index >= expected.size()) begin
      check(1'b0, $sformatf("%s: more frames than expected", where));
      return;
    end
    e = expected[frame_index];
    frame_index++;

    // A frame that the mask ended has its length in a range, and its counts follow from it
    if (e.prefix) begin
      check(length >= e.shortest && length <= e.longest,
            $sformatf("%s: length %0d outside %0d to %0d", where, length, e.shortest, e.longest));
      objects = length >= 3 ? (length - 3) / 2 : 0;
      clusters = objects < e.clusters_sent ? objects : e.clusters_sent;
      tracks = objects - clusters < e.tracks_sent ? objects - clusters : e.tracks_sent;
      e.length = length;
      e.clusters = clusters;
      e.tracks = tracks;
    end

    check(r0[25] == e.lost && r0[24] == e.cut && int'(r0[23:0]) == e.l1id,
          $sformatf("%s: R0 lost %0d cut %0d ID %06x, expected %0d %0d %06x", where, r0[25], r0[24],
                    r0[23:0], e.lost, e.cut, e.l1id));
    check(r1[25] == e.crc && r1[24] == e.code && r1[23] == e.size && r1[22] == e.truncated,
          $sformatf("%s: R1 crc %0d code %0d size %0d truncated %0d, expected %0d %0d %0d %0d", where,
                    r1[25], r1[24], r1[23], r1[22], e.crc, e.code, e.size, e.truncated));
    check(int'(r1[21:15]) == e.tracks && int'(r1[14:8]) == e.clusters && length == e.length,
          $sformatf("%s: R1 tracks %0d clusters %0d length %0d, expected %0d %0d %0d", where,
                    r1[21:15], r1[14:8], length, e.tracks, e.clusters, e.length));
    first_wrong = -1;
    for (int k = 0; k < length && k < e.words.size(); k++)
      if (words[k] != e.words[k] && first_wrong < 0) first_wrong = k;
    check(first_wrong < 0 && length <= e.words.size(),
          $sformatf("%s: frame word %0d is %06x, expected %06x", where, first_wrong,
                    first_wrong >= 0 ? words[first_wrong] : 0,
                    first_wrong >= 0 ? e.words[first_wrong] : 0));
  endtask

  task automatic reader();
    logic [31:0] r0, r1;
    int length, words [$];
    bit aborted, bad_code;

    forever begin
      // Wait for a record
      while (committed() < 2 || reader_reset) begin
        if (reader_reset) begin
          reader_reset = 1'b0;
          read_position = 0;
          $display("tb_lane: reader restarts at entry 0 after a ring reset");
        end
        @(posedge link_clk);
      end

      read_entries(read_position, 2, aborted);
      if (aborted || reader_reset) continue;
      r0 = entries[0];
      r1 = entries[1];
      bad_code = !codeword_ok(r0) || !codeword_ok(r1);
      length = int'(r1[7:0]);

      // Wait until the whole frame is committed
      while (committed() < 2 + length && !reader_reset) @(posedge link_clk);
      if (reader_reset) continue;

      words.delete();
      read_entries((read_position + 2) % 1024, length, aborted);
      if (aborted || reader_reset) continue;
      for (int k = 0; k < length; k++) begin
        if (!codeword_ok(entries[k]) || entries[k][25:24] != 2'b00) bad_code = 1'b1;
        words.push_back(int'(entries[k][23:0]));
      end

      check(!bad_code, $sformatf("ring frame %0d at entry %0d: a codeword or frame word tag is wrong",
                                 frames_read, read_position));
      if (hold_request) $display("tb_lane: held frame at entry %0d, length %0d", read_position, length);
      compare_frame(r0, r1, length, words);
      frames_read++;
      read_position = (read_position + 2 + length) % 1024;
    end
  endtask

  // Busy against the entries written, while the release is held and the follower has caught up
  logic last_busy;

  always @(posedge link_clk) begin
    if (ring_busy && !last_busy && !ring_reset) begin
      logic [9:0] written;
      int fill;
      written = dut.write_pointer - ring_release;
      fill = int'(written);
      busy_rises++;
      $display("tb_lane: ring_busy rose with %0d entries written (write %0d, release %0d, lane's release %0d)",
               fill, dut.write_pointer, ring_release, dut.release_far);
      if (hold_request)
        check(fill >= BUSY_LEVEL && fill <= BUSY_LEVEL + 3,
              $sformatf("ring_busy rose with %0d entries written, level %0d", fill, BUSY_LEVEL));
    end
    last_busy = ring_busy;
  end

  // The commit follower stays behind a record until it is in the RAM: R0 is written at the
  // end of TAIL and R1 at the end of SETTLE, and the follower must not pass them before.
  // The synchronizers alone would hide an early step from the reader, so it is checked
  // here on the lane side. States SWAP to SETTLE are 4 to 7.
  logic [9:0] record_base, commit_position;
  int         early_commits;

  // The follower keeps only its Gray count
  always_comb begin
    commit_position[9] = dut.u_commit.gray[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--)
      commit_position[bit_index] = commit_position[bit_index + 1] ^ dut.u_commit.gray[bit_index];
  end

  always @(posedge sclk) begin
    logic [9:0] ahead;
    ahead = commit_position - record_base;
    if (dut.ring.state == 3'd4) record_base = dut.frame_base;
    if ((dut.ring.state == 3'd5 || dut.ring.state == 3'd6) && ahead != 10'd0 && ahead < 10'd512 ||
        dut.ring.state == 3'd7 && ahead > 10'd1 && ahead < 10'd512) begin
      early_commits++;
      if (early_commits <= 4)
        $display("tb_lane: commit follower at %0d while the record at %0d is being written",
                 commit_position, record_base);
    end
  end

  // Alignment times
  int align_start, align_cycles [$], align_taps [$];
  bit aligned_last;

  bit link_reset_gap;

  always @(posedge sclk) begin
    // A link reset takes aligned down on the link side only, so it is not an alignment
    if (!aligned && aligned_last && (link_rst || link_rst_tmr != 3'b000)) begin
      link_reset_gap = 1'b1;
    end else if (aligned && !aligned_last && link_reset_gap) begin
      link_reset_gap = 1'b0;
      $display("tb_lane: aligned again after the link reset");
    end else if (aligned && !aligned_last) begin
      align_cycles.push_back(sclk_cycles - align_start);
      align_taps.push_back(int'(tap));
      $display("tb_lane: aligned after %0d SCLK cycles at tap %0d", sclk_cycles - align_start, tap);
    end
    if (!aligned && aligned_last) begin
      align_start = sclk_cycles;
      $display("tb_lane: alignment lost at SCLK cycle %0d", sclk_cycles);
    end
    aligned_last = aligned;
  end

  // Counters sampled a while after each mark
  task automatic sample_marks();
    int seen = 0;
    forever begin
      @(posedge link_clk);
      if (mark_name.size() > seen) begin
        repeat (60) @(posedge link_clk);
        $display("tb_lane: at mark %s: %0d frames read, %0d dropped, %0d lock losses, busy %0d",
                 mark_name[seen], frames_read, dropped_count, lock_lost_count, ring_busy);
        if (seen < expect_mark.size()) begin
          check(mark_name[seen] == expect_mark[seen],
                $sformatf("mark %s reached where %s was expected", mark_name[seen], expect_mark[seen]));
          check(dropped_count == expect_dropped[seen],
                $sformatf("at mark %s: %0d frames dropped, expected %0d", mark_name[seen],
                          dropped_count, expect_dropped[seen]));
          check(lock_lost_count == expect_lock_lost[seen],
                $sformatf("at mark %s: %0d lock losses, expected %0d", mark_name[seen],
                          lock_lost_count, expect_lock_lost[seen]));
          check(int'(ring_busy) == expect_busy[seen],
                $sformatf("at mark %s: ring_busy %0d, expected %0d", mark_name[seen], ring_busy,
                          expect_busy[seen]));
        end else begin
          check(1'b0, $sformatf("mark %s is not in the expected list", mark_name[seen]));
        end
        seen++;
      end
    end
  endtask

  // Sequence
  initial begin
    string line;
    int file, limit;

    sclk_rst_tmr = 3'b111;
    sclk_rst = 1'b1;
    link_rst_tmr = 3'b111;
    link_rst = 1'b1;
    mask_request = 1'b0;
    hold_request = 1'b0;
    disparity = -1;
    setting = 0;

    if (!$value$plusargs("stream=%s", folder)) begin
      check(1'b0, "no +stream=FOLDER given");
      finish();
    end
    file = $fopen({folder, "/stream.txt"}, "r");
    check(file != 0, $sformatf("cannot open %s/stream.txt", folder));
    if (file == 0) finish();
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line == "end") break;
      items.push_back(line);
    end
    $fclose(file);
    check(line == "end", "stream.txt has no end line");
    $display("tb_lane: %0d stream items read", items.size());
    read_expect({folder, "/expect.txt"});
    item = 0;
    start_item();

    repeat (4) @(posedge link_clk);
    #1;
    link_rst_tmr = 3'b000;
    link_rst = 1'b0;
    @(posedge sclk);
    #1;
    sclk_rst_tmr = 3'b000;
    sclk_rst = 1'b0;
    align_start = sclk_cycles;

    fork
      sample_marks();
      reader();
    join_none

    // Run the whole stream, then let the last frames through
    limit = 0;
    while (!stream_done && limit < 3000000) begin
      @(posedge sclk);
      limit++;
    end
    check(stream_done, "time-out: the stream did not finish");
    repeat (2000) @(posedge link_clk);

    // Every expected frame read, and the committed pointer at the end of the last one
    check(frame_index == expected.size(), $sformatf("%0d ring frames read, %0d expected",
                                                    frame_index, expected.size()));
    check(ring_commit == 10'(read_position),
          $sformatf("ring_commit %0d at the end, the last frame ends at %0d", ring_commit,
                    read_position));
    check(commit_faults == 0, $sformatf("ring_commit jumped %0d times", commit_faults));
    check(early_commits == 0, $sformatf("the commit follower passed an unwritten record %0d times",
                                        early_commits));
    check(busy_rises >= 1, "ring_busy never rose");
    check(link_resets == 1 && sclk_resets == 1, "the resets of the stream did not all happen");
    $display("tb_lane: flip sweep: %0d flips requested, %0d taken, %0d triplicated cells hit of %0d registered",
             flips_requested, tmr_pkg::flips_done, cells_hit, tmr_pkg::cells());
    check(flips_requested > 100 && tmr_pkg::flips_done == flips_requested,
          $sformatf("flip sweep: %0d flips requested, %0d taken", flips_requested, tmr_pkg::flips_done));
    check(flip_cell >= tmr_pkg::cells(), $sformatf("flip sweep reached cell %0d of %0d", flip_cell,
                                                   tmr_pkg::cells()));

    // Alignment: chosen tap and time against the documented figures
    check(align_cycles.size() >= 1, "the lane never aligned");
    if (align_cycles.size() >= 1) begin
      $display("tb_lane: first alignment %0d SCLK cycles at tap %0d, documented %0d at tap %0d",
               align_cycles[0], align_taps[0], DOC_ALIGN_CYCLES, CENTRE);
      check(align_taps[0] == CENTRE, $sformatf("tap %0d, centre of the eye is %0d", align_taps[0],
                                               CENTRE));
      check(align_cycles[0] >= DOC_ALIGN_CYCLES - ALIGN_TOLERANCE &&
            align_cycles[0] <= DOC_ALIGN_CYCLES + ALIGN_TOLERANCE,
            $sformatf("alignment took %0d SCLK cycles, documented %0d", align_cycles[0],
                      DOC_ALIGN_CYCLES));
    end
    check(align_cycles.size() == 3,
          $sformatf("%0d alignments, expected the first, one after the lock loss and one after the lane reset",
                    align_cycles.size()));
    for (int k = 1; k < align_cycles.size(); k++) begin
      $display("tb_lane: realignment %0d took %0d SCLK cycles at tap %0d", k, align_cycles[k],
               align_taps[k]);
      check(align_taps[k] == CENTRE, $sformatf("realignment %0d at tap %0d", k, align_taps[k]));
    end
    finish();
  end

endmodule
