// Spy SRAM devices on the board

module tb_sram (
  inout  tri   [71:0] sram_dq,
  input  logic [20:0] sram_a,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_oe_n,
  input  logic        sram_adv_n,
  input  logic        sram_cke_n,
  input  logic        sram_zz,
  input  logic [1:0]  sram_bw_n,
  input  logic [1:0]  sram_clk,
  input  logic [71:0] fpga_drive_on,
  input  logic [71:0] fpga_drive_value
);

  timeunit 1ns;
  timeprecision 1ps;

  // The FPGA models switch at their pads with no output delay, so the trip back carries the
  // assumed 4 ns pad delay beside the 1 ns flight each way, as the spy chapter's budget does
  localparam realtime FLIGHT = 1ns;
  localparam realtime RETURN = 5ns;

  // Clock, address, control and write data to the devices
  logic [1:0]  device_clk = '0;
  logic [20:0] device_a = '0;
  logic        device_ce_n = 1'b1, device_we_n = 1'b1, device_oe_n = 1'b1, device_adv_n = 1'b0;
  logic        device_cke_n = 1'b1, device_zz = 1'b1;
  logic [1:0]  device_bw_n = '1;
  logic [71:0] forward_on = '0, forward_value = '0;
  tri   [71:0] device_dq;

  always @(sram_clk) device_clk <= #(FLIGHT) sram_clk;
  always @(sram_a) device_a <= #(FLIGHT) sram_a;
  always @(sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz, sram_bw_n) begin
    device_ce_n <= #(FLIGHT) sram_ce_n;
    device_we_n <= #(FLIGHT) sram_we_n;
    device_oe_n <= #(FLIGHT) sram_oe_n;
    device_adv_n <= #(FLIGHT) sram_adv_n;
    device_cke_n <= #(FLIGHT) sram_cke_n;
    device_zz <= #(FLIGHT) sram_zz;
    device_bw_n <= #(FLIGHT) sram_bw_n;
  end

  always @(fpga_drive_on, fpga_drive_value) begin
    forward_on <= #(FLIGHT) fpga_drive_on;
    forward_value <= #(FLIGHT) fpga_drive_value;
  end

  for (genvar index = 0; index < 72; index++) begin : gen_forward
    assign device_dq[index] = forward_on[index] ? forward_value[index] : 1'bz;
  end

  // Device 0 holds codeword bits [35:0], device 1 bits [71:36]
  sram_model #(.ADDR_WIDTH(21), .NAME("sram 0")) u_device0 (
    .clk(device_clk[0]), .a(device_a), .ce1_n(device_ce_n), .ce2(1'b1), .ce3_n(1'b0),
    .we_n(device_we_n), .bw_n({4{device_bw_n[0]}}), .adv_ld_n(device_adv_n), .oe_n(device_oe_n),
    .cen_n(device_cke_n), .zz(device_zz), .mode(1'b0), .dq(device_dq[35:0]));

  sram_model #(.ADDR_WIDTH(21), .NAME("sram 1")) u_device1 (
    .clk(device_clk[1]), .a(device_a), .ce1_n(device_ce_n), .ce2(1'b1), .ce3_n(1'b0),
    .we_n(device_we_n), .bw_n({4{device_bw_n[1]}}), .adv_ld_n(device_adv_n), .oe_n(device_oe_n),
    .cen_n(device_cke_n), .zz(device_zz), .mode(1'b0), .dq(device_dq[71:36]));

  // Read data back to the FPGA pins
  logic [71:0] return_on = '0, return_value = '0;

  always @(u_device0.output_on, u_device0.drive_value) begin
    return_on[35:0] <= #(RETURN) {36{u_device0.output_on}};
    return_value[35:0] <= #(RETURN) u_device0.drive_value;
  end

  always @(u_device1.output_on, u_device1.drive_value) begin
    return_on[71:36] <= #(RETURN) {36{u_device1.output_on}};
    return_value[71:36] <= #(RETURN) u_device1.drive_value;
  end

  for (genvar index = 0; index < 72; index++) begin : gen_return
    assign sram_dq[index] = return_on[index] && !fpga_drive_on[index] ? return_value[index] : 1'bz;
  end

  // Both ends driving one line
  int unsigned contentions = 0;

  always @(fpga_drive_on, return_on)
    if ((fpga_drive_on & return_on) != '0) begin
      contentions++;
      if (contentions <= 3) $display("[%0t] SRAM board: FPGA and SRAM drive SRAM_DQ together", $time);
    end

  function automatic logic [71:0] peek(int address);
    return {u_device1.peek(address), u_device0.peek(address)};
  endfunction

  function automatic int unsigned writes();
    return u_device0.writes;
  endfunction

  function automatic int unsigned faults();
    return u_device0.violations() + u_device1.violations() + contentions;
  endfunction

  function automatic void report();
    u_device0.report();
    u_device1.report();
    $display("SRAM board: %0d contentions", contentions);
  endfunction

endmodule
