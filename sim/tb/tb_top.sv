// Top-level testbench

`include "tb_paths.svh"

module tb_top;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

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
  logic [71:0] sram_drive_on, sram_drive_value;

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

  tb_sram u_sram (.sram_dq, .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_cke_n,
                  .sram_zz, .sram_bw_n, .sram_clk, .fpga_drive_on(sram_drive_on),
                  .fpga_drive_value(sram_drive_value));

`ifdef TB_NETLIST
  pf_top u_dut (
`else
  pf_top `TB_DUT_PARAMS u_dut (
`endif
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

  // The SRAM board forwards what the FPGA drives on each SRAM_DQ line. The netlist keeps
  // no pad names, so there the SRAM only listens.
`ifdef TB_NETLIST
  assign sram_drive_on = '0;
  assign sram_drive_value = '0;
`else
  for (genvar index = 0; index < 72; index++) begin : gen_sram_pad
    assign sram_drive_on[index] = !`TB_SPY_DQ(index / 36, index % 36).tristate;
    assign sram_drive_value[index] = `TB_SPY_DQ(index / 36, index % 36).data_out;
  end
`endif

  // Case contents
  logic [15:0] reg_address [$];
  logic [31:0] reg_data [$];
  longint      host_bc [$];
  logic [15:0] host_address [$];
  logic [31:0] host_data [$];
  logic [31:0] cycles_l1id [$];
  int          cycles_count [$][8];
  logic [2:0]  outcome_a [$][16];
  logic [2:0]  outcome_b [$][16];
  logic [9:0]  bend [1024];
  logic [31:0] cal [2048];
  logic [31:0] ext_l1id_start = '0;
  logic [31:0] lane_mask = '0;
  logic [31:0] lanes_ever_masked = '0;
  longint      bc_end;
  bit          tables_by_spi = 0;
  bit          bend_by_spi = 0;
  bit          cal_by_spi = 0;
  logic [31:0] control_value;

  function automatic logic [31:0] register_value(logic [15:0] address);
    logic [31:0] value = '0;
    foreach (reg_address[i])
      if (reg_address[i] == address) value = reg_data[i];
    return value;
  endfunction

  function automatic bit load_regs();
    int         fd, line_number = 1;
    string      tokens[$];
    longint     address, data;
    logic [9:0] bend_address = '0;
    logic [10:0] cal_address = '0;

    fd = open_case("regs.txt");
    if (fd == 0) return 0;
    while (next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 2 || !parse_hex(tokens[0], address) || address > 'hffff ||
          !parse_hex(tokens[1], data) || data > 'hffffffff) begin
        bad_line("regs.txt", line_number, "expected address and data");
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
    if (reg_address.size() == 0 || reg_address[$] != ADDR_CONTROL || reg_data[$] != CONTROL_RUN) begin
      fail("regs.txt does not end with CONTROL = 0x00000001");
      return 0;
    end

    // The timeouts must sit where the register map puts them
    check(register_value(ADDR_SKEW_TIMEOUT) == meta("skew_timeout") &&
          register_value(ADDR_EVENT_TIMEOUT) == meta("event_timeout"),
          $sformatf("regs.txt writes %0d to SKEW_TIMEOUT (0x%04h) and %0d to EVENT_TIMEOUT (0x%04h), meta.txt gives %0d and %0d",
                    register_value(ADDR_SKEW_TIMEOUT), ADDR_SKEW_TIMEOUT, register_value(ADDR_EVENT_TIMEOUT),
                    ADDR_EVENT_TIMEOUT, meta("skew_timeout"), meta("event_timeout")));
    lanes_ever_masked = lane_mask;
    $display("regs.txt: %0d writes", reg_address.size());
    return 1;
  endfunction

  function automatic bit load_host();
    int     fd, line_number = 1;
    string  tokens[$];
    longint bc, address, data;

    fd = open_case("host.txt");
    if (fd == 0) return 0;
    while (next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 3 || !parse_dec(tokens[0], bc) || !parse_hex(tokens[1], address) ||
          address > 'hffff || !parse_hex(tokens[2], data) || data > 'hffffffff) begin
        bad_line("host.txt", line_number, "expected bc, address and data");
        $fclose(fd);
        return 0;
      end
      host_bc.push_back(bc);
      host_address.push_back(16'(address));
      host_data.push_back(32'(data));
      if (16'(address) == ADDR_LANE_MASK) lanes_ever_masked |= 32'(data);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_cycles();
    int     fd, line_number = 1;
    string  tokens[$];
    longint value;
    int     counts [8];

    fd = open_case("cycles.txt");
    if (fd == 0) return 0;
    while (next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 9 || !parse_hex(tokens[0], value) || value > 'hffffffff) begin
        bad_line("cycles.txt", line_number, "expected ext_l1id and eight counts");
        $fclose(fd);
        return 0;
      end
      cycles_l1id.push_back(32'(value));
      for (int region = 0; region < 8; region++) begin
        if (!parse_dec(tokens[region + 1], value) || value < 0) begin
          bad_line("cycles.txt", line_number, "bad cycle count");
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

  // Copy outcomes, two digits per link
  function automatic bit load_outcomes();
    int         fd, line_number = 1;
    string      tokens[$];
    longint     value;
    logic [2:0] codes_a [16], codes_b [16];

    fd = open_case("outcomes.txt");
    if (fd == 0) return 0;
    while (next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 17 || !parse_hex(tokens[0], value) ||
          value != longint'(cycles_l1id[outcome_a.size()])) begin
        bad_line("outcomes.txt", line_number, "expected the ext_l1id of cycles.txt and 16 outcome pairs");
        $fclose(fd);
        return 0;
      end
      for (int link = 0; link < 16; link++) begin
        string pair = tokens[link + 1];
        if (pair.len() != 2 || pair.getc(0) < "0" || pair.getc(0) > "6" || pair.getc(1) < "0" ||
            pair.getc(1) > "6") begin
          bad_line("outcomes.txt", line_number, "outcome codes are 0 to 6");
          $fclose(fd);
          return 0;
        end
        codes_a[link] = 3'(pair.getc(0) - "0");
        codes_b[link] = 3'(pair.getc(1) - "0");
      end
      outcome_a.push_back(codes_a);
      outcome_b.push_back(codes_b);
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
      fail($sformatf("cycles.txt has no line for fragment %0d", fragment));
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
      pass($sformatf("engine cycles of fragment %0d", fragment));
    else
      fail($sformatf("engine cycles of fragment %0d (L1ID %08h), got/expected:%s", fragment,
                     cycles_l1id[fragment], text));
  endfunction

  // Register access with a check
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] value;

    u_spi.read(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("read %s (0x%04h): got %08h, expected %08h under mask %08h",
                    name, address, value, expected, mask));
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    u_spi.read(ADDR_COUNTERS + 16'(index), value);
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
    check(rewritten == 0, $sformatf("table words still wrong after the backdoor load: %0d", rewritten));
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

  function automatic bit configuration_register(logic [15:0] address);
    return address == ADDR_CONTROL || (address >= ADDR_SOURCE_ID && address <= ADDR_DET_EVENT_TYPE) ||
           address == ADDR_LANE_MASK || (address >= ADDR_EVENT_TIMEOUT && address <= ADDR_SKEW_TIMEOUT) ||
           (address >= ADDR_PT_LINK && address <= ADDR_CAL_K2);
  endfunction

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
      if (!configuration_register(address)) continue;
      for (int j = i + 1; j < reg_address.size() - 1; j++)
        if (reg_address[j] == address) last_write = 0;
      if (last_write) expect_register(address, reg_data[i], 32'hffffffff, "configuration");
    end
    u_spi.write(ADDR_CONTROL, control_value);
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
  bit          counters_kept = 1;
  logic [31:0] lock_lost_before;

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
    if (!meta_exists("resets") || meta("resets") == 0) return 1;
`ifdef TB_NETLIST
    // The reset checks watch the domain resets and lane rings by their RTL names
    fail("domain resets need the RTL's reset and lane names and are left out of netlist runs");
    return 0;
`endif
    fd = open_case("resets.txt");
    if (fd == 0) return 0;
    while (next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 6 || !parse_dec(tokens[0], bc) || domain_bit(tokens[1]) < 0 ||
          !parse_dec(tokens[2], ecr) || !parse_dec(tokens[3], first) ||
          !parse_dec(tokens[4], count) || !parse_dec(tokens[5], held) ||
          bc < 3000 || ecr <= bc || first < 0 || count < 0 || held < 0 ||
          (resets.size() > 0 && bc <= resets[$].ecr)) begin
        bad_line("resets.txt", line_number, "expected bc, domain, ECR bc, first, count and held");
        $fclose(fd);
        return 0;
      end
      resets.push_back('{bc, tokens[1], ecr, int'(first), int'(count), int'(held)});
      u_output.risk_first.push_back(int'(first));
      u_output.risk_count.push_back(int'(count));
      held_total += int'(held);
      if (tokens[1] inside {"bunch", "link"}) counters_kept = 0;
    end
    $fclose(fd);
    if (resets.size() != meta("resets")) begin
      fail($sformatf("resets.txt has %0d resets, meta.txt %0d", resets.size(), meta("resets")));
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

  // Lane rings around a reset. While ring_reset is high the copy's commit follower
  // must read 0. After it falls nothing is committed until the lane is aligned, and
  // the first frame committed then starts at entry 0 with a complete record.
  typedef enum {RING_IDLE, RING_RESET, RING_WAIT} ring_state_t;

  ring_state_t ring_state [32];
  bit          ring_frame_due [32];
  bit          ring_reset_seen [32];
  bit          aligned_fell [32];
  bit          aligned_again [32];
  int          first_frames = 0;
  int          ring_faults = 0;
  int          other_side_drops = 0;
  int          watched_side = -1;

  initial
    for (int lane = 0; lane < 32; lane++) ring_state[lane] = RING_IDLE;

  function automatic void ring_fault(int lane, string what);
    ring_faults++;
    if (ring_faults <= 8) $display("[%0t] BC %0d: lane %0d ring: %s", $time, tb_pkg::bc(), lane, what);
  endfunction

  function automatic void watch_rings(int first_lane, int last_lane, bit frame_due);
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      ring_state[lane] = RING_RESET;
      ring_frame_due[lane] = frame_due;
      ring_reset_seen[lane] = 0;
      aligned_fell[lane] = 0;
      aligned_again[lane] = 0;
    end
  endfunction

  // CRC-16, polynomial 0x1021, initial value 0xFFFF, over the bytes of frame words
  function automatic logic [15:0] frame_crc(logic [23:0] frame_words [$], int count);
    logic [15:0] crc = 16'hffff;
    for (int i = 0; i < count; i++)
      for (int position = 23; position >= 0; position--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame_words[i][position]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic bit ring_entry_good(logic [31:0] entry);
    ecc_pkg::check_t check = ecc_pkg::encode(ecc_pkg::data_t'(entry[25:0]), 26);
    return check[5:0] == entry[31:26];
  endfunction

  // First frame after a reset, entries 0 onward of the ring
  function automatic void check_first_frame(int lane, logic [31:0] entries [$]);
    logic [31:0] r0 = entries[0], r1 = entries[1];
    logic [23:0] frame_words [$];
    int          length = int'(r1[7:0]);
    int          clusters = int'(r1[14:8]), tracks = int'(r1[21:15]);
    string       text = "";

    if (!ring_entry_good(r0) || !ring_entry_good(r1)) text = {text, " record check bits wrong"};
    if (r0[25:24] != 2'b00 || r1[25:22] != 4'b0000)
      text = {text, $sformatf(" record flags set (R0 %07h, R1 %07h)", r0[25:0], r1[25:0])};
    if (length < 4 || length > 244 || length != 4 + 2 * (clusters + tracks)) begin
      text = {text, $sformatf(" length %0d for %0d clusters and %0d tracks", length, clusters, tracks)};
    end else begin
      for (int i = 2; i < 2 + length; i++) begin
        if (!ring_entry_good(entries[i]) || entries[i][25:24] != 2'b00) begin
          text = {text, $sformatf(" entry %0d is %08h", i, entries[i])};
          break;
        end
        frame_words.push_back(entries[i][23:0]);
      end
      if (frame_words.size() == length) begin
        if (frame_words[0] != r0[23:0]) text = {text, " H0 differs from the record's Level-1 ID"};
        if (frame_words[1][23:20] != 4'(lane % 16)) text = {text, " H1 names another link"};
        if (frame_words[2][15:0] != {1'b0, 7'(clusters), 1'b0, 7'(tracks)})
          text = {text, " H2 counts differ from the record"};
        if (frame_words[length - 1][23:16] != 8'(length)) text = {text, " T0 word count differs"};
        if (frame_words[length - 1][15:0] != frame_crc(frame_words, length - 1)) text = {text, " CRC differs"};
      end
    end
    if (text == "") begin
      first_frames++;
      $display("[%0t] BC %0d: lane %0d first frame after the reset at entry 0, Level-1 ID %06h, %0d words",
               $time, tb_pkg::bc(), lane, r0[23:0], length);
    end else begin
      ring_fault(lane, {"first frame after the reset:", text});
    end
  endfunction

`ifndef TB_NETLIST
  for (genvar lane = 0; lane < 32; lane++) begin : gen_ring_watch
    always @(posedge `TB_LINK_CLK) begin
      logic        reset_level, aligned;
      logic [9:0]  commit;
      logic [31:0] entries [$];

      reset_level = `TB_LANE(lane).ring_reset;
      commit = `TB_LANE(lane).ring_commit;
      aligned = `TB_LANE(lane).aligned;
      if (watched_side >= 0 && lane / 16 != watched_side && aligned !== 1'b1) other_side_drops++;
      case (ring_state[lane])
        RING_RESET: begin
          if (aligned !== 1'b1) aligned_fell[lane] = 1;
          if (reset_level === 1'b1) begin
            ring_reset_seen[lane] = 1;
            if (commit != '0) ring_fault(lane, $sformatf("ring_commit %0d while ring_reset is high", commit));
          end else if (ring_reset_seen[lane]) begin
            ring_state[lane] = RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (aligned !== 1'b1) aligned_fell[lane] = 1;
          else if (aligned_fell[lane] || watched_side < 0) aligned_again[lane] = 1;
          if (reset_level === 1'b1) begin
            ring_fault(lane, "ring_reset high again before the first frame");
            ring_state[lane] = RING_IDLE;
          end else if (commit != '0) begin
            if (!aligned_again[lane]) ring_fault(lane, $sformatf("ring_commit %0d before the lane was aligned again", commit));
            entries.delete();
            for (int i = 0; i < 248; i++) entries.push_back(`TB_LANE(lane).ring_memory[i]);
            check_first_frame(lane, entries);
            ring_state[lane] = RING_IDLE;
          end
        end
        default: ;
      endcase
    end
  end
`endif

  // SRAM pins held in their reset state while the SRAM domain is in reset, and the
  // first device access after it
  bit     sram_watch = 0;
  int     sram_pin_faults = 0;
  int     sram_clock_edges = 0;
  longint sram_cycles_after = -1;
  longint sram_first_access = -1;

`ifndef TB_NETLIST
  always @(posedge `TB_SRAM_CLK) begin
    if (sram_watch && `TB_SRAM_RST === 1'b1 &&
        !(sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1 && sram_cke_n === 1'b1 &&
          sram_zz === 1'b1 && sram_adv_n === 1'b0 && sram_bw_n === 2'b11 && sram_a === '0 &&
          sram_drive_on === '0)) begin
      sram_pin_faults++;
      if (sram_pin_faults <= 3)
        $display("[%0t] SRAM pins not in their reset state: CE_N %b WE_N %b OE_N %b CKE_N %b ZZ %b A %h", $time,
                 sram_ce_n, sram_we_n, sram_oe_n, sram_cke_n, sram_zz, sram_a);
    end
    if (sram_watch && `TB_SRAM_RST === 1'b0) begin
      sram_cycles_after++;
      if (sram_first_access < 0 && sram_ce_n === 1'b0) sram_first_access = sram_cycles_after;
    end
  end
`endif

  always @(posedge sram_clk[0]) if (sram_watch) sram_clock_edges++;

  // Reset edges and the first access, shared with the watcher below
  realtime asserted_at, released_at;
  longint  asserted_bc, released_bc;
  bit      released, accessed;

  task automatic wait_bc(longint target);
    while (tb_pkg::bc() < target) @(posedge fe_clk);
  endtask

  // Let the host writes of host.txt up to a crossing go first, so that a read
  // here never delays one past the accepts that depend on it
  int host_sent = 0;

  task automatic wait_host_writes(longint last_bc);
    int due = 0;

    foreach (host_bc[i])
      if (host_bc[i] <= last_bc) due++;
    while (host_sent < due) @(posedge fe_clk);
  endtask

  // Counters that a reset may change: fragments lost, accepts discarded, resyncs, lock losses
  task automatic read_reset_counters(output logic [31:0] counts [4]);
    read_counter(COUNT_FRAGMENT_LOST, counts[0]);
    read_counter(COUNT_ACCEPT_DISCARDED, counts[1]);
    read_counter(COUNT_RESYNC, counts[2]);
    read_counter(COUNT_LOCK_LOST, counts[3]);
  endtask

  // Ring busy levels of the lanes
  logic ring_busy [32];

`ifndef TB_NETLIST
  for (genvar lane = 0; lane < 32; lane++) begin : gen_ring_busy
    assign ring_busy[lane] = `TB_LANE(lane).ring_busy;
  end
`endif

  `include "tb_spy_read.svh"
  `include "tb_ram_errors.svh"
  `include "tb_status.svh"
  `include "tb_resync.svh"

  task automatic run_reset(int index);
    reset_t      item = resets[index];
    bit          hold = item.domain == "bunch" || item.domain == "link";
    int          side = item.domain == "left" ? 0 : item.domain == "right" ? 1 : -1;
    logic [31:0] counts_before [4], counts_after [4], value, sticky_lock, spy_events_before, spy_records_before;
    logic [63:0] status_word;
    longint      first_after = -1;
    int          cuts_before, falls_before, fragments_before;
    bit          seen, done;
    string       name = {item.domain, " reset"};

    // Counters ahead of the reset, 453 crossings per SPI transaction
    wait_bc(item.bc - SPI_FRAME_BCS - (item.domain == "sram" ? 3300 : 2300));
    read_reset_counters(counts_before);
    if (item.domain == "sram") begin
      spy_read(SPY_EVENTS, spy_events_before);
      spy_read(SPY_RECORDS, spy_records_before);
      spy_dropped_before = int'(spy_records_before[31:16]);
    end
    check(tb_pkg::bc() <= item.bc - SPI_FRAME_BCS,
          $sformatf("%s: SOFT_RESET write starts by BC %0d (BC %0d)", name, item.bc - SPI_FRAME_BCS, tb_pkg::bc()));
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
        fragments_before = fragments_seen;
        if (side >= 0) begin
          watched_side = side;
          watch_rings(16 * side, 16 * side + 15, item.ecr >= item.bc + REALIGN_BCS);
        end
        if (item.domain == "link") watch_rings(0, 31, 1);
        if (item.domain == "sram") begin
          sram_watch = 1;
          sram_cycles_after = -1;
          sram_first_access = -1;
          spy_reset_at = fragments_seen;
        end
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
      check(seen, "link reset seen within 2 us of the last SOFT_RESET bit");
    end else begin
      u_spi.write(ADDR_SOFT_RESET, 32'(1) << domain_bit(item.domain));
    end
    for (int waited = 0; waited < 20 && !released; waited++) #(1us);
    check(released, $sformatf("%s asserted and released within 20 us of the write", name));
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
      u_spi.write(ADDR_CONTROL, control_value);
      expect_register(ADDR_SOURCE_ID, register_value(ADDR_SOURCE_ID), 32'hffffffff,
                      "SOURCE_ID written in the first link cycle after the reset");
    end
    if (hold) begin
      u_spi.read(ADDR_STATUS, value);
      check(value[6] && value[7], $sformatf("%s: waiting for an ECR with BUSY asserted (STATUS %08h)",
                                           name, value));
      check_reset_status(name, item.ecr, item.domain == "link");
    end

    // The SRAM domain restarts empty: the first fetch after the reset shows the
    // committed pointer at 0 while the initialization runs
    if (item.domain == "sram") begin
      for (int tries = 0; tries < 10; tries++) begin
        spy_read(SPY_STATUS, value);
        if (!value[3]) break;
      end
      check(!value[3], $sformatf("sram reset: SPY_STATUS bit 3 clear again (%08h)", value));
      spy_fetch(32'h8000_0000, status_word, done);
`ifdef TB_SPY_INIT_SKIP
      check(done && status_word[20:0] == '0,
            $sformatf("sram reset: first fetch after it served (%0d), committed pointer %0d", done,
                      status_word[20:0]));
`else
      check(done && status_word[20:0] == '0 && !status_word[42],
            $sformatf("sram reset: first fetch after it served (%0d), committed pointer %0d, initialized %0d",
                      done, status_word[20:0], status_word[42]));
`endif
      spy_fetch(32'h8000_0001, status_word, done);
      check(done && status_word[47:0] == '0,
            $sformatf("sram reset: SRAM-domain counters cleared (status word 1 %016h)", status_word));
    end

    // Lanes of the reset side aligned again before the ECR when the case waits for it
    if (side >= 0 && item.ecr >= item.bc + REALIGN_BCS) begin
      logic [31:0] side_mask = side == 0 ? 32'h0000ffff : 32'hffff0000;
      do begin
        #(100us);
        u_spi.read(ADDR_LANE_ALIGNED, value);
      end while ((value & side_mask) != side_mask && tb_pkg::bc() < item.ecr);
      check((value & side_mask) == side_mask,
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
      check(busy_gaps == 0, $sformatf("%s: BUSY asserted from BC %0d to the ECR at BC %0d (%0d crossings low)",
                                      name, busy_from, busy_to, busy_gaps));
      busy_from = -1;
    end else begin
      $display("[%0t] %s: BUSY asserted in %0d of the %0d crossings from the reset to the ECR", $time, name,
               busy_high, item.ecr - asserted_bc);
      busy_count_from = -1;
      busy_high = 0;
    end
    read_reset_counters(counts_after);
    u_spi.read(ADDR_STATUS, value);
    $display("[%0t] %s: fragments lost %0d -> %0d, accepts discarded %0d -> %0d, resyncs %0d -> %0d, lock losses %0d -> %0d, %0d cuts seen, STATUS %08h",
             $time, name, counts_before[0], counts_after[0], counts_before[1], counts_after[1], counts_before[2], counts_after[2], counts_before[3], counts_after[3],
             u_output.cuts - cuts_before, value);
    check(!value[6], $sformatf("%s: not waiting for an ECR after it (STATUS %08h)", name, value));
    check(!value[0], $sformatf("%s: no clock loss seen (STATUS %08h)", name, value));
    case (item.domain)
      "link": begin
        check(counts_after[0] == u_output.cuts - cuts_before,
              $sformatf("link reset: fragments lost counts %0d, %0d cut on the link", counts_after[0],
                        u_output.cuts - cuts_before));
        check(counts_after[1] == item.held,
              $sformatf("link reset: accepts discarded counts %0d, %0d sent in the hold", counts_after[1], item.held));
        check(u_output.ureset_falls > falls_before, "link reset: URESET_N driven low");
      end
      "bunch": begin
        check(int'(counts_after[0] - counts_before[0]) <= 1 + fragments_held,
              $sformatf("bunch reset: fragments lost grew by %0d, at most the one in progress and %0d held",
                        counts_after[0] - counts_before[0], fragments_held));
        check(int'(counts_after[1] - counts_before[1]) == item.held || int'(counts_after[1] - counts_before[1]) == item.held + 1,
              $sformatf("bunch reset: accepts discarded grew by %0d for %0d accepts in the hold and one in the first cycle",
                        counts_after[1] - counts_before[1], item.held));
        check(counts_after[2] - counts_before[2] == 1,
              $sformatf("bunch reset: resyncs grew by %0d, expected 1", counts_after[2] - counts_before[2]));
        check(u_output.ureset_falls > falls_before, "bunch reset: URESET_N driven low");
      end
      default: begin
        check(u_output.ureset_falls == falls_before,
              $sformatf("%s: URESET_N stays high, the output FIFO is not reset", name));
      end
    endcase
    if (first_after >= 0) begin
      wait_bc(first_after + 1);
      if (hold)
        check(busy_at_probe === 1'b0, $sformatf("%s: BUSY low by the first accept after the ECR (BC %0d)",
                                                name, first_after));
      else
        $display("[%0t] %s: BUSY %b at the first accept after the ECR (BC %0d)", $time, name, busy_at_probe,
                 first_after);
    end

    // Lane side: aligned fell, no lock loss counted, the other side kept going
    if (side >= 0) begin
      int fell = 0;
      for (int lane = 16 * side; lane < 16 * side + 16; lane++) fell += aligned_fell[lane];
      check(fell == 16, $sformatf("%s: aligned fell on %0d of 16 lanes", name, fell));
      check(other_side_drops == 0,
            $sformatf("%s: the other side stayed aligned (%0d lane cycles not aligned)", name, other_side_drops));
      check(counts_after[3] == counts_before[3], $sformatf("%s: lock losses %0d, %0d before", name, counts_after[3], counts_before[3]));
      u_spi.read(ADDR_STICKY + STICKY_LOCK_LOST, sticky_lock);
      check((sticky_lock & (side == 0 ? 32'h0000ffff : 32'hffff0000)) == '0,
            $sformatf("%s: no lock-lost sticky bit on the side (%08h)", name, sticky_lock));
      watched_side = -1;
    end
    if (item.domain == "sram") begin
      logic [31:0] spy_events_after;
      sram_watch = 0;
      check(sram_pin_faults == 0, $sformatf("sram reset: SRAM pins in their reset state in every reset cycle (%0d not)",
                                           sram_pin_faults));
      check(sram_clock_edges > 1000, $sformatf("sram reset: SRAM_CLK[0] ran on after the reset (%0d edges)",
                                              sram_clock_edges));
      check(sram_first_access >= 1024,
            $sformatf("sram reset: first device access %0d SRAM cycles after the release, at least 1,024",
                      sram_first_access));
      spy_read(SPY_EVENTS, spy_events_after);
      check(spy_events_after[15:0] >= spy_events_before[15:0],
            $sformatf("sram reset: event sequence kept (%0d before, %0d after)", spy_events_before[15:0],
                      spy_events_after[15:0]));
    end
  endtask

  task automatic run_resets();
    foreach (resets[i]) run_reset(i);
    resets_done = 1;
  endtask

  // Closing checks of the resets
  task automatic close_resets();
    for (int lane = 0; lane < 32; lane++)
      if (ring_state[lane] == RING_RESET && !ring_reset_seen[lane])
        ring_fault(lane, "ring_reset never rose after the reset");
      else if (ring_state[lane] != RING_IDLE && ring_frame_due[lane])
        ring_fault(lane, "no frame committed after the reset by the end of the run");
    check(ring_faults == 0, $sformatf("lane rings: %0d faults around the resets, %0d first frames checked",
                                      ring_faults, first_frames));
    $display("resets: %0d cuts, %0d fragments lost, %0d restarts of the output, %0d injected accepts", u_output.cuts,
             u_output.fragments_lost, u_output.restarts, u_ttc.accepts_injected);
  endtask

  // Board counters and sticky bits against the copy outcomes
  logic [31:0] counts_at_start [COUNTERS];

  localparam logic [2:0] GOOD = 3'd0, NEWER = 3'd4, DOWN = 3'd5, LATE = 3'd6;

  function automatic bit candidate(logic [2:0] outcome);
    return outcome <= 3'd3;
  endfunction

  task automatic check_board_counters();
    int          expected [COUNTERS];
    logic [31:0] value, copy_failed = '0, sticky_copy, sticky_link, link_failed = '0;
    logic [15:0] lanes_lost = '0;
    int          checked = 0;

    foreach (expected[i]) expected[i] = 0;
    foreach (outcome_a[event_index])
      for (int link = 0; link < 16; link++) begin
        logic [2:0] a = outcome_a[event_index][link], b = outcome_b[event_index][link];
        if (a != GOOD && b != GOOD && (candidate(a) || candidate(b))) expected[COUNT_DAMAGED_ENTRIES]++;
        if (!candidate(a) && !candidate(b)) expected[COUNT_MISSING_ENTRIES]++;
        if (a == NEWER || b == NEWER) expected[COUNT_NEWER_DECIDED]++;
        if ((a == LATE && candidate(b)) || (b == LATE && candidate(a))) expected[COUNT_SKEW_DECIDED]++;
        else if (a == LATE || b == LATE) expected[COUNT_TIMEOUT_DECIDED]++;
        if (a != GOOD && !(a == DOWN && lanes_ever_masked[link])) copy_failed[link] = 1;
        if (b != GOOD && !(b == DOWN && lanes_ever_masked[16 + link])) copy_failed[16 + link] = 1;
        if (a != GOOD && b != GOOD) link_failed[link] = 1;
      end
    copy_failed |= copies_skipped();
    foreach (counts_at_start[i]) begin
      if (!(i inside {COUNT_NEWER_DECIDED, COUNT_SKEW_DECIDED, COUNT_TIMEOUT_DECIDED, COUNT_MISSING_ENTRIES,
                      COUNT_DAMAGED_ENTRIES})) continue;
      read_counter(i, value);
      check(int'(value - counts_at_start[i]) == expected[i],
            $sformatf("counter 0x%04h grew by %0d over the run, the outcomes give %0d", ADDR_COUNTERS + 16'(i),
                      value - counts_at_start[i], expected[i]));
      checked++;
    end
    u_spi.read(ADDR_STICKY + STICKY_COPY_FAILED, sticky_copy);
    check(sticky_copy == copy_failed, $sformatf("copy sticky bits %08h, the outcomes give %08h", sticky_copy,
                                                copy_failed));
    u_spi.read(ADDR_STICKY + STICKY_LINK_FAILED, sticky_link);
    check(sticky_link == link_failed, $sformatf("link sticky bits %08h, the outcomes give %08h", sticky_link,
                                                link_failed));
    $display("counters: %0d selector counters and the copy and link sticky bits compared with outcomes.txt", checked);
  endtask

  // Summary and exit status
  task automatic finish_run(string reason);
    if (reason != "") fail(reason);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "case %s failed", case_dir);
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
  initial begin
    wait (run_started);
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

    wait (run_started);
    forever begin
      wait (fragments_seen > checked);
`ifndef TB_NETLIST
      if (!fragment_lost.exists(checked)) check_cycles(checked);
`endif
      checked++;
      if (checked == fragments_expected) begin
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
      limit_us = 8000 + (bc_end + 8000) / 40 + (bend_by_spi ? 12000 : 0) + (cal_by_spi ? 24000 : 0) +
                 (spy_on ? 2000 + 5000 * spy_full_records : 0);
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
    if (!load_meta()) finish_run("meta.txt cannot be used");
    // Load one table or both over SPI (+tables_spi=bend, cal or all)
    if ($value$plusargs("tables_spi=%s", table_mode)) begin
      bend_by_spi = table_mode == "bend" || table_mode == "all";
      cal_by_spi = table_mode == "cal" || table_mode == "all";
      if (!bend_by_spi && !cal_by_spi) finish_run($sformatf("+tables_spi=%s is not bend, cal or all", table_mode));
    end
    tables_by_spi = bend_by_spi || cal_by_spi;
    spy_options();
    loaded = u_ttc.load();
    loaded &= u_lanes.load();
    loaded &= u_output.load();
    loaded &= load_regs();
    loaded &= load_host();
    loaded &= load_cycles();
    loaded &= load_outcomes();
    loaded &= load_resets();
    if (spy_on) loaded &= tb_spy_pkg::load();
    if (!loaded) finish_run("case files cannot be used");
    bc_end = meta("bc_end");
    check(meta("fragments") == fragments_expected && cycles_l1id.size() == fragments_expected &&
          outcome_a.size() == fragments_expected && meta("host_writes") == host_bc.size() &&
          meta("lane_mask") == longint'(lane_mask), "case files agree with meta.txt");
    control_value = reg_data[$] | (spy_on ? CONTROL_SPY_ENABLE : 32'h0);
    lane_mode = tb_lane_pkg::parallel_mode() ? "parallel" : "serial";
    table_mode = bend_by_spi && cal_by_spi ? "over SPI" : bend_by_spi ? "bend over SPI" :
                 cal_by_spi ? "calibration over SPI" : "by backdoor";
    $display("case %s: %0d fragments up to BC %0d, %s lanes, tables %s%s", case_dir, fragments_expected, bc_end,
             lane_mode, table_mode, spy_on ? ", spy enabled" : "");

    // Hold TTC_CLK during a table load over SPI, so that the lane receivers do not
    // scan through the 33 ms it takes. The board then starts as after a clock return.
    ttc_hold = tables_by_spi;

    // Reset, then configure over SPI
    #(2us);
    reset_n = 1'b1;
    #(20us);
    check_start_status();
    u_output.link_up = 1;
    expect_register(ADDR_BOARD_ID, BOARD_ID, 32'hffffffff, "BOARD_ID");
    expect_register(ADDR_FW_VERSION, FW_VERSION, 32'hffffffff, "FW_VERSION");
    write_registers();
    if (ttc_hold) begin
      $display("[%0t] tables loaded over SPI, TTC_CLK starts", $time);
      ttc_hold = 0;
    end

    // Idles until every unmasked lane is aligned
    if (!$value$plusargs("align_limit_us=%d", align_limit_us)) align_limit_us = 4000;
    start_edge = edges;
    do begin
      #(50us);
      u_spi.read(ADDR_LANE_ALIGNED, value);
      $display("[%0t] LANE_ALIGNED %08h, mask %08h", $time, value, lane_mask);
    end while (((value | lane_mask) != 32'hffffffff) && (edges - start_edge) < align_limit_us * 40);
    check((value | lane_mask) == 32'hffffffff,
          $sformatf("every unmasked lane aligned within %0d us (LANE_ALIGNED %08h)", align_limit_us, value));
    if (tb_lane_pkg::parallel_mode())
      check(tb_lane_pkg::hooked == 32, $sformatf("gearing register hook on %0d of 32 lanes", tb_lane_pkg::hooked));

    // The board leaves its reset hold at an ECR, so send one and restore the count
    u_ttc.send_ecr();
    for (int tries = 0; tries < 20; tries++) begin
      u_spi.read(ADDR_STATUS, value);
      if (!value[6]) break;
    end
    check(!value[6], $sformatf("board left WAIT_ECR after the start ECR (STATUS %08h)", value));
    u_spi.write(ADDR_EXT_L1ID, ext_l1id_start);
    expect_register(ADDR_EXT_L1ID, ext_l1id_start, 32'hffffffff, "EXT_L1ID before the run");

    // Start the counters and sticky bits from a known state
    for (int index = 0; index < 4; index++) u_spi.write(ADDR_STICKY + 16'(index), '0);
    for (int index = 0; index < COUNTERS; index++)
      if (index inside {COUNT_NEWER_DECIDED, COUNT_SKEW_DECIDED, COUNT_TIMEOUT_DECIDED, COUNT_MISSING_ENTRIES,
                        COUNT_DAMAGED_ENTRIES})
        read_counter(index, counts_at_start[index]);
    if (spy_on) spy_wait_initialized();

    // BC 0 falls a multiple of 5 crossings after the lanes started, so every lane is at RD-
    start_edge = edges + 10;
    start_edge += (5 - (start_edge - 1) % 5) % 5;
    tb_lane_pkg::start_char = 6 * (start_edge - 1) / 5;
    bc0_edge = start_edge;
    wait_bc(0);
    run_started = 1;
    for (int lane = 0; lane < 32; lane++) tb_lane_pkg::underruns[lane] = 0;
    if (resets.size() > 0) fork run_resets(); join_none
    $display("[%0t] BC 0", $time);

    // Run to bc_end, then wait for the engine read-back
    while (tb_pkg::bc() < bc_end) begin
      @(posedge fe_clk);
      if (tb_pkg::bc() % 4000 == 0)
        $display("[%0t] BC %0d: %0d accepts sent, %0d of %0d fragments received", $time, tb_pkg::bc(),
                 u_ttc.accepts_sent, fragments_seen, fragments_expected);
    end
    if (fragments_seen == fragments_expected) wait (engine_read_done);
    if (resets.size() > 0) begin
      wait (resets_done);
      close_resets();
    end

    // Closing checks
    check(fragments_seen == fragments_expected,
          $sformatf("%0d of %0d fragments arrived by BC %0d, %0d of them lost to a reset",
                    fragments_seen, fragments_expected, bc_end, u_output.fragments_lost));
    check(u_ttc.accepts_sent + accepts_removed == meta("accepts") + held_total,
          $sformatf("%0d accepts sent, %0d of them held by a reset, %0d removed after BUSY", u_ttc.accepts_sent,
                    held_total, accepts_removed));
    check(u_output.stop_violations == 0,
          $sformatf("%0d words arrived later than two UCLK cycles after LFF_N or LDOWN_N went low",
                    u_output.stop_violations));
    check(tb_lane_pkg::rd_mismatches == 0 && tb_lane_pkg::late_records == 0,
          $sformatf("lane streams: %0d disparity mismatches, %0d late records",
                    tb_lane_pkg::rd_mismatches, tb_lane_pkg::late_records));
    check(tb_lane_pkg::lanes_done && !tb_lane_pkg::lanes_bad,
          $sformatf("lanes.txt read to its end: %0d frames, %0d lane faults, %0d symbols",
                    tb_lane_pkg::frames_read, tb_lane_pkg::faults_read, tb_lane_pkg::symbols_read));
    if (tb_lane_pkg::parallel_mode()) begin
      int slips = 0, underruns = 0;
      for (int lane = 0; lane < 32; lane++) begin
        slips += tb_lane_pkg::slips[lane];
        underruns += tb_lane_pkg::underruns[lane];
      end
      $display("parallel lanes: %0d slips over 32 lanes, counting the first fill", slips);
      check(underruns == 0, $sformatf("parallel lanes: %0d bit underruns after BC 0", underruns));
    end
    if (counters_kept) check_board_counters();
    else $display("counters: a bunch or link reset clears or shifts them, so they are not compared");
    if (spy_on) begin
      check_spy();
      $display("spy: FIFO peak %0d entries, %0d link cycles above 384 entries or blocked", spy_fifo_peak,
               spy_pressure_cycles);
      check(spy_busy_faults == 0,
            $sformatf("spy: busy levels set without a ring or the builder at its level in %0d of %0d link cycles with the spy FIFO above 384 entries or blocked",
                      spy_busy_faults, spy_pressure_cycles));
    end
`ifndef TB_NETLIST
    u_sram.report();
    check(u_sram.faults() == 0, $sformatf("SRAM bus: %0d setup, hold, protocol or contention faults",
                                          u_sram.faults()));
`endif
    busy_percent = run_bcs > 0 ? 100.0 * busy_bcs / run_bcs : 0.0;
    $display("BUSY asserted in %0d of %0d crossings (%0.3f%%), LFF_N low in %0d crossings",
             busy_bcs, run_bcs, busy_percent, u_output.stall_bcs);
    $display("%0d words ignored while URESET_N was low", u_output.reset_words);
    if ($value$plusargs("busy_limit=%f", busy_limit))
      check(busy_percent < busy_limit, $sformatf("BUSY %0.3f%% below %0.2f%%", busy_percent, busy_limit));
    ram_errors_close();
    status_close();
    resync_close();
    finish_run("");
  end

endmodule
