// Linker engine testbench

module tb_engine;
  import pf_pkg::*;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int WAIT_READ = 8;
  localparam int WAIT_LIMIT = 400000;
  localparam int ST_COPY = 6;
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
  engine_config_t cfg;

  logic [7:0]          wr_en, bank_free, fill_valid, fill_ready;
  logic [8:0]          wr_addr [8];
  logic [63:0]         wr_data [8];
  logic [71:0]         wr_code [8];
  logic [71:0]         wr_flip [8];
  staging_desc_t       fill_desc [8];
  logic [7:0]          cal_req, cal_valid;
  logic [10:0]         cal_addr [8];
  logic [15:0]         cal_pt [8];
  engine_pkg::cal_result_t cal_result [2];
  logic [7:0]          blk_valid, blk_re, blk_rvalid, blk_release;
  block_desc_t         blk_desc [8];
  logic [8:0]          blk_raddr [8];
  logic [71:0]         blk_rdata [8];
  logic [15:0]         engine_cycles [8];
  logic [7:0]          busy, dp_error, ecc_single, ecc_double;

  logic [7:0] fill_bank, out_write;
  logic [3:0] state [8];
  logic [23:0] work_l1id [8];
  int          collisions [8];

  for (genvar r = 0; r < 8; r++) begin : gen_engine
    // Encode each staging word as the router does, then apply any planted codeword flip
    assign wr_code[r] = {ecc_pkg::encode(ecc_pkg::data_t'(wr_data[r]), 64)[7:0], wr_data[r]} ^
                        wr_flip[r];

    linker_engine #(.REGION(3'(r))) u_engine (
      .clk, .rst_tmr, .rst, .cfg,
      .wr_en(wr_en[r]), .wr_addr(wr_addr[r]), .wr_data(wr_code[r]), .bank_free(bank_free[r]),
      .fill_valid(fill_valid[r]), .fill_desc(fill_desc[r]), .fill_ready(fill_ready[r]),
      .cal_req(cal_req[r]), .cal_addr(cal_addr[r]), .cal_pt(cal_pt[r]),
      .cal_valid(cal_valid[r]), .cal_result(cal_result[r / 4]),
      .blk_valid(blk_valid[r]), .blk_desc(blk_desc[r]), .blk_raddr(blk_raddr[r]),
      .blk_re(blk_re[r]), .blk_rvalid(blk_rvalid[r]), .blk_rdata(blk_rdata[r]),
      .blk_release(blk_release[r]),
      .engine_cycles(engine_cycles[r]), .busy(busy[r]), .dp_error(dp_error[r]),
      .ecc_single(ecc_single[r]), .ecc_double(ecc_double[r]));

    // Internal views for the upset and hold checks
    assign fill_bank[r] = u_engine.ctl.fill_bank;
    assign state[r] = 4'(u_engine.ctl.state);
    assign work_l1id[r] = u_engine.ev.l1id;
    assign out_write[r] = u_engine.out_we;
    assign collisions[r] = u_engine.u_stage.collisions + u_engine.u_acc.collisions +
                           u_engine.u_out.collisions + u_engine.u_payload.collisions;
  end

  logic        run, host_write;
  logic [10:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata [2];
  logic [1:0]  table_single, table_double, write_ignored;

  for (genvar t = 0; t < 2; t++) begin : gen_table
    logic [10:0] addr [4];
    logic [15:0] pt [4];

    for (genvar e = 0; e < 4; e++) begin : gen_port
      assign addr[e] = cal_addr[4*t + e];
      assign pt[e] = cal_pt[4*t + e];
    end

    cal_table u_table (
      .clk, .rst_tmr, .eng_req(cal_req[4*t +: 4]), .eng_addr(addr), .eng_pt(pt),
      .eng_valid(cal_valid[4*t +: 4]), .eng_result(cal_result[t]),
      .run, .host_write, .host_addr, .host_wdata, .host_rdata(host_rdata[t]),
      .host_write_ignored(write_ignored[t]), .ecc_single(table_single[t]),
      .ecc_double(table_double[t]));
  end

  function automatic logic [71:0] table_word(int t, int row);
    if (t == 0) return gen_table[0].u_table.u_ram.mem[row];
    return gen_table[1].u_table.u_ram.mem[row];
  endfunction

  // Decode an output-buffer entry as the fragment builder does
  function automatic logic [63:0] decode_entry(logic [71:0] word, output bit single,
                                               output bit double);
    ecc_pkg::decode_t result = ecc_pkg::decode(ecc_pkg::data_t'(word[63:0]),
                                               ecc_pkg::check_t'(word[71:64]), 64);
    single = result.single_error;
    double = result.double_error;
    return result.data[63:0];
  endfunction

  // Flag counters
  int single_seen [8], double_seen [8], error_seen [8], held_writes [8], read_latency_errors;
  int scrub_cancels;
  int read_single [8], read_double [8], table_flags;

  always @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      single_seen[r] += int'(ecc_single[r]);
      double_seen[r] += int'(ecc_double[r]);
      error_seen[r] += int'(dp_error[r]);
      held_writes[r] += int'(out_write[r] && blk_valid[r]);
    end
    table_flags += int'(|table_single) + int'(|table_double);
    scrub_cancels += int'(gen_engine[0].u_engine.scrub_retry) +
                     int'(gen_engine[SCRUB_REGION].u_engine.scrub_retry);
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

  // Staging write upsets, each on the write of core cluster 17 of one region: one copy of
  // the voted write address or enable, or one bit of the codeword on the bus
  localparam int WRITE_UPSETS = 3;
  localparam int UPSET_ADDRESS = 17;
  localparam string UPSET_EVENT [WRITE_UPSETS] = '{"back_to_back_0", "back_to_back_1",
                                                   "back_to_back_2"};
  localparam int UPSET_REGION [WRITE_UPSETS] = '{1, 4, 0};
  localparam string UPSET_FIELD [WRITE_UPSETS] = '{"address copy", "codeword", "enable copy"};
  localparam int UPSET_BIT [WRITE_UPSETS] = '{5, 28, 10};
  bit    upset_planted [WRITE_UPSETS];
  int    upset_mark [WRITE_UPSETS], upset_single [WRITE_UPSETS];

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
      engine_config_t event_config;
      fields = $fscanf(file, "%s %s %h %d %d %d %d %d %d %d", token, name, l1id, delay, pt_link,
                       dr2_max, cal_a, cal_b, cal_k2, faults);
      if (fields != 10 || token != "event") begin
        check(1'b0, $sformatf("%s: unparsed event line %0d", path, e));
        return;
      end
      event_config.pt_link = 16'(pt_link);
      event_config.dr2_max = 9'(dr2_max);
      event_config.cal_a = 16'(cal_a);
      event_config.cal_b = 24'(cal_b);
      event_config.cal_k2 = 16'(cal_k2);
      event_name.push_back(name);
      event_l1id.push_back(l1id);
      event_delay.push_back(delay);
      event_cfg.push_back(event_config);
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
        cfg = current_cfg;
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
          wr_flip[r] = '0;
          if (w < write_count[region]) begin
            wr_addr[r] = 9'(write_addr_list[write_first[region] + w]);
            wr_data[r] = write_data_list[write_first[region] + w];

            // Flip one copy of the write register as it takes this write, or the bus word
            if (u >= 0 && int'(wr_addr[r]) == UPSET_ADDRESS) begin
              if (UPSET_FIELD[u] == "codeword") begin
                wr_flip[r][UPSET_BIT[u]] = 1'b1;
              end else begin
                int index = tmr_pkg::index_of(
                    $sformatf("tb_engine.gen_engine[%0d].u_engine.u_stage_write", r));
                check(index >= 0, $sformatf("no upset hook for the staging write of region %0d", r));
                if (index >= 0) void'(tmr_pkg::request_flip(index, u, UPSET_BIT[u]));
              end
              upset_planted[u] = 1'b1;
              upset_mark[u] = error_seen[r];
              upset_single[u] = single_seen[r];
              $display("tb_engine: flipped the staging write %s bit %0d of %s region %0d address %0d",
                       UPSET_FIELD[u], UPSET_BIT[u], event_name[e], r, UPSET_ADDRESS);
            end
          end
        end
        @(posedge clk);
      end
      #1 wr_en = '0;
      for (int r = 0; r < 8; r++) wr_flip[r] = '0;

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

  // Scrub checks. A single error planted in an idle word must be rewritten corrected, and
  // counted, within one walk of the scrub.
  localparam int SCRUB_REGION = 5;
  localparam int SCRUB_LIMIT = 40000;

  function automatic logic [71:0] engine_word(int ram, int word);
    case (ram)
      0: return gen_engine[SCRUB_REGION].u_engine.u_stage.backdoor_read(word);
      1: return gen_engine[SCRUB_REGION].u_engine.u_acc.backdoor_read(word);
      2: return gen_engine[SCRUB_REGION].u_engine.u_out.backdoor_read(word);
      default: return gen_engine[SCRUB_REGION].u_engine.u_payload.backdoor_read(word);
    endcase
  endfunction

  function automatic int engine_ram_index(int ram);
    string suffix, name, unit;
    unit = ram == 0 ? "u_stage" : ram == 1 ? "u_acc" : ram == 2 ? "u_out" : "u_payload";
    suffix = $sformatf("gen_engine[%0d].u_engine.%s", SCRUB_REGION, unit);
    for (int index = 0; index < tmr_pkg::rams(); index++) begin
      name = tmr_pkg::ram_name_of(index);
      if (name.len() >= suffix.len() &&
          name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
        return index;
    end
    return -1;
  endfunction

  task automatic scrub_words(string label, int rams [$], int words [$], int bits [$]);
    logic [71:0] original [$];
    int mark, waited, restored, index;
    mark = single_seen[SCRUB_REGION];
    for (int k = 0; k < rams.size(); k++) begin
      original.push_back(engine_word(rams[k], words[k]));
      index = engine_ram_index(rams[k]);
      check(index >= 0, $sformatf("%s: no RAM hook for RAM %0d", label, rams[k]));
      if (index < 0) return;
      void'(tmr_pkg::request_ram_flip(index, words[k], bits[k]));
      while (tmr_pkg::ram_flip_pending()) @(posedge clk);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      restored = 0;
      for (int k = 0; k < rams.size(); k++)
        restored += int'(engine_word(rams[k], words[k]) == original[k]);
    end while (restored < rams.size() && waited < SCRUB_LIMIT);
    $display("tb_engine: %s: %0d of %0d planted single errors rewritten by the scrub in %0d cycles",
             label, restored, rams.size(), waited);
    check(restored == rams.size(),
          $sformatf("%s: %0d of %0d words still wrong after %0d cycles", label,
                    rams.size() - restored, rams.size(), waited));
    check(single_seen[SCRUB_REGION] - mark >= rams.size(),
          $sformatf("%s: %0d corrected words counted, expected at least %0d", label,
                    single_seen[SCRUB_REGION] - mark, rams.size()));
  endtask

  // While the builder holds the blocks, the engine waits before its queue copy or its
  // compare and owns the bank of its next event, which the scrub must then cover
  function automatic bit held(int r);
    return state[r] == 4'(ST_COPY) || state[r] == 4'(ST_CMP);
  endfunction

  task automatic staging_scrub_check();
    int waited = 0, bank, half;
    int rams [$], words [$], bits [$];
    while (!held(SCRUB_REGION) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(held(SCRUB_REGION), "the held engine never waited for the builder");
    // Take a core cluster that the compare reads later, the payload of slot 0 that the
    // service reads later, and an idle accumulator word
    bank = int'(gen_engine[SCRUB_REGION].u_engine.ctl.work_bank);
    half = int'(gen_engine[SCRUB_REGION].u_engine.ctl.load_half);
    if (state[SCRUB_REGION] == 4'(ST_CMP)) half = 1 - half;
    rams = '{0, 1, 3};
    words = '{512 * bank + 2, 450, half};
    bits = '{41, 66, 3};
    scrub_words("scrub of words in use while the builder holds the block", rams, words, bits);
  endtask

  // A reader that reads the output buffer in five of every six cycles leaves the scrub its
  // read cycle but takes every write-back cycle, so a corrected word must stay wrong, its
  // write-back cancelled, until the reader stops
  task automatic scrub_cancel_check();
    localparam int WORD = 200;
    logic [71:0] original;
    int index, cancels, waited, phase;
    original = gen_engine[0].u_engine.u_out.backdoor_read(WORD);
    index = -1;
    for (int k = 0; k < tmr_pkg::rams(); k++)
      if (tmr_pkg::ram_name_of(k) == "tb_engine.gen_engine[0].u_engine.u_out") index = k;
    check(index >= 0, "no RAM hook for the output buffer of region 0");
    if (index < 0) return;
    void'(tmr_pkg::request_ram_flip(index, WORD, 9));
    while (tmr_pkg::ram_flip_pending()) @(posedge clk);
    cancels = 0;
    waited = 0;
    phase = 0;
    while (cancels < 3 && waited < SCRUB_LIMIT) begin
      #1 blk_raddr[0] = 9'd7;
      blk_re[0] = phase != 0;
      phase = phase == 5 ? 0 : phase + 1;
      @(posedge clk);
      waited++;
      cancels += int'(gen_engine[0].u_engine.scrub_retry);
    end
    #1 blk_re[0] = 1'b0;
    $display("tb_engine: %0d output-buffer write-backs cancelled by reads in %0d cycles", cancels,
             waited);
    check(cancels >= 3, $sformatf("cancel: %0d cancelled write-backs, expected 3", cancels));
    check(gen_engine[0].u_engine.u_out.backdoor_read(WORD) != original,
          "cancel: the word was rewritten while the reads took every write-back cycle");
    waited = 0;
    while (gen_engine[0].u_engine.u_out.backdoor_read(WORD) != original && waited < SCRUB_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(gen_engine[0].u_engine.u_out.backdoor_read(WORD) == original,
          "cancel: the word was not rewritten after the reads stopped");
    $display("tb_engine: the cancelled word was rewritten %0d cycles after the reads stopped",
             waited);
  endtask

  // Consumer: the fragment builder side
  logic [71:0] probe_entries [8];
  bit          probe_done;

  task automatic read_entry(int r, int entry, output logic [63:0] data, output bit single,
                            output bit double, output logic [71:0] raw);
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
    raw = blk_rdata[r];
    data = decode_entry(raw, single, double);
    if (latency + 1 != DOC_READ_LATENCY) read_latency_errors++;
  endtask

  // Read entries on every cycle and find the latency at which they line up
  task automatic latency_probe(int r, int entries);
    logic [71:0] seen [32];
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
        logic [71:0] raw;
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
          staging_scrub_check();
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
          read_entry(r, k, data, single, double, raw);
          any_single |= single;
          any_double |= double;
          if (k < 8) probe_entries[k] = raw;
          if (k < (cc + 1) / 2) begin
            words.push_back(data[31:0]);
            if (2*k + 1 < cc) words.push_back(data[63:32]);
          end else begin
            words.push_back(data[31:0]);
            words.push_back(data[63:32]);
          end
        end
        if (!double_fault || f_out >= 0) begin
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

        // Upset outcomes. The output buffer is decoded by its reader, so its upsets must show
        // in the reader's flags, and the others in the engine's.
        if (f_any >= 0) begin
          mark = double_fault ? fault_mark_double[f_any] : fault_mark[f_any];
          if (f_out >= 0) begin
            check(double_fault ? any_double : any_single,
                  $sformatf("%s: output buffer %s upset not flagged by the decoder", label,
                            double_fault ? "double" : "single"));
          end else if (double_fault) begin
            check(double_seen[r] > mark,
                  $sformatf("%s: double upset not flagged (ecc_double %0d)", label,
                            double_seen[r] - mark));
            check(error_seen[r] > fault_mark_error[f_any],
                  $sformatf("%s: dp_error not pulsed after the upset", label));
          end else begin
            check(single_seen[r] > mark,
                  $sformatf("%s: single upset not reported as corrected", label));
          end
        end

        // A staging write upset is masked or corrected: the block is unchanged, no datapath
        // error is counted, and a codeword upset is counted as corrected
        if (write_upset >= 0) begin
          repeat (4) @(posedge clk);
          check(upset_planted[write_upset] && error_seen[r] == upset_mark[write_upset] &&
                !blk_desc[r].datapath_error,
                $sformatf("%s: staging write upset of the %s counted %0d times as a datapath error",
                          label, UPSET_FIELD[write_upset], error_seen[r] - upset_mark[write_upset]));
          if (UPSET_FIELD[write_upset] == "codeword")
            check(single_seen[r] > upset_single[write_upset],
                  $sformatf("%s: staging codeword upset not reported as corrected", label));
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
      wr_flip[r] = '0;
      blk_raddr[r] = '0;
      fill_desc[r] = '0;
    end
    current_cfg = '0;
    cfg = '0;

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

    // Scrub of the idle engine: the accumulator, the output buffer and the payload
    begin
      int rams [$], words [$], bits [$];
      repeat (100) @(posedge clk);
      rams = '{1, 2, 3, 2};
      words = '{300, 400, 30, 17};
      bits = '{5, 70, 33, 0};
      scrub_words("scrub of the idle engine", rams, words, bits);
    end
    $display("tb_engine: %0d scrub write-backs or reads cancelled in regions 0 and %0d",
             scrub_cancels, SCRUB_REGION);
    scrub_cancel_check();
    for (int r = 0; r < 8; r++)
      check(collisions[r] == 0,
            $sformatf("region %0d: %0d reads met a write to the same row", r, collisions[r]));
    check(gen_table[0].u_table.u_ram.collisions + gen_table[1].u_table.u_ram.collisions == 0,
          "a table read met a write to the same row");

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
