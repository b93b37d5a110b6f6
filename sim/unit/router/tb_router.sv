// Region router testbench

module tb_router;
  import pf_pkg::*;
  import router_pkg::*;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int LAT = 3;
  localparam int WAIT_LIMIT = 200000;

  int passed, failed;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("tb_router: FAIL %s", what);
    end
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;

    // Park the caller so that nothing runs after the closing line
    wait (1'b0);
  endtask

  logic clk;

  initial clk = 1'b0;
  always #7 clk = ~clk;

  // Device
  logic [2:0]                      rst_tmr;
  logic                            rst, run;
  logic                            resync = 1'b0;
  logic [2:0][15:0]                pt_link_copies;
  logic [NUM_LINKS-1:0]            entry_valid, entry_ready;
  commit_entry_t [NUM_LINKS-1:0]   entry;
  accept_desc_t                    event_desc;
  logic [NUM_LINKS-1:0]            sel_rd_req, sel_rd_copy, sel_rd_double, sel_release;
  logic [NUM_LINKS-1:0][9:0]       sel_rd_addr;
  logic [NUM_LINKS-1:0][25:0]      sel_rd_data;
  logic [NUM_REGIONS-1:0]          bank_free, stage_wr_en, fill_valid, fill_ready;
  logic [NUM_REGIONS-1:0][8:0]     stage_wr_addr;
  logic [NUM_REGIONS-1:0][71:0]    stage_wr_data;
  staging_desc_t [NUM_REGIONS-1:0] fill_desc;
  logic                            status_valid, status_ready;
  route_status_t                   status;
  logic                            tap_start, tap_end;
  logic [23:0]                     tap_l1id;
  logic [7:0]                      tap_ecr;
  logic [11:0]                     tap_bcid;
  logic [1:0]                      tap_valid;
  logic [95:0]                     tap_word;
  logic [7:0]                      tap_link;
  logic [15:0]                     tap_position;
  logic                            bend_write;
  logic [9:0]                      bend_address, bend_write_data, bend_read_data;
  logic                            bend_err_single, bend_err_double;
  logic                            datapath_error, entry_mismatch;

  region_router #(.SEL_READ_LAT(LAT)) dut (
    .clk, .rst_tmr, .rst, .resync, .run, .pt_link_copies,
    .entry_valid, .entry_ready, .entry, .event_desc,
    .sel_rd_req, .sel_rd_copy, .sel_rd_addr, .sel_rd_data, .sel_rd_double, .sel_release,
    .bank_free, .stage_wr_en, .stage_wr_addr, .stage_wr_data,
    .fill_valid, .fill_desc, .fill_ready,
    .status_valid, .status_ready, .status,
    .tap_start, .tap_l1id, .tap_ecr, .tap_bcid, .tap_end, .tap_valid, .tap_word, .tap_link,
    .tap_position,
    .bend_write, .bend_address, .bend_write_data, .bend_read_data,
    .bend_err_single, .bend_err_double, .datapath_error, .entry_mismatch);

  // Vectors
  string folder;
  int    events;
  string event_name [$];
  int    event_l1id [$], event_pt_link [$], event_stall [$], event_double [$];
  int    event_delay [$][16];
  int    link_info [$][12];
  int    link_word_first [$];
  logic [25:0] link_words [$];
  int    region_info [$][9];
  int    region_first [$];
  int    expect_addr [$];
  logic [71:0] expect_data [$];
  int    status_info [$][10];
  logic [9:0] bend_table [1024];

  task automatic load_vectors(output bit ok);
    string path, line, token, name;
    int file, fields, values [20];
    logic [25:0] word;
    logic [71:0] data;
    int delays [16], info [12], region [9], record [10];

    ok = 1'b0;
    path = {folder, "/bend.txt"};
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(line, file));
    for (int index = 0; index < 1024; index++)
      if ($fscanf(file, "%h", bend_table[index]) != 1) begin
        check(1'b0, $sformatf("%s: unparsed entry %0d", path, index));
        return;
      end
    $fclose(file);

    path = {folder, "/events.txt"};
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(line, file));
    fields = $fscanf(file, "%s %d", token, events);
    if (fields != 2 || token != "events") begin
      check(1'b0, $sformatf("%s: no event count", path));
      return;
    end
    for (int e = 0; e < events; e++) begin
      fields = $fscanf(file, "%s %s %h %d %d %d", token, name, values[0], values[1], values[2],
                       values[3]);
      for (int k = 0; k < 16; k++) fields += $fscanf(file, "%d", delays[k]);
      if (fields != 22 || token != "event") begin
        check(1'b0, $sformatf("%s: unparsed event line %0d", path, e));
        return;
      end
      event_name.push_back(name);
      event_l1id.push_back(values[0]);
      event_pt_link.push_back(values[1]);
      event_stall.push_back(values[2]);
      event_double.push_back(values[3]);
      event_delay.push_back(delays);

      // copy, start, clusters, tracks, missing, truncated, damaged, outcomes, low bits, words
      for (int k = 0; k < 16; k++) begin
        fields = $fscanf(file, "%s", token);
        for (int n = 0; n < 12; n++) fields += $fscanf(file, "%d", values[n]);
        if (fields != 13 || token != "link" || values[0] != k) begin
          check(1'b0, $sformatf("%s: unparsed link %0d of event %s", path, k, name));
          return;
        end
        for (int n = 0; n < 11; n++) info[n] = values[n + 1];
        info[11] = 0;
        link_info.push_back(info);
        link_word_first.push_back(link_words.size());
        for (int w = 0; w < values[11]; w++) begin
          if ($fscanf(file, "%h", word) != 1) begin
            check(1'b0, $sformatf("%s: unparsed ring word of event %s", path, name));
            return;
          end
          link_words.push_back(word);
        end
      end

      for (int r = 0; r < 8; r++) begin
        fields = $fscanf(file, "%s", token);
        for (int n = 0; n < 10; n++) fields += $fscanf(file, "%d", values[n]);
        if (fields != 11 || token != "region" || values[0] != r) begin
          check(1'b0, $sformatf("%s: unparsed region %0d of event %s", path, r, name));
          return;
        end
        for (int n = 0; n < 9; n++) region[n] = values[n + 1];
        region_info.push_back(region);
        region_first.push_back(expect_addr.size());
        for (int w = 0; w < region[6] + region[7] + region[8]; w++) begin
          if ($fscanf(file, "%d %h", values[0], data) != 2) begin
            check(1'b0, $sformatf("%s: unparsed staging word of event %s", path, name));
            return;
          end
          expect_addr.push_back(values[0]);
          expect_data.push_back(data);
        end
      end

      fields = $fscanf(file, "%s %h %h %h %h %h %d %d %d %h %d", token, record[0], record[1],
                       record[2], record[3], record[4], record[5], record[6], record[7],
                       record[8], record[9]);
      if (fields != 11 || token != "status") begin
        check(1'b0, $sformatf("%s: unparsed status of event %s", path, name));
        return;
      end
      status_info.push_back(record);
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  // Selector read ports: both rings of each link behind a fixed read latency. The event's
  // double_word link returns its first word of the event as uncorrectable.
  logic [25:0] ring [16][2][1024];
  logic        pipe_copy [16][LAT];
  logic [9:0]  pipe_addr [16][LAT];
  logic        pipe_double [16][LAT];
  int          window_start [16], window_size [16], window_copy [16];
  bit          window_open [16], double_due [16];
  int          stray_reads, doubles_sent;

  always @(posedge clk)
    for (int k = 0; k < 16; k++) begin
      for (int s = LAT - 1; s > 0; s--) begin
        pipe_copy[k][s] <= pipe_copy[k][s-1];
        pipe_addr[k][s] <= pipe_addr[k][s-1];
        pipe_double[k][s] <= pipe_double[k][s-1];
      end
      pipe_copy[k][0] <= sel_rd_copy[k];
      pipe_addr[k][0] <= sel_rd_addr[k];
      pipe_double[k][0] <= sel_rd_req[k] && double_due[k];
      if (sel_rd_req[k] && double_due[k]) begin
        double_due[k] = 1'b0;
        doubles_sent++;
      end

      // Every read must fall inside the kept frame of the event being placed
      if (sel_rd_req[k]) begin
        int offset = (int'(sel_rd_addr[k]) - window_start[k] + 1024) % 1024;
        if (!window_open[k] || int'(sel_rd_copy[k]) != window_copy[k] ||
            offset >= window_size[k]) begin
          stray_reads++;
          if (stray_reads <= 5)
            $display("tb_router: FAIL link %0d read copy %0d address %0d outside its event", k,
                     sel_rd_copy[k], sel_rd_addr[k]);
        end
      end
    end

  for (genvar k = 0; k < 16; k++) begin : gen_read
    assign sel_rd_data[k] = ring[k][pipe_copy[k][LAT-1]][pipe_addr[k][LAT-1]];
    assign sel_rd_double[k] = pipe_double[k][LAT-1];
  end

  // Engines: two banks per region, held for a while after each handover
  int full_banks [8], hold_left [8][$], stall;
  int unsigned seed;
  int handed [8], wrong_bank_writes;
  logic [71:0] bank_data [8][512];
  bit          bank_written [8][512];
  int          bank_writes [8], double_writes [8];

  logic [7:0] engine_hold = '0;

  always_comb
    for (int r = 0; r < 8; r++) bank_free[r] = full_banks[r] < 2;
  assign fill_ready = bank_free & ~engine_hold;

  always @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (stage_wr_en[r]) begin
        if (!bank_free[r]) wrong_bank_writes++;
        if (bank_written[r][stage_wr_addr[r]]) double_writes[r]++;
        bank_written[r][stage_wr_addr[r]] = 1'b1;
        bank_data[r][stage_wr_addr[r]] = stage_wr_data[r];
        bank_writes[r]++;
      end
      if (hold_left[r].size() > 0) begin
        hold_left[r][0]--;
        if (hold_left[r][0] <= 0) begin
          void'(hold_left[r].pop_front());
          full_banks[r]--;
        end
      end
      if (fill_valid[r] && fill_ready[r]) begin
        check_region(r, handed[r], fill_desc[r]);
        handed[r]++;
        full_banks[r]++;
        hold_left[r].push_back(stall == 0 ? 8 : 40 + int'($urandom(seed) % (200 * stall)));
        for (int a = 0; a < 512; a++) bank_written[r][a] = 1'b0;
        bank_writes[r] = 0;
        double_writes[r] = 0;
      end
    end
  end

  // Check the check bits of every staging write against the code, overflowed regions too
  int code_errors, code_writes;

  always @(posedge clk)
    if (!rst)
      for (int r = 0; r < 8; r++)
        if (stage_wr_en[r]) begin
          logic [7:0] want;
          want = 8'(ecc_pkg::encode(ecc_pkg::data_t'(stage_wr_data[r][63:0]), 64));
          code_writes++;
          if (stage_wr_data[r][71:64] != want) begin
            code_errors++;
            if (code_errors <= 5)
              $display("tb_router: FAIL region %0d address %0d codeword %h, check bits should be %h",
                       r, stage_wr_addr[r], stage_wr_data[r], want);
          end
        end

  // Staged words of the order cases, kept for a direct comparison
  logic [71:0] order_words [3][8][512];
  bit          order_seen [3][8][512];

  function automatic void check_region(int r, int e, staging_desc_t desc);
    int index = 8*e + r;
    int info [9];
    int first, core, overlap, tracks, first_wrong, misses;
    string label;
    logic [71:0] got, want;
    bit used [512];

    if (e >= events) begin
      check(1'b0, $sformatf("region %0d: handover %0d beyond the last event", r, e));
      return;
    end
    info = region_info[index];
    first = region_first[index];
    core = info[6];
    overlap = info[7];
    tracks = info[8];
    label = $sformatf("%s region %0d", event_name[e], r);

    check(desc.l1id == 24'(event_l1id[e]) && desc.overflow == (info[4] != 0) &&
          desc.links_missing == 2'(info[5]),
          $sformatf("%s: descriptor l1id %h overflow %0d missing %0d, expected %h %0d %0d", label,
                    desc.l1id, desc.overflow, desc.links_missing, event_l1id[e], info[4], info[5]));
    check(double_writes[r] == 0, $sformatf("%s: %0d addresses written twice", label,
                                           double_writes[r]));
    if (info[4] != 0) return;

    check(desc.core_clusters == 10'(info[0]) && desc.clusters == 10'(info[1]) &&
          desc.tracks == 10'(info[2]) && desc.core_tracks == 10'(info[3]),
          $sformatf("%s: descriptor counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", label,
                    desc.core_clusters, desc.clusters, desc.tracks, desc.core_tracks, info[0],
                    info[1], info[2], info[3]));
    check(bank_writes[r] == core + overlap + tracks,
          $sformatf("%s: %0d staging writes, expected %0d", label, bank_writes[r],
                    core + overlap + tracks));

    // Core clusters and tracks at their fixed addresses
    first_wrong = -1;
    for (int w = 0; w < core + overlap + tracks; w++) begin
      int address = expect_addr[first + w];
      if (address < 0) continue;
      got = bank_written[r][address] ? bank_data[r][address] : 72'hx;
      want = expect_data[first + w];
      if (got !== want && first_wrong < 0) begin
        first_wrong = address;
        $display("tb_router: %s address %0d holds %h, expected %h", label, address, got, want);
      end
    end
    check(first_wrong < 0, $sformatf("%s: core cluster or track word wrong, first at address %0d",
                                     label, first_wrong));

    // Overlap clusters in any order after the core clusters
    misses = 0;
    for (int a = 0; a < 512; a++) used[a] = 1'b0;
    for (int w = core; w < core + overlap; w++) begin
      bit found = 1'b0;
      for (int a = core; a < core + overlap; a++)
        if (!found && !used[a] && bank_written[r][a] && bank_data[r][a] == expect_data[first + w]) begin
          used[a] = 1'b1;
          found = 1'b1;
        end
      if (!found) begin
        misses++;
        if (misses == 1)
          $display("tb_router: %s overlap cluster %h not found at %0d to %0d", label,
                   expect_data[first + w], core, core + overlap - 1);
      end
    end
    check(misses == 0, $sformatf("%s: %0d of %0d overlap clusters missing", label, misses, overlap));

    // Keep the order cases for comparison with each other
    for (int k = 0; k < 3; k++)
      if (event_name[e] == (k == 0 ? "order_together" : k == 1 ? "order_reverse" : "order_random"))
        for (int a = 0; a < 512; a++) begin
          order_seen[k][r][a] = bank_written[r][a];
          order_words[k][r][a] = bank_data[r][a];
        end
  endfunction

  // Status records
  int statuses;

  always @(posedge clk)
    if (status_valid && status_ready) begin
      if (statuses < events) begin
        int record [10];
        string label;
        record = status_info[statuses];
        label = event_name[statuses];
        check(status.l1id == 24'(record[0]) && status.links_missing == 16'(record[1]) &&
              status.links_truncated == 16'(record[2]) && status.copy_a_bad == 16'(record[3]) &&
              status.copy_b_bad == 16'(record[4]) && status.damaged_kept == (record[5] != 0) &&
              status.size_error == (record[6] != 0) && status.crc_error == (record[7] != 0) &&
              status.regions_overflowed == 8'(record[8]) &&
              status.datapath_error == (record[9] != 0),
              $sformatf("%s: status %h %h %h %h %h %0d%0d%0d %h %0d, expected %h %h %h %h %h %0d%0d%0d %h %0d",
                        label, status.l1id, status.links_missing, status.links_truncated,
                        status.copy_a_bad, status.copy_b_bad, status.damaged_kept,
                        status.size_error, status.crc_error, status.regions_overflowed,
                        status.datapath_error, record[0], record[1], record[2], record[3],
                        record[4], record[5], record[6], record[7], record[8], record[9]));
      end else begin
        check(1'b0, "status record beyond the last event");
      end
      statuses++;
    end

  always @(posedge clk) status_ready <= stall == 0 ? 1'b1 : ($urandom(seed) % 4) != 0;

  // Error pulses, each counted with the event being placed
  int error_cycles, mismatch_pulses, releases, pulse_event;
  int error_events [$], mismatch_events [$];
  longint cycle, accept_cycle;

  always @(posedge clk) begin
    cycle++;
    if (sel_release[0])
      $display("tb_router: event %0d %s released %0d cycles after its accept", releases,
               event_name[releases], cycle - accept_cycle);
    if (datapath_error) begin
      error_cycles++;
      error_events.push_back(pulse_event);
    end
    if (entry_mismatch) begin
      mismatch_pulses++;
      mismatch_events.push_back(pulse_event);
    end
    releases += int'(sel_release[0]);
  end

  // Spy tap: every object word read from a kept frame, once, between the event's strobes
  typedef struct {
    int          link;
    int          position;
    logic [47:0] pair;
  } tap_item_t;

  tap_item_t tap_items [$];
  int  tap_events, tap_errors, tap_pairs;
  bit  tap_open;

  function automatic void tap_fail(string what);
    tap_errors++;
    if (tap_errors <= 5) $display("tb_router: FAIL tap: %s", what);
  endfunction

  function automatic void tap_close(int e);
    int expected, info [12], first, base, misses;
    bit used [$];
    expected = 0;
    misses = 0;
    for (int n = 0; n < tap_items.size(); n++) used.push_back(1'b0);
    for (int k = 0; k < 16; k++) begin
      info = link_info[16*e + k];
      if (info[4] != 0) continue;
      first = link_word_first[16*e + k];
      base = first + 2;
      for (int i = 0; i < info[2] + info[3]; i++) begin
        logic [47:0] want;
        bit found = 1'b0;
        want = {link_words[base + 4 + 2*i][23:0], link_words[base + 3 + 2*i][23:0]};
        expected++;
        for (int n = 0; n < tap_items.size(); n++)
          if (!found && !used[n] && tap_items[n].link == k && tap_items[n].position == 3 + 2*i &&
              tap_items[n].pair == want) begin
            used[n] = 1'b1;
            found = 1'b1;
          end
        if (!found) misses++;
      end
    end
    if (misses != 0 || tap_items.size() != expected)
      tap_fail($sformatf("%s: %0d pairs seen, %0d expected, %0d not found", event_name[e],
                         tap_items.size(), expected, misses));
    tap_pairs += tap_items.size();
    tap_items.delete();
  endfunction

  always @(posedge clk)
    if (!rst) begin
      if (tap_start && (tap_end || tap_valid != '0)) tap_fail("start strobe beside words or the end");
      if (tap_end && tap_valid != '0) tap_fail("end strobe beside words");
      if (tap_start) begin
        if (tap_open) tap_fail("start strobe inside an event");
        if (tap_events >= events) tap_fail("start strobe beyond the last event");
        else if (tap_l1id != 24'(event_l1id[tap_events]) || tap_ecr != 8'(tap_events + 1) ||
                 tap_bcid != 12'(7 * tap_events + 3))
          tap_fail($sformatf("%s: start strobe carries %h %h %h", event_name[tap_events], tap_l1id,
                             tap_ecr, tap_bcid));
        tap_open = 1'b1;
      end
      for (int b = 0; b < 2; b++)
        if (tap_valid[b]) begin
          tap_item_t item;
          if (!tap_open) tap_fail("word outside an event");
          item.link = int'(tap_link[4*b +: 4]);
          item.position = int'(tap_position[8*b +: 8]);
          item.pair = tap_word[48*b +: 48];
          tap_items.push_back(item);
        end
      if (tap_end) begin
        if (!tap_open) tap_fail("end strobe outside an event");
        else tap_close(tap_events);
        tap_open = 1'b0;
        tap_events++;
      end
    end

  // A bend table read must never meet a write of the same word in one clock
  int bend_collisions;

  always @(posedge clk)
    if (dut.u_bend.read_en && dut.u_bend.write_en && dut.u_bend.read_addr == dut.u_bend.write_addr) begin
      bend_collisions++;
      if (bend_collisions <= 3)
        $display("tb_router: FAIL bend table word %0d read and written in one clock",
                 dut.u_bend.read_addr);
    end

  int bend_singles, bend_doubles;

  always @(posedge clk) begin
    bend_singles += int'(bend_err_single);
    bend_doubles += int'(bend_err_double);
  end

  // Commit entries, one event at a time, each link after its own delay
  int accepted;

  task automatic offer(int e);
    commit_entry_t fresh;
    int waited, info [12], first, clock_count;

    // Change PT_LINK only while nothing is placed
    if (pt_link_copies[0] != 16'(event_pt_link[e])) begin
      waited = 0;
      while (handed[0] < e || handed[7] < e || statuses < e) begin
        @(posedge clk);
        if (++waited > WAIT_LIMIT) begin
          check(1'b0, $sformatf("time-out before PT_LINK of %s", event_name[e]));
          finish();
        end
      end
      #1 pt_link_copies = {3{16'(event_pt_link[e])}};
    end
    #1 stall = event_stall[e];

    // Store each kept frame with its record in its ring, then offer the entries in delay order
    for (int k = 0; k < 16; k++) begin
      info = link_info[16*e + k];
      first = link_word_first[16*e + k];
      for (int w = 0; w < info[10]; w++)
        ring[k][info[0]][(info[1] - 2 + w + 1024) % 1024] = link_words[first + w];
      fresh = '0;
      fresh.event_low = 4'(info[9]);
      fresh.missing = info[4] != 0;
      fresh.copy = info[0] != 0;
      fresh.start = 10'(info[1]);
      fresh.clusters = 7'(info[2]);
      fresh.tracks = 7'(info[3]);
      fresh.truncated = info[5] != 0;
      fresh.damaged = info[6] != 0;
      fresh.outcome_a = copy_outcome_t'(info[7]);
      fresh.outcome_b = copy_outcome_t'(info[8]);
      entry[k] = fresh;
    end
    event_desc = '0;
    event_desc.ecr_count = 8'(e + 1);
    event_desc.l1id = 24'(event_l1id[e]);
    event_desc.bcid = 12'(7 * e + 3);
    event_desc.orbit = 32'(e);
    clock_count = 0;
    waited = 0;
    forever begin
      bit taken;
      #1;
      for (int k = 0; k < 16; k++)
        if (clock_count >= event_delay[e][k]) entry_valid[k] = 1'b1;
      #1 taken = entry_valid == '1 && entry_ready == '1;
      @(posedge clk);
      clock_count++;
      if (taken) break;
      if (++waited > WAIT_LIMIT) begin
        check(1'b0, $sformatf("time-out: %s not accepted", event_name[e]));
        finish();
      end
    end

    // Reads of this event may start now
    for (int k = 0; k < 16; k++) begin
      info = link_info[16*e + k];
      window_open[k] = info[4] == 0;
      window_start[k] = info[1];
      window_copy[k] = info[0];
      window_size[k] = info[10] - 2;
      double_due[k] = k == event_double[e];
    end
    pulse_event = e;
    accept_cycle = cycle;
    #1 entry_valid = '0;
    accepted = e + 1;
    $display("tb_router: event %0d %s accepted", e, event_name[e]);
  endtask

  task automatic produce();
    for (int e = 0; e < events; e++) offer(e);
  endtask

  // Host window: write the table with gaps so that polls and scrub reads fall between the
  // writes, then read part of it back
  task automatic load_bend();
    int mismatches;
    for (int index = 0; index < 1024; index++) begin
      #1 bend_write = 1'b1;
      bend_address = 10'(index);
      bend_write_data = bend_table[index];
      @(posedge clk);
      #1 bend_write = 1'b0;
      repeat (index % 3) @(posedge clk);
    end
    mismatches = 0;
    for (int index = 0; index < 1024; index += 61) begin
      #1 bend_address = 10'(index);
      repeat (10) @(posedge clk);
      if (bend_read_data != bend_table[index]) mismatches++;
    end
    check(mismatches == 0, $sformatf("%0d bend table read-backs differ", mismatches));
  endtask

  // Wait for every event's handovers and status record, then count them
  task automatic drain();
    int waited = 0;
    while (handed[7] < events || handed[0] < events || statuses < events) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        check(1'b0, $sformatf("time-out: %0d handovers and %0d status records of %0d events",
                              handed[0], statuses, events));
        break;
      end
    end
    repeat (20) @(posedge clk);
    for (int r = 0; r < 8; r++)
      check(handed[r] == events, $sformatf("region %0d: %0d handovers for %0d events", r,
                                           handed[r], events));
    check(statuses == events, $sformatf("%0d status records for %0d events", statuses, events));
  endtask

  function automatic logic [9:0] pt_bend_index(logic [15:0] pt);
    int exponent = 0;
    for (int b = 1; b < 16; b++)
      if (pt[b]) exponent = b;
    return {4'(exponent), 6'({pt, 6'd0} >> exponent)};
  endfunction

  // Host bend writes during a long placement. Every write made while RUN is 0 must land, in
  // order, whatever the router state, and a write made while RUN is 1 is dropped.
  localparam logic [1:0] ROUTER_IDLE = 2'd0;
  localparam logic [1:0] ROUTER_HANDOVER = 2'd3;
  localparam int WRITE_GAP = 20;
  localparam int WRITE_PERIOD = 90;
  localparam int HANDOVER_HOLD = 60;

  task automatic bend_window();
    int source, e, waited, gap, written, handover_cycles, lost;
    int info [12], first;
    int write_entry [$], write_state [$];
    logic [9:0] write_value [$];
    logic [9:0] final_value [int];
    bit used [1024];
    int spare [$];
    int writes_in [4];
    logic [1:0] state, last_state;
    bit due;
    string state_name [4] = '{"IDLE", "SETUP", "PLACE", "HANDOVER"};

    // Repeat the longest placement as a new event
    source = -1;
    for (int n = 0; n < events; n++)
      if (event_name[n] == "saturation") source = n;
    check(source >= 0, "no saturation event in the vectors");
    if (source < 0) return;
    e = events;
    event_name.push_back("bend_window");
    event_l1id.push_back(event_l1id[source]);
    event_pt_link.push_back(event_pt_link[source]);
    event_stall.push_back(event_stall[source]);
    event_double.push_back(event_double[source]);
    event_delay.push_back(event_delay[source]);
    for (int k = 0; k < 16; k++) begin
      link_info.push_back(link_info[16*source + k]);
      link_word_first.push_back(link_word_first[16*source + k]);
    end
    for (int r = 0; r < 8; r++) begin
      region_info.push_back(region_info[8*source + r]);
      region_first.push_back(region_first[8*source + r]);
    end
    status_info.push_back(status_info[source]);
    events++;

    // List the table entries that no track of the event looks up
    for (int index = 0; index < 1024; index++) used[index] = 1'b0;
    for (int k = 0; k < 16; k++) begin
      info = link_info[16*e + k];
      if (info[4] != 0) continue;
      first = link_word_first[16*e + k];
      for (int i = info[2]; i < info[2] + info[3]; i++)
        used[pt_bend_index(link_words[first + 5 + 2*i][15:0])] = 1'b1;
    end
    for (int index = 1023; index >= 0; index--)
      if (!used[index]) spare.push_back(index);
    $display("tb_router: %0d of 1024 bend entries unused by %s", spare.size(), event_name[source]);
    check(spare.size() >= 40, $sformatf("only %0d spare bend entries", spare.size()));
    if (spare.size() < 40) return;

    // Write one entry with RUN at 1 while the router is idle
    check(run == 1'b1 && dut.state == ROUTER_IDLE,
          "router not idle with RUN at 1 before the bend writes");
    #1 bend_write = 1'b1;
    bend_address = 10'(spare[0]);
    bend_write_data = ~bend_table[spare[0]];
    @(posedge clk);
    #1 bend_write = 1'b0;
    repeat (WRITE_GAP) @(posedge clk);
    $display("tb_router: bend entry %0d written with RUN at 1", spare[0]);

    // Hold one engine so that the handover spans several host writes
    engine_hold[7] = 1'b1;
    offer(e);
    state = dut.state;
    check(state != ROUTER_IDLE,
          $sformatf("%s accepted but the router is still idle", event_name[e]));

    // Clear RUN and write spare entries until the event is handed over
    run = 1'b0;
    written = 0;
    gap = WRITE_GAP;
    due = 1'b1;
    handover_cycles = 0;
    last_state = state;
    waited = 0;
    while (state != ROUTER_IDLE) begin
      if (gap >= WRITE_GAP && (due || gap >= WRITE_PERIOD)) begin
        int entry_index;
        logic [9:0] value;

        // Rewrite the entry of the previous write once, to check that the later value wins
        entry_index = written == 3 ? write_entry[written - 1] : spare[written + 1];
        value = written == 3 ? bend_table[entry_index] ^ 10'h155 : ~bend_table[entry_index];
        bend_write = 1'b1;
        bend_address = 10'(entry_index);
        bend_write_data = value;
        write_entry.push_back(entry_index);
        write_value.push_back(value);
        write_state.push_back(int'(state));
        writes_in[state]++;
        $display("tb_router: bend write %0d to entry %0d in %s, cycle %0d of the event", written,
                 entry_index, state_name[state], cycle - accept_cycle);
        written++;
        gap = 0;
        due = 1'b0;
      end
      @(posedge clk);
      #1 bend_write = 1'b0;
      gap++;
      state = dut.state;
      if (state != last_state) due = 1'b1;
      last_state = state;
      if (state == ROUTER_HANDOVER) handover_cycles++;
      if (handover_cycles == HANDOVER_HOLD) engine_hold = '0;
      if (++waited > WAIT_LIMIT) begin
        check(1'b0, $sformatf("time-out: %s still placed", event_name[e]));
        engine_hold = '0;
        break;
      end
    end
    $display("tb_router: %0d bend writes, %0d in SETUP, %0d in PLACE, %0d in HANDOVER", written,
             writes_in[1], writes_in[2], writes_in[3]);
    check(writes_in[1] > 0 && writes_in[2] > 1 && writes_in[3] > 0,
          "bend writes missed one of SETUP, PLACE and HANDOVER");

    // Let the handover and the status record complete
    drain();
    check(releases == events, $sformatf("%0d selector releases for %0d events", releases, events));
    check(stray_reads == 0, $sformatf("%0d selector reads outside the event", stray_reads));
    check(tap_events == events && tap_errors == 0 && !tap_open,
          $sformatf("tap: %0d events closed of %0d, %0d errors", tap_events, events, tap_errors));
    check(bend_collisions == 0, $sformatf("%0d bend table reads met a write of their word",
                                          bend_collisions));

    // Read back every entry written, the RUN 1 entry first
    #1 bend_address = 10'(spare[0]);
    repeat (10) @(posedge clk);
    check(bend_read_data == bend_table[spare[0]],
          $sformatf("bend entry %0d reads %h after a write with RUN at 1, expected %h", spare[0],
                    bend_read_data, bend_table[spare[0]]));
    for (int n = 0; n < written; n++) final_value[write_entry[n]] = write_value[n];
    lost = 0;
    for (int n = 0; n < written; n++) begin
      int entry_index = write_entry[n];
      if (write_value[n] != final_value[entry_index]) continue;
      #1 bend_address = 10'(entry_index);
      repeat (10) @(posedge clk);
      if (bend_read_data != write_value[n]) lost++;
      check(bend_read_data == write_value[n],
            $sformatf("bend entry %0d reads %h, expected %h from the write in %s (old value %h)",
                      entry_index, bend_read_data, write_value[n], state_name[write_state[n]],
                      bend_table[entry_index]));
    end
    $display("tb_router: %0d bend entries read back, %0d without their last write",
             final_value.size(), lost);
  endtask

  // Sequence
  initial begin
    bit ok;
    int mismatches, singles_before;

    rst_tmr = 3'b111;
    rst = 1'b1;
    run = 1'b0;
    entry_valid = '0;
    entry = '0;
    event_desc = '0;
    bend_write = 1'b0;
    bend_address = '0;
    bend_write_data = '0;
    pt_link_copies = {3{16'd16}};
    stall = 0;
    seed = 32'd12345;
    for (int k = 0; k < 16; k++) begin
      for (int a = 0; a < 1024; a++) begin
        ring[k][0][a] = {2'b11, 24'hDEAD00 | 24'(a)};
        ring[k][1][a] = {2'b11, 24'hBEEF00 | 24'(a)};
      end
      for (int s = 0; s < LAT; s++) begin
        pipe_copy[k][s] = 1'b0;
        pipe_addr[k][s] = '0;
        pipe_double[k][s] = 1'b0;
      end
      double_due[k] = 1'b0;
    end

    if (!$value$plusargs("cases=%s", folder)) begin
      check(1'b0, "no +cases=FOLDER given");
      finish();
    end
    load_vectors(ok);
    if (!ok) finish();
    $display("tb_router: %0d events read from %s", events, folder);

    repeat (5) @(posedge clk);
    #1 rst_tmr = 3'b000;
    rst = 1'b0;
    repeat (5) @(posedge clk);

    load_bend();
    $display("tb_router: bend table loaded");

    // Upset two table words, one of them the bending track's (pT 39, index 334), and let
    // the scrub correct them
    singles_before = bend_singles;
    dut.u_bend.backdoor_flip(334, 4);
    @(posedge clk);
    dut.u_bend.backdoor_flip(1000, 12);
    repeat (12000) @(posedge clk);
    check(bend_singles - singles_before >= 2 && bend_doubles == 0,
          $sformatf("bend table upsets: %0d corrected, %0d uncorrectable, expected 2 and 0",
                    bend_singles - singles_before, bend_doubles));
    #1 run = 1'b1;

    produce();

    // Let the last event drain
    drain();
    check(releases == events, $sformatf("%0d selector releases for %0d events", releases, events));
    check(stray_reads == 0, $sformatf("%0d selector reads outside the event", stray_reads));
    check(wrong_bank_writes == 0, $sformatf("%0d staging writes into a full bank", wrong_bank_writes));
    $display("tb_router: staging codewords checked on %0d writes, %0d wrong", code_writes,
             code_errors);
    check(code_writes > 0 && code_errors == 0,
          $sformatf("%0d staging writes with wrong check bits of %0d", code_errors, code_writes));

    // One pulse of each kind, in its own event
    check(doubles_sent == 1 && error_cycles == 1 && error_events.size() == 1 &&
          event_name[error_events[0]] == "double_word",
          $sformatf("datapath_error asserted in %0d cycles for %0d uncorrectable words", error_cycles,
                    doubles_sent));
    check(mismatch_pulses == 1 && event_name[mismatch_events[0]] == "skewed_entry",
          $sformatf("entry_mismatch pulsed %0d times, expected once in skewed_entry",
                    mismatch_pulses));

    $display("tb_router: tap showed %0d object pairs in %0d events", tap_pairs, tap_events);
    check(tap_events == events && tap_errors == 0 && !tap_open,
          $sformatf("tap: %0d events closed of %0d, %0d errors", tap_events, events, tap_errors));
    check(bend_collisions == 0, $sformatf("%0d bend table reads met a write of their word",
                                          bend_collisions));

    // The order cases must stage the same core clusters and tracks
    mismatches = 0;
    for (int k = 1; k < 3; k++)
      for (int r = 0; r < 8; r++)
        for (int a = 0; a < 512; a++) begin
          int core = region_info[8*3 + r][0];
          if ((a < core || a >= 512 - region_info[8*3 + r][2]) &&
              (order_seen[k][r][a] != order_seen[0][r][a] ||
               order_words[k][r][a] != order_words[0][r][a]))
            mismatches++;
        end
    check(event_name.size() > 5 && event_name[3] == "order_together",
          "order cases not at events 3 to 5");
    check(mismatches == 0, $sformatf("%0d core or track words differ between entry orders",
                                     mismatches));

    bend_window();
    finish();
  end

  initial begin
    #(64'd200_000_000);
    check(1'b0, "watchdog: the bench did not finish");
    finish();
  end

endmodule
