#!/usr/bin/env bash
# Four-state reset simulation of a level's netlist in poppy
set -euo pipefail

usage() {
  echo "usage: tools/reset_sim.sh --level rf_slice|cavern --netlist FILE.v|FILE.odb [--netlist FILE]..." >&2
  echo "       [--out DIR] [--threads N] [--tie-reset]" >&2
  exit 5
}

level=""
netlists=()
out=""
threads=4
tie_reset=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --level)     level=$2; shift 2 ;;
    --netlist)   netlists+=("$2"); shift 2 ;;
    --out)       out=$2; shift 2 ;;
    --threads)   threads=$2; shift 2 ;;
    --tie-reset) tie_reset=1; shift ;;
    *)           usage ;;
  esac
done
[[ $level == rf_slice || $level == cavern ]] || usage
[[ ${#netlists[@]} -gt 0 ]] || usage
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || { echo "reset_sim: no netlist at $netlist" >&2; exit 5; }
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM=${SIM:-poppy}
PNR=${PNR:-laypnr}

bench=tests/cases/reset_${level}_tb.sv
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${out:-build/$level/reset_sim}
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/netlist*.v "$out/files.f" "$out/sim.log"

# Netlists
# The kit models RVT cells only. The other flavours have the same logic, so the copies use RVT names.
files=(
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$models/empty.v"
  "$(realpath rtl/models/fakeregfile_128x64.sv)"
  "$(realpath rtl/cavern_pkg.sv)"
)
index=0
for netlist in "${netlists[@]}"; do
  copy=$out/netlist$index.v
  if [[ $netlist == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$netlist")" "$copy.raw" > "$out/write_netlist$index.tcl"
    $PNR -exit -no_init "$out/write_netlist$index.tcl" > "$out/write_netlist$index.log" 2>&1 \
      || { echo "reset_sim: could not write a netlist from $netlist" >&2; exit 5; }
  else
    cp "$netlist" "$copy.raw"
  fi
  sed -E 's/\b(\w+)_ASAP7_75t_(SL|L)\b/\1_ASAP7_75t_R/g' "$copy.raw" > "$copy"
  rm -f "$copy.raw"
  files+=("$copy")
  index=$((index + 1))
done

# Self-test of the bench: with the level's reset inputs tied off in its own netlist, the bench must
# report unknown controls, and the run passes only then.
if [[ $tie_reset -eq 1 ]]; then
  python3 - "$out/netlist0.v" "$level" <<'EOF'
import re
import sys

path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
end = text.index("endmodule", start.end())
module = text[start.start():end]
module, count = re.subn(r"\(\s*(rst_n|ring_rst_n)\s*\)", "(1'b1)", module)
if count == 0:
    sys.exit(f"reset_sim: no reset input is read in {top}")
print(f"reset_sim: {count} reset connections tied off")
open(path, "w").write(text[:start.start()] + module + text[end:])
EOF
fi

files+=("$(realpath "$bench")")
printf '%s\n' "${files[@]}" > "$out/files.f"

# Simulation from x, logic only
start=$(date +%s)
status=0
(cd "$out" && $SIM sim -f files.f --top "reset_${level}_tb" -nospecify --threads "$threads" --seed 1) \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep '^reset_sim:' "$out/sim.log" || true

passed=0
if [[ $status -eq 0 ]] && grep -q "^reset_sim: $level PASS" "$out/sim.log"; then
  passed=1
fi
caught=0
if [[ $status -ne 0 ]] && grep -q "^reset_sim: $level FAIL" "$out/sim.log"; then
  caught=1
fi

if [[ $tie_reset -eq 1 ]]; then
  if [[ $caught -eq 1 ]]; then
    echo "reset_sim: $level with its reset tied off was caught ($seconds s)"
    exit 0
  fi
  echo "reset_sim: $level with its reset tied off was not caught, exit $status (see $out/sim.log)"
  exit 1
fi
if [[ $passed -eq 1 ]]; then
  echo "reset_sim: $level passed in $seconds s"
  exit 0
fi
echo "reset_sim: $level failed, exit $status in $seconds s (see $out/sim.log)"
exit 1
