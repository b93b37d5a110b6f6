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
for tool in verilator yosys python3 timeout; do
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

# Build and run each bench on the sources given, and judge it by its closing line
run_bench() {
  local name=$1 bench=$2
  shift 2
  echo "run.sh: building $name in Verilator"
  rm -rf "$out/obj_$name"
  if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal \
       -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
       --top-module "$bench" -Mdir "$out/obj_$name" -o "$bench" "${sources[@]}" \
       "sim/unit/lane/$bench.sv" > "$out/build_$name.log" 2>&1; then
    fail "Verilator build of $name, see $out/build_$name.log"
    return
  fi

  echo "run.sh: running $name"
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

sources=("${rtl[@]}")
run_bench tb_lane_decoder tb_lane_decoder +vectors="$out/decoder.txt"

# Synthesize the decoder alone, so that its slice cells are checked as they are mapped
echo "run.sh: synthesizing the decoder"
if ! TMPDIR=/tmp timeout 600 yosys -q -l "$out/decoder_synth.log" -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv \
     ${rtl[*]} sim/unit/lane/slice_cells_bb.sv --top lane_symbol_decoder; \
     synth_ecp5 -top lane_symbol_decoder; write_verilog -noattr $out/decoder_netlist.v" \
     > /dev/null 2>&1; then
  fail "synthesis of the decoder, see $out/decoder_synth.log"
else
  sources=("$out/decoder_netlist.v" sim/unit/lane/slice_cells.sv)
  run_bench tb_lane_decoder_netlist tb_lane_decoder +vectors="$out/decoder.txt"
fi

# Check the hand-placed follower and pointer cells on the RTL and on their own netlists,
# which the RTL simulation does not use
sources=("${rtl[@]}")
run_bench tb_lane_cells tb_lane_cells

echo "run.sh: synthesizing the follower step, the follower vote and the pointer step"
netlists=()
for top in lane_gray_step lane_gray_vote lane_pointer_next; do
  if TMPDIR=/tmp timeout 600 yosys -q -l "$out/${top}_synth.log" -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv \
       ${rtl[*]} sim/unit/lane/slice_cells_bb.sv --top $top; \
       synth_ecp5 -top $top; write_verilog -noattr $out/${top}_netlist.v" > /dev/null 2>&1; then
    netlists+=("$out/${top}_netlist.v")
  else
    fail "synthesis of $top, see $out/${top}_synth.log"
  fi
done
if [ "${#netlists[@]}" -eq 3 ]; then
  sources=("${netlists[@]}" sim/unit/lane/slice_cells.sv)
  run_bench tb_lane_cells_netlist tb_lane_cells
fi

sources=("${rtl[@]}")
run_bench tb_lane tb_lane +stream="$out/stream"

# Skip the sixteen-lane bench after a failure, because it waits for every lane to align
# and hangs on a receiver that never does
if [ "$failed" -eq 0 ]; then
  run_bench tb_lanes tb_lanes
else
  echo "run.sh: tb_lanes skipped after the failures above"
fi
close
