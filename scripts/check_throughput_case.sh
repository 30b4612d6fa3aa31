#!/usr/bin/env bash
# Bad input for the never-idle check of the dr2 run

set -u
edit=tests/cases/throughput/walker_gap.sed
source=rtl/mre_lane_walker.sv
work=build/checks_own/throughput
say() { echo "check-throughput-case: $*"; }

rm -rf "$work"
mkdir -p "$work"
sed -f "$edit" "$source" > "$work/$(basename "$source")"
if cmp -s "$source" "$work/$(basename "$source")"; then
  say "$edit changed nothing in $source, FAIL"
  exit 1
fi
say "$source with $edit applied"

# build and run the dr2 run on the changed walker
rtl="rtl/mre_pkg.sv $(ls rtl/models/*.sv | tr '\n' ' ')"
rtl="$rtl $(ls rtl/*.sv | grep -v '^rtl/mre_pkg.sv$' | sed "s#^$source\$#$work/$(basename "$source")#" | tr '\n' ' ')"
make --no-print-directory sim-verilator SIM_BUILD="$work" SIM_RTL="$rtl" RUN=+test=dr2 > "$work/make.log" 2>&1
status=$?
log=$work/verilator/run.log
[ -f "$log" ] || { tail -n 20 "$work/make.log"; say "no run log, FAIL"; exit 1; }
grep -E 'copy port idle|idled on' "$log" | head -n 8

if [ $status -ne 0 ] && grep -q 'copy port idle with work queued' "$log" && grep -q '^BENCH FAIL' "$log"; then
  say "rejected as expected"
  exit 0
fi
say "NOT rejected, FAIL"
exit 1
