// RAM error campaign, included in tb_top

`ifndef TB_NETLIST
  // +ram_errors=list, single, double, double_length or scrub_busy
  string ram_errors_mode = "";
  bit    ram_errors_on = 0;
  bit    ram_double = 0;
  bit    dp_on = 0;
  bit    ram_misjudge = 0;

  localparam int RAM_ITEMS = 15;
  localparam int ITEM_RING_A = 0, ITEM_RING_B = 1, ITEM_STAGE = 2, ITEM_ACC = 3, ITEM_OUT = 4,
                 ITEM_PAYLOAD = 5, ITEM_CAL0 = 6, ITEM_CAL1 = 7, ITEM_BEND = 8, ITEM_OUT_FIFO = 9,
                 ITEM_LENGTH_FIFO = 10, ITEM_L1A_FIFO = 11, ITEM_TYPE_FIFO = 12, ITEM_QUEUE = 13,
                 ITEM_SPY_FIFO = 14;

  // Engines and lanes that take the flips
  localparam int RING_A_LANE = 3, RING_B_LANE = 21;
  localparam int STAGE_REGION = 1, ACC_REGION = 2, OUT_REGION = 3, PAYLOAD_REGION = 4;
  localparam int CAL0_REGION = 0, CAL1_REGION = 5;
  localparam int BUSY_ACC_REGION = 6, BUSY_STAGE_REGION = 7;

  // Plan, results and error pulses of each item
  string       item_kind [RAM_ITEMS];
  string       item_ram [RAM_ITEMS];
  int          item_target [RAM_ITEMS];
  int          item_bits [RAM_ITEMS][2];
  bit          item_planned [RAM_ITEMS];
  bit          item_flipped [RAM_ITEMS];
  int          item_event [RAM_ITEMS];
  int          item_word [RAM_ITEMS];
  int          item_offset [RAM_ITEMS];
  logic [143:0] item_written [RAM_ITEMS];
  int          item_singles [RAM_ITEMS];
  int          item_doubles [RAM_ITEMS];
  string       item_seen [RAM_ITEMS];
  bit          item_judged [RAM_ITEMS];
  bit          item_second_direct [RAM_ITEMS];

  initial begin
    item_kind = '{"lane ring, copy A data word", "lane ring, copy B record R0", "staging bank",
                  "engine accumulator", "engine output buffer", "engine track payload",
                  "calibration table copy 0", "calibration table copy 1", "bend table", "output FIFO",
                  "length FIFO", "accept (L1A) FIFO", "trigger-type FIFO", "accept queue", "spy FIFO"};
    item_ram = '{$sformatf("tb_top.u_dut.gen_lane[%0d].u_lane.ring_memory", RING_A_LANE),
                 $sformatf("tb_top.u_dut.gen_lane[%0d].u_lane.ring_memory", RING_B_LANE),
                 $sformatf("tb_top.u_dut.gen_region[%0d].u_engine.u_stage", STAGE_REGION),
                 $sformatf("tb_top.u_dut.gen_region[%0d].u_engine.u_acc", ACC_REGION),
                 $sformatf("tb_top.u_dut.gen_region[%0d].u_engine.u_out", OUT_REGION),
                 $sformatf("tb_top.u_dut.gen_region[%0d].u_engine.u_payload", PAYLOAD_REGION),
                 "tb_top.u_dut.gen_table[0].u_cal_table.u_ram", "tb_top.u_dut.gen_table[1].u_cal_table.u_ram",
                 "tb_top.u_dut.u_router.u_bend", "tb_top.u_dut.u_builder.data_fifo.u_ram",
                 "tb_top.u_dut.u_builder.length_fifo.u_ram", "tb_top.u_dut.u_timing.l1a_fifo.u_ram",
                 "tb_top.u_dut.u_timing.type_fifo.u_ram", "tb_top.u_dut.u_timing.queue_ram",
                 "tb_top.u_dut.u_spy.u_fifo"};
    item_target = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    item_bits = '{'{5, 17}, '{3, 11}, '{7, 20}, '{11, 40}, '{9, 40}, '{7, 20}, '{4, 21}, '{4, 21},
                  '{2, 6}, '{12, 44}, '{0, 1}, '{1, 4}, '{2, 5}, '{3, 6}, '{10, 30}};
    foreach (item_event[i]) begin
      item_event[i] = -1;
      item_seen[i] = "";
    end
  end

  // Events that already hold a flip, so that every flip has an event of its own
  bit event_claimed [int];

  function automatic bit free_event(int fragment, int target);
    return fragment >= target && !event_claimed.exists(fragment);
  endfunction

  // List the RAM registry
  task automatic ram_list();
    for (int index = 0; index < tmr_pkg::rams(); index++)
      $display("ram registry %0d: %s %s %0d x %0d", index, tmr_pkg::ram_name_of(index),
               tmr_pkg::ram_style_of(index), tmr_pkg::ram_depth_of(index), tmr_pkg::ram_width_of(index));
    $display("ram registry: %0d RAMs", tmr_pkg::rams());
  endtask

  function automatic int ram_index(string name);
    for (int index = 0; index < tmr_pkg::rams(); index++)
      if (tmr_pkg::ram_name_of(index) == name) return index;
    return -1;
  endfunction

  // Fragment index of a Level-1 ID
  function automatic int fragment_of(logic [23:0] l1id);
    foreach (cycles_l1id[k])
      if (cycles_l1id[k][23:0] == l1id) return k;
    return -1;
  endfunction

  // Flips. The first bit is requested in the cycle of the owner's write, so that it lands on
  // top of that write at the next edge, and the second bit one edge later.
  localparam int TAKE_LIMIT_NS = 2000;

  function automatic bit flip_start(int item, int word, logic [143:0] written);
    int index = ram_index(item_ram[item]);

    if (index < 0) begin
      fail($sformatf("ram errors: %s is not in the RAM registry", item_ram[item]));
      return 0;
    end
    if (tmr_pkg::ram_flip_pending()) begin
      fail($sformatf("ram errors: %s: another flip still pending", item_kind[item]));
      return 0;
    end
    item_word[item] = word;
    item_written[item] = written;
    if (item_event[item] >= 0) event_claimed[item_event[item]] = 1;
    void'(tmr_pkg::request_ram_flip(index, word, item_bits[item][0]));
    return 1;
  endfunction

  task automatic wait_taken(int item);
    for (int waited = 0; waited < TAKE_LIMIT_NS && tmr_pkg::ram_flip_pending(); waited++) #(1ns);
    if (tmr_pkg::ram_flip_pending()) begin
      tmr_pkg::ram_flip_id = -1;
      fail($sformatf("ram errors: %s: flip not taken within %0d ns", item_kind[item], TAKE_LIMIT_NS));
    end
  endtask

  task automatic flip_finish(int item);
    wait_taken(item);
    if (ram_double && !item_second_direct[item]) begin
      void'(tmr_pkg::request_ram_flip(ram_index(item_ram[item]), item_word[item], item_bits[item][1]));
      wait_taken(item);
    end
    item_flipped[item] = 1;
    $display("[%0t] BC %0d: ram errors: %s, word %0d, bit%s %0d%s", $time, tb_pkg::bc(), item_kind[item],
             item_word[item], ram_double ? "s" : "", item_bits[item][0],
             ram_double ? $sformatf(" and %0d", item_bits[item][1]) : "");
  endtask

  // Stored word after the flips against the word written
  function automatic logic [143:0] flip_mask(int item);
    logic [143:0] mask = '0;
    mask[item_bits[item][0]] = 1'b1;
    if (ram_double) mask[item_bits[item][1]] = 1'b1;
    return mask;
  endfunction

  function automatic void check_stored(int item, logic [143:0] stored);
    if (ram_misjudge) stored[143] = ~stored[143];
    check(stored == (item_written[item] ^ flip_mask(item)),
          $sformatf("ram errors: %s word %0d holds the written word with the flipped bits (%h, written %h)",
                    item_kind[item], item_word[item], stored, item_written[item]));
  endfunction

  // Builder output: each fragment as written into the output FIFO, closed by its length entry
  logic [31:0] built_words [$];
  int          built_fragments = 0;

  // Error pulses of the decoders, by source
  int pulses_ring_single [16], pulses_ring_double [16];
  int pulses_engine_single [8], pulses_engine_double [8], pulses_engine_dp [8];
  int pulses_table_single [2], pulses_table_double [2];
  int pulses_bend_single = 0, pulses_bend_double = 0, pulses_router_dp = 0;
  int pulses_block_single = 0, pulses_block_double = 0;
  int pulses_fifo_single [2], pulses_fifo_double [2];
  int pulses_l1a_single = 0, pulses_l1a_double = 0, pulses_type_single = 0, pulses_type_double = 0;
  int pulses_queue_single = 0, pulses_queue_double = 0;

  always @(posedge `TB_LINK_CLK)
    if (run_started && ram_errors_on) begin
      for (int link = 0; link < 16; link++) begin
        pulses_ring_single[link] += int'(u_dut.ring_single[link] === 1'b1);
        pulses_ring_double[link] += int'(u_dut.ring_double[link] === 1'b1);
      end
      for (int region = 0; region < 8; region++) begin
        pulses_engine_single[region] += int'(u_dut.engine_ecc_single[region] === 1'b1);
        pulses_engine_double[region] += int'(u_dut.engine_ecc_double[region] === 1'b1);
        pulses_engine_dp[region] += int'(u_dut.engine_dp_error[region] === 1'b1);
      end
      for (int copy = 0; copy < 2; copy++) begin
        pulses_table_single[copy] += int'(u_dut.table_ecc_single[copy] === 1'b1);
        pulses_table_double[copy] += int'(u_dut.table_ecc_double[copy] === 1'b1);
        pulses_fifo_single[copy] += int'(u_dut.fifo_corrected[copy] === 1'b1);
        pulses_fifo_double[copy] += int'(u_dut.fifo_uncorrectable[copy] === 1'b1);
      end
      pulses_bend_single += int'(u_dut.bend_err_single === 1'b1);
      pulses_bend_double += int'(u_dut.bend_err_double === 1'b1);
      pulses_router_dp += int'(u_dut.router_datapath_error === 1'b1);
      pulses_block_single += int'(u_dut.block_corrected === 1'b1);
      pulses_block_double += int'(u_dut.block_uncorrectable === 1'b1);
      pulses_l1a_single += int'(u_dut.u_timing.l1a_single === 1'b1);
      pulses_l1a_double += int'(u_dut.u_timing.l1a_double === 1'b1);
      pulses_type_single += int'(u_dut.u_timing.type_single === 1'b1);
      pulses_type_double += int'(u_dut.u_timing.type_double === 1'b1);
      pulses_queue_single += int'((u_dut.u_timing.queue_single && !u_dut.u_timing.queue_rvalid) ||
                                  u_dut.u_timing.user_single);
      pulses_queue_double += int'((u_dut.u_timing.queue_double && !u_dut.u_timing.queue_rvalid) ||
                                  u_dut.u_timing.user_double);
    end

  // Words of a fragment in the case and as built
  function automatic void case_fragment(int fragment, output logic [31:0] words [$]);
    words.delete();
    for (int i = u_output.fragment_first[fragment]; i <= u_output.fragment_last[fragment]; i++)
      words.push_back(u_output.expected_word[i]);
  endfunction

  // Replace the words that the receiver expects for one fragment
  function automatic bit expect_fragment(int fragment, logic [31:0] words [$]);
    int first = u_output.fragment_first[fragment];
    int last = u_output.fragment_last[fragment];
    int shift = words.size() - (last - first + 1);

    if (u_output.fragment > fragment || (u_output.fragment == fragment && u_output.open)) return 0;
    for (int i = last; i >= first; i--) begin
      u_output.expected_word.delete(i);
      u_output.expected_control.delete(i);
    end
    foreach (words[i]) begin
      u_output.expected_word.insert(first + i, words[i]);
      u_output.expected_control.insert(first + i, i == 0 || i == words.size() - 1);
    end
    u_output.fragment_last[fragment] = first + words.size() - 1;
    for (int later = fragment + 1; later < u_output.fragment_first.size(); later++) begin
      u_output.fragment_first[later] += shift;
      u_output.fragment_last[later] += shift;
    end
    return 1;
  endfunction

  // Region blocks of a fragment: first word and length of each
  function automatic bit find_blocks(logic [31:0] words [$], output int start [8], output int length [8]);
    int position = 15;

    for (int region = 0; region < 8; region++) begin
      logic [31:0] header;
      if (position >= words.size() - 4) return 0;
      header = words[position];
      if (int'(header[31:29]) != region) return 0;
      start[region] = position;
      length[region] = header[28] ? 1 : 1 + int'(header[9:0]) + 2 * int'(header[19:10]);
      position += length[region];
    end
    return position == words.size() - 4;
  endfunction

  // Judge the fragment of a double error against the case and the rule of its kind
  function automatic void judge_fragment(int item, logic [31:0] built [$]);
    logic [31:0] expected [$];
    int          built_start [8], built_length [8], case_start [8], case_length [8];
    int          region = -1, differing = 0;
    logic [31:0] header_mask;
    int          header_word = -1;
    string       text = "", seen = "";
    bit          good = 1;

    case_fragment(item_event[item], expected);

    // A deliberately wrong rule shows that the judgement can fail. The same option spoils
    // the stored-word and counter checks.
    if (ram_misjudge) expected[(item * 37) % (expected.size() - 1) + 1] ^= 32'h0001_0000;
    case (item)
      ITEM_STAGE:     region = STAGE_REGION;
      ITEM_ACC:       region = ACC_REGION;
      ITEM_OUT:       region = OUT_REGION;
      ITEM_PAYLOAD:   region = PAYLOAD_REGION;
      ITEM_CAL0:      region = CAL0_REGION;
      ITEM_CAL1:      region = CAL1_REGION;
      ITEM_L1A_FIFO:  begin header_word = 7;  header_mask = (32'(1) << item_bits[item][0]) | (32'(1) << item_bits[item][1]); end
      ITEM_TYPE_FIFO: begin header_word = 8;  header_mask = (32'(1) << (item_bits[item][0] - 1)) | (32'(1) << (item_bits[item][1] - 1)); end
      ITEM_RING_B:    begin header_word = 12; header_mask = 32'(1) << (16 + RING_B_LANE % 16); end
      ITEM_QUEUE:     begin header_word = 14; header_mask = (32'(1) << (item_bits[item][0] - 1)) | (32'(1) << (item_bits[item][1] - 1)); end
      default: ;
    endcase

    if (built.size() == expected.size())
      foreach (built[i]) differing += int'(built[i] != expected[i]);
    seen = built.size() == expected.size() ? $sformatf("%0d words differ", differing) :
           $sformatf("%0d words instead of %0d", built.size(), expected.size());

    // Header kinds: the descriptor is applied as read, so only its own word changes
    if (header_word >= 0 || item == ITEM_OUT_FIFO || item == ITEM_RING_B) begin
      for (int i = 0; i < built.size() && i < expected.size(); i++)
        if (built[i] != expected[i] && !(i == header_word && (built[i] ^ expected[i]) == header_mask)) begin
          good = 0;
          text = {text, $sformatf(" word %0d %08h/%08h", i, built[i], expected[i])};
        end
      if (built.size() != expected.size()) good = 0;
      if (header_word >= 0 && built.size() == expected.size() && built[header_word] == expected[header_word]) begin
        good = 0;
        text = {text, $sformatf(" word %0d unchanged", header_word)};
      end
    end else begin
      // Datapath kinds: the event is flagged, and only its status and data may differ
      for (int i = 0; i < 15; i++)
        if (i != 10 && i != 13 && built[i] != expected[i]) begin
          good = 0;
          text = {text, $sformatf(" word %0d %08h/%08h", i, built[i], expected[i])};
        end
      for (int i = 1; i <= 4; i++)
        if (built[built.size() - i] != expected[expected.size() - i] && i != 3) begin
          good = 0;
          text = {text, $sformatf(" trailer word T%0d", 3 - i + 1)};
        end
      if (!(built[10][19] && built[10][3]) || ((built[10] ^ expected[10]) & ~32'h0008_0008) != '0) begin
        good = 0;
        text = {text, $sformatf(" S0 %08h/%08h", built[10], expected[10])};
      end
      if (((built[13] ^ expected[13]) & ~32'h0000_ff00) != '0) begin
        good = 0;
        text = {text, $sformatf(" S3 %08h/%08h", built[13], expected[13])};
      end
      if (!find_blocks(built, built_start, built_length) || !find_blocks(expected, case_start, case_length)) begin
        good = 0;
        text = {text, " region blocks do not parse"};
      end else if (region >= 0) begin
        if (!built[13][8 + region] || !built[built_start[region]][27]) begin
          good = 0;
          text = {text, $sformatf(" region %0d not flagged (S3 %08h, header %08h)", region, built[13],
                                  built[built_start[region]])};
        end
        for (int other = 0; other < 8; other++) begin
          if (other == region) continue;
          if (built_length[other] != case_length[other]) begin
            good = 0;
            text = {text, $sformatf(" region %0d block length %0d/%0d", other, built_length[other], case_length[other])};
            continue;
          end
          for (int i = 0; i < built_length[other]; i++)
            if (built[built_start[other] + i] != expected[case_start[other] + i]) begin
              good = 0;
              text = {text, $sformatf(" region %0d word %0d", other, i)};
              break;
            end
        end
        seen = {seen, $sformatf(", region %0d header %08h (case %08h), block %0d words (case %0d)", region,
                                built[built_start[region]], expected[case_start[region]], built_length[region],
                                case_length[region])};
      end
      seen = {seen, $sformatf(", S0 %08h, S3 %08h", built[10], built[13])};
    end
    // Copy B loses the event when its record reads with a wrong ID, and the selector decides
    // by the skew timeout (outcome LATE, code 6)
    if (item == ITEM_RING_B && good) outcome_b[item_event[item]][RING_B_LANE % 16] = 3'd6;
    begin
      string changed;
      take_engine_cycles(item_event[item], changed);
      if (changed != "") seen = {seen, ", engine cycles", changed};
    end
    item_judged[item] = 1;
    item_seen[item] = seen;
    check(good, $sformatf("ram errors: %s: fragment %0d follows its rule (%s)%s", item_kind[item],
                          item_event[item], seen, text));
  endfunction

  // Take each built fragment when its length is written, and for a double error let the
  // receiver expect it as built, with an output FIFO flip applied to the words sent. The
  // output and length FIFO flips start here, so that their word offsets and fragment
  // numbers are taken in step with the capture.
  bit out_fifo_armed = 0, out_fifo_started = 0, length_fifo_armed = 0, length_fifo_started = 0;

  always @(negedge `TB_LINK_CLK)
    if (run_started && ram_errors_on) begin
      if (u_dut.u_builder.data_fifo.u_ram.write_en) begin
        if (out_fifo_armed && free_event(built_fragments, item_target[ITEM_OUT_FIFO]) && built_words.size() >= 40) begin
          out_fifo_armed = 0;
          item_event[ITEM_OUT_FIFO] = built_fragments;
          item_offset[ITEM_OUT_FIFO] = built_words.size();
          out_fifo_started = flip_start(ITEM_OUT_FIFO, int'(u_dut.u_builder.data_fifo.u_ram.write_addr),
                                        144'(u_dut.u_builder.data_fifo.u_ram.write_word));
        end
        built_words.push_back(u_dut.u_builder.data_fifo.u_ram.wdata[31:0]);
        built_words.push_back(u_dut.u_builder.data_fifo.u_ram.wdata[63:32]);
      end
      if (u_dut.u_builder.length_fifo.u_ram.write_en) begin
        int          length, fragment;
        logic [31:0] built [$], sent [$];

        length = int'(u_dut.u_builder.length_fifo.u_ram.wdata[12:0]);
        fragment = built_fragments;
        built.delete();

        if (length_fifo_armed && free_event(built_fragments, item_target[ITEM_LENGTH_FIFO])) begin
          length_fifo_armed = 0;
          item_event[ITEM_LENGTH_FIFO] = built_fragments;
          length_fifo_started = flip_start(ITEM_LENGTH_FIFO, int'(u_dut.u_builder.length_fifo.u_ram.write_addr),
                                           144'(u_dut.u_builder.length_fifo.u_ram.write_word));
        end
        for (int i = 0; i < length && i < built_words.size(); i++) built.push_back(built_words[i]);
        built_words.delete();
        built_fragments++;
        if (dp_on) dp_fragment(fragment, built);
        sent = built;
        for (int item = 0; item < RAM_ITEMS; item++)
          if (ram_double && item_event[item] == fragment && item != ITEM_LENGTH_FIFO) begin
            $display("[%0t] BC %0d: ram errors: fragment %0d built with %0d words, judged for the %s", $time,
                     tb_pkg::bc(), fragment, built.size(), item_kind[item]);
            judge_fragment(item, built);
            if (item == ITEM_OUT_FIFO) begin
              sent[item_offset[item]] ^= 32'(flip_mask(item));
              sent[item_offset[item] + 1] ^= 32'(flip_mask(item) >> 32);
            end
            if (!expect_fragment(fragment, sent))
              fail($sformatf("ram errors: fragment %0d is already on the link, too late to expect it as built",
                             fragment));
          end
      end
    end

  // Engine counts of a damaged event go into cycles.txt as the engines report them. A
  // block that carried another Level-1 ID leaves no record for the event, so the case's
  // count goes in behind the records of earlier events for the comparison to take.
  function automatic void take_engine_cycles(int fragment, output string changed);
    changed = "";
    for (int region = 0; region < 8; region++) begin
      bit found = 0;
      foreach (probe_l1id[region][i])
        if (probe_l1id[region][i] == cycles_l1id[fragment][23:0]) begin
          if (probe_cycles[region][i] != cycles_count[fragment][region]) begin
            changed = {changed, $sformatf(" r%0d %0d/%0d", region, probe_cycles[region][i], cycles_count[fragment][region])};
            cycles_count[fragment][region] = probe_cycles[region][i];
          end
          found = 1;
          break;
        end
      if (!found) begin
        int position = 0;
        while (position < probe_l1id[region].size() && fragment_of(probe_l1id[region][position]) >= 0 &&
               fragment_of(probe_l1id[region][position]) < fragment)
          position++;
        changed = {changed, $sformatf(" r%0d no block of the event", region)};
        probe_l1id[region].insert(position, cycles_l1id[fragment][23:0]);
        probe_cycles[region].insert(position, cycles_count[fragment][region]);
      end
    end
  endfunction

  `include "tb_dp_flips.svh"

  // Item triggers, one process each, sampled mid-cycle so that a flip lands at the next edge
  task automatic run_ring_a();
    do @(negedge `TB_LANE(RING_A_LANE).sclk);
    while (!(`TB_LANE(RING_A_LANE).write_enable && free_event(fragment_of(`TB_LANE(RING_A_LANE).level1_id), item_target[ITEM_RING_A]) &&
             `TB_LANE(RING_A_LANE).write_address - `TB_LANE(RING_A_LANE).frame_base >= 10'd6));
    item_event[ITEM_RING_A] = fragment_of(`TB_LANE(RING_A_LANE).level1_id);
    if (!flip_start(ITEM_RING_A, int'(`TB_LANE(RING_A_LANE).write_address), 144'(`TB_LANE(RING_A_LANE).ring_word))) return;
    flip_finish(ITEM_RING_A);
    #(20ns);
    check_stored(ITEM_RING_A, 144'(`TB_LANE(RING_A_LANE).ring_memory[item_word[ITEM_RING_A]]));
  endtask

  task automatic run_ring_b();
    do @(negedge `TB_LANE(RING_B_LANE).sclk);
    while (!(`TB_LANE(RING_B_LANE).write_enable && int'(`TB_LANE(RING_B_LANE).ring.state) == 6 &&
             free_event(fragment_of(`TB_LANE(RING_B_LANE).level1_id), item_target[ITEM_RING_B])));
    item_event[ITEM_RING_B] = fragment_of(`TB_LANE(RING_B_LANE).level1_id);
    if (!flip_start(ITEM_RING_B, int'(`TB_LANE(RING_B_LANE).write_address), 144'(`TB_LANE(RING_B_LANE).ring_word))) return;
    flip_finish(ITEM_RING_B);
    #(20ns);
    check_stored(ITEM_RING_B, 144'(`TB_LANE(RING_B_LANE).ring_memory[item_word[ITEM_RING_B]]));
  endtask

  // Event of the router's next handover to an engine, which must be the event of its head
  task automatic next_fill(int item);
    int handed;
    do @(posedge `TB_LINK_CLK);
    while (!(`TB_ENGINE(0).fill_valid && `TB_ENGINE(0).fill_ready));
    handed = fragment_of(`TB_ENGINE(0).fill_desc.l1id);
    check(handed == item_event[item], $sformatf("ram errors: %s: the router handed over event %0d, its head was event %0d",
                                                item_kind[item], handed, item_event[item]));
  endtask

  task automatic run_stage();
    do @(negedge `TB_LINK_CLK);
    while (!(`TB_ENGINE(STAGE_REGION).u_stage.a_we &&
             free_event(fragment_of(u_dut.u_router.head.l1id), item_target[ITEM_STAGE])));
    item_event[ITEM_STAGE] = fragment_of(u_dut.u_router.head.l1id);
    if (!flip_start(ITEM_STAGE, int'(`TB_ENGINE(STAGE_REGION).u_stage.a_addr),
                    144'(`TB_ENGINE(STAGE_REGION).u_stage.a_wdata))) return;
    fork next_fill(ITEM_STAGE); join_none
    flip_finish(ITEM_STAGE);
    #(20ns);
    check_stored(ITEM_STAGE, 144'(`TB_ENGINE(STAGE_REGION).u_stage.backdoor_read(item_word[ITEM_STAGE])));
  endtask

  task automatic run_acc();
    do @(negedge `TB_LINK_CLK);
    while (!(`TB_ENGINE(ACC_REGION).acc_we && `TB_ENGINE(ACC_REGION).acc_wdata != '0 &&
             int'(`TB_ENGINE(ACC_REGION).ctl.state) >= 3 && int'(`TB_ENGINE(ACC_REGION).ctl.state) <= 7 &&
             free_event(fragment_of(`TB_ENGINE(ACC_REGION).ev.l1id), item_target[ITEM_ACC])));
    item_event[ITEM_ACC] = fragment_of(`TB_ENGINE(ACC_REGION).ev.l1id);
    if (!flip_start(ITEM_ACC, int'(`TB_ENGINE(ACC_REGION).acc_waddr), 144'(`TB_ENGINE(ACC_REGION).acc_wdata))) return;
    flip_finish(ITEM_ACC);
    #(20ns);
    check_stored(ITEM_ACC, 144'(`TB_ENGINE(ACC_REGION).u_acc.backdoor_read(item_word[ITEM_ACC])));
  endtask

  task automatic run_out();
    do @(negedge `TB_LINK_CLK);
    while (!(`TB_ENGINE(OUT_REGION).out_we && `TB_ENGINE(OUT_REGION).out_waddr == 9'd2 &&
             free_event(fragment_of(`TB_ENGINE(OUT_REGION).ev.l1id), item_target[ITEM_OUT])));
    item_event[ITEM_OUT] = fragment_of(`TB_ENGINE(OUT_REGION).ev.l1id);
    if (!flip_start(ITEM_OUT, int'(`TB_ENGINE(OUT_REGION).out_waddr), 144'(`TB_ENGINE(OUT_REGION).enc_q))) return;
    flip_finish(ITEM_OUT);
    #(20ns);
    check_stored(ITEM_OUT, 144'(`TB_ENGINE(OUT_REGION).u_out.backdoor_read(item_word[ITEM_OUT])));
  endtask

  task automatic run_payload();
    do @(negedge `TB_LINK_CLK);
    while (!(`TB_ENGINE(PAYLOAD_REGION).payload_we &&
             free_event(fragment_of(`TB_ENGINE(PAYLOAD_REGION).ev.l1id), item_target[ITEM_PAYLOAD])));
    item_event[ITEM_PAYLOAD] = fragment_of(`TB_ENGINE(PAYLOAD_REGION).ev.l1id);
    if (!flip_start(ITEM_PAYLOAD, int'(`TB_ENGINE(PAYLOAD_REGION).payload_waddr),
                    144'(`TB_ENGINE(PAYLOAD_REGION).payload_wdata))) return;
    flip_finish(ITEM_PAYLOAD);
    #(20ns);
    check_stored(ITEM_PAYLOAD, 144'(`TB_ENGINE(PAYLOAD_REGION).u_payload.backdoor_read(item_word[ITEM_PAYLOAD])));
  endtask

  // A lookup that waits for its port phase is read at a later edge than the flip. The
  // engines ask one cycle ahead of their phase, so the second bit of a double error is
  // written straight into the row in the same cycle as the first request. The double
  // error stays in a table until the host writes it again, so the bench writes the row
  // back after the lookup.
  `define RAM_CAL_ITEM(task_name, item, table_index, port, region) \
  task automatic task_name(); \
    int row, half; \
    do @(negedge `TB_LINK_CLK); \
    while (!(u_dut.gen_table[table_index].u_cal_table.eng_req[port] && \
             u_dut.gen_table[table_index].u_cal_table.ctl.phase != 2'(port) && \
             free_event(fragment_of(`TB_ENGINE(region).ev.l1id), item_target[item]))); \
    item_event[item] = fragment_of(`TB_ENGINE(region).ev.l1id); \
    row = int'(u_dut.gen_table[table_index].u_cal_table.eng_addr[port][10:1]); \
    half = int'(u_dut.gen_table[table_index].u_cal_table.eng_addr[port][0]); \
    item_bits[item][0] += 32 * half; \
    item_bits[item][1] += 32 * half; \
    if (!flip_start(item, row, 144'(u_dut.gen_table[table_index].u_cal_table.u_ram.mem[row]))) return; \
    if (ram_double) begin \
      item_second_direct[item] = 1; \
      u_dut.gen_table[table_index].u_cal_table.u_ram.mem[row][item_bits[item][1]] ^= 1'b1; \
    end \
    flip_finish(item); \
    #(20ns); \
    check_stored(item, 144'(u_dut.gen_table[table_index].u_cal_table.u_ram.mem[row])); \
    if (ram_double) begin \
      #(200ns); \
      u_dut.gen_table[table_index].u_cal_table.u_ram.mem[row] = cal_word(row); \
    end \
  endtask

  `RAM_CAL_ITEM(run_cal0, ITEM_CAL0, 0, 0, CAL0_REGION)
  `RAM_CAL_ITEM(run_cal1, ITEM_CAL1, 1, 1, CAL1_REGION)

  // Bend table index of a pT, as the router forms it
  function automatic int bend_index_of(logic [15:0] pt);
    int exponent = 0;
    for (int b = 1; b < 16; b++)
      if (pt[b]) exponent = b;
    return int'({4'(exponent), 6'({pt, 6'd0} >> exponent)});
  endfunction

  task automatic run_bend();
    int entry;
    do @(negedge `TB_LINK_CLK);
    while (!(u_dut.u_router.track_tag[3] && free_event(fragment_of(u_dut.u_router.head.l1id), item_target[ITEM_BEND])));
    item_event[ITEM_BEND] = fragment_of(u_dut.u_router.head.l1id);
    entry = bend_index_of(u_dut.u_router.owner_word[15:0]);
    if (!flip_start(ITEM_BEND, entry, 144'(`TB_BEND_RAM.backdoor_read(entry)))) return;
    fork next_fill(ITEM_BEND); join_none
    flip_finish(ITEM_BEND);
    #(20ns);
    if (ram_double) begin
      #(200ns);
      `TB_BEND_RAM.backdoor_write(entry, 15'(bend_word(entry)));
    end
  endtask

  task automatic run_out_fifo();
    out_fifo_armed = 1;
    wait (!out_fifo_armed);
    if (!out_fifo_started) return;
    flip_finish(ITEM_OUT_FIFO);
    #(20ns);
    check_stored(ITEM_OUT_FIFO, 144'(u_dut.u_builder.data_fifo.u_ram.backdoor_read(item_word[ITEM_OUT_FIFO])));
  endtask

  task automatic run_length_fifo();
    length_fifo_armed = 1;
    wait (!length_fifo_armed);
    if (!length_fifo_started) return;
    flip_finish(ITEM_LENGTH_FIFO);
    #(20ns);
    check_stored(ITEM_LENGTH_FIFO, 144'(u_dut.u_builder.length_fifo.u_ram.backdoor_read(item_word[ITEM_LENGTH_FIFO])));
  endtask

  // Accepts, types and queue entries are counted in order from BC 0
  task automatic run_l1a_fifo();
    int accepts = 0;
    forever begin
      @(negedge u_dut.bunch_clk);
      if (u_dut.u_timing.l1a_fifo.u_ram.write_en && u_dut.u_timing.l1a_fifo.u_ram.wdata[14]) begin
        if (free_event(accepts, item_target[ITEM_L1A_FIFO])) break;
        @(posedge u_dut.bunch_clk);
        accepts++;
      end
    end
    item_event[ITEM_L1A_FIFO] = accepts;
    if (!flip_start(ITEM_L1A_FIFO, int'(u_dut.u_timing.l1a_fifo.u_ram.write_addr),
                    144'(u_dut.u_timing.l1a_fifo.u_ram.write_word))) return;
    flip_finish(ITEM_L1A_FIFO);
    #(20ns);
    check_stored(ITEM_L1A_FIFO, 144'(u_dut.u_timing.l1a_fifo.u_ram.backdoor_read(item_word[ITEM_L1A_FIFO])));
  endtask

  task automatic run_type_fifo();
    int types = 0;
    forever begin
      @(negedge u_dut.bunch_clk);
      if (u_dut.u_timing.type_fifo.u_ram.write_en) begin
        if (free_event(types, item_target[ITEM_TYPE_FIFO])) break;
        @(posedge u_dut.bunch_clk);
        types++;
      end
    end
    item_event[ITEM_TYPE_FIFO] = types;
    if (!flip_start(ITEM_TYPE_FIFO, int'(u_dut.u_timing.type_fifo.u_ram.write_addr),
                    144'(u_dut.u_timing.type_fifo.u_ram.write_word))) return;
    flip_finish(ITEM_TYPE_FIFO);
    #(20ns);
    check_stored(ITEM_TYPE_FIFO, 144'(u_dut.u_timing.type_fifo.u_ram.backdoor_read(item_word[ITEM_TYPE_FIFO])));
  endtask

  task automatic run_queue();
    int entries = 0;
    forever begin
      @(negedge `TB_LINK_CLK);
      if (u_dut.u_timing.queue_ram.we) begin
        if (free_event(entries, item_target[ITEM_QUEUE])) break;
        @(posedge `TB_LINK_CLK);
        entries++;
      end
    end
    item_event[ITEM_QUEUE] = entries;
    if (!flip_start(ITEM_QUEUE, int'(u_dut.u_timing.queue_ram.waddr), 144'(u_dut.u_timing.queue_ram.write_word))) return;
    flip_finish(ITEM_QUEUE);
    #(20ns);
    check_stored(ITEM_QUEUE, 144'(u_dut.u_timing.queue_ram.backdoor_read(item_word[ITEM_QUEUE])));
  endtask

  task automatic run_spy_fifo();
    int entries = 0;
    forever begin
      @(negedge `TB_LINK_CLK);
      if (u_dut.u_spy.u_fifo.w_accept) begin
        if (entries >= 200) break;
        @(posedge `TB_LINK_CLK);
        entries++;
      end
    end
    item_event[ITEM_SPY_FIFO] = -1;
    if (!flip_start(ITEM_SPY_FIFO, int'(u_dut.u_spy.u_fifo.w_bin[8:0]), 144'(u_dut.u_spy.u_fifo.w_entry))) return;
    flip_finish(ITEM_SPY_FIFO);
    #(20ns);
    check_stored(ITEM_SPY_FIFO, 144'(u_dut.u_spy.u_fifo.backdoor_read(item_word[ITEM_SPY_FIFO])));
  endtask

  // Counters, taken from the register bank at BC 0 and read over SPI at the end
  localparam int RAM_COUNTER_FIRST = 22;
  logic [31:0] ram_counts_before [COUNTERS];
  logic [63:0] spy_errors_before;

  task automatic read_ram_counters(output logic [31:0] counts [COUNTERS], output logic [63:0] spy_word);
    bit done = 0;
    foreach (counts[i]) counts[i] = '0;
    read_counter(COUNT_DATAPATH_ERROR, counts[COUNT_DATAPATH_ERROR]);
    for (int index = RAM_COUNTER_FIRST; index < COUNTERS; index++) read_counter(index, counts[index]);
    spy_word = '0;
    if (spy_on) begin
      spy_fetch(32'h8000_0001, spy_word, done);
      check(done, "ram errors: spy status word 1 fetched");
    end
  endtask

  function automatic int grown(logic [31:0] after [COUNTERS], int index);
    return int'(16'(after[index] - ram_counts_before[index]));
  endfunction

  // Pulses of each item's decoder
  function automatic void item_pulses(int item, output int singles, output int doubles);
    singles = 0;
    doubles = 0;
    case (item)
      ITEM_RING_A:      begin singles = pulses_ring_single[RING_A_LANE % 16]; doubles = pulses_ring_double[RING_A_LANE % 16]; end
      ITEM_RING_B:      begin singles = pulses_ring_single[RING_B_LANE % 16]; doubles = pulses_ring_double[RING_B_LANE % 16]; end
      ITEM_STAGE:       begin singles = pulses_engine_single[STAGE_REGION]; doubles = pulses_engine_double[STAGE_REGION]; end
      ITEM_ACC:         begin singles = pulses_engine_single[ACC_REGION]; doubles = pulses_engine_double[ACC_REGION]; end
      ITEM_OUT:         begin singles = pulses_engine_single[OUT_REGION] + pulses_block_single;
                              doubles = pulses_engine_double[OUT_REGION] + pulses_block_double; end
      ITEM_PAYLOAD:     begin singles = pulses_engine_single[PAYLOAD_REGION]; doubles = pulses_engine_double[PAYLOAD_REGION]; end
      ITEM_CAL0:        begin singles = pulses_table_single[0]; doubles = pulses_table_double[0]; end
      ITEM_CAL1:        begin singles = pulses_table_single[1]; doubles = pulses_table_double[1]; end
      ITEM_BEND:        begin singles = pulses_bend_single; doubles = pulses_bend_double; end
      ITEM_OUT_FIFO:    begin singles = pulses_fifo_single[0]; doubles = pulses_fifo_double[0]; end
      ITEM_LENGTH_FIFO: begin singles = pulses_fifo_single[1]; doubles = pulses_fifo_double[1]; end
      ITEM_L1A_FIFO:    begin singles = pulses_l1a_single; doubles = pulses_l1a_double; end
      ITEM_TYPE_FIFO:   begin singles = pulses_type_single; doubles = pulses_type_double; end
      ITEM_QUEUE:       begin singles = pulses_queue_single; doubles = pulses_queue_double; end
      default: ;
    endcase
  endfunction

  // Start the campaign
  initial
    if ($value$plusargs("dp_flips=%d", dp_set)) begin
      dp_on = 1;
      dp_live = $test$plusargs("dp_live");
      wait (run_started);
      ram_errors_on = 1;
      if (dp_set < 0 || dp_set * DP_PER_SET >= DP_ENTRIES) fail($sformatf("+dp_flips=%0d is not a sample set", dp_set));
      else run_dp_flips();
    end

  initial
    if ($value$plusargs("ram_errors=%s", ram_errors_mode)) begin
      if (!(ram_errors_mode inside {"list", "single", "double", "double_length", "scrub_busy"})) begin
        fail($sformatf("+ram_errors=%s is not list, single, double, double_length or scrub_busy", ram_errors_mode));
      end else begin
        ram_double = ram_errors_mode inside {"double", "double_length"};
        ram_misjudge = $test$plusargs("ram_errors_misjudge");
        wait (run_started);
        ram_list();
        ram_errors_on = ram_errors_mode != "list";
        case (ram_errors_mode)
          "single":        for (int item = 0; item < RAM_ITEMS; item++) item_planned[item] = item != ITEM_SPY_FIFO || spy_on;
          "double":        for (int item = 0; item < RAM_ITEMS; item++) item_planned[item] = !(item inside {ITEM_LENGTH_FIFO, ITEM_SPY_FIFO});
          "double_length": item_planned[ITEM_LENGTH_FIFO] = 1;
          default: ;
        endcase
        for (int index = 0; index < COUNTERS; index++) ram_counts_before[index] = 32'(u_dut.u_regs.totals[index]);
        if (item_planned[ITEM_RING_A]) fork run_ring_a(); join_none
        if (item_planned[ITEM_RING_B]) fork run_ring_b(); join_none
        if (item_planned[ITEM_STAGE]) fork run_stage(); join_none
        if (item_planned[ITEM_ACC]) fork run_acc(); join_none
        if (item_planned[ITEM_OUT]) fork run_out(); join_none
        if (item_planned[ITEM_PAYLOAD]) fork run_payload(); join_none
        if (item_planned[ITEM_CAL0]) fork run_cal0(); join_none
        if (item_planned[ITEM_CAL1]) fork run_cal1(); join_none
        if (item_planned[ITEM_BEND]) fork run_bend(); join_none
        if (item_planned[ITEM_OUT_FIFO]) fork run_out_fifo(); join_none
        if (item_planned[ITEM_LENGTH_FIFO]) fork run_length_fifo(); join_none
        if (item_planned[ITEM_L1A_FIFO]) fork run_l1a_fifo(); join_none
        if (item_planned[ITEM_TYPE_FIFO]) fork run_type_fifo(); join_none
        if (item_planned[ITEM_QUEUE]) fork run_queue(); join_none
        if (item_planned[ITEM_SPY_FIFO]) fork run_spy_fifo(); join_none
        if (ram_errors_mode == "scrub_busy") run_scrub_busy();
        if (spy_on && ram_errors_on) begin
          bit done;
          spy_fetch(32'h8000_0001, spy_errors_before, done);
          check(done, "ram errors: spy status word 1 fetched at the start");
        end
      end
    end

  // Scrub onto a word in use. The engine's scrub walk is moved by writing all three
  // copies of its control cell, because the walk has no bench hook of its own.
  localparam int WALK_LOW = 5;
  localparam int BUSY_ATTEMPTS = 6;
  localparam int BUSY_WINDOW = 3000;

  `define RAM_SET_WALK(region, value) \
    begin \
      `TB_ENGINE(region).u_ctl.copy_a[WALK_LOW +: 12] = 12'(value); \
      `TB_ENGINE(region).u_ctl.copy_b[WALK_LOW +: 12] = 12'(value); \
      `TB_ENGINE(region).u_ctl.copy_c[WALK_LOW +: 12] = 12'(value); \
    end

  int    busy_attempts [2];
  int    busy_read [2];
  int    busy_after [2];
  int    busy_close [2];
  int    busy_survived [2];
  int    busy_dropped = 0;
  int    busy_min_gap [2];
  string busy_lines [$];

  // Accumulator: plant a single error in the word that the compare reads and clears first,
  // and point the scrub at it in the stream, the drain or the copy
  task automatic busy_accumulator();
    localparam int R = BUSY_ACC_REGION;
    int          trigger_states [3] = '{4, 5, 6};
    int          attempt = 0, waited, read_at, owner_at, writeback_at, fragment;
    logic [71:0] owner_word, stored;
    bit          taken;

    busy_min_gap[0] = 1 << 30;
    while (attempt < BUSY_ATTEMPTS && tb_pkg::bc() < bc_end - 2000) begin
      int state = trigger_states[attempt % 3];

      do @(negedge `TB_LINK_CLK);
      while (!(int'(`TB_ENGINE(R).ctl.state) == state && `TB_ENGINE(R).ctl.scrub_stage == '0 &&
               !`TB_ENGINE(R).ctl.scrub_pending && tb_pkg::bc() < bc_end - 2000));
      if (tb_pkg::bc() >= bc_end - 2000) break;
      fragment = fragment_of(`TB_ENGINE(R).ev.l1id);
      void'(tmr_pkg::request_ram_flip(ram_index($sformatf("tb_top.u_dut.gen_region[%0d].u_engine.u_acc", R)), 0, 13));
      @(negedge `TB_LINK_CLK);
      taken = !tmr_pkg::ram_flip_pending();
      while (!(`TB_ENGINE(R).ctl.scrub_stage == '0 && !`TB_ENGINE(R).ctl.scrub_pending)) @(negedge `TB_LINK_CLK);
      `RAM_SET_WALK(R, 1024)
      #(1ps);
      check(taken && int'(`TB_ENGINE(R).ctl.scrub_walk) == 1024,
            $sformatf("scrub busy: accumulator flip taken and walk moved to 1024 (walk %0d)", `TB_ENGINE(R).ctl.scrub_walk));
      busy_attempts[0]++;

      // Watch the scrub read, its write-back and the owner's first write to word 0
      read_at = -1;
      owner_at = -1;
      writeback_at = -1;
      for (waited = 0; waited < BUSY_WINDOW && (read_at < 0 || owner_at < 0 || owner_at < read_at); waited++) begin
        if (waited > 0) @(negedge `TB_LINK_CLK);
        if (`TB_ENGINE(R).scrub_acc_read && `TB_ENGINE(R).scrub_addr[8:0] == '0 && read_at < 0) begin
          read_at = waited;
          busy_read[0]++;
        end
        if (`TB_ENGINE(R).acc_we && `TB_ENGINE(R).acc_waddr == '0) begin
          if (`TB_ENGINE(R).ctl.scrub_stage == 3'd5 && `TB_ENGINE(R).scrub_kind == 1) begin
            writeback_at = waited;
          end else if (read_at >= 0 && (owner_at < 0 || owner_at < read_at)) begin
            owner_at = waited;
            owner_word = `TB_ENGINE(R).acc_wdata;
          end
        end
      end
      if (read_at >= 0 && owner_at > read_at) begin
        busy_after[0]++;
        repeat (8) @(negedge `TB_LINK_CLK);
        stored = `TB_ENGINE(R).u_acc.backdoor_read(0);
        busy_close[0] += int'(owner_at - read_at <= 16);
        if (owner_at - read_at < busy_min_gap[0]) busy_min_gap[0] = owner_at - read_at;
        if (stored == owner_word) busy_survived[0]++;
        check(stored == owner_word,
              $sformatf("scrub busy: accumulator word 0 keeps the owner's word %h written %0d cycles after the scrub read (holds %h)",
                        owner_word, owner_at - read_at, stored));
      end
      busy_lines.push_back($sformatf("accumulator, event %0d, planted in state %0d: scrub read at +%0d, write-back at +%0d, owner write at +%0d",
                                     fragment, state, read_at, writeback_at, owner_at));
      $display("[%0t] BC %0d: scrub busy: %s", $time, tb_pkg::bc(), busy_lines[$]);
      attempt++;
      repeat (500) @(negedge `TB_LINK_CLK);
    end
  endtask

  // Staging: plant a single error in the work bank's first word and point the scrub at it
  // late in the compare drain, so that the release meets a pending write-back
  task automatic busy_staging();
    localparam int R = BUSY_STAGE_REGION;
    int          attempt = 0, waited, read_at, release_at, writeback_at, owner_at, fragment, word;
    logic [71:0] owner_word, stored;
    bit          bank, taken;

    busy_min_gap[1] = 1 << 30;
    while (attempt < BUSY_ATTEMPTS && tb_pkg::bc() < bc_end - 2000) begin
      do @(negedge `TB_LINK_CLK);
      while (!(int'(`TB_ENGINE(R).ctl.state) == 9 && int'(`TB_ENGINE(R).ctl.count) == 4 + attempt &&
               `TB_ENGINE(R).ctl.scrub_stage == '0 && !`TB_ENGINE(R).ctl.scrub_pending &&
               tb_pkg::bc() < bc_end - 2000));
      if (tb_pkg::bc() >= bc_end - 2000) break;
      fragment = fragment_of(`TB_ENGINE(R).ev.l1id);
      bank = `TB_ENGINE(R).ctl.work_bank;
      word = 512 * int'(bank);
      void'(tmr_pkg::request_ram_flip(ram_index($sformatf("tb_top.u_dut.gen_region[%0d].u_engine.u_stage", R)), word, 30));
      @(negedge `TB_LINK_CLK);
      taken = !tmr_pkg::ram_flip_pending();
      while (!(`TB_ENGINE(R).ctl.scrub_stage == '0 && !`TB_ENGINE(R).ctl.scrub_pending)) @(negedge `TB_LINK_CLK);
      `RAM_SET_WALK(R, word)
      #(1ps);
      check(taken && int'(`TB_ENGINE(R).ctl.scrub_walk) == word,
            $sformatf("scrub busy: staging flip taken and walk moved to %0d (walk %0d)", word, `TB_ENGINE(R).ctl.scrub_walk));
      busy_attempts[1]++;

      read_at = -1;
      release_at = -1;
      writeback_at = -1;
      owner_at = -1;
      for (waited = 0; waited < 20 * BUSY_WINDOW && owner_at < 0; waited++) begin
        if (waited > 0) @(negedge `TB_LINK_CLK);
        if (`TB_ENGINE(R).scrub_stage_read && int'(`TB_ENGINE(R).scrub_addr) == word && read_at < 0) begin
          read_at = waited;
          busy_read[1]++;
        end
        if (`TB_ENGINE(R).stage_writeback && int'(`TB_ENGINE(R).stage_port_addr) == word) writeback_at = waited;
        if (release_at < 0 && !`TB_ENGINE(R).ctl.bank_full[bank]) release_at = waited;
        if (`TB_ENGINE(R).u_stage.a_we && int'(`TB_ENGINE(R).u_stage.a_addr) == word && release_at >= 0) begin
          owner_at = waited;
          owner_word = `TB_ENGINE(R).u_stage.a_wdata;
        end
      end
      if (read_at >= 0 && writeback_at < 0 && release_at > read_at) busy_dropped++;
      if (read_at >= 0 && owner_at > read_at) begin
        busy_after[1]++;
        repeat (8) @(negedge `TB_LINK_CLK);
        stored = `TB_ENGINE(R).u_stage.backdoor_read(word);
        busy_close[1] += int'(owner_at - read_at <= 16);
        if (owner_at - read_at < busy_min_gap[1]) busy_min_gap[1] = owner_at - read_at;
        if (stored == owner_word) busy_survived[1]++;
        check(stored == owner_word,
              $sformatf("scrub busy: staging word %0d keeps the router's word %h written %0d cycles after the scrub read (holds %h)",
                        word, owner_word, owner_at - read_at, stored));
      end
      busy_lines.push_back($sformatf("staging, event %0d, bank %0d, planted at drain count %0d: scrub read at +%0d, write-back at +%0d, release at +%0d, router write at +%0d",
                                     fragment, bank, 4 + attempt, read_at, writeback_at, release_at, owner_at));
      $display("[%0t] BC %0d: scrub busy: %s", $time, tb_pkg::bc(), busy_lines[$]);
      attempt++;
    end
  endtask

  task automatic run_scrub_busy();
    fork
      busy_accumulator();
      busy_staging();
    join_none
  endtask

  task automatic close_scrub_busy();
    logic [31:0] counts [COUNTERS];
    logic [63:0] spy_word;
    string       names [2] = '{"accumulator", "staging"};
    int          regions [2] = '{BUSY_ACC_REGION, BUSY_STAGE_REGION};

    read_ram_counters(counts, spy_word);
    foreach (names[i]) begin
      $display("scrub busy: %s of region %0d: %0d planted, %0d read by the scrub, %0d owner writes after the read, %0d of them within 16 cycles, shortest %0d cycles, %0d kept; %0d corrected, %0d uncorrectable",
               names[i], regions[i], busy_attempts[i], busy_read[i], busy_after[i],
               busy_close[i], busy_min_gap[i] < (1 << 30) ? busy_min_gap[i] : -1, busy_survived[i],
               pulses_engine_single[regions[i]], pulses_engine_double[regions[i]]);
      check(busy_attempts[i] >= 3 && busy_read[i] == busy_attempts[i],
            $sformatf("scrub busy: %s: %0d of %0d planted words read by the scrub", names[i], busy_read[i], busy_attempts[i]));
      check(pulses_engine_single[regions[i]] >= busy_read[i] && pulses_engine_double[regions[i]] == 0,
            $sformatf("scrub busy: %s: %0d corrected and %0d uncorrectable pulses for %0d planted single errors",
                      names[i], pulses_engine_single[regions[i]], pulses_engine_double[regions[i]], busy_read[i]));
    end
    $display("scrub busy: %0d staging write-backs still pending at the release and dropped", busy_dropped);
    check(grown(counts, 25) == 0 && grown(counts, COUNT_DATAPATH_ERROR) == 0,
          $sformatf("scrub busy: no uncorrectable staging word and no datapath error counted (%0d, %0d)",
                    grown(counts, 25), grown(counts, COUNT_DATAPATH_ERROR)));
  endtask

  // Closing checks
  task automatic ram_errors_close();
    logic [31:0] counts [COUNTERS];
    logic [63:0] spy_word;
    int          singles, doubles, expected_single [COUNTERS], expected_double [COUNTERS];
    int          router_items = 0, events [$];

    if (!ram_errors_on) return;
    if (dp_on) begin
      close_dp_flips();
      return;
    end
    if (ram_errors_mode == "scrub_busy") begin
      close_scrub_busy();
      return;
    end
    read_ram_counters(counts, spy_word);
    foreach (expected_single[i]) begin
      expected_single[i] = 0;
      expected_double[i] = 0;
    end

    // Every source, flipped or not, against its counter
    for (int link = 0; link < 16; link++) begin
      expected_single[22] += pulses_ring_single[link];
      expected_double[22] += pulses_ring_double[link];
    end
    for (int region = 0; region < 8; region++) begin
      expected_single[24] += pulses_engine_single[region];
      expected_double[24] += pulses_engine_double[region];
    end
    expected_single[28] = pulses_block_single;
    expected_double[28] = pulses_block_double;
    expected_single[32] = pulses_table_single[0] + pulses_table_single[1];
    expected_double[32] = pulses_table_double[0] + pulses_table_double[1];
    expected_single[34] = pulses_bend_single;
    expected_double[34] = pulses_bend_double;
    expected_single[36] = pulses_fifo_single[0] + pulses_fifo_single[1];
    expected_double[36] = pulses_fifo_double[0] + pulses_fifo_double[1];
    expected_single[38] = pulses_l1a_single + pulses_type_single + pulses_queue_single;
    expected_double[38] = pulses_l1a_double + pulses_type_double + pulses_queue_double;
    if (ram_misjudge) expected_double[22]++;
    for (int index = 22; index < COUNTERS; index += 2)
      check(grown(counts, index) == expected_single[index] && grown(counts, index + 1) == expected_double[index],
            $sformatf("ram errors: counters 0x%04h and 0x%04h grew by %0d and %0d, their sources pulsed %0d and %0d",
                      ADDR_COUNTERS + 16'(index), ADDR_COUNTERS + 16'(index + 1), grown(counts, index),
                      grown(counts, index + 1), expected_single[index], expected_double[index]));

    // Each item against its kind's rule
    for (int item = 0; item < RAM_ITEMS; item++) begin
      if (!item_planned[item]) continue;
      check(item_flipped[item], $sformatf("ram errors: %s flipped", item_kind[item]));
      if (item == ITEM_SPY_FIFO) begin
        singles = int'(16'(spy_word[15:0] - spy_errors_before[15:0]));
        doubles = int'(16'(spy_word[31:16] - spy_errors_before[31:16]));
      end else begin
        item_pulses(item, singles, doubles);
      end
      item_singles[item] = singles;
      item_doubles[item] = doubles;
      if (ram_double) begin
        check(doubles >= 1 && singles == 0,
              $sformatf("ram errors: %s counted as uncorrectable (%0d corrected, %0d uncorrectable)",
                        item_kind[item], singles, doubles));
        if (item_event[item] >= 0) events.push_back(item_event[item]);
        if (item inside {ITEM_RING_A, ITEM_BEND}) router_items++;
        if (item inside {ITEM_STAGE, ITEM_ACC, ITEM_PAYLOAD, ITEM_CAL0, ITEM_CAL1}) begin
          int region = item == ITEM_STAGE ? STAGE_REGION : item == ITEM_ACC ? ACC_REGION :
                       item == ITEM_PAYLOAD ? PAYLOAD_REGION : item == ITEM_CAL0 ? CAL0_REGION : CAL1_REGION;
          check(pulses_engine_dp[region] >= 1,
                $sformatf("ram errors: %s: engine %0d reported a datapath error (%0d pulses)", item_kind[item],
                          region, pulses_engine_dp[region]));
        end
        if (item != ITEM_LENGTH_FIFO)
          check(item_judged[item], $sformatf("ram errors: %s: fragment %0d judged", item_kind[item], item_event[item]));
      end else begin
        check(singles >= 1 && doubles == 0,
              $sformatf("ram errors: %s counted as corrected (%0d corrected, %0d uncorrectable)",
                        item_kind[item], singles, doubles));
      end
      $display("ram errors: %-28s %-52s event %2d word %4d bits %0d%s: %0d corrected, %0d uncorrectable%s",
               item_kind[item], item_ram[item], item_event[item], item_word[item], item_bits[item][0],
               ram_double ? $sformatf(",%0d", item_bits[item][1]) : "", singles, doubles,
               item_seen[item] != "" ? {", fragment: ", item_seen[item]} : "");
    end

    // A double error spoils its own event only, so each sits in an event of its own
    events.sort();
    for (int i = 1; i < events.size(); i++)
      check(events[i] != events[i - 1], $sformatf("ram errors: two double errors in event %0d", events[i]));
    // The builder counts an uncorrectable output buffer word in 0x005D, not in 0x004D
    if (ram_double) begin
      int datapath_pulses = pulses_router_dp;
      for (int region = 0; region < 8; region++) datapath_pulses += pulses_engine_dp[region];
      check(pulses_router_dp >= router_items,
            $sformatf("ram errors: router reported %0d datapath errors for %0d router items", pulses_router_dp, router_items));
      check(grown(counts, COUNT_DATAPATH_ERROR) == datapath_pulses,
            $sformatf("ram errors: datapath error counter grew by %0d, its sources pulsed %0d",
                      grown(counts, COUNT_DATAPATH_ERROR), datapath_pulses));
    end else
      check(grown(counts, COUNT_DATAPATH_ERROR) == 0,
            $sformatf("ram errors: datapath error counter grew by %0d", grown(counts, COUNT_DATAPATH_ERROR)));
    $display("ram errors: counters 0x0056 to 0x0067 grew by %s", counter_text(counts));
  endtask

  function automatic string counter_text(logic [31:0] counts [COUNTERS]);
    string text = "";
    for (int index = 22; index < COUNTERS; index++) text = {text, $sformatf(" %0d", grown(counts, index))};
    return {text, $sformatf(", 0x004D by %0d", grown(counts, COUNT_DATAPATH_ERROR))};
  endfunction
`else
  initial
    if ($test$plusargs("ram_errors")) fail("RAM errors need the RTL's RAM registry and are left out of netlist runs");

  task automatic ram_errors_close();
  endtask
`endif
