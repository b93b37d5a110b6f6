// ECC RAM

module ecc_ram #(
  parameter int    DEPTH        = 1024,
  parameter int    DATA_WIDTH   = 26,
  parameter        STYLE        = "block",
  parameter int    READ_LATENCY = 2,
  parameter bit    SCRUB        = 1'b0,
  parameter bit    SCRUB_STEP   = 1'b0,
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

  // Let the block RAM's own output register hold the word for the second read stage
  localparam bit OUTPUT_REG = STYLE_NAME == "block" && READ_LATENCY >= 3 && DEPTH <= 2048;
`else
  localparam bit OUTPUT_REG = 1'b0;
`endif
  if (DATA_WIDTH > ecc_pkg::MAX_DATA) begin : gen_bad_width
    $error("ecc_ram: DATA_WIDTH above ecc_pkg::MAX_DATA");
  end

`ifndef SYNTHESIS
  word_t mem [DEPTH];
`endif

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
`endif

  // Read the array on a user read or a scrub read
  logic                  read_en;
  logic [ADDR_WIDTH-1:0] read_addr;

  assign issue_scrub = SCRUB && scrub_req && !re && !slot_active;
  assign scrub_ack   = issue_scrub;
  assign read_en     = re || issue_scrub;

  if (SCRUB) begin : gen_read_shared
    assign read_addr = re ? raddr : scrub_addr;
  end else begin : gen_read_direct
    assign read_addr = raddr;
  end

  // Hold the word for two stages, in the array register and then in the output register,
  // when the latency has room for both
  /* verilator lint_off UNUSEDSIGNAL */
  word_t word_q;
  /* verilator lint_on UNUSEDSIGNAL */
  word_t held_word;

  if (!OUTPUT_REG) begin : gen_array
    // Storage
`ifdef SYNTHESIS
    (* ram_style = STYLE, no_rw_check *)
    word_t mem [DEPTH];

    always_ff @(posedge wclk)
      if (write_en) mem[write_addr] <= write_word;

`endif
    always_ff @(posedge rclk)
      if (read_en) word_q <= mem[read_addr];

    if (READ_LATENCY >= 3) begin : gen_held
      always_ff @(posedge rclk) held_word <= word_q;
    end else begin : gen_not_held
      assign held_word = word_q;
    end
`ifdef SYNTHESIS
  end else begin : gen_tiles
    localparam int TILE_WIDTH = DEPTH <= 512 ? 36 : DEPTH <= 1024 ? 18 : 9;
    localparam int TILE_SHIFT = DEPTH <= 512 ? 5 : DEPTH <= 1024 ? 4 : 3;
    localparam int TILES = (WORD_WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
    localparam bit WIDE = TILE_WIDTH == 36;

    logic [TILES*TILE_WIDTH-1:0] tile_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TILES*TILE_WIDTH-1:0] tile_out;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0]                 write_pins, read_pins;

    // Put the byte enables on the low address pins, as the 36- and 18-bit modes expect
    assign write_pins = 14'(write_addr) << TILE_SHIFT |
                        (WIDE ? {10'd0, {4{write_en}}} : TILE_WIDTH == 18 ? {12'd0, {2{write_en}}} : '0);
    assign read_pins  = 14'(read_addr) << TILE_SHIFT;
    assign tile_in    = (TILES*TILE_WIDTH)'(write_word);
    assign held_word  = tile_out[WORD_WIDTH-1:0];
    assign word_q     = '0;

    for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
      logic [17:0] data_a, data_b;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] out_a, out_b;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [13:0] address_a, address_b;

      assign address_a = write_pins;
      assign address_b = read_pins;

      // Split a 36-bit tile over both data buses
      if (WIDE) begin : gen_wide
        assign {data_b, data_a} = tile_in[36*tile +: 36];
        assign tile_out[36*tile +: 36] = {out_b, out_a};
      end else begin : gen_narrow
        assign data_a = 18'(tile_in[TILE_WIDTH*tile +: TILE_WIDTH]);
        assign data_b = '0;
        assign tile_out[TILE_WIDTH*tile +: TILE_WIDTH] = out_b[TILE_WIDTH-1:0];
      end

      DP16KD #(
        .DATA_WIDTH_A(TILE_WIDTH), .DATA_WIDTH_B(TILE_WIDTH),
        .REGMODE_A(WIDE ? "OUTREG" : "NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A(WIDE ? "NORMAL" : "READBEFOREWRITE"),
        .WRITEMODE_B(WIDE ? "NORMAL" : "READBEFOREWRITE"),
        .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
      ) u_ebr (
        .CLKA(wclk), .CEA(1'b1), .OCEA(1'b1), .WEA(WIDE ? 1'b1 : write_en), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .CLKB(rclk), .CEB(read_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]),
        .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]),
        .DIA10(data_a[10]), .DIA11(data_a[11]), .DIA12(data_a[12]), .DIA13(data_a[13]),
        .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]),
        .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
        .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
        .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
        .ADA12(address_a[12]), .ADA13(address_a[13]),
        .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]), .DOA4(out_a[4]),
        .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]), .DOA8(out_a[8]), .DOA9(out_a[9]),
        .DOA10(out_a[10]), .DOA11(out_a[11]), .DOA12(out_a[12]), .DOA13(out_a[13]),
        .DOA14(out_a[14]), .DOA15(out_a[15]), .DOA16(out_a[16]), .DOA17(out_a[17]),
        .DIB0(data_b[0]), .DIB1(data_b[1]), .DIB2(data_b[2]), .DIB3(data_b[3]), .DIB4(data_b[4]),
        .DIB5(data_b[5]), .DIB6(data_b[6]), .DIB7(data_b[7]), .DIB8(data_b[8]), .DIB9(data_b[9]),
        .DIB10(data_b[10]), .DIB11(data_b[11]), .DIB12(data_b[12]), .DIB13(data_b[13]),
        .DIB14(data_b[14]), .DIB15(data_b[15]), .DIB16(data_b[16]), .DIB17(data_b[17]),
        .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
        .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
        .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
        .ADB12(address_b[12]), .ADB13(address_b[13]),
        .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]), .DOB4(out_b[4]),
        .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]), .DOB8(out_b[8]), .DOB9(out_b[9]),
        .DOB10(out_b[10]), .DOB11(out_b[11]), .DOB12(out_b[12]), .DOB13(out_b[13]),
        .DOB14(out_b[14]), .DOB15(out_b[15]), .DOB16(out_b[16]), .DOB17(out_b[17]));
    end
`endif
  end

  // Syndrome
  typedef logic [CHECK_WIDTH-1:0] syndrome_t;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t     decode_word;
  /* verilator lint_on UNUSEDSIGNAL */
  syndrome_t syndrome;

  if (READ_LATENCY == 4) begin : gen_syndrome_reg
    logic [CHECK_WIDTH-1:0] syndrome_now;

    ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b1)) u_syndrome (
      .data  (held_word[DATA_WIDTH-1:0]),
      .check (held_word[WORD_WIDTH-1:DATA_WIDTH]),
      .result(syndrome_now)
    );

    always_ff @(posedge rclk) begin
      decode_word <= held_word;
      syndrome    <= syndrome_now;
    end
  end else begin : gen_syndrome_direct
    assign decode_word = held_word;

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

  // Test whether every odd syndrome is a single error, as when every odd column is used
  function automatic logic odd_is_single();
    for (int value = 0; value < (1 << CHECK_WIDTH); value++)
      if (ecc_pkg::weight(value) % 2 == 1 && !SINGLES[value]) return 1'b0;
    return 1'b1;
  endfunction

  localparam bit PARITY_FLAG = odd_is_single();

  logic decoded_single, decoded_double;

  // Chain the flag cells four pins at a time. Item CHECK_WIDTH of the double chain is the
  // single flag, which vetoes the result, so the double flag costs no separate cell.
  function automatic int chain_item(int node, int pin);
    return node == 0 ? pin : 3*node + pin;
  endfunction

  function automatic logic [15:0] chain_init(int node, int items, bit parity);
    logic [15:0] table_bits = '0;
    for (int index = 0; index < 16; index++) begin
      logic value = 1'b0, veto = 1'b0;
      for (int pin = 0; pin < 4; pin++)
        if ((node > 0 && pin == 0) || chain_item(node, pin) < items) begin
          if (!parity && node > 0 && pin > 0 && chain_item(node, pin) == CHECK_WIDTH)
            veto = ((index >> pin) & 1) == 1;
          else if (parity)
            value ^= ((index >> pin) & 1) == 1;
          else
            value |= ((index >> pin) & 1) == 1;
        end
      table_bits[index] = value && !veto;
    end
    return table_bits;
  endfunction

  // Fill each even syndrome, which is never a single error, with the entry of its neighbour
  // across one bit, so that the lookup after the parity needs one input fewer. The bit was
  // found by trial with ABC, 2 at 64 data bits and 7 at 77. Every bit maps alike at the
  // other widths.
  localparam int FOLD_BIT = CHECK_WIDTH == 8 ? (DATA_WIDTH > 64 ? 7 : 2) : 0;

  function automatic logic [(1 << ecc_pkg::MAX_CHECK)-1:0] folded_singles();
    logic [(1 << ecc_pkg::MAX_CHECK)-1:0] folded = '0;
    for (int value = 0; value < (1 << CHECK_WIDTH); value++)
      folded[value] = ecc_pkg::weight(value) % 2 == 1 ? SINGLES[value] : SINGLES[value ^ (1 << FOLD_BIT)];
    return folded;
  endfunction

  localparam logic [(1 << ecc_pkg::MAX_CHECK)-1:0] FOLDED = folded_singles();

  if (!PARITY_FLAG) begin : gen_single_table
    assign decoded_single = ^syndrome && FOLDED[ecc_pkg::MAX_CHECK'(syndrome)];
  end

  for (genvar chain = PARITY_FLAG ? 0 : 1; chain < 2; chain++) begin : gen_flag
    localparam bit PARITY = chain == 0;
    localparam int ITEMS = PARITY ? CHECK_WIDTH : CHECK_WIDTH + 1;
    localparam int NODES = (ITEMS + 1) / 3;

    logic [ITEMS-1:0] item;
    logic [NODES-1:0] node_out;

    if (PARITY) begin : gen_parity_items
      assign item = syndrome;
    end else begin : gen_double_items
      assign item = {decoded_single, syndrome};
    end

    for (genvar node = 0; node < NODES; node++) begin : gen_node
      localparam logic [15:0] INIT = chain_init(node, ITEMS, PARITY);

      logic [3:0] pins;

      for (genvar pin = 0; pin < 4; pin++) begin : gen_pin
        if (node > 0 && pin == 0) begin : gen_chain
          assign pins[pin] = node_out[node-1];
        end else if (chain_item(node, pin) < ITEMS) begin : gen_item
          assign pins[pin] = item[chain_item(node, pin)];
        end else begin : gen_tied
          assign pins[pin] = 1'b0;
        end
      end
`ifdef SYNTHESIS
      LUT4 #(.INIT(INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(node_out[node]));
`else
      assign node_out[node] = INIT[pins];
`endif
    end

    if (PARITY) begin : gen_single
      assign decoded_single = node_out[NODES-1];
    end else begin : gen_double
      assign decoded_double = node_out[NODES-1];
    end
  end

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
    logic                    slot_dirty, slot_hit, dirty_now, pending_next, active_next;
    logic [ADDR_WIDTH-1:0]   slot_next;
    logic [(ADDR_WIDTH+1)/2-1:0] address_match;
    logic [8:0]              unused_slot_copies;
    logic                    unused_slot_mismatch;

    // Take the slot address from the caller's counter when it steps by one on every
    // acknowledge and holds otherwise, which saves a triplicated copy of the address
    if (SCRUB_STEP) begin : gen_slot_step
      assign slot_addr = scrub_addr - 1'b1;
      assign slot_next = issue_scrub ? scrub_addr : slot_addr;
    end else begin : gen_slot_held
      logic [ADDR_WIDTH-1:0]   unused_slot_vote;
      logic [3*ADDR_WIDTH-1:0] slot_copies;
      logic                    unused_slot_address_mismatch;

      // Vote the slot address in cells of its own and load it on every clock, so that the
      // write port and the hit test share one vote instead of ABC copying it into each
      localparam logic [15:0] VOTE_INIT = 16'h00E8;
      localparam logic [15:0] SELECT_INIT = 16'h00CA;

      for (genvar position = 0; position < ADDR_WIDTH; position++) begin : gen_slot_bit
        logic [3:0] vote_pins, next_pins;

        assign vote_pins = {1'b0, slot_copies[2*ADDR_WIDTH + position],
                            slot_copies[ADDR_WIDTH + position], slot_copies[position]};
        assign next_pins = {1'b0, issue_scrub, scrub_addr[position], slot_addr[position]};
`ifdef SYNTHESIS
        LUT4 #(.INIT(VOTE_INIT)) u_vote (.A(vote_pins[0]), .B(vote_pins[1]), .C(vote_pins[2]),
                                         .D(vote_pins[3]), .Z(slot_addr[position]));
        LUT4 #(.INIT(SELECT_INIT)) u_next (.A(next_pins[0]), .B(next_pins[1]), .C(next_pins[2]),
                                           .D(next_pins[3]), .Z(slot_next[position]));
`else
        assign slot_addr[position] = VOTE_INIT[vote_pins];
        assign slot_next[position] = SELECT_INIT[next_pins];
`endif
      end

      tmr_reg #(.WIDTH(ADDR_WIDTH)) u_slot_addr (
        .clk      (rclk),
        .rst      (rrst_tmr),
        .en       (1'b1),
        .d        (slot_next),
        .q        (unused_slot_vote),
        .q_copies (slot_copies),
        .mismatch (unused_slot_address_mismatch)
      );
    end

    // Compare the user write address with the address being scrubbed, two bits to a cell
    localparam logic [15:0] PAIR_INIT = 16'h9009;

    for (genvar pair = 0; pair < (ADDR_WIDTH + 1) / 2; pair++) begin : gen_match
      logic [3:0] pins;

      if (2*pair + 1 < ADDR_WIDTH) begin : gen_two
        assign pins = {slot_next[2*pair + 1], waddr[2*pair + 1], slot_next[2*pair], waddr[2*pair]};
      end else begin : gen_one
        assign pins = {2'b00, slot_next[2*pair], waddr[2*pair]};
      end
`ifdef SYNTHESIS
      LUT4 #(.INIT(PAIR_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]),
                                      .Z(address_match[pair]));
`else
      assign address_match[pair] = PAIR_INIT[pins];
`endif
    end

    // Drop the write-back if the user writes the word, because the user data is newer
    assign slot_hit  = we && &address_match;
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
      .q_copies (unused_slot_copies),
      .mismatch (unused_slot_mismatch)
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

// Block RAM primitive for the output-register tiles, kept as a black box like LUT4
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`endif
