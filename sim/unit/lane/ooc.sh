#!/usr/bin/env bash
# Lane receiver and side block, synthesized alone and placed out of context

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LANE_OOC:-$root/build/lane_ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "ooc.sh: FAIL $tool not found"; exit 1; }
done

common="rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv"
common="$common rtl/common/sync_level.sv rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv"
common="$common sim/unit/lane/slice_cells_bb.sv"

# Synthesize the receiver, the side block and the harness alone
synth() {
  local top=$1
  shift
  echo "ooc.sh: synthesizing $top"
  if ! yosys -l "$out/$top.log" -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv $common $* --top $top; synth_ecp5 -top $top -json $out/$top.json; tee -o $out/$top.stat stat" > /dev/null 2>&1; then
    echo "ooc.sh: FAIL synthesis of $top, see $out/$top.log"
    exit 1
  fi
  awk -v top="$top" '$2 == "LUT4" {l = $1} $2 == "CCU2C" {c = $1} $2 == "TRELLIS_DPR16X4" {d = $1}
       $2 == "TRELLIS_FF" {f = $1} $2 == "DP16KD" {e = $1}
       END {printf "ooc.sh: %s: %d logic cells (LUT4 %d, CCU2C %d, DPR16X4 %d), %d flip-flops, %d EBR\n",
            top, l + 2 * c + 6 * d, l, c, d, f, e}' "$out/$top.stat"
  python3 flow/check_tmr.py "$out/$top.json" --top "$top" --log "$out/$top.log" --list | sed "s/^/ooc.sh: /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "ooc.sh: FAIL triplication check of $top"; exit 1; }
}

synth lane_receiver rtl/lane/lane_receiver.sv
synth lane_side rtl/lane/lane_side.sv
synth lane_ooc_top rtl/lane/lane_side.sv rtl/lane/lane_receiver.sv sim/unit/lane/lane_ooc_top.sv

# Place and route the harness on each seed side by side, SCLK at 160 MHz and the link clock at 96 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("sclk", 160)
ctx.addClock("link_clk", 96)
PY
for seed in $seeds; do
  echo "ooc.sh: placing seed $seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
    --pre-pack "$out/clocks.py" --seed "$seed" --json "$out/lane_ooc_top.json" \
    --log "$out/pnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

# Judge SCLK on every seed against the lane chapter's bound, which is below the 160 MHz
# goal that the receiver still misses
sclk_bound=142.90
status=0
for seed in $seeds; do
  grep -E "Max frequency for clock" "$out/pnr_seed$seed.log" | tail -n 2 | sed "s/^/ooc.sh: seed $seed: /"
  if ! grep -q "Max frequency for clock 'link_clk'" "$out/pnr_seed$seed.log"; then
    echo "ooc.sh: FAIL seed $seed has no timing report"
    status=1
    continue
  fi
  sclk=$(grep -E "Max frequency for clock +'sclk'" "$out/pnr_seed$seed.log" | tail -n 1 |
         sed -E "s/.*'sclk': ([0-9.]+) MHz.*/\1/")
  if ! [[ "$sclk" =~ ^[0-9]+\.[0-9]+$ ]]; then
    echo "ooc.sh: FAIL seed $seed has no SCLK figure"
    status=1
  elif awk -v f="$sclk" -v b="$sclk_bound" 'BEGIN {exit !(f < b)}'; then
    echo "ooc.sh: FAIL seed $seed SCLK $sclk MHz is below $sclk_bound MHz"
    status=1
  else
    echo "ooc.sh: seed $seed SCLK $sclk MHz meets $sclk_bound MHz"
  fi
done
[ "$status" -eq 0 ] && echo "ooc.sh: PASS" || echo "ooc.sh: FAIL"
exit $status
