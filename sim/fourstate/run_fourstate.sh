#!/bin/bash
# Four-state run of the top level in Icarus Verilog
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${FOURSTATE_BUILD:-$root/build/fourstate}
run_us=${FOURSTATE_US:-80}
limit=${FOURSTATE_TIMEOUT:-3600}
forced=${FOURSTATE_FORCE:-}
mkdir -p "$out"
rm -f "$out/tb_fourstate.vvp"

fail() {
  echo "fourstate: FAIL, $1"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
echo "fourstate: $(iverilog -V 2>&1 | head -1)"

# Generate the checks from the signal list
python3 sim/fourstate/gen_checks.py sim/fourstate/control_signals.txt "$out/fourstate_checks.svh" $forced \
  || fail "the signal list cannot be used"

# Compile the RTL, the primitive models and the bench
rtl_files=${FOURSTATE_RTL_FILES:-$(sed -e 's/#.*//' flow/rtl_files.f)}
echo "fourstate: compiling $(echo $rtl_files | wc -w) RTL files"
start=$(date +%s)
iverilog -g2012 -o "$out/tb_fourstate.vvp" -s tb_fourstate -I "$out" \
  $rtl_files sim/prim/*.sv sim/tb/tb_spi.sv sim/fourstate/tb_fourstate.sv > "$out/compile.log" 2>&1
status=$?

# Name every construct that stopped the compile. Icarus warns with "sorry" for
# constructs that it handles in a simplified way, so those count only when the
# compile failed, and the sensitivity warnings of always_comb never count.
if [ $status -ne 0 ] || [ ! -f "$out/tb_fourstate.vvp" ]; then
  echo "fourstate: Icarus cannot compile the design (exit $status), see $out/compile.log"
  grep -E '^[^ :]+:[0-9]+: (error|sorry|assert)' "$out/compile.log" | grep -v 'constant selects in always_' \
    | sort -u -t: -k1,2 > "$out/constructs.txt"
  while IFS= read -r message; do
    file=${message%%:*}
    line=$(echo "$message" | cut -d: -f2)
    case "$(grep -F "$file:$line:" "$out/compile.log")" in
      *base_index.size*) construct="member select on an element of an unpacked array of packed structs" ;;
      *"Array slices"*) construct="slice of an unpacked array in a port connection or continuous assignment" ;;
      *"multiple drivers"*) construct="continuous assignments to separate members of one array element" ;;
      *"explicit cast"*) construct="enumeration assigned from a conditional expression" ;;
      *"doesn't match the context type"*) construct="assignment of a whole unpacked array" ;;
      *"must be constant here"*|*"not allowed in a constant expression"*)
        construct="variable index into a member of a packed structure" ;;
      *"also continuously assigned"*) construct="procedural and continuous assignments to members of one structure" ;;
      *) construct="" ;;
    esac
    echo "  $message"
    [ -f "$file" ] && echo "    source: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    [ -n "$construct" ] && echo "    construct: $construct"
  done < <(head -20 "$out/constructs.txt")
  first=$(head -1 "$out/constructs.txt" | cut -d: -f1,2)
  fail "Icarus cannot compile ${first:-the design}"
fi
echo "fourstate: compiled in $(( $(date +%s) - start )) s"

# Run with the checks, stopping at the first unknown
echo "fourstate: running $run_us us"
start=$(date +%s)
timeout "$limit" stdbuf -oL vvp -n "$out/tb_fourstate.vvp" +run_us="$run_us" 2>&1 | tee "$out/run.log" \
  | grep --line-buffered -E 'FAIL|PASS|fourstate:|forcing|samples|RESET_N|accept|read|STATUS'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "timed out after $limit s"
result=$(grep -E '^fourstate: (PASS|FAIL)' "$out/run.log" | tail -1)
[ -z "$result" ] && fail "no result line (exit $status)"
echo "fourstate: ran in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! echo "$result" | grep -q PASS || grep -q FAIL "$out/run.log"; then
  echo "${result/fourstate: PASS*/fourstate: FAIL, exit $status}"
  exit 1
fi
echo "$result"
