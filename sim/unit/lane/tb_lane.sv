// Lane receiver testbench

module tb_lane;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int EYE_LOW = 37;
  localparam int EYE_HIGH = 70;
  localparam int CENTRE = EYE_LOW + (EYE_HIGH - EYE_LOW) / 2;
  localparam int DOC_ALIGN_CYCLES = 1 + 130 * 1274;
  localparam int ALIGN_TOLERANCE = 16;
  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;
`ifdef LANE_SHARED_FIFO
  localparam string FIFO_STYLE = "shared";
  localparam bit    SHARED_FIFO = 1'b1;
`else
  localparam string FIFO_STYLE = "distributed";
  localparam bit    SHARED_FIFO = 1'b0;
`endif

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
  logic        delay_loadn, delay_move, delay_direction, delay_cflag, sclk_mismatch;
  logic        mask, clear_counters, rd_en, rd_valid, aligned;
  logic [25:0] rd_word;
  logic [6:0]  tap;
  logic [7:0]  code_errors, crc_errors, lock_losses;
  logic        fifo_corrected, fifo_uncorrectable, link_mismatch;

  logic        scan_step, scan_walk, scan_walk_end, scan_pulse, scan_tick_end, scan_measure;
  logic        scan_slot_end, scan_bad, scan_record;
  logic [6:0]  scan_tap;
  logic [2:0]  link_rst_in_sclk, sclk_rst_in_link;
  logic [6:0]  side_taps [16];
  logic [6:0]  side_centres [16];
  logic [15:0] side_bad, side_record, side_found;

  // Crossing FIFO ports between the lane and the side
  logic        fifo_write_valid, fifo_read_request, fifo_read_turn;
  logic        fifo_read_valid, fifo_read_single, fifo_read_double;
  logic [3:0]  fifo_write_address, fifo_read_address;
  logic [25:0] fifo_write_word, fifo_read_word;
  logic [15:0] side_write_valid, side_read_request, side_read_turn;
  logic [15:0] side_read_valid, side_read_single, side_read_double;
  logic [3:0]  side_write_address [16];
  logic [3:0]  side_read_address [16];
  logic [25:0] side_write_word [16];
  logic [25:0] side_read_word [16];

  // The lane sits in slot 0 of its side, and the other slots stay idle
  always_comb begin
    for (int slot = 0; slot < 16; slot++) side_taps[slot] = slot == 0 ? scan_tap : 7'd0;
    side_bad = {15'd0, scan_bad};
    side_record = {15'd0, scan_record};
    for (int slot = 0; slot < 16; slot++) begin
      side_write_address[slot] = slot == 0 ? fifo_write_address : 4'd0;
      side_write_word[slot] = slot == 0 ? fifo_write_word : 26'd0;
      side_read_address[slot] = slot == 0 ? fifo_read_address : 4'd0;
    end
    side_write_valid = {15'd0, fifo_write_valid};
    side_read_request = {15'd0, fifo_read_request};
  end

  assign fifo_read_turn = side_read_turn[0];
  assign fifo_read_valid = side_read_valid[0];
  assign fifo_read_word = side_read_word[0];
  assign fifo_read_single = side_read_single[0];
  assign fifo_read_double = side_read_double[0];

  lane_side #(.SHARED_FIFO(SHARED_FIFO)) side (
    .sclk, .sclk_rst_tmr, .link_clk, .link_rst_tmr, .scan_step, .scan_walk, .scan_walk_end,
    .scan_pulse, .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap(side_taps),
    .scan_bad(side_bad), .scan_record(side_record), .scan_centre(side_centres),
    .scan_found(side_found), .fifo_write_valid(side_write_valid),
    .fifo_write_address(side_write_address), .fifo_write_word(side_write_word),
    .fifo_read_request(side_read_request),
    .fifo_read_address(side_read_address), .fifo_read_turn(side_read_turn),
    .fifo_read_valid(side_read_valid), .fifo_read_word(side_read_word),
    .fifo_read_single(side_read_single), .fifo_read_double(side_read_double),
    .link_rst_in_sclk, .sclk_rst_in_link);

  lane_receiver #(.FIFO_STYLE(FIFO_STYLE)) dut (
    .sclk, .sclk_rst_tmr, .sclk_rst, .scan_step, .scan_walk, .scan_walk_end, .scan_pulse,
    .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap, .scan_bad, .scan_record,
    .scan_centre(side_centres[0]), .scan_found(side_found[0]), .link_rst_in_sclk, .rx_bits,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag, .sclk_mismatch, .link_clk,
    .link_rst_tmr, .link_rst, .sclk_rst_in_link, .mask, .clear_counters, .rd_en, .rd_word,
    .rd_valid, .aligned, .tap, .code_errors, .crc_errors, .lock_losses, .fifo_corrected,
    .fifo_uncorrectable, .fifo_write_valid, .fifo_write_address, .fifo_write_word,
    .fifo_read_request, .fifo_read_address, .fifo_read_turn, .fifo_read_valid,
    .fifo_read_word, .fifo_read_single, .fifo_read_double, .link_mismatch);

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

  // Marks: names and the SCLK cycle at which each was reached
  string mark_name [$];
  int    mark_words [$], mark_cycle [$];
  int    received_count;

  logic [9:0] shift;
  int         shift_left, sclk_cycles;
  bit         mask_request, aligned_sclk;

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
        if (fields != 1) $display("tb_lane: FAIL unparsed symbol in '%s'", text.substr(0, 40));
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
      if (kind == "mark") begin
        void'($sscanf(items[item], "%s %s", kind, name));
        mark_name.push_back(name);
        mark_words.push_back(received_count);
        mark_cycle.push_back(sclk_cycles);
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

  // Read port: take every word offered
  logic [25:0] received [$];

  assign rd_en = rd_valid;

  always @(posedge link_clk)
    if (rd_en && rd_valid) begin
      received.push_back(rd_word);
      received_count++;
    end

  // Alignment times
  int align_start, align_cycles [$], align_taps [$];
  bit aligned_last;

  always @(posedge sclk) begin
    if (aligned && !aligned_last) begin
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
  int counters_at [$][3];

  task automatic sample_counters();
    int seen = 0, values [3];
    forever begin
      @(posedge link_clk);
      if (mark_name.size() > seen) begin
        repeat (40) @(posedge link_clk);
        values[0] = int'(code_errors);
        values[1] = int'(crc_errors);
        values[2] = int'(lock_losses);
        counters_at.push_back(values);
        $display("tb_lane: at mark %s: %0d words, code_errors %0d crc_errors %0d lock_losses %0d",
                 mark_name[seen], received_count, values[0], values[1], values[2]);
        seen++;
      end
    end
  endtask

  // Compare the words with the expected list
  task automatic compare_words(string path);
    string line, kind;
    int file, tag, data, fields, position, prefix_left, first_wrong;
    int expect_tag [$], expect_data [$], prefix_start [$], prefix_length [$];

    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(line, file));
    forever begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1 || kind == "end") break;
      if (kind == "prefix") begin
        fields = $fscanf(file, "%d", data);
        prefix_start.push_back(expect_tag.size());
        prefix_length.push_back(data);
      end else if (kind == "word") begin
        fields = $fscanf(file, "%d %h", tag, data);
        expect_tag.push_back(tag);
        expect_data.push_back(data);
      end else begin
        check(1'b0, $sformatf("%s: unparsed line '%s'", path, kind));
        return;
      end
    end
    $fclose(file);
    check(kind == "end", $sformatf("%s: no end line", path));

    // Walk both lists, letting a prefix segment stop early
    position = 0;
    first_wrong = -1;
    for (int e = 0; e < expect_tag.size() && first_wrong < 0; e++) begin
      int segment = -1;
      for (int s = 0; s < prefix_start.size(); s++)
        if (e == prefix_start[s]) segment = s;
      if (segment >= 0) begin
        int length = prefix_length[segment];
        int taken = 0;
        while (taken < length && position < received.size() &&
               received[position] == {2'(expect_tag[e + taken]), 24'(expect_data[e + taken])}) begin
          taken++;
          position++;
        end
        $display("tb_lane: prefix of %0d words delivered out of %0d before the cut", taken, length);
        e += length - 1;
        continue;
      end
      if (position >= received.size()) begin
        first_wrong = e;
        $display("tb_lane: expected word %0d (%0d %06x) never arrived", e, expect_tag[e],
                 expect_data[e]);
      end else if (received[position] != {2'(expect_tag[e]), 24'(expect_data[e])}) begin
        first_wrong = e;
        $display("tb_lane: word %0d is %0d %06x, expected %0d %06x", position,
                 received[position][25:24], received[position][23:0], expect_tag[e],
                 expect_data[e]);
      end
      position++;
    end
    check(first_wrong < 0, $sformatf("lane words differ from the frames, first at expected word %0d",
                                     first_wrong));
    check(first_wrong >= 0 || position == received.size(),
          $sformatf("%0d words received beyond the expected %0d", received.size() - position,
                    position));
  endtask

  // Counter value at a named mark
  function automatic int counter_at(string name, int which);
    for (int k = 0; k < mark_name.size() && k < counters_at.size(); k++)
      if (mark_name[k] == name) return counters_at[k][which];
    return -1;
  endfunction

  // Sequence
  initial begin
    string line;
    int file, limit;

    sclk_rst_tmr = 3'b111;
    sclk_rst = 1'b1;
    link_rst_tmr = 3'b111;
    link_rst = 1'b1;
    mask_request = 1'b0;
    clear_counters = 1'b0;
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
      sample_counters();
    join_none

    // Run the whole stream, then let the last words through
    limit = 0;
    while (!stream_done && limit < 2000000) begin
      @(posedge sclk);
      limit++;
    end
    check(stream_done, "time-out: the stream did not finish");
    repeat (400) @(posedge link_clk);

    compare_words({folder, "/expect.txt"});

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
    check(align_cycles.size() == 2, $sformatf("%0d alignments, expected the first and one after the lock loss",
                                              align_cycles.size()));
    if (align_cycles.size() >= 2)
      $display("tb_lane: realignment after the lock loss took %0d SCLK cycles at tap %0d",
               align_cycles[1], align_taps[1]);

    // Counters at the marks
    check(counter_at("frames", 0) == 0 && counter_at("frames", 1) == 0 &&
          counter_at("frames", 2) == 0,
          $sformatf("counters after the clean frames %0d %0d %0d", counter_at("frames", 0),
                    counter_at("frames", 1), counter_at("frames", 2)));
    check(counter_at("crc", 1) == 1, $sformatf("crc_errors %0d after the CRC error",
                                               counter_at("crc", 1)));
    check(counter_at("code", 0) == 2,
          $sformatf("code_errors %0d after the code error, expected 2 (the symbol and the K29.7 out of place)",
                    counter_at("code", 0)));
    check(counter_at("lock", 2) == 1, $sformatf("lock_losses %0d after the lock loss",
                                                counter_at("lock", 2)));
    check(!fifo_uncorrectable && !link_mismatch && !sclk_mismatch, "error flags raised at the end");
    finish();
  end

endmodule
