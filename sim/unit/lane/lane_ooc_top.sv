// Lane timing harness

module lane_ooc_top (
  input  logic        sclk,
  input  logic [2:0]  sclk_rst_tmr,
  input  logic        sclk_rst,
  input  logic        link_clk,
  input  logic [2:0]  link_rst_tmr,
  input  logic        link_rst,
  input  logic [3:0]  rx_bits,
  input  logic        delay_cflag,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        mask,
  input  logic [9:0]  ring_raddr,
  output logic [31:0] ring_rdata,
  output logic [9:0]  ring_commit,
  input  logic [9:0]  ring_release,
  output logic        ring_busy,
  output logic        ring_reset,
  output logic        aligned,
  output logic [6:0]  tap,
  output logic        lock_lost,
  output logic        frame_dropped,
  input  logic [6:0]  other_taps [15],
  input  logic [14:0] other_bad,
  input  logic [14:0] other_record,
  output logic [6:0]  other_centres [15],
  output logic [14:0] other_found
);

  // One receiver in slot 0 of a side block whose other fifteen slots are ports
  logic       scan_step, scan_walk, scan_walk_end, scan_pulse, scan_tick_end, scan_measure;
  logic       scan_slot_end, scan_bad, scan_record;
  logic [6:0] scan_tap;
  logic [2:0] link_rst_in_sclk, sclk_rst_in_link;
  logic [6:0] side_taps [16];
  logic [6:0] side_centres [16];
  logic [15:0] side_found;

  always_comb begin
    side_taps[0] = scan_tap;
    for (int slot = 1; slot < 16; slot++) begin
      side_taps[slot] = other_taps[slot - 1];
      other_centres[slot - 1] = side_centres[slot];
    end
  end

  assign other_found = side_found[15:1];

  lane_side u_side (
    .sclk, .sclk_rst_tmr, .link_clk, .link_rst_tmr, .scan_step, .scan_walk, .scan_walk_end,
    .scan_pulse, .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap(side_taps),
    .scan_bad({other_bad, scan_bad}), .scan_record({other_record, scan_record}),
    .scan_centre(side_centres), .scan_found(side_found), .link_rst_in_sclk, .sclk_rst_in_link);

  lane_receiver #(.LINK(5)) u_lane (
    .sclk, .sclk_rst_tmr, .sclk_rst, .scan_step, .scan_walk, .scan_walk_end, .scan_pulse,
    .scan_tick_end, .scan_measure, .scan_slot_end, .scan_tap, .scan_bad, .scan_record,
    .scan_centre(side_centres[0]), .scan_found(side_found[0]), .link_rst_in_sclk, .rx_bits,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag, .link_clk, .link_rst_tmr,
    .link_rst, .sclk_rst_in_link, .mask, .ring_raddr, .ring_rdata, .ring_commit, .ring_release,
    .ring_busy, .ring_reset, .aligned, .tap, .lock_lost, .frame_dropped);

endmodule
