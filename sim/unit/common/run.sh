#!/usr/bin/env bash
# Common cell benches

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${COMMON_SIM_DIR:-$root/build/common/sim}
mkdir -p "$out"
cd "$root"

rtl=(rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv rtl/common/sync_level.sv
     rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv rtl/common/async_fifo_tmr.sv)
failures=0

# Fail at once if a tool is missing
for tool in verilator iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: FAIL $tool not found"
    exit 1
  fi
done

# Judge a log by its closing line, never by the exit code alone
judge() {
  local name=$1 log=$2 line passed failed
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "run.sh: FAIL $name: no closing line in $log"
    failures=$((failures + 1))
    return
  fi
  passed=${line%% passed*}
  failed=${line#*, }
  failed=${failed%% failed*}
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "run.sh: FAIL $name: $line"
    failures=$((failures + 1))
  else
    echo "run.sh: pass $name: $line"
  fi
}

run_verilator() {
  local bench=$1; shift
  local dir="$out/verilator_$bench"
  echo "run.sh: building $bench in Verilator"
  rm -rf "$dir"
  if ! verilator --binary --timing -Wall -Mdir "$dir" --top-module "$bench" "${rtl[@]}" "$@" \
       "sim/unit/common/$bench.sv" -o sim > "$dir.build.log" 2>&1; then
    echo "run.sh: FAIL $bench: Verilator build, see $dir.build.log"
    failures=$((failures + 1))
    return
  fi
  timeout 600 "$dir/sim" > "$dir.log" 2>&1
  judge "$bench (Verilator)" "$dir.log"
}

run_icarus() {
  local bench=$1; shift
  local image="$out/icarus_$bench.vvp"
  echo "run.sh: building $bench in Icarus"
  if ! iverilog -g2012 -s "$bench" -o "$image" "${rtl[@]}" "$@" "sim/unit/common/$bench.sv" \
       > "$out/icarus_$bench.build.log" 2>&1; then
    echo "run.sh: FAIL $bench: Icarus build, see $out/icarus_$bench.build.log"
    failures=$((failures + 1))
    return
  fi
  timeout 900 vvp -n "$image" > "$out/icarus_$bench.log" 2>&1
  judge "$bench (Icarus)" "$out/icarus_$bench.log"
}

# Build the register bench once more without timing, clocked from C++
run_untimed() {
  local bench=tb_tmr_reg dir="$out/untimed_tb_tmr_reg"
  echo "run.sh: building $bench in Verilator without timing"
  rm -rf "$dir"
  if ! verilator --cc --exe --build -Wall -DEXTERNAL_CLOCK -Mdir "$dir" --top-module "$bench" \
       -CFLAGS "-DTOP_HEADER='\"V$bench.h\"' -DTOP_CLASS=V$bench" \
       "${rtl[@]}" "sim/unit/common/$bench.sv" "$root/sim/unit/common/tb_main.cpp" -o sim \
       > "$dir.build.log" 2>&1; then
    echo "run.sh: FAIL $bench: untimed Verilator build, see $dir.build.log"
    failures=$((failures + 1))
    return
  fi
  timeout 600 "$dir/sim" > "$dir.log" 2>&1
  judge "$bench (Verilator, no timing)" "$dir.log"
}

run_verilator tb_ecc
run_verilator tb_tmr_reg
run_verilator tb_ecc_ram
run_verilator tb_ecc_shapes
run_verilator tb_async_fifo sim/unit/common/fifo_harness.sv
run_untimed
run_icarus tb_ecc
run_icarus tb_tmr_reg
run_icarus tb_ecc_ram
run_icarus tb_ecc_shapes
run_icarus tb_async_fifo sim/unit/common/fifo_harness.sv

echo "$((11 - failures)) passed, $failures failed"
if [ "$failures" -ne 0 ]; then
  echo "run.sh: $failures bench runs failed"
  exit 1
fi
echo "run.sh: every bench run passed"
