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
  input  engine_config_t       cfg_copies [3],

  // staging fill from the region router
  input  logic                 wr_en,
  input  logic [8:0]           wr_addr,
  input  logic [63:0]          wr_data,
  input  logic                 wr_parity,
  output logic                 bank_free,
  input  logic                 fill_valid,
  input  staging_desc_t        fill_desc,
  output logic                 fill_ready,

  // calibration table port
  output logic                 cal_req,
  output logic [10:0]          cal_addr,
  input  logic [31:0]          cal_entry,
  input  logic [1:0]           cal_parity,
  input  logic                 cal_error,

  // fragment builder
  output logic                 blk_valid,
  output block_desc_t          blk_desc,
  input  logic [8:0]           blk_raddr,
  input  logic                 blk_re,
  output logic                 blk_rvalid,
  output logic [63:0]          blk_rdata,
  output logic                 blk_rsingle,
  output logic                 blk_rdouble,
  input  logic                 blk_release,

  // status
  output logic [15:0]          engine_cycles,
  output logic                 busy,
  output logic                 dp_error,
  output logic                 ecc_single,
  output logic                 ecc_double
);

  localparam int P = TRACK_SLOTS;
  localparam int STAGE_BITS = 52;
  localparam int MULT_SLOTS = 12;
  localparam int SERVE_STAGES = CAL_LAT + 6;
  localparam int SERVE_CAL = CAL_LAT + 2;
  localparam int SERVE_READ = SERVE_CAL + 3 - RAM_LAT;
  localparam int CMP_WRITE = RAM_LAT + 7;

  typedef enum logic [3:0] {
    ST_INIT, ST_IDLE, ST_START, ST_LOAD, ST_STREAM, ST_DRAIN, ST_COPY,
    ST_ACCWAIT, ST_CMP, ST_CMPDRAIN, ST_DONE
  } state_t;

  // Variable fields of the block descriptor
  typedef struct packed {
    logic [23:0] l1id;
    logic        overflow;
    logic        error;
    logic [1:0]  links_missing;
    logic [9:0]  core_tracks;
    logic [9:0]  core_clusters;
    logic [9:0]  entries;
  } block_t;

  typedef struct packed {
    state_t                         state;
    logic [9:0]                     count;
    logic [1:0]                     bank_full;
    logic                           fill_bank;
    logic                           work_bank;
    logic                           pending_valid;
    logic [8:0]                     track_ptr;
    logic [9:0]                     tracks_rest;
    logic [4:0]                     pass_tracks;
    logic                           load_half;
    logic [4:0]                     copy_index;
    logic [4:0]                     copy_left;
    logic [4:0]                     serve_left;
    logic [1:0]                     serve_phase;
    logic [4:0]                     serve_index;
    logic [SERVE_STAGES:1]          serve_pipe;
    logic                           bypass_ok;
    logic [8:0]                     track_addr;
    logic [9:0]                     write_count;
    logic [8:0]                     clear_addr;
    logic [RAM_LAT:1]               stream_valid;
    logic [RAM_LAT:1]               stream_track;
    logic [4:0]                     arrive_slot;
    logic                           load_valid;
    logic                           reading;
    logic                           loading;
    logic                           comparing;
    logic                           copy_go;
    logic [RAM_LAT+3:RAM_LAT+1]     cluster_pipe;
    logic [CMP_WRITE:1]             compare_valid;
    logic [CYCLE_BITS-1:0]          cycles;
    logic                           error;
    logic                           blk_valid;
    logic [CYCLE_BITS-1:0]          last_cycles;
    logic [9:0]                     scrub_stage;
    logic [8:0]                     scrub_acc;
    logic [8:0]                     scrub_out;
  } control_t;

  // Link fields held in a slot
  typedef struct packed {
    logic [9:0] eta;
    logic [9:0] phi;
    logic       linkable;
    logic       parity;
  } link_t;

  typedef struct packed {
    logic        found;
    logic [10:0] key;
    logic [8:0]  addr;
    logic        core;
  } result_t;

  // Best candidate of a slot. The cut is applied when the slot is copied, because the
  // smallest distance passes the cut exactly when some candidate does.
  typedef struct packed {
    logic [8:0]  dr2;
    logic [10:0] key;
    logic [8:0]  addr;
    logic        core;
    logic        parity;
  } best_t;

  // Track fields that only the queue service needs
  typedef struct packed {
    logic [15:0] pt;
    logic [10:0] key;
    logic [2:0]  quality;
    logic        charge;
    logic        core;
    logic [9:0]  eta;
    logic [9:0]  phi;
  } payload_t;

  // Vote the configuration at its use, because the register bank keeps the three copies
  engine_config_t cfg;

  assign cfg = (cfg_copies[0] & cfg_copies[1]) | (cfg_copies[0] & cfg_copies[2]) |
               (cfg_copies[1] & cfg_copies[2]);

  logic [8:0] dr2_limit;
  logic [1:0] res_cal_a, res_cal_b, res_cal_k2;

  assign dr2_limit = (cfg.dr2_max > 9'd256) ? 9'd256 : cfg.dr2_max;
  assign res_cal_a = mod3(64'(cfg.cal_a));
  assign res_cal_b = mod3(64'(cfg.cal_b));
  assign res_cal_k2 = mod3(64'(cfg.cal_k2));

  // Control state
  control_t ctl, nx;

  tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE('0)) u_ctl (
    .clk, .rst(rst_tmr), .en(1'b1), .d(nx), .q(ctl),
    .q_copies(), .mismatch());

  // Descriptors, held with parity because an upset in them spoils only their own event.
  // A failed staging write check inverts the parity of the descriptor of its own bank.
  staging_desc_t pending, ev;
  logic          pending_parity, ev_parity, ev_bad, start_event, fill_bad;

  assign start_event = ctl.state == ST_IDLE && ctl.pending_valid;

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      pending <= fill_desc;
      pending_parity <= ^fill_desc ^ fill_bad;
    end
    if (start_event) begin
      ev <= pending;
      ev_parity <= pending_parity;
    end
  end

  assign ev_bad = ^{ev, ev_parity};

  // RAM ports
  logic        stage_re;
  logic [8:0]  stage_raddr;
  logic [STAGE_BITS-1:0] stage_data;
  logic        stage_rsingle, stage_double, stage_rvalid;
  logic        stage_err_single, stage_err_double, stage_scrub_ack;

  logic        acc_re, acc_we;
  logic [8:0]  acc_raddr, acc_waddr;
  logic [63:0] acc_rdata, acc_wdata;
  logic        acc_rsingle, acc_rdouble, acc_rvalid;
  logic        acc_err_single, acc_err_double, acc_scrub_ack;

  logic        out_we;
  logic [8:0]  out_waddr;
  logic [63:0] out_wdata;
  logic        out_err_single, out_err_double, out_scrub_ack;

  logic        payload_we, payload_re;
  logic [5:0]  payload_waddr, payload_raddr;
  payload_t    payload_wdata, sp;
  logic        payload_rsingle, payload_rdouble, payload_rvalid;
  logic        payload_err_single, payload_err_double;

  logic        queue_we, queue_re;
  logic [4:0]  queue_waddr, queue_raddr;
  result_t     queue_wdata, sr;
  logic        queue_rsingle, queue_rdouble, queue_rvalid;
  logic        queue_err_single, queue_err_double;

  // Register the router's writes ahead of the RAM scrub logic. Store only the fields
  // that the engine reads, leaving out the track type, the zero bit and phi at the vertex.
  logic        stage_we;
  logic [9:0]  stage_waddr;
  logic [STAGE_BITS-1:0] stage_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_we <= 1'b0;
    else     stage_we <= wr_en && bank_free;

  logic        stage_parity, stage_bad, fill_error;

  always_ff @(posedge clk) begin
    stage_waddr <= {ctl.fill_bank, wr_addr};
    stage_wdata <= {wr_data[62:47], wr_data[35:0]};
    stage_parity <= wr_parity;
  end

  // Check the write register against the router's parity in every cycle, so that a lost or
  // stray enable is caught as well as a wrong address or word. Keep the result until the
  // bank is handed over, because the engine is still working on the other bank.
  assign stage_bad = ^{stage_we, stage_waddr[8:0], stage_wdata, stage_parity};
  assign fill_bad = fill_error || stage_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst)                            fill_error <= 1'b0;
    else if (fill_valid && fill_ready)  fill_error <= 1'b0;
    else if (stage_bad)                 fill_error <= 1'b1;

  // Both staging banks share one array, so that one decoder serves them
  ecc_ram #(.DEPTH(2*STAGING_DEPTH), .DATA_WIDTH(STAGE_BITS), .READ_LATENCY(RAM_LAT), .SCRUB(1'b1),
           .SCRUB_STEP(1'b1)) u_stage (
    .wclk(clk), .we(stage_we), .waddr(stage_waddr), .wdata(stage_wdata),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(stage_re), .raddr({ctl.work_bank, stage_raddr}),
    .rvalid(stage_rvalid), .rdata(stage_data), .rsingle(stage_rsingle), .rdouble(stage_double),
    .scrub_req(1'b1), .scrub_addr(ctl.scrub_stage), .scrub_ack(stage_scrub_ack),
    .err_single(stage_err_single), .err_double(stage_err_double));

  ecc_ram #(.DEPTH(512), .DATA_WIDTH(64), .READ_LATENCY(RAM_LAT), .SCRUB(1'b1),
           .SCRUB_STEP(1'b1)) u_acc (
    .wclk(clk), .we(acc_we), .waddr(acc_waddr), .wdata(acc_wdata),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(acc_re), .raddr(acc_raddr), .rvalid(acc_rvalid),
    .rdata(acc_rdata), .rsingle(acc_rsingle), .rdouble(acc_rdouble),
    .scrub_req(1'b1), .scrub_addr(ctl.scrub_acc), .scrub_ack(acc_scrub_ack),
    .err_single(acc_err_single), .err_double(acc_err_double));

  ecc_ram #(.DEPTH(OUTBUF_DEPTH), .DATA_WIDTH(64), .READ_LATENCY(RAM_LAT), .SCRUB(1'b1),
           .SCRUB_STEP(1'b1)) u_out (
    .wclk(clk), .we(out_we), .waddr(out_waddr), .wdata(out_wdata),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(blk_re), .raddr(blk_raddr), .rvalid(blk_rvalid),
    .rdata(blk_rdata), .rsingle(blk_rsingle), .rdouble(blk_rdouble),
    .scrub_req(1'b1), .scrub_addr(ctl.scrub_out), .scrub_ack(out_scrub_ack),
    .err_single(out_err_single), .err_double(out_err_double));

  // Payload of both passes in flight, addressed by slot and pass half. Every word is
  // written at load before it is read, so it needs no scrub. The array is a block RAM,
  // which needs the decoder a cycle behind its output, so the payload is read two cycles
  // ahead of the result.
  ecc_ram #(.DEPTH(2*P), .DATA_WIDTH($bits(payload_t)), .STYLE("block"),
            .READ_LATENCY(RAM_LAT)) u_payload (
    .wclk(clk), .we(payload_we), .waddr(payload_waddr), .wdata(payload_wdata),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(payload_re), .raddr(payload_raddr),
    .rvalid(payload_rvalid), .rdata(sp), .rsingle(payload_rsingle), .rdouble(payload_rdouble),
    .scrub_req(1'b0), .scrub_addr('0), .scrub_ack(),
    .err_single(payload_err_single), .err_double(payload_err_double));

  ecc_ram #(.DEPTH(P), .DATA_WIDTH($bits(result_t)), .STYLE("distributed"),
            .READ_LATENCY(1)) u_queue (
    .wclk(clk), .we(queue_we), .waddr(queue_waddr), .wdata(queue_wdata),
    .rclk(clk), .rrst_tmr(rst_tmr), .re(queue_re), .raddr(queue_raddr),
    .rvalid(queue_rvalid), .rdata(sr), .rsingle(queue_rsingle), .rdouble(queue_rdouble),
    .scrub_req(1'b0), .scrub_addr('0), .scrub_ack(),
    .err_single(queue_err_single), .err_double(queue_err_double));

  assign ecc_single = stage_err_single || acc_err_single || out_err_single ||
                      payload_err_single || queue_err_single;
  assign ecc_double = stage_err_double || acc_err_double || out_err_double ||
                      payload_err_double || queue_err_double;

  // Router handshake
  // Refuse the router while in reset, so that no bank or descriptor is lost
  assign bank_free = !rst && (ctl.fill_bank ? !ctl.bank_full[1] : !ctl.bank_full[0]);
  assign fill_ready = bank_free && !ctl.pending_valid;

  logic err_stream, err_serve, err_slots, err_copy;

  // Link passes

  logic arrive_valid, arrive_track;
  assign arrive_valid = ctl.stream_valid[RAM_LAT];
  assign arrive_track = ctl.stream_track[RAM_LAT];

  // Split the staging word
  logic [9:0]  word_eta, word_phi;
  logic [15:0] word_energy;
  logic [10:0] word_key;
  logic [2:0]  word_quality;
  logic        word_flag, word_core;

  assign word_eta = stage_data[19:10];
  assign word_phi = stage_data[9:0];
  assign word_energy = stage_data[35:20];
  assign word_flag = stage_data[36];
  assign word_quality = stage_data[39:37];
  assign word_key = stage_data[50:40];
  assign word_core = stage_data[51];

  // Write the arriving track's payload into the half of this pass
  assign payload_we = arrive_valid && arrive_track;
  assign payload_waddr = {ctl.arrive_slot, ctl.load_half};
  assign payload_wdata = {word_energy, word_key, word_quality, word_flag, word_core, word_eta,
                          word_phi};

  // Register the link fields once before they fan out to the slots
  link_t track_bc;
  logic  word_linkable;

  assign word_linkable = word_energy >= cfg.pt_link;

  always_ff @(posedge clk)
    track_bc <= {word_eta, word_phi, word_linkable, ^{word_eta, word_phi, word_linkable}};

  // Carry the cluster address beside the read, with its parity taken from the counter
  logic [8:0] issue_addr [1:RAM_LAT];
  logic       issue_p_addr [1:RAM_LAT];

  always_ff @(posedge clk) begin
    issue_addr[1] <= ctl.count[8:0];
    issue_p_addr[1] <= ^ctl.count[8:0];
    for (int stage = 2; stage <= RAM_LAT; stage++) begin
      issue_addr[stage] <= issue_addr[stage-1];
      issue_p_addr[stage] <= issue_p_addr[stage-1];
    end
  end

  // Broadcast registers and the cluster fields that follow the slot stages
  logic [10:0] bc_eta, bc2_eta;
  logic [9:0]  bc_phi, bc2_phi;
  logic        bc2_p_link;
  logic [10:0] word_eta_offset;
  logic [9:0]  word_phi_offset;
  logic [10:0] bc_key, sa_key, sb_key;
  logic [8:0]  bc_addr, sa_addr, sb_addr;
  logic        bc_core, sa_core, sb_core;
  logic        bc_p_link, bc_p_tag, sa_p_tag, sb_p_tag;

  // Offset the cluster by the window half-width, so that each slot finds its window as
  // a difference between 0 and 32
  assign word_eta_offset = {word_eta[9], word_eta} + 11'(DR_WINDOW);
  assign word_phi_offset = word_phi + 10'(DR_WINDOW);

  always_ff @(posedge clk) begin
    bc_eta <= word_eta_offset;
    bc_phi <= word_phi_offset;
    bc_key <= word_key;
    bc_core <= word_core;
    bc_addr <= issue_addr[RAM_LAT];
    bc_p_link <= ^{word_eta_offset, word_phi_offset};
    bc_p_tag <= ^{word_key, word_core} ^ issue_p_addr[RAM_LAT];
    bc2_eta <= bc_eta;
    bc2_phi <= bc_phi;
    bc2_p_link <= bc_p_link;
    sa_key <= bc_key;
    sa_core <= bc_core;
    sa_addr <= bc_addr;
    sa_p_tag <= bc_p_tag;
    sb_key <= sa_key;
    sb_core <= sa_core;
    sb_addr <= sa_addr;
    sb_p_tag <= sa_p_tag;
  end

  logic sb_valid;
  assign sb_valid = ctl.cluster_pipe[RAM_LAT+3];

  assign err_stream = (arrive_valid && stage_double) ||
                      (ctl.cluster_pipe[RAM_LAT+1] && (^{bc_eta, bc_phi} != bc_p_link)) ||
                      (ctl.cluster_pipe[RAM_LAT+2] && (^{bc2_eta, bc2_phi} != bc2_p_link));

  // Slots
  best_t        slot_best [32], slot_after [32];
  logic [P-1:0] slot_bad;
  logic [3:0]   sb_link;

  // Break ties on the link number alone. Inside one link the stream order is the key
  // order, because core clusters sit at key-fixed addresses and each link's overlap
  // clusters are staged in frame order.
  assign sb_link = sb_key[10:7];

  // Load the slot behind the arrival counter, which steps on with every arriving track
  logic [4:0] load_index;

  assign load_index = ctl.arrive_slot - 5'd1;

  for (genvar slot = 0; slot < P; slot++) begin : gen_slot
    link_t       track;
    logic [8:0]  best_dr2;
    logic [21:0] best_tag;
    logic        a_window;
    logic        load;

    assign load = ctl.load_valid && load_index == 5'(slot);

    // Reset the link fields so that their parity starts consistent
    always_ff @(posedge clk or posedge rst)
      if (rst)       track <= '0;
      else if (load) track <= track_bc;

    assign slot_bad[slot] = ^track;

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
                  dphi[9:6] == '0 && (!dphi[5] || dphi[4:0] == '0);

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

    // Keep the smallest (dR2, link)
    logic better;

    assign better = m_window && track.linkable && {dr2, sb_link} < {1'b0, best_dr2, best_tag[21:18]};

    // Start the distance above every cut on load. Its key, address and parity stay as
    // they were, which keeps the parity consistent.
    always_ff @(posedge clk)
      if (load) best_dr2 <= '1;
      else if (sb_valid && better) best_dr2 <= dr2[8:0];

    always_ff @(posedge clk or posedge rst)
      if (rst) best_tag <= '0;
      else if (sb_valid && better) best_tag <= {sb_key, sb_addr, sb_core, sb_p_tag};

    assign slot_best[slot] = {best_dr2, best_tag};
  end

  for (genvar slot = P; slot < 32; slot++) begin : gen_no_slot
    assign slot_best[slot] = '0;
  end

  for (genvar slot = 0; slot < 31; slot++) begin : gen_after
    assign slot_after[slot] = slot_best[slot + 1];
  end

  assign slot_after[31] = '0;

  assign err_slots = |slot_bad;

  // Copy the results into the queue one slot per cycle from the copy cycle on, so that
  // slot k is copied before the next pass reloads it and before the service reads entry k.
  // Slot 0 is written directly in the copy cycle, because the service reads it in the next
  // cycle. Every later slot is selected a cycle ahead into a register, to keep the slot
  // multiplexer out of the RAM's write path.
  logic  copy_now, copying;
  logic [21:0] copy_next;
  logic [8:0]  unused_copy_dr2;
  best_t       copy_word;

  logic  copy_next_found, copy_found;
  best_t copy_pick;

  // Apply the cut ahead of the copy multiplexer, to keep it off the path into the queue
  assign copy_pick = slot_after[ctl.copy_index];

  always_ff @(posedge clk) begin
    copy_next <= copy_pick[21:0];
    copy_next_found <= copy_pick.dr2 <= dr2_limit;
  end

  best_t first_best;

  assign first_best = slot_best[0];
  assign copy_found = copy_now ? first_best.dr2 <= dr2_limit : copy_next_found;

  assign copying = copy_now || ctl.copy_left != '0;
  assign copy_word = copy_now ? first_best : {9'd0, copy_next};
  assign unused_copy_dr2 = copy_word.dr2;
  assign queue_we = copying;
  assign queue_waddr = ctl.copy_index;
  assign queue_wdata = {copy_found, copy_word.key, copy_word.addr, copy_word.core};
  assign err_copy = copying && ^{copy_word.key, copy_word.addr, copy_word.core, copy_word.parity};

  // Queue service

  logic serve_issue;
  assign serve_issue = ctl.serve_left != '0 && ctl.serve_phase == 2'd0;

  // Read the result in the issue cycle and fetch the payload two cycles earlier, so both
  // arrive together in the cycle after the issue. The payload of slot 0 is read in the
  // cycle before the copy, which the next state already shows.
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
    assert (copy_ahead == nx.copy_go) else $error("copy_ahead differs from the next state");
`endif
  assign queue_re = serve_issue;
  assign queue_raddr = ctl.serve_index;
  assign payload_re = copy_ahead || (ctl.serve_phase == 2'd2 && ctl.serve_left > 5'd1);
  assign payload_raddr = copy_ahead ? {5'd0, ctl.load_half} :
                                      {ctl.serve_index + 5'd1, !ctl.load_half};

  logic se_valid, se_acc;
  assign se_valid = ctl.serve_pipe[1];
  assign se_acc = sr.found && sr.core;

  // Request the table entry
  always_ff @(posedge clk or posedge rst)
    if (rst) cal_req <= 1'b0;
    else     cal_req <= se_valid && se_acc;

  always_ff @(posedge clk) cal_addr <= cal_index(sp.pt, sp.eta);

  // Carry pT and the accumulator address to the multipliers, with parity
  typedef struct packed {
    logic [15:0] pt;
    logic        p_pt;
    logic        acc;
    logic [8:0]  addr;
    logic        p_addr;
  } carry_t;

  carry_t carry_in, carry_first, carry_second, carry_third;
  /* verilator lint_off UNUSEDSIGNAL */
  carry_t tap_cal, tap_read, tap_operand, tap_product, tap_acc, tap_write;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    carry_in.pt = sp.pt;
    carry_in.p_pt = ^sp.pt;
    carry_in.acc = se_acc;
    carry_in.addr = sr.addr;
    carry_in.p_addr = ^{se_acc, sr.addr};
  end

  // Step each entry through three registers instead of a shift line. Entries are issued at
  // least ACC_II cycles apart, so each register holds its entry for four cycles (pipe stages
  // 2 to 5, 6 to 9 and 10 to 13).
  always_ff @(posedge clk) begin
    if (se_valid) carry_first <= carry_in;
    if (ctl.serve_pipe[1 + ACC_II]) carry_second <= carry_first;
    if (ctl.serve_pipe[1 + 2*ACC_II]) carry_third <= carry_second;
  end

  assign tap_cal = carry_second;
  assign tap_read = carry_second;
  assign tap_operand = carry_second;
  assign tap_product = carry_third;
  assign tap_acc = carry_third;
  assign tap_write = carry_third;

  // Products r*pT and s*pT. Keep the operands in fabric registers under parity, not in the
  // multipliers' input registers, because the product residue misses an upset of one operand
  // whenever the other is a multiple of 3.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_e, p_s;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  r_m_r, r_m_s, r_m_pt, x_e, x_s;
  logic [15:0] op_r, op_s, op_pt;
  logic        op_p_r, op_p_s, op_p_pt, op_error, operand_bad;

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_e (.clk, .a({2'd0, op_r}), .b({2'd0, op_pt}), .p(p_e));
  engine_mult #(.REG_INPUTS(1'b0)) u_mult_s (.clk, .a({2'd0, op_s}), .b({2'd0, op_pt}), .p(p_s));

  assign operand_bad = op_error || ^op_r != op_p_r || ^op_s != op_p_s || ^op_pt != op_p_pt;

  always_ff @(posedge clk) begin
    op_r <= cal_entry[31:16];
    op_s <= cal_entry[15:0];
    op_pt <= tap_cal.pt;
    op_p_r <= cal_parity[1];
    op_p_s <= cal_parity[0];
    op_p_pt <= tap_cal.p_pt;
    op_error <= cal_error;
    r_m_r <= mod3(64'(cal_entry[31:16]));
    r_m_s <= mod3(64'(cal_entry[15:0]));
    r_m_pt <= mod3(64'(tap_cal.pt));
    x_e <= mod3_mul(r_m_r, r_m_pt);
    x_s <= mod3_mul(r_m_s, r_m_pt);
  end

  // Expected energy and sigma squared. Take the residue of E_exp from that of the product,
  // because 2^12 is 1 modulo 3.
  logic [19:0] e_exp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_sigma2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sigma2;
  logic [1:0]  r_e, x_sigma2, r_p_e, r_p_s;

  assign r_p_e = mod3(64'(p_e[31:0]));
  assign r_p_s = mod3(64'(p_s[31:0]));

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_sigma2 (
    .clk, .a({2'd0, p_s[31:16]}), .b({2'd0, p_s[31:16]}), .p(p_sigma2));

  assign sigma2 = p_sigma2[31:0];

  always_ff @(posedge clk) begin
    e_exp <= p_e[31:12];
    r_e <= mod3_sub(r_p_e, mod3(64'(p_e[11:0])));
    x_sigma2 <= mod3_mul(mod3(64'(p_s[31:16])), mod3(64'(p_s[31:16])));
  end

  // Accumulate with a bypass from the last written word
  logic [7:0]  sum_count;
  logic [23:0] sum_energy;
  logic [31:0] sum_sigma2;
  logic [8:0]  sum_addr;
  logic        sum_p_addr;
  logic [1:0]  x_count, x_energy, x_sigma2_sum;
  logic        sat_count, sat_energy, sat_sigma2;

  logic        acc_stage, bypass;
  logic [63:0] acc_old;
  logic [8:0]  acc_cnt_next;
  logic [24:0] acc_energy_next;
  logic [32:0] acc_sigma2_next;

  assign acc_stage = ctl.serve_pipe[SERVE_CAL+3];
  // Decide the bypass a cycle ahead, because the sum address is steady until the add
  always_ff @(posedge clk or posedge rst)
    if (rst) bypass <= 1'b0;
    else     bypass <= ctl.bypass_ok && sum_addr == tap_product.addr;

  // Take each residue of the accumulator word and of the sums once. The compare stage
  // shares the accumulator ones.
  logic [1:0] r_acc_count, r_acc_energy, r_acc_sigma2, r_sum_count, r_sum_energy, r_sum_sigma2;

  assign r_acc_count = mod3(64'(acc_rdata[63:56]));
  assign r_acc_energy = mod3(64'(acc_rdata[55:32]));
  assign r_acc_sigma2 = mod3(64'(acc_rdata[31:0]));
  assign r_sum_count = mod3(64'(sum_count));
  assign r_sum_energy = mod3(64'(sum_energy));
  assign r_sum_sigma2 = mod3(64'(sum_sigma2));

  assign acc_old = bypass ? {sum_count, sum_energy, sum_sigma2} : acc_rdata;
  assign acc_cnt_next = {1'b0, acc_old[63:56]} + 9'd1;
  assign acc_energy_next = {1'b0, acc_old[55:32]} + {5'd0, e_exp};
  assign acc_sigma2_next = {1'b0, acc_old[31:0]} + {1'b0, sigma2};

  always_ff @(posedge clk)
    if (acc_stage && tap_acc.acc) begin
      sum_count <= acc_cnt_next[8] ? 8'hFF : acc_cnt_next[7:0];
      sum_energy <= acc_energy_next[24] ? 24'hFF_FFFF : acc_energy_next[23:0];
      sum_sigma2 <= acc_sigma2_next[32] ? 32'hFFFF_FFFF : acc_sigma2_next[31:0];
      sat_count <= acc_cnt_next[8];
      sat_energy <= acc_energy_next[24];
      sat_sigma2 <= acc_sigma2_next[32];
      x_count <= mod3_add(bypass ? r_sum_count : r_acc_count, 2'd1);
      x_energy <= mod3_add(bypass ? r_sum_energy : r_acc_energy, r_e);
      x_sigma2_sum <= mod3_add(bypass ? r_sum_sigma2 : r_acc_sigma2, x_sigma2);
      sum_addr <= tap_acc.addr;
      sum_p_addr <= tap_acc.p_addr;
    end

  logic write_stage;
  assign write_stage = ctl.serve_pipe[SERVE_CAL+4];

  // Serve checks, each taken in the stage that holds the word
  logic serve_bad_operand, serve_bad_product, serve_bad_sum;

  assign serve_bad_operand = ctl.serve_pipe[SERVE_CAL+1] && tap_operand.acc && operand_bad;

  assign serve_bad_product =
      (ctl.serve_pipe[SERVE_CAL+2] && tap_product.acc &&
       (r_p_e != x_e || r_p_s != x_s)) ||
      (acc_stage && tap_acc.acc &&
       (mod3(64'(sigma2)) != x_sigma2 || (!bypass && acc_rdouble) ||
        ^{tap_acc.acc, tap_acc.addr} != tap_acc.p_addr));

  assign serve_bad_sum =
      write_stage && tap_write.acc &&
      ((!sat_count && r_sum_count != x_count) ||
       (!sat_energy && r_sum_energy != x_energy) ||
       (!sat_sigma2 && r_sum_sigma2 != x_sigma2_sum) ||
       ^{1'b1, sum_addr} != sum_p_addr);

  assign err_serve = se_valid && (payload_rdouble || queue_rdouble);

  // Compare and emit

  logic cmp_arrive;
  assign cmp_arrive = ctl.compare_valid[RAM_LAT];

  // Register the decoded words
  logic [15:0] c1_energy;
  logic [10:0] c1_key;
  logic [2:0]  c1_count;
  logic [23:0] c1_sum_energy;
  logic [31:0] c1_sum_sigma2;
  logic [1:0]  c1_r_energy, c1_r_sum_energy, c1_r_sum_sigma2;
  logic        c1_p_tag;

  // Saturate the count to its 3-bit field here, so that the stages behind carry 3 bits
  logic [2:0] count_sat;

  assign count_sat = (acc_rdata[63:56] > 8'd7) ? 3'd7 : acc_rdata[58:56];

  always_ff @(posedge clk) begin
    c1_energy <= word_energy;
    c1_key <= word_key;
    c1_count <= count_sat;
    c1_sum_energy <= acc_rdata[55:32];
    c1_sum_sigma2 <= acc_rdata[31:0];
    c1_r_energy <= mod3(64'(word_energy));
    c1_r_sum_energy <= r_acc_energy;
    c1_r_sum_sigma2 <= r_acc_sigma2;
    c1_p_tag <= ^{word_key, count_sat};
  end

  // Form excess and CAL_B + sum
  logic [24:0] c2_excess;
  logic [32:0] c2_bpart;
  logic [10:0] c2_key;
  logic [2:0]  c2_count;
  logic [1:0]  c2_r_excess, c2_r_bpart, c2_r_energy;
  logic        c2_p_tag;
  logic [15:0] c2_energy;
  logic        c2_p_energy;

  always_ff @(posedge clk) begin
    c2_excess <= {9'd0, c1_energy} - {1'b0, c1_sum_energy};
    c2_bpart <= {9'd0, cfg.cal_b} + {1'b0, c1_sum_sigma2};
    c2_energy <= c1_energy;
    c2_p_energy <= ^c1_energy;
    c2_key <= c1_key;
    c2_count <= c1_count;
    c2_r_excess <= mod3_sub(c1_r_energy, c1_r_sum_energy);
    c2_r_bpart <= mod3_add(res_cal_b, c1_r_sum_sigma2);
    c2_r_energy <= c1_r_energy;
    c2_p_tag <= c1_p_tag;
  end

  // Multiply a*E, with E_c in a fabric register under parity for the same reason as r and s
  logic        c2_positive;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_aprod;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] c3_aprod;
  logic [32:0] c3_bpart;
  logic [16:0] c2_excess_sat, c3_excess;
  logic        c3_positive;
  logic [10:0] c3_key;
  logic [2:0]  c3_count;
  logic [1:0]  c3_x_aprod, c3_r_bpart, c3_r_excess;
  logic        c3_p_tag;

  assign c2_positive = !c2_excess[24] && c2_excess != '0;

  // Saturate the excess once its residue is taken, and carry it under the tag parity
  always_comb begin
    if (!c2_excess[24] && c2_excess[23:16] != '0) c2_excess_sat = 17'h0FFFF;
    else if (c2_excess[24] && c2_excess[23:16] != '1) c2_excess_sat = 17'h10000;
    else c2_excess_sat = c2_excess[16:0];
  end

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_aprod (
    .clk, .a({2'd0, cfg.cal_a}), .b({2'd0, c2_energy}), .p(p_aprod));

  assign c3_aprod = p_aprod[31:0];

  always_ff @(posedge clk) begin
    c3_bpart <= c2_bpart;
    c3_excess <= c2_excess_sat;
    c3_positive <= c2_positive;
    c3_key <= c2_key;
    c3_count <= c2_count;
    c3_x_aprod <= mod3_mul(res_cal_a, c2_r_energy);
    c3_r_bpart <= c2_r_bpart;
    c3_r_excess <= c2_r_excess;
    c3_p_tag <= c2_p_tag ^ ^c2_excess_sat;
  end

  // Add the variance, saturated to 32 bits
  logic [33:0] c3_vsum;
  logic [31:0] c4_variance;
  logic        c4_saturated, c4_positive;
  logic [16:0] c4_excess;
  logic [10:0] c4_key;
  logic [2:0]  c4_count;
  logic [1:0]  c4_x_variance, c4_r_excess;
  logic        c4_p_tag;

  assign c3_vsum = {6'd0, c3_aprod[31:4]} + {1'b0, c3_bpart};

  // Share the product residue with its check, because 2^4 is 1 modulo 3
  logic [1:0] r_aprod;
  assign r_aprod = mod3(64'(c3_aprod));

  always_ff @(posedge clk) begin
    c4_variance <= (c3_vsum[33:32] != '0) ? 32'hFFFF_FFFF : c3_vsum[31:0];
    c4_saturated <= c3_vsum[33:32] != '0;
    c4_x_variance <= mod3_add(mod3_sub(r_aprod, mod3(64'(c3_aprod[3:0]))), c3_r_bpart);
    c4_positive <= c3_positive;
    c4_excess <= c3_excess;
    c4_key <= c3_key;
    c4_count <= c3_count;
    c4_r_excess <= c3_r_excess;
    c4_p_tag <= c3_p_tag;
  end

  // Multiply k2 by each variance half
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_low, p_high, p_square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] c5_low, c5_high;
  logic        c5_positive;
  logic [16:0] c5_excess;
  logic [10:0] c5_key;
  logic [2:0]  c5_count;
  logic [1:0]  c5_x_low, c5_x_high, c5_r_excess;
  logic        c5_p_tag;

  // Take the upper half's residue from the whole variance, because 2^16 is 1 modulo 3
  logic [1:0] r_variance, r_variance_low;
  assign r_variance = mod3(64'(c4_variance));
  assign r_variance_low = mod3(64'(c4_variance[15:0]));

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_low (
    .clk, .a({2'd0, cfg.cal_k2}), .b({2'd0, c4_variance[15:0]}), .p(p_low));
  engine_mult #(.REG_INPUTS(1'b0)) u_mult_high (
    .clk, .a({2'd0, cfg.cal_k2}), .b({2'd0, c4_variance[31:16]}), .p(p_high));

  assign c5_low = p_low[31:0];
  assign c5_high = p_high[31:0];

  always_ff @(posedge clk) begin
    c5_x_low <= mod3_mul(res_cal_k2, r_variance_low);
    c5_x_high <= mod3_mul(res_cal_k2, mod3_sub(r_variance, r_variance_low));
    c5_positive <= c4_positive;
    c5_excess <= c4_excess;
    c5_key <= c4_key;
    c5_count <= c4_count;
    c5_r_excess <= c4_r_excess;
    c5_p_tag <= c4_p_tag;
  end

  // Join the halves and square the excess, which is below 2^16 whenever it is positive
  logic [47:0] c6_kvar;
  logic [31:0] c6_square;
  logic        c6_positive;
  logic [16:0] c6_excess;
  logic [10:0] c6_key;
  logic [2:0]  c6_count;
  logic [1:0]  c6_x_kvar, c6_x_square;
  logic        c6_p_tag;

  logic [1:0] r_low, r_high;
  assign r_low = mod3(64'(c5_low));
  assign r_high = mod3(64'(c5_high));

  engine_mult #(.REG_INPUTS(1'b0)) u_mult_square (
    .clk, .a({2'd0, c5_excess[15:0]}), .b({2'd0, c5_excess[15:0]}), .p(p_square));

  assign c6_square = p_square[31:0];

  always_ff @(posedge clk) begin
    c6_kvar <= {16'd0, c5_low} + {c5_high, 16'd0};
    c6_x_kvar <= mod3_add(r_low, r_high);
    c6_x_square <= mod3_mul(c5_r_excess, c5_r_excess);
    c6_positive <= c5_positive;
    c6_excess <= c5_excess;
    c6_key <= c5_key;
    c6_count <= c5_count;
    c6_p_tag <= c5_p_tag;
  end

  // Decide and build the cluster word
  logic        c6_neutral;
  logic [31:0] c6_word, c7_word;
  logic        c7_p_word;

  assign c6_neutral = c6_positive && {12'd0, c6_square, 4'd0} > c6_kvar;

  assign c6_word = {c6_neutral, c6_count, c6_key, c6_excess};

  always_ff @(posedge clk) begin
    c7_word <= c6_word;
    c7_p_word <= ^c6_word;
  end

  // Hold the even word until its odd partner
  logic [31:0] cmp_low;
  logic        cmp_p_low;
  logic write_valid, write_odd, write_last;
  assign write_valid = ctl.compare_valid[CMP_WRITE];
  assign write_odd = ctl.write_count[0];
  assign write_last = ctl.write_count + 10'd1 == ev.core_clusters;

  always_ff @(posedge clk)
    if (write_valid && !write_odd) begin
      cmp_low <= c7_word;
      cmp_p_low <= c7_p_word;
    end

  // Compare checks

  logic [6:0] compare_bad;

  assign compare_bad[0] = cmp_arrive && (stage_double || acc_rdouble);
  assign compare_bad[1] = ctl.compare_valid[RAM_LAT+2] &&
      (mod3_signed_odd(64'(c2_excess), c2_excess[24]) != c2_r_excess ||
       mod3(64'(c2_bpart)) != c2_r_bpart || ^c2_energy != c2_p_energy);
  assign compare_bad[2] = ctl.compare_valid[RAM_LAT+3] && r_aprod != c3_x_aprod;
  assign compare_bad[3] = ctl.compare_valid[RAM_LAT+4] && !c4_saturated &&
      r_variance != c4_x_variance;
  assign compare_bad[4] = ctl.compare_valid[RAM_LAT+5] &&
      (r_low != c5_x_low || r_high != c5_x_high);
  assign compare_bad[5] = ctl.compare_valid[RAM_LAT+6] &&
      (mod3(64'(c6_kvar)) != c6_x_kvar || (c6_positive && mod3(64'(c6_square)) != c6_x_square) ||
       ^{c6_key, c6_count, c6_excess} != c6_p_tag);
  assign compare_bad[6] = write_valid && (^c7_word != c7_p_word ||
                                          (write_odd && ^cmp_low != cmp_p_low));

  // Check the descriptor when the block is handed over
  logic handover, err_desc;
  assign handover = ctl.state == ST_DONE && !ctl.blk_valid;
  assign err_desc = handover && ev_bad;

  // Register each check, then their OR, so that no residue tree feeds the control state
  logic [13:0] bad_q;
  logic        err_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bad_q <= '0;
      err_q <= 1'b0;
    end else begin
      bad_q <= {err_stream, err_serve, err_slots, err_copy, compare_bad,
                serve_bad_operand, serve_bad_product, serve_bad_sum};
      err_q <= |bad_q;
    end

  // Hold the block descriptor with parity, like the staging descriptors
  block_t blk, blk_next;
  logic   blk_parity, err_block, err_block_q;

  always_comb begin
    blk_next.l1id = ev.l1id;
    blk_next.overflow = ev.overflow;
    blk_next.error = ctl.error || err_q || ev_bad;
    blk_next.links_missing = ev.links_missing;
    blk_next.core_tracks = ev.overflow ? 10'd0 : ev.core_tracks;
    blk_next.core_clusters = ev.overflow ? 10'd0 : ev.core_clusters;
    blk_next.entries = ev.overflow ? 10'd0 :
                       10'((11'(ev.core_clusters) + 11'd1) >> 1) + ev.core_tracks;
  end

  always_ff @(posedge clk)
    if (handover) begin
      blk <= blk_next;
      blk_parity <= ^blk_next;
    end

  // Check it once at the release. The block has gone by then, so the error is only counted.
  assign err_block = ctl.blk_valid && blk_release && ^{blk, blk_parity};

  // Count a failed staging descriptor here and not through the event error, which the next
  // event could already own two cycles after the handover
  always_ff @(posedge clk or posedge rst)
    if (rst) err_block_q <= 1'b0;
    else     err_block_q <= err_block || err_desc;

  // RAM ports drive

  always_comb begin
    stage_re = ctl.reading;
    stage_raddr = ctl.loading ? ctl.track_ptr : ctl.count[8:0];
  end

  // Register both write ports, so that no control path runs into the RAM scrub logic
  logic        acc_we_next;
  logic [8:0]  acc_waddr_next;
  logic [63:0] acc_wdata_next;

  always_comb begin
    acc_re = 1'b0;
    acc_raddr = tap_read.addr;
    if (ctl.serve_pipe[SERVE_READ] && tap_read.acc) acc_re = 1'b1;
    if (ctl.comparing) begin
      acc_re = 1'b1;
      acc_raddr = ctl.count[8:0];
    end

    acc_we_next = 1'b0;
    acc_waddr_next = sum_addr;
    acc_wdata_next = {sum_count, sum_energy, sum_sigma2};
    if (write_stage && tap_write.acc) acc_we_next = 1'b1;
    if (ctl.compare_valid[1]) begin
      acc_we_next = 1'b1;
      acc_waddr_next = ctl.clear_addr;
      acc_wdata_next = '0;
    end
    if (ctl.state == ST_INIT) begin
      acc_we_next = 1'b1;
      acc_waddr_next = ctl.count[8:0];
      acc_wdata_next = '0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) acc_we <= 1'b0;
    else     acc_we <= acc_we_next;

  always_ff @(posedge clk) begin
    acc_waddr <= acc_waddr_next;
    acc_wdata <= acc_wdata_next;
  end

  // Output buffer: track entries while serving, cluster pairs while comparing
  logic        out_we_next;
  logic [8:0]  out_waddr_next;
  logic [63:0] out_wdata_next;

  always_comb begin
    out_we_next = 1'b0;
    out_waddr_next = ctl.track_addr;
    out_wdata_next = {1'b0, sr.found ? sr.key : 11'd0, sp.eta, sp.phi,
                      sr.found, sp.charge, sp.quality, sp.key, sp.pt};
    if (se_valid && sp.core) out_we_next = 1'b1;
    if (write_valid && (write_odd || write_last)) begin
      out_we_next = 1'b1;
      out_waddr_next = ctl.write_count[9:1];
      out_wdata_next = write_odd ? {c7_word, cmp_low} : {32'd0, c7_word};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_we <= 1'b0;
    else     out_we <= out_we_next;

  always_ff @(posedge clk) begin
    out_waddr <= out_waddr_next;
    out_wdata <= out_wdata_next;
  end

  // Sequencer

  logic       serve_idle, counted, skip;
  logic [9:0] count_next;

  assign skip = ev.overflow || (ev.clusters == '0 && ev.tracks == '0);
  assign count_next = ctl.count + 10'd1;

  assign serve_idle = ctl.serve_left == '0;
  assign copy_now = ctl.copy_go;

  // Split the remaining tracks into the next pass and the rest
  function automatic logic [14:0] split_tracks(input logic [9:0] rest);
    if (rest > 10'(P)) return {5'(P), rest - 10'(P)};
    return {rest[4:0], 10'd0};
  endfunction

  always_comb begin
    nx = ctl;
    counted = 1'b1;

    // Scrub address steps
    if (stage_scrub_ack) nx.scrub_stage = ctl.scrub_stage + 10'd1;
    if (acc_scrub_ack) nx.scrub_acc = ctl.scrub_acc + 9'd1;
    if (out_scrub_ack) nx.scrub_out = ctl.scrub_out + 9'd1;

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
    if (arrive_valid && arrive_track) nx.arrive_slot = ctl.arrive_slot + 5'd1;
    nx.cluster_pipe[RAM_LAT+1] = arrive_valid && !arrive_track;
    nx.cluster_pipe[RAM_LAT+2] = ctl.cluster_pipe[RAM_LAT+1];
    nx.cluster_pipe[RAM_LAT+3] = ctl.cluster_pipe[RAM_LAT+2];

    // Queue copy, which returns its index to zero for the next pass
    if (copying) begin
      nx.copy_left = (copy_now ? ctl.pass_tracks : ctl.copy_left) - 5'd1;
      nx.copy_index = (nx.copy_left == '0) ? 5'd0 : ctl.copy_index + 5'd1;
    end

    // Compare tags
    nx.compare_valid = {ctl.compare_valid[CMP_WRITE-1:1], 1'b0};
    if (ctl.compare_valid[1]) nx.clear_addr = ctl.clear_addr + 9'd1;
    if (write_valid) nx.write_count = ctl.write_count + 10'd1;

    // Queue service
    nx.serve_pipe = {ctl.serve_pipe[SERVE_STAGES-1:1], serve_issue};
    if (!serve_idle) begin
      nx.serve_phase = ctl.serve_phase + 2'd1;
      if (ctl.serve_phase == 2'd3) begin
        nx.serve_left = ctl.serve_left - 5'd1;
        nx.serve_index = ctl.serve_index + 5'd1;
      end
    end
    if (se_valid && sp.core) nx.track_addr = ctl.track_addr + 9'd1;
    if (write_stage && tap_write.acc) nx.bypass_ok = 1'b1;

    // Event error
    if (err_q) nx.error = 1'b1;

    case (ctl.state)
      ST_INIT: begin
        counted = 1'b0;
        nx.count = ctl.count + 10'd1;
        if (ctl.count == 10'd511) begin
          nx.state = ST_IDLE;
          nx.count = '0;
        end
      end

      ST_IDLE: begin
        counted = 1'b0;
        if (start_event) begin
          nx.state = ST_START;
          nx.pending_valid = 1'b0;
          nx.count = '0;
          nx.cycles = '0;
          nx.error = 1'b0;
          nx.write_count = '0;
          nx.clear_addr = '0;
          nx.track_ptr = 9'd511;
          nx.bypass_ok = 1'b0;
        end
      end

      // Derive the loop limits of the event in the first start cycle
      ST_START: begin
        nx.count = ctl.count + 10'd1;
        nx.arrive_slot = '0;
        if (ctl.count == '0) begin
          nx.track_addr = 9'((11'(ev.core_clusters) + 11'd1) >> 1);
          {nx.pass_tracks, nx.tracks_rest} = split_tracks(ev.tracks);
        end
        if (ctl.count == 10'(START_LAT - 1)) begin
          nx.count = '0;
          if (skip) nx.state = ST_CMPDRAIN;
          else if (ctl.pass_tracks == '0) nx.state = ST_ACCWAIT;
          else nx.state = ST_LOAD;
        end
      end

      ST_LOAD: begin
        nx.stream_valid[1] = 1'b1;
        nx.stream_track[1] = 1'b1;
        nx.track_ptr = ctl.track_ptr - 9'd1;
        nx.count = ctl.count + 10'd1;
        if (5'(count_next) == ctl.pass_tracks) begin
          nx.count = '0;
          if (ev.clusters == '0) nx.state = ST_DRAIN;
          else nx.state = ST_STREAM;
        end
      end

      ST_STREAM: begin
        nx.stream_valid[1] = 1'b1;
        nx.count = ctl.count + 10'd1;
        if (count_next == ev.clusters) begin
          nx.count = '0;
          nx.state = ST_DRAIN;
        end
      end

      ST_DRAIN: begin
        nx.count = ctl.count + 10'd1;
        if (ctl.count == 10'(LINK_LAT - 1)) begin
          nx.count = '0;
          nx.state = ST_COPY;
        end
      end

      // Wait for the queue, which the schedule counts, then for the builder, which it does not
      ST_COPY: begin
        counted = !serve_idle || copy_now;
        nx.arrive_slot = '0;
        if (copy_now) begin
          nx.serve_left = ctl.pass_tracks;
          nx.serve_phase = 2'd0;
          nx.serve_index = '0;
          nx.load_half = !ctl.load_half;
          {nx.pass_tracks, nx.tracks_rest} = split_tracks(ctl.tracks_rest);
          if (ctl.tracks_rest == '0) nx.state = ST_ACCWAIT;
          else nx.state = ST_LOAD;
        end
      end

      ST_ACCWAIT: begin
        if (serve_idle) begin
          nx.count = ctl.count + 10'd1;
          if (ctl.count == 10'(ACC_LAT - 1)) begin
            nx.count = '0;
            if (ev.core_clusters == '0) nx.state = ST_CMPDRAIN;
            else nx.state = ST_CMP;
          end
        end
      end

      ST_CMP: begin
        counted = !ctl.blk_valid;
        if (!ctl.blk_valid) begin
          nx.compare_valid[1] = 1'b1;
          nx.count = ctl.count + 10'd1;
          if (count_next == ev.core_clusters) begin
            nx.count = '0;
            nx.state = ST_CMPDRAIN;
          end
        end
      end

      ST_CMPDRAIN: begin
        nx.count = ctl.count + 10'd1;
        if (ctl.count == 10'(CMP_LAT - 1)) begin
          nx.count = '0;
          nx.state = ST_DONE;
        end
      end

      ST_DONE: begin
        counted = 1'b0;
        if (!ctl.blk_valid) begin
          nx.blk_valid = 1'b1;
          nx.last_cycles = ctl.cycles;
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

    if (counted) nx.cycles = ctl.cycles + CYCLE_BITS'(1);

    // Decode the RAM reads of the next cycle here, to keep the state decode off the RAM ports
    nx.loading = nx.state == ST_LOAD;
    nx.comparing = nx.state == ST_CMP && !nx.blk_valid;
    nx.reading = nx.loading || nx.state == ST_STREAM || nx.comparing;
    nx.copy_go = nx.state == ST_COPY && nx.serve_left == '0 && !nx.blk_valid;
  end

  // Outputs
  assign blk_valid = ctl.blk_valid;
  assign blk_desc = {blk.l1id, REGION, blk.overflow, blk.error, blk.links_missing, 5'd0,
                     blk.core_tracks, blk.core_clusters, blk.entries, blk.error};
  assign engine_cycles = 16'(ctl.last_cycles);
  assign busy = ctl.state != ST_IDLE;

  assign dp_error = err_q || err_block_q;

  // Read flags that the error outputs already cover, and staging bits the engine never reads
  logic unused_flags;
  assign unused_flags = ^{stage_rsingle, stage_rvalid, acc_rsingle, acc_rvalid,
                          payload_rsingle, payload_rvalid, queue_rsingle, queue_rvalid,
                          wr_data[63], wr_data[46:36]};

endmodule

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
