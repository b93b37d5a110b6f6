// Calibration table copy

module cal_table
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  rst_tmr,

  // engine ports, engines 0 and 1 on port A, 2 and 3 on port B
  input  logic [3:0]  eng_req,
  input  logic [10:0] eng_addr [4],
  output logic [31:0] eng_entry [4],
  output logic [1:0]  eng_parity [4],
  output logic [3:0]  eng_error,

  // host window
  input  logic        run,
  input  logic        host_write,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_write_ignored,

  output logic        ecc_single,
  output logic        ecc_double
);

  localparam int DATA_WIDTH = 64;
  localparam int CHECK_WIDTH = ecc_pkg::check_width(DATA_WIDTH);
  localparam int WORD_WIDTH = DATA_WIDTH + CHECK_WIDTH;
  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);
  // The line decoder below splits the syndrome into two halves of four bits
  if (CHECK_WIDTH != 8) begin : gen_bad_check
    $error("cal_table: the decoder needs 8 check bits");
  end

  localparam logic [(1 << ecc_pkg::MAX_CHECK)-1:0] SINGLES =
    ecc_pkg::single_syndromes(DATA_WIDTH, CHECK_WIDTH, COLUMNS);

  typedef logic [WORD_WIDTH-1:0] word_t;

  typedef enum logic [1:0] {
    MT_PICK, MT_READ, MT_WAIT, MT_WRITE
  } maint_state_t;

  // Owner of a port read as it moves down the pipe
  typedef struct packed {
    logic valid;
    logic maint;
    logic half;
  } tag_t;

  typedef struct packed {
    logic         phase;
    logic [3:0]   held;
    logic [3:0]   waiting;
    tag_t [1:0]   tag_ram;
    tag_t [1:0]   tag_raw;
    tag_t [1:0]   tag_dec;
    maint_state_t maint;
    logic         host_pending;
    logic         host_active;
    logic [10:0]  host_row_addr;
    logic [31:0]  host_data;
    logic         do_scrub;
    logic [9:0]   scrub_row;
  } control_t;

  control_t ctl, nx;

  tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE('0)) u_ctl (
    .clk, .rst(rst_tmr), .en(1'b1), .d(nx), .q(ctl), .q_copies(), .mismatch());

  // Storage, with no collision logic because the slot rules keep reads off a written row
  logic        a_we;
  logic [9:0]  a_addr, b_addr;
  word_t       a_wdata, a_raw, b_raw;

`ifndef SYNTHESIS
  word_t mem [1024];
  word_t a_q, b_q;
  int    hook = -1;

  initial hook = tmr_pkg::register_ram($sformatf("%m"), "block", 1024, WORD_WIDTH);

  // Apply a registry upset on top of a write to the same word
  always_ff @(posedge clk) begin
    int    flip_word, flip_bit;
    word_t flip_base;

    if (a_we) mem[a_addr] <= a_wdata;

    flip_word = tmr_pkg::ram_flip_word_of(hook);
    flip_bit = tmr_pkg::take_ram_flip(hook);
    if (flip_bit >= 0) begin
      flip_base = (a_we && flip_word == int'(a_addr)) ? a_wdata : mem[flip_word];
      flip_base[flip_bit] = ~flip_base[flip_bit];
      mem[flip_word] <= flip_base;
    end
  end

  always_ff @(posedge clk)
    if (!a_we) a_q <= mem[a_addr];

  always_ff @(posedge clk) b_q <= mem[b_addr];

  // Register the array output ahead of the decoder for timing
  always_ff @(posedge clk) begin
    a_raw <= a_q;
    b_raw <= b_q;
  end
`else
  // Keep the array output register inside the block RAM, because its clock-to-output time
  // leaves no room for the decoder. Port A reads and writes, port B only reads.
  logic [13:0] a_pins, b_pins;

  assign a_pins = {a_addr, 2'b00, {2{a_we}}};
  assign b_pins = {b_addr, 4'b0000};

  for (genvar tile = 0; tile < 4; tile++) begin : gen_tile
    logic [17:0] a_in, a_out, b_out;

    assign a_in = a_wdata[18*tile +: 18];
    assign a_raw[18*tile +: 18] = a_out;
    assign b_raw[18*tile +: 18] = b_out;

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
    ) u_ebr (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(a_we), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .DIA0(a_in[0]), .DIA1(a_in[1]), .DIA2(a_in[2]), .DIA3(a_in[3]), .DIA4(a_in[4]),
      .DIA5(a_in[5]), .DIA6(a_in[6]), .DIA7(a_in[7]), .DIA8(a_in[8]), .DIA9(a_in[9]),
      .DIA10(a_in[10]), .DIA11(a_in[11]), .DIA12(a_in[12]), .DIA13(a_in[13]),
      .DIA14(a_in[14]), .DIA15(a_in[15]), .DIA16(a_in[16]), .DIA17(a_in[17]),
      .ADA0(a_pins[0]), .ADA1(a_pins[1]), .ADA2(a_pins[2]), .ADA3(a_pins[3]),
      .ADA4(a_pins[4]), .ADA5(a_pins[5]), .ADA6(a_pins[6]), .ADA7(a_pins[7]),
      .ADA8(a_pins[8]), .ADA9(a_pins[9]), .ADA10(a_pins[10]), .ADA11(a_pins[11]),
      .ADA12(a_pins[12]), .ADA13(a_pins[13]),
      .DOA0(a_out[0]), .DOA1(a_out[1]), .DOA2(a_out[2]), .DOA3(a_out[3]), .DOA4(a_out[4]),
      .DOA5(a_out[5]), .DOA6(a_out[6]), .DOA7(a_out[7]), .DOA8(a_out[8]), .DOA9(a_out[9]),
      .DOA10(a_out[10]), .DOA11(a_out[11]), .DOA12(a_out[12]), .DOA13(a_out[13]),
      .DOA14(a_out[14]), .DOA15(a_out[15]), .DOA16(a_out[16]), .DOA17(a_out[17]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(b_pins[0]), .ADB1(b_pins[1]), .ADB2(b_pins[2]), .ADB3(b_pins[3]),
      .ADB4(b_pins[4]), .ADB5(b_pins[5]), .ADB6(b_pins[6]), .ADB7(b_pins[7]),
      .ADB8(b_pins[8]), .ADB9(b_pins[9]), .ADB10(b_pins[10]), .ADB11(b_pins[11]),
      .ADB12(b_pins[12]), .ADB13(b_pins[13]),
      .DOB0(b_out[0]), .DOB1(b_out[1]), .DOB2(b_out[2]), .DOB3(b_out[3]), .DOB4(b_out[4]),
      .DOB5(b_out[5]), .DOB6(b_out[6]), .DOB7(b_out[7]), .DOB8(b_out[8]), .DOB9(b_out[9]),
      .DOB10(b_out[10]), .DOB11(b_out[11]), .DOB12(b_out[12]), .DOB13(b_out[13]),
      .DOB14(b_out[14]), .DOB15(b_out[15]), .DOB16(b_out[16]), .DOB17(b_out[17]));
  end
`endif

  // Decode both ports. Port B also keeps the whole corrected word of a maintenance read.
  word_t       raw [2];
  logic [31:0] dec_entry [2];
  logic [1:0]  dec_single, dec_double;
  logic [63:0] maint_data;

  assign raw[0] = a_raw;
  assign raw[1] = b_raw;

  for (genvar port = 0; port < 2; port++) begin : gen_decode
    logic [CHECK_WIDTH-1:0] syndrome;
    logic [DATA_WIDTH-1:0]  fixed;
    logic                   single;

    // Share the wrapper's check trees, which pair data bits into common LUTs
    ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b1)) u_syndrome (
      .data(raw[port][DATA_WIDTH-1:0]), .check(raw[port][WORD_WIDTH-1:DATA_WIDTH]),
      .result(syndrome));
    assign single = SINGLES[ecc_pkg::MAX_CHECK'(syndrome)];

    // Decode each syndrome half to one-hot lines and correct every bit from one line of
    // each. The cells are instantiated, because ABC otherwise folds the lines into every bit.
    logic [15:0] low_line, high_line;

    for (genvar value = 0; value < 16; value++) begin : gen_line
      localparam logic [15:0] LINE_INIT = 16'(1) << value;
`ifdef SYNTHESIS
      LUT4 #(.INIT(LINE_INIT)) u_low (.A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]),
                                      .D(syndrome[3]), .Z(low_line[value]));
      LUT4 #(.INIT(LINE_INIT)) u_high (.A(syndrome[4]), .B(syndrome[5]), .C(syndrome[6]),
                                       .D(syndrome[7]), .Z(high_line[value]));
`else
      assign low_line[value] = LINE_INIT[syndrome[3:0]];
      assign high_line[value] = LINE_INIT[syndrome[7:4]];
`endif
    end

    for (genvar position = 0; position < DATA_WIDTH; position++) begin : gen_fix
      localparam int COLUMN = int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK]);
      localparam int LOW = ecc_pkg::low_part(COLUMN, CHECK_WIDTH);
      localparam int HIGH = ecc_pkg::high_part(COLUMN, CHECK_WIDTH);
      localparam logic [15:0] FIX_INIT = 16'h6A6A;
`ifdef SYNTHESIS
      LUT4 #(.INIT(FIX_INIT)) u_fix (.A(raw[port][position]), .B(low_line[LOW]),
                                     .C(high_line[HIGH]), .D(1'b0), .Z(fixed[position]));
`else
      assign fixed[position] = FIX_INIT[{1'b0, high_line[HIGH], low_line[LOW], raw[port][position]}];
`endif
    end

    always_ff @(posedge clk) begin
      dec_entry[port] <= ctl.tag_raw[port].half ? fixed[63:32] : fixed[31:0];
      dec_single[port] <= single;
      dec_double[port] <= syndrome != '0 && !single;
    end

    if (port == 1) begin : gen_maint
      always_ff @(posedge clk)
        if (ctl.tag_raw[1].maint) maint_data <= fixed;
    end
  end

  // Each port's result reaches its engine straight from the decoder or one cycle later.
  // The phase tells which, because the two engines of a port issue in opposite phases.
  logic [34:0] dec_result [2], late_result [2];

  for (genvar port = 0; port < 2; port++) begin : gen_result
    assign dec_result[port] = {dec_entry[port], ^dec_entry[port][31:16], ^dec_entry[port][15:0],
                               dec_double[port]};

    always_ff @(posedge clk) late_result[port] <= dec_result[port];
  end

  // Port slots: the engine of this phase first, maintenance in an idle slot
  logic [3:0] issue;
  logic [1:0] port_issue;
  logic [9:0] port_row [2];
  logic [1:0] port_half;
  logic       port_maint_read, port_maint_write;

  for (genvar engine = 0; engine < 4; engine++) begin : gen_engine
    localparam int PORT = engine / 2;
    localparam logic SLOT = 1'(engine % 2);

    logic [34:0] result;

    // Issue in the engine's first slot at least two cycles after the request, so that
    // every lookup takes CAL_LAT. The engine holds the address until then.
    assign issue[engine] = ctl.waiting[engine] && ctl.phase == SLOT;

    assign result = (ctl.phase == SLOT) ? late_result[PORT] : dec_result[PORT];
    assign eng_entry[engine] = result[34:3];
    assign eng_parity[engine] = result[2:1];
    assign eng_error[engine] = result[0];
  end

  for (genvar port = 0; port < 2; port++) begin : gen_port
    assign port_issue[port] = issue[2*port] || issue[2*port+1];
    assign port_row[port] = ctl.phase ? eng_addr[2*port+1][10:1] : eng_addr[2*port][10:1];
    assign port_half[port] = ctl.phase ? eng_addr[2*port+1][0] : eng_addr[2*port][0];
  end

  // Maintenance reads use an idle slot on port B, writes an idle slot on port A
  logic [9:0]  maint_row;
  logic [63:0] merged_data;
  logic        maint_result;

  always_comb
    if (ctl.host_active) maint_row = ctl.host_row_addr[10:1];
    else if (ctl.do_scrub) maint_row = ctl.scrub_row;
    else maint_row = host_addr[10:1];

  assign port_maint_read = ctl.maint == MT_READ && !port_issue[1];
  // Write only when both ports are idle, so that no read meets the written row
  assign port_maint_write = ctl.maint == MT_WRITE && port_issue == 2'b00;
  assign maint_result = ctl.maint == MT_WAIT && ctl.tag_dec[1].valid && ctl.tag_dec[1].maint;

  // Merge the host entry into the word read, which stays put until the write
  always_comb begin
    merged_data = maint_data;
    if (ctl.host_active) begin
      if (ctl.host_row_addr[0]) merged_data[63:32] = ctl.host_data;
      else merged_data[31:0] = ctl.host_data;
    end
  end

  logic [CHECK_WIDTH-1:0] merged_check;

  ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b0)) u_encode (
    .data(merged_data), .check('0), .result(merged_check));

  assign a_we = port_maint_write;
  assign a_wdata = {merged_check, merged_data};
  assign a_addr = a_we ? maint_row : port_row[0];
  assign b_addr = port_maint_read ? maint_row : port_row[1];

  // Host read-back of the entry at the host address
  always_ff @(posedge clk)
    if (maint_result && !ctl.host_active && !ctl.do_scrub)
      host_rdata <= host_addr[0] ? maint_data[63:32] : maint_data[31:0];

  assign host_write_ignored = host_write && run;

  // Error pulses for the counters
  logic [1:0] dec_valid;
  assign dec_valid = {ctl.tag_dec[1].valid, ctl.tag_dec[0].valid};
  assign ecc_single = |(dec_valid & dec_single);
  assign ecc_double = |(dec_valid & dec_double);

  // Sequencer
  always_comb begin
    nx = ctl;
    nx.phase = !ctl.phase;
    nx.held = eng_req;
    nx.waiting = (ctl.held | ctl.waiting) & ~issue;
    nx.tag_ram[0] = {port_issue[0], 1'b0, port_issue[0] && port_half[0]};
    nx.tag_ram[1] = {port_issue[1] || port_maint_read, port_maint_read,
                     port_issue[1] && port_half[1]};
    nx.tag_raw = ctl.tag_ram;
    nx.tag_dec = ctl.tag_raw;

    case (ctl.maint)
      // Alternate scrub and read-back, with host writes first
      MT_PICK: begin
        nx.host_active = ctl.host_pending;
        nx.do_scrub = !ctl.host_pending && !ctl.do_scrub;
        nx.host_pending = 1'b0;
        nx.maint = MT_READ;
      end

      MT_READ:
        if (port_maint_read) nx.maint = MT_WAIT;

      MT_WAIT:
        if (maint_result) begin
          if (ctl.host_active || (ctl.do_scrub && dec_single[1] && !dec_double[1])) begin
            nx.maint = MT_WRITE;
          end else begin
            nx.maint = MT_PICK;
            if (ctl.do_scrub) nx.scrub_row = ctl.scrub_row + 10'd1;
          end
        end

      MT_WRITE:
        if (port_maint_write) begin
          nx.maint = MT_PICK;
          nx.host_active = 1'b0;
          if (ctl.do_scrub) nx.scrub_row = ctl.scrub_row + 10'd1;
        end

      default: nx.maint = MT_PICK;
    endcase

    // Host writes are taken only while the run bit is clear
    if (host_write && !run) begin
      nx.host_pending = 1'b1;
      nx.host_row_addr = host_addr;
      nx.host_data = host_wdata;
    end
  end

endmodule
