#!/bin/bash
# Build the top-level testbench and run its cases
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

set_name=${1:-}
shift || true
if [ "$set_name" != short ] && [ "$set_name" != long ] && [ "$set_name" != outage ]; then
  echo "usage: bash sim/run_top.sh short|long|outage [run ...]"
  exit 2
fi

out=${TB_BUILD:-$root/build/tb_top}
jobs=${TB_JOBS:-4}
mkdir -p "$out/logs"

# Runs: name, case folder, mode and plusargs
short_runs=(
  "nominal_spy      tests/cases/nominal        parallel +spy +spy_full=1"
  "nominal          tests/cases/nominal        parallel"
  "max_balanced     tests/cases/max_balanced   parallel"
  "short_frames     tests/cases/short_frames   parallel +ttc_drift=1000 +osc_ppm=-30"
  "output_stall     tests/cases/output_stall   parallel"
  "reset_link_left  tests/cases/reset_link_left parallel"
  "skew_beyond      tests/cases/skew_beyond    parallel"
  "header_crc       tests/cases/header_crc     parallel"
)
long_runs=(
  "short_frames_serial  tests/cases/short_frames     serial +lane_jitter=60"
  "both_copies_long     $out/cases/both_copies_long  parallel +busy_limit=1.0"
  "nominal_spi_bend     tests/cases/nominal          parallel +tables_spi=bend"
  "nominal_spi_cal      tests/cases/nominal          parallel +tables_spi=cal"
  "output_stall_random  tests/cases/output_stall     parallel +lff_random=30"
  "max_worst            tests/cases/max_worst        parallel"
  "ties_skew_zero       tests/cases/ties_skew_zero   parallel"
  "ties_skew_lead       tests/cases/ties_skew_lead   parallel"
  "ties_skew_mixed      tests/cases/ties_skew_mixed  parallel"
  "bend_boundary        tests/cases/bend_boundary    parallel"
  "trigger_type         tests/cases/trigger_type     parallel"
  "crc_single           tests/cases/crc_single       parallel"
  "crc_dual             tests/cases/crc_dual         parallel"
  "lane_loss_permanent  tests/cases/lane_loss_permanent parallel +busy_limit=1.0"
  "lane_loss_transient  tests/cases/lane_loss_transient parallel"
  "masked_lanes         tests/cases/masked_lanes     parallel"
  "clock_loss           tests/cases/clock_loss       parallel"
  "clock_loss_host      tests/cases/clock_loss_host  parallel"
  "ecr_in_flight        tests/cases/ecr_in_flight    parallel"
  "limits               tests/cases/limits           parallel"
  "nominal_flips        tests/cases/nominal          parallel +flip_sweep=200"
  "reset_bunch          tests/cases/reset_bunch      parallel"
  "reset_link           tests/cases/reset_link       parallel"
  "reset_left           tests/cases/reset_left       parallel"
  "reset_right          tests/cases/reset_right      parallel"
  "reset_sram           tests/cases/reset_sram       parallel +spy +spy_init_us=420"
  "nominal_spy_full     tests/cases/nominal          parallel +spy +spy_full=5"
  "skew_inside          tests/cases/skew_inside      parallel"
  "stale_ecr            tests/cases/stale_ecr        parallel"
  "link_outage          tests/cases/link_outage      parallel-pipe +busy_limit=1.0"
  "link_masked          tests/cases/link_masked      parallel"
  "ring_fill            tests/cases/ring_fill        parallel"
  "id_less_first        tests/cases/id_less_first    parallel"
  "reset_link_cycles    tests/cases/reset_link_cycles parallel"
  "heavy_region         tests/cases/heavy_region     parallel"
  "ram_single           tests/cases/nominal          parallel +spy +ram_errors=single"
  "ram_double           tests/cases/nominal          parallel +ram_errors=double"
  "ram_double_length    tests/cases/nominal          parallel +ram_errors=double_length"
  "ram_scrub_busy       tests/cases/nominal          parallel +ram_errors=scrub_busy"
  "dp_flips_0           tests/cases/nominal          parallel +dp_flips=0"
  "dp_flips_1           tests/cases/nominal          parallel +dp_flips=1"
  "dp_flips_2           tests/cases/nominal          parallel +dp_flips=2"
  "dp_flips_3           tests/cases/nominal          parallel +dp_flips=3"
  "dp_flips_4           tests/cases/nominal          parallel +dp_flips=4"
  "dp_flips_5           tests/cases/nominal          parallel +spy +dp_flips=5"
  "dp_live_0            tests/cases/nominal          parallel +dp_flips=0 +dp_live"
  "dp_live_1            tests/cases/nominal          parallel +dp_flips=1 +dp_live"
  "dp_live_2            tests/cases/nominal          parallel +dp_flips=2 +dp_live"
  "dp_live_3            tests/cases/nominal          parallel +dp_flips=3 +dp_live"
  "dp_live_4            tests/cases/nominal          parallel +dp_flips=4 +dp_live"
  "dp_live_5            tests/cases/nominal          parallel +spy +dp_flips=5 +dp_live"
  "resync_masked_reset  tests/cases/resync_masked_reset parallel +busy_reaction=4 +busy_gate +resync_checks"
  "resync_masked_clock  tests/cases/resync_masked_clock parallel +busy_reaction=4 +busy_gate +resync_checks"
  "resync_inflight      tests/cases/resync_inflight  parallel +resync_checks"
  "busy_headroom_max    tests/cases/busy_headroom_max parallel +busy_reaction=4 +no_cut"
)
outage_runs=(
  "link_outage_long     $out/cases/link_outage_long  parallel-pipe +busy_limit=1.0"
)

if [ "$set_name" = short ]; then
  runs=("${short_runs[@]}")
  limit=${TB_TIMEOUT:-900}
elif [ "$set_name" = long ]; then
  runs=("${long_runs[@]}")
  limit=${TB_TIMEOUT:-1800}
else
  runs=("${outage_runs[@]}")
  limit=${TB_TIMEOUT:-172800}
fi

# Keep only the named runs when some are given
if [ $# -gt 0 ]; then
  picked=()
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "$name" ]; then
        picked+=("$run")
        found=1
      fi
    done
    if [ $found = 0 ]; then
      echo "run_top: the $set_name set has no run $name"
      exit 1
    fi
  done
  runs=("${picked[@]}")
fi

# Check that the short set is the CI set of meta.txt
if [ "$set_name" = short ] && [ $# -eq 0 ]; then
  for meta in tests/cases/*/meta.txt; do
    name=$(basename "$(dirname "$meta")")
    listed=0
    for run in "${short_runs[@]}"; do
      [ "$(echo "$run" | awk '{print $2}')" = "tests/cases/$name" ] && listed=1
    done
    ci=$(awk '$1 == "ci" {print $2}' "$meta")
    if [ "$ci" = 1 ] && [ $listed = 0 ]; then
      echo "run_top: case $name has ci 1 but is not in the short set"
      exit 1
    fi
    if [ "$ci" != 1 ] && [ $listed = 1 ]; then
      echo "run_top: case $name is in the short set but meta.txt says ci $ci"
      exit 1
    fi
  done
fi

# Sources: the RTL list, the primitive models and the bench
if [ -n "${TB_DUT_FILES:-}" ]; then
  rtl_files=$TB_DUT_FILES
else
  rtl_files=$(sed -e 's/#.*//' flow/rtl_files.f)
fi
prim_files=${TB_PRIM_FILES:-$(echo sim/prim/*.sv)}
for file in $rtl_files $prim_files; do
  if [ ! -f "$file" ]; then
    echo "run_top: source $file is missing"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done
bench_files="sim/tb/tb_pkg.sv sim/tb/tb_lane_pkg.sv sim/tb/tb_spy_pkg.sv sim/tb/tb_clocks.sv sim/tb/tb_ttc.sv"
bench_files="$bench_files sim/tb/tb_spi.sv sim/tb/tb_lanes.sv sim/tb/tb_output.sv sim/tb/tb_flip.sv"
bench_files="$bench_files sim/sram/sram_model.sv sim/tb/tb_sram.sv sim/tb/tb_top.sv"
for file in $bench_files; do
  if [ ! -f "$file" ]; then
    echo "run_top: bench source $file is missing"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# Parallel lanes need the hook line in the gearing register model. Without it the
# bench is built with a copy of the model that has the line appended.
iddr_model=$(echo $prim_files | tr ' ' '\n' | grep 'IDDRX2F.sv$' || true)
if [ -z "$iddr_model" ]; then
  echo "run_top: no IDDRX2F model among the primitive models"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
if ! grep -q 'iddr_hook.svh' "$iddr_model"; then
  echo "run_top: $iddr_model has no hook line, building with a copy that has it"
  mkdir -p "$out/prim"
  sed -e 's/^endmodule/`ifdef TB_IDDR_HOOK `include "iddr_hook.svh" `endif\n\nendmodule/' "$iddr_model" > "$out/prim/IDDRX2F.sv"
  prim_files=$(echo $prim_files | tr ' ' '\n' | grep -v 'IDDRX2F.sv$' | tr '\n' ' ')
  prim_files="$prim_files $out/prim/IDDRX2F.sv"
fi

# Generate the on-demand case of the long set
if [ "$set_name" = long ] && printf '%s\n' "${runs[@]}" | grep -q '^both_copies_long '; then
  if [ ! -f "$out/cases/both_copies_long/meta.txt" ]; then
    echo "run_top: writing both_copies_long into $out/cases"
    PYTHONPATH=model python3 -m pfmodel.cases --out "$out/cases" --long --only both_copies_long \
      > "$out/logs/cases.log" 2>&1 || { cat "$out/logs/cases.log"; echo "run_top: case writer failed"; }
  fi
fi

# Generate the long link outage, 344 MB, unless it is there with the requested length
outage_events=${TB_OUTAGE_EVENTS:-100000}
if [ "$set_name" = outage ]; then
  folder=$out/cases/link_outage_long
  if [ ! -f "$folder/meta.txt" ] || [ "$(cat "$folder/.events" 2>/dev/null)" != "$outage_events" ]; then
    echo "run_top: writing link_outage_long with $outage_events accepts in the outage into $out/cases"
    rm -rf "$folder"
    if PYTHONPATH=model python3 -m pfmodel.cases --out "$out/cases" --long --only link_outage_long \
        --long-events "$outage_events" > "$out/logs/cases_outage.log" 2>&1; then
      echo "$outage_events" > "$folder/.events"
    else
      cat "$out/logs/cases_outage.log"
      echo "run_top: case writer failed"
    fi
  fi
fi

# Build once
echo "run_top: building the bench with Verilator"
start=$(date +%s)
if ! verilator --binary --timing -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
      -Wno-ZERODLY --top-module tb_top -Isim/tb +define+TB_IDDR_HOOK -j "${TB_BUILD_JOBS:-8}" \
      -Mdir "$out/obj" -o tb_top ${TB_VERILATOR_FLAGS:-} \
      $rtl_files $prim_files $bench_files > "$out/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/logs/build.log"
  echo "run_top: build failed, see $out/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "run_top: built in $(( $(date +%s) - start )) s"

# Run one case and record its result
run_case() {
  local name=$1 folder=$2 mode=$3
  shift 3
  local log=$out/logs/$name.log
  local feeder=""
  # In mode parallel-pipe, or with TB_LANES_PIPE set, lanes.txt reaches the bench
  # through a named pipe, which it reads a window at a time
  if { [ "$mode" = parallel-pipe ] || [ -n "${TB_LANES_PIPE:-}" ]; } && [ -d "$folder" ]; then
    local piped=$out/pipe/$name
    rm -rf "$piped"
    mkdir -p "$piped"
    for file in "$folder"/*; do
      [ "$(basename "$file")" = lanes.txt ] || ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$piped/"
    done
    mkfifo "$piped/lanes.txt"
    cat "$folder/lanes.txt" > "$piped/lanes.txt" &
    feeder=$!
    folder=$piped
  fi
  local args=("+case=$folder" "$@")
  [ "$mode" != serial ] && args+=("+lanes_parallel")
  [ -n "${TB_COVERAGE_DIR:-}" ] && args+=("+verilator+coverage+file+$TB_COVERAGE_DIR/$name.dat")
  local begin rc summary
  begin=$(date +%s)
  timeout "$limit" stdbuf -oL "$out/obj/tb_top" "${args[@]}" > "$log" 2>&1
  rc=$?
  [ -n "$feeder" ] && kill "$feeder" 2> /dev/null
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $rc -eq 124 ]; then
    summary="timed out after $limit s"
  elif [ -z "$summary" ]; then
    summary="no summary line (exit $rc)"
  fi
  if [ $rc -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "PASS $name: $summary ($(( $(date +%s) - begin )) s)" > "$out/logs/$name.result"
  else
    echo "FAIL $name: $summary ($(( $(date +%s) - begin )) s)" > "$out/logs/$name.result"
  fi
  cat "$out/logs/$name.result"
}

for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  set -- $run
  rm -f "$out/logs/$1.result"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
  echo "run_top: starting $1"
  run_case "$@" &
done
wait

# A run listed in tests/known_misses.txt is expected to fail; it fails the set if it passes
passed=0
failed=0
listed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  miss=0
  grep -qE "^case $name( |$)" tests/known_misses.txt 2>/dev/null && miss=1
  if grep -q '^PASS' "$out/logs/$name.result" 2>/dev/null; then
    if [ $miss = 1 ]; then
      echo "FAIL $name: passes but is listed in tests/known_misses.txt"
      failed=$((failed + 1))
    else
      passed=$((passed + 1))
    fi
  elif [ $miss = 1 ]; then
    echo "MISS $name: fails as listed in tests/known_misses.txt"
    listed=$((listed + 1))
  else
    failed=$((failed + 1))
    [ -f "$out/logs/$name.result" ] || echo "FAIL $name: no result"
    grep -m 3 -E 'FAIL|MISMATCH' "$out/logs/$name.log" 2>/dev/null | sed 's/^/  /'
  fi
done
echo "run_top: $listed listed misses"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
