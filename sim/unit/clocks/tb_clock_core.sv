// Clock core testbench

/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
module tb_clock_core;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime BUNCH_PERIOD = 1000.0 / 40.08;
  localparam realtime BUNCH_HALF = BUNCH_PERIOD / 2.0;
  localparam realtime TOLERANCE = 0.5;
  localparam realtime LINK_PERIOD = 1000.0 / 72.144;
  localparam realtime SRAM_PERIOD = 1000.0 / 100.2;
  localparam realtime SLEW_STEP = 0.020;

  // Loss and switch times in osc cycles after the last TTC_CLK edge
  localparam real FLAG_FIRST = 13.0;
  localparam real FLAG_LAST = 15.0;
  localparam real SWITCH_CYCLES = 76.0;
  localparam realtime SWITCH_LIMIT = 10000.0;

  // Clock sources
  logic    ttc_pad = 1'b0;
  logic    osc_pad = 1'b0;
  logic    ttc_running = 1'b1;
  logic    rst_req = 1'b1;
  realtime ttc_period = BUNCH_PERIOD;
  realtime osc_period = BUNCH_PERIOD * 1.00008;
  realtime ttc_jitter = 0.0;
  realtime ttc_shift = 0.0;
  realtime ttc_next = BUNCH_HALF;
  realtime osc_next = 3.1 + BUNCH_HALF;

  // Drive TTC_CLK with its rising edges alternately early and late by ttc_jitter
  initial begin
    realtime step;
    bit      late;

    late = 1'b0;
    forever begin
      #(ttc_next + (late ? ttc_jitter : -ttc_jitter) - $realtime);
      if (ttc_running) ttc_pad = 1'b1;
      late = !late;
      #(ttc_next + ttc_period / 2.0 - $realtime);
      if (ttc_running) ttc_pad = 1'b0;

      // Take a pending phase shift at most SLEW_STEP a period
      step = ttc_shift > SLEW_STEP ? SLEW_STEP : ttc_shift < -SLEW_STEP ? -SLEW_STEP : ttc_shift;
      ttc_shift -= step;
      ttc_next += ttc_period + step;
    end
  end

  // Drive OSC_CLK
  initial begin
    forever begin
      #(osc_next - $realtime) osc_pad = 1'b1;
      #(osc_next + osc_period / 2.0 - $realtime) osc_pad = 1'b0;
      osc_next += osc_period;
    end
  end

  // Unit under test
  logic       bunch_ref, osc_clk, osc_rst, bunch_clk, bunch_rst_req;
  logic [2:0] osc_rst_tmr;
  logic       link_clk, link_lock, sram_clk, sram_lock, clock_lost, on_osc, switch_forced;

  clock_core dut (
    .ttc_clk_pad(ttc_pad), .osc_clk_pad(osc_pad), .rst_req,
    .bunch_ref, .osc_clk, .osc_rst_tmr, .osc_rst, .bunch_clk, .bunch_rst_req,
    .link_clk, .link_lock, .sram_clk, .sram_lock, .clock_lost, .on_osc, .switch_forced);

  // Copy of the unit whose threshold sits just above the longest gap between
  // seen changes of a running TTC_CLK, three osc cycles
  logic margin_lost;

  clock_core #(.LOST_CYCLES(3)) margin_dut (
    .ttc_clk_pad(ttc_pad), .osc_clk_pad(osc_pad), .rst_req,
    .bunch_ref(), .osc_clk(), .osc_rst_tmr(), .osc_rst(), .bunch_clk(), .bunch_rst_req(),
    .link_clk(), .link_lock(), .sram_clk(), .sram_lock(), .clock_lost(margin_lost), .on_osc(),
    .switch_forced());

  // Results
  int    passed = 0;
  int    failed = 0;
  int    test_failures = 0;
  string test_name = "start";

  task automatic fail(string message);
    test_failures++;
    if (test_failures <= 6)
      $display("tb_clock_core: FAIL %s: %s (at %.3f ns)", test_name, message, $realtime);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_failures = 0;
    $display("tb_clock_core: test %s", name);
  endtask

  task automatic end_test();
    if (test_failures == 0) begin
      passed++;
      $display("tb_clock_core: pass %s", test_name);
    end else begin
      failed++;
      $display("tb_clock_core: FAIL %s, %0d checks failed", test_name, test_failures);
    end
  endtask

  // Edge times of the pads and of the switched clock
  realtime ttc_rise = 0.0, osc_rise = 0.0, bunch_rise = 0.0, bunch_fall = 0.0;
  realtime shortest_high = 1.0e9, shortest_low = 1.0e9;
  realtime shortest_high_at = 0.0, shortest_low_at = 0.0;
  bit      pulse_check = 1'b0;
  int      runts = 0;
  int      runts_in_reset = 0;
  int      bunch_edges = 0;
  longint  ttc_edges = 0;

  always @(posedge ttc_pad) ttc_rise = $realtime;
  always @(posedge osc_pad) osc_rise = $realtime;

  // Count TTC_CLK edges from the release of the osc domain reset
  always @(posedge ttc_pad or posedge osc_rst)
    if (osc_rst) ttc_edges = 0;
    else         ttc_edges++;

  // Measure every high and low time of the switched clock
  always @(bunch_clk) begin
    realtime length;
    if (bunch_clk === 1'b1) begin
      length = $realtime - bunch_fall;
      bunch_rise = $realtime;
      if (pulse_check && bunch_fall > 0.0) begin
        if (length < shortest_low) begin
          shortest_low = length;
          shortest_low_at = $realtime;
        end
        if (length < BUNCH_HALF - TOLERANCE) begin
          runts++;
          if (bunch_rst_req) runts_in_reset++;
          fail($sformatf("low time %.3f ns on the switched clock (bunch reset %0d)", length,
                         bunch_rst_req));
        end
      end
      bunch_edges++;
    end else if (bunch_clk === 1'b0) begin
      length = $realtime - bunch_rise;
      bunch_fall = $realtime;
      if (pulse_check && bunch_rise > 0.0) begin
        if (length < shortest_high) begin
          shortest_high = length;
          shortest_high_at = $realtime;
        end
        if (length < BUNCH_HALF - TOLERANCE) begin
          runts++;
          if (bunch_rst_req) runts_in_reset++;
          fail($sformatf("high time %.3f ns on the switched clock (bunch reset %0d)", length,
                         bunch_rst_req));
        end
      end
    end
  end

  // The link and SRAM PLLs must hold lock once locked
  bit lock_watch = 1'b0;

  always @(negedge link_lock or negedge sram_lock)
    if (lock_watch) fail("link or SRAM PLL lost lock");

  // A running TTC_CLK must never be taken for lost
  bit running_watch = 1'b0;
  int false_losses = 0;

  always @(posedge clock_lost or posedge on_osc or posedge bunch_rst_req)
    if (running_watch) begin
      false_losses++;
      fail($sformatf("TTC_CLK running, clock_lost %0d, on_osc %0d, bunch reset %0d",
                     clock_lost, on_osc, bunch_rst_req));
    end

  always @(posedge margin_lost)
    if (running_watch) begin
      false_losses++;
      fail("TTC_CLK running, loss flagged by the copy with a threshold of 3 osc cycles");
    end

  // Phase of TTC_CLK's nominal rising edges after OSC_CLK's, in (-T/2, T/2]
  function automatic realtime ttc_phase();
    realtime phase = ttc_next - osc_next;
    phase -= osc_period * $floor(phase / osc_period + 0.5);
    return phase;
  endfunction

  // Move TTC_CLK to a phase against OSC_CLK at the same frequency
  task automatic place_ttc(realtime phase);
    @(posedge osc_pad);
    ttc_period = osc_period;
    ttc_shift = phase - ttc_phase();
    ttc_shift -= osc_period * $floor(ttc_shift / osc_period + 0.5);
    while (ttc_shift != 0.0) @(posedge osc_pad);
    repeat (2) @(posedge osc_pad);
  endtask

  // Wait until the unit runs on TTC_CLK out of reset, so that each test starts clean
  task automatic settle();
    realtime start = $realtime;
    while (!(on_osc === 1'b0 && clock_lost === 1'b0 && bunch_rst_req === 1'b0) &&
           $realtime - start < 250000.0)
      @(negedge osc_pad);
    check(on_osc === 1'b0 && clock_lost === 1'b0 && bunch_rst_req === 1'b0,
          "unit not running on TTC_CLK 250 us after the start of the test");
    false_losses = 0;
  endtask

  // Check that the switched clock rises with one pad for a run of cycles
  task automatic follows(bit oscillator, int cycles, output bit ok);
    int matched = 0;
    ok = 1'b0;
    for (int edge_index = 0; edge_index < cycles + 40 && matched < cycles; edge_index++) begin
      @(posedge bunch_clk);
      #0.01;
      if (oscillator ? ($realtime - osc_rise < 0.011) : ($realtime - ttc_rise < 0.011))
        matched++;
      else matched = 0;
    end
    ok = matched >= cycles;
  endtask

  task automatic period_of(bit link, output realtime period);
    realtime start;
    if (link) begin
      @(posedge link_clk);
      start = $realtime;
      repeat (200) @(posedge link_clk);
    end else begin
      @(posedge sram_clk);
      start = $realtime;
      repeat (200) @(posedge sram_clk);
    end
    period = ($realtime - start) / 200.0;
  endtask

  // ==========================================================================
  // Tests

  task automatic test_lock();
    realtime period;
    begin_test("plls_lock");
    rst_req = 1'b1;
    #200;
    rst_req = 1'b0;
    fork
      begin
        wait (link_lock === 1'b1 && sram_lock === 1'b1);
      end
      #20us;
    join_any
    disable fork;
    check(link_lock === 1'b1, "link PLL not locked 20 us after start");
    check(sram_lock === 1'b1, "SRAM PLL not locked 20 us after start");
    period_of(1'b1, period);
    check(period > LINK_PERIOD * 0.999 && period < LINK_PERIOD * 1.001,
          $sformatf("link clock period %.4f ns, expected %.4f ns", period, LINK_PERIOD));
    period_of(1'b0, period);
    check(period > SRAM_PERIOD * 0.999 && period < SRAM_PERIOD * 1.001,
          $sformatf("SRAM clock period %.4f ns, expected %.4f ns", period, SRAM_PERIOD));
    wait (bunch_rst_req === 1'b0 && osc_rst === 1'b0);
    #100;
    check(!clock_lost && !on_osc, "clock loss flagged with TTC_CLK running");
    lock_watch = 1'b1;
    pulse_check = 1'b1;
    end_test();
  endtask

  // Hold TTC_CLK on the oscillator grid at several phases, edges 10 ps early and late
  task automatic test_running_on_grid();
    realtime phases [6] = '{0.0, 0.004, -0.006, BUNCH_PERIOD / 4.0, BUNCH_HALF, -BUNCH_PERIOD / 4.0};
    begin_test("running_on_grid");
    osc_period = BUNCH_PERIOD;
    ttc_jitter = 0.010;
    settle();
    running_watch = 1'b1;
    foreach (phases[index]) begin
      place_ttc(phases[index]);
      $display("tb_clock_core: note TTC_CLK %.3f ns after OSC_CLK, edges 10 ps early and late",
               ttc_phase());
      repeat (800) @(posedge osc_pad);
    end
    running_watch = 1'b0;
    check(false_losses == 0, $sformatf("%0d false losses", false_losses));
    end_test();
  endtask

  // Let OSC_CLK drift slowly through TTC_CLK's edges, which jitter by 2 ps
  task automatic test_running_slow_beat();
    realtime first_phase;
    begin_test("running_slow_beat");
    osc_period = BUNCH_PERIOD;
    ttc_jitter = 0.002;
    place_ttc(0.2);
    settle();
    running_watch = 1'b1;
    osc_period = BUNCH_PERIOD * 1.00001;
    first_phase = ttc_phase();
    repeat (2000) @(posedge osc_pad);
    $display("tb_clock_core: note OSC_CLK 10 ppm slow, TTC_CLK from %.4f to %.4f ns after it",
             first_phase, ttc_phase());
    running_watch = 1'b0;
    check(false_losses == 0, $sformatf("%0d false losses", false_losses));
    end_test();
  endtask

  // Sweep every phase once with OSC_CLK 200 ppm slow and edges 5 ps early and late
  task automatic test_running_every_phase();
    begin_test("running_every_phase");
    osc_period = BUNCH_PERIOD;
    ttc_jitter = 0.005;
    place_ttc(BUNCH_PERIOD / 4.0);
    settle();
    running_watch = 1'b1;
    osc_period = BUNCH_PERIOD * 1.0002;
    repeat (5100) @(posedge osc_pad);
    $display("tb_clock_core: note OSC_CLK 200 ppm slow for 5,100 cycles");
    running_watch = 1'b0;
    check(false_losses == 0, $sformatf("%0d false losses", false_losses));
    end_test();
  endtask

  // Stop TTC_CLK at a level after an edge of a given count parity, and check
  // detection, switch and release
  task automatic loss(bit stop_high, bit odd);
    realtime stopped, last_toggle, detected, released;
    real osc_cycles;
    bit ok;

    do begin
      if (stop_high) @(posedge ttc_pad);
      else @(negedge ttc_pad);
      #0.1;
    end while (ttc_edges[0] != odd);
    #0.9 ttc_running = 1'b0;
    stopped = $realtime;
    last_toggle = ttc_rise;

    fork
      wait (clock_lost === 1'b1);
      #2us;
    join_any
    disable fork;
    detected = $realtime;
    osc_cycles = (detected - last_toggle) / osc_period;
    $display("tb_clock_core: note loss detected %.3f osc cycles after the last TTC_CLK edge",
             osc_cycles);
    check(clock_lost === 1'b1, "clock loss not detected within 2 us");
    check(osc_cycles >= FLAG_FIRST - 0.001,
          $sformatf("clock loss flagged after only %.3f osc cycles", osc_cycles));
    check(osc_cycles <= FLAG_LAST + 0.001,
          $sformatf("clock loss flagged after %.3f osc cycles, more than %.0f", osc_cycles,
                    FLAG_LAST));

    // Sample at the falling edges, so that no zero-time step of the outputs counts
    while (!(on_osc === 1'b1 && bunch_rst_req === 1'b0) && $realtime - stopped < 20000.0)
      @(negedge osc_pad);
    released = $realtime;
    osc_cycles = (released - last_toggle) / osc_period;
    check(on_osc === 1'b1 && bunch_rst_req === 1'b0,
          "bunch domain not switched and released 20 us after the clock stopped");
    check(released - stopped < SWITCH_LIMIT,
          $sformatf("switch took %.2f us, the limit is %.0f us", (released - stopped) / 1000.0,
                    SWITCH_LIMIT / 1000.0));
    check(osc_cycles <= SWITCH_CYCLES + 0.5,
          $sformatf("switch took %.1f osc cycles after the last edge, more than %.0f",
                    osc_cycles, SWITCH_CYCLES));
    follows(1'b1, 20, ok);
    check(ok, "switched clock does not follow OSC_CLK");
    $display("tb_clock_core: note bunch domain released on the oscillator %.2f us (%.1f osc cycles) after the last edge, switch_forced %0d",
             (released - last_toggle) / 1000.0, osc_cycles, switch_forced);
  endtask

  task automatic recover();
    realtime restarted, switched;
    real osc_cycles;
    bit ok;

    #5.3 ttc_running = 1'b1;
    restarted = $realtime;
    #1us;
    check(clock_lost === 1'b0, "clock-loss flag still set 1 us after TTC_CLK returned");
    fork
      wait (on_osc === 1'b0);
      #200us;
    join_any
    disable fork;
    switched = $realtime;
    osc_cycles = (switched - restarted) / osc_period;
    check(on_osc === 1'b0, "bunch domain not back on TTC_CLK 200 us after its return");
    check(osc_cycles >= 4000.0 && osc_cycles <= 4040.0,
          $sformatf("switch back after %.0f osc cycles, expected 4000 and the synchronizer", osc_cycles));
    fork
      wait (bunch_rst_req === 1'b0);
      #10us;
    join_any
    disable fork;
    check(bunch_rst_req === 1'b0, "bunch domain reset not released after the switch back");
    follows(1'b0, 20, ok);
    check(ok, "switched clock does not follow TTC_CLK after its return");
    $display("tb_clock_core: note back on TTC_CLK %.1f us after its return", (switched - restarted) / 1000.0);
  endtask

  task automatic test_loss(string name, bit stop_high, bit odd);
    begin_test(name);
    settle();
    loss(stop_high, odd);
    #20us;
    end_test();
  endtask

  task automatic test_return(string name);
    begin_test(name);
    recover();
    #10us;
    end_test();
  endtask

  task automatic test_pulses();
    begin_test("switched_clock_pulses");
    $display("tb_clock_core: note shortest high %.3f ns at %.1f ns, shortest low %.3f ns at %.1f ns, %0d edges, %0d short pulses (%0d inside the bunch reset)",
             shortest_high, shortest_high_at, shortest_low, shortest_low_at, bunch_edges, runts,
             runts_in_reset);
    check(bunch_edges > 10000, $sformatf("only %0d edges of the switched clock measured", bunch_edges));
    check(runts == 0, $sformatf("%0d pulses shorter than %.3f ns", runts, BUNCH_HALF - TOLERANCE));
    end_test();
  endtask

  initial begin
    test_lock();
    test_running_on_grid();
    test_running_slow_beat();
    test_running_every_phase();

    // Stop a clean TTC_CLK 80 ppm off the oscillator
    osc_period = BUNCH_PERIOD * 1.00008;
    ttc_jitter = 0.0;
    place_ttc(9.4);
    ttc_period = BUNCH_PERIOD;
    test_loss("clock_loss_stopped_low", 1'b0, 1'b0);
    test_return("clock_return_after_low");
    test_loss("clock_loss_stopped_high", 1'b1, 1'b1);
    test_return("clock_return_after_high");

    // Stop a jittered TTC_CLK on the oscillator grid
    osc_period = BUNCH_PERIOD;
    ttc_jitter = 0.010;
    place_ttc(0.0);
    test_loss("clock_loss_on_grid_odd", 1'b0, 1'b1);
    test_return("clock_return_on_grid_odd");
    test_loss("clock_loss_on_grid_even", 1'b1, 1'b0);
    test_return("clock_return_on_grid_even");

    test_pulses();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_clock_core: FAIL time-out in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
