#!/usr/bin/env bash
# Lane receiver bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/tb_units2/lane
lanes=${LANE_CASE:-$root/tests/cases/nominal/lanes.txt}
mkdir -p "$out"
cd "$root"
passed=0
failed=0

fail() {
  echo "run.sh: FAIL $1"
  failed=$((failed + 1))
}

close() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# Stop at once on a missing tool
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; close; }
done

# Derive the wire stream and the expected lane words from the case
echo "run.sh: writing the stream of lane 5 from $lanes"
if ! timeout 300 python3 sim/unit/lane/gen_stream.py --lanes "$lanes" --lane 5 \
     --out "$out/stream" > "$out/gen.log" 2>&1; then
  fail "stream generation, see $out/gen.log"
  close
fi

# Build
rtl=(rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv
     rtl/common/sync_level.sv
     rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv rtl/common/async_fifo_tmr.sv
     rtl/lane/lane_side.sv rtl/lane/lane_receiver.sv)
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { fail "missing $file"; close; }
done

# Build and run each bench, and judge it by its closing line
run_bench() {
  local bench=$1 style=$2
  shift 2
  local name=${bench}_$style
  local defines=()
  [ "$style" = shared ] && defines=(+define+LANE_SHARED_FIFO)
  echo "run.sh: building $bench with the $style FIFO in Verilator"
  rm -rf "$out/obj_$name"
  if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal \
       -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
       "${defines[@]}" --top-module "$bench" -Mdir "$out/obj_$name" -o "$bench" "${rtl[@]}" \
       "sim/unit/lane/$bench.sv" > "$out/build_$name.log" 2>&1; then
    fail "Verilator build of $name, see $out/build_$name.log"
    return
  fi

  echo "run.sh: running $bench with the $style FIFO"
  timeout 1500 "$out/obj_$name/$bench" "$@" 2>&1 | tee "$out/run_$name.log"
  local status=${PIPESTATUS[0]}
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run_$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    fail "$name timed out"
  elif [ -z "$line" ]; then
    fail "$name ended without a closing line (status $status)"
  else
    passed=$((passed + ${line%% passed*}))
    local count=${line#*, }
    failed=$((failed + ${count%% failed*}))
  fi
}

for style in distributed shared; do
  run_bench tb_lane "$style" +stream="$out/stream"
  run_bench tb_lanes "$style"
done
close
