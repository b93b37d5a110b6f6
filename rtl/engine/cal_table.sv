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
  (* ram_style = "block", no_rw_check *)
  word_t mem [1024];

  logic        a_we;
  logic [9:0]  a_addr, b_addr;
  word_t       a_wdata, a_q, b_q, a_raw, b_raw;

`ifndef SYNTHESIS
  int hook = -1;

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
`else
  always_ff @(posedge clk)
    if (a_we) mem[a_addr] <= a_wdata;
`endif

  always_ff @(posedge clk)
    if (!a_we) a_q <= mem[a_addr];

  always_ff @(posedge clk) b_q <= mem[b_addr];

  // Register the array output ahead of the decoder for timing
  always_ff @(posedge clk) begin
    a_raw <= a_q;
    b_raw <= b_q;
  end

  // Decode both ports. Port B also keeps the whole corrected word of a maintenance read.
  word_t       raw [2];
  logic [31:0] dec_entry [2];
  logic [1:0]  dec_single, dec_double;
  logic [63:0] maint_data;

  assign raw[0] = a_raw;
  assign raw[1] = b_raw;

  for (genvar port = 0; port < 2; port++) begin : gen_decode
    /* verilator lint_off UNUSEDSIGNAL */
    ecc_pkg::check_t expected;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [CHECK_WIDTH-1:0] syndrome;
    logic [DATA_WIDTH-1:0]  fixed;
    logic                   single;

    assign expected = ecc_pkg::encode_with(ecc_pkg::data_t'(raw[port][DATA_WIDTH-1:0]),
                                           DATA_WIDTH, COLUMNS);
    assign syndrome = expected[CHECK_WIDTH-1:0] ^ raw[port][WORD_WIDTH-1:DATA_WIDTH];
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

  /* verilator lint_off UNUSEDSIGNAL */
  ecc_pkg::check_t merged_check;
  /* verilator lint_on UNUSEDSIGNAL */
  assign merged_check = ecc_pkg::encode_with(ecc_pkg::data_t'(merged_data), DATA_WIDTH, COLUMNS);

  assign a_we = port_maint_write;
  assign a_wdata = {merged_check[CHECK_WIDTH-1:0], merged_data};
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
