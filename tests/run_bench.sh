#!/usr/bin/env bash
# Top-level testbench runs in Verilator

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-build/bench}
shift $(( $# > 0 ? 1 : 0 ))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload rates fec route core_reset ring_reset slow lock bist overflow flood)
fi

cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# list the sources, packages first
sources=(rtl/common/frl_pkg.sv)
for file in rtl/common/*.sv rtl/top/*.sv rtl/chan/*.sv; do
  [ "$file" = rtl/common/frl_pkg.sv ] || sources+=("$file")
done
sources+=(tb/frl_tb_pkg.sv)
for file in tb/*_pkg.sv; do
  [ "$file" = tb/frl_tb_pkg.sv ] || sources+=("$file")
done
for file in tb/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done

# build the bench once
echo "building the bench in $build"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb/models \
    --top-module frl_cluster_tb -Mdir "$build/obj" -j "${BENCH_JOBS:-4}" --threads 1 \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run each and judge it by its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  echo "running $run"
  start=$(date +%s.%N)
  "$build/obj/Vfrl_cluster_tb" "+test=$run" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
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
