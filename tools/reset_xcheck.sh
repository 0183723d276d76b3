#!/usr/bin/env bash
# Four-state check of the outputs after reset

set -uo pipefail

cd "$(dirname "$0")/.."
build=$(realpath -m "${XCHECK_BUILD:-build/xcheck}")
seed=${XCHECK_SEED:-1}
plusargs=("$@")

if ! command -v poppy > /dev/null; then
  echo "xcheck: poppy not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# List the sources, packages first
mkdir -p "$build"
files=$build/files.f
# A changed copy of the RTL can stand in for the committed one (XCHECK_SOURCES).
root=$(realpath "${XCHECK_SOURCES:-.}")
echo "$root/rtl/common/frl_pkg.sv" > "$files"
for file in "$root"/rtl/common/*.sv "$root"/rtl/top/*.sv "$root"/rtl/chan/*.sv "$root"/tb/models/*.sv "$root"/tests/xcheck_tb.sv; do
  [[ $file == "$root/rtl/common/frl_pkg.sv" ]] || echo "$file" >> "$files"
done
echo "xcheck: $(wc -l < "$files") files, seed $seed ${plusargs[*]}"

# Compile and run in four states
start=$SECONDS
poppy sim -f "$files" --top xcheck_tb --seed "$seed" --threads 1 "${plusargs[@]}" > "$build/sim.log" 2>&1
status=$?
grep -E '^(xcheck|PASS|FAIL|note)' "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
echo "xcheck: simulator exit $status after $((SECONDS - start)) s, log $build/sim.log"

# Judge by the exit and the summary together
if [[ -z $summary ]]; then
  tail -n 20 "$build/sim.log"
  echo "xcheck: no summary from the bench"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
if [[ $status -ne 0 || $summary != *" 0 failed" ]]; then
  exit 1
fi
