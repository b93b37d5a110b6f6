// Status, counter and forwarded-clock checks, included in tb_top

  localparam int COUNT_CLOCK_LOST = 19;

  // Read STATUS and the clock-loss counter once the board has settled
  task automatic expect_no_clock_loss(input string when);
    logic [31:0] status, losses;

    u_spi.read(ADDR_STATUS, status);
    read_counter(COUNT_CLOCK_LOST, losses);
    $display("[%0t] %s: STATUS %08h, bunch clock losses %0d", $time, when, status, losses[15:0]);
    check(!status[0], $sformatf("%s: STATUS bit 0 (clock loss seen) clear (STATUS %08h)", when, status));
    check(losses[15:0] == 0, $sformatf("%s: counter 0x%04h (bunch clock losses) reads %0d, expected 0", when,
                                        ADDR_COUNTERS + 16'(COUNT_CLOCK_LOST), losses[15:0]));
  endtask

  // Check the board after its power-on reset, with both clocks running
  task automatic check_start_status();
    if (ttc_hold) begin
      $display("[%0t] TTC_CLK is held for the table load, so the board sees a clock loss at the start", $time);
      return;
    end
    expect_no_clock_loss("start");
  endtask

  // Check the board during the hold after a bunch or link reset, at least 20 us
  // after its release
  task automatic check_reset_status(input string name, input longint ecr, input bit link);
    logic [31:0] value;

    if ($realtime < released_at + 20us) #(released_at + 20us - $realtime);
    expect_no_clock_loss(name);
    if (!link || !meta_exists("engine_reads") || meta("engine_reads") == 0) return;

    // Read ENGINE_CYCLES while the board still waits for its ECR
    check(tb_pkg::bc() + 8 * (SPI_FRAME_BCS + 20) < ecr,
          $sformatf("%s: ENGINE_CYCLES read before the ECR at BC %0d (BC %0d)", name, ecr, tb_pkg::bc()));
    for (int region = 0; region < 8; region++) begin
      u_spi.read(ADDR_ENGINE_CYCLES + 16'(region), value);
      check(value == '0, $sformatf("%s: ENGINE_CYCLES %0d reads %0d, expected 0", name, region, value));
    end
    $display("[%0t] %s: ENGINE_CYCLES of the eight engines read", $time, name);
  endtask

  // Copies that skip a damaged frame of their own set their sticky bit too
  function automatic logic [31:0] copies_skipped();
    return meta_exists("copies_skipped") ? 32'(meta("copies_skipped")) : 32'h0;
  endfunction

  // SRAM clocks against the pins that the devices sample. A change is judged 1 ps
  // late, once the SRAM reset has settled in its time step, and is left unjudged
  // while the SRAM domain is in reset.
  localparam realtime SRAM_PERIOD = 9.98ns;

  realtime sram_last_rise [2] = '{-1ns, -1ns};
  realtime sram_last_change = -1ns;
  realtime sram_closest = 1s;
  longint  sram_rises [2] = '{0, 0};
  longint  sram_changes = 0;
  longint  sram_changes_in_reset = 0;
  int      sram_phase_violations = 0;

  function automatic void sram_phase_fault(int device, realtime distance, string side);
    sram_phase_violations++;
    if (sram_phase_violations <= 5)
      $display("[%0t] SRAM pins changed %0.3f ns %s a SRAM_CLK[%0d] rising edge, within a quarter period", $time,
               distance / 1ns, side, device);
  endfunction

`ifndef TB_NETLIST
  logic [101:0] sram_pins, sram_pins_late;

  assign sram_pins = {sram_a, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz, sram_bw_n,
                      sram_drive_on, sram_drive_on & sram_drive_value};

  always @(sram_pins) sram_pins_late <= #1ps sram_pins;

  for (genvar device = 0; device < 2; device++) begin : gen_sram_phase
    always @(posedge sram_clk[device])
      if (spy_on && run_started) begin
        sram_rises[device]++;
        sram_last_rise[device] = $realtime;
        if (sram_last_change >= 0) begin
          if ($realtime - sram_last_change < sram_closest) sram_closest = $realtime - sram_last_change;
          if ($realtime - sram_last_change < SRAM_PERIOD / 4)
            sram_phase_fault(device, $realtime - sram_last_change, "before");
        end
      end
  end

  always @(sram_pins_late)
    if (spy_on && run_started) begin
      realtime changed_at;

      changed_at = $realtime - 1ps;
      if (`TB_SRAM_RST !== 1'b0) begin
        sram_changes_in_reset++;
      end else begin
        sram_changes++;
        sram_last_change = changed_at;
        for (int device = 0; device < 2; device++)
          if (sram_last_rise[device] >= 0) begin
            if (changed_at - sram_last_rise[device] < sram_closest) sram_closest = changed_at - sram_last_rise[device];
            if (changed_at - sram_last_rise[device] < SRAM_PERIOD / 4)
              sram_phase_fault(device, changed_at - sram_last_rise[device], "after");
          end
      end
    end
`endif

  // Closing checks of the forwarded clocks
  task automatic status_close();
    u_output.check_phase();
    if (!spy_on) return;
    $display("SRAM_CLK phase: %0d and %0d rising edges, %0d pin changes judged, %0d left unjudged in the SRAM reset, closest %0.3f ns",
             sram_rises[0], sram_rises[1], sram_changes, sram_changes_in_reset, sram_closest / 1ns);
    check(sram_rises[0] > 0 && sram_rises[1] > 0 && sram_changes > 0,
          $sformatf("SRAM_CLK phase: edges on both clocks and pin changes seen (%0d, %0d and %0d)", sram_rises[0],
                    sram_rises[1], sram_changes));
    check(sram_phase_violations == 0,
          $sformatf("SRAM_CLK phase: %0d pin changes within %0.3f ns of a SRAM_CLK rising edge",
                    sram_phase_violations, SRAM_PERIOD / 4 / 1ns));
  endtask
