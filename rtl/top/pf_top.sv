// Particle-flow linker board top level

module pf_top
  import pf_pkg::*;
  import router_pkg::*;
  import engine_pkg::*;
(
  // front-end lanes, copy A on the left, copy B on the right
  input  logic [15:0] LANE_A_P,
  input  logic [15:0] LANE_B_P,

  // timing receiver and local oscillator
  input  logic        TTC_CLK,
  input  logic        TTC_L1A,
  input  logic        TTC_ECR,
  input  logic        TTC_BCR,
  input  logic [7:0]  TTC_TTYPE,
  input  logic        TTC_TTYPE_STB,
  input  logic        TTC_READY,
  input  logic        OSC_CLK,

  // host
  input  logic        SPI_SCLK,
  input  logic        SPI_CS_N,
  input  logic        SPI_MOSI,
  output logic        SPI_MISO,
  output logic        BUSY,
  input  logic        RESET_N,

  // output link
  output logic [31:0] UD,
  output logic        UCTRL_N,
  output logic        UWEN_N,
  output logic        UCLK,
  output logic        URESET_N,
  input  logic        LFF_N,
  input  logic        LDOWN_N,

  // spy SRAM
  inout  tri   [71:0] SRAM_DQ,
  output logic [20:0] SRAM_A,
  output logic        SRAM_CE_N,
  output logic        SRAM_WE_N,
  output logic        SRAM_OE_N,
  output logic        SRAM_ADV_N,
  output logic        SRAM_CKE_N,
  output logic        SRAM_ZZ,
  output logic [1:0]  SRAM_BW_N,
  output logic [1:0]  SRAM_CLK
);

  /* verilator lint_off PINCONNECTEMPTY */

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------

  logic reset_n_pin;

  in_io #(.WIDTH(1)) u_reset_pin (.pad(RESET_N), .q(reset_n_pin));

  logic       bunch_ref, osc_clk, bunch_clk, link_clk, sram_clk;
  logic [2:0] osc_rst_tmr;
  logic       bunch_rst_req, link_lock, sram_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       osc_rst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       clock_lost, on_osc, switch_forced;

  clock_core u_clocks (
    .ttc_clk_pad(TTC_CLK), .osc_clk_pad(OSC_CLK), .rst_req(~reset_n_pin),
    .bunch_ref, .osc_clk, .osc_rst_tmr, .osc_rst,
    .bunch_clk, .bunch_rst_req, .link_clk, .link_lock, .sram_clk, .sram_lock,
    .clock_lost, .on_osc, .switch_forced);

  // Soft resets come from the register bank as link-clock pulses
  logic [4:0] soft_reset;
  logic [2:0] link_rst_tmr, bunch_rst_tmr, sram_rst_tmr;
  logic       link_rst, bunch_rst, sram_rst;

  reset_sync_tmr u_link_reset (
    .clk(link_clk), .arst_req(~reset_n_pin | ~link_lock | soft_reset[1]),
    .rst_tmr(link_rst_tmr), .rst(link_rst));

  reset_sync_tmr u_bunch_reset (
    .clk(bunch_clk), .arst_req(bunch_rst_req | soft_reset[0]),
    .rst_tmr(bunch_rst_tmr), .rst(bunch_rst));

  reset_sync_tmr u_sram_reset (
    .clk(sram_clk), .arst_req(~reset_n_pin | ~sram_lock | soft_reset[4]),
    .rst_tmr(sram_rst_tmr), .rst(sram_rst));

  // ---------------------------------------------------------------
  // Lane I/O, receivers and rings
  // ---------------------------------------------------------------

  logic [1:0]       side_sclk, side_lock, side_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       side_ready;
  logic [1:0][2:0]  side_rst_tmr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][63:0] side_bits;
  logic [NUM_LANES-1:0] delay_load_n, delay_move, delay_direction, delay_limit;

  lane_io_side #(.PLL_BEL("X2/Y94/EHXPLL_LL")) u_left (
    .ctrl_clk(osc_clk), .ctrl_rst(osc_rst_tmr), .bunch_ref, .lane_pad(LANE_A_P),
    .sclk(side_sclk[0]), .pll_lock(side_lock[0]), .ready(side_ready[0]),
    .sclk_rst_tmr(side_rst_tmr[0]), .sclk_rst(side_rst[0]), .lane_bits(side_bits[0]),
    .delay_load_n(delay_load_n[15:0]), .delay_move(delay_move[15:0]),
    .delay_direction(delay_direction[15:0]), .delay_limit(delay_limit[15:0]));

  lane_io_side #(.PLL_BEL("X124/Y94/EHXPLL_LR")) u_right (
    .ctrl_clk(osc_clk), .ctrl_rst(osc_rst_tmr), .bunch_ref, .lane_pad(LANE_B_P),
    .sclk(side_sclk[1]), .pll_lock(side_lock[1]), .ready(side_ready[1]),
    .sclk_rst_tmr(side_rst_tmr[1]), .sclk_rst(side_rst[1]), .lane_bits(side_bits[1]),
    .delay_load_n(delay_load_n[31:16]), .delay_move(delay_move[31:16]),
    .delay_direction(delay_direction[31:16]), .delay_limit(delay_limit[31:16]));

  // Add the host's soft reset of each side to the side's own reset
  logic [1:0][2:0] lane_rst_tmr;
  logic [1:0]      lane_rst;

  for (genvar side = 0; side < 2; side++) begin : gen_side_reset
    reset_sync_tmr u_lane_reset (
      .clk(side_sclk[side]), .arst_req(side_rst[side] | soft_reset[2 + side]),
      .rst_tmr(lane_rst_tmr[side]), .rst(lane_rst[side]));
  end

  logic [31:0]          lane_mask;
  logic [NUM_LANES-1:0] lane_aligned, ring_busy, ring_reset, lane_lock_lost, lane_frame_dropped;
  logic [9:0]           ring_raddr [NUM_LANES];
  logic [9:0]           ring_commit [NUM_LANES];
  logic [9:0]           ring_release [NUM_LANES];
  logic [31:0]          ring_rdata [NUM_LANES];

  // Slot timing, scan bookkeeping and reset crossings shared by the lanes of a side
  logic [1:0]       scan_step, scan_walk, scan_walk_end, scan_pulse, scan_tick_end;
  logic [1:0]       scan_measure, scan_slot_end;
  logic [1:0][2:0]  link_rst_in_sclk, sclk_rst_in_link;
  logic [1:0][15:0][6:0] scan_tap, scan_centre;
  logic [1:0][15:0] scan_bad, scan_record, scan_found;

  for (genvar side = 0; side < 2; side++) begin : gen_lane_side
    logic [6:0] side_tap [16];
    logic [6:0] side_centre [16];

    // Pass the per-lane words element by element, which every simulator takes
    for (genvar pin = 0; pin < 16; pin++) begin : gen_pin
      assign side_tap[pin] = scan_tap[side][pin];
      assign scan_centre[side][pin] = side_centre[pin];
    end

    lane_side u_lane_side (
      .sclk(side_sclk[side]), .sclk_rst_tmr(lane_rst_tmr[side]), .link_clk, .link_rst_tmr,
      .scan_step(scan_step[side]), .scan_walk(scan_walk[side]),
      .scan_walk_end(scan_walk_end[side]), .scan_pulse(scan_pulse[side]),
      .scan_tick_end(scan_tick_end[side]), .scan_measure(scan_measure[side]),
      .scan_slot_end(scan_slot_end[side]), .scan_tap(side_tap),
      .scan_bad(scan_bad[side]), .scan_record(scan_record[side]),
      .scan_centre(side_centre), .scan_found(scan_found[side]),
      .link_rst_in_sclk(link_rst_in_sclk[side]), .sclk_rst_in_link(sclk_rst_in_link[side]));
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    localparam int SIDE = lane / 16;
    localparam int PIN = lane % 16;

    lane_receiver #(.LINK(PIN)) u_lane (
      .sclk(side_sclk[SIDE]), .sclk_rst_tmr(lane_rst_tmr[SIDE]), .sclk_rst(lane_rst[SIDE]),
      .scan_step(scan_step[SIDE]), .scan_walk(scan_walk[SIDE]),
      .scan_walk_end(scan_walk_end[SIDE]), .scan_pulse(scan_pulse[SIDE]),
      .scan_tick_end(scan_tick_end[SIDE]), .scan_measure(scan_measure[SIDE]),
      .scan_slot_end(scan_slot_end[SIDE]), .scan_tap(scan_tap[SIDE][PIN]),
      .scan_bad(scan_bad[SIDE][PIN]), .scan_record(scan_record[SIDE][PIN]),
      .scan_centre(scan_centre[SIDE][PIN]), .scan_found(scan_found[SIDE][PIN]),
      .link_rst_in_sclk(link_rst_in_sclk[SIDE]),
      .rx_bits(side_bits[SIDE][4*PIN +: 4]),
      .delay_loadn(delay_load_n[lane]), .delay_move(delay_move[lane]),
      .delay_direction(delay_direction[lane]), .delay_cflag(delay_limit[lane]),
      .link_clk, .link_rst_tmr, .link_rst, .sclk_rst_in_link(sclk_rst_in_link[SIDE]),
      .mask(lane_mask[lane]),
      .ring_raddr(ring_raddr[lane]), .ring_rdata(ring_rdata[lane]),
      .ring_commit(ring_commit[lane]), .ring_release(ring_release[lane]),
      .ring_busy(ring_busy[lane]), .ring_reset(ring_reset[lane]),
      .aligned(lane_aligned[lane]), .tap(),
      .lock_lost(lane_lock_lost[lane]), .frame_dropped(lane_frame_dropped[lane]));
  end

  // ---------------------------------------------------------------
  // Timing receiver, trigger and busy
  // ---------------------------------------------------------------

  logic       ttc_l1a, ttc_ecr, ttc_bcr, ttc_ttype_stb, ttc_ready_in;
  logic [7:0] ttc_ttype;

  in_reg_io #(.WIDTH(13)) u_ttc_pins (
    .clk(bunch_clk),
    .pad({TTC_L1A, TTC_ECR, TTC_BCR, TTC_TTYPE, TTC_TTYPE_STB, TTC_READY}),
    .q({ttc_l1a, ttc_ecr, ttc_bcr, ttc_ttype, ttc_ttype_stb, ttc_ready_in}));

  localparam int BUSY_SOURCES = NUM_LANES + 1;

  logic        busy_force, run, spy_enable, spy_freeze;
  logic [11:0] type_window;
  logic [15:0] realign_timeout;
  logic [2:0]  skew_timeout;
  logic [7:0]  event_timeout_ticks;
  logic        ext_l1id_write;
  logic [31:0] ext_l1id_data, ext_l1id_next;
  logic        queued_valid, queued_pop, type_valid, type_pop;
  accept_desc_t queued_desc;
  type_entry_t type_entry;
  logic        event_valid, event_pop;
  accept_desc_t event_desc;
  logic [23:0] newest_l1id;
  logic        resync, waiting_for_ecr, ecr_missed, ttc_ready;
  logic [31:0] busy_cycles;
  logic        strobe_discarded, type_missing, accept_discarded, resync_entered;
  logic        timing_ram_single, timing_ram_double;
  logic        busy_pin, scrub_tick, counters_clear;
  logic [BUSY_SOURCES-1:0] busy_levels;
  logic        links_aligned;

  // Cross the clock state into the link domain. The reset value says every clock is
  // good, so that a link reset alone never shows as a clock loss.
  logic [2:0] clock_state;
  logic       switch_forced_link, busy_link, on_osc_link, link_lock_link, sram_lock_link;

  sync_level #(.WIDTH(8), .RESET_VALUE(8'b0001_1100)) u_clock_state_sync (
    .clk(link_clk), .rst(link_rst),
    .d({busy_pin, switch_forced, on_osc, link_lock, sram_lock, ~clock_lost, side_lock}),
    .q({busy_link, switch_forced_link, on_osc_link, link_lock_link, sram_lock_link, clock_state}));

  ttc_timing #(.BUSY_SOURCES(BUSY_SOURCES)) u_timing (
    .bunch_clk, .bunch_rst_tmr, .bunch_rst,
    .l1a(ttc_l1a), .ecr(ttc_ecr), .bcr(ttc_bcr), .ttype(ttc_ttype),
    .ttype_stb(ttc_ttype_stb), .ready(ttc_ready_in), .busy_pin,
    .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst),
    .busy_force, .type_window, .realign_timeout,
    .ext_l1id_write, .ext_l1id_data, .ext_l1id_next,
    .bunch_clock_good(clock_state[2]), .lane_pll_locked(clock_state[1:0]),
    .links_aligned, .busy_levels,
    .accept_strobe(), .accept_desc(), .newest_l1id,
    .event_valid, .event_desc, .event_pop,
    .queued_valid, .queued_desc, .queued_pop, .type_valid, .type_entry, .type_pop,
    .resync, .waiting_for_ecr, .ecr_missed, .ttc_ready,
    .counters_clear, .busy_cycles, .strobe_discarded, .type_missing,
    .accept_discarded, .resync_entered, .scrub_tick,
    .ram_single(timing_ram_single), .ram_double(timing_ram_double));

  out_reg_io #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_pin (
    .clk(bunch_clk), .rst(bunch_rst), .d(busy_pin), .pad(BUSY));

  // ---------------------------------------------------------------
  // Event sequencer and link selectors
  // ---------------------------------------------------------------

  logic        select_valid, event_timeout, skew_tick, entry_take;
  logic [23:0] select_l1id, select_window;

  event_sequencer u_events (
    .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst),
    .event_valid, .event_desc, .event_pop, .newest_l1id,
    .entry_take, .event_timeout_ticks, .resync,
    .select_valid, .select_l1id, .select_window, .event_timeout, .skew_tick);

  logic [NUM_LINKS-1:0]          entry_valid, entry_ready;
  commit_entry_t [NUM_LINKS-1:0] entry;
  logic [NUM_LINKS-1:0]          sel_rd_req, sel_rd_copy, sel_rd_double, sel_release;
  logic [NUM_LINKS-1:0][9:0]     sel_rd_addr;
  logic [NUM_LINKS-1:0][25:0]    sel_rd_data;
  logic [NUM_LINKS-1:0][9:0]     selector_pulses;
  logic [NUM_LINKS-1:0][1:0]     copy_failed;
  logic [NUM_LINKS-1:0]          link_failed, ring_single, ring_double;
  logic [NUM_LINKS-1:0]          link_has_lane;

  assign entry_take = entry_valid[0] && entry_ready[0];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_link
    logic [1:0][9:0]  copy_raddr, copy_commit, copy_release;
    logic [1:0][31:0] copy_rdata;

    // Copy A is lane link on the left, copy B lane 16 + link on the right
    for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
      assign ring_raddr[16*copy + link] = copy_raddr[copy];
      assign copy_rdata[copy] = ring_rdata[16*copy + link];
      assign copy_commit[copy] = ring_commit[16*copy + link];
      assign ring_release[16*copy + link] = copy_release[copy];
    end

    link_selector #(.READ_LATENCY(3)) u_selector (
      .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst),
      .event_valid(select_valid), .event_l1id(select_l1id), .event_window(select_window),
      .event_timeout, .skew_tick, .skew_timeout, .resync,
      .ring_raddr(copy_raddr), .ring_rdata(copy_rdata), .ring_commit(copy_commit),
      .ring_clear({ring_reset[16 + link], ring_reset[link]}), .ring_release(copy_release),
      .lane_aligned({lane_aligned[16 + link], lane_aligned[link]}),
      .lane_mask({lane_mask[16 + link], lane_mask[link]}),
      .entry_valid(entry_valid[link]), .entry_ready(entry_ready[link]), .entry(entry[link]),
      .rd_req(sel_rd_req[link]), .rd_copy(sel_rd_copy[link]), .rd_addr(sel_rd_addr[link]),
      .rd_data(sel_rd_data[link]), .rd_double(sel_rd_double[link]),
      .release_event(sel_release[link]),
      .count_pulse(selector_pulses[link]), .sticky_copy(copy_failed[link]),
      .sticky_link(link_failed[link]),
      .ram_single(ring_single[link]), .ram_double(ring_double[link]));

    assign link_has_lane[link] =
      (lane_aligned[link] && !lane_mask[link]) || (lane_aligned[16 + link] && !lane_mask[16 + link])
      || (lane_mask[link] && lane_mask[16 + link]);
  end

  assign links_aligned = &link_has_lane;

  // ---------------------------------------------------------------
  // Region router and linker engines
  // ---------------------------------------------------------------

  engine_config_t engine_config [3];
  logic [2:0][15:0] pt_link_copies;

  for (genvar copy = 0; copy < 3; copy++) begin : gen_pt_link
    /* verilator lint_off UNUSEDSIGNAL */
    engine_config_t config_copy;
    /* verilator lint_on UNUSEDSIGNAL */

    assign config_copy = engine_config[copy];
    assign pt_link_copies[copy] = config_copy.pt_link;
  end

  // Vote the engine configuration once for all eight engines
  engine_config_t engine_config_voted;

  assign engine_config_voted = (engine_config[0] & engine_config[1])
                             | (engine_config[0] & engine_config[2])
                             | (engine_config[1] & engine_config[2]);

  logic [NUM_REGIONS-1:0]          bank_free, stage_wr_en, fill_valid, fill_ready;
  logic [NUM_REGIONS-1:0][8:0]     stage_wr_addr;
  logic [NUM_REGIONS-1:0][71:0]    stage_wr_data;
  staging_desc_t [NUM_REGIONS-1:0] fill_desc;
  logic          route_status_valid, route_status_ready;
  route_status_t route_status;
  logic          bend_write;
  logic [9:0]    bend_address, bend_write_data, bend_read_data;
  logic          router_datapath_error, entry_mismatch, bend_err_single, bend_err_double;
  logic          tap_start, tap_end;
  logic [23:0]   tap_l1id;
  logic [7:0]    tap_ecr;
  logic [11:0]   tap_bcid;
  logic [1:0]    tap_valid;
  logic [95:0]   tap_word;
  logic [7:0]    tap_link;
  logic [15:0]   tap_position;

  region_router #(.SEL_READ_LAT(3)) u_router (
    .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst), .resync(resync),
    .run, .pt_link_copies,
    .entry_valid, .entry_ready, .entry, .event_desc,
    .sel_rd_req, .sel_rd_copy, .sel_rd_addr, .sel_rd_data, .sel_rd_double, .sel_release,
    .bank_free, .stage_wr_en, .stage_wr_addr, .stage_wr_data,
    .fill_valid, .fill_desc, .fill_ready,
    .status_valid(route_status_valid), .status_ready(route_status_ready),
    .status(route_status),
    .tap_start, .tap_l1id, .tap_ecr, .tap_bcid, .tap_end, .tap_valid, .tap_word, .tap_link,
    .tap_position,
    .bend_write, .bend_address, .bend_write_data, .bend_read_data,
    .bend_err_single, .bend_err_double,
    .datapath_error(router_datapath_error), .entry_mismatch);

  logic [NUM_REGIONS-1:0] cal_req, cal_valid;
  logic [10:0]            cal_addr [NUM_REGIONS];
  logic [15:0]            cal_pt [NUM_REGIONS];
  cal_result_t            cal_result [2];
  logic [NUM_REGIONS-1:0] blk_valid, blk_release, engine_dp_error;
  logic [NUM_REGIONS-1:0] engine_ecc_single, engine_ecc_double;
  logic [1:0]             table_ecc_single, table_ecc_double;
  block_desc_t            blk_desc [NUM_REGIONS];
  logic [8:0]             blk_raddr [NUM_REGIONS];
  logic [NUM_REGIONS-1:0] blk_re;
  logic [71:0]            blk_rdata [NUM_REGIONS];
  logic [15:0]            engine_cycles [NUM_REGIONS];

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : gen_region
    linker_engine #(.REGION(3'(region))) u_engine (
      .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst), .resync(resync),
      .cfg(engine_config_voted),
      .wr_en(stage_wr_en[region]), .wr_addr(stage_wr_addr[region]),
      .wr_data(stage_wr_data[region]),
      .bank_free(bank_free[region]),
      .fill_valid(fill_valid[region]), .fill_desc(fill_desc[region]),
      .fill_ready(fill_ready[region]),
      .cal_req(cal_req[region]), .cal_addr(cal_addr[region]), .cal_pt(cal_pt[region]),
      .cal_valid(cal_valid[region]), .cal_result(cal_result[region / 4]),
      .blk_valid(blk_valid[region]), .blk_desc(blk_desc[region]),
      .blk_raddr(blk_raddr[region]), .blk_re(blk_re[region]), .blk_rvalid(),
      .blk_rdata(blk_rdata[region]), .blk_release(blk_release[region]),
      .engine_cycles(engine_cycles[region]), .busy(), .dp_error(engine_dp_error[region]),
      .ecc_single(engine_ecc_single[region]), .ecc_double(engine_ecc_double[region]));
  end

  // One calibration table copy serves four engines
  logic        cal_write;
  logic [10:0] cal_address;
  logic [31:0] cal_write_data;
  logic [31:0] cal_read_data [2];
  logic [1:0]  cal_ignored;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : gen_table
    logic [10:0] port_addr [4];
    logic [15:0] port_pt [4];

    // Connect the four engines of this copy element by element, which every simulator takes
    for (genvar port = 0; port < 4; port++) begin : gen_port
      assign port_addr[port] = cal_addr[4*table_index + port];
      assign port_pt[port] = cal_pt[4*table_index + port];
    end

    cal_table u_cal_table (
      .clk(link_clk), .rst_tmr(link_rst_tmr),
      .eng_req(cal_req[4*table_index +: 4]), .eng_addr(port_addr), .eng_pt(port_pt),
      .eng_valid(cal_valid[4*table_index +: 4]), .eng_result(cal_result[table_index]),
      .run, .host_write(cal_write), .host_addr(cal_address), .host_wdata(cal_write_data),
      .host_rdata(cal_read_data[table_index]),
      .host_write_ignored(cal_ignored[table_index]),
      .ecc_single(table_ecc_single[table_index]), .ecc_double(table_ecc_double[table_index]));
  end

  // ---------------------------------------------------------------
  // Fragment builder and output link
  // ---------------------------------------------------------------

  logic [31:0] source_id, run_number, det_event_type;
  logic        length_valid, length_drop, length_pop, data_valid, data_pop, read_port_ready;
  logic [12:0] length_words;
  logic [9:0]  length_entries;
  logic [63:0] fragment_data;
  logic        fragment_dropped_toggle, fragment_lost_toggle, reader_busy, builder_busy;
  logic        fragment_lost, block_corrected, block_uncorrectable;
  logic [1:0]  fifo_corrected, fifo_uncorrectable;

  fragment_builder #(.BLOCK_LATENCY(3)) u_builder (
    .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst),
    .bunch_clk, .bunch_rst_tmr, .bunch_rst,
    .flush(resync),
    .source_id, .run_number, .det_event_type,
    .accept_valid(queued_valid), .accept_desc(queued_desc), .accept_pop(queued_pop),
    .type_valid, .type_entry, .type_pop,
    .status_valid(route_status_valid), .status_ready(route_status_ready), .status(route_status),
    .blk_valid, .blk_desc, .blk_raddr, .blk_re, .blk_rdata, .blk_release,
    .length_valid, .length_drop, .length_words, .length_pop,
    .data_valid, .data(fragment_data), .data_pop, .read_port_ready, .length_entries,
    .fragment_dropped_toggle, .fragment_lost_toggle, .reader_busy,
    .busy_level(builder_busy), .counters_clear,
    .fragments_built(), .fragments_abandoned(), .fragments_dropped(), .block_errors(),
    .fragment_lost, .block_corrected, .block_uncorrectable,
    .fifo_corrected, .fifo_uncorrectable);

  logic [31:0] ud;
  logic        uctrl_n, uwen_n, ureset_n, lff_n, ldown_n;

  in_reg_io #(.WIDTH(2)) u_link_inputs (
    .clk(bunch_clk), .pad({LFF_N, LDOWN_N}), .q({lff_n, ldown_n}));

  output_link #(.OUTPUT_REGISTERS(1'b0)) u_output (
    .clk(bunch_clk), .rst_tmr(bunch_rst_tmr), .rst(bunch_rst),
    .length_valid, .length_drop, .length_words, .length_pop, .length_entries,
    .data_valid, .data(fragment_data), .data_pop,
    .port_ready(read_port_ready),
    .ud, .uctrl_n, .uwen_n, .ureset_n, .uclk_d0(), .uclk_d1(),
    .lff_n, .ldown_n,
    .fragment_dropped_toggle, .fragment_lost_toggle, .reader_busy);

  out_reg_io #(.WIDTH(35), .RESET_VALUE({32'd0, 3'b110})) u_link_outputs (
    .clk(bunch_clk), .rst(bunch_rst), .d({ud, uctrl_n, uwen_n, ureset_n}),
    .pad({UD, UCTRL_N, UWEN_N, URESET_N}));

  // Drive UCLK low in the first half of each period, so that it rises in the middle
  // of the word that it clocks
  clk_out_oddr #(.INVERT(1'b1)) u_uclk (.clk(bunch_clk), .rst(bunch_rst), .pad(UCLK));

  // Rings and the output FIFO hold busy; the trigger FIFOs join inside the timing unit.
  // The staging banks hold the router instead, so they never need busy.
  assign busy_levels = {builder_busy, ring_busy};

  // ---------------------------------------------------------------
  // Spy buffer
  // ---------------------------------------------------------------

  logic [2:0]  spy_offset;
  logic        spy_write, spy_read, spy_frozen;
  logic [31:0] spy_write_data, spy_read_data;
  logic [47:0] spy_tap_word, spy_tap_next;

  // Hand each bus's object to the spy as one word pair, word A first
  assign spy_tap_word = {tap_word[71:48], tap_word[23:0]};
  assign spy_tap_next = {tap_word[95:72], tap_word[47:24]};

  spy_buffer u_spy (
    .link_clk, .link_rst_tmr, .link_rst, .sram_clk, .sram_rst_tmr, .sram_rst,
    .spy_enable, .spy_freeze, .counters_clear,
    .freeze_event({block_uncorrectable, router_datapath_error, |selector_pulses[0][9:8]}),
    .resync, .tap_start, .tap_l1id, .tap_ecr, .tap_bcid, .tap_end, .tap_valid,
    .tap_word(spy_tap_word), .tap_pair(tap_valid), .tap_word_next(spy_tap_next), .tap_link,
    .tap_position,
    .reg_offset(spy_offset), .reg_write(spy_write), .reg_write_data(spy_write_data),
    .reg_read(spy_read), .reg_read_data(spy_read_data), .spy_frozen,
    .sram_dq(SRAM_DQ), .sram_a(SRAM_A), .sram_ce_n(SRAM_CE_N), .sram_we_n(SRAM_WE_N),
    .sram_oe_n(SRAM_OE_N), .sram_adv_n(SRAM_ADV_N), .sram_cke_n(SRAM_CKE_N), .sram_zz(SRAM_ZZ),
    .sram_bw_n(SRAM_BW_N), .sram_clk_pad(SRAM_CLK));

  // ---------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------

  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  logic clock_loss_clear;

  in_io #(.WIDTH(3)) u_spi_pins (.pad({SPI_SCLK, SPI_CS_N, SPI_MOSI}), .q({spi_sclk, spi_cs_n, spi_mosi}));

  out_reg_io #(.WIDTH(1)) u_miso_pin (.clk(link_clk), .rst(link_rst), .d(spi_miso), .pad(SPI_MISO));

  // Hold the sticky clock-loss flag in the link domain
  logic clock_loss_seen;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst)              clock_loss_seen <= 1'b0;
    else if (!clock_state[2])  clock_loss_seen <= 1'b1;
    else if (clock_loss_clear) clock_loss_seen <= 1'b0;

  logic [31:0] status_word;
  logic [11:0] engine_cycles_reg [NUM_REGIONS];

  assign status_word = {21'd0, spy_frozen, ecr_missed, ttc_ready, busy_link, waiting_for_ecr,
                        sram_lock_link, link_lock_link, clock_state[1:0], on_osc_link, clock_loss_seen};

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : gen_cycles
    assign engine_cycles_reg[region] = engine_cycles[region][11:0];
  end

  // Count each clock event once, on its first link cycle
  logic [1:0] clock_event_seen;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) clock_event_seen <= '0;
    else          clock_event_seen <= {switch_forced_link, ~clock_state[2]};

  reg_bank u_regs (
    .clk(link_clk), .rst_tmr(link_rst_tmr), .rst(link_rst),
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .run, .busy_force, .spy_enable, .spy_freeze,
    .source_id, .run_number, .det_event_type, .lane_mask,
    .skew_timeout, .event_timeout(event_timeout_ticks), .type_window, .realign_timeout,
    .engine_config, .soft_reset, .counters_clear, .clock_loss_clear,
    .ext_l1id_write, .ext_l1id_data, .ext_l1id_next,
    .bend_write, .bend_address, .bend_write_data, .bend_read_data,
    .cal_write, .cal_address, .cal_write_data, .cal_read_data(cal_read_data[0]),
    .spy_offset, .spy_write, .spy_write_data, .spy_read, .spy_read_data,
    .status(status_word), .lane_aligned, .engine_cycles(engine_cycles_reg), .busy_cycles,
    .selector_pulses, .copy_failed, .link_failed,
    .lock_lost(lane_lock_lost), .frame_dropped(lane_frame_dropped),
    .entry_mismatch, .datapath_error({engine_dp_error, router_datapath_error}),
    .fragment_lost, .strobe_discarded, .type_missing, .accept_discarded, .resync_entered,
    .clock_lost(~clock_state[2] & ~clock_event_seen[0]),
    .switch_forced(switch_forced_link & ~clock_event_seen[1]),
    .cal_write_ignored(|cal_ignored),
    .ring_single, .ring_double,
    .staging_single(engine_ecc_single), .staging_double(engine_ecc_double),
    .accumulator_single('0), .accumulator_double('0),
    .outbuf_single({block_corrected, 8'd0}), .outbuf_double({block_uncorrectable, 8'd0}),
    .payload_single('0), .payload_double('0),
    .table_single(table_ecc_single), .table_double(table_ecc_double),
    .bend_single(bend_err_single), .bend_double(bend_err_double),
    .output_fifo_single(fifo_corrected), .output_fifo_double(fifo_uncorrectable),
    .trigger_single(timing_ram_single), .trigger_double(timing_ram_double),
    .scrub_tick);

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
