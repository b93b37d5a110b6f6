// Spy buffer read-back, included in tb_top

  localparam int SPY_SRAM_WORDS = 1 << `TB_SPY_SRAM_BITS;

  // +spy enables capture and checks the records at the end. The data words of the
  // newest +spy_full=N records (1 by default) are read over SPI, those of the others
  // straight from the SRAM devices.
  bit spy_on = 0;
  int spy_full_records = 1;
  int spy_reset_at = -1;
  int spy_dropped_before = 0;

  function automatic void spy_options();
    spy_on = $test$plusargs("spy");
    if (!$value$plusargs("spy_full=%d", spy_full_records)) spy_full_records = 1;
`ifdef TB_NETLIST
    if (spy_on) fail("the spy check reads the SRAM pads by their RTL names and is left out of netlist runs");
`endif
  endfunction

  task automatic spy_read(input int offset, output logic [31:0] value);
    u_spi.read(ADDR_SPY + 16'(offset), value);
  endtask

  // Fetch one SRAM word or status word through the window
  task automatic spy_fetch(input logic [31:0] address, output logic [63:0] word, output bit done);
    logic [31:0] status, low, high;

    u_spi.write(ADDR_SPY + 16'(SPY_READ_ADDR), address);
    done = 0;
    for (int tries = 0; tries < 4 && !done; tries++) begin
      spy_read(SPY_STATUS, status);
      done = status[4];
    end
    spy_read(SPY_READ_LOW, low);
    spy_read(SPY_READ_HIGH, high);
    word = {high, low};
    if (done && status[6]) fail($sformatf("spy word at %08h read as uncorrectable", address));
  endtask

  // Captures wait for the SRAM's initialization, so the run starts after it
  task automatic spy_wait_initialized();
    logic [63:0] status_word;
    bit          done;

    for (int tries = 0; tries < 40; tries++) begin
      spy_fetch(32'h8000_0000, status_word, done);
      if (done && status_word[42]) break;
      #(20us);
    end
    check(done && status_word[42], $sformatf("spy SRAM initialized before the run (status word 0 %016h)",
                                             status_word));
  endtask

  // The full-size SRAM takes 2^21 cycles (20.9 ms) to initialize, far longer than any
  // case. Without a smaller size from pf_top, the scrub address is forced to its last
  // word for the cycles of the initialization write that ends the phase, so the words
  // above stay as the devices start, all zero, which is the blank word. An
  // initialization after the first may run +spy_init_us first, so that captures meet
  // a full FIFO.
  int spy_init_skips = 0;
  int spy_init_us = 0;

`ifdef TB_SPY_INIT_SKIP
`ifndef TB_NETLIST
  initial begin
    if (!$value$plusargs("spy_init_us=%d", spy_init_us)) spy_init_us = 0;
    forever begin
      wait (`TB_SPY_SRAM.phase == 2'd1);
      if (spy_init_skips > 0 && spy_init_us > 0) #(spy_init_us * 1us);
      @(negedge `TB_SPY_SRAM.clk);
      force `TB_SPY_SRAM.scrub_addr = '1;
      wait (`TB_SPY_SRAM.phase != 2'd1);
      @(negedge `TB_SPY_SRAM.clk);
      release `TB_SPY_SRAM.scrub_addr;
      spy_init_skips++;
      $display("[%0t] spy SRAM initialization cut short (%0d)", $time, spy_init_skips);
    end
  end
`endif
`endif

  // A word straight from the devices, with its check bits verified
  function automatic logic [63:0] spy_peek(int address, inout int bad);
    logic [71:0]     codeword = u_sram.peek(address);
    ecc_pkg::check_t check = ecc_pkg::encode(ecc_pkg::data_t'(codeword[63:0]), 64);
    if (check[7:0] != codeword[71:64]) bad++;
    return codeword[63:0];
  endfunction

  // Freeze, drain, then walk the records from the newest backwards and compare each
  // with the record of its event in spy.txt
  task automatic check_spy();
    logic [31:0] status, records, events;
    logic [63:0] word, trailer, header;
    logic [63:0] found [$];
    int          address, trailer_address, header_address, length, event_number, walked = 0;
    int          matched = 0, full = 0, bad_words = 0, stale = 0;
    bit          done;
    string       text;

    u_spi.write(ADDR_CONTROL, control_value | CONTROL_SPY_FREEZE);
    for (int tries = 0; tries < 20; tries++) begin
      spy_read(SPY_STATUS, status);
      if (status[0] && !status[2]) break;
    end
    check(status[0] && !status[2], $sformatf("spy frozen with no record open (SPY_STATUS %08h)", status));
    for (int tries = 0; tries < 20; tries++) begin
      spy_fetch(32'h8000_0000, word, done);
      if (done && word[43]) break;
    end
    check(done && word[43] && word[42], $sformatf("spy stream drained (status word 0 %016h)", word));
    address = int'(word[20:0]);
    $display("[%0t] spy: committed pointer %0d, walking the records", $time, address);

    // Walk the trailers back, and read every record from its header
    forever begin
      trailer_address = (address + SPY_SRAM_WORDS - 1) % SPY_SRAM_WORDS;
      spy_fetch(32'(trailer_address), trailer, done);
      if (!done || trailer == '0) break;
      if (tb_spy_pkg::kind(trailer) != 2'b11) begin
        fail($sformatf("spy: word %016h before address %0d is not a trailer", trailer, address));
        break;
      end
      length = int'(trailer[39:28]);
      event_number = int'(trailer[55:40]);
      walked += length;
      if (length < 2 || walked > SPY_SRAM_WORDS) break;
      header_address = (trailer_address + 1 - length + SPY_SRAM_WORDS) % SPY_SRAM_WORDS;
      found.delete();
      if (full < spy_full_records) begin
        u_spi.write(ADDR_SPY + 16'(SPY_READ_ADDR), 32'(header_address));
        for (int i = 0; i < length; i++) begin
          logic [31:0] low, high;
          spy_read(SPY_READ_LOW, low);
          spy_read(SPY_READ_HIGH, high);
          found.push_back({high, low});
        end
        full++;
      end else begin
        spy_fetch(32'(header_address), header, done);
        found.push_back(header);
        for (int i = 1; i < length - 1; i++)
          found.push_back(spy_peek((header_address + i) % SPY_SRAM_WORDS, bad_words));
        found.push_back(trailer);
      end
      if (found[0][59:44] != 16'(event_number) || tb_spy_pkg::kind(found[0]) != 2'b10) break;
      if (spy_reset_at >= 0 && event_number < spy_reset_at) stale++;
      text = tb_spy_pkg::compare(found);
      check(text == "", $sformatf("spy record of event %0d, %0d words at %0d%s", event_number, length,
                                  header_address, text == "" ? "" : {":", text}));
      if (text == "") matched++;
      address = header_address;
    end
    check(bad_words == 0, $sformatf("spy: %0d SRAM words with wrong check bits", bad_words));
    spy_read(SPY_RECORDS, records);
    spy_read(SPY_EVENTS, events);
    $display("[%0t] spy: %0d records matched, %0d of them read whole over SPI, SPY_RECORDS %0d written %0d dropped, SPY_EVENTS %0d",
             $time, matched, full, records[15:0], records[31:16], events[15:0]);
    check(int'(events[15:0]) == fragments_expected % 65536,
          $sformatf("SPY_EVENTS %0d after %0d events", events[15:0], fragments_expected));
    if (spy_reset_at < 0) begin
      check(matched == tb_spy_pkg::record_sequence.size() && records[15:0] == 16'(matched) && records[31:16] == '0,
            $sformatf("spy: %0d of %0d records found, SPY_RECORDS %08h", matched,
                      tb_spy_pkg::record_sequence.size(), records));
    end else begin
      check(matched > 0 && stale == 0,
            $sformatf("spy: %0d records after the SRAM reset, %0d from before it", matched, stale));
      if (spy_init_us > 0)
        check(int'(records[31:16]) > spy_dropped_before,
              $sformatf("spy: captures dropped while the SRAM was initialized after its reset (%0d, %0d before)",
                        records[31:16], spy_dropped_before));
    end
    u_spi.write(ADDR_CONTROL, control_value);
  endtask

  // The spy path never raises BUSY. While its FIFO is above three-quarter fill or
  // blocked, the timing unit's busy inputs must be explained by the rings.
  longint spy_pressure_cycles = 0;
  longint spy_busy_faults = 0;
  int     spy_fifo_peak = 0;

`ifndef TB_NETLIST
  always @(posedge `TB_LINK_CLK)
    if (run_started && spy_on) begin
      int level;
      level = int'(`TB_SPY_FIFO_LEVEL);
      if (level > spy_fifo_peak) spy_fifo_peak = level;
      if (level >= 384 || `TB_SPY_LINK_BLOCKED === 1'b1) begin
        spy_pressure_cycles++;
        if (`TB_BUSY_LEVELS != '0 && !ring_busy_any() && `TB_BUILDER_BUSY !== 1'b1) begin
          spy_busy_faults++;
          if (spy_busy_faults <= 3)
            $display("[%0t] BC %0d: busy levels %h with the spy FIFO at %0d and neither a ring nor the builder at its busy level",
                     $time, tb_pkg::bc(), `TB_BUSY_LEVELS, level);
        end
      end
    end
`endif

  function automatic bit ring_busy_any();
    bit any = 0;
`ifndef TB_NETLIST
    for (int lane = 0; lane < 32; lane++) any |= ring_busy[lane];
`endif
    return any;
  endfunction
