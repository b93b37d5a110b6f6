// Lane side services

module lane_side #(
  parameter int LANES         = 16,
  parameter int SETTLE_CYCLES = 240,
  parameter int WINDOW_CYCLES = 1025
) (
  input  logic             sclk,
  input  logic [2:0]       sclk_rst_tmr,
  input  logic             link_clk,
  input  logic [2:0]       link_rst_tmr,

  output logic             scan_step,
  output logic             scan_walk,
  output logic             scan_walk_end,
  output logic             scan_pulse,
  output logic             scan_tick_end,
  output logic             scan_measure,
  output logic             scan_slot_end,

  input  logic [6:0]       scan_tap [LANES],
  input  logic [LANES-1:0] scan_bad,
  input  logic [LANES-1:0] scan_record,
  output logic [6:0]       scan_centre [LANES],
  output logic [LANES-1:0] scan_found,

  output logic [2:0]       link_rst_in_sclk,
  output logic [2:0]       sclk_rst_in_link
);

  localparam int STEP_CYCLES = 9;
  localparam int WALK_CYCLES = 2 * STEP_CYCLES;
  localparam int SLOT_CYCLES = STEP_CYCLES + SETTLE_CYCLES + WINDOW_CYCLES;
  localparam int SW = $clog2(SLOT_CYCLES);
  localparam int LW = $clog2(LANES);

  if (LANES < 2 || LANES > 16 || LANES != (1 << LW)) begin : gen_bad_lanes
    $error("lane_side: LANES must be 2, 4, 8 or 16");
  end
  if (SETTLE_CYCLES < WALK_CYCLES || WINDOW_CYCLES < 16) begin : gen_bad_lengths
    $error("lane_side: SETTLE_CYCLES must be 18 or more and WINDOW_CYCLES 16 or more");
  end

  typedef struct packed {
    logic [SW-1:0] slot;
    logic [3:0]    tick;
    logic          step;
    logic          walk;
    logic          walk_end;
    logic          pulse;
    logic          tick_end;
    logic          measure;
    logic          slot_end;
  } timing_t;

  // Leave reset on the last cycle of a slot, so that waiting lanes start at the next cycle
  localparam timing_t RESET_TIMING = {SW'(SLOT_CYCLES - 1), 4'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                                      1'b1, 1'b1};

  timing_t timing, timing_next;
  logic [3*$bits(timing_t)-1:0] unused_copies;
  logic                         unused_mismatch;

  // Count the slot and its nine-cycle ticks. Decode each flag from the present count, one
  // cycle ahead, so that no compare waits for the increment.
  logic restart, tick_restart;

  assign restart = timing.slot_end;
  assign tick_restart = restart || timing.tick_end;

  always_comb begin
    timing_next.slot = restart ? '0 : timing.slot + 1'b1;
    timing_next.tick = tick_restart ? 4'd0 : timing.tick + 4'd1;

    timing_next.step = restart || timing.slot < SW'(STEP_CYCLES - 1);
    timing_next.walk = restart || timing.slot < SW'(WALK_CYCLES - 1);
    timing_next.walk_end = timing.slot == SW'(WALK_CYCLES - 2);
    timing_next.pulse = !tick_restart && timing.tick >= 4'd3 && timing.tick <= 4'd6;
    timing_next.tick_end = !tick_restart && timing.tick == 4'(STEP_CYCLES - 2);
    timing_next.measure = !restart && timing.slot >= SW'(STEP_CYCLES + SETTLE_CYCLES - 1);
    timing_next.slot_end = timing.slot == SW'(SLOT_CYCLES - 2);
  end

  tmr_reg #(.WIDTH($bits(timing_t)), .RESET_VALUE(RESET_TIMING)) u_timing (
    .clk      (sclk),
    .rst      (sclk_rst_tmr),
    .en       (1'b1),
    .d        (timing_next),
    .q        (timing),
    .q_copies (unused_copies),
    .mismatch (unused_mismatch)
  );

  assign scan_step = timing.step;
  assign scan_walk = timing.walk;
  assign scan_walk_end = timing.walk_end;
  assign scan_pulse = timing.pulse;
  assign scan_tick_end = timing.tick_end;
  assign scan_measure = timing.measure;
  assign scan_slot_end = timing.slot_end;

  // Pick one lane in each of the first cycles of the slot, while the lanes hold their
  // tap and window result
  logic          walk_read, pick_valid, pick_record, pick_bad;
  logic [LW-1:0] walk_lane;
  logic [6:0]    pick_tap;

  assign walk_lane = timing.slot[LW-1:0];
  assign walk_read = timing.walk && timing.slot < SW'(LANES);

  always_ff @(posedge sclk) begin
    pick_valid <= walk_read;
    pick_record <= walk_read && scan_record[walk_lane];
    pick_bad <= scan_bad[walk_lane];
    pick_tap <= scan_tap[walk_lane];
  end

  // Keep the bookkeeping of every lane on a ring that turns once per pick, so that the
  // picked lane is always at the head. Sixteen turns bring every lane back to its own
  // place by the end of the walk, where the lanes read their centre and found flag. A
  // scan always starts at tap 0, which restarts its bookkeeping.
  typedef struct packed {
    logic [7:0] run;
    logic [7:0] best;
    logic [6:0] centre;
    logic       found;
  } record_t;

  record_t    ring [LANES];
  record_t    head, update;
  logic [7:0] new_run, run_step;
  logic [6:0] run_centre;
  logic       pick_first, pick_longer;

  assign head = ring[0];
  assign pick_first = pick_tap == 7'd0;
  assign run_step = head.run + 8'd1;
  assign new_run = pick_bad ? 8'd0 : (pick_first ? 8'd1 : run_step);

  // Form the centre of a continued run apart from the tap-0 test, which only selects
  // after the subtraction, because a run that starts at tap 0 is centred at 0
  assign run_centre = pick_tap - 7'(run_step >> 1);
  // A run never outgrows the best run, so a longer run shows as equal lengths, and the
  // equality keeps the compare off the adder
  assign pick_longer = !pick_bad && (pick_first || head.run == head.best);

  always_comb begin
    update = head;
    if (pick_record) begin
      update.run = new_run;
      if (pick_longer) begin
        update.best = new_run;
        update.centre = pick_first ? 7'd0 : run_centre;
      end else if (pick_first) begin
        update.best = 8'd0;
      end
      update.found = !pick_bad || (!pick_first && head.found);
    end
  end

  always_ff @(posedge sclk)
    if (pick_valid) begin
      for (int position = 0; position < LANES - 1; position++)
        ring[position] <= ring[position + 1];
      ring[LANES-1] <= update;
    end

  // Copy each record out whole before taking its fields, which Icarus needs
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    /* verilator lint_off UNUSEDSIGNAL */
    record_t record;
    /* verilator lint_on UNUSEDSIGNAL */

    assign record = ring[lane];
    assign scan_centre[lane] = record.centre;
    assign scan_found[lane] = record.found;
  end

  // Each reset seen from the other clock, for the ring crossing of every lane
  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3), .RESET_VALUE(1'b1)) u_link_reset_sync (
    .clk (sclk),
    .rst (link_rst_tmr),
    .d   (3'b000),
    .q   (link_rst_in_sclk)
  );

  sync_level #(.WIDTH(1), .STAGES(2), .COPIES(3), .RESET_VALUE(1'b1)) u_sclk_reset_sync (
    .clk (link_clk),
    .rst (sclk_rst_tmr),
    .d   (3'b000),
    .q   (sclk_rst_in_link)
  );

endmodule
