#!/bin/bash
# Spy buffer out of context on three seeds
set -euo pipefail
out=${OOC_BUILD:-build/ooc/spy}
mkdir -p "$out"
files="rtl/pkg/pf_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_pkg.sv rtl/common/tmr_reg.sv
       rtl/common/sync_level.sv rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv rtl/io/out_reg_io.sv
       rtl/io/bidir_reg_io.sv rtl/io/clk_out_oddr.sv rtl/spy/spy_ecc_fix.sv rtl/spy/spy_fifo.sv
       rtl/spy/spy_capture.sv rtl/spy/spy_sram.sv rtl/spy/spy_buffer.sv"

# Synthesize the unit inside its timing wrapper
echo "spy: synthesis"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
  $(echo $files) flow/ooc/spy_ooc_top.sv --top spy_ooc_top; synth_ecp5 -top spy_ooc_top -json $out/spy.json; \
  tee -q -o $out/stat.txt stat"

# Place and route the seeds side by side, with the SRAM pins on their sites
for seed in 1 2 3; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --lpf flow/ooc/spy_pins.lpf \
    --pre-pack flow/ooc/spy_clocks.py --seed $seed --json "$out/spy.json" --log "$out/seed$seed.log" \
    > /dev/null 2>&1 &
done
wait
for seed in 1 2 3; do
  echo "spy: seed $seed"
  grep "Max frequency for clock" "$out/seed$seed.log" | tail -n 2
done
