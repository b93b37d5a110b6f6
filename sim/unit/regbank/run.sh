#!/usr/bin/env bash
# Register bank benches

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REGBANK_SIM_DIR:-$root/build/tb_units/regbank}
seed=${SEED:-11}
limit=${RUN_LIMIT:-900}
mkdir -p "$out"
cd "$root"

sources=(rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/pkg/pf_pkg.sv rtl/common/tmr_reg.sv
         rtl/common/sync_level.sv rtl/common/reset_sync_tmr.sv rtl/common/ecc_ram.sv
         rtl/timing/event_counter.sv rtl/regbank/pulse_counter.sv rtl/regbank/spi_slave.sv
         rtl/regbank/reg_bank.sv sim/unit/regbank/tb_reg_bank.sv)
bench=tb_reg_bank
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
for tool in verilator iverilog vvp yosys timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Prove the synthesis view of the pulse count and of the voted adder equal to the
# simulation view, at every size the bank uses
echo "run.sh: proving the counter cells against their simulation view"
proofs=(pulse_sum:SOURCES=1 pulse_sum:SOURCES=2 pulse_sum:SOURCES=8 pulse_sum:SOURCES=9
        pulse_sum:SOURCES=16 pulse_sum:SOURCES=32
        vote_add:ADD_BITS=1 vote_add:ADD_BITS=2 vote_add:ADD_BITS=4 vote_add:ADD_BITS=5
        vote_add:ADD_BITS=6)
cells="flow/tmr_cells_bb.sv rtl/common/tmr_reg.sv rtl/common/ecc_pkg.sv rtl/common/ecc_ram.sv rtl/timing/event_counter.sv rtl/regbank/pulse_counter.sv"
for proof in "${proofs[@]}"; do
  top=${proof%%:*}
  parameter=${proof#*:}
  log=$out/prove_${top}_${parameter#*=}.log
  if TMPDIR=/tmp yosys -q -l "$log" -p "
      read_slang -D SYNTHESIS $cells --top $top -G $parameter
      hierarchy -top $top
      read_verilog sim/unit/regbank/carry_cells.v
      hierarchy -top $top; flatten; proc; opt_clean
      rename $top synthesis_view
      read_slang -U SYNTHESIS rtl/common/tmr_pkg.sv rtl/common/tmr_reg.sv rtl/regbank/pulse_counter.sv --top $top -G $parameter
      proc; opt_clean
      miter -equiv -flatten -make_assert $top synthesis_view miter
      sat -verify -prove-asserts miter" > /dev/null 2>&1; then
    echo "run.sh: $top $parameter proved equal"
    passed=$((passed + 1))
  else
    echo "run.sh: FAIL $top $parameter differs or did not run, see $log"
    failed=$((failed + 1))
  fi
done

# Build and run in Verilator
echo "run.sh: building $bench in Verilator"
rm -rf "$out/verilator"
if verilator --binary --timing -Wall --timescale 1ns/1ps -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
     -Wno-SYNCASYNCNET -Wno-PROCASSINIT --top-module "$bench" -Mdir "$out/verilator" -o sim "${sources[@]}" \
     > "$out/verilator.build.log" 2>&1; then
  echo "run.sh: running $bench in Verilator (seed $seed)"
  timeout "$limit" "$out/verilator/sim" +seed="$seed" 2>&1 | tee "$out/verilator.log" | grep -E "test |FAIL|note"
  judge "$bench (Verilator)" "$out/verilator.log"
else
  echo "run.sh: FAIL Verilator build, see $out/verilator.build.log"
  failed=$((failed + 1))
fi

# Build and run in Icarus
echo "run.sh: building $bench in Icarus"
if iverilog -g2012 -s "$bench" -o "$out/icarus.vvp" "${sources[@]}" > "$out/icarus.build.log" 2>&1; then
  echo "run.sh: running $bench in Icarus (seed $seed)"
  timeout "$limit" vvp -n "$out/icarus.vvp" +seed="$seed" 2>&1 | tee "$out/icarus.log" | grep -E "test |FAIL|note"
  judge "$bench (Icarus)" "$out/icarus.log"
else
  echo "run.sh: FAIL Icarus build, see $out/icarus.build.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
