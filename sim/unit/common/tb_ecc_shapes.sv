// ECC RAM shapes testbench

/* verilator lint_off DECLFILENAME */
module ecc_shape_check #(
  parameter int DEPTH   = 64,
  parameter int WIDTH   = 26,
  parameter     STYLE   = "block",
  parameter int LATENCY = 2,
  parameter bit SCRUB   = 1'b0,
  parameter bit STEP    = 1'b0,
  parameter int SEED    = 1,
  parameter int CYCLES  = 6000
) (
  output logic done,
  output int   passed,
  output int   failed
);

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int CHECK = ecc_pkg::check_width(WIDTH);
  localparam int WORD = WIDTH + CHECK;
  localparam int AW = $clog2(DEPTH);

  typedef logic [WORD-1:0] word_t;

  string name;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("tb_ecc_shapes: FAIL %s: %s", name, what);
    end
  endtask

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [2:0]       rst_tmr;
  logic             we, re, scrub_req;
  logic [AW-1:0]    waddr, raddr, scrub_addr;
  logic [WIDTH-1:0] wdata, rdata;
  logic             rvalid, rsingle, rdouble, scrub_ack, err_single, err_double;

  ecc_ram #(
    .DEPTH        (DEPTH),
    .DATA_WIDTH   (WIDTH),
    .STYLE        (STYLE),
    .READ_LATENCY (LATENCY),
    .SCRUB        (SCRUB),
    .SCRUB_STEP   (STEP)
  ) dut (
    .wclk (clk), .we, .waddr, .wdata,
    .rclk (clk), .rrst_tmr (rst_tmr), .re, .raddr, .rvalid, .rdata, .rsingle, .rdouble,
    .scrub_req, .scrub_addr, .scrub_ack, .err_single, .err_double
  );

  // Encode and decode with the package reference, against a column table built once
  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK);

  function automatic word_t codeword(logic [WIDTH-1:0] data);
    ecc_pkg::check_t bits = ecc_pkg::encode_with(ecc_pkg::data_t'(data), WIDTH, COLUMNS);
    return {bits[CHECK-1:0], data};
  endfunction

  function automatic ecc_pkg::decode_t decode(word_t word);
    return ecc_pkg::decode_with(ecc_pkg::data_t'(word[WIDTH-1:0]),
                                ecc_pkg::check_t'(word[WORD-1:WIDTH]), WIDTH, CHECK, COLUMNS);
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    logic [127:0] wide = {$urandom, $urandom, $urandom, $urandom};
    return wide[WIDTH-1:0];
  endfunction

  // Reference model, written from the rules of the wrapper rather than from its registers
  word_t            memory [DEPTH];
  word_t            array_history [4];
  bit               known_history [4];
  bit               user_history [5];
  bit               scrub_history [5];
  bit               slot_active, slot_pending, slot_dirty;
  logic [AW-1:0]    slot_addr;
  logic [WIDTH-1:0] slot_data;
  bit               slot_single;
  bit               flip_pending;
  bit               in_reset;
  bit               acked;
  int               flip_word;
  word_t            flip_value;

  // Count the races that the scrub write-back must lose or wait out
  int hits_at_issue, hits_in_flight, hits_pending, deferred, written_back, dropped;

  function automatic bit issue_now();
    return SCRUB && scrub_req && !re && !slot_active;
  endfunction

  always @(posedge clk) begin
    bit               issue, hit, write_back, result;
    logic [AW-1:0]    read_address;
    word_t            read_value;
    ecc_pkg::decode_t scrubbed;

    issue = issue_now();
    acked = issue;
    read_address = re ? raddr : scrub_addr;
    read_value = memory[read_address];
    hit = we && waddr == (issue ? scrub_addr : slot_addr);
    write_back = SCRUB && slot_pending && !we;
    result = scrub_history[LATENCY];

    // Slot of the scrub in flight
    if (in_reset) begin
      {slot_active, slot_pending, slot_dirty} = '0;
      slot_addr = '0;
    end else if (issue) begin
      if (hit) hits_at_issue++;
      slot_active = 1'b1;
      slot_pending = 1'b0;
      slot_dirty = hit;
      slot_addr = scrub_addr;
      scrubbed = decode(read_value);
      slot_data = scrubbed.data[WIDTH-1:0];
      slot_single = scrubbed.single_error;
    end else if (result) begin
      if (hit) hits_in_flight++;
      if (slot_single && (slot_dirty || hit)) dropped++;
      slot_pending = slot_single && !slot_dirty && !hit;
      slot_active = slot_pending;
      slot_dirty = slot_dirty || hit;
    end else if (slot_pending) begin
      if (hit) hits_pending++;
      else if (we) deferred++;
      else written_back++;
      slot_pending = we && !hit;
      slot_active = slot_pending;
      slot_dirty = slot_dirty || hit;
    end else begin
      if (hit && slot_active) hits_in_flight++;
      slot_dirty = slot_dirty || hit;
    end

    // Array, write port first and the backdoor on top
    if (we) memory[waddr] = codeword(wdata);
    else if (write_back) memory[slot_addr] = codeword(slot_data);
    if (flip_pending) memory[flip_word] = flip_value;
    flip_pending = 1'b0;

    // Read pipeline
    for (int stage = 3; stage > 0; stage--) begin
      array_history[stage] = array_history[stage - 1];
      known_history[stage] = known_history[stage - 1];
    end
    if (re || issue) begin
      array_history[0] = read_value;
      known_history[0] = !$isunknown(read_value);
    end
    for (int stage = 4; stage > 0; stage--) begin
      user_history[stage] = !in_reset && user_history[stage - 1];
      scrub_history[stage] = !in_reset && scrub_history[stage - 1];
    end
    user_history[1] = !in_reset && re;
    scrub_history[1] = !in_reset && issue;
  end

  // Compare every output in every cycle
  task automatic compare(string when);
    ecc_pkg::decode_t expected;
    bit               valid_now, result_now;

    expected = decode(array_history[LATENCY - 1]);
    valid_now = user_history[LATENCY];
    result_now = scrub_history[LATENCY];
    check(rvalid == valid_now, $sformatf("%s: rvalid %b expected %b", when, rvalid, valid_now));
    check(scrub_ack == issue_now(), $sformatf("%s: scrub_ack %b", when, scrub_ack));
    if (known_history[LATENCY - 1]) begin
      check(rdata == expected.data[WIDTH-1:0],
            $sformatf("%s: rdata %h expected %h", when, rdata, expected.data[WIDTH-1:0]));
      check(rsingle == expected.single_error && rdouble == expected.double_error,
            $sformatf("%s: flags %b%b expected %b%b", when, rsingle, rdouble,
                      expected.single_error, expected.double_error));
      check(err_single == ((valid_now || result_now) && expected.single_error) &&
            err_double == ((valid_now || result_now) && expected.double_error),
            $sformatf("%s: error pulses %b%b", when, err_single, err_double));
    end
  endtask

  // Clear the read pipeline and the slot at once, as the asynchronous reset does
  task automatic clear_control();
    for (int stage = 0; stage < 5; stage++) begin
      user_history[stage] = 1'b0;
      scrub_history[stage] = 1'b0;
    end
    {slot_active, slot_pending, slot_dirty} = '0;
    slot_addr = '0;
  endtask

  // Time a lone read on idle ports
  task automatic lone_read(logic [AW-1:0] address);
    int waited = 0;

    re = 1'b1;
    raddr = address;
    @(negedge clk);
    re = 1'b0;
    while (!rvalid && waited < 8) begin
      waited++;
      @(negedge clk);
    end
    check(waited + 1 == LATENCY, $sformatf("lone read: valid after %0d cycles", waited + 1));
    check(rdata == memory[address][WIDTH-1:0], "lone read: data");
    @(negedge clk);
    check(!rvalid, "lone read: valid longer than one cycle");
  endtask

  initial begin
    int seed;

    name = $sformatf("%0d x %0d %s latency %0d%s%s", DEPTH, WIDTH, STYLE, LATENCY,
                     SCRUB ? " scrub" : "", STEP ? " step" : "");
    {done, passed, failed} = '0;
    {hits_at_issue, hits_in_flight, hits_pending, deferred, written_back, dropped} = '0;
    {slot_active, slot_pending, slot_dirty, flip_pending, acked} = '0;
    slot_addr = '0;
    for (int stage = 0; stage < 5; stage++) begin
      user_history[stage] = 1'b0;
      scrub_history[stage] = 1'b0;
    end
    for (int stage = 0; stage < 4; stage++) known_history[stage] = 1'b0;
    seed = SEED;
    void'($urandom(seed));
    {we, re, scrub_req} = '0;
    {waddr, raddr, scrub_addr, wdata} = '0;
    rst_tmr = 3'b111;
    in_reset = 1'b1;
    repeat (3) @(negedge clk);
    rst_tmr = 3'b000;
    in_reset = 1'b0;

    // Fill every word
    for (int address = 0; address < DEPTH; address++) begin
      we = 1'b1;
      waddr = AW'(address);
      wdata = random_data();
      @(negedge clk);
    end
    we = 1'b0;
    @(negedge clk);

    // Read latency
    for (int address = 0; address < 4; address++) lone_read(AW'(address));

    // Read a word with every syndrome and check the flags against the package decoder
    for (int value = 0; value < (1 << CHECK); value++) begin
      word_t            word;
      ecc_pkg::decode_t expected;

      word = {CHECK'(value), WIDTH'(0)};
      expected = decode(word);
      flip_pending = 1'b1;
      flip_word = 0;
      flip_value = word;
      dut.backdoor_write(0, word);
      @(negedge clk);
      re = 1'b1;
      raddr = '0;
      @(negedge clk);
      re = 1'b0;
      repeat (LATENCY - 1) @(negedge clk);
      check(rvalid && rdata == expected.data[WIDTH-1:0] && rsingle == expected.single_error &&
            rdouble == expected.double_error && err_single == expected.single_error &&
            err_double == expected.double_error,
            $sformatf("syndrome %0h: data %h flags %b%b pulses %b%b", value, rdata, rsingle,
                      rdouble, err_single, err_double));
    end

    // Random traffic with upsets, resets and writes aimed at the scrub slot
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      we = $urandom_range(0, 2) == 0;
      waddr = AW'($urandom_range(0, DEPTH - 1));
      if ($urandom_range(0, 2) == 0) waddr = $urandom_range(0, 1) == 0 ? scrub_addr : slot_addr;
      wdata = random_data();
      re = $urandom_range(0, 3) == 0;
      raddr = AW'($urandom_range(0, DEPTH - 1));
      scrub_req = $urandom_range(0, 2) != 0;
      // Step the scrub address on every acknowledge, or move it at random where the
      // wrapper keeps its own copy
      if (STEP && acked) scrub_addr = scrub_addr + 1'b1;
      if (!STEP && cycle % 9 == 0) scrub_addr = AW'($urandom_range(0, DEPTH - 1));
      if (cycle % 500 == 250) begin
        {rst_tmr, in_reset} = 4'b1111;
        clear_control();
      end
      if (cycle % 500 == 252) {rst_tmr, in_reset} = 4'b0000;

      // Flip one or two bits of a word that no port writes in this cycle
      if (cycle % 3 == 1) begin
        int    word, first, second;
        word_t value;

        word = $urandom_range(0, DEPTH - 1);
        first = $urandom_range(0, WORD - 1);
        second = $urandom_range(0, WORD - 1);
        if (!(we && int'(waddr) == word) && !(slot_pending && int'(slot_addr) == word)) begin
          value = memory[word];
          value[first] = ~value[first];
          if (cycle % 15 == 1) value[second] = ~value[second];
          flip_pending = 1'b1;
          flip_word = word;
          flip_value = value;
          dut.backdoor_write(word, value);
        end
      end
      #1 compare($sformatf("cycle %0d", cycle));
      @(negedge clk);
    end
    {we, re, scrub_req} = '0;
    repeat (LATENCY + 4) @(negedge clk);
    for (int address = 0; address < DEPTH; address++)
      check(dut.backdoor_read(address) == memory[address], $sformatf("stored word %0d", address));

    // Every race of a user write against the write-back must have come up
    if (SCRUB) begin
      $display("tb_ecc_shapes: %s: %0d written back, %0d deferred, user writes hit at issue %0d, in flight %0d, pending %0d",
               name, written_back, deferred, hits_at_issue, hits_in_flight, hits_pending);
      check(written_back > 0 && deferred > 0, "write-back and its deferral not exercised");
      check(hits_at_issue > 0 && hits_in_flight > 0 && hits_pending > 0 && dropped > 0,
            "a user write against the scrub slot not exercised");
    end
    $display("tb_ecc_shapes: %s: %0d passed, %0d failed", name, passed, failed);
    done = 1'b1;
  end
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on BLKSEQ */

endmodule
/* verilator lint_on DECLFILENAME */

module tb_ecc_shapes;

  // Shapes of the design, at small depths, and every latency with and without the scrub
  localparam int SHAPES = 14;

  logic [SHAPES-1:0] done;
  int                passed [SHAPES];
  int                failed [SHAPES];

  ecc_shape_check #(.DEPTH(16), .WIDTH(26), .STYLE("distributed"), .LATENCY(1), .SEED(1))
    lane (.done(done[0]), .passed(passed[0]), .failed(failed[0]));
  ecc_shape_check #(.DEPTH(24), .WIDTH(22), .STYLE("distributed"), .LATENCY(1), .SEED(2))
    queue (.done(done[1]), .passed(passed[1]), .failed(failed[1]));
  ecc_shape_check #(.DEPTH(48), .WIDTH(52), .STYLE("distributed"), .LATENCY(2), .SEED(3))
    payload (.done(done[2]), .passed(passed[2]), .failed(failed[2]));
  ecc_shape_check #(.DEPTH(64), .WIDTH(52), .LATENCY(3), .SCRUB(1'b1), .SEED(4))
    staging (.done(done[3]), .passed(passed[3]), .failed(failed[3]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(64), .LATENCY(3), .SCRUB(1'b1), .SEED(5))
    accumulator (.done(done[4]), .passed(passed[4]), .failed(failed[4]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(10), .LATENCY(3), .SCRUB(1'b1), .SEED(6))
    bend (.done(done[5]), .passed(passed[5]), .failed(failed[5]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(77), .LATENCY(3), .SEED(7))
    accept (.done(done[6]), .passed(passed[6]), .failed(failed[6]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(16), .LATENCY(2), .SEED(8))
    l1a (.done(done[7]), .passed(passed[7]), .failed(failed[7]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(14), .LATENCY(1), .SEED(9))
    length (.done(done[8]), .passed(passed[8]), .failed(failed[8]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(64), .LATENCY(4), .SCRUB(1'b1), .SEED(10))
    latency4 (.done(done[9]), .passed(passed[9]), .failed(failed[9]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(26), .LATENCY(1), .SCRUB(1'b1), .SEED(11))
    latency1 (.done(done[10]), .passed(passed[10]), .failed(failed[10]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(9), .LATENCY(2), .SCRUB(1'b1), .SEED(12))
    latency2 (.done(done[11]), .passed(passed[11]), .failed(failed[11]));
  ecc_shape_check #(.DEPTH(32), .WIDTH(64), .LATENCY(3), .SCRUB(1'b1), .STEP(1'b1), .SEED(13))
    step64 (.done(done[12]), .passed(passed[12]), .failed(failed[12]));
  ecc_shape_check #(.DEPTH(64), .WIDTH(10), .LATENCY(3), .SCRUB(1'b1), .STEP(1'b1), .SEED(14))
    step10 (.done(done[13]), .passed(passed[13]), .failed(failed[13]));

  initial begin
    int total_passed, total_failed;

    total_passed = 0;
    total_failed = 0;
    wait (&done);
    for (int shape = 0; shape < SHAPES; shape++) begin
      total_passed += passed[shape];
      total_failed += failed[shape];
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  end

endmodule
