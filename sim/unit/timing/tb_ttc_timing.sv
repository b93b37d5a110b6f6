// Timing unit testbench

/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module tb_ttc_timing;

  timeunit 1ns;
  timeprecision 1ps;

  import pf_pkg::*;

  localparam int PLAN = 1 << 17;
  localparam int EVENTS = 16384;
  localparam int OPEN_DEPTH = 16;
  localparam int MICROSECOND = 40;

  // Clocks and reset requests
  logic bunch_clk = 1'b0;
  logic clk = 1'b0;
  logic bunch_request = 1'b1;
  logic link_request = 1'b1;

  always #12.475 bunch_clk = ~bunch_clk;
  always #6.931 clk = ~clk;

  logic [2:0] bunch_rst_tmr, rst_tmr;
  logic       bunch_rst, rst;

  reset_sync_tmr #(.STAGES(3)) u_bunch_reset (
    .clk(bunch_clk), .arst_req(bunch_request), .rst_tmr(bunch_rst_tmr), .rst(bunch_rst));

  reset_sync_tmr #(.STAGES(3)) u_link_reset (
    .clk, .arst_req(link_request), .rst_tmr, .rst);

  // Unit under test
  logic         l1a = 1'b0, ecr = 1'b0, bcr = 1'b0, ttype_stb = 1'b0, ready = 1'b1;
  logic [7:0]   ttype = '0;
  logic         busy_pin;
  logic         busy_force = 1'b0;
  logic [11:0]  type_window = 12'd400;
  logic [15:0]  realign_timeout = 16'd4096;
  logic         ext_l1id_write = 1'b0;
  logic [31:0]  ext_l1id_data = '0;
  logic [31:0]  ext_l1id_next;
  logic         bunch_clock_good = 1'b1;
  logic [1:0]   lane_pll_locked = 2'b11;
  logic         links_aligned = 1'b1;
  logic [17:0]  busy_levels = '0;
  logic         accept_strobe;
  accept_desc_t accept_desc;
  logic [23:0]  newest_l1id;
  logic         event_valid, event_pop = 1'b0;
  accept_desc_t event_desc;
  logic         queued_valid, queued_pop = 1'b0;
  accept_desc_t queued_desc;
  logic         type_valid, type_pop = 1'b0;
  type_entry_t  type_entry;
  logic         resync, waiting_for_ecr, ecr_missed, ttc_ready;
  logic         counters_clear = 1'b0;
  logic [31:0]  busy_cycles;
  logic         strobe_discarded, type_missing, accept_discarded, resync_entered;
  logic         scrub_tick = 1'b0;
  logic         ram_single, ram_double;

  ttc_timing dut (
    .bunch_clk, .bunch_rst_tmr, .bunch_rst,
    .l1a, .ecr, .bcr, .ttype, .ttype_stb, .ready, .busy_pin,
    .clk, .rst_tmr, .rst,
    .busy_force, .type_window, .realign_timeout,
    .ext_l1id_write, .ext_l1id_data, .ext_l1id_next,
    .bunch_clock_good, .lane_pll_locked, .links_aligned, .busy_levels,
    .accept_strobe, .accept_desc, .newest_l1id,
    .event_valid, .event_desc, .event_pop,
    .queued_valid, .queued_desc, .queued_pop,
    .type_valid, .type_entry, .type_pop,
    .resync, .waiting_for_ecr, .ecr_missed, .ttc_ready,
    .counters_clear, .busy_cycles, .strobe_discarded, .type_missing, .accept_discarded,
    .resync_entered, .scrub_tick, .ram_single, .ram_double);

  // Count the event pulses as the register bank does
  int pulse_count [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (strobe_discarded) pulse_count[0]++;
    if (type_missing) pulse_count[1]++;
    if (accept_discarded) pulse_count[2]++;
    if (resync_entered) pulse_count[3]++;
  end

  // Results
  int    passed = 0;
  int    failed = 0;
  int    test_failures = 0;
  string test_name = "start";
  int    seed = 7;
  string break_check = "";

  task automatic fail(string message);
    test_failures++;
    if (test_failures <= 6)
      $display("tb_ttc_timing: FAIL %s: %s (at %0t ns)", test_name, message, $time);
  endtask

  function automatic int pick(int low, int high);
    int value = $random(seed);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  // ==========================================================================
  // Crossing plan, one slot per bunch crossing

  bit         plan_l1a [PLAN];
  bit         plan_ecr [PLAN];
  bit         plan_bcr [PLAN];
  bit         plan_stb [PLAN];
  logic [7:0] plan_type [PLAN];
  logic [7:0] plan_sent [PLAN];
  int         xing = 0;
  int         last_strobe = 0;

  task automatic plan_accept(int at, int latency, logic [7:0] type_value, bit lose);
    int strobe_at = at + latency;
    if (at <= xing || at + latency + 1000 >= xing + PLAN)
      fail($sformatf("bench planned an accept outside its plan (%0d)", at));
    plan_l1a[at % PLAN] = 1'b1;
    plan_sent[at % PLAN] = type_value;
    if (strobe_at <= last_strobe) strobe_at = last_strobe + 1;
    last_strobe = strobe_at;
    if (!lose) begin
      plan_stb[strobe_at % PLAN] = 1'b1;
      plan_type[strobe_at % PLAN] = type_value;
    end
  endtask

  task automatic plan_strobe(int at, logic [7:0] type_value);
    plan_stb[at % PLAN] = 1'b1;
    plan_type[at % PLAN] = type_value;
    if (at > last_strobe) last_strobe = at;
  endtask

  // ==========================================================================
  // Reference model, from the rules of the timing chapter

  // Accepts taken by the bunch side
  logic [7:0]   event_ecr [EVENTS];
  logic [23:0]  event_l1id [EVENTS];
  logic [11:0]  event_bcid [EVENTS];
  logic [31:0]  event_orbit [EVENTS];
  bit           event_missed [EVENTS];
  bit           event_bcid_known [EVENTS];
  int           event_type_state [EVENTS];  // 0 window open, 1 paired, 2 missing, 3 lost in a reset
  logic [7:0]   event_type [EVENTS];
  logic [7:0]   event_sent [EVENTS];
  int           events = 0;

  // Bunch side
  int  bcid_model = 0;
  bit  bcid_known = 1'b0;
  int  window_model = 400;
  int  open_event [$];
  int  open_at [$];
  int  strays_model = 0;

  // Link side
  logic [7:0]  ecr_model = '0;
  logic [23:0] l1id_model = '0;
  logic [31:0] orbit_model = '0;
  bit          missed_model = 1'b1;
  bit          running = 1'b0;
  bit          waiting = 1'b0;
  int          discarded_model = 0;

  // Accepts expected at the link side, in order
  int live [$];
  int broadcast_index = 0;
  int pop_index = 0;

  task automatic model_crossing(bit active, bit accept_in, bit ecr_in, bit bcr_in, bit strobe_in,
                                logic [7:0] type_in, logic [7:0] sent_in);
    int bcid_now, event_index;

    // Clear the bunch side while it is in reset
    if (!active) begin
      foreach (open_event[i]) event_type_state[open_event[i]] = 3;
      open_event.delete();
      open_at.delete();
      bcid_known = 1'b0;
      return;
    end

    bcid_now = bcr_in ? 0 : bcid_model;
    bcid_model = (bcid_now + 1) % 4096;
    if (bcr_in) bcid_known = 1'b1;

    // Close every window that has run out
    while (open_at.size() > 0 && xing > open_at[0] + window_model) begin
      event_type_state[open_event[0]] = 2;
      event_type[open_event[0]] = '0;
      void'(open_event.pop_front());
      void'(open_at.pop_front());
    end

    // Pair a strobe with the oldest open accept
    if (strobe_in) begin
      if (open_at.size() > 0) begin
        event_type_state[open_event[0]] = 1;
        event_type[open_event[0]] = type_in;
        void'(open_event.pop_front());
        void'(open_at.pop_front());
      end else begin
        strays_model++;
      end
    end

    // Apply BCR, ECR and the accept in that order
    if (bcr_in) orbit_model++;
    if (ecr_in) begin
      ecr_model++;
      l1id_model = '0;
      orbit_model = '0;
      if (waiting) begin
        running = 1'b1;
        waiting = 1'b0;
      end else if (running) begin
        missed_model = 1'b0;
      end
    end

    if (accept_in && open_at.size() < OPEN_DEPTH) begin
      event_index = events++;
      event_ecr[event_index] = ecr_model;
      event_l1id[event_index] = l1id_model;
      event_bcid[event_index] = 12'(bcid_now);
      event_orbit[event_index] = orbit_model;
      event_missed[event_index] = missed_model;
      event_bcid_known[event_index] = bcid_known;
      event_type_state[event_index] = 0;
      event_sent[event_index] = sent_in;
      open_event.push_back(event_index);
      open_at.push_back(xing);
      if (running) begin
        live.push_back(event_index);
        l1id_model++;
      end else begin
        discarded_model++;
      end
    end
  endtask

  // Stop expecting accepts, as every hold condition does
  task automatic model_hold();
    running = 1'b0;
    waiting = 1'b0;
    missed_model = 1'b1;
  endtask

  task automatic model_link_reset();
    model_hold();
    ecr_model = '0;
    l1id_model = '0;
    orbit_model = '0;
  endtask

  // ==========================================================================
  // Crossing driver

  bit bunch_was_reset = 1'b1;
  bit link_was_reset = 1'b1;
  bit access_after_bunch_reset = 1'b0;
  bit access_after_link_reset = 1'b0;
  int access_at = -1;

  task automatic run(int crossings);
    repeat (crossings) begin
      int         slot = xing % PLAN;
      logic [7:0] sent = plan_sent[slot];

      l1a = plan_l1a[slot];
      ecr = plan_ecr[slot];
      bcr = plan_bcr[slot];
      ttype_stb = plan_stb[slot];
      ttype = plan_stb[slot] ? plan_type[slot] : 8'h00;

      // Put an accept in the first crossing after a reset ends
      if ((access_after_bunch_reset && bunch_was_reset && !bunch_rst)
          || (access_after_link_reset && link_was_reset && !rst)) begin
        l1a = 1'b1;
        sent = 8'hA5;
        access_at = xing;
        access_after_bunch_reset = 1'b0;
        access_after_link_reset = 1'b0;
        plan_strobe(xing + 60, 8'hA5);
      end

      model_crossing(!bunch_rst, l1a, ecr, bcr, ttype_stb, ttype, sent);
      bunch_was_reset = bunch_rst;
      link_was_reset = rst;

      {plan_l1a[slot], plan_ecr[slot], plan_bcr[slot], plan_stb[slot]} = '0;
      @(posedge bunch_clk);
      #1;
      xing++;
    end
    {l1a, ecr, bcr, ttype_stb} = '0;
  endtask

  // ==========================================================================
  // Link side monitor, acting as the router and the fragment builder

  bit         pop_enable = 1'b1;
  int         pop_chance = 60;
  bit         release_enable = 1'b1;
  int         release_chance = 60;
  int         release_index = 0;
  int         release_budget = -1;
  bit         resync_before = 1'b1;
  int         missing_popped = 0;
  int         popped_event [$];
  bit         ext_request = 1'b0;
  logic [31:0] ext_value = '0;
  bit         clear_request = 1'b0;
  bit         ext_after_link_reset = 1'b0;
  bit         rst_before = 1'b1;
  time        ext_written_at = 0;
  int         head_order_failures = 0;

  function automatic string describe(accept_desc_t desc);
    return $sformatf("ecr %0d l1id %0d bcid %0d orbit %0d missed %0d",
                     desc.ecr_count, desc.l1id, desc.bcid, desc.orbit, desc.ecr_missed);
  endfunction

  task automatic compare_desc(string where, accept_desc_t seen, int event_index);
    accept_desc_t want;
    want.ecr_count = event_ecr[event_index];
    want.l1id = event_l1id[event_index];
    want.bcid = event_bcid[event_index];
    want.orbit = event_orbit[event_index];
    want.ecr_missed = event_missed[event_index];
    if (!event_bcid_known[event_index]) want.bcid = seen.bcid;
    if (seen !== want)
      fail($sformatf("%s of accept %0d is %s, expected %s", where, event_index,
                     describe(seen), describe(want)));
  endtask

  always @(negedge clk) begin
    int event_index;

    // Check every accept broadcast and the newest Level-1 ID that goes with it
    if (accept_strobe) begin
      if (broadcast_index >= live.size())
        fail($sformatf("accept broadcast with no accept expected (%s)", describe(accept_desc)));
      else
        compare_desc("broadcast", accept_desc, live[broadcast_index]);
      if (newest_l1id !== accept_desc.l1id)
        fail($sformatf("newest Level-1 ID %06h with the broadcast of %06h", newest_l1id,
                       accept_desc.l1id));
      broadcast_index++;
    end

    // Entering a hold drops every accept not yet broadcast and flushes both heads
    if (resync && !resync_before) begin
      while (live.size() > broadcast_index) void'(live.pop_back());
      if (broadcast_index > live.size()) broadcast_index = live.size();
      pop_index = broadcast_index;
      release_index = broadcast_index;
    end
    resync_before = resync;

    // Release the selectors' head as the router does
    event_pop = 1'b0;
    if (release_enable && release_budget != 0 && event_valid && pick(0, 99) < release_chance) begin
      event_pop = 1'b1;
      if (release_budget > 0) release_budget--;
      if (release_index >= live.size())
        fail($sformatf("selectors' head released with no accept expected (%s)", describe(event_desc)));
      else
        compare_desc("selectors' head", event_desc, live[release_index]);
      release_index++;
    end

    // The builder's head must never show an accept that the router still holds
    if (queued_valid && pop_index >= release_index) begin
      head_order_failures++;
      fail($sformatf("builder's head offers accept %0d before the router released it", pop_index));
    end

    // Pop the descriptor and the type together
    queued_pop = 1'b0;
    type_pop = 1'b0;
    if (pop_enable && queued_valid && type_valid && pick(0, 99) < pop_chance) begin
      queued_pop = 1'b1;
      type_pop = 1'b1;
      if (pop_index >= live.size()) begin
        fail($sformatf("descriptor popped with no accept expected (%s)", describe(queued_desc)));
      end else begin
        event_index = live[pop_index];
        compare_desc("queued descriptor", queued_desc, event_index);
        if (event_type_state[event_index] == 0 || event_type_state[event_index] == 3)
          fail($sformatf("type entry of accept %0d popped before its strobe or window end (entry %02h missing %0d, type sent %02h)",
                         event_index, type_entry.ttype, type_entry.missing, event_sent[event_index]));
        else if (type_entry.missing !== (event_type_state[event_index] == 2)
                 || type_entry.ttype !== event_type[event_index])
          fail($sformatf("type entry of accept %0d is %02h missing %0d, expected %02h missing %0d",
                         event_index, type_entry.ttype, type_entry.missing, event_type[event_index],
                         event_type_state[event_index] == 2));
        popped_event.push_back(event_index);
      end
      if (type_entry.missing) missing_popped++;
      pop_index++;
    end

    // Host writes and counter clears
    ext_l1id_write = 1'b0;
    counters_clear = 1'b0;
    if (ext_request || (ext_after_link_reset && rst_before && !rst)) begin
      ext_l1id_write = 1'b1;
      ext_l1id_data = ext_value;
      ext_request = 1'b0;
      ext_after_link_reset = 1'b0;
      ext_written_at = $time;
    end
    if (clear_request) begin
      counters_clear = 1'b1;
      clear_request = 1'b0;
    end
    rst_before = rst;
  end

  // BUSY must stay asserted while a hold is checked
  bit busy_hold_check = 1'b0;
  bit busy_low_check = 1'b0;
  int busy_link_count = 0;
  bit busy_counting = 1'b0;

  always @(negedge bunch_clk) begin
    if (busy_hold_check && busy_pin !== 1'b1) begin
      fail("BUSY fell during a hold");
      busy_hold_check = 1'b0;
    end
    if (busy_low_check && busy_pin !== 1'b0) begin
      fail("BUSY rose");
      busy_low_check = 1'b0;
    end
  end

  always @(posedge clk)
    if (busy_counting && busy_pin) busy_link_count++;

  // ==========================================================================
  // Test steps

  task automatic begin_test(string name);
    test_name = name;
    test_failures = 0;
    popped_event.delete();
    $display("tb_ttc_timing: test %s", name);
  endtask

  task automatic end_test();
    if (test_failures == 0) begin
      passed++;
      $display("tb_ttc_timing: pass %s", test_name);
    end else begin
      failed++;
      $display("tb_ttc_timing: FAIL %s, %0d checks failed", test_name, test_failures);
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  // Drain both heads and the type FIFO, and check that every accept got exactly one type entry
  task automatic drain();
    int waited = 0;
    pop_enable = 1'b1;
    pop_chance = 100;
    release_enable = 1'b1;
    release_chance = 100;
    run(window_model + 200);
    while ((event_valid || queued_valid || type_valid || pop_index < live.size()) && waited < 4000) begin
      run(1);
      waited++;
    end
    check(broadcast_index == live.size(),
          $sformatf("%0d accepts expected, %0d broadcast", live.size(), broadcast_index));
    check(release_index == live.size(),
          $sformatf("%0d accepts expected, %0d released from the selectors' head", live.size(),
                    release_index));
    check(pop_index == live.size(),
          $sformatf("%0d accepts expected, %0d popped with a type", live.size(), pop_index));
    check(!event_valid, "an accept is left at the selectors' head");
    check(!queued_valid, "a descriptor is left without a type entry");
    check(!type_valid, "a type entry is left without a descriptor");
  endtask

  task automatic set_window(int value);
    type_window = 12'(value);
    run(12);
    window_model = value;
  endtask

  task automatic wait_waiting(int limit);
    int waited = 0;
    while (!waiting_for_ecr && waited < limit) begin
      run(1);
      waited++;
    end
    check(waiting_for_ecr, $sformatf("not waiting for an ECR after %0d crossings", limit));
  endtask

  // Resume at an ECR after a BCR, and check that BUSY then falls
  task automatic resume();
    int waited = 0;
    wait_waiting(4000);
    waiting = 1'b1;
    plan_bcr[(xing + 1) % PLAN] = 1'b1;
    plan_ecr[(xing + 4) % PLAN] = 1'b1;
    run(6);
    busy_hold_check = 1'b0;
    while (busy_pin && waited < 60) begin
      run(1);
      waited++;
    end
    check(!busy_pin, "BUSY still asserted 60 crossings after the resuming ECR");
    check(!resync, "still in the hold after the resuming ECR");
  endtask

  task automatic traffic(int count, int spacing_low, int spacing_high, int latency_low,
                         int latency_high, int lose_index);
    int at = xing + 4;
    for (int index = 0; index < count; index++) begin
      plan_accept(at, pick(latency_low, latency_high), 8'(pick(1, 255)), index == lose_index);
      at += pick(spacing_low, spacing_high);
    end
  endtask

  // Counts of the event pulses: strobes discarded, types missing, accepts discarded, resyncs
  function automatic int counter_of(int which);
    return pulse_count[which];
  endfunction

  // ==========================================================================
  // Tests

  // Start the queue RAM from zero, as the block RAM is after configuration, so
  // that a scrub read of a word never written decodes cleanly
  task automatic clear_queue_ram();
    for (int address = 0; address < 512; address++) begin
      dut.queue_ram.backdoor_write(address, '0);
      @(posedge clk);
    end
  endtask

  task automatic test_start_up();
    begin_test("start_up");
    clear_queue_ram();
    bunch_request = 1'b1;
    link_request = 1'b1;
    #200;
    bunch_request = 1'b0;
    link_request = 1'b0;
    run(20);
    check(busy_pin === 1'b1, "BUSY not asserted out of reset");
    check(ecr_missed === 1'b1, "ECR-missed flag clear after the link reset");
    busy_hold_check = 1'b1;
    resume();
    check(ext_l1id_next === 32'h0100_0000,
          $sformatf("EXT_L1ID reads %08h after the first ECR, expected 01000000", ext_l1id_next));
    drain();
    end_test();
  endtask

  task automatic test_bcid();
    int start;
    begin_test("bcid_bcr");
    start = xing + 5;
    plan_bcr[start % PLAN] = 1'b1;
    plan_accept(start, 50, 8'h11, 1'b0);
    plan_accept(start + 1, 50, 8'h12, 1'b0);
    plan_accept(start + 777, 50, 8'h13, 1'b0);
    plan_accept(start + 4095, 50, 8'h14, 1'b0);
    plan_accept(start + 4096, 50, 8'h15, 1'b0);
    plan_accept(start + 4100, 50, 8'h16, 1'b0);
    run(4200);
    start = xing + 5;
    plan_bcr[start % PLAN] = 1'b1;
    plan_accept(start + 7, 50, 8'h17, 1'b0);
    plan_bcr[(start + 100) % PLAN] = 1'b1;
    plan_accept(start + 100, 50, 8'h18, 1'b0);
    run(200);
    drain();
    if (live.size() >= 8) begin
      check(event_bcid[live[live.size() - 8]] == 0, "bench: BCR crossing BCID");
      check(event_bcid[live[live.size() - 4]] == 0, "bench: wrap BCID");
    end
    end_test();
  endtask

  // Types 40 to 300 crossings late, in order, spaced or in bursts 5 crossings apart
  task automatic test_late_types();
    int missing_start = missing_popped;
    begin_test("late_types");
    traffic(60, 20, 400, 40, 300, -1);
    run(14000);
    drain();
    check(missing_popped == missing_start, $sformatf("%0d types missing", missing_popped - missing_start));
    foreach (popped_event[i])
      if (event_type[popped_event[i]] !== event_sent[popped_event[i]]) begin
        fail($sformatf("accept %0d paired with type %02h, sent %02h", popped_event[i],
                       event_type[popped_event[i]], event_sent[popped_event[i]]));
        break;
      end
    end_test();
  endtask

  task automatic test_bursts();
    int missing_start = missing_popped;
    begin_test("burst_types");
    for (int burst = 0; burst < 6; burst++) begin
      int at = xing + 4;
      for (int index = 0; index < 8; index++)
        plan_accept(at + 5 * index, pick(40, 300), 8'(pick(1, 255)), 1'b0);
      run(700);
    end
    drain();
    check(missing_popped == missing_start, $sformatf("%0d types missing", missing_popped - missing_start));
    foreach (popped_event[i])
      if (event_type[popped_event[i]] !== event_sent[popped_event[i]]) begin
        fail($sformatf("accept %0d paired with type %02h, sent %02h", popped_event[i],
                       event_type[popped_event[i]], event_sent[popped_event[i]]));
        break;
      end
    check(popped_event.size() == 48, $sformatf("%0d of 48 accepts popped", popped_event.size()));
    end_test();
  endtask

  // One strobe lost, latency 100 to 120, spacing at least 130
  task automatic lost_type(int window, output int wrong, output int missing_seen,
                           output int lost_event);
    int first = events;
    int missing_start = missing_popped;
    set_window(window);
    traffic(20, 130, 160, 100, 120, 7);
    run(3600);
    drain();
    set_window(400);
    lost_event = first + 7;
    wrong = 0;
    foreach (popped_event[i])
      if (popped_event[i] != lost_event && event_type[popped_event[i]] !== event_sent[popped_event[i]])
        wrong++;
    missing_seen = missing_popped - missing_start;
  endtask

  task automatic test_lost_type_rule();
    int wrong, missing_seen, lost_event;
    begin_test("lost_type_window_125");
    lost_type(125, wrong, missing_seen, lost_event);
    check(wrong == 0, $sformatf("%0d other accepts carry another accept's type", wrong));
    check(missing_seen == 1, $sformatf("%0d type entries missing, expected 1", missing_seen));
    check(event_type_state[lost_event] == 2 && event_type[lost_event] == 0,
          "the accept whose strobe was lost has no missing entry with type 0");
    end_test();
  endtask

  task automatic test_lost_type_default();
    int wrong, missing_seen, lost_event;
    begin_test("lost_type_window_400");
    lost_type(400, wrong, missing_seen, lost_event);
    $display("tb_ttc_timing: note with TYPE_WINDOW 400 a lost strobe gave %0d later accepts the next accept's type and %0d missing entries",
             wrong, missing_seen);
    end_test();
  endtask

  task automatic test_late_type();
    int strays = counter_of(0), missing = counter_of(1), start;
    begin_test("type_after_window");
    start = xing + 5;
    plan_accept(start, 401, 8'h21, 1'b0);
    plan_accept(start + 1000, 400, 8'h22, 1'b0);
    run(1600);
    drain();
    check(counter_of(0) - strays == 1,
          $sformatf("strobes_discarded rose by %0d, expected 1", counter_of(0) - strays));
    check(counter_of(1) - missing == 1,
          $sformatf("types_missing rose by %0d, expected 1", counter_of(1) - missing));
    if (popped_event.size() == 2) begin
      check(event_type_state[popped_event[0]] == 2, "bench: strobe 401 late not missing");
      check(event_type[popped_event[1]] == 8'h22, "bench: strobe at the window end not paired");
    end else begin
      fail($sformatf("%0d accepts popped, expected 2", popped_event.size()));
    end
    end_test();
  endtask

  task automatic test_stray();
    int strays = counter_of(0), start;
    begin_test("stray_strobe");
    start = xing + 5;
    plan_strobe(start, 8'h31);
    plan_accept(start + 20, 60, 8'h32, 1'b0);
    run(300);
    drain();
    check(counter_of(0) - strays == 1,
          $sformatf("strobes_discarded rose by %0d, expected 1", counter_of(0) - strays));
    check(popped_event.size() == 1 && event_type[popped_event[0]] == 8'h32,
          "the accept after the stray strobe did not get its own type");
    end_test();
  endtask

  task automatic test_ext_l1id();
    begin_test("ext_l1id_write");
    ext_value = 32'h2900_1234;
    ext_request = 1'b1;
    run(4);
    ecr_model = 8'h29;
    l1id_model = 24'h001234;
    missed_model = 1'b0;
    check(ext_l1id_next === 32'h2900_1234, $sformatf("EXT_L1ID reads %08h", ext_l1id_next));
    check(ecr_missed === 1'b0, "ECR-missed flag not cleared by the write");
    traffic(5, 30, 60, 40, 60, -1);
    run(400);
    drain();
    check(ext_l1id_next === 32'h2900_1239, $sformatf("EXT_L1ID reads %08h after 5 accepts",
                                                      ext_l1id_next));
    end_test();
  endtask

  task automatic test_ecr();
    int start;
    begin_test("ecr");
    start = xing + 5;
    plan_accept(start, 50, 8'h41, 1'b0);
    plan_accept(start + 30, 50, 8'h42, 1'b0);
    plan_bcr[(start + 40) % PLAN] = 1'b1;
    plan_ecr[(start + 60) % PLAN] = 1'b1;
    plan_accept(start + 60, 50, 8'h43, 1'b0);
    plan_accept(start + 90, 50, 8'h44, 1'b0);
    plan_ecr[(start + 200) % PLAN] = 1'b1;
    plan_accept(start + 230, 50, 8'h45, 1'b0);
    run(400);
    drain();
    if (popped_event.size() == 5) begin
      check(event_l1id[popped_event[2]] == 0 && event_ecr[popped_event[2]] == 8'h2A,
            "bench: accept in the ECR crossing");
    end
    check(ext_l1id_next === 32'h2B00_0001, $sformatf("EXT_L1ID reads %08h, expected 2B000001",
                                                      ext_l1id_next));
    end_test();
  endtask

  task automatic test_busy_levels();
    begin_test("busy_levels");
    run(20);
    check(busy_pin === 1'b0, "BUSY asserted with no source");
    for (int source = 0; source <= 18; source++) begin
      if (source < 18) busy_levels = 18'(1) << source;
      else busy_force = 1'b1;
      run(8);
      check(busy_pin === 1'b1, $sformatf("BUSY not asserted by source %0d", source));
      busy_levels = '0;
      busy_force = 1'b0;
      run(8);
      check(busy_pin === 1'b0, $sformatf("BUSY still asserted after source %0d", source));
    end
    end_test();
  endtask

  task automatic test_busy_open();
    int start;
    begin_test("busy_open_accepts");
    start = xing + 5;
    for (int index = 0; index < 12; index++) plan_accept(start + 3 * index, 300, 8'(index + 1), 1'b0);
    run(start - xing + 3 * 10 + 3);
    check(busy_pin === 1'b0, "BUSY asserted with 11 open accepts");
    run(5);
    check(busy_pin === 1'b1, "BUSY not asserted with 12 open accepts");
    run(320);
    check(busy_pin === 1'b0, "BUSY still asserted after the types arrived");
    drain();
    end_test();
  endtask

  task automatic test_busy_queue();
    int first_busy = -1;
    begin_test("busy_descriptor_queue");
    pop_enable = 1'b0;
    traffic(390, 4, 4, 40, 40, -1);
    for (int step = 0; step < 390 * 4 + 100; step++) begin
      run(1);
      if (busy_pin && first_busy < 0) first_busy = broadcast_index - pop_index;
    end
    check(first_busy >= 384 && first_busy <= 386,
          $sformatf("BUSY first seen with %0d descriptors queued, expected 384 to 386", first_busy));
    drain();
    check(!busy_pin, "BUSY still asserted after the queue drained");
    end_test();
  endtask

  task automatic test_busy_counter();
    begin_test("busy_counter");
    run(20);
    clear_request = 1'b1;
    run(2);
    busy_link_count = 0;
    busy_counting = 1'b1;
    run(200);
    check(busy_cycles == 0, $sformatf("busy_cycles is %0d with BUSY low", busy_cycles));
    busy_force = 1'b1;
    run(300);
    busy_force = 1'b0;
    run(40);
    busy_counting = 1'b0;
    check(busy_link_count > 500, $sformatf("bench saw BUSY for only %0d link cycles", busy_link_count));
    check(int'(busy_cycles) >= busy_link_count - 2 && int'(busy_cycles) <= busy_link_count + 2,
          $sformatf("busy_cycles is %0d, BUSY seen for %0d link cycles", busy_cycles, busy_link_count));
    end_test();
  endtask

  // DR-04, a lane lost for good never holds BUSY
  task automatic test_lane_state();
    int first = live.size();
    begin_test("lane_state_not_busy");
    run(10);
    busy_low_check = 1'b1;
    traffic(30, 50, 50, 40, 60, -1);
    run(500);
    links_aligned = 1'b0;
    run(500);
    lane_pll_locked = 2'b10;
    run(600);
    check(!resync, "lane state alone started a hold");
    busy_low_check = 1'b0;
    drain();
    check(live.size() - first == 30, $sformatf("%0d of 30 accepts taken", live.size() - first));
    links_aligned = 1'b1;
    lane_pll_locked = 2'b11;
    run(10);
    end_test();
  endtask

  // SR-03, a bunch-domain reset alone in mid-traffic
  task automatic test_bunch_reset();
    int resync_count = counter_of(3), discarded = counter_of(2), pending, after_first;
    logic [7:0] ecr_before;
    begin_test("bunch_reset_alone");
    traffic(60, 20, 20, 40, 80, -1);
    run(600);
    pop_enable = 1'b0;
    run(150);
    release_enable = 1'b0;
    run(150);
    pending = broadcast_index - pop_index;
    check(queued_valid && event_valid && pending > 0, "no descriptor pending when the reset came");
    ecr_before = ecr_model;
    model_hold();
    busy_hold_check = 1'b1;
    access_after_bunch_reset = 1'b1;
    access_at = -1;
    bunch_request = 1'b1;
    run(3);
    bunch_request = 1'b0;
    after_first = xing;
    run(300);
    check(access_at >= 0, "no accept in the first crossing after the reset");
    check(!queued_valid && !event_valid, "pending descriptors still offered after the reset");
    pop_enable = 1'b1;
    release_enable = 1'b1;
    run(500);
    check(resync && busy_pin, "not holding ahead of the ECR");
    check(counter_of(2) - discarded >= 1, "the accept after the reset was not counted as discarded");
    $display("tb_ttc_timing: note %0d descriptors were pending at the reset, accept %0d crossings after reset release at crossing %0d",
             pending, access_at - after_first, access_at);
    resume();
    traffic(20, 30, 60, 40, 80, -1);
    run(1500);
    drain();
    check(counter_of(3) - resync_count == 1,
          $sformatf("resyncs rose by %0d, expected 1", counter_of(3) - resync_count));
    check(ecr_model == ecr_before + 8'd1, "bench: ECR count");
    end_test();
  endtask

  // The same for the link domain
  task automatic test_link_reset();
    int pending;
    begin_test("link_reset_alone");
    traffic(60, 20, 20, 40, 80, -1);
    run(600);
    pop_enable = 1'b0;
    run(150);
    release_enable = 1'b0;
    run(150);
    pending = broadcast_index - pop_index;
    check(queued_valid && event_valid && pending > 0, "no descriptor pending when the reset came");
    model_link_reset();
    popped_event.delete();
    access_after_link_reset = 1'b1;
    ext_after_link_reset = 1'b1;
    ext_value = 32'h3F00_0000;
    access_at = -1;
    ext_written_at = 0;
    link_request = 1'b1;
    run(2);
    check(busy_pin === 1'b1, "BUSY not asserted 2 crossings into the link reset");
    busy_hold_check = 1'b1;
    link_request = 1'b0;
    run(300);
    check(access_at >= 0, "no accept in the first crossing after the reset");
    check(ext_written_at > 0, "no EXT_L1ID write in the first cycle after the reset");
    ecr_model = 8'h3F;
    l1id_model = '0;
    missed_model = 1'b0;
    check(ext_l1id_next === 32'h3F00_0000,
          $sformatf("EXT_L1ID written in the first cycle reads back %08h", ext_l1id_next));
    check(!queued_valid && !event_valid, "pending descriptors still offered after the reset");
    pop_enable = 1'b1;
    release_enable = 1'b1;
    run(500);
    check(resync && busy_pin, "not holding ahead of the ECR");
    resume();
    traffic(20, 30, 60, 40, 80, -1);
    run(1500);
    drain();
    if (popped_event.size() > 0)
      check(event_ecr[popped_event[0]] == 8'h40 && event_l1id[popped_event[0]] == 0,
            "bench: first accept after the link reset");
    end_test();
  endtask

  // Reset both domains and resume, so that a test starts clean
  task automatic restart();
    busy_hold_check = 1'b0;
    busy_low_check = 1'b0;
    model_link_reset();
    bunch_request = 1'b1;
    link_request = 1'b1;
    run(5);
    bunch_request = 1'b0;
    link_request = 1'b0;
    run(20);
    while (live.size() > broadcast_index) void'(live.pop_back());
    broadcast_index = live.size();
    pop_index = live.size();
    release_index = live.size();
    resume();
  endtask

  // SR-05 and DR-05, clock loss with the ECR 2 ms after realignment
  task automatic clock_loss(bit lanes_return, output time locked_at);
    model_hold();
    busy_hold_check = 1'b1;
    bunch_clock_good = 1'b0;
    lane_pll_locked = 2'b00;
    links_aligned = 1'b0;
    bunch_request = 1'b1;
    run(70);
    bunch_request = 1'b0;
    run(800);
    check(ecr_missed === 1'b1, "ECR-missed flag clear during the clock loss");
    bunch_clock_good = 1'b1;
    bunch_request = 1'b1;
    run(70);
    bunch_request = 1'b0;
    run(400);
    lane_pll_locked = 2'b11;
    locked_at = $time;
    run(40);
    if (lanes_return) begin
      // ECRs are counted in every state
      plan_ecr[(xing + 5) % PLAN] = 1'b1;
      run(400);
      check(ext_l1id_next[31:24] === ecr_model,
            $sformatf("ECR during realignment not counted (count %0d, expected %0d)",
                      ext_l1id_next[31:24], ecr_model));
      check(!waiting_for_ecr, "waiting for an ECR ahead of the lane alignment");
      links_aligned = 1'b1;
      run(20);
    end
  endtask

  task automatic test_clock_loss();
    int resync_count, first, gap_accepts;
    time locked_at;
    logic [7:0] ecr_before;
    begin_test("clock_loss_ecr_after_2ms");
    restart();
    resync_count = counter_of(3);
    traffic(20, 30, 60, 40, 80, -1);
    run(500);
    clock_loss(1'b1, locked_at);
    check(waiting_for_ecr === 1'b1, "not waiting for an ECR after realignment");
    first = events;
    traffic(200, 401, 401, 40, 300, -1);
    run(200 * 401 + 400);
    gap_accepts = events - first;
    check(gap_accepts == 200, $sformatf("bench: %0d accepts in the gap", gap_accepts));
    check(waiting_for_ecr === 1'b1 && busy_pin === 1'b1, "not holding at the end of the 2 ms gap");
    check(ecr_missed === 1'b1, "ECR-missed flag clear missing_start the resuming ECR");
    ecr_before = ecr_model;
    resume();
    check(ecr_missed === 1'b1, "ECR-missed flag cleared by the resuming ECR");
    first = live.size();
    traffic(5, 30, 60, 40, 80, -1);
    run(400);
    plan_ecr[(xing + 5) % PLAN] = 1'b1;
    run(30);
    check(ecr_missed === 1'b0, "ECR-missed flag still set after the next ECR");
    traffic(5, 30, 60, 40, 80, -1);
    run(400);
    drain();
    check(live.size() - first == 10, $sformatf("%0d of 10 accepts after the resume taken",
                                               live.size() - first));
    if (live.size() - first == 10) begin
      check(event_missed[live[first]] && event_missed[live[first + 4]],
            "bench: accepts missing_start the next ECR carry the ECR-missed bit");
      check(!event_missed[live[first + 5]], "bench: ECR-missed bit after the next ECR");
      check(event_ecr[live[first]] == ecr_before + 8'd1 && event_l1id[live[first]] == 0,
            "bench: first accept after the resume");
    end
    check(counter_of(3) - resync_count == 1,
          $sformatf("resyncs rose by %0d, expected 1", counter_of(3) - resync_count));
    end_test();
  endtask

  // DR-04, a clock loss with a lane that never realigns resumes after the timeout
  task automatic test_realign_timeout();
    time locked_at, waited_at;
    real microseconds;
    begin_test("realign_timeout");
    restart();
    realign_timeout = 16'd30;
    clock_loss(1'b0, locked_at);
    while (!waiting_for_ecr && $time - locked_at < 40us) run(1);
    waited_at = $time;
    microseconds = real'(waited_at - locked_at) / 1000.0;
    $display("tb_ttc_timing: note waiting for ECR %.2f us after the lane PLLs locked", microseconds);
    check(waiting_for_ecr, "not waiting for an ECR 40 us after the lane PLLs locked");
    check(microseconds >= 29.0 && microseconds <= 31.5,
          $sformatf("realignment timeout of 30 us took %.2f us", microseconds));
    resume();
    busy_low_check = 1'b1;
    traffic(10, 30, 60, 40, 80, -1);
    run(700);
    busy_low_check = 1'b0;
    drain();
    links_aligned = 1'b1;
    realign_timeout = 16'd4096;
    end_test();
  endtask


  // A single upset in the L1A FIFO head while it waits behind a full descriptor queue
  int singles_seen = 0;
  int doubles_seen = 0;

  always @(posedge clk) begin
    if (ram_single) singles_seen++;
    if (ram_double) doubles_seen++;
  end

  // Wait for a new accept at the head, one that the Level-1 ID has moved past
  task automatic wait_head_held(int limit, logic [31:0] previous);
    int waited = 0;
    while (!(dut.queue_full && dut.l1a_rvalid && dut.l1a_rdata.accept && ext_l1id_next !== previous)
           && waited < limit) begin
      run(1);
      waited++;
    end
  endtask

  task automatic test_head_upset();
    localparam int WORD_BITS = 22;
    localparam int DATA_BITS = 16;
    int          singles, doubles, flipped = 0;
    logic [31:0] held_at = 'x;
    begin_test("l1a_head_upset");
    restart();
    singles = singles_seen;
    doubles = doubles_seen;
    pop_enable = 1'b0;
    traffic(508 + 3 * (WORD_BITS + DATA_BITS), 4, 4, 40, 40, -1);

    // Flip each bit of the held codeword, then each bit of the decode register
    for (int position = 0; position < WORD_BITS + DATA_BITS; position++) begin
      wait_head_held(3000, held_at);
      if (!(dut.queue_full && dut.l1a_rvalid)) begin
        fail($sformatf("no accept held at the L1A head for bit %0d", position));
        break;
      end
      held_at = ext_l1id_next;
      #2;
      if (position < WORD_BITS) begin
        dut.l1a_fifo.u_ram.word_q[position] = ~dut.l1a_fifo.u_ram.word_q[position];
        flipped++;
      end else begin
        dut.l1a_fifo.u_ram.result_data[position - WORD_BITS] =
          ~dut.l1a_fifo.u_ram.result_data[position - WORD_BITS];
      end
      run(2);
      pop_enable = 1'b1;
      pop_chance = 100;
      run(1);
      pop_enable = 1'b0;
      run(2);
    end
    $display("tb_ttc_timing: note flipped %0d codeword and %0d decode register bits at the L1A head, %0d singles and %0d doubles reported",
             flipped, DATA_BITS, singles_seen - singles, doubles_seen - doubles);

    drain();
    check(singles_seen - singles == flipped,
          $sformatf("%0d single errors reported for %0d upsets", singles_seen - singles, flipped));
    check(doubles_seen == doubles, "a double error reported");
    check(ext_l1id_next === {ecr_model, l1id_model},
          $sformatf("EXT_L1ID reads %08h, expected %02h%06h", ext_l1id_next, ecr_model, l1id_model));
    end_test();
  endtask

  // The builder's head never passes the selectors' head, and the fill counts from it
  task automatic test_two_heads();
    int held_back, first_busy = -1;
    begin_test("two_heads");
    restart();
`ifdef VERILATOR
    if (break_check == "order") force dut.build_issue_d = 1'b1;
`endif
    release_enable = 1'b0;
    traffic(20, 30, 40, 40, 80, -1);
    run(1500);
    check(event_valid, "no accept at the selectors' head");
    check(!queued_valid, "the builder's head shows an accept that the router holds");
    held_back = broadcast_index - release_index;
    check(held_back == 20, $sformatf("%0d of 20 accepts held at the selectors' head", held_back));
    release_budget = 5;
    release_enable = 1'b1;
    release_chance = 100;
    run(100);
    check(release_budget == 0, "the router could not release 5 accepts");
    release_budget = -1;
    release_enable = 1'b0;
    check(pop_index == release_index && release_index - (broadcast_index - 20) == 5,
          $sformatf("builder popped %0d accepts after the router released %0d", pop_index,
                    release_index));
    check(!queued_valid, "the builder's head passed the selectors' head");
    drain();

    // Hold both heads and find the busy level from the builder's count
    release_enable = 1'b0;
    traffic(390, 4, 4, 40, 40, -1);
    for (int step = 0; step < 390 * 4 + 100; step++) begin
      run(1);
      if (busy_pin && first_busy < 0) first_busy = broadcast_index - pop_index;
    end
    check(first_busy >= 384 && first_busy <= 386,
          $sformatf("BUSY first seen with %0d accepts held by the router, expected 384 to 386",
                    first_busy));
    drain();
    check(head_order_failures == 0, "the builder's head passed the selectors' head");
`ifdef VERILATOR
    release dut.build_issue_d;
`endif
    end_test();
  endtask

  // The newest Level-1 ID stays at the last accept across an ECR, and follows a write
  task automatic test_newest();
    int start;
    logic [23:0] last;
    begin_test("newest_l1id");
`ifdef VERILATOR
    if (break_check == "newest") force dut.restart = 1'b0;
`endif
    start = xing + 5;
    plan_accept(start, 50, 8'h51, 1'b0);
    plan_accept(start + 30, 50, 8'h52, 1'b0);
    run(200);
    last = event_l1id[live[live.size() - 1]];
    check(newest_l1id === last, $sformatf("newest Level-1 ID %06h, expected %06h", newest_l1id, last));
    plan_ecr[(xing + 5) % PLAN] = 1'b1;
    run(100);
    check(newest_l1id === last,
          $sformatf("newest Level-1 ID %06h after an ECR without accept, expected %06h", newest_l1id, last));
    check(ext_l1id_next[23:0] === 24'd0, "next Level-1 ID is not 0 after the ECR");
    plan_accept(xing + 5, 50, 8'h53, 1'b0);
    run(200);
    check(newest_l1id === 24'd0, $sformatf("newest Level-1 ID %06h after the first accept of the ECR",
                                           newest_l1id));
    ext_value = {ecr_model, 24'h000100};
    ext_request = 1'b1;
    run(4);
    l1id_model = 24'h000100;
    missed_model = 1'b0;
    check(newest_l1id === 24'h000100, $sformatf("newest Level-1 ID %06h after EXT_L1ID 0x100", newest_l1id));
    check(ext_l1id_next[23:0] === 24'h000100, "next Level-1 ID after EXT_L1ID 0x100");
`ifdef VERILATOR
    release dut.restart;
`endif
    drain();
    end_test();
  endtask

  // Scrub ticks and head reloads from the queue RAM
  localparam int QUEUE_WORD_BITS = 85;

  bit       scrub_running = 1'b0;
  bit [8:0] scrub_stop = '0;
  int       scrub_phase = 0;

  // Tick every 16 cycles, at most once per step, until the scrub reaches the stop address
  always @(posedge clk) begin
    scrub_tick <= 1'b0;
    scrub_phase <= (scrub_phase + 1) % 16;
    if (scrub_running && scrub_phase == 0 && dut.scrub_address != scrub_stop && !dut.scrub_pending)
      scrub_tick <= 1'b1;
  end

  task automatic test_head_reload();
    accept_desc_t select_want, build_want;
    int           singles, doubles;
    begin_test("head_reload");
    restart();
    release_enable = 1'b0;
    pop_enable = 1'b0;
    traffic(4, 30, 40, 40, 80, -1);
    run(600);
    release_budget = 1;
    release_enable = 1'b1;
    release_chance = 100;
    run(20);
    release_enable = 1'b0;
    release_budget = -1;
    check(event_valid && queued_valid, "both heads not loaded");
    select_want = event_desc;
    build_want = queued_desc;
    singles = singles_seen;
    doubles = doubles_seen;

    // Flip every bit of both head registers in turn
`ifdef VERILATOR
    if (break_check == "reload") force dut.select_return = 1'b0;
`endif
    for (int position = 0; position < $bits(accept_desc_t); position++) begin
      dut.event_desc[position] = ~dut.event_desc[position];
      dut.queued_desc[position] = ~dut.queued_desc[position];
      run(3);
      if (event_desc !== select_want || queued_desc !== build_want) begin
        fail($sformatf("bit %0d of a head register not restored within 3 crossings", position));
        break;
      end
    end
`ifdef VERILATOR
    release dut.select_return;
`endif
    check(singles_seen == singles && doubles_seen == doubles, "a head reload reported a RAM error");
`ifdef VERILATOR
    if (break_check == "once") force dut.select_first = dut.select_return;
`endif

    // One single error in a waiting entry is reported once by each head
    dut.queue_ram.backdoor_flip(int'(dut.select_read[8:0]) + 1, 30);
    run(2);
    drain();
    check(singles_seen - singles == 2,
          $sformatf("%0d single errors reported for one word read by two heads", singles_seen - singles));
`ifdef VERILATOR
    release dut.select_first;
`endif
    end_test();
  endtask

  task automatic test_queue_scrub();
    int          singles, doubles, address;
    logic [QUEUE_WORD_BITS-1:0] original;
    begin_test("queue_scrub");

    // Sweep the whole RAM once, which also repairs the word left by the test before
    scrub_stop = dut.scrub_address - 9'd1;
    scrub_running = 1'b1;
    for (int waited = 0; waited < 20000; waited++) begin
      if (dut.scrub_address == scrub_stop && !dut.scrub_pending) break;
      run(1);
    end
    scrub_running = 1'b0;
    run(4);

    singles = singles_seen;
    doubles = doubles_seen;
    address = (int'(dut.queue_write[8:0]) + 100) % 512;
    original = dut.queue_ram.backdoor_read(address);
    dut.queue_ram.backdoor_flip(address, 12);
    run(1);
    dut.queue_ram.backdoor_flip((address + 1) % 512, 3);
    run(1);
    dut.queue_ram.backdoor_flip((address + 1) % 512, 70);
    run(2);
`ifdef VERILATOR
    if (break_check == "scrub") force dut.queue_ram.scrub_req = 1'b0;
`endif
    scrub_stop = 9'((address + 2) % 512);
    scrub_running = 1'b1;
    traffic(40, 30, 60, 40, 80, -1);
    for (int waited = 0; waited < 20000; waited++) begin
      if (dut.scrub_address == scrub_stop && !dut.scrub_pending) break;
      run(1);
    end
    run(4);
    scrub_running = 1'b0;
`ifdef VERILATOR
    release dut.queue_ram.scrub_req;
`endif
    check(dut.queue_ram.backdoor_read(address) === original, "the scrub did not write the corrected word back");
    check(singles_seen - singles == 1, $sformatf("%0d corrected words counted by the scrub, expected 1",
                                                 singles_seen - singles));
    check(doubles_seen - doubles == 1, $sformatf("%0d uncorrectable words counted by the scrub, expected 1",
                                                 doubles_seen - doubles));
    drain();
    end_test();
  endtask

  // ==========================================================================

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("tb_ttc_timing: seed %0d", seed);
    if ($value$plusargs("break=%s", break_check))
      $display("tb_ttc_timing: note the unit is broken on purpose (%s), checks must fail", break_check);
    test_start_up();
    test_bcid();
    test_late_types();
    test_bursts();
    test_lost_type_rule();
    test_lost_type_default();
    test_late_type();
    test_stray();
    test_ext_l1id();
    test_ecr();
    test_busy_levels();
    test_busy_open();
    test_busy_queue();
    test_busy_counter();
    test_lane_state();
    test_bunch_reset();
    test_link_reset();
    test_clock_loss();
    test_realign_timeout();
    test_head_upset();
    test_two_heads();
    test_newest();
    test_head_reload();
    test_queue_scrub();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #30ms;
    $display("tb_ttc_timing: FAIL time-out in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
