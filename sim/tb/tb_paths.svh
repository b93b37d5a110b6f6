// Hierarchical paths into the top level

`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

// pf_top has no parameter for the spy SRAM's size, so the bench models the full 2M
// words and cuts the SRAM's initialization short (tb_spy_read.svh). Define
// TB_SPY_SRAM_BITS to a smaller size where pf_top passes SPY_SRAM_ADDR_WIDTH through.
`ifdef TB_SPY_SRAM_BITS
`define TB_DUT_PARAMS #(.SPY_SRAM_ADDR_WIDTH(`TB_SPY_SRAM_BITS))
`else
`define TB_SPY_SRAM_BITS 21
`define TB_SPY_INIT_SKIP
`define TB_DUT_PARAMS
`endif

// Bend table, an ecc_ram with its simulation backdoor
`define TB_BEND_RAM u_dut.u_router.u_bend

// Calibration table copies, written through their storage arrays
`define TB_CAL_MEM0 u_dut.gen_table[0].u_cal_table.u_ram.mem
`define TB_CAL_MEM1 u_dut.gen_table[1].u_cal_table.u_ram.mem

// Engine of region r, for blk_valid, blk_desc.l1id and engine_cycles
`define TB_ENGINE(r) u_dut.gen_region[r].u_engine

// Instance name parts of the two lane sides, copy A left and copy B right
`define TB_LEFT_SIDE  ".u_left."
`define TB_RIGHT_SIDE ".u_right."

// Domain resets, voted, and their clocks
`define TB_LINK_RST   u_dut.link_rst
`define TB_BUNCH_RST  u_dut.bunch_rst
`define TB_SRAM_RST   u_dut.sram_rst
`define TB_LANE_RST   u_dut.lane_rst
`define TB_LINK_CLK   u_dut.link_clk
`define TB_SRAM_CLK   u_dut.sram_clk

// Lane n (0 to 15 copy A, 16 to 31 copy B) with its ring ports and the ring's
// simulation array (ring_memory)
`define TB_LANE(n) u_dut.gen_lane[n].u_lane

// Spy buffer: the FIFO's write level and blocked flag on the link side, and the
// drivers of SRAM_DQ bit b of device d
`define TB_SPY_FIFO_LEVEL   u_dut.u_spy.fifo_level
`define TB_SPY_LINK_BLOCKED u_dut.u_spy.link_blocked
`define TB_SPY_DQ(d, b)     u_dut.u_spy.gen_dq[d].u_dq.gen_bit[b]

// SRAM controller, for its phase and scrub address
`define TB_SPY_SRAM u_dut.u_spy.u_sram

// Busy sources at the timing unit and the builder's own level
`define TB_BUILDER_BUSY u_dut.u_builder.busy_level
`define TB_BUSY_LEVELS u_dut.u_timing.busy_levels
`define TB_BUSY_FORCE  u_dut.u_timing.busy_force
`define TB_RESYNC      u_dut.u_timing.resync

`endif
