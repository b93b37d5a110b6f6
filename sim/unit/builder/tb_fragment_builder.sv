// Fragment builder and output link testbench

/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module tb_fragment_builder;

  timeunit 1ns;
  timeprecision 1ps;

  import pf_pkg::*;
  import router_pkg::*;

  localparam int POOL = 64;
  localparam int WORDS = 512;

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

  // Units under test
  logic         flush = 1'b0;
  logic [31:0]  source_id = 32'h0051_0007;
  logic [31:0]  run_number = 32'd123456;
  logic [31:0]  det_event_type = 32'h0000_0001;
  logic         accept_valid = 1'b0, accept_pop;
  accept_desc_t accept_desc = '0;
  logic         type_valid = 1'b0, type_pop;
  type_entry_t  type_entry = '0;
  logic          status_valid = 1'b0, status_ready;
  route_status_t route_status = '0;
  logic [7:0]    blk_valid = '0;
  block_desc_t   blk_desc [NUM_REGIONS];
  logic [8:0]    blk_raddr [NUM_REGIONS];
  logic [71:0]   blk_rdata [NUM_REGIONS];
  logic [7:0]    blk_release;
  logic          length_valid, length_drop, length_pop, data_valid, data_pop, read_port_ready;
  logic [12:0]   length_words;
  logic [9:0]    length_entries;
  logic [63:0]   fifo_data;
  logic          dropped_toggle, lost_toggle, reader_busy, busy_level, counters_clear = 1'b0;
  logic [31:0]   fragments_built, fragments_abandoned, fragments_dropped, block_errors;
  logic          fragment_lost, block_corrected, block_uncorrectable;
  logic [1:0]    fifo_corrected, fifo_uncorrectable;
  logic [31:0]  ud;
  logic         uctrl_n, uwen_n, ureset_n, uclk_d0, uclk_d1, uclk;
  logic         lff_n = 1'b1, ldown_n = 1'b1;

  fragment_builder #(.BLOCK_LATENCY(3)) u_builder (
    .clk, .rst_tmr, .rst, .bunch_clk, .bunch_rst_tmr, .bunch_rst, .flush,
    .source_id, .run_number, .det_event_type,
    .accept_valid, .accept_desc, .accept_pop, .type_valid, .type_entry, .type_pop,
    .status_valid, .status_ready, .status(route_status),
    .blk_valid, .blk_desc, .blk_raddr, .blk_re(), .blk_rdata, .blk_release,
    .length_valid, .length_drop, .length_words, .length_pop, .data_valid, .data(fifo_data),
    .data_pop, .read_port_ready, .length_entries, .fragment_dropped_toggle(dropped_toggle),
    .fragment_lost_toggle(lost_toggle), .reader_busy,
    .busy_level, .counters_clear, .fragments_built, .fragments_abandoned, .fragments_dropped,
    .block_errors, .fragment_lost, .block_corrected, .block_uncorrectable, .fifo_corrected,
    .fifo_uncorrectable);

  output_link u_link (
    .clk(bunch_clk), .rst_tmr(bunch_rst_tmr), .rst(bunch_rst),
    .length_valid, .length_drop, .length_words, .length_pop, .length_entries,
    .data_valid, .data(fifo_data), .data_pop, .port_ready(read_port_ready),
    .ud, .uctrl_n, .uwen_n, .ureset_n, .uclk_d0, .uclk_d1, .lff_n, .ldown_n,
    .fragment_dropped_toggle(dropped_toggle), .fragment_lost_toggle(lost_toggle), .reader_busy);

  ODDRX1F u_uclk (.SCLK(bunch_clk), .RST(bunch_rst), .D0(uclk_d0), .D1(uclk_d1), .Q(uclk));

  // Results
  int    passed = 0;
  int    failed = 0;
  int    test_failures = 0;
  string test_name = "start";
  int    seed = 11;

  task automatic fail(string message);
    test_failures++;
    if (test_failures <= 6)
      $display("tb_fragment_builder: FAIL %s: %s (at %0t ns)", test_name, message, $time);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  function automatic int pick(int low, int high);
    int value = $random(seed);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  // ==========================================================================
  // Synthetic events and the fragments expected from them

  logic [76:0] event_accept [POOL];
  logic [8:0]  event_type [POOL];
  logic [15:0] event_missing [POOL], event_truncated [POOL], event_a_failed [POOL];
  logic [15:0] event_b_failed [POOL];
  logic [2:0]  event_errors [POOL];
  bit          event_router_error [POOL], event_other [POOL];
  logic [7:0]  event_router_overflow [POOL];
  logic [66:0] event_block [POOL * NUM_REGIONS];
  logic [63:0] block_memory [POOL * NUM_REGIONS * WORDS];
  logic [71:0] block_code [POOL * NUM_REGIONS * WORDS];
  logic [71:0] block_upset [POOL * NUM_REGIONS * WORDS];
  int          upsets_single, upsets_double;

  int expected_words [$];
  int expected_start [$];
  int expected_length [$];
  int expected_count = 0;
  int bad_blocks_made = 0;
  int next_event = 0;

  // Generator controls
  int control_bias = 5;
  int cluster_max = 12;
  int track_max = 6;
  int empty_chance = 20;
  int overflow_chance = 10;
  int error_chance = 5;
  int upset_chance = 0;

  function automatic logic [31:0] data_word();
    int roll = pick(0, 99);
    if (roll < control_bias) return CTRL_EOF;
    if (roll < 2 * control_bias) return CTRL_BOF;
    return 32'($random(seed));
  endfunction

  // Upstream queues, each holding event numbers
  int accept_queue [$];
  int type_queue [$];
  int status_queue [$];
  int region_queue_0 [$], region_queue_1 [$], region_queue_2 [$], region_queue_3 [$];
  int region_queue_4 [$], region_queue_5 [$], region_queue_6 [$], region_queue_7 [$];

  function automatic int region_size(int region);
    case (region)
      0: return region_queue_0.size();
      1: return region_queue_1.size();
      2: return region_queue_2.size();
      3: return region_queue_3.size();
      4: return region_queue_4.size();
      5: return region_queue_5.size();
      6: return region_queue_6.size();
      default: return region_queue_7.size();
    endcase
  endfunction

  function automatic int region_head(int region);
    case (region)
      0: return region_queue_0[0];
      1: return region_queue_1[0];
      2: return region_queue_2[0];
      3: return region_queue_3[0];
      4: return region_queue_4[0];
      5: return region_queue_5[0];
      6: return region_queue_6[0];
      default: return region_queue_7[0];
    endcase
  endfunction

  task automatic region_push(int region, int event_number);
    case (region)
      0: region_queue_0.push_back(event_number);
      1: region_queue_1.push_back(event_number);
      2: region_queue_2.push_back(event_number);
      3: region_queue_3.push_back(event_number);
      4: region_queue_4.push_back(event_number);
      5: region_queue_5.push_back(event_number);
      6: region_queue_6.push_back(event_number);
      default: region_queue_7.push_back(event_number);
    endcase
  endtask

  task automatic region_pop(int region);
    case (region)
      0: void'(region_queue_0.pop_front());
      1: void'(region_queue_1.pop_front());
      2: void'(region_queue_2.pop_front());
      3: void'(region_queue_3.pop_front());
      4: void'(region_queue_4.pop_front());
      5: void'(region_queue_5.pop_front());
      6: void'(region_queue_6.pop_front());
      default: void'(region_queue_7.pop_front());
    endcase
  endtask

  task automatic clear_upstream();
    accept_queue.delete();
    type_queue.delete();
    status_queue.delete();
    region_queue_0.delete(); region_queue_1.delete(); region_queue_2.delete();
    region_queue_3.delete(); region_queue_4.delete(); region_queue_5.delete();
    region_queue_6.delete(); region_queue_7.delete();
  endtask

  int region_words [$];

  // Build one event and append its fragment, laid out as the formats chapter gives it
  task automatic add_event(bit all_regions);
    int          event_number = next_event;
    int          slot = event_number % POOL;
    logic [23:0] l1id = 24'(event_number) + 24'h00A000;
    logic [11:0] bcid = 12'(pick(0, 4095));
    logic [31:0] orbit = 32'($random(seed));
    bit          missed = pick(0, 99) < 10;
    bit          type_missing = pick(0, 99) < 10;
    logic [7:0]  ttype = type_missing ? 8'h00 : 8'(pick(0, 255));
    logic [31:0] status_0, status_3, block_header, shown_header;
    logic [7:0]  region_error, region_overflow;
    int          data_words, first;
    int          clusters, tracks, roll, entries, base;
    bit          overflow, empty, datapath_error, header_error, wrong_l1id, wrong_entries, bad;
    bit          uncorrectable;
    logic [23:0] block_l1id;
    logic [63:0] entry_bits;

    event_accept[slot] = {8'h05, l1id, bcid, orbit, missed};
    event_type[slot] = {ttype, type_missing};
    event_missing[slot] = pick(0, 99) < 10 ? 16'($random(seed)) : 16'h0;
    event_truncated[slot] = pick(0, 99) < 10 ? 16'($random(seed)) : 16'h0;
    event_a_failed[slot] = pick(0, 99) < 10 ? 16'($random(seed)) : 16'h0;
    event_b_failed[slot] = pick(0, 99) < 10 ? 16'($random(seed)) : 16'h0;
    event_errors[slot] = {pick(0, 99) < 5, pick(0, 99) < 5, pick(0, 99) < 5};
    event_router_error[slot] = pick(0, 99) < error_chance;
    event_other[slot] = pick(0, 99) < error_chance;
    event_router_overflow[slot] = '0;
    region_error = '0;
    region_overflow = '0;
    region_words.delete();
    next_event++;

    // Region blocks
    for (int region = 0; region < NUM_REGIONS; region++) begin
      clusters = pick(0, cluster_max);
      tracks = pick(0, track_max);
      roll = pick(0, 99);
      overflow = !all_regions && roll < overflow_chance;
      empty = !all_regions && !overflow && roll < overflow_chance + empty_chance;
      datapath_error = pick(0, 99) < error_chance;
      header_error = pick(0, 99) < error_chance;
      wrong_l1id = pick(0, 99) < error_chance;
      wrong_entries = pick(0, 99) < error_chance;
      base = (slot * NUM_REGIONS + region) * WORDS;
      block_l1id = wrong_l1id ? l1id ^ 24'h000100 : l1id;

      if (empty) begin
        clusters = 0;
        tracks = 0;
      end
      entries = overflow ? 0 : (clusters + 1) / 2 + tracks;
      bad = wrong_l1id || (!overflow && wrong_entries);
      if (bad) bad_blocks_made++;
      block_header = {3'(region), overflow, header_error, 2'(pick(0, 3)), 5'd0, 10'(tracks),
                      10'(clusters)};
      event_block[slot * NUM_REGIONS + region] =
        {block_l1id, block_header, 10'(wrong_entries && !overflow ? entries + 1 : entries),
         datapath_error};
      if (overflow && pick(0, 99) < 70) event_router_overflow[slot][region] = 1'b1;

      // Fill the output buffer, cluster pairs first, then one entry per track
      for (int entry = 0; entry < (clusters + 1) / 2; entry++) begin
        entry_bits[31:0] = data_word();
        entry_bits[63:32] = (2 * entry + 1 < clusters) ? data_word() : CTRL_EOF;
        block_memory[base + entry] = entry_bits;
      end
      for (int track = 0; track < tracks; track++) begin
        entry_bits[31:0] = data_word();
        entry_bits[63:32] = data_word();
        block_memory[base + (clusters + 1) / 2 + track] = entry_bits;
      end

      // Upset some entries of a block that is read: one bit anywhere, or two check bits
      // so that the data reaches the fragment unchanged while flagged
      uncorrectable = 1'b0;
      for (int entry = 0; entry < entries; entry++) begin
        block_code[base + entry] = {8'(ecc_pkg::encode(ecc_pkg::data_t'(block_memory[base + entry]), 64)),
                                    block_memory[base + entry]};
        block_upset[base + entry] = '0;
        if (!bad && pick(0, 99) < upset_chance) begin
          if (pick(0, 1) == 0) begin
            block_upset[base + entry][pick(0, 71)] = 1'b1;
            upsets_single++;
          end else begin
            int low_check = pick(64, 70);
            block_upset[base + entry][low_check] = 1'b1;
            block_upset[base + entry][pick(low_check + 1, 71)] = 1'b1;
            upsets_double++;
            uncorrectable = 1'b1;
          end
        end
      end

      region_error[region] = datapath_error || header_error || bad || uncorrectable;
      region_overflow[region] = overflow || event_router_overflow[slot][region];
      shown_header = block_header;
      shown_header[27] = region_error[region];
      if (bad) shown_header[19:0] = '0;
      region_words.push_back(int'(shown_header));
      if (!overflow && !bad) begin
        for (int word = 0; word < clusters; word++) begin
          entry_bits = block_memory[base + word / 2];
          region_words.push_back(int'(word % 2 == 1 ? entry_bits[63:32] : entry_bits[31:0]));
        end
        for (int word = 0; word < 2 * tracks; word++) begin
          entry_bits = block_memory[base + (clusters + 1) / 2 + word / 2];
          region_words.push_back(int'(word % 2 == 1 ? entry_bits[63:32] : entry_bits[31:0]));
        end
      end
    end
    data_words = region_words.size();

    // Status words
    status_0 = '0;
    status_0[2] = event_missing[slot] != 0;
    status_0[16] = type_missing;
    status_0[17] = region_overflow != 0;
    status_0[18] = event_truncated[slot] != 0;
    status_0[19] = region_error != 0 || event_router_error[slot] || event_other[slot];
    status_0[20] = missed;
    status_0[23:21] = event_errors[slot];
    status_0[3] = status_0[31:16] != 0 || status_0[2];
    status_3 = {16'd0, region_error, region_overflow};

    // Whole fragment
    first = expected_words.size();
    expected_start.push_back(first);
    expected_words.push_back(int'(CTRL_BOF));
    expected_words.push_back(int'(HEADER_MARKER));
    expected_words.push_back(9);
    expected_words.push_back(int'(FORMAT_VERSION));
    expected_words.push_back(int'(source_id));
    expected_words.push_back(int'(run_number));
    expected_words.push_back(int'({8'h05, l1id}));
    expected_words.push_back(int'(bcid));
    expected_words.push_back(int'(ttype));
    expected_words.push_back(int'(det_event_type));
    expected_words.push_back(int'(status_0));
    expected_words.push_back(int'({event_truncated[slot], event_missing[slot]}));
    expected_words.push_back(int'({event_b_failed[slot], event_a_failed[slot]}));
    expected_words.push_back(int'(status_3));
    expected_words.push_back(int'(orbit));
    foreach (region_words[i]) expected_words.push_back(region_words[i]);
    expected_words.push_back(5);
    expected_words.push_back(data_words);
    expected_words.push_back(0);
    expected_words.push_back(int'(CTRL_EOF));
    expected_length.push_back(expected_words.size() - first);
    expected_count++;

    accept_queue.push_back(event_number);
    type_queue.push_back(event_number);
    status_queue.push_back(event_number);
    for (int region = 0; region < NUM_REGIONS; region++) region_push(region, event_number);
  endtask

  // ==========================================================================
  // Upstream units: descriptor queue, type FIFO, router status and engines

  bit   pop_accept, pop_type, pop_status;
  logic [7:0] releases;
  logic [71:0] read_stage_1 [NUM_REGIONS];
  logic [71:0] read_stage_2 [NUM_REGIONS];
  logic [71:0] read_stage_3 [NUM_REGIONS];

  function automatic logic [71:0] stored(int index);
    return block_code[index] ^ block_upset[index];
  endfunction
  int   consumed_fragments = 0;

  always @(negedge clk) begin
    pop_accept = accept_pop;
    pop_type = type_pop;
    pop_status = status_ready;
    releases = blk_release;
  end

  // Engine output buffers, read latency 3, codewords as stored
  always @(posedge clk)
    for (int region = 0; region < NUM_REGIONS; region++) begin
      read_stage_1[region] <= region_size(region) > 0
        ? stored(((region_head(region) % POOL) * NUM_REGIONS + region) * WORDS + int'(blk_raddr[region]))
        : 72'hDE_DEAD_DEAD_DEAD_DEAD;
      read_stage_2[region] <= read_stage_1[region];
      read_stage_3[region] <= read_stage_2[region];
    end

  for (genvar engine = 0; engine < NUM_REGIONS; engine++) begin : gen_read
    assign blk_rdata[engine] = read_stage_3[engine];
  end

  always @(posedge clk) begin
    int slot;

    #1;
    if (pop_accept) begin
      check(accept_queue.size() > 0, "accept popped from an empty queue");
      check(pop_type && pop_status, "accept, type and status not popped together");
      if (accept_queue.size() > 0) void'(accept_queue.pop_front());
      consumed_fragments++;
    end
    if (pop_type && type_queue.size() > 0) void'(type_queue.pop_front());
    if (pop_status && status_queue.size() > 0) void'(status_queue.pop_front());
    for (int region = 0; region < NUM_REGIONS; region++)
      if (releases[region]) begin
        check(region_size(region) > 0, $sformatf("region %0d released with no block", region));
        if (region_size(region) > 0) region_pop(region);
      end
    {pop_accept, pop_type, pop_status} = '0;
    releases = '0;

    // Present the heads
    accept_valid = accept_queue.size() > 0;
    accept_desc = accept_valid ? accept_desc_t'(event_accept[accept_queue[0] % POOL]) : '0;
    type_valid = type_queue.size() > 0;
    type_entry = type_valid ? type_entry_t'(event_type[type_queue[0] % POOL]) : '0;
    status_valid = status_queue.size() > 0;
    if (status_valid) begin
      slot = status_queue[0] % POOL;
      route_status = '0;
      route_status.l1id = 24'(status_queue[0]) + 24'h00A000 + 24'(event_other[slot]);
      route_status.links_missing = event_missing[slot];
      route_status.links_truncated = event_truncated[slot];
      route_status.copy_a_bad = event_a_failed[slot];
      route_status.copy_b_bad = event_b_failed[slot];
      {route_status.crc_error, route_status.size_error, route_status.damaged_kept} = event_errors[slot];
      route_status.regions_overflowed = event_router_overflow[slot];
      route_status.datapath_error = event_router_error[slot];
    end
    for (int region = 0; region < NUM_REGIONS; region++) begin
      blk_valid[region] = region_size(region) > 0;
      blk_desc[region] = blk_valid[region]
        ? block_desc_t'(event_block[(region_head(region) % POOL) * NUM_REGIONS + region]) : '0;
    end
  end

  // Fragments the reader started, to tell how many complete ones a reset leaves behind
  int started;

  always @(posedge bunch_clk)
    if (length_pop && !length_drop && length_words != 0) started++;

  // Counter pulses of the link domain
  int lost_pulses, block_single_pulses, block_double_pulses;
  int fifo_single_pulses [2], fifo_double_pulses [2];

  always @(posedge clk) begin
    lost_pulses += int'(fragment_lost);
    block_single_pulses += int'(block_corrected);
    block_double_pulses += int'(block_uncorrectable);
    for (int fifo = 0; fifo < 2; fifo++) begin
      fifo_single_pulses[fifo] += int'(fifo_corrected[fifo]);
      fifo_double_pulses[fifo] += int'(fifo_uncorrectable[fifo]);
    end
  end

  // ==========================================================================
  // Link receiver, sampling on UCLK

  int  received [$];
  bit  open_fragment = 1'b0;
  int  next_expected = 0;
  int  seen_fragments = 0;
  int  seen_base = 0;
  int  started_base = 0;
  int  lost_fragments = 0;
  int  cut_fragments = 0;
  int  resume_first = 0;
  bit  expect_boundary = 1'b0;
  int  words_after_lff = 0;
  int  most_after_lff = 0;
  int  lff_low_edges = 0;
  int  ldown_low_edges = 0;
  time last_word_at = 0;
  int  first_after_reset = -1;

  task automatic finish_fragment();
    int match = -1;
    int l1id = received.size() > 6 ? received[6] : -1;

    // Find the fragment by its extended Level-1 ID among those not yet seen
    for (int index = next_expected; index < expected_count; index++)
      if (expected_words[expected_start[index] + 6] == l1id) begin
        match = index;
        break;
      end
    if (match < 0) begin
      fail($sformatf("fragment with H5 %08h is duplicated or invented (%0d words)", l1id,
                     received.size()));
      return;
    end
    if (match > next_expected) begin
      if (match > resume_first)
        fail($sformatf("fragments %0d to %0d missing, only those before %0d may be lost",
                       next_expected, match - 1, resume_first));
      lost_fragments += match - next_expected;
    end
    if (first_after_reset == -2 && match >= resume_first) first_after_reset = match;
    if (received.size() != expected_length[match]) begin
      fail($sformatf("fragment %0d has %0d words, expected %0d", match, received.size(),
                     expected_length[match]));
    end else begin
      for (int word = 0; word < received.size(); word++)
        if (received[word] != expected_words[expected_start[match] + word]) begin
          fail($sformatf("fragment %0d word %0d is %08h, expected %08h", match, word, received[word],
                         expected_words[expected_start[match] + word]));
          break;
        end
    end
    next_expected = match + 1;
    seen_fragments++;
  endtask

  // URESET_N is a level, seen even while UCLK is stopped
  always @(negedge ureset_n) begin
    if (open_fragment) cut_fragments++;
    open_fragment = 1'b0;
    received.delete();
  end

  always @(posedge uclk) begin
    if (!ureset_n) begin
      open_fragment = 1'b0;
      received.delete();
    end else begin
      // Words after LFF_N and LDOWN_N
      if (!lff_n) lff_low_edges++;
      else begin
        lff_low_edges = 0;
        words_after_lff = 0;
      end
      if (!ldown_n) ldown_low_edges++;
      else ldown_low_edges = 0;
      if (!uwen_n && lff_low_edges > 0) begin
        words_after_lff++;
        if (words_after_lff > most_after_lff) most_after_lff = words_after_lff;
        if (words_after_lff == 3) fail("a third word followed LFF_N low");
      end
      if (!uwen_n && ldown_low_edges > 2) fail("a word was sent with LDOWN_N low");

      if (!uwen_n) begin
        last_word_at = $time;
        if (!open_fragment) begin
          if (uctrl_n || ud != CTRL_BOF) begin
            fail($sformatf("word %08h (UCTRL_N %0d) outside a fragment, not a fragment boundary",
                           ud, uctrl_n));
          end else begin
            open_fragment = 1'b1;
            received.delete();
            received.push_back(int'(ud));
          end
        end else begin
          received.push_back(int'(ud));
          if (!uctrl_n) begin
            if (ud != CTRL_EOF) fail($sformatf("control word %08h closes a fragment", ud));
            open_fragment = 1'b0;
            finish_fragment();
          end
        end
      end
    end
  end

  // Flow control, driven after each UCLK rising edge as the link source does
  int lff_mode = 0;
  int lff_hold = 0;

  always @(posedge uclk) begin
    #2;
    case (lff_mode)
      1: lff_n = pick(0, 99) >= 30;
      2: begin
        if (lff_hold > 0) lff_hold--;
        else begin
          lff_n = !lff_n;
          lff_hold = pick(1, 40);
        end
      end
      3: lff_n = 1'b0;
      default: lff_n = 1'b1;
    endcase
  end

  // ==========================================================================
  // Test steps

  task automatic begin_test(string name);
    test_name = name;
    test_failures = 0;
    $display("tb_fragment_builder: test %s", name);
  endtask

  task automatic end_test();
    if (test_failures == 0) begin
      passed++;
      $display("tb_fragment_builder: pass %s", test_name);
    end else begin
      failed++;
      $display("tb_fragment_builder: FAIL %s, %0d checks failed", test_name, test_failures);
    end
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  // Wait for every expected fragment, bounded by the words still to come
  task automatic wait_all(int limit_us);
    time start = $time;
    while (next_expected < expected_count && $time - start < limit_us * 1us) link_cycles(16);
    link_cycles(64);
    check(next_expected == expected_count,
          $sformatf("%0d of %0d fragments received", next_expected, expected_count));
    check(!open_fragment, "a fragment is still open on the link");
  endtask

  task automatic add_events(int count, bit all_regions);
    for (int index = 0; index < count; index++) begin
      while (accept_queue.size() > 24) link_cycles(20);
      add_event(all_regions);
    end
  endtask

  // ==========================================================================
  // Tests

  task automatic test_basic();
    int built = int'(fragments_built), bad = bad_blocks_made, errors = int'(block_errors);
    begin_test("random_blocks");
    add_events(60, 1'b0);
    wait_all(2000);
    check(int'(fragments_built) - built == 60,
          $sformatf("fragments_built rose by %0d, expected 60", int'(fragments_built) - built));
    check(int'(block_errors) - errors == bad_blocks_made - bad,
          $sformatf("block_errors rose by %0d, expected %0d", int'(block_errors) - errors,
                    bad_blocks_made - bad));
    end_test();
  endtask

  task automatic test_all_regions();
    begin_test("all_regions_full");
    cluster_max = 40;
    track_max = 20;
    error_chance = 0;
    add_events(12, 1'b1);
    wait_all(2000);
    cluster_max = 12;
    track_max = 6;
    error_chance = 5;
    end_test();
  endtask

  // DR-12, data equal to both control words, odd and even lengths
  task automatic test_control_values();
    int odd = 0, even = 0, first = expected_count;
    begin_test("control_word_values");
    control_bias = 40;
    source_id = CTRL_EOF;
    run_number = CTRL_BOF;
    det_event_type = CTRL_EOF;
    link_cycles(4);
    add_events(40, 1'b0);
    wait_all(2000);
    for (int index = first; index < expected_count; index++)
      if (expected_length[index] % 2 == 1) odd++;
      else even++;
    check(odd > 0 && even > 0, $sformatf("bench: %0d odd and %0d even fragments", odd, even));
    control_bias = 5;
    source_id = 32'h0051_0007;
    run_number = 32'd123456;
    det_event_type = 32'h0000_0001;
    end_test();
  endtask

  task automatic test_lff_random();
    begin_test("lff_random");
    words_after_lff = 0;
    most_after_lff = 0;
    lff_mode = 1;
    add_events(60, 1'b0);
    wait_all(4000);
    lff_mode = 0;
    $display("tb_fragment_builder: note at most %0d words followed LFF_N low", most_after_lff);
    end_test();
  endtask

  task automatic test_lff_bursts();
    begin_test("lff_bursts_and_ldown");
    most_after_lff = 0;
    lff_mode = 2;
    add_events(40, 1'b0);
    link_cycles(2000);
    @(posedge uclk);
    #3 ldown_n = 1'b0;
    link_cycles(600);
    ldown_n = 1'b1;
    wait_all(4000);
    lff_mode = 0;
    $display("tb_fragment_builder: note at most %0d words followed LFF_N low", most_after_lff);
    end_test();
  endtask

  // DR-12, the last fragment before a pause completes
  task automatic test_pause();
    time presented;
    begin_test("last_fragment_before_pause");
    add_events(7, 1'b0);
    presented = $time;
    wait_all(200);
    $display("tb_fragment_builder: note last fragment complete %.1f us after its event",
             real'(last_word_at - presented) / 1000.0);
    end_test();
  endtask

  // Wait until a long fragment is half sent
  task automatic wait_mid_fragment();
    int waited = 0;
    while (!(open_fragment && received.size() > 40) && waited < 20000) begin
      @(posedge uclk);
      waited++;
    end
    check(open_fragment, "no fragment on the link when the disturbance came");
  endtask

  task automatic test_flush();
    int abandoned = int'(fragments_abandoned), first;
    begin_test("flush_mid_fragment");
    cluster_max = 60;
    track_max = 20;
    add_events(6, 1'b0);
    wait_mid_fragment();
    @(posedge clk);
    #2 flush = 1'b1;
    clear_upstream();
    resume_first = expected_count;
    link_cycles(4);
    flush = 1'b0;
    first = expected_count;
    first_after_reset = -2;
    add_events(3, 1'b0);
    wait_all(2000);
    check(first_after_reset == first,
          $sformatf("first fragment after the flush is %0d, expected %0d", first_after_reset, first));
    check(int'(fragments_abandoned) - abandoned == 1,
          $sformatf("fragments_abandoned rose by %0d, expected 1", int'(fragments_abandoned) - abandoned));
    $display("tb_fragment_builder: note flush lost %0d fragments", lost_fragments);
    cluster_max = 12;
    track_max = 6;
    end_test();
  endtask

  // Upsets in the engines' output buffers: singles corrected, doubles flag the block and the
  // fragment, each entry counted once
  task automatic test_block_upsets();
    int singles = upsets_single, doubles = upsets_double;
    int single_pulses = block_single_pulses, double_pulses = block_double_pulses;
    begin_test("output_buffer_upsets");
    upset_chance = 15;
    add_events(40, 1'b0);
    wait_all(2000);
    upset_chance = 0;
    check(upsets_single - singles > 0 && upsets_double - doubles > 0,
          "bench: no upsets of one kind were made");
    check(block_single_pulses - single_pulses == upsets_single - singles,
          $sformatf("block_corrected pulsed %0d times for %0d corrected entries",
                    block_single_pulses - single_pulses, upsets_single - singles));
    check(block_double_pulses - double_pulses == upsets_double - doubles,
          $sformatf("block_uncorrectable pulsed %0d times for %0d uncorrectable entries",
                    block_double_pulses - double_pulses, upsets_double - doubles));
    $display("tb_fragment_builder: note %0d corrected and %0d uncorrectable entries",
             upsets_single - singles, upsets_double - doubles);
    end_test();
  endtask

  // Upsets in both output FIFOs while the link is held: each counted once in the link
  // domain, and the fragments unchanged
  task automatic test_fifo_upsets();
    int single_before [2], double_before [2];
    int read_entry, write_entry;
    begin_test("output_fifo_upsets");
    for (int fifo = 0; fifo < 2; fifo++) begin
      single_before[fifo] = fifo_single_pulses[fifo];
      double_before[fifo] = fifo_double_pulses[fifo];
    end
    cluster_max = 40;
    track_max = 20;
    lff_mode = 3;
    add_events(6, 1'b0);
    while ((int'(u_builder.length_fifo.w_bin) - int'(u_builder.length_fifo.r_bin) + 1024) % 1024 < 4)
      link_cycles(10);

    // Data FIFO: two data bits and one pair of check bits; length FIFO: one of each
    read_entry = int'(u_builder.data_fifo.r_bin[10:0]);
    write_entry = int'(u_builder.data_fifo.w_bin[10:0]);
    check((write_entry - read_entry + 2048) % 2048 > 8, "bench: output FIFO too empty for upsets");
    u_builder.data_fifo.u_ram.backdoor_flip((read_entry + 2) % 2048, 5);
    link_cycles(1);
    u_builder.data_fifo.u_ram.backdoor_flip((read_entry + 4) % 2048, 40);
    link_cycles(1);
    u_builder.data_fifo.u_ram.backdoor_flip((read_entry + 6) % 2048, 64);
    link_cycles(1);
    u_builder.data_fifo.u_ram.backdoor_flip((read_entry + 6) % 2048, 66);
    link_cycles(1);
    read_entry = int'(u_builder.length_fifo.r_bin[8:0]);
    u_builder.length_fifo.u_ram.backdoor_flip((read_entry + 1) % 512, 3);
    link_cycles(1);
    u_builder.length_fifo.u_ram.backdoor_flip((read_entry + 2) % 512, 14);
    link_cycles(1);
    u_builder.length_fifo.u_ram.backdoor_flip((read_entry + 2) % 512, 15);
    link_cycles(1);
    lff_mode = 0;
    wait_all(2000);
    check(fifo_single_pulses[0] - single_before[0] == 2 && fifo_double_pulses[0] - double_before[0] == 1,
          $sformatf("output FIFO: %0d corrected and %0d uncorrectable pulses, expected 2 and 1",
                    fifo_single_pulses[0] - single_before[0], fifo_double_pulses[0] - double_before[0]));
    check(fifo_single_pulses[1] - single_before[1] == 1 && fifo_double_pulses[1] - double_before[1] == 1,
          $sformatf("length FIFO: %0d corrected and %0d uncorrectable pulses, expected 1 and 1",
                    fifo_single_pulses[1] - single_before[1], fifo_double_pulses[1] - double_before[1]));
    cluster_max = 12;
    track_max = 6;
    end_test();
  endtask

  // Stop the link inside the fragment being sent until the builder has finished more
  task automatic hold_link_for_fragments(int count);
    int waited = 0;
    lff_mode = 3;
    while (int'(fragments_built) - (started - started_base) < count && waited < 4000) begin
      link_cycles(1);
      waited++;
    end
    check(int'(fragments_built) - (started - started_base) >= count,
          $sformatf("bench: fewer than %0d complete fragments held in the output FIFO", count));

    // Let the builder start its next fragment
    link_cycles(30);
  endtask

  // DR-03, bunch side reset alone in mid-fragment, with the resync that follows it
  task automatic test_bunch_reset();
    int abandoned = int'(fragments_abandoned), dropped = int'(fragments_dropped), first;
    int lost_before = lost_fragments, cut_before = cut_fragments, in_fifo;
    int lost_pulses_before = lost_pulses;
    begin_test("bunch_reset_mid_fragment");
    cluster_max = 60;
    track_max = 20;
    add_events(8, 1'b0);
    wait_mid_fragment();
    hold_link_for_fragments(2);
    #3 bunch_request = 1'b1;
    in_fifo = int'(fragments_built) - (started - started_base);
    resume_first = expected_count;
    link_cycles(2);
    flush = 1'b1;
    clear_upstream();
    link_cycles(4);
    flush = 1'b0;
    bunch_request = 1'b0;
    lff_mode = 0;

    // Present an event in the first link cycle after the bunch reset ends
    while (bunch_rst) @(posedge clk);
    #2;
    first = expected_count;
    first_after_reset = -2;
    add_event(1'b0);
    add_events(3, 1'b0);
    wait_all(2000);
    check(first_after_reset == first,
          $sformatf("first fragment after the reset is %0d, expected %0d", first_after_reset, first));
    check(cut_fragments - cut_before == 1, "the fragment on the link was not cut by URESET_N");
    check(int'(fragments_abandoned) - abandoned == 1,
          $sformatf("fragments_abandoned rose by %0d, expected 1", int'(fragments_abandoned) - abandoned));
    check(int'(fragments_dropped) - dropped == 1,
          $sformatf("fragments_dropped rose by %0d on a bunch-side reset, expected 1 for the cut",
                    int'(fragments_dropped) - dropped));
    check(lost_pulses - lost_pulses_before == in_fifo,
          $sformatf("%0d fragment_lost pulses, expected %0d complete fragments in the output FIFO",
                    lost_pulses - lost_pulses_before, in_fifo));
    $display("tb_fragment_builder: note bunch reset lost %0d fragments, %0d of them complete in the output FIFO (one cut on the link)",
             lost_fragments - lost_before, in_fifo);

    // Fragments lost here were built and never started
    started_base = started - int'(fragments_built);
    cluster_max = 12;
    track_max = 6;
    end_test();
  endtask

  // DR-03, link side reset alone in mid-fragment, twice
  task automatic test_link_reset();
    int first, lost_before, in_fifo, lost_pulses_before;
    begin_test("link_reset_mid_fragment");
    cluster_max = 60;
    track_max = 20;
    for (int round = 0; round < 2; round++) begin
      lost_before = lost_fragments;
      lost_pulses_before = lost_pulses;
      add_events(8, 1'b0);
      wait_mid_fragment();
      hold_link_for_fragments(2);
      @(posedge clk);
      in_fifo = int'(fragments_built) - (started - started_base);
      #2 link_request = 1'b1;
      clear_upstream();
      resume_first = expected_count;
      link_cycles(3);
      seen_base = seen_fragments;
      started_base = started;
      link_request = 1'b0;
      lff_mode = 0;

      // Present an event in the first link cycle after the reset ends
      while (rst) @(posedge clk);
      #2;
      first = expected_count;
      first_after_reset = -2;
      add_event(1'b0);
      add_events(3, 1'b0);
      wait_all(2000);
      check(first_after_reset == first,
            $sformatf("round %0d: first fragment after the reset is %0d, expected %0d", round,
                      first_after_reset, first));
      check(fragments_dropped == 1,
            $sformatf("round %0d: fragments_dropped is %0d after the reset, expected 1", round,
                      fragments_dropped));
      check(lost_pulses - lost_pulses_before == in_fifo,
            $sformatf("round %0d: %0d fragment_lost pulses, expected %0d complete fragments in the output FIFO",
                      round, lost_pulses - lost_pulses_before, in_fifo));
      $display("tb_fragment_builder: note link reset %0d lost %0d fragments, %0d of them complete in the output FIFO (one cut on the link)",
               round, lost_fragments - lost_before, in_fifo);
    end
    cluster_max = 12;
    track_max = 6;
    end_test();
  endtask

  // ==========================================================================

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("tb_fragment_builder: seed %0d", seed);
    for (int region = 0; region < NUM_REGIONS; region++) blk_desc[region] = '0;
    #100;
    bunch_request = 1'b0;
    link_request = 1'b0;
    link_cycles(40);
    test_basic();
    test_all_regions();
    test_control_values();
    test_lff_random();
    test_lff_bursts();
    test_pause();
    test_block_upsets();
    test_fifo_upsets();
    test_flush();
    test_bunch_reset();
    test_link_reset();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("tb_fragment_builder: FAIL time-out in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
