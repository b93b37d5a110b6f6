// Linker engine testbench

module tb_engine;
  import pf_pkg::*;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int WAIT_READ = 8;
  localparam int WAIT_LIMIT = 400000;
  localparam int ST_CMP = 8;

  // Schedule constants and read latency of the linker engine chapter
  localparam int DOC_START_LAT = 2;
  localparam int DOC_LINK_LAT = 6;
  localparam int DOC_ACC_LAT = 10;
  localparam int DOC_CMP_LAT = 11;
  localparam int DOC_READ_LATENCY = 3;

  int passed, failed;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("tb_engine: FAIL %s", what);
    end
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;

    // Park the caller so that nothing runs after the closing line
    wait (1'b0);
  endtask

  logic clk;

  initial clk = 1'b0;
  always #7 clk = ~clk;

  // Engines and table copies
  logic [2:0]     rst_tmr;
  logic           rst;
  engine_config_t cfg_copies [3];

  logic [7:0]          wr_en, bank_free, fill_valid, fill_ready;
  logic [8:0]          wr_addr [8];
  logic [63:0]         wr_data [8];
  logic [7:0]          wr_parity, flip_en;
  logic [8:0]          flip_addr [8];
  logic [63:0]         flip_data [8];
  staging_desc_t       fill_desc [8];
  logic [7:0]          cal_req, cal_error;
  logic [10:0]         cal_addr [8];
  logic [31:0]         cal_entry [8];
  logic [1:0]          cal_parity [8];
  logic [7:0]          blk_valid, blk_re, blk_rvalid, blk_rsingle, blk_rdouble, blk_release;
  block_desc_t         blk_desc [8];
  logic [8:0]          blk_raddr [8];
  logic [63:0]         blk_rdata [8];
  logic [15:0]         engine_cycles [8];
  logic [7:0]          busy, dp_error, ecc_single, ecc_double;

  logic [7:0] fill_bank, out_write;
  logic [3:0] state [8];
  logic [23:0] work_l1id [8];

  for (genvar r = 0; r < 8; r++) begin : gen_engine
    // Take the parity from the write as the router sends it, then apply any planted flip
    assign wr_parity[r] = ^{wr_en[r], wr_addr[r], wr_data[r][62:47], wr_data[r][35:0]};

    linker_engine #(.REGION(3'(r))) u_engine (
      .clk, .rst_tmr, .rst, .cfg_copies,
      .wr_en(wr_en[r] ^ flip_en[r]), .wr_addr(wr_addr[r] ^ flip_addr[r]),
      .wr_data(wr_data[r] ^ flip_data[r]), .wr_parity(wr_parity[r]), .bank_free(bank_free[r]),
      .fill_valid(fill_valid[r]), .fill_desc(fill_desc[r]), .fill_ready(fill_ready[r]),
      .cal_req(cal_req[r]), .cal_addr(cal_addr[r]), .cal_entry(cal_entry[r]),
      .cal_parity(cal_parity[r]), .cal_error(cal_error[r]),
      .blk_valid(blk_valid[r]), .blk_desc(blk_desc[r]), .blk_raddr(blk_raddr[r]),
      .blk_re(blk_re[r]), .blk_rvalid(blk_rvalid[r]), .blk_rdata(blk_rdata[r]),
      .blk_rsingle(blk_rsingle[r]),
      .blk_rdouble(blk_rdouble[r]), .blk_release(blk_release[r]),
      .engine_cycles(engine_cycles[r]), .busy(busy[r]), .dp_error(dp_error[r]),
      .ecc_single(ecc_single[r]), .ecc_double(ecc_double[r]));

    // Internal views for the upset and hold checks
    assign fill_bank[r] = u_engine.ctl.fill_bank;
    assign state[r] = 4'(u_engine.ctl.state);
    assign work_l1id[r] = u_engine.ev.l1id;
    assign out_write[r] = u_engine.out_we;
  end

  logic        run, host_write;
  logic [10:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata [2];
  logic [1:0]  table_single, table_double, write_ignored;

  for (genvar t = 0; t < 2; t++) begin : gen_table
    logic [10:0] addr [4];
    logic [31:0] entry [4];
    logic [1:0]  parity [4];

    for (genvar e = 0; e < 4; e++) begin : gen_port
      assign addr[e] = cal_addr[4*t + e];
      assign cal_entry[4*t + e] = entry[e];
      assign cal_parity[4*t + e] = parity[e];
    end

    cal_table u_table (
      .clk, .rst_tmr, .eng_req(cal_req[4*t +: 4]), .eng_addr(addr), .eng_entry(entry),
      .eng_parity(parity), .eng_error(cal_error[4*t +: 4]),
      .run, .host_write, .host_addr, .host_wdata, .host_rdata(host_rdata[t]),
      .host_write_ignored(write_ignored[t]), .ecc_single(table_single[t]),
      .ecc_double(table_double[t]));
  end

  function automatic logic [71:0] table_word(int t, int row);
    if (t == 0) return gen_table[0].u_table.mem[row];
    return gen_table[1].u_table.mem[row];
  endfunction

  // Flag counters
  int single_seen [8], double_seen [8], error_seen [8], held_writes [8], read_latency_errors;
  int read_single [8], read_double [8], table_flags;

  always @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      single_seen[r] += int'(ecc_single[r]);
      double_seen[r] += int'(ecc_double[r]);
      error_seen[r] += int'(dp_error[r]);
      held_writes[r] += int'(out_write[r] && blk_valid[r]);
    end
    table_flags += int'(|table_single) + int'(|table_double);
  end

  // Vectors
  string folder;
  string event_name [$];
  int    event_l1id [$], event_delay [$], fault_first [$], fault_count [$];
  engine_config_t event_cfg [$];
  int    fault_region [$], fault_ram [$], fault_addr [$], fault_bit0 [$], fault_bit1 [$];
  int    region_desc [$][6];
  int    region_cycles [$], write_first [$], write_count [$], word_first [$], word_count [$];
  int    write_addr_list [$];
  logic [63:0] write_data_list [$];
  logic [31:0] word_list [$];
  logic [31:0] table_entry [2048];
  logic [7:0]  table_check [2048];
  int    events;
  int    fault_mark [64], fault_mark_double [64], fault_mark_error [64];

  // Staging write upsets, each on the write of core cluster 17 of one region
  localparam int WRITE_UPSETS = 3;
  localparam int UPSET_ADDRESS = 17;
  localparam string UPSET_EVENT [WRITE_UPSETS] = '{"back_to_back_0", "back_to_back_1",
                                                   "back_to_back_2"};
  localparam int UPSET_REGION [WRITE_UPSETS] = '{1, 4, 0};
  localparam string UPSET_FIELD [WRITE_UPSETS] = '{"address", "word", "enable"};
  localparam int UPSET_BIT [WRITE_UPSETS] = '{5, 28, 0};
  bit    upset_planted [WRITE_UPSETS];
  int    upset_mark [WRITE_UPSETS];

  function automatic int find_write_upset(int e, int region);
    for (int u = 0; u < WRITE_UPSETS; u++)
      if (event_name[e] == UPSET_EVENT[u] && region == UPSET_REGION[u]) return u;
    return -1;
  endfunction

  task automatic load_vectors(output bit ok);
    string path, line, token, name;
    int file, fields, count;
    int l1id, delay, pt_link, dr2_max, cal_a, cal_b, cal_k2, faults;
    int values [10];
    logic [63:0] data;
    logic [31:0] word;

    ok = 1'b0;
    path = {folder, "/table.txt"};
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(line, file));
    for (int index = 0; index < 2048; index++) begin
      fields = $fscanf(file, "%h %h", table_entry[index], table_check[index]);
      if (fields != 2) begin
        check(1'b0, $sformatf("%s: unparsed entry %0d", path, index));
        return;
      end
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
      engine_config_t cfg;
      fields = $fscanf(file, "%s %s %h %d %d %d %d %d %d %d", token, name, l1id, delay, pt_link,
                       dr2_max, cal_a, cal_b, cal_k2, faults);
      if (fields != 10 || token != "event") begin
        check(1'b0, $sformatf("%s: unparsed event line %0d", path, e));
        return;
      end
      cfg.pt_link = 16'(pt_link);
      cfg.dr2_max = 9'(dr2_max);
      cfg.cal_a = 16'(cal_a);
      cfg.cal_b = 24'(cal_b);
      cfg.cal_k2 = 16'(cal_k2);
      event_name.push_back(name);
      event_l1id.push_back(l1id);
      event_delay.push_back(delay);
      event_cfg.push_back(cfg);
      fault_first.push_back(fault_region.size());
      fault_count.push_back(faults);
      for (int f = 0; f < faults; f++) begin
        fields = $fscanf(file, "%s %d %d %d %d %d", token, values[0], values[1], values[2],
                         values[3], values[4]);
        if (fields != 6 || token != "fault") begin
          check(1'b0, $sformatf("%s: unparsed fault of event %s", path, name));
          return;
        end
        fault_region.push_back(values[0]);
        fault_ram.push_back(values[1]);
        fault_addr.push_back(values[2]);
        fault_bit0.push_back(values[3]);
        fault_bit1.push_back(values[4]);
      end
      for (int r = 0; r < 8; r++) begin
        int desc [6];
        fields = $fscanf(file, "%s %d %d %d %d %d %d %d %d %d %d", token, values[0], values[1],
                         values[2], values[3], values[4], values[5], values[6], values[7],
                         values[8], values[9]);
        if (fields != 11 || token != "region" || values[0] != r) begin
          check(1'b0, $sformatf("%s: unparsed region %0d of event %s", path, r, name));
          return;
        end
        for (int k = 0; k < 6; k++) desc[k] = values[1 + k];
        region_desc.push_back(desc);
        region_cycles.push_back(values[9]);
        write_first.push_back(write_addr_list.size());
        write_count.push_back(values[7]);
        word_first.push_back(word_list.size());
        word_count.push_back(values[8]);
        for (int w = 0; w < values[7]; w++) begin
          fields = $fscanf(file, "%d %h", count, data);
          if (fields != 2) begin
            check(1'b0, $sformatf("%s: unparsed staging write of event %s", path, name));
            return;
          end
          write_addr_list.push_back(count);
          write_data_list.push_back(data);
        end
        for (int w = 0; w < values[8]; w++) begin
          fields = $fscanf(file, "%h", word);
          if (fields != 1) begin
            check(1'b0, $sformatf("%s: unparsed output word of event %s", path, name));
            return;
          end
          word_list.push_back(word);
        end
      end
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  // Recurrence of the schedule with the constants of the linker engine chapter
  function automatic int doc_recurrence(int tracks, int clusters, int core, bit overflow);
    int t, queue_free, remaining, batch;
    if (overflow || tracks + clusters == 0) return DOC_START_LAT + DOC_CMP_LAT;
    t = DOC_START_LAT;
    queue_free = t;
    remaining = tracks;
    while (remaining > 0) begin
      batch = remaining > TRACK_SLOTS ? TRACK_SLOTS : remaining;
      remaining -= batch;
      t = t + batch + clusters + DOC_LINK_LAT;
      t = (t > queue_free ? t : queue_free) + 1;
      queue_free = t + ACC_II * batch;
    end
    t = (t > queue_free ? t : queue_free) + DOC_ACC_LAT;
    return t + core + DOC_CMP_LAT;
  endfunction

  // RAM backdoor through the upset registry
  function automatic int ram_index(int region, int ram);
    string suffix, name, unit;
    if (ram == 0) unit = "u_stage";
    else if (ram == 1) unit = "u_acc";
    else unit = "u_out";
    suffix = $sformatf("gen_engine[%0d].u_engine.%s", region, unit);
    for (int index = 0; index < tmr_pkg::rams(); index++) begin
      name = tmr_pkg::ram_name_of(index);
      if (name.len() >= suffix.len() &&
          name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
        return index;
    end
    return -1;
  endfunction

  task automatic flip_bits(int f, int word);
    int index = ram_index(fault_region[f], fault_ram[f]);
    check(index >= 0, $sformatf("no RAM hook for region %0d RAM %0d", fault_region[f],
                                fault_ram[f]));
    if (index < 0) return;
    void'(tmr_pkg::request_ram_flip(index, word, fault_bit0[f]));
    while (tmr_pkg::ram_flip_pending()) @(posedge clk);
    if (fault_bit1[f] >= 0) begin
      void'(tmr_pkg::request_ram_flip(index, word, fault_bit1[f]));
      while (tmr_pkg::ram_flip_pending()) @(posedge clk);
    end
    $display("tb_engine: flipped RAM %0d region %0d word %0d bits %0d %0d", fault_ram[f],
             fault_region[f], word, fault_bit0[f], fault_bit1[f]);
  endtask

  function automatic int find_fault(int e, int region, int ram);
    for (int f = fault_first[e]; f < fault_first[e] + fault_count[e]; f++)
      if (fault_region[f] == region && fault_ram[f] == ram) return f;
    return -1;
  endfunction

  // Table load through the host window
  task automatic load_table();
    int mismatches = 0;
    run = 1'b0;
    for (int index = 0; index < 2048; index++) begin
      #1 host_addr = 11'(index);
      host_wdata = table_entry[index];
      host_write = 1'b1;
      @(posedge clk);
      #1 host_write = 1'b0;
      repeat (23) @(posedge clk);
    end
    repeat (40) @(posedge clk);

    // Compare the stored row words and a sample of host read-backs
    for (int t = 0; t < 2; t++)
      for (int row = 0; row < 1024; row++)
        if (table_word(t, row) != {table_check[2*row], table_entry[2*row + 1], table_entry[2*row]})
          mismatches++;
    check(mismatches == 0, $sformatf("%0d table rows differ from the model's code words", mismatches));
    mismatches = 0;
    for (int index = 0; index < 2048; index += 97) begin
      #1 host_addr = 11'(index);
      repeat (40) @(posedge clk);
      for (int t = 0; t < 2; t++) if (host_rdata[t] != table_entry[index]) mismatches++;
    end
    check(mismatches == 0, $sformatf("%0d host read-backs differ", mismatches));
    $display("tb_engine: calibration tables loaded through the host port and compared");
  endtask

  // Producer: staging fill, faults and handover
  int produced, consumed;
  engine_config_t current_cfg;

  task automatic produce();
    int longest, waited;
    logic [7:0] taken;
    for (int e = 0; e < events; e++) begin
      longest = 0;

      // Change the configuration only on an idle engine set
      if (event_cfg[e] != current_cfg) begin
        waited = 0;
        while (consumed < e || busy != '0) begin
          @(posedge clk);
          if (++waited > WAIT_LIMIT) begin
            check(1'b0, $sformatf("time-out before the configuration of %s", event_name[e]));
            finish();
          end
        end
        current_cfg = event_cfg[e];
        for (int k = 0; k < 3; k++) cfg_copies[k] = current_cfg;
        repeat (4) @(posedge clk);
      end

      waited = 0;
      while (bank_free != 8'hFF) begin
        @(posedge clk);
        if (++waited > WAIT_LIMIT) begin
          check(1'b0, $sformatf("time-out waiting for a free bank for %s", event_name[e]));
          finish();
        end
      end

      // Write every region's bank in parallel
      for (int r = 0; r < 8; r++)
        if (write_count[8*e + r] > longest) longest = write_count[8*e + r];
      for (int w = 0; w < longest; w++) begin
        #1;
        for (int r = 0; r < 8; r++) begin
          int region = 8*e + r;
          int u = find_write_upset(e, r);
          wr_en[r] = w < write_count[region];
          flip_en[r] = 1'b0;
          flip_addr[r] = '0;
          flip_data[r] = '0;
          if (w < write_count[region]) begin
            wr_addr[r] = 9'(write_addr_list[write_first[region] + w]);
            wr_data[r] = write_data_list[write_first[region] + w];

            // Plant the upset after the parity is formed, as a flip in the write register would
            if (u >= 0 && int'(wr_addr[r]) == UPSET_ADDRESS) begin
              if (UPSET_FIELD[u] == "address") flip_addr[r][UPSET_BIT[u]] = 1'b1;
              else if (UPSET_FIELD[u] == "word") flip_data[r][UPSET_BIT[u]] = 1'b1;
              else flip_en[r] = 1'b1;
              upset_planted[u] = 1'b1;
              upset_mark[u] = error_seen[r];
              $display("tb_engine: flipped the staging write %s bit %0d of %s region %0d address %0d",
                       UPSET_FIELD[u], UPSET_BIT[u], event_name[e], r, UPSET_ADDRESS);
            end
          end
        end
        @(posedge clk);
      end
      #1 wr_en = '0;
      flip_en = '0;
      for (int r = 0; r < 8; r++) begin
        flip_addr[r] = '0;
        flip_data[r] = '0;
      end

      // Upset a staged word in the bank being filled
      for (int r = 0; r < 8; r++) begin
        int f = find_fault(e, r, 0);
        if (f >= 0) begin
          @(posedge clk);
          flip_bits(f, 512 * int'(fill_bank[r]) + fault_addr[f]);
          fault_mark[f] = single_seen[r];
          fault_mark_double[f] = double_seen[r];
          fault_mark_error[f] = error_seen[r];
        end
      end

      // Hand over every descriptor
      #1;
      for (int r = 0; r < 8; r++) begin
        int region = 8*e + r;
        fill_desc[r].l1id = 24'(event_l1id[e]);
        fill_desc[r].core_clusters = 10'(region_desc[region][0]);
        fill_desc[r].clusters = 10'(region_desc[region][1]);
        fill_desc[r].tracks = 10'(region_desc[region][2]);
        fill_desc[r].core_tracks = 10'(region_desc[region][3]);
        fill_desc[r].overflow = region_desc[region][4] != 0;
        fill_desc[r].links_missing = 2'(region_desc[region][5]);
      end
      fill_valid = 8'hFF;
      while (fill_valid != '0) begin
        taken = fill_valid & fill_ready;
        @(posedge clk);
        #1 fill_valid = fill_valid & ~taken;
      end
      produced = e + 1;
      $display("tb_engine: event %0d %s handed over", e, event_name[e]);
    end
  endtask

  // Accumulator upsets, taken when the engine starts comparing that event
  task automatic accumulator_faults();
    for (int f = 0; f < fault_region.size(); f++) begin
      int e = -1, waited = 0, r;
      if (fault_ram[f] != 1) continue;
      for (int k = 0; k < events; k++)
        if (f >= fault_first[k] && f < fault_first[k] + fault_count[k]) e = k;
      r = fault_region[f];
      while (!(state[r] == 4'(ST_CMP) && work_l1id[r] == 24'(event_l1id[e]))) begin
        @(posedge clk);
        if (++waited > 40 * WAIT_LIMIT) begin
          check(1'b0, $sformatf("time-out waiting for the compare of %s", event_name[e]));
          return;
        end
      end
      fault_mark[f] = single_seen[r];
      fault_mark_double[f] = double_seen[r];
      fault_mark_error[f] = error_seen[r];
      flip_bits(f, fault_addr[f]);
    end
  endtask

  // Consumer: the fragment builder side
  logic [63:0] probe_entries [8];
  bit          probe_done;

  task automatic read_entry(int r, int entry, output logic [63:0] data, output bit single,
                            output bit double);
    int latency = 0;
    #1;
    blk_raddr[r] = 9'(entry);
    blk_re[r] = 1'b1;
    @(posedge clk);
    #1 blk_re[r] = 1'b0;
    while (!blk_rvalid[r] && latency < WAIT_READ) begin
      @(posedge clk);
      #1 latency++;
    end
    data = blk_rdata[r];
    single = blk_rsingle[r];
    double = blk_rdouble[r];
    if (latency + 1 != DOC_READ_LATENCY) read_latency_errors++;
  endtask

  // Read entries on every cycle and find the latency at which they line up
  task automatic latency_probe(int r, int entries);
    logic [63:0] seen [32];
    bit          valid [32];
    int measured = -1, valid_at = -1;
    #1 blk_raddr[r] = 9'd0;
    blk_re[r] = 1'b1;
    for (int step = 0; step < entries + 8; step++) begin
      @(posedge clk);
      #1 seen[step] = blk_rdata[r];
      valid[step] = blk_rvalid[r];
      if (step + 1 >= entries) blk_re[r] = 1'b0;
      blk_raddr[r] = 9'(step + 1 < entries ? step + 1 : entries - 1);
    end
    #1 blk_re[r] = 1'b0;
    for (int latency = 1; latency <= 6 && measured < 0; latency++) begin
      bit match = 1'b1;
      for (int k = 0; k < entries; k++)
        if (seen[k + latency - 1] != probe_entries[k]) match = 1'b0;
      if (match) measured = latency;
    end
    for (int step = 0; step < entries + 8 && valid_at < 0; step++)
      if (valid[step]) valid_at = step + 1;
    $display("tb_engine: back-to-back reads: data after %0d cycles, blk_rvalid first after %0d",
             measured, valid_at);
    check(measured == DOC_READ_LATENCY && valid_at == DOC_READ_LATENCY,
          $sformatf("back-to-back reads: data after %0d and blk_rvalid after %0d cycles, the engine chapter gives %0d",
                    measured, valid_at, DOC_READ_LATENCY));
  endtask

  task automatic consume();
    for (int e = 0; e < events; e++) begin
      for (int r = 0; r < 8; r++) begin
        int region, waited, cc, tc, entries, expected_entries, first_wrong;
        int f_out, f_stage, f_acc, f_any, mark, write_upset;
        logic [31:0] expected_header, got, want;
        logic [31:0] words [$];
        logic [63:0] data;
        bit single, double, any_single, any_double, double_fault;
        int cycles_expected, cycles_rtl;
        string label;

        region = 8*e + r;
        waited = 0;
        first_wrong = -1;
        any_single = 1'b0;
        any_double = 1'b0;
        words.delete();
        label = $sformatf("%s region %0d", event_name[e], r);
        while (!blk_valid[r]) begin
          @(posedge clk);
          if (++waited > WAIT_LIMIT) begin
            check(1'b0, $sformatf("%s: time-out waiting for the block", label));
            finish();
          end
        end
        #1;
        if (r == 0 && event_delay[e] > 0) begin
          $display("tb_engine: holding the blocks of %s for %0d cycles", event_name[e],
                   event_delay[e]);
          repeat (event_delay[e]) @(posedge clk);
          #1;
        end

        // Faults that decide what this block must show
        f_out = find_fault(e, r, 2);
        f_stage = find_fault(e, r, 0);
        f_acc = find_fault(e, r, 1);
        f_any = f_out >= 0 ? f_out : f_stage >= 0 ? f_stage : f_acc;
        double_fault = f_any >= 0 && fault_bit1[f_any] >= 0;
        if (f_out >= 0) begin
          fault_mark[f_out] = single_seen[r];
          fault_mark_double[f_out] = double_seen[r];
          fault_mark_error[f_out] = error_seen[r];
          flip_bits(f_out, fault_addr[f_out]);
        end

        // Descriptor and header
        expected_header = word_list[word_first[region]];
        cc = int'(expected_header[9:0]);
        tc = int'(expected_header[19:10]);
        expected_entries = (cc + 1) / 2 + tc;
        if (double_fault && f_out < 0) expected_header[27] = 1'b1;
        write_upset = find_write_upset(e, r);
        if (write_upset >= 0) expected_header[27] = 1'b1;
        check(blk_desc[r].l1id == 24'(event_l1id[e]),
              $sformatf("%s: block Level-1 ID %h, expected %h", label, blk_desc[r].l1id,
                        event_l1id[e]));
        check(blk_desc[r].header == expected_header,
              $sformatf("%s: region header %h, expected %h", label, blk_desc[r].header,
                        expected_header));
        check(blk_desc[r].entries == 10'(expected_entries) && blk_desc[r].datapath_error ==
              expected_header[27],
              $sformatf("%s: entries %0d error %0d, expected %0d and %0d", label,
                        blk_desc[r].entries, blk_desc[r].datapath_error, expected_entries,
                        expected_header[27]));

        // Cycle count against the model's vectors and the engine chapter's constants
        cycles_expected = region_cycles[region];
        cycles_rtl = doc_recurrence(region_desc[region][2], region_desc[region][1],
                                    region_desc[region][0], region_desc[region][4] != 0);
        check(int'(engine_cycles[r]) == cycles_expected,
              $sformatf("%s: engine_cycles %0d, expected %0d", label, engine_cycles[r],
                        cycles_expected));
        check(int'(engine_cycles[r]) == cycles_rtl,
              $sformatf("%s: engine_cycles %0d, recurrence with the engine chapter's constants %0d",
                        label, engine_cycles[r], cycles_rtl));

        // Output words
        entries = int'(blk_desc[r].entries);
        if (entries > expected_entries) entries = expected_entries;
        words.push_back(blk_desc[r].header);
        for (int k = 0; k < entries; k++) begin
          read_entry(r, k, data, single, double);
          any_single |= single;
          any_double |= double;
          if (k < 8) probe_entries[k] = data;
          if (k < (cc + 1) / 2) begin
            words.push_back(data[31:0]);
            if (2*k + 1 < cc) words.push_back(data[63:32]);
          end else begin
            words.push_back(data[31:0]);
            words.push_back(data[63:32]);
          end
        end
        if (write_upset >= 0) begin
          int differ = 0;
          for (int k = 1; k < word_count[region]; k++)
            if (k >= words.size() || words[k] !== word_list[word_first[region] + k]) differ++;
          $display("tb_engine: %s is spoiled by its staging write upset, %0d of %0d words differ, not compared",
                   label, differ, word_count[region] - 1);
        end else if (!double_fault || f_out >= 0) begin
          for (int k = 1; k < word_count[region]; k++) begin
            want = word_list[word_first[region] + k];
            got = k < words.size() ? words[k] : 32'hx;
            // The flipped entry of an output buffer double error is spoiled
            if (f_out >= 0 && double_fault && (k - 1) / 2 == fault_addr[f_out] &&
                fault_addr[f_out] < (cc + 1) / 2)
              continue;
            if (got !== want && first_wrong < 0) first_wrong = k;
          end
          check(first_wrong < 0 && words.size() == word_count[region],
                first_wrong < 0 ? $sformatf("%s: %0d words, expected %0d", label, words.size(),
                                            word_count[region]) :
                $sformatf("%s: first wrong word %0d is %h, expected %h", label, first_wrong,
                          first_wrong < words.size() ? words[first_wrong] : 32'hx,
                          word_list[word_first[region] + first_wrong]));
        end else begin
          $display("tb_engine: %s is spoiled by its double upset, words not compared", label);
        end

        // Upset outcomes
        if (f_any >= 0) begin
          mark = double_fault ? fault_mark_double[f_any] : fault_mark[f_any];
          if (double_fault) begin
            check((double_seen[r] > mark) && (f_out < 0 || any_double),
                  $sformatf("%s: double upset not flagged (ecc_double %0d, read flag %0d)", label,
                            double_seen[r] - mark, any_double));
            if (f_out < 0)
              check(error_seen[r] > fault_mark_error[f_any],
                    $sformatf("%s: dp_error not pulsed after the upset", label));
          end else begin
            check(single_seen[r] > mark,
                  $sformatf("%s: single upset not reported as corrected", label));
          end
        end

        // A staging write upset is counted once, when its block is handed over
        if (write_upset >= 0) begin
          repeat (4) @(posedge clk);
          check(upset_planted[write_upset] && error_seen[r] - upset_mark[write_upset] == 1,
                $sformatf("%s: staging write upset of the %s counted %0d times, expected once",
                          label, UPSET_FIELD[write_upset], error_seen[r] - upset_mark[write_upset]));
        end

        // Documented read latency, once on a block of at least eight entries
        if (!probe_done && entries >= 8 && f_any < 0) begin
          latency_probe(r, 8);
          probe_done = 1'b1;
        end

        #1 blk_release[r] = 1'b1;
        @(posedge clk);
        #1 blk_release[r] = 1'b0;
      end
      consumed = e + 1;
      $display("tb_engine: event %0d %s checked, %0d passed %0d failed so far", e, event_name[e],
               passed, failed);
    end
  endtask

  // Sequence
  initial begin
    bit ok;
    rst_tmr = 3'b111;
    rst = 1'b1;
    wr_en = '0;
    flip_en = '0;
    fill_valid = '0;
    blk_re = '0;
    blk_release = '0;
    run = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    for (int r = 0; r < 8; r++) begin
      wr_addr[r] = '0;
      wr_data[r] = '0;
      flip_addr[r] = '0;
      flip_data[r] = '0;
      blk_raddr[r] = '0;
      fill_desc[r] = '0;
    end
    current_cfg = '0;
    for (int k = 0; k < 3; k++) cfg_copies[k] = '0;

    if (!$value$plusargs("cases=%s", folder)) begin
      check(1'b0, "no +cases=FOLDER given");
      finish();
    end
    load_vectors(ok);
    if (!ok) finish();
    $display("tb_engine: %0d events read from %s", events, folder);

    repeat (5) @(posedge clk);
    #1 rst_tmr = 3'b000;
    rst = 1'b0;
    repeat (600) @(posedge clk);
    check(busy == '0, "engines still busy 600 cycles after reset");

    load_table();
    run = 1'b1;

    fork
      produce();
      consume();
      accumulator_faults();
    join

    for (int r = 0; r < 8; r++)
      check(held_writes[r] == 0,
            $sformatf("region %0d: %0d output buffer writes while its block was held", r,
                      held_writes[r]));
    check(table_flags == 0, $sformatf("%0d table ECC flags without an upset", table_flags));
    check(probe_done, "the read latency probe never ran");
    for (int u = 0; u < WRITE_UPSETS; u++)
      check(upset_planted[u], $sformatf("no write to address %0d in %s region %0d for the %s upset",
                                        UPSET_ADDRESS, UPSET_EVENT[u], UPSET_REGION[u],
                                        UPSET_FIELD[u]));
    check(read_latency_errors == 0,
          $sformatf("%0d single reads without blk_rvalid exactly %0d cycles after blk_re",
                    read_latency_errors, DOC_READ_LATENCY));
    finish();
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    check(1'b0, "watchdog: the bench did not finish");
    finish();
  end

endmodule
