# RTL sources in compile order
rtl/pkg/pf_pkg.sv
rtl/common/ecc_pkg.sv
rtl/common/tmr_pkg.sv
rtl/router/router_pkg.sv
rtl/engine/engine_pkg.sv
rtl/common/tmr_reg.sv
rtl/common/sync_level.sv
rtl/common/reset_sync_tmr.sv
rtl/common/ecc_ram.sv
rtl/common/async_fifo_tmr.sv
rtl/io/in_io.sv
rtl/io/in_reg_io.sv
rtl/io/out_reg_io.sv
rtl/io/bidir_reg_io.sv
rtl/io/clk_out_oddr.sv
rtl/io/lane_io_side.sv
rtl/io/clock_core.sv
rtl/lane/lane_side.sv
rtl/lane/lane_receiver.sv
rtl/select/ring_decoder.sv
rtl/select/event_sequencer.sv
rtl/select/link_selector.sv
rtl/router/region_router.sv
rtl/engine/cal_table.sv
rtl/engine/linker_engine.sv
rtl/timing/event_counter.sv
rtl/timing/fifo_head.sv
rtl/timing/ttc_timing.sv
rtl/builder/fragment_builder.sv
rtl/builder/output_link.sv
rtl/regbank/spi_slave.sv
rtl/regbank/pulse_counter.sv
rtl/regbank/reg_bank.sv
rtl/spy/spy_ecc_fix.sv
rtl/spy/spy_fifo.sv
rtl/spy/spy_capture.sv
rtl/spy/spy_sram.sv
rtl/spy/spy_buffer.sv
rtl/top/pf_top.sv
