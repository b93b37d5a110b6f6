// Linker engine testbench

module tb_engine;
  import pf_pkg::*;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int WAIT_READ = 8;
  localparam int WAIT_LIMIT = 400000;
  localparam int BLOCK_LIMIT = 40000;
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
  logic           resync;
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
  int          array_collisions [8][4];
  event        preset_rams, count_accumulators;
  int          accumulator_dirty [8];

  for (genvar r = 0; r < 8; r++) begin : gen_engine
    // Encode each staging word as the router does, then apply any planted codeword flip
    assign wr_code[r] = {ecc_pkg::encode(ecc_pkg::data_t'(wr_data[r]), 64)[7:0], wr_data[r]} ^
                        wr_flip[r];

    linker_engine #(.REGION(3'(r))) u_engine (
      .clk, .rst_tmr, .rst, .resync, .cfg,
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
    assign array_collisions[r] = '{u_engine.u_stage.collisions, u_engine.u_acc.collisions,
                                   u_engine.u_out.collisions, u_engine.u_payload.collisions};

    // Count the accumulator words that are not a zero codeword
    always @(count_accumulators) begin
      accumulator_dirty[r] = 0;
      for (int word = 0; word < 512; word++)
        accumulator_dirty[r] += int'(u_engine.u_acc.mem[word] != '0);
    end

    // Write a valid codeword into every staging, output-buffer and payload word
    always @(preset_rams) begin
      logic [63:0] data;
      for (int word = 0; word < 1024; word++) begin
        data = {$urandom, $urandom};
        u_engine.u_stage.mem[word] = {ecc_pkg::encode(ecc_pkg::data_t'(data), 64)[7:0], data};
      end
      for (int word = 0; word < 512; word++) begin
        data = {$urandom, $urandom};
        u_engine.u_out.mem[word] = {ecc_pkg::encode(ecc_pkg::data_t'(data), 64)[7:0], data};
      end
      for (int word = 0; word < 2 * TRACK_SLOTS; word++) begin
        data = {$urandom, $urandom};
        u_engine.u_payload.mem[word] = {ecc_pkg::encode(ecc_pkg::data_t'(data), 64)[7:0], data};
      end
    end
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
  int    events, collision_first, collision_events;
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
    string path, line;
    int file, fields;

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

    load_events({folder, "/events.txt"}, events, ok);
    if (!ok) return;
    collision_first = events;
    load_events({folder, "/collision.txt"}, collision_events, ok);
    if (ok && collision_events < 4) begin
      check(1'b0, $sformatf("%s/collision.txt holds %0d events, the resync section needs 4",
                            folder, collision_events));
      ok = 1'b0;
    end
  endtask

  // Read an events file onto the end of the vector queues
  task automatic load_events(string path, output int total, output bit ok);
    string line, token, name;
    int file, fields, count;
    int l1id, delay, pt_link, dr2_max, cal_a, cal_b, cal_k2, faults;
    int values [10];
    logic [63:0] data;
    logic [31:0] word;

    ok = 1'b0;
    total = 0;
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) return;
    void'($fgets(line, file));
    fields = $fscanf(file, "%s %d", token, total);
    if (fields != 2 || token != "events") begin
      check(1'b0, $sformatf("%s: no event count", path));
      return;
    end
    for (int e = 0; e < total; e++) begin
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
          if (++waited > BLOCK_LIMIT) begin
            check(1'b0, $sformatf("%s: time-out waiting for the block, busy %b", label, busy[r]));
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

  // Wait for the processes of one fork, each of which counts itself out at its end
  int finished;

  task automatic wait_finished(int count);
    while (finished < count) @(posedge clk);
    finished = 0;
  endtask

  // Router of one engine for the sections that run every engine on its own
  task automatic fill_region(int r, int region, bit stop_at_resync, output bit handed);
    int waited = 0;
    handed = 1'b0;
    #1;
    while (!bank_free[r]) begin
      @(posedge clk);
      #1;
      if (++waited > BLOCK_LIMIT) begin
        check(1'b0, $sformatf("engine %0d: time-out waiting for a free bank", r));
        return;
      end
    end

    // Write the bank, stopping where the router would discard it
    for (int w = 0; w < write_count[region]; w++) begin
      if (stop_at_resync && resync) begin
        wr_en[r] = 1'b0;
        return;
      end
      wr_en[r] = 1'b1;
      wr_addr[r] = 9'(write_addr_list[write_first[region] + w]);
      wr_data[r] = write_data_list[write_first[region] + w];
      @(posedge clk);
      #1;
    end
    wr_en[r] = 1'b0;

    // Hand the bank over
    fill_desc[r].l1id = 24'(event_l1id[region / 8]);
    fill_desc[r].core_clusters = 10'(region_desc[region][0]);
    fill_desc[r].clusters = 10'(region_desc[region][1]);
    fill_desc[r].tracks = 10'(region_desc[region][2]);
    fill_desc[r].core_tracks = 10'(region_desc[region][3]);
    fill_desc[r].overflow = region_desc[region][4] != 0;
    fill_desc[r].links_missing = 2'(region_desc[region][5]);
    fill_valid[r] = 1'b1;
    waited = 0;
    while (!fill_ready[r]) begin
      @(posedge clk);
      #1;
      if (++waited > BLOCK_LIMIT) begin
        fill_valid[r] = 1'b0;
        check(1'b0, $sformatf("engine %0d: time-out waiting for fill_ready", r));
        return;
      end
    end
    @(posedge clk);
    #1 fill_valid[r] = 1'b0;
    handed = 1'b1;
  endtask

  task automatic wait_block(int r, string label, output bit ok);
    int waited = 0;
    ok = 1'b0;
    while (!blk_valid[r]) begin
      @(posedge clk);
      if (++waited > BLOCK_LIMIT) begin
        check(1'b0, $sformatf("%s: time-out waiting for the block, busy %b", label, busy[r]));
        return;
      end
    end
    #1 ok = 1'b1;
  endtask

  // Check a finished block against the model with reads in every cycle, then release it
  task automatic check_block(int r, int region, string label);
    logic [31:0] words [$];
    logic [71:0] raw [$];
    logic [63:0] data;
    logic [31:0] expected_header;
    bit single, double, flagged;
    int entries, cc, issued, waited, first_wrong;

    expected_header = word_list[word_first[region]];
    cc = int'(expected_header[9:0]);
    entries = (cc + 1) / 2 + int'(expected_header[19:10]);
    check(blk_desc[r].l1id == 24'(event_l1id[region / 8]) && blk_desc[r].header == expected_header &&
          blk_desc[r].entries == 10'(entries) && !blk_desc[r].datapath_error,
          $sformatf("%s: block %h header %h entries %0d error %0d, expected %h %h %0d 0", label,
                    blk_desc[r].l1id, blk_desc[r].header, blk_desc[r].entries,
                    blk_desc[r].datapath_error, event_l1id[region / 8], expected_header, entries));
    check(int'(engine_cycles[r]) == region_cycles[region],
          $sformatf("%s: engine_cycles %0d, expected %0d", label, engine_cycles[r],
                    region_cycles[region]));

    // Read every entry back to back
    issued = 0;
    waited = 0;
    while (raw.size() < entries && waited < entries + WAIT_READ) begin
      blk_re[r] = issued < entries;
      blk_raddr[r] = 9'(issued < entries ? issued : 0);
      issued += int'(issued < entries);
      @(posedge clk);
      #1;
      if (blk_rvalid[r]) raw.push_back(blk_rdata[r]);
      waited++;
    end
    blk_re[r] = 1'b0;

    // Unpack the entries into words as the builder does
    flagged = 1'b0;
    words.push_back(blk_desc[r].header);
    for (int k = 0; k < raw.size(); k++) begin
      data = decode_entry(raw[k], single, double);
      flagged |= single | double;
      words.push_back(data[31:0]);
      if (k >= (cc + 1) / 2 || 2*k + 1 < cc) words.push_back(data[63:32]);
    end
    first_wrong = -1;
    for (int k = 0; k < word_count[region] && first_wrong < 0; k++)
      if (k >= words.size() || words[k] !== word_list[word_first[region] + k]) first_wrong = k;
    check(!flagged, $sformatf("%s: an output-buffer entry failed its decode", label));
    check(first_wrong < 0 && words.size() == word_count[region],
          first_wrong < 0 ? $sformatf("%s: %0d words, expected %0d", label, words.size(),
                                      word_count[region]) :
          $sformatf("%s: first wrong word %0d is %h, expected %h", label, first_wrong,
                    first_wrong < words.size() ? words[first_wrong] : 32'hx,
                    word_list[word_first[region] + first_wrong]));

    blk_release[r] = 1'b1;
    @(posedge clk);
    #1 blk_release[r] = 1'b0;
  endtask

  // Run one region of the given event on every engine, each engine on its own
  task automatic run_regions(int e, string label);
    for (int r = 0; r < 8; r++)
      fork
        automatic int engine = r;
        begin
          bit handed, ok;
          fill_region(engine, 8*e + engine, 1'b0, handed);
          if (handed) wait_block(engine, $sformatf("%s engine %0d", label, engine), ok);
          if (handed && ok) check_block(engine, 8*e + engine, $sformatf("%s engine %0d", label, engine));
          finished++;
        end
      join_none
    wait_finished(8);
  endtask

  task automatic set_config(engine_config_t value);
    int waited = 0;
    while (busy != '0 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #1 cfg = value;
    current_cfg = value;
    repeat (4) @(posedge clk);
  endtask

  // Counter marks of a section, for the flags and collisions that it must not add
  int mark_single [8], mark_double [8], mark_error [8], mark_table, mark_arrays [8][4];
  int mark_table_collisions;

  function automatic int table_collisions();
    return gen_table[0].u_table.u_ram.collisions + gen_table[1].u_table.u_ram.collisions;
  endfunction

  task automatic take_marks();
    for (int r = 0; r < 8; r++) begin
      mark_single[r] = single_seen[r];
      mark_double[r] = double_seen[r];
      mark_error[r] = error_seen[r];
      mark_arrays[r] = array_collisions[r];
    end
    mark_table = table_flags;
    mark_table_collisions = table_collisions();
  endtask

  task automatic check_marks(string label);
    localparam string ARRAY [4] = '{"staging", "accumulator", "output buffer", "payload"};
    int added;
    for (int r = 0; r < 8; r++) begin
      for (int a = 0; a < 4; a++) begin
        added = array_collisions[r][a] - mark_arrays[r][a];
        check(added == 0, $sformatf("%s: engine %0d %s: %0d reads met a write to the same row",
                                    label, r, ARRAY[a], added));
      end
      check(single_seen[r] == mark_single[r] && double_seen[r] == mark_double[r],
            $sformatf("%s: engine %0d: %0d ecc_single and %0d ecc_double pulses", label, r,
                      single_seen[r] - mark_single[r], double_seen[r] - mark_double[r]));
      check(error_seen[r] == mark_error[r],
            $sformatf("%s: engine %0d: %0d dp_error pulses", label, r,
                      error_seen[r] - mark_error[r]));
    end
    check(table_flags == mark_table && table_collisions() == mark_table_collisions,
          $sformatf("%s: %0d table ECC flags and %0d table collisions", label,
                    table_flags - mark_table, table_collisions() - mark_table_collisions));
  endtask

  // Assert the engine reset for a few cycles. No port may offer a transfer and
  // ENGINE_CYCLES must read 0 from the first cycle of the reset on.
  task automatic pulse_reset(string label);
    int nonzero = 0, open_ports = 0;
    #1 rst_tmr = 3'b111;
    rst = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(posedge clk);
      #1;
      for (int r = 0; r < 8; r++) nonzero += int'(engine_cycles[r] != '0);
      open_ports += int'(bank_free != '0) + int'(fill_ready != '0) + int'(blk_valid != '0);
    end
    rst_tmr = 3'b000;
    rst = 1'b0;
    check(nonzero == 0, $sformatf("%s: engine_cycles read non-zero in %0d engine cycles of the reset",
                                  label, nonzero));
    check(open_ports == 0, $sformatf("%s: %0d port offers during the reset", label, open_ports));

    // First cycle after the reset ends
    for (int r = 0; r < 8; r++)
      check(engine_cycles[r] == '0, $sformatf("%s: engine %0d: engine_cycles %0d in the first cycle after the reset",
                                              label, r, engine_cycles[r]));
  endtask

  task automatic apply_reset();
    #1 rst_tmr = 3'b111;
    rst = 1'b1;
    repeat (6) @(posedge clk);
    #1 rst_tmr = 3'b000;
    rst = 1'b0;
  endtask

  task automatic wait_idle(string label, int limit);
    int waited = 0;
    while (busy != '0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #1 check(busy == '0, $sformatf("%s: engines still busy after %0d cycles", label, limit));
  endtask

  // ENGINE_CYCLES resets to 0, after events on idle engines and in the middle of a region
  task automatic reset_test();
    int first = collision_first;
    $display("tb_engine: reset: one region on every engine, then a reset of the idle engines");
    $fflush;
    set_config(event_cfg[first]);
    take_marks();
    run_regions(first, "reset: before");
    for (int r = 0; r < 8; r++)
      check(engine_cycles[r] != '0, $sformatf("reset: engine %0d counted no cycles before the reset", r));
    pulse_reset("reset of idle engines");
    wait_idle("reset of idle engines", 2000);
    for (int r = 0; r < 8; r++)
      check(engine_cycles[r] == '0, $sformatf("reset of idle engines: engine %0d: engine_cycles %0d after the clear",
                                              r, engine_cycles[r]));

    $display("tb_engine: reset: a reset 200 cycles into a region, then a staging write in the first cycle after it");
    $fflush;
    for (int r = 0; r < 8; r++)
      fork
        automatic int engine = r;
        begin
          bit handed;
          fill_region(engine, 8*(first + 1) + engine, 1'b0, handed);
          finished++;
        end
      join_none
    wait_finished(8);
    repeat (200) @(posedge clk);
    check(busy == 8'hFF, $sformatf("reset in a region: busy %b before the reset", busy));
    pulse_reset("reset in a region");
    run_regions(first + 2, "reset: after");
    wait_idle("reset: after", 2000);
    check_marks("reset");
  endtask

  // Back-to-back regions on every engine with the scrub running. A scrub read of a row that
  // its owner writes in the same cycle shows as a collision and as an ECC flag.
  task automatic collision_test(int rounds);
    int checked = 0;
    $display("tb_engine: collision: %0d regions on each engine, %0d distinct events", rounds,
             collision_events);
    $fflush;
    set_config(event_cfg[collision_first]);

    // Start from valid codewords everywhere and a cleared accumulator
    -> preset_rams;
    @(posedge clk);
    apply_reset();
    wait_idle("collision", 2000);
    take_marks();

    for (int r = 0; r < 8; r++)
      fork
        automatic int engine = r;
        begin
          bit handed;
          for (int k = 0; k < rounds; k++) begin
            fill_region(engine, 8*(collision_first + k % collision_events) + engine, 1'b0, handed);
            if (!handed) break;
          end
          finished++;
        end
        begin
          bit ok;
          for (int k = 0; k < rounds; k++) begin
            string label = $sformatf("collision round %0d engine %0d", k, engine);
            wait_block(engine, label, ok);
            if (!ok) break;
            check_block(engine, 8*(collision_first + k % collision_events) + engine, label);
            if (engine == 0 && (k + 1) % 50 == 0) begin
              $display("tb_engine: collision: %0d rounds, %0d collisions so far, %0d passed %0d failed",
                       k + 1, collision_total(), passed, failed);
              $fflush;
            end
          end
          finished++;
        end
      join_none
    wait_finished(16);
    $display("tb_engine: collision: %0d reads met a write to the same row", collision_total());
    $fflush;
    check_marks("collision");
  endtask

  function automatic int collision_total();
    int total = table_collisions() - mark_table_collisions;
    for (int r = 0; r < 8; r++)
      for (int a = 0; a < 4; a++) total += array_collisions[r][a] - mark_arrays[r][a];
    return total;
  endfunction

  // Resync in the middle of regions. Every engine holds a finished block, works on the
  // next region and has its free bank half written when resync rises. blk_valid may fall
  // up to two cycles after resync rises, to allow for a registered resync.
  localparam int RESYNC_LATENCY = 2;
  bit fill_go;

  task automatic resync_test(int delay, int length, output bit ok);
    string label = $sformatf("resync of %0d cycles", length);
    int first = collision_first;
    int started, fewest, most, busy_cycles [8], settle [8], stale [8];
    int failed_before = failed;
    ok = 1'b0;
    $display("tb_engine: %s, %0d cycles after the last handover", label, delay);
    $fflush;
    set_config(event_cfg[first]);
    take_marks();
    started = 0;
    fill_go = 1'b0;
    for (int r = 0; r < 8; r++)
      fork
        automatic int engine = r;
        begin
          bit handed, ok;
          fill_region(engine, 8*first + engine, 1'b0, handed);
          if (handed) wait_block(engine, $sformatf("%s engine %0d", label, engine), ok);
          fill_region(engine, 8*(first + 1) + engine, 1'b0, handed);
          started++;
          while (!fill_go) @(posedge clk);
          fill_region(engine, 8*(first + 2) + engine, 1'b1, handed);
          check(!handed, $sformatf("%s: engine %0d handed its third bank over before the resync",
                                   label, engine));
          finished++;
        end
      join_none
    while (started < 8) @(posedge clk);
    #1 fill_go = 1'b1;
    repeat (delay) @(posedge clk);
    check(blk_valid == 8'hFF, $sformatf("%s: blocks %b held before the resync", label, blk_valid));

    // Assert resync and watch every engine until it is free again
    #1 resync = 1'b1;
    for (int r = 0; r < 8; r++) begin
      busy_cycles[r] = 0;
      settle[r] = -1;
      stale[r] = 0;
    end
    for (int cycle = 1; cycle <= length + 2000; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == length) resync = 1'b0;
      for (int r = 0; r < 8; r++) begin
        if (cycle > RESYNC_LATENCY) stale[r] += int'(blk_valid[r]);
        busy_cycles[r] += int'(busy[r]);
        if (settle[r] < 0 && cycle >= length && !busy[r] && bank_free[r] && fill_ready[r])
          settle[r] = cycle - length;
      end
    end
    wait_finished(8);
    for (int r = 0; r < 8; r++) begin
      check(stale[r] == 0, $sformatf("%s: engine %0d: blk_valid high in %0d cycles after the resync",
                                     label, r, stale[r]));
      check(busy_cycles[r] >= 512, $sformatf("%s: engine %0d: busy for %0d cycles, the clear takes 512",
                                             label, r, busy_cycles[r]));
      check(settle[r] >= 0 && settle[r] <= 512 + 32,
            $sformatf("%s: engine %0d: free %0d cycles after resync fell", label, r, settle[r]));
    end
    fewest = busy_cycles[0];
    most = busy_cycles[0];
    for (int r = 1; r < 8; r++) begin
      if (busy_cycles[r] < fewest) fewest = busy_cycles[r];
      if (busy_cycles[r] > most) most = busy_cycles[r];
    end
    $display("tb_engine: %s: busy for %0d to %0d cycles, engine 0 free %0d cycles after resync fell",
             label, fewest, most, settle[0]);
    $fflush;
    if (failed != failed_before) return;

    // Check that the accumulators are clear
    -> count_accumulators;
    #1;
    for (int r = 0; r < 8; r++)
      check(accumulator_dirty[r] == 0, $sformatf("%s: engine %0d: %0d accumulator words not cleared",
                                                 label, r, accumulator_dirty[r]));

    // Run the next regions as after a reset
    for (int r = 0; r < 8; r++)
      fork
        automatic int engine = r;
        begin
          bit handed, ok;
          string name = $sformatf("%s, next regions, engine %0d", label, engine);
          fill_region(engine, 8*(first + 3) + engine, 1'b0, handed);
          fill_region(engine, 8*first + engine, 1'b0, handed);
          wait_block(engine, name, ok);
          if (ok) check_block(engine, 8*(first + 3) + engine, name);
          wait_block(engine, name, ok);
          if (ok) check_block(engine, 8*first + engine, name);
          finished++;
        end
      join_none
    wait_finished(8);
    wait_idle(label, 2000);
    check_marks(label);
    ok = failed == failed_before;
  endtask

  // Sequence. +only=events, reset, collision or resync runs one section, and
  // +collision_rounds=N sets the regions per engine of the collision section.
  localparam int COLLISION_ROUNDS = 120;

  initial begin
    bit ok;
    string only;
    int rounds;
    rst_tmr = 3'b111;
    rst = 1'b1;
    resync = 1'b0;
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
    if (!$value$plusargs("only=%s", only)) only = "";
    if (!(only inside {"", "events", "reset", "collision", "resync"})) begin
      check(1'b0, $sformatf("unknown section +only=%s", only));
      finish();
    end
    if (!$value$plusargs("collision_rounds=%d", rounds)) rounds = COLLISION_ROUNDS;
    load_vectors(ok);
    if (!ok) finish();
    $display("tb_engine: %0d events and %0d collision events read from %s", events,
             collision_events, folder);

    repeat (5) @(posedge clk);
    #1 rst_tmr = 3'b000;
    rst = 1'b0;
    repeat (600) @(posedge clk);
    check(busy == '0, "engines still busy 600 cycles after reset");

    load_table();
    run = 1'b1;

    if (only inside {"", "events"}) events_test();
    if (only inside {"", "reset"}) reset_test();
    if (only inside {"", "collision"}) collision_test(rounds);
    if (only inside {"", "resync"}) begin
      resync_test(60, 3, ok);
      if (ok) resync_test(150, 2000, ok);
    end
    finish();
  end

  // Vectors of events.txt with their upsets, then the scrub of idle engines
  task automatic events_test();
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
  endtask

  // Watchdog
  initial begin
    #(64'd400_000_000);
    check(1'b0, "watchdog: the bench did not finish");
    finish();
  end

endmodule
