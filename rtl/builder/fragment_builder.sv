// Fragment builder

/* verilator lint_off PINCONNECTEMPTY */

module fragment_builder
  import pf_pkg::*;
  import router_pkg::*;
#(
  parameter int BLOCK_LATENCY = 3
) (
  input  logic                clk,
  input  logic [2:0]          rst_tmr,
  input  logic                rst,

  input  logic                bunch_clk,
  input  logic [2:0]          bunch_rst_tmr,
  input  logic                bunch_rst,

  input  logic                flush,

  input  logic [31:0]         source_id,
  input  logic [31:0]         run_number,
  input  logic [31:0]         det_event_type,

  input  logic                accept_valid,
  input  accept_desc_t        accept_desc,
  output logic                accept_pop,
  input  logic                type_valid,
  input  type_entry_t         type_entry,
  output logic                type_pop,

  input  logic                status_valid,
  output logic                status_ready,
  input  route_status_t       status,

  input  logic [7:0]          blk_valid,
  input  block_desc_t         blk_desc [NUM_REGIONS],
  output logic [8:0]          blk_raddr [NUM_REGIONS],
  output logic [7:0]          blk_re,
  input  logic [71:0]         blk_rdata [NUM_REGIONS],
  output logic [7:0]          blk_release,

  output logic                length_valid,
  output logic                length_drop,
  output logic [12:0]         length_words,
  input  logic                length_pop,
  output logic                data_valid,
  output logic [63:0]         data,
  input  logic                data_pop,
  output logic                read_port_ready,
  output logic [9:0]          length_entries,

  input  logic                fragment_dropped_toggle,
  input  logic                fragment_lost_toggle,
  input  logic                reader_busy,

  output logic                busy_level,
  input  logic                counters_clear,
  output logic [31:0]         fragments_built,
  output logic [31:0]         fragments_abandoned,
  output logic [31:0]         fragments_dropped,
  output logic [31:0]         block_errors,
  output logic                fragment_lost,
  output logic                block_corrected,
  output logic                block_uncorrectable,
  output logic [1:0]          fifo_corrected,
  output logic [1:0]          fifo_uncorrectable
);

  localparam int DATA_DEPTH = 2048;
  localparam int LENGTH_DEPTH = 512;
  localparam int PIPE = BLOCK_LATENCY + 2;
  localparam int SPACE_MARGIN = 8;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    SUM     = 3'd1,
    EMIT    = 3'd2,
    DRAIN   = 3'd3,
    CLOSE   = 3'd4,
    ABANDON = 3'd5,
    SCAN    = 3'd6
  } state_t;

  // Word codes, the fixed steps of a fragment
  localparam logic [4:0] STEP_BOF     = 5'd0;
  localparam logic [4:0] STEP_S4      = 5'd14;
  localparam logic [4:0] STEP_REGIONS = 5'd15;
  localparam logic [4:0] STEP_EOF     = 5'd19;

  typedef struct packed {
    logic       valid;
    logic       scan;
    logic       from_ram;
    logic       final_word;
    logic       release_region;
    logic [4:0] code;
    logic [2:0] region;
    logic       half;
  } token_t;

  // --------------------------------------------------------------------------
  // Output FIFO and length FIFO

  logic        data_we, data_w_blocked, data_r_blocked, data_empty, data_read, data_rvalid;
  logic [63:0] data_wdata, data_rdata;
  logic [11:0] data_level;
  logic        length_we, length_full, length_w_blocked, length_r_blocked;
  logic        length_empty, length_read, length_rvalid;
  logic [13:0] length_wdata, length_rdata;
  logic [9:0]  length_level;
  logic        write_port_ready, length_write_ready;
  logic        data_single, data_double, length_single, length_double;

  async_fifo_tmr #(.DEPTH(DATA_DEPTH), .DATA_WIDTH(64), .STYLE("block"), .READ_LATENCY(1))
  data_fifo (
    .wclk(clk), .wrst_tmr(rst_tmr), .wrst(rst), .w_en(data_we), .w_data(data_wdata),
    .w_full(), .w_level(data_level), .w_blocked(data_w_blocked), .w_pair_reset(),
    .rclk(bunch_clk), .rrst_tmr(bunch_rst_tmr), .rrst(bunch_rst), .r_en(data_read),
    .r_empty(data_empty), .r_level(), .r_valid(data_rvalid), .r_data(data_rdata),
    .r_single(), .r_double(), .r_blocked(data_r_blocked), .r_pair_reset(),
    .err_single(data_single), .err_double(data_double));

  async_fifo_tmr #(.DEPTH(LENGTH_DEPTH), .DATA_WIDTH(14), .STYLE("block"), .READ_LATENCY(1))
  length_fifo (
    .wclk(clk), .wrst_tmr(rst_tmr), .wrst(rst), .w_en(length_we), .w_data(length_wdata),
    .w_full(length_full), .w_level(length_level), .w_blocked(length_w_blocked),
    .w_pair_reset(),
    .rclk(bunch_clk), .rrst_tmr(bunch_rst_tmr), .rrst(bunch_rst), .r_en(length_read),
    .r_empty(length_empty), .r_level(length_entries), .r_valid(length_rvalid), .r_data(length_rdata),
    .r_single(), .r_double(), .r_blocked(length_r_blocked), .r_pair_reset(),
    .err_single(length_single), .err_double(length_double));

  // Present both heads to the reader
  fifo_head #(.WIDTH(64), .LATENCY(1)) data_head (
    .clk(bunch_clk), .rst_tmr(bunch_rst_tmr), .blocked(data_r_blocked),
    .fifo_empty(data_empty), .fifo_read(data_read), .fifo_valid(data_rvalid),
    .fifo_data(data_rdata), .valid(data_valid), .data(data), .pop(data_pop));

  fifo_head #(.WIDTH(14), .LATENCY(1)) length_head (
    .clk(bunch_clk), .rst_tmr(bunch_rst_tmr), .blocked(length_r_blocked),
    .fifo_empty(length_empty), .fifo_read(length_read), .fifo_valid(length_rvalid),
    .fifo_data(length_rdata), .valid(length_valid), .data({length_drop, length_words}),
    .pop(length_pop));

  // The two FIFOs reset as a pair, so each side waits for both
  assign write_port_ready   = !data_w_blocked && !length_w_blocked;
  // Take the room of the length FIFO from a register, a cycle late. The data FIFO fills
  // first anyway (see the sizing), so the late flag never lets a length entry overflow.
  always_ff @(posedge clk) length_write_ready <= !length_full && length_level < 10'(LENGTH_DEPTH - 2);
  assign read_port_ready    = !data_r_blocked && !length_r_blocked;

  // --------------------------------------------------------------------------
  // Crossings into the link domain

  // Flip a toggle in the bunch domain for every FIFO word corrected or found uncorrectable,
  // and hold it at 0 while the read port is blocked. A pair reset then leaves both sides at
  // 0, so no change is counted that did not happen. Two words of one kind in one bunch
  // cycle would count once, but each FIFO reads one word per cycle.
  logic [3:0]  ram_error, ram_toggle, ram_toggle_d, ram_seen, ram_last;
  logic [11:0] ram_toggle_copies, ram_seen_copies;

  // Register the flags first, because they leave the decoders late
  always_ff @(posedge bunch_clk) ram_error <= {length_double, data_double, length_single, data_single};

  assign ram_toggle_d = read_port_ready ? ram_toggle ^ ram_error : 4'd0;

  tmr_reg #(.WIDTH(4)) ram_toggle_reg (
    .clk(bunch_clk), .rst(bunch_rst_tmr), .en(1'b1), .d(ram_toggle_d), .q(ram_toggle),
    .q_copies(ram_toggle_copies), .mismatch());

  // Carry the reader's state, the drop and loss toggles and the error toggles across, each
  // copy on its own synchronizer
  logic [5:0]  busy_copies, busy_seen_copies;
  logic [2:0]  lost_copies, lost_seen_copies;
  logic [1:0]  busy_seen;
  logic        lost_seen, lost_last;

  assign busy_copies = {3{length_valid, reader_busy}};
  assign lost_copies = {3{fragment_lost_toggle}};

  sync_level #(.WIDTH(4), .COPIES(3)) ram_sync (
    .clk, .rst(rst_tmr), .d(ram_toggle_copies), .q(ram_seen_copies));

  sync_level #(.WIDTH(2), .COPIES(3)) busy_sync (
    .clk, .rst(rst_tmr), .d(busy_copies), .q(busy_seen_copies));

  sync_level #(.WIDTH(1), .COPIES(3)) lost_sync (
    .clk, .rst(rst_tmr), .d(lost_copies), .q(lost_seen_copies));

  assign ram_seen = (ram_seen_copies[3:0] & ram_seen_copies[7:4]) |
                    (ram_seen_copies[3:0] & ram_seen_copies[11:8]) |
                    (ram_seen_copies[7:4] & ram_seen_copies[11:8]);
  assign busy_seen = (busy_seen_copies[1:0] & busy_seen_copies[3:2]) |
                     (busy_seen_copies[1:0] & busy_seen_copies[5:4]) |
                     (busy_seen_copies[3:2] & busy_seen_copies[5:4]);
  assign lost_seen = (lost_seen_copies[0] & lost_seen_copies[1]) |
                     (lost_seen_copies[0] & lost_seen_copies[2]) |
                     (lost_seen_copies[1] & lost_seen_copies[2]);

  // Count a change only while the pair is out of reset
  assign {fifo_uncorrectable, fifo_corrected} = write_port_ready ? ram_seen ^ ram_last : 4'd0;

  assign busy_level = data_level >= 12'(DATA_DEPTH * 3 / 4)
                   || length_level >= 10'(LENGTH_DEPTH * 3 / 4);

  // --------------------------------------------------------------------------
  // Sequencer state

  state_t      state, state_d;
  logic [4:0]  step, step_d;
  logic [2:0]  region, region_d;
  logic        header_due, header_due_d;
  logic [10:0] clusters_left, clusters_left_d;
  logic [11:0] track_words_left, track_words_left_d;
  logic [8:0]  address, address_d;
  logic        half, half_d;
  logic [14:0] data_words, data_words_d;
  logic [7:0]  region_error, region_error_d;
  logic [7:0]  region_overflow, region_overflow_d;
  logic [7:0]  bad_blocks, bad_blocks_d;
  logic [7:0]  bare_regions, bare_regions_d;
  logic [12:0] written, written_d;
  logic        have_low, have_low_d;
  logic [2:0]  state_bits;

  tmr_reg #(.WIDTH(3), .RESET_VALUE(3'(IDLE))) state_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(3'(state_d)), .q(state_bits), .q_copies(),
    .mismatch());
  assign state = state_t'(state_bits);

  tmr_reg #(.WIDTH(5 + 3 + 1 + 11 + 12 + 9 + 1)) walk_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({step_d, region_d, header_due_d, clusters_left_d, track_words_left_d, address_d, half_d}),
    .q({step, region, header_due, clusters_left, track_words_left, address, half}),
    .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(15 + 8 + 8 + 8 + 8)) event_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({data_words_d, region_error_d, region_overflow_d, bad_blocks_d, bare_regions_d}),
    .q({data_words, region_error, region_overflow, bad_blocks, bare_regions}),
    .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(13 + 1)) pack_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({written_d, have_low_d}), .q({written, have_low}),
    .q_copies(), .mismatch());

  // --------------------------------------------------------------------------
  // Token pipeline, stage 0 is the sequencer output

  token_t issue;
  token_t pipe [PIPE+1];
  logic   pipe_busy;
  logic [PIPE:1] staged_valid;
  logic   kill;

  // Each tap reads only some of the token fields
  /* verilator lint_off UNUSEDSIGNAL */
  token_t fetch, late, last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] block_word;
  logic        block_single, block_double;

  assign pipe[0] = issue;

  for (genvar stage = 1; stage <= PIPE; stage++) begin : gen_pipe
    token_t staged;

    tmr_reg #(.WIDTH($bits(token_t))) token_reg (
      .clk, .rst(rst_tmr), .en(1'b1), .d(kill || flush ? '0 : pipe[stage-1]), .q(staged),
      .q_copies(), .mismatch());
    assign pipe[stage] = staged;
    assign staged_valid[stage] = staged.valid;
  end

  assign pipe_busy = |staged_valid;

  // --------------------------------------------------------------------------
  // Region geometry from the engine descriptors

  logic [103:0] region_words [NUM_REGIONS];
  logic [66:0]  block_words [NUM_REGIONS];
  logic [66:0]  walked_word;
  logic [9:0]   summed_clusters, summed_tracks;

  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_block
    /* verilator lint_off UNUSEDSIGNAL */
    block_desc_t block;
    /* verilator lint_on UNUSEDSIGNAL */

    assign block           = blk_desc[r];
    assign block_words[r]  = block;
    assign region_words[r] = {block.header, blk_rdata[r]};
  end

  // Select the walked block, for the checks during SUM and the counts during EMIT
  /* verilator lint_off UNUSEDSIGNAL */
  block_desc_t walked_block;
  /* verilator lint_on UNUSEDSIGNAL */

  page_mux #(.WIDTH(67), .SELECT(3)) block_mux (
    .select(region), .words(block_words), .word(walked_word));

  assign walked_block    = walked_word;
  assign summed_clusters = walked_block.header[9:0];
  assign summed_tracks   = walked_block.header[19:10];

  // Check one block per cycle during SUM, one cycle behind the walk. The
  // selected block's sums are registered first, to keep the multiplexer and
  // the word count adder on separate cycles.
  logic        check_due, check_due_d;
  logic [2:0]  check_region;
  logic        check_match, check_overflow, check_flagged, check_zero;
  logic [9:0]  check_entries;
  logic [10:0] check_count;
  logic [11:0] check_span;
  logic        checked_bad, checked_error, checked_bare;
  logic [11:0] checked_words;

  // Count ceil(C / 2) + T entries and 1 + C + 2T words, each with one adder
  always_ff @(posedge clk) begin
    check_match    <= walked_block.l1id == accept_desc.l1id;
    check_overflow <= walked_block.header[28];
    check_flagged  <= walked_block.datapath_error || walked_block.header[27];
    check_zero     <= summed_clusters == '0 && summed_tracks == '0;
    check_entries  <= walked_block.entries;
    check_count    <= 11'(summed_clusters[9:1]) + 11'(summed_tracks) + 11'(summed_clusters[0]);
    check_span     <= 12'(summed_clusters) + 12'({summed_tracks, 1'b0}) + 12'd1;
  end

  assign check_due_d = state == SUM && !(check_due && check_region == 3'd7);

  tmr_reg #(.WIDTH(4)) check_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({check_due_d, region}), .q({check_due, check_region}),
    .q_copies(), .mismatch());

  // A block whose entry count disagrees with its header is sent as a bare
  // header with its error bit, because its data cannot be laid out.
  assign checked_bad   = !check_match || (!check_overflow && check_count != 11'(check_entries));
  assign checked_error = checked_bad || check_flagged;
  assign checked_bare  = check_overflow || checked_bad || check_zero;
  assign checked_words = check_overflow || checked_bad ? 12'd1 : check_span;

  // Register the judgement once more, to keep the count compare off the word count adder
  logic        judge_due, judged_bad, judged_error, judged_bare, judged_overflow;
  logic [2:0]  judge_region;
  logic [11:0] judged_words;

  always_ff @(posedge clk) begin
    judged_bad      <= checked_bad;
    judged_error    <= checked_error;
    judged_bare     <= checked_bare;
    judged_overflow <= check_overflow;
    judged_words    <= checked_words;
  end

  tmr_reg #(.WIDTH(4)) judge_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({check_due && state == SUM, check_region}),
    .q({judge_due, judge_region}), .q_copies(), .mismatch());

  // --------------------------------------------------------------------------
  // Sequencer

  logic start, space, issue_word;

  assign start = state == IDLE && !flush && write_port_ready && accept_valid && type_valid
              && status_valid && &blk_valid;

  // Register the room check to keep the level subtraction off the walk. The
  // flag is one word late and can be upset, which the 8-entry margin covers.
  always_ff @(posedge clk)
    space <= data_level <= 12'(DATA_DEPTH - SPACE_MARGIN - 1);
  assign issue_word = state == EMIT && !flush && space;

  always_comb begin
    state_d            = state;
    step_d             = step;
    region_d           = region;
    header_due_d       = header_due;
    clusters_left_d    = clusters_left;
    track_words_left_d = track_words_left;
    address_d          = address;
    half_d             = half;
    data_words_d       = data_words;
    region_error_d     = region_error;
    region_overflow_d  = region_overflow;
    bad_blocks_d       = bad_blocks;
    bare_regions_d     = bare_regions;
    issue              = '0;
    accept_pop         = 1'b0;
    type_pop           = 1'b0;
    status_ready       = 1'b0;
    length_we          = 1'b0;

    unique case (state)
      IDLE: begin
        if (start) begin
          state_d        = SUM;
          region_d       = '0;
          data_words_d   = '0;
          region_error_d    = '0;
          region_overflow_d = '0;
          bad_blocks_d      = '0;
          bare_regions_d    = '0;
        end
      end

      // Walk the region blocks and add up each one two cycles later
      SUM: begin
        region_d = region + 3'd1;
        if (judge_due) begin
          data_words_d                    = data_words + 15'(judged_words);
          region_error_d[judge_region]    = judged_error;
          region_overflow_d[judge_region] = judged_overflow;
          bad_blocks_d[judge_region]      = judged_bad;
          bare_regions_d[judge_region]    = judged_bare;
          if (judge_region == 3'd7) begin
            state_d      = SCAN;
            region_d     = '0;
            header_due_d = 1'b1;
          end
        end
        if (flush) state_d = ABANDON;
      end

      // Read every entry of every block once before the status words go out, so that an
      // uncorrectable word can still set the fragment's datapath-error bit. The header flag
      // marks a region whose entry count is still to be loaded, and the cluster count
      // holds the entries left.
      SCAN: begin
        if (header_due) begin
          header_due_d    = 1'b0;
          address_d       = '0;
          clusters_left_d = bare_regions[region] ? '0 : 11'(walked_block.entries);
        end else if (clusters_left != '0) begin
          issue.valid     = 1'b1;
          issue.scan      = 1'b1;
          issue.from_ram  = 1'b1;
          issue.region    = region;
          address_d       = address + 9'd1;
          clusters_left_d = clusters_left - 11'd1;
        end else begin
          header_due_d = 1'b1;
          region_d     = region + 3'd1;
          if (region == 3'd7) begin
            state_d = EMIT;
            step_d  = STEP_BOF;
          end
        end
        if (flush) state_d = ABANDON;
      end

      EMIT: begin
        if (flush) begin
          state_d = ABANDON;
        end else if (issue_word) begin
          issue.valid = 1'b1;
          issue.code  = step;

          if (step != STEP_REGIONS) begin
            issue.final_word = step == STEP_EOF;
            step_d = step + 5'd1;
            if (step == STEP_S4) begin
              region_d     = '0;
              header_due_d = 1'b1;
            end
            if (step == STEP_EOF) state_d = DRAIN;
          end else if (header_due) begin
            issue.region        = region;
            header_due_d        = 1'b0;
            address_d           = '0;
            half_d              = 1'b0;
            clusters_left_d     = bare_regions[region] ? '0 : 11'(summed_clusters);
            track_words_left_d  = bare_regions[region] ? '0 : 12'({summed_tracks, 1'b0});
            if (bare_regions[region]) begin
              issue.release_region = 1'b1;
              header_due_d = 1'b1;
              region_d     = region + 3'd1;
              if (region == 3'd7) step_d = step + 5'd1;
            end
          end else begin
            issue.from_ram = 1'b1;
            issue.region   = region;
            issue.half     = half;
            if (clusters_left != '0) begin
              clusters_left_d = clusters_left - 11'd1;
              half_d          = !half && clusters_left != 11'd1;
              if (half || clusters_left == 11'd1) address_d = address + 9'd1;
            end else begin
              track_words_left_d = track_words_left - 12'd1;
              half_d             = !half;
              if (half) address_d = address + 9'd1;
            end
            if ((clusters_left == 11'd1 && track_words_left == '0)
                || (clusters_left == '0 && track_words_left == 12'd1)) begin
              issue.release_region = 1'b1;
              header_due_d = 1'b1;
              region_d     = region + 3'd1;
              if (region == 3'd7) step_d = step + 5'd1;
            end
          end
        end
      end

      DRAIN: begin
        if (flush) state_d = ABANDON;
        else if (!pipe_busy && !have_low) state_d = CLOSE;
      end

      // Publish the length only once every word is in the output FIFO. The room flag is a
      // cycle late, so a port blocked in this cycle is checked as well, which keeps the heads
      // of a fragment lost to a pair reset for the resync to discard.
      CLOSE: begin
        if (flush) begin
          state_d = ABANDON;
        end else if (length_write_ready && write_port_ready) begin
          length_we    = 1'b1;
          accept_pop   = 1'b1;
          type_pop     = 1'b1;
          status_ready = 1'b1;
          state_d      = IDLE;
        end
      end

      // Mark the words already written so that the reader skips them
      ABANDON: begin
        if (!pipe_busy && !have_low) begin
          if (written == '0) begin
            state_d = IDLE;
          end else if (length_write_ready) begin
            length_we    = 1'b1;
            state_d      = IDLE;
          end
        end
      end

      default: state_d = IDLE;
    endcase

    // Mark a block whose entry the scan found uncorrectable
    if (late.valid && late.scan && block_double) region_error_d[late.region] = 1'b1;

    // A pair reset of the output FIFO has already discarded the fragment
    if (!write_port_ready && state != IDLE) state_d = IDLE;
  end

  assign kill = !write_port_ready;

  // Drive every engine's read port with the walk address, and enable only the
  // buffer being walked so that the others can scrub
  for (genvar engine = 0; engine < NUM_REGIONS; engine++) begin : gen_raddr
    assign blk_raddr[engine] = address;
    assign blk_re[engine] = (state == EMIT || state == SCAN) && region == 3'(engine);
  end

  // --------------------------------------------------------------------------
  // Word assembly

  logic [31:0] fixed_word, word, low_word;
  logic        abandoning;
  logic [31:0] status_0, status_3;
  logic        other_event;

  assign fetch = pipe[PIPE-2];
  assign late = pipe[PIPE-1];
  assign last = pipe[PIPE];

  // A record from another event, a router error, a bad or flagged block and an
  // uncorrectable word found by the scan all count as a datapath error of the fragment
  assign other_event = status.l1id != accept_desc.l1id;

  always_comb begin
    status_0 = '0;
    status_0[2]  = |status.links_missing;
    status_0[16] = type_entry.missing;
    status_0[17] = |(status.regions_overflowed | region_overflow);
    status_0[18] = |status.links_truncated;
    status_0[19] = |region_error || status.datapath_error || other_event;
    status_0[20] = accept_desc.ecr_missed;
    status_0[21] = status.damaged_kept;
    status_0[22] = status.size_error;
    status_0[23] = status.crc_error;
    status_0[3]  = |{status_0[31:16], status_0[2]};

    status_3 = {16'd0, region_error, status.regions_overflowed | region_overflow};
  end

  // Select the walked region's header and RAM codeword together, and register them before
  // the one decoder
  logic [103:0] region_word, fetched;
  logic [31:0]  header_word;

  page_mux #(.WIDTH(104), .SELECT(3)) region_mux (
    .select(fetch.region), .words(region_words), .word(region_word));

  always_ff @(posedge clk) fetched <= region_word;

  block_decoder u_decoder (
    .word(fetched[71:0]), .data(block_word), .single(block_single), .double(block_double));

  // Count each entry once, as the scan reads it
  assign block_corrected = late.valid && late.scan && block_single;
  assign block_uncorrectable = late.valid && late.scan && block_double;

  always_comb begin
    header_word     = fetched[103:72];
    header_word[27] = region_error[late.region];
    if (bad_blocks[late.region]) header_word[19:0] = '0;
  end

  // Pick the fixed word in the stage of the decoded RAM word
  always_comb begin
    unique case (late.code)
      5'd0:    fixed_word = CTRL_BOF;
      5'd1:    fixed_word = HEADER_MARKER;
      5'd2:    fixed_word = HEADER_SIZE;
      5'd3:    fixed_word = FORMAT_VERSION;
      5'd4:    fixed_word = source_id;
      5'd5:    fixed_word = run_number;
      5'd6:    fixed_word = {accept_desc.ecr_count, accept_desc.l1id};
      5'd7:    fixed_word = {20'd0, accept_desc.bcid};
      5'd8:    fixed_word = {24'd0, type_entry.ttype};
      5'd9:    fixed_word = det_event_type;
      5'd10:   fixed_word = status_0;
      5'd11:   fixed_word = {status.links_truncated, status.links_missing};
      5'd12:   fixed_word = {status.copy_b_bad, status.copy_a_bad};
      5'd13:   fixed_word = status_3;
      5'd14:   fixed_word = accept_desc.orbit;
      5'd15:   fixed_word = header_word;
      5'd16:   fixed_word = 32'(STATUS_WORDS);
      5'd17:   fixed_word = 32'(data_words);
      5'd18:   fixed_word = '0;
      default: fixed_word = CTRL_EOF;
    endcase
  end

  // Capture the word when its token reaches the last stage
  always_ff @(posedge clk)
    if (late.valid)
      word <= !late.from_ram ? fixed_word : late.half ? block_word[63:32] : block_word[31:0];

  // Pair words into entries, lower half first
  always_comb begin
    data_we    = 1'b0;
    have_low_d = have_low;
    written_d  = written;

    if (state == IDLE && start) written_d = '0;

    if (last.valid && !last.scan) begin
      written_d = written + 13'd1;
      if (have_low) begin
        data_we    = 1'b1;
        have_low_d = 1'b0;
      end else if (last.final_word) begin
        data_we    = 1'b1;
      end else begin
        have_low_d = 1'b1;
      end
    end else if (state == ABANDON && !pipe_busy && have_low) begin
      data_we    = 1'b1;
      have_low_d = 1'b0;
    end

    if (kill) begin
      data_we    = 1'b0;
      have_low_d = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (last.valid && !last.scan && !have_low) low_word <= word;

  // Form the entries from registers alone, so that the SECDED encoder behind them
  // does not wait for the pipeline flags. A lone word goes low with a zero upper
  // half, which is the final word of an odd fragment or the half entry written on
  // an abandon. Every word of a fragment passes the last stage, so the written
  // count is also the fragment length.
  assign data_wdata   = {have_low && !abandoning ? word : 32'd0, have_low ? low_word : word};
  assign length_wdata = {abandoning, written};

  // Keep the abandon state in a flip-flop of its own for the entries, which keeps the state
  // decode off the encoders
  always_ff @(posedge clk) abandoning <= state_d == ABANDON;

  // Release each block once its last word has left the RAM. A flush or a pair reset
  // empties the token pipeline and sends no release, because the engines drop their
  // blocks on the resync and a late release would free the next event's block.
  always_comb begin
    blk_release = '0;
    if (last.valid && last.release_region && !flush && !kill) blk_release[last.region] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Counters

  logic dropped_seen, dropped_last;

  sync_level #(.WIDTH(1), .COPIES(1)) dropped_sync (
    .clk, .rst(rst), .d(fragment_dropped_toggle), .q(dropped_seen));

  tmr_reg #(.WIDTH(1)) dropped_last_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(dropped_seen), .q(dropped_last), .q_copies(),
    .mismatch());

  event_counter built_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(state == CLOSE && length_we),
    .count(fragments_built));

  // Every state but IDLE and ABANDON leaves a fragment behind on a flush or a pair reset
  event_counter abandoned_counter (
    .clk, .rst_tmr, .clear(counters_clear),
    .increment(state != IDLE && state != ABANDON && (flush || !write_port_ready)),
    .count(fragments_abandoned));

  // Keep the last level of the length FIFO and the reader's state seen before a reset of
  // the bunch domain, which clears both pointer sets. The complete fragments then in the
  // FIFO and in the length head are lost, and a fragment on the link is cut.
  logic       ready_last, far_reset, cut_now, lost_change;
  logic [9:0] last_level, lost_pending, lost_pending_d;

  always_ff @(posedge clk)
    if (write_port_ready) last_level <= length_level;

  assign far_reset   = ready_last && !write_port_ready && !rst;
  assign cut_now     = far_reset && busy_seen[0];
  assign lost_change = write_port_ready && lost_seen != lost_last;

  // Send one loss pulse per fragment, the reader's count after a link-domain reset first
  always_comb begin
    lost_pending_d = lost_pending;
    if (far_reset) lost_pending_d = last_level + 10'(busy_seen[1]);
    else if (lost_pending != '0 && !lost_change) lost_pending_d = lost_pending - 10'd1;
  end

  assign fragment_lost = lost_change || lost_pending != '0;

  tmr_reg #(.WIDTH(4 + 1 + 1 + 10)) crossing_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({ram_seen, lost_seen, write_port_ready, lost_pending_d}),
    .q({ram_last, lost_last, ready_last, lost_pending}),
    .q_copies(), .mismatch());

  // Count a toggle change only while the pair is out of reset, because the
  // reader clears its toggle during every pair reset.
  event_counter dropped_counter (
    .clk, .rst_tmr, .clear(counters_clear),
    .increment((write_port_ready && dropped_seen != dropped_last) || cut_now),
    .count(fragments_dropped));

  event_counter block_counter (
    .clk, .rst_tmr, .clear(counters_clear), .increment(state == SUM && judge_due && judged_bad),
    .count(block_errors));

endmodule

/* verilator lint_off DECLFILENAME */
// Output buffer decoder

// The syndrome is split into parts of three, three and two bits, each decoded to one-hot
// lines, and every data bit is corrected by one LUT4 from one line of each part. The cells
// are instantiated, because ABC otherwise folds the line decode back into every bit.
module block_decoder (
  input  logic [71:0] word,
  output logic [63:0] data,
  output logic        single,
  output logic        double
);

  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(8);
  localparam logic [(1 << ecc_pkg::MAX_CHECK)-1:0] SINGLES =
    ecc_pkg::single_syndromes(64, 8, COLUMNS);

  function automatic int column_of(int position);
    return int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK]);
  endfunction

  logic [7:0]  syndrome;
  logic [19:0] line;

  ecc_check_tree #(.DATA_WIDTH(64), .SYNDROME(1'b1)) u_syndrome (
    .data(word[63:0]), .check(word[71:64]), .result(syndrome));

  // Decode the lines, eight for bits 2:0, eight for bits 5:3 and four for bits 7:6
  for (genvar index = 0; index < 20; index++) begin : gen_line
    localparam int PART = index < 8 ? 0 : index < 16 ? 1 : 2;
    localparam int BASE = PART == 0 ? 0 : PART == 1 ? 8 : 16;
    localparam logic [15:0] LINE_INIT = 16'(1) << (index - BASE);

    logic [3:0] pins;

    assign pins = PART == 0 ? {1'b0, syndrome[2:0]} : PART == 1 ? {1'b0, syndrome[5:3]}
                            : {2'b00, syndrome[7:6]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(LINE_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(line[index]));
`else
    assign line[index] = LINE_INIT[pins];
`endif
  end

  // Correct each data bit, as A ^ (B & C & D)
  localparam logic [15:0] FIX_INIT = 16'h6AAA;

  for (genvar position = 0; position < 64; position++) begin : gen_fix
    localparam int COLUMN = column_of(position);

    logic [3:0] pins;

    assign pins = {line[16 + ((COLUMN >> 6) & 3)], line[8 + ((COLUMN >> 3) & 7)], line[COLUMN & 7],
                   word[position]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(FIX_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(data[position]));
`else
    assign data[position] = FIX_INIT[pins];
`endif
  end

  assign single = SINGLES[{1'b0, syndrome}];
  assign double = syndrome != '0 && !single;

endmodule
/* verilator lint_on DECLFILENAME */

