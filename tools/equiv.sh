#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL, by eqcheck
set -euo pipefail

usage() {
  echo "usage: tools/equiv.sh --level rf_slice|cavern --netlist FILE.v|FILE.odb --stages DIR" >&2
  echo "       [--synth-netlist FILE.v] [--scan-out PORT]... [--out DIR] [--threads N] [--budget SECONDS]" >&2
  echo "       [--x-dont-care] RTL_FILES..." >&2
  exit 5
}

level=""
netlist=""
synth_netlist=""
stages=""
out=""
threads=4
budget=3600
golden_x=free
scan_ports=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --level)         level=$2; shift 2 ;;
    --netlist)       netlist=$2; shift 2 ;;
    --synth-netlist) synth_netlist=$2; shift 2 ;;
    --stages)        stages=$2; shift 2 ;;
    --scan-out)      scan_ports+=("$2"); shift 2 ;;
    --out)           out=$2; shift 2 ;;
    --threads)       threads=$2; shift 2 ;;
    --budget)        budget=$2; shift 2 ;;
    --x-dont-care)   golden_x=dont_care; shift ;;
    --)              shift; break ;;
    -*)              usage ;;
    *)               break ;;
  esac
done
rtl_files=("$@")

fail() {
  echo "equiv: $*" >&2
  exit 5
}

[[ $level == rf_slice || $level == cavern ]] || usage
[[ -f $netlist ]] || fail "no netlist at '$netlist'"
[[ -z $synth_netlist || -f $synth_netlist ]] || fail "no synthesized netlist at '$synth_netlist'"
[[ -d $stages ]] || fail "no synthesis stages at '$stages'"
[[ ${#rtl_files[@]} -gt 0 ]] || fail "no RTL files"
for file in "${rtl_files[@]}"; do
  [[ -f $file ]] || fail "no RTL file $file"
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SYNTH=${SYNTH:-gatesyn}
PNR=${PNR:-laypnr}
EQ=${EQ:-eqcheck}

# Work folder
# The checker refuses paths through a symbolic link (build/ is one), so everything below uses the
# resolved folder, and it wants its inputs one folder below the one it runs in.
if [[ -z $out ]]; then
  stem=$(basename "${netlist%.*}")
  out=build/$level/equiv/$stem
fi
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
rm -f "$out"/job_*.yaml "$out"/report_*.json "$out"/equiv_*.log "$out"/equiv_*.out "$out/runtime.txt"
mkdir -p "$out/in"

# Libraries at SS, as in synthesis. At the top the slice comes in by its Liberty view, which makes
# it a box compared at its pins.
libraries=$(LEVEL=$level tclsh <<'EOF'
source flow/common.tcl
puts [join [concat [cell_libs ss] [macro_libs ss] [block_libs ss]] \n]
EOF
)
mapfile -t libraries <<< "$libraries"
for index in "${!libraries[@]}"; do
  [[ -f ${libraries[$index]} ]] || fail "no library ${libraries[$index]}"
  libraries[$index]=$(realpath "${libraries[$index]}")
done

# Netlist copies
# copy_netlist SOURCE NAME [PORT...]: the source as in/NAME.v, written from the database if it is one,
# without pinless physical cells and without the given output ports.
copy_netlist() {
  local source=$1 name=$2
  shift 2
  local copy=$out/in/$name.v

  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$source")" "$copy" > "$out/write_$name.tcl"
      $PNR -exit -no_init "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
        || fail "could not write a netlist from $source (see $out/write_$name.log)"
      ;;
    *)
      cp "$source" "$copy"
      ;;
  esac

  # Taps, fill and decaps have no pins and no function. They leave the copy, so that no_guess can
  # refuse anything else that the checker would drop.
  local pattern='^[[:space:]]*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\([[:space:]]*\);[[:space:]]*$'
  local physical
  physical=$(grep -Ec "$pattern" "$copy" || true)
  if [[ $physical -gt 0 ]]; then
    sed -E -i "/$pattern/d" "$copy"
    echo "equiv: $name: $physical tap, fill and decap instances left out"
  fi

  [[ $# -gt 0 ]] || return 0
  python3 - "$copy" "$level" "$@" <<'EOF'
import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(path).read()
start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M)
if not start:
    sys.exit(f"equiv: no module {top} in {path}")
end = text.index("endmodule", start.end())
module = text[start.start():end]

header_end = module.index(";") + 1
header = module[:header_end]
body = module[header_end:]

def keep(name):
    return name.strip().lstrip("\\").split("[")[0].strip() not in ports

open_paren = header.index("(")
names = header[open_paren + 1:header.rindex(")")].split(",")
kept = [n.strip() for n in names if keep(n)]
if len(kept) == len(names):
    sys.exit(f"equiv: {top} has none of the ports {' '.join(sorted(ports))}")
header = header[:open_paren + 1] + ",\n    ".join(kept) + ");"

def declaration(match):
    names = match.group(2)
    if all(not keep(n) for n in names.split(",")):
        return match.group(1).replace("output", "wire", 1) + names + ";"
    if any(not keep(n) for n in names.split(",")):
        sys.exit(f"equiv: cannot split the declaration '{match.group(0).strip()}'")
    return match.group(0)

body = re.sub(r"(\boutput\b\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)([^;]+);", declaration, body)
open(path, "w").write(text[:start.start()] + header + body + text[end:])
EOF
}

# With a synthesized netlist the proof takes two steps: the RTL against that netlist, guided by the
# stages, then that netlist against the layout's. Scan outputs, stitched only in the layout, leave
# the second step alone.
if [[ -n $synth_netlist ]]; then
  copy_netlist "$synth_netlist" synth
  copy_netlist "$synth_netlist" synth_functional "${scan_ports[@]}"
  copy_netlist "$netlist" netlist "${scan_ports[@]}"
  reference_ports=()
else
  copy_netlist "$netlist" netlist "${scan_ports[@]}"
  reference_ports=("${scan_ports[@]}")
fi

# Reference
reference_options=(--top "$level" -o "$out/in/reference.v" --findings "$out/in/reference.findings")
for lib in "${libraries[@]}"; do
  reference_options+=(--lib "$lib")
done
if [[ $level == cavern ]]; then
  reference_options+=(--blackbox rf_slice)
fi
for port in "${reference_ports[@]}"; do
  reference_options+=(--remove-port "$port")
done
$SYNTH ref "${reference_options[@]}" "${rtl_files[@]}" > "$out/reference.log" 2>&1 \
  || fail "the reference was not written (see $out/reference.log)"

# Open values in the RTL. We keep golden_x free, where the netlist must agree whatever the x holds,
# and take --x-dont-care only after reading these, because it lets any value pass there.
if grep -Eq '^(x|z|undriven|full_case|parallel_case)\b' "$out/in/reference.findings"; then
  echo "equiv: open values in the RTL (golden_x: $golden_x):"
  grep -E '^(x|z|undriven|full_case|parallel_case)\b' "$out/in/reference.findings" | sed 's/^/  /'
fi

cp -r "$stages" "$out/in/stages"

# Clocks of the level
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
  "designs/$level.json")
read -r -a clocks <<< "$clocks"

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# write_job STEP GOLDEN CANDIDATE: job_STEP.yaml, with the reference's settings where the golden is the RTL
write_job() {
  local step=$1 golden=$2 candidate=$3
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v']"
    echo "  - ['in/$candidate.v']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    if [[ $golden == reference ]]; then
      echo "golden_x: $golden_x"
      echo "coarse_cells: true"
      echo "hints: ['in/stages']"
    fi
    echo "clock: $(quoted "${clocks[@]}")"
    echo "constants: {scan_en: 0}"
    if [[ ${#clocks[@]} -gt 1 ]]; then
      echo "control_rule: off"
    fi
    echo "no_guess: true"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report_$step.json"
    echo "log_file: equiv_$step.log"
  } > "$out/job_$step.yaml"
}

# prove STEP: runs job_STEP.yaml and returns its exit
prove() {
  local step=$1
  local start seconds status=0 verdict
  start=$(date +%s)
  (cd "$out" && $EQ --config "job_$step.yaml") > "$out/equiv_$step.out" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  echo "$level $step: exit $status in $seconds s" >> "$out/runtime.txt"

  verdict=$(grep -m1 'Verdict:' "$out/equiv_$step.out" | sed 's/.*Verdict: //' || true)
  echo "equiv: $level $step: ${verdict:-no verdict} ($seconds s)"
  if [[ $status -eq 0 ]] && ! grep -q '"verdict":"EQUIVALENT"' "$out/report_$step.json"; then
    echo "equiv: $level $step: exit 0 without an EQUIVALENT report" >&2
    status=1
  fi
  return $status
}

# Proof
status=0
if [[ -n $synth_netlist ]]; then
  write_job rtl reference synth
  write_job layout synth_functional netlist
  prove rtl || status=$?
  prove layout || status=$?
else
  write_job rtl reference netlist
  prove rtl || status=$?
fi
exit $status
