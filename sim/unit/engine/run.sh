#!/usr/bin/env bash
# Linker engine bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${ENGINE_BUILD:-$root/build/tb_units2/engine}
cases=${ENGINE_CASES:-$root/tests/cases/engine}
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

# Compare the committed vectors with a fresh generation
echo "run.sh: generating the engine vectors again"
if timeout 600 python3 sim/unit/engine/gen_vectors.py --out "$out/vectors" > "$out/gen.log" 2>&1; then
  if diff -q "$out/vectors/events.txt" "$cases/events.txt" > /dev/null &&
     diff -q "$out/vectors/collision.txt" "$cases/collision.txt" > /dev/null &&
     diff -q "$out/vectors/table.txt" "$cases/table.txt" > /dev/null; then
    echo "run.sh: committed vectors match the model"
    passed=$((passed + 1))
  else
    fail "$cases differs from a fresh generation, see $out/vectors"
  fi
else
  fail "vector generation, see $out/gen.log"
fi

# Build
rtl=(rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv
     rtl/common/ecc_ram.sv rtl/engine/engine_pkg.sv rtl/engine/cal_table.sv
     rtl/engine/linker_engine.sv)
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { fail "missing $file"; close; }
done
echo "run.sh: building tb_engine in Verilator"
rm -rf "$out/obj"
if ! timeout 1200 verilator --binary --timing --assert --timescale 1ns/1ps -Wall -Wno-fatal \
     -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
     --top-module tb_engine -Mdir "$out/obj" -o tb_engine "${rtl[@]}" sim/unit/engine/tb_engine.sv > "$out/build.log" 2>&1; then
  fail "Verilator build, see $out/build.log"
  close
fi

# Run and judge by the closing line. ENGINE_ARGS takes extra plusargs, for example
# +collision_rounds=1000 for the long collision run, with ENGINE_TIMEOUT raised to match.
echo "run.sh: running tb_engine on $cases ${ENGINE_ARGS:-}"
# shellcheck disable=SC2086
timeout "${ENGINE_TIMEOUT:-1500}" "$out/obj/tb_engine" +cases="$cases" ${ENGINE_ARGS:-} 2>&1 |
  tee "$out/run.log"
status=${PIPESTATUS[0]}
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  fail "tb_engine timed out"
elif [ -z "$line" ]; then
  fail "tb_engine ended without a closing line (status $status)"
else
  passed=$((passed + ${line%% passed*}))
  count=${line#*, }
  failed=$((failed + ${count%% failed*}))
fi
close
