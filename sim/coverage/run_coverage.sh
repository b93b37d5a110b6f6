#!/bin/bash
# Line coverage of the RTL under the top-level testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${COVERAGE_BUILD:-$root/build/coverage}
target=${COVERAGE_TARGET:-90}
long_runs=${COVERAGE_LONG_RUNS:-both_copies_long clock_loss lane_loss_transient masked_lanes trigger_type \
limits ecr_in_flight nominal_flips reset_bunch reset_link reset_left reset_right reset_sram}

fail() {
  echo "coverage: FAIL, $1"
  exit 1
}

command -v verilator_coverage > /dev/null || fail "verilator_coverage is not installed"
rm -rf "$out/data"
mkdir -p "$out/data"

# Run the short set and the chosen long runs with line coverage of the RTL
export TB_BUILD=$out/tb
export TB_JOBS=${COVERAGE_JOBS:-8}
export TB_BUILD_JOBS=${COVERAGE_BUILD_JOBS:-4}
# Keep each generated function whole. Split, the bench's wait on a function call
# leaves a trigger variable undeclared in the C++ (Verilator 5.046).
export TB_VERILATOR_FLAGS="--coverage-line sim/coverage/coverage.vlt --output-split-cfuncs 0"
export TB_COVERAGE_DIR=$out/data
start=$(date +%s)
echo "coverage: short set"
bash sim/run_top.sh short | tee "$out/short.log"
if [ -n "$long_runs" ]; then
  echo "coverage: long runs $long_runs"
  # shellcheck disable=SC2086
  bash sim/run_top.sh long $long_runs | tee "$out/long.log"
fi
echo "coverage: runs took $(( $(date +%s) - start )) s"

# Every run must leave its coverage file. A run listed in tests/known_misses.txt
# ends in $fatal, which writes none, so it only costs its lines.
missing=""
for name in $(grep -hE '^(PASS|FAIL) [a-z_0-9]+:' "$out/short.log" "$out/long.log" 2>/dev/null \
              | awk '{print $2}' | tr -d ':' | sort -u); do
  [ -s "$out/data/$name.dat" ] && continue
  if grep -qE "^case $name( |$)" tests/known_misses.txt 2>/dev/null; then
    echo "coverage: no data from $name, a listed miss"
  else
    missing="$missing $name"
  fi
done
[ -z "$missing" ] || fail "no coverage data from$missing"
count=$(ls "$out/data"/*.dat 2>/dev/null | wc -l)
[ "$count" -gt 0 ] || fail "no coverage data"

# Merge and count the RTL lines
echo "coverage: merging $count runs"
verilator_coverage --write-info "$out/coverage.info" "$out/data"/*.dat > "$out/merge.log" 2>&1 \
  || fail "verilator_coverage could not merge, see $out/merge.log"
python3 sim/coverage/coverage_table.py "$out/coverage.info" --root "$root" --table "$out/coverage_rtl.txt" \
  --target "$target" --files flow/rtl_files.f --exclusions sim/coverage/exclusions.txt
