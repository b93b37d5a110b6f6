// Region linker engine

module linker_engine
  import pf_pkg::*;
  import engine_pkg::*;
#(
  parameter logic [2:0] REGION = 3'd0
) (
  input  logic                 clk,
  input  logic [2:0]           rst_tmr,
  input  logic                 rst,
  input  logic                 resync,
  input  engine_config_t       cfg,

  // staging fill from the region router, one codeword per write
  input  logic                 wr_en,
  input  logic [8:0]           wr_addr,
  input  logic [71:0]          wr_data,
  output logic                 bank_free,
  input  logic                 fill_valid,
  input  staging_desc_t        fill_desc,
  output logic                 fill_ready,

  // calibration table port
  output logic                 cal_req,
  output logic [10:0]          cal_addr,
  output logic [15:0]          cal_pt,
  input  logic                 cal_valid,
  input  cal_result_t          cal_result,

  // fragment builder
  output logic                 blk_valid,
  output block_desc_t          blk_desc,
  input  logic [8:0]           blk_raddr,
  input  logic                 blk_re,
  output logic                 blk_rvalid,
  output logic [71:0]          blk_rdata,
  input  logic                 blk_release,

  // status
  output logic [15:0]          engine_cycles,
  output logic                 busy,
  output logic                 dp_error,
  output logic                 ecc_single,
  output logic                 ecc_double
);

  localparam int P = TRACK_SLOTS;
  localparam int MULT_SLOTS = 14;
  localparam int SERVE_STAGES = 12;
  localparam int CMP_STAGES = 10;
  localparam int CMP_WORD = 8;
  localparam int PAYLOAD_WORDS = 2 * P;
  localparam logic [1:0] SECOND_RANK = second_core_rank(REGION);

  typedef enum logic [3:0] {
    ST_INIT, ST_IDLE, ST_START, ST_LOAD, ST_STREAM, ST_DRAIN, ST_COPY,
    ST_ACCWAIT, ST_CMP, ST_CMPDRAIN, ST_DONE
  } state_t;

  typedef enum logic [1:0] {
    SK_STAGE, SK_ACC, SK_OUT, SK_PAYLOAD
  } scrub_kind_t;

  typedef struct packed {
    state_t                 state;
    logic [9:0]             count;
    logic [1:0]             bank_full;
    logic                   fill_bank;
    logic                   work_bank;
    logic                   pending_valid;
    logic [9:0]             track_ptr;
    logic [4:0]             pass_tracks;
    logic                   load_half;
    logic [4:0]             arrive_slot;
    logic [3:1]             stream_valid;
    logic [3:1]             stream_track;
    logic [6:4]             cluster_pipe;
    logic                   load_valid;
    logic                   copy_go;
    logic [4:0]             serve_left;
    logic [1:0]             serve_phase;
    logic [4:0]             serve_index;
    logic [SERVE_STAGES:1]  serve_pipe;
    logic [8:0]             track_addr;
    logic [CMP_STAGES:1]    compare_valid;
    logic [CYCLE_BITS-1:0]  cycles;
    logic                   error;
    logic                   blk_valid;
    logic [11:0]            scrub_walk;
    logic [2:0]             scrub_stage;
    logic                   scrub_dirty;
    logic                   scrub_pending;
  } control_t;

  // Link fields held in a slot
  typedef struct packed {
    logic [9:0] eta;
    logic [9:0] phi;
    logic       linkable;
  } link_t;

  // Best candidate of a slot. The cut is applied when the result is read, because the
  // smallest distance passes the cut exactly when some candidate does.
  typedef struct packed {
    logic [8:0] dr2;
    logic [1:0] rank;
    logic [6:0] position;
  } best_t;

  typedef struct packed {
    logic       found;
    logic [1:0] rank;
    logic [6:0] position;
  } result_t;

  // Staging word fields that the engine reads
  typedef struct packed {
    logic        core;
    logic [10:0] key;
    logic [2:0]  quality;
    logic        flag;
    logic [15:0] energy;
    logic [9:0]  eta;
    logic [9:0]  phi;
  } stage_fields_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic stage_fields_t fields_of(input logic [63:0] word);
    return {word[62:47], word[35:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [8:0] dr2_limit;
  logic [9:0] scrub_addr;
  scrub_kind_t scrub_kind;

  assign dr2_limit = (cfg.dr2_max > 9'd256) ? 9'd256 : cfg.dr2_max;

  // Control state
  control_t ctl, nx;

  logic [3*$bits(control_t)-1:0] ctl_copies;

  tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE('0)) u_ctl (
    .clk, .rst(rst_tmr), .en(1'b1), .d(nx), .q(), .q_copies(ctl_copies), .mismatch());

  // Vote in cells of its own, so that ABC builds the next state from one voted net per bit
  // instead of folding the three copies into every consumer
  engine_vote #(.WIDTH($bits(control_t))) u_ctl_vote (.copies(ctl_copies), .vote(ctl));

  // Reads of this cycle, decoded from the state. The compare waits for the builder and for
  // a scrub read that holds the shared decoder, and the schedule counts neither.
  logic loading, comparing, shared_scrub_busy;

  assign loading = ctl.state == ST_LOAD;
  assign comparing = ctl.state == ST_CMP && !ctl.blk_valid && !shared_scrub_busy;

  // The scrub walks the staging banks (0 to 1023), the accumulator (1024 to 1535), the
  // output buffer (1536 to 2047) and then the payload, whose 48 words it visits 32 times in
  // the upper half of the walk
  always_comb begin
    scrub_addr = ctl.scrub_walk[9:0];
    if (ctl.scrub_walk[11]) scrub_kind = SK_PAYLOAD;
    else if (!ctl.scrub_walk[10]) scrub_kind = SK_STAGE;
    else if (!ctl.scrub_walk[9]) scrub_kind = SK_ACC;
    else scrub_kind = SK_OUT;
  end

  // Descriptors, held with parity because an upset in them spoils only their own event
  staging_desc_t pending, ev;
  logic          pending_parity, ev_parity, ev_bad, start_event;

  assign start_event = ctl.state == ST_IDLE && ctl.pending_valid;

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      pending <= fill_desc;
      pending_parity <= ^fill_desc;
    end
    if (start_event) begin
      ev <= pending;
      ev_parity <= pending_parity;
    end
  end

  assign ev_bad = ^{ev, ev_parity};

  // Router handshake. Refuse the router while in reset or resync, so that no bank or
  // descriptor is lost.
  assign bank_free = !rst && !resync && (ctl.fill_bank ? !ctl.bank_full[1] : !ctl.bank_full[0]);
  assign fill_ready = bank_free && !ctl.pending_valid;

  // Staging write register. The enable and address are voted, because a lost or misplaced
  // write would leave an earlier event's word with good check bits in the bank.
  logic        stage_we;
  logic [9:0]  stage_waddr;
  logic [71:0] stage_wdata;

  logic [32:0] stage_write_copies;

  tmr_reg #(.WIDTH(11)) u_stage_write (
    .clk, .rst(rst_tmr), .en(1'b1), .d({wr_en && bank_free, ctl.fill_bank, wr_addr}),
    .q(), .q_copies(stage_write_copies), .mismatch());

  engine_vote #(.WIDTH(11)) u_stage_write_vote (
    .copies(stage_write_copies), .vote({stage_we, stage_waddr}));

  always_ff @(posedge clk)
    if (wr_en && bank_free) stage_wdata <= wr_data;

  // Engine reads and scrub requests of this cycle
  logic        stage_re, payload_re, acc_re;
  logic [8:0]  stage_raddr, acc_raddr;
  logic [5:0]  payload_raddr;
  logic        scrub_issue, scrub_skip, scrub_done, scrub_retry;
  logic        scrub_stage_read, scrub_acc_read, scrub_out_read, scrub_payload_read;
  logic        stage_writeback;

  // Staging RAM, both banks, bank in address bit 9
  logic [71:0] stage_raw, stage_q, stage_wb;
  logic        stage_port_re;
  logic [9:0]  stage_port_addr;

  assign stage_port_re = stage_re || scrub_stage_read;
  assign stage_port_addr = stage_re ? {ctl.work_bank, stage_raddr} : scrub_addr;

  engine_ebr #(.DEPTH(1024), .PORT_B_WRITE(1'b1)) u_stage (
    .clk,
    .a_we(stage_we), .a_addr(stage_waddr), .a_wdata(stage_wdata),
    .b_re(stage_port_re), .b_we(stage_writeback), .b_addr(stage_port_addr), .b_wdata(stage_wb),
    .b_rdata(stage_raw));

  always_ff @(posedge clk) stage_q <= stage_raw;

  // Decode staging words once, for the stream, the compare and the staging scrub
  logic [63:0]   stage_fixed;
  logic [7:0]    stage_check_fixed;
  logic          stage_single_now, stage_double_now;
  stage_fields_t stage_data;
  logic          stage_single, stage_double;

  engine_decoder #(.FIX_CHECK(1'b1)) u_stage_decode (
    .word(stage_q), .half(1'b0), .data(stage_fixed), .check(stage_check_fixed),
    .single_error(stage_single_now), .double_error(stage_double_now));

  always_ff @(posedge clk) begin
    stage_data <= fields_of(stage_fixed);
    stage_single <= stage_single_now;
    stage_double <= stage_double_now;
  end

  // Keep the corrected codeword of a staging scrub read for its write-back
  always_ff @(posedge clk)
    if (scrub_kind == SK_STAGE && ctl.scrub_stage == 3'd2)
      stage_wb <= {stage_check_fixed, stage_fixed};

  // Accumulator, payload and output buffer share one decoder. At most one of them is read in
  // any cycle, and the fabric register of every array that was not read is cleared, so the
  // decoder takes their OR.
  logic [71:0] acc_raw, payload_raw, out_raw;
  logic [71:0] acc_q, payload_q, out_scrub_q, out_q, out_hold, bypass_q;
  logic        bypass;
  logic        acc_read_q, payload_read_q, out_scrub_q_en;

  logic        acc_we;
  logic [8:0]  acc_waddr;
  logic [71:0] acc_wdata;
  logic        out_we, out_port_re;
  logic [8:0]  out_waddr, out_port_addr;
  logic [71:0] enc_q;
  logic        payload_we;
  logic [5:0]  payload_waddr, payload_port_addr;
  logic [71:0] payload_wdata;
  logic        payload_port_re;
  logic        acc_port_re;
  logic [8:0]  acc_port_addr;

  assign acc_port_re = acc_re || scrub_acc_read;
  assign acc_port_addr = acc_re ? acc_raddr : scrub_addr[8:0];

  engine_ebr #(.DEPTH(512)) u_acc (
    .clk,
    .a_we(acc_we), .a_addr(acc_waddr), .a_wdata(acc_wdata),
    .b_re(acc_port_re), .b_we(1'b0), .b_addr(acc_port_addr), .b_wdata('0),
    .b_rdata(acc_raw));

  assign payload_port_re = payload_re || scrub_payload_read;
  assign payload_port_addr = payload_re ? payload_raddr : scrub_addr[5:0];

  engine_ebr #(.DEPTH(PAYLOAD_WORDS)) u_payload (
    .clk,
    .a_we(payload_we), .a_addr(payload_waddr), .a_wdata(payload_wdata),
    .b_re(payload_port_re), .b_we(1'b0), .b_addr(payload_port_addr), .b_wdata('0),
    .b_rdata(payload_raw));

  // The builder owns the read port of the output buffer. A scrub read takes a cycle
  // without blk_re.
  assign out_port_re = blk_re || scrub_out_read;
  assign out_port_addr = blk_re ? blk_raddr : scrub_addr[8:0];

  engine_ebr #(.DEPTH(OUTBUF_DEPTH)) u_out (
    .clk,
    .a_we(out_we), .a_addr(out_waddr), .a_wdata(enc_q),
    .b_re(out_port_re), .b_we(1'b0), .b_addr(out_port_addr), .b_wdata('0),
    .b_rdata(out_raw));

  always_ff @(posedge clk) begin
    acc_read_q <= acc_port_re;
    payload_read_q <= payload_port_re;
    out_scrub_q_en <= scrub_out_read;
    out_q <= out_raw;
    out_hold <= out_q;
  end

  // An accumulator read issued before the last write to its address, or in the same cycle,
  // takes that write's codeword instead of the RAM word
  always_ff @(posedge clk) acc_q <= (acc_read_q && !bypass) ? acc_raw : '0;
  always_ff @(posedge clk) bypass_q <= bypass ? acc_wdata : '0;
  always_ff @(posedge clk) payload_q <= payload_read_q ? payload_raw : '0;
  always_ff @(posedge clk) out_scrub_q <= out_scrub_q_en ? out_raw : '0;

  logic [63:0] shared_fixed, d2_data;
  logic        shared_single_now, shared_double_now, d2_single, d2_double;

  engine_decoder u_shared_decode (
    .word(acc_q | payload_q | out_scrub_q | bypass_q), .half(1'b0), .data(shared_fixed), .check(),
    .single_error(shared_single_now), .double_error(shared_double_now));

  always_ff @(posedge clk) begin
    d2_data <= shared_fixed;
    d2_single <= shared_single_now;
    d2_double <= shared_double_now;
  end

  // Hold the decoded payload fields in their own register, loaded only in a cycle in which
  // the decoder holds a payload word. An early payload read then keeps its fields while the
  // accumulator word of an older entry passes through the decoder behind it.
  stage_fields_t sp;
  logic          sp_double, payload_decoding, payload_in_d2, payload_double_held;

  always_ff @(posedge clk) begin
    payload_decoding <= payload_read_q;
    payload_in_d2 <= payload_decoding;
  end

  always_ff @(posedge clk)
    if (payload_decoding) sp <= fields_of(shared_fixed);

  // Keep the payload's uncorrectable flag from d2_double, a cycle later, so that the
  // syndrome drives no second flag register
  always_ff @(posedge clk)
    if (payload_in_d2) payload_double_held <= d2_double;

  assign sp_double = payload_in_d2 ? d2_double : payload_double_held;

  // Builder read data, three cycles after blk_re
  logic [2:0] read_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[1:0], blk_re};

  assign blk_rdata = out_hold;
  assign blk_rvalid = read_pipe[2];

  // Link passes

  logic arrive_valid, arrive_track;

  assign arrive_valid = ctl.stream_valid[RAM_LAT];
  assign arrive_track = ctl.stream_track[RAM_LAT];

  // Carry the read address beside each staging read
  logic [8:0] issue_addr [1:RAM_LAT];

  always_ff @(posedge clk) begin
    issue_addr[1] <= stage_raddr;
    for (int stage = 2; stage <= RAM_LAT; stage++) issue_addr[stage] <= issue_addr[stage-1];
  end

  // Write the raw staging codeword of an arriving track into the payload half of this pass
  logic [4:0] slot_two, load_index;
  logic       payload_load;

  assign payload_load = ctl.stream_valid[2] && ctl.stream_track[2];

  always_ff @(posedge clk) begin
    slot_two <= ctl.arrive_slot;
    load_index <= slot_two;
  end

  // Register the link fields once before they fan out to the slots
  link_t track_bc;

  always_ff @(posedge clk)
    track_bc <= {stage_data.eta, stage_data.phi, stage_data.energy >= cfg.pt_link};

  // Learn where link 2r+1 starts among the core clusters, from any of its clusters
  logic [8:0] second_base;

  always_ff @(posedge clk)
    if (arrive_valid && !arrive_track && stage_data.core &&
        rank_of_link(REGION, stage_data.key[10:7]) == SECOND_RANK)
      second_base <= issue_addr[RAM_LAT] - 9'(stage_data.key[6:0]);

  // Broadcast registers, offset by the window half-width so that each slot finds its
  // window as a difference between 0 and 32
  logic [10:0] bc_eta, bc2_eta;
  logic [9:0]  bc_phi, bc2_phi;
  logic [1:0]  bc_rank, sa_rank, sb_rank;
  logic [6:0]  bc_position, sa_position, sb_position;

  always_ff @(posedge clk) begin
    bc_eta <= {stage_data.eta[9], stage_data.eta} + 11'(DR_WINDOW);
    bc_phi <= stage_data.phi + 10'(DR_WINDOW);
    bc_rank <= rank_of_link(REGION, stage_data.key[10:7]);
    bc_position <= stage_data.key[6:0];
    bc2_eta <= bc_eta;
    bc2_phi <= bc_phi;
    sa_rank <= bc_rank;
    sa_position <= bc_position;
    sb_rank <= sa_rank;
    sb_position <= sa_position;
  end

  logic sb_valid;

  assign sb_valid = ctl.cluster_pipe[RAM_LAT+3];

  // Slots
  best_t slot_best [P];

  for (genvar slot = 0; slot < P; slot++) begin : gen_slot
    link_t       track;
    logic [8:0]  best_dr2;
    logic [1:0]  best_rank;
    logic [6:0]  best_position;
    logic        a_window;
    logic        load;

    assign load = ctl.load_valid && load_index == 5'(slot);

    always_ff @(posedge clk)
      if (load) track <= track_bc;

    // Take the differences and the window. Table slots start a cycle later from the second
    // broadcast register, so that they need no register behind their adder.
    logic [10:0] cluster_eta, deta;
    logic [9:0]  cluster_phi, dphi;

    if (slot < MULT_SLOTS) begin : gen_first
      assign cluster_eta = bc_eta;
      assign cluster_phi = bc_phi;
    end else begin : gen_second
      assign cluster_eta = bc2_eta;
      assign cluster_phi = bc2_phi;
    end

    assign deta = cluster_eta - {track.eta[9], track.eta};
    assign dphi = cluster_phi - track.phi;

    always_ff @(posedge clk)
      a_window <= deta[10:6] == '0 && (!deta[5] || deta[4:0] == '0) &&
                  dphi[9:6] == '0 && (!dphi[5] || dphi[4:0] == '0) && track.linkable;

    // Square and sum
    logic [9:0] dr2;
    logic       m_window;

    if (slot < MULT_SLOTS) begin : gen_mult
      // Form both squares in one multiplier, whose registers hold the magnitudes and
      // dR2. With a and b below 32 the product (a*2^11 + b)(a + b*2^11) holds a^2 + b^2 in
      // bits 21 to 11 and ab apart from it.
      logic [4:0]  meta, mphi;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [35:0] product;
      /* verilator lint_on UNUSEDSIGNAL */

      assign meta = magnitude(deta[4:0]);
      assign mphi = magnitude(dphi[4:0]);

      engine_mult u_mult (
        .clk, .a({2'd0, meta, 6'd0, mphi}), .b({2'd0, mphi, 6'd0, meta}), .p(product));

      assign dr2 = product[20:11];

      always_ff @(posedge clk) m_window <= a_window;
    end else begin : gen_table
      logic [4:0] a_meta, a_mphi;

      always_ff @(posedge clk) begin
        a_meta <= magnitude(deta[4:0]);
        a_mphi <= magnitude(dphi[4:0]);
      end

      assign dr2 = {1'b0, square(a_meta)} + {1'b0, square(a_mphi)};
      assign m_window = a_window;
    end

    // Keep the smallest (dR2, rank). Inside one link the stream order is the key order,
    // because core clusters sit at key-fixed addresses and each link's overlap clusters are
    // staged in frame order, so the earlier cluster wins a full tie.
    logic better;

    assign better = m_window && !dr2[9] && {dr2[8:0], sb_rank} < {best_dr2, best_rank};

    // Start the distance above every cut on load
    always_ff @(posedge clk)
      if (load) best_dr2 <= '1;
      else if (sb_valid && better) best_dr2 <= dr2[8:0];

    always_ff @(posedge clk)
      if (sb_valid && better) {best_rank, best_position} <= {sb_rank, sb_position};

    assign slot_best[slot] = {best_dr2, best_rank, best_position};
  end

  // Hold every slot result from the copy cycle until the service has read it, so that the
  // next pass can reload the slots. The distance cut is applied when the result is read.
  logic       copy_now, serve_issue;
  best_t      held [P];
  best_t      held_pick;
  result_t    sr;

  assign copy_now = ctl.copy_go;
  assign serve_issue = ctl.serve_left != '0 && ctl.serve_phase == 2'd0;

  always_ff @(posedge clk)
    if (copy_now)
      for (int slot = 0; slot < P; slot++) held[slot] <= slot_best[slot];

  engine_pick #(.WIDTH($bits(best_t))) u_serve_pick (
    .select(ctl.serve_index), .words(held), .word(held_pick));

  always_ff @(posedge clk)
    if (serve_issue) sr <= {held_pick.dr2 <= dr2_limit, held_pick.rank, held_pick.position};

  // Result service

  // Read the result in the issue cycle and fetch the payload two cycles earlier, so both
  // arrive in the cycle after the issue. The payload of slot 0 is read in the cycle before
  // the copy, which the next state already shows.
  logic copy_ahead;

  // Spell out the next-state condition of the copy, because the whole next-state decode is
  // too slow in front of the payload RAM address
  assign copy_ahead =
      ((ctl.state == ST_DRAIN && ctl.count == 10'(LINK_LAT - 1)) ||
       (ctl.state == ST_COPY && !copy_now)) &&
      (ctl.serve_left == '0 || (ctl.serve_left == 5'd1 && ctl.serve_phase == 2'd3)) &&
      !(ctl.blk_valid && !blk_release);

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (resync || copy_ahead == nx.copy_go)
      else $error("copy_ahead differs from the next state");
`endif

  // Read a payload one cycle early when its own cycle holds an entry in stage 8, whose
  // accumulator read would reach the shared decoder with it. This happens only when the next
  // pass starts 6 or 10 cycles after the last entry. The copy waits for blk_release, which
  // cannot be foreseen, so the first payload is read early whenever the copy can come two
  // cycles later, and an early read that no copy follows is spare.
  logic payload_due_copy, payload_due, payload_next, payload_early;

  assign payload_due_copy =
      ctl.serve_left <= 5'd1 &&
      ((ctl.state == ST_DRAIN && ctl.count >= 10'(LINK_LAT - 2)) ||
       (ctl.state == ST_COPY && !copy_now));
  assign payload_due = ctl.serve_phase == 2'd2 && ctl.serve_left > 5'd1;
  assign payload_next = ctl.serve_phase == 2'd1 && ctl.serve_left > 5'd1;
  assign payload_early = ctl.serve_pipe[7] && (payload_due_copy || payload_next);

`ifndef SYNTHESIS
  logic payload_early_q;

  always @(posedge clk) begin
    payload_early_q <= payload_early;
    assert (!((copy_ahead || payload_due) && ctl.serve_pipe[8]) || payload_early_q)
      else $error("payload read skipped without an early read");
  end
`endif

  assign payload_re = payload_early || ((copy_ahead || payload_due) && !ctl.serve_pipe[8]);
  assign payload_raddr = (copy_ahead || payload_due_copy) ?
                         {5'd0, ctl.load_half} : {ctl.serve_index + 5'd1, !ctl.load_half};

  // Stage 1: the result and the decoded payload of the entry
  logic          se_valid, se_core_link, se_acc;
  logic [10:0]   se_key;
  logic [8:0]    se_addr;

  assign se_valid = ctl.serve_pipe[1];
  assign se_core_link = core_rank(REGION, sr.rank);
  assign se_acc = sr.found && se_core_link;
  assign se_key = sr.found ? {link_of_rank(REGION, sr.rank), sr.position} : 11'd0;
  assign se_addr = 9'(sr.position) + (sr.rank == SECOND_RANK ? second_base : 9'd0);

  // Carry the accumulate flag and address, with parity, to the accumulator stages. Entries
  // are at least ACC_II cycles apart, so each register holds its entry for four cycles.
  typedef struct packed {
    logic       acc;
    logic [8:0] addr;
    logic       parity;
  } carry_t;

  // The range check and the parity are taken in the second register, to keep them off the
  // path from the result read.
  carry_t carry_first, carry_second, carry_third, carry_checked;

  always_comb begin
    carry_checked.acc = carry_first.acc && {1'b0, carry_first.addr} < ev.core_clusters;
    carry_checked.addr = carry_first.addr;
    carry_checked.parity = ^{carry_checked.acc, carry_first.addr};
  end

  always_ff @(posedge clk) begin
    if (se_valid) carry_first <= {se_acc, se_addr, 1'b0};
    if (ctl.serve_pipe[1 + ACC_II]) carry_second <= carry_checked;
    if (ctl.serve_pipe[1 + 2*ACC_II]) carry_third <= carry_second;
  end

  // Request the table entry, with pT for the products that the table forms
  always_ff @(posedge clk or posedge rst)
    if (rst) cal_req <= 1'b0;
    else     cal_req <= se_valid && se_acc;

  always_ff @(posedge clk)
    if (se_valid) begin
      cal_addr <= cal_index(sp.energy, sp.eta);
      cal_pt <= sp.energy;
    end

  // Table result, held until the add. It is cleared behind the last entry so that a scrub
  // adds nothing, but not behind an entry whose successor may already hold its result. It
  // is also cleared during the accumulator clear, because a lookup of an event dropped by
  // resync still returns its result then.
  cal_result_t cal_q;

  always_ff @(posedge clk)
    if (cal_valid) cal_q <= cal_result;
    else if ((ctl.serve_pipe[SERVE_STAGES] && !ctl.serve_pipe[8]) || ctl.state == ST_INIT)
      cal_q <= '0;

  // Sum register: accumulator adds and scrub write-backs, saturating each field
  logic        sum_add, add_count;
  logic [63:0] sum, out_word, track_entry;
  logic [31:0] cluster_word;
  logic [8:0]  sum_count_next;
  logic [24:0] energy_next;
  logic [32:0] sigma2_next;
  logic        track_core_two, track_late, track_encode, track_write, sum_track;

  assign sum_count_next = {1'b0, d2_data[63:56]} + 9'(add_count);
  assign energy_next = {1'b0, d2_data[55:32]} + {5'd0, cal_q.energy};
  assign sigma2_next = {1'b0, d2_data[31:0]} + {1'b0, cal_q.sigma2};

  always_ff @(posedge clk)
    if (sum_add) begin
      if (sum_count_next[8]) sum[63:56] <= '1;
      else sum[63:56] <= sum_count_next[7:0];
      if (energy_next[24]) sum[55:32] <= '1;
      else sum[55:32] <= energy_next[23:0];
      if (sigma2_next[32]) sum[31:0] <= '1;
      else sum[31:0] <= sigma2_next[31:0];
    end

  // Output word register: track entries and cluster pairs
  assign track_entry = {1'b0, se_key, sp.eta, sp.phi, sr.found, sp.flag, sp.quality, sp.key,
                        sp.energy};

  // One encoder for every word the engine writes
  logic        enc_from_sum;
  logic [63:0] enc_data;
  logic [7:0]  enc_check;

  assign enc_data = enc_from_sum ? sum : out_word;

  ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b0)) u_encode (
    .data(enc_data), .check('0), .result(enc_check));

  // Compare and emit

  // Stage 4: excess and CAL_B + sum
  logic [24:0] c4_excess;
  logic [32:0] c4_bpart;
  logic [15:0] c4_energy;
  logic [10:0] c4_key;
  logic [2:0]  c4_count;

  always_ff @(posedge clk) begin
    c4_excess <= {9'd0, stage_data.energy} - {1'b0, d2_data[55:32]};
    c4_bpart <= {9'd0, cfg.cal_b} + {1'b0, d2_data[31:0]};
    c4_energy <= stage_data.energy;
    c4_key <= stage_data.key;
    c4_count <= (d2_data[63:56] > 8'd7) ? 3'd7 : d2_data[58:56];
  end

  // Stage 5: CAL_A * E_c, with the excess saturated
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_aprod, p_low, p_high, p_square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] c5_bpart;
  logic [16:0] c4_excess_sat, c5_excess;
  logic        c4_positive, c5_positive;
  logic [10:0] c5_key;
  logic [2:0]  c5_count;

  assign c4_positive = !c4_excess[24] && c4_excess != '0;

  always_comb begin
    if (!c4_excess[24] && c4_excess[23:16] != '0) c4_excess_sat = 17'h0FFFF;
    else if (c4_excess[24] && c4_excess[23:16] != '1) c4_excess_sat = 17'h10000;
    else c4_excess_sat = c4_excess[16:0];
  end

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_aprod (
    .clk, .a({2'd0, cfg.cal_a}), .b({2'd0, c4_energy}), .p(p_aprod));

  always_ff @(posedge clk) begin
    c5_bpart <= c4_bpart;
    c5_excess <= c4_excess_sat;
    c5_positive <= c4_positive;
    c5_key <= c4_key;
    c5_count <= c4_count;
  end

  // Stage 6: the variance, saturated to 32 bits
  logic [33:0] c5_vsum;
  logic [31:0] c6_variance;
  logic        c6_positive;
  logic [16:0] c6_excess;
  logic [10:0] c6_key;
  logic [2:0]  c6_count;

  assign c5_vsum = {6'd0, p_aprod[31:4]} + {1'b0, c5_bpart};

  always_ff @(posedge clk) begin
    c6_variance <= (c5_vsum[33:32] != '0) ? 32'hFFFF_FFFF : c5_vsum[31:0];
    c6_positive <= c5_positive;
    c6_excess <= c5_excess;
    c6_key <= c5_key;
    c6_count <= c5_count;
  end

  // Stage 7: CAL_K2 times each variance half, and the square of the excess, which is below
  // 2^16 whenever it is positive
  logic        c7_positive;
  logic [16:0] c7_excess;
  logic [10:0] c7_key;
  logic [2:0]  c7_count;

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_low (
    .clk, .a({2'd0, cfg.cal_k2}), .b({2'd0, c6_variance[15:0]}), .p(p_low));
  engine_mult #(.REG_INPUTS(1'b0)) u_mult_high (
    .clk, .a({2'd0, cfg.cal_k2}), .b({2'd0, c6_variance[31:16]}), .p(p_high));
  engine_mult #(.REG_INPUTS(1'b0)) u_mult_square (
    .clk, .a({2'd0, c6_excess[15:0]}), .b({2'd0, c6_excess[15:0]}), .p(p_square));

  always_ff @(posedge clk) begin
    c7_positive <= c6_positive;
    c7_excess <= c6_excess;
    c7_key <= c6_key;
    c7_count <= c6_count;
  end

  // Stage 8: CAL_K2 * variance joined, then the decision and the cluster word
  logic [47:0] c8_kvar;
  logic [31:0] c8_square;
  logic        c8_positive, c8_neutral;
  logic [16:0] c8_excess;
  logic [10:0] c8_key;
  logic [2:0]  c8_count;

  always_ff @(posedge clk) begin
    c8_kvar <= {16'd0, p_low[31:0]} + {p_high[31:0], 16'd0};
    c8_square <= p_square[31:0];
    c8_positive <= c7_positive;
    c8_excess <= c7_excess;
    c8_key <= c7_key;
    c8_count <= c7_count;
  end

  assign c8_neutral = c8_positive && {12'd0, c8_square, 4'd0} > c8_kvar;
  assign cluster_word = {c8_neutral, c8_count, c8_key, c8_excess};

  // Carry the cluster address to the write
  logic [8:0] cmp_addr [1:CMP_STAGES];

  always_ff @(posedge clk) begin
    cmp_addr[1] <= ctl.count[8:0];
    for (int stage = 2; stage <= CMP_STAGES; stage++) cmp_addr[stage] <= cmp_addr[stage-1];
  end

  // Pair the cluster words two to an entry, with the upper half of an odd last entry zero
  logic word_valid, word_odd, word_last;

  assign word_valid = ctl.compare_valid[CMP_WORD];
  assign word_odd = cmp_addr[CMP_WORD][0];
  assign word_last = {1'b0, cmp_addr[CMP_WORD]} + 10'd1 == ev.core_clusters;

  // A cluster word with an even address goes into the low half and clears the high half,
  // and the odd word after it fills the high half, so a pair needs no multiplexer
  always_ff @(posedge clk)
    if (sum_track) out_word <= track_entry;
    else if (word_valid) begin
      if (!word_odd) out_word[31:0] <= cluster_word;
      out_word[63:32] <= word_odd ? cluster_word : 32'd0;
    end

  logic pair_two, pair_three;

  always_ff @(posedge clk) begin
    pair_two <= word_valid && (word_odd || word_last);
    pair_three <= pair_two;
  end

  // Scrub

  // A scrub read of the accumulator, payload or output buffer goes through the shared
  // decoder, the write register and the encoder, so it must not meet a service entry, the
  // compare or a copy. The staging scrub only needs an idle staging read port.
  //
  // An accumulator write leaves its voted register one cycle after the service entry or the
  // clear that made it, in a cycle that already looks quiet, so the accumulator scrub also
  // waits for the registered enable. A read of a row written at the same edge is undefined.
  logic service_quiet, shared_free, scrub_allowed, bank_owned, builder_wait;

  assign builder_wait = (ctl.state == ST_CMP || ctl.state == ST_DONE) && ctl.blk_valid;
  assign service_quiet = ctl.serve_left == '0 && ctl.serve_pipe == '0 && !copy_ahead &&
                         (ctl.state == ST_IDLE || ctl.state == ST_START || ctl.state == ST_LOAD ||
                          ctl.state == ST_STREAM || ctl.state == ST_DRAIN ||
                          ctl.state == ST_COPY || builder_wait);
  assign shared_free = !payload_re && !acc_re;
  assign bank_owned = scrub_addr[9] ? ctl.bank_full[1] : ctl.bank_full[0];

  always_comb begin
    scrub_allowed = 1'b0;
    case (scrub_kind)
      SK_STAGE:   scrub_allowed = !stage_re && bank_owned;
      SK_ACC:     scrub_allowed = service_quiet && shared_free && !acc_we;
      SK_OUT:     scrub_allowed = service_quiet && shared_free && !blk_re;
      SK_PAYLOAD: scrub_allowed = service_quiet && shared_free && !payload_load &&
                                  scrub_addr[5:4] != 2'b11;
      default:    scrub_allowed = 1'b0;
    endcase
  end

  logic scrub_idle;

  assign shared_scrub_busy = ctl.scrub_stage != '0 && scrub_kind != SK_STAGE;

  assign scrub_idle = ctl.scrub_stage == '0 && !ctl.scrub_pending;
  assign scrub_skip = scrub_idle && ((scrub_kind == SK_STAGE && !bank_owned) ||
                                     (scrub_kind == SK_PAYLOAD && scrub_addr[5:4] == 2'b11));
  assign scrub_issue = scrub_idle && scrub_allowed;
  assign scrub_stage_read = scrub_issue && scrub_kind == SK_STAGE;
  assign scrub_acc_read = scrub_issue && scrub_kind == SK_ACC;
  assign scrub_out_read = scrub_issue && scrub_kind == SK_OUT;
  assign scrub_payload_read = scrub_issue && scrub_kind == SK_PAYLOAD;

  // Result of the scrub read, three cycles after it
  logic scrub_result, scrub_single, scrub_double, scrub_write, scrub_write_ok;

  assign scrub_result = ctl.scrub_stage == 3'd3;
  assign scrub_single = scrub_kind == SK_STAGE ? stage_single : d2_single;
  assign scrub_double = scrub_kind == SK_STAGE ? stage_double : d2_double;

  // Write back in stage 5 through the encoder, unless the owner wrote the array in between
  // or the write port or the row is busy. A cancelled write-back reads the word again.
  logic scrub_clean, scrub_cancel;

  assign scrub_clean = !scrub_single || scrub_double;
  assign scrub_write = ctl.scrub_stage == 3'd5 && !ctl.scrub_dirty && scrub_write_ok;

  always_comb begin
    scrub_write_ok = 1'b1;
    case (scrub_kind)
      SK_OUT:     scrub_write_ok = !blk_re;
      SK_PAYLOAD: scrub_write_ok = !payload_load && !payload_re;
      default:    scrub_write_ok = 1'b1;
    endcase
  end

  assign scrub_cancel = (scrub_result && !scrub_clean && ctl.scrub_dirty) ||
                        (ctl.scrub_stage == 3'd5 && !scrub_write);

  // The staging write-back waits for an idle read port and is dropped when the bank is
  // released, because the router may then refill it
  assign stage_writeback = ctl.scrub_pending && !stage_re && bank_owned;

  assign scrub_done = scrub_skip || (scrub_result && scrub_clean) || scrub_write ||
                      (ctl.scrub_pending && (stage_writeback || !bank_owned));
  assign scrub_retry = scrub_cancel;

  // Accumulate, write and clear
  logic serve_add, serve_add_bad, scrub_add, last_write_same;

  // The last accumulator write is still in acc_wdata one cycle after the read of the next
  // entry, which was issued before that write or in its cycle
  assign last_write_same = acc_waddr == carry_second.addr;
  assign bypass = ctl.serve_pipe[9] && carry_second.acc && last_write_same;

  assign serve_add = ctl.serve_pipe[SERVE_STAGES-1] && carry_third.acc;
  assign scrub_add = scrub_result && scrub_kind != SK_STAGE;
  assign serve_add_bad = cal_q.error || ^cal_q.energy != cal_q.parity_energy ||
                         ^cal_q.sigma2 != cal_q.parity_sigma2;

  always_comb begin
    sum_track = se_valid && sp.core;
    sum_add = serve_add || scrub_add;
    add_count = serve_add;
  end

  // Encode a track entry one cycle late when the sum of an entry ten cycles older takes the
  // encoder, as at a pass boundary of 6 or 10 cycles. The output word register holds it,
  // because the next entry loads that register only 4 cycles later.
  assign track_encode = (track_core_two && !ctl.serve_pipe[SERVE_STAGES]) || track_late;

  always_ff @(posedge clk) begin
    track_core_two <= sum_track;
    track_late <= track_core_two && ctl.serve_pipe[SERVE_STAGES];
    track_write <= track_encode;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (!(track_late && ctl.serve_pipe[SERVE_STAGES]))
      else $error("late track entry meets a sum in the encoder");
`endif

  // Encoded words into the write registers
  logic enc_out, enc_acc, acc_clear, carry_ok, scrub_stage_four;

  assign scrub_stage_four = ctl.scrub_stage == 3'd4;
  logic acc_we_next;
  logic [8:0] acc_waddr_next;

  assign carry_ok = ^{carry_third.acc, carry_third.addr} == carry_third.parity;
  assign enc_out = track_encode || pair_two ||
                   (ctl.scrub_stage == 3'd4 && (scrub_kind == SK_OUT ||
                                               scrub_kind == SK_PAYLOAD));
  assign enc_acc = (ctl.serve_pipe[SERVE_STAGES] && carry_third.acc && carry_ok) ||
                   (ctl.scrub_stage == 3'd4 && scrub_kind == SK_ACC);
  assign acc_clear = comparing || ctl.state == ST_INIT;

  assign enc_from_sum = ctl.serve_pipe[SERVE_STAGES] || scrub_stage_four;

  always_ff @(posedge clk)
    if (enc_out) enc_q <= {enc_check, enc_data};

  always_ff @(posedge clk)
    if (acc_clear)    acc_wdata <= '0;
    else if (enc_acc) acc_wdata <= {enc_check, enc_data};

  always_comb begin
    acc_we_next = enc_acc || acc_clear;
    acc_waddr_next = acc_waddr;
    if (acc_clear) acc_waddr_next = ctl.count[8:0];
    else if (enc_acc) acc_waddr_next = ctl.scrub_stage == 3'd4 ? scrub_addr[8:0] :
                                                                carry_third.addr;
  end

  logic [29:0] acc_write_copies;

  tmr_reg #(.WIDTH(10)) u_acc_write (
    .clk, .rst(rst_tmr), .en(1'b1), .d({acc_we_next, acc_waddr_next}),
    .q(), .q_copies(acc_write_copies), .mismatch());

  engine_vote #(.WIDTH(10)) u_acc_write_vote (
    .copies(acc_write_copies), .vote({acc_we, acc_waddr}));

  // Output buffer writes: track entries, cluster pairs and scrub write-backs
  always_comb begin
    out_we = track_write || pair_three || (scrub_write && scrub_kind == SK_OUT);
    out_waddr = scrub_addr[8:0];
    if (track_write) out_waddr = ctl.track_addr;
    if (pair_three) out_waddr = cmp_addr[CMP_STAGES] >> 1;
  end

  // Payload writes: loads and scrub write-backs
  always_comb begin
    payload_we = payload_load || (scrub_write && scrub_kind == SK_PAYLOAD);
    payload_waddr = payload_load ? {ctl.arrive_slot, ctl.load_half} : scrub_addr[5:0];
    payload_wdata = payload_load ? stage_q : enc_q;
  end

  // Accumulator reads: the service entry, the compare, scrubs
  always_comb begin
    // Skip the read that would meet the write of the same word in its cycle, since the
    // bypass takes that word anyway
    acc_re = (ctl.serve_pipe[8] && carry_second.acc && !(acc_we && last_write_same)) ||
             comparing;
    acc_raddr = comparing ? ctl.count[8:0] : carry_second.addr;
  end

  // Staging reads
  always_comb begin
    stage_re = loading || ctl.state == ST_STREAM || comparing;
    stage_raddr = loading ? ctl.track_ptr[8:0] : ctl.count[8:0];
  end

  // Checks

  // Register each check, then their OR, so that no wide OR feeds the control state
  logic [6:0] bad_q;
  logic       err_q;
  logic       err_stream, err_serve, err_add, err_compare, err_carry;

  assign err_stream = arrive_valid && stage_double;
  assign err_serve = se_valid && sp_double;
  assign err_add = serve_add && (serve_add_bad || d2_double);
  assign err_compare = ctl.compare_valid[RAM_LAT] && (stage_double || d2_double);
  assign err_carry = ctl.serve_pipe[SERVE_STAGES] && !carry_ok;

  // Check the descriptor when the block is handed over
  logic handover, err_desc;

  assign handover = ctl.state == ST_DONE && !ctl.blk_valid && !resync;
  assign err_desc = handover && ev_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bad_q <= '0;
      err_q <= 1'b0;
    end else begin
      bad_q <= {err_stream, err_serve, err_add, err_compare, err_carry, 2'b00};
      err_q <= |bad_q;
    end

  // Hold the block descriptor with parity, like the staging descriptors
  typedef struct packed {
    logic [23:0] l1id;
    logic        overflow;
    logic        error;
    logic [1:0]  links_missing;
    logic [9:0]  core_tracks;
    logic [9:0]  core_clusters;
    logic [9:0]  entries;
  } block_t;

  block_t blk;
  logic   blk_parity, err_block, err_block_q, blk_error;

  // A region with its overflow bit set reports zero counts, because no object word follows
  assign blk_error = ctl.error || err_q || ev_bad;

  always_ff @(posedge clk)
    if (handover) begin
      blk.l1id <= ev.l1id;
      blk.overflow <= ev.overflow;
      blk.error <= blk_error;
      blk.links_missing <= ev.links_missing;
      if (ev.overflow) begin
        blk.core_tracks <= '0;
        blk.core_clusters <= '0;
        blk.entries <= '0;
      end else begin
        blk.core_tracks <= ev.core_tracks;
        blk.core_clusters <= ev.core_clusters;
        blk.entries <= 10'((11'(ev.core_clusters) + 11'd1) >> 1) + ev.core_tracks;
      end
      blk_parity <= ^{ev.l1id, ev.overflow, blk_error, ev.links_missing} ^
                    (!ev.overflow && ^{ev.core_tracks, ev.core_clusters,
                                       10'((11'(ev.core_clusters) + 11'd1) >> 1) + ev.core_tracks});
    end

  // Check it once at the release. The block has gone by then, so the error is only counted.
  assign err_block = ctl.blk_valid && blk_release && ^{blk, blk_parity};

  always_ff @(posedge clk or posedge rst)
    if (rst) err_block_q <= 1'b0;
    else     err_block_q <= err_block || err_desc;

  // RAM error pulses, scrub reads included
  logic [2:0] stage_read_pipe, shared_read_pipe;
  logic       shared_flags_valid, stage_flags_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_read_pipe <= '0;
      shared_read_pipe <= '0;
    end else begin
      stage_read_pipe <= {stage_read_pipe[1:0], stage_port_re};
      shared_read_pipe <= {shared_read_pipe[1:0], acc_port_re || payload_port_re || scrub_out_read};
    end

  assign stage_flags_valid = stage_read_pipe[2];
  assign shared_flags_valid = shared_read_pipe[2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      ecc_single <= (stage_flags_valid && stage_single) || (shared_flags_valid && d2_single);
      ecc_double <= (stage_flags_valid && stage_double) || (shared_flags_valid && d2_double);
    end

  // Sequencer

  logic       serve_idle, counted, skip, count_step, count_clear, limits;
  logic [9:0] count_next;
  logic [9:0] tracks_rest;

  assign skip = ev.overflow || (ev.clusters == '0 && ev.tracks == '0);
  assign count_next = ctl.count + 10'd1;
  assign limits = ctl.state == ST_START && ctl.count == '0;
  assign serve_idle = ctl.serve_left == '0;

  // Tracks not yet loaded, from the track pointer, which starts at 511 and steps down. It has
  // ten bits, so that it ends at -1 and not at 511 after a bank of 512 tracks.
  assign tracks_rest = ev.tracks - (10'd511 - ctl.track_ptr);

  function automatic logic [4:0] pass_size(input logic [9:0] rest);
    return rest > 10'(P) ? 5'(P) : rest[4:0];
  endfunction

  always_comb begin
    nx = ctl;
    counted = 1'b1;
    count_step = 1'b0;
    count_clear = 1'b0;

    // Bank handover
    if (fill_valid && fill_ready) begin
      nx.pending_valid = 1'b1;
      if (ctl.fill_bank) nx.bank_full[1] = 1'b1;
      else nx.bank_full[0] = 1'b1;
      nx.fill_bank = !ctl.fill_bank;
    end

    // Block release
    if (blk_release) nx.blk_valid = 1'b0;

    // Stream tags and slot loads
    nx.stream_valid = {ctl.stream_valid[RAM_LAT-1:1], 1'b0};
    nx.stream_track = {ctl.stream_track[RAM_LAT-1:1], 1'b0};
    nx.load_valid = arrive_valid && arrive_track;
    if (payload_load) nx.arrive_slot = ctl.arrive_slot + 5'd1;
    nx.cluster_pipe[RAM_LAT+1] = arrive_valid && !arrive_track;
    nx.cluster_pipe[RAM_LAT+2] = ctl.cluster_pipe[RAM_LAT+1];
    nx.cluster_pipe[RAM_LAT+3] = ctl.cluster_pipe[RAM_LAT+2];

    // Compare tags
    nx.compare_valid = {ctl.compare_valid[CMP_STAGES-1:1], 1'b0};

    // Result service
    nx.serve_pipe = {ctl.serve_pipe[SERVE_STAGES-1:1], serve_issue};
    if (!serve_idle) begin
      nx.serve_phase = ctl.serve_phase + 2'd1;
      if (ctl.serve_phase == 2'd3) begin
        nx.serve_left = ctl.serve_left - 5'd1;
        nx.serve_index = ctl.serve_index + 5'd1;
      end
    end
    // Start the track entries behind the cluster pairs
    if (limits) nx.track_addr = 9'(ev.core_clusters[9:1]) + 9'(ev.core_clusters[0]);
    else nx.track_addr = ctl.track_addr + 9'(track_write);

    // Size the next pass. In the first start cycle the track pointer is still at 511, so
    // the tracks not yet loaded are all the tracks of the event.
    if (limits || copy_now) nx.pass_tracks = pass_size(tracks_rest);

    // Event error
    if (err_q) nx.error = 1'b1;

    // Scrub walk: the staging banks, the accumulator, the output buffer, the payload
    if (scrub_issue) begin
      nx.scrub_stage = 3'd1;
      nx.scrub_dirty = 1'b0;
    end else if (ctl.scrub_stage != '0) begin
      nx.scrub_stage = ctl.scrub_stage + 3'd1;
    end
    if (scrub_kind == SK_PAYLOAD && ctl.scrub_stage != '0 && payload_load)
      nx.scrub_dirty = 1'b1;
    if (scrub_result && scrub_kind == SK_STAGE) begin
      nx.scrub_stage = 3'd0;
      nx.scrub_pending = !scrub_clean;
    end
    if (scrub_done || scrub_retry) begin
      nx.scrub_stage = 3'd0;
      nx.scrub_pending = 1'b0;
    end
    nx.scrub_walk = ctl.scrub_walk + 12'(scrub_done);

    case (ctl.state)
      ST_INIT: begin
        counted = 1'b0;
        count_step = 1'b1;
        if (ctl.count == 10'd511) begin
          nx.state = ST_IDLE;
          count_clear = 1'b1;
        end
      end

      ST_IDLE: begin
        counted = 1'b0;
        if (start_event) begin
          nx.state = ST_START;
          nx.pending_valid = 1'b0;
          count_clear = 1'b1;
          nx.error = 1'b0;
          nx.track_ptr = 10'd511;
        end
      end

      // Derive the loop limits of the event in the first start cycle
      ST_START: begin
        count_step = 1'b1;
        nx.arrive_slot = '0;
        if (ctl.count == 10'(START_LAT - 1)) begin
          count_clear = 1'b1;
          if (skip) nx.state = ST_CMPDRAIN;
          else if (ctl.pass_tracks == '0) nx.state = ST_ACCWAIT;
          else nx.state = ST_LOAD;
        end
      end

      ST_LOAD: begin
        nx.stream_valid[1] = 1'b1;
        nx.stream_track[1] = 1'b1;
        nx.track_ptr = ctl.track_ptr - 10'd1;
        count_step = 1'b1;
        if (5'(count_next) == ctl.pass_tracks) begin
          count_clear = 1'b1;
          if (ev.clusters == '0) nx.state = ST_DRAIN;
          else nx.state = ST_STREAM;
        end
      end

      ST_STREAM: begin
        nx.stream_valid[1] = 1'b1;
        count_step = 1'b1;
        if (count_next == ev.clusters) begin
          count_clear = 1'b1;
          nx.state = ST_DRAIN;
        end
      end

      ST_DRAIN: begin
        count_step = 1'b1;
        if (ctl.count == 10'(LINK_LAT - 1)) begin
          count_clear = 1'b1;
          nx.state = ST_COPY;
        end
      end

      // Wait for the service, which the schedule counts, then for the builder, which it does not
      ST_COPY: begin
        counted = !serve_idle || copy_now;
        nx.arrive_slot = '0;
        if (copy_now) begin
          nx.serve_left = ctl.pass_tracks;
          nx.serve_phase = 2'd0;
          nx.serve_index = '0;
          nx.load_half = !ctl.load_half;
          if (tracks_rest == '0) nx.state = ST_ACCWAIT;
          else nx.state = ST_LOAD;
        end
      end

      ST_ACCWAIT: begin
        if (serve_idle) begin
          count_step = 1'b1;
          if (ctl.count == 10'(ACC_LAT - 1)) begin
            count_clear = 1'b1;
            if (ev.core_clusters == '0) nx.state = ST_CMPDRAIN;
            else nx.state = ST_CMP;
          end
        end
      end

      ST_CMP: begin
        counted = comparing;
        if (comparing) begin
          nx.compare_valid[1] = 1'b1;
          count_step = 1'b1;
          if (count_next == ev.core_clusters) begin
            count_clear = 1'b1;
            nx.state = ST_CMPDRAIN;
          end
        end
      end

      ST_CMPDRAIN: begin
        count_step = 1'b1;
        if (ctl.count == 10'(CMP_LAT - 1)) begin
          count_clear = 1'b1;
          nx.state = ST_DONE;
        end
      end

      ST_DONE: begin
        counted = 1'b0;
        if (!ctl.blk_valid) begin
          nx.blk_valid = 1'b1;
          if (ctl.work_bank) nx.bank_full[1] = 1'b0;
          else nx.bank_full[0] = 1'b0;
          nx.work_bank = !ctl.work_bank;
          nx.state = ST_IDLE;
        end
      end

      default: begin
        counted = 1'b0;
        nx.state = ST_IDLE;
      end
    endcase

    // Drop both banks, the event and its block on resync, and hold the accumulator clear at
    // its first word until resync falls. The scrub in flight is dropped with them, so that no
    // write-back lands on a cleared word, and the walk takes the same step again.
    if (resync) begin
      nx.state = ST_INIT;
      count_clear = 1'b1;
      nx.bank_full = '0;
      nx.fill_bank = 1'b0;
      nx.work_bank = 1'b0;
      nx.pending_valid = 1'b0;
      nx.blk_valid = 1'b0;
      nx.stream_valid = '0;
      nx.stream_track = '0;
      nx.cluster_pipe = '0;
      nx.load_valid = 1'b0;
      nx.serve_left = '0;
      nx.serve_pipe = '0;
      nx.compare_valid = '0;
      nx.scrub_stage = '0;
      nx.scrub_dirty = 1'b0;
      nx.scrub_pending = 1'b0;
    end

    // Step the loop counter and the cycle counter through their carry input
    nx.count = count_clear ? '0 : ctl.count + 10'(count_step);
    nx.cycles = start_event ? '0 : ctl.cycles + CYCLE_BITS'(counted);

    nx.copy_go = nx.state == ST_COPY && nx.serve_left == '0 && !nx.blk_valid;
  end

  // Cycle count of the last event, a status value rewritten at every handover
  logic [CYCLE_BITS-1:0] last_cycles;

  always_ff @(posedge clk or posedge rst)
    if (rst)           last_cycles <= '0;
    else if (handover) last_cycles <= ctl.cycles;

  // Outputs
  assign blk_valid = ctl.blk_valid && !resync;
  assign blk_desc = {blk.l1id, REGION, blk.overflow, blk.error, blk.links_missing, 5'd0,
                     blk.core_tracks, blk.core_clusters, blk.entries, blk.error};
  assign engine_cycles = 16'(last_cycles);
  assign busy = ctl.state != ST_IDLE;
  assign dp_error = err_q || err_block_q;

  // Staging fields that the engine never reads, and flags that the error outputs cover
  logic unused;
  assign unused = ^{stage_fixed[63], stage_fixed[46:36], stage_data.quality, stage_data.flag,
                    carry_first.parity,
                    p_aprod[35:32]};

endmodule

// Block RAM of 72-bit codewords, read on port B without an output register unless asked
/* verilator lint_off DECLFILENAME */
module engine_ebr #(
  parameter int DEPTH        = 512,
  parameter bit PORT_B_WRITE = 1'b0,
  parameter bit OUTPUT_REG   = 1'b0,
  parameter int ADDR_WIDTH   = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  a_we,
  input  logic [ADDR_WIDTH-1:0] a_addr,
  input  logic [71:0]           a_wdata,
  input  logic                  b_re,
  input  logic                  b_we,
  input  logic [ADDR_WIDTH-1:0] b_addr,
  input  logic [71:0]           b_wdata,
  output logic [71:0]           b_rdata
);

  if (PORT_B_WRITE ? DEPTH > 1024 : DEPTH > 512) begin : gen_bad_depth
    $error("engine_ebr: DEPTH too large for the tile width");
  end

`ifndef SYNTHESIS
  logic [71:0] mem [DEPTH];
  logic [71:0] b_q;
  int          hook = -1;
  int          collisions;

  initial begin
    collisions = 0;
    for (int word = 0; word < DEPTH; word++) mem[word] = '0;
    hook = tmr_pkg::register_ram($sformatf("%m"), "block", DEPTH, 72);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [71:0] backdoor_read(int word);
    return mem[word];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Apply a registry upset on top of a write to the same word. A read of a row that the
  // other port writes at the same edge is undefined on the device, so it returns the word
  // inverted, which the decoder flags, and is counted.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    int          flip_word, flip_bit;
    logic [71:0] flip_base;

    if (a_we) mem[a_addr] <= a_wdata;
    if (b_we) mem[b_addr] <= b_wdata;
    if (a_we && b_we && a_addr == b_addr) collisions++;

    flip_word = tmr_pkg::ram_flip_word_of(hook);
    flip_bit = tmr_pkg::take_ram_flip(hook);
    if (flip_bit >= 0) begin
      flip_base = (a_we && flip_word == int'(a_addr)) ? a_wdata :
                  (b_we && flip_word == int'(b_addr)) ? b_wdata : mem[flip_word];
      flip_base[flip_bit] = ~flip_base[flip_bit];
      mem[flip_word] <= flip_base;
    end

    if (b_re) begin
      if (a_we && a_addr == b_addr) begin
        b_q <= ~mem[b_addr];
        collisions++;
      end else begin
        b_q <= mem[b_addr];
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  if (OUTPUT_REG) begin : gen_output_reg
    always_ff @(posedge clk) b_rdata <= b_q;
  end else begin : gen_output_direct
    assign b_rdata = b_q;
  end
`else
  localparam int  TILE_WIDTH = PORT_B_WRITE ? 18 : 36;
  localparam int  TILE_SHIFT = PORT_B_WRITE ? 4 : 5;
  localparam int  TILES = 72 / TILE_WIDTH;
  localparam bit  WIDE = !PORT_B_WRITE;
  localparam string READ_REG = OUTPUT_REG ? "OUTREG" : "NOREG";

  logic [13:0] pins_a, pins_b;

  // Put the byte enables on the low address pins, as the 36- and 18-bit modes expect
  assign pins_a = 14'(a_addr) << TILE_SHIFT | (WIDE ? {10'd0, {4{a_we}}} : {12'd0, {2{a_we}}});
  assign pins_b = 14'(b_addr) << TILE_SHIFT | (WIDE ? 14'd0 : {12'd0, {2{b_we}}});

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    logic [17:0] data_a, data_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] out_a, out_b;
    /* verilator lint_on UNUSEDSIGNAL */

    // Split a 36-bit tile over both data buses
    if (WIDE) begin : gen_wide
      assign {data_b, data_a} = a_wdata[36*tile +: 36];
      assign b_rdata[36*tile +: 36] = {out_b, out_a};
    end else begin : gen_narrow
      assign data_a = a_wdata[18*tile +: 18];
      assign data_b = b_wdata[18*tile +: 18];
      assign b_rdata[18*tile +: 18] = out_b;
    end

    DP16KD #(
      .DATA_WIDTH_A(TILE_WIDTH), .DATA_WIDTH_B(TILE_WIDTH),
      .REGMODE_A(WIDE ? READ_REG : "NOREG"), .REGMODE_B(READ_REG),
      .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A(WIDE ? "NORMAL" : "READBEFOREWRITE"), .WRITEMODE_B("NORMAL"),
      .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
    ) u_ebr (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(WIDE ? 1'b1 : a_we), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .CLKB(clk), .CEB(b_re || b_we), .OCEB(1'b1), .WEB(WIDE ? 1'b0 : b_we), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]),
      .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]),
      .DIA10(data_a[10]), .DIA11(data_a[11]), .DIA12(data_a[12]), .DIA13(data_a[13]),
      .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]),
      .ADA0(pins_a[0]), .ADA1(pins_a[1]), .ADA2(pins_a[2]), .ADA3(pins_a[3]),
      .ADA4(pins_a[4]), .ADA5(pins_a[5]), .ADA6(pins_a[6]), .ADA7(pins_a[7]),
      .ADA8(pins_a[8]), .ADA9(pins_a[9]), .ADA10(pins_a[10]), .ADA11(pins_a[11]),
      .ADA12(pins_a[12]), .ADA13(pins_a[13]),
      .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]), .DOA4(out_a[4]),
      .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]), .DOA8(out_a[8]), .DOA9(out_a[9]),
      .DOA10(out_a[10]), .DOA11(out_a[11]), .DOA12(out_a[12]), .DOA13(out_a[13]),
      .DOA14(out_a[14]), .DOA15(out_a[15]), .DOA16(out_a[16]), .DOA17(out_a[17]),
      .DIB0(data_b[0]), .DIB1(data_b[1]), .DIB2(data_b[2]), .DIB3(data_b[3]), .DIB4(data_b[4]),
      .DIB5(data_b[5]), .DIB6(data_b[6]), .DIB7(data_b[7]), .DIB8(data_b[8]), .DIB9(data_b[9]),
      .DIB10(data_b[10]), .DIB11(data_b[11]), .DIB12(data_b[12]), .DIB13(data_b[13]),
      .DIB14(data_b[14]), .DIB15(data_b[15]), .DIB16(data_b[16]), .DIB17(data_b[17]),
      .ADB0(pins_b[0]), .ADB1(pins_b[1]), .ADB2(pins_b[2]), .ADB3(pins_b[3]),
      .ADB4(pins_b[4]), .ADB5(pins_b[5]), .ADB6(pins_b[6]), .ADB7(pins_b[7]),
      .ADB8(pins_b[8]), .ADB9(pins_b[9]), .ADB10(pins_b[10]), .ADB11(pins_b[11]),
      .ADB12(pins_b[12]), .ADB13(pins_b[13]),
      .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]), .DOB4(out_b[4]),
      .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]), .DOB8(out_b[8]), .DOB9(out_b[9]),
      .DOB10(out_b[10]), .DOB11(out_b[11]), .DOB12(out_b[12]), .DOB13(out_b[13]),
      .DOB14(out_b[14]), .DOB15(out_b[15]), .DOB16(out_b[16]), .DOB17(out_b[17]));
  end
`endif

endmodule
/* verilator lint_on DECLFILENAME */

// SECDED decoder of a codeword, data in the low bits
/* verilator lint_off DECLFILENAME */
module engine_decoder #(
  parameter int DATA_WIDTH  = 64,
  parameter bit FIX_CHECK   = 1'b0,
  parameter bit HALF        = 1'b0,
  parameter int CHECK_WIDTH = ecc_pkg::check_width(DATA_WIDTH),
  parameter int OUT_WIDTH   = HALF ? DATA_WIDTH / 2 : DATA_WIDTH
) (
  input  logic [DATA_WIDTH+CHECK_WIDTH-1:0] word,
  input  logic                              half,
  output logic [OUT_WIDTH-1:0]              data,
  output logic [CHECK_WIDTH-1:0]            check,
  output logic                              single_error,
  output logic                              double_error
);

  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);
  localparam int LOW = ecc_pkg::low_width(CHECK_WIDTH);
  localparam int HIGH = CHECK_WIDTH - LOW;
  localparam logic [(1 << ecc_pkg::MAX_CHECK)-1:0] SINGLES =
    ecc_pkg::single_syndromes(DATA_WIDTH, CHECK_WIDTH, COLUMNS);

  if (LOW > 4 || HIGH > 4) begin : gen_bad_width
    $error("engine_decoder: the line decoder takes at most 8 check bits");
  end

  function automatic int column_of(int position);
    return int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK]);
  endfunction

  logic [CHECK_WIDTH-1:0] syndrome;

  ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b1)) u_syndrome (
    .data(word[DATA_WIDTH-1:0]), .check(word[DATA_WIDTH +: CHECK_WIDTH]), .result(syndrome));

  // Decode each syndrome half to one-hot lines. The cells are instantiated, because ABC
  // otherwise folds the lines back into every corrected bit.
  logic [(1 << LOW)-1:0]  low_line;
  logic [(1 << HIGH)-1:0] high_line;
  logic [3:0]             low_pins, high_pins;

  assign low_pins = 4'(syndrome[LOW-1:0]);
  assign high_pins = 4'(syndrome[CHECK_WIDTH-1:LOW]);

  for (genvar value = 0; value < (1 << LOW); value++) begin : gen_low
    localparam logic [15:0] INIT = 16'(1) << value;
`ifdef SYNTHESIS
    LUT4 #(.INIT(INIT)) u_lut (.A(low_pins[0]), .B(low_pins[1]), .C(low_pins[2]),
                               .D(low_pins[3]), .Z(low_line[value]));
`else
    assign low_line[value] = INIT[low_pins];
`endif
  end

  for (genvar value = 0; value < (1 << HIGH); value++) begin : gen_high
    localparam logic [15:0] INIT = 16'(1) << value;
`ifdef SYNTHESIS
    LUT4 #(.INIT(INIT)) u_lut (.A(high_pins[0]), .B(high_pins[1]), .C(high_pins[2]),
                               .D(high_pins[3]), .Z(high_line[value]));
`else
    assign high_line[value] = INIT[high_pins];
`endif
  end

  // Correct a bit as A ^ (B & C) from its own line in each half
  localparam logic [15:0] FIX_INIT = 16'h6A6A;

  function automatic int low_of(int column);
    return column % (1 << LOW);
  endfunction

  function automatic int high_of(int column);
    return column >> LOW;
  endfunction

  logic [DATA_WIDTH-1:0] fixed;

  for (genvar position = 0; position < DATA_WIDTH; position++) begin : gen_fix
    localparam int COLUMN = column_of(position);

`ifdef SYNTHESIS
    LUT4 #(.INIT(FIX_INIT)) u_lut (.A(word[position]), .B(low_line[low_of(COLUMN)]),
                                   .C(high_line[high_of(COLUMN)]), .D(1'b0),
                                   .Z(fixed[position]));
`else
    assign fixed[position] = word[position] ^ (low_line[low_of(COLUMN)] &&
                                               high_line[high_of(COLUMN)]);
`endif
  end

  if (HALF) begin : gen_half
    assign data = half ? fixed[DATA_WIDTH-1:OUT_WIDTH] : fixed[OUT_WIDTH-1:0];
  end else begin : gen_whole
    logic unused_half;

    assign unused_half = half;
    assign data = fixed;
  end

  // Check bits name themselves with a unit syndrome
  if (FIX_CHECK) begin : gen_check
    for (genvar j = 0; j < CHECK_WIDTH; j++) begin : gen_bit
      if (j < LOW) begin : gen_low_bit
        assign check[j] = word[DATA_WIDTH + j] ^ (low_line[1 << j] && high_line[0]);
      end else begin : gen_high_bit
        assign check[j] = word[DATA_WIDTH + j] ^ (low_line[0] && high_line[1 << (j - LOW)]);
      end
    end
  end else begin : gen_no_check
    assign check = word[DATA_WIDTH +: CHECK_WIDTH];
  end

  assign single_error = SINGLES[ecc_pkg::MAX_CHECK'(syndrome)];
  assign double_error = syndrome != '0 && !single_error;

endmodule
/* verilator lint_on DECLFILENAME */

// Unsigned multiplier with its own registers
/* verilator lint_off DECLFILENAME */
module engine_mult #(
  parameter bit REG_INPUTS = 1'b1,
  parameter bit REG_OUTPUT = 1'b1
) (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] p
);

`ifdef SYNTHESIS
  localparam string INPUT_CLK = REG_INPUTS ? "CLK0" : "NONE";
  localparam string OUTPUT_CLK = REG_OUTPUT ? "CLK0" : "NONE";

  // Instantiate the primitive, because synth_ecp5 leaves every register in the fabric
  MULT18X18D #(
    .REG_INPUTA_CLK(INPUT_CLK), .REG_INPUTB_CLK(INPUT_CLK), .REG_OUTPUT_CLK(OUTPUT_CLK),
    .GSR("DISABLED"), .RESETMODE("SYNC")
  ) u_mult (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]),
    .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]),
    .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]),
    .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]),
    .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]),
    .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]),
    .P15(p[15]), .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]), .P20(p[20]),
    .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]),
    .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]),
    .P33(p[33]), .P34(p[34]), .P35(p[35]));
`else
  logic [17:0] a_q, b_q;
  logic [35:0] product;

  if (REG_INPUTS) begin : gen_input_reg
    always_ff @(posedge clk) begin
      a_q <= a;
      b_q <= b;
    end
  end else begin : gen_input_direct
    assign a_q = a;
    assign b_q = b;
  end

  assign product = 36'(a_q) * 36'(b_q);

  if (REG_OUTPUT) begin : gen_output_reg
    always_ff @(posedge clk) p <= product;
  end else begin : gen_output_direct
    assign p = product;
  end
`endif

endmodule
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
// Multiplier primitive, kept by read_slang as a black box with its parameters
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module MULT18X18D #(
  parameter string REG_INPUTA_CLK = "NONE",
  parameter string REG_INPUTB_CLK = "NONE",
  parameter string REG_OUTPUT_CLK = "NONE",
  parameter string GSR = "ENABLED",
  parameter string RESETMODE = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK0, CE0, RST0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
  output logic P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3,
  output logic P2, P1, P0
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`endif

// Majority of three copies, one cell per bit
/* verilator lint_off DECLFILENAME */
module engine_vote #(
  parameter int WIDTH = 1
) (
  input  logic [3*WIDTH-1:0] copies,
  output logic [WIDTH-1:0]   vote
);

  localparam logic [15:0] VOTE_INIT = 16'h00E8;

  for (genvar position = 0; position < WIDTH; position++) begin : gen_bit
    logic [3:0] pins;

    assign pins = {1'b0, copies[2*WIDTH + position], copies[WIDTH + position], copies[position]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(VOTE_INIT)) u_vote (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]),
                                     .Z(vote[position]));
`else
    assign vote[position] = VOTE_INIT[pins];
`endif
  end

endmodule
/* verilator lint_on DECLFILENAME */

// One of 24 words. Synthesis gets the select tree as slice cells, because the LUT mapper
// spends about one LUT4 per input on a wide multiplexer.
/* verilator lint_off DECLFILENAME */
module engine_pick #(
  parameter int WIDTH = 1
) (
  input  logic [4:0]       select,
  input  logic [WIDTH-1:0] words [24],
  output logic [WIDTH-1:0] word
);

`ifdef SYNTHESIS
  for (genvar position = 0; position < WIDTH; position++) begin : gen_bit
    logic [2:0] octet;

    // Take select bits 0 to 2 in each group of eight
    for (genvar group = 0; group < 3; group++) begin : gen_group
      logic [3:0] pairs;
      logic [1:0] quads;

      for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
        LUT4 #(.INIT(16'hCACA)) u_pair (
          .A(words[8*group + 2*pair][position]), .B(words[8*group + 2*pair + 1][position]),
          .C(select[0]), .D(1'b0), .Z(pairs[pair]));
      end

      PFUMX u_low (.ALUT(pairs[1]), .BLUT(pairs[0]), .C0(select[1]), .Z(quads[0]));
      PFUMX u_high (.ALUT(pairs[3]), .BLUT(pairs[2]), .C0(select[1]), .Z(quads[1]));
      L6MUX21 u_octet (.D0(quads[0]), .D1(quads[1]), .SD(select[2]), .Z(octet[group]));
    end

    // Finish between the three groups
    logic lower;

    LUT4 #(.INIT(16'hCACA)) u_lower (
      .A(octet[0]), .B(octet[1]), .C(select[3]), .D(1'b0), .Z(lower));
    LUT4 #(.INIT(16'hCACA)) u_word (
      .A(lower), .B(octet[2]), .C(select[4]), .D(1'b0), .Z(word[position]));
  end
`else
  assign word = select[4] ? words[16 + int'(select[2:0])] : words[int'(select[3:0])];
`endif

endmodule
/* verilator lint_on DECLFILENAME */
