// Expected event for the link selectors

module event_sequencer #(
  parameter int TICK_BITS = 6
) (
  input  logic                 clk,
  input  logic [2:0]           rst_tmr,
  input  logic                 rst,

  input  logic                 event_valid,
  input  pf_pkg::accept_desc_t event_desc,
  output logic                 event_pop,
  input  logic [23:0]          newest_l1id,

  input  logic                 entry_take,
  input  logic [7:0]           event_timeout_ticks,
  input  logic                 resync,

  output logic                 select_valid,
  output logic [23:0]          select_l1id,
  output logic [23:0]          select_window,
  output logic                 event_timeout,
  output logic                 skew_tick
);

  // Pop in the cycle of the take
  assign event_pop = entry_take && select_valid && !resync;

  // Load E and its window in every cycle, so that an upset lasts one cycle
  always_ff @(posedge clk) begin
    select_l1id   <= event_desc.l1id;
    select_window <= newest_l1id - event_desc.l1id;
  end

  // Prescaler, event timer and the valid bit of E
  logic [TICK_BITS-1:0] prescale, prescale_next;
  logic [7:0]           timer, timer_next;
  logic                 valid_next;
  logic [3*(TICK_BITS+9)-1:0] unused_copies;
  logic                 unused_mismatch;

  assign prescale_next = prescale + 1'b1;
  assign skew_tick = &prescale;

  // Invalidate E in the cycle after a take, while the queue shows the next head
  assign valid_next = event_valid && !event_pop && !resync && !rst;

  always_comb begin
    timer_next = timer;
    if (!select_valid || event_pop)
      timer_next = '0;
    else if (skew_tick && timer != 8'hFF)
      timer_next = timer + 1'b1;
  end

  tmr_reg #(.WIDTH(TICK_BITS + 9)) u_state (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        ({valid_next, timer_next, prescale_next}),
    .q        ({select_valid, timer, prescale}),
    .q_copies (unused_copies),
    .mismatch (unused_mismatch)
  );

  assign event_timeout = select_valid && timer >= event_timeout_ticks;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_desc;
  assign unused_desc = ^{event_desc.ecr_count, event_desc.bcid, event_desc.orbit,
                         event_desc.ecr_missed};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
