#!/usr/bin/env bash
# Spy buffer bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SPY_SIM_DIR:-$root/build/tb_spy}
seed=${SEED:-1}
limit=${RUN_LIMIT:-1500}
jobs=${JOBS:-4}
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
for tool in verilator iverilog vvp python3 timeout md5sum; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; close; }
done
spy=(rtl/spy/spy_buffer.sv rtl/spy/spy_capture.sv rtl/spy/spy_fifo.sv rtl/spy/spy_sram.sv rtl/spy/spy_ecc_fix.sv)
bench=(sim/sram/sram_model.sv sim/unit/spy/spy_pad_probe.sv sim/unit/spy/spy_board.sv sim/unit/spy/tb_spy.sv)
for file in "${spy[@]}" "${bench[@]}" sim/sram/tb_sram_model.sv; do
  [ -f "$file" ] || { fail "missing $file"; close; }
done
extra=()
for file in rtl/spy/*.sv; do
  case " ${spy[*]} " in *" $file "*) ;; *) extra+=("$file") ;; esac
done
sources=(rtl/pkg/pf_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_pkg.sv rtl/common/tmr_reg.sv
         rtl/common/sync_level.sv rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv
         rtl/io/out_reg_io.sv rtl/io/bidir_reg_io.sv rtl/io/clk_out_oddr.sv
         sim/prim/OFS1P3DX.sv sim/prim/OFS1P3BX.sv sim/prim/IFS1P3DX.sv sim/prim/OB.sv sim/prim/BB.sv
         sim/prim/ODDRX1F.sv "${spy[@]}" "${extra[@]}" "${bench[@]}")
for file in "${spy[@]}" "${extra[@]}"; do
  echo "run.sh: $file md5 $(md5sum "$file" | cut -d' ' -f1)"
done

# Compare the committed directed cases with a fresh generation
echo "run.sh: generating the directed cases again"
if python3 sim/unit/spy/gen_cases.py --out "$out/cases" > "$out/gen.log" 2>&1 &&
   diff -q "$out/cases/directed.txt" tests/cases/spy/directed.txt > /dev/null; then
  echo "run.sh: tests/cases/spy/directed.txt matches its generator"
  passed=$((passed + 1))
else
  fail "tests/cases/spy/directed.txt differs from a fresh generation, see $out/cases"
fi

# The unit has no busy, level or ready output: list its outputs against the port table
ports() {
  sed -n '/^module spy_buffer/,/^);/p' "$1" | grep -oE '^\s*(output|inout)\s+\S+(\s+\[[^]]*\])?\s+[a-z_0-9]+' |
    awk '{print $NF}' | sort | tr '\n' ' '
}
want="reg_read_data spy_frozen sram_a sram_adv_n sram_bw_n sram_ce_n sram_cke_n sram_clk_pad sram_dq sram_oe_n sram_we_n sram_zz "
port_check() {
  local have
  have=$(ports "$1")
  if [ "$have" = "$want" ]; then
    echo "run.sh: outputs of $1 are those of the port table, none of them a busy"
    return 0
  fi
  echo "run.sh: outputs of $1: $have"
  return 1
}

# Build one bench binary
build() {
  local name=$1
  shift
  echo "run.sh: building $name in Verilator"
  rm -rf "$out/$name"
  if ! timeout 1800 verilator --binary -j "$jobs" --timing --timescale 1ns/1ps -Wall -Wno-fatal \
       -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
       -Wno-PROCASSINIT --top-module tb_spy -Mdir "$out/$name" -o tb_spy "$@" > "$out/$name.build.log" 2>&1; then
    fail "Verilator build of $name, see $out/$name.build.log"
    return 1
  fi
}

# Run a binary and add its closing line to the totals
run() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "run.sh: running $name $*"
  timeout "$limit" "$out/bench/tb_spy" +seed="$seed" "$@" 2>&1 | tee "$log" | grep -E "tb_spy: (test|FAIL)|^board:|^sram"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 124 ]; then
    fail "$name timed out after $limit s"
  else
    judge "$name" "$log"
  fi
}

# Judge a log by its closing line
judge() {
  local name=$1 log=$2 line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    fail "$name: no closing line in $log"
    return
  fi
  echo "run.sh: $name: $line"
  passed=$((passed + ${line%% passed*}))
  line=${line#*, }
  failed=$((failed + ${line%% failed*}))
}

# The SRAM model alone, in both simulators
model_bench() {
  echo "run.sh: building the SRAM model bench in Verilator"
  rm -rf "$out/model"
  if verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-PROCASSINIT \
       --top-module tb_sram_model -Mdir "$out/model" -o sim sim/sram/sram_model.sv sim/sram/tb_sram_model.sv \
       > "$out/model.build.log" 2>&1; then
    timeout 300 "$out/model/sim" > "$out/model.log" 2>&1
    judge "SRAM model (Verilator)" "$out/model.log"
  else
    fail "Verilator build of the SRAM model bench, see $out/model.build.log"
  fi
  echo "run.sh: building the SRAM model bench in Icarus"
  if iverilog -g2012 -s tb_sram_model -o "$out/model.vvp" sim/sram/sram_model.sv sim/sram/tb_sram_model.sv \
       > "$out/model_icarus.build.log" 2>&1; then
    timeout 300 vvp -n "$out/model.vvp" > "$out/model_icarus.log" 2>&1
    judge "SRAM model (Icarus)" "$out/model_icarus.log"
  else
    fail "Icarus build of the SRAM model bench, see $out/model_icarus.build.log"
  fi
}

if [ "$mode" = normal ]; then
  model_bench
  if port_check rtl/spy/spy_buffer.sv; then passed=$((passed + 1)); else fail "spy_buffer outputs differ from the port table"; fi
  build bench "${sources[@]}" && run bench
  close
fi

[ "$mode" = planted ] || { fail "unknown mode $mode"; close; }

# Planted faults: each must make the bench fail
expect_caught() {
  local name=$1
  shift
  local log=$out/planted_$name.log
  echo "run.sh: planted $name, expecting a failure"
  timeout "$limit" "$out/bench/tb_spy" +seed="$seed" "$@" > "$log" 2>&1
  local status=$?
  grep -E "tb_spy: FAIL" "$log" | head -n 4
  if [ "$status" -eq 124 ]; then
    fail "planted $name timed out"
  elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
    echo "run.sh: planted $name caught"
    passed=$((passed + 1))
  elif grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    fail "planted $name was not caught"
  else
    fail "planted $name ended without a closing line"
  fi
}

[ -x "$out/bench/tb_spy" ] || build bench "${sources[@]}" || close
expect_caught layout +plant=layout +tests=directed
expect_caught drop +plant=heavy +tests=full_rate
expect_caught overflow +plant=no_overflow +tests=fifo_full
expect_caught scrub_hidden +plant=scrub_hidden +tests=scrub
expect_caught ecc_double +plant=ecc_double +tests=ecc_host
expect_caught device_setup +address_skew=4.6 +tests=directed
expect_caught capture_window +return_extra=-1.5 +tests=directed
expect_caught turnaround +sram_chz=15.0 +tests=full_rate

# A busy output added to a copy of the unit
planted=$out/planted
mkdir -p "$planted"
sed -e 's/^  output logic        spy_frozen,$/  output logic        spy_frozen,\n  output logic        spy_busy,/' \
  rtl/spy/spy_buffer.sv > "$planted/spy_buffer.sv"
if cmp -s rtl/spy/spy_buffer.sv "$planted/spy_buffer.sv"; then
  fail "planted busy output did not apply"
elif port_check "$planted/spy_buffer.sv"; then
  fail "planted busy output was not caught"
else
  echo "run.sh: planted busy output caught"
  passed=$((passed + 1))
fi
close
