// Output link receiver

module tb_output (
  input  logic        uclk,
  input  logic [31:0] ud,
  input  logic        uctrl_n,
  input  logic        uwen_n,
  input  logic        ureset_n,
  output logic        lff_n,
  output logic        ldown_n
);

  timeunit 1ns;
  timeprecision 1ps;

  // Expected words and fragment boundaries
  bit          expected_control [$];
  logic [31:0] expected_word [$];
  int          fragment_first [$];
  int          fragment_last [$];

  // LFF_N windows from lff.txt
  longint      stall_bc [$];
  longint      stall_length [$];

  // Receiver state
  int          received = 0;
  int          fragment = 0;
  int          fragments_passed = 0;
  int          fragments_failed = 0;
  int          mismatches_shown = 0;
  int          extra_words = 0;
  bit          link_up = 0;
  int          since_stop = 0;
  int          stop_violations = 0;
  int          reset_words = 0;
  int          unknown_enables = 0;
  longint      stall_bcs = 0;
  int          random_percent = 0;
  int          burst_left = 0;
  int          next_stall = 0;

  // Fragments that a domain reset may cost, as first index and count per reset
  int          risk_first [$];
  int          risk_count [$];
  int          fragments_lost = 0;
  int          cuts = 0;
  int          restarts = 0;
  int          ureset_falls = 0;
  bit          restart_due = 0;
  bit          open = 0;
  bit          open_control [$];
  logic [31:0] open_word [$];

  function automatic bit load();
    int     fd, line_number = 1, first = -1;
    string  tokens[$];
    longint control, word, bc, length, last_bc = -1;

    fd = tb_pkg::open_case("fragments.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 2 || !tb_pkg::parse_dec(tokens[0], control) || control > 1 ||
          !tb_pkg::parse_hex(tokens[1], word) || word > 'hffffffff) begin
        tb_pkg::bad_line("fragments.txt", line_number, "expected a control flag and a word");
        $fclose(fd);
        return 0;
      end
      if (control == 1) begin
        if (first < 0) begin
          first = expected_word.size();
        end else begin
          fragment_first.push_back(first);
          fragment_last.push_back(expected_word.size());
          first = -1;
        end
      end else if (first < 0) begin
        tb_pkg::bad_line("fragments.txt", line_number, "data word outside a fragment");
        $fclose(fd);
        return 0;
      end
      expected_control.push_back(control[0]);
      expected_word.push_back(word[31:0]);
    end
    $fclose(fd);
    if (first >= 0) begin
      tb_pkg::fail("fragments.txt ends inside a fragment");
      return 0;
    end

    fd = tb_pkg::open_case("lff.txt");
    if (fd == 0) return 0;
    line_number = 1;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 2 || !tb_pkg::parse_dec(tokens[0], bc) || !tb_pkg::parse_dec(tokens[1], length) ||
          bc <= last_bc || length < 1) begin
        tb_pkg::bad_line("lff.txt", line_number, "expected bc and length in increasing bc");
        $fclose(fd);
        return 0;
      end
      last_bc = bc + length - 1;
      stall_bc.push_back(bc);
      stall_length.push_back(length);
    end
    $fclose(fd);

    tb_pkg::fragments_expected = fragment_first.size();
    $display("fragments.txt: %0d fragments, %0d words; lff.txt: %0d stalls",
             fragment_first.size(), expected_word.size(), stall_bc.size());
    return 1;
  endfunction

  initial begin
    lff_n = 1'b1;
    ldown_n = 1'b0;
    if (!$value$plusargs("lff_random=%d", random_percent)) random_percent = 0;
  end

  // Decide LFF_N for the next word just after each UCLK edge
  function automatic bit stall_now();
    longint bc = tb_pkg::bc();
    bit     full = 0;

    if (bc < 0) return 0;
    while (next_stall < stall_bc.size() && bc >= stall_bc[next_stall] + stall_length[next_stall]) next_stall++;
    if (next_stall < stall_bc.size() && bc >= stall_bc[next_stall]) full = 1;
    if (random_percent > 0) begin
      if (burst_left > 0) begin
        burst_left--;
        full = 1;
      end else if ($urandom_range(9999) < random_percent * 10000 / (21 * (100 - random_percent))) begin
        burst_left = $urandom_range(40, 1) - 1;
        full = 1;
      end
    end
    return full;
  endfunction

  // End of the at-risk group that holds fragment index, or -1
  function automatic int risk_end(int index);
    foreach (risk_first[i])
      if (index >= risk_first[i] && index < risk_first[i] + risk_count[i]) return risk_first[i] + risk_count[i];
    return -1;
  endfunction

  function automatic bit same_words(int index, int length);
    int first = fragment_first[index];

    if (length > fragment_last[index] - first + 1) return 0;
    for (int i = 0; i < length; i++)
      if (open_control[i] != expected_control[first + i] || open_word[i] !== expected_word[first + i]) return 0;
    return 1;
  endfunction

  function automatic void show_differences(int index);
    int first = fragment_first[index];
    int length = fragment_last[index] - first + 1;

    if (open_word.size() != length)
      $display("[%0t] MISMATCH fragment %0d: expected %0d words, got %0d", $time, index, length,
               open_word.size());
    for (int i = 0; i < open_word.size() && i < length && mismatches_shown < 10; i++)
      if (open_control[i] != expected_control[first + i] || open_word[i] !== expected_word[first + i]) begin
        mismatches_shown++;
        $display("[%0t] MISMATCH fragment %0d word %0d (case word %0d): expected control %0d %08h, got control %0d %08h",
                 $time, index, i, first + i, expected_control[first + i], expected_word[first + i],
                 open_control[i], open_word[i]);
      end
  endfunction

  // Mark fragments up to the end of their group as lost to a reset
  function automatic void lose_until(int stop);
    while (fragment < stop) begin
      $display("[%0t] BC %0d: fragment %0d of %0d, L1ID %08h, lost to a domain reset", $time, tb_pkg::bc(),
               fragment, fragment_first.size(), expected_word[fragment_first[fragment] + 6]);
      tb_pkg::fragment_lost[fragment] = 1;
      fragments_lost++;
      fragment++;
      tb_pkg::fragments_seen = fragment;
    end
  endfunction

  // Compare a whole fragment. At a reset the fragments at risk arrive as a
  // prefix of their group, so a mismatch there is tried against the first
  // fragment after the group.
  function automatic void fragment_arrived();
    int  stop, index;
    bit  good;

    if (fragment >= fragment_first.size()) begin
      extra_words += open_word.size();
      tb_pkg::fail($sformatf("fragment of %0d words after the last fragment, first word %08h",
                             open_word.size(), open_word[0]));
      return;
    end
    good = same_words(fragment, open_word.size()) &&
           open_word.size() == fragment_last[fragment] - fragment_first[fragment] + 1;
    stop = risk_end(fragment);
    if (!good && stop >= 0 && stop < fragment_first.size() &&
        same_words(stop, open_word.size()) &&
        open_word.size() == fragment_last[stop] - fragment_first[stop] + 1) begin
      lose_until(stop);
      good = 1;
    end
    index = fragment;
    if (!good) show_differences(index);
    $display("[%0t] BC %0d: fragment %0d of %0d, L1ID %08h, %0d words, %s", $time, tb_pkg::bc(),
             index, fragment_first.size(), expected_word[fragment_first[index] + 6], open_word.size(),
             good ? "pass" : "FAIL");
    if (good) begin
      fragments_passed++;
      tb_pkg::pass($sformatf("fragment %0d", index));
    end else begin
      fragments_failed++;
      tb_pkg::fail($sformatf("fragment %0d differs from fragments.txt", index));
    end
    fragment++;
    tb_pkg::fragments_seen = fragment;
  endfunction

  // A fragment cut by a reset must be the start of a fragment at risk, and
  // every later fragment of its group is lost with it
  function automatic void fragment_cut();
    int stop = risk_end(fragment);

    cuts++;
    if (stop < 0 || !same_words(fragment, open_word.size())) begin
      tb_pkg::fail($sformatf("fragment cut after %0d words is not the start of fragment %0d at risk",
                             open_word.size(), fragment));
      if (fragment < fragment_first.size()) show_differences(fragment);
    end else begin
      $display("[%0t] BC %0d: fragment %0d cut by a reset after %0d words", $time, tb_pkg::bc(),
               fragment, open_word.size());
      lose_until(stop);
    end
    open = 0;
    open_control.delete();
    open_word.delete();
  endfunction

  function automatic void word_arrived(bit control, logic [31:0] word);
    received++;

    // The first word after an output reset must begin a fragment
    if (restart_due) begin
      restart_due = 0;
      restarts++;
      tb_pkg::check(control && word == 32'hB0F00000,
                    $sformatf("output restarts at a fragment boundary after its reset (first word: control %0d %08h)",
                              control, word));
    end
    if (!open && !control) begin
      extra_words++;
      if (extra_words == 1)
        tb_pkg::fail($sformatf("word %0d outside a fragment: %08h", received - 1, word));
      return;
    end
    open_control.push_back(control);
    open_word.push_back(word);
    if (!open) begin
      open = 1;
      return;
    end
    if (control) begin
      fragment_arrived();
      open = 0;
      open_control.delete();
      open_word.delete();
    end
  endfunction

  // URESET_N low cuts an open fragment, and the next word must start a new one
  always @(negedge ureset_n)
    if (tb_pkg::run_started) begin
      ureset_falls++;
      if (open) fragment_cut();
      restart_due = 1;
    end

  // UCLK phase against the word pins. The mezzanine samples UD, UCTRL_N and UWEN_N
  // on the UCLK rising edge, so no change may fall within a quarter bunch period of it.
  // A change is judged 1 ps late, once URESET_N has settled in its time step, and is
  // left unjudged while URESET_N is low, because the mezzanine then ignores its inputs.
  localparam realtime PHASE_MARGIN = tb_pkg::BC_PS * 1ps / 4;

  logic [33:0] word_pins, word_pins_late;
  realtime     last_rise = -1ns;
  realtime     last_change = -1ns;
  bit          rise_sampled = 0;
  longint      uclk_rises = 0;
  longint      word_changes = 0;
  longint      changes_in_reset = 0;
  int          phase_violations = 0;
  realtime     closest_change = 1s;

  assign word_pins = {ud, uctrl_n, uwen_n};

  always @(word_pins) word_pins_late <= #1ps word_pins;

  function automatic void phase_fault(realtime distance, string side);
    phase_violations++;
    if (phase_violations <= 5)
      $display("[%0t] word pins changed %0.3f ns %s a UCLK rising edge, within a quarter period (%0.3f ns)",
               $time, distance / 1ns, side, PHASE_MARGIN / 1ns);
  endfunction

  always @(posedge uclk) begin
    uclk_rises++;
    last_rise = $realtime;
    rise_sampled = ureset_n === 1'b1;
    if (rise_sampled && last_change >= 0) begin
      if ($realtime - last_change < closest_change) closest_change = $realtime - last_change;
      if ($realtime - last_change < PHASE_MARGIN) phase_fault($realtime - last_change, "before");
    end
  end

  always @(word_pins_late) begin
    realtime changed_at;

    changed_at = $realtime - 1ps;
    if (ureset_n !== 1'b1) begin
      changes_in_reset++;
    end else begin
      word_changes++;
      last_change = changed_at;
      if (rise_sampled && last_rise >= 0) begin
        if (changed_at - last_rise < closest_change) closest_change = changed_at - last_rise;
        if (changed_at - last_rise < PHASE_MARGIN) phase_fault(changed_at - last_rise, "after");
      end
    end
  end

  // Report and judge the phase at the end of a run
  function automatic void check_phase();
    $display("UCLK phase: %0d rising edges, %0d word changes judged, %0d left unjudged with URESET_N low, closest %0.3f ns",
             uclk_rises, word_changes, changes_in_reset, closest_change / 1ns);
    tb_pkg::check(uclk_rises > 0 && word_changes > 0,
                  $sformatf("UCLK phase: edges and word changes seen (%0d and %0d)", uclk_rises, word_changes));
    tb_pkg::check(phase_violations == 0,
                  $sformatf("UCLK phase: %0d word changes within %0.3f ns of a UCLK rising edge",
                            phase_violations, PHASE_MARGIN / 1ns));
  endfunction

  always @(posedge uclk) begin
    bit    stopped;
    string pin;

    stopped = !lff_n || !ldown_n;
    since_stop = stopped ? since_stop + 1 : 0;
    if (uwen_n === 1'b0) begin
      if (since_stop > 2) begin
        stop_violations++;
        if (stop_violations <= 5) begin
          pin = !ldown_n ? "LDOWN_N" : "LFF_N";
          $display("[%0t] word %0d arrived %0d UCLK cycles after %s went low", $time, received, since_stop, pin);
        end
      end
      // The mezzanine ignores its inputs while URESET_N is low, so these words are dropped
      if (ureset_n !== 1'b1) begin
        reset_words++;
        if (reset_words == 1)
          $display("[%0t] UWEN_N low while URESET_N is low, word ignored (reported once)", $time);
      end else begin
        word_arrived(!uctrl_n, ud);
      end
    end else if (uwen_n !== 1'b1 && tb_pkg::run_started) begin
      unknown_enables++;
      if (unknown_enables == 1) tb_pkg::fail("UWEN_N is unknown");
    end

    #(1ns);
    lff_n = !stall_now();
    if (!lff_n) stall_bcs++;
    ldown_n = link_up;
  end

endmodule
