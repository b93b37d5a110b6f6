// Four linker engines and their table copy

module engine_cluster
  import pf_pkg::*;
  import engine_pkg::*;
#(
  parameter logic [2:0] FIRST_REGION = 3'd0
) (
  input  logic           clk,
  input  logic [2:0]     rst_tmr,
  input  logic           rst,
  input  logic           resync,
  input  engine_config_t cfg,

  // staging fill, one set per engine
  input  logic [3:0]     wr_en,
  input  logic [8:0]     wr_addr [4],
  input  logic [71:0]    wr_data [4],
  output logic [3:0]     bank_free,
  input  logic [3:0]     fill_valid,
  input  staging_desc_t  fill_desc [4],
  output logic [3:0]     fill_ready,

  // fragment builder, one set per engine
  output logic [3:0]     blk_valid,
  output block_desc_t    blk_desc [4],
  input  logic [8:0]     blk_raddr [4],
  input  logic [3:0]     blk_re,
  output logic [3:0]     blk_rvalid,
  output logic [71:0]    blk_rdata [4],
  input  logic [3:0]     blk_release,

  // host window of the table copy
  input  logic           run,
  input  logic           host_write,
  input  logic [10:0]    host_addr,
  input  logic [31:0]    host_wdata,
  output logic [31:0]    host_rdata,
  output logic           host_write_ignored,

  // status
  output logic [15:0]    engine_cycles [4],
  output logic [3:0]     busy,
  output logic [3:0]     dp_error,
  output logic           ecc_single,
  output logic           ecc_double
);

  logic [3:0]  cal_req, cal_valid;
  logic [10:0] cal_addr [4];
  logic [15:0] cal_pt [4];
  cal_result_t cal_result;
  logic [3:0]  engine_single, engine_double;
  logic        table_single, table_double;

  cal_table u_table (
    .clk, .rst_tmr,
    .eng_req(cal_req), .eng_addr(cal_addr), .eng_pt(cal_pt), .eng_valid(cal_valid),
    .eng_result(cal_result),
    .run, .host_write, .host_addr, .host_wdata, .host_rdata, .host_write_ignored,
    .ecc_single(table_single), .ecc_double(table_double));

  for (genvar engine = 0; engine < 4; engine++) begin : gen_engine
    linker_engine #(.REGION(FIRST_REGION + 3'(engine))) u_engine (
      .clk, .rst_tmr, .rst, .resync, .cfg,
      .wr_en(wr_en[engine]), .wr_addr(wr_addr[engine]), .wr_data(wr_data[engine]),
      .bank_free(bank_free[engine]), .fill_valid(fill_valid[engine]),
      .fill_desc(fill_desc[engine]), .fill_ready(fill_ready[engine]),
      .cal_req(cal_req[engine]), .cal_addr(cal_addr[engine]), .cal_pt(cal_pt[engine]),
      .cal_valid(cal_valid[engine]), .cal_result,
      .blk_valid(blk_valid[engine]), .blk_desc(blk_desc[engine]),
      .blk_raddr(blk_raddr[engine]), .blk_re(blk_re[engine]), .blk_rvalid(blk_rvalid[engine]),
      .blk_rdata(blk_rdata[engine]), .blk_release(blk_release[engine]),
      .engine_cycles(engine_cycles[engine]), .busy(busy[engine]), .dp_error(dp_error[engine]),
      .ecc_single(engine_single[engine]), .ecc_double(engine_double[engine]));
  end

  assign ecc_single = |engine_single || table_single;
  assign ecc_double = |engine_double || table_double;

endmodule
