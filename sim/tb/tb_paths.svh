// Hierarchical paths into the top level

`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

// Bend table, an ecc_ram with its simulation backdoor
`define TB_BEND_RAM u_dut.u_router.u_bend

// Calibration table copies, written through their storage arrays
`define TB_CAL_MEM0 u_dut.gen_table[0].u_cal_table.mem
`define TB_CAL_MEM1 u_dut.gen_table[1].u_cal_table.mem

// Engine of region r, for blk_valid, blk_desc.l1id and engine_cycles
`define TB_ENGINE(r) u_dut.gen_region[r].u_engine

// Instance name parts of the two lane sides, copy A left and copy B right
`define TB_LEFT_SIDE  ".u_left."
`define TB_RIGHT_SIDE ".u_right."

// Domain resets, voted, and the lane read ports, for the reset checks
`define TB_LINK_RST   u_dut.link_rst
`define TB_BUNCH_RST  u_dut.bunch_rst
`define TB_SRAM_RST   u_dut.sram_rst
`define TB_LANE_RST   u_dut.lane_rst
`define TB_LINK_CLK   u_dut.link_clk
`define TB_SRAM_CLK   u_dut.sram_clk
`define TB_LANE_RD_EN    u_dut.lane_rd_en
`define TB_LANE_RD_VALID u_dut.lane_rd_valid
`define TB_LANE_WORD     u_dut.lane_word
`define TB_LANE_ALIGNED  u_dut.lane_aligned

`endif
