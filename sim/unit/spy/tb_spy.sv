// Spy buffer testbench

module tb_spy;

  timeunit 1ns;
  timeprecision 1ps;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int  SRAM_BITS = 12;
  localparam int  DEPTH = 1 << SRAM_BITS;
  localparam int  SCRUB = 32;
  localparam int  WAKE = 1024;
  localparam real LINK_NS = 1000.0 / 72.144;
  localparam real SRAM_NS = 1000.0 / 100.2;

  localparam logic [1:0] IDLE = 2'd0, START = 2'd1, STOP = 2'd2, WORDS = 2'd3;

  int    passed, failed;
  string plant = "";
  string tests = "all";

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] tb_spy: FAIL %s", $time, what);
    end
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void note(string what);
    $display("[%0t] tb_spy: %s", $time, what);
  endfunction

  function automatic bit selected(string name);
    if (tests == "all") return 1'b1;
    for (int start = 0; start + name.len() <= tests.len(); start++)
      if (tests.substr(start, start + name.len() - 1) == name &&
          (start == 0 || tests[start-1] == ",") &&
          (start + name.len() == tests.len() || tests[start+name.len()] == ","))
        return 1'b1;
    return 1'b0;
  endfunction

  // Clocks from unrelated PLLs, each with its own offset and wander
  logic link_clk = 1'b0, sram_clk = 1'b0;
  real  link_ppm = 30.0, sram_ppm = -45.0;

  initial begin
    real period;
    #(2.3ns);
    forever begin
      period = LINK_NS * (1.0 + (link_ppm + 60.0 * $sin(6.2831853 * $realtime / 23.0e3)) * 1.0e-6);
      link_clk = 1'b1;
      #(period / 2.0 * 1ns);
      link_clk = 1'b0;
      #(period / 2.0 * 1ns);
    end
  end

  initial begin
    real period;
    #(0.7ns);
    forever begin
      period = SRAM_NS * (1.0 + (sram_ppm + 80.0 * $sin(6.2831853 * $realtime / 37.0e3)) * 1.0e-6);
      sram_clk = 1'b1;
      #(period / 2.0 * 1ns);
      sram_clk = 1'b0;
      #(period / 2.0 * 1ns);
    end
  end

  // Resets, released synchronously like the top's
  logic       link_request = 1'b0, sram_request = 1'b0;
  logic [2:0] link_rst_tmr, sram_rst_tmr;
  logic       link_rst, sram_rst;

  reset_sync_tmr u_link_reset (.clk(link_clk), .arst_req(link_request), .rst_tmr(link_rst_tmr), .rst(link_rst));
  reset_sync_tmr u_sram_reset (.clk(sram_clk), .arst_req(sram_request), .rst_tmr(sram_rst_tmr), .rst(sram_rst));

  // Device
  logic        spy_enable = 1'b1, spy_freeze = 1'b0, counters_clear = 1'b0, spy_frozen;
  logic [2:0]  freeze_event = '0;
  logic        tap_start = 1'b0, tap_end = 1'b0;
  logic [23:0] tap_l1id = '0;
  logic [7:0]  tap_ecr = '0;
  logic [11:0] tap_bcid = '0;
  logic [1:0]  tap_valid = '0;
  logic [47:0] tap_word = '0;
  logic [7:0]  tap_link = '0;
  logic [15:0] tap_position = '0;
  logic [2:0]  reg_offset = '0;
  logic        reg_write = 1'b0, reg_read = 1'b0;
  logic [31:0] reg_write_data = '0, reg_read_data;
  tri   [71:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz;
  logic [1:0]  sram_bw_n, sram_clk_pad;

  spy_buffer #(.SRAM_ADDR_WIDTH(SRAM_BITS), .SCRUB_INTERVAL(SCRUB), .WAKE_CYCLES(WAKE)) dut (
    .link_clk, .link_rst_tmr, .link_rst, .sram_clk, .sram_rst_tmr, .sram_rst,
    .spy_enable, .spy_freeze, .counters_clear, .freeze_event, .spy_frozen,
    .resync(1'b0), .tap_start, .tap_l1id, .tap_ecr, .tap_bcid, .tap_end, .tap_valid, .tap_word, .tap_pair(2'b00), .tap_word_next(48'd0), .tap_link, .tap_position,
    .reg_offset, .reg_write, .reg_write_data, .reg_read, .reg_read_data,
    .sram_dq, .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_cke_n, .sram_zz,
    .sram_bw_n, .sram_clk_pad);

  // A second copy with the default parameters, never clocked, for the full-size scrub period
  tri   [71:0] spare_dq;
  logic [31:0] spare_read_data;
  logic        spare_frozen;

  spy_buffer u_defaults (
    .link_clk(1'b0), .link_rst_tmr(3'b111), .link_rst(1'b1), .sram_clk(1'b0), .sram_rst_tmr(3'b111),
    .sram_rst(1'b1), .spy_enable(1'b0), .spy_freeze(1'b0), .counters_clear(1'b0), .freeze_event(3'b000),
    .spy_frozen(spare_frozen), .resync(1'b0), .tap_start(1'b0), .tap_l1id(24'd0), .tap_ecr(8'd0), .tap_bcid(12'd0),
    .tap_end(1'b0), .tap_valid(2'b00), .tap_word(48'd0), .tap_pair(2'b00), .tap_word_next(48'd0), .tap_link(8'd0), .tap_position(16'd0),
    .reg_offset(3'd0), .reg_write(1'b0), .reg_write_data(32'd0), .reg_read(1'b0),
    .reg_read_data(spare_read_data), .sram_dq(spare_dq), .sram_a(), .sram_ce_n(), .sram_we_n(),
    .sram_oe_n(), .sram_adv_n(), .sram_cke_n(), .sram_zz(), .sram_bw_n(), .sram_clk_pad());

  // Board with the two devices, fed with what each FPGA pad drives
  logic [71:0] fpga_drive_on, fpga_drive_value;
  logic [71:0] sound_pattern = '0;
  logic        sounding = 1'b1;

  bind BB spy_pad_probe u_probe (.T(T), .I(I), .B(B));

  assign fpga_drive_on = spy_pads::drive_on;
  assign fpga_drive_value = spy_pads::drive_value;
  assign sram_dq = sounding ? sound_pattern : 'z;

  // Sound each line with its bit number while the pads are still released
  initial begin
    for (int step = 0; step < 8; step++) begin
      for (int line = 0; line < 72; line++) sound_pattern[line] = step == 7 ? 1'b1 : line[step];
      #(1ns);
    end
    sounding = 1'b0;
  end

  spy_board #(.RANDOM_INIT(1'b1), .SEED(11)) board (
    .sram_clk, .sram_dq, .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_cke_n,
    .sram_zz, .sram_bw_n, .sram_clk_pad, .fpga_drive_on, .fpga_drive_value);

  // Hsiao columns in order of weight, then value
  logic [7:0] columns [64];

  initial begin
    int index = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int value = 0; value < 256; value++)
        if ($countones(value) == weight && index < 64) columns[index++] = 8'(value);
  end

  function automatic logic [71:0] encode(logic [63:0] data);
    logic [7:0] check = '0;
    for (int index = 0; index < 64; index++)
      if (data[index]) check ^= columns[index];
    return {check, data};
  endfunction

  // Tap events
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  valid;
    logic [47:0] word;
    logic [7:0]  link;
    logic [15:0] position;
  } tap_cycle_t;

  typedef logic [63:0] words_t [$];
  typedef logic [71:0] codewords_t [$];

  class tap_event;
    int         l1id, ecr, bcid, sequence_number, words;
    tap_cycle_t cycles [$];
    codewords_t given;
    bit         has_given;

    function new(int l1id, int ecr, int bcid);
      tap_cycle_t cycle = '0;
      this.l1id = l1id;
      this.ecr = ecr;
      this.bcid = bcid;
      cycle.kind = START;
      cycles.push_back(cycle);
    endfunction

    function void idle(int count);
      tap_cycle_t cycle = '0;
      repeat (count) cycles.push_back(cycle);
    endfunction

    function void put(bit valid0, int word0, int link0, int position0,
                      bit valid1, int word1, int link1, int position1);
      tap_cycle_t cycle = '0;
      cycle.kind = WORDS;
      cycle.valid = {valid1, valid0};
      cycle.word = {24'(word1), 24'(word0)};
      cycle.link = {4'(link1), 4'(link0)};
      cycle.position = {8'(position1), 8'(position0)};
      if (!valid0) cycle.word[23:0] = '0;
      if (!valid1) cycle.word[47:24] = '0;
      words += int'(valid0) + int'(valid1);
      cycles.push_back(cycle);
    endfunction

    function void finish(int gap);
      tap_cycle_t cycle = '0;
      cycle.kind = STOP;
      cycles.push_back(cycle);
      idle(gap);
    endfunction
  endclass

  int next_l1id = 24'h010000;

  function automatic tap_event new_event();
    tap_event item = new(next_l1id, $urandom_range(255), $urandom_range(4095));
    next_l1id++;
    return item;
  endfunction

  // Frames in order, bus 0 reading the even links and bus 1 the odd ones
  function automatic tap_event frames_in_order(int links, int length, int gap);
    tap_event item = new_event();
    int per_bus = (links + 1) / 2;
    for (int step = 0; step < per_bus * length; step++) begin
      int link0 = 2 * (step / length), link1 = 2 * (step / length) + 1;
      int position = step % length;
      item.put(1'b1, (link0 << 16) ^ (position << 4) ^ 24'h5A0000, link0, position,
               link1 < links, (link1 << 16) ^ (position << 4) ^ 24'hA50003, link1, position);
    end
    item.finish(gap);
    return item;
  endfunction

  // One frame after the other, bus 0 taking the even positions and bus 1 the odd ones
  function automatic tap_event frames_as_singles(int links, int length, int gap);
    tap_event item = new_event();
    for (int link = 0; link < links; link++)
      for (int position = 0; position < length; position += 2)
        item.put(1'b1, $urandom_range(24'hFFFFFF), link, position,
                 position + 1 < length, $urandom_range(24'hFFFFFF), link, position + 1);
    item.finish(gap);
    return item;
  endfunction

  // Random links, lengths, gaps, switches and skipped positions
  function automatic tap_event random_event(int max_length);
    tap_event item = new_event();
    int remaining [16], next [16];
    int current [2] = '{-1, -1};
    int open_links = 0;

    item.idle($urandom_range(2));
    for (int link = 0; link < 16; link++) begin
      remaining[link] = $urandom_range(3) == 0 ? 0 : $urandom_range(max_length);
      next[link] = 0;
      if (remaining[link] > 0) open_links++;
    end
    while (open_links > 0 || current[0] >= 0 || current[1] >= 0) begin
      bit valid [2];
      int word [2], link [2], position [2];
      for (int bus = 0; bus < 2; bus++) begin
        valid[bus] = 1'b0;
        word[bus] = 0;
        link[bus] = 0;
        position[bus] = 0;
        if (current[bus] < 0 && open_links > 0) begin
          int pick = $urandom_range(15);
          while (remaining[pick] == 0 || pick == current[1-bus]) pick = (pick + 1) % 16;
          if (pick != current[1-bus]) current[bus] = pick;
          open_links--;
        end
        if (current[bus] >= 0 && $urandom_range(9) != 0) begin
          valid[bus] = 1'b1;
          link[bus] = current[bus];
          if ($urandom_range(29) == 0) next[current[bus]]++;
          position[bus] = next[current[bus]] % 256;
          word[bus] = $urandom_range(24'hFFFFFF);
          next[current[bus]]++;
          remaining[current[bus]]--;
          if (remaining[current[bus]] == 0) begin
            current[bus] = -1;
          end else if ($urandom_range(39) == 0) begin
            current[bus] = -1;
            open_links++;
          end
        end
      end
      item.put(valid[0], word[0], link[0], position[0], valid[1], word[1], link[1], position[1]);
    end
    item.idle($urandom_range(2));
    item.finish($urandom_range(3));
    return item;
  endfunction

  function automatic tap_event filler();
    tap_event item = new_event();
    item.finish(0);
    return item;
  endfunction

  // Expected record of a captured event, built from the record layout
  function automatic logic [63:0] data_word(logic [23:0] first, logic [3:0] link, logic [7:0] position,
                                            bit paired, logic [23:0] second);
    return {2'b01, paired, 1'b0, link, position, paired ? second : 24'd0, first};
  endfunction

  function automatic words_t build_record(tap_event item, int sequence_number);
    words_t      record;
    bit          held [2];
    logic [23:0] held_word [2];
    logic [3:0]  held_link [2];
    logic [7:0]  held_position [2];
    int          words = 0;
    logic [15:0] links = '0;
    logic [11:0] bcid = 12'(item.bcid);

    if (plant == "layout") bcid = bcid + 12'd1;
    record.push_back({2'b10, 2'b00, 16'(sequence_number), bcid, 8'(item.ecr), 24'(item.l1id)});
    held = '{1'b0, 1'b0};
    foreach (item.cycles[index]) begin
      tap_cycle_t cycle = item.cycles[index];
      if (cycle.kind == WORDS) begin
        for (int bus = 0; bus < 2; bus++)
          if (cycle.valid[bus]) begin
            logic [23:0] word = cycle.word[24*bus +: 24];
            logic [3:0]  link = cycle.link[4*bus +: 4];
            logic [7:0]  position = cycle.position[8*bus +: 8];
            words++;
            links[link] = 1'b1;
            if (held[bus] && held_link[bus] == link && held_position[bus] + 8'd1 == position) begin
              record.push_back(data_word(held_word[bus], link, held_position[bus], 1'b1, word));
              held[bus] = 1'b0;
            end else begin
              if (held[bus])
                record.push_back(data_word(held_word[bus], held_link[bus], held_position[bus], 1'b0, 24'd0));
              held[bus] = 1'b1;
              held_word[bus] = word;
              held_link[bus] = link;
              held_position[bus] = position;
            end
          end
      end else if (cycle.kind == STOP) begin
        for (int bus = 0; bus < 2; bus++)
          if (held[bus]) begin
            record.push_back(data_word(held_word[bus], held_link[bus], held_position[bus], 1'b0, 24'd0));
            held[bus] = 1'b0;
          end
      end
    end
    record.push_back({2'b11, 1'b0, 5'd0, 16'(sequence_number), 12'(record.size() + 1), 12'(words), links});
    return record;
  endfunction

  // Driver, one tap cycle per link cycle, set up on the falling edge
  tap_event   pending [$];
  tap_event   current;
  int         cycle_index;
  bit         active = 1'b0;
  bit         hold_tap = 1'b0;
  int         sequence_model = 0, queued_sequence = 0;
  int         events_started = 0;
  words_t     expected [int];
  int         expected_sequence [int];
  realtime    start_time [int];
  int         eligible [$];
  longint     words_driven = 0;

  function automatic int push(tap_event item);
    int sequence_number = queued_sequence;
    pending.push_back(item);
    queued_sequence = (queued_sequence + 1) % 65536;
    return sequence_number;
  endfunction

  function automatic void flush_tap();
    pending.delete();
    active = 1'b0;
    sequence_model = 0;
    queued_sequence = 0;
  endfunction

  function automatic void drive_idle();
    tap_start = 1'b0;
    tap_end = 1'b0;
    tap_valid = '0;
  endfunction

  function automatic void advance();
    tap_cycle_t cycle;
    drive_idle();
    if (!active && pending.size() > 0 && !hold_tap) begin
      current = pending.pop_front();
      cycle_index = 0;
      active = 1'b1;
    end
    if (!active) return;
    cycle = current.cycles[cycle_index];
    cycle_index++;
    unique case (cycle.kind)
      START: begin
        tap_start = 1'b1;
        tap_l1id = 24'(current.l1id);
        tap_ecr = 8'(current.ecr);
        tap_bcid = 12'(current.bcid);
        current.sequence_number = sequence_model;
        start_time[current.l1id] = $realtime;
        if (sequence_model % 4 == 0) begin
          expected[current.l1id] = build_record(current, sequence_model);
          expected_sequence[current.l1id] = sequence_model;
          eligible.push_back(current.l1id);
        end
        sequence_model = (sequence_model + 1) % 65536;
        events_started++;
      end
      STOP: tap_end = 1'b1;
      WORDS: begin
        tap_valid = cycle.valid;
        tap_word = cycle.word;
        tap_link = cycle.link;
        tap_position = cycle.position;
        words_driven += $countones(cycle.valid);
      end
      default: ;
    endcase
    if (cycle_index == current.cycles.size()) active = 1'b0;
  endfunction

  always @(negedge link_clk) advance();

  task automatic wait_tap_idle();
    while (active || pending.size() > 0) @(posedge link_clk);
  endtask

  // Queue fillers until the next queued event is captured
  task automatic align();
    while (queued_sequence % 4 != 0) void'(push(filler()));
  endtask

  // Record monitor on the SRAM write bus
  int      committed_next = 0;
  bit      committed [int];
  realtime header_seen [int];
  int      commit_order [$];
  int      records_checked = 0, blank_writes = 0, stray_writes = 0, abort_writes = 0;
  bit      rewrite_address [int];
  int      rewrites [int];
  logic [71:0] rewrite_data [int];

  function automatic logic [71:0] sram_word(int address);
    return board.peek(address % DEPTH);
  endfunction

  function automatic void check_record(int trailer_address, logic [71:0] trailer);
    int          length = int'(trailer[39:28]);
    int          header_address = (trailer_address + 1 - length + DEPTH) % DEPTH;
    logic [71:0] header = sram_word(header_address);
    int          l1id = int'(header[23:0]);
    int          wrong = 0;
    words_t      record;

    records_checked++;
    if (header[63:62] != 2'b10 || header[59:44] != trailer[55:40] || !expected.exists(l1id)) begin
      check(1'b0, $sformatf("trailer at %0d: no matching header at %0d (%h)", trailer_address,
                            header_address, header));
      return;
    end
    record = expected[l1id];
    if (record.size() != length) begin
      check(1'b0, $sformatf("record of L1ID %h: %0d words, expected %0d", l1id, length, record.size()));
      return;
    end
    for (int index = 0; index < length; index++) begin
      logic [71:0] want = encode(record[index]);
      logic [71:0] seen = sram_word(header_address + index);
      if (seen != want) begin
        wrong++;
        if (wrong <= 3)
          $display("[%0t] tb_spy: record of L1ID %h word %0d at %0d: %h, expected %h", $time, l1id, index,
                   (header_address + index) % DEPTH, seen, want);
      end
    end
    check(wrong == 0, $sformatf("record of L1ID %h (sequence %0d, %0d words) stored word for word", l1id,
                                expected_sequence[l1id], length));
    check(header_address == committed_next,
          $sformatf("record of L1ID %h starts at %0d, right after the last one (%0d)", l1id, header_address,
                    committed_next));
    committed[l1id] = 1'b1;
    commit_order.push_back(l1id);
    committed_next = (trailer_address + 1) % DEPTH;
  endfunction

  initial forever begin
    int          address;
    logic [71:0] word;
    @(board.u_left.write_done);
    #(0.01ns);
    address = int'(board.u_left.last_write_addr);
    word = board.peek(address);
    if (address >= DEPTH) begin
      stray_writes++;
    end else if (rewrite_address.exists(address)) begin
      rewrites[address]++;
      rewrite_data[address] = word;
    end else if (word == '0) begin
      blank_writes++;
    end else if (word[63:61] == 3'b111) begin
      abort_writes++;
    end else begin
      if (word[63:62] == 2'b10 && !header_seen.exists(int'(word[23:0]))) header_seen[int'(word[23:0])] = $realtime;
      if (word[63:62] == 2'b11) check_record(address, word);
    end
  end

  // Scrub monitor, which expects reads in address order apart from host fetches
  int      scrub_next = 0, scrub_visits = 0, stray_reads = 0, host_reads = 0;
  realtime scrub_first = -1.0, scrub_last = -1.0, scrub_gap_max = 0.0, pass_end = -1.0;
  int      host_address = -1;
  bit      scrub_visited [int];

  initial forever begin
    int address;
    @(board.u_left.read_done);
    address = int'(board.u_left.last_read_addr);
    if (plant == "scrub_hidden" && address == 1234) continue;
    if (address == scrub_next) begin
      if (scrub_last >= 0.0 && $realtime - scrub_last > scrub_gap_max) scrub_gap_max = $realtime - scrub_last;
      if (scrub_first < 0.0) scrub_first = $realtime;
      scrub_last = $realtime;
      scrub_visited[address] = 1'b1;
      scrub_visits++;
      scrub_next = (scrub_next + 1) % DEPTH;
      if (scrub_visited.num() == DEPTH && pass_end < 0.0) pass_end = $realtime;
    end else if (address == host_address || address == host_address + 1) begin
      host_reads++;
    end else begin
      stray_reads++;
    end
  end

  // Register window, one access per link cycle
  realtime strobe_time = 0.0, request_time = 0.0, fetch_latency_max = 0.0;
  int      fetches_timed = 0;

  task automatic reg_access(int offset, bit write, logic [31:0] data, output logic [31:0] value,
                            input bit now = 1'b0);
    if (!now) @(negedge link_clk);
    else if (link_clk) @(negedge link_clk);
    reg_offset = 3'(offset);
    reg_write = write;
    reg_read = !write;
    reg_write_data = data;
    #(0.1ns);
    value = reg_read_data;
    @(posedge link_clk);
    strobe_time = $realtime;
    #(0.1ns);
    reg_write = 1'b0;
    reg_read = 1'b0;
  endtask

  task automatic reg_put(int offset, logic [31:0] data);
    logic [31:0] unused;
    reg_access(offset, 1'b1, data, unused);
  endtask

  task automatic reg_get(int offset, output logic [31:0] value);
    reg_access(offset, 1'b0, '0, value);
  endtask

  // Wait for SPY_STATUS bit 4, timing the fetch when asked
  task automatic wait_fetch(output bit done, output logic [31:0] status, input bit timed, input int limit = 400);
    realtime previous = strobe_time;
    done = 1'b0;
    for (int poll = 0; poll < limit && !done; poll++) begin
      previous = strobe_time;
      reg_get(0, status);
      done = status[4];
    end
    if (done && timed) begin
      fetches_timed++;
      if (previous - request_time > fetch_latency_max) fetch_latency_max = previous - request_time;
    end
  endtask

  task automatic fetch(int address, output logic [63:0] data, output logic [1:0] flags, output bit done);
    logic [31:0] status, low, high;
    reg_put(2, 32'(address));
    request_time = strobe_time;
    host_address = address[31] ? -1 : address;
    wait_fetch(done, status, 1'b0);
    flags = status[6:5];
    reg_get(3, low);
    reg_get(4, high);
    data = {high, low};
  endtask

  // Read the next word after a SPY_READ_HIGH read
  task automatic fetch_next(output logic [63:0] data, output logic [1:0] flags, output bit done);
    logic [31:0] status, low, high;
    request_time = strobe_time;
    host_address++;
    wait_fetch(done, status, 1'b1);
    flags = status[6:5];
    reg_get(3, low);
    reg_get(4, high);
    data = {high, low};
  endtask

  task automatic status_word(int which, output logic [63:0] value);
    logic [1:0] flags;
    bit         done;
    fetch(32'h8000_0000 | which, value, flags, done);
    check(done, $sformatf("status word %0d fetched", which));
  endtask

  task automatic wait_initialized(output bit done, input int limit_us);
    logic [63:0] value;
    realtime     limit = $realtime + limit_us * 1000.0;
    done = 1'b0;
    while (!done && $realtime < limit) begin
      status_word(0, value);
      done = value[42];
      if (!done) #(1us);
    end
  endtask

  task automatic spy_records(output int written, output int dropped);
    logic [31:0] value;
    reg_get(5, value);
    written = int'(value[15:0]);
    dropped = int'(value[31:16]);
  endtask

  // Wait until every listed event is committed, or time runs out
  task automatic wait_committed(int l1ids [$], int limit_us);
    realtime limit = $realtime + limit_us * 1000.0;
    bit      all;
    do begin
      #(1us);
      all = 1'b1;
      foreach (l1ids[index]) if (!committed.exists(l1ids[index])) all = 1'b0;
    end while (!all && $realtime < limit);
  endtask

  function automatic int count_committed(int l1ids [$]);
    int count = 0;
    foreach (l1ids[index]) if (committed.exists(l1ids[index])) count++;
    return count;
  endfunction

  function automatic void take_eligible(ref int l1ids [$]);
    l1ids = eligible;
    eligible.delete();
  endfunction

  // Pin state during an SRAM-domain reset
  function automatic bit pins_in_reset();
    return sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1 && sram_cke_n === 1'b1 &&
           sram_zz === 1'b1 && sram_adv_n === 1'b0 && sram_bw_n === 2'b11 && sram_a === '0 &&
           fpga_drive_on === '0 && sram_clk_pad === 2'b00;
  endfunction

  int pin_faults = 0, pin_samples = 0;
  bit pin_watch = 1'b0;

  always @(posedge sram_clk or negedge sram_clk)
    if (pin_watch && sram_rst) begin
      pin_samples++;
      if (!pins_in_reset()) begin
        pin_faults++;
        if (pin_faults <= 3)
          note($sformatf("pins not in reset state: CE_N %b WE_N %b OE_N %b CKE_N %b ZZ %b ADV_N %b BW_N %b A %h CLK %b",
                         sram_ce_n, sram_we_n, sram_oe_n, sram_cke_n, sram_zz, sram_adv_n, sram_bw_n,
                         sram_a, sram_clk_pad));
      end
    end

  // Release a reset and return at the first link cycle after it ends
  task automatic release_reset(bit link_domain);
    if (link_domain) begin
      link_request = 1'b0;
      @(negedge link_rst);
    end else begin
      sram_request = 1'b0;
      @(negedge sram_rst);
    end
  endtask

  // Cases

  task automatic case_start();
    bit          done;
    logic [63:0] value;
    realtime     released, first_access = -1.0;
    int          writes_before;

    note("test start: pins in reset, wake, initialization");
    #(1ns);
    link_request = 1'b1;
    sram_request = 1'b1;
    pin_watch = 1'b1;
    #(200ns);
    begin
      int lines = 0;
      foreach (spy_pads::found[line]) if (spy_pads::found[line] == 1) lines++;
      check(lines == 72, $sformatf("%0d of 72 SRAM_DQ pad drivers identified", lines));
    end
    link_request = 1'b0;
    sram_request = 1'b0;
    @(negedge sram_rst);
    released = $realtime;
    pin_watch = 1'b0;
    check(pin_samples > 10 && pin_faults == 0,
          $sformatf("pins in their reset state during reset (%0d of %0d samples wrong)", pin_faults, pin_samples));
    fork
      begin
        @(negedge sram_ce_n);
        first_access = $realtime;
      end
      #(20us);
    join_any
    disable fork;
    check(first_access > 0.0 && (first_access - released) / SRAM_NS >= WAKE - 1,
          $sformatf("first access %0.0f SRAM cycles after reset, the wake time is %0d",
                    (first_access - released) / SRAM_NS, WAKE));
    check(sram_zz === 1'b0 && sram_cke_n === 1'b0 && sram_oe_n === 1'b0 && sram_adv_n === 1'b0,
          "ZZ, CKE_N and OE_N low and ADV_N low after the wake");
    writes_before = board.u_left.writes;
    wait_initialized(done, 200);
    check(done, "status word 0 reports the SRAM initialized");
    begin
      int wrong = 0;
      for (int address = 0; address < DEPTH; address++) if (board.peek(address) != '0) wrong++;
      check(wrong == 0, $sformatf("every word blank after initialization (%0d not)", wrong));
    end
    check(board.u_left.writes - writes_before == DEPTH,
          $sformatf("initialization wrote %0d words, the buffer has %0d", board.u_left.writes - writes_before,
                    DEPTH));
    status_word(0, value);
    check(value[20:0] == 0 && value[44] == 1'b0, "committed pointer 0 and no record open after initialization");
  endtask

  // Directed events and records from tests/cases/spy
  task automatic case_directed();
    string       path, token;
    int          file, count, cycles, length, fields;
    int          l1id, ecr, bcid, valid [2], word [2], link [2], position [2];
    tap_event    items [$];
    int          l1ids [$];
    logic [71:0] given;

    note("test directed: records from tests/cases/spy/directed.txt");
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/spy";
    path = {path, "/directed.txt"};
    file = $fopen(path, "r");
    check(file != 0, $sformatf("open %s", path));
    if (file == 0) return;
    void'($fgets(token, file));
    fields = $fscanf(file, "%s %d", token, count);
    check(fields == 2 && token == "events", "directed file header");
    for (int index = 0; index < count; index++) begin
      tap_event item;
      fields = $fscanf(file, "%s %h %h %h %d", token, l1id, ecr, bcid, cycles);
      if (fields != 5 || token != "event") begin
        check(1'b0, $sformatf("directed event %0d unreadable", index));
        break;
      end
      item = new(l1id, ecr, bcid);
      item.cycles.delete();
      for (int step = 0; step < cycles; step++) begin
        tap_cycle_t cycle = '0;
        void'($fscanf(file, "%s", token));
        if (token == "w") begin
          void'($fscanf(file, "%d %h %d %d %d %h %d %d", valid[0], word[0], link[0], position[0],
                        valid[1], word[1], link[1], position[1]));
          item.put(valid[0] != 0, word[0], link[0], position[0], valid[1] != 0, word[1], link[1], position[1]);
        end else begin
          cycle.kind = token == "s" ? START : token == "e" ? STOP : IDLE;
          item.cycles.push_back(cycle);
        end
      end
      void'($fscanf(file, "%s %d", token, length));
      for (int step = 0; step < length; step++) begin
        void'($fscanf(file, "%h", given));
        item.given.push_back(given);
      end
      item.has_given = length > 0;
      items.push_back(item);
    end
    $fclose(file);

    // Compare the bench's own records with the generator's
    foreach (items[index])
      if (items[index].has_given) begin
        words_t built = build_record(items[index], index);
        bit     same = built.size() == items[index].given.size();
        for (int step = 0; same && step < built.size(); step++)
          same = encode(built[step]) == items[index].given[step];
        check(same, $sformatf("bench record of directed event %0d equals the generated one", index));
      end

    // Drive them from sequence 0, so the file's sequence numbers hold
    check(sequence_model % 4 == 0 && queued_sequence == sequence_model, "directed events start on a captured event");
    foreach (items[index]) void'(push(items[index]));
    wait_tap_idle();
    take_eligible(l1ids);
    wait_committed(l1ids, 100);
    check(count_committed(l1ids) == 6, $sformatf("%0d of 6 directed records committed", count_committed(l1ids)));
  endtask

  task automatic counts_since(int written0, int dropped0, int written_want, int dropped_want, string name);
    int written, dropped;
    spy_records(written, dropped);
    check(((written - written0 + 65536) % 65536) == written_want,
          $sformatf("%s: %0d records written, expected %0d", name, (written - written0 + 65536) % 65536,
                    written_want));
    check(((dropped - dropped0 + 65536) % 65536) == dropped_want,
          $sformatf("%s: %0d records dropped, expected %0d", name, (dropped - dropped0 + 65536) % 65536,
                    dropped_want));
  endtask

  task automatic case_records();
    int l1ids [$];
    int written0, dropped0;
    note("test records: random events, every fourth compared word for word");
    spy_records(written0, dropped0);
    for (int index = 0; index < 64; index++) void'(push(random_event(40)));
    wait_tap_idle();
    take_eligible(l1ids);
    wait_committed(l1ids, 100);
    check(count_committed(l1ids) == l1ids.size(),
          $sformatf("records: %0d of %0d captured events committed", count_committed(l1ids), l1ids.size()));
    counts_since(written0, dropped0, l1ids.size(), 0, "records");
  endtask

  task automatic case_full_rate();
    int      l1ids [$];
    int      written0, dropped0;
    longint  words0;
    realtime begin_time, end_time;
    real     rate;
    note("test full_rate: maximum-occupancy events back to back at two words per link cycle");
    align();
    spy_records(written0, dropped0);
    wait_tap_idle();
    words0 = words_driven;
    begin_time = $realtime;
    for (int index = 0; index < 40; index++)
      void'(push(plant == "heavy" ? frames_as_singles(16, 244, 0) : frames_in_order(16, 118, 0)));
    wait_tap_idle();
    end_time = $realtime;
    rate = real'(words_driven - words0) / (end_time - begin_time);
    note($sformatf("tap carried %0d words in %0.1f us, %0.1f M words/s, %0.2f Gb/s of 24-bit words",
                   words_driven - words0, (end_time - begin_time) / 1000.0, rate * 1000.0, rate * 24.0));
    note($sformatf("during a captured event the spy takes %0.2f Gb/s with 8 check bits per 64, %0.2f Gb/s averaged over all events",
                   rate * 24.0 * 72.0 / 64.0, rate * 24.0 * 72.0 / 64.0 / 4.0));
    check(rate * 1000.0 > 143.5, $sformatf("the tap ran at its maximum, %0.1f M words/s", rate * 1000.0));
    take_eligible(l1ids);
    wait_committed(l1ids, 200);
    check(count_committed(l1ids) == l1ids.size(),
          $sformatf("full_rate: %0d of %0d captured events committed", count_committed(l1ids), l1ids.size()));
    counts_since(written0, dropped0, l1ids.size(), 0, "full_rate");
  endtask

  task automatic case_singles();
    int l1ids [$];
    int written0, dropped0;
    note("test singles: maximum-occupancy events read as singles on both buses");
    align();
    spy_records(written0, dropped0);
    for (int index = 0; index < 8; index++) void'(push(frames_as_singles(16, 118, 0)));
    wait_tap_idle();
    take_eligible(l1ids);
    wait_committed(l1ids, 200);
    check(count_committed(l1ids) == l1ids.size(),
          $sformatf("singles: %0d of %0d captured events committed", count_committed(l1ids), l1ids.size()));
    counts_since(written0, dropped0, l1ids.size(), 0, "singles");
  endtask

  task automatic case_scrub();
    realtime limit = (DEPTH * SCRUB + 1000) * SRAM_NS * 1.05;
    real     spacing, period;
    longint  full_cycles;
    int      l1ids [$];
    logic [63:0] first, second;

    note("test scrub: one pass over the shortened buffer under traffic");
    while (pass_end < 0.0 && $realtime - scrub_first < limit) begin
      if (pending.size() < 4) void'(push(random_event(60)));
      #(2us);
    end
    wait_tap_idle();
    take_eligible(l1ids);
    check(pass_end > 0.0, $sformatf("scrub read all %0d words (%0d seen)", DEPTH, scrub_visited.num()));
    check(stray_reads == 0, $sformatf("scrub reads in address order (%0d out of order)", stray_reads));
    spacing = (scrub_last - scrub_first) / real'(scrub_visits - 1) / SRAM_NS;
    note($sformatf("scrub: %0d reads, mean spacing %0.2f SRAM cycles, longest %0.1f, first pass %0.1f us",
                   scrub_visits, spacing, scrub_gap_max / SRAM_NS, (pass_end - scrub_first) / 1000.0));
    check(spacing > SCRUB * 0.99 && spacing < SCRUB * 1.01,
          $sformatf("mean scrub spacing %0.2f cycles, SCRUB_INTERVAL is %0d", spacing, SCRUB));
    check(pass_end > 0.0 && (pass_end - scrub_first) / SRAM_NS <= real'(DEPTH * SCRUB) * 1.01,
          "first pass within 2^SRAM_ADDR_WIDTH x SCRUB_INTERVAL cycles");

    // Scale to the default parameters
    full_cycles = (longint'(1) << u_defaults.SRAM_ADDR_WIDTH) * longint'(u_defaults.SCRUB_INTERVAL);
    period = real'(full_cycles) / 100.2e6;
    note($sformatf("full size: 2^%0d words x %0d cycles = %0d cycles, %0.3f s at 100.2 MHz",
                   u_defaults.SRAM_ADDR_WIDTH, u_defaults.SCRUB_INTERVAL, full_cycles, period));
    check(full_cycles == 64'd901775360, "full-size pass is 901,775,360 SRAM cycles");
    check(period < 10.0, $sformatf("full-size pass %0.3f s, inside 10 s", period));
    check(spacing / SCRUB * period < 10.0,
          $sformatf("measured spacing scaled to full size %0.3f s, inside 10 s", spacing / SCRUB * period));

    status_word(0, first);
    #(SCRUB * SRAM_NS * 20.0 * 1ns);
    status_word(0, second);
    check(second[41:21] != first[41:21], "status word 0 scrub address moves");
  endtask

  // Freeze, drain and read the newest records back through the window
  task automatic case_freeze();
    int          l1ids [$], earlier [$];
    int          written0, dropped0, written1, dropped1;
    realtime     frozen_at;
    logic [31:0] status;
    logic [63:0] value, word;
    logic [1:0]  flags;
    bit          done;
    int          address, walked = 0, total = 0, mismatched = 0, committed_pointer;

    note("test freeze: freeze, drain, walk the newest records through the window");
    align();
    spy_records(written0, dropped0);
    for (int index = 0; index < 40; index++) void'(push(random_event(20)));
    while (eligible.size() < 6) @(posedge link_clk);
    @(posedge link_clk);
    #(0.1ns);
    spy_freeze = 1'b1;
    frozen_at = $realtime;
    wait_tap_idle();
    take_eligible(l1ids);
    foreach (l1ids[index]) if (start_time[l1ids[index]] < frozen_at) earlier.push_back(l1ids[index]);

    // Wait for no record open, then for the stream to drain
    do reg_get(0, status); while (status[2]);
    check(status[0] && spy_frozen, "SPY_STATUS bit 0 and spy_frozen set while frozen");
    do status_word(0, value); while (!value[43]);
    committed_pointer = int'(value[20:0]);
    check(count_committed(earlier) == earlier.size() && count_committed(l1ids) == earlier.size(),
          $sformatf("freeze: the %0d events started before it committed, none after (%0d)", earlier.size(),
                    count_committed(l1ids)));
    counts_since(written0, dropped0, earlier.size(), 0, "freeze");
    check(committed_pointer == committed_next,
          $sformatf("drained committed pointer %0d is after the last trailer (%0d)", committed_pointer, committed_next));

    // Walk from the newest trailer backwards
    address = (committed_pointer - 1 + DEPTH) % DEPTH;
    while (walked < 8 && total < 1500) begin
      int          length, header_address, l1id;
      logic [63:0] trailer, header;
      words_t      record;
      fetch(address, trailer, flags, done);
      if (!done || trailer == '0 || trailer[63:62] != 2'b11) break;
      length = int'(trailer[39:28]);
      header_address = (address + 1 - length + DEPTH) % DEPTH;
      fetch(header_address, header, flags, done);
      if (header[63:62] != 2'b10 || header[59:44] != trailer[55:40]) break;
      l1id = int'(header[23:0]);
      check(expected.exists(l1id) && l1id == commit_order[commit_order.size() - 1 - walked],
            $sformatf("walk: record %0d back is L1ID %h, the %0d-th newest committed", walked, l1id, walked));
      if (!expected.exists(l1id)) break;
      record = expected[l1id];
      check(flags == 2'b00 && header == record[0], $sformatf("walk: header of L1ID %h read back", l1id));
      for (int index = 1; index < length; index++) begin
        fetch_next(word, flags, done);
        if (!done || flags != 2'b00 || index >= record.size() || word != record[index]) mismatched++;
      end
      check(mismatched == 0, $sformatf("walk: %0d words of L1ID %h read back through the window", length, l1id));
      total += length;
      walked++;
      address = (header_address - 1 + DEPTH) % DEPTH;
    end
    check(walked >= 4, $sformatf("walked %0d records back from the committed pointer", walked));
    note($sformatf("walk: %0d records, %0d words, longest fetch %0.1f ns over %0d timed fetches", walked, total,
                   fetch_latency_max, fetches_timed));

    // Events while frozen are neither captured nor counted
    spy_records(written1, dropped1);
    for (int index = 0; index < 8; index++) void'(push(random_event(20)));
    wait_tap_idle();
    take_eligible(l1ids);
    #(5us);
    check(count_committed(l1ids) == 0, "events while frozen are not captured");
    counts_since(written1, dropped1, 0, 0, "while frozen");

    // Thaw and capture again
    spy_freeze = 1'b0;
    align();
    spy_records(written1, dropped1);
    void'(push(random_event(20)));
    wait_tap_idle();
    take_eligible(l1ids);
    wait_committed(l1ids, 50);
    check(count_committed(l1ids) == 1, "captures resume after the freeze is cleared");
    counts_since(written1, dropped1, 1, 0, "after thaw");

    // Freeze causes
    for (int cause = 0; cause < 3; cause++) begin
      reg_put(1, 32'(1 << cause));
      @(negedge link_clk);
      freeze_event = 3'b111 & ~3'(1 << cause);
      @(negedge link_clk);
      freeze_event = '0;
      reg_get(0, status);
      check(!status[0] && !status[1] && !spy_frozen, $sformatf("unselected causes leave the buffer running (select %0d)", cause));
      @(negedge link_clk);
      freeze_event = 3'(1 << cause);
      @(negedge link_clk);
      freeze_event = '0;
      reg_get(0, status);
      check(status[0] && status[1] && spy_frozen, $sformatf("freeze_event[%0d] freezes when selected", cause));
      reg_put(0, 32'h2);
      reg_get(0, status);
      check(!status[0] && !status[1] && !spy_frozen, $sformatf("writing 1 to SPY_STATUS bit 1 clears cause %0d", cause));
    end
    reg_put(1, 32'h0);
    check(fetches_timed > 100 && fetch_latency_max <= 30.0 * SRAM_NS + 4.0 * LINK_NS,
          $sformatf("longest of %0d fetches %0.1f ns, within 30 SRAM and 4 link cycles (%0.1f ns)", fetches_timed,
                    fetch_latency_max, 30.0 * SRAM_NS + 4.0 * LINK_NS));
  endtask

  task automatic sram_counters(output int corrected, output int uncorrectable, output int rolled_back);
    logic [63:0] value;
    status_word(1, value);
    corrected = int'(value[15:0]);
    uncorrectable = int'(value[31:16]);
    rolled_back = int'(value[47:32]);
  endtask

  task automatic scrub_address(output int address);
    logic [63:0] value;
    status_word(0, value);
    address = int'(value[41:21]);
  endtask

  task automatic case_ecc_host();
    int          corrected0, uncorrectable0, rolled0, corrected1, uncorrectable1, rolled1;
    int          scrub, address;
    logic [71:0] original;
    logic [63:0] data;
    logic [1:0]  flags;
    bit          done;
    int          bits [3] = '{17, 66, 41};

    note("test ecc_host: single and double errors on host reads");
    wait_tap_idle();
    sram_counters(corrected0, uncorrectable0, rolled0);
    scrub_address(scrub);
    address = (scrub - 200 + DEPTH) % DEPTH;
    original = board.peek(address);
    check(encode(original[63:0]) == original, $sformatf("word %0d is a clean codeword before the test", address));

    // Single errors, one data bit and one check bit
    for (int step = 0; step < 2; step++) begin
      board.flip(address, bits[step]);
      if (plant == "ecc_double") board.flip(address, 2);
      fetch(address, data, flags, done);
      check(done && data == original[63:0] && flags == 2'b01,
            $sformatf("bit %0d flipped: read returns the corrected data, flagged corrected (%b)", bits[step], flags));
      check(board.peek(address) != original, "a host read does not rewrite the word");
      board.poke(address, original);
    end

    // A double error
    board.flip(address, bits[0]);
    board.flip(address, bits[2]);
    fetch(address, data, flags, done);
    check(done && flags == 2'b10, $sformatf("two bits flipped: read flagged uncorrectable (%b)", flags));
    board.poke(address, original);
    sram_counters(corrected1, uncorrectable1, rolled1);
    check(corrected1 - corrected0 == 2 && uncorrectable1 - uncorrectable0 == 1,
          $sformatf("counters moved by %0d corrected and %0d uncorrectable, expected 2 and 1",
                    corrected1 - corrected0, uncorrectable1 - uncorrectable0));
  endtask

  task automatic case_ecc_scrub();
    int          corrected0, uncorrectable0, rolled0, corrected1, uncorrectable1, rolled1;
    int          scrub, single_address, check_address, double_address, current;
    logic [71:0] single_word, check_word, double_word;

    note("test ecc_scrub: single errors rewritten by the scrub, double errors counted");
    wait_tap_idle();
    sram_counters(corrected0, uncorrectable0, rolled0);
    scrub_address(scrub);
    single_address = (scrub + 40) % DEPTH;
    double_address = (scrub + 60) % DEPTH;
    check_address = (scrub + 80) % DEPTH;
    single_word = board.peek(single_address);
    double_word = board.peek(double_address);
    check_word = board.peek(check_address);
    rewrite_address[single_address] = 1'b1;
    rewrite_address[double_address] = 1'b1;
    rewrite_address[check_address] = 1'b1;
    board.flip(single_address, 29);
    board.flip(double_address, 5);
    board.flip(double_address, 50);
    board.flip(check_address, 70);
    do begin
      #(SCRUB * SRAM_NS * 10.0 * 1ns);
      scrub_address(current);
    end while ((current - scrub + DEPTH) % DEPTH < 90);
    check(rewrites[single_address] == 1 && board.peek(single_address) == single_word,
          $sformatf("data-bit error at %0d rewritten once by the scrub with the original codeword (%0d writes)",
                    single_address, rewrites[single_address]));
    check(rewrites[check_address] == 1 && board.peek(check_address) == check_word,
          $sformatf("check-bit error at %0d rewritten once by the scrub (%0d writes)", check_address,
                    rewrites[check_address]));
    check(rewrites[double_address] == 0 && board.peek(double_address) != double_word,
          $sformatf("double error at %0d left as it is (%0d writes)", double_address, rewrites[double_address]));
    sram_counters(corrected1, uncorrectable1, rolled1);
    check(corrected1 - corrected0 == 2 && uncorrectable1 - uncorrectable0 == 1,
          $sformatf("scrub counted %0d corrected and %0d uncorrectable, expected 2 and 1",
                    corrected1 - corrected0, uncorrectable1 - uncorrectable0));
    board.poke(double_address, double_word);
    rewrite_address.delete();
  endtask

  task automatic case_fifo_full();
    int          l1ids [$];
    int          written0, dropped0, written1, dropped1;
    logic [31:0] status;
    tap_event    big;

    note("test fifo_full: sixteen largest frames as singles overflow the FIFO");
    align();
    wait_tap_idle();
    spy_records(written0, dropped0);
    big = plant == "no_overflow" ? frames_in_order(16, 118, 0) : frames_as_singles(16, 244, 0);
    void'(push(big));
    repeat (3) void'(push(filler()));
    void'(push(random_event(10)));
    wait_tap_idle();
    take_eligible(l1ids);
    #(40us);
    check(!committed.exists(big.l1id) && commit_order[commit_order.size() - 1] != big.l1id,
          "the overflowing event left no record");
    check(committed.exists(l1ids[1]) && header_seen[l1ids[1]] > 0.0,
          "the next captured event, once the FIFO has drained, is committed in its place");
    counts_since(written0, dropped0, 1, 1, "fifo_full");
    check(abort_writes == 0, "no abort word is ever stored");

    // The same overflow with freeze cause 3 selected
    reg_put(1, 32'h8);
    align();
    spy_records(written1, dropped1);
    void'(push(frames_as_singles(16, 244, 0)));
    repeat (3) void'(push(filler()));
    void'(push(random_event(10)));
    wait_tap_idle();
    #(40us);
    take_eligible(l1ids);
    reg_get(0, status);
    check(status[0] && status[1], "a dropped record freezes the buffer when cause 3 is selected");
    counts_since(written1, dropped1, 0, 1, "fifo_full frozen");
    reg_put(0, 32'h2);
    reg_put(1, 32'h0);
  endtask

  // Record limits, the largest legal record being 4,095 SRAM words and 4,095 link words
  task automatic case_limits();
    int       written0, dropped0;
    tap_event items [4];
    int       sizes [4] = '{4093, 4094, 4095, 4096};

    note("test limits: records at and beyond 4,095 SRAM words and 4,095 link words");
    for (int kind = 0; kind < 4; kind++) begin
      tap_event item = new_event();
      int       count = sizes[kind];
      for (int step = 0; step < count; step++) begin
        if (kind < 2) item.put(1'b1, step, (step / 128) % 16, (2 * step) % 256, 1'b0, 0, 0, 0);
        else          item.put(1'b1, step, (step / 256) % 16, step % 256, 1'b0, 0, 0, 0);
      end
      item.finish(2);
      items[kind] = item;
    end
    for (int kind = 0; kind < 4; kind++) begin
      bit    kept;
      string label, outcome;
      label = $sformatf("%s 4,09%0d", choose(kind < 2, "length", "word count"), 5 + kind % 2);
      outcome = choose(kind % 2 == 0, "kept", "dropped");
      align();
      spy_records(written0, dropped0);
      void'(push(items[kind]));
      wait_tap_idle();
      #(30us);
      kept = committed.exists(items[kind].l1id);
      check(kept == (kind % 2 == 0), $sformatf("%s: record of %0d words with %0d link words is %s", label,
                                               expected[items[kind].l1id].size(), items[kind].words,
                                               outcome));
      counts_since(written0, dropped0, kind % 2 == 0 ? 1 : 0, kind % 2, label);
    end
    eligible.delete();
  endtask

  task automatic case_link_reset();
    int          l1ids [$];
    tap_event    big, first, recent;
    int          corrected0, uncorrectable0, rolled0, corrected1, uncorrectable1, rolled1;
    int          committed0, blank0, written, dropped, last_l1id;
    logic [63:0] value, data;
    logic [31:0] status, unused;
    logic [1:0]  flags;
    bit          done;

    note("test link_reset: link domain reset alone in the middle of a record");
    align();
    recent = random_event(10);
    void'(push(recent));
    wait_tap_idle();
    wait_committed('{recent.l1id}, 50);
    align();
    big = frames_in_order(16, 118, 0);
    void'(push(big));
    while (!header_seen.exists(big.l1id)) @(posedge link_clk);
    #(2us);
    sram_counters(corrected0, uncorrectable0, rolled0);
    status_word(0, value);
    committed0 = int'(value[20:0]);
    check(value[44], "the SRAM side has a record open before the reset");
    last_l1id = commit_order[commit_order.size() - 1];
    check(last_l1id == recent.l1id, "the record just before the cut one is the newest committed");
    blank0 = blank_writes;
    reg_put(1, 32'h4);

    // Reset, the router with it, and queue an access for the first cycle after
    link_request = 1'b1;
    flush_tap();
    repeat (20) @(posedge link_clk);
    hold_tap = 1'b1;
    first = random_event(10);
    void'(push(first));
    release_reset(1'b1);
    hold_tap = 1'b0;
    if (!link_clk) advance();
    reg_access(2, 1'b1, 32'(committed0 - 1 + DEPTH) % DEPTH, unused, 1'b1);
    request_time = strobe_time;
    wait_fetch(done, status, 1'b0, 100);
    note($sformatf("fetch written in the first link cycle: %s", choose(done, "done", "lost")));
    if (done) begin
      reg_get(3, status);
      data[31:0] = status;
      reg_get(4, status);
      data[63:32] = status;
      check(data == expected[last_l1id][expected[last_l1id].size() - 1],
            "a fetch written in the first cycle returns the newest trailer");
    end
    wait_tap_idle();
    #(20us);
    take_eligible(l1ids);

    sram_counters(corrected1, uncorrectable1, rolled1);
    check(rolled1 - rolled0 == 1, $sformatf("SRAM side rolled back %0d records, expected 1", rolled1 - rolled0));
    check(!committed.exists(big.l1id), "the cut record never commits");
    check(blank_writes == blank0, "the SRAM is not initialized again");
    spy_records(written, dropped);
    check(committed.exists(first.l1id) ? written == 1 && dropped == 0 : written == 0 && dropped == 1,
          $sformatf("event in the first cycle after the reset %s (%0d written, %0d dropped)",
                    choose(committed.exists(first.l1id), "captured", "dropped"), written, dropped));
    reg_get(6, status);
    check(status[15:0] == 1, $sformatf("event sequence restarted at 0 (next is %0d)", status[15:0]));
    reg_get(1, status);
    check(status == 0, "SPY_FREEZE_SELECT cleared by the link reset");
    begin
      int      wrong = 0;
      int      l1id = last_l1id;
      words_t  record = expected[l1id];
      int      start = (committed0 - record.size() + DEPTH) % DEPTH;
      for (int index = 0; index < record.size(); index++)
        if (board.peek((start + index) % DEPTH) != encode(record[index])) begin
          wrong++;
        end
      check(wrong == 0, "the last record committed before the reset is intact");
    end

    // Capture goes on from the committed pointer
    align();
    void'(push(random_event(20)));
    void'(push(random_event(20)));
    wait_tap_idle();
    take_eligible(l1ids);
    wait_committed(l1ids, 50);
    check(count_committed(l1ids) == 1, "capture continues after the link reset");
  endtask

  task automatic case_sram_reset();
    int          l1ids [$];
    tap_event    big, first, compact, huge, late;
    int          written0, dropped0, written, dropped, wrong, index_found;
    logic [63:0] value, data;
    logic [31:0] status, events0, events1, unused;
    logic [1:0]  flags;
    bit          done;
    int          corrected, uncorrectable, rolled;

    note("test sram_reset: SRAM domain reset alone in the middle of a record");
    reg_put(1, 32'h1);
    align();
    wait_tap_idle();
    spy_records(written0, dropped0);
    reg_get(6, events0);
    big = frames_in_order(16, 40, 0);
    void'(push(big));
    while (!header_seen.exists(big.l1id)) @(posedge link_clk);
    #(0.5us);

    // A fetch in flight when the reset comes
    reg_put(2, 32'd5);
    committed_next = 0;
    assert_sram_reset();
    pin_faults = 0;
    pin_samples = 0;
    pin_watch = 1'b1;
    reg_get(0, status);
    check(status[3], "SPY_STATUS bit 3 set while the SRAM domain is in reset");
    #(4us);
    reg_get(0, status);
    check(status[3], "SPY_STATUS bit 3 still set in the reset");
    release_reset(1'b0);
    pin_watch = 1'b0;
    check(pin_samples > 100 && pin_faults == 0,
          $sformatf("pins in their reset state during the SRAM reset (%0d of %0d samples wrong)", pin_faults,
                    pin_samples));
    wait_tap_idle();
    #(3us);
    reg_get(0, status);
    check(!status[3] && !status[4], $sformatf("the fetch in flight was lost (SPY_STATUS %h)", status));
    spy_records(written, dropped);
    check(written == written0 && dropped == dropped0 + 1,
          $sformatf("the cut record dropped and counted (%0d written, %0d dropped)", written - written0,
                    dropped - dropped0));
    reg_get(6, events1);
    check(events1 == events0 + 1, "the link side kept its event sequence");
    reg_get(3, status);
    reg_get(4, unused);
    check(status == 0 && unused == 0, "SPY_READ_LOW and SPY_READ_HIGH read 0 after the SRAM reset");
    reg_get(1, status);
    check(status == 32'h1, "the link side kept SPY_FREEZE_SELECT");
    reg_put(2, 32'd7);
    request_time = strobe_time;
    wait_fetch(done, status, 1'b0, 1200);
    check(done, "a fetch written after bit 3 clears completes, after the wake at the latest");
    note($sformatf("that fetch took %0.1f us", (strobe_time - request_time) / 1000.0));
    wait_initialized(done, 200);
    check(done, "the SRAM initializes again");
    wrong = 0;
    for (int address = 0; address < DEPTH; address++) if (board.peek(address) != '0) wrong++;
    check(wrong == 0, $sformatf("the buffer restarts empty (%0d words not blank)", wrong));
    status_word(0, value);
    check(value[20:0] == 0, "committed pointer 0 after the SRAM reset");
    sram_counters(corrected, uncorrectable, rolled);
    check(corrected == 0 && uncorrectable == 0 && rolled == 0, "SRAM-side counters cleared by its reset");
    check(!committed.exists(big.l1id), "the cut record never commits");
    reg_put(1, 32'h0);

    // Another reset with accesses queued for the first link cycle after it
    align();
    hold_tap = 1'b1;
    first = random_event(10);
    void'(push(first));
    compact = frames_in_order(4, 40, 0);
    align();
    huge = frames_in_order(16, 138, 0);
    void'(push(compact));
    repeat (3) void'(push(filler()));
    void'(push(huge));
    repeat (3) void'(push(filler()));
    late = random_event(5);
    void'(push(late));
    spy_records(written0, dropped0);
    committed_next = 0;
    assert_sram_reset();
    #(1us);
    release_reset(1'b0);
    hold_tap = 1'b0;
    if (!link_clk) advance();
    reg_access(2, 1'b1, 32'd3, unused, 1'b1);
    request_time = strobe_time;
    wait_fetch(done, status, 1'b0, 100);
    note($sformatf("fetch written in the first link cycle: %s", choose(done, "done", "lost")));

    // Plant errors in two FIFO words of the compact record while initialization holds them,
    // well behind the words that the read pipeline has already taken
    while (!start_time.exists(huge.l1id)) @(posedge link_clk);
    #(1us);
    status_word(0, value);
    check(!value[42], "the compact record waits in the FIFO during initialization");
    index_found = -1;
    for (int entry = 0; entry < 512; entry++) begin
      logic [143:0] item = dut.u_fifo.backdoor_read(entry);
      if (item[63:62] == 2'b10 && item[23:0] == 24'(compact.l1id)) index_found = entry;
    end
    check(index_found >= 0, "the compact record's header found in the FIFO");
    if (index_found >= 0) begin
      int planted_words = 0;
      for (int entry = index_found + 12; entry < index_found + 40 && planted_words < 2; entry++) begin
        logic [143:0] item = dut.u_fifo.backdoor_read(entry % 512);
        // Flip one word per entry, because the backdoor takes one write per clock
        if (item[62 +: 2] == 2'b01) begin
          dut.u_fifo.backdoor_flip(entry % 512, planted_words == 0 ? 11 : 64 + 5);
          planted_words++;
          repeat (2) @(posedge link_clk);
        end
      end
      check(planted_words == 2, "a data bit and a check bit of two FIFO data words flipped");
    end
    wait_tap_idle();
    take_eligible(l1ids);
    wait_initialized(done, 200);
    #(30us);
    check(committed.exists(compact.l1id), "the record with two FIFO upsets is stored, corrected");
    check(!committed.exists(huge.l1id), "the event that overfills the FIFO during initialization is dropped");
    check(!committed.exists(late.l1id), "an event starting while initialization holds the FIFO full is dropped");
    spy_records(written, dropped);
    check(written - written0 == 1 + int'(committed.exists(first.l1id)) &&
          dropped - dropped0 == 2 + int'(!committed.exists(first.l1id)),
          $sformatf("first-cycle event %s, compact kept, overflow and late start dropped (%0d written, %0d dropped)",
                    choose(committed.exists(first.l1id), "captured", "dropped"), written - written0, dropped - dropped0));
    sram_counters(corrected, uncorrectable, rolled);
    check(corrected == 2 && uncorrectable == 0, $sformatf("the FIFO upsets counted as %0d corrected", corrected));
    fetch(3, data, flags, done);
    check(done, "a fetch after the reset completes");
  endtask

  // Assert the SRAM-domain reset. The pins change asynchronously, so the devices' edge next to
  // it may see a setup or hold fault, counted apart because the initialization that follows
  // rewrites every word.
  int reset_faults = 0;

  function automatic int unsigned device_faults();
    return board.u_left.violations() + board.u_right.violations();
  endfunction

  task automatic assert_sram_reset();
    int unsigned earlier = device_faults();
    sram_request = 1'b1;
    #(2.0 * SRAM_NS * 1ns);
    reset_faults += device_faults() - earlier;
  endtask

  task automatic case_counters();
    int          written, dropped, corrected, uncorrectable, rolled;
    logic [31:0] events0, events1;
    int          written0, dropped0;
    int          l1ids [$];

    note("test counters: CONTROL.SPY_ENABLE, and SOFT_RESET bit 8 clearing both halves' counters");
    spy_enable = 1'b0;
    spy_records(written0, dropped0);
    for (int index = 0; index < 8; index++) void'(push(random_event(10)));
    wait_tap_idle();
    take_eligible(l1ids);
    #(5us);
    check(count_committed(l1ids) == 0, "nothing is captured while CONTROL.SPY_ENABLE is clear");
    counts_since(written0, dropped0, 0, 0, "disabled");
    spy_enable = 1'b1;

    reg_get(6, events0);
    @(negedge link_clk);
    counters_clear = 1'b1;
    @(negedge link_clk);
    counters_clear = 1'b0;
    #(1us);
    spy_records(written, dropped);
    check(written == 0 && dropped == 0, "SPY_RECORDS cleared");
    reg_get(6, events1);
    check(events1 == events0, "the event sequence is not cleared with the counters");
    sram_counters(corrected, uncorrectable, rolled);
    check(corrected == 0 && uncorrectable == 0 && rolled == 0, "SRAM-side counters cleared through the toggle");
  endtask

  task automatic case_timing();
    note("test timing: SRAM timing checks and bus rules over the whole run");
    board.report();
    note($sformatf("%0d device faults at the assertion of an SRAM-domain reset", reset_faults));
    check(device_faults() == reset_faults,
          $sformatf("no setup, hold, protocol or clock fault at the SRAMs outside the edges next to a reset assertion (%0d)",
                    device_faults() - reset_faults));
    check(board.contentions == 0, "the FPGA and the SRAMs never drive SRAM_DQ together");
    check(board.capture_setup_faults + board.capture_hold_faults == 0 && board.captures > 0,
          $sformatf("FPGA input setup and hold met on all %0d read captures", board.captures));
    check(board.undriven_captures + board.undriven_writes == 0, "every read and write data cycle driven");
    check(board.u_left.reads_after_write + board.u_right.reads_after_write == 0,
          "no read within two cycles after a write");
    check(board.u_left.bursts + board.u_right.bursts == 0, "the controller never bursts");
    check(stray_writes == 0, "no write above the buffer");
    note($sformatf("%0d records checked, %0d blank writes, %0d scrub reads, %0d host reads", records_checked,
                   blank_writes, scrub_visits, host_reads));
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("tests=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("SRAM_ADDR_WIDTH %0d, SCRUB_INTERVAL %0d, WAKE_CYCLES %0d, seed %0d, tests %s%s", SRAM_BITS,
                   SCRUB, WAKE, seed, tests, choose(plant != "", {", planted ", plant}, "")));

    case_start();
    if (selected("directed")) case_directed();
    if (selected("records")) case_records();
    if (selected("full_rate")) case_full_rate();
    if (selected("singles")) case_singles();
    if (selected("scrub")) case_scrub();
    if (selected("freeze")) case_freeze();
    if (selected("ecc_host")) case_ecc_host();
    if (selected("ecc_scrub")) case_ecc_scrub();
    if (selected("fifo_full")) case_fifo_full();
    if (selected("limits")) case_limits();
    if (selected("link_reset")) case_link_reset();
    if (selected("sram_reset")) case_sram_reset();
    if (selected("counters")) case_counters();
    case_timing();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    int limit_us = 20000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    check(1'b0, $sformatf("time limit of %0d us reached", limit_us));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
