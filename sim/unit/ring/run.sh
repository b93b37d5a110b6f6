#!/usr/bin/env bash
# Ring crossing bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RING_BUILD:-$root/build/tb_units2/ring}
frames=${RING_FRAMES:-20000}
short_frames=${RING_SHORT_FRAMES:-2000}
run_limit=${RUN_LIMIT:-1500}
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

# Stop at once on a missing tool or source
for tool in verilator python3 timeout sed md5sum; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; close; }
done
rtl=(rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv
     rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv rtl/lane/lane_side.sv rtl/lane/lane_receiver.sv)
for file in "${rtl[@]}" rtl/common/sync_level.sv sim/unit/ring/ring_skew.sv sim/unit/ring/tb_ring.sv; do
  [ -f "$file" ] || { fail "missing $file"; close; }
done
for file in rtl/lane/lane_receiver.sv rtl/lane/lane_side.sv rtl/common/sync_level.sv; do
  echo "run.sh: $file md5 $(md5sum "$file" | cut -d' ' -f1)"
done

# Write the streams: the full one and a short one for the planted faults
for stream in full:"$frames" short:"$short_frames"; do
  name=${stream%%:*}
  count=${stream#*:}
  echo "run.sh: writing the $name stream with $count nominal frames"
  if ! timeout 600 python3 sim/unit/ring/gen_ring.py --out "$out/$name" --frames "$count" \
       > "$out/gen_$name.log" 2>&1; then
    fail "stream generation, see $out/gen_$name.log"
    close
  fi
  cat "$out/gen_$name.log"
done

# Rename the synchronizer cell for the bench's skew wrapper
sed 's/^module sync_level #(/module sync_level_core #(/' rtl/common/sync_level.sv > "$out/sync_level_core.sv"
if [ "$(grep -c '^module sync_level_core #(' "$out/sync_level_core.sv")" -ne 1 ]; then
  fail "rtl/common/sync_level.sv no longer starts its module as the wrapper expects"
  close
fi

# Build
echo "run.sh: building tb_ring in Verilator"
rm -rf "$out/obj"
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal \
     -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
     --top-module tb_ring -Mdir "$out/obj" -o tb_ring "${rtl[@]}" "$out/sync_level_core.sv" \
     sim/unit/ring/ring_skew.sv sim/unit/ring/tb_ring.sv > "$out/build.log" 2>&1; then
  fail "Verilator build, see $out/build.log"
  close
fi

# Run one case in the background, with its log
start() {
  local name=$1 stream=$2
  shift 2
  echo "run.sh: running $name on the $stream stream $*"
  timeout "$run_limit" "$out/obj/tb_ring" +stream="$out/$stream" "$@" > "$out/$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
}

# Judge a finished case by its closing line
judge() {
  local name=$1 status=$2
  local line
  grep -E '^tb_ring: (FAIL|mark|skew|[0-9]+ frames read of|resets|ring_commit moves|skewed)' "$out/$name.log" | head -n 40
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    fail "$name timed out after $run_limit s"
  elif [ -z "$line" ]; then
    fail "$name ended without a closing line (status $status)"
  else
    echo "run.sh: $name: $line"
    passed=$((passed + ${line%% passed*}))
    local count=${line#*, }
    failed=$((failed + ${count%% failed*}))
  fi
}

# A planted fault counts as one pass when the bench fails on it
judge_planted() {
  local name=$1 status=$2
  grep -E '^tb_ring: (FAIL|[A-Z_]+:)' "$out/$name.log" | head -n 6
  if [ "$status" -eq 124 ]; then
    fail "planted $name timed out"
  elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/$name.log"; then
    echo "run.sh: planted $name caught"
    passed=$((passed + 1))
  elif grep -qE '^[0-9]+ passed, 0 failed$' "$out/$name.log"; then
    fail "planted $name was not caught"
  else
    fail "planted $name ended without a closing line (status $status)"
  fi
}

# Wait for a batch of two runs
finish_batch() {
  local judge_with=$1
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    "$judge_with" "${names[$index]}" $?
  done
  pids=()
  names=()
}

# Skew up to one destination period, and up to one SCLK period
pids=()
names=()
start skew_destination full
start skew_sclk full +commit_skew=8.3
finish_batch judge

# Planted faults
for pair in "binary_commit jump_commit" "binary_release jump_release"; do
  for fault in $pair; do
    start "planted_$fault" short +commit_skew=8.3 +fault="$fault"
  done
  finish_batch judge_planted
done
close
