#!/usr/bin/env bash
# Clock core benches

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CLOCKS_BUILD:-$root/build/tb_units/clocks}
limit=${RUN_LIMIT:-900}
mkdir -p "$out"
cd "$root"

sources=(rtl/common/tmr_pkg.sv rtl/common/tmr_reg.sv rtl/common/sync_level.sv
         rtl/common/reset_sync_tmr.sv sim/prim/IB.sv sim/prim/DCCA.sv sim/prim/DCSC.sv
         sim/prim/EHXPLLL.sv rtl/io/clock_core.sv sim/unit/clocks/tb_clock_core.sv)
bench=tb_clock_core
passed=0
failed=0

# Count the tests of one log, and fail a log without its closing line
judge() {
  local name=$1 log=$2 line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "run.sh: FAIL $name: no closing line in $log"
    failed=$((failed + 1))
    return
  fi
  echo "run.sh: $name: $line"
  passed=$((passed + ${line%% passed*}))
  line=${line#*, }
  failed=$((failed + ${line%% failed*}))
  if [ "${line%% failed*}" -ne 0 ]; then grep "FAIL" "$log" | head -n 20; fi
}

# Stop at once if a tool is missing
for tool in verilator iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build and run in Verilator
echo "run.sh: building $bench in Verilator"
rm -rf "$out/verilator"
if verilator --binary --timing -Wall --timescale 1ns/1ps -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-SYNCASYNCNET --top-module "$bench" \
     -Mdir "$out/verilator" -o sim "${sources[@]}" > "$out/verilator.build.log" 2>&1; then
  echo "run.sh: running $bench in Verilator"
  timeout "$limit" "$out/verilator/sim" 2>&1 | tee "$out/verilator.log" | grep -E "test |FAIL|note"
  judge "$bench (Verilator)" "$out/verilator.log"
else
  echo "run.sh: FAIL Verilator build, see $out/verilator.build.log"
  failed=$((failed + 1))
fi

# Build and run in Icarus
echo "run.sh: building $bench in Icarus"
if iverilog -g2012 -s "$bench" -o "$out/icarus.vvp" "${sources[@]}" > "$out/icarus.build.log" 2>&1; then
  echo "run.sh: running $bench in Icarus"
  timeout "$limit" vvp -n "$out/icarus.vvp" 2>&1 | tee "$out/icarus.log" | grep -E "test |FAIL|note"
  judge "$bench (Icarus)" "$out/icarus.log"
else
  echo "run.sh: FAIL Icarus build, see $out/icarus.build.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
