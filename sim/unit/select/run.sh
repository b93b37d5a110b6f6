#!/usr/bin/env bash
# Link selector bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SELECT_OUT:-$root/build/tb_select}
cases=${SELECT_CASES:-$root/tests/cases/selector}
run_limit=${RUN_LIMIT:-1500}
jobs=${JOBS:-2}
seed=${SEED:-1}
mode=${1:-normal}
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
for tool in verilator timeout md5sum; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; close; }
done
rtl=(rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv
     rtl/common/ecc_ram.sv rtl/select/ring_decoder.sv rtl/select/event_sequencer.sv
     rtl/select/link_selector.sv)
for file in "${rtl[@]}" sim/unit/select/tb_select.sv; do
  [ -f "$file" ] || { fail "missing $file"; close; }
done
for file in "${rtl[@]}"; do
  echo "run.sh: $file md5 $(md5sum "$file" | cut -d' ' -f1)"
done

# List the counterexample cases
list=$out/cases.txt
find "$cases" -maxdepth 1 -name '*.txt' 2> /dev/null | sort > "$list"
echo "run.sh: $(wc -l < "$list") cases in $cases"
[ -s "$list" ] || { fail "no case files in $cases"; close; }

# Build one bench binary
build() {
  local name=$1
  shift
  echo "run.sh: building $name"
  rm -rf "$out/$name"
  if ! timeout 1800 verilator --binary -j "$jobs" --timing --timescale 1ns/1ps -Wall -Wno-fatal \
       -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
       --top-module tb_select -Mdir "$out/$name" -o tb_select \
       "$@" sim/unit/select/tb_select.sv > "$out/$name.build.log" 2>&1; then
    fail "Verilator build of $name, see $out/$name.build.log"
    return 1
  fi

  # An elaboration-time $error is only a warning under -Wno-fatal
  if grep -q 'USERERROR' "$out/$name.build.log"; then
    fail "$name: $(grep -m 1 -o 'USERERROR.*' "$out/$name.build.log")"
    return 1
  fi
}

# Run one binary and add its closing line to the totals
run() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "run.sh: running $name $*"
  timeout "$run_limit" "$out/$name/tb_select" +verilator+seed+"$seed" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    fail "$name timed out after $run_limit s"
  elif [ -z "$line" ]; then
    fail "$name ended without a closing line (status $status)"
  else
    passed=$((passed + ${line%% passed*}))
    local count=${line#*, }
    failed=$((failed + ${count%% failed*}))
  fi
}

# The case files count 4 cycles to a tick
if [ "$mode" = normal ]; then
  build latency3 "${rtl[@]}" && run latency3
  build tick4 -GTICK_BITS=2 "${rtl[@]}" && run tick4 +tests=cases +case_list="$list"
  close
fi

[ "$mode" = planted ] || { fail "unknown mode $mode"; close; }

# Each planted fault must fail the test named with it
expect_caught() {
  local fault=$1 test=$2 binary=$3
  shift 3
  local log=$out/planted_$fault.log
  echo "run.sh: planted $fault, expecting $test to fail"
  timeout "$run_limit" "$out/$binary/tb_select" +tests="$test" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^tb_select: " "$log" | grep -vE ' \.\.\.$' | head -n 4
  if [ "$status" -eq 124 ]; then
    fail "planted $fault timed out"
  elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
    echo "run.sh: planted $fault caught"
    passed=$((passed + 1))
  elif grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    fail "planted $fault was not caught"
  else
    fail "planted $fault ended without a closing line"
  fi
}

[ -x "$out/latency3/tb_select" ] || build latency3 "${rtl[@]}" || close
[ -x "$out/tick4/tb_select" ] || build tick4 -GTICK_BITS=2 "${rtl[@]}" || close
for pair in entry:both_good data:both_good release:both_good commit:gray_skew address:both_good \
            count:stale sequencer:both_good timeout:event_timeout ram:ram_errors; do
  expect_caught "${pair%%:*}" "${pair#*:}" latency3 +plant="${pair%%:*}"
done

# A case that expects the wrong copy
mkdir -p "$out/planted"
sed -e 's/^expect 000007 b CRC GOOD$/expect 000007 a CRC GOOD/' "$cases/b_only_good.txt" \
  > "$out/planted/b_only_good.txt"
if cmp -s "$cases/b_only_good.txt" "$out/planted/b_only_good.txt"; then
  fail "the planted case did not change"
else
  echo "$out/planted/b_only_good.txt" > "$out/planted/cases.txt"
  expect_caught case cases tick4 +case_list="$out/planted/cases.txt"
fi

# A damaged frame classified by its ID, as before the DR-16 fix
source=rtl/select/link_selector.sv
mutant=$out/planted/link_selector_dr16.sv
sed -e 's/else if (id_newer \&\& !frame_bad)/else if (id_newer)/' "$source" > "$mutant"
if cmp -s "$source" "$mutant"; then
  fail "the DR-16 change did not apply to $source"
else
  build planted_dr16 "${rtl[@]:0:7}" "$mutant" && expect_caught dr16 damaged_id planted_dr16
fi
close
