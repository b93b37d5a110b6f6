// Spy buffer timing wrapper
module spy_ooc_top (
  input  logic        link_clk,
  input  logic        sram_clk,
  input  logic        reset_n,
  input  logic        scan_in,
  output logic        scan_out,
  inout  tri   [71:0] sram_dq,
  output logic [20:0] sram_a,
  output logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_zz,
  output logic [1:0]  sram_bw_n,
  output logic [1:0]  sram_clk_pad
);
  localparam int N = 163;
  logic [2:0] link_rst_tmr, sram_rst_tmr;
  logic link_rst, sram_rst;
  reset_sync_tmr u_lr (.clk(link_clk), .arst_req(~reset_n), .rst_tmr(link_rst_tmr), .rst(link_rst));
  reset_sync_tmr u_sr (.clk(sram_clk), .arst_req(~reset_n), .rst_tmr(sram_rst_tmr), .rst(sram_rst));
  logic [N-1:0] chain;
  always_ff @(posedge link_clk) chain <= {chain[N-2:0], scan_in};
  logic [31:0] read_data;
  logic frozen;
  spy_buffer u_spy (
    .link_clk, .link_rst_tmr, .link_rst, .sram_clk, .sram_rst_tmr, .sram_rst,
    .spy_enable(chain[0]), .spy_freeze(chain[1]), .counters_clear(chain[2]), .freeze_event(chain[5:3]),
    .spy_frozen(frozen),
    .tap_start(chain[6]), .tap_l1id(chain[30:7]), .tap_ecr(chain[38:31]), .tap_bcid(chain[50:39]),
    .tap_end(chain[51]), .tap_valid(chain[53:52]), .tap_word(chain[101:54]), .tap_link(chain[109:102]),
    .tap_position(chain[125:110]), .reg_offset(chain[128:126]), .reg_write(chain[129]),
    .reg_write_data(chain[161:130]), .reg_read(chain[162]), .reg_read_data(read_data),
    .sram_dq, .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_cke_n, .sram_zz,
    .sram_bw_n, .sram_clk_pad);
  always_ff @(posedge link_clk) scan_out <= ^{read_data, frozen};
endmodule
