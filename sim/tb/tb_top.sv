// Top-level testbench

`include "tb_paths.svh"

module tb_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_BOARD_ID      = 16'h0000;
  localparam logic [15:0] ADDR_FW_VERSION    = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0002;
  localparam logic [15:0] ADDR_SOFT_RESET    = 16'h0003;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_SOURCE_ID     = 16'h0008;
  localparam logic [15:0] ADDR_EXT_L1ID      = 16'h000B;
  localparam logic [15:0] ADDR_LANE_MASK     = 16'h0010;
  localparam logic [15:0] ADDR_LANE_ALIGNED  = 16'h0011;
  localparam logic [15:0] ADDR_BEND_ADDR     = 16'h0100;
  localparam logic [15:0] ADDR_BEND_DATA     = 16'h0101;
  localparam logic [15:0] ADDR_CAL_ADDR      = 16'h0102;
  localparam logic [15:0] ADDR_CAL_DATA      = 16'h0103;
  localparam logic [15:0] ADDR_COUNTERS      = 16'h0020;
  localparam logic [15:0] ADDR_ENGINE_CYCLES = 16'h0200;
  localparam logic [15:0] ADDR_LANE_STATUS   = 16'h0400;

  // Board
  logic        fe_clk, ttc_clk, osc_clk;
  logic [15:0] lane_a, lane_b;
  logic        l1a, ecr, bcr, ttype_stb, ttc_ready;
  logic [7:0]  ttype;
  logic        spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  logic        busy, reset_n;
  logic [31:0] ud;
  logic        uctrl_n, uwen_n, uclk, ureset_n, lff_n, ldown_n;
  tri   [71:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz;
  logic [1:0]  sram_bw_n, sram_clk;

  tb_clocks u_clocks (.fe_clk, .ttc_clk, .osc_clk);

  tb_ttc u_ttc (.fe_clk, .l1a, .ecr, .bcr, .ttype, .ttype_stb, .ready(ttc_ready));

  // A netlist run takes no domain resets, so the port's own reset is not watched there
`ifdef TB_NETLIST
  tb_spi u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso),
                .port_reset(1'b0));
`else
  tb_spi u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso),
                .port_reset(`TB_LINK_RST));
`endif

  tb_lanes u_lanes (.fe_clk, .lane_a, .lane_b);

  tb_output u_output (.uclk, .ud, .uctrl_n, .uwen_n, .ureset_n, .lff_n, .ldown_n);

  tb_flip u_flip ();

  pf_top u_dut (
    .LANE_A_P(lane_a), .LANE_B_P(lane_b),
    .TTC_CLK(ttc_clk), .TTC_L1A(l1a), .TTC_ECR(ecr), .TTC_BCR(bcr), .TTC_TTYPE(ttype),
    .TTC_TTYPE_STB(ttype_stb), .TTC_READY(ttc_ready), .OSC_CLK(osc_clk),
    .SPI_SCLK(spi_sclk), .SPI_CS_N(spi_cs_n), .SPI_MOSI(spi_mosi), .SPI_MISO(spi_miso),
    .BUSY(busy), .RESET_N(reset_n),
    .UD(ud), .UCTRL_N(uctrl_n), .UWEN_N(uwen_n), .UCLK(uclk), .URESET_N(ureset_n),
    .LFF_N(lff_n), .LDOWN_N(ldown_n),
    .SRAM_DQ(sram_dq), .SRAM_A(sram_a), .SRAM_CE_N(sram_ce_n), .SRAM_WE_N(sram_we_n),
    .SRAM_OE_N(sram_oe_n), .SRAM_ADV_N(sram_adv_n), .SRAM_CKE_N(sram_cke_n), .SRAM_ZZ(sram_zz),
    .SRAM_BW_N(sram_bw_n), .SRAM_CLK(sram_clk));

  // Case contents
  logic [15:0] reg_address [$];
  logic [31:0] reg_data [$];
  longint      host_bc [$];
  logic [15:0] host_address [$];
  logic [31:0] host_data [$];
  logic [31:0] cycles_l1id [$];
  int          cycles_count [$][8];
  logic [9:0]  bend [1024];
  logic [31:0] cal [2048];
  logic [31:0] ext_l1id_start = '0;
  logic [31:0] lane_mask = '0;
  longint      bc_end;
  bit          tables_by_spi = 0;
  bit          bend_by_spi = 0;
  bit          cal_by_spi = 0;

  function automatic bit load_regs();
    int         fd, line_number = 1;
    string      tokens[$];
    longint     address, data;
    logic [9:0] bend_address = '0;
    logic [10:0] cal_address = '0;

    fd = tb_pkg::open_case("regs.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 2 || !tb_pkg::parse_hex(tokens[0], address) || address > 'hffff ||
          !tb_pkg::parse_hex(tokens[1], data) || data > 'hffffffff) begin
        tb_pkg::bad_line("regs.txt", line_number, "expected address and data");
        $fclose(fd);
        return 0;
      end
      reg_address.push_back(16'(address));
      reg_data.push_back(32'(data));

      // Follow the table windows as the register map describes them
      case (16'(address))
        ADDR_BEND_ADDR: bend_address = 10'(data);
        ADDR_BEND_DATA: begin
          bend[bend_address] = 10'(data);
          bend_address++;
        end
        ADDR_CAL_ADDR:  cal_address = 11'(data);
        ADDR_CAL_DATA: begin
          cal[cal_address] = 32'(data);
          cal_address++;
        end
        ADDR_EXT_L1ID:  ext_l1id_start = 32'(data);
        ADDR_LANE_MASK: lane_mask = 32'(data);
        default: ;
      endcase
    end
    $fclose(fd);
    if (reg_address.size() == 0 || reg_address[$] != ADDR_CONTROL || reg_data[$] != 32'h1) begin
      tb_pkg::fail("regs.txt does not end with CONTROL = 0x00000001");
      return 0;
    end
    $display("regs.txt: %0d writes", reg_address.size());
    return 1;
  endfunction

  function automatic bit load_host();
    int     fd, line_number = 1;
    string  tokens[$];
    longint bc, address, data;

    fd = tb_pkg::open_case("host.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 3 || !tb_pkg::parse_dec(tokens[0], bc) || !tb_pkg::parse_hex(tokens[1], address) ||
          address > 'hffff || !tb_pkg::parse_hex(tokens[2], data) || data > 'hffffffff) begin
        tb_pkg::bad_line("host.txt", line_number, "expected bc, address and data");
        $fclose(fd);
        return 0;
      end
      host_bc.push_back(bc);
      host_address.push_back(16'(address));
      host_data.push_back(32'(data));
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_cycles();
    int     fd, line_number = 1;
    string  tokens[$];
    longint value;
    int     counts [8];

    fd = tb_pkg::open_case("cycles.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 9 || !tb_pkg::parse_hex(tokens[0], value) || value > 'hffffffff) begin
        tb_pkg::bad_line("cycles.txt", line_number, "expected ext_l1id and eight counts");
        $fclose(fd);
        return 0;
      end
      cycles_l1id.push_back(32'(value));
      for (int region = 0; region < 8; region++) begin
        if (!tb_pkg::parse_dec(tokens[region + 1], value) || value < 0) begin
          tb_pkg::bad_line("cycles.txt", line_number, "bad cycle count");
          $fclose(fd);
          return 0;
        end
        counts[region] = int'(value);
      end
      cycles_count.push_back(counts);
    end
    $fclose(fd);
    return 1;
  endfunction

  // Engine probe, one record per block in event order
  logic [23:0] probe_l1id [8][$];
  int          probe_cycles [8][$];

  // A netlist has no engine ports to probe, so there only the ENGINE_CYCLES
  // read-back after the last fragment compares the counts
`ifdef TB_NETLIST
  `include "tb_netlist_tables.svh"
`else
  for (genvar region = 0; region < 8; region++) begin : gen_probe
    always @(posedge `TB_ENGINE(region).blk_valid) begin
      probe_l1id[region].push_back(`TB_ENGINE(region).blk_desc.l1id);
      probe_cycles[region].push_back(int'(`TB_ENGINE(region).engine_cycles));
    end
  end
`endif

  // Compare the engine counts of one fragment with cycles.txt
  function automatic void check_cycles(int fragment);
    int mismatched = 0;
    string text = "";

    if (fragment >= cycles_l1id.size()) begin
      tb_pkg::fail($sformatf("cycles.txt has no line for fragment %0d", fragment));
      return;
    end
    for (int region = 0; region < 8; region++) begin
      int found = -1;
      for (int i = 0; i < probe_l1id[region].size(); i++)
        if (probe_l1id[region][i] == cycles_l1id[fragment][23:0]) begin
          found = i;
          break;
        end
      if (found < 0) begin
        mismatched++;
        text = {text, $sformatf(" r%0d none/%0d", region, cycles_count[fragment][region])};
      end else begin
        if (probe_cycles[region][found] != cycles_count[fragment][region]) begin
          mismatched++;
          text = {text, $sformatf(" r%0d %0d/%0d", region, probe_cycles[region][found],
                                  cycles_count[fragment][region])};
        end
        for (int i = 0; i <= found; i++) begin
          void'(probe_l1id[region].pop_front());
          void'(probe_cycles[region].pop_front());
        end
      end
    end
    if (mismatched == 0)
      tb_pkg::pass($sformatf("engine cycles of fragment %0d", fragment));
    else
      tb_pkg::fail($sformatf("engine cycles of fragment %0d (L1ID %08h), got/expected:%s", fragment,
                             cycles_l1id[fragment], text));
  endfunction

  // Register access with a check
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] value;

    u_spi.read(address, value);
    tb_pkg::check((value & mask) === (expected & mask),
                  $sformatf("read %s (0x%04h): got %08h, expected %08h under mask %08h",
                            name, address, value, expected, mask));
  endtask

  // Table words with their check bits
  function automatic logic [31:0] bend_word(int entry);
    ecc_pkg::check_t check = ecc_pkg::encode(ecc_pkg::data_t'(bend[entry]), 10);
    return (32'(check) << 10) | 32'(bend[entry]);
  endfunction

  function automatic logic [71:0] cal_word(int row);
    logic [63:0]     data = {cal[2 * row + 1], cal[2 * row]};
    ecc_pkg::check_t check = ecc_pkg::encode(ecc_pkg::data_t'(data), 64);
    return {check[7:0], data};
  endfunction

  // The scrubbers can write back a word they read just before the backdoor wrote
  // it, so every word is read back through the backdoor and written again if needed.
  task automatic load_tables_backdoor();
    int    rewritten = 0;
    string loaded;

    for (int pass = 0; pass < 3; pass++) begin
      rewritten = 0;
`ifdef TB_NETLIST
      for (int entry = 0; entry < 1024 && !bend_by_spi; entry++) begin
        if (pass > 0 && netlist_bend_read(entry) == bend_word(entry)) continue;
        netlist_bend_write(entry, bend_word(entry));
        rewritten++;
      end
      for (int row = 0; row < 1024 && !cal_by_spi; row++) begin
        if (pass > 0 && netlist_cal_read(0, row) == cal_word(row) && netlist_cal_read(1, row) == cal_word(row)) continue;
        netlist_cal_write(row, cal_word(row));
        rewritten++;
      end
`else
      for (int entry = 0; entry < 1024 && !bend_by_spi; entry++) begin
        if (pass > 0 && 32'(`TB_BEND_RAM.backdoor_read(entry)) == bend_word(entry)) continue;
        `TB_BEND_RAM.backdoor_write(entry, bend_word(entry));
        wait (`TB_BEND_RAM.door_done == `TB_BEND_RAM.door_requests);
        rewritten++;
      end
      for (int row = 0; row < 1024 && !cal_by_spi; row++) begin
        if (pass > 0 && `TB_CAL_MEM0[row] == cal_word(row) && `TB_CAL_MEM1[row] == cal_word(row)) continue;
        `TB_CAL_MEM0[row] = cal_word(row);
        `TB_CAL_MEM1[row] = cal_word(row);
        rewritten++;
      end
`endif
      if (pass > 0 && rewritten == 0) break;
      #(10us);
    end
    tb_pkg::check(rewritten == 0, $sformatf("table words still wrong after the backdoor load: %0d", rewritten));
    loaded = bend_by_spi ? "calibration table" : cal_by_spi ? "bend table" : "bend and calibration tables";
    $display("[%0t] %s loaded through the backdoor", $time, loaded);
  endtask

  // Read a sample of both tables through the register windows
  task automatic check_table_sample();
    int bend_entries [$] = '{0, 1, 2, 511, 512, 1022, 1023};
    int cal_entries [$] = '{0, 1, 2, 1023, 1024, 2046, 2047};

    for (int i = 0; i < 5; i++) begin
      bend_entries.push_back($urandom_range(1023));
      cal_entries.push_back($urandom_range(2047));
    end
    foreach (bend_entries[i]) begin
      u_spi.write(ADDR_BEND_ADDR, 32'(bend_entries[i]));
      expect_register(ADDR_BEND_DATA, 32'(bend[bend_entries[i]]), 32'h3ff,
                      $sformatf("bend entry %0d", bend_entries[i]));
    end
    foreach (cal_entries[i]) begin
      u_spi.write(ADDR_CAL_ADDR, 32'(cal_entries[i]));
      expect_register(ADDR_CAL_DATA, cal[cal_entries[i]], 32'hffffffff,
                      $sformatf("calibration entry %0d", cal_entries[i]));
    end
  endtask

  // Write regs.txt, holding back the final RUN write until the tables are checked
  task automatic write_registers();
    int written = 0;

    for (int i = 0; i < reg_address.size() - 1; i++) begin
      if (!bend_by_spi && reg_address[i] == ADDR_BEND_DATA) continue;
      if (!cal_by_spi && reg_address[i] == ADDR_CAL_DATA) continue;
      u_spi.write(reg_address[i], reg_data[i]);
      written++;
      if (written % 500 == 0) $display("[%0t] %0d register writes", $time, written);
    end
    $display("[%0t] %0d register writes done", $time, written);
    if (!(bend_by_spi && cal_by_spi)) load_tables_backdoor();
    check_table_sample();

    // Read back the plain configuration registers
    for (int i = 0; i < reg_address.size() - 1; i++) begin
      logic [15:0] address = reg_address[i];
      bit          last_write = 1;
      if (!(address == ADDR_CONTROL || (address >= 16'h0008 && address <= 16'h000A) ||
            address == ADDR_LANE_MASK || (address >= 16'h0012 && address <= 16'h0014) ||
            (address >= 16'h0018 && address <= 16'h001C))) continue;
      for (int j = i + 1; j < reg_address.size() - 1; j++)
        if (reg_address[j] == address) last_write = 0;
      if (last_write) expect_register(address, reg_data[i], 32'hffffffff, "configuration");
    end
    u_spi.write(reg_address[$], reg_data[$]);
  endtask

  // Domain resets
  typedef struct {
    longint bc;
    string  domain;
    longint ecr;
    int     first;
    int     count;
    int     held;
  } reset_t;

  reset_t      resets [$];
  int          held_total = 0;
  bit          resets_done = 0;
  logic [31:0] lock_losses_before [32];
  int          fragments_after_link_reset = -1;

  // SOFT_RESET is 64 SCLK periods of 168 ns, 431 crossings, so the write starts
  // this many crossings ahead of the reset crossing of resets.txt
  localparam longint SPI_FRAME_BCS = 434;
  localparam longint REALIGN_BCS = 60000;

  function automatic int domain_bit(string domain);
    case (domain)
      "bunch": return 0;
      "link":  return 1;
      "left":  return 2;
      "right": return 3;
      "sram":  return 4;
      default: return -1;
    endcase
  endfunction

  function automatic bit load_resets();
    int     fd, line_number = 1;
    string  tokens[$];
    longint bc, ecr, first, count, held;

    // A case without resets has no entry and no resets.txt
    if (!tb_pkg::meta_exists("resets") || tb_pkg::meta("resets") == 0) return 1;
`ifdef TB_NETLIST
    // The reset checks watch the domain resets and lane ports by their RTL names
    tb_pkg::fail("domain resets need the RTL's reset and lane port names and are left out of netlist runs");
    return 0;
`endif
    fd = tb_pkg::open_case("resets.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 6 || !tb_pkg::parse_dec(tokens[0], bc) || domain_bit(tokens[1]) < 0 ||
          !tb_pkg::parse_dec(tokens[2], ecr) || !tb_pkg::parse_dec(tokens[3], first) ||
          !tb_pkg::parse_dec(tokens[4], count) || !tb_pkg::parse_dec(tokens[5], held) ||
          bc < 3000 || ecr <= bc || first < 0 || count < 0 || held < 0 ||
          (resets.size() > 0 && bc <= resets[$].ecr)) begin
        tb_pkg::bad_line("resets.txt", line_number, "expected bc, domain, ECR bc, first, count and held");
        $fclose(fd);
        return 0;
      end
      resets.push_back('{bc, tokens[1], ecr, int'(first), int'(count), int'(held)});
      u_output.risk_first.push_back(int'(first));
      u_output.risk_count.push_back(int'(count));
      held_total += int'(held);
    end
    $fclose(fd);
    if (resets.size() != tb_pkg::meta("resets")) begin
      tb_pkg::fail($sformatf("resets.txt has %0d resets, meta.txt %0d", resets.size(), tb_pkg::meta("resets")));
      return 0;
    end
    $display("resets.txt: %0d domain resets", resets.size());
    return 1;
  endfunction

  // Edge waits, because Verilator 5.046 does not build a wait on a task argument
  `define TB_WAIT_LEVEL(signal) \
    if (level) begin if (signal !== 1'b1) @(posedge signal); end \
    else begin if (signal !== 1'b0) @(negedge signal); end

  task automatic wait_domain_reset(string domain, bit level);
`ifndef TB_NETLIST
    case (domain)
      "bunch": `TB_WAIT_LEVEL(`TB_BUNCH_RST)
      "link":  `TB_WAIT_LEVEL(`TB_LINK_RST)
      "left":  `TB_WAIT_LEVEL(`TB_LANE_RST[0])
      "right": `TB_WAIT_LEVEL(`TB_LANE_RST[1])
      default: `TB_WAIT_LEVEL(`TB_SRAM_RST)
    endcase
`endif
  endtask

  function automatic bit has_lane_reset(int side);
    foreach (resets[i])
      if (domain_bit(resets[i].domain) == 2 + side) return 1;
    return 0;
  endfunction

  // Lock-loss counters of the lanes on a side that the case resets
  task automatic read_lock_losses(output logic [31:0] counts [32]);
    for (int lane = 0; lane < 32; lane++) begin
      counts[lane] = '0;
      if (has_lane_reset(lane / 16)) u_spi.read(ADDR_LANE_STATUS + 16'(4 * lane + 2), counts[lane]);
    end
  endtask

  function automatic logic [31:0] register_value(logic [15:0] address);
    logic [31:0] value = '0;
    foreach (reg_address[i])
      if (reg_address[i] == address) value = reg_data[i];
    return value;
  endfunction

  // BUSY over a reset: checked high from busy_from to busy_to, counted over
  // busy_count_from to busy_count_to, and sampled at busy_probe_bc
  longint busy_from = -1, busy_to = -1, busy_gaps = 0;
  longint busy_count_from = -1, busy_count_to = -1, busy_high = 0;
  longint busy_probe_bc = -1;
  logic   busy_at_probe;

  always @(posedge fe_clk) begin
    longint bc;

    bc = tb_pkg::bc();
    if (busy_from >= 0 && bc >= busy_from && bc <= busy_to && busy !== 1'b1) begin
      busy_gaps++;
      if (busy_gaps <= 3) $display("[%0t] BC %0d: BUSY low while the board waits for its ECR", $time, bc);
    end
    if (busy_count_from >= 0 && bc >= busy_count_from && bc < busy_count_to && busy === 1'b1) busy_high++;
    if (bc == busy_probe_bc) busy_at_probe = busy;
  end

  // Lane read ports. After a reset of its side a lane may finish handing over
  // the words already passed, then one end or tag 11 word closes an open frame,
  // and nothing follows until the lane is aligned again and a frame starts.
  typedef enum {PORT_RUN, PORT_CUT, PORT_QUIET} port_state_t;

  port_state_t port_state [32];
  logic [1:0]  last_tag [32];
  bit          port_watch [32];
  bit          aligned_fell [32];
  bit          aligned_again [32];
  int          words_after_reset [32];
  int          cut_words [32];
  int          restarts_seen [32];
  int          port_faults = 0;
  int          other_side_drops = 0;
  int          watched_side = -1;
  realtime     side_reset_at = 0;
  realtime     last_late_word = 0;

  initial
    for (int lane = 0; lane < 32; lane++) begin
      port_state[lane] = PORT_RUN;
      last_tag[lane] = 2'b10;
    end

  function automatic void port_fault(int lane, string what);
    port_faults++;
    if (port_faults <= 5) $display("[%0t] BC %0d: lane %0d read port: %s", $time, tb_pkg::bc(), lane, what);
  endfunction

`ifndef TB_NETLIST
  always @(posedge `TB_LINK_CLK) begin
    for (int lane = 0; lane < 32; lane++) begin
      logic        taken;
      logic [25:0] word;

      taken = `TB_LANE_RD_VALID[lane] && `TB_LANE_RD_EN[lane];
      word = `TB_LANE_WORD[lane];
      if (port_watch[lane]) begin
        if (`TB_LANE_ALIGNED[lane] !== 1'b1) aligned_fell[lane] = 1;
        else if (aligned_fell[lane]) aligned_again[lane] = 1;
      end else if (watched_side >= 0 && lane / 16 != watched_side && `TB_LANE_ALIGNED[lane] !== 1'b1) begin
        other_side_drops++;
      end
      if (taken === 1'b1) begin
        if (port_watch[lane])
          case (port_state[lane])
            PORT_CUT:
              if (word[25:24] == 2'b00) begin
                words_after_reset[lane]++;
                if ($realtime - side_reset_at > last_late_word) last_late_word = $realtime - side_reset_at;
              end
              else if (word[25:24] == 2'b01) port_fault(lane, "start word before the open frame was closed");
              else begin
                cut_words[lane]++;
                port_state[lane] = PORT_QUIET;
              end
            PORT_QUIET:
              if (!aligned_again[lane])
                port_fault(lane, $sformatf("word %07h handed over before the lane was aligned again", word));
              else if (word[25:24] != 2'b01)
                port_fault(lane, $sformatf("first word after the realignment is %07h, not a start word", word));
              else begin
                restarts_seen[lane]++;
                port_state[lane] = PORT_RUN;
                port_watch[lane] = 0;
              end
            default: ;
          endcase
        last_tag[lane] = word[25:24];
      end
    end
  end
`endif

  // SRAM pins idle and SRAM_CLK running around an SRAM reset
  bit sram_watch = 0;
  int sram_pin_faults = 0;
  int sram_clock_edges = 0;

`ifndef TB_NETLIST
  always @(posedge `TB_SRAM_CLK)
    if (sram_watch && !(sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1 && sram_zz === 1'b1 &&
                        sram_dq === 'z)) begin
      sram_pin_faults++;
      if (sram_pin_faults <= 3)
        $display("[%0t] SRAM pins not idle: CE_N %b WE_N %b OE_N %b ZZ %b", $time, sram_ce_n, sram_we_n,
                 sram_oe_n, sram_zz);
    end
`endif

  always @(posedge sram_clk[0]) if (sram_watch) sram_clock_edges++;

  // Read the counters that a reset may change
  task automatic read_counters(output logic [31:0] counts [16]);
    foreach (counts[i]) counts[i] = '0;
    foreach (counts[i])
      if (i inside {0, 1, 2, 7, 8}) u_spi.read(ADDR_COUNTERS + 16'(i), counts[i]);
  endtask

  // Reset edges and the first access, shared with the watcher below
  realtime asserted_at, released_at;
  longint  asserted_bc, released_bc;
  bit      released, accessed;

  task automatic wait_bc(longint target);
    while (tb_pkg::bc() < target) @(posedge fe_clk);
  endtask

  // Let the host writes of host.txt up to a crossing go first, so that a read
  // here never delays one past the accepts that depend on it
  task automatic wait_host_writes(longint last_bc);
    int due = 0;

    foreach (host_bc[i])
      if (host_bc[i] <= last_bc) due++;
    while (host_sent < due) @(posedge fe_clk);
  endtask

  task automatic run_reset(int index);
    reset_t      item = resets[index];
    bit          hold = item.domain == "bunch" || item.domain == "link";
    int          side = item.domain == "left" ? 0 : item.domain == "right" ? 1 : -1;
    logic [31:0] counts_before [16], counts_after [16], value, lock_losses [32];
    longint      first_after = -1;
    int          cuts_before, falls_before;
    bit          seen;
    string       name = {item.domain, " reset"};

    // Counters ahead of the reset
    wait_bc(item.bc - SPI_FRAME_BCS - 2300);
    read_counters(counts_before);
    wait_bc(item.bc - SPI_FRAME_BCS);
    cuts_before = u_output.cuts;
    falls_before = u_output.ureset_falls;
    released = 0;
    accessed = 0;
    $display("[%0t] BC %0d: SOFT_RESET bit %0d, %s", $time, tb_pkg::bc(), domain_bit(item.domain), name);

    // Watch the reset and make the first access in the first cycle after it
    fork
      begin
        wait_domain_reset(item.domain, 1);
        asserted_at = $realtime;
        asserted_bc = tb_pkg::bc();
        if (side >= 0) begin
          watched_side = side;
          side_reset_at = $realtime;
          last_late_word = 0;
          for (int lane = 16 * side; lane < 16 * side + 16; lane++) begin
            port_watch[lane] = 1;
            port_state[lane] = last_tag[lane] inside {2'b00, 2'b01} ? PORT_CUT : PORT_QUIET;
          end
        end
        if (item.domain == "sram") sram_watch = 1;
        if (hold && item.domain == "bunch") begin
          busy_from = asserted_bc + 1;
          busy_to = item.ecr;
        end
        wait_domain_reset(item.domain, 0);
        released_at = $realtime;
        released_bc = tb_pkg::bc();
        released = 1;
        if (item.domain == "link") begin
          busy_from = released_bc + 1;
          busy_to = item.ecr;
        end
        case (item.domain)
          "link": begin
            u_spi.write(ADDR_SOURCE_ID, register_value(ADDR_SOURCE_ID));
          end
          "bunch": begin
            #(3ns);
            u_ttc.inject_accept();
            $display("[%0t] BC %0d: accept in the first bunch cycle after the reset", $time, tb_pkg::bc());
          end
          default: ;
        endcase
        accessed = 1;
      end
    join_none

    if (item.domain == "link") begin
      u_spi.write_resetting(ADDR_SOFT_RESET, 32'h2, seen);
      tb_pkg::check(seen, "link reset seen within 2 us of the last SOFT_RESET bit");
    end else begin
      u_spi.write(ADDR_SOFT_RESET, 32'(1) << domain_bit(item.domain));
    end
    for (int waited = 0; waited < 20 && !released; waited++) #(1us);
    tb_pkg::check(released, $sformatf("%s asserted and released within 20 us of the write", name));
    if (!released) return;
    $display("[%0t] %s asserted at %0.3f ns (BC %0d), released at %0.3f ns (BC %0d)", $time, name,
             asserted_at, asserted_bc, released_at, released_bc);
    wait (accessed);
    if (!hold) begin
      busy_count_from = asserted_bc;
      busy_count_to = item.ecr;
    end
    foreach (u_ttc.accept_bc[i])
      if (first_after < 0 && u_ttc.accept_bc[i] > item.ecr) first_after = u_ttc.accept_bc[i];
    busy_probe_bc = first_after;

    // The link reset may clear the configuration, so the host writes it again
    if (item.domain == "link") begin
      for (int i = 0; i < reg_address.size() - 1; i++)
        if (!(reg_address[i] inside {ADDR_SOURCE_ID, ADDR_EXT_L1ID, ADDR_BEND_ADDR, ADDR_BEND_DATA,
                                     ADDR_CAL_ADDR, ADDR_CAL_DATA}))
          u_spi.write(reg_address[i], reg_data[i]);
      u_spi.write(reg_address[$], reg_data[$]);
      expect_register(ADDR_SOURCE_ID, register_value(ADDR_SOURCE_ID), 32'hffffffff,
                      "SOURCE_ID written in the first link cycle after the reset");
    end
    if (hold) begin
      u_spi.read(ADDR_STATUS, value);
      tb_pkg::check(value[6] && value[7], $sformatf("%s: waiting for an ECR with BUSY asserted (STATUS %08h)",
                                                   name, value));
    end

    // Lanes of the reset side aligned again before the ECR when the case waits for it
    if (side >= 0 && item.ecr >= item.bc + REALIGN_BCS) begin
      logic [31:0] side_mask = side == 0 ? 32'h0000ffff : 32'hffff0000;
      do begin
        #(100us);
        u_spi.read(ADDR_LANE_ALIGNED, value);
      end while ((value & side_mask) != side_mask && tb_pkg::bc() < item.ecr);
      tb_pkg::check((value & side_mask) == side_mask,
                    $sformatf("%s: lanes aligned again by BC %0d before the ECR at BC %0d (LANE_ALIGNED %08h)",
                              name, tb_pkg::bc(), item.ecr, value));
    end else if (side >= 0) begin
      $display("[%0t] %s: the case ends before the side can realign, so realignment is not awaited",
               $time, name);
    end

    // After the resuming ECR
    wait_bc(item.ecr + 100);
    wait_host_writes(item.ecr + 1000);
    if (hold) begin
      tb_pkg::check(busy_gaps == 0, $sformatf("%s: BUSY asserted from BC %0d to the ECR at BC %0d (%0d crossings low)",
                                              name, busy_from, busy_to, busy_gaps));
      busy_from = -1;
    end else begin
      $display("[%0t] %s: BUSY asserted in %0d of the %0d crossings from the reset to the ECR", $time, name,
               busy_high, item.ecr - asserted_bc);
      busy_count_from = -1;
      busy_high = 0;
    end
    read_counters(counts_after);
    u_spi.read(ADDR_STATUS, value);
    $display("[%0t] %s: counters 0x20 %0d -> %0d, 0x21 %0d -> %0d, 0x22 %0d -> %0d, 0x27 %0d -> %0d, 0x28 %0d -> %0d, %0d cuts seen, STATUS %08h",
             $time, name, counts_before[0], counts_after[0], counts_before[1], counts_after[1], counts_before[2], counts_after[2], counts_before[7], counts_after[7],
             counts_before[8], counts_after[8], u_output.cuts - cuts_before, value);
    tb_pkg::check(!value[6], $sformatf("%s: not waiting for an ECR after it (STATUS %08h)", name, value));
    case (item.domain)
      "link": begin
        tb_pkg::check(counts_after[2] == u_output.cuts - cuts_before,
                      $sformatf("link reset: 0x0022 counts %0d partial fragments, %0d cut on the link",
                                counts_after[2], u_output.cuts - cuts_before));
        tb_pkg::check(counts_after[7] == item.held,
                      $sformatf("link reset: 0x0027 counts %0d accepts discarded, %0d sent in the hold",
                                counts_after[7], item.held));
        tb_pkg::check(u_output.ureset_falls > falls_before, "link reset: URESET_N driven low");
      end
      "bunch": begin
        tb_pkg::check(counts_after[2] == counts_before[2],
                      $sformatf("bunch reset: 0x0022 unchanged at %0d (a cut by the reader's own reset is not counted)",
                                counts_after[2]));
        tb_pkg::check(int'(counts_after[7] - counts_before[7]) == item.held ||
                      int'(counts_after[7] - counts_before[7]) == item.held + 1,
                      $sformatf("bunch reset: 0x0027 grew by %0d for %0d accepts in the hold and one in the first cycle",
                                counts_after[7] - counts_before[7], item.held));
        tb_pkg::check(counts_after[8] - counts_before[8] == 1,
                      $sformatf("bunch reset: 0x0028 grew by %0d, expected 1", counts_after[8] - counts_before[8]));
        tb_pkg::check(counts_after[1] - counts_before[1] <= 1,
                      $sformatf("bunch reset: 0x0021 grew by %0d, at most one fragment in progress",
                                counts_after[1] - counts_before[1]));
        tb_pkg::check(u_output.ureset_falls > falls_before, "bunch reset: URESET_N driven low");
      end
      default: begin
        tb_pkg::check(u_output.ureset_falls == falls_before,
                      $sformatf("%s: URESET_N stays high, the output FIFO is not reset", name));
      end
    endcase
    if (first_after >= 0) begin
      wait_bc(first_after + 1);
      if (hold)
        tb_pkg::check(busy_at_probe === 1'b0, $sformatf("%s: BUSY low by the first accept after the ECR (BC %0d)",
                                                        name, first_after));
      else
        $display("[%0t] %s: BUSY %b at the first accept after the ECR (BC %0d)", $time, name, busy_at_probe,
                 first_after);
    end

    // Lane side: aligned fell, no lock loss counted, the other side kept going
    if (side >= 0) begin
      int fell = 0, cut = 0, data_words = 0;
      for (int lane = 16 * side; lane < 16 * side + 16; lane++) begin
        fell += aligned_fell[lane];
        cut += cut_words[lane];
        data_words += words_after_reset[lane];
      end
      tb_pkg::check(fell == 16, $sformatf("%s: aligned fell on %0d of 16 lanes", name, fell));
      tb_pkg::check(other_side_drops == 0,
                    $sformatf("%s: the other side stayed aligned (%0d lane cycles not aligned)", name, other_side_drops));
      $display("[%0t] %s: %0d lanes closed an open frame, %0d data words handed over after the reset, the last %0.3f ns after it",
               $time, name, cut, data_words, last_late_word);
      read_lock_losses(lock_losses);
      for (int lane = 16 * side; lane < 16 * side + 16; lane++)
        tb_pkg::check(lock_losses[lane] == lock_losses_before[lane],
                      $sformatf("%s: lane %0d lock losses %0d, %0d before the run", name, lane,
                                lock_losses[lane], lock_losses_before[lane]));
      watched_side = -1;
    end
    if (item.domain == "sram") begin
      sram_watch = 0;
      tb_pkg::check(sram_pin_faults == 0, $sformatf("sram reset: SRAM pins idle in every SRAM cycle (%0d not)",
                                                   sram_pin_faults));
      tb_pkg::check(sram_clock_edges > 1000, $sformatf("sram reset: SRAM_CLK[0] ran on after the reset (%0d edges)",
                                                      sram_clock_edges));
    end
    if (item.domain == "link") fragments_after_link_reset = item.first + item.count;
  endtask

  task automatic run_resets();
    foreach (resets[i]) run_reset(i);
    resets_done = 1;
  endtask

  // Closing checks of the resets
  task automatic close_resets();
    logic [31:0] value;
    int          built = 0;

    for (int lane = 0; lane < 32; lane++)
      if (port_watch[lane] && port_state[lane] == PORT_CUT) port_fault(lane, "open frame never closed");
    tb_pkg::check(port_faults == 0, $sformatf("lane read ports: %0d faults around the lane resets", port_faults));
    if (fragments_after_link_reset >= 0) begin
      for (int index = fragments_after_link_reset; index < tb_pkg::fragments_expected; index++)
        if (!tb_pkg::fragment_lost.exists(index)) built++;
      expect_register(ADDR_COUNTERS, 32'(built), 32'hffffffff, "0x0020 fragments built since the link reset");
    end
    $display("resets: %0d cuts, %0d fragments lost, %0d restarts of the output, %0d injected accepts", u_output.cuts,
             u_output.fragments_lost, u_output.restarts, u_ttc.accepts_injected);
  endtask

  // Summary and exit status
  task automatic finish_run(string reason);
    if (reason != "") tb_pkg::fail(reason);
    $display("%0d passed, %0d failed", tb_pkg::passed, tb_pkg::failed);
    if (tb_pkg::failed > 0) $fatal(1, "case %s failed", tb_pkg::case_dir);
    $finish;
  endtask

  // Busy monitor over the run
  longint busy_bcs = 0;
  longint run_bcs = 0;

  always @(posedge fe_clk)
    if (tb_pkg::bc() >= 0 && tb_pkg::bc() < bc_end) begin
      run_bcs++;
      if (busy !== 1'b0) busy_bcs++;
    end

  // Host writes during the run
  int host_sent = 0;

  initial begin
    wait (tb_pkg::run_started);
    foreach (host_bc[i]) begin
      wait_bc(host_bc[i]);
      $display("[%0t] BC %0d: host writes %08h to 0x%04h", $time, tb_pkg::bc(), host_data[i], host_address[i]);
      u_spi.write(host_address[i], host_data[i]);
      host_sent++;
    end
  end

  // Engine counts after each fragment, and over SPI after the last one
  bit engine_read_done = 0;

  initial begin
    int checked = 0;
    logic [31:0] value;

    wait (tb_pkg::run_started);
    forever begin
      wait (tb_pkg::fragments_seen > checked);
`ifndef TB_NETLIST
      if (!tb_pkg::fragment_lost.exists(checked)) check_cycles(checked);
`endif
      checked++;
      if (checked == tb_pkg::fragments_expected) begin
        for (int region = 0; region < 8; region++)
          expect_register(ADDR_ENGINE_CYCLES + 16'(region), 32'(cycles_count[checked - 1][region]), 32'hffff,
                          $sformatf("ENGINE_CYCLES %0d after the last fragment", region));
        engine_read_done = 1;
      end
    end
  end

  // Watchdog
  initial begin
    longint limit_us;

    wait (bc_end > 0);
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 8000 + (bc_end + 8000) / 40 + (bend_by_spi ? 12000 : 0) + (cal_by_spi ? 24000 : 0);
    #(limit_us * 1us);
    finish_run($sformatf("watchdog: case still running after %0d us of simulated time", limit_us));
  end

  // Run one case
  initial begin
    longint      align_limit_us, start_edge;
    logic [31:0] value;
    real         busy_percent, busy_limit;
    bit          loaded;
    string       lane_mode, table_mode;

    reset_n = 1'b0;
    if (!tb_pkg::load_meta()) finish_run("meta.txt cannot be used");
    // Load one table or both over SPI (+tables_spi=bend, cal or all)
    if ($value$plusargs("tables_spi=%s", table_mode)) begin
      bend_by_spi = table_mode == "bend" || table_mode == "all";
      cal_by_spi = table_mode == "cal" || table_mode == "all";
      if (!bend_by_spi && !cal_by_spi) finish_run($sformatf("+tables_spi=%s is not bend, cal or all", table_mode));
    end
    tables_by_spi = bend_by_spi || cal_by_spi;
    loaded = u_ttc.load();
    loaded &= u_lanes.load();
    loaded &= u_output.load();
    loaded &= load_regs();
    loaded &= load_host();
    loaded &= load_cycles();
    loaded &= load_resets();
    if (!loaded) finish_run("case files cannot be used");
    bc_end = tb_pkg::meta("bc_end");
    tb_pkg::check(tb_pkg::meta("fragments") == tb_pkg::fragments_expected && cycles_l1id.size() == tb_pkg::fragments_expected &&
                  tb_pkg::meta("host_writes") == host_bc.size() && tb_pkg::meta("lane_mask") == longint'(lane_mask),
                  "case files agree with meta.txt");
    lane_mode = tb_lane_pkg::parallel_mode() ? "parallel" : "serial";
    table_mode = bend_by_spi && cal_by_spi ? "over SPI" : bend_by_spi ? "bend over SPI" :
                 cal_by_spi ? "calibration over SPI" : "by backdoor";
    $display("case %s: %0d fragments up to BC %0d, %s lanes, tables %s", tb_pkg::case_dir,
             tb_pkg::fragments_expected, bc_end, lane_mode, table_mode);

    // Hold TTC_CLK during a table load over SPI, so that the lane receivers do not
    // scan through the 33 ms it takes. The board then starts as after a clock return.
    tb_pkg::ttc_hold = tables_by_spi;

    // Reset, then configure over SPI
    #(1us);
    reset_n = 1'b1;
    #(20us);
    u_output.link_up = 1;
    expect_register(ADDR_BOARD_ID, 32'h5046_4C42, 32'hffffffff, "BOARD_ID");
    expect_register(ADDR_FW_VERSION, 32'h0001_0000, 32'hffffffff, "FW_VERSION");
    write_registers();
    if (tb_pkg::ttc_hold) begin
      $display("[%0t] tables loaded over SPI, TTC_CLK starts", $time);
      tb_pkg::ttc_hold = 0;
    end

    // Idles until every unmasked lane is aligned
    if (!$value$plusargs("align_limit_us=%d", align_limit_us)) align_limit_us = 4000;
    start_edge = tb_pkg::edges;
    do begin
      #(50us);
      u_spi.read(ADDR_LANE_ALIGNED, value);
      $display("[%0t] LANE_ALIGNED %08h, mask %08h", $time, value, lane_mask);
    end while (((value | lane_mask) != 32'hffffffff) &&
               (tb_pkg::edges - start_edge) < align_limit_us * 40);
    tb_pkg::check((value | lane_mask) == 32'hffffffff,
                  $sformatf("every unmasked lane aligned within %0d us (LANE_ALIGNED %08h)", align_limit_us, value));
    if (tb_lane_pkg::parallel_mode())
      tb_pkg::check(tb_lane_pkg::hooked == 32, $sformatf("gearing register hook on %0d of 32 lanes", tb_lane_pkg::hooked));

    // The board leaves its reset hold at an ECR, so send one and restore the count
    u_ttc.send_ecr();
    for (int tries = 0; tries < 20; tries++) begin
      u_spi.read(ADDR_STATUS, value);
      if (!value[6]) break;
    end
    tb_pkg::check(!value[6], $sformatf("board left WAIT_ECR after the start ECR (STATUS %08h)", value));
    u_spi.write(ADDR_EXT_L1ID, ext_l1id_start);
    expect_register(ADDR_EXT_L1ID, ext_l1id_start, 32'hffffffff, "EXT_L1ID before the run");
    read_lock_losses(lock_losses_before);

    // BC 0 falls a multiple of 5 crossings after the lanes started, so every lane is at RD-
    start_edge = tb_pkg::edges + 10;
    start_edge += (5 - (start_edge - 1) % 5) % 5;
    tb_lane_pkg::start_char = 6 * (start_edge - 1) / 5;
    tb_pkg::bc0_edge = start_edge;
    wait_bc(0);
    tb_pkg::run_started = 1;
    for (int lane = 0; lane < 32; lane++) tb_lane_pkg::underruns[lane] = 0;
    if (resets.size() > 0) fork run_resets(); join_none
    $display("[%0t] BC 0", $time);

    // Run to bc_end, then wait for the engine read-back
    while (tb_pkg::bc() < bc_end) begin
      @(posedge fe_clk);
      if (tb_pkg::bc() % 4000 == 0)
        $display("[%0t] BC %0d: %0d accepts sent, %0d of %0d fragments received", $time, tb_pkg::bc(),
                 u_ttc.accepts_sent, tb_pkg::fragments_seen, tb_pkg::fragments_expected);
    end
    if (tb_pkg::fragments_seen == tb_pkg::fragments_expected) wait (engine_read_done);
    if (resets.size() > 0) begin
      wait (resets_done);
      close_resets();
    end

    // Closing checks
    tb_pkg::check(tb_pkg::fragments_seen == tb_pkg::fragments_expected,
                  $sformatf("%0d of %0d fragments arrived by BC %0d, %0d of them lost to a reset",
                            tb_pkg::fragments_seen, tb_pkg::fragments_expected, bc_end,
                            u_output.fragments_lost));
    tb_pkg::check(u_ttc.accepts_sent == tb_pkg::meta("accepts") + held_total,
                  $sformatf("%0d accepts sent, %0d of them held by a reset", u_ttc.accepts_sent, held_total));
    tb_pkg::check(u_output.stop_violations == 0,
                  $sformatf("%0d words arrived later than two UCLK cycles after LFF_N or LDOWN_N went low",
                            u_output.stop_violations));
    tb_pkg::check(tb_lane_pkg::rd_mismatches == 0 && tb_lane_pkg::late_records == 0,
                  $sformatf("lane streams: %0d disparity mismatches, %0d late records",
                            tb_lane_pkg::rd_mismatches, tb_lane_pkg::late_records));
    if (tb_lane_pkg::parallel_mode()) begin
      int slips = 0, underruns = 0;
      for (int lane = 0; lane < 32; lane++) begin
        slips += tb_lane_pkg::slips[lane];
        underruns += tb_lane_pkg::underruns[lane];
      end
      $display("parallel lanes: %0d slips over 32 lanes, counting the first fill", slips);
      tb_pkg::check(underruns == 0, $sformatf("parallel lanes: %0d bit underruns after BC 0", underruns));
    end
    busy_percent = run_bcs > 0 ? 100.0 * busy_bcs / run_bcs : 0.0;
    $display("BUSY asserted in %0d of %0d crossings (%0.3f%%), LFF_N low in %0d crossings",
             busy_bcs, run_bcs, busy_percent, u_output.stall_bcs);
    $display("%0d words ignored while URESET_N was low", u_output.reset_words);
    if ($value$plusargs("busy_limit=%f", busy_limit))
      tb_pkg::check(busy_percent < busy_limit, $sformatf("BUSY %0.3f%% below %0.2f%%", busy_percent, busy_limit));
    finish_run("");
  end

endmodule
