// Register bank

module reg_bank
  import pf_pkg::*;
(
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
  output logic [15:0] frame_timeout,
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

  // status
  input  logic [31:0] status,
  input  logic [31:0] lane_aligned,
  input  logic [10:0] engine_cycles [NUM_REGIONS],
  input  logic [31:0] counter_values [9],
  input  logic [5:0]  count_pulses,
  input  logic [7:0]  lane_counters [NUM_LANES][3],
  input  logic [6:0]  lane_taps [NUM_LANES],
  input  logic [5:0][15:0] selector_counters [NUM_LINKS]
);

  localparam logic [31:0] BOARD_ID = 32'h5046_4C42;
  localparam logic [31:0] FW_VERSION = 32'h0001_0000;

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
  localparam logic [15:0] ADDR_FRAME_TIMEOUT   = 16'h0012;
  localparam logic [15:0] ADDR_TYPE_WINDOW     = 16'h0013;
  localparam logic [15:0] ADDR_REALIGN_TIMEOUT = 16'h0014;
  localparam logic [15:0] ADDR_PT_LINK         = 16'h0018;
  localparam logic [15:0] ADDR_DR2_MAX         = 16'h0019;
  localparam logic [15:0] ADDR_CAL_A           = 16'h001A;
  localparam logic [15:0] ADDR_CAL_B           = 16'h001B;
  localparam logic [15:0] ADDR_CAL_K2          = 16'h001C;
  localparam logic [15:0] ADDR_COUNTER_BASE    = 16'h0020;
  localparam logic [15:0] ADDR_BEND_ADDR       = 16'h0100;
  localparam logic [15:0] ADDR_BEND_DATA       = 16'h0101;
  localparam logic [15:0] ADDR_CAL_ADDR        = 16'h0102;
  localparam logic [15:0] ADDR_CAL_DATA        = 16'h0103;
  localparam logic [15:0] ADDR_ENGINE_CYCLES   = 16'h0200;
  localparam logic [15:0] ADDR_LANE_BASE       = 16'h0400;
  localparam logic [15:0] ADDR_SELECTOR_BASE   = 16'h0600;

  logic        read_strobe, write_strobe;
  logic [15:0] address;
  logic [31:0] write_data, read_data, read_word;

  spi_slave spi (
    .clk, .rst_tmr, .rst,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .read_strobe, .write_strobe, .address, .write_data, .read_data);

  // Take the strobe and address as arguments, so that every simulator reevaluates a call
  function automatic logic hit_at(input logic strobe, input logic [15:0] at,
                                  input logic [15:0] target);
    return strobe && at == target;
  endfunction

  // Register the write enables of the configuration registers, so that the address
  // decode is off their reload path. The written word stays in the port's shift
  // register, and the write lands one cycle after the strobe. Each enable is gated
  // by a triplicated copy of the strobe, so that an upset in one of the single
  // enable flip-flops cannot write a register on its own.
  localparam int CONFIG_REGISTERS = 13;

  logic [CONFIG_REGISTERS-1:0] config_decode, config_write;
  logic                        write_done;

  tmr_reg #(.WIDTH(1)) write_done_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(write_strobe), .q(write_done), .q_copies(), .mismatch());

  assign config_write = write_done ? config_decode : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) config_decode <= '0;
    else     config_decode <= {
                      hit_at(write_strobe, address, ADDR_CAL_K2),
                      hit_at(write_strobe, address, ADDR_CAL_B),
                      hit_at(write_strobe, address, ADDR_CAL_A),
                      hit_at(write_strobe, address, ADDR_DR2_MAX),
                      hit_at(write_strobe, address, ADDR_PT_LINK),
                      hit_at(write_strobe, address, ADDR_REALIGN_TIMEOUT),
                      hit_at(write_strobe, address, ADDR_TYPE_WINDOW),
                      hit_at(write_strobe, address, ADDR_FRAME_TIMEOUT),
                      hit_at(write_strobe, address, ADDR_LANE_MASK),
                      hit_at(write_strobe, address, ADDR_DET_EVENT_TYPE),
                      hit_at(write_strobe, address, ADDR_RUN_NUMBER),
                      hit_at(write_strobe, address, ADDR_SOURCE_ID),
                      hit_at(write_strobe, address, ADDR_CONTROL)};

  // Configuration registers
  logic [3:0] control;

  tmr_reg #(.WIDTH(4), .RESET_VALUE(4'b0010)) control_reg (
    .clk, .rst(rst_tmr), .en(config_write[0]), .d(write_data[3:0]),
    .q(control), .q_copies(), .mismatch());

  assign run        = control[0];
  assign busy_force = control[1];
  assign spy_enable = control[2];
  assign spy_freeze = control[3];

  tmr_reg #(.WIDTH(32)) source_id_reg (
    .clk, .rst(rst_tmr), .en(config_write[1]), .d(write_data),
    .q(source_id), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(32)) run_number_reg (
    .clk, .rst(rst_tmr), .en(config_write[2]), .d(write_data),
    .q(run_number), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(32)) det_event_type_reg (
    .clk, .rst(rst_tmr), .en(config_write[3]), .d(write_data),
    .q(det_event_type), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(32)) lane_mask_reg (
    .clk, .rst(rst_tmr), .en(config_write[4]), .d(write_data),
    .q(lane_mask), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd2048)) frame_timeout_reg (
    .clk, .rst(rst_tmr), .en(config_write[5]), .d(write_data[15:0]),
    .q(frame_timeout), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(12), .RESET_VALUE(12'd400)) type_window_reg (
    .clk, .rst(rst_tmr), .en(config_write[6]), .d(write_data[11:0]),
    .q(type_window), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd4096)) realign_timeout_reg (
    .clk, .rst(rst_tmr), .en(config_write[7]), .d(write_data[15:0]),
    .q(realign_timeout), .q_copies(), .mismatch());

  // Engine configuration, sent as three copies for voting at each engine
  logic [15:0] pt_link;
  logic [8:0]  dr2_max;
  logic [15:0] cal_a, cal_k2;
  logic [23:0] cal_b;
  logic [47:0] pt_link_copies, cal_a_copies, cal_k2_copies;
  logic [26:0] dr2_max_copies;
  logic [71:0] cal_b_copies;

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd16)) pt_link_reg (
    .clk, .rst(rst_tmr), .en(config_write[8]), .d(write_data[15:0]),
    .q(pt_link), .q_copies(pt_link_copies), .mismatch());

  tmr_reg #(.WIDTH(9), .RESET_VALUE(9'd256)) dr2_max_reg (
    .clk, .rst(rst_tmr), .en(config_write[9]), .d(write_data[8:0]),
    .q(dr2_max), .q_copies(dr2_max_copies), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd64)) cal_a_reg (
    .clk, .rst(rst_tmr), .en(config_write[10]), .d(write_data[15:0]),
    .q(cal_a), .q_copies(cal_a_copies), .mismatch());

  tmr_reg #(.WIDTH(24), .RESET_VALUE(24'd1024)) cal_b_reg (
    .clk, .rst(rst_tmr), .en(config_write[11]), .d(write_data[23:0]),
    .q(cal_b), .q_copies(cal_b_copies), .mismatch());

  tmr_reg #(.WIDTH(16), .RESET_VALUE(16'd144)) cal_k2_reg (
    .clk, .rst(rst_tmr), .en(config_write[12]), .d(write_data[15:0]),
    .q(cal_k2), .q_copies(cal_k2_copies), .mismatch());

  for (genvar copy = 0; copy < 3; copy++) begin : gen_config_copy
    assign engine_config[copy] = {pt_link_copies[16*copy +: 16], dr2_max_copies[9*copy +: 9],
                                  cal_a_copies[16*copy +: 16], cal_b_copies[24*copy +: 24],
                                  cal_k2_copies[16*copy +: 16]};
  end

  // Table windows with address increment after each data access
  // Step the address on a read only after the SPI port has latched the old entry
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

  // Count error events seen as one-cycle pulses
  localparam int PULSE_COUNTERS = 6;

  logic [31:0] pulse_counts [PULSE_COUNTERS];

  for (genvar index = 0; index < PULSE_COUNTERS; index++) begin : gen_pulse_counter
    event_counter #(.WIDTH(32)) counter (
      .clk, .rst_tmr, .clear(counters_clear), .increment(count_pulses[index]),
      .count(pulse_counts[index]));
  end

  // Select a word within each page
  logic [31:0] small_word, table_word, counter_word, engine_word, lane_word, selector_word;
  logic [31:0] counter_page [16];
  logic [7:0]  lane_page [128];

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
      ADDR_FRAME_TIMEOUT[4:0]:   begin small_index = 3'd1; small_narrow = 1'b1; end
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
  assign narrow_page = '{{12'd0, control}, frame_timeout, {4'd0, type_window}, realign_timeout,
                         pt_link, {7'd0, dr2_max}, cal_a, cal_k2};

  page_mux #(.WIDTH(32), .SELECT(3)) wide_mux (
    .select(small_index), .words(wide_page), .word(wide_word));

  page_mux #(.WIDTH(16), .SELECT(3)) narrow_mux (
    .select(small_index), .words(narrow_page), .word(narrow_word));

  assign small_word = (small_wide ? wide_word : '0) | (small_narrow ? {16'd0, narrow_word} : '0) |
                      (address[4:0] == ADDR_BOARD_ID[4:0] ? BOARD_ID : '0) |
                      (address[4:0] == ADDR_FW_VERSION[4:0] ? FW_VERSION : '0);

  always_comb
    unique case (address[1:0])
      2'd0:    table_word = {22'd0, bend_address};
      2'd1:    table_word = {22'd0, bend_read_data};
      2'd2:    table_word = {21'd0, cal_address};
      default: table_word = cal_read_data;
    endcase

  assign engine_word = {21'd0, engine_cycles[address[2:0]]};

  for (genvar index = 0; index < 16; index++) begin : gen_counter_page
    if (index < 9) begin : gen_unit
      assign counter_page[index] = counter_values[index];
    end else if (index < 9 + PULSE_COUNTERS) begin : gen_pulse
      assign counter_page[index] = pulse_counts[index - 9];
    end else begin : gen_retired
      assign counter_page[index] = '0;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane_page
    assign lane_page[4*lane]     = lane_counters[lane][0];
    assign lane_page[4*lane + 1] = lane_counters[lane][1];
    assign lane_page[4*lane + 2] = lane_counters[lane][2];
    assign lane_page[4*lane + 3] = {1'b0, lane_taps[lane]};
  end

  page_mux #(.WIDTH(32), .SELECT(4)) counter_mux (
    .select(address[3:0]), .words(counter_page), .word(counter_word));

  logic [7:0]  lane_byte;
  logic [15:0] selector_half;

  page_mux #(.WIDTH(8), .SELECT(7)) lane_mux (
    .select(address[6:0]), .words(lane_page), .word(lane_byte));

  // Split each link's six counters into words 0 to 3 and words 4 and 5, so that the
  // two select trees have no empty inputs. Words 6 and 7 of a link read zero.
  logic [15:0] selector_low_page [64];
  logic [15:0] selector_high_page [32];
  logic [15:0] selector_low, selector_high;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_selector_page
    for (genvar index = 0; index < 4; index++) begin : gen_low
      assign selector_low_page[4*link + index] = selector_counters[link][index];
    end
    for (genvar index = 0; index < 2; index++) begin : gen_high
      assign selector_high_page[2*link + index] = selector_counters[link][4 + index];
    end
  end

  page_mux #(.WIDTH(16), .SELECT(6)) selector_low_mux (
    .select({address[6:3], address[1:0]}), .words(selector_low_page), .word(selector_low));

  page_mux #(.WIDTH(16), .SELECT(5)) selector_high_mux (
    .select({address[6:3], address[0]}), .words(selector_high_page), .word(selector_high));

  assign selector_half = !address[2] ? selector_low : !address[1] ? selector_high : '0;

  assign lane_word     = {24'd0, lane_byte};
  assign selector_word = {16'd0, selector_half};

  // Combine the pages on address bits [10:8], and zero every address outside the map
  logic page_valid;

  assign page_valid = address[15:11] == '0 &&
                      (address[10:8] == 3'd0 ? address[7:6] == 2'd0 && address[5:4] != 2'b11 :
                       address[10:8] == 3'd1 ? address[7:2] == '0 :
                       address[10:8] == 3'd2 ? address[7:3] == '0 :
                       address[10:8] == 3'd4 || address[10:8] == 3'd6 ? !address[7] : 1'b0);

  assign read_word = !page_valid ? '0 :
                     (address[10:8] == 3'd0 ? (address[5] ? counter_word : small_word) : '0) |
                     (address[10:8] == 3'd1 ? table_word : '0) |
                     (address[10:8] == 3'd2 ? engine_word : '0) |
                     (address[10:8] == 3'd4 ? lane_word : '0) |
                     (address[10:8] == 3'd6 ? selector_word : '0);

  // The port loads the word straight into its shift register with the read strobe
  assign read_data = read_word;

endmodule
