#!/usr/bin/env bash
# Lane latency check

set -u
mode=${1:-run}
work=${LATENCY_WORK:-build/checks_own/latency}/$mode
source_dir=${LATENCY_RTL_DIR:-rtl}
limit=${CHECK_TIMEOUT:-110}
say() { echo "check-latency: $*"; }

rm -rf "$work"
mkdir -p "$work"
plusargs=""
if [ "$mode" = expect-fail ]; then
  [ -f "${2:-}" ] || { say "missing plusargs file ${2:-}, FAIL"; exit 1; }
  plusargs=$(grep -v '^#' "$2" | tr '\n' ' ')
  say "bad input $2: $plusargs"
fi
[ -n "${LATENCY_SIM:-}" ] || { say "no simulator command in LATENCY_SIM, MISS"; exit 1; }
{ echo $source_dir/mre_pkg.sv; ls $source_dir/models/*.sv; ls $source_dir/*.sv | grep -v "^$source_dir/mre_pkg.sv\$"
  echo scripts/lane_latency_tb.sv; } > "$work/files.f"
command=${LATENCY_SIM//FILES/$work/files.f}
command=${command//WORK/$work}

# simulation
timeout "$limit" bash -c "$command $plusargs" > "$work/sim.log" 2>&1
status=$?
grep -E '^check-latency|ERROR' "$work/sim.log"
[ $status -eq 124 ] && say "timed out after $limit s"

passed=0
if [ $status -eq 0 ] && grep -q '^check-latency: pass' "$work/sim.log"; then
  passed=1
fi
if [ "$mode" = expect-fail ]; then
  if [ $passed -eq 0 ] && grep -q 'MISS' "$work/sim.log"; then
    say "rejected as expected"
    exit 0
  fi
  say "NOT rejected, FAIL"
  exit 1
fi
[ $passed -eq 1 ] && exit 0
[ $status -ne 0 ] && ! grep -q '^check-latency' "$work/sim.log" && tail -n 20 "$work/sim.log"
say "FAIL"
exit 1
