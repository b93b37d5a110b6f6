// Calibration table copy

module cal_table
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  rst_tmr,

  // engine ports, one lookup slot per engine every four cycles
  input  logic [3:0]  eng_req,
  input  logic [10:0] eng_addr [4],
  input  logic [15:0] eng_pt [4],
  output logic [3:0]  eng_valid,
  output cal_result_t eng_result,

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

  typedef enum logic [1:0] {
    MT_PICK, MT_READ, MT_WAIT, MT_WRITE
  } maint_state_t;

  typedef enum logic [1:0] {
    OP_SCRUB, OP_READBACK, OP_WRITE
  } maint_op_t;

  typedef struct packed {
    logic [1:0]   phase;
    logic [3:0]   waiting;
    logic [5:1]   lookup;
    logic [3:1]   maint;
    logic [2:1]   half;
    maint_state_t state;
    maint_op_t    op;
    logic         step;
    logic         fix;
    logic         host_pending;
    logic         readback_next;
    logic [9:0]   scrub_row;
  } control_t;

  control_t ctl, nx;

  tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE('0)) u_ctl (
    .clk, .rst(rst_tmr), .en(1'b1), .d(nx), .q(ctl), .q_copies(), .mismatch());

  // Engine e owns the port in phase e. A request waits at most three cycles for it.
  logic [3:0] issue;
  logic       lookup_issue;

  for (genvar engine = 0; engine < 4; engine++) begin : gen_issue
    assign issue[engine] = (eng_req[engine] || ctl.waiting[engine]) && ctl.phase == 2'(engine);
  end

  assign lookup_issue = |issue;

  // Host write, held with parity until its read-modify-write
  logic [10:0] host_row_addr;
  logic [31:0] host_data;
  logic        host_parity, host_bad, host_take, host_drop;

  assign host_take = host_write && !run;

  always_ff @(posedge clk)
    if (host_take) begin
      host_row_addr <= host_addr;
      host_data <= host_wdata;
      host_parity <= ^{host_addr, host_wdata};
    end

  assign host_bad = ^{host_row_addr, host_data, host_parity};
  assign host_drop = ctl.state == MT_WRITE && ctl.op == OP_WRITE && host_bad;
  assign host_write_ignored = host_write && run;

  // Port B reads for the engines and the maintenance sequencer, port A writes
  logic [9:0]  maint_row, b_row;
  logic        maint_read, maint_write, b_half;
  logic [71:0] a_wdata, b_raw;
  logic [15:0] pt_one, pt_two, pt_three;

  always_comb
    case (ctl.op)
      OP_WRITE:    maint_row = host_row_addr[10:1];
      OP_READBACK: maint_row = host_addr[10:1];
      default:     maint_row = ctl.scrub_row;
    endcase

  assign maint_read = ctl.state == MT_READ && !lookup_issue;
  assign maint_write = ctl.state == MT_WRITE && !lookup_issue && !host_drop;
  assign b_row = lookup_issue ? eng_addr[ctl.phase][10:1] : maint_row;
  assign b_half = lookup_issue ? eng_addr[ctl.phase][0] :
                  ctl.op == OP_READBACK ? host_addr[0] : ctl.step;

  engine_ebr #(.DEPTH(1024), .PORT_B_WRITE(1'b1), .OUTPUT_REG(1'b1)) u_ram (
    .clk,
    .a_we(maint_write), .a_addr(maint_row), .a_wdata(a_wdata),
    .b_re(lookup_issue || maint_read), .b_we(1'b0), .b_addr(b_row), .b_wdata('0),
    .b_rdata(b_raw));

  always_ff @(posedge clk) begin
    pt_one <= eng_pt[ctl.phase];
    pt_two <= pt_one;
    pt_three <= pt_two;
  end

  // Decode the selected entry of the row word
  logic [31:0] entry_now, entry;
  logic        single_now, double_now, entry_single, entry_double;

  engine_decoder #(.DATA_WIDTH(DATA_WIDTH), .HALF(1'b1)) u_decode (
    .word(b_raw), .half(ctl.half[2]), .data(entry_now), .check(),
    .single_error(single_now), .double_error(double_now));

  always_ff @(posedge clk) begin
    entry <= entry_now;
    entry_single <= single_now;
    entry_double <= double_now;
  end

  // E_exp = (r * pT) >> 12 and sigma = (s * pT) >> 16, then sigma squared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_energy, p_sigma, p_sigma2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] energy;
  logic        error_four, error_five;

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_energy (
    .clk, .a({2'd0, entry[31:16]}), .b({2'd0, pt_three}), .p(p_energy));
  engine_mult #(.REG_INPUTS(1'b0)) u_mult_sigma (
    .clk, .a({2'd0, entry[15:0]}), .b({2'd0, pt_three}), .p(p_sigma));
  engine_mult #(.REG_INPUTS(1'b0)) u_mult_sigma2 (
    .clk, .a({2'd0, p_sigma[31:16]}), .b({2'd0, p_sigma[31:16]}), .p(p_sigma2));

  always_ff @(posedge clk) begin
    energy <= p_energy[31:12];
    error_four <= entry_double;
    error_five <= error_four;
  end

  // The result of a lookup issued in phase e comes out five cycles later, in phase e + 1
  assign eng_result = {error_five, ^p_sigma2[31:0], ^energy, p_sigma2[31:0], energy};

  for (genvar engine = 0; engine < 4; engine++) begin : gen_valid
    assign eng_valid[engine] = ctl.lookup[5] && ctl.phase == 2'(engine + 1);
  end

  // Maintenance shifts both halves of a row word in, low half first, taking the host data
  // for the half that a host write replaces
  logic [63:0] maint_data;
  logic        maint_result;

  assign maint_result = ctl.state == MT_WAIT && ctl.maint[3];

  always_ff @(posedge clk)
    if (maint_result)
      maint_data <= {(ctl.op == OP_WRITE && ctl.step == host_row_addr[0]) ? host_data : entry,
                     maint_data[63:32]};

  always_ff @(posedge clk)
    if (maint_result && ctl.op == OP_READBACK) host_rdata <= entry;

  logic [CHECK_WIDTH-1:0] maint_check;

  ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b0)) u_encode (
    .data(maint_data), .check('0), .result(maint_check));

  assign a_wdata = {maint_check, maint_data};

  // Error pulses for the counters. A host write whose held data fails its parity is dropped
  // and counted as uncorrectable.
  logic result_valid;

  assign result_valid = ctl.lookup[3] || ctl.maint[3];

  always_ff @(posedge clk) begin
    ecc_single <= result_valid && entry_single;
    ecc_double <= (result_valid && entry_double) || host_drop;
  end

  // Sequencer
  always_comb begin
    nx = ctl;
    nx.phase = ctl.phase + 2'd1;
    nx.waiting = (eng_req | ctl.waiting) & ~issue;
    nx.lookup = {ctl.lookup[4:1], lookup_issue};
    nx.maint = {ctl.maint[2:1], maint_read};
    nx.half = {ctl.half[1], b_half};

    case (ctl.state)
      // Take a host write first, then alternate scrub and read-back
      MT_PICK: begin
        nx.step = 1'b0;
        nx.fix = 1'b0;
        nx.state = MT_READ;
        if (ctl.host_pending) begin
          nx.op = OP_WRITE;
        end else begin
          nx.op = maint_op_t'(ctl.readback_next ? OP_READBACK : OP_SCRUB);
          nx.readback_next = !ctl.readback_next;
        end
      end

      MT_READ:
        if (maint_read) nx.state = MT_WAIT;

      // A scrub leaves a row with an uncorrectable half alone
      MT_WAIT:
        if (maint_result) begin
          nx.fix = ctl.fix || entry_single;
          if (ctl.op == OP_READBACK) begin
            nx.state = MT_PICK;
          end else if (ctl.op == OP_SCRUB && entry_double) begin
            nx.state = MT_PICK;
            nx.scrub_row = ctl.scrub_row + 10'd1;
          end else if (!ctl.step) begin
            nx.step = 1'b1;
            nx.state = MT_READ;
          end else if (ctl.op == OP_WRITE || ctl.fix || entry_single) begin
            nx.state = MT_WRITE;
          end else begin
            nx.state = MT_PICK;
            nx.scrub_row = ctl.scrub_row + 10'd1;
          end
        end

      MT_WRITE:
        if (maint_write || host_drop) begin
          nx.state = MT_PICK;
          if (ctl.op == OP_WRITE) nx.host_pending = 1'b0;
          else nx.scrub_row = ctl.scrub_row + 10'd1;
        end

      default: nx.state = MT_PICK;
    endcase

    // Host writes are taken only while the run bit is clear
    if (host_take) nx.host_pending = 1'b1;
  end

  logic unused;
  assign unused = ^{p_energy[35:32], p_energy[11:0], p_sigma[35:32],
                    p_sigma[15:0], p_sigma2[35:32]};

endmodule
