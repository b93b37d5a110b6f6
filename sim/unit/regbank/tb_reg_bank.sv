// Register bank testbench

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module tb_reg_bank;

  timeunit 1ns;
  timeprecision 1ps;

  import pf_pkg::*;

  localparam int COUNTERS = 40;
  localparam int SCRUB_PERIOD = 1024;
  localparam real SPI_HALF = 83.4;

  // Sources of each counter kind, in address order from 0x0040
  function automatic int sources_of(int kind);
    if (kind < 10) return NUM_LINKS;
    if (kind < 12) return NUM_LANES;
    case (kind)
      13:                      return NUM_REGIONS + 1;
      22, 23:                  return NUM_LINKS;
      24, 25, 26, 27, 30, 31:  return NUM_REGIONS;
      28, 29:                  return NUM_REGIONS + 1;
      32, 33, 36, 37:          return 2;
      default:                 return 1;
    endcase
  endfunction

  // Clock and reset
  logic clk = 1'b0;
  logic link_request = 1'b1;

  always #6.931 clk = ~clk;

  logic [2:0] rst_tmr;
  logic       rst;

  reset_sync_tmr #(.STAGES(3)) u_link_reset (.clk, .arst_req(link_request), .rst_tmr, .rst);

  // Unit under test
  logic        spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
  logic        run, busy_force, spy_enable, spy_freeze;
  logic [31:0] source_id, run_number, det_event_type, lane_mask;
  logic [2:0]  skew_timeout;
  logic [7:0]  event_timeout;
  logic [11:0] type_window;
  logic [15:0] realign_timeout;
  engine_config_t engine_config [3];
  logic [4:0]  soft_reset;
  logic        counters_clear, clock_loss_clear, ext_l1id_write;
  logic [31:0] ext_l1id_data;
  logic [31:0] ext_l1id_next = 32'h2A00_0123;
  logic        bend_write, cal_write;
  logic [9:0]  bend_address, bend_write_data;
  logic [9:0]  bend_read_data = 10'h2B5;
  logic [10:0] cal_address;
  logic [31:0] cal_write_data;
  logic [31:0] cal_read_data = 32'h1234_5678;
  logic [2:0]  spy_offset;
  logic        spy_write, spy_read;
  logic [31:0] spy_write_data, spy_read_data;
  logic [31:0] status = 32'h0000_0155;
  logic [31:0] lane_aligned = 32'hFFFF_0F0F;
  logic [11:0] engine_cycles [NUM_REGIONS];
  logic [31:0] busy_cycles = 32'hCAFE_0001;
  logic        scrub_tick;

  // Pulses, one vector per counter kind, and the selectors' sticky pulses
  logic [31:0]                drive [COUNTERS];
  logic [31:0]                random_drive [COUNTERS];
  logic [31:0]                forced_drive [COUNTERS];
  logic [NUM_LINKS-1:0][9:0]  selector_pulses;
  logic [NUM_LINKS-1:0][1:0]  copy_failed = '0;
  logic [NUM_LINKS-1:0]       link_failed = '0;

  for (genvar kind = 0; kind < COUNTERS; kind++) begin : gen_drive
    assign drive[kind] = random_drive[kind] | forced_drive[kind];
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_selector
    for (genvar kind = 0; kind < 10; kind++) begin : gen_kind
      assign selector_pulses[link][kind] = drive[kind][link];
    end
  end

  for (genvar index = 0; index < NUM_REGIONS; index++) begin : gen_cycles
    assign engine_cycles[index] = 12'(100 * index + 7);
  end

  // A spy block that answers with its offset
  assign spy_read_data = {16'h5059, 13'd0, spy_offset};

  reg_bank #(.SCRUB_PERIOD(SCRUB_PERIOD)) dut (
    .clk, .rst_tmr, .rst,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .run, .busy_force, .spy_enable, .spy_freeze,
    .source_id, .run_number, .det_event_type, .lane_mask,
    .skew_timeout, .event_timeout, .type_window, .realign_timeout, .engine_config,
    .soft_reset, .counters_clear, .clock_loss_clear, .ext_l1id_write, .ext_l1id_data,
    .ext_l1id_next,
    .bend_write, .bend_address, .bend_write_data, .bend_read_data,
    .cal_write, .cal_address, .cal_write_data, .cal_read_data,
    .spy_offset, .spy_write, .spy_write_data, .spy_read, .spy_read_data,
    .status, .lane_aligned, .engine_cycles, .busy_cycles,
    .selector_pulses, .copy_failed, .link_failed,
    .lock_lost(drive[10]), .frame_dropped(drive[11]), .entry_mismatch(drive[12][0]),
    .datapath_error(drive[13][8:0]), .fragment_lost(drive[14][0]),
    .strobe_discarded(drive[15][0]), .type_missing(drive[16][0]),
    .accept_discarded(drive[17][0]), .resync_entered(drive[18][0]),
    .clock_lost(drive[19][0]), .switch_forced(drive[20][0]), .cal_write_ignored(drive[21][0]),
    .ring_single(drive[22][15:0]), .ring_double(drive[23][15:0]),
    .staging_single(drive[24][7:0]), .staging_double(drive[25][7:0]),
    .accumulator_single(drive[26][7:0]), .accumulator_double(drive[27][7:0]),
    .outbuf_single(drive[28][8:0]), .outbuf_double(drive[29][8:0]),
    .payload_single(drive[30][7:0]), .payload_double(drive[31][7:0]),
    .table_single(drive[32][1:0]), .table_double(drive[33][1:0]),
    .bend_single(drive[34][0]), .bend_double(drive[35][0]),
    .output_fifo_single(drive[36][1:0]), .output_fifo_double(drive[37][1:0]),
    .trigger_single(drive[38][0]), .trigger_double(drive[39][0]),
    .scrub_tick);

  // Results
  int    passed = 0;
  int    failed = 0;
  int    test_failures = 0;
  string test_name = "start";
  int    seed = 11;
  string break_check = "";

  task automatic fail(string message);
    test_failures++;
    if (test_failures <= 6)
      $display("tb_reg_bank: FAIL %s: %s (at %0t ns)", test_name, message, $time);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_failures = 0;
    $display("tb_reg_bank: test %s", name);
  endtask

  task automatic end_test();
    if (test_failures == 0) begin
      passed++;
      $display("tb_reg_bank: pass %s", test_name);
    end else begin
      failed++;
      $display("tb_reg_bank: FAIL %s, %0d checks failed", test_name, test_failures);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Counter model
  //
  // A pulse present at clock edge k is in copy A of the count from edge k + 2 on, and a
  // read samples copy A in the cycle of its strobe. A clear that is high in the cycle
  // before edge c keeps the pulses of edges c - 2 and later.

  int unsigned total [COUNTERS];
  int unsigned history [3][COUNTERS];
  int unsigned offset [COUNTERS];
  int          pulse_density = 0;
  bit          pulsing = 1'b0;
  int unsigned expected_read = 0;
  int          read_kind = -1;

  initial begin
    foreach (random_drive[kind]) random_drive[kind] = '0;
    foreach (forced_drive[kind]) forced_drive[kind] = '0;
    foreach (total[kind]) begin
      total[kind] = 0;
      offset[kind] = 0;
      foreach (history[depth]) history[depth][kind] = 0;
    end
  end

  function automatic int unsigned ones(logic [31:0] value);
    int unsigned count = 0;
    for (int index = 0; index < 32; index++) count += value[index];
    return count;
  endfunction

  always @(posedge clk) begin
    for (int kind = 0; kind < COUNTERS; kind++) begin
      history[2][kind] = history[1][kind];
      history[1][kind] = history[0][kind];
      total[kind] += ones(drive[kind]);
      history[0][kind] = total[kind];
    end
  end

  // Drive random pulses between edges, and take the clear and the read sample
  always @(negedge clk) begin
    if (rst) begin
      foreach (offset[kind]) offset[kind] = total[kind];
    end
    if (counters_clear) begin
      for (int kind = 0; kind < COUNTERS; kind++) offset[kind] = history[2][kind];
    end
    if (dut.read_strobe && read_kind >= 0)
      expected_read = (history[2][read_kind] - offset[read_kind]) & 32'hFFFF;
    for (int kind = 0; kind < COUNTERS; kind++) begin
      random_drive[kind] = '0;
      if (pulsing)
        for (int source = 0; source < sources_of(kind); source++)
          if ($urandom_range(0, 99) < pulse_density) random_drive[kind][source] = 1'b1;
    end
  end

  function automatic int unsigned model_count(int kind);
    return (total[kind] - offset[kind]) & 32'hFFFF;
  endfunction

  // ==========================================================================
  // SPI master, mode 0 at 6 MHz

  task automatic spi_transfer(bit is_read, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] result);
    logic [63:0] frame = {is_read, 15'd0, address, is_read ? 32'd0 : data};
    result = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int index = 63; index >= 0; index--) begin
      spi_mosi = frame[index];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (index < 32) result = {result[30:0], spi_miso};
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(logic [15:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, '0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] want, string name);
    logic [31:0] seen;
    spi_read(address, seen);
    if (seen !== want)
      fail($sformatf("%s at %04h reads %08h, expected %08h", name, address, seen, want));
  endtask

  // ==========================================================================
  // Tests

  localparam int CONFIG_REGISTERS = 14;

  logic [15:0] config_address [CONFIG_REGISTERS] = '{16'h0002, 16'h0008, 16'h0009, 16'h000A,
    16'h0010, 16'h0015, 16'h0013, 16'h0014, 16'h0012, 16'h0018, 16'h0019, 16'h001A, 16'h001B,
    16'h001C};
  logic [31:0] config_reset [CONFIG_REGISTERS] = '{32'h0000_0002, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0000_0005, 32'h0000_0190, 32'h0000_1000, 32'h0000_0040, 32'h0000_0010, 32'h0000_0100,
    32'h0000_0040, 32'h0000_0400, 32'h0000_0090};
  logic [31:0] config_mask [CONFIG_REGISTERS] = '{32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0007, 32'h0000_0FFF, 32'h0000_FFFF, 32'h0000_00FF,
    32'h0000_FFFF, 32'h0000_01FF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF};
  string       config_name [CONFIG_REGISTERS] = '{"CONTROL", "SOURCE_ID", "RUN_NUMBER",
    "DET_EVENT_TYPE", "LANE_MASK", "SKEW_TIMEOUT", "TYPE_WINDOW", "REALIGN_TIMEOUT",
    "EVENT_TIMEOUT", "PT_LINK", "DR2_MAX", "CAL_A", "CAL_B", "CAL_K2"};

  function automatic logic [31:0] config_output(int index);
    engine_config_t copy_a, copy_b, copy_c;
    copy_a = engine_config[0];
    copy_b = engine_config[1];
    copy_c = engine_config[2];
    case (index)
      0:  return {28'd0, spy_freeze, spy_enable, busy_force, run};
      1:  return source_id;
      2:  return run_number;
      3:  return det_event_type;
      4:  return lane_mask;
      5:  return {29'd0, skew_timeout};
      6:  return {20'd0, type_window};
      7:  return {16'd0, realign_timeout};
      8:  return {24'd0, event_timeout};
      9:  return {16'd0, copy_a.pt_link};
      10: return {23'd0, copy_b.dr2_max};
      11: return {16'd0, copy_c.cal_a};
      12: return {8'd0, copy_a.cal_b};
      default: return {16'd0, copy_b.cal_k2};
    endcase
  endfunction

  task automatic test_reset_values();
    begin_test("reset_values");
    expect_register(16'h0000, 32'h5046_4C42, "BOARD_ID");
    expect_register(16'h0001, 32'h0002_0000, "FW_VERSION");
    expect_register(16'h0004, status, "STATUS");
    expect_register(16'h000B, ext_l1id_next, "EXT_L1ID");
    expect_register(16'h0011, lane_aligned, "LANE_ALIGNED");
    expect_register(16'h0020, busy_cycles, "BUSY_TIME");
    for (int index = 0; index < CONFIG_REGISTERS; index++) begin
      expect_register(config_address[index], config_reset[index],
                      config_name[index]);
      check(config_output(index) === config_reset[index],
            $sformatf("%s output is %08h out of reset", config_name[index],
                      config_output(index)));
    end
    for (int index = 0; index < 4; index++)
      expect_register(16'h0030 + 16'(index), '0, "sticky register out of reset");
    for (int kind = 0; kind < COUNTERS; kind++)
      expect_register(16'h0040 + 16'(kind), '0, $sformatf("counter %0d out of reset", kind));
    end_test();
  endtask

  task automatic test_config_write();
    logic [31:0] value;
    begin_test("configuration_write");
    for (int index = 0; index < CONFIG_REGISTERS; index++) begin
      value = $urandom & config_mask[index];
      if (index == 0) value[1] = 1'b0;
      spi_write(config_address[index], value | ~config_mask[index]);
      check(config_output(index) === value, $sformatf("%s output is %08h after writing %08h",
            config_name[index], config_output(index), value));
      expect_register(config_address[index], value, config_name[index]);
    end

    // The old FRAME_TIMEOUT address now holds EVENT_TIMEOUT, and nothing sits above CAL_K2
    spi_write(16'h0012, 32'h0000_0021);
    check(event_timeout === 8'h21, "EVENT_TIMEOUT not written at 0x0012");
    expect_register(16'h001D, '0, "unmapped 0x001D");
    end_test();
  endtask

  // Pulse every kind at random, with many sources in one cycle, and read every counter
  task automatic read_counters(string when);
    logic [31:0] seen;
    for (int kind = 0; kind < COUNTERS; kind++) begin
      read_kind = kind;
      spi_read(16'h0040 + 16'(kind), seen);
      if (seen !== expected_read)
        fail($sformatf("counter %0d reads %0d %s, expected %0d", kind, seen, when, expected_read));
    end
    read_kind = -1;
  endtask

  task automatic test_counters();
    int largest = 0;
    begin_test("counters_add_pulses");
    pulse_density = 30;
    pulsing = 1'b1;
    cycles(500);
    pulsing = 1'b0;
    cycles(4);
    for (int kind = 0; kind < COUNTERS; kind++)
      if (dut.counts[kind] !== 16'(model_count(kind)))
        fail($sformatf("counter %0d holds %0d, expected %0d", kind, dut.counts[kind],
                       model_count(kind)));
    read_counters("after 500 cycles of pulses");

    // Every source of every kind at once
    @(negedge clk);
    pulse_density = 100;
    pulsing = 1'b1;
    @(negedge clk);
    pulsing = 1'b0;
    cycles(4);
    for (int kind = 0; kind < COUNTERS; kind++) begin
      if (dut.counts[kind] !== 16'(model_count(kind)))
        fail($sformatf("counter %0d holds %0d after a cycle with every source, expected %0d", kind,
                       dut.counts[kind], model_count(kind)));
      if (sources_of(kind) > largest) largest = sources_of(kind);
    end
    $display("tb_reg_bank: note up to %0d pulses added in one cycle", largest);
    end_test();
  endtask

  // Read while every counter counts, and check each value against the sample cycle
  task automatic test_read_while_counting();
    begin_test("read_while_counting");
    pulse_density = 20;
    pulsing = 1'b1;
    read_counters("while counting");
    pulsing = 1'b0;
    cycles(4);
    end_test();
  endtask

  task automatic test_wrap();
    begin_test("counter_wrap");
    pulse_density = 100;
    pulsing = 1'b1;
    cycles(2100);
    pulsing = 1'b0;
    cycles(4);
    check(total[10] - offset[10] > 65535, "bench: lane counter did not pass 65,535");
    for (int kind = 0; kind < COUNTERS; kind++)
      if (dut.counts[kind] !== 16'(model_count(kind)))
        fail($sformatf("counter %0d holds %0d, expected %0d mod 65,536", kind, dut.counts[kind],
                       model_count(kind)));
    end_test();
  endtask

  task automatic test_clear();
    begin_test("counter_clear");
    spi_write(16'h0003, 32'h0000_0100);
    cycles(4);
    for (int kind = 0; kind < COUNTERS; kind++)
      check(dut.counts[kind] === 16'd0, $sformatf("counter %0d is %0d after the clear", kind,
                                                   dut.counts[kind]));
    check(model_count(0) == 0, "bench: model not cleared");

    // A clear while pulses arrive keeps what came from two cycles before it
    pulse_density = 50;
    pulsing = 1'b1;
    spi_write(16'h0003, 32'h0000_0100);
    pulsing = 1'b0;
    cycles(4);
    for (int kind = 0; kind < COUNTERS; kind++)
      if (dut.counts[kind] !== 16'(model_count(kind)))
        fail($sformatf("counter %0d holds %0d after a clear among pulses, expected %0d", kind,
                       dut.counts[kind], model_count(kind)));
    read_counters("after a clear among pulses");
    end_test();
  endtask

  // Sticky bits per lane and per link
  task automatic test_sticky();
    logic [31:0] want [4];
    begin_test("sticky_bits");
    for (int index = 0; index < 4; index++) spi_write(16'h0030 + 16'(index), '0);
    @(negedge clk);
    forced_drive[10] = 32'h0000_0011;
    forced_drive[11] = 32'h8000_0000;
    copy_failed[3] = 2'b10;
    copy_failed[15] = 2'b01;
    link_failed = 16'h4001;
    @(negedge clk);
    forced_drive[10] = '0;
    forced_drive[11] = '0;
    copy_failed = '0;
    link_failed = '0;
    cycles(4);
    want = '{32'h0000_0011, 32'h8000_0000, 32'h0008_8000, 32'h0000_4001};
    for (int index = 0; index < 4; index++)
      expect_register(16'h0030 + 16'(index), want[index], $sformatf("sticky register %0d", index));

    // Clear one register, with a pulse arriving in the cycle of the write strobe
    fork
      spi_write(16'h0031, 32'hFFFF_FFFF);
      begin
        wait (dut.write_strobe);
        forced_drive[11] = 32'h0000_0400;
        @(posedge clk);
        #1;
        forced_drive[11] = '0;
      end
    join
    cycles(4);
    expect_register(16'h0031, 32'h0000_0400, "sticky register 1 after a clear met by a pulse");
    expect_register(16'h0030, 32'h0000_0011, "sticky register 0 after clearing register 1");
    spi_write(16'h0033, '0);
    expect_register(16'h0033, 32'h0000_0000, "sticky register 3 after its clear");
    end_test();
  endtask

  // One tick every SCRUB_PERIOD link cycles
  task automatic test_scrub_tick();
    int ticks = 0, last = -1, gaps_wrong = 0, wide = 0;
    begin_test("scrub_tick");
    for (int cycle = 0; cycle < 8 * SCRUB_PERIOD; cycle++) begin
      @(posedge clk);
      #1;
      if (scrub_tick) begin
        if (last >= 0 && cycle - last != SCRUB_PERIOD) gaps_wrong++;
        if (last == cycle - 1) wide++;
        last = cycle;
        ticks++;
      end
    end
    check(ticks == 8, $sformatf("%0d ticks in %0d cycles", ticks, 8 * SCRUB_PERIOD));
    check(gaps_wrong == 0, $sformatf("%0d ticks not %0d cycles after the one before", gaps_wrong,
                                     SCRUB_PERIOD));
    check(wide == 0, "a tick longer than one cycle");
    $display("tb_reg_bank: note %0d ticks, one every %0d link cycles (%.1f us)", ticks,
             SCRUB_PERIOD, SCRUB_PERIOD * 13.861 / 1000.0);
    end_test();
  endtask

  // Spy block pass-through, table windows, pages and unmapped addresses
  int          spy_writes = 0;
  logic [2:0]  spy_write_offset;
  logic [31:0] spy_write_value;
  int          spy_reads = 0;
  logic [2:0]  spy_read_offset;

  always @(posedge clk) begin
    if (spy_write) begin
      spy_writes++;
      spy_write_offset = spy_offset;
      spy_write_value = spy_write_data;
    end
    if (spy_read) begin
      spy_reads++;
      spy_read_offset = spy_offset;
    end
  end

  logic [15:0] unmapped [10] = '{16'h0005, 16'h0021, 16'h0034, 16'h0068, 16'h007F, 16'h0104,
                                 16'h0208, 16'h0308, 16'h0400, 16'h0800};

  task automatic test_pages();
    begin_test("pages_and_spy");
    spi_write(16'h0302, 32'h8000_1234);
    check(spy_writes == 1 && spy_write_offset == 3'd2 && spy_write_value == 32'h8000_1234,
          $sformatf("%0d spy writes, offset %0d, data %08h", spy_writes, spy_write_offset,
                    spy_write_value));
    expect_register(16'h0304, 32'h5059_0004, "SPY offset 4");
    check(spy_reads == 1 && spy_read_offset == 3'd4,
          $sformatf("%0d spy reads, offset %0d", spy_reads, spy_read_offset));
    expect_register(16'h0307, 32'h5059_0007, "SPY offset 7");
    check(spy_writes == 1, "a read wrote the spy block");

    expect_register(16'h0203, 32'd307, "ENGINE_CYCLES 3");
    spi_write(16'h0100, 32'h0000_0155);
    check(bend_address == 10'h155, "BEND_ADDR not written");
    expect_register(16'h0101, {22'd0, bend_read_data}, "BEND_DATA");
    check(bend_address == 10'h156, "BEND_ADDR did not step after a BEND_DATA read");

    foreach (unmapped[index])
      expect_register(unmapped[index], '0, $sformatf("unmapped %04h", unmapped[index]));
    end_test();
  endtask

  // Flip every copy of every bit of the bank's triplicated cells, one at a time
  task automatic test_flip_sweep();
    logic [31:0] outputs_before [CONFIG_REGISTERS];
    logic [15:0] counts_before [COUNTERS];
    logic [31:0] sticky_before [4];
    int          flips = 0, cells = 0;
    bit          requested;
    begin_test("flip_sweep");
    cycles(4);
    for (int index = 0; index < CONFIG_REGISTERS; index++) outputs_before[index] = config_output(index);
    for (int kind = 0; kind < COUNTERS; kind++) counts_before[kind] = dut.counts[kind];
    for (int index = 0; index < 4; index++) sticky_before[index] = dut.sticky[index];

    // Hold two copies of SOURCE_ID wrong, which the vote cannot mask, to show the check working
`ifdef VERILATOR
    if (break_check == "flip") begin
      force dut.source_id_reg.copy_a = ~outputs_before[1];
      force dut.source_id_reg.copy_b = ~outputs_before[1];
    end
`endif
    for (int index = 0; index < tmr_pkg::cells(); index++) begin
      string name = tmr_pkg::name_of(index);
      if (tmr_pkg::kind_of(index) != "tmr_reg") continue;
      if (name.substr(0, 15) != "tb_reg_bank.dut.") continue;
      cells++;
      for (int bit_index = 0; bit_index < tmr_pkg::width_of(index); bit_index++)
        for (int copy = 0; copy < 3; copy++) begin
          requested = tmr_pkg::request_flip(index, copy, bit_index);
          if (!requested) fail($sformatf("flip of %s bit %0d refused", name, bit_index));
          cycles(2);
          flips++;
        end
    end
    cycles(4);
    for (int index = 0; index < CONFIG_REGISTERS; index++)
      check(config_output(index) === outputs_before[index],
            $sformatf("%s changed to %08h", config_name[index], config_output(index)));
    for (int kind = 0; kind < COUNTERS; kind++)
      check(dut.counts[kind] === counts_before[kind], $sformatf("counter %0d changed", kind));
    for (int index = 0; index < 4; index++)
      check(dut.sticky[index] === sticky_before[index], $sformatf("sticky register %0d changed", index));
`ifdef VERILATOR
    if (break_check == "flip") begin
      release dut.source_id_reg.copy_a;
      release dut.source_id_reg.copy_b;
    end
`endif
    $display("tb_reg_bank: note %0d flips in %0d triplicated cells of the bank", flips, cells);
    expect_register(16'h0008, outputs_before[1], "SOURCE_ID after the sweep");
    end_test();
  endtask

  // ==========================================================================

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("tb_reg_bank: seed %0d", seed);
    void'($urandom(seed));
    if ($value$plusargs("break=%s", break_check))
      $display("tb_reg_bank: note the bank is broken on purpose (%s), checks must fail", break_check);
    #200;
    link_request = 1'b0;
    cycles(10);
    test_reset_values();
    test_config_write();
    test_counters();
    test_read_while_counting();
    test_wrap();
    test_clear();
    test_sticky();
    test_scrub_tick();
    test_pages();
    test_flip_sweep();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #40ms;
    $display("tb_reg_bank: FAIL time-out in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
