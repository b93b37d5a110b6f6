// Clock generation and bunch clock switch

module clock_core #(
  parameter int LOST_CYCLES   = 12,
  parameter int FORCE_CYCLES  = 32,
  parameter int HOLD_CYCLES   = 16,
  parameter int RETURN_CYCLES = 4000
) (
  input  logic       ttc_clk_pad,
  input  logic       osc_clk_pad,
  input  logic       rst_req,
  output logic       bunch_ref,
  output logic       osc_clk,
  output logic [2:0] osc_rst_tmr,
  output logic       osc_rst,
  output logic       bunch_clk,
  output logic       bunch_rst_req,
  output logic       link_clk,
  output logic       link_lock,
  output logic       sram_clk,
  output logic       sram_lock,
  output logic       clock_lost,
  output logic       on_osc,
  output logic       switch_forced
);

  logic osc_ref;

  // Clock pins
  IB u_ttc_buffer (.I(ttc_clk_pad), .O(bunch_ref));
  IB u_osc_buffer (.I(osc_clk_pad), .O(osc_ref));

  DCCA u_osc_global (.CLKI(osc_ref), .CE(1'b1), .CLKO(osc_clk));

  // Oscillator domain reset
  reset_sync_tmr #(.STAGES(3)) u_osc_reset (
    .clk      (osc_clk),
    .arst_req (rst_req),
    .rst_tmr  (osc_rst_tmr),
    .rst      (osc_rst)
  );

  // Link clock 72.144 MHz (VCO 721.44 MHz)
  logic       link_pll_out;
  logic [5:0] unused_link_outputs;

  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (9),
    .CLKOP_DIV    (10),
    .CLKOP_CPHASE (9),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) u_link_pll (
    .CLKI         (osc_ref),
    .CLKFB        (link_pll_out),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (link_pll_out),
    .CLKOS        (unused_link_outputs[0]),
    .CLKOS2       (unused_link_outputs[1]),
    .CLKOS3       (unused_link_outputs[2]),
    .LOCK         (link_lock),
    .INTLOCK      (unused_link_outputs[3]),
    .REFCLK       (unused_link_outputs[4]),
    .CLKINTFB     (unused_link_outputs[5])
  );

  DCCA u_link_global (.CLKI(link_pll_out), .CE(1'b1), .CLKO(link_clk));

  // SRAM clock 100.2 MHz (VCO 601.2 MHz)
  logic       sram_pll_out;
  logic [5:0] unused_sram_outputs;

  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) u_sram_pll (
    .CLKI         (osc_ref),
    .CLKFB        (sram_pll_out),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sram_pll_out),
    .CLKOS        (unused_sram_outputs[0]),
    .CLKOS2       (unused_sram_outputs[1]),
    .CLKOS3       (unused_sram_outputs[2]),
    .LOCK         (sram_lock),
    .INTLOCK      (unused_sram_outputs[3]),
    .REFCLK       (unused_sram_outputs[4]),
    .CLKINTFB     (unused_sram_outputs[5])
  );

  DCCA u_sram_global (.CLKI(sram_pll_out), .CE(1'b1), .CLKO(sram_clk));

  // Bunch clock switch
  logic select_osc, mux_mode, switch_rst_req;

  // nextpnr takes DCSMODE from the attribute and ignores the parameter,
  // so both are set.
  (* DCSMODE = "NEG" *)
  DCSC #(.DCSMODE("NEG")) u_switch (
    .CLK1    (osc_ref),
    .CLK0    (bunch_ref),
    .SEL1    (select_osc),
    .SEL0    (~select_osc),
    .MODESEL (mux_mode),
    .DCSOUT  (bunch_clk)
  );

  // Count both clocks modulo four and sample the top bit on the oscillator, so
  // that each sampled level lasts two periods. A toggle on every edge lasts one
  // period, and where its edges meet the oscillator's, picoseconds of jitter
  // can hide every change. The resets come from the oscillator domain and are
  // released asynchronously, which at worst delays the first count by one edge.
  logic [1:0] ttc_count, switched_count;
  logic [5:0] ttc_count_copies, switched_count_copies;
  logic       unused_ttc_mismatch, unused_switched_mismatch, unused_low_copies;

  assign unused_low_copies = ^{ttc_count_copies[4], ttc_count_copies[2], ttc_count_copies[0],
                               switched_count_copies[4], switched_count_copies[2],
                               switched_count_copies[0]};

  tmr_reg #(.WIDTH(2), .RESET_VALUE('0)) u_ttc_divider (
    .clk      (bunch_ref),
    .rst      (osc_rst_tmr),
    .en       (1'b1),
    .d        (ttc_count + 2'd1),
    .q        (ttc_count),
    .q_copies (ttc_count_copies),
    .mismatch (unused_ttc_mismatch)
  );

  tmr_reg #(.WIDTH(2), .RESET_VALUE('0)) u_switched_divider (
    .clk      (bunch_clk),
    .rst      (osc_rst_tmr),
    .en       (1'b1),
    .d        (switched_count + 2'd1),
    .q        (switched_count),
    .q_copies (switched_count_copies),
    .mismatch (unused_switched_mismatch)
  );

  // Synchronize the top bit of each copy
  logic [2:0] ttc_copies, switched_copies;
  logic       ttc_sample, switched_sample;

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_ttc_sync (
    .clk (osc_clk),
    .rst (osc_rst_tmr),
    .d   ({ttc_count_copies[5], ttc_count_copies[3], ttc_count_copies[1]}),
    .q   (ttc_copies)
  );

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3)) u_switched_sync (
    .clk (osc_clk),
    .rst (osc_rst_tmr),
    .d   ({switched_count_copies[5], switched_count_copies[3], switched_count_copies[1]}),
    .q   (switched_copies)
  );

  assign ttc_sample = (ttc_copies[0] & ttc_copies[1]) | (ttc_copies[0] & ttc_copies[2]) |
                      (ttc_copies[1] & ttc_copies[2]);
  assign switched_sample = (switched_copies[0] & switched_copies[1]) |
                           (switched_copies[0] & switched_copies[2]) |
                           (switched_copies[1] & switched_copies[2]);

  // Detector and switch state, triplicated
  localparam logic [2:0] RUN_TTC  = 3'd0;
  localparam logic [2:0] LEAVE    = 3'd1;
  localparam logic [2:0] HOLD_OSC = 3'd2;
  localparam logic [2:0] RUN_OSC  = 3'd3;
  localparam logic [2:0] RETURN   = 3'd4;
  localparam logic [2:0] HOLD_TTC = 3'd5;

  localparam int SILENCE_BITS = $clog2(LOST_CYCLES + 1);
  localparam int TIMER_BITS   = $clog2(RETURN_CYCLES + 1);

  logic [2:0]              phase, phase_next;
  logic [SILENCE_BITS-1:0] silence, silence_next;
  logic [TIMER_BITS-1:0]   timer, timer_next;
  logic [1:0]              edges, edges_next;
  logic                    ttc_last, switched_last;
  logic                    select_next, mux_next, reset_next, forced_next;
  logic                    ttc_edge, switched_edge, lost;

  assign ttc_edge      = ttc_sample ^ ttc_last;
  assign switched_edge = switched_sample ^ switched_last;
  assign lost          = (silence == SILENCE_BITS'(LOST_CYCLES));

  always_comb begin
    phase_next   = phase;
    select_next  = select_osc;
    mux_next     = mux_mode;
    reset_next   = switch_rst_req;
    forced_next  = switch_forced;
    timer_next   = (timer == TIMER_BITS'(RETURN_CYCLES)) ? timer : timer + 1'b1;
    edges_next   = (switched_edge && edges != 2'd3) ? edges + 2'd1 : edges;
    silence_next = ttc_edge ? '0 : lost ? silence : silence + 1'b1;

    case (phase)
      RUN_TTC: if (lost) begin
        phase_next  = LEAVE;
        select_next = 1'b1;
        mux_next    = 1'b0;
        reset_next  = 1'b1;
        timer_next  = '0;
        edges_next  = '0;
      end

      // Fall back to mux mode when the glitch-free handover has not
      // completed, because it may be waiting for an edge of a dead clock.
      LEAVE, RETURN: begin
        if (timer == TIMER_BITS'(FORCE_CYCLES) && edges != 2'd3) begin
          mux_next    = 1'b1;
          forced_next = 1'b1;
        end
        if (phase == RETURN && lost) begin
          phase_next  = LEAVE;
          select_next = 1'b1;
          mux_next    = 1'b0;
          timer_next  = '0;
          edges_next  = '0;
        end else if (edges == 2'd3) begin
          phase_next = (phase == LEAVE) ? HOLD_OSC : HOLD_TTC;
          timer_next = '0;
        end
      end

      HOLD_OSC, HOLD_TTC: if (timer == TIMER_BITS'(HOLD_CYCLES)) begin
        phase_next = (phase == HOLD_OSC) ? RUN_OSC : RUN_TTC;
        reset_next = 1'b0;
        timer_next = '0;
      end

      RUN_OSC: begin
        if (lost)
          timer_next = '0;
        else if (timer == TIMER_BITS'(RETURN_CYCLES)) begin
          phase_next  = RETURN;
          select_next = 1'b0;
          mux_next    = 1'b0;
          reset_next  = 1'b1;
          forced_next = 1'b0;
          timer_next  = '0;
          edges_next  = '0;
        end
      end

      default: phase_next = RUN_TTC;
    endcase
  end

  localparam int STATE_BITS = 3 + SILENCE_BITS + TIMER_BITS + 2 + 2 + 4;

  logic [3*STATE_BITS-1:0] unused_copies;
  logic                    unused_mismatch;

  tmr_reg #(.WIDTH(STATE_BITS), .RESET_VALUE('0)) u_state (
    .clk      (osc_clk),
    .rst      (osc_rst_tmr),
    .en       (1'b1),
    .d        ({phase_next, silence_next, timer_next, edges_next, ttc_sample, switched_sample,
                select_next, mux_next, reset_next, forced_next}),
    .q        ({phase, silence, timer, edges, ttc_last, switched_last,
                select_osc, mux_mode, switch_rst_req, switch_forced}),
    .q_copies (unused_copies),
    .mismatch (unused_mismatch)
  );

  assign clock_lost = lost;
  assign on_osc     = select_osc;

  // Hold the bunch domain in reset with the osc domain, because the switch state
  // resets to 0 and would otherwise let the bunch domain start without a reset
  assign bunch_rst_req = switch_rst_req || osc_rst;

endmodule
