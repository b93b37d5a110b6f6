// Spy buffer

module spy_buffer #(
  parameter int SRAM_ADDR_WIDTH = 21,
  parameter int SCRUB_INTERVAL  = 430,
  parameter int WAKE_CYCLES     = 1024
) (
  input  logic        link_clk,
  input  logic [2:0]  link_rst_tmr,
  input  logic        link_rst,
  input  logic        sram_clk,
  input  logic [2:0]  sram_rst_tmr,
  input  logic        sram_rst,

  input  logic        spy_enable,
  input  logic        spy_freeze,
  input  logic        counters_clear,
  input  logic [2:0]  freeze_event,
  output logic        spy_frozen,

  input  logic        resync,
  input  logic        tap_start,
  input  logic [23:0] tap_l1id,
  input  logic [7:0]  tap_ecr,
  input  logic [11:0] tap_bcid,
  input  logic        tap_end,
  input  logic [1:0]  tap_valid,
  input  logic [47:0] tap_word,
  input  logic [1:0]  tap_pair,
  input  logic [47:0] tap_word_next,
  input  logic [7:0]  tap_link,
  input  logic [15:0] tap_position,

  input  logic [2:0]  reg_offset,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,
  input  logic        reg_read,
  output logic [31:0] reg_read_data,

  inout  tri   [71:0] sram_dq,
  output logic [20:0] sram_a,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  output logic        sram_cke_n,
  output logic        sram_zz,
  output logic [1:0]  sram_bw_n,
  output logic [1:0]  sram_clk_pad
);

  localparam int FIFO_ADDR_WIDTH = 9;

  // Crossing FIFO
  logic                     fifo_write, fifo_read, fifo_empty;
  logic [143:0]             fifo_in, fifo_out;
  logic [FIFO_ADDR_WIDTH:0] fifo_level;
  logic                     link_blocked, sram_blocked;
  logic [2:0]               link_side_tmr, sram_side_tmr;

  spy_fifo #(.ADDR_WIDTH(FIFO_ADDR_WIDTH)) u_fifo (
    .wclk       (link_clk),
    .wrst_tmr   (link_rst_tmr),
    .wrst       (link_rst),
    .w_en       (fifo_write),
    .w_entry    (fifo_in),
    .w_level    (fifo_level),
    .w_blocked  (link_blocked),
    .w_side_tmr (link_side_tmr),
    .rclk       (sram_clk),
    .rrst_tmr   (sram_rst_tmr),
    .rrst       (sram_rst),
    .r_en       (fifo_read),
    .r_entry    (fifo_out),
    .r_empty    (fifo_empty),
    .r_blocked  (sram_blocked),
    .r_side_tmr (sram_side_tmr)
  );

  // Link side
  logic [2:0]  request_copies, clear_copies, ack_copies;
  logic [21:0] request_addr;
  logic [65:0] response;

  spy_capture #(.FIFO_ADDR_WIDTH(FIFO_ADDR_WIDTH)) u_capture (
    .clk            (link_clk),
    .rst_tmr        (link_rst_tmr),
    .rst            (link_rst),
    .spy_enable,
    .spy_freeze,
    .counters_clear,
    .freeze_event,
    .spy_frozen,
    .resync,
    .tap_start,
    .tap_l1id,
    .tap_ecr,
    .tap_bcid,
    .tap_end,
    .tap_valid,
    .tap_word, .tap_pair, .tap_word_next,
    .tap_link,
    .tap_position,
    .reg_offset,
    .reg_write,
    .reg_write_data,
    .reg_read,
    .reg_read_data,
    .fifo_write,
    .fifo_entry     (fifo_in),
    .fifo_level,
    .fifo_blocked   (link_blocked),
    .side_tmr       (link_side_tmr),
    .request_copies,
    .request_addr,
    .clear_copies,
    .ack_copies,
    .response
  );

  // SRAM side
  logic [20:0] pin_addr;
  logic        pin_ce_n, pin_we_n;
  logic [1:0]  pin_bw_n, pin_dq_oe;
  logic [71:0] pin_dq_out, pin_dq_in;

  spy_sram #(
    .ADDR_WIDTH     (SRAM_ADDR_WIDTH),
    .SCRUB_INTERVAL (SCRUB_INTERVAL),
    .WAKE_CYCLES    (WAKE_CYCLES)
  ) u_sram (
    .clk          (sram_clk),
    .rst_tmr      (sram_rst_tmr),
    .rst          (sram_rst),
    .fifo_read,
    .fifo_entry   (fifo_out),
    .fifo_empty,
    .fifo_blocked (sram_blocked),
    .side_tmr     (sram_side_tmr),
    .request_copies,
    .request_addr,
    .clear_copies,
    .ack_copies,
    .response,
    .pin_addr,
    .pin_ce_n,
    .pin_we_n,
    .pin_bw_n,
    .pin_dq_out,
    .pin_dq_oe,
    .pin_dq_in
  );

  // Pins, each through its I/O register
  out_reg_io #(.WIDTH(25), .RESET_VALUE({21'd0, 4'b1111})) u_command_pins (
    .clk (sram_clk),
    .rst (sram_rst),
    .d   ({pin_addr, pin_ce_n, pin_we_n, pin_bw_n}),
    .pad ({sram_a, sram_ce_n, sram_we_n, sram_bw_n})
  );

  // Wake the devices when the domain leaves reset and keep them awake
  out_reg_io #(.WIDTH(4), .RESET_VALUE(4'b1011)) u_static_pins (
    .clk (sram_clk),
    .rst (sram_rst),
    .d   (4'b0000),
    .pad ({sram_oe_n, sram_adv_n, sram_cke_n, sram_zz})
  );

  for (genvar device = 0; device < 2; device++) begin : gen_dq
    bidir_reg_io #(.WIDTH(36)) u_dq (
      .clk (sram_clk),
      .rst (sram_rst),
      .d   (pin_dq_out[36*device +: 36]),
      .oe  (pin_dq_oe[device]),
      .q   (pin_dq_in[36*device +: 36]),
      .pad (sram_dq[36*device +: 36])
    );
  end

  // Forward the clock inverted, so the devices sample half a cycle after the FPGA launches
  for (genvar device = 0; device < 2; device++) begin : gen_clock
    clk_out_oddr #(.INVERT(1'b1)) u_clock (
      .clk (sram_clk),
      .rst (sram_rst),
      .pad (sram_clk_pad[device])
    );
  end

endmodule
