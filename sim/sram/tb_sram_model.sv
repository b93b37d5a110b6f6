// SRAM model testbench

module tb_sram_model;

  timeunit 1ns;
  timeprecision 1ps;

  /* verilator lint_off BLKSEQ */
  int passed, failed;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] tb_sram_model: FAIL %s", $time, what);
    end
  endfunction

  logic        clk = 1'b0;
  logic [20:0] a = '0;
  logic        ce_n = 1'b1, we_n = 1'b1, adv_n = 1'b0, oe_n = 1'b0, cen_n = 1'b0, zz = 1'b1;
  logic [3:0]  bw_n = '1;
  logic [35:0] drive = '0;
  logic        driving = 1'b0;
  tri   [35:0] dq;
  real         half = 5.0;

  assign dq = driving ? drive : 'z;

  always begin
    #(half * 1ns);
    clk = ~clk;
  end

  sram_model #(.RANDOM_INIT(1'b1), .SEED(3)) u_sram (
    .clk, .a, .ce1_n(ce_n), .ce2(1'b1), .ce3_n(1'b0), .we_n, .bw_n, .adv_ld_n(adv_n), .oe_n,
    .cen_n, .zz, .mode(1'b0), .dq);

  // Put a command on the pins in the middle of the cycle before its edge
  task automatic command(bit select, bit write, int address, logic [3:0] bytes = 4'b1111, bit advance = 1'b0);
    @(negedge clk);
    ce_n = !select;
    we_n = !write;
    a = 21'(address);
    bw_n = ~bytes;
    adv_n = advance;
  endtask

  task automatic idle(int count);
    repeat (count) command(1'b0, 1'b0, 0);
  endtask

  // Give write data for the edge two after its address, and read back what an edge samples
  task automatic data(logic [35:0] value);
    @(negedge clk);
    drive = value;
    driving = 1'b1;
  endtask

  task automatic release_bus();
    @(negedge clk);
    driving = 1'b0;
  endtask

  task automatic sample(output logic [35:0] value);
    @(posedge clk);
    value = dq;
  endtask

  initial begin
    logic [35:0] seen, first, second;
    int unsigned faults;

    // Wake, then respect the recovery
    #(22ns);
    zz = 1'b0;
    idle(3);
    check(u_sram.violations() == 0, "no fault while the device wakes");

    // Write two words back to back, then read them
    fork
      begin
        command(1'b1, 1'b1, 100);
        command(1'b1, 1'b1, 101);
        command(1'b0, 1'b0, 0);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        data(36'h123456789);
        data(36'hABCDEF012);
        release_bus();
      end
    join
    idle(2);
    check(u_sram.peek(100) == 36'h123456789 && u_sram.peek(101) == 36'hABCDEF012,
          "writes land two edges after their addresses");
    command(1'b1, 1'b0, 100);
    command(1'b1, 1'b0, 101);
    command(1'b0, 1'b0, 0);
    sample(first);
    sample(second);
    check(first == 36'h123456789 && second == 36'hABCDEF012,
          $sformatf("reads are sampled two edges after their addresses (%h %h)", first, second));
    idle(2);
    check(dq === 'z || dq == '0, "the output is released after the last read");

    // Byte writes
    fork
      begin
        command(1'b1, 1'b1, 100, 4'b0101);
        command(1'b0, 1'b0, 0);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        data(36'h000000000);
        release_bus();
      end
    join
    idle(2);
    check(u_sram.peek(100) == 36'h120016600, $sformatf("bytes a and c written alone (%h)", u_sram.peek(100)));

    // Clock enable holds the pipeline
    command(1'b1, 1'b0, 101);
    @(negedge clk);
    cen_n = 1'b1;
    ce_n = 1'b1;
    repeat (3) @(negedge clk);
    cen_n = 1'b0;
    sample(seen);
    sample(seen);
    check(seen == 36'hABCDEF012 && u_sram.held_edges == 3, "a read waits out three held edges");
    idle(2);

    // A linear burst continues from the loaded address
    command(1'b1, 1'b0, 202);
    command(1'b1, 1'b0, 0, 4'b1111, 1'b1);
    command(1'b0, 1'b0, 0);
    check(u_sram.bursts == 1, "ADV high continues a burst");
    idle(3);

    // Backdoor
    u_sram.poke(7, 36'h0F0F0F0F0);
    u_sram.flip(7, 35);
    check(u_sram.peek(7) == 36'h8F0F0F0F0, "backdoor poke and flip");

    // Read right after a write to the same word returns the new word
    fork
      begin
        command(1'b1, 1'b1, 300);
        command(1'b1, 1'b0, 300);
        command(1'b0, 1'b0, 0);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        data(36'h5A5A5A5A5);
        release_bus();
      end
    join
    check(u_sram.reads_after_write == 1 && u_sram.forwarded_reads == 1, "a read behind a write is noted");
    idle(3);
    check(u_sram.violations() == 0, $sformatf("clean accesses leave no fault (%0d)", u_sram.violations()));

    // Address 1.0 ns ahead of the edge
    @(negedge clk);
    ce_n = 1'b0;
    we_n = 1'b1;
    #(half * 1ns - 1.0ns);
    a = 21'd5;
    @(posedge clk);
    #(0.1ns);
    check(u_sram.setup_violations == 1, "an address 1.0 ns before the edge is a setup fault");

    // Address 0.2 ns after the edge
    #(0.1ns);
    a = 21'd6;
    #(0.1ns);
    check(u_sram.hold_violations == 1, "an address 0.2 ns after the edge is a hold fault");
    idle(3);

    // Access too soon after sleep
    @(negedge clk);
    zz = 1'b1;
    idle(2);
    @(negedge clk);
    zz = 1'b0;
    faults = u_sram.protocol_violations;
    command(1'b1, 1'b0, 7);
    @(posedge clk);
    #(0.1ns);
    check(u_sram.protocol_violations == faults + 1, "an access on the second edge after sleep is a fault");
    idle(3);
    check(u_sram.peek(100) == 36'h120016600, "contents kept through sleep");

    // A clock faster than the speed class
    half = 2.0;
    repeat (4) @(posedge clk);
    check(u_sram.period_violations > 0, "a 4 ns clock period is a fault");

    u_sram.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
