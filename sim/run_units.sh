#!/bin/bash
# Unit benches
#
# Runs every unit bench folder that has a run.sh, UNITS_JOBS of them at a time. A
# suite listed in tests/known_misses.txt is expected to fail; it is reported as a
# listed miss and does not fail the run, but it fails the run if it passes, so the
# list stays true.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/units
misses=tests/known_misses.txt
jobs=${UNITS_JOBS:-4}

# Run one suite and keep its status and time beside its log
run_suite() {
  local suite=$1 log=build/units/$1.log start status
  start=$(date +%s)
  bash "sim/unit/$suite/run.sh" > "$log" 2>&1
  status=$?
  echo "$status $(( $(date +%s) - start ))" > "build/units/$suite.status"
}

# Start the slowest suites first
suites=()
for suite in builder regbank select timing common ring engine lane spy router clocks io; do
  [ -f "sim/unit/$suite/run.sh" ] && suites+=("$suite")
done
for script in sim/unit/*/run.sh; do
  suite=$(basename "$(dirname "$script")")
  [[ " ${suites[*]} " == *" $suite "* ]] || suites+=("$suite")
done

for suite in "${suites[@]}"; do
  rm -f "build/units/$suite.status"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
  echo "units: $suite ..."
  run_suite "$suite" &
done
wait

passed=0
failed=0
listed=0
for suite in "${suites[@]}"; do
  log=build/units/$suite.log
  if [ -f "build/units/$suite.status" ]; then
    read -r status took < "build/units/$suite.status"
  else
    status=1
    took=0
  fi
  closing=$(grep -E '^[A-Za-z]*:? *[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  expected_miss=0
  if [ -f "$misses" ] && grep -qE "^unit $suite( |$)" "$misses"; then expected_miss=1; fi
  if [ "$status" -eq 0 ] && [ -n "$closing" ]; then
    if [ $expected_miss -eq 1 ]; then
      echo "units: $suite passed but is listed as a miss in $misses ($took s)"
      failed=$((failed + 1))
    else
      echo "units: $suite passed: $closing ($took s)"
      passed=$((passed + 1))
    fi
  elif [ $expected_miss -eq 1 ]; then
    echo "units: $suite failed as listed in $misses: ${closing:-no closing line} ($took s)"
    listed=$((listed + 1))
  else
    echo "units: $suite FAILED (status $status): ${closing:-no closing line} ($took s), log $log"
    tail -20 "$log"
    failed=$((failed + 1))
  fi
done
echo "units: $listed listed misses"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
