#!/usr/bin/env bash
# Testbench runs of stepping B0, and of its checks on the A0 design, where they must fail
set -uo pipefail

usage() {
  echo "usage: eco/b0_bench.sh --out DIR --b0 'COMMAND' [--a0 'COMMAND']" >&2
  echo "  COMMAND runs the testbench, built with its latch-gate probe, on that stepping's design;" >&2
  echo "  the plusargs of each run are appended to it" >&2
  exit 2
}

out=""
declare -A command
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --a0)  command[a0]=$2; shift 2 ;;
    --b0)  command[b0]=$2; shift 2 ;;
    *)     usage ;;
  esac
done
[[ -n $out && -n ${command[b0]:-} ]] || usage
mkdir -p "$out"
rm -f "$out/summary.txt.new"

# design, stepping told to the bench, plusargs, and for a run that must fail, the pattern that its
# first error line must match
runs=(
  "b0|b0|+test=force_single +seed=10|"
  "b0|b0|+test=latch_stall +seed=12|"
  "b0|b0|+test=stalls +seed=4|"
  "b0|b0|+test=latch_rules +seed=11|"
  "b0|b0|+test=workload +seed=1|"
  "a0|a0|+test=force_single +seed=10|"
  "a0|a0|+test=latch_stall +seed=12|"
  "a0|b0|+test=force_single +seed=10|FORCE_SINGLE|dec_free|iss_valid"
  "a0|b0|+test=latch_stall +seed=12|latch gate enables"
  "b0|a0|+test=force_single +seed=10|FORCE_SINGLE|dec_free|iss_valid"
  "b0|a0|+test=latch_stall +seed=12|latch gate enables"
)

status=0
count=0
start=$(date +%s)
for run in "${runs[@]}"; do
  IFS='|' read -r design stepping plusargs pattern <<< "$run"
  [[ -n ${command[$design]:-} ]] || continue
  name="${design}_design_${stepping}_$(echo "$plusargs" | sed -E 's/\+test=//; s/ \+seed=/_/')"
  log=$out/$name.log
  run_start=$(date +%s)
  timeout 600 ${command[$design]} $plusargs +stepping=$stepping +period_ns=1.111 > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - run_start ))
  first_error=$(grep -m1 '^ERROR' "$log")
  if [[ -z $pattern ]]; then
    if [[ $code -eq 0 ]] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [[ -z $first_error ]]; then
      verdict="PASS"
    else
      verdict="FAIL (exit $code) ${first_error:-no BENCH PASS}"
      status=1
    fi
  else
    if grep -q 'BENCH FAIL' "$log" && [[ $first_error =~ $pattern ]]; then
      verdict="PASS, fails as it must: $first_error"
    else
      verdict="FAIL, the check did not fire (exit $code) ${first_error:-no error}"
      status=1
    fi
  fi
  printf '%-48s %4d s  %s\n' "$name" "$seconds" "$verdict" | tee -a "$out/summary.txt.new"
  count=$((count + 1))
done
mv "$out/summary.txt.new" "$out/summary.txt"
echo "$count runs in $(( $(date +%s) - start )) s, logs in $out"
exit $status
