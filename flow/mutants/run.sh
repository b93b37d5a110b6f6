#!/usr/bin/env bash
# Planted bugs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
table=${MUTANT_TABLE:-flow/mutants/table.txt}
out=${MUTANT_BUILD:-build/mutants}
limit=${MUTANT_LIMIT:-900}
jobs=${MUTANT_JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4
start=$(date +%s)

# Stop at once on a missing tool or table
for tool in python3 setsid pkill xargs; do
  command -v "$tool" > /dev/null || { echo "mutants: FAIL, $tool not found"; exit 1; }
done
[ -f "$table" ] || { echo "mutants: FAIL, $table not found"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Check the committed constraints, which the constraint mutants rely on
echo "mutants: checking the committed constraints"
if ! python3 flow/mutants/check_constraints.py; then
  echo "mutants: FAIL, the committed constraints do not match the pin and clock plans"
  echo "0 caught, 0 missed"
  exit 1
fi

# Copy the tree and plant the live rows
rm -f "$out"/*.log "$out"/*.rc "$out"/*.time "$out/jobs.txt"
if ! python3 flow/mutants/plant.py prepare --table "$table" --out "$out"; then
  echo "mutants: FAIL, the mutants could not be planted"
  echo "0 caught, 0 missed"
  exit 1
fi

# Run one check in its copy; a Python check is given the copy as its root
run_check() {
  local name=$1 check=$2 out=$3 limit=$4 copy began pid
  copy=$out/$name
  [[ $name == base* ]] && copy=$out/base
  echo "mutants: $name running $check"
  began=$(date +%s)
  if [[ $check == *.py ]]; then
    (cd "$copy" && exec setsid python3 "$check" --root "$copy") > "$out/$name.log" 2>&1 &
  else
    (cd "$copy" && exec setsid bash "$check") > "$out/$name.log" 2>&1 &
  fi
  pid=$!

  # Stop the whole session at the limit, because the benches start their own process groups
  while kill -0 "$pid" 2> /dev/null && [ $(( $(date +%s) - began )) -lt "$limit" ]; do sleep 2; done
  if kill -0 "$pid" 2> /dev/null; then
    pkill -TERM -s "$pid"
    sleep 5
    pkill -KILL -s "$pid"
    wait "$pid"
    echo 124 > "$out/$name.rc"
  else
    wait "$pid"
    echo $? > "$out/$name.rc"
  fi
  echo $(( $(date +%s) - began )) > "$out/$name.time"
  echo "mutants: $name finished with status $(cat "$out/$name.rc")"
}
export -f run_check

echo "mutants: $(wc -l < "$out/jobs.txt") checks, $jobs at a time, $limit s each at most"
xargs -P "$jobs" -L 1 bash -c 'run_check "$0" "$1" "$2" "$3"' < <(sed "s|\$| $out $limit|" "$out/jobs.txt")

# Judge every mutant by its check
python3 flow/mutants/plant.py judge --table "$table" --out "$out" --limit "$limit"
status=$?
echo "mutants: $(( $(date +%s) - start )) s"
exit $status
