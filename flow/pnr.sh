#!/bin/bash
# Place and route one seed of the whole design
set -uo pipefail
seed=${1:-1}
top=${TOP:-pf_top}
json=${PNR_JSON:-build/synth/$top.json}
out=${PNR_OUT:-build/pnr}/seed$seed
mkdir -p "$out"

echo "pnr: seed $seed, log in $out/nextpnr.log"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$json" \
  --lpf flow/lpf/pins.lpf --lpf flow/lpf/clocks.lpf \
  --pre-place flow/preplace.py \
  --placer "${PNR_PLACER:-static}" --seed "$seed" ${PNR_OPTIONS:-} \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/$top.config" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
status=$?
echo "$(( $(date +%s) - start ))" > "$out/runtime_s"
echo "$status" > "$out/exit_status"

# Summarize whatever the run reached
python3 flow/pnr_summary.py --netlist "$json" --top "$top" "$out" || status=1
if [ -f "$out/routed.json" ]; then
  python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" --legend "$out/legend.txt"
fi
echo "pnr: seed $seed finished with status $status after $(cat "$out/runtime_s") s"
exit $status
