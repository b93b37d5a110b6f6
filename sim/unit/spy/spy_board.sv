// Spy SRAM board

module spy_board #(
  parameter int  ADDR_WIDTH   = 21,
  parameter bit  RANDOM_INIT  = 1'b1,
  parameter int  SEED         = 1,
  parameter real FLIGHT_NS    = 1.0,
  parameter real PAD_NS       = 4.0,
  parameter real FPGA_SETUP_NS = 0.5,
  parameter real FPGA_HOLD_NS  = 1.0
) (
  input  logic        sram_clk,
  inout  tri   [71:0] sram_dq,
  input  logic [20:0] sram_a,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_oe_n,
  input  logic        sram_adv_n,
  input  logic        sram_cke_n,
  input  logic        sram_zz,
  input  logic [1:0]  sram_bw_n,
  input  logic [1:0]  sram_clk_pad,
  input  logic [71:0] fpga_drive_on,
  input  logic [71:0] fpga_drive_value
);

  timeunit 1ns;
  timeprecision 1ps;

  /* verilator lint_off BLKSEQ */
  localparam int REPORT_LIMIT = 5;

  // Skews against the clock at the device pins, within the assumed 0.7 ns
  real address_skew = 0.7, control_skew = -0.7, data_skew = 0.7, return_extra = 0.0;

  int unsigned contentions, capture_setup_faults, capture_hold_faults, undriven_captures;
  int unsigned undriven_writes, captures;

  initial begin
    void'($value$plusargs("address_skew=%f", address_skew));
    void'($value$plusargs("control_skew=%f", control_skew));
    void'($value$plusargs("data_skew=%f", data_skew));
    void'($value$plusargs("return_extra=%f", return_extra));
    $display("board: flight %0.1f ns, skew address %0.2f control %0.2f data %0.2f ns, FPGA input shift %0.1f ns",
             FLIGHT_NS, address_skew, control_skew, data_skew, PAD_NS + return_extra);
  end

  // Clock, address and control to the devices
  logic [1:0]  device_clk = '0;
  logic [20:0] device_a = '0;
  logic        device_ce_n = 1'b1, device_we_n = 1'b1, device_oe_n = 1'b1, device_adv_n = 1'b0;
  logic        device_cke_n = 1'b1, device_zz = 1'b1;
  logic [1:0]  device_bw_n = '1;

  always @(sram_clk_pad) device_clk <= #(FLIGHT_NS * 1ns) sram_clk_pad;
  always @(sram_a) device_a <= #((FLIGHT_NS + address_skew) * 1ns) sram_a;
  always @(sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz, sram_bw_n) begin
    device_ce_n <= #((FLIGHT_NS + control_skew) * 1ns) sram_ce_n;
    device_we_n <= #((FLIGHT_NS + control_skew) * 1ns) sram_we_n;
    device_oe_n <= #((FLIGHT_NS + control_skew) * 1ns) sram_oe_n;
    device_adv_n <= #((FLIGHT_NS + control_skew) * 1ns) sram_adv_n;
    device_cke_n <= #((FLIGHT_NS + control_skew) * 1ns) sram_cke_n;
    device_zz <= #((FLIGHT_NS + control_skew) * 1ns) sram_zz;
    device_bw_n <= #((FLIGHT_NS + control_skew) * 1ns) sram_bw_n;
  end

  // Write data from the FPGA pads to the devices
  logic [71:0] forward_on = '0, forward_value = '0;
  tri   [71:0] device_dq;

  always @(fpga_drive_on, fpga_drive_value) begin
    forward_on <= #((FLIGHT_NS + data_skew) * 1ns) fpga_drive_on;
    forward_value <= #((FLIGHT_NS + data_skew) * 1ns) fpga_drive_value;
  end

  for (genvar index = 0; index < 72; index++) begin : gen_forward
    assign device_dq[index] = forward_on[index] ? forward_value[index] : 1'bz;
  end

  // Devices, left holding codeword bits 35:0 and right bits 71:36
  sram_model #(.ADDR_WIDTH(21), .RANDOM_INIT(RANDOM_INIT), .SEED(SEED), .NAME("sram left")) u_left (
    .clk(device_clk[0]), .a(device_a), .ce1_n(device_ce_n), .ce2(1'b1), .ce3_n(1'b0),
    .we_n(device_we_n), .bw_n({4{device_bw_n[0]}}), .adv_ld_n(device_adv_n), .oe_n(device_oe_n),
    .cen_n(device_cke_n), .zz(device_zz), .mode(1'b0), .dq(device_dq[35:0]));

  sram_model #(.ADDR_WIDTH(21), .RANDOM_INIT(RANDOM_INIT), .SEED(SEED + 1), .NAME("sram right")) u_right (
    .clk(device_clk[1]), .a(device_a), .ce1_n(device_ce_n), .ce2(1'b1), .ce3_n(1'b0),
    .we_n(device_we_n), .bw_n({4{device_bw_n[1]}}), .adv_ld_n(device_adv_n), .oe_n(device_oe_n),
    .cen_n(device_cke_n), .zz(device_zz), .mode(1'b0), .dq(device_dq[71:36]));

  // Read data back to the FPGA input registers. The FPGA model launches at its pads, so the
  // return carries the 4 ns output delay as well, which puts the input register's sampling
  // edge at the pad where its setup and hold are given.
  logic [71:0] return_on = '0, return_value = '0;

  always @(u_left.output_on, u_left.drive_value) begin
    return_on[35:0] <= #((FLIGHT_NS + PAD_NS + return_extra) * 1ns) {36{u_left.output_on}};
    return_value[35:0] <= #((FLIGHT_NS + PAD_NS + return_extra) * 1ns) u_left.drive_value;
  end

  always @(u_right.output_on, u_right.drive_value) begin
    return_on[71:36] <= #((FLIGHT_NS + PAD_NS + return_extra) * 1ns) {36{u_right.output_on}};
    return_value[71:36] <= #((FLIGHT_NS + PAD_NS + return_extra) * 1ns) u_right.drive_value;
  end

  for (genvar index = 0; index < 72; index++) begin : gen_return
    assign sram_dq[index] = return_on[index] && !fpga_drive_on[index] ? return_value[index] : 1'bz;
  end

  // Count any time both ends drive the same lines
  always @(fpga_drive_on, u_left.output_on, u_right.output_on)
    if ((u_left.output_on && |fpga_drive_on[35:0]) || (u_right.output_on && |fpga_drive_on[71:36])) begin
      contentions++;
      if (contentions <= REPORT_LIMIT)
        $display("[%0t] board: FPGA and SRAM drive SRAM_DQ together", $time);
    end

  // Check that every write data edge finds the FPGA driving
  always @(u_left.data_sampled)
    if (forward_on[35:0] !== '1) begin
      undriven_writes++;
      if (undriven_writes <= REPORT_LIMIT) $display("[%0t] board: left write data not driven", $time);
    end

  always @(u_right.data_sampled)
    if (forward_on[71:36] !== '1) begin
      undriven_writes++;
      if (undriven_writes <= REPORT_LIMIT) $display("[%0t] board: right write data not driven", $time);
    end

  // FPGA input register setup and hold on the edge that captures a read, three cycles after
  // its address left the pads
  realtime dq_change = -1.0e9, capture_edge = -1.0e9;
  logic [2:0] read_launched = '0;

  always @(sram_dq) begin
    dq_change = $realtime;
    if ($realtime - capture_edge < FPGA_HOLD_NS) begin
      capture_hold_faults++;
      if (capture_hold_faults <= REPORT_LIMIT)
        $display("[%0t] board: read data changed %0.3f ns after the FPGA capture edge", $time,
                 $realtime - capture_edge);
    end
  end

  always @(negedge sram_clk) read_launched[0] <= sram_zz === 1'b0 && sram_ce_n === 1'b0 && sram_we_n === 1'b1;

  always @(posedge sram_clk) begin
    read_launched[2:1] <= read_launched[1:0];
    if (read_launched[2]) begin
      captures++;
      capture_edge = $realtime;
      if ($realtime - dq_change < FPGA_SETUP_NS) begin
        capture_setup_faults++;
        if (capture_setup_faults <= REPORT_LIMIT)
          $display("[%0t] board: read data changed %0.3f ns before the FPGA capture edge", $time,
                   $realtime - dq_change);
      end
      if (return_on !== '1 || fpga_drive_on !== '0) begin
        undriven_captures++;
        if (undriven_captures <= REPORT_LIMIT)
          $display("[%0t] board: read data not driven at the FPGA capture edge", $time);
      end
    end
  end

  function automatic logic [71:0] peek(int address);
    return {u_right.peek(address), u_left.peek(address)};
  endfunction

  function automatic void poke(int address, logic [71:0] value);
    u_left.poke(address, value[35:0]);
    u_right.poke(address, value[71:36]);
  endfunction

  function automatic void flip(int address, int bit_index);
    if (bit_index < 36) u_left.flip(address, bit_index);
    else                u_right.flip(address, bit_index - 36);
  endfunction

  function automatic int unsigned faults();
    return u_left.violations() + u_right.violations() + contentions + capture_setup_faults +
           capture_hold_faults + undriven_captures + undriven_writes;
  endfunction

  function automatic void report();
    u_left.report();
    u_right.report();
    $display("board: %0d read captures, %0d contentions, %0d capture setup and %0d hold faults, %0d undriven captures, %0d undriven writes",
             captures, contentions, capture_setup_faults, capture_hold_faults, undriven_captures,
             undriven_writes);
  endfunction

endmodule
