// ECC RAM

module ecc_ram #(
  parameter int    DEPTH        = 1024,
  parameter int    DATA_WIDTH   = 26,
  parameter        STYLE        = "block",
  parameter int    READ_LATENCY = 2,
  parameter bit    SCRUB        = 1'b0,
  parameter int    ADDR_WIDTH   = $clog2(DEPTH)
) (
  input  logic                  wclk,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [DATA_WIDTH-1:0] wdata,

  input  logic                  rclk,
  input  logic [2:0]            rrst_tmr,
  input  logic                  re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic                  rvalid,
  output logic [DATA_WIDTH-1:0] rdata,
  output logic                  rsingle,
  output logic                  rdouble,

  input  logic                  scrub_req,
  input  logic [ADDR_WIDTH-1:0] scrub_addr,
  output logic                  scrub_ack,

  output logic                  err_single,
  output logic                  err_double
);

  localparam int CHECK_WIDTH = ecc_pkg::check_width(DATA_WIDTH);
  localparam int WORD_WIDTH = DATA_WIDTH + CHECK_WIDTH;
  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);
  localparam int STAGES = READ_LATENCY;

  typedef logic [WORD_WIDTH-1:0] word_t;

  if (READ_LATENCY < 1 || READ_LATENCY > 4) begin : gen_bad_latency
    $error("ecc_ram: READ_LATENCY must be 1, 2, 3 or 4");
  end
`ifdef SYNTHESIS
  localparam string STYLE_NAME = STYLE;

  if (STYLE_NAME != "block" && STYLE_NAME != "distributed") begin : gen_bad_style
    $error("ecc_ram: STYLE must be block or distributed");
  end
`endif
  if (DATA_WIDTH > ecc_pkg::MAX_DATA) begin : gen_bad_width
    $error("ecc_ram: DATA_WIDTH above ecc_pkg::MAX_DATA");
  end

  // Storage
`ifdef SYNTHESIS
  (* ram_style = STYLE, no_rw_check *)
`endif
  word_t mem [DEPTH];

  // Scrub slot. The write-back goes through the write port, so SCRUB needs wclk and rclk
  // to be the same clock.
  logic                  slot_active, slot_pending;
  logic [ADDR_WIDTH-1:0] slot_addr;
  logic                  issue_scrub, scrub_result;
  logic [DATA_WIDTH-1:0] scrub_data;

  // Write port, shared with the scrub write-back
  logic                  write_en;
  logic [ADDR_WIDTH-1:0] write_addr;
  word_t                 write_word;

  logic [DATA_WIDTH-1:0]  write_data;
  logic [CHECK_WIDTH-1:0] write_check;

  ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b0)) u_encode (
    .data  (write_data),
    .check ('0),
    .result(write_check)
  );

  assign write_word = {write_check, write_data};

  // Steer the write port only where a scrub write-back shares it. A corrected word has a
  // zero syndrome, so encoding its data again gives back its check bits exactly.
  if (SCRUB) begin : gen_write_shared
    assign write_en   = we || slot_pending;
    assign write_addr = we ? waddr : slot_addr;
    assign write_data = we ? wdata : scrub_data;
  end else begin : gen_write_direct
    logic unused_slot;

    assign unused_slot = ^{slot_pending, slot_addr, scrub_data};
    assign write_en   = we;
    assign write_addr = waddr;
    assign write_data = wdata;
  end

`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  int hook = -1;
  int door_requests;
  int door_done;
  int door_word;
  word_t door_value;

  initial hook = tmr_pkg::register_ram($sformatf("%m"), $sformatf("%s", STYLE), DEPTH, WORD_WIDTH);

  // Backdoor for testbenches, applied at the next write clock
  task automatic backdoor_write(int word, word_t value);
    door_word = word;
    door_value = value;
    door_requests++;
  endtask

  function automatic word_t backdoor_read(int word);
    return mem[word];
  endfunction

  task automatic backdoor_flip(int word, int bit_index);
    word_t value = mem[word];
    value[bit_index] = ~value[bit_index];
    backdoor_write(word, value);
  endtask

  always_ff @(posedge wclk) begin
    int    flip_word, flip_bit;
    word_t flip_base;

    if (write_en) mem[write_addr] <= write_word;

    // Apply a registry upset on top of a write to the same word
    flip_word = tmr_pkg::ram_flip_word_of(hook);
    flip_bit = tmr_pkg::take_ram_flip(hook);
    if (flip_bit >= 0) begin
      flip_base = (write_en && flip_word == int'(write_addr)) ? write_word : mem[flip_word];
      flip_base[flip_bit] = ~flip_base[flip_bit];
      mem[flip_word] <= flip_base;
    end

    if (door_done != door_requests) begin
      mem[door_word] <= door_value;
      door_done <= door_requests;
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */
`else
  always_ff @(posedge wclk)
    if (write_en) mem[write_addr] <= write_word;
`endif

  // Read the array on a user read or a scrub read
  logic                  read_en;
  logic [ADDR_WIDTH-1:0] read_addr;
  word_t                 word_q;

  assign issue_scrub = SCRUB && scrub_req && !re && !slot_active;
  assign scrub_ack   = issue_scrub;
  assign read_en     = re || issue_scrub;

  if (SCRUB) begin : gen_read_shared
    assign read_addr = re ? raddr : scrub_addr;
  end else begin : gen_read_direct
    assign read_addr = raddr;
  end

  always_ff @(posedge rclk)
    if (read_en) word_q <= mem[read_addr];

  // Syndrome
  typedef logic [CHECK_WIDTH-1:0] syndrome_t;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t     decode_word;
  /* verilator lint_on UNUSEDSIGNAL */
  syndrome_t syndrome;

  if (READ_LATENCY == 4) begin : gen_syndrome_reg
    word_t                  word_q2;
    logic [CHECK_WIDTH-1:0] syndrome_now;

    ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b1)) u_syndrome (
      .data  (word_q2[DATA_WIDTH-1:0]),
      .check (word_q2[WORD_WIDTH-1:DATA_WIDTH]),
      .result(syndrome_now)
    );

    always_ff @(posedge rclk) begin
      word_q2     <= word_q;
      decode_word <= word_q2;
      syndrome    <= syndrome_now;
    end
  end else begin : gen_syndrome_direct
    if (READ_LATENCY == 3) begin : gen_array_reg
      always_ff @(posedge rclk) decode_word <= word_q;
    end else begin : gen_array_direct
      assign decode_word = word_q;
    end

    ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b1)) u_syndrome (
      .data  (decode_word[DATA_WIDTH-1:0]),
      .check (decode_word[WORD_WIDTH-1:DATA_WIDTH]),
      .result(syndrome)
    );
  end

  // Split the syndrome into three parts, each decoded to one-hot lines, so that every data
  // bit is corrected by one LUT4 from one line of each part. The cells are instantiated,
  // because ABC otherwise folds the line decode back into every bit and roughly doubles
  // the decoder.
  localparam int FIX_BITS = DATA_WIDTH;

  function automatic int part_width(int part);
    int first = (CHECK_WIDTH + 2) / 3;
    int second = (CHECK_WIDTH - first + 1) / 2;
    return part == 0 ? first : part == 1 ? second : CHECK_WIDTH - first - second;
  endfunction

  function automatic int part_shift(int part);
    return part == 0 ? 0 : part == 1 ? part_width(0) : part_width(0) + part_width(1);
  endfunction

  function automatic int part_base(int part);
    return part == 0 ? 0 : part == 1 ? 1 << part_width(0) : (1 << part_width(0)) + (1 << part_width(1));
  endfunction

  localparam int LINES = part_base(2) + (1 << part_width(2));

  function automatic int column_of(int position);
    return int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK]);
  endfunction

  // Give the line of one part that matches a column
  function automatic int line_of(int column, int part);
    return part_base(part) + ((column >> part_shift(part)) & ((1 << part_width(part)) - 1));
  endfunction

  function automatic int part_of_line(int line);
    return line < part_base(1) ? 0 : line < part_base(2) ? 1 : 2;
  endfunction

  function automatic logic line_used(int line);
    for (int position = 0; position < FIX_BITS; position++)
      if (line_of(column_of(position), part_of_line(line)) == line)
        return 1'b1;
    return 1'b0;
  endfunction

  logic [LINES-1:0]    line;
  logic [FIX_BITS-1:0] fixed;

  // Decode the lines
  for (genvar index = 0; index < LINES; index++) begin : gen_line
    localparam int PART = part_of_line(index);
    localparam logic [15:0] LINE_INIT = 16'(1) << (index - part_base(PART));

    if (!line_used(index)) begin : gen_unused
      assign line[index] = 1'b0;
    end else begin : gen_cell
      logic [3:0] pins;

      assign pins = 4'((int'(syndrome) >> part_shift(PART)) & ((1 << part_width(PART)) - 1));
`ifdef SYNTHESIS
      LUT4 #(.INIT(LINE_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(line[index]));
`else
      assign line[index] = LINE_INIT[pins];
`endif
    end
  end

  // Correct the data bits, as A ^ (B & C & D)
  localparam logic [15:0] FIX_INIT = 16'h6AAA;

  for (genvar position = 0; position < FIX_BITS; position++) begin : gen_fix
    localparam int COLUMN = column_of(position);

    logic [3:0] pins;

    assign pins = {line[line_of(COLUMN, 2)], line[line_of(COLUMN, 1)], line[line_of(COLUMN, 0)],
                   decode_word[position]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(FIX_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(fixed[position]));
`else
    assign fixed[position] = FIX_INIT[pins];
`endif
  end

  // Flags
  localparam logic [(1 << ecc_pkg::MAX_CHECK)-1:0] SINGLES =
    ecc_pkg::single_syndromes(DATA_WIDTH, CHECK_WIDTH, COLUMNS);

  logic decoded_single, decoded_double;

  assign decoded_single = SINGLES[ecc_pkg::MAX_CHECK'(syndrome)];
  assign decoded_double = syndrome != '0 && !decoded_single;

  logic [DATA_WIDTH-1:0] result_data;
  logic                  result_single, result_double;

  if (READ_LATENCY >= 2) begin : gen_decode_reg
    always_ff @(posedge rclk) begin
      result_data   <= fixed[DATA_WIDTH-1:0];
      result_single <= decoded_single;
      result_double <= decoded_double;
    end
  end else begin : gen_decode_direct
    assign result_data   = fixed[DATA_WIDTH-1:0];
    assign result_single = decoded_single;
    assign result_double = decoded_double;
  end

  // Track user and scrub reads down the pipeline
  logic [STAGES-1:0] pipe_user, pipe_scrub;
  logic [STAGES-1:0] pipe_user_next;

  if (STAGES == 1) begin : gen_pipe_one
    assign pipe_user_next = re;
  end else begin : gen_pipe_many
    assign pipe_user_next = {pipe_user[STAGES-2:0], re};
  end

  if (SCRUB) begin : gen_pipe_scrub
    logic [STAGES-1:0]   pipe_scrub_next;
    logic [6*STAGES-1:0] unused_pipe_copies;
    logic                unused_pipe_mismatch;

    if (STAGES == 1) begin : gen_one
      assign pipe_scrub_next = issue_scrub;
    end else begin : gen_many
      assign pipe_scrub_next = {pipe_scrub[STAGES-2:0], issue_scrub};
    end

    tmr_reg #(.WIDTH(2*STAGES)) u_pipe (
      .clk      (rclk),
      .rst      (rrst_tmr),
      .en       (1'b1),
      .d        ({pipe_scrub_next, pipe_user_next}),
      .q        ({pipe_scrub, pipe_user}),
      .q_copies (unused_pipe_copies),
      .mismatch (unused_pipe_mismatch)
    );
  end else begin : gen_pipe_user
    logic [3*STAGES-1:0] unused_pipe_copies;
    logic                unused_pipe_mismatch;

    // Leave out the scrub stages, which would hold a constant in kept flip-flops
    tmr_reg #(.WIDTH(STAGES)) u_pipe (
      .clk      (rclk),
      .rst      (rrst_tmr),
      .en       (1'b1),
      .d        (pipe_user_next),
      .q        (pipe_user),
      .q_copies (unused_pipe_copies),
      .mismatch (unused_pipe_mismatch)
    );

    assign pipe_scrub = '0;
  end

  assign rvalid  = pipe_user[STAGES-1];
  assign rdata   = result_data;
  assign rsingle = result_single;
  assign rdouble = result_double;

  assign scrub_result = pipe_scrub[STAGES-1];
  assign err_single   = (rvalid || scrub_result) && result_single;
  assign err_double   = (rvalid || scrub_result) && result_double;

  if (SCRUB) begin : gen_scrub
    logic                  slot_dirty, slot_hit, dirty_now, pending_next, active_next;
    logic [3*ADDR_WIDTH+8:0] unused_slot_copies;
    logic [1:0]              unused_slot_mismatch;

    // Drop the write-back if the user writes the word, because the user data is newer
    assign slot_hit  = we && waddr == (issue_scrub ? scrub_addr : slot_addr);
    assign dirty_now = slot_dirty || slot_hit;

    always_comb begin
      if (issue_scrub) begin
        active_next  = 1'b1;
        pending_next = 1'b0;
      end else if (scrub_result) begin
        active_next  = result_single && !dirty_now;
        pending_next = result_single && !dirty_now;
      end else if (slot_pending) begin
        active_next  = we && !slot_hit;
        pending_next = we && !slot_hit;
      end else begin
        active_next  = slot_active;
        pending_next = 1'b0;
      end
    end

    tmr_reg #(.WIDTH(3)) u_slot (
      .clk      (rclk),
      .rst      (rrst_tmr),
      .en       (1'b1),
      .d        ({active_next, pending_next, issue_scrub ? slot_hit : dirty_now}),
      .q        ({slot_active, slot_pending, slot_dirty}),
      .q_copies (unused_slot_copies[8:0]),
      .mismatch (unused_slot_mismatch[0])
    );

    tmr_reg #(.WIDTH(ADDR_WIDTH)) u_slot_addr (
      .clk      (rclk),
      .rst      (rrst_tmr),
      .en       (issue_scrub),
      .d        (scrub_addr),
      .q        (slot_addr),
      .q_copies (unused_slot_copies[3*ADDR_WIDTH+8:9]),
      .mismatch (unused_slot_mismatch[1])
    );

    // Hold the corrected data from the correction stage until the write port is free.
    // No second scrub read can start before the slot is released, so the data stays put.
    logic scrub_fix;

    if (READ_LATENCY >= 2) begin : gen_fix_early
      assign scrub_fix = pipe_scrub[READ_LATENCY-2];
    end else begin : gen_fix_late
      assign scrub_fix = scrub_result;
    end

    always_ff @(posedge rclk)
      if (scrub_fix) scrub_data <= fixed;
  end else begin : gen_no_scrub
    logic [ADDR_WIDTH:0] unused_scrub;

    assign unused_scrub = {scrub_req, scrub_addr};
    assign slot_active  = 1'b0;
    assign slot_pending = 1'b0;
    assign slot_addr    = '0;
    assign scrub_data   = '0;
  end

endmodule

// Check-bit XOR trees
/* verilator lint_off DECLFILENAME */
module ecc_check_tree #(
  parameter int DATA_WIDTH = 26,
  parameter bit SYNDROME   = 1'b0,
  parameter int CHECK_WIDTH = ecc_pkg::check_width(DATA_WIDTH)
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [CHECK_WIDTH-1:0] result
);

  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);
`ifdef SYNTHESIS
  localparam int GROUP_SIZE = 4;

  typedef logic [DATA_WIDTH-1:0] data_mask_t;

  function automatic logic column_bit(int position, int j);
    return COLUMNS[position*ecc_pkg::MAX_CHECK + j];
  endfunction

  // Plan entry: group count, check-bit pair, members
  typedef logic [32+DATA_WIDTH-1:0] plan_t;

  // Pair data bits whose columns share two check bits, four to a LUT, so that one
  // LUT feeds two trees. Return group number `wanted` and the number of groups.
  function automatic plan_t plan_groups(int wanted);
    plan_t      plan = '0;
    data_mask_t taken = '0;
    int         count = 0;

    for (int j = 0; j < CHECK_WIDTH; j++)
      for (int k = j + 1; k < CHECK_WIDTH; k++) begin
        data_mask_t candidates = '0;
        int         found = 0;

        for (int position = 0; position < DATA_WIDTH; position++)
          if (!taken[position] && column_bit(position, j) && column_bit(position, k)) begin
            candidates[position] = 1'b1;
            found++;
          end
        while (found >= GROUP_SIZE) begin
          data_mask_t group = '0;
          int         picked = 0;

          for (int position = 0; position < DATA_WIDTH; position++)
            if (candidates[position] && picked < GROUP_SIZE) begin
              group[position] = 1'b1;
              candidates[position] = 1'b0;
              picked++;
            end
          found -= GROUP_SIZE;
          taken |= group;
          if (count == wanted) begin
            plan[DATA_WIDTH-1:0] = group;
            plan[DATA_WIDTH +: 16] = 16'(j * ecc_pkg::MAX_CHECK + k);
          end
          count++;
        end
      end
    plan[DATA_WIDTH+16 +: 16] = 16'(count);
    return plan;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int group_count();
    plan_t plan = plan_groups(-1);
    return int'(plan[DATA_WIDTH+16 +: 16]);
  endfunction

  function automatic data_mask_t group_members(int group);
    plan_t plan = plan_groups(group);
    return plan[DATA_WIDTH-1:0];
  endfunction

  function automatic logic group_feeds(int group, int j);
    plan_t plan = plan_groups(group);
    int    pair = int'(plan[DATA_WIDTH +: 16]);
    return pair / ecc_pkg::MAX_CHECK == j || pair % ecc_pkg::MAX_CHECK == j;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int GROUPS  = group_count();
  localparam int SOURCES = GROUPS + DATA_WIDTH + CHECK_WIDTH;

  typedef logic [SOURCES-1:0] source_mask_t;

  // Select the sources of tree j: its groups, the data bits no group covers for it, and
  // its own check bit in a syndrome
  function automatic source_mask_t tree_mask(int j);
    source_mask_t selected = '0;
    data_mask_t   covered = '0;

    for (int group = 0; group < GROUPS; group++)
      if (group_feeds(group, j)) begin
        selected[group] = 1'b1;
        covered |= group_members(group);
      end
    for (int position = 0; position < DATA_WIDTH; position++)
      if (column_bit(position, j) && !covered[position]) selected[GROUPS + position] = 1'b1;
    if (SYNDROME) selected[GROUPS + DATA_WIDTH + j] = 1'b1;
    return selected;
  endfunction

  function automatic int count_of(source_mask_t mask);
    int count = 0;
    for (int position = 0; position < SOURCES; position++)
      count += int'(mask[position]);
    return count;
  endfunction

  function automatic int nth_source(source_mask_t mask, int n);
    int seen = 0;
    for (int position = 0; position < SOURCES; position++)
      if (mask[position]) begin
        if (seen == n) return position;
        seen++;
      end
    return 0;
  endfunction

  localparam logic [15:0] XOR_INIT = 16'h6996;

  logic [SOURCES-1:0] source;

  // Build the shared groups
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam data_mask_t MEMBERS = group_members(group);

    logic [3:0] pins;

    for (genvar pin = 0; pin < 4; pin++) begin : gen_pin
      if (pin < count_of(source_mask_t'(MEMBERS) << GROUPS)) begin : gen_used
        assign pins[pin] = data[nth_source(source_mask_t'(MEMBERS) << GROUPS, pin) - GROUPS];
      end else begin : gen_tied
        assign pins[pin] = 1'b0;
      end
    end
    LUT4 #(.INIT(XOR_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(source[group]));
  end

  assign source[SOURCES-1:GROUPS] = {check, data};

  // Reduce each tree four inputs at a time, oldest items first. Pad the leaves with
  // zeros to one more than a multiple of three, so that the last node is the root.
  for (genvar j = 0; j < CHECK_WIDTH; j++) begin : gen_tree
    localparam source_mask_t MASK = tree_mask(j);
    localparam int LEAVES = count_of(MASK);
    localparam int PAD    = LEAVES < 2 ? 0 : (3 - (LEAVES - 1) % 3) % 3;
    localparam int ITEMS  = LEAVES + PAD;
    localparam int NODES  = ITEMS < 2 ? 0 : (ITEMS - 1) / 3;

    logic [ITEMS-1:0] leaf;

    for (genvar n = 0; n < ITEMS; n++) begin : gen_leaf
      if (n < PAD) begin : gen_pad
        assign leaf[n] = 1'b0;
      end else begin : gen_source
        assign leaf[n] = source[nth_source(MASK, n - PAD)];
      end
    end

    // Take a pin from a leaf or from an earlier node
    for (genvar node = 0; node < NODES; node++) begin : gen_node
      logic [3:0] pins;
      logic       z;

      for (genvar pin = 0; pin < 4; pin++) begin : gen_pin
        if (4*node + pin < ITEMS) begin : gen_from_leaf
          assign pins[pin] = leaf[4*node + pin];
        end else begin : gen_from_node
          assign pins[pin] = gen_node[4*node + pin - ITEMS].z;
        end
      end
      LUT4 #(.INIT(XOR_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(z));
    end

    if (NODES > 0) begin : gen_root
      assign result[j] = gen_node[NODES-1].z;
    end else begin : gen_single
      assign result[j] = leaf[0];
    end
  end

`else
  // Simulate the trees as plain parities, because thousands of small LUT scopes make the
  // unit bench builds in Verilator several times slower
  always_comb begin
    result = SYNDROME ? check : '0;
    for (int position = 0; position < DATA_WIDTH; position++)
      if (data[position]) result ^= COLUMNS[position*ecc_pkg::MAX_CHECK +: CHECK_WIDTH];
  end
`endif

endmodule
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
// LUT primitive for the decoder cells. The body is for lint only, and read_slang keeps the
// instance as a black box.
/* verilator lint_off DECLFILENAME */
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule
/* verilator lint_on DECLFILENAME */
`endif
