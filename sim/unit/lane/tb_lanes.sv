// Side of sixteen lanes testbench

module tb_lanes;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int LANES = 16;
  localparam int SLOT = 1274;
  localparam int ALIGN_CYCLES = 1 + 130 * SLOT;
  localparam int ALIGN_TOLERANCE = 16;
  localparam int LOST_LANE = 3;
  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;

  int passed, failed;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("tb_lanes: FAIL %s", what);
    end
  endfunction

  logic sclk, link_clk;

  initial begin
    sclk = 1'b0;
    link_clk = 1'b0;
  end
  always #4.1585 sclk = ~sclk;
  always #6.9305 link_clk = ~link_clk;

  // Side block
  logic [2:0]       sclk_rst_tmr, link_rst_tmr;
  logic             sclk_rst, link_rst;
  logic             scan_step, scan_walk, scan_walk_end, scan_pulse, scan_tick_end;
  logic             scan_measure, scan_slot_end;
  logic [2:0]       link_rst_in_sclk, sclk_rst_in_link;
  logic [6:0]       scan_tap [LANES];
  logic [6:0]       scan_centre [LANES];
  logic [LANES-1:0] scan_bad, scan_record, scan_found;

  lane_side side (
    .sclk, .sclk_rst_tmr, .link_clk, .link_rst_tmr, .scan_step, .scan_walk, .scan_walk_end,
    .scan_pulse, .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap, .scan_bad,
    .scan_record, .scan_centre, .scan_found, .link_rst_in_sclk, .sclk_rst_in_link);

  // Lanes, each with its own eye and an idle comma stream
  int  eye_low [LANES], eye_high [LANES], setting [LANES], disturbed [LANES];
  bit  lost [LANES];
  logic [LANES-1:0] aligned;
  logic [6:0]       tap [LANES];

  int lock_losses [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [3:0]  rx_bits;
    logic        delay_loadn, delay_move, delay_direction, delay_cflag;
    logic        lock_lost, frame_dropped, ring_busy, ring_reset;
    logic [9:0]  ring_commit;
    logic [31:0] ring_rdata;

    lane_receiver #(.LINK(lane)) dut (
      .sclk, .sclk_rst_tmr, .sclk_rst, .scan_step, .scan_walk, .scan_walk_end, .scan_pulse,
      .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap(scan_tap[lane]),
      .scan_bad(scan_bad[lane]), .scan_record(scan_record[lane]),
      .scan_centre(scan_centre[lane]), .scan_found(scan_found[lane]), .link_rst_in_sclk,
      .rx_bits, .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
      .link_clk, .link_rst_tmr, .link_rst, .sclk_rst_in_link, .mask(1'b0), .ring_raddr(10'd0),
      .ring_rdata, .ring_commit, .ring_release(10'd0), .ring_busy, .ring_reset,
      .aligned(aligned[lane]), .tap(tap[lane]), .lock_lost, .frame_dropped);

    always @(posedge link_clk) if (lock_lost) lock_losses[lane]++;

    // Delay line, and every delay control seen while the lane is aligned
    logic move_last;
    int   disparity, bits_left;
    logic [9:0] symbol;

    assign delay_cflag = setting[lane] == 127;

    initial begin
      move_last = 1'b0;
      disparity = -1;
      bits_left = 0;
    end

    always @(posedge sclk) begin
      logic [3:0] bits;
      if (aligned[lane] && (!delay_loadn || delay_move)) disturbed[lane]++;
      if (!delay_loadn) setting[lane] = 0;
      else if (move_last && !delay_move && setting[lane] < 127) setting[lane]++;
      move_last = delay_move;

      for (int k = 0; k < 4; k++) begin
        if (bits_left == 0) begin
          symbol = disparity < 0 ? K28_5_NEG : K28_5_POS;
          disparity = -disparity;
          bits_left = 10;
        end
        bits[k] = symbol[bits_left - 1];
        bits_left--;
        if (lost[lane] || setting[lane] < eye_low[lane] || setting[lane] > eye_high[lane])
          bits[k] = 1'($urandom);
      end
      rx_bits <= bits;
    end
  end

  // Cycle at which each lane first reports aligned
  int sclk_cycles, first_aligned [LANES];

  always @(posedge sclk) begin
    sclk_cycles++;
    for (int lane = 0; lane < LANES; lane++)
      if (aligned[lane] && first_aligned[lane] == 0) first_aligned[lane] = sclk_cycles;
  end

  function automatic int centre_of(int lane);
    return eye_low[lane] + (eye_high[lane] - eye_low[lane]) / 2;
  endfunction

  // Sequence
  initial begin
    int lost_at, found_at, losses_before;

    for (int lane = 0; lane < LANES; lane++) begin
      eye_low[lane] = 5 + 6 * lane;
      eye_high[lane] = eye_low[lane] + 10 + (lane % 5) * 7;
      if (eye_high[lane] > 127) eye_high[lane] = 127;
      setting[lane] = 0;
      lost[lane] = 1'b0;
      first_aligned[lane] = 0;
      disturbed[lane] = 0;
      lock_losses[lane] = 0;
    end

    sclk_rst_tmr = 3'b111;
    sclk_rst = 1'b1;
    link_rst_tmr = 3'b111;
    link_rst = 1'b1;
    repeat (4) @(posedge link_clk);
    #1;
    link_rst_tmr = 3'b000;
    link_rst = 1'b0;
    @(posedge sclk);
    #1;
    sclk_rst_tmr = 3'b000;
    sclk_rst = 1'b0;
    sclk_cycles = 0;

    // Align every lane at the centre of its own eye
    $display("tb_lanes: aligning %0d lanes with different eyes", LANES);
    repeat (ALIGN_CYCLES + 2 * SLOT) @(posedge sclk);
    for (int lane = 0; lane < LANES; lane++) begin
      check(aligned[lane], $sformatf("lane %0d is not aligned", lane));
      check(tap[lane] == 7'(centre_of(lane)),
            $sformatf("lane %0d at tap %0d, centre of its eye %0d", lane, tap[lane],
                      centre_of(lane)));
      check(first_aligned[lane] >= ALIGN_CYCLES - ALIGN_TOLERANCE &&
            first_aligned[lane] <= ALIGN_CYCLES + ALIGN_TOLERANCE,
            $sformatf("lane %0d aligned after %0d SCLK cycles, documented %0d", lane,
                      first_aligned[lane], ALIGN_CYCLES));
      disturbed[lane] = 0;
    end

    // Lose one lane in the middle of a slot and let it come back
    repeat (777) @(posedge sclk);
    $display("tb_lanes: losing lane %0d at SCLK cycle %0d", LOST_LANE, sclk_cycles);
    lost[LOST_LANE] = 1'b1;
    lost_at = sclk_cycles;
    repeat (400) @(posedge sclk);
    lost[LOST_LANE] = 1'b0;
    wait (!aligned[LOST_LANE]);
    wait (aligned[LOST_LANE]);
    found_at = sclk_cycles;
    $display("tb_lanes: lane %0d aligned again %0d SCLK cycles after the loss", LOST_LANE,
             found_at - lost_at);
    check(found_at - lost_at <= 400 + ALIGN_CYCLES + SLOT + ALIGN_TOLERANCE,
          $sformatf("realignment took %0d SCLK cycles", found_at - lost_at));
    check(tap[LOST_LANE] == 7'(centre_of(LOST_LANE)),
          $sformatf("lane %0d back at tap %0d", LOST_LANE, tap[LOST_LANE]));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != LOST_LANE)
        check(aligned[lane] && disturbed[lane] == 0,
              $sformatf("lane %0d lost alignment or moved its delay during the scan of lane %0d",
                        lane, LOST_LANE));

    // Reset the side's lanes while aligned, which must not count as a lock loss
    repeat (200) @(posedge link_clk);
    losses_before = lock_losses[5];
    $display("tb_lanes: resetting the lanes at SCLK cycle %0d", sclk_cycles);
    @(posedge sclk);
    #1;
    sclk_rst_tmr = 3'b111;
    sclk_rst = 1'b1;
    repeat (6) @(posedge sclk);
    #1;
    sclk_rst_tmr = 3'b000;
    sclk_rst = 1'b0;
    repeat (200) @(posedge link_clk);
    check(lock_losses[5] == losses_before,
          $sformatf("lane 5 reported %0d lock losses after a lane reset, %0d before",
                    lock_losses[5], losses_before));
    check(lock_losses[LOST_LANE] == 1,
          $sformatf("lane %0d reported %0d lock losses, expected 1", LOST_LANE,
                    lock_losses[LOST_LANE]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
