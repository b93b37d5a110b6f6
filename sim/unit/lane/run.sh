#!/usr/bin/env bash
# Lane receiver bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LANE_BUILD:-$root/build/tb_units2/lane}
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

# Derive the wire stream and the expected ring frames from the case
echo "run.sh: writing the stream of lane 5 from $lanes"
if ! timeout 300 python3 sim/unit/lane/gen_stream.py --lanes "$lanes" --lane 5 \
     --out "$out/stream" > "$out/gen.log" 2>&1; then
  fail "stream generation, see $out/gen.log"
  close
fi
cat "$out/gen.log"

# Write every code word at both running disparities with the model's decoding
echo "run.sh: writing the decoder vectors"
if ! timeout 60 python3 sim/unit/lane/gen_stream.py --decoder "$out/decoder.txt" \
     > "$out/gen_decoder.log" 2>&1; then
  fail "decoder vectors, see $out/gen_decoder.log"
  close
fi

# Build
rtl=(rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv
     rtl/common/sync_level.sv rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv
     rtl/lane/lane_side.sv rtl/lane/lane_receiver.sv)
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { fail "missing $file"; close; }
done

# Build and run each bench, and judge it by its closing line
run_bench() {
  local bench=$1
  shift
  echo "run.sh: building $bench in Verilator"
  rm -rf "$out/obj_$bench"
  if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal \
       -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
       --top-module "$bench" -Mdir "$out/obj_$bench" -o "$bench" "${rtl[@]}" \
       "sim/unit/lane/$bench.sv" > "$out/build_$bench.log" 2>&1; then
    fail "Verilator build of $bench, see $out/build_$bench.log"
    return
  fi

  echo "run.sh: running $bench"
  timeout 1500 "$out/obj_$bench/$bench" "$@" 2>&1 | tee "$out/run_$bench.log"
  local status=${PIPESTATUS[0]}
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run_$bench.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    fail "$bench timed out"
  elif [ -z "$line" ]; then
    fail "$bench ended without a closing line (status $status)"
  else
    passed=$((passed + ${line%% passed*}))
    local count=${line#*, }
    failed=$((failed + ${count%% failed*}))
  fi
}

run_bench tb_lane_decoder +vectors="$out/decoder.txt"
run_bench tb_lane +stream="$out/stream"
run_bench tb_lanes
close
