// Datapath flip campaign, included in tb_ram_errors.svh

  // +dp_flips=S runs sample set S: eight registers, one flip each, at a random time in a
  // 600-crossing slot every 1,350 crossings from BC 600. Each flip owns the fragments built
  // and the counts taken until the next flip, because the accepts of the case come
  // unevenly and an event lives for about 700 crossings. With +dp_live the flip waits in
  // its slot for the register to load a new value and lands in the cycle after, so that it
  // hits a value in use.
  localparam int DP_ENTRIES = 48;
  localparam int DP_PER_SET = 8;
  localparam int DP_FIRST_BC = 600;
  localparam int DP_SPACING_BCS = 1350;
  localparam int DP_WINDOW_BCS = 600;

  int    dp_set = 0;
  int    dp_flips = 0;
  string dp_unit [DP_PER_SET];
  string dp_name [DP_PER_SET];
  int    dp_width [DP_PER_SET];
  int    dp_bit [DP_PER_SET];
  longint dp_bc [DP_PER_SET];
  logic [15:0] dp_counts_at [DP_PER_SET][COUNTERS];
  bit    dp_changed [DP_PER_SET];
  bit    dp_flagged [DP_PER_SET];
  string dp_counted [DP_PER_SET];
  string dp_detail [DP_PER_SET];
  bit    dp_live = 0;
  int    dp_waited [DP_PER_SET];

  // Flip one bit of one sampled register, or with apply clear only name it
  `define DP_ENTRY(number, unit_name, path) \
    number: begin \
      unit = unit_name; \
      name = `"path`"; \
      width = $bits(path); \
      value = 128'(path); \
      if (apply) path = path ^ (128'(1) << (bit_index % width)); \
    end

  function automatic void dp_register(int entry, int bit_index, bit apply, output string unit, output string name,
                                      output int width, output logic [127:0] value);
    unit = "";
    value = '0;
    name = "";
    width = 0;
    case (entry)
      `DP_ENTRY(0,  "lanes", u_dut.gen_lane[2].u_lane.word_shift)
      `DP_ENTRY(1,  "lanes", u_dut.gen_lane[7].u_lane.crc)
      `DP_ENTRY(2,  "lanes", u_dut.gen_lane[12].u_lane.history)
      `DP_ENTRY(3,  "lanes", u_dut.gen_lane[18].u_lane.disparity)
      `DP_ENTRY(4,  "lanes", u_dut.gen_lane[23].u_lane.record_length)
      `DP_ENTRY(5,  "lanes", u_dut.gen_lane[27].u_lane.clusters_count)
      `DP_ENTRY(6,  "lanes", u_dut.gen_lane[30].u_lane.write_word)
      `DP_ENTRY(7,  "lanes", u_dut.gen_lane[9].u_lane.received_words)
      `DP_ENTRY(8,  "selectors", u_dut.gen_link[1].u_selector.rd_data)
      `DP_ENTRY(9,  "selectors", u_dut.gen_link[4].u_selector.clusters)
      `DP_ENTRY(10, "selectors", u_dut.gen_link[6].u_selector.tracks)
      `DP_ENTRY(11, "selectors", u_dut.gen_link[8].u_selector.frame_start)
      `DP_ENTRY(12, "selectors", u_dut.gen_link[10].u_selector.id_equal)
      `DP_ENTRY(13, "selectors", u_dut.gen_link[12].u_selector.truncated)
      `DP_ENTRY(14, "selectors", u_dut.gen_link[14].u_selector.size_seen)
      `DP_ENTRY(15, "selectors", u_dut.gen_link[15].u_selector.crc_seen)
      `DP_ENTRY(16, "router", u_dut.u_router.hold_a)
      `DP_ENTRY(17, "router", u_dut.u_router.hold_b)
      `DP_ENTRY(18, "router", u_dut.u_router.track_a)
      `DP_ENTRY(19, "router", u_dut.u_router.bend_index)
      `DP_ENTRY(20, "router", u_dut.u_router.track_key)
      `DP_ENTRY(21, "router", u_dut.u_router.key_hold)
      `DP_ENTRY(22, "router", u_dut.u_router.track_word)
      `DP_ENTRY(23, "router", u_dut.u_router.head)
      `DP_ENTRY(24, "engines", u_dut.gen_region[0].u_engine.stage_data)
      `DP_ENTRY(25, "engines", u_dut.gen_region[1].u_engine.d2_data)
      `DP_ENTRY(26, "engines", u_dut.gen_region[2].u_engine.acc_wdata)
      `DP_ENTRY(27, "engines", u_dut.gen_region[3].u_engine.enc_q)
      `DP_ENTRY(28, "engines", u_dut.gen_region[4].u_engine.cal_q)
      `DP_ENTRY(29, "engines", u_dut.gen_region[5].u_engine.ev)
      `DP_ENTRY(30, "engines", u_dut.gen_region[6].u_engine.gen_slot[2].track)
      `DP_ENTRY(31, "engines", u_dut.gen_region[7].u_engine.slot_best[1])
      `DP_ENTRY(32, "builder", u_dut.u_builder.word)
      `DP_ENTRY(33, "builder", u_dut.u_builder.check_count)
      `DP_ENTRY(34, "builder", u_dut.u_builder.check_entries)
      `DP_ENTRY(35, "builder", u_dut.u_builder.judged_words)
      `DP_ENTRY(36, "builder", u_dut.u_builder.judged_error)
      `DP_ENTRY(37, "builder", u_dut.u_builder.check_match)
      `DP_ENTRY(38, "builder", u_dut.u_builder.judged_overflow)
      `DP_ENTRY(39, "builder", u_dut.u_builder.check_span)
      `DP_ENTRY(40, "timing", u_dut.u_timing.event_desc)
      `DP_ENTRY(41, "timing", u_dut.u_timing.queued_desc)
      `DP_ENTRY(42, "spy", u_dut.u_spy.u_capture.hold_word[0])
      `DP_ENTRY(43, "spy", u_dut.u_spy.u_capture.hold_position[0])
      `DP_ENTRY(44, "spy", u_dut.u_spy.u_capture.record_length)
      `DP_ENTRY(45, "spy", u_dut.u_spy.u_capture.record_words)
      `DP_ENTRY(46, "spy", u_dut.u_spy.u_capture.link_mask)
      `DP_ENTRY(47, "spy", u_dut.u_spy.u_capture.hold_word[1])
      default: ;
    endcase
  endfunction

  // Counters as the register bank holds them
  function automatic void dp_snapshot(output logic [15:0] counts [COUNTERS]);
    for (int index = 0; index < COUNTERS; index++) counts[index] = u_dut.u_regs.totals[index];
  endfunction

  function automatic string dp_grown(logic [15:0] taken [COUNTERS]);
    string text = "";
    for (int index = 0; index < COUNTERS; index++)
      if (u_dut.u_regs.totals[index] != taken[index])
        text = {text, $sformatf(" 0x%04h+%0d", ADDR_COUNTERS + 16'(index), 16'(u_dut.u_regs.totals[index] - taken[index]))};
    return text;
  endfunction

  // Flip that owns a fragment built now, or -1
  function automatic int dp_owner(int fragment);
    return dp_flips - 1;
  endfunction

  // Judge a fragment built after a flip, and let the receiver expect it as built
  function automatic void dp_fragment(int fragment, logic [31:0] built [$]);
    logic [31:0] expected [$];
    int          flip = dp_owner(fragment), differing = 0;
    string       changed;

    if (flip < 0 || fragment >= fragments_expected) return;
    case_fragment(fragment, expected);
    if (built.size() == expected.size()) foreach (built[i]) differing += int'(built[i] != expected[i]);
    take_engine_cycles(fragment, changed);
    if (changed != "") dp_detail[flip] = {dp_detail[flip], $sformatf(" fragment %0d engine cycles%s;", fragment, changed)};
    if (differing == 0 && built.size() == expected.size()) return;
    dp_changed[flip] = 1;
    if (built.size() >= 15 && expected.size() >= 15 &&
        ((built[10] & ~expected[10]) != '0 || built[11] != expected[11] || built[12] != expected[12] ||
         built[13] != expected[13]))
      dp_flagged[flip] = 1;
    dp_detail[flip] = {dp_detail[flip], $sformatf(" fragment %0d: %0d words (case %0d), %0d differ, S0 %08h (case %08h);",
                                                  fragment, built.size(), expected.size(), differing,
                                                  built.size() > 10 ? built[10] : 0, expected[10])};
    if (!expect_fragment(fragment, built))
      fail($sformatf("dp flips: fragment %0d is already on the link, too late to expect it as built", fragment));
  endfunction

  task automatic run_dp_flips();
    string       unit, name;
    int          width, entry, offset;
    logic [127:0] value, last;

    void'($urandom(1000 + dp_set));
    counters_kept = 0;
    for (int flip = 0; flip < DP_PER_SET; flip++) begin
      entry = dp_set * DP_PER_SET + flip;
      if (entry >= DP_ENTRIES) break;
      dp_register(entry, 0, 0, unit, name, width, value);
      if (width == 0) begin
        fail($sformatf("dp flips: no register %0d", entry));
        break;
      end
      dp_unit[flip] = unit;
      dp_name[flip] = name;
      dp_width[flip] = width;
      dp_bit[flip] = $urandom_range(width - 1);
      dp_detail[flip] = "";
      dp_counted[flip] = "";
      offset = $urandom_range(DP_WINDOW_BCS - 1);
      wait_bc(DP_FIRST_BC + DP_SPACING_BCS * flip + offset);
      #($urandom_range(24000) * 1ps);
      dp_waited[flip] = -1;
      if (dp_live) begin
        @(negedge `TB_LINK_CLK);
        dp_register(entry, 0, 0, unit, name, width, last);
        value = last;
        while (tb_pkg::bc() < DP_FIRST_BC + DP_SPACING_BCS * flip + DP_WINDOW_BCS) begin
          @(negedge `TB_LINK_CLK);
          dp_waited[flip]++;
          dp_register(entry, 0, 0, unit, name, width, value);
          if (value != last) break;
        end
        if (value == last) dp_waited[flip] = -1;
        else dp_waited[flip]++;
      end

      // Counts since the previous flip are that flip's
      if (flip > 0) dp_counted[flip - 1] = dp_grown(dp_counts_at[flip - 1]);
      dp_snapshot(dp_counts_at[flip]);
      dp_register(entry, dp_bit[flip], 1, unit, name, width, value);
      dp_bc[flip] = tb_pkg::bc();
      dp_flips = flip + 1;
      $display("[%0t] BC %0d: dp flips: %s %s bit %0d of %0d%s", $time, tb_pkg::bc(), unit, name, dp_bit[flip], width,
               !dp_live ? "" : dp_waited[flip] < 0 ? ", the register kept its value" :
               $sformatf(", %0d link cycles later as the register loaded", dp_waited[flip]));
    end
  endtask

  task automatic close_dp_flips();
    int masked = 0, detected = 0, silent = 0;

    for (int flip = 0; flip < dp_flips; flip++) begin
      string outcome;
      if (flip == dp_flips - 1) dp_counted[flip] = dp_grown(dp_counts_at[flip]);
      if (!dp_changed[flip] && dp_counted[flip] == "") begin
        outcome = "masked";
        masked++;
      end else if (dp_changed[flip] && !dp_flagged[flip] && dp_counted[flip] == "") begin
        outcome = "silent";
        silent++;
      end else begin
        outcome = "detected";
        detected++;
      end
      $display("dp flips: %-9s %-52s bit %2d of %2d at BC %5d%s: %s%s%s", dp_unit[flip], dp_name[flip], dp_bit[flip],
               dp_width[flip], dp_bc[flip], dp_live && dp_waited[flip] < 0 ? " (not loaded)" : "", outcome, dp_counted[flip] != "" ? {", counted", dp_counted[flip]} : "",
               dp_detail[flip] != "" ? {",", dp_detail[flip]} : "");
    end
    $display("dp flips: set %0d%s, %0d flips: %0d masked, %0d detected, %0d silent", dp_set, dp_live ? " live" : "",
             dp_flips, masked, detected, silent);
    check(dp_flips == DP_PER_SET || dp_set * DP_PER_SET + dp_flips == DP_ENTRIES,
          $sformatf("dp flips: %0d of the set's flips made", dp_flips));
    check(silent == 0, $sformatf("dp flips: %0d of %0d flips changed a fragment without a flag or a count", silent, dp_flips));
  endtask
