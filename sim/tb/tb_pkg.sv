// Top-level testbench package

package tb_pkg;

  // Register map
  localparam logic [15:0] ADDR_BOARD_ID        = 16'h0000;
  localparam logic [15:0] ADDR_FW_VERSION      = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0002;
  localparam logic [15:0] ADDR_SOFT_RESET      = 16'h0003;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_SOURCE_ID       = 16'h0008;
  localparam logic [15:0] ADDR_RUN_NUMBER      = 16'h0009;
  localparam logic [15:0] ADDR_DET_EVENT_TYPE  = 16'h000A;
  localparam logic [15:0] ADDR_EXT_L1ID        = 16'h000B;
  localparam logic [15:0] ADDR_LANE_MASK       = 16'h0010;
  localparam logic [15:0] ADDR_LANE_ALIGNED    = 16'h0011;
  localparam logic [15:0] ADDR_EVENT_TIMEOUT   = 16'h0012;
  localparam logic [15:0] ADDR_TYPE_WINDOW     = 16'h0013;
  localparam logic [15:0] ADDR_REALIGN_TIMEOUT = 16'h0014;
  localparam logic [15:0] ADDR_SKEW_TIMEOUT    = 16'h0015;
  localparam logic [15:0] ADDR_PT_LINK         = 16'h0018;
  localparam logic [15:0] ADDR_CAL_K2          = 16'h001C;
  localparam logic [15:0] ADDR_BUSY_TIME       = 16'h0020;
  localparam logic [15:0] ADDR_STICKY          = 16'h0030;
  localparam logic [15:0] ADDR_COUNTERS        = 16'h0040;
  localparam logic [15:0] ADDR_BEND_ADDR       = 16'h0100;
  localparam logic [15:0] ADDR_BEND_DATA       = 16'h0101;
  localparam logic [15:0] ADDR_CAL_ADDR        = 16'h0102;
  localparam logic [15:0] ADDR_CAL_DATA        = 16'h0103;
  localparam logic [15:0] ADDR_ENGINE_CYCLES   = 16'h0200;
  localparam logic [15:0] ADDR_SPY             = 16'h0300;

  localparam logic [31:0] BOARD_ID   = 32'h5046_4C42;
  localparam logic [31:0] FW_VERSION = 32'h0002_0000;

  // Sticky registers, written to clear
  localparam int STICKY_LOCK_LOST     = 0;
  localparam int STICKY_FRAME_DROPPED = 1;
  localparam int STICKY_COPY_FAILED   = 2;
  localparam int STICKY_LINK_FAILED   = 3;

  // Board counters by index from ADDR_COUNTERS
  localparam int COUNT_STALE_SKIPPED    = 0;
  localparam int COUNT_DAMAGED_SKIPPED  = 1;
  localparam int COUNT_CRC_CLASSIFIED   = 2;
  localparam int COUNT_SIZE_CLASSIFIED  = 3;
  localparam int COUNT_CUT_CLASSIFIED   = 4;
  localparam int COUNT_NEWER_DECIDED    = 5;
  localparam int COUNT_SKEW_DECIDED     = 6;
  localparam int COUNT_TIMEOUT_DECIDED  = 7;
  localparam int COUNT_MISSING_ENTRIES  = 8;
  localparam int COUNT_DAMAGED_ENTRIES  = 9;
  localparam int COUNT_LOCK_LOST        = 10;
  localparam int COUNT_FRAME_DROPPED    = 11;
  localparam int COUNT_ENTRY_MISMATCH   = 12;
  localparam int COUNT_DATAPATH_ERROR   = 13;
  localparam int COUNT_FRAGMENT_LOST    = 14;
  localparam int COUNT_STROBE_DISCARDED = 15;
  localparam int COUNT_TYPE_MISSING     = 16;
  localparam int COUNT_ACCEPT_DISCARDED = 17;
  localparam int COUNT_RESYNC           = 18;
  localparam int COUNTERS               = 40;

  // SPY block offsets
  localparam int SPY_STATUS        = 0;
  localparam int SPY_FREEZE_SELECT = 1;
  localparam int SPY_READ_ADDR     = 2;
  localparam int SPY_READ_LOW      = 3;
  localparam int SPY_READ_HIGH     = 4;
  localparam int SPY_RECORDS       = 5;
  localparam int SPY_EVENTS        = 6;

  // CONTROL bits
  localparam logic [31:0] CONTROL_RUN        = 32'h1;
  localparam logic [31:0] CONTROL_SPY_ENABLE = 32'h4;
  localparam logic [31:0] CONTROL_SPY_FREEZE = 32'h8;

  // Check tally
  int passed = 0;
  int failed = 0;

  function automatic void pass(string what);
    passed++;
    if ($test$plusargs("verbose")) $display("[%0t] PASS %s", $time, what);
  endfunction

  function automatic void fail(string what);
    failed++;
    $display("[%0t] FAIL %s", $time, what);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) pass(what);
    else    fail(what);
  endfunction

  // Bunch crossings, counted on the front ends' clock
  longint edges = 0;
  longint bc0_edge = -1;

  function automatic longint bc();
    return bc0_edge < 0 ? -1 : edges - bc0_edge;
  endfunction

  // The lane PLL model copies the measured input period, and its output half period
  // is rounded to 1 ps. Every bunch period is therefore a multiple of 12 ps, so that
  // the lane bit and the edge clock stay whole picoseconds and never slip.
  localparam int BC_PS = 24948;

  int drift_span = -1;

  function automatic int bc_period_ps(longint count);
    if (drift_span < 0)
      if (!$value$plusargs("ttc_drift=%d", drift_span)) drift_span = 0;
    if (drift_span > 0 && ((count / drift_span) % 2) == 1) return BC_PS + 12;
    return BC_PS;
  endfunction

  // Case files
  string case_dir = "";

  function automatic string case_path(string name);
    if (case_dir == "")
      if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/nominal";
    return {case_dir, "/", name};
  endfunction

  // Open a case file and drop its comment line, 0 when it cannot be read
  function automatic int open_case(string name);
    int    fd;
    string line;

    fd = $fopen(case_path(name), "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", case_path(name)));
      return 0;
    end
    if ($fgets(line, fd) == 0 || line.len() == 0 || line.getc(0) != "#") begin
      fail($sformatf("case file %s has no comment line", case_path(name)));
      $fclose(fd);
      return 0;
    end
    return fd;
  endfunction

  // Split a line into tokens
  function automatic void split(string line, ref string tokens[$]);
    string token = "";

    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  // Strict number parsing, so that a damaged line is never read as zero
  function automatic bit parse_dec(string token, output longint value);
    bit negative = 0;
    int start = 0;

    value = 0;
    if (token.len() == 0) return 0;
    if (token.getc(0) == "-") begin
      negative = 1;
      start = 1;
      if (token.len() == 1) return 0;
    end
    for (int i = start; i < token.len(); i++) begin
      byte c = token.getc(i);
      if (c < "0" || c > "9") return 0;
      value = value * 10 + (c - "0");
    end
    if (negative) value = -value;
    return 1;
  endfunction

  function automatic bit parse_hex(string token, output longint value);
    value = 0;
    if (token.len() == 0 || token.len() > 16) return 0;
    for (int i = 0; i < token.len(); i++) begin
      byte c = token.getc(i);
      int  digit;
      if (c >= "0" && c <= "9")      digit = c - "0";
      else if (c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (c >= "A" && c <= "F") digit = c - "A" + 10;
      else return 0;
      value = (value << 4) | digit;
    end
    return 1;
  endfunction

  // Read the next line that holds tokens, 0 at the end of the file
  function automatic bit next_line(int fd, ref string tokens[$], ref int line_number);
    string line;

    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0) return 0;
      line_number++;
      split(line, tokens);
      if (tokens.size() > 0) return 1;
    end
    return 0;
  endfunction

  function automatic void bad_line(string name, int line_number, string why);
    fail($sformatf("%s line %0d: %s", case_path(name), line_number, why));
  endfunction

  // meta.txt
  longint meta_value [string];

  function automatic bit load_meta();
    int    fd, line_number = 1;
    string tokens[$];
    longint value;

    fd = open_case("meta.txt");
    if (fd == 0) return 0;
    while (next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 2 || !parse_dec(tokens[1], value)) begin
        bad_line("meta.txt", line_number, "expected a name and a decimal value");
        $fclose(fd);
        return 0;
      end
      meta_value[tokens[0]] = value;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit meta_exists(string name);
    return meta_value.exists(name);
  endfunction

  function automatic longint meta(string name);
    if (!meta_value.exists(name)) begin
      fail($sformatf("meta.txt has no entry %s", name));
      return 0;
    end
    return meta_value[name];
  endfunction

  // Crossings at which TTC_CLK stops and returns, from ttc.txt
  longint stop_bc [$];
  longint return_bc [$];
  bit     ttc_hold = 0;

  // Shared run state
  bit   run_started = 0;
  int   fragments_seen = 0;
  int   fragments_expected = 0;
  bit   fragment_lost [int];

endpackage
