#!/usr/bin/env bash
# Equivalence of a netlist to the RTL

set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: tools/equivalence.sh frl_chan|frl_cluster NETLIST" >&2
  exit 2
fi
level=$1
netlist=$2
threads=${EQ_THREADS:-3}
budget=${EQ_BUDGET_S:-1800}

cd "$(dirname "$0")/.."

# Check tools and inputs
for tool in gatesyn eqcheck python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "equivalence: $tool not found"
    exit 1
  fi
done
case $level in
  frl_chan|frl_cluster) ;;
  *) echo "equivalence: unknown level $level"; exit 1 ;;
esac
if [[ ! -s $netlist ]]; then
  echo "equivalence: netlist $netlist missing"
  exit 1
fi
netlist=$(realpath "$netlist")
stages=$(realpath "${EQ_STAGES:-build/$level/stages}")
if [[ ! -f $stages/hints.lec ]]; then
  echo "equivalence: synthesis stages $stages missing"
  exit 1
fi

# Gather sources, libraries and boxes
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM
# A changed copy of the RTL can stand in for the committed one (EQ_SOURCES).
root=$(realpath "${EQ_SOURCES:-.}")
sources=("$root/rtl/common/frl_pkg.sv")
for file in "$root"/rtl/common/*.sv "$root"/rtl/chan/*.sv; do
  [[ $file == "$root/rtl/common/frl_pkg.sv" ]] || sources+=("$file")
done
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT SLVT; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
ref_options=()
if [[ $level == frl_chan ]]; then
  libs+=("$lib_dir/fakeram_256x64.lib")
else
  sources+=("$root"/rtl/top/*.sv)
  libs+=("$lib_dir/fakeram_256x128.lib")
  ref_options+=(--blackbox frl_chan)
fi
for lib in "${libs[@]}"; do
  if [[ ! -f $lib ]]; then
    echo "eqcheck: library $lib missing"
    exit 1
  fi
done

# Prepare the work folder
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
work=$(realpath -m "${EQ_WORK:-build/eqcheck/$level}")
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $level, netlist $netlist"
echo "eqcheck: work folder $work"

# Take the scan outputs off when the chains are stitched
# The RTL ties scan_out low, so a stitched netlist differs there by design.
stitched=no
if grep -q '\.SI(' "$netlist"; then
  stitched=yes
  ref_options+=(--remove-port scan_out)
fi
echo "eqcheck: scan chains stitched: $stitched"
python3 - "$netlist" "$work/in/netlist.v" "$level" "$stitched" <<'EOF'
import re
import sys

source, target, top, stitched = sys.argv[1:]
text = open(source).read()
if stitched == "yes":
    match = re.search(r"module\s+%s\s*\((.*?)\);" % top, text, re.S)
    if not match:
        sys.exit("eqcheck: module %s not found in the netlist" % top)
    ports = [p.strip() for p in match.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("eqcheck: scan_out not a port of the netlist")
    ports.remove("scan_out")
    head = "module %s (%s);" % (top, ",\n    ".join(ports))
    body = text[match.end():]
    body, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
    if count != 1:
        sys.exit("eqcheck: scan_out declaration not found in the netlist")
    text = text[:match.start()] + head + body

    # Tie the partitions' scan inputs low, as the RTL does
    # The partitions are compared at their pins, and the chains that pass
    # through them would otherwise show as differences at scan_in.
    def untie(instance):
        return re.sub(r"\.scan_in\((\{[^}]*\}|[^()]*)\)", ".scan_in(4'b0000)", instance.group(0), count=1)
    text, boxes = re.subn(r"^\s*frl_chan\s+\S+\s*\(.*?\);", untie, text, flags=re.S | re.M)
    if top == "frl_cluster":
        if boxes != 4:
            sys.exit("eqcheck: %d partitions found in the netlist, not 4" % boxes)
        print("eqcheck: scan inputs of %d partitions tied low" % boxes)

# Tie open scan inputs low
# Before stitching the scan flops have SI open, which the checker refuses
# even with scan_en held at 0.
def tie(instance):
    if ".SI(" in instance.group(0):
        return instance.group(0)
    tie.count += 1
    return instance.group(0)[:-2] + ",\n    .SI(1'b0));"
tie.count = 0
text = re.sub(r"^\s*SDF\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.S | re.M)
print("eqcheck: %d open scan inputs tied low" % tie.count)
open(target, "w").write(text)
EOF

# Write the reference
echo "eqcheck: writing the reference from ${#sources[@]} RTL files"
start=$SECONDS
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
if ! gatesyn ref --top "$level" "${lib_options[@]}" "${ref_options[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "eqcheck: reference failed"
  exit 1
fi
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  echo "eqcheck: reference failed"
  exit 1
fi
echo "eqcheck: reference written in $((SECONDS - start)) s"

# Copy the synthesis stages as hints
# The stages of the top name the partition without defining it, so its box
# is added to each of them, or the checker reads none.
cp -r "$stages" "$work/in/stages"
if [[ $level == frl_cluster ]]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# Let x of the RTL take any value where the findings ask for it
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck: the RTL holds x, so golden_x is dont_care for:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | sed 's/^/  /'
fi

# Write the job
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Run the proof
# Only exit 0 is a proof. An undecided run (2) can hide a real difference.
echo "eqcheck: proving, budget $budget s, $threads threads"
start=$SECONDS
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee run.log | cut -c1-240
status=${PIPESTATUS[0]}
set -e
grep -h 'Verdict:' run.log | sed 's/.*Verdict:/eqcheck: verdict/' || true
echo "eqcheck: exit $status after $((SECONDS - start)) s"
if [[ $status -ne 0 ]]; then
  echo "eqcheck: $level FAILED"
  exit 1
fi
echo "eqcheck: $level PASSED"
