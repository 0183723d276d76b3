#!/usr/bin/env bash
# Top-level testbench runs in the four-state simulator poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-build/bench_poppy}
shift $(( $# > 0 ? 1 : 0 ))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload rates fec enable_unrep route disable_lines core_reset ring_reset slow lock bist overflow flood)
fi
seed=${SEED:-1}

cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# list the sources, packages first
list="$build/files.f"
echo rtl/common/frl_pkg.sv > "$list"
for file in rtl/common/*.sv rtl/top/*.sv rtl/chan/*.sv; do
  [ "$file" = rtl/common/frl_pkg.sv ] || echo "$file" >> "$list"
done
echo tb/frl_tb_pkg.sv >> "$list"
for file in tb/*.sv; do
  [ "$file" = tb/frl_tb_pkg.sv ] || echo "$file" >> "$list"
done

# run each and judge it by its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  echo "running $run in poppy, seed $seed"
  start=$(date +%s.%N)
  poppy sim -f "$list" -y tb/models -I tb/models --top frl_cluster_tb --seed "$seed" \
    --threads 2 --cache "$build/cache" "+test=$run" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ $status -eq 0 ]; then
    passed=$((passed + 1))
    printf '%-12s PASS  %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E "ERROR|BENCH FAIL|%Error" "$log")
    printf '%-12s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$first"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
