// Four-state run of the top level

module tb_fourstate;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_BOARD_ID   = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0002;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_LANE_MASK  = 16'h0010;

  // Board
  logic        ttc_clk = 1'b0, osc_clk = 1'b0, lane_bit = 1'b0;
  logic        l1a = 1'b0, ecr = 1'b0, bcr = 1'b0, ttype_stb = 1'b0, ttc_ready = 1'b1;
  logic [7:0]  ttype = '0;
  logic        spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  logic        busy, reset_n = 1'b0;
  logic [31:0] ud;
  logic        uctrl_n, uwen_n, uclk, ureset_n, lff_n = 1'b1, ldown_n = 1'b0;
  tri   [71:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz;
  logic [1:0]  sram_bw_n, sram_clk;

  tb_spi u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  pf_top u_dut (
    .LANE_A_P({16{lane_bit}}), .LANE_B_P({16{lane_bit}}),
    .TTC_CLK(ttc_clk), .TTC_L1A(l1a), .TTC_ECR(ecr), .TTC_BCR(bcr), .TTC_TTYPE(ttype),
    .TTC_TTYPE_STB(ttype_stb), .TTC_READY(ttc_ready), .OSC_CLK(osc_clk),
    .SPI_SCLK(spi_sclk), .SPI_CS_N(spi_cs_n), .SPI_MOSI(spi_mosi), .SPI_MISO(spi_miso),
    .BUSY(busy), .RESET_N(reset_n),
    .UD(ud), .UCTRL_N(uctrl_n), .UWEN_N(uwen_n), .UCLK(uclk), .URESET_N(ureset_n),
    .LFF_N(lff_n), .LDOWN_N(ldown_n),
    .SRAM_DQ(sram_dq), .SRAM_A(sram_a), .SRAM_CE_N(sram_ce_n), .SRAM_WE_N(sram_we_n),
    .SRAM_OE_N(sram_oe_n), .SRAM_ADV_N(sram_adv_n), .SRAM_CKE_N(sram_cke_n), .SRAM_ZZ(sram_zz),
    .SRAM_BW_N(sram_bw_n), .SRAM_CLK(sram_clk));

  // Bunch clock 24.948 ns, oscillator 40.08 MHz +30 ppm
  always #(12.474ns) ttc_clk = ~ttc_clk;

  initial begin
    #(1.7ns);
    forever #(12.4747ns) osc_clk = ~osc_clk;
  end

  // Send K28.5 on every lane at 480.96 Mb/s, alternating disparity
  initial begin
    logic [9:0] comma [2];

    comma[0] = 10'b0101111100;
    comma[1] = 10'b1010000011;
    forever
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < 10; i++) begin
          lane_bit = comma[side][i];
          #(2.079ns);
        end
  end

  // Checks
  bit     checking = 0;
  longint samples = 0;
  int     failures = 0;
  int     words = 0;

  task automatic unknown(input string name, input string clock, input string value);
    $display("[%0t] FAIL %s is unknown at a %s edge after reset: %s", $time, name, clock, value);
    $display("fourstate: FAIL, %s unknown at %0t ps", name, $time);
    $finish(1);
  endtask

  task automatic never_released(input string reset);
    $display("FAIL %s was never released", reset);
    failures++;
  endtask

  task automatic never_asserted(input string reset);
    $display("FAIL %s was never asserted", reset);
    failures++;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;

    u_spi.read(address, value);
    if (value !== expected) begin
      $display("[%0t] FAIL read %s: got %h, expected %h", $time, name, value, expected);
      failures++;
    end else
      $display("[%0t] read %s: %h", $time, name, value);
  endtask

  `include "fourstate_checks.svh"

  // Apply the deliberate X of the generated checks, if any
  initial begin
    longint at_us;

    if (!$value$plusargs("force_at_us=%d", at_us)) at_us = 10;
    #(at_us * 1us);
    force_unknown();
  end

  // Reset, configuration, a few accepts
  initial begin
    logic [31:0] value;
    longint      run_us;

    if (!$value$plusargs("run_us=%d", run_us)) run_us = 80;
    $display("fourstate: %0d signals, %0d us", SIGNALS, run_us);

    #(1us);
    reset_n = 1'b1;
    checking = 1;
    $display("[%0t] RESET_N released", $time);

    #(5us);
    ldown_n = 1'b1;
    expect_register(ADDR_BOARD_ID, 32'h5046_4C42, "BOARD_ID");

    // Mask every lane, so the links count as aligned and the events are empty
    u_spi.write(ADDR_LANE_MASK, 32'hffff_ffff);
    u_spi.write(ADDR_CONTROL, 32'h0000_0001);
    @(negedge ttc_clk) ecr = 1'b1;
    @(negedge ttc_clk) ecr = 1'b0;
    $display("[%0t] ECR sent", $time);
    #(2us);

    for (int event_index = 0; event_index < 4; event_index++) begin
      @(negedge ttc_clk) l1a = 1'b1;
      @(negedge ttc_clk) l1a = 1'b0;
      #(1us);
      @(negedge ttc_clk) ttype = 8'(8'h10 + event_index);
      @(negedge ttc_clk) ttype_stb = 1'b1;
      @(negedge ttc_clk) ttype_stb = 1'b0;
      $display("[%0t] accept %0d sent", $time, event_index);
      #(3us);
    end
    u_spi.read(ADDR_STATUS, value);
    $display("[%0t] STATUS %h", $time, value);

    if ($realtime < run_us * 1us) #(run_us * 1us - $realtime);
    check_releases();
    $display("fourstate: %0d samples, %0d words with UWEN_N low", samples, words);
    if (failures == 0) begin
      $display("fourstate: PASS, no unknown control output after reset in %0d us", run_us);
      $finish(0);
    end
    $display("fourstate: FAIL, %0d failures", failures);
    $finish(1);
  end

  // Count output words and show progress
  always @(posedge uclk)
    if (ureset_n === 1'b1 && uwen_n === 1'b0) words++;

  initial forever begin
    #(10us);
    $display("[%0t] %0d samples, %0d output words", $time, samples, words);
  end

endmodule
