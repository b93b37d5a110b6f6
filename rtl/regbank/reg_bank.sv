// Register bank

module reg_bank
  import pf_pkg::*;
#(
  parameter int SCRUB_PERIOD = 1024
) (
  input  logic        clk,
  input  logic [2:0]  rst_tmr,
  input  logic        rst,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // configuration
  output logic        run,
  output logic        busy_force,
  output logic        spy_enable,
  output logic        spy_freeze,
  output logic [31:0] source_id,
  output logic [31:0] run_number,
  output logic [31:0] det_event_type,
  output logic [31:0] lane_mask,
  output logic [2:0]  skew_timeout,
  output logic [7:0]  event_timeout,
  output logic [11:0] type_window,
  output logic [15:0] realign_timeout,
  output engine_config_t engine_config [3],

  // soft resets and commands, one-cycle pulses
  output logic [4:0]  soft_reset,
  output logic        counters_clear,
  output logic        clock_loss_clear,
  output logic        ext_l1id_write,
  output logic [31:0] ext_l1id_data,
  input  logic [31:0] ext_l1id_next,

  // table windows
  output logic        bend_write,
  output logic [9:0]  bend_address,
  output logic [9:0]  bend_write_data,
  input  logic [9:0]  bend_read_data,
  output logic        cal_write,
  output logic [10:0] cal_address,
  output logic [31:0] cal_write_data,
  input  logic [31:0] cal_read_data,

  // spy block
  output logic [2:0]  spy_offset,
  output logic        spy_write,
  output logic [31:0] spy_write_data,
  output logic        spy_read,
  input  logic [31:0] spy_read_data,

  // status
  input  logic [31:0] status,
  input  logic [31:0] lane_aligned,
  input  logic [11:0] engine_cycles [NUM_REGIONS],
  input  logic [31:0] busy_cycles,

  // event pulses
  input  logic [NUM_LINKS-1:0][9:0] selector_pulses,
  input  logic [NUM_LINKS-1:0][1:0] copy_failed,
  input  logic [NUM_LINKS-1:0]      link_failed,
  input  logic [NUM_LANES-1:0]      lock_lost,
  input  logic [NUM_LANES-1:0]      frame_dropped,
  input  logic                      entry_mismatch,
  input  logic [NUM_REGIONS:0]      datapath_error,
  input  logic                      fragment_lost,
  input  logic                      strobe_discarded,
  input  logic                      type_missing,
  input  logic                      accept_discarded,
  input  logic                      resync_entered,
  input  logic                      clock_lost,
  input  logic                      switch_forced,
  input  logic                      cal_write_ignored,

  // RAM errors by kind, one pulse per corrected or uncorrectable word and source
  input  logic [NUM_LINKS-1:0]      ring_single,
  input  logic [NUM_LINKS-1:0]      ring_double,
  input  logic [NUM_REGIONS-1:0]    staging_single,
  input  logic [NUM_REGIONS-1:0]    staging_double,
  input  logic [NUM_REGIONS-1:0]    accumulator_single,
  input  logic [NUM_REGIONS-1:0]    accumulator_double,
  input  logic [NUM_REGIONS:0]      outbuf_single,
  input  logic [NUM_REGIONS:0]      outbuf_double,
  input  logic [NUM_REGIONS-1:0]    payload_single,
  input  logic [NUM_REGIONS-1:0]    payload_double,
  input  logic [1:0]                table_single,
  input  logic [1:0]                table_double,
  input  logic                      bend_single,
  input  logic                      bend_double,
  input  logic [1:0]                output_fifo_single,
  input  logic [1:0]                output_fifo_double,
  input  logic                      trigger_single,
  input  logic                      trigger_double,

  // scrub pacing for every block RAM on the link clock
  output logic                      scrub_tick
);

  localparam logic [31:0] BOARD_ID = 32'h5046_4C42;
  localparam logic [31:0] FW_VERSION = 32'h0002_0000;

  localparam logic [15:0] ADDR_BOARD_ID        = 16'h0000;
  localparam logic [15:0] ADDR_FW_VERSION      = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0002;
  localparam logic [15:0] ADDR_SOFT_RESET      = 16'h0003;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_SOURCE_ID       = 16'h0008;
  localparam logic [15:0] ADDR_RUN_NUMBER      = 16'h0009;
  localparam logic [15:0] ADDR_DET_EVENT_TYPE  = 16'h000A;
  localparam logic [15:0] ADDR_EXT_L1ID        = 16'h000B;
  localparam logic [15:0] ADDR_LANE_MASK       = 16'h0010;
  localparam logic [15:0] ADDR_LANE_ALIGNED    = 16'h0011;
  localparam logic [15:0] ADDR_EVENT_TIMEOUT   = 16'h0012;
  localparam logic [15:0] ADDR_TYPE_WINDOW     = 16'h0013;
  localparam logic [15:0] ADDR_REALIGN_TIMEOUT = 16'h0014;
  localparam logic [15:0] ADDR_SKEW_TIMEOUT    = 16'h0015;
  localparam logic [15:0] ADDR_PT_LINK         = 16'h0018;
  localparam logic [15:0] ADDR_DR2_MAX         = 16'h0019;
  localparam logic [15:0] ADDR_CAL_A           = 16'h001A;
  localparam logic [15:0] ADDR_CAL_B           = 16'h001B;
  localparam logic [15:0] ADDR_CAL_K2          = 16'h001C;
  localparam logic [15:0] ADDR_STICKY          = 16'h0030;
  localparam logic [15:0] ADDR_BEND_ADDR       = 16'h0100;
  localparam logic [15:0] ADDR_BEND_DATA       = 16'h0101;
  localparam logic [15:0] ADDR_CAL_ADDR        = 16'h0102;
  localparam logic [15:0] ADDR_CAL_DATA        = 16'h0103;

  localparam int STICKY_REGISTERS = 4;
  localparam int COUNTERS = 40;

  logic        read_strobe, write_strobe;
  logic [15:0] address;
  logic [31:0] write_data, read_word, read_data;

  spi_slave spi (
    .clk, .rst_tmr, .rst,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .read_strobe, .write_strobe, .address, .write_data, .read_data);

  // Take the strobe and address as arguments, so that every simulator reevaluates a call
  function automatic logic hit_at(input logic strobe, input logic [15:0] at,
                                  input logic [15:0] target);
    return strobe && at == target;
  endfunction

  // Register the write enables of the configuration and sticky registers, so that the
  // address decode is off their reload path. The written word stays in the port's shift
  // register, and the write lands one cycle after the strobe. Each enable is gated by a
  // triplicated copy of the strobe, so that an upset in one of the single enable
  // flip-flops cannot write a register on its own.
  localparam int WRITE_ENABLES = 14 + STICKY_REGISTERS;

  logic [WRITE_ENABLES-1:0] write_decode, write_enable;
  logic                     write_done;

  tmr_reg #(.WIDTH(1)) write_done_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(write_strobe), .q(write_done), .q_copies(), .mismatch());

  assign write_enable = write_done ? write_decode : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_decode <= '0;
    else     write_decode <= {
                      hit_at(write_strobe, address, ADDR_STICKY + 16'd3),
                      hit_at(write_strobe, address, ADDR_STICKY + 16'd2),
                      hit_at(write_strobe, address, ADDR_STICKY + 16'd1),
                      hit_at(write_strobe, address, ADDR_STICKY),
                      hit_at(write_strobe, address, ADDR_EVENT_TIMEOUT),
                      hit_at(write_strobe, address, ADDR_CAL_K2),
                      hit_at(write_strobe, address, ADDR_CAL_B),
                      hit_at(write_strobe, address, ADDR_CAL_A),
                      hit_at(write_strobe, address, ADDR_DR2_MAX),
                      hit_at(write_strobe, address, ADDR_PT_LINK),
                      hit_at(write_strobe, address, ADDR_REALIGN_TIMEOUT),
                      hit_at(write_strobe, address, ADDR_TYPE_WINDOW),
                      hit_at(write_strobe, address, ADDR_SKEW_TIMEOUT),
                      hit_at(write_strobe, address, ADDR_LANE_MASK),
                      hit_at(write_strobe, address, ADDR_DET_EVENT_TYPE),
                      hit_at(write_strobe, address, ADDR_RUN_NUMBER),
                      hit_at(write_strobe, address, ADDR_SOURCE_ID),
                      hit_at(write_strobe, address, ADDR_CONTROL)};

  // Configuration registers
  logic [3:0] control;

  tmr_reg #(.WIDTH(4), .RESET_VALUE(4'b0010)) control_reg (
    .clk, .rst(rst_tmr), .en(write_enable[0]), .d(write_data[3:0]),
    .q(control), .q_copies(), .mismatch());

  assign run        = control[0];
  assign busy_force = control[1];
  assign spy_enable = control[2];
  assign spy_freeze = control[3];

  tmr_reg #(.WIDTH(32)) source_id_reg (
    .clk, .rst(rst_tmr), .en(write_enable[1]), .d(write_data),
    .q(source_id), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(32)) run_number_reg (
    .clk, .rst(rst_tmr), .en(write_enable[2]), .d(write_data),
    .q(run_number), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(32)) det_event_type_reg (
    .clk, .rst(rst_tmr), .en(write_enable[3]), .d(write_data),
    .q(det_event_type), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(32)) lane_mask_reg (
    .clk, .rst(rst_tmr), .en(write_enable[4]), .d(write_data),
    .q(lane_mask), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(3), .RESET_VALUE(3'd5)) skew_timeout_reg (
    .clk, .rst(rst_tmr), .en(write_enable[5]), .d(write_data[2:0]),
    .q(skew_timeout), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(12), .RESET_VALUE(12'd400)) type_window_reg (
    .clk, .rst(rst_tmr), .en(write_enable[6]), .d(write_data[11:0]),
    .q(type_window), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd4096)) realign_timeout_reg (
    .clk, .rst(rst_tmr), .en(write_enable[7]), .d(write_data[15:0]),
    .q(realign_timeout), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(8), .RESET_VALUE(8'd64)) event_timeout_reg (
    .clk, .rst(rst_tmr), .en(write_enable[13]), .d(write_data[7:0]),
    .q(event_timeout), .q_copies(), .mismatch());

  // Engine configuration, sent as three copies for voting at each engine
  logic [15:0] pt_link;
  logic [8:0]  dr2_max;
  logic [15:0] cal_a, cal_k2;
  logic [23:0] cal_b;
  logic [47:0] pt_link_copies, cal_a_copies, cal_k2_copies;
  logic [26:0] dr2_max_copies;
  logic [71:0] cal_b_copies;

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd16)) pt_link_reg (
    .clk, .rst(rst_tmr), .en(write_enable[8]), .d(write_data[15:0]),
    .q(pt_link), .q_copies(pt_link_copies), .mismatch());

  tmr_reg #(.WIDTH(9), .RESET_VALUE(9'd256)) dr2_max_reg (
    .clk, .rst(rst_tmr), .en(write_enable[9]), .d(write_data[8:0]),
    .q(dr2_max), .q_copies(dr2_max_copies), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd64)) cal_a_reg (
    .clk, .rst(rst_tmr), .en(write_enable[10]), .d(write_data[15:0]),
    .q(cal_a), .q_copies(cal_a_copies), .mismatch());

  tmr_reg #(.WIDTH(24), .RESET_VALUE(24'd1024)) cal_b_reg (
    .clk, .rst(rst_tmr), .en(write_enable[11]), .d(write_data[23:0]),
    .q(cal_b), .q_copies(cal_b_copies), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd144)) cal_k2_reg (
    .clk, .rst(rst_tmr), .en(write_enable[12]), .d(write_data[15:0]),
    .q(cal_k2), .q_copies(cal_k2_copies), .mismatch());

  for (genvar copy = 0; copy < 3; copy++) begin : gen_config_copy
    assign engine_config[copy] = {pt_link_copies[16*copy +: 16], dr2_max_copies[9*copy +: 9],
                                  cal_a_copies[16*copy +: 16], cal_b_copies[24*copy +: 24],
                                  cal_k2_copies[16*copy +: 16]};
  end

  // Table windows with address increment after each data access
  // Step the address on a read only after the SPI port has loaded the old entry
  logic [1:0] read_done;
  logic       bend_data_access, cal_data_access;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_done <= '0;
    else     read_done <= {read_done[0], read_strobe};

  assign bend_data_access = (write_strobe || read_done[1]) && address == ADDR_BEND_DATA;
  assign cal_data_access  = (write_strobe || read_done[1]) && address == ADDR_CAL_DATA;

  tmr_reg #(.WIDTH(10)) bend_address_reg (
    .clk, .rst(rst_tmr), .en(hit_at(write_strobe, address, ADDR_BEND_ADDR) || bend_data_access),
    .d(hit_at(write_strobe, address, ADDR_BEND_ADDR) ? write_data[9:0] : bend_address + 10'd1),
    .q(bend_address), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(11)) cal_address_reg (
    .clk, .rst(rst_tmr), .en(hit_at(write_strobe, address, ADDR_CAL_ADDR) || cal_data_access),
    .d(hit_at(write_strobe, address, ADDR_CAL_ADDR) ? write_data[10:0] : cal_address + 11'd1),
    .q(cal_address), .q_copies(), .mismatch());

  assign bend_write      = hit_at(write_strobe, address, ADDR_BEND_DATA);
  assign bend_write_data = write_data[9:0];
  assign cal_write       = hit_at(write_strobe, address, ADDR_CAL_DATA);
  assign cal_write_data  = write_data;

  // Pass the spy block's accesses through
  logic spy_page;

  assign spy_page       = address[15:3] == 13'h0060;
  assign spy_offset     = address[2:0];
  assign spy_write      = write_strobe && spy_page;
  assign spy_write_data = write_data;
  assign spy_read       = read_strobe && spy_page;

  // Register the soft resets, because they drive asynchronous resets, and the
  // clear, so that every counter's carry chain starts at a flip-flop
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      soft_reset     <= '0;
      counters_clear <= 1'b0;
    end else begin
      soft_reset     <= hit_at(write_strobe, address, ADDR_SOFT_RESET) ? write_data[4:0] : 5'd0;
      counters_clear <= hit_at(write_strobe, address, ADDR_SOFT_RESET) && write_data[8];
    end

  assign clock_loss_clear = hit_at(write_strobe, address, ADDR_STATUS) && write_data[0];
  assign ext_l1id_write   = hit_at(write_strobe, address, ADDR_EXT_L1ID);
  assign ext_l1id_data    = write_data;

  // Sticky bits per lane and per link
  //
  // The pulses are registered in single flip-flops first. A write to a sticky
  // register clears it, and a pulse in the cycle of the clear stays set.
  localparam int STICKY_BITS = 3 * NUM_LANES + NUM_LINKS;

  logic [STICKY_BITS-1:0] sticky_pulses, sticky_held, sticky_bits, sticky_clear;
  logic [31:0]            sticky [STICKY_REGISTERS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_copy_failed
    assign sticky_pulses[64 + link] = copy_failed[link][0];
    assign sticky_pulses[80 + link] = copy_failed[link][1];
  end

  assign sticky_pulses[63:0]   = {frame_dropped, lock_lost};
  assign sticky_pulses[111:96] = link_failed;
  assign sticky_clear = {{16{write_enable[17]}}, {32{write_enable[16]}}, {32{write_enable[15]}},
                         {32{write_enable[14]}}};

  always_ff @(posedge clk or posedge rst)
    if (rst) sticky_held <= '0;
    else     sticky_held <= sticky_pulses;

  tmr_reg #(.WIDTH(STICKY_BITS)) sticky_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d((sticky_bits & ~sticky_clear) | sticky_held),
    .q(sticky_bits), .q_copies(), .mismatch());

  assign sticky = '{sticky_bits[31:0], sticky_bits[63:32], sticky_bits[95:64],
                    {16'd0, sticky_bits[111:96]}};

  // Board counters, one per error kind
  //
  // All counters share one triplicated cell. A read takes copy A, which is loaded
  // from the voted sum in every cycle, so an upset can show in a read only in the
  // cycle in which it happens and the read path starts at a flip-flop.
  logic [15:0]   counts [COUNTERS];
  logic [15:0]   totals [COUNTERS];
  logic [47:0]   counter_copies [COUNTERS];
  logic [16*COUNTERS-1:0] totals_packed, copies_a, copies_b, copies_c;

  tmr_reg #(.WIDTH(16 * COUNTERS)) counter_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(totals_packed), .q(),
    .q_copies({copies_c, copies_b, copies_a}), .mismatch());

  for (genvar kind = 0; kind < COUNTERS; kind++) begin : gen_counter_copies
    assign totals_packed[16*kind +: 16] = totals[kind];
    assign counter_copies[kind] = {copies_c[16*kind +: 16], copies_b[16*kind +: 16],
                                   copies_a[16*kind +: 16]};
    assign counts[kind] = copies_a[16*kind +: 16];
  end

  // Selectors, one pulse vector per kind
  for (genvar kind = 0; kind < 10; kind++) begin : gen_selector_count
    logic [NUM_LINKS-1:0] pulses;

    for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_link
      assign pulses[link] = selector_pulses[link][kind];
    end

    pulse_counter #(.SOURCES(NUM_LINKS)) counter (
      .clk, .rst, .clear(counters_clear), .pulses,
      .copies(counter_copies[kind]), .total(totals[kind]));
  end

  // Lanes, router, builder, timing unit and clocks
  pulse_counter #(.SOURCES(NUM_LANES)) lock_lost_counter (
    .clk, .rst, .clear(counters_clear), .pulses(lock_lost),
    .copies(counter_copies[10]), .total(totals[10]));

  pulse_counter #(.SOURCES(NUM_LANES)) frame_dropped_counter (
    .clk, .rst, .clear(counters_clear), .pulses(frame_dropped),
    .copies(counter_copies[11]), .total(totals[11]));

  pulse_counter mismatch_counter (
    .clk, .rst, .clear(counters_clear), .pulses(entry_mismatch),
    .copies(counter_copies[12]), .total(totals[12]));

  pulse_counter #(.SOURCES(NUM_REGIONS + 1)) datapath_counter (
    .clk, .rst, .clear(counters_clear), .pulses(datapath_error),
    .copies(counter_copies[13]), .total(totals[13]));

  pulse_counter fragment_lost_counter (
    .clk, .rst, .clear(counters_clear), .pulses(fragment_lost),
    .copies(counter_copies[14]), .total(totals[14]));

  pulse_counter strobe_counter (
    .clk, .rst, .clear(counters_clear), .pulses(strobe_discarded),
    .copies(counter_copies[15]), .total(totals[15]));

  pulse_counter type_counter (
    .clk, .rst, .clear(counters_clear), .pulses(type_missing),
    .copies(counter_copies[16]), .total(totals[16]));

  pulse_counter accept_counter (
    .clk, .rst, .clear(counters_clear), .pulses(accept_discarded),
    .copies(counter_copies[17]), .total(totals[17]));

  pulse_counter resync_counter (
    .clk, .rst, .clear(counters_clear), .pulses(resync_entered),
    .copies(counter_copies[18]), .total(totals[18]));

  pulse_counter clock_lost_counter (
    .clk, .rst, .clear(counters_clear), .pulses(clock_lost),
    .copies(counter_copies[19]), .total(totals[19]));

  pulse_counter switch_counter (
    .clk, .rst, .clear(counters_clear), .pulses(switch_forced),
    .copies(counter_copies[20]), .total(totals[20]));

  pulse_counter ignored_counter (
    .clk, .rst, .clear(counters_clear), .pulses(cal_write_ignored),
    .copies(counter_copies[21]), .total(totals[21]));

  // RAM kinds, corrected then uncorrectable
  pulse_counter #(.SOURCES(NUM_LINKS)) ring_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(ring_single),
    .copies(counter_copies[22]), .total(totals[22]));

  pulse_counter #(.SOURCES(NUM_LINKS)) ring_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(ring_double),
    .copies(counter_copies[23]), .total(totals[23]));

  pulse_counter #(.SOURCES(NUM_REGIONS)) staging_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(staging_single),
    .copies(counter_copies[24]), .total(totals[24]));

  pulse_counter #(.SOURCES(NUM_REGIONS)) staging_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(staging_double),
    .copies(counter_copies[25]), .total(totals[25]));

  pulse_counter #(.SOURCES(NUM_REGIONS)) accumulator_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(accumulator_single),
    .copies(counter_copies[26]), .total(totals[26]));

  pulse_counter #(.SOURCES(NUM_REGIONS)) accumulator_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(accumulator_double),
    .copies(counter_copies[27]), .total(totals[27]));

  pulse_counter #(.SOURCES(NUM_REGIONS + 1)) outbuf_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(outbuf_single),
    .copies(counter_copies[28]), .total(totals[28]));

  pulse_counter #(.SOURCES(NUM_REGIONS + 1)) outbuf_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(outbuf_double),
    .copies(counter_copies[29]), .total(totals[29]));

  pulse_counter #(.SOURCES(NUM_REGIONS)) payload_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(payload_single),
    .copies(counter_copies[30]), .total(totals[30]));

  pulse_counter #(.SOURCES(NUM_REGIONS)) payload_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(payload_double),
    .copies(counter_copies[31]), .total(totals[31]));

  pulse_counter #(.SOURCES(2)) table_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(table_single),
    .copies(counter_copies[32]), .total(totals[32]));

  pulse_counter #(.SOURCES(2)) table_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(table_double),
    .copies(counter_copies[33]), .total(totals[33]));

  pulse_counter bend_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(bend_single),
    .copies(counter_copies[34]), .total(totals[34]));

  pulse_counter bend_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(bend_double),
    .copies(counter_copies[35]), .total(totals[35]));

  pulse_counter #(.SOURCES(2)) output_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(output_fifo_single),
    .copies(counter_copies[36]), .total(totals[36]));

  pulse_counter #(.SOURCES(2)) output_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(output_fifo_double),
    .copies(counter_copies[37]), .total(totals[37]));

  pulse_counter trigger_single_counter (
    .clk, .rst, .clear(counters_clear), .pulses(trigger_single),
    .copies(counter_copies[38]), .total(totals[38]));

  pulse_counter trigger_double_counter (
    .clk, .rst, .clear(counters_clear), .pulses(trigger_double),
    .copies(counter_copies[39]), .total(totals[39]));

  // Pace the scrub of every same-clock block RAM
  //
  // The interval counter is a single register, because an upset in it only moves
  // one tick.
  logic [$clog2(SCRUB_PERIOD)-1:0] scrub_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scrub_count <= '0;
      scrub_tick  <= 1'b0;
    end else begin
      scrub_count <= scrub_count + 1'b1;
      scrub_tick  <= scrub_count == '1;
    end

  // Select a word within each page
  logic [31:0] small_word, upper_word, table_word, engine_word;

  // Pack the small page's registers into a wide and a narrow group of eight, so that
  // each goes through one eight-way cell select instead of a sparse 32-way one
  logic [2:0]  small_index;
  logic        small_wide, small_narrow;
  logic [31:0] wide_page [8];
  logic [15:0] narrow_page [8];
  logic [31:0] wide_word;
  logic [15:0] narrow_word;

  always_comb begin
    small_index  = 3'd0;
    small_wide   = 1'b0;
    small_narrow = 1'b0;
    unique case (address[4:0])
      ADDR_STATUS[4:0]:          begin small_index = 3'd0; small_wide = 1'b1;   end
      ADDR_SOURCE_ID[4:0]:       begin small_index = 3'd1; small_wide = 1'b1;   end
      ADDR_RUN_NUMBER[4:0]:      begin small_index = 3'd2; small_wide = 1'b1;   end
      ADDR_DET_EVENT_TYPE[4:0]:  begin small_index = 3'd3; small_wide = 1'b1;   end
      ADDR_EXT_L1ID[4:0]:        begin small_index = 3'd4; small_wide = 1'b1;   end
      ADDR_LANE_MASK[4:0]:       begin small_index = 3'd5; small_wide = 1'b1;   end
      ADDR_LANE_ALIGNED[4:0]:    begin small_index = 3'd6; small_wide = 1'b1;   end
      ADDR_CAL_B[4:0]:           begin small_index = 3'd7; small_wide = 1'b1;   end
      ADDR_CONTROL[4:0]:         begin small_index = 3'd0; small_narrow = 1'b1; end
      ADDR_EVENT_TIMEOUT[4:0]:   begin small_index = 3'd1; small_narrow = 1'b1; end
      ADDR_TYPE_WINDOW[4:0]:     begin small_index = 3'd2; small_narrow = 1'b1; end
      ADDR_REALIGN_TIMEOUT[4:0]: begin small_index = 3'd3; small_narrow = 1'b1; end
      ADDR_PT_LINK[4:0]:         begin small_index = 3'd4; small_narrow = 1'b1; end
      ADDR_DR2_MAX[4:0]:         begin small_index = 3'd5; small_narrow = 1'b1; end
      ADDR_CAL_A[4:0]:           begin small_index = 3'd6; small_narrow = 1'b1; end
      ADDR_CAL_K2[4:0]:          begin small_index = 3'd7; small_narrow = 1'b1; end
      default:                   ;
    endcase
  end

  assign wide_page = '{status, source_id, run_number, det_event_type, ext_l1id_next, lane_mask,
                       lane_aligned, {8'd0, cal_b}};
  assign narrow_page = '{{12'd0, control}, {8'd0, event_timeout}, {4'd0, type_window},
                         realign_timeout, pt_link, {7'd0, dr2_max}, cal_a, cal_k2};

  page_mux #(.WIDTH(32), .SELECT(3)) wide_mux (
    .select(small_index), .words(wide_page), .word(wide_word));

  page_mux #(.WIDTH(16), .SELECT(3)) narrow_mux (
    .select(small_index), .words(narrow_page), .word(narrow_word));

  assign small_word = (small_wide ? wide_word : '0) | (small_narrow ? {16'd0, narrow_word} : '0) |
                      (address[4:0] == ADDR_SKEW_TIMEOUT[4:0] ? {29'd0, skew_timeout} : '0) |
                      (address[4:0] == ADDR_BOARD_ID[4:0] ? BOARD_ID : '0) |
                      (address[4:0] == ADDR_FW_VERSION[4:0] ? FW_VERSION : '0);

  // Counters in five groups of eight, then busy time and the sticky registers
  logic [15:0] group_word [8];
  logic [15:0] counter_word;
  logic [31:0] sticky_word, status_word;

  for (genvar group = 0; group < 8; group++) begin : gen_counter_group
    if (group < COUNTERS / 8) begin : gen_used
      logic [15:0] items [8];

      for (genvar item = 0; item < 8; item++) begin : gen_item
        assign items[item] = counts[8*group + item];
      end

      page_mux #(.WIDTH(16), .SELECT(3)) group_mux (
        .select(address[2:0]), .words(items), .word(group_word[group]));
    end else begin : gen_empty
      assign group_word[group] = '0;
    end
  end

  assign counter_word = group_word[address[5:3]];

  page_mux #(.WIDTH(32), .SELECT(2)) sticky_mux (
    .select(address[1:0]), .words(sticky), .word(sticky_word));

  assign status_word = address[4] ? sticky_word : busy_cycles;

  assign upper_word = address[6] ? {16'd0, counter_word} : status_word;

  always_comb
    unique case (address[1:0])
      2'd0:    table_word = {22'd0, bend_address};
      2'd1:    table_word = {22'd0, bend_read_data};
      2'd2:    table_word = {21'd0, cal_address};
      default: table_word = cal_read_data;
    endcase

  assign engine_word = {20'd0, engine_cycles[address[2:0]]};

  // Register each page's word, then combine the pages on address bits [10:8] and zero
  // every address outside the map. The port loads the result two cycles after the
  // read strobe, and every word is sampled in the strobe cycle.
  logic        page_valid, page_valid_q, small_q;
  logic [2:0]  page_q;
  logic [31:0] small_word_q, upper_word_q, table_word_q, engine_word_q, spy_word_q;

  logic small_valid, upper_valid;

  assign small_valid = address[6:5] != 2'b01 ||
                       (address[4] ? address[3:2] == '0 : address[3:0] == '0);
  assign upper_valid = !(address[6] && address[5:3] >= 3'(COUNTERS / 8));
  assign page_valid  = address[15:11] == '0 &&
                       (address[10:8] == 3'd0 ? !address[7] && small_valid && upper_valid :
                        address[10:8] == 3'd1 ? address[7:2] == '0 :
                        address[10:8] == 3'd2 ? address[7:3] == '0 :
                        address[10:8] == 3'd3 ? address[7:3] == '0 : 1'b0);

  always_ff @(posedge clk) begin
    small_word_q  <= small_word;
    upper_word_q  <= upper_word;
    table_word_q  <= table_word;
    engine_word_q <= engine_word;
    spy_word_q    <= spy_read_data;
    small_q       <= address[6:5] == 2'b00;
    page_q        <= address[10:8];
    page_valid_q  <= page_valid;
  end

  assign read_word = !page_valid_q ? '0 :
                     (page_q == 3'd0 ? (small_q ? small_word_q : upper_word_q) : '0) |
                     (page_q == 3'd1 ? table_word_q : '0) |
                     (page_q == 3'd2 ? engine_word_q : '0) |
                     (page_q == 3'd3 ? spy_word_q : '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) read_data <= '0;
    else     read_data <= read_word;

endmodule
