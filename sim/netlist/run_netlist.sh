#!/bin/bash
# Smoke test of the synthesized netlist under the top-level testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

json=${NETLIST_JSON:-build/synth/pf_top.json}
out=${NETLIST_BUILD:-$root/build/netlist}
run=${NETLIST_RUN:-nominal}
mutate=${NETLIST_MUTATE:-}
mkdir -p "$out"

fail() {
  echo "netlist-smoke: FAIL, $1"
  exit 1
}

for tool in yosys yosys-config verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$json" ] || fail "no netlist at $json, run make synth first"

# Write the netlist as Verilog with the ECP5 cells kept. Input pads get a cell
# type of their own, because Verilator rejects an input port on an inout pin.
netlist=$out/pf_top_netlist.v
script="read_json $json; delete t:\$scopeinfo; chtype -set TRELLIS_IO_INPUT t:TRELLIS_IO r:DIR=INPUT %i; write_verilog -noattr $netlist"
if [ ! -f "$netlist" ] || [ "$json" -nt "$netlist" ] || [ "$(cat "$netlist.script" 2>/dev/null)" != "$script" ] \
   || [ -n "$mutate" ] || head -1 "$netlist" | grep -q '^// mutated'; then
  echo "netlist-smoke: writing $json as Verilog"
  start=$(date +%s)
  yosys -q -l "$out/write.log" -p "$script" || fail "yosys could not write the netlist, see $out/write.log"
  echo "$script" > "$netlist.script"
  echo "netlist-smoke: written in $(( $(date +%s) - start )) s"
fi

# Invert the truth table of one LUT to show that the comparison catches it
if [ -n "$mutate" ]; then
  python3 sim/netlist/mutate_lut.py "$netlist" "$mutate" || fail "no LUT4 matches $mutate"
fi

# Cell models: the installed Yosys models for the fabric cells, the project's
# models for block RAM and multipliers (Yosys installs only their declarations),
# for the pad buffer and for the I/O and clock primitives
share=$(yosys-config --datdir)/ecp5
for file in "$share/common_sim.vh" "$share/ccu2c_sim.vh"; do
  [ -f "$file" ] || fail "the Yosys cell model $file is missing"
done
packages=$(sed -e 's/#.*//' flow/rtl_files.f | grep '_pkg\.sv$' | tr '\n' ' ')
export TB_DUT_FILES="$packages $netlist sim/netlist/TRELLIS_IO.sv $share/common_sim.vh $share/ccu2c_sim.vh sim/netlist/DP16KD.sv sim/netlist/MULT18X18D.sv"
# The installed TRELLIS_FF serves every flip-flop, so the project's copy is left out
export TB_PRIM_FILES=$(ls sim/prim/*.sv | grep -v 'TRELLIS_FF.sv$' | tr '\n' ' ')
# The project's TRELLIS_IO is read ahead of the installed one, which Verilator then ignores (MODDUP)
# Compile the model's C++ without optimization, because at -Os the flattened
# netlist took more than 85 minutes to compile
export TB_VERILATOR_FLAGS="+define+TB_NETLIST +define+NO_INCLUDES -Isim/netlist -Wno-MODDUP -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
export TB_BUILD=$out/tb
export TB_BUILD_JOBS=${NETLIST_BUILD_JOBS:-8}
export TB_TIMEOUT=${NETLIST_TIMEOUT:-5400}

# Build the bench on the netlist and run the short nominal case
echo "netlist-smoke: $(grep -c '^  LUT4 ' "$netlist") LUT4 cells, building the bench and running $run"
start=$(date +%s)
bash sim/run_top.sh short "$run" | tee "$out/run_top.log"
status=${PIPESTATUS[0]}
result=$(grep -E "^(PASS|FAIL) $run:" "$out/run_top.log" | tail -1)
echo "netlist-smoke: $(( $(date +%s) - start )) s"
if grep -q 'run_top: build failed' "$out/run_top.log"; then
  fail "the bench does not build on the netlist, see $out/tb/logs/build.log"
fi
if [ $status -ne 0 ] || [[ "$result" != PASS* ]]; then
  fail "${result:-run_top exit $status}"
fi
echo "netlist-smoke: PASS, ${result#PASS }"
