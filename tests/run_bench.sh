#!/usr/bin/env bash
# Top-level testbench runs in Verilator

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-build/bench}
shift $(( $# > 0 ? 1 : 0 ))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload rates fec fec_count enable_unrep route disable_lines core_reset ring_reset ring_events slow lock bist
        overflow flood
        bist_stuck_256x64 bist_stuck_256x128 bist_transition_256x64 bist_transition_256x128
        bist_coupling_256x64 bist_coupling_256x128 bist_decoder_256x64 bist_decoder_256x128
        bist_word_idempotent_256x64 bist_word_idempotent_256x128 bist_word_inversion_256x64
        bist_word_inversion_256x128 bist_word_state_256x64 bist_word_state_256x128 bist_word_sweep)
fi
jobs=${BENCH_JOBS:-4}

# plusargs of the memory fault runs
declare -A fault_plusargs=(
  [bist_stuck_256x64]="+sram_fault=stuck +fault_macro=u_chan0.u_line_buf.u_bank3.u_ram +fault_addr=5a +fault_bit=37 +fault_value=0"
  [bist_stuck_256x128]="+sram_fault=stuck +fault_macro=u_fec_buf1.u_ram +fault_addr=3c +fault_bit=101 +fault_value=1"
  [bist_transition_256x64]="+sram_fault=transition +fault_macro=u_chan1.u_line_buf.u_bank2.u_ram +fault_addr=c3 +fault_bit=5 +fault_value=1"
  [bist_transition_256x128]="+sram_fault=transition +fault_macro=u_fec_buf2.u_ram +fault_addr=ff +fault_bit=127 +fault_value=0"
  [bist_coupling_256x64]="+sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=10 +fault_bit=12 +fault_value=1 +fault_pair_addr=11 +fault_pair_bit=50 +fault_coupling=idempotent +fault_forced=0"
  [bist_coupling_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf3.u_ram +fault_addr=f0 +fault_bit=0 +fault_value=0 +fault_pair_addr=0f +fault_pair_bit=64 +fault_coupling=inversion"
  [bist_decoder_256x64]="+sram_fault=decoder +fault_macro=u_chan3.u_line_buf.u_bank0.u_ram +fault_addr=80 +fault_pair_addr=00"
  [bist_decoder_256x128]="+sram_fault=decoder +fault_macro=u_fec_buf0.u_ram +fault_addr=01 +fault_pair_addr=fe"
  [bist_word_idempotent_256x64]="+sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=20 +fault_bit=3 +fault_value=1 +fault_pair_addr=20 +fault_pair_bit=9 +fault_coupling=idempotent +fault_forced=1"
  [bist_word_idempotent_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf2.u_ram +fault_addr=9c +fault_bit=100 +fault_value=0 +fault_pair_addr=9c +fault_pair_bit=36 +fault_coupling=idempotent +fault_forced=0"
  [bist_word_inversion_256x64]="+sram_fault=coupling +fault_macro=u_chan3.u_line_buf.u_bank2.u_ram +fault_addr=77 +fault_bit=40 +fault_value=1 +fault_pair_addr=77 +fault_pair_bit=41 +fault_coupling=inversion"
  [bist_word_inversion_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf1.u_ram +fault_addr=e1 +fault_bit=127 +fault_value=0 +fault_pair_addr=e1 +fault_pair_bit=0 +fault_coupling=inversion"
  [bist_word_state_256x64]="+sram_fault=coupling +fault_macro=u_chan0.u_line_buf.u_bank0.u_ram +fault_addr=4b +fault_bit=17 +fault_value=1 +fault_pair_addr=4b +fault_pair_bit=49 +fault_coupling=state +fault_forced=1"
  [bist_word_state_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf3.u_ram +fault_addr=02 +fault_bit=8 +fault_value=0 +fault_pair_addr=02 +fault_pair_bit=7 +fault_coupling=state +fault_forced=0"
  [bist_word_sweep]="+sram_fault=sweep"
)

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
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb/models +define+FRL_MACRO_PROBES \
    --top-module frl_cluster_tb -Mdir "$build/obj" -j "$jobs" --threads 1 \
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
  if [ -n "${fault_plusargs[$run]:-}" ]; then
    read -r -a plusargs <<< "+test=bist_fault ${fault_plusargs[$run]}"
  else
    plusargs=("+test=$run")
  fi
  "$build/obj/Vfrl_cluster_tb" "${plusargs[@]}" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-24s PASS  %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E "ERROR|BENCH FAIL|%Error" "$log")
    printf '%-24s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$first"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
