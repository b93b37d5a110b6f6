// Pipelined no-turnaround SRAM, 2M x 36

module sram_model #(
  parameter int    ADDR_WIDTH   = 21,
  parameter int    DATA_WIDTH   = 36,
  parameter real   SETUP_NS     = 1.4,
  parameter real   HOLD_NS      = 0.4,
  parameter real   CO_NS        = 3.0,
  parameter real   OH_NS        = 1.3,
  parameter real   CLZ_NS       = 1.3,
  parameter real   CHZ_NS       = 3.0,
  parameter real   CYCLE_MIN_NS = 5.0,
  parameter int    WAKE_CYCLES  = 2,
  parameter bit    RANDOM_INIT  = 1'b0,
  parameter int    SEED         = 1,
  parameter string NAME         = "sram"
) (
  input  logic                  clk,
  input  logic [ADDR_WIDTH-1:0] a,
  input  logic                  ce1_n,
  input  logic                  ce2,
  input  logic                  ce3_n,
  input  logic                  we_n,
  input  logic [3:0]            bw_n,
  input  logic                  adv_ld_n,
  input  logic                  oe_n,
  input  logic                  cen_n,
  input  logic                  zz,
  input  logic                  mode,
  inout  tri   [DATA_WIDTH-1:0] dq
);

  timeunit 1ns;
  timeprecision 1ps;

  /* verilator lint_off BLKSEQ */
  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int BYTE_WIDTH = DATA_WIDTH / 4;
  localparam int REPORT_LIMIT = 5;

  typedef logic [ADDR_WIDTH-1:0] addr_t;
  typedef logic [DATA_WIDTH-1:0] word_t;

  typedef struct packed {
    logic       valid;
    logic       write;
    addr_t      addr;
    logic [3:0] bytes;
  } access_t;

  word_t memory [DEPTH];

  // Counts that a testbench reads at the end
  int unsigned reads, writes, deselects, bursts, held_edges, sleep_aborts;
  int unsigned reads_after_write, forwarded_reads;
  int unsigned setup_violations, hold_violations, protocol_violations, period_violations;

  // Last completed access, announced by its event
  event  read_done, write_done, data_sampled;
  addr_t last_read_addr, last_write_addr;
  word_t last_read_data, last_write_data;
  logic [3:0] last_write_bytes;

  // Any X or Z bit, written so that both simulators take it
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count a fault by kind and report the first few of each
  localparam int SETUP = 0, HOLD = 1, PROTOCOL = 2, PERIOD = 3;

  function automatic void fault(int kind, string what);
    int unsigned count;
    case (kind)
      SETUP:    count = ++setup_violations;
      HOLD:     count = ++hold_violations;
      PROTOCOL: count = ++protocol_violations;
      default:  count = ++period_violations;
    endcase
    if (count < REPORT_LIMIT) $display("[%0t] %s: %s", $time, NAME, what);
    if (count == REPORT_LIMIT) $display("[%0t] %s: %s, further ones not shown", $time, NAME, what);
  endfunction

  // Backdoor
  function automatic word_t peek(int address);
    return memory[address];
  endfunction

  function automatic void poke(int address, word_t value);
    memory[address] = value;
  endfunction

  function automatic void flip(int address, int bit_index);
    memory[address][bit_index] = ~memory[address][bit_index];
  endfunction

  function automatic void fill_random(int seed);
    int unsigned state = seed;
    for (int address = 0; address < DEPTH; address++) begin
      word_t value;
      for (int part = 0; part < DATA_WIDTH; part += 16) begin
        state = state * 1664525 + 1013904223;
        value[part +: 16] = state[31:16];
      end
      memory[address] = value;
    end
  endfunction

  function automatic void fill(word_t value);
    for (int address = 0; address < DEPTH; address++) memory[address] = value;
  endfunction

  function automatic int unsigned violations();
    return setup_violations + hold_violations + protocol_violations + period_violations;
  endfunction

  function automatic void report();
    $display("%s: %0d reads, %0d writes, %0d deselects, %0d bursts, %0d clock-enable holds, %0d accesses cut by sleep",
             NAME, reads, writes, deselects, bursts, held_edges, sleep_aborts);
    $display("%s: %0d setup, %0d hold, %0d protocol, %0d period violations, %0d reads after a write",
             NAME, setup_violations, hold_violations, protocol_violations, period_violations,
             reads_after_write);
  endfunction

  // A slower output turn-off can be planted to show the bus checks working
  real chz_ns = CHZ_NS;

  initial begin
    void'($value$plusargs("sram_chz=%f", chz_ns));
    if (RANDOM_INIT) fill_random(SEED);
    else             fill('0);
  end

  // Input change times
  realtime control_change = -1.0e9, command_change = -1.0e9, address_change = -1.0e9;
  realtime data_change = -1.0e9, last_edge = -1.0e9;
  bit      control_live, command_live, address_live, data_live;

  always @(cen_n or ce1_n or ce2 or ce3_n) begin
    control_change = $realtime;
    if (control_live && $realtime - last_edge < HOLD_NS)
      fault(HOLD, $sformatf("chip or clock enable changed %0.3f ns after the edge",
                                       $realtime - last_edge));
  end

  always @(we_n or bw_n or adv_ld_n) begin
    command_change = $realtime;
    if (command_live && $realtime - last_edge < HOLD_NS)
      fault(HOLD, $sformatf("WE, BW or ADV changed %0.3f ns after the edge",
                                       $realtime - last_edge));
  end

  always @(a) begin
    address_change = $realtime;
    if (address_live && $realtime - last_edge < HOLD_NS)
      fault(HOLD, $sformatf("address changed %0.3f ns after the edge", $realtime - last_edge));
  end

  always @(dq) begin
    data_change = $realtime;
    if (data_live && $realtime - last_edge < HOLD_NS)
      fault(HOLD, $sformatf("write data changed %0.3f ns after the edge", $realtime - last_edge));
  end

  // Output driver
  word_t drive_value;
  logic  drive_on = 1'b0;
  logic  output_on;

  assign output_on = drive_on && oe_n === 1'b0 && zz === 1'b0;
  assign dq = output_on ? drive_value : 'z;

  // Pipeline, stepped on enabled edges only
  access_t stage1, stage2, burst_base;
  int      wake_count = 0;
  logic    asleep = 1'b1;
  logic    reading_out = 1'b0;
  int      burst_step = 0;

  always @(posedge zz) begin
    if (stage1.valid || stage2.valid) sleep_aborts++;
    stage1 = '0;
    stage2 = '0;
    asleep = 1'b1;
    drive_on <= 1'b0;
    reading_out = 1'b0;
  end

  always @(negedge zz) begin
    asleep = 1'b0;
    wake_count = 0;
  end

  always @(posedge clk) begin
    access_t fresh;
    logic    selected;
    word_t   written, incoming, value;
    logic [3:0] enables;

    if ($realtime - last_edge < CYCLE_MIN_NS)
      fault(PERIOD, $sformatf("clock period %0.3f ns", $realtime - last_edge));
    last_edge = $realtime;
    control_live = 1'b0;
    command_live = 1'b0;
    address_live = 1'b0;
    data_live = 1'b0;

    if (!asleep && zz === 1'b0) begin
      // Check the enables, then the inputs they make live
      control_live = 1'b1;
      if ($realtime - control_change < SETUP_NS)
        fault(SETUP, $sformatf("chip or clock enable changed %0.3f ns before the edge",
                                          $realtime - control_change));
      if (unknown(64'({cen_n, ce1_n, ce2, ce3_n})))
        fault(PROTOCOL, "unknown chip or clock enable");
      selected = !ce1_n && ce2 && !ce3_n;

      if (cen_n) begin
        held_edges++;
      end else begin
        if (selected) begin
          command_live = 1'b1;
          if ($realtime - command_change < SETUP_NS)
            fault(SETUP, $sformatf("WE, BW or ADV changed %0.3f ns before the edge",
                                              $realtime - command_change));
          if (!adv_ld_n) begin
            address_live = 1'b1;
            if ($realtime - address_change < SETUP_NS)
              fault(SETUP, $sformatf("address changed %0.3f ns before the edge",
                                                $realtime - address_change));
          end
          if (unknown(64'({we_n, bw_n, adv_ld_n})) || (!adv_ld_n && unknown(64'(a))))
            fault(PROTOCOL, "unknown command or address");
        end

        // Take write data two enabled edges after its address
        if (stage2.valid && stage2.write) begin
          data_live = 1'b1;
          if ($realtime - data_change < SETUP_NS)
            fault(SETUP, $sformatf("write data changed %0.3f ns before the edge",
                                              $realtime - data_change));
          incoming = dq;
          if (unknown(64'(incoming & {{BYTE_WIDTH{stage2.bytes[3]}}, {BYTE_WIDTH{stage2.bytes[2]}},
                                         {BYTE_WIDTH{stage2.bytes[1]}}, {BYTE_WIDTH{stage2.bytes[0]}}})))
            fault(PROTOCOL, $sformatf("unknown write data at address %0h", stage2.addr));
          written = memory[stage2.addr];
          enables = stage2.bytes;
          for (int byte_index = 0; byte_index < 4; byte_index++)
            if (enables[byte_index])
              written[byte_index*BYTE_WIDTH +: BYTE_WIDTH] = incoming[byte_index*BYTE_WIDTH +: BYTE_WIDTH];
          memory[stage2.addr] = written;
          writes++;
          last_write_addr = stage2.addr;
          last_write_data = written;
          last_write_bytes = stage2.bytes;
          -> data_sampled;
          -> write_done;
        end

        // Load the output register one enabled edge after a read address
        if (stage1.valid && !stage1.write) begin
          value = memory[stage1.addr];
          if (reading_out) begin
            drive_value <= #(OH_NS * 1ns) ~value;
          end else begin
            drive_value <= #(CLZ_NS * 1ns) ~value;
            drive_on <= #(CLZ_NS * 1ns) 1'b1;
          end
          drive_value <= #(CO_NS * 1ns) value;
          reading_out = 1'b1;
          reads++;
          last_read_addr = stage1.addr;
          last_read_data = value;
          -> read_done;
        end else if (reading_out) begin
          drive_value <= #(OH_NS * 1ns) ~drive_value;
          drive_on <= #(chz_ns * 1ns) 1'b0;
          reading_out = 1'b0;
        end

        // Register this edge's access, a burst step continuing the last one
        fresh = '0;
        if (selected && wake_count < WAKE_CYCLES) begin
          fault(PROTOCOL, $sformatf("access %0d cycles after sleep, recovery needs %0d",
                                               wake_count, WAKE_CYCLES));
        end else if (selected && !adv_ld_n) begin
          fresh.valid = 1'b1;
          fresh.write = !we_n;
          fresh.addr = a;
          fresh.bytes = we_n ? 4'b0000 : ~bw_n;
        end else if (selected && burst_base.valid) begin
          burst_step++;
          fresh = burst_base;
          if (mode) fresh.addr[1:0] = burst_base.addr[1:0] ^ 2'(burst_step);
          else      fresh.addr[1:0] = burst_base.addr[1:0] + 2'(burst_step);
          bursts++;
        end else if (!selected) begin
          deselects++;
        end
        if (fresh.valid && !adv_ld_n) begin
          burst_base = fresh;
          burst_step = 0;
        end
        if (!selected) burst_base = '0;

        // Note a read that a write in flight could reach
        if (fresh.valid && !fresh.write) begin
          if (stage1.valid && stage1.write || stage2.valid && stage2.write) reads_after_write++;
          if (stage1.valid && stage1.write && stage1.addr == fresh.addr ||
              stage2.valid && stage2.write && stage2.addr == fresh.addr)
            forwarded_reads++;
        end

        stage2 = stage1;
        stage1 = fresh;
        if (wake_count < WAKE_CYCLES) wake_count++;
      end
    end
  end

endmodule
